// Decode engine

module decode_engine
    import feeder_pkg::*;
    import engine_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Link receiver
    input  logic         desc_valid,
    input  logic [5:0]   desc_slot,
    input  logic [8:0]   desc_first_line,
    input  logic [13:0]  desc_length,
    input  logic [15:0]  desc_segment,
    input  logic [5:0]   desc_stream,
    input  logic [15:0]  desc_mcus,
    input  logic [2:0]   desc_quant_luma,
    input  logic [2:0]   desc_quant_chroma,
    input  logic [19:0]  desc_base,
    input  logic         line_valid,
    input  logic [5:0]   line_slot,
    input  logic [8:0]   line_index,
    input  logic [127:0] line_data,
    input  logic         close_valid,
    input  logic [5:0]   close_slot,
    input  logic [13:0]  close_bytes,
    input  logic         close_abort,
    input  logic         table_valid,
    input  logic [8:0]   table_line,
    input  logic [127:0] table_data,

    // Dequantize
    output logic         coef_valid,
    input  logic         coef_ready,
    output logic [5:0]   coef_index,
    output logic [15:0]  coef_value,
    output logic         coef_last,
    output logic         coef_chroma,
    output logic [2:0]   coef_quant,
    output logic [19:0]  coef_line,
    output logic         done_valid,
    input  logic         done_ready,
    output logic [2:0]   done_status,
    output logic [15:0]  done_segment,
    output logic [5:0]   done_stream,
    output logic [5:0]   done_slot,
    output logic [2:0]   done_quant_luma,
    output logic [2:0]   done_quant_chroma
);

    // Memory ports
    logic         first_ce;
    logic         first_we;
    logic [7:0]   first_addr;
    logic [127:0] first_wd;
    logic [127:0] first_rd;
    logic         second_ce;
    logic         second_we;
    logic [7:0]   second_addr;
    logic [127:0] second_wd;
    logic [127:0] second_rd;
    logic         even_ce;
    logic         even_we;
    logic [7:0]   even_addr;
    logic [127:0] even_wd;
    logic [127:0] even_rd;
    logic         odd_ce;
    logic         odd_we;
    logic [7:0]   odd_addr;
    logic [127:0] odd_wd;
    logic [127:0] odd_rd;
    logic         context_ce;
    logic         context_we;
    logic [5:0]   context_addr;
    logic [255:0] context_wd;
    logic [255:0] context_rd;

    // Active and prefetched segment
    logic             active_valid;
    logic [5:0]       active_slot;
    logic [9:0]       active_lines;
    logic             active_closed;
    logic             active_abort;
    logic [3:0]       active_pad;
    logic             activate;
    logic             shadow_candidate;
    /* verilator lint_off UNUSEDSIGNAL */
    // The finished bit is read inside the context manager alone.
    segment_fields_t  shadow_fields;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]       shadow_slot;
    logic [9:0]       shadow_lines;
    logic             shadow_closed;
    logic [3:0]       shadow_pad;
    logic             shadow_loading;
    window_state_t    shadow_position;
    logic             shadow_fetch;
    logic             shadow_primed;
    logic             shadow_line_done;
    logic             shadow_done_request;
    logic             shadow_done_abort;
    logic             shadow_done_grant;
    logic             save_grant;
    segment_context_t save_context;

    // Loop decisions
    logic        leave;
    logic        save;
    logic        mark_finished;
    logic        release_slot;
    logic        may_leave;
    logic [15:0] mcus_left_next;
    logic [19:0] line_next;
    logic [15:0] segment;
    logic [5:0]  stream;
    logic [2:0]  quant_luma;
    logic [2:0]  quant_chroma;
    logic [2:0]  end_status;

    // Window
    logic [63:0] window;
    logic [6:0]  fill;
    logic        data_ended;
    logic        marker;
    logic [63:0] window_next;
    logic [6:0]  fill_next;
    logic [8:0]  byte_line_next;
    logic [3:0]  byte_offset_next;
    logic        marker_next;
    logic [4:0]  consume;
    logic        line_done;

    // Symbol post
    logic        post_accept;
    logic        post_has_dc;
    logic        done_busy;
    logic        post_load;
    logic [26:0] post_peek;
    logic [4:0]  post_shift;
    logic [3:0]  post_size;
    logic [5:0]  post_index;
    logic        post_dc;
    logic [1:0]  post_component;
    logic        post_last;
    logic        post_block_end;
    logic [19:0] post_line;
    logic [2:0]  post_quant;
    logic        post_chroma;
    logic        done_load;
    logic [15:0] predictor_y;
    logic [15:0] predictor_cb;
    logic [15:0] predictor_cr;

    // Pad of the last ring line
    logic [3:0] close_pad;

    assign close_pad = 4'd0 - close_bytes[3:0];

    // Assemble the outgoing context
    always_comb begin
        save_context.fields.finished = mark_finished;
        save_context.fields.status = end_status;
        save_context.fields.quant_chroma = quant_chroma;
        save_context.fields.quant_luma = quant_luma;
        save_context.fields.stream = stream;
        save_context.fields.segment = segment;
        save_context.fields.line = line_next;
        save_context.fields.mcus_left = mcus_left_next;
        save_context.fields.predictor_cr = predictor_cr;
        save_context.fields.predictor_cb = predictor_cb;
        save_context.fields.predictor_y = predictor_y;
        save_context.position.marker = marker_next;
        save_context.position.byte_offset = byte_offset_next;
        save_context.position.byte_line = byte_line_next;
        save_context.position.fill = fill_next;
        save_context.position.window = window_next;
    end

    context_manager u_context (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .desc_valid          (desc_valid),
        .desc_slot           (desc_slot),
        .desc_first_line     (desc_first_line),
        .desc_segment        (desc_segment),
        .desc_stream         (desc_stream),
        .desc_mcus           (desc_mcus),
        .desc_quant_luma     (desc_quant_luma),
        .desc_quant_chroma   (desc_quant_chroma),
        .desc_base           (desc_base),
        .line_valid          (line_valid),
        .line_slot           (line_slot),
        .close_valid         (close_valid),
        .close_slot          (close_slot),
        .close_pad           (close_pad),
        .close_abort         (close_abort),
        .line_done           (line_done),
        .leave               (leave),
        .save                (save),
        .mark_finished       (mark_finished),
        .release_slot        (release_slot),
        .may_leave           (may_leave),
        .post_has_dc         (post_has_dc),
        .save_context        (save_context),
        .save_grant          (save_grant),
        .active_valid        (active_valid),
        .active_slot         (active_slot),
        .active_lines        (active_lines),
        .active_closed       (active_closed),
        .active_abort        (active_abort),
        .active_pad          (active_pad),
        .activate            (activate),
        .shadow_candidate    (shadow_candidate),
        .shadow_fields       (shadow_fields),
        .shadow_slot         (shadow_slot),
        .shadow_lines        (shadow_lines),
        .shadow_closed       (shadow_closed),
        .shadow_pad          (shadow_pad),
        .shadow_loading      (shadow_loading),
        .shadow_position     (shadow_position),
        .shadow_fetch        (shadow_fetch),
        .shadow_primed       (shadow_primed),
        .shadow_line_done    (shadow_line_done),
        .shadow_done_request (shadow_done_request),
        .shadow_done_abort   (shadow_done_abort),
        .shadow_done_grant   (shadow_done_grant),
        .context_ce          (context_ce),
        .context_we          (context_we),
        .context_addr        (context_addr),
        .context_wd          (context_wd),
        .context_rd          (context_rd)
    );

    fetch_unit u_fetch (
        .clk                (clk),
        .rst_n              (rst_n),
        .line_valid         (line_valid),
        .line_index         (line_index),
        .line_data          (line_data),
        .even_ce            (even_ce),
        .even_we            (even_we),
        .even_addr          (even_addr),
        .even_wd            (even_wd),
        .even_rd            (even_rd),
        .odd_ce             (odd_ce),
        .odd_we             (odd_we),
        .odd_addr           (odd_addr),
        .odd_wd             (odd_wd),
        .odd_rd             (odd_rd),
        .active_valid       (active_valid),
        .active_lines       (active_lines),
        .active_closed      (active_closed),
        .active_pad         (active_pad),
        .activate           (activate),
        .line_done          (line_done),
        .shadow_loading     (shadow_loading),
        .shadow_window      (shadow_position.window),
        .shadow_fill        (shadow_position.fill),
        .shadow_byte_line   (shadow_position.byte_line),
        .shadow_byte_offset (shadow_position.byte_offset),
        .shadow_marker      (shadow_position.marker),
        .shadow_fetch       (shadow_fetch),
        .shadow_lines       (shadow_lines),
        .shadow_closed      (shadow_closed),
        .shadow_pad         (shadow_pad),
        .shadow_primed      (shadow_primed),
        .shadow_line_done   (shadow_line_done),
        .consume            (consume),
        .window             (window),
        .fill               (fill),
        .data_ended         (data_ended),
        .marker             (marker),
        .window_next        (window_next),
        .fill_next          (fill_next),
        .byte_line_next     (byte_line_next),
        .byte_offset_next   (byte_offset_next),
        .marker_next        (marker_next)
    );

    symbol_loop u_loop (
        .clk                 (clk),
        .rst_n               (rst_n),
        .table_valid         (table_valid),
        .table_line          (table_line),
        .table_data          (table_data),
        .first_ce            (first_ce),
        .first_we            (first_we),
        .first_addr          (first_addr),
        .first_wd            (first_wd),
        .first_rd            (first_rd),
        .second_ce           (second_ce),
        .second_we           (second_we),
        .second_addr         (second_addr),
        .second_wd           (second_wd),
        .second_rd           (second_rd),
        .active_valid        (active_valid),
        .active_lines        (active_lines),
        .active_closed       (active_closed),
        .active_abort        (active_abort),
        .shadow_candidate    (shadow_candidate),
        .save_grant          (save_grant),
        .activate            (activate),
        .shadow_mcus_left    (shadow_fields.mcus_left),
        .shadow_line         (shadow_fields.line),
        .shadow_segment      (shadow_fields.segment),
        .shadow_stream       (shadow_fields.stream),
        .shadow_quant_luma   (shadow_fields.quant_luma),
        .shadow_quant_chroma (shadow_fields.quant_chroma),
        .leave               (leave),
        .save                (save),
        .mark_finished       (mark_finished),
        .release_slot        (release_slot),
        .may_leave           (may_leave),
        .mcus_left_next      (mcus_left_next),
        .line_next           (line_next),
        .segment             (segment),
        .stream              (stream),
        .quant_luma          (quant_luma),
        .quant_chroma        (quant_chroma),
        .end_status          (end_status),
        .window              (window),
        .fill                (fill),
        .data_ended          (data_ended),
        .ended_at_marker     (marker),
        .consume             (consume),
        .post_accept         (post_accept),
        .post_has_dc         (post_has_dc),
        .done_busy           (done_busy),
        .post_load           (post_load),
        .post_peek           (post_peek),
        .post_shift          (post_shift),
        .post_size           (post_size),
        .post_index          (post_index),
        .post_dc             (post_dc),
        .post_component      (post_component),
        .post_last           (post_last),
        .post_block_end      (post_block_end),
        .post_line           (post_line),
        .post_quant          (post_quant),
        .post_chroma         (post_chroma),
        .done_load           (done_load)
    );

    symbol_post u_post (
        .clk                 (clk),
        .rst_n               (rst_n),
        .load                (post_load),
        .peek                (post_peek),
        .shift               (post_shift),
        .size                (post_size),
        .index               (post_index),
        .dc                  (post_dc),
        .component           (post_component),
        .last                (post_last),
        .block_end           (post_block_end),
        .line                (post_line),
        .quant               (post_quant),
        .chroma              (post_chroma),
        .accept              (post_accept),
        .has_dc              (post_has_dc),
        .activate            (activate),
        .shadow_predictor_y  (shadow_fields.predictor_y),
        .shadow_predictor_cb (shadow_fields.predictor_cb),
        .shadow_predictor_cr (shadow_fields.predictor_cr),
        .predictor_y         (predictor_y),
        .predictor_cb        (predictor_cb),
        .predictor_cr        (predictor_cr),
        .own_load            (done_load),
        .own_status          (end_status),
        .own_segment         (segment),
        .own_stream          (stream),
        .own_slot            (active_slot),
        .own_quant_luma      (quant_luma),
        .own_quant_chroma    (quant_chroma),
        .done_busy           (done_busy),
        .shadow_request      (shadow_done_request),
        .shadow_abort        (shadow_done_abort),
        .shadow_status       (shadow_fields.status),
        .shadow_segment      (shadow_fields.segment),
        .shadow_stream       (shadow_fields.stream),
        .shadow_slot         (shadow_slot),
        .shadow_quant_luma   (shadow_fields.quant_luma),
        .shadow_quant_chroma (shadow_fields.quant_chroma),
        .shadow_grant        (shadow_done_grant),
        .coef_valid          (coef_valid),
        .coef_ready          (coef_ready),
        .coef_index          (coef_index),
        .coef_value          (coef_value),
        .coef_last           (coef_last),
        .coef_chroma         (coef_chroma),
        .coef_quant          (coef_quant),
        .coef_line           (coef_line),
        .done_valid          (done_valid),
        .done_ready          (done_ready),
        .done_status         (done_status),
        .done_segment        (done_segment),
        .done_stream         (done_stream),
        .done_slot           (done_slot),
        .done_quant_luma     (done_quant_luma),
        .done_quant_chroma   (done_quant_chroma)
    );

    // Huffman lookup, first level and second level
    sram_256x128 u_first_level (
        .clk     (clk),
        .ce_in   (first_ce),
        .we_in   (first_we),
        .addr_in (first_addr),
        .wd_in   (first_wd),
        .rd_out  (first_rd)
    );

    sram_256x128 u_second_level (
        .clk     (clk),
        .ce_in   (second_ce),
        .we_in   (second_we),
        .addr_in (second_addr),
        .wd_in   (second_wd),
        .rd_out  (second_rd)
    );

    // Segment buffer, even and odd ring lines
    sram_256x128 u_segment_even (
        .clk     (clk),
        .ce_in   (even_ce),
        .we_in   (even_we),
        .addr_in (even_addr),
        .wd_in   (even_wd),
        .rd_out  (even_rd)
    );

    sram_256x128 u_segment_odd (
        .clk     (clk),
        .ce_in   (odd_ce),
        .we_in   (odd_we),
        .addr_in (odd_addr),
        .wd_in   (odd_wd),
        .rd_out  (odd_rd)
    );

    // Context slots
    sram_64x256 u_context_memory (
        .clk     (clk),
        .ce_in   (context_ce),
        .we_in   (context_we),
        .addr_in (context_addr),
        .wd_in   (context_wd),
        .rd_out  (context_rd)
    );

    // Check the receiver's fields
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (desc_valid) |-> desc_length != 14'd0 && desc_length <= 14'(SEGMENT_BYTES_MAX));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (close_valid) |-> close_bytes <= 14'(SEGMENT_BYTES_MAX));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && (table_valid) |-> !active_valid);

endmodule
