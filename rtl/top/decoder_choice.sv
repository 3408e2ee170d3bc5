// Decoder choice for the head descriptor

module decoder_choice #(
    parameter int NUM_DECODERS = 8
) (
    input  logic                         clk,
    input  logic                         rst_n,

    input  logic [9:0]                   lines,
    input  logic [NUM_DECODERS-1:0]      has_slot,
    input  logic [NUM_DECODERS*10-1:0]   free_lines,

    output logic                         chosen_valid,
    output logic [2:0]                   chosen
);

    // Three stages: eligibility, pairs, then the two upper levels of the tree
    localparam int WAYS = 8;

    logic [WAYS-1:0] eligible;
    logic [9:0]      eligible_free [WAYS];

    logic       pair_valid [WAYS/2];
    logic [2:0] pair_index [WAYS/2];
    logic [9:0] pair_free [WAYS/2];

    logic       quad_valid [2];
    logic [2:0] quad_index [2];
    logic [9:0] quad_free [2];

    // Eligibility: a free slot and room for every line
    always_ff @(posedge clk) begin
        for (int way = 0; way < WAYS; way++) begin
            if (way < NUM_DECODERS) begin
                eligible[way] <= has_slot[way] && (free_lines[10*way +: 10] >= lines);
                eligible_free[way] <= free_lines[10*way +: 10];
            end else begin
                eligible[way] <= 1'b0;
                eligible_free[way] <= 10'd0;
            end
        end
    end

    // Pairs, the lower index winning a tie
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < WAYS/2; pair++) begin
            if (eligible[2*pair] && (!eligible[2*pair+1]
                    || (eligible_free[2*pair] >= eligible_free[2*pair+1]))) begin
                pair_valid[pair] <= 1'b1;
                pair_index[pair] <= 3'(2*pair);
                pair_free[pair] <= eligible_free[2*pair];
            end else begin
                pair_valid[pair] <= eligible[2*pair+1];
                pair_index[pair] <= 3'(2*pair+1);
                pair_free[pair] <= eligible_free[2*pair+1];
            end
        end
    end

    // Quads, then the winner
    always_comb begin
        for (int quad = 0; quad < 2; quad++) begin
            if (pair_valid[2*quad] && (!pair_valid[2*quad+1]
                    || (pair_free[2*quad] >= pair_free[2*quad+1]))) begin
                quad_valid[quad] = 1'b1;
                quad_index[quad] = pair_index[2*quad];
                quad_free[quad] = pair_free[2*quad];
            end else begin
                quad_valid[quad] = pair_valid[2*quad+1];
                quad_index[quad] = pair_index[2*quad+1];
                quad_free[quad] = pair_free[2*quad+1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chosen_valid <= 1'b0;
        end else begin
            chosen_valid <= quad_valid[0] || quad_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        if (quad_valid[0] && (!quad_valid[1] || (quad_free[0] >= quad_free[1]))) begin
            chosen <= quad_index[0];
        end else begin
            chosen <= quad_index[1];
        end
    end

endmodule
