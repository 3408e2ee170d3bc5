// Tag map

module tag_map (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [4:0]  read_tag,
    output logic [1:0]  read_state,
    output logic [2:0]  read_decoder,
    output logic [5:0]  read_slot,
    output logic [13:0] read_length,
    output logic [13:0] read_remaining,
    output logic [8:0]  read_line,
    output logic        any_live,

    input  logic        state_write,
    input  logic [4:0]  state_tag,
    input  logic [1:0]  state_value,

    input  logic        progress_write,
    input  logic [4:0]  progress_tag,
    input  logic [13:0] progress_remaining,
    input  logic [8:0]  progress_line,

    input  logic        dispatch_write,
    input  logic [4:0]  dispatch_tag,
    input  logic [2:0]  dispatch_decoder,
    input  logic [5:0]  dispatch_slot,
    input  logic [8:0]  dispatch_first_line,
    input  logic [13:0] dispatch_length
);

    import feeder_pkg::*;

    localparam logic [1:0] TAG_FREE       = 2'd0;
    localparam logic [1:0] TAG_DISPATCHED = 2'd2;

    logic [1:0]      state [TAGS];
    logic [22:0]     placement [TAGS];
    logic [22:0]     progress [TAGS];
    logic [TAGS-1:0] live;

    // Tag states
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int tag = 0; tag < TAGS; tag++) begin
                state[tag] <= TAG_FREE;
            end
        end else begin
            for (int tag = 0; tag < TAGS; tag++) begin
                if (dispatch_write && (dispatch_tag == 5'(tag))) begin
                    state[tag] <= TAG_DISPATCHED;
                end else if (state_write && (state_tag == 5'(tag))) begin
                    state[tag] <= state_value;
                end
            end
        end
    end

    for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
        logic        place_clk;
        logic        progress_clk;
        logic        dispatch_here;
        logic        progress_here;
        logic [22:0] place;
        logic [22:0] position;

        assign dispatch_here = dispatch_write && (dispatch_tag == 5'(tag));
        assign progress_here = progress_write && (progress_tag == 5'(tag));

        // Decoder, slot and length, written once at dispatch
        clock_gate u_place_gate (
            .clk         (clk),
            .enable      (dispatch_here),
            .test_enable (scan_en),
            .gated_clk   (place_clk)
        );

        always_ff @(posedge place_clk) begin
            place <= {dispatch_length, dispatch_slot, dispatch_decoder};
        end

        // Bytes still to come and the next ring line, after each packet
        clock_gate u_progress_gate (
            .clk         (clk),
            .enable      (dispatch_here || progress_here),
            .test_enable (scan_en),
            .gated_clk   (progress_clk)
        );

        always_ff @(posedge progress_clk) begin
            if (dispatch_write) begin
                position <= {dispatch_length, dispatch_first_line};
            end else begin
                position <= {progress_remaining, progress_line};
            end
        end

        assign placement[tag] = place;
        assign progress[tag] = position;
        assign live[tag] = state[tag] != TAG_FREE;
    end

    // Read port
    assign read_state = state[read_tag];
    assign {read_length, read_slot, read_decoder} = placement[read_tag];
    assign {read_remaining, read_line} = progress[read_tag];
    assign any_live = |live;

    // Writers never meet
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    one_writer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (dispatch_write) |-> !state_write && !progress_write);

endmodule
