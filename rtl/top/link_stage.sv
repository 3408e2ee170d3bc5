// Link staging toward one partition

module link_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         bundle_valid,
    input  logic [1:0]   bundle_kind,
    input  logic [2:0]   bundle_count,
    input  logic [127:0] bundle_data,
    output logic         bundle_taken,

    output logic         seg_valid,
    output logic [1:0]   seg_kind,
    output logic [31:0]  seg_data,
    input  logic         seg_credit,

    output logic         credits_ready
);

    import feeder_pkg::*;

    localparam int DEPTH = 4;

    logic       push;
    logic       send;
    logic       pop;
    logic [1:0] write_ptr;
    logic [1:0] read_ptr;
    logic [2:0] count;
    logic [2:0] count_next;
    logic [1:0] word;

    logic [1:0]   entry_kind [DEPTH];
    logic [2:0]   entry_count [DEPTH];
    logic [127:0] entry_data [DEPTH];

    logic       credit_q;
    logic [4:0] credits;

    // The scheduler sends a bundle only for an entry that it knows is free
    assign push = bundle_valid;

    // Staging entries
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic         entry_clk;
        logic [1:0]   kind;
        logic [2:0]   words;
        logic [127:0] data;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_ptr == 2'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            kind <= bundle_kind;
            words <= bundle_count;
            data <= bundle_data;
        end

        assign entry_kind[index] = kind;
        assign entry_count[index] = words;
        assign entry_data[index] = data;
    end

    // Send one word a cycle while a credit is held
    assign send = (count != 3'd0) && (credits != 5'd0);
    assign pop = send && ({1'b0, word} == entry_count[read_ptr] - 3'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word <= 2'd0;
        end else if (pop) begin
            word <= 2'd0;
        end else if (send) begin
            word <= word + 2'd1;
        end
    end

    // Staging occupancy, and an entry handed back to the scheduler
    assign count_next = count + 3'(push) - 3'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            count <= 3'd0;
            bundle_taken <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count <= count_next;
            bundle_taken <= pop;
        end
    end

    // Word register beside the partition's pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seg_valid <= 1'b0;
        end else begin
            seg_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        seg_kind <= entry_kind[read_ptr];
        seg_data <= entry_data[read_ptr][32*word +: 32];
    end

    // Credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            credits <= 5'd0;
            credits_ready <= 1'b0;
        end else begin
            credit_q <= seg_credit;
            credits <= credits + 5'(credit_q) - 5'(send);
            if (credits == 5'(LINK_CREDITS)) begin
                credits_ready <= 1'b1;
            end
        end
    end

    // Link checks
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    staging_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (push) |-> (count < 3'(DEPTH)) || pop);
    credits_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (credits <= 5'(LINK_CREDITS)));
    bundle_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (push) |-> (bundle_count != 3'd0) && (bundle_count <= 3'd4));

endmodule
