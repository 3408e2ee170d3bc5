// Context manager

module context_manager
    import feeder_pkg::*;
    import engine_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Descriptors, ring lines and closes
    input  logic             desc_valid,
    input  logic [5:0]       desc_slot,
    input  logic [8:0]       desc_first_line,
    input  logic [15:0]      desc_segment,
    input  logic [5:0]       desc_stream,
    input  logic [15:0]      desc_mcus,
    input  logic [2:0]       desc_quant_luma,
    input  logic [2:0]       desc_quant_chroma,
    input  logic [19:0]      desc_base,
    input  logic             line_valid,
    input  logic [5:0]       line_slot,
    input  logic             close_valid,
    input  logic [5:0]       close_slot,
    input  logic [3:0]       close_pad,
    input  logic             close_abort,

    // Active segment
    input  logic             line_done,
    input  logic             leave,
    input  logic             save,
    input  logic             mark_finished,
    input  logic             release_slot,
    input  logic             may_leave,
    input  logic             post_has_dc,
    input  segment_context_t save_context,
    output logic             save_grant,
    output logic             active_valid,
    output logic [5:0]       active_slot,
    output logic [9:0]       active_lines,
    output logic             active_closed,
    output logic             active_abort,
    output logic [3:0]       active_pad,

    // Prefetched segment
    output logic             activate,
    output logic             shadow_candidate,
    output segment_fields_t  shadow_fields,
    output logic [5:0]       shadow_slot,
    output logic [9:0]       shadow_lines,
    output logic             shadow_closed,
    output logic [3:0]       shadow_pad,
    output logic             shadow_loading,
    output window_state_t    shadow_position,
    output logic             shadow_fetch,
    input  logic             shadow_primed,
    input  logic             shadow_line_done,
    output logic             shadow_done_request,
    output logic             shadow_done_abort,
    input  logic             shadow_done_grant,

    // Context memory
    output logic             context_ce,
    output logic             context_we,
    output logic [5:0]       context_addr,
    output logic [255:0]     context_wd,
    /* verilator lint_off UNUSEDSIGNAL */
    // The bits above the context are always written as zero and never read.
    input  logic [255:0]     context_rd
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [1:0] SHADOW_EMPTY   = 2'd0;
    localparam logic [1:0] SHADOW_LOADING = 2'd1;
    localparam logic [1:0] SHADOW_FULL    = 2'd2;

    // Per-slot state
    logic [9:0]               slot_lines [CONTEXT_SLOTS];
    logic [3:0]               slot_pad [CONTEXT_SLOTS];
    logic [CONTEXT_SLOTS-1:0] slot_closed;
    logic [CONTEXT_SLOTS-1:0] slot_abort;
    logic [CONTEXT_SLOTS-1:0] slot_finished;

    // Shadow and scan state
    logic [1:0]               shadow_state;
    logic                     shadow_abort;
    logic [5:0]               scan_slot;
    logic                     shadow_clk;

    // Track the active and prefetched slots
    logic                     arrive_active;
    logic                     close_active;
    logic [9:0]               active_lines_track;
    logic                     arrive_shadow;
    logic                     close_shadow;
    logic [9:0]               shadow_lines_arrived;
    logic [9:0]               shadow_lines_track;
    logic                     shadow_closed_track;
    logic                     shadow_abort_track;
    logic [3:0]               shadow_pad_track;

    assign arrive_active = line_valid && line_slot == active_slot;
    assign close_active = close_valid && close_slot == active_slot;
    assign active_lines_track = active_lines + 10'(arrive_active) - 10'(line_done);

    assign arrive_shadow = line_valid && line_slot == shadow_slot;
    assign close_shadow = close_valid && close_slot == shadow_slot;
    assign shadow_lines_arrived = shadow_lines + 10'(arrive_shadow);
    assign shadow_lines_track = shadow_lines_arrived - 10'(shadow_line_done);
    assign shadow_closed_track = shadow_closed || close_shadow;
    assign shadow_abort_track = shadow_abort || (close_shadow && close_abort);
    assign shadow_pad_track = close_shadow ? close_pad : shadow_pad;

    // Shadow decisions
    //
    // The fetch unit reads a waiting segment's first bytes into its own window, and the
    // segment becomes a candidate only once that window holds a lookup's bits or all its data,
    // so that its first table read after a switch is never repeated.
    logic shadow_full;
    logic shadow_doneable;

    assign shadow_full = shadow_state == SHADOW_FULL;
    assign shadow_fetch = shadow_full && !shadow_fields.finished && !shadow_abort;
    assign shadow_candidate = shadow_fetch && shadow_primed;
    assign shadow_doneable = shadow_full && (shadow_fields.finished || shadow_abort);
    assign shadow_done_request = shadow_doneable && !may_leave;
    assign shadow_done_abort = shadow_abort;

    // A predictor update still in symbol post belongs to the outgoing segment and must land first.
    assign activate = shadow_candidate && (!active_valid || leave) && !post_has_dc;

    // Scan for the next ready slot
    logic [9:0] scan_lines;
    logic       scan_closed;
    logic       scan_ready;
    logic       scan_doneable;
    logic       scan_excluded;
    logic       scan_wanted;
    logic       read_go;
    logic       scan_hold;

    assign scan_lines = slot_lines[scan_slot];
    assign scan_closed = slot_closed[scan_slot];
    assign scan_ready = scan_closed || (!slot_finished[scan_slot] && scan_lines >= 10'(THRESHOLD_LINES));
    assign scan_doneable = scan_closed && (slot_abort[scan_slot] || slot_finished[scan_slot]);
    assign scan_excluded = (active_valid && scan_slot == active_slot)
                        || (shadow_state != SHADOW_EMPTY && scan_slot == shadow_slot);

    // A waiting candidate gives way only to a slot that is ready to end, to avoid holding up its done.
    assign scan_wanted = !scan_excluded
                      && (shadow_state == SHADOW_EMPTY ? scan_ready : (shadow_fetch && scan_doneable));

    assign read_go = scan_wanted && !desc_valid && !may_leave && !(shadow_candidate && !active_valid);
    assign scan_hold = shadow_state == SHADOW_LOADING || shadow_doneable || (scan_wanted && !read_go);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_slot <= '0;
        end else if (!scan_hold) begin
            scan_slot <= scan_slot + 6'd1;
        end
    end

    // Context memory port, descriptors first
    segment_context_t desc_context;

    always_comb begin
        desc_context = '0;
        desc_context.position.byte_line = desc_first_line;
        desc_context.fields.mcus_left = desc_mcus;
        desc_context.fields.line = desc_base;
        desc_context.fields.segment = desc_segment;
        desc_context.fields.stream = desc_stream;
        desc_context.fields.quant_luma = desc_quant_luma;
        desc_context.fields.quant_chroma = desc_quant_chroma;
    end

    assign save_grant = !desc_valid;
    assign context_ce = desc_valid || save || read_go;
    assign context_we = desc_valid || save;
    assign context_addr = desc_valid ? desc_slot : (save ? active_slot : scan_slot);
    assign context_wd = {{(256 - CONTEXT_BITS){1'b0}}, desc_valid ? desc_context : save_context};

    // Update the per-slot counts
    logic       direct_free;
    logic       direct_write;
    logic [5:0] direct_slot;
    logic [9:0] direct_lines;
    logic [9:0] incremented_lines;

    assign direct_free = release_slot || shadow_done_grant;
    assign direct_write = save || direct_free;
    assign direct_slot = shadow_done_grant ? shadow_slot : active_slot;
    assign direct_lines = save ? active_lines_track : 10'd0;
    assign incremented_lines = slot_lines[line_slot] + 10'd1;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < CONTEXT_SLOTS; slot++) begin
            if (!rst_n) begin
                slot_lines[slot] <= '0;
            end else if (direct_write && direct_slot == 6'(slot)) begin
                slot_lines[slot] <= direct_lines;
            end else if (line_valid && line_slot == 6'(slot)) begin
                slot_lines[slot] <= incremented_lines;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < CONTEXT_SLOTS; slot++) begin
            if (!rst_n) begin
                slot_closed[slot] <= 1'b0;
                slot_abort[slot] <= 1'b0;
                slot_finished[slot] <= 1'b0;
            end else if (direct_free && direct_slot == 6'(slot)) begin
                slot_closed[slot] <= 1'b0;
                slot_abort[slot] <= 1'b0;
                slot_finished[slot] <= 1'b0;
            end else begin
                if (close_valid && close_slot == 6'(slot)) begin
                    slot_closed[slot] <= 1'b1;
                    slot_abort[slot] <= close_abort;
                end
                if (save && mark_finished && active_slot == 6'(slot)) begin
                    slot_finished[slot] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < CONTEXT_SLOTS; slot++) begin
            if (close_valid && close_slot == 6'(slot)) begin
                slot_pad[slot] <= close_pad;
            end
        end
    end

    // Shadow state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shadow_state <= SHADOW_EMPTY;
        end else if (read_go) begin
            shadow_state <= SHADOW_LOADING;
        end else if (shadow_state == SHADOW_LOADING) begin
            shadow_state <= SHADOW_FULL;
        end else if (activate || shadow_done_grant) begin
            shadow_state <= SHADOW_EMPTY;
        end
    end

    // Capture and track the prefetched slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shadow_slot <= '0;
            shadow_lines <= '0;
            shadow_closed <= 1'b0;
            shadow_abort <= 1'b0;
        end else if (read_go) begin
            shadow_slot <= scan_slot;
            shadow_lines <= scan_lines + 10'(line_valid && line_slot == scan_slot);
            shadow_closed <= scan_closed || (close_valid && close_slot == scan_slot);
            shadow_abort <= slot_abort[scan_slot] || (close_valid && close_slot == scan_slot && close_abort);
        end else begin
            shadow_lines <= shadow_lines_track;
            shadow_closed <= shadow_closed_track;
            shadow_abort <= shadow_abort_track;
        end
    end

    always_ff @(posedge clk) begin
        if (read_go) begin
            shadow_pad <= (close_valid && close_slot == scan_slot) ? close_pad : slot_pad[scan_slot];
        end else begin
            shadow_pad <= shadow_pad_track;
        end
    end

    // Load the shadow context
    // The window and read position go to the fetch unit, which reads on from them.
    segment_context_t loaded_context;

    assign loaded_context = context_rd[CONTEXT_BITS-1:0];
    assign shadow_loading = shadow_state == SHADOW_LOADING;
    assign shadow_position = loaded_context.position;

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_loading),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        shadow_fields <= loaded_context.fields;
    end

    // Active slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_valid <= 1'b0;
            active_slot <= '0;
            active_lines <= '0;
            active_closed <= 1'b0;
            active_abort <= 1'b0;
        end else if (activate) begin
            active_valid <= 1'b1;
            active_slot <= shadow_slot;
            // Fetch takes the prefetched window without a line finished in this cycle.
            active_lines <= shadow_lines_arrived;
            active_closed <= shadow_closed_track;
            active_abort <= shadow_abort_track;
        end else begin
            if (leave) begin
                active_valid <= 1'b0;
            end
            active_lines <= active_lines_track;
            active_closed <= active_closed || close_active;
            active_abort <= active_abort || (close_active && close_abort);
        end
    end

    always_ff @(posedge clk) begin
        if (activate) begin
            active_pad <= shadow_pad_track;
        end else if (close_active) begin
            active_pad <= close_pad;
        end
    end

endmodule
