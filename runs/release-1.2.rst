Release 1.2
===========

The release run built both levels in a new clone of the repository, made
at commit ``a968ab6``, with ``make signoff CPUS=0-14 SIGNOFF_FLAGS=--record``
and then ``make handoff CPUS=0-14`` in the same build folder. Nothing was
changed or redone between the two. The layout stages ran with 8 threads.
``make signoff`` took 1 h 51 min and exited 0; the top's sign-off run was
about 75 min of it, of which its DRC check took 4,472 s (2,578 s at release
1.1). During the first 23 minutes a CI run of the same commit (``.ci/run``
in another clean clone, with an empty home folder, at the lowest priority)
and single-threaded timing sessions on older layouts shared the machine.
The CI run passed.

::

    SIGNOFF PASS decode_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feeder_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``record`` check writes the figures to runs/signoff.csv and compares
nothing, so it reads as not applicable.

====================  =======================  =======================  =======================
Figure                ``decode_part``          ``feeder_top``           ``feeder_top`` at 1.1
====================  =======================  =======================  =======================
setup slack, SS       +159.1 ps                +19.9 ps                 +19.2 ps
hold slack, FF        +9.5 ps                  +10.6 ps                 +2.3 ps
static drop           0.38% VDD, 0.28% VSS     1.43% VDD, 1.93% VSS     1.43% VDD, 1.92% VSS
clock skew (figure)   32.2 ps                  53.4 ps                  79.0 ps
clock slew, TT        29.4 ps                  54.3 ps                  40.0 ps
port skew, SS         16.5 ps                  22.8 ps                  n/a
mutants               90%, control 95%         93%, control 90%         93%, control 90%
lines, branches       100%, 100%               100%, 100%               100%, 100%
power                 52.7 mW                  436.5 mW with the        435.0 mW
                                               partitions
synthesized cells     14,116                   47,445                   47,445
====================  =======================  =======================  =======================

The partition's setup slack fell from +164.5 to +159.1 ps because its ECO
now repairs on the sign-off's extraction; its layout is otherwise built by
the same scripts. The top's clock slew rose from 40.0 to 54.3 ps at TT,
at ``u_writer.record_mid[1][28]``, within the limit of 60 ps. Its clock path,
reported after the run at TT on the sign-off's parasitics, ends in
``clone_3_u_writer_g_record_mid_u_mid_gate_u_cell_region12``, a copy of the
completion record stage's clock gate that the tree builder made from one of
the region copies. It is an ``ICGx1``, the smallest gate, and drives its
three registers directly (6.2 fF), which gives 51.5 ps of slew at their
clock pins in that report. A larger gate for such copies was not tried.

The own checks of the same run::

    xcheck: PASS in 0.3 s
    switch: 99 to never-run segments, longest 3 cycles, 0 over 9; 89 to resumed segments, longest 3 cycles
    scan_shift: PASS, 8 of 8 chains shift
    scan_shift: PASS, 72 of 72 chains shift
    utilization: PASS, partition utilization 54.6% (target 54%)
    utilization: PASS, top utilization 85.2% of the L
    vt_share: PASS, SLVT 7.8% of cells (limit 28%)
    hold_share: PASS, decode_part hold buffers 2.97% of cell area (limit under 10%)
    hold_share: PASS, feeder_top hold buffers 3.09% of cell area (limit under 8%)
    clock_arrivals: PASS, SS insertion 532 ps, partition skew 52 ps, total skew 80 ps; FF insertion 359 ps,
                    partition skew 30 ps, total skew 65 ps; SS_shift and FF_shift the same
    clock_correlation: PASS, 4 listings within 3.0 ps of the flat run
    flat_timing: PASS, worst setup 19.6 ps, worst hold 7.4 ps over 4 runs
    unloaded_outputs: PASS, 128 outputs without a load, 128 of them allowed
    unloaded_outputs: PASS, 17 outputs without a load, 17 of them allowed

Clock
-----

The flat run's arrivals without derates, on the sign-off's parasitics, per
instance at SS and FF (mode ``shift`` gave the same figures):

===========  ======================  ======================
Instance     SS                      FF
===========  ======================  ======================
``u_dec0``   459.4 to 511.0 ps       305.2 to 334.7 ps
``u_dec1``   459.8 to 510.6 ps       294.5 to 323.1 ps
``u_dec2``   468.2 to 519.4 ps       309.3 to 338.6 ps
``u_dec3``   451.4 to 502.4 ps       296.2 to 325.4 ps
``u_dec4``   457.8 to 509.3 ps       308.3 to 338.0 ps
``u_dec5``   459.5 to 511.1 ps       305.3 to 334.9 ps
``u_dec6``   459.9 to 510.7 ps       294.5 to 323.2 ps
``u_dec7``   468.2 to 519.4 ps       309.4 to 338.7 ps
top          457.4 to 531.7 ps       306.1 to 359.5 ps
===========  ======================  ======================

::

    clock_arrivals: SS: skew across both levels 80.3 ps, from u_dec3/u_engine.u_context.slot_pad[27][3]$_DFFE_PP_/CLK
                    to u_scheduler.g_ring[6].u_ring.g_entry[3].lines[2]$_DFF_P_/CLK
    clock_arrivals: FF: skew across both levels 65.0 ps, from u_dec1/u_engine.u_context.slot_pad[27][3]$_DFFE_PP_/CLK
                    to u_writer.g_link[4].u_link/g_slot[0].g_beat[2].beat_value[107]$_DFF_P_/CLK

The flow's own listings agree with these. The own check
``clock-correlation`` found the ECO's listing (read before its repairs)
within 0.5 ps at the partition pins and 2.4 ps (SS) and 1.9 ps (FF) at the
earliest and latest register of each of the 887 clock gates, and the final
stage's within 0.6 ps and 0.0 ps. The final stage's log reads a skew of
79.5 ps at SS and 65.9 ps at FF. The placed tree, judged in a session of
its own after the hold stage, read 82.3 ps at SS and 65.5 ps at FF; gate by
gate it lies 18.5 ps before to 14.7 ps after the final stage at SS and
17.2 ps before to 10.1 ps after at FF (the cause is traced in run
clock-correlation).

Against the aims for this release, on the sign-off's parasitics in modes
``func`` and ``shift``: skew through both levels 80.3 ps at SS and 65.0 ps
at FF (aim at most 85 ps), insertion 531.7 ps at SS (aim no later than
543 ps), flat hold +7.4 ps at FF (aim +5 ps), setup +19.6 ps flat, +19.9 ps
at the top and +159.1 ps in the partition (aim +5 ps). Each aim is met.

The 560 registers that drive the tensor and completion outputs (the fan-in
of the 559 ``tbuf_*`` and ``cpl_*`` outputs in the final netlist:
``tbuf_data``, ``tbuf_addr``, ``tbuf_valid``, ``cpl_id``, ``cpl_stream``,
``cpl_status``, ``cpl_valid`` and the tensor reset register) are clocked
from 478.6 to 526.0 ps at SS and from 317.4 to 354.9 ps at FF.

Hand-off views
--------------

``make handoff`` then built every view in the same build folder in about
25 min, without redoing a layout stage, and read each one back::

    handoff: abstract of feeder_top in build/handoff/feeder_top/feeder_top.lef, 855 signal pins, 240 supply straps on M9, 9 obstructed layers
    abstract: PASS, 293 pins west, 561 on the notch edge, 1 south, 2 supply pins, 18 obstruction boxes
    gds: PASS, build/handoff/feeder_top/feeder_top.gds
    gds: PASS, build/handoff/feeder_top/feeder_top_flat.gds
    handoff: feeder_top SS feeder_top_func.sdc read back, 1 clock, 17 drivers without parasitics, setup wns 19.9 ps, hold wns 29.7 ps
    handoff: feeder_top FF feeder_top_func.sdc read back, 1 clock, 17 drivers without parasitics, setup wns 237.9 ps, hold wns 10.6 ps
    handoff: every view in build/handoff is written and read back

The GDS check failed on the top's GDS before its outline is drawn, with 3
misses, as it must. The 17 top drivers without parasitics are the full adder
carries that drive nothing, and the partition's 128 are its outputs
without a load.

The hand-off SPEF files of both levels equal the sign-off's line for line
at SS and FF, past their headers (``diff`` of the files without their first
20 lines; 340,464.9 fF and 54,326,144 ohm at the top, 21,034.4 fF and
6,487,137 ohm in the partition). So the flat arrivals on the hand-off
netlists and parasitics (``clock_arrivals.tsv``) equal the own check's on
the sign-off's parasitics pin for pin (``diff`` of the two tables: no
difference), and their summary is the Clock table above::

    clock_arrivals: PASS, SS insertion 532 ps, partition skew 52 ps, total skew 80 ps; FF insertion 359 ps,
                    partition skew 30 ps, total skew 65 ps; SS_shift and FF_shift the same

At release 1.1 the hand-off figures (skew 86.7 ps at SS, latest register
522.1 ps) lay 12.1 and 21.2 ps from the sign-off's.

The timing models give these clock tree path arcs at the smallest input
slew, rising edge:

===============  =================  =================  =================
Model            SS                 TT                 FF
===============  =================  =================  =================
``feeder_top``   436.9 to 516.0 ps  341.8 to 407.6 ps  288.2 to 352.7 ps
``decode_part``  188.1 to 231.5 ps  142.6 to 173.8 ps  116.7 to 141.2 ps
===============  =================  =================  =================

Not run: the one-point drop model on this layout.
