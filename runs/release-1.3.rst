Release 1.3
===========

Release 1.3 carries two mends of the RTL. The fetch unit now ends a closed
segment's data at a read position past the end of its last line, and
``feeder_top`` places exactly ``NUM_DECODERS`` partitions for the counts of 6
to 8 that the requirements accept. Both levels were laid out again from the
new RTL and signed off.

The release run built both levels in a new clone of the repository, made at
commit ``1ded404``, with ``make signoff CPUS=0-14 SIGNOFF_FLAGS=--record``
and then ``make handoff CPUS=0-14`` in the same build folder. Nothing was
changed or redone between the two. The layout stages ran with 8 threads.
``make signoff`` took 4,017 s and exited 0. The top's sign-off run took
about 70 minutes of it, of which its DRC check took 2,471 s. A CI run of
the same commit (``.ci/run`` in another clean clone, with an empty home
folder, at the lowest priority) shared the machine for its first 20 minutes
and passed in 1,184 s.

::

    SIGNOFF PASS decode_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feeder_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood where no locked limits lie beside it, so the ``lock`` check
had nothing to compare there. It was run on its own in the working checkout
at the same commit (``--only lock``, its own ``--out``) and passed at both
levels, 2 of 2 items each. The ``record`` check writes the figures to
runs/signoff.csv and compares nothing.

RTL mends and their tests
-------------------------

A 0xFF on byte 15 of a ring line with its stuffed 0x00 on byte 0 of the next
line moves the read position to byte 1 of that line. Where that line was the
last of a closed segment and held one byte, the end test knew only a
position one byte before the end, so the byte after the segment's end was
unstuffed and decoded. Both windows of the fetch unit now stop at a position
at or past the end of a closed segment's last line and retire the line
without a byte (commit ``a398bde``).

With ``NUM_DECODERS`` at 6 the top still placed ``u_dec6`` and ``u_dec7``,
connected to selects outside their vectors. Verilator folded partition 7's
``beat_addr`` select onto the address bits of links 0 and 1. The two
partitions now stand in generate blocks (``g_dec6.u_dec6`` and
``g_dec7.u_dec7``), built only for seven and eight decoders, and a count
outside 6 to 8 stops elaboration. The floorplan finds the partitions under
these names. Lint at 6, 7 and 8 decoders reports no select out of range,
against 14 at 6 before.

Two runs test the mends, each built by a make target of its own, in
Verilator and in the four-state simulator (the sign-off bench takes twelve
runs at most and no override of the design's parameters):

==========================  ==============================================  ==========================================
Run                         RTL of ``57af313``                              RTL of ``a398bde``
==========================  ==============================================  ==========================================
``segment_end``, six        21 faults: 14 extra lines, two segments end     162 writes, 6 completions, pass
closed segments             ``OK`` where ``SHORT`` is due
``segment_end``, two        4 faults: one extra block in each, the first    1,014 writes, 24 completions, pass
resumed segments            pushed past the end by the prefetch window      (whole case)
``six_decoders``            a write to 0x00a40 for 0xc3a40, stopped at      480 writes, 7 completions, pass
                            508 faults (Verilator); the four-state
                            simulator drops the select and passed
==========================  ==============================================  ==========================================

The release run's own checks ran the whole ``segment_end`` case, the
resumed segments included, and ``six_decoders``, and every run passed in
both simulators. A tap in a copy
of the bench showed one cycle of ``incoming_retire_end`` on decoder 7 in
the resumed group, so the prefetch window's end test is reached. The bench
itself does not check which window retires the line. On the RTL of
``57af313`` the bench stops after 20 faults, all on decoder 0's segment, so
the wrong address of every line of decoder 1 was not itself shown.

First run at 7ca9853
--------------------

The first release run, in a new clone of commit ``7ca9853`` with the same
command, signed off the partition and failed the top's electrical check on
two pins of the gather units' chain, 1.1 and 0.1 ps over the slew limit at
SS::

    fail slew/func/SS: 2 pins over; worst u_writer.g_link[7].u_link/_2517_/A 0.3211 ns (at most 0.32),
                       u_writer.g_link[7].u_link/_2575_/A 0.3201 ns (at most 0.32)

Each pin ends 131 um of wire from a ``BUFx10`` that the ECO's setup repair
added. The ECO judged the new buffer's net on estimated wires, and the
router laid it on a low layer. The ECO stage now extracts its own route,
repairs the nets over a limit and routes them again, in up to two rounds
(commit ``1ded404``). On the same layout the first round repaired these two
nets and rerouted 29, and the second found none. Every other check and
every own check of that run passed, and its layout equals the release's
up to the ECO.

Figures
-------

====================  =======================  =======================  =======================
Figure                ``decode_part``          ``feeder_top``           ``feeder_top`` at 1.2
====================  =======================  =======================  =======================
setup slack, SS       +155.9 ps                +30.4 ps                 +19.9 ps
hold slack, FF        +7.7 ps (+9.5 ps in      +9.8 ps                  +10.6 ps
                      mode ``func``)
static drop           0.38% VDD, 0.28% VSS     1.43% VDD, 1.93% VSS     1.43% VDD, 1.93% VSS
clock skew (figure)   21.0 ps                  61.8 ps                  53.4 ps
clock slew, TT        22.8 ps                  38.2 ps                  54.3 ps
port skew (figure)    12.9 ps                  37.8 ps                  22.8 ps
mutants               90%, control 95%         90%, control 80%         93%, control 90%
lines, branches       100%, 100%               100%, 100%               100%, 100%
power                 52.9 mW                  437.6 mW with the        436.5 mW
                                               partitions
synthesized cells     14,093                   47,445                   47,445
====================  =======================  =======================  =======================

At release 1.2 the partition read +159.1 ps of setup slack and +9.5 ps of
hold slack. The top's worst clock slew at TT is 38.2 ps, at
``g_link[4].u_link.seg_data[15]``, against 54.3 ps at release 1.2. The tree
builder still makes ``ICGx1`` copies of gates (21 in the final netlist), and
why none of them now drives a slow pin was not traced. The top's mutant draw
changed with the RTL. Its survivors are listed in the verification page.
On commit ``fdd9d02``, whose ``sparse`` case also holds finished segments
open, the sign-off's ``--only lock,design,bench,mutants,coverage`` runs of
both levels (``make signoff-design``, run mutants-1.3) gave the top 28 of 30
(93%) and 16 of 20 in control logic (80%), with top mutant 9 caught, and the
partition the release's figures and survivors.

The own checks of the same run::

    xcheck: PASS in 0.1 s
    switch: 99 to never-run segments, longest 3 cycles, 0 over 9; 89 to resumed segments, longest 3 cycles
    segment-end: 9522 cycles, 1014 writes (1014 checked), 24 completions (24 matched), 0 faults, BENCH PASS in both simulators
    six-decoders: 13560 cycles, 480 writes (480 checked), 7 completions (7 matched), 0 faults, BENCH PASS in both simulators
    scan_shift: PASS, 8 of 8 chains shift
    scan_shift: PASS, 72 of 72 chains shift
    utilization: PASS, partition utilization 54.5% (target 54%)
    utilization: PASS, top utilization 85.1% of the L
    vt_share: PASS, SLVT 7.4% of cells (limit 28%)
    hold_share: PASS, decode_part hold buffers 2.61% of cell area (limit under 10%)
    hold_share: PASS, feeder_top hold buffers 2.94% of cell area (limit under 8%)
    clock_arrivals: PASS, SS insertion 534 ps, partition skew 45 ps, total skew 92 ps; FF insertion 379 ps,
                    partition skew 23 ps, total skew 86 ps; SS_shift and FF_shift the same
    clock_correlation: PASS, 4 listings within 3.0 ps of the flat run
    flat_timing: PASS, worst setup 30.4 ps, worst hold 6.9 ps over 4 runs
    unloaded_outputs: PASS, 130 outputs without a load, 130 of them allowed
    unloaded_outputs: PASS, 16 outputs without a load, 16 of them allowed

Clock
-----

The flat run's arrivals without derates, on the sign-off's parasitics, per
instance at SS and FF (mode ``shift`` gave the same figures):

=================  ======================  ======================
Instance           SS                      FF
=================  ======================  ======================
``u_dec0``         442.7 to 486.9 ps       292.8 to 315.5 ps
``u_dec1``         447.6 to 492.0 ps       296.7 to 319.6 ps
``u_dec2``         447.7 to 492.5 ps       300.0 to 323.2 ps
``u_dec3``         447.1 to 491.2 ps       301.2 to 324.4 ps
``u_dec4``         453.1 to 497.6 ps       307.3 to 330.8 ps
``u_dec5``         442.7 to 486.9 ps       292.8 to 315.6 ps
``g_dec6.u_dec6``  447.6 to 492.0 ps       296.7 to 319.6 ps
``g_dec7.u_dec7``  447.8 to 492.6 ps       300.0 to 323.3 ps
top                448.7 to 534.3 ps       301.0 to 378.6 ps
=================  ======================  ======================

::

    clock_arrivals: SS: skew across both levels 91.6 ps, from u_dec0/u_engine.u_context.slot_pad[38][0]$_DFFE_PP_/CLK
                    to u_writer.g_link[3].u_link/g_completion[1].record[20]$_DFF_P_/CLK
    clock_arrivals: FF: skew across both levels 85.8 ps, from u_dec0/u_engine.u_first_level.u_macro/clk
                    to u_writer.g_link[3].u_link/g_completion[1].record[20]$_DFF_P_/CLK

The skew through both levels rose from 80.3 to 91.6 ps at SS and from 65.0
to 85.8 ps at FF, within the limit of 100 ps. The earliest partition
register comes 8.7 ps earlier at SS than at release 1.2 (442.7 against
451.4 ps), and the latest top register 2.6 ps later (534.3 against
531.7 ps). That register is one of the 33 completion records of link 3
(``g_completion[1]``), which their ``ICGx8DC`` gate drives directly (23 fF)
at the end of a branch of 16 buffers, as a timing session on the final
layout showed. The skew inside a partition fell from 52 to 44.8 ps at SS.
The placed tree read 84.0 ps of skew at SS and
64.0 ps at FF (hold stage) against 92.3 and 86.5 ps in the final stage, so
the routed tree again lies later than the placed estimate there. The top
has 848 clock gates (887 at release 1.2).

The flow's own listings agree with the flat run. The own check
``clock-correlation`` found the ECO's listing within 0.3 ps at the partition
pins and 1.8 ps at the earliest and latest register of each of the 848
clock gates at SS.

The 560 registers that drive the tensor and completion outputs (the fan-in
of the 559 ``tbuf_*`` and ``cpl_*`` outputs in the final netlist) are
clocked from 464.0 to 508.5 ps at SS and from 318.9 to 346.0 ps at FF,
earliest early to latest late arrival.

The partition's timing models give a clock tree path of 152.7 to 186.9 ps
at SS (rising edge, smallest input slew), against 188.1 to 231.5 ps at
release 1.2, and the top's tree reaches the partition clock pins 284.5 to
306.4 ps after the feeder's clock pin at SS (259.1 to 282.1 ps at release
1.2, the final stage's listing).

Hand-off views
--------------

``make handoff`` then built every view in the same build folder in 727 s,
without redoing a layout stage, and read each one back::

    handoff: abstract of feeder_top in build/handoff/feeder_top/feeder_top.lef, 855 signal pins, 240 supply straps on M9, 9 obstructed layers
    abstract: PASS, 293 pins west, 561 on the notch edge, 1 south, 2 supply pins, 18 obstruction boxes
    gds: PASS, build/handoff/feeder_top/feeder_top.gds
    gds: PASS, build/handoff/feeder_top/feeder_top_flat.gds
    handoff: feeder_top SS feeder_top_func.sdc read back, 1 clock, 16 drivers without parasitics, setup wns 30.4 ps, hold wns 24.4 ps
    handoff: feeder_top FF feeder_top_func.sdc read back, 1 clock, 16 drivers without parasitics, setup wns 214.9 ps, hold wns 9.8 ps
    handoff: every view in build/handoff is written and read back

The GDS check failed on the top's GDS before its outline is drawn, with 3
misses, as it must. The 16 top drivers without parasitics are the full
adder carries that drive nothing, and the partition's 130 are its outputs
without a load.

The hand-off SPEF files of both levels equal the sign-off's line for line
at SS and FF, past their headers (``diff`` of the files without their first
20 lines), and the hand-off arrival table (``clock_arrivals.tsv``) equals
the own check's pin for pin (``diff``: no difference).

The timing models give these clock tree path arcs at the smallest input
slew, rising edge:

===============  =================  =================  =================
Model            SS                 TT                 FF
===============  =================  =================  =================
``feeder_top``   427.5 to 518.0 ps  336.0 to 420.2 ps  286.4 to 371.7 ps
``decode_part``  152.7 to 186.9 ps  114.8 to 136.8 ps  93.3 to 110.1 ps
===============  =================  =================  =================

Not run: the one-point drop model on this layout.
