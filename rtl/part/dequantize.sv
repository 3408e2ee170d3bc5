// Coefficient dequantize

module dequantize (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          coef_valid,
    output logic          coef_ready,
    input  logic [5:0]    coef_index,
    input  logic [15:0]   coef_value,
    input  logic          coef_last,
    input  logic [2:0]    coef_quant,
    input  logic [19:0]   coef_line,

    input  logic          done_valid,
    output logic          done_ready,
    input  logic [2:0]    done_status,
    input  logic [15:0]   done_segment,
    input  logic [5:0]    done_stream,
    input  logic [5:0]    done_slot,
    input  logic [2:0]    done_quant_luma,
    input  logic [2:0]    done_quant_chroma,

    output logic          quant_read_enable,
    output logic [5:0]    quant_read_address,
    input  logic [63:0]   quant_read_data,

    output logic          block_write_enable,
    output logic [6:0]    block_write_address,
    output logic [63:0]   block_write_data,
    output logic [63:0]   block_write_mask,

    output logic          block_start,
    output logic [2:0]    start_buffer,
    output logic [19:0]   start_line,
    output logic          block_finish,
    output logic [2:0]    finish_buffer,
    output logic [15:0]   finish_map,
    output logic          segment_done,
    output logic [36:0]   completion,
    input  logic          block_release,
    input  logic          done_release
);

    // Natural index of each zigzag position
    localparam logic [5:0] NATURAL_ORDER [64] = '{
         0,  1,  8, 16,  9,  2,  3, 10,
        17, 24, 32, 25, 18, 11,  4,  5,
        12, 19, 26, 33, 40, 48, 41, 34,
        27, 20, 13,  6,  7, 14, 21, 28,
        35, 42, 49, 56, 57, 50, 43, 36,
        29, 22, 15, 23, 30, 37, 44, 51,
        58, 59, 52, 45, 38, 31, 39, 46,
        53, 60, 61, 54, 47, 55, 62, 63
    };

    // Buffer ring and intake
    //
    // A block takes the buffer at fill_buffer from its first coefficient on,
    // and counts as taken from its last. A done taken while a block is open
    // drops that block. The buffer stays at fill_buffer, and the next block
    // writes it again from scratch.
    logic       block_open;
    logic [2:0] fill_buffer;
    logic [3:0] buffers_taken;
    logic       done_busy;
    logic       take_coef;
    logic       take_done;

    assign done_ready = !done_busy;
    assign coef_ready = !done_valid && (block_open || buffers_taken != 4'd8);
    assign take_coef  = coef_valid && coef_ready;
    assign take_done  = done_valid && done_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_open <= 1'b0;
            fill_buffer <= 3'd0;
            buffers_taken <= 4'd0;
            done_busy <= 1'b0;
        end else begin
            if (take_done) begin
                block_open <= 1'b0;
            end else if (take_coef) begin
                block_open <= !coef_last;
            end
            if (take_coef && coef_last) begin
                fill_buffer <= fill_buffer + 3'd1;
            end
            buffers_taken <= buffers_taken + 4'(take_coef && coef_last) - 4'(block_release);
            if (take_done) begin
                done_busy <= 1'b1;
            end else if (done_release) begin
                done_busy <= 1'b0;
            end
        end
    end

    // Completion record
    always_ff @(posedge clk) begin
        if (take_done) begin
            completion <= {done_quant_chroma, done_quant_luma, done_slot, done_status, done_stream, done_segment};
        end
    end

    // Stage 1, quantization read
    logic        fetch_valid;
    logic        fetch_done;
    logic        fetch_first;
    logic        fetch_last;
    logic [2:0]  fetch_buffer;
    logic [5:0]  fetch_index;
    logic [15:0] fetch_value;
    logic [2:0]  fetch_quant;
    logic [19:0] fetch_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= take_coef || take_done;
        end
    end

    always_ff @(posedge clk) begin
        fetch_done <= take_done;
        fetch_first <= !block_open;
        fetch_last <= coef_last;
        fetch_buffer <= fill_buffer;
        fetch_index <= coef_index;
        fetch_value <= coef_value;
        fetch_quant <= coef_quant;
        fetch_line <= coef_line;
    end

    assign quant_read_enable  = fetch_valid && !fetch_done;
    assign quant_read_address = {fetch_quant, fetch_index[5:3]};

    assign block_start  = fetch_valid && !fetch_done && fetch_first;
    assign start_buffer = fetch_buffer;
    assign start_line   = fetch_line;

    // Stage 2, quantization byte select
    logic        select_valid;
    logic        select_done;
    logic        select_first;
    logic        select_last;
    logic [2:0]  select_buffer;
    logic [5:0]  select_natural;
    logic [2:0]  select_byte;
    logic        select_sign;
    logic [15:0] select_magnitude;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        select_done <= fetch_done;
        select_first <= fetch_first;
        select_last <= fetch_last;
        select_buffer <= fetch_buffer;
        select_natural <= NATURAL_ORDER[fetch_index];
        select_byte <= fetch_index[2:0];
        select_sign <= fetch_value[15];
        select_magnitude <= fetch_value[15] ? -fetch_value : fetch_value;
    end

    // Stage 3, multiply
    logic        multiply_valid;
    logic        multiply_done;
    logic        multiply_first;
    logic        multiply_last;
    logic [2:0]  multiply_buffer;
    logic [5:0]  multiply_natural;
    logic        multiply_sign;
    logic [15:0] multiply_magnitude;
    logic [7:0]  multiply_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
        end else begin
            multiply_valid <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        multiply_done <= select_done;
        multiply_first <= select_first;
        multiply_last <= select_last;
        multiply_buffer <= select_buffer;
        multiply_natural <= select_natural;
        multiply_sign <= select_sign;
        multiply_magnitude <= select_magnitude;
        multiply_step <= quant_read_data[8*select_byte +: 8];
    end

    // Stage 4, normalize
    //
    // The magnitude is at most 2^15 and the step at most 255, so the product
    // fits in 23 bits.
    logic        normalize_valid;
    logic        normalize_done;
    logic        normalize_first;
    logic        normalize_last;
    logic [2:0]  normalize_buffer;
    logic [5:0]  normalize_natural;
    logic        normalize_sign;
    logic [22:0] normalize_product;
    logic [22:0] product;

    assign product = {7'd0, multiply_magnitude} * {15'd0, multiply_step};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            normalize_valid <= 1'b0;
        end else begin
            normalize_valid <= multiply_valid;
        end
    end

    always_ff @(posedge clk) begin
        normalize_done <= multiply_done;
        normalize_first <= multiply_first;
        normalize_last <= multiply_last;
        normalize_buffer <= multiply_buffer;
        normalize_natural <= multiply_natural;
        normalize_sign <= multiply_sign;
        normalize_product <= product;
    end

    // Find the leading one and shift it out above bit 21
    logic [4:0]  leading_one;
    logic [21:0] shifted;

    always_comb begin
        leading_one = 5'd0;
        for (int position = 0; position < 23; position++) begin
            if (normalize_product[position]) begin
                leading_one = 5'(position);
            end
        end
    end

    assign shifted = 22'(normalize_product << (5'd22 - leading_one));

    // Stage 5, round and place
    logic        round_valid;
    logic        round_done;
    logic        round_first;
    logic        round_last;
    logic [2:0]  round_buffer;
    logic [5:0]  round_natural;
    logic        round_sign;
    logic        round_zero;
    logic [4:0]  round_exponent;
    logic [6:0]  round_fraction;
    logic        round_guard;
    logic        round_sticky;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= normalize_valid;
        end
    end

    always_ff @(posedge clk) begin
        round_done <= normalize_done;
        round_first <= normalize_first;
        round_last <= normalize_last;
        round_buffer <= normalize_buffer;
        round_natural <= normalize_natural;
        round_sign <= normalize_sign;
        round_zero <= normalize_product == 23'd0;
        round_exponent <= leading_one;
        round_fraction <= shifted[21:15];
        round_guard <= shifted[14];
        round_sticky <= shifted[13:0] != 14'd0;
    end

    // Round to nearest, ties to even
    logic        round_up;
    logic [14:0] rounded;
    logic [15:0] bfloat;

    assign round_up = round_guard && (round_sticky || round_fraction[0]);
    assign rounded  = {8'(round_exponent) + 8'd127, round_fraction} + 15'(round_up);
    assign bfloat   = round_zero ? 16'h0000 : {round_sign, rounded};

    // Track the written words of the open block
    logic [15:0] block_map;
    logic [15:0] map_before;
    logic [15:0] map_after;
    logic [15:0] word_bit;
    logic        word_written;

    assign word_bit     = 16'd1 << round_natural[5:2];
    assign map_before   = round_first ? 16'd0 : block_map;
    assign map_after    = map_before | word_bit;
    assign word_written = (map_before & word_bit) != 16'd0;

    always_ff @(posedge clk) begin
        if (round_valid && !round_done) begin
            block_map <= map_after;
        end
    end

    // Stage 6, block buffer write
    //
    // The first write of a word writes all four lanes, with zeros beside the
    // coefficient, so that no stale lane of an earlier block survives.
    logic        write_valid;
    logic        write_finish;
    logic        write_done;
    logic [6:0]  write_address;
    logic [1:0]  write_lane;
    logic        write_whole;
    logic [15:0] write_value;
    logic [15:0] write_map;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_finish <= 1'b0;
            write_done <= 1'b0;
        end else begin
            write_valid <= round_valid && !round_done;
            write_finish <= round_valid && !round_done && round_last;
            write_done <= round_valid && round_done;
        end
    end

    always_ff @(posedge clk) begin
        if (round_valid && !round_done) begin
            write_address <= {round_buffer, round_natural[5:2]};
            write_lane <= round_natural[1:0];
            write_whole <= !word_written;
            write_value <= bfloat;
            write_map <= map_after;
        end
    end

    assign block_write_enable  = write_valid;
    assign block_write_address = write_address;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            block_write_data[16*lane +: 16] = write_lane == 2'(lane) ? write_value : 16'd0;
            block_write_mask[16*lane +: 16] = {16{write_whole || write_lane == 2'(lane)}};
        end
    end

    assign block_finish  = write_finish;
    assign finish_buffer = write_address[6:4];
    assign finish_map    = write_map;
    assign segment_done  = write_done;

    // Intake checks
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    taken_within_ring: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (buffers_taken <= 4'd8));
    release_only_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (block_release) |-> buffers_taken != 4'd0);
    done_release_only_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (done_release) |-> done_busy);

endmodule
