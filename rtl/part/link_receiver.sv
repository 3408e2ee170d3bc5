// Partition link receiver

module link_receiver (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          word_valid,
    input  logic [1:0]    word_kind,
    input  logic [31:0]   word_data,
    output logic          credit,

    output logic          desc_valid,
    output logic [5:0]    desc_slot,
    output logic [8:0]    desc_first_line,
    output logic [13:0]   desc_length,
    output logic [15:0]   desc_segment,
    output logic [5:0]    desc_stream,
    output logic [15:0]   desc_mcus,
    output logic [2:0]    desc_quant_luma,
    output logic [2:0]    desc_quant_chroma,
    output logic [19:0]   desc_base,

    output logic          line_valid,
    output logic [5:0]    line_slot,
    output logic [8:0]    line_index,
    output logic [127:0]  line_data,

    output logic          close_valid,
    output logic [5:0]    close_slot,
    output logic [13:0]   close_bytes,
    output logic          close_abort,

    output logic          table_valid,
    output logic [8:0]    table_line,
    output logic [127:0]  table_data,

    output logic          quant_write_enable,
    output logic [5:0]    quant_write_address,
    output logic [63:0]   quant_write_data,
    output logic [63:0]   quant_write_mask
);

    import feeder_pkg::*;

    // Word decode
    logic       control_word;
    logic       table_word;
    logic       data_word;
    logic [3:0] operation;

    assign control_word = word_valid && word_kind == LINK_CONTROL;
    assign table_word   = word_valid && word_kind == LINK_TABLE;
    assign data_word    = word_valid && word_kind == LINK_DATA;
    assign operation    = word_data[31:28];

    logic start_huffman;
    logic start_quant;
    logic start_descriptor;
    logic more_descriptor;
    logic select_line;
    logic close_segment;

    assign start_huffman    = control_word && operation == OP_HUFFMAN_LOAD;
    assign start_quant      = control_word && operation == OP_QUANT_LOAD;
    assign start_descriptor = control_word && operation == OP_DESCRIPTOR;
    assign more_descriptor  = control_word && operation == OP_DESCRIPTOR_MORE;
    assign select_line      = control_word && operation == OP_SELECT;
    assign close_segment    = control_word && operation == OP_CLOSE;

    // Credit return
    //
    // Every word is taken in the cycle after it reaches the port register,
    // because no unit behind the receiver can hold it back. The 16 credits
    // therefore cover the link's round trip and need no word buffer.
    logic [4:0] credits_owed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 5'(LINK_CREDITS);
        end else begin
            credits_owed <= credits_owed - 5'(credit) + 5'(word_valid);
        end
    end

    assign credit = credits_owed != 5'd0;

    // Table load state
    logic        huffman_active;
    logic [10:0] huffman_word;
    logic        quant_active;
    logic [2:0]  quant_slot;
    logic [3:0]  quant_word;
    logic        huffman_fill;
    logic        quant_fill;

    assign huffman_fill = table_word && huffman_active;
    assign quant_fill   = table_word && quant_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            huffman_active <= 1'b0;
            quant_active <= 1'b0;
        end else begin
            if (start_huffman) begin
                huffman_active <= 1'b1;
            end else if (start_quant) begin
                huffman_active <= 1'b0;
            end else if (huffman_fill && huffman_word == 11'd2047) begin
                huffman_active <= 1'b0;
            end
            if (start_quant) begin
                quant_active <= 1'b1;
            end else if (start_huffman) begin
                quant_active <= 1'b0;
            end else if (quant_fill && quant_word == 4'd15) begin
                quant_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_huffman) begin
            huffman_word <= 11'd0;
        end else if (huffman_fill) begin
            huffman_word <= huffman_word + 11'd1;
        end
        if (start_quant) begin
            quant_slot <= word_data[2:0];
            quant_word <= 4'd0;
        end else if (quant_fill) begin
            quant_word <= quant_word + 4'd1;
        end
    end

    // Quantization table write
    //
    // Each link word fills one half of a register file word, so the write
    // masks the other half instead of collecting two words first.
    logic        quant_half;
    logic [31:0] quant_bytes;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quant_write_enable <= 1'b0;
        end else begin
            quant_write_enable <= quant_fill;
        end
    end

    always_ff @(posedge clk) begin
        if (quant_fill) begin
            quant_write_address <= {quant_slot, quant_word[3:1]};
            quant_half <= quant_word[0];
            quant_bytes <= word_data;
        end
    end

    assign quant_write_data = {quant_bytes, quant_bytes};
    assign quant_write_mask = {{32{quant_half}}, {32{!quant_half}}};

    // Segment line position
    logic [5:0] segment_slot;
    logic [8:0] segment_line;
    logic [1:0] segment_word;
    logic       line_partial;
    logic       line_full;
    logic       line_flush;

    assign line_full  = data_word && segment_word == 2'd3;
    assign line_flush = (select_line || close_segment) && line_partial;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            segment_word <= 2'd0;
            line_partial <= 1'b0;
        end else if (select_line || close_segment) begin
            segment_word <= 2'd0;
            line_partial <= 1'b0;
        end else if (data_word) begin
            segment_word <= segment_word + 2'd1;
            line_partial <= !line_full;
        end
    end

    always_ff @(posedge clk) begin
        if (select_line) begin
            segment_slot <= word_data[5:0];
            segment_line <= word_data[14:6];
        end else if (line_full) begin
            segment_line <= segment_line + 9'd1;
        end
    end

    // Line assembly
    //
    // The first word of a line clears the other lanes, so the bytes of a
    // partial last line past the segment's data are zero, never stale.
    logic         fill;
    logic [1:0]   fill_lane;
    logic [127:0] line_buffer;

    assign fill      = data_word || huffman_fill;
    assign fill_lane = data_word ? segment_word : huffman_word[1:0];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (fill && fill_lane == 2'(lane)) begin
                line_buffer[32*lane +: 32] <= word_data;
            end else if (fill && fill_lane == 2'd0) begin
                line_buffer[32*lane +: 32] <= 32'd0;
            end
        end
    end

    // Line and table line hand-over
    logic       table_full;
    logic [8:0] written_line;

    assign table_full = huffman_fill && huffman_word[1:0] == 2'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
            table_valid <= 1'b0;
        end else begin
            line_valid <= line_full || line_flush;
            table_valid <= table_full;
        end
    end

    always_ff @(posedge clk) begin
        if (line_full || line_flush) begin
            line_slot <= segment_slot;
            written_line <= segment_line;
        end else if (table_full) begin
            written_line <= huffman_word[10:2];
        end
    end

    assign line_index = written_line;
    assign line_data  = line_buffer;
    assign table_line = written_line;
    assign table_data = line_buffer;

    // Descriptor assembly
    logic [1:0] descriptor_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            descriptor_word <= 2'd0;
            desc_valid <= 1'b0;
        end else begin
            desc_valid <= more_descriptor && descriptor_word == 2'd3;
            if (start_descriptor) begin
                descriptor_word <= 2'd1;
            end else if (more_descriptor && descriptor_word != 2'd0) begin
                descriptor_word <= descriptor_word + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_descriptor) begin
            desc_slot <= word_data[5:0];
            desc_first_line <= word_data[14:6];
            desc_length <= {1'b0, word_data[27:15]} + 14'd1;
        end
        if (more_descriptor && descriptor_word == 2'd1) begin
            desc_segment <= word_data[15:0];
            desc_stream <= word_data[21:16];
        end
        if (more_descriptor && descriptor_word == 2'd2) begin
            desc_mcus <= word_data[15:0];
            desc_quant_luma <= word_data[18:16];
            desc_quant_chroma <= word_data[22:20];
        end
        if (more_descriptor && descriptor_word == 2'd3) begin
            desc_base <= word_data[19:0];
        end
    end

    // Close hand-over
    //
    // Delay every close by one cycle, so that it always follows the partial
    // line that it flushes, even when two closes arrive back to back.
    logic        close_held;
    logic [5:0]  close_held_slot;
    logic [13:0] close_held_bytes;
    logic        close_held_abort;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_held <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            close_held <= close_segment;
            close_valid <= close_held;
        end
    end

    always_ff @(posedge clk) begin
        if (close_segment) begin
            close_held_slot <= word_data[5:0];
            close_held_bytes <= word_data[19:6];
            close_held_abort <= word_data[20];
        end
        if (close_held) begin
            close_slot <= close_held_slot;
            close_bytes <= close_held_bytes;
            close_abort <= close_held_abort;
        end
    end

    // Link checks
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    owed_within_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (credits_owed <= 5'(LINK_CREDITS)));

endmodule
