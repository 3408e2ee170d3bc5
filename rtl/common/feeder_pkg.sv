// Feeder constants

package feeder_pkg;

    // Completion status
    localparam logic [2:0] STATUS_OK         = 3'd0;
    localparam logic [2:0] STATUS_BAD_CODE   = 3'd1;
    localparam logic [2:0] STATUS_BAD_MARKER = 3'd2;
    localparam logic [2:0] STATUS_SHORT      = 3'd3;
    localparam logic [2:0] STATUS_REJECTED   = 3'd4;
    localparam logic [2:0] STATUS_ABORTED    = 3'd5;
    localparam logic [2:0] STATUS_NO_SEGMENT = 3'd6;

    // Ingress packet kinds
    localparam logic [7:0] PACKET_TABLE      = 8'd1;
    localparam logic [7:0] PACKET_DESCRIPTOR = 8'd2;
    localparam logic [7:0] PACKET_DATA       = 8'd3;

    // Table targets
    localparam logic [7:0] TARGET_HUFFMAN    = 8'd0;
    localparam logic [7:0] TARGET_QUANT      = 8'd1;

    // Link word kinds
    localparam logic [1:0] LINK_CONTROL      = 2'd0;
    localparam logic [1:0] LINK_TABLE        = 2'd1;
    localparam logic [1:0] LINK_DATA         = 2'd2;

    // Link control operations
    localparam logic [3:0] OP_HUFFMAN_LOAD   = 4'd0;
    localparam logic [3:0] OP_QUANT_LOAD     = 4'd1;
    localparam logic [3:0] OP_DESCRIPTOR     = 4'd2;
    localparam logic [3:0] OP_DESCRIPTOR_MORE = 4'd3;
    localparam logic [3:0] OP_SELECT         = 4'd4;
    localparam logic [3:0] OP_CLOSE          = 4'd5;

    // Beat kinds
    localparam logic BEAT_COEFFICIENTS       = 1'b0;
    localparam logic BEAT_COMPLETION         = 1'b1;

    // Sizes
    localparam int SEGMENT_BYTES_MAX         = 8192;
    localparam int RING_LINES                = 512;
    localparam int CONTEXT_SLOTS             = 64;
    localparam int QUEUE_DEPTH               = 24;
    localparam int TAGS                      = 32;
    localparam int LINK_CREDITS              = 16;
    localparam int BEAT_CREDITS              = 8;
    localparam int SWITCH_THRESHOLD_BYTES    = 128;

endpackage
