Release 1.1
===========

The release run built both levels in a clone of the repository with ``make
signoff CPUS=0-14 SIGNOFF_FLAGS=--record``. The clone was made at commit
``a54ea2f``. That first pass laid out both levels, and the partition passed
its whole sign-off. The top's clock tree then read 91.8 ps of skew at SS at
the tree stage and 95.4 ps at the final stage, because one gated branch,
the 532 registers of the line chain's pipeline, came 37 ps after every
other top register. The pass was stopped during the top's sign-off. Commit
``2479bb3`` added the sizing of such branches to the tree stage, the clone
was brought to it, and ``make signoff`` then redid every top stage (the
settings had changed), ran both whole sign-off runs again, on the
partition's unchanged layout and on the new top, and ran every own check.
That second pass took 58 min 44 s. The layout stages ran with 8 threads.

::

    SIGNOFF PASS decode_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feeder_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  =======================  =======================  =======================
Figure                ``decode_part``          ``feeder_top``           ``feeder_top`` at 1.0
====================  =======================  =======================  =======================
setup slack, SS       +164.5 ps                +19.2 ps                 +5.5 ps
hold slack, FF        +9.3 ps                  +2.3 ps                  +3.9 ps
static drop           0.38% VDD, 0.28% VSS     1.43% VDD, 1.92% VSS     2.00% VDD, 2.11% VSS
clock skew (figure)   32.1 ps                  79.0 ps                  71.9 ps
clock slew, TT        29.4 ps                  40.0 ps                  36.6 ps
mutants               90%, control 95%         93%, control 90%         93%, control 80%
lines, branches       100%, 100%               100%, 100%               100%, 99.9%
power                 52.7 mW                  435.0 mW with the        435.0 mW
                                               partitions
synthesized cells     14,116                   47,445                   47,695
====================  =======================  =======================  =======================

The top's DRC check took 2,578 s of the run, against 2,307 s at release
1.0, with the M9 straps twice as dense (run ir-top-grid).

The own checks of the same run::

    xcheck: PASS in 0.1 s
    switch: 99 to never-run segments, longest 3 cycles, 0 over 9; 89 to resumed segments, longest 3 cycles
    scan_shift: PASS, 8 of 8 chains shift
    scan_shift: PASS, 72 of 72 chains shift
    utilization: PASS, partition utilization 54.6% (target 54%)
    utilization: PASS, top utilization 85.2% of the L
    vt_share: PASS, SLVT 7.3% of cells (limit 28%)
    hold_share: PASS, decode_part hold buffers 2.95% of cell area (limit under 10%)
    hold_share: PASS, feeder_top hold buffers 3.55% of cell area (limit under 8%)
    clock_arrivals: PASS, SS insertion 543 ps, partition skew 52 ps, total skew 99 ps; FF insertion 377 ps,
                    partition skew 30 ps, total skew 85 ps; SS_shift and FF_shift the same
    flat_timing: PASS, worst setup 19.1 ps, worst hold 2.3 ps over 4 runs
    unloaded_outputs: PASS, 128 outputs without a load, 128 of them allowed
    unloaded_outputs: PASS, 17 outputs without a load, 17 of them allowed

Clock
-----

The flat run's arrivals without derates, on sign-off's parasitics, per
instance at SS and FF (mode ``shift`` gave the same figures):

===========  ======================  ======================
Instance     SS                      FF
===========  ======================  ======================
``u_dec0``   458.9 to 510.5 ps       301.3 to 330.4 ps
``u_dec1``   450.1 to 501.4 ps       297.3 to 326.3 ps
``u_dec2``   446.8 to 498.9 ps       291.8 to 321.2 ps
``u_dec3``   447.3 to 499.2 ps       297.5 to 326.9 ps
``u_dec4``   463.9 to 515.7 ps       312.6 to 342.4 ps
``u_dec5``   458.9 to 510.5 ps       301.2 to 330.4 ps
``u_dec6``   450.2 to 501.4 ps       297.3 to 326.3 ps
``u_dec7``   446.7 to 498.8 ps       291.7 to 321.2 ps
top          444.5 to 543.3 ps       297.4 to 376.6 ps
===========  ======================  ======================

::

    clock_arrivals: SS: skew across both levels 98.8 ps, from u_writer.g_link[2].u_link/g_slot[0].g_beat[1].beat_value[121]$_DFF_P_/CLK
                    to u_writer.pipe_data[396]$_DFF_P_/CLK
    clock_arrivals: FF: skew across both levels 84.9 ps, from u_dec7/u_engine.u_context.slot_pad[27][3]$_DFFE_PP_/CLK
                    to u_writer.pipe_data[396]$_DFF_P_/CLK

The partition instances' earliest registers lie 17.2 ps apart at SS (26.3 ps
at 1.0), but the skew through both levels rose from 90.2 to 98.8 ps at SS and
from 61.6 to 84.9 ps at FF, and the insertion from 534.7 to 543.3 ps. The
latest register at both corners is one of the line chain's pipeline
registers. The sizing at the tree stage brought that branch in by the
placement estimate (top registers 451.9 to 515.1 ps, skew 63.2 ps), and the
final stage still read 66.6 ps at SS and 59.2 ps at FF, but on sign-off's
extraction the branch comes about 28 ps after the partitions' latest
registers. Its routed wires were not traced further. The skew still meets
the limit of 100 ps, by 1.2 ps at SS, and the designed trunk that was meant
to bring it down did not pass sign-off (run clock-trunk-attempts).

Hand-off views
--------------

``make handoff`` then built every view in the same build folder in 9 min
38 s, without redoing a layout stage, and read each one back::

    handoff: abstract of feeder_top in build/handoff/feeder_top/feeder_top.lef, 855 signal pins, 240 supply straps on M9, 9 obstructed layers
    abstract: PASS, 293 pins west, 561 on the notch edge, 1 south, 2 supply pins, 18 obstruction boxes
    gds: PASS, build/handoff/feeder_top/feeder_top.gds
    gds: PASS, build/handoff/feeder_top/feeder_top_flat.gds
    handoff: feeder_top SS feeder_top_func.sdc read back, 1 clock, 17 drivers without parasitics, setup wns 13.5 ps, hold wns 27.8 ps
    handoff: every view in build/handoff is written and read back

The GDS check failed on the top's GDS before its outline is drawn, with 3
misses, as it must. The 17 top drivers without parasitics are the full adder
carries that drive nothing.

The flat arrivals on the hand-off netlists and parasitics, without derates,
per instance (mode ``shift`` gave the same figures):

===========  ======================  ======================
Instance     SS                      FF
===========  ======================  ======================
``u_dec0``   448.4 to 501.2 ps       292.2 to 321.9 ps
``u_dec1``   438.7 to 491.1 ps       287.1 to 316.7 ps
``u_dec2``   437.6 to 491.0 ps       283.8 to 313.8 ps
``u_dec3``   438.6 to 491.7 ps       289.5 to 319.5 ps
``u_dec4``   452.5 to 505.6 ps       302.4 to 332.6 ps
``u_dec5``   448.4 to 501.2 ps       292.1 to 321.9 ps
``u_dec6``   438.7 to 491.2 ps       287.1 to 316.7 ps
``u_dec7``   437.5 to 491.0 ps       283.7 to 313.7 ps
top          435.4 to 522.1 ps       289.8 to 357.0 ps
===========  ======================  ======================

::

    clock_arrivals: PASS, SS insertion 522 ps, partition skew 53 ps, total skew 87 ps; FF insertion 357 ps,
                    partition skew 30 ps, total skew 73 ps; SS_shift and FF_shift the same

The 562 tensor and completion port registers are clocked from 458.6 to
499.3 ps at SS and from 300.7 to 335.4 ps at FF, so the latest arrival that
the NPU's tree must match is 499.3 ps at SS and 335.4 ps at FF (515.4 and
325.0 ps at release 1.0).

Not run: the one-point drop model on this layout. Run ir-top-grid ran it on
a 4-thread layout of the same grid.
