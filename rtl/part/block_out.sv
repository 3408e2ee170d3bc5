// Coefficient block output

module block_out (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          block_start,
    input  logic [2:0]    start_buffer,
    input  logic [19:0]   start_line,
    input  logic          block_finish,
    input  logic [2:0]    finish_buffer,
    input  logic [15:0]   finish_map,
    input  logic          segment_done,
    input  logic [36:0]   completion,
    output logic          block_release,
    output logic          done_release,

    output logic          block_read_enable,
    output logic [6:0]    block_read_address,
    input  logic [63:0]   block_read_data,

    input  logic          beat_credit,
    output logic          beat_valid,
    output logic          beat_kind,
    output logic [19:0]   beat_addr,
    output logic [127:0]  beat_data
);

    import feeder_pkg::*;

    // Sources of the low half
    localparam logic [1:0] LOW_ZERO = 2'd0;
    localparam logic [1:0] LOW_READ = 2'd1;
    localparam logic [1:0] LOW_HELD = 2'd2;

    // Block buffer entries
    //
    // written[b] is the written-bit map of buffer b. The scan shifts it right
    // by two bits for every beat sent, so bits 1 and 0 always belong to the
    // current beat, and the map is clear once the block has left.
    logic [19:0] first_line [8];
    logic [15:0] written [8];

    // Queue and credit state
    logic [2:0] read_buffer;
    logic [2:0] beat_index;
    logic       low_held;
    logic [3:0] blocks_ready;
    logic       completion_pending;
    logic [3:0] blocks_ahead;
    logic [3:0] credits;

    // Scan decision
    logic       have_credit;
    logic       completion_due;
    logic       block_due;
    logic       need_low;
    logic       need_high;
    logic       pre_read;
    logic       send_beat;
    logic       send_completion;
    logic       send;
    logic       block_turn;
    logic       block_end;

    assign have_credit     = credits != 4'd0;
    assign completion_due  = completion_pending && blocks_ahead == 4'd0;
    assign block_due       = !completion_due && blocks_ready != 4'd0;
    assign need_low        = written[read_buffer][0];
    assign need_high       = written[read_buffer][1];
    assign pre_read        = block_due && have_credit && need_low && need_high;
    assign send_beat       = block_due && have_credit && !(need_low && need_high);
    assign send_completion = completion_due && have_credit;
    assign send            = send_beat || send_completion;
    assign block_turn      = beat_index == 3'd7;
    assign block_end       = send_beat && block_turn;
    assign block_release   = block_end;

    // Look one beat ahead
    //
    // While a beat that reads nothing is sent, the low word of the next beat
    // is read early when that beat needs both words. The next beat may be the
    // first of the next block. A completion sent in between reads nothing, so
    // the read port still holds that word after it.
    logic [2:0] ahead_buffer;
    logic [1:0] ahead_pair;
    logic       ahead_in_block;
    logic       look_ahead;

    assign ahead_buffer   = read_buffer + 3'(block_turn);
    assign ahead_pair     = block_turn ? written[ahead_buffer][1:0] : written[read_buffer][3:2];
    assign ahead_in_block = !block_turn || blocks_ready >= 4'd2;
    assign look_ahead     = send_beat && !need_low && !need_high && ahead_in_block && ahead_pair == 2'b11;

    // Read the words of the current beat, the low one a cycle early when both are written
    assign block_read_enable  = pre_read || look_ahead || (send_beat && (need_low || need_high));
    assign block_read_address = look_ahead ? {ahead_buffer, beat_index + 3'd1, 1'b0} : {read_buffer, beat_index, !need_low};

    // Entry updates
    always_ff @(posedge clk) begin
        if (block_start) begin
            first_line[start_buffer] <= start_line;
        end
        for (int buffer = 0; buffer < 8; buffer++) begin
            if (block_finish && finish_buffer == 3'(buffer)) begin
                written[buffer] <= finish_map;
            end else if (send_beat && read_buffer == 3'(buffer)) begin
                written[buffer] <= {2'b00, written[buffer][15:3], written[buffer][2] && !(look_ahead && !block_turn)};
            end else if ((pre_read && read_buffer == 3'(buffer)) || (look_ahead && block_turn && ahead_buffer == 3'(buffer))) begin
                written[buffer][0] <= 1'b0;
            end
        end
    end

    // Queue, completion and credit counters
    logic [3:0] blocks_left;

    assign blocks_left = blocks_ready - 4'(block_end);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_buffer <= 3'd0;
            beat_index <= 3'd0;
            low_held <= 1'b0;
            blocks_ready <= 4'd0;
            completion_pending <= 1'b0;
            blocks_ahead <= 4'd0;
            credits <= 4'd0;
        end else begin
            if (block_end) begin
                read_buffer <= read_buffer + 3'd1;
            end
            if (send_beat) begin
                beat_index <= beat_index + 3'd1;
            end
            if (pre_read || look_ahead) begin
                low_held <= 1'b1;
            end else if (send_beat) begin
                low_held <= 1'b0;
            end
            blocks_ready <= blocks_left + 4'(block_finish);
            if (segment_done) begin
                completion_pending <= 1'b1;
                blocks_ahead <= blocks_left;
            end else begin
                if (send_completion) begin
                    completion_pending <= 1'b0;
                end
                if (block_end && blocks_ahead != 4'd0) begin
                    blocks_ahead <= blocks_ahead - 4'd1;
                end
            end
            credits <= credits + 4'(beat_credit) - 4'(send);
        end
    end

    // Output stage
    logic        out_valid;
    logic        out_kind;
    logic [19:0] out_addr;
    logic [1:0]  out_low;
    logic        out_high;
    logic [63:0] low_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            out_kind <= send_completion ? BEAT_COMPLETION : BEAT_COEFFICIENTS;
            out_addr <= send_completion ? 20'd0 : first_line[read_buffer] + 20'(beat_index[2]);
            out_low <= low_held ? LOW_HELD : need_low ? LOW_READ : LOW_ZERO;
            out_high <= need_high;
        end
        if (low_held) begin
            low_word <= block_read_data;
        end
    end

    // Assemble the beat from the read port, the held low word and zeros
    logic [63:0] low_half;
    logic [63:0] high_half;

    always_comb begin
        case (out_low)
            LOW_READ: low_half = block_read_data;
            LOW_HELD: low_half = low_word;
            default:  low_half = 64'd0;
        endcase
    end

    assign high_half = out_high ? block_read_data : 64'd0;

    assign beat_valid   = out_valid;
    assign beat_kind    = out_kind;
    assign beat_addr    = out_addr;
    assign beat_data    = out_kind == BEAT_COMPLETION ? {91'd0, completion} : {high_half, low_half};
    assign done_release = out_valid && out_kind == BEAT_COMPLETION;

    // Queue checks
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    credits_within_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (credits <= 4'(BEAT_CREDITS)));
    ready_within_ring: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (blocks_ready <= 4'd8));
    one_completion_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (segment_done) |-> !completion_pending);

endmodule
