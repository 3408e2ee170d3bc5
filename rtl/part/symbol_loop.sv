// Symbol loop

module symbol_loop
    import feeder_pkg::*;
    import engine_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // Huffman image loads
    input  logic         table_valid,
    input  logic [8:0]   table_line,
    input  logic [127:0] table_data,

    // Lookup memories
    output logic         first_ce,
    output logic         first_we,
    output logic [7:0]   first_addr,
    output logic [127:0] first_wd,
    input  logic [127:0] first_rd,
    output logic         second_ce,
    output logic         second_we,
    output logic [7:0]   second_addr,
    output logic [127:0] second_wd,
    input  logic [127:0] second_rd,

    // Active segment
    input  logic         active_valid,
    input  logic [9:0]   active_lines,
    input  logic         active_closed,
    input  logic         active_abort,
    input  logic         shadow_candidate,
    input  logic         save_grant,
    input  logic         activate,
    input  logic [15:0]  shadow_mcus_left,
    input  logic [19:0]  shadow_line,
    input  logic [15:0]  shadow_segment,
    input  logic [5:0]   shadow_stream,
    input  logic [2:0]   shadow_quant_luma,
    input  logic [2:0]   shadow_quant_chroma,
    output logic         leave,
    output logic         save,
    output logic         mark_finished,
    output logic         release_slot,
    output logic         may_leave,
    output logic [15:0]  mcus_left_next,
    output logic [19:0]  line_next,
    output logic [15:0]  segment,
    output logic [5:0]   stream,
    output logic [2:0]   quant_luma,
    output logic [2:0]   quant_chroma,
    output logic [2:0]   end_status,

    // Bit window
    input  logic [63:0]  window,
    input  logic [6:0]   fill,
    input  logic         data_ended,
    input  logic         ended_at_marker,
    output logic [4:0]   consume,

    // Symbol post
    input  logic         post_accept,
    input  logic         post_has_dc,
    input  logic         done_busy,
    output logic         post_load,
    output logic [26:0]  post_peek,
    output logic [4:0]   post_shift,
    output logic [3:0]   post_size,
    output logic [5:0]   post_index,
    output logic         post_dc,
    output logic [1:0]   post_component,
    output logic         post_last,
    output logic         post_block_end,
    output logic [19:0]  post_line,
    output logic [2:0]   post_quant,
    output logic         post_chroma,
    output logic         done_load
);

    localparam logic [2:0] STATE_ISSUE  = 3'd0;
    localparam logic [2:0] STATE_FIRST  = 3'd1;
    localparam logic [2:0] STATE_END    = 3'd2;
    localparam logic [2:0] STATE_OFFSET = 3'd3;
    localparam logic [2:0] STATE_SYMBOL = 3'd4;

    localparam logic [1:0] OUTCOME_OK   = 2'd0;
    localparam logic [1:0] OUTCOME_MORE = 2'd1;
    localparam logic [1:0] OUTCOME_BAD  = 2'd2;

    // Store index limit and first store line of the second level
    localparam logic [15:0] STORE_BYTES = 16'd3968;
    localparam logic [7:0]  STORE_LINE  = 8'd8;

    // Classify a looked-up code against the data bits it was read from
    function automatic logic [1:0] code_outcome(
        input logic       found,
        input logic [4:0] examined,
        input logic [4:0] length,
        input logic [3:0] size,
        input logic [4:0] available
    );
        logic [4:0] total;
        total = length + {1'b0, size};
        if (!found) begin
            return available >= examined ? OUTCOME_BAD : OUTCOME_MORE;
        end
        if (length > available) begin
            return OUTCOME_MORE;
        end
        if (size > 4'd11) begin
            return OUTCOME_BAD;
        end
        if (total > available) begin
            return OUTCOME_MORE;
        end
        return OUTCOME_OK;
    endfunction

    // Loop state
    logic [2:0]  state;
    logic [5:0]  zigzag;
    logic [2:0]  block;
    logic [15:0] mcus_left;
    logic [19:0] line;
    logic [1:0]  table_select;
    logic        starved;

    // Decoded symbol
    logic        decoded_valid;
    logic [1:0]  decoded_outcome;
    logic [7:0]  decoded_symbol;
    logic [4:0]  decoded_shift;

    // Window bits taken at the lookup
    logic [LOOKUP_BITS-1:0] snapshot;
    logic [4:0]  snapshot_bits;
    logic        snapshot_final;
    logic        snapshot_marker;

    // Second level
    logic        long_found;
    logic [7:0]  long_select;
    logic [4:0]  long_length;
    logic [15:0] long_code;
    logic [15:0] long_index;

    // Address the next lookup
    logic [6:0]              lookup_start;
    logic [63+LOOKUP_BITS:0] extended;
    logic [LOOKUP_BITS-1:0]  peek;
    logic [4:0]              peek_bits;

    // Bits past the data read as ones
    assign lookup_start = fill - (decoded_valid ? {2'b00, decoded_shift} : 7'd0);
    assign extended = {window, {LOOKUP_BITS{1'b1}}};
    assign peek = LOOKUP_BITS'(extended >> lookup_start);
    assign peek_bits = lookup_start > 7'd31 ? 5'd31 : lookup_start[4:0];

    // Place the decoded symbol in its block
    logic [3:0] symbol_run;
    logic [3:0] symbol_size;
    logic       is_dc;
    logic       end_of_block;
    logic       zero_run;
    logic [6:0] position;
    logic [6:0] run_end;
    logic       run_bad;
    logic       makes_coefficient;
    logic       block_end;
    logic       mcu_end;
    logic       segment_end;
    logic       needs_post;

    assign symbol_run = decoded_symbol[7:4];
    assign symbol_size = decoded_symbol[3:0];
    assign is_dc = zigzag == 6'd0;

    // Every size-0 AC symbol but ZRL ends the block, as EOB does.
    assign end_of_block = symbol_size == 4'd0 && symbol_run != 4'd15;
    assign zero_run = symbol_size == 4'd0 && symbol_run == 4'd15;

    assign position = {1'b0, zigzag} + {3'b000, symbol_run};
    assign run_end = {1'b0, zigzag} + 7'd16;
    assign run_bad = !is_dc && (zero_run ? run_end > 7'd64 : (!end_of_block && position > 7'd63));
    assign makes_coefficient = is_dc || (!end_of_block && !zero_run);
    assign block_end = decoded_valid && !is_dc && (end_of_block
                                              || (zero_run && run_end == 7'd64)
                                              || (makes_coefficient && position == 7'd63));
    assign mcu_end = block_end && block == 3'd5;
    assign segment_end = mcu_end && mcus_left == 16'd1;
    assign needs_post = makes_coefficient || block_end;

    // Decide the issue cycle
    logic       in_issue;
    logic       decoded_good;
    logic       decoded_wait;
    logic       decoded_error;
    logic [2:0] error_status;
    logic       post_ready;
    logic       switch_wanted;
    logic       closed_end;
    logic       finish_abort;
    logic       finish_error;
    logic       finish_ok;
    logic       finish_go;
    logic       switch_go;
    logic       idle_switch_go;
    logic       advance_go;
    logic       wait_bits;
    logic       boundary_wait;
    logic       issue;
    logic       starve;
    logic       symbol_done;

    assign in_issue = active_valid && state == STATE_ISSUE;
    assign decoded_good = decoded_outcome == OUTCOME_OK && !run_bad;
    assign decoded_wait = decoded_outcome == OUTCOME_MORE && !snapshot_final;
    assign decoded_error = !decoded_good && !decoded_wait;
    assign error_status = decoded_outcome != OUTCOME_MORE ? STATUS_BAD_CODE
                        : (snapshot_marker ? STATUS_BAD_MARKER : STATUS_SHORT);

    // Symbols of an incoming segment wait behind the done of the one before it.
    assign post_ready = post_accept && !done_busy;

    assign switch_wanted = mcu_end && !segment_end && !active_closed
                        && active_lines < 10'(THRESHOLD_LINES) && shadow_candidate;
    assign closed_end = active_closed || active_abort;

    assign finish_abort = in_issue && active_abort;
    assign finish_error = in_issue && !active_abort && decoded_valid && decoded_error;
    assign finish_ok = in_issue && !active_abort && decoded_valid && decoded_good && segment_end;
    // A segment that fails inside a block while it is still open keeps the output until its close,
    // because only its done makes dequantize drop the coefficients of that block already sent.
    assign finish_go = (finish_abort || finish_error || finish_ok)
                    && (!finish_ok || post_ready)
                    && (closed_end ? !done_busy : (save_grant && !(finish_error && !is_dc)));
    assign switch_go = in_issue && !active_abort && decoded_valid && decoded_good && switch_wanted
                    && post_ready && !post_has_dc && save_grant;
    assign advance_go = in_issue && !active_abort && decoded_valid && decoded_good
                     && !segment_end && !switch_wanted && (!needs_post || post_ready);

    // After a lookup that ran short, wait for a full symbol's bits or the end of the data.
    assign wait_bits = starved && fill < 7'(LOOKUP_BITS) && !data_ended;

    // A segment that runs dry between two MCUs gives way as soon as another one is ready.
    assign boundary_wait = wait_bits && !decoded_valid && zigzag == 6'd0 && block == 3'd0;
    assign idle_switch_go = in_issue && !active_abort && boundary_wait && !active_closed
                         && active_lines < 10'(THRESHOLD_LINES) && shadow_candidate && !post_has_dc && save_grant;

    assign issue = advance_go || (in_issue && !active_abort && !decoded_valid && !wait_bits);
    assign starve = in_issue && !active_abort && decoded_valid && decoded_wait;
    assign symbol_done = advance_go || switch_go || (finish_go && finish_ok);

    assign leave = finish_go || switch_go || idle_switch_go;
    assign save = switch_go || idle_switch_go || (finish_go && !closed_end);
    assign mark_finished = finish_go && !closed_end;
    assign release_slot = finish_go && closed_end;
    assign done_load = finish_go && closed_end;
    assign end_status = finish_abort ? STATUS_ABORTED : (finish_error ? error_status : STATUS_OK);
    assign may_leave = in_issue && (decoded_valid || active_abort || (boundary_wait && shadow_candidate));
    assign consume = symbol_done ? decoded_shift : 5'd0;

    // Advance the block position
    logic [5:0] zigzag_after;
    logic [5:0] zigzag_new;
    logic [2:0] block_new;
    logic [1:0] table_new;

    assign zigzag_after = is_dc ? 6'd1 : (zero_run ? run_end[5:0] : position[5:0] + 6'd1);
    assign zigzag_new = block_end ? 6'd0 : zigzag_after;
    assign block_new = block_end ? (block == 3'd5 ? 3'd0 : block + 3'd1) : block;
    assign mcus_left_next = mcu_end ? mcus_left - 16'd1 : mcus_left;
    assign line_next = block_end ? line + 20'd2 : line;
    assign table_new = decoded_valid ? {block_new >= 3'd4, zigzag_new != 6'd0}
                                     : {block >= 3'd4, zigzag != 6'd0};

    // Pass the symbol on
    assign post_load = symbol_done && needs_post;
    assign post_peek = snapshot;
    assign post_shift = decoded_shift;
    assign post_size = symbol_size;
    assign post_index = is_dc ? 6'd0 : position[5:0];
    assign post_dc = is_dc;
    assign post_component = block < 3'd4 ? 2'd0 : (block == 3'd4 ? 2'd1 : 2'd2);
    assign post_last = makes_coefficient && !is_dc && position == 7'd63;
    assign post_block_end = !makes_coefficient;
    assign post_line = line;
    assign post_quant = block >= 3'd4 ? quant_chroma : quant_luma;
    assign post_chroma = block >= 3'd4;

    // First level entry of the table in use
    logic        first_hit;
    logic        first_long;
    logic [4:0]  first_length;
    logic [7:0]  first_symbol;

    assign first_hit = first_rd[32*table_select + 31];
    assign first_long = first_rd[32*table_select + 30] && !first_hit;
    assign first_length = {1'b0, first_rd[32*table_select + 24 +: 4]};
    assign first_symbol = first_rd[32*table_select + 16 +: 8];

    // Second level: code length from end[l] for l = 9 to 16
    logic [15:0] long_bits;
    logic [15:0] long_candidate [8];
    logic [7:0]  long_below;
    logic [7:0]  long_first;
    logic [15:0] long_code_new;
    logic [4:0]  long_length_new;

    assign long_bits = snapshot[LOOKUP_BITS-1 -: 16];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            long_candidate[i] = long_bits >> (7 - i);
            long_below[i] = long_candidate[i] < second_rd[16*i +: 16];
        end
    end

    assign long_first = long_below & (~long_below + 8'd1);

    always_comb begin
        long_code_new = '0;
        long_length_new = '0;
        for (int i = 0; i < 8; i++) begin
            if (long_first[i]) begin
                long_code_new = long_code_new | long_candidate[i];
                long_length_new = long_length_new | 5'(9 + i);
            end
        end
    end

    // Second level: store index from offset[l]
    logic [15:0] long_offset;
    logic [15:0] long_index_new;
    logic [7:0]  store_line;

    always_comb begin
        long_offset = '0;
        for (int i = 0; i < 8; i++) begin
            if (long_select[i]) begin
                long_offset = long_offset | second_rd[16*i +: 16];
            end
        end
    end

    assign long_index_new = long_code + long_offset;
    assign store_line = STORE_LINE + long_index_new[11:4];

    // Second level: symbol from the store
    logic [7:0] store_symbol;
    logic       index_bad;

    assign store_symbol = second_rd[8*long_index[3:0] +: 8];
    assign index_bad = long_index >= STORE_BYTES;

    // Drive the lookup memories
    logic second_read;

    assign second_read = (state == STATE_FIRST && first_long)
                      || state == STATE_END
                      || (state == STATE_OFFSET && long_found);

    assign first_ce = table_valid ? !table_line[8] : issue;
    assign first_we = table_valid && !table_line[8];
    assign first_addr = table_valid ? table_line[7:0] : peek[LOOKUP_BITS-1 -: 8];
    assign first_wd = table_data;

    always_comb begin
        second_addr = store_line;
        if (table_valid) begin
            second_addr = table_line[7:0];
        end else if (state == STATE_FIRST) begin
            second_addr = {6'd0, table_select};
        end else if (state == STATE_END) begin
            second_addr = {6'd1, table_select};
        end
    end

    assign second_ce = table_valid ? table_line[8] : second_read;
    assign second_we = table_valid && table_line[8];
    assign second_wd = table_data;

    // Loop control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_ISSUE;
            zigzag <= '0;
            block <= '0;
            starved <= 1'b0;
            decoded_valid <= 1'b0;
        end else if (activate) begin
            state <= STATE_ISSUE;
            zigzag <= '0;
            block <= '0;
            starved <= 1'b0;
            decoded_valid <= 1'b0;
        end else begin
            case (state)
                STATE_ISSUE: begin
                    if (symbol_done) begin
                        zigzag <= zigzag_new;
                        block <= block_new;
                    end
                    if (symbol_done || finish_go || starve) begin
                        decoded_valid <= 1'b0;
                    end
                    if (starve) begin
                        starved <= 1'b1;
                    end
                    if (issue) begin
                        starved <= 1'b0;
                        state <= STATE_FIRST;
                    end
                end
                STATE_FIRST: begin
                    if (first_long) begin
                        state <= STATE_END;
                    end else begin
                        decoded_valid <= 1'b1;
                        state <= STATE_ISSUE;
                    end
                end
                STATE_END: begin
                    state <= STATE_OFFSET;
                end
                STATE_OFFSET: begin
                    state <= STATE_SYMBOL;
                end
                default: begin
                    decoded_valid <= 1'b1;
                    state <= STATE_ISSUE;
                end
            endcase
        end
    end

    // Segment fields of the active segment
    always_ff @(posedge clk) begin
        if (activate) begin
            mcus_left <= shadow_mcus_left;
            line <= shadow_line;
            segment <= shadow_segment;
            stream <= shadow_stream;
            quant_luma <= shadow_quant_luma;
            quant_chroma <= shadow_quant_chroma;
        end else if (symbol_done) begin
            mcus_left <= mcus_left_next;
            line <= line_next;
        end
    end

    // Lookup snapshot
    always_ff @(posedge clk) begin
        if (issue) begin
            snapshot <= peek;
            snapshot_bits <= peek_bits;
            snapshot_final <= data_ended;
            snapshot_marker <= ended_at_marker;
            table_select <= table_new;
        end
    end

    // Decoded symbol
    always_ff @(posedge clk) begin
        if (state == STATE_FIRST && !first_long) begin
            decoded_outcome <= code_outcome(first_hit, 5'd8, first_length, first_symbol[3:0], snapshot_bits);
            decoded_symbol <= first_symbol;
            decoded_shift <= first_length + {1'b0, first_symbol[3:0]};
        end else if (state == STATE_SYMBOL) begin
            decoded_outcome <= code_outcome(long_found && !index_bad, long_found ? long_length : 5'd16,
                                            long_length, store_symbol[3:0], snapshot_bits);
            decoded_symbol <= store_symbol;
            decoded_shift <= long_length + {1'b0, store_symbol[3:0]};
        end
    end

    // Second level registers
    always_ff @(posedge clk) begin
        if (state == STATE_END) begin
            long_found <= |long_below;
            long_select <= long_first;
            long_length <= long_length_new;
            long_code <= long_code_new;
        end
        if (state == STATE_OFFSET) begin
            long_index <= long_index_new;
        end
    end

    // Check the context switch time
    logic table_read;
    logic switch_now;

    assign table_read = (first_ce && !first_we) || (second_ce && !second_we);
    assign switch_now = (switch_go || (finish_go && finish_ok)) && activate;

    // An incoming segment reads its table in the cycle after it becomes active, and that lookup
    // holds a whole symbol's bits or all of the segment's data, so it is never repeated.
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (activate) |=> active_abort || (table_read && (fill >= 7'(LOOKUP_BITS) || data_ended)));

    // The outgoing segment read its last table within the 9 cycles before that, unless output was held.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (switch_now
        && $past(post_ready, 1) && $past(post_ready, 2) && $past(post_ready, 3) && $past(post_ready, 4)
        && $past(post_ready, 5) && $past(post_ready, 6) && $past(post_ready, 7) && $past(post_ready, 8))
        |-> $past(table_read, 1) || $past(table_read, 2) || $past(table_read, 3) || $past(table_read, 4)
            || $past(table_read, 5) || $past(table_read, 6) || $past(table_read, 7) || $past(table_read, 8));

endmodule
