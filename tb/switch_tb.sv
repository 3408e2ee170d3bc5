// Context switch testbench

module switch_tb;

    feeder_tb bench ();

    initial begin
        bench.taps_connected = 1'b1;
    end

    // Tap the symbol loop and engine outputs of one partition
    `define SWITCH_TAPS(index) \
        assign bench.tap_active[index] = bench.dut.u_dec``index.u_engine.u_loop.active_valid; \
        assign bench.tap_first_read[index] = bench.dut.u_dec``index.u_engine.u_loop.first_ce \
            && !bench.dut.u_dec``index.u_engine.u_loop.first_we; \
        assign bench.tap_table_read[index] = bench.tap_first_read[index] \
            || (bench.dut.u_dec``index.u_engine.u_loop.second_ce && !bench.dut.u_dec``index.u_engine.u_loop.second_we); \
        assign bench.tap_symbol_taken[index] = |bench.dut.u_dec``index.u_engine.u_loop.consume; \
        assign bench.tap_shadow_ready[index] = bench.dut.u_dec``index.u_engine.u_loop.shadow_candidate; \
        assign bench.tap_output_held[index] = \
            (bench.dut.u_dec``index.u_engine.coef_valid && !bench.dut.u_dec``index.u_engine.coef_ready) \
            || (bench.dut.u_dec``index.u_engine.done_valid && !bench.dut.u_dec``index.u_engine.done_ready); \
        assign bench.tap_segment[index] = bench.dut.u_dec``index.u_engine.u_loop.segment; \
        assign bench.tap_fill[index] = bench.dut.u_dec``index.u_engine.u_loop.fill;

    `SWITCH_TAPS(0)
    `SWITCH_TAPS(1)
    `SWITCH_TAPS(2)
    `SWITCH_TAPS(3)
    `SWITCH_TAPS(4)
    `SWITCH_TAPS(5)
    `SWITCH_TAPS(6)
    `SWITCH_TAPS(7)

    `undef SWITCH_TAPS

endmodule
