// Segment fetch and bit window

module fetch_unit (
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
    input  logic [63:0]  shadow_window,
    input  logic [6:0]   shadow_fill,
    input  logic [8:0]   shadow_byte_line,
    input  logic [3:0]   shadow_byte_offset,
    input  logic         shadow_marker,
    output logic         line_done,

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

    // Line reads, after any write to the same bank
    logic line_wanted;
    logic bank_busy;
    logic request;
    logic write_even;
    logic write_odd;
    logic read_even;
    logic read_odd;

    assign line_wanted = active_valid && !marker && lines_held != 2'd2 && active_lines > {8'd0, lines_held};
    assign bank_busy = line_valid && line_index[0] == request_line[0];
    assign request = line_wanted && !bank_busy;

    assign write_even = line_valid && !line_index[0];
    assign write_odd = line_valid && line_index[0];
    assign read_even = request && !request_line[0];
    assign read_odd = request && request_line[0];

    assign even_ce = write_even || read_even;
    assign even_we = write_even;
    assign even_addr = write_even ? line_index[8:1] : request_line[8:1];
    assign even_wd = line_data;
    assign odd_ce = write_odd || read_odd;
    assign odd_we = write_odd;
    assign odd_addr = write_odd ? line_index[8:1] : request_line[8:1];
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
    logic [4:0] offset_sum;

    assign room = fill <= 7'd56;
    assign looking = active_valid && current_usable && !marker && room;
    assign stuffed = byte0 == 8'hFF;
    assign push = looking && (!stuffed || (!at_end && byte1_valid && byte1 == 8'h00));
    assign marker_found = looking && stuffed && (at_end || (byte1_valid && byte1 != 8'h00));
    assign offset_sum = {1'b0, byte_offset} + (stuffed ? 5'd2 : 5'd1);
    assign line_done = push && offset_sum >= line_end;

    assign window_next = push ? {window[55:0], byte0} : window;
    assign fill_next = fill - {2'b00, consume} + (push ? 7'd8 : 7'd0);
    assign byte_line_next = line_done ? byte_line + 9'd1 : byte_line;
    assign byte_offset_next = push ? offset_sum[3:0] : byte_offset;
    assign marker_next = marker || marker_found;
    assign data_ended = marker || (active_closed && active_lines == 10'd0);

    // Window and read position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill <= '0;
            marker <= 1'b0;
        end else if (activate) begin
            fill <= shadow_fill;
            marker <= shadow_marker;
        end else begin
            fill <= fill_next;
            marker <= marker_next;
        end
    end

    always_ff @(posedge clk) begin
        if (activate) begin
            window <= shadow_window;
            byte_line <= shadow_byte_line;
            byte_offset <= shadow_byte_offset;
            request_line <= shadow_byte_line;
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
