// Testbench types and helpers

package feeder_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // Completion status codes
    localparam logic [2:0] STATUS_REJECTED   = 3'd4;
    localparam logic [2:0] STATUS_NO_SEGMENT = 3'd6;

    // Ingress packet kinds
    localparam logic [7:0] KIND_DESCRIPTOR   = 8'd2;

    // Ingress script steps
    localparam logic [1:0] STEP_BEAT         = 2'd0;
    localparam logic [1:0] STEP_RESET        = 2'd1;
    localparam logic [1:0] STEP_WAIT         = 2'd2;
    localparam logic [1:0] STEP_IDLE         = 2'd3;

    typedef struct packed {
        logic [1:0]   kind;
        logic [31:0]  count;
        logic [31:0]  line;
        logic         last;
        logic [15:0]  keep;
        logic [127:0] data;
    } step_t;

    typedef struct packed {
        logic [15:0] id;
        logic [5:0]  stream;
        logic [2:0]  status;
        logic [19:0] first_line;
        logic [15:0] lines;
    } completion_t;

    // Step a xorshift generator
    function automatic logic [31:0] next_random(logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // Seed a generator, never with zero
    function automatic logic [31:0] seed_random(int seed, logic [31:0] salt);
        logic [31:0] value;
        value = (seed * 32'h9e37_79b9) ^ salt;
        return (value == 32'h0) ? 32'h1 : next_random(value);
    endfunction

endpackage
