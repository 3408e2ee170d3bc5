// Context switch testbench

module switch_tb;

    feeder_tb bench ();

    initial begin
        bench.taps_connected = 1'b1;
    end

    // Tap the symbol loop and engine outputs of one partition, by its instance path
    `define SWITCH_TAPS(index, part) \
        assign bench.tap_active[index] = bench.dut.part.u_engine.u_loop.active_valid; \
        assign bench.tap_first_read[index] = bench.dut.part.u_engine.u_loop.first_ce \
            && !bench.dut.part.u_engine.u_loop.first_we; \
        assign bench.tap_table_read[index] = bench.tap_first_read[index] \
            || (bench.dut.part.u_engine.u_loop.second_ce && !bench.dut.part.u_engine.u_loop.second_we); \
        assign bench.tap_symbol_taken[index] = |bench.dut.part.u_engine.u_loop.consume; \
        assign bench.tap_shadow_ready[index] = bench.dut.part.u_engine.u_loop.shadow_candidate; \
        assign bench.tap_output_held[index] = \
            (bench.dut.part.u_engine.coef_valid && !bench.dut.part.u_engine.coef_ready) \
            || (bench.dut.part.u_engine.done_valid && !bench.dut.part.u_engine.done_ready); \
        assign bench.tap_segment[index] = bench.dut.part.u_engine.u_loop.segment; \
        assign bench.tap_fill[index] = bench.dut.part.u_engine.u_loop.fill;

    `SWITCH_TAPS(0, u_dec0)
    `SWITCH_TAPS(1, u_dec1)
    `SWITCH_TAPS(2, u_dec2)
    `SWITCH_TAPS(3, u_dec3)
    `SWITCH_TAPS(4, u_dec4)
    `SWITCH_TAPS(5, u_dec5)
    `SWITCH_TAPS(6, g_dec6.u_dec6)
    `SWITCH_TAPS(7, g_dec7.u_dec7)

    `undef SWITCH_TAPS

endmodule
