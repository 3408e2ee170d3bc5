// Tensor writer

module tensor_writer
    import feeder_pkg::*;
#(
    parameter int NUM_DECODERS = 8
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    // Beat links from the partitions
    input  logic [NUM_DECODERS-1:0]       beat_valid,
    input  logic [NUM_DECODERS-1:0]       beat_kind,
    input  logic [NUM_DECODERS*20-1:0]    beat_addr,
    input  logic [NUM_DECODERS*128-1:0]   beat_data,
    output logic [NUM_DECODERS-1:0]       beat_credit,

    // Finished segments to the scheduler
    output logic                          finish_valid,
    input  logic                          finish_ready,
    output logic [2:0]                    finish_decoder,
    output logic [5:0]                    finish_slot,
    output logic [2:0]                    finish_quant_luma,
    output logic [2:0]                    finish_quant_chroma,

    // Completions made by the scheduler
    input  logic                          notice_valid,
    output logic                          notice_ready,
    input  logic [15:0]                   notice_segment,
    input  logic [5:0]                    notice_stream,
    input  logic [2:0]                    notice_status,

    // Tensor buffer port
    output logic [19:0]                   tbuf_addr,
    output logic [511:0]                  tbuf_data,
    output logic                          tbuf_valid,
    input  logic                          tbuf_ready,

    // Completion port
    output logic                          cpl_valid,
    output logic [15:0]                   cpl_id,
    output logic [5:0]                    cpl_stream,
    output logic [2:0]                    cpl_status,
    input  logic                          cpl_ready
);

    localparam int N = NUM_DECODERS;

    // Place of each link in the line chain
    // With eight partitions the chain runs west to east along the middle line,
    // taking the bottom and the top partition of each column in turn, and ends
    // at the tensor port under the notch. Other counts chain in index order.
    localparam int CHAIN_ORDER [8] = '{0, 2, 4, 6, 7, 1, 3, 5};

    logic [N-1:0]   line_request;
    logic [N-1:0]   line_slot;
    logic [N-1:0]   line_grant;
    logic           line_granted;
    logic [2*N-1:0] line_select;
    logic [N-1:0]   select_link;
    logic [N-1:0]   select_pending;
    logic           select_valid;
    logic           select_load;
    logic [N-1:0]   line_pop;
    logic [N-1:0]   line_accepted;
    logic [511:0]   chain_data [N+1];
    logic [19:0]    chain_addr [N+1];
    logic [511:0]   merged_data;
    logic [19:0]    merged_addr;

    logic           tbuf_advance;
    logic           tbuf_load;
    logic           tbuf_clk;
    logic [N-1:0]   tbuf_link;

    logic [N-1:0]   completion_request;
    logic [36:0]    completion_record [N];
    logic [N-1:0]   completion_pop;

    logic           notice_held;
    logic           notice_held_next;
    logic           notice_take;
    logic           notice_clk;
    logic [15:0]    held_segment;
    logic [5:0]     held_stream;
    logic [2:0]     held_status;

    logic [N:0]     cpl_request;
    logic [N:0]     cpl_grant;
    logic           cpl_granted;
    logic           cpl_advance;
    logic           cpl_load;
    logic           finish_load;
    logic           cpl_clk;
    logic           finish_clk;
    logic [24:0]    merged_completion;
    logic [11:0]    merged_finish;
    logic [2:0]     merged_decoder;

    // Link gather units, chained in the order of the partitions along the middle line
    assign chain_data[0] = '0;
    assign chain_addr[0] = '0;

    for (genvar link = 0; link < N; link++) begin : g_link
        localparam int POSITION = (N == 8) ? CHAIN_ORDER[link] : link;

        tensor_writer_link u_link (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .beat_valid         (beat_valid[link]),
            .beat_kind          (beat_kind[link]),
            .beat_addr          (beat_addr[20*link +: 20]),
            .beat_data          (beat_data[128*link +: 128]),
            .beat_credit        (beat_credit[link]),
            .line_request       (line_request[link]),
            .line_slot          (line_slot[link]),
            .line_selected      (select_pending[link]),
            .line_select        (line_select[2*link +: 2]),
            .line_pop           (line_pop[link]),
            .line_accepted      (line_accepted[link]),
            .chain_data_in      (chain_data[POSITION]),
            .chain_addr_in      (chain_addr[POSITION]),
            .chain_data_out     (chain_data[POSITION + 1]),
            .chain_addr_out     (chain_addr[POSITION + 1]),
            .completion_request (completion_request[link]),
            .completion_record  (completion_record[link]),
            .completion_pop     (completion_pop[link])
        );

        assign select_link[link] = line_select[2*link] | line_select[2*link + 1];
    end

    // Line arbitration
    assign tbuf_advance = !tbuf_valid || tbuf_ready;
    assign tbuf_load = select_valid && tbuf_advance;
    assign select_load = !select_valid || tbuf_advance;

    tensor_writer_arbiter #(
        .WIDTH (N)
    ) u_line_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (line_request),
        .advance (select_load),
        .grant   (line_grant),
        .granted (line_granted)
    );

    // Selection stage
    // select_pending repeats the links of line_select, so that the wide fan-out
    // of line_select to the line multiplexer stays off the request path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_pending <= '0;
            line_select <= '0;
        end else if (select_load) begin
            select_valid <= line_granted;
            select_pending <= line_grant;
            for (int link = 0; link < N; link++) begin
                line_select[2*link] <= line_grant[link] && !line_slot[link];
                line_select[2*link + 1] <= line_grant[link] && line_slot[link];
            end
        end
    end

    // Take the selected line from the end of the chain
    assign merged_data = chain_data[N];
    assign merged_addr = chain_addr[N];

    // Tensor output register
    clock_gate u_tbuf_gate (
        .clk         (clk),
        .enable      (tbuf_load),
        .test_enable (scan_en),
        .gated_clk   (tbuf_clk)
    );

    always_ff @(posedge tbuf_clk) begin
        tbuf_data <= merged_data;
        tbuf_addr <= merged_addr;
    end

    // Free the slot after the line has left it, and count accepted lines
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbuf_valid <= 1'b0;
            tbuf_link <= '0;
            line_pop <= '0;
            line_accepted <= '0;
        end else begin
            if (tbuf_advance) begin
                tbuf_valid <= select_valid;
            end
            if (tbuf_load) begin
                tbuf_link <= select_link;
            end
            line_pop <= tbuf_load ? select_link : '0;
            line_accepted <= (tbuf_valid && tbuf_ready) ? tbuf_link : '0;
        end
    end

    // Notice intake
    assign notice_take = notice_valid && notice_ready;

    always_comb begin
        notice_held_next = notice_held;
        if (notice_take) begin
            notice_held_next = 1'b1;
        end else if (cpl_load && cpl_grant[N]) begin
            notice_held_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            notice_held <= 1'b0;
            notice_ready <= 1'b0;
        end else begin
            notice_held <= notice_held_next;
            notice_ready <= !notice_held_next;
        end
    end

    clock_gate u_notice_gate (
        .clk         (clk),
        .enable      (notice_take),
        .test_enable (scan_en),
        .gated_clk   (notice_clk)
    );

    always_ff @(posedge notice_clk) begin
        held_segment <= notice_segment;
        held_stream <= notice_stream;
        held_status <= notice_status;
    end

    // Completion arbitration
    // A partition's completion waits while the finish register is full, so
    // that its finish and its completion leave together.
    assign cpl_request = {notice_held, completion_request & {N{!finish_valid}}};
    assign cpl_advance = !cpl_valid || cpl_ready;
    assign cpl_load = cpl_advance && cpl_granted;
    assign finish_load = cpl_load && (|cpl_grant[N-1:0]);

    tensor_writer_arbiter #(
        .WIDTH (N + 1)
    ) u_cpl_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (cpl_request),
        .advance (cpl_advance),
        .grant   (cpl_grant),
        .granted (cpl_granted)
    );

    always_comb begin
        merged_completion = {held_status, held_stream, held_segment} & {25{cpl_grant[N]}};
        merged_finish = '0;
        merged_decoder = '0;
        for (int link = 0; link < N; link++) begin
            merged_completion = merged_completion
                | (completion_record[link][24:0] & {25{cpl_grant[link]}});
            merged_finish = merged_finish
                | (completion_record[link][36:25] & {12{cpl_grant[link]}});
            merged_decoder = merged_decoder | (3'(link) & {3{cpl_grant[link]}});
        end
    end

    // Completion and finish registers
    clock_gate u_cpl_gate (
        .clk         (clk),
        .enable      (cpl_load),
        .test_enable (scan_en),
        .gated_clk   (cpl_clk)
    );

    always_ff @(posedge cpl_clk) begin
        {cpl_status, cpl_stream, cpl_id} <= merged_completion;
    end

    clock_gate u_finish_gate (
        .clk         (clk),
        .enable      (finish_load),
        .test_enable (scan_en),
        .gated_clk   (finish_clk)
    );

    always_ff @(posedge finish_clk) begin
        {finish_quant_chroma, finish_quant_luma, finish_slot} <= merged_finish;
        finish_decoder <= merged_decoder;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
            finish_valid <= 1'b0;
            completion_pop <= '0;
        end else begin
            if (cpl_advance) begin
                cpl_valid <= cpl_granted;
            end
            if (finish_load) begin
                finish_valid <= 1'b1;
            end else if (finish_ready) begin
                finish_valid <= 1'b0;
            end
            completion_pop <= cpl_load ? cpl_grant[N-1:0] : '0;
        end
    end

    // Output rules
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    tbuf_steady: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && ((rst_n && tbuf_valid && !tbuf_ready)) |=> (tbuf_valid && $stable(tbuf_data) && $stable(tbuf_addr)));
    cpl_steady: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && ((rst_n && cpl_valid && !cpl_ready)) |=> (cpl_valid && $stable({cpl_id, cpl_stream, cpl_status})));
    finish_steady: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && ((rst_n && finish_valid && !finish_ready)) |=> finish_valid);

endmodule
