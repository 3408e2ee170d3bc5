// Tensor writer round-robin arbiter

module tensor_writer_arbiter #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    input  logic             advance,
    output logic [WIDTH-1:0] grant,
    output logic             granted
);

    logic [WIDTH-1:0] last_grant;
    logic [WIDTH-1:0] later_mask;
    logic [WIDTH-1:0] later_request;
    logic [WIDTH-1:0] later_grant;
    logic [WIDTH-1:0] first_grant;

    // Pick the first requester after the last winner, else the first one
    assign later_mask = ~(last_grant | (last_grant - WIDTH'(1)));
    assign later_request = request & later_mask;
    assign later_grant = later_request & (~later_request + WIDTH'(1));
    assign first_grant = request & (~request + WIDTH'(1));
    assign grant = (|later_request) ? later_grant : first_grant;
    assign granted = |request;

    // Remember the winner
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_grant <= '0;
        end else if (advance && granted) begin
            last_grant <= grant;
        end
    end

endmodule
