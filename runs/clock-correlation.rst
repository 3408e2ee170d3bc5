Clock correlation
=================

At release 1.1 one top layout gave three clocks. The flow's final stage read
a skew through both levels of 66.6 ps at SS, the flat run on the hand-off
parasitics 86.7 ps, and the own clock arrival check on the sign-off's
parasitics 98.8 ps, 1.2 ps inside the limit. The tree had been closed
against the first of these. This record takes the gap apart, fixes its
causes in the flow, and gives the figures after the fix.

The release 1.1 layout was rebuilt from commit ``bcd2cca`` (code equal to
``2479bb3``) with ``make signoff``. The partition signed off again (SIGNOFF
PASS, 29 checks); the top's sign-off run was stopped in its DRC, after its
extraction and timing checks had passed. Every comparison below is on that
layout and its sign-off exports. The flat clock arrival run
(``flow/flat/clock_arrivals.tcl``, without derates) was made on four sets of
parasitics of both levels:

- the final stage's SPEF files, extracted by the router. The hand-off
  views of release 1.1 were extracted by the same command from the same
  layouts, and this run gives the same figures as their table (skew 86.7 ps
  at SS and 73.3 ps at FF, latest register 522.1 ps), so it stands for both;
- OpenROAD's extraction of the final DEF files with the kit's rules and
  every cut at no resistance;
- the sign-off's parasitics, which are OpenROAD's extraction with each cut
  at the platform's via resistance (17.2 ohm for V1 to V3, 11.8 for V4 and
  V5, 8.2 for V6 and V7, 6.3 for V8 and V9);

and the flow's final stage itself, which times the top on the partition's
timing models, was read again with the arrival listing of this change.

Causes
------

The skew and the latest register arrival move as follows from one reading
to the next (ps, SS / FF):

=========================================================  ===============  ===============
Reading                                                    skew             latest register
=========================================================  ===============  ===============
final stage report, middle of early and late arrivals      66.6 / 59.2      512.1 / 350.3
flat, router's extraction, earliest early to latest late   86.7 / 73.3      522.1 / 357.0
flat, OpenROAD's extraction, cuts at no resistance         92.3 / 77.3      524.2 / 355.7
flat, sign-off's parasitics                                98.8 / 84.9      543.3 / 376.6
=========================================================  ===============  ===============

Each step is one cause:

1. Counting (20.1 / 14.1 ps of skew). The flow's balance report took the
   middle of each pin's early and late arrival. The two differ by about
   10 ps at SS without derates, because the cells' input capacitance has a
   range and the early edge is timed at its low end. The own check counts
   from the earliest early to the latest late arrival.
2. Extraction engine (5.6 / 4.0 ps). The router's extraction gave 7.0% more
   capacitance than OpenROAD's at the top (362,274 against 338,551 fF) and
   8.7% more in the partition (22,856 against 21,034 fF), but less on the
   long clock nets, and it distributes their resistance differently
   (``clknet_leaf_96_clk``: 18.0 fF and 1,804 ohm in 42 resistors, against
   19.3 fF and 1,816 ohm in 19 for the sign-off). It does not read the cut
   resistance that the database holds: setting it changed no net.
3. Cut resistance (6.5 / 7.6 ps of skew, 19.1 / 20.9 ps at the latest
   register). The flow's extraction left the cuts at the value that the
   platform's ``set_layer_rc`` stores, 0.0172 ohm for V1, which is the
   kilohm figure read as ohms. The sign-off sets each cut in ohms before it
   extracts.

The clock path to the latest register, ``u_writer.pipe_data[396]``, shows
where the 21.2 ps arise at SS (stage delay, router's extraction against
sign-off's):

======================================  ========  ========  ======
Stage output                            flow      sign-off  diff
======================================  ========  ========  ======
``clkbuf_2_0_0_clk/Y`` (trunk)          38.99     42.09     +3.10
``clkbuf_13_11_0_clk/Y`` (channel)      37.21     40.44     +3.23
``clkbuf_leaf_96_clk/Y``                39.90     43.53     +3.63
``u_writer.u_pipe_gate.u_cell/GCLK``    45.96     50.31     +4.35
16 other stages                         360.04    366.93    +6.89
arrival at the register                 522.1     543.3     +21.2
======================================  ========  ========  ======

The long nets of the trunk and of the pipeline branch, which change layer
many times, carry most of it. The path to the earliest register
(``u_writer.g_link[2].u_link/g_slot[0].g_beat[1].beat_value[121]``) moves
8.9 ps, all of it on the shared trunk, and the path to the latest register
inside a partition (``u_dec4/u_engine.u_context.slot_lines[23][4]``) moves
10.1 ps: 12.3 ps on the top's trunk and -2.1 ps inside the partition, whose
short, dense nets the router's extraction gives more capacitance.

Other possible causes were measured and found without a share:

- The partition's timing model against its netlist. The final stage reads
  each partition clock pin 0.4 to 0.5 ps before the flat run reads the input
  of the partition's root buffer, at SS and FF. The model's clock pin
  capacitance (2.94 fF, range 2.37 to 2.94) is the flat net's. The flow's
  composition of a partition register's arrival (pin arrival plus the
  partition's own report) counted the constraints' port driver twice, about
  6 ps; the partition report now gives the arrival at its root buffer's
  input, and the top report takes it off.
- Derates. Neither the flow's reports nor the flat run carry derates.
- The timer. On the same sign-off SPEF the router's timer and OpenROAD's
  read every partition register's clock within 0.03 ps on average (2.3 ps
  at most, 3,390 pins).
- Nets with partial parasitics. The sign-off's extraction log of the 1.1
  top has no such warning. The 253 nets of run clock-trunk-attempts belonged
  to a trunk that is not in the design, so no ``tool:`` row was needed.
- The estimate layer. The tree stage prices clock wires with
  ``set_wire_rc -clock -layer M5``, but the router's placement estimate
  follows its own model and ignores that setting: five settings (M5, and
  10 to 25 ohm per um) gave the same arrival at all 22,009 pins.

Fixes
-----

- Every extraction of the flow (the ECO, the final stage, the partition's
  timing views and clock report, the top's hand-off views) is made by
  OpenROAD on a DEF of the layout, with each cut in ohms
  (``extract_wires``). On the release 1.1 partition it gives the sign-off's
  SPEF net for net (21,033.7 fF and 6,486,226 ohm in both).
- The flow's clock reports count from the earliest early to the latest late
  arrival.
- The hold stage (for the placed tree), the ECO after extraction and the
  final stage write the
  early and late arrival at every partition clock pin and top register with
  its clock gate. The own check ``clock-correlation`` holds the ECO's and
  the final stage's listings within 3 ps of the flat run on the sign-off's
  parasitics.
- The placed tree is judged once the hold stage is saved, in a session of
  its own. The tree stage's session times the new clock nets by the tree
  builder's model, which read 27 ps later than the routed tree at SS (the
  median over the clock gates, -41 to +40 ps from gate to gate).

Results
-------

After the fix, on the first layout with the clock gates placed among their
registers (commit ``ffb9530``, whose layout later commits leave unchanged; ``make signoff`` in its own build gave SIGNOFF PASS at both levels and every own check passed, unrecorded), at each pin
(early / late, ps):

======================================  ===================  ===================
Pin (release 1.1 register names)        final stage, SS      sign-off, SS
======================================  ===================  ===================
``u_writer.pipe_data[396]``             467.4 / 486.9        467.4 / 486.9
``...beat_value[121]`` (link 2)         496.8 / 515.7        496.8 / 515.7
``u_dec3/clk`` (earliest pin)           259.1 / 266.5        259.4 / 266.9
``u_dec7/clk`` (latest pin)             274.5 / 282.1        274.9 / 282.6
======================================  ===================  ===================

At FF the same pins read 310.2 / 320.4, 334.5 / 345.4, 177.7 / 182.2 and
190.1 / 194.8 ps at the final stage, and 0.0 to 0.6 ps later at the
partition pins in the flat run. The own check ``clock-correlation`` found
the ECO's and final stage's listings within 0.6 ps of the flat run at every
partition pin and within 0.0 ps at the earliest and latest register of all
887 clock gates, at SS and FF. The flow's SPEF files equal the sign-off's
(340,464.9 fF and 54,326,144 ohm at the top, 21,034.4 fF and 6,487,137 ohm in
the partition). The partition pins are read 0.4 to 0.6 ps apart because
the flat run takes them at the root buffer's input.

The same run gave, from the own checks on the sign-off's parasitics: skew
through both levels 80.3 ps at SS and 65.0 ps at FF (both modes), insertion
531.7 ps at SS, partition skew at most 52 ps, flat setup +19.6 ps (SS) and
flat hold +7.4 ps (FF). Before, on release 1.1: 98.8 ps, 84.9 ps, 543.3 ps,
+19.1 ps and +2.3 ps. These meet the aims of at most 85 ps, at most
543 ps, hold +5 ps and setup +5 ps with the first tree tried, so no second
attempt was made.

The tree stage's estimate is not held within 10 ps. Read in a session of
its own, the placed tree's arrivals at the earliest and latest register of
each clock gate lie 18.3 ps before to 13.9 ps after the routed tree's at
SS, and 17.0 ps before to 9.9 ps after at FF; the partition pins lie 8.9 to
1.9 ps early. The largest misses are the gather units'
branches: link 3's gates read 17.7 ps early and link 7's copies 14.0 ps
late. A single wire resistance and capacitance for clock nets (OpenROAD's
estimate model, 8 to 12 ohm per um) spread the misses wider, so the router's
estimate stays.

The clock paths to ``u_writer.g_link[3].u_link/g_slot[0].g_beat[1].beat_value[18]``
(18.3 ps early) and ``u_writer.g_link[7].u_link/g_slot[0].g_beat[3].beat_value[46]``
(13.9 ps late) were then reported stage by stage at SS, on the placed tree
with the placement estimate (the hold stage's database) and on the final
layout with the sign-off's SPEF, with each clock net's wire capacitance and
the router's wires read from the final DEF:

- Link 3's path misses 17.3 ps on its wires and 1.0 ps in its cells. One
  net, ``clknet_13_19_0_clk``, gives 6.4 ps: the router takes 33 of its
  145 um down to M3 to M5 and changes layer 86 times, so it has 3,179 ohm and
  21.5 fF routed (22 ohm and 0.148 fF per routed um), against 18.6 fF
  estimated on 129 um of half perimeter. Six trunk nets give 0.9 to 2.3 ps
  each. The four of them read from the DEF run 92 to 99% of their length on
  M6 and M7, and their routed capacitance lies within 8% of the estimate
  (16.5 against 16.2 fF on ``clknet_1_0_0_clk``, with 1,662 ohm on 118 um),
  but their wire delay is 13 to 26% longer, so the estimate prices their
  resistance, cuts included, below the routed wire's.
- Link 7's path misses -4.7 ps on its wires and -9.4 ps in its cells. Its
  branch nets lie on M6 and M7 with about 0.11 fF per um
  (``clknet_9_9_0_clk``: 11.1 fF and 1,435 ohm on 103 um), against an
  estimate of 0.14 to 0.16 fF per um between pins (16.1 fF), so its buffers
  drive less load than estimated and switch sooner.

The cause is therefore the estimate's single price per um for every clock
net, where the routed nets range from 0.107 fF and 14 ohm per um (M6 and M7,
few cuts) to 0.148 fF and 22 ohm per um (down to M3, many cuts). The
placement can't know which layers the router will give each net. The
router's estimate at global route (``estimate_parasitics -global_routing``
on the global-route stage's database) was worse, not better: 67 ps late at
SS on the median clock gate (42 to 92 ps) and 53 ps at FF. So the tree is
judged on the routed layout, by the ECO's and the final stage's listings,
which the own check holds within 3 ps, and the 10 ps aim for the estimate
stays unmet.
