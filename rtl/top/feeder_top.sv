// Feeder top level

module feeder_top #(
    parameter int NUM_DECODERS = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic [127:0]              s_axis_tdata,
    input  logic [15:0]               s_axis_tkeep,
    input  logic                      s_axis_tlast,
    input  logic                      s_axis_tvalid,
    output logic                      s_axis_tready,

    output logic [19:0]               tbuf_addr,
    output logic [511:0]              tbuf_data,
    output logic                      tbuf_valid,
    input  logic                      tbuf_ready,

    output logic                      cpl_valid,
    output logic [15:0]               cpl_id,
    output logic [5:0]                cpl_stream,
    output logic [2:0]                cpl_status,
    input  logic                      cpl_ready,

    input  logic                      scan_en,
    // The top's own chains on bits 7 to 0 are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8*NUM_DECODERS+7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8*NUM_DECODERS+7:0] scan_out
);

    logic                      port_rst_n;
    logic                      tensor_rst_n;
    logic                      top_rst_n;
    logic [NUM_DECODERS-1:0]   part_rst_n;

    logic                      ingress_valid;
    logic [127:0]              ingress_data;
    logic [4:0]                ingress_bytes;
    logic                      ingress_full;
    logic                      ingress_last;
    logic                      ingress_ready;
    logic [NUM_DECODERS-1:0]   credits_ready;

    logic [NUM_DECODERS-1:0]   bundle_valid;
    logic [1:0]                bundle_kind;
    logic [2:0]                bundle_count;
    logic [127:0]              bundle_data;
    logic [NUM_DECODERS-1:0]   bundle_taken;

    logic [NUM_DECODERS-1:0]   seg_valid;
    logic [2*NUM_DECODERS-1:0] seg_kind;
    logic [32*NUM_DECODERS-1:0] seg_data;
    logic [NUM_DECODERS-1:0]   seg_credit;

    logic [NUM_DECODERS-1:0]     beat_valid;
    logic [NUM_DECODERS-1:0]     beat_kind;
    logic [20*NUM_DECODERS-1:0]  beat_addr;
    logic [128*NUM_DECODERS-1:0] beat_data;
    logic [NUM_DECODERS-1:0]     beat_credit;

    logic [8*NUM_DECODERS-1:0] part_scan_in;
    logic [8*NUM_DECODERS-1:0] part_scan_out;

    logic        writer_tbuf_valid;
    logic        writer_cpl_valid;

    logic        finish_valid;
    logic        finish_ready;
    logic [2:0]  finish_decoder;
    logic [1:0]  finish_slot;
    logic [2:0]  finish_quant_luma;
    logic [2:0]  finish_quant_chroma;
    logic        notice_valid;
    logic        notice_ready;
    logic [15:0] notice_segment;
    logic [5:0]  notice_stream;
    logic [2:0]  notice_status;

    // Reset
    reset_control #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .port_rst_n   (port_rst_n),
        .tensor_rst_n (tensor_rst_n),
        .top_rst_n    (top_rst_n),
        .part_rst_n   (part_rst_n)
    );

    // Ingress
    ingress_stage u_ingress (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .port_rst_n    (port_rst_n),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .links_ready   (&credits_ready),
        .out_valid     (ingress_valid),
        .out_data      (ingress_data),
        .out_bytes     (ingress_bytes),
        .out_full      (ingress_full),
        .out_last      (ingress_last),
        .out_ready     (ingress_ready)
    );

    // Scheduler
    scheduler #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_scheduler (
        .clk                 (clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .in_valid            (ingress_valid),
        .in_data             (ingress_data),
        .in_bytes            (ingress_bytes),
        .in_full             (ingress_full),
        .in_last             (ingress_last),
        .in_ready            (ingress_ready),
        .bundle_valid        (bundle_valid),
        .bundle_kind         (bundle_kind),
        .bundle_count        (bundle_count),
        .bundle_data         (bundle_data),
        .bundle_taken        (bundle_taken),
        .finish_valid        (finish_valid),
        .finish_ready        (finish_ready),
        .finish_decoder      (finish_decoder),
        .finish_slot         (finish_slot),
        .finish_quant_luma   (finish_quant_luma),
        .finish_quant_chroma (finish_quant_chroma),
        .notice_valid        (notice_valid),
        .notice_ready        (notice_ready),
        .notice_segment      (notice_segment),
        .notice_stream       (notice_stream),
        .notice_status       (notice_status)
    );

    // Link staging, one beside each partition
    for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_link
        link_stage u_link (
            .clk           (clk),
            .rst_n         (top_rst_n),
            .scan_en       (scan_en),
            .bundle_valid  (bundle_valid[decoder]),
            .bundle_kind   (bundle_kind),
            .bundle_count  (bundle_count),
            .bundle_data   (bundle_data),
            .bundle_taken  (bundle_taken[decoder]),
            .seg_valid     (seg_valid[decoder]),
            .seg_kind      (seg_kind[2*decoder +: 2]),
            .seg_data      (seg_data[32*decoder +: 32]),
            .seg_credit    (seg_credit[decoder]),
            .credits_ready (credits_ready[decoder])
        );
    end

    // Decode partitions
    //
    // The instances are named one by one, because the floorplan places them
    // by name: u_dec0 to u_dec5 always, g_dec6.u_dec6 and g_dec7.u_dec7 only
    // where NUM_DECODERS counts them. Counts other than 6 to 8 stop elaboration.
    if (NUM_DECODERS < 6 || NUM_DECODERS > 8) begin : g_count_unsupported
        $fatal(1, "feeder_top: NUM_DECODERS is %0d; the RTL supports 6 to 8", NUM_DECODERS);
    end

    decode_part u_dec0 (
        .clk         (clk),
        .rst_n       (part_rst_n[0]),
        .scan_en     (scan_en),
        .scan_in     (part_scan_in[0 +: 8]),
        .scan_out    (part_scan_out[0 +: 8]),
        .seg_valid   (seg_valid[0]),
        .seg_kind    (seg_kind[0 +: 2]),
        .seg_data    (seg_data[0 +: 32]),
        .seg_credit  (seg_credit[0]),
        .beat_valid  (beat_valid[0]),
        .beat_kind   (beat_kind[0]),
        .beat_addr   (beat_addr[0 +: 20]),
        .beat_data   (beat_data[0 +: 128]),
        .beat_credit (beat_credit[0])
    );

    decode_part u_dec1 (
        .clk         (clk),
        .rst_n       (part_rst_n[1]),
        .scan_en     (scan_en),
        .scan_in     (part_scan_in[8 +: 8]),
        .scan_out    (part_scan_out[8 +: 8]),
        .seg_valid   (seg_valid[1]),
        .seg_kind    (seg_kind[2 +: 2]),
        .seg_data    (seg_data[32 +: 32]),
        .seg_credit  (seg_credit[1]),
        .beat_valid  (beat_valid[1]),
        .beat_kind   (beat_kind[1]),
        .beat_addr   (beat_addr[20 +: 20]),
        .beat_data   (beat_data[128 +: 128]),
        .beat_credit (beat_credit[1])
    );

    decode_part u_dec2 (
        .clk         (clk),
        .rst_n       (part_rst_n[2]),
        .scan_en     (scan_en),
        .scan_in     (part_scan_in[16 +: 8]),
        .scan_out    (part_scan_out[16 +: 8]),
        .seg_valid   (seg_valid[2]),
        .seg_kind    (seg_kind[4 +: 2]),
        .seg_data    (seg_data[64 +: 32]),
        .seg_credit  (seg_credit[2]),
        .beat_valid  (beat_valid[2]),
        .beat_kind   (beat_kind[2]),
        .beat_addr   (beat_addr[40 +: 20]),
        .beat_data   (beat_data[256 +: 128]),
        .beat_credit (beat_credit[2])
    );

    decode_part u_dec3 (
        .clk         (clk),
        .rst_n       (part_rst_n[3]),
        .scan_en     (scan_en),
        .scan_in     (part_scan_in[24 +: 8]),
        .scan_out    (part_scan_out[24 +: 8]),
        .seg_valid   (seg_valid[3]),
        .seg_kind    (seg_kind[6 +: 2]),
        .seg_data    (seg_data[96 +: 32]),
        .seg_credit  (seg_credit[3]),
        .beat_valid  (beat_valid[3]),
        .beat_kind   (beat_kind[3]),
        .beat_addr   (beat_addr[60 +: 20]),
        .beat_data   (beat_data[384 +: 128]),
        .beat_credit (beat_credit[3])
    );

    decode_part u_dec4 (
        .clk         (clk),
        .rst_n       (part_rst_n[4]),
        .scan_en     (scan_en),
        .scan_in     (part_scan_in[32 +: 8]),
        .scan_out    (part_scan_out[32 +: 8]),
        .seg_valid   (seg_valid[4]),
        .seg_kind    (seg_kind[8 +: 2]),
        .seg_data    (seg_data[128 +: 32]),
        .seg_credit  (seg_credit[4]),
        .beat_valid  (beat_valid[4]),
        .beat_kind   (beat_kind[4]),
        .beat_addr   (beat_addr[80 +: 20]),
        .beat_data   (beat_data[512 +: 128]),
        .beat_credit (beat_credit[4])
    );

    decode_part u_dec5 (
        .clk         (clk),
        .rst_n       (part_rst_n[5]),
        .scan_en     (scan_en),
        .scan_in     (part_scan_in[40 +: 8]),
        .scan_out    (part_scan_out[40 +: 8]),
        .seg_valid   (seg_valid[5]),
        .seg_kind    (seg_kind[10 +: 2]),
        .seg_data    (seg_data[160 +: 32]),
        .seg_credit  (seg_credit[5]),
        .beat_valid  (beat_valid[5]),
        .beat_kind   (beat_kind[5]),
        .beat_addr   (beat_addr[100 +: 20]),
        .beat_data   (beat_data[640 +: 128]),
        .beat_credit (beat_credit[5])
    );

    if (NUM_DECODERS > 6) begin : g_dec6
        decode_part u_dec6 (
            .clk         (clk),
            .rst_n       (part_rst_n[6]),
            .scan_en     (scan_en),
            .scan_in     (part_scan_in[48 +: 8]),
            .scan_out    (part_scan_out[48 +: 8]),
            .seg_valid   (seg_valid[6]),
            .seg_kind    (seg_kind[12 +: 2]),
            .seg_data    (seg_data[192 +: 32]),
            .seg_credit  (seg_credit[6]),
            .beat_valid  (beat_valid[6]),
            .beat_kind   (beat_kind[6]),
            .beat_addr   (beat_addr[120 +: 20]),
            .beat_data   (beat_data[768 +: 128]),
            .beat_credit (beat_credit[6])
        );
    end

    if (NUM_DECODERS > 7) begin : g_dec7
        decode_part u_dec7 (
            .clk         (clk),
            .rst_n       (part_rst_n[7]),
            .scan_en     (scan_en),
            .scan_in     (part_scan_in[56 +: 8]),
            .scan_out    (part_scan_out[56 +: 8]),
            .seg_valid   (seg_valid[7]),
            .seg_kind    (seg_kind[14 +: 2]),
            .seg_data    (seg_data[224 +: 32]),
            .seg_credit  (seg_credit[7]),
            .beat_valid  (beat_valid[7]),
            .beat_kind   (beat_kind[7]),
            .beat_addr   (beat_addr[140 +: 20]),
            .beat_data   (beat_data[896 +: 128]),
            .beat_credit (beat_credit[7])
        );
    end

    // Tensor writer
    tensor_writer #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_writer (
        .clk                 (clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .beat_valid          (beat_valid),
        .beat_kind           (beat_kind),
        .beat_addr           (beat_addr),
        .beat_data           (beat_data),
        .beat_credit         (beat_credit),
        .finish_valid        (finish_valid),
        .finish_ready        (finish_ready),
        .finish_decoder      (finish_decoder),
        .finish_slot         (finish_slot),
        .finish_quant_luma   (finish_quant_luma),
        .finish_quant_chroma (finish_quant_chroma),
        .notice_valid        (notice_valid),
        .notice_ready        (notice_ready),
        .notice_segment      (notice_segment),
        .notice_stream       (notice_stream),
        .notice_status       (notice_status),
        .tbuf_addr           (tbuf_addr),
        .tbuf_data           (tbuf_data),
        .tbuf_valid          (writer_tbuf_valid),
        .tbuf_ready          (tbuf_ready),
        .cpl_valid           (writer_cpl_valid),
        .cpl_id              (cpl_id),
        .cpl_stream          (cpl_stream),
        .cpl_status          (cpl_status),
        .cpl_ready           (cpl_ready)
    );

    // Clear the tensor and completion valids with s_axis_tready
    //
    // The writer's output registers only clear at the next edge, so a line or
    // completion could still pass in the cycle after rst_n is sampled low.
    assign tbuf_valid = writer_tbuf_valid && tensor_rst_n;
    assign cpl_valid = writer_cpl_valid && tensor_rst_n;

    // Scan output port registers
    scan_ports #(
        .NUM_DECODERS (NUM_DECODERS)
    ) u_scan (
        .clk            (clk),
        .part_scan_port (scan_in[8*NUM_DECODERS+7:8]),
        .part_scan_out  (part_scan_out),
        .part_scan_in   (part_scan_in),
        .scan_out       (scan_out)
    );

endmodule
