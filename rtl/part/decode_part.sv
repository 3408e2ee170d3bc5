// Decode partition

module decode_part (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          scan_en,
    input  logic [7:0]    scan_in,
    output logic [7:0]    scan_out,

    input  logic          seg_valid,
    input  logic [1:0]    seg_kind,
    input  logic [31:0]   seg_data,
    output logic          seg_credit,

    output logic          beat_valid,
    output logic          beat_kind,
    output logic [19:0]   beat_addr,
    output logic [127:0]  beat_data,
    input  logic          beat_credit
);

    // Partition reset
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Input port registers
    logic        seg_valid_in;
    logic [1:0]  seg_kind_in;
    logic [31:0] seg_data_in;
    logic        beat_credit_in;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            seg_valid_in <= 1'b0;
            beat_credit_in <= 1'b0;
        end else begin
            seg_valid_in <= seg_valid;
            beat_credit_in <= beat_credit;
        end
    end

    always_ff @(posedge clk) begin
        seg_kind_in <= seg_kind;
        seg_data_in <= seg_data;
    end

    // Link receiver to engine
    logic         credit;
    logic         desc_valid;
    logic [5:0]   desc_slot;
    logic [8:0]   desc_first_line;
    logic [13:0]  desc_length;
    logic [15:0]  desc_segment;
    logic [5:0]   desc_stream;
    logic [15:0]  desc_mcus;
    logic [2:0]   desc_quant_luma;
    logic [2:0]   desc_quant_chroma;
    logic [19:0]  desc_base;
    logic         line_valid;
    logic [5:0]   line_slot;
    logic [8:0]   line_index;
    logic [127:0] line_data;
    logic         close_valid;
    logic [5:0]   close_slot;
    logic [13:0]  close_bytes;
    logic         close_abort;
    logic         table_valid;
    logic [8:0]   table_line;
    logic [127:0] table_data;

    // Quantization table ports
    logic         quant_write_enable;
    logic [5:0]   quant_write_address;
    logic [63:0]  quant_write_data;
    logic [63:0]  quant_write_mask;
    logic         quant_read_enable;
    logic [5:0]   quant_read_address;
    logic [63:0]  quant_read_data;

    link_receiver u_link (
        .clk                 (clk),
        .rst_n               (reset_n),
        .word_valid          (seg_valid_in),
        .word_kind           (seg_kind_in),
        .word_data           (seg_data_in),
        .credit              (credit),
        .desc_valid          (desc_valid),
        .desc_slot           (desc_slot),
        .desc_first_line     (desc_first_line),
        .desc_length         (desc_length),
        .desc_segment        (desc_segment),
        .desc_stream         (desc_stream),
        .desc_mcus           (desc_mcus),
        .desc_quant_luma     (desc_quant_luma),
        .desc_quant_chroma   (desc_quant_chroma),
        .desc_base           (desc_base),
        .line_valid          (line_valid),
        .line_slot           (line_slot),
        .line_index          (line_index),
        .line_data           (line_data),
        .close_valid         (close_valid),
        .close_slot          (close_slot),
        .close_bytes         (close_bytes),
        .close_abort         (close_abort),
        .table_valid         (table_valid),
        .table_line          (table_line),
        .table_data          (table_data),
        .quant_write_enable  (quant_write_enable),
        .quant_write_address (quant_write_address),
        .quant_write_data    (quant_write_data),
        .quant_write_mask    (quant_write_mask)
    );

    // Engine to dequantize
    logic         coef_valid;
    logic         coef_ready;
    logic [5:0]   coef_index;
    logic [15:0]  coef_value;
    logic         coef_last;
    logic         coef_chroma;
    logic [2:0]   coef_quant;
    logic [19:0]  coef_line;
    logic         done_valid;
    logic         done_ready;
    logic [2:0]   done_status;
    logic [15:0]  done_segment;
    logic [5:0]   done_stream;
    logic [5:0]   done_slot;
    logic [2:0]   done_quant_luma;
    logic [2:0]   done_quant_chroma;

    decode_engine u_engine (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .desc_valid        (desc_valid),
        .desc_slot         (desc_slot),
        .desc_first_line   (desc_first_line),
        .desc_length       (desc_length),
        .desc_segment      (desc_segment),
        .desc_stream       (desc_stream),
        .desc_mcus         (desc_mcus),
        .desc_quant_luma   (desc_quant_luma),
        .desc_quant_chroma (desc_quant_chroma),
        .desc_base         (desc_base),
        .line_valid        (line_valid),
        .line_slot         (line_slot),
        .line_index        (line_index),
        .line_data         (line_data),
        .close_valid       (close_valid),
        .close_slot        (close_slot),
        .close_bytes       (close_bytes),
        .close_abort       (close_abort),
        .table_valid       (table_valid),
        .table_line        (table_line),
        .table_data        (table_data),
        .coef_valid        (coef_valid),
        .coef_ready        (coef_ready),
        .coef_index        (coef_index),
        .coef_value        (coef_value),
        .coef_last         (coef_last),
        .coef_chroma       (coef_chroma),
        .coef_quant        (coef_quant),
        .coef_line         (coef_line),
        .done_valid        (done_valid),
        .done_ready        (done_ready),
        .done_status       (done_status),
        .done_segment      (done_segment),
        .done_stream       (done_stream),
        .done_slot         (done_slot),
        .done_quant_luma   (done_quant_luma),
        .done_quant_chroma (done_quant_chroma)
    );

    // Quantization tables
    regfile_64x64 u_quant_table (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (quant_read_enable),
        .wen_in    (quant_write_enable),
        .raddr_in  (quant_read_address),
        .waddr_in  (quant_write_address),
        .wdata_in  (quant_write_data),
        .wmask_in  (quant_write_mask),
        .rdata_out (quant_read_data)
    );

    // Dequantize to block out
    logic         block_write_enable;
    logic [6:0]   block_write_address;
    logic [63:0]  block_write_data;
    logic [63:0]  block_write_mask;
    logic         block_read_enable;
    logic [6:0]   block_read_address;
    logic [63:0]  block_read_data;
    logic         block_start;
    logic [2:0]   start_buffer;
    logic [19:0]  start_line;
    logic         block_finish;
    logic [2:0]   finish_buffer;
    logic [15:0]  finish_map;
    logic         segment_done;
    logic [36:0]  completion;
    logic         block_release;
    logic         done_release;

    dequantize u_dequantize (
        .clk                 (clk),
        .rst_n               (reset_n),
        .coef_valid          (coef_valid),
        .coef_ready          (coef_ready),
        .coef_index          (coef_index),
        .coef_value          (coef_value),
        .coef_last           (coef_last),
        .coef_quant          (coef_quant),
        .coef_line           (coef_line),
        .done_valid          (done_valid),
        .done_ready          (done_ready),
        .done_status         (done_status),
        .done_segment        (done_segment),
        .done_stream         (done_stream),
        .done_slot           (done_slot),
        .done_quant_luma     (done_quant_luma),
        .done_quant_chroma   (done_quant_chroma),
        .quant_read_enable   (quant_read_enable),
        .quant_read_address  (quant_read_address),
        .quant_read_data     (quant_read_data),
        .block_write_enable  (block_write_enable),
        .block_write_address (block_write_address),
        .block_write_data    (block_write_data),
        .block_write_mask    (block_write_mask),
        .block_start         (block_start),
        .start_buffer        (start_buffer),
        .start_line          (start_line),
        .block_finish        (block_finish),
        .finish_buffer       (finish_buffer),
        .finish_map          (finish_map),
        .segment_done        (segment_done),
        .completion          (completion),
        .block_release       (block_release),
        .done_release        (done_release)
    );

    // Coefficient blocks
    regfile_128x64 u_coef_blocks (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (block_read_enable),
        .wen_in    (block_write_enable),
        .raddr_in  (block_read_address),
        .waddr_in  (block_write_address),
        .wdata_in  (block_write_data),
        .wmask_in  (block_write_mask),
        .rdata_out (block_read_data)
    );

    // Block out
    logic         out_valid;
    logic         out_kind;
    logic [19:0]  out_addr;
    logic [127:0] out_data;

    block_out u_block_out (
        .clk                (clk),
        .rst_n              (reset_n),
        .block_start        (block_start),
        .start_buffer       (start_buffer),
        .start_line         (start_line),
        .block_finish       (block_finish),
        .finish_buffer      (finish_buffer),
        .finish_map         (finish_map),
        .segment_done       (segment_done),
        .completion         (completion),
        .block_release      (block_release),
        .done_release       (done_release),
        .block_read_enable  (block_read_enable),
        .block_read_address (block_read_address),
        .block_read_data    (block_read_data),
        .beat_credit        (beat_credit_in),
        .beat_valid         (out_valid),
        .beat_kind          (out_kind),
        .beat_addr          (out_addr),
        .beat_data          (out_data)
    );

    // Output port registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            seg_credit <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            seg_credit <= credit;
            beat_valid <= out_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (out_valid) begin
            beat_kind <= out_kind;
            beat_addr <= out_addr;
            beat_data <= out_data;
        end
    end

    // Unused inputs
    //
    // The scan inputs reach the chains only after stitching, and dequantize
    // takes the quantization slot from coef_quant, so coef_chroma has no load.
    logic unused;

    assign unused = ^{scan_in, coef_chroma};

endmodule
