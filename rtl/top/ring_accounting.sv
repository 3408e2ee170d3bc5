// Ring and slot accounting for one decoder

module ring_accounting (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       reserve,
    input  logic [9:0] reserve_lines,

    input  logic       finish,
    input  logic [1:0] finish_slot,

    output logic [9:0] free_lines,
    output logic [8:0] ring_head,
    output logic [5:0] next_slot,
    output logic       has_slot,
    output logic       idle
);

    import feeder_pkg::*;

    // Hold at most four segments, each owning one reservation entry, so that
    // the queue keeps the rest until a decoder has finished work and the
    // segments spread by the decoders' pace. Slots are handed out in order, so
    // entry and slot agree in their low two bits.
    localparam int RESERVATIONS = 4;

    logic [5:0] release_slot;
    logic [2:0] held;
    logic       release_head;
    logic [9:0] released_lines;
    logic [9:0] free_released;
    logic [9:0] free_reserved;

    logic [8:0]              entry_lines [RESERVATIONS];
    logic [RESERVATIONS-1:0] finished;

    // Reservation entries, lines less one
    for (genvar index = 0; index < RESERVATIONS; index++) begin : g_entry
        logic       entry_clk;
        logic [8:0] lines;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reserve && (next_slot[1:0] == 2'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            lines <= 9'(reserve_lines - 10'd1);
        end

        assign entry_lines[index] = lines;
    end

    // Release the oldest reservation once its segment has finished
    assign release_head = (held != 3'd0) && finished[release_slot[1:0]];
    assign released_lines = {1'b0, entry_lines[release_slot[1:0]]} + 10'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finished <= '0;
        end else begin
            for (int index = 0; index < RESERVATIONS; index++) begin
                if (finish && (finish_slot == 2'(index))) begin
                    finished[index] <= 1'b1;
                end else if (release_head && (release_slot[1:0] == 2'(index))) begin
                    finished[index] <= 1'b0;
                end
            end
        end
    end

    // Free lines, with the late reserve strobe choosing between two sums
    assign free_released = free_lines + (release_head ? released_lines : 10'd0);
    assign free_reserved = free_released - reserve_lines;

    // Ring head, free lines and slot order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_lines <= 10'(RING_LINES);
            ring_head <= 9'd0;
            next_slot <= 6'd0;
            release_slot <= 6'd0;
            held <= 3'd0;
        end else begin
            free_lines <= reserve ? free_reserved : free_released;
            if (reserve) begin
                ring_head <= ring_head + reserve_lines[8:0];
                next_slot <= next_slot + 6'd1;
            end
            if (release_head) begin
                release_slot <= release_slot + 6'd1;
            end
            held <= held + 3'(reserve) - 3'(release_head);
        end
    end

    assign has_slot = held < 3'(RESERVATIONS);
    assign idle = held == 3'd0;

    // Accounting checks
    // Checks start eight cycles after reset ends, because before its reset arrives
    // through the reset pipeline a register can hold any value.
    reserve_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (reserve) |-> has_slot && (reserve_lines != 10'd0) && (reserve_lines <= free_lines));
    finish_of_held_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 8) === 1'b1 && (finish) |-> (2'(finish_slot - release_slot[1:0]) < held) && !finished[finish_slot]);

endmodule
