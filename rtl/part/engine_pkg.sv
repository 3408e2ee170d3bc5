// Decode engine types

package engine_pkg;

    // Saved state of a segment that is not active, first field at the top
    typedef struct packed {
        logic        finished;
        logic [2:0]  status;
        logic [2:0]  quant_chroma;
        logic [2:0]  quant_luma;
        logic [5:0]  stream;
        logic [15:0] segment;
        logic [19:0] line;
        logic [15:0] mcus_left;
        logic [15:0] predictor_cr;
        logic [15:0] predictor_cb;
        logic [15:0] predictor_y;
        logic        marker;
        logic [3:0]  byte_offset;
        logic [8:0]  byte_line;
        logic [6:0]  fill;
        logic [63:0] window;
    } segment_context_t;

    localparam int CONTEXT_BITS = $bits(segment_context_t);

    // Switch threshold in ring lines
    localparam int THRESHOLD_LINES = feeder_pkg::SWITCH_THRESHOLD_BYTES / 16;

endpackage
