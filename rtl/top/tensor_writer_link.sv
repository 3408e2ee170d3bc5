// Tensor writer link gather

module tensor_writer_link
    import feeder_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Beat link from one partition
    input  logic         beat_valid,
    input  logic         beat_kind,
    input  logic [19:0]  beat_addr,
    input  logic [127:0] beat_data,
    output logic         beat_credit,

    // Lines toward the tensor port
    output logic         line_request,
    output logic         line_slot,
    input  logic         line_selected,
    input  logic         line_piped,
    input  logic [1:0]   line_select,
    input  logic         line_push,
    input  logic         line_accepted,
    input  logic [511:0] chain_data_in,
    input  logic [19:0]  chain_addr_in,
    output logic [511:0] chain_data_out,
    output logic [19:0]  chain_addr_out,

    // Completions toward the completion port
    output logic         completion_request,
    output logic [32:0]  completion_record,
    input  logic         completion_pop
);

    localparam int SLOTS = 2;
    localparam int LINE_BEATS = 4;
    // A partition holds at most four segments that have not been released, and
    // each is released only after its completion has left this queue.
    localparam int COMPLETION_DEPTH = 4;

    logic             coefficient_write;
    logic             completion_eligible;
    logic             completion_write;
    logic             line_done;
    logic             write_slot;
    logic [1:0]       write_beat;
    logic [SLOTS-1:0] slot_full;
    logic [SLOTS-1:0] slot_ready;
    logic             head_slot;
    logic [1:0]       lines_taken;
    logic [2:0]       lines_outstanding;
    logic             accepted;
    logic             popped;
    logic             line_pop;

    logic [511:0] slot_data [SLOTS];
    logic [19:0]  slot_addr [SLOTS];

    logic [3:0] credit_count;
    logic [3:0] credit_total;

    logic [1:0]  completion_write_ptr;
    logic [1:0]  completion_read_ptr;
    logic [3:0]  completion_count;
    logic [32:0] completion_store [COMPLETION_DEPTH];
    logic [2:0]  lines_ahead [COMPLETION_DEPTH];

    // Acceptances, completion pops and freed slots from the output side
    // Acceptances and pops come from registers under the tensor pins, so each
    // unit takes them into a register of its own before its counts use them.
    // A slot is freed at the edge after its line leaves the pipeline stage,
    // which line_push marks while the unit's line is in that stage.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted <= 1'b0;
            popped <= 1'b0;
            line_pop <= 1'b0;
        end else begin
            accepted <= line_accepted;
            popped <= completion_pop;
            line_pop <= line_push && line_piped;
        end
    end

    // Beats from the link
    // The slots take each beat straight from the partition's port register. A
    // line is offered from the edge after its last beat is written, so the
    // beat decode stays off the path into the line arbiter.
    assign coefficient_write = beat_valid && (beat_kind == BEAT_COEFFICIENTS);
    assign completion_write = beat_valid && (beat_kind == BEAT_COMPLETION);
    assign line_done = coefficient_write && (write_beat == 2'(LINE_BEATS - 1));

    // Gather beats into two line slots
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        for (genvar beat = 0; beat < LINE_BEATS; beat++) begin : g_beat
            logic         beat_clk;
            logic         beat_enable;
            logic [127:0] beat_value;

            assign beat_enable = coefficient_write
                && (write_slot == 1'(slot))
                && (write_beat == 2'(beat));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (beat_enable),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always_ff @(posedge beat_clk) begin
                beat_value <= beat_data;
            end

            assign slot_data[slot][128*beat +: 128] = beat_value;

            // Take the line address with its first beat
            if (beat == 0) begin : g_addr
                logic [19:0] addr_value;

                always_ff @(posedge beat_clk) begin
                    addr_value <= beat_addr;
                end

                assign slot_addr[slot] = addr_value;
            end
        end
    end

    // Write position and slot states
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            write_beat <= 2'd0;
            head_slot <= 1'b0;
            slot_full <= '0;
            lines_outstanding <= 3'd0;
        end else begin
            if (coefficient_write) begin
                write_beat <= write_beat + 2'd1;
            end
            if (line_done) begin
                write_slot <= !write_slot;
                slot_full[write_slot] <= 1'b1;
            end
            if (line_pop) begin
                head_slot <= !head_slot;
                slot_full[head_slot] <= 1'b0;
            end
            lines_outstanding <= lines_outstanding + 3'(line_done) - 3'(accepted);
        end
    end

    // Offer the oldest line that is not already on its way out
    // A line is on its way out while it is in the selection stage, in the
    // pipeline stage, or being freed; these are always the oldest lines, at
    // most both slots.
    assign slot_ready = slot_full;

    assign lines_taken = 2'(line_selected) + 2'(line_piped) + 2'(line_pop);

    always_comb begin
        line_slot = head_slot ^ (lines_taken == 2'd1);
        line_request = (lines_taken < 2'(SLOTS)) && slot_ready[line_slot];
    end

    // Add the selected line to the chain toward the tensor port
    // Each link ORs its line into the chain as it passes, so that one 512-bit
    // bus runs along the middle line instead of one line from every link.
    assign chain_data_out = chain_data_in
        | ({512{line_select[0]}} & slot_data[0])
        | ({512{line_select[1]}} & slot_data[1]);
    assign chain_addr_out = chain_addr_in
        | ({20{line_select[0]}} & slot_addr[0])
        | ({20{line_select[1]}} & slot_addr[1]);

    // Completion queue
    for (genvar entry = 0; entry < COMPLETION_DEPTH; entry++) begin : g_completion
        logic        entry_clk;
        logic        entry_write;
        logic [32:0] record;
        logic [2:0]  ahead;

        assign entry_write = completion_write && (completion_write_ptr == 2'(entry));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        // Keep the slot's low two bits alone, which select its ring entry at the scheduler
        always_ff @(posedge entry_clk) begin
            record <= {beat_data[36:31], beat_data[26:0]};
        end

        // Count down the lines that must leave before this completion
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ahead <= 3'd0;
            end else if (entry_write) begin
                ahead <= lines_outstanding - 3'(accepted);
            end else if (accepted && (ahead != 3'd0)) begin
                ahead <= ahead - 3'd1;
            end
        end

        assign completion_store[entry] = record;
        assign lines_ahead[entry] = ahead;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            completion_write_ptr <= 2'd0;
            completion_read_ptr <= 2'd0;
            completion_count <= 4'd0;
        end else begin
            if (completion_write) begin
                completion_write_ptr <= completion_write_ptr + 2'd1;
            end
            if (popped) begin
                completion_read_ptr <= completion_read_ptr + 2'd1;
            end
            completion_count <= completion_count + 4'(completion_write) - 4'(popped);
        end
    end

    // Register the request, and drop it while the head is being taken
    assign completion_eligible = (completion_count != 4'd0)
        && (lines_ahead[completion_read_ptr] == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            completion_request <= 1'b0;
        end else begin
            completion_request <= completion_eligible && !popped;
        end
    end

    assign completion_record = completion_store[completion_read_ptr];

    // Return credits one a cycle, eight after reset
    assign credit_total = credit_count
        + (line_pop ? 4'(LINE_BEATS) : 4'd0)
        + 4'(popped);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_count <= 4'(BEAT_CREDITS);
            beat_credit <= 1'b0;
        end else begin
            credit_count <= credit_total - 4'(credit_total != 4'd0);
            beat_credit <= (credit_total != 4'd0);
        end
    end

    // Link rules
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    beat_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (coefficient_write) |-> !slot_full[write_slot]);
    line_address_steady: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && ((coefficient_write && (write_beat != 2'd0))) |-> (beat_addr == slot_addr[write_slot]));
    completion_on_line_boundary: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (completion_write) |-> (write_beat == 2'd0));
    completion_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (completion_write) |-> (completion_count < 4'(COMPLETION_DEPTH)));
    credits_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (credit_count <= 4'(BEAT_CREDITS)));
    // Two lines in the slots and two in the output register and its skid register
    lines_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (lines_outstanding <= 3'd4));
    lines_taken_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 |-> (lines_taken <= 2'(SLOTS)));

endmodule
