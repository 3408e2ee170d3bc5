// Random ready pattern

module ready_pattern
    import feeder_tb_pkg::*;
(
    input  logic        clk,
    input  logic        enable,
    input  logic [31:0] salt,
    input  int          seed,
    output logic        ready
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [1:0] PHASE_OPEN   = 2'd0;
    localparam logic [1:0] PHASE_HOLD   = 2'd1;
    localparam logic [1:0] PHASE_TOGGLE = 2'd2;

    logic [31:0] state = 32'h0;
    logic [1:0] phase = PHASE_OPEN;
    int cycles_left = 0;

    initial begin
        ready = 1'b1;
    end

    // Drive just after each rising edge, as the testbench drives its other inputs
    always @(posedge clk) begin
        #1ps;
        if (enable) begin
            if (state == 32'h0) begin
                state = seed_random(seed, salt);
            end
            state = next_random(state);

            // Pick the next phase
            if (cycles_left == 0) begin
                case (state[1:0])
                    2'd0, 2'd1: begin
                        phase = PHASE_HOLD;
                        cycles_left = 150 + int'(state[11:2]) % 750;
                    end
                    2'd2: begin
                        phase = PHASE_TOGGLE;
                        cycles_left = 100 + int'(state[10:2]) % 300;
                    end
                    default: begin
                        phase = PHASE_OPEN;
                        cycles_left = 20 + int'(state[9:2]);
                    end
                endcase
                state = next_random(state);
            end
            cycles_left = cycles_left - 1;

            // Drive ready for the coming cycle
            case (phase)
                PHASE_HOLD:   ready = 1'b0;
                PHASE_TOGGLE: ready = state[7];
                default:      ready = 1'b1;
            endcase
        end else begin
            ready = 1'b1;
        end
    end

endmodule
