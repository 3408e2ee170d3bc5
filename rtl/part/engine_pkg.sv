// Decode engine types

package engine_pkg;

    // Segment fields of a saved context, first field at the top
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
    } segment_fields_t;

    // Bit window and read position, at the bottom of a saved context
    typedef struct packed {
        logic        marker;
        logic [3:0]  byte_offset;
        logic [8:0]  byte_line;
        logic [6:0]  fill;
        logic [63:0] window;
    } window_state_t;

    // Saved state of a segment that is not active
    typedef struct packed {
        segment_fields_t fields;
        window_state_t   position;
    } segment_context_t;

    localparam int CONTEXT_BITS = $bits(segment_context_t);

    // A lookup reads a 16-bit code and an 11-bit magnitude at most
    localparam int LOOKUP_BITS = 27;

    // Switch threshold in ring lines
    localparam int THRESHOLD_LINES = feeder_pkg::SWITCH_THRESHOLD_BYTES / 16;

endpackage
