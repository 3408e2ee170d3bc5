// Four-state reset check

module xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int DECODERS       = 8;
    localparam int SCAN_WIDTH     = 8 * DECODERS + 8;
    localparam int WAIT_LIMIT     = 4000;
    localparam int TAIL_CYCLES    = 200;
    localparam int COMPLETIONS    = 3;
    localparam int LIST_LIMIT     = 8;

    int reset_cycles = 4;
    real period_ns = 1.111;

    logic clk = 1'b0;
    logic rst_n;
    logic scan_en = 1'b0;
    logic [SCAN_WIDTH-1:0] scan_in = '0;
    wire [SCAN_WIDTH-1:0] scan_out;
    logic [127:0] s_axis_tdata = '0;
    logic [15:0] s_axis_tkeep = '0;
    logic s_axis_tlast = 1'b0;
    logic s_axis_tvalid = 1'b0;
    wire s_axis_tready;
    wire [19:0] tbuf_addr;
    wire [511:0] tbuf_data;
    wire tbuf_valid;
    logic tbuf_ready = 1'b1;
    wire cpl_valid;
    wire [15:0] cpl_id;
    wire [5:0] cpl_stream;
    wire [2:0] cpl_status;
    logic cpl_ready = 1'b1;

    int cycle = 0;
    int unknown_cycles = 0;
    int completions_seen = 0;
    int faults = 0;

    feeder_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .tbuf_addr     (tbuf_addr),
        .tbuf_data     (tbuf_data),
        .tbuf_valid    (tbuf_valid),
        .tbuf_ready    (tbuf_ready),
        .cpl_valid     (cpl_valid),
        .cpl_id        (cpl_id),
        .cpl_stream    (cpl_stream),
        .cpl_status    (cpl_status),
        .cpl_ready     (cpl_ready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clock from +period_ns
    initial begin : clock
        int high_ps;
        int low_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        high_ps = int'(period_ns * 500.0);
        low_ps = int'(period_ns * 1000.0) - high_ps;
        $display("xcheck_tb: clock period %.3f ns", period_ns);
        forever begin
            #(low_ps * 1ps) clk = 1'b1;
            #(high_ps * 1ps) clk = 1'b0;
        end
    end

    // Check the control outputs once a cycle, from the first cycle after the
    // edge that samples rst_n low
    always @(negedge clk) begin : monitor
        cycle++;
        if ($isunknown({s_axis_tready, tbuf_valid, cpl_valid})) begin
            if (unknown_cycles < LIST_LIMIT) begin
                $display("FAULT cycle %0d: s_axis_tready %b, tbuf_valid %b, cpl_valid %b",
                         cycle, s_axis_tready, tbuf_valid, cpl_valid);
            end
            unknown_cycles++;
        end
        if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
            completions_seen++;
            $display("cycle %0d: completion of segment %04h, stream %0d, status %0d",
                     cycle, cpl_id, cpl_stream, cpl_status);
        end
    end

    task automatic next_drive();
        @(posedge clk);
        #1ps;
    endtask

    // Offer one beat and return after the edge that takes it
    task automatic send_beat(logic last, logic [127:0] data);
        int waited;
        s_axis_tdata = data;
        s_axis_tkeep = 16'hffff;
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT);
        if (waited >= WAIT_LIMIT) begin
            $display("FAULT cycle %0d: beat not taken within %0d cycles", cycle, WAIT_LIMIT);
            faults++;
        end
        next_drive();
        s_axis_tvalid = 1'b0;
    endtask

    initial begin : driver
        int waited;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = 4;
        end

        // Reset from an unknown start
        $display("xcheck_tb: rst_n low for %0d cycles from an unknown start", reset_cycles);
        rst_n = (reset_cycles > 0) ? 1'b0 : 1'b1;
        repeat (reset_cycles) next_drive();
        rst_n = 1'b1;
        next_drive();
        $display("cycle %0d: rst_n released", cycle);

        // Wait for the ingress
        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT) begin
            next_drive();
            waited++;
        end
        $display("cycle %0d: s_axis_tready is %b", cycle, s_axis_tready);

        // Send an unknown packet kind, data of a tag that is not live, and a descriptor without tables
        if (s_axis_tready === 1'b1) begin
            send_beat(1'b1, 128'h07);
            send_beat(1'b0, 128'h01_05_03);
            send_beat(1'b1, {16{8'h5a}});
            send_beat(1'b1, {24'h0, 16'h0040, 8'h03, 16'h0042, 8'h01, 8'h02} | (128'h1 << 56));
            $display("cycle %0d: three packets sent, waiting for %0d completions", cycle, COMPLETIONS);
        end else begin
            $display("FAULT cycle %0d: s_axis_tready never rose, so no packets were sent", cycle);
            faults++;
        end

        // Wait for their completions
        waited = 0;
        while (completions_seen < COMPLETIONS && waited < WAIT_LIMIT && faults == 0) begin
            next_drive();
            waited++;
        end
        repeat (TAIL_CYCLES) next_drive();

        // Verdict
        if (completions_seen != COMPLETIONS) begin
            $display("FAULT cycle %0d: %0d completions arrived, expected %0d", cycle, completions_seen, COMPLETIONS);
            faults++;
        end
        $display("summary: %0d cycles checked, %0d with a control output at X or Z, %0d completions",
                 cycle, unknown_cycles, completions_seen);
        if (unknown_cycles == 0 && faults == 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("control outputs unknown in %0d cycles, %0d other faults", unknown_cycles, faults);
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
