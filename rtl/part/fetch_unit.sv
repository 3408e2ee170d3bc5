// Segment fetch and bit windows

module fetch_unit
    import engine_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // Ring lines from the link receiver
    input  logic         line_valid,
    input  logic [8:0]   line_index,
    input  logic [127:0] line_data,

    // Segment buffer banks, even and odd ring lines
    output logic         even_ce,
    output logic         even_we,
    output logic [7:0]   even_addr,
    output logic [127:0] even_wd,
    input  logic [127:0] even_rd,
    output logic         odd_ce,
    output logic         odd_we,
    output logic [7:0]   odd_addr,
    output logic [127:0] odd_wd,
    input  logic [127:0] odd_rd,

    // Active segment
    input  logic         active_valid,
    input  logic [9:0]   active_lines,
    input  logic         active_closed,
    input  logic [3:0]   active_pad,
    input  logic         activate,
    output logic         line_done,

    // Prefetched segment
    input  logic         shadow_loading,
    input  logic [63:0]  shadow_window,
    input  logic [6:0]   shadow_fill,
    input  logic [8:0]   shadow_byte_line,
    input  logic [3:0]   shadow_byte_offset,
    input  logic         shadow_marker,
    input  logic         shadow_fetch,
    input  logic [9:0]   shadow_lines,
    input  logic         shadow_closed,
    input  logic [3:0]   shadow_pad,
    output logic         shadow_primed,
    output logic         shadow_line_done,

    // Bit window
    input  logic [4:0]   consume,
    output logic [63:0]  window,
    output logic [6:0]   fill,
    output logic         data_ended,
    output logic         marker,
    output logic [63:0]  window_next,
    output logic [6:0]   fill_next,
    output logic [8:0]   byte_line_next,
    output logic [3:0]   byte_offset_next,
    output logic         marker_next
);

    // Read position and line buffers
    logic [8:0]   byte_line;
    logic [3:0]   byte_offset;
    logic [127:0] current_line;
    logic [127:0] following_line;
    logic         current_valid;
    logic         following_valid;
    logic [1:0]   lines_held;
    logic [8:0]   request_line;
    logic         reading;
    logic         reading_odd;

    // Window and read position of the prefetched segment
    logic [63:0]  incoming_window;
    logic [6:0]   incoming_fill;
    logic         incoming_marker;
    logic [8:0]   incoming_byte_line;
    logic [3:0]   incoming_byte_offset;
    logic         incoming_straddle;
    logic         incoming_reading;

    // Line reads, after any write to the same bank
    //
    // The prefetched segment keeps no line buffer. It reads the line that holds its
    // next byte in every cycle and unstuffs one byte from the line as it returns.
    // It reads the following line while a 0xFF at byte 15 waits for the byte after it,
    // and it gives way to the active segment on a shared bank.
    logic       line_wanted;
    logic       bank_busy;
    logic       request;
    logic       incoming_room;
    logic       incoming_line_ready;
    logic       incoming_following_ready;
    logic [8:0] incoming_request_line;
    logic       incoming_wanted;
    logic       incoming_bank_busy;
    logic       incoming_request;
    logic       write_even;
    logic       write_odd;
    logic       read_even;
    logic       read_odd;
    logic       incoming_read_even;
    logic       incoming_read_odd;

    assign line_wanted = active_valid && !marker && lines_held != 2'd2 && active_lines > {8'd0, lines_held};
    assign bank_busy = line_valid && line_index[0] == request_line[0];
    assign request = line_wanted && !bank_busy;

    assign incoming_room = incoming_fill <= 7'd56;
    assign incoming_line_ready = shadow_lines >= 10'd2 || (shadow_closed && shadow_lines != 10'd0);
    assign incoming_following_ready = shadow_lines >= 10'd3 || shadow_closed;
    assign incoming_request_line = incoming_byte_line + 9'(incoming_straddle);
    assign incoming_wanted = shadow_fetch && !incoming_marker && incoming_room
                          && (incoming_straddle ? incoming_following_ready : incoming_line_ready);
    assign incoming_bank_busy = (line_valid && line_index[0] == incoming_request_line[0])
                             || (request && request_line[0] == incoming_request_line[0]);
    assign incoming_request = incoming_wanted && !incoming_bank_busy;

    assign write_even = line_valid && !line_index[0];
    assign write_odd = line_valid && line_index[0];
    assign read_even = request && !request_line[0];
    assign read_odd = request && request_line[0];
    assign incoming_read_even = incoming_request && !incoming_request_line[0];
    assign incoming_read_odd = incoming_request && incoming_request_line[0];

    assign even_ce = write_even || read_even || incoming_read_even;
    assign even_we = write_even;
    assign even_addr = write_even ? line_index[8:1] : (read_even ? request_line[8:1] : incoming_request_line[8:1]);
    assign even_wd = line_data;
    assign odd_ce = write_odd || read_odd || incoming_read_odd;
    assign odd_we = write_odd;
    assign odd_addr = write_odd ? line_index[8:1] : (read_odd ? request_line[8:1] : incoming_request_line[8:1]);
    assign odd_wd = line_data;

    // Bytes that may be read
    //
    // The last line written of an open segment can be partial until its close
    // arrives. Its bytes therefore wait for another line or for the close.
    logic         current_usable;
    logic         following_usable;
    logic         last_line;
    logic [4:0]   line_end;
    logic [4:0]   offset_plus;
    logic         at_end;
    logic         past_end;
    logic [7:0]   byte0;
    logic [7:0]   byte1;
    logic         byte1_valid;
    logic [127:0] returned_line;

    assign current_usable = current_valid && (active_lines >= 10'd2 || active_closed);
    assign following_usable = following_valid && (active_lines >= 10'd3 || active_closed);
    assign last_line = active_closed && active_lines == 10'd1;
    assign line_end = last_line ? 5'd16 - {1'b0, active_pad} : 5'd16;
    assign offset_plus = {1'b0, byte_offset} + 5'd1;
    assign at_end = last_line && offset_plus == line_end;
    // A stuffed pair across a line edge can leave the read position at or past
    // the end of a closed segment's last line; its data then ends there.
    assign past_end = last_line && {1'b0, byte_offset} >= line_end;
    assign byte0 = current_line[8*byte_offset +: 8];
    assign byte1 = byte_offset == 4'd15 ? following_line[7:0] : current_line[8*offset_plus[3:0] +: 8];
    assign byte1_valid = byte_offset == 4'd15 ? following_usable : current_usable;
    assign returned_line = reading_odd ? odd_rd : even_rd;

    // Unstuff one byte into the window
    logic       room;
    logic       looking;
    logic       stuffed;
    logic       push;
    logic       marker_found;
    logic       retire_end;
    logic [4:0] offset_sum;

    assign room = fill <= 7'd56;
    assign looking = active_valid && current_usable && !marker && room && !past_end;
    assign stuffed = byte0 == 8'hFF;
    assign push = looking && (!stuffed || (!at_end && byte1_valid && byte1 == 8'h00));
    assign marker_found = looking && stuffed && (at_end || (byte1_valid && byte1 != 8'h00));
    // A position past the end retires the last line without a byte
    assign retire_end = active_valid && current_usable && !marker && past_end;
    assign offset_sum = {1'b0, byte_offset} + (stuffed ? 5'd2 : 5'd1);
    assign line_done = (push && offset_sum >= line_end) || retire_end;

    assign window_next = push ? {window[55:0], byte0} : window;
    assign fill_next = fill - {2'b00, consume} + (push ? 7'd8 : 7'd0);
    assign byte_line_next = line_done ? byte_line + 9'd1 : byte_line;
    assign byte_offset_next = push ? offset_sum[3:0] : byte_offset;
    assign marker_next = marker || marker_found;
    assign data_ended = marker || (active_closed && active_lines == 10'd0);

    // Bytes of the prefetched segment
    //
    // A line read in the last cycle is still the one that holds the next byte,
    // because a cycle that moves to another line drops its own read.
    logic [127:0] incoming_returned_line;
    logic         incoming_last_line;
    logic [4:0]   incoming_line_end;
    logic [4:0]   incoming_offset_plus;
    logic         incoming_at_end;
    logic         incoming_past_end;
    logic [7:0]   incoming_byte0;
    logic [7:0]   incoming_byte1;
    logic         incoming_byte1_valid;

    assign incoming_returned_line = incoming_request_line[0] ? odd_rd : even_rd;
    assign incoming_last_line = shadow_closed && shadow_lines == 10'd1;
    assign incoming_line_end = incoming_last_line ? 5'd16 - {1'b0, shadow_pad} : 5'd16;
    assign incoming_offset_plus = {1'b0, incoming_byte_offset} + 5'd1;
    assign incoming_at_end = incoming_last_line && incoming_offset_plus == incoming_line_end;
    assign incoming_past_end = incoming_last_line && {1'b0, incoming_byte_offset} >= incoming_line_end;
    assign incoming_byte0 = incoming_straddle ? 8'hFF : incoming_returned_line[8*incoming_byte_offset +: 8];
    assign incoming_byte1 = incoming_returned_line[8*incoming_offset_plus[3:0] +: 8];
    assign incoming_byte1_valid = incoming_straddle || incoming_byte_offset != 4'd15;

    // Unstuff one byte into the prefetched window
    logic        incoming_looking;
    logic        incoming_stuffed;
    logic        incoming_push;
    logic        incoming_marker_found;
    logic        incoming_straddle_found;
    logic        incoming_retire_end;
    logic [4:0]  incoming_offset_sum;
    logic [63:0] incoming_window_next;
    logic [6:0]  incoming_fill_next;
    logic [8:0]  incoming_byte_line_next;
    logic [3:0]  incoming_byte_offset_next;
    logic        incoming_marker_next;

    assign incoming_looking = shadow_fetch && incoming_reading && !incoming_marker && incoming_room
                           && !incoming_past_end;
    assign incoming_stuffed = incoming_byte0 == 8'hFF;
    assign incoming_push = incoming_looking && (!incoming_stuffed
                        || (!incoming_at_end && incoming_byte1_valid && incoming_byte1 == 8'h00));
    assign incoming_marker_found = incoming_looking && incoming_stuffed
                                && (incoming_at_end || (incoming_byte1_valid && incoming_byte1 != 8'h00));
    assign incoming_straddle_found = incoming_looking && incoming_stuffed && !incoming_at_end && !incoming_byte1_valid;
    assign incoming_offset_sum = {1'b0, incoming_byte_offset} + (incoming_stuffed ? 5'd2 : 5'd1);
    assign incoming_retire_end = shadow_fetch && incoming_reading && !incoming_marker && incoming_past_end;
    assign shadow_line_done = (incoming_push && incoming_offset_sum >= incoming_line_end) || incoming_retire_end;

    assign incoming_window_next = incoming_push ? {incoming_window[55:0], incoming_byte0} : incoming_window;
    assign incoming_fill_next = incoming_fill + (incoming_push ? 7'd8 : 7'd0);
    assign incoming_byte_line_next = shadow_line_done ? incoming_byte_line + 9'd1 : incoming_byte_line;
    assign incoming_byte_offset_next = incoming_push ? incoming_offset_sum[3:0] : incoming_byte_offset;
    assign incoming_marker_next = incoming_marker || incoming_marker_found;

    // The prefetched segment may become active once its window holds a lookup's bits or all its data
    assign shadow_primed = incoming_fill >= 7'(LOOKUP_BITS) || incoming_marker
                        || (shadow_closed && shadow_lines == 10'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            incoming_straddle <= 1'b0;
            incoming_reading <= 1'b0;
        end else if (shadow_loading) begin
            incoming_straddle <= 1'b0;
            incoming_reading <= 1'b0;
        end else begin
            incoming_straddle <= incoming_straddle_found || (incoming_straddle && !incoming_push && !incoming_marker_found);
            incoming_reading <= incoming_request && !shadow_line_done && !incoming_straddle_found;
        end
    end

    always_ff @(posedge clk) begin
        if (shadow_loading) begin
            incoming_window <= shadow_window;
            incoming_fill <= shadow_fill;
            incoming_marker <= shadow_marker;
            incoming_byte_line <= shadow_byte_line;
            incoming_byte_offset <= shadow_byte_offset;
        end else begin
            incoming_window <= incoming_window_next;
            incoming_fill <= incoming_fill_next;
            incoming_marker <= incoming_marker_next;
            incoming_byte_line <= incoming_byte_line_next;
            incoming_byte_offset <= incoming_byte_offset_next;
        end
    end

    // Active window and read position
    // A switch takes the prefetched window as it stands at the start of the switch cycle,
    // to keep the memory output off these registers. A byte unstuffed in that cycle is read again.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill <= '0;
            marker <= 1'b0;
        end else if (activate) begin
            fill <= incoming_fill;
            marker <= incoming_marker;
        end else begin
            fill <= fill_next;
            marker <= marker_next;
        end
    end

    always_ff @(posedge clk) begin
        if (activate) begin
            window <= incoming_window;
            byte_line <= incoming_byte_line;
            byte_offset <= incoming_byte_offset;
            request_line <= incoming_byte_line;
        end else begin
            window <= window_next;
            byte_line <= byte_line_next;
            byte_offset <= byte_offset_next;
            request_line <= request_line + 9'(request);
        end
    end

    // Line buffers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            following_valid <= 1'b0;
            lines_held <= '0;
            reading <= 1'b0;
        end else if (activate) begin
            current_valid <= 1'b0;
            following_valid <= 1'b0;
            lines_held <= '0;
            reading <= 1'b0;
        end else begin
            if (line_done) begin
                current_valid <= following_valid || reading;
                following_valid <= following_valid && reading;
            end else if (reading) begin
                current_valid <= 1'b1;
                following_valid <= current_valid;
            end
            lines_held <= lines_held + 2'(request) - 2'(line_done);
            reading <= request;
        end
    end

    always_ff @(posedge clk) begin
        reading_odd <= request_line[0];
        if (line_done) begin
            current_line <= following_valid ? following_line : returned_line;
            following_line <= returned_line;
        end else if (reading) begin
            if (current_valid) begin
                following_line <= returned_line;
            end else begin
                current_line <= returned_line;
            end
        end
    end

endmodule
