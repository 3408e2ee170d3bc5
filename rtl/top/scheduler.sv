// Segment scheduler

module scheduler #(
    parameter int NUM_DECODERS = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    input  logic                      in_valid,
    input  logic [127:0]              in_data,
    input  logic [4:0]                in_bytes,
    input  logic                      in_full,
    input  logic                      in_last,
    output logic                      in_ready,

    output logic [NUM_DECODERS-1:0]   bundle_valid,
    output logic [1:0]                bundle_kind,
    output logic [2:0]                bundle_count,
    output logic [127:0]              bundle_data,
    input  logic [NUM_DECODERS-1:0]   bundle_taken,

    input  logic                      finish_valid,
    output logic                      finish_ready,
    input  logic [2:0]                finish_decoder,
    input  logic [1:0]                finish_slot,
    input  logic [2:0]                finish_quant_luma,
    input  logic [2:0]                finish_quant_chroma,

    output logic                      notice_valid,
    input  logic                      notice_ready,
    output logic [15:0]               notice_segment,
    output logic [5:0]                notice_stream,
    output logic [2:0]                notice_status
);

    import feeder_pkg::*;

    localparam logic [1:0] TAG_FREE       = 2'd0;
    localparam logic [1:0] TAG_QUEUED     = 2'd1;
    localparam logic [1:0] TAG_DISPATCHED = 2'd2;
    localparam logic [1:0] TAG_REJECTED   = 2'd3;

    localparam logic [2:0] PARSE_HEADER = 3'd0;
    localparam logic [2:0] PARSE_DATA   = 3'd1;
    localparam logic [2:0] PARSE_CLOSE  = 3'd2;
    localparam logic [2:0] PARSE_TABLE  = 3'd3;
    localparam logic [2:0] PARSE_PAD    = 3'd4;
    localparam logic [2:0] PARSE_DROP   = 3'd5;

    localparam logic [2:0] DISPATCH_READ   = 3'd0;
    localparam logic [2:0] DISPATCH_DECIDE = 3'd4;

    localparam int ENTRY_BITS = 77;
    localparam int STAGING = 4;
    localparam logic [NUM_DECODERS-1:0] ALL_LINKS = '1;

    // ------------------------------------------------------------------
    // Header fields

    logic [7:0]  header_kind;
    logic [4:0]  header_tag;
    logic        data_last;
    logic [15:0] desc_segment;
    logic [5:0]  desc_stream;
    logic [15:0] desc_length;
    logic [15:0] desc_mcus;
    logic [2:0]  desc_quant_luma;
    logic [2:0]  desc_quant_chroma;
    logic [19:0] desc_base;
    logic [7:0]  table_target;
    logic [2:0]  table_slot;

    assign header_kind       = in_data[7:0];
    assign header_tag        = in_data[12:8];
    assign data_last         = in_data[16];
    assign desc_segment      = in_data[31:16];
    assign desc_stream       = in_data[37:32];
    assign desc_length       = in_data[55:40];
    assign desc_mcus         = in_data[71:56];
    assign desc_quant_luma   = in_data[74:72];
    assign desc_quant_chroma = in_data[78:76];
    assign desc_base         = in_data[99:80];
    assign table_target      = in_data[15:8];
    assign table_slot        = in_data[18:16];

    // ------------------------------------------------------------------
    // Shared state

    logic        huffman_valid;
    logic [7:0]  quant_valid;
    logic [8:0]  quant_use [8];

    logic                    go;
    logic [NUM_DECODERS-1:0] issue;
    logic [NUM_DECODERS-1:0] link_open;
    logic [2:0]              link_space [NUM_DECODERS];

    logic        parse_notice_valid;
    logic [15:0] parse_notice_segment;
    logic [5:0]  parse_notice_stream;
    logic [2:0]  parse_notice_status;
    logic        abort_notice_valid;
    logic [15:0] abort_notice_segment;
    logic [5:0]  abort_notice_stream;

    logic       finish_q_valid;
    logic [2:0] finish_q_decoder;
    logic [1:0] finish_q_slot;
    logic [2:0] finish_q_luma;
    logic [2:0] finish_q_chroma;

    // ------------------------------------------------------------------
    // Tag map

    logic [1:0]  tag_state;
    logic [2:0]  tag_decoder;
    logic [5:0]  tag_slot;
    logic [13:0] tag_length;
    logic [13:0] tag_remaining;
    logic [8:0]  tag_line;
    logic        any_live;

    logic        state_write;
    logic [4:0]  state_tag;
    logic [1:0]  state_value;
    logic        progress_write;

    logic        commit;
    logic [2:0]  commit_decoder;
    logic [5:0]  commit_slot;
    logic [8:0]  commit_first_line;

    logic [4:0]  head_tag;
    logic [15:0] head_segment;
    logic [5:0]  head_stream;
    logic [12:0] head_length_less;
    logic [15:0] head_mcus;
    logic [2:0]  head_quant_luma;
    logic [2:0]  head_quant_chroma;
    logic [19:0] head_base;
    logic [13:0] head_length;
    logic [9:0]  head_lines;
    logic [2:0]  head_luma;
    logic [2:0]  head_chroma;

    logic [4:0]  context_tag;
    logic [13:0] context_remaining_next;
    logic [8:0]  context_line_next;

    tag_map u_tag_map (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .read_tag            (header_tag),
        .read_state          (tag_state),
        .read_decoder        (tag_decoder),
        .read_slot           (tag_slot),
        .read_length         (tag_length),
        .read_remaining      (tag_remaining),
        .read_line           (tag_line),
        .any_live            (any_live),
        .state_write         (go && state_write),
        .state_tag           (state_tag),
        .state_value         (state_value),
        .progress_write      (go && progress_write),
        .progress_tag        (context_tag),
        .progress_remaining  (context_remaining_next),
        .progress_line       (context_line_next),
        .dispatch_write      (commit),
        .dispatch_tag        (head_tag),
        .dispatch_decoder    (commit_decoder),
        .dispatch_slot       (commit_slot),
        .dispatch_first_line (commit_first_line),
        .dispatch_length     (head_length)
    );

    // ------------------------------------------------------------------
    // Descriptor queue

    logic                  queue_push;
    logic                  queue_full;
    logic                  queue_pop;
    logic                  queue_empty;
    logic [ENTRY_BITS-1:0] head_entry;
    logic                  head_aborted;
    logic                  queue_abort;

    descriptor_queue #(
        .WIDTH (ENTRY_BITS)
    ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (go && queue_push),
        .push_tag     (header_tag),
        .push_entry   ({desc_segment, desc_stream, 13'(desc_length - 16'd1), desc_mcus,
                        desc_quant_luma, desc_quant_chroma, desc_base}),
        .full         (queue_full),
        .pop          (queue_pop),
        .empty        (queue_empty),
        .head_tag     (head_tag),
        .head_entry   (head_entry),
        .head_aborted (head_aborted),
        .abort        (go && queue_abort),
        .abort_tag    (header_tag)
    );

    assign {head_segment, head_stream, head_length_less, head_mcus,
            head_quant_luma, head_quant_chroma, head_base} = head_entry;

    // ------------------------------------------------------------------
    // Ring accounting, one for each decoder

    logic [NUM_DECODERS-1:0]    ring_has_slot;
    logic [NUM_DECODERS-1:0]    ring_idle;
    logic [NUM_DECODERS*10-1:0] ring_free_lines;
    logic [8:0]                 ring_head [NUM_DECODERS];
    logic [5:0]                 ring_next_slot [NUM_DECODERS];
    logic                       all_idle;

    for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_ring
        ring_accounting u_ring (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .reserve       (commit && (commit_decoder == 3'(decoder))),
            .reserve_lines (head_lines),
            .finish        (finish_q_valid && (finish_q_decoder == 3'(decoder))),
            .finish_slot   (finish_q_slot),
            .free_lines    (ring_free_lines[10*decoder +: 10]),
            .ring_head     (ring_head[decoder]),
            .next_slot     (ring_next_slot[decoder]),
            .has_slot      (ring_has_slot[decoder]),
            .idle          (ring_idle[decoder])
        );
    end

    assign all_idle = &ring_idle;

    // ------------------------------------------------------------------
    // Dispatch of the queue head
    //
    // The choice takes three cycles on a copy of the ring counts. Only
    // releases change those counts meanwhile, and they only add room, so the
    // chosen decoder still fits at the commit.

    logic [2:0] dispatch_phase;
    logic       chosen_valid;
    logic [2:0] chosen;
    logic       commit_wait;
    logic       abort_pop;

    decoder_choice #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_choice (
        .clk          (clk),
        .rst_n        (rst_n),
        .lines        (head_lines),
        .has_slot     (ring_has_slot),
        .free_lines   (ring_free_lines),
        .chosen_valid (chosen_valid),
        .chosen       (chosen)
    );

    assign commit_wait = (dispatch_phase == DISPATCH_DECIDE) && !head_aborted && chosen_valid;
    assign commit = commit_wait && link_open[chosen];
    assign abort_pop = (dispatch_phase == DISPATCH_DECIDE) && head_aborted && !abort_notice_valid;
    assign queue_pop = commit || abort_pop;

    assign commit_decoder = chosen;
    assign commit_slot = ring_next_slot[chosen];
    assign commit_first_line = ring_head[chosen];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dispatch_phase <= DISPATCH_READ;
        end else begin
            case (dispatch_phase)
                DISPATCH_READ: begin
                    if (!queue_empty) begin
                        dispatch_phase <= 3'd1;
                    end
                end
                DISPATCH_DECIDE: begin
                    if (queue_pop) begin
                        dispatch_phase <= DISPATCH_READ;
                    end else if (!head_aborted && !chosen_valid) begin
                        dispatch_phase <= 3'd1;
                    end
                end
                default: begin
                    dispatch_phase <= dispatch_phase + 3'd1;
                end
            endcase
        end
    end

    // Length, whole lines and quantization slots of the head, once it is read
    always_ff @(posedge clk) begin
        if (dispatch_phase == DISPATCH_READ) begin
            head_length <= 14'(head_length_less) + 14'd1;
            head_lines <= 10'(head_length_less[12:4]) + 10'd1;
            head_luma <= head_quant_luma;
            head_chroma <= head_quant_chroma;
        end
    end

    // ------------------------------------------------------------------
    // Packet parser

    logic [2:0]  parse_state;
    logic [2:0]  parse_next;

    logic [2:0]  context_decoder;
    logic [5:0]  context_slot;
    logic        context_last;
    logic        context_abort;
    logic        context_drop;
    logic [13:0] context_length;
    logic [13:0] context_remaining;
    logic [8:0]  context_line;
    logic        context_quant;
    logic [2:0]  context_table_slot;
    logic [9:0]  context_beats;
    logic        context_bad;

    logic        parse_busy;
    logic        parse_hold;
    logic        take_beat;
    logic        want_bundle;
    logic        want_notice;

    logic [NUM_DECODERS-1:0] parse_mask;
    logic [1:0]   parse_kind;
    logic [2:0]   parse_count;
    logic [127:0] parse_data;
    logic [2:0]   notice_code;
    logic         notice_names_segment;

    logic        load_data;
    logic        load_abort;
    logic        step_data;
    logic        load_table;
    logic        step_table;
    logic        set_flag;
    logic        clear_flag;

    logic        desc_bad;
    logic        table_known;
    logic        table_quant;
    logic        table_free;
    logic        beat_bad;

    logic [4:0]  beat_bytes;
    logic [14:0] beat_left;
    logic        beat_short;
    logic [4:0]  take_bytes;
    logic [2:0]  take_words;
    logic [13:0] context_delivered;

    // Descriptor checks
    assign desc_bad = (desc_length == 16'd0)
        || (desc_length > 16'(SEGMENT_BYTES_MAX))
        || (desc_mcus == 16'd0)
        || !huffman_valid
        || !quant_valid[desc_quant_luma]
        || !quant_valid[desc_quant_chroma];

    // Table header checks
    assign table_known = (table_target == TARGET_HUFFMAN) || (table_target == TARGET_QUANT);
    assign table_quant = table_target == TARGET_QUANT;
    assign table_free = table_quant ? (quant_use[table_slot] == 9'd0) : all_idle;
    assign beat_bad = context_bad || !in_full;

    // Bytes of a payload beat within the segment's length
    //
    // Only a packet's last beat may be partial, so the keep vector of any
    // other beat is not read. A whole beat fills one ring line, and a partial
    // one leaves its line to be filled again by the next packet's select.
    assign beat_bytes = in_last ? in_bytes : 5'd16;
    assign beat_left = {1'b0, context_remaining} - 15'(beat_bytes);
    assign beat_short = beat_left[14];
    assign take_bytes = beat_short ? context_remaining[4:0] : beat_bytes;
    assign take_words = 3'((take_bytes + 5'd3) >> 2);
    assign context_remaining_next = beat_short ? 14'd0 : beat_left[13:0];
    assign context_line_next = context_line + 9'(take_bytes == 5'd16);
    assign context_delivered = context_length - context_remaining;

    always_comb begin
        parse_busy = 1'b0;
        parse_hold = 1'b0;
        take_beat = 1'b0;
        parse_next = parse_state;

        want_bundle = 1'b0;
        parse_mask = '0;
        parse_kind = LINK_CONTROL;
        parse_count = 3'd1;
        parse_data = 128'd0;

        want_notice = 1'b0;
        notice_code = STATUS_NO_SEGMENT;
        notice_names_segment = 1'b0;

        state_write = 1'b0;
        state_tag = header_tag;
        state_value = TAG_FREE;
        progress_write = 1'b0;
        queue_push = 1'b0;
        queue_abort = 1'b0;

        load_data = 1'b0;
        load_abort = 1'b0;
        step_data = 1'b0;
        load_table = 1'b0;
        step_table = 1'b0;
        set_flag = 1'b0;
        clear_flag = 1'b0;

        case (parse_state)
            PARSE_HEADER: begin
                if (in_valid) begin
                    parse_busy = 1'b1;
                    take_beat = 1'b1;
                    parse_next = in_last ? PARSE_HEADER : PARSE_DROP;
                    case (header_kind)

                        // Data packet
                        PACKET_DATA: begin
                            case (tag_state)
                                TAG_FREE: begin
                                    want_notice = 1'b1;
                                end
                                TAG_REJECTED: begin
                                    state_write = data_last;
                                end
                                TAG_QUEUED: begin
                                    parse_hold = 1'b1;
                                end
                                default: begin
                                    load_data = 1'b1;
                                    if (!in_last) begin
                                        want_bundle = 1'b1;
                                        parse_mask = NUM_DECODERS'(1) << tag_decoder;
                                        parse_data[31:0] = {OP_SELECT, 13'd0, tag_line, tag_slot};
                                        parse_next = PARSE_DATA;
                                    end else if (data_last) begin
                                        parse_next = PARSE_CLOSE;
                                    end
                                end
                            endcase
                        end

                        // Descriptor
                        PACKET_DESCRIPTOR: begin
                            want_notice = 1'b1;
                            notice_code = STATUS_REJECTED;
                            notice_names_segment = 1'b1;
                            state_write = 1'b1;
                            state_value = TAG_REJECTED;
                            case (tag_state)
                                // Wait for room only to queue. A refused descriptor
                                // takes no entry, and holding it at a full queue can
                                // stop the ingress ahead of open segments' data.
                                TAG_FREE: begin
                                    if (!desc_bad) begin
                                        parse_hold = queue_full;
                                        want_notice = 1'b0;
                                        queue_push = 1'b1;
                                        state_value = TAG_QUEUED;
                                    end
                                end
                                TAG_QUEUED: begin
                                    queue_abort = 1'b1;
                                end
                                TAG_DISPATCHED: begin
                                    load_data = 1'b1;
                                    load_abort = 1'b1;
                                    parse_next = PARSE_CLOSE;
                                end
                                default: begin
                                    state_write = 1'b0;
                                end
                            endcase
                        end

                        // Table packet
                        PACKET_TABLE: begin
                            want_notice = 1'b1;
                            if (table_known) begin
                                clear_flag = 1'b1;
                                if (!any_live && !in_last) begin
                                    parse_hold = !table_free;
                                    want_notice = 1'b0;
                                    want_bundle = 1'b1;
                                    parse_mask = ALL_LINKS;
                                    parse_data[31:0] = table_quant
                                        ? {OP_QUANT_LOAD, 25'd0, table_slot}
                                        : {OP_HUFFMAN_LOAD, 28'd0};
                                    load_table = 1'b1;
                                    parse_next = PARSE_TABLE;
                                end
                            end
                        end

                        default: begin
                            want_notice = 1'b1;
                        end
                    endcase
                end
            end

            // Segment bytes, one bundle a beat
            PARSE_DATA: begin
                if (in_valid) begin
                    parse_busy = 1'b1;
                    take_beat = 1'b1;
                    step_data = 1'b1;
                    want_bundle = take_words != 3'd0;
                    parse_mask = NUM_DECODERS'(1) << context_decoder;
                    parse_kind = LINK_DATA;
                    parse_count = take_words;
                    parse_data = in_data;
                    if (in_last) begin
                        if (context_last) begin
                            parse_next = PARSE_CLOSE;
                        end else begin
                            progress_write = 1'b1;
                            parse_next = PARSE_HEADER;
                        end
                    end
                end
            end

            // Close after a segment's last packet, or abort it
            PARSE_CLOSE: begin
                parse_busy = 1'b1;
                want_bundle = 1'b1;
                parse_mask = NUM_DECODERS'(1) << context_decoder;
                parse_data[31:0] = {OP_CLOSE, 7'd0, context_abort, context_delivered, context_slot};
                state_write = !context_abort;
                state_tag = context_tag;
                parse_next = context_drop ? PARSE_DROP : PARSE_HEADER;
            end

            // Table payload to every link
            PARSE_TABLE: begin
                if (in_valid) begin
                    parse_busy = 1'b1;
                    take_beat = 1'b1;
                    if (context_beats == 10'd0) begin
                        want_notice = 1'b1;
                        parse_next = in_last ? PARSE_HEADER : PARSE_DROP;
                    end else begin
                        want_bundle = 1'b1;
                        parse_mask = ALL_LINKS;
                        parse_kind = LINK_TABLE;
                        parse_count = 3'd4;
                        parse_data = in_data;
                        step_table = 1'b1;
                        if (in_last) begin
                            parse_next = PARSE_HEADER;
                            if (context_beats != 10'd1) begin
                                want_notice = 1'b1;
                                parse_next = PARSE_PAD;
                            end else if (beat_bad) begin
                                want_notice = 1'b1;
                            end else begin
                                set_flag = 1'b1;
                            end
                        end
                    end
                end
            end

            // Fill a short table load, so that every decoder gets its full count
            PARSE_PAD: begin
                parse_busy = 1'b1;
                want_bundle = 1'b1;
                parse_mask = ALL_LINKS;
                parse_kind = LINK_TABLE;
                parse_count = 3'd4;
                step_table = 1'b1;
                if (context_beats == 10'd1) begin
                    parse_next = PARSE_HEADER;
                end
            end

            default: begin
                if (in_valid) begin
                    parse_busy = 1'b1;
                    take_beat = 1'b1;
                    if (in_last) begin
                        parse_next = PARSE_HEADER;
                    end
                end
            end
        endcase
    end

    // Act only when every resource the step needs is free
    assign go = parse_busy
        && !parse_hold
        && !commit_wait
        && (!want_bundle || ((parse_mask & ~link_open) == '0))
        && (!want_notice || !parse_notice_valid);

    assign in_ready = go && take_beat;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parse_state <= PARSE_HEADER;
        end else if (go) begin
            parse_state <= parse_next;
        end
    end

    // Packet context
    always_ff @(posedge clk) begin
        if (go && load_data) begin
            context_decoder <= tag_decoder;
            context_slot <= tag_slot;
            context_tag <= header_tag;
            context_last <= data_last;
            context_abort <= load_abort;
            context_drop <= load_abort && !in_last;
            context_length <= tag_length;
            context_remaining <= tag_remaining;
            context_line <= tag_line;
        end else if (go && step_data) begin
            context_remaining <= context_remaining_next;
            context_line <= context_line_next;
        end
        if (go && load_table) begin
            context_quant <= table_quant;
            context_table_slot <= table_slot;
            context_beats <= table_quant ? 10'd4 : 10'd512;
            context_bad <= 1'b0;
        end else if (go && step_table) begin
            context_beats <= context_beats - 10'd1;
            context_bad <= beat_bad;
        end
    end

    // Table valid flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            huffman_valid <= 1'b0;
            quant_valid <= 8'd0;
        end else if (go && clear_flag) begin
            if (table_quant) begin
                quant_valid[table_slot] <= 1'b0;
            end else begin
                huffman_valid <= 1'b0;
            end
        end else if (go && set_flag) begin
            if (context_quant) begin
                quant_valid[context_table_slot] <= 1'b1;
            end else begin
                huffman_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bundles toward the links
    //
    // Each link's free staging entries are counted here, so that no decision
    // waits on a signal from the far end of the channel. The taken pulses
    // cross the channel from link registers and only feed the counts.

    always_comb begin
        if (commit) begin
            issue = NUM_DECODERS'(1) << chosen;
        end else if (go && want_bundle) begin
            issue = parse_mask;
        end else begin
            issue = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bundle_valid <= '0;
            for (int link = 0; link < NUM_DECODERS; link++) begin
                link_space[link] <= 3'(STAGING);
            end
        end else begin
            bundle_valid <= issue;
            for (int link = 0; link < NUM_DECODERS; link++) begin
                link_space[link] <= link_space[link] - 3'(issue[link]) + 3'(bundle_taken[link]);
            end
        end
    end

    for (genvar link = 0; link < NUM_DECODERS; link++) begin : g_space
        assign link_open[link] = link_space[link] != 3'd0;
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            bundle_kind <= LINK_CONTROL;
            bundle_count <= 3'd4;
            bundle_data <= {
                {OP_DESCRIPTOR_MORE, 8'd0, head_base},
                {OP_DESCRIPTOR_MORE, 5'd0, head_quant_chroma, 1'b0, head_quant_luma, head_mcus},
                {OP_DESCRIPTOR_MORE, 6'd0, head_stream, head_segment},
                {OP_DESCRIPTOR, head_length_less, commit_first_line, commit_slot}
            };
        end else if (go && want_bundle) begin
            bundle_kind <= parse_kind;
            bundle_count <= parse_count;
            bundle_data <= parse_data;
        end
    end

    // ------------------------------------------------------------------
    // Finishes from the tensor writer

    assign finish_ready = 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish_q_valid <= 1'b0;
        end else begin
            finish_q_valid <= finish_valid;
        end
    end

    always_ff @(posedge clk) begin
        finish_q_decoder <= finish_decoder;
        finish_q_slot <= finish_slot;
        finish_q_luma <= finish_quant_luma;
        finish_q_chroma <= finish_quant_chroma;
    end

    // Quantization slot use counts, two a segment
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int slot = 0; slot < 8; slot++) begin
                quant_use[slot] <= 9'd0;
            end
        end else begin
            for (int slot = 0; slot < 8; slot++) begin
                quant_use[slot] <= quant_use[slot]
                    + 9'(commit && (head_luma == 3'(slot)))
                    + 9'(commit && (head_chroma == 3'(slot)))
                    - 9'(finish_q_valid && (finish_q_luma == 3'(slot)))
                    - 9'(finish_q_valid && (finish_q_chroma == 3'(slot)));
            end
        end
    end

    // ------------------------------------------------------------------
    // Notices toward the tensor writer

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parse_notice_valid <= 1'b0;
            abort_notice_valid <= 1'b0;
            notice_valid <= 1'b0;
        end else begin
            if (go && want_notice) begin
                parse_notice_valid <= 1'b1;
            end else if ((!notice_valid || notice_ready) && !abort_notice_valid) begin
                parse_notice_valid <= 1'b0;
            end
            if (abort_pop) begin
                abort_notice_valid <= 1'b1;
            end else if (!notice_valid || notice_ready) begin
                abort_notice_valid <= 1'b0;
            end
            if (!notice_valid || notice_ready) begin
                notice_valid <= abort_notice_valid || parse_notice_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (go && want_notice) begin
            parse_notice_status <= notice_code;
            parse_notice_segment <= notice_names_segment ? desc_segment : 16'd0;
            parse_notice_stream <= notice_names_segment ? desc_stream : 6'd0;
        end
        if (abort_pop) begin
            abort_notice_segment <= head_segment;
            abort_notice_stream <= head_stream;
        end
        if (!notice_valid || notice_ready) begin
            if (abort_notice_valid) begin
                notice_segment <= abort_notice_segment;
                notice_stream <= abort_notice_stream;
                notice_status <= STATUS_ABORTED;
            end else begin
                notice_segment <= parse_notice_segment;
                notice_stream <= parse_notice_stream;
                notice_status <= parse_notice_status;
            end
        end
    end

    // ------------------------------------------------------------------
    // Scheduler checks

    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    one_bundle_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (commit) |-> !go);
    staging_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> ((issue & ~link_open) == '0));
    quant_use_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (finish_q_valid) |-> (quant_use[finish_q_luma] != 9'd0) && (quant_use[finish_q_chroma] != 9'd0));

endmodule
