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
    output logic [1:0]                    finish_slot,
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
    localparam int IW = (N > 1) ? $clog2(N) : 1;

    // Place of each link in the line chain
    // With eight partitions the chain has three runs, each along the middle
    // line from west to east: the bottom partitions of columns 1 to 3 (links
    // 0, 1 and 2), the top partitions of columns 1 to 3 (links 5, 6 and 7),
    // and the bottom partitions of columns 4 and 5 (links 3 and 4). The first
    // two runs end in the pipeline register, and the third starts from it and
    // ends at the tensor port under the notch. Other counts run the first half
    // of the links into the pipeline register and the rest after it.
    localparam int CHAIN_ORDER [8] = '{0, 1, 2, 6, 7, 3, 4, 5};
    localparam int WEST_END = (N == 8) ? 6 : (N + 1) / 2;
    localparam int SECOND_RUN = (N == 8) ? 3 : WEST_END;

    logic [N-1:0]   line_request;
    logic [N-1:0]   line_slot;
    logic [N-1:0]   line_grant;
    logic           line_granted;
    logic [N-1:0]   grant_pending;
    logic [IW-1:0]  grant_number;
    logic [IW-1:0]  select_number;
    logic [IW-1:0]  pipe_number;
    logic [IW-1:0]  line_number;
    logic [2*N-1:0] grant_select;
    logic           grant_valid;
    logic [2*N-1:0] line_select;
    logic [N-1:0]   select_pending;
    logic           select_valid;
    logic [2*N-1:0] pipe_select;
    logic [N-1:0]   pipe_pending;
    logic           pipe_valid;
    logic [511:0]   pipe_data;
    logic [19:0]    pipe_addr;
    logic           pipe_clk;
    logic           advance;
    logic           hold;
    logic           push;
    logic [N-1:0]   line_accepted;
    logic [511:0]   chain_data_in [N];
    logic [19:0]    chain_addr_in [N];
    logic [511:0]   chain_data_out [N];
    logic [19:0]    chain_addr_out [N];
    logic [511:0]   west_data;
    logic [19:0]    west_addr;
    logic [511:0]   merged_data;
    logic [19:0]    merged_addr;

    logic           tbuf_advance;
    logic           tbuf_load;
    logic           tbuf_clk;
    logic [IW-1:0]  tbuf_link;
    logic           skid_valid;
    logic           skid_load;
    logic           skid_clk;
    logic [511:0]   skid_data;
    logic [19:0]    skid_addr;
    logic [IW-1:0]  skid_link;
    logic           tbuf_valid_next;
    logic           skid_valid_next;

    logic [N-1:0]   completion_request;
    logic [N-1:0]   completion_asked;
    logic [32:0]    completion_record [N];
    logic [N-1:0]   completion_pop;

    logic           notice_held;
    logic           notice_held_next;
    logic           notice_take;
    logic           notice_clk;
    logic [15:0]    held_segment;
    logic [5:0]     held_stream;
    logic [2:0]     held_status;

    logic [N-1:0]   cpl_request;
    logic [N-1:0]   cpl_grant;
    logic           cpl_granted;
    logic           cpl_advance;
    logic           cpl_load;
    logic           cpl_arbiter_advance;
    logic           link_free;
    logic           notice_load;
    logic           completion_start;
    logic           completion_deliver;
    logic           completion_picked;
    logic           completion_spread;
    logic           completion_joined;
    logic [2:0]     completion_left;
    logic           completion_gathered;
    logic [N-1:0]   completion_choice;
    logic [N-1:0]   completion_pick;
    logic           choice_clk;
    logic           pick_clk;
    logic           gather_clk;
    logic           mid_clk;
    logic [32:0]    record_mid [2];
    logic [32:0]    record_in [N];
    logic [32:0]    record_out [N];
    logic [32:0]    west_record;
    logic [32:0]    gathered_record;
    logic [32:0]    link_record;
    logic           finish_load;
    logic           cpl_clk;
    logic           finish_clk;
    logic [24:0]    merged_completion;
    logic [2:0]     merged_decoder;

    // Link gather units, chained in runs along the middle line
    for (genvar link = 0; link < N; link++) begin : g_link
        localparam int POSITION = (N == 8) ? CHAIN_ORDER[link] : link;
        localparam bit EAST = POSITION >= WEST_END;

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
            .line_piped         (pipe_pending[link]),
            .line_select        (EAST ? pipe_select[2*link +: 2] : line_select[2*link +: 2]),
            .line_push          (push),
            .line_accepted      (line_accepted[link]),
            .chain_data_in      (chain_data_in[POSITION]),
            .chain_addr_in      (chain_addr_in[POSITION]),
            .chain_data_out     (chain_data_out[POSITION]),
            .chain_addr_out     (chain_addr_out[POSITION]),
            .completion_request (completion_request[link]),
            .completion_record  (completion_record[link]),
            .completion_pop     (completion_pop[link])
        );

        // The completion record joins a chain of its own in the same runs
        assign record_out[POSITION] = record_in[POSITION]
            | (completion_record[link] & {33{completion_pick[link]}});
    end

    // Start each run of the chain
    // The completion records of the western runs take one more register
    // halfway along each run, before the last unit of the run.
    for (genvar position = 0; position < N; position++) begin : g_chain
        if (position == WEST_END) begin : g_from_pipe
            assign chain_data_in[position] = pipe_data;
            assign chain_addr_in[position] = pipe_addr;
            assign record_in[position] = gathered_record;
        end else if (position == 0 || position == SECOND_RUN) begin : g_first
            assign chain_data_in[position] = '0;
            assign chain_addr_in[position] = '0;
            assign record_in[position] = '0;
        end else begin : g_next
            assign chain_data_in[position] = chain_data_out[position - 1];
            assign chain_addr_in[position] = chain_addr_out[position - 1];
            if (N == 8 && (position == SECOND_RUN - 1 || position == WEST_END - 1)) begin : g_mid
                assign record_in[position] = record_mid[position == WEST_END - 1];
            end else begin : g_direct
                assign record_in[position] = record_out[position - 1];
            end
        end
    end

    if (N == 8) begin : g_record_mid
        clock_gate u_mid_gate (
            .clk         (clk),
            .enable      (completion_spread),
            .test_enable (scan_en),
            .gated_clk   (mid_clk)
        );

        always_ff @(posedge mid_clk) begin
            record_mid[0] <= record_out[SECOND_RUN - 2];
            record_mid[1] <= record_out[WEST_END - 2];
        end
    end else begin : g_no_record_mid
        assign mid_clk = 1'b0;
        assign record_mid[0] = '0;
        assign record_mid[1] = '0;
    end

    // Lines of the western runs, as the pipeline register takes them
    if (SECOND_RUN < WEST_END) begin : g_two_runs
        assign west_data = chain_data_out[SECOND_RUN - 1] | chain_data_out[WEST_END - 1];
        assign west_addr = chain_addr_out[SECOND_RUN - 1] | chain_addr_out[WEST_END - 1];
        assign west_record = record_out[SECOND_RUN - 1] | record_out[WEST_END - 1];
    end else begin : g_one_run
        assign west_data = chain_data_out[WEST_END - 1];
        assign west_addr = chain_addr_out[WEST_END - 1];
        assign west_record = record_out[WEST_END - 1];
    end

    // The line at the end of the chain
    if (WEST_END < N) begin : g_east_run
        assign merged_data = chain_data_out[N - 1];
        assign merged_addr = chain_addr_out[N - 1];
        assign link_record = record_out[N - 1];
    end else begin : g_no_east_run
        assign merged_data = pipe_data;
        assign merged_addr = pipe_addr;
        assign link_record = gathered_record;
    end

    // Line arbitration
    // A line leaves through the grant stage, the selection stage, the pipeline
    // stage and the output register with its skid register. The three stages
    // move together, held by a registered flag that is set when the output
    // register and the skid register will both be full, so that tbuf_ready
    // reaches only the output side.
    assign advance = !hold;
    assign push = pipe_valid && advance;

    // The grant register sits beside the arbiter, and the selection register
    // beside each unit, so that neither the requests nor the selection cross
    // the die twice in a cycle. A unit learns of its grant only from the
    // selection register, so the arbiter passes over the link in the grant
    // register, whose request still shows the granted line.
    tensor_writer_arbiter #(
        .WIDTH (N)
    ) u_line_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (line_request & ~grant_pending),
        .advance (advance),
        .grant   (line_grant),
        .granted (line_granted)
    );

    // Grant, selection and pipeline stages
    // select_pending repeats the links of line_select, so that the wide fan-out
    // of line_select to the line multiplexer stays off the request path. The
    // western runs read line_select; the eastern run reads pipe_select, one
    // cycle later, and adds its line to the pipeline register's. The stages
    // also carry the link's number, which the output registers use, so that
    // select_pending and pipe_pending serve the units alone.
    always_comb begin
        line_number = '0;
        for (int link = 0; link < N; link++) begin
            line_number = line_number | (IW'(link) & {IW{line_grant[link]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
            grant_pending <= '0;
            grant_number <= '0;
            select_number <= '0;
            pipe_number <= '0;
            grant_select <= '0;
            select_valid <= 1'b0;
            select_pending <= '0;
            line_select <= '0;
            pipe_valid <= 1'b0;
            pipe_pending <= '0;
            pipe_select <= '0;
        end else if (advance) begin
            grant_valid <= line_granted;
            grant_pending <= line_grant;
            grant_number <= line_number;
            select_number <= grant_number;
            pipe_number <= select_number;
            for (int link = 0; link < N; link++) begin
                grant_select[2*link] <= line_grant[link] && !line_slot[link];
                grant_select[2*link + 1] <= line_grant[link] && line_slot[link];
            end
            select_valid <= grant_valid;
            select_pending <= grant_pending;
            line_select <= grant_select;
            pipe_valid <= select_valid;
            pipe_pending <= select_pending;
            pipe_select <= line_select;
        end
    end

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
        pipe_data <= west_data;
        pipe_addr <= west_addr;
    end

    // Output register and skid register
    // A line from the pipeline goes to the output register when that is free
    // and the skid register is empty, and to the skid register otherwise. The
    // output register takes the skid register's line first.
    assign tbuf_advance = !tbuf_valid || tbuf_ready;
    assign tbuf_load = tbuf_advance && (skid_valid || push);
    assign skid_load = push && (skid_valid || !tbuf_advance);
    assign tbuf_valid_next = tbuf_advance ? (skid_valid || push) : 1'b1;
    assign skid_valid_next = tbuf_advance ? (skid_valid && push) : (skid_valid || push);

    clock_gate u_tbuf_gate (
        .clk         (clk),
        .enable      (tbuf_load),
        .test_enable (scan_en),
        .gated_clk   (tbuf_clk)
    );

    always_ff @(posedge tbuf_clk) begin
        tbuf_data <= skid_valid ? skid_data : merged_data;
        tbuf_addr <= skid_valid ? skid_addr : merged_addr;
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= merged_data;
        skid_addr <= merged_addr;
    end

    // Count accepted lines; each unit frees its slot after its line has left the pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbuf_valid <= 1'b0;
            skid_valid <= 1'b0;
            hold <= 1'b0;
            tbuf_link <= '0;
            skid_link <= '0;
            line_accepted <= '0;
        end else begin
            tbuf_valid <= tbuf_valid_next;
            skid_valid <= skid_valid_next;
            hold <= tbuf_valid_next && skid_valid_next;
            if (tbuf_load) begin
                tbuf_link <= skid_valid ? skid_link : pipe_number;
            end
            if (skid_load) begin
                skid_link <= pipe_number;
            end
            line_accepted <= (tbuf_valid && tbuf_ready) ? (N'(1) << tbuf_link) : '0;
        end
    end

    // Notice intake
    assign notice_take = notice_valid && notice_ready;

    always_comb begin
        notice_held_next = notice_held;
        if (notice_take) begin
            notice_held_next = 1'b1;
        end else if (notice_load) begin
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
    // A link's completion takes four cycles along the chain's runs, one at a
    // time: the choice register beside the arbiter, the pick register beside
    // each unit, a register halfway along each western run, and the gather
    // register beside the line pipeline register. It waits while the finish
    // register is full, so that its finish and its completion leave together.
    // The notice register takes the cpl_* register at any edge at which a
    // link's completion does not, so neither waits on the other's arbiter.
    // The units' requests are registered beside the arbiter. A unit sees its
    // pop one cycle late, so the registered request still shows the
    // completion that has left for three cycles after the edge that loads it.
    assign link_free = !finish_valid && !completion_picked && !completion_spread && !completion_joined
        && !completion_gathered && (completion_left == 3'd0);
    assign cpl_request = completion_asked & {N{link_free}};
    assign cpl_advance = !cpl_valid || cpl_ready;
    assign completion_deliver = completion_gathered && cpl_advance;
    assign notice_load = notice_held && cpl_advance && !completion_gathered;
    assign completion_start = cpl_granted;
    assign cpl_arbiter_advance = 1'b1;
    assign cpl_load = notice_load || completion_deliver;
    assign finish_load = completion_deliver;

    tensor_writer_arbiter #(
        .WIDTH (N)
    ) u_cpl_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (cpl_request),
        .advance (cpl_arbiter_advance),
        .grant   (cpl_grant),
        .granted (cpl_granted)
    );

    clock_gate u_choice_gate (
        .clk         (clk),
        .enable      (completion_start),
        .test_enable (scan_en),
        .gated_clk   (choice_clk)
    );

    always_ff @(posedge choice_clk) begin
        completion_choice <= cpl_grant;
    end

    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (completion_picked),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
        completion_pick <= completion_choice;
    end

    clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (completion_joined),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
        gathered_record <= west_record;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            completion_picked <= 1'b0;
            completion_spread <= 1'b0;
            completion_joined <= 1'b0;
            completion_gathered <= 1'b0;
            completion_left <= '0;
            completion_asked <= '0;
        end else begin
            completion_left <= {completion_left[1:0], completion_deliver};
            completion_asked <= completion_request;
            completion_picked <= completion_start;
            completion_spread <= completion_picked;
            completion_joined <= completion_spread;
            completion_gathered <= completion_joined || (completion_gathered && !cpl_advance);
        end
    end

    always_comb begin
        merged_completion = completion_deliver ? link_record[24:0]
            : {held_status, held_stream, held_segment};
        merged_decoder = '0;
        for (int link = 0; link < N; link++) begin
            merged_decoder = merged_decoder | (3'(link) & {3{completion_choice[link]}});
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
        {finish_quant_chroma, finish_quant_luma, finish_slot} <= link_record[32:25];
        finish_decoder <= merged_decoder;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
            finish_valid <= 1'b0;
            completion_pop <= '0;
        end else begin
            if (cpl_advance) begin
                cpl_valid <= cpl_load;
            end
            if (finish_load) begin
                finish_valid <= 1'b1;
            end else if (finish_ready) begin
                finish_valid <= 1'b0;
            end
            completion_pop <= completion_deliver ? completion_choice : '0;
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
