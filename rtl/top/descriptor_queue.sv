// Descriptor queue

module descriptor_queue #(
    parameter int WIDTH = 78
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             push,
    input  logic [4:0]       push_tag,
    input  logic [WIDTH-1:0] push_entry,
    output logic             full,

    input  logic             pop,
    output logic             empty,
    output logic [4:0]       head_tag,
    output logic [WIDTH-1:0] head_entry,
    output logic             head_aborted,

    input  logic             abort,
    input  logic [4:0]       abort_tag
);

    import feeder_pkg::*;

    logic [4:0] head;
    logic [4:0] head_next;
    logic [4:0] tail;
    logic [4:0] count;

    // Read ports span all 32 pointer values, so the unused ones read zero
    localparam int SPAN = 32;

    logic [WIDTH-1:0]       entry [SPAN];
    logic [4:0]             tag [SPAN];
    logic [QUEUE_DEPTH-1:0] held;
    logic [QUEUE_DEPTH-1:0] aborted;
    logic [SPAN-1:0]        aborted_next;
    logic [SPAN-1:0]        aborted_span;

    // Entries, written once at push
    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] descriptor;
        logic [4:0]       descriptor_tag;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (tail == 5'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            descriptor <= push_entry;
            descriptor_tag <= push_tag;
        end

        assign entry[index] = descriptor;
        assign tag[index] = descriptor_tag;
    end

    for (genvar index = QUEUE_DEPTH; index < SPAN; index++) begin : g_unused
        assign entry[index] = '0;
        assign tag[index] = '0;
    end

    // Abort marks, set on every held entry of the named tag
    //
    // Only one held entry of a tag can be unaborted, because the tag is live
    // until that entry leaves, so the compare needs no queue position.
    always_comb begin
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            if (push && (tail == 5'(index))) begin
                aborted_next[index] = 1'b0;
            end else begin
                aborted_next[index] = aborted[index]
                    || (abort && held[index] && (tag[index] == abort_tag));
            end
        end
        aborted_next[SPAN-1:QUEUE_DEPTH] = '0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= '0;
            aborted <= '0;
        end else begin
            aborted <= aborted_next[QUEUE_DEPTH-1:0];
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                if (push && (tail == 5'(index))) begin
                    held[index] <= 1'b1;
                end else if (pop && (head == 5'(index))) begin
                    held[index] <= 1'b0;
                end
            end
        end
    end

    // Pointers
    assign head_next = (head == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : head + 5'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= 5'd0;
            tail <= 5'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                tail <= (tail == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : tail + 5'd1;
            end
            if (pop) begin
                head <= head_next;
            end
            count <= count + 5'(push) - 5'(pop);
        end
    end

    // Head abort mark, registered to keep the entry mux off the dispatch commit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_aborted <= 1'b0;
        end else if (pop) begin
            head_aborted <= aborted_next[head_next];
        end else begin
            head_aborted <= aborted_next[head];
        end
    end

    // Unaborted held entries of the named tag, read only by the checks
    logic [QUEUE_DEPTH-1:0] abort_found;

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_found
        assign abort_found[index] = held[index] && !aborted[index] && (tag[index] == abort_tag);
    end

    assign aborted_span = SPAN'(aborted);
    assign full = count == 5'(QUEUE_DEPTH);
    assign empty = count == 5'd0;
    assign head_entry = entry[head];
    assign head_tag = tag[head];

    // Queue checks
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (push) |-> !full);
    no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (pop) |-> !empty);
    abort_has_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (abort) |-> $onehot(abort_found));
    head_mark_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (!empty) |-> (head_aborted == aborted_span[head]));

endmodule
