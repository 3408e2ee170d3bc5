// Symbol post

module symbol_post
    import feeder_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // Decoded symbols
    input  logic         load,
    input  logic [26:0]  peek,
    input  logic [4:0]   shift,
    input  logic [3:0]   size,
    input  logic [5:0]   index,
    input  logic         dc,
    input  logic [1:0]   component,
    input  logic         last,
    input  logic         block_end,
    input  logic [19:0]  line,
    input  logic [2:0]   quant,
    input  logic         chroma,
    output logic         accept,
    output logic         has_dc,

    // DC predictors of the active segment
    input  logic         activate,
    input  logic [15:0]  shadow_predictor_y,
    input  logic [15:0]  shadow_predictor_cb,
    input  logic [15:0]  shadow_predictor_cr,
    output logic [15:0]  predictor_y,
    output logic [15:0]  predictor_cb,
    output logic [15:0]  predictor_cr,

    // Done of the active segment
    input  logic         own_load,
    input  logic [2:0]   own_status,
    input  logic [15:0]  own_segment,
    input  logic [5:0]   own_stream,
    input  logic [5:0]   own_slot,
    input  logic [2:0]   own_quant_luma,
    input  logic [2:0]   own_quant_chroma,
    output logic         done_busy,

    // Done of a prefetched segment that has ended
    input  logic         shadow_request,
    input  logic         shadow_abort,
    input  logic [2:0]   shadow_status,
    input  logic [15:0]  shadow_segment,
    input  logic [5:0]   shadow_stream,
    input  logic [5:0]   shadow_slot,
    input  logic [2:0]   shadow_quant_luma,
    input  logic [2:0]   shadow_quant_chroma,
    output logic         shadow_grant,

    // Dequantize
    output logic         coef_valid,
    input  logic         coef_ready,
    output logic [5:0]   coef_index,
    output logic [15:0]  coef_value,
    output logic         coef_last,
    output logic         coef_chroma,
    output logic [2:0]   coef_quant,
    output logic [19:0]  coef_line,
    output logic         done_valid,
    input  logic         done_ready,
    output logic [2:0]   done_status,
    output logic [15:0]  done_segment,
    output logic [5:0]   done_stream,
    output logic [5:0]   done_slot,
    output logic [2:0]   done_quant_luma,
    output logic [2:0]   done_quant_chroma
);

    // Output queue entry; a done reuses the coefficient fields
    typedef struct packed {
        logic        done;
        logic [5:0]  index;
        logic [15:0] value;
        logic        last;
        logic        chroma;
        logic [2:0]  quant;
        logic [19:0] line;
    } entry_t;

    // Extract and extend the magnitude
    logic [10:0] mask;
    logic [10:0] top_bit;
    logic [10:0] magnitude;
    logic [15:0] extended;

    assign mask = 11'((12'd1 << size) - 12'd1);
    assign top_bit = mask ^ (mask >> 1);
    assign magnitude = 11'(peek >> (5'd27 - shift)) & mask;
    assign extended = |(magnitude & top_bit) ? {5'd0, magnitude}
                                             : {5'h1F, magnitude | ~mask} + 16'd1;

    // Post stage
    logic        post_valid;
    logic        post_end;
    logic [15:0] post_value;
    logic        post_dc;
    logic [1:0]  post_component;
    logic [5:0]  post_index;
    logic        post_last;
    logic [19:0] post_line;
    logic [2:0]  post_quant;
    logic        post_chroma;

    // Coefficient held until the next symbol tells whether it ends its block
    logic        held_valid;
    logic        held_final;
    logic [15:0] held_value;
    logic [5:0]  held_index;
    logic [19:0] held_line;
    logic [2:0]  held_quant;
    logic        held_chroma;

    // Own done
    logic        own_valid;
    logic [2:0]  own_status_held;
    logic [15:0] own_segment_held;
    logic [5:0]  own_stream_held;
    logic [5:0]  own_slot_held;
    logic [2:0]  own_quant_luma_held;
    logic [2:0]  own_quant_chroma_held;

    // Output queue of two entries
    entry_t      queue [2];
    logic [1:0]  queue_valid;

    // DC prediction
    //
    // The predictor is picked when the DC is loaded, to keep the select off the adder's path. It is
    // already up to date then, because the symbol that ends the block before it passes this stage first.
    logic [15:0] predictor;
    logic [15:0] post_predictor;
    logic [15:0] post_coefficient;

    always_comb begin
        case (component)
            2'd1:    predictor = predictor_cb;
            2'd2:    predictor = predictor_cr;
            default: predictor = predictor_y;
        endcase
    end

    assign post_coefficient = post_dc ? post_predictor + post_value : post_value;

    // Push at most one entry a cycle
    logic   space;
    logic   post_push;
    logic   post_advance;
    logic   final_push;
    logic   own_push;
    logic   push;
    logic   pop;
    entry_t push_entry;

    assign space = !queue_valid[1];
    assign post_push = post_valid && held_valid;
    assign post_advance = post_valid && (!post_push || space);
    assign final_push = !post_valid && held_valid && held_final && space;
    assign own_push = own_valid && !post_valid && !(held_valid && held_final) && space;

    // A done of another segment goes only between blocks.
    assign shadow_grant = shadow_request && !held_valid && !own_valid && space;

    assign push = (post_push && space) || final_push || own_push || shadow_grant;
    assign accept = !post_valid || post_advance;
    assign has_dc = post_valid && post_dc;
    assign done_busy = own_valid;

    always_comb begin
        push_entry = '0;
        if (post_push || final_push) begin
            push_entry.index = held_index;
            push_entry.value = held_value;
            push_entry.last = held_final || final_push || post_end;
            push_entry.chroma = held_chroma;
            push_entry.quant = held_quant;
            push_entry.line = held_line;
        end else if (own_push) begin
            push_entry.done = 1'b1;
            push_entry.index = own_stream_held;
            push_entry.value = own_segment_held;
            push_entry.quant = own_status_held;
            push_entry.line = {8'd0, own_quant_chroma_held, own_quant_luma_held, own_slot_held};
        end else begin
            push_entry.done = 1'b1;
            push_entry.index = shadow_stream;
            push_entry.value = shadow_segment;
            push_entry.quant = shadow_abort ? STATUS_ABORTED : shadow_status;
            push_entry.line = {8'd0, shadow_quant_chroma, shadow_quant_luma, shadow_slot};
        end
    end

    // Post stage and held coefficient
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            post_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            if (load) begin
                post_valid <= 1'b1;
            end else if (post_advance) begin
                post_valid <= 1'b0;
            end
            if (post_advance) begin
                held_valid <= !post_end;
            end else if (final_push || own_push) begin
                held_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            post_end <= block_end;
            post_value <= extended;
            post_predictor <= predictor;
            post_dc <= dc;
            post_component <= component;
            post_index <= index;
            post_last <= last;
            post_line <= line;
            post_quant <= quant;
            post_chroma <= chroma;
        end
        if (post_advance && !post_end) begin
            held_final <= post_last;
            held_value <= post_coefficient;
            held_index <= post_index;
            held_line <= post_line;
            held_quant <= post_quant;
            held_chroma <= post_chroma;
        end
    end

    // Predictors
    always_ff @(posedge clk) begin
        if (activate) begin
            predictor_y <= shadow_predictor_y;
            predictor_cb <= shadow_predictor_cb;
            predictor_cr <= shadow_predictor_cr;
        end else if (post_advance && post_dc) begin
            case (post_component)
                2'd1:    predictor_cb <= post_coefficient;
                2'd2:    predictor_cr <= post_coefficient;
                default: predictor_y <= post_coefficient;
            endcase
        end
    end

    // Own done
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_valid <= 1'b0;
        end else if (own_load) begin
            own_valid <= 1'b1;
        end else if (own_push) begin
            own_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (own_load) begin
            own_status_held <= own_status;
            own_segment_held <= own_segment;
            own_stream_held <= own_stream;
            own_slot_held <= own_slot;
            own_quant_luma_held <= own_quant_luma;
            own_quant_chroma_held <= own_quant_chroma;
        end
    end

    // Output queue
    assign pop = queue_valid[0] && (queue[0].done ? done_ready : coef_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else begin
            case ({push, pop})
                2'b10:   queue_valid <= {queue_valid[0], 1'b1};
                2'b01:   queue_valid <= {1'b0, queue_valid[1]};
                default: queue_valid <= queue_valid;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            queue[0] <= queue_valid[1] ? queue[1] : push_entry;
            queue[1] <= push_entry;
        end else if (push) begin
            if (queue_valid[0]) begin
                queue[1] <= push_entry;
            end else begin
                queue[0] <= push_entry;
            end
        end
    end

    // Outputs from the head of the queue
    assign coef_valid = queue_valid[0] && !queue[0].done;
    assign coef_index = queue[0].index;
    assign coef_value = queue[0].value;
    assign coef_last = queue[0].last;
    assign coef_chroma = queue[0].chroma;
    assign coef_quant = queue[0].quant;
    assign coef_line = queue[0].line;
    assign done_valid = queue_valid[0] && queue[0].done;
    assign done_status = queue[0].quant;
    assign done_segment = queue[0].value;
    assign done_stream = queue[0].index;
    assign done_slot = queue[0].line[5:0];
    assign done_quant_luma = queue[0].line[8:6];
    assign done_quant_chroma = queue[0].line[11:9];

endmodule
