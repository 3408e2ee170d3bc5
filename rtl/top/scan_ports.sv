// Scan port registers

module scan_ports #(
    parameter int NUM_DECODERS = 8
) (
    input  logic                      clk,
    input  logic [8*NUM_DECODERS-1:0] part_scan_port,
    input  logic [8*NUM_DECODERS-1:0] part_scan_out,
    output logic [8*NUM_DECODERS-1:0] part_scan_in,
    output logic [8*NUM_DECODERS+7:0] scan_out
);

    logic [8*NUM_DECODERS-1:0] part_scan_q;

    // Register the partition chains beside their west-edge pins, both ways,
    // so that in mission mode no port path runs to a partition 600 um away
    always_ff @(posedge clk) begin
        part_scan_in <= part_scan_port;
    end

    always_ff @(posedge clk) begin
        part_scan_q <= part_scan_out;
    end

    // The top's own chain outputs are stitched in by the flow
    assign scan_out = {part_scan_q, 8'd0};

endmodule
