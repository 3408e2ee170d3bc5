// Ingress port registers and skid buffer

module ingress_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_en,

    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    input  logic         links_ready,

    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [4:0]   out_bytes,
    output logic         out_full,
    output logic         out_last,
    input  logic         out_ready
);

    localparam int DEPTH = 3;
    localparam int BEAT_BITS = 135;

    logic                 ready_q;
    logic                 links_ready_q;
    logic                 port_valid;
    logic [127:0]         port_data;
    logic [15:0]          port_keep;
    logic                 port_last;
    logic [4:0]           port_bytes;
    logic [BEAT_BITS-1:0] port_beat;
    logic [1:0]           write_ptr;
    logic [1:0]           read_ptr;
    logic [1:0]           count;
    logic                 advance;
    logic                 pop;
    logic                 bypass;
    logic                 write;
    logic                 out_clk;
    logic [BEAT_BITS-1:0] out_beat;

    // The read port spans all four pointer values, so the unused one reads zero
    logic [BEAT_BITS-1:0] entry [4];

    // Ready, cleared straight from the reset port register
    assign s_axis_tready = ready_q && port_rst_n;

    // Port registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= s_axis_tvalid && s_axis_tready;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= s_axis_tdata;
        port_keep <= s_axis_tkeep;
        port_last <= s_axis_tlast;
    end

    // Count the kept bytes on the way in, to keep it off the scheduler's cycle
    always_comb begin
        port_bytes = 5'd0;
        for (int lane = 0; lane < 16; lane++) begin
            port_bytes = port_bytes + 5'(port_keep[lane]);
        end
    end

    assign port_beat = {port_last, port_keep == 16'hffff, port_bytes, port_data};

    // Output register toward the scheduler, filled from the buffer or
    // straight from the port register when the buffer is empty
    assign advance = !out_valid || out_ready;
    assign pop = advance && (count != 2'd0);
    assign bypass = advance && (count == 2'd0) && port_valid;
    assign write = port_valid && !bypass;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop || bypass),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_beat <= pop ? entry[read_ptr] : port_beat;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= pop || bypass;
        end
    end

    assign {out_last, out_full, out_bytes, out_data} = out_beat;

    // Skid buffer entries
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic                 entry_clk;
        logic [BEAT_BITS-1:0] beat;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write && (write_ptr == 2'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            beat <= port_beat;
        end

        assign entry[index] = beat;
    end

    assign entry[3] = '0;

    // Occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            count <= 2'd0;
        end else begin
            if (write) begin
                write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
            end
            count <= count + 2'(write) - 2'(pop);
        end
    end

    // Ready for the next cycle
    //
    // Count the beat in the port register and the one that the present ready
    // may still admit, and no entry that the scheduler may free, so a beat
    // accepted on the registered ready always finds room and the scheduler's
    // late ready stays off this path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            links_ready_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            links_ready_q <= links_ready;
            ready_q <= links_ready_q
                && ((3'(count) + 3'(port_valid) + 3'(ready_q)) < 3'(DEPTH));
        end
    end

    // Buffer checks
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (write) |-> (count < 2'(DEPTH)) || pop);

endmodule
