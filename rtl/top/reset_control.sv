// Top reset control

module reset_control #(
    parameter int NUM_DECODERS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,

    output logic                    port_rst_n,
    output logic                    tensor_rst_n,
    output logic                    top_rst_n,
    output logic [NUM_DECODERS-1:0] part_rst_n
);

    // Hold the top in reset for six cycles after the port register rises. A
    // partition's outputs carry nothing from before the reset from the fifth
    // cycle after rst_n is sampled low, because its pins are three stages away
    // and it registers them twice, so the link and writer input registers drop
    // the last stale beat or credit with two cycles to spare.
    localparam int STRETCH = 5;

    // The partitions leave reset one cycle ahead of the top at their pins, so
    // that their link credits reach released link staging and the writer's
    // first beat credits reach released partitions.
    localparam int PART_LEAD = 3;

    logic [2:0] stretch_count;
    logic       part_release;
    logic       part_stage_1;
    logic       part_stage_2;

    // Port registers on the west edge
    //
    // Both sample the pin, so the top's reset falls in the same cycle as the
    // port register and s_axis_tready.
    always_ff @(posedge clk) begin
        port_rst_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        top_rst_n <= rst_n && port_rst_n && (stretch_count == 3'd0);
    end

    // Second port register for the tensor port valids, placed by the notch
    //
    // The west-edge register is too far from the tensor pins to clear their
    // valids within the output budget, so this one samples the pin itself.
    always_ff @(posedge clk) begin
        tensor_rst_n <= rst_n;
    end

    // Stretch count
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            stretch_count <= 3'(STRETCH);
        end else if (stretch_count != 3'd0) begin
            stretch_count <= stretch_count - 3'd1;
        end
    end

    // Partition reset pipeline
    assign part_release = port_rst_n && (stretch_count <= 3'(PART_LEAD));

    always_ff @(posedge clk) begin
        part_stage_1 <= part_release;
        part_stage_2 <= part_stage_1;
    end

    // Drive each partition from its own register beside its pins
    for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_part
        always_ff @(posedge clk) begin
            part_rst_n[decoder] <= part_stage_2;
        end
    end

endmodule
