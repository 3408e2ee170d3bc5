Clock trunk attempts
====================

Release 1.0 leaves the whole top tree to the tree builder, from the clock pin
(run release-1.0). Its flat extracted run clocks the partition instances'
earliest registers 440.3 to 466.6 ps at SS, paired by column, and the top's
registers 433.5 to 518.0 ps, for a skew of 90.2 ps at SS and 61.6 ps at FF
and an insertion of 534.7 ps. Four designed trunks were tried in the top's
clock tree stage against that tree. None passed sign-off with a better skew
and hold, so release 1.1 keeps the 1.0 tree. Every attempt started from the
1.0 placement (stage 6_stitch of release-1.0) and ran with 8 threads.

Trunk
-----

Every attempt used the same trunk, placed by script from the partitions,
fences and corridors found by query:

- A riser from the clock pin (324.4, 0 um) along the south margin to the
  nearer column corridor (x 386.9 um, the one with the emptier fence), up
  to the middle channel and west to the root: 300.1 um in three stages of
  ``BUFx16f`` (two of ``BUFx24`` in attempt 4), then the root, a ``BUFx24``
  at (324.4, 176.3 um), midway between the outermost partition pins and in
  the free band of the channel above the link fences.
- A partition hub beside the root, and for each partition pin two stages of
  equal length (128.9 um each, half of the 257.7 um to the farthest pin). A
  branch to a nearer pin turns into the corridor midway between root and
  pin (x 262.0 or 386.9 um), 58 to 62 um off the channel, so that each
  stage keeps its half.
- 22 taps for the top's clock sinks, one for each fence (eight gather units,
  eight link stages, and the unfenced sinks in 100 um areas), reached along
  the middle channel and the nearest corridor in stages of at most 120 um.
- Every trunk net routed first on M6 and M7 with a rule of twice the width
  and spacing, the partition branches matched in length within 5 um, and
  the trunk cells and nets marked as not to be touched.

Attempts
--------

1. The leaves were built by the tree builder from the 22 taps and from
   every clock gate's output in one call. Each net's tree came out balanced
   on its own (a gate's branch 20 to 233 ps deep), but the taps' trees took
   a gate for a register, so the registers of one tap spread by up to
   330 ps (tap of the middle channel near the root: 243.7 to 570.2 ps at SS,
   placement estimate). Aiming each group of registers under one gate or
   leaf buffer at the latest group called for 7,339 delay stages in its
   first pass, so the attempt was stopped at the tree stage.
2. The trunk was kept and the tree builder was run from the clock source
   as in release 1.0. It rebuilt the leaves below the taps as one tree, with
   491 copies of gates: partition pins 307.0 to 317.6 ps, top registers
   510.2 to 612.3 ps, skew 102.1 ps at SS and 77.3 ps at FF, by the
   placement estimate. The insertion was over the 595 ps limit, so the
   attempt was stopped at the tree stage.
3. The gates' branches were built first and the taps' trees after them, so
   that each tap's tree counts the time behind every gate. Each tap's
   registers then spread by 8 to 58 ps. Delay stages ahead of the early
   taps (177, then 16 more, and one ahead of the partition hub) set each
   tap's middle arrival on the partitions' middle. This was the only
   attempt that looked better at the tree stage, and it was taken through
   routing and the ECO.

=========================  =================  ===================  =================
Figure (SS, ps)            1.0, tree stage    3, tree stage        3, final stage
=========================  =================  ===================  =================
partition pins             255.3 to 283.4     248.9 to 257.3       277.4 to 317.6
partition registers        460.7 to 522.1     454.3 to 496.0       482.8 to 556.3
top registers              452.5 to 521.7     445.6 to 506.2       468.8 to 592.1
skew, SS and FF            69.6, 53.6         60.6, 44.3           123.3, 114.3
setup and hold (final)     +5.5, +3.9 (FF)    n/a                  +3.9, +5.0 (FF)
=========================  =================  ===================  =================

The final-stage figures of attempt 3 come from the flow's own extraction,
as the 1.0 final stage gave 74.5 ps and 50.3 ps of skew. The routed trunk
was slower and less even than its placement estimate. On the extracted
wires the root took 38 ps and its wide net 25 ps, because it drives the hub
and 22 tap chains, and the partition pins spread by 40 ps (277.8 ps at
``u_dec3``, 317.9 ps at ``u_dec5``) although every branch had equal cell
delays (158.5 ps without wires) and lengths within 30 um. The branches
reach the partition pins and the buffer pins on lower layers: the branch of
``u_dec0`` has 34 path segments on M4 and 22 on M5 against 41 on M6 and 13
on M7. The placement estimate prices every clock wire as M5 and cannot
see those descents, so taps aimed at placement missed by up to 40 ps.

4. Attempt 3 with three changes that its routed figures called for. The
   trunk's cells were put on free sites at their planned places and fixed
   there before legalization, which kept the hubs beside the root. The root
   drove three hubs (partitions, west taps, east taps) in place of 23
   loads, and the riser had two stages of ``BUFx24``. In the ECO, on the
   extracted wires, the early partition branches got one to three delay
   stages, the last one sized to bring the pin nearest the latest, and each
   tap gained or lost stages to meet the partitions' middle (22 taps
   changed). The ECO's own figures then read partition pins 311.7 to
   318.3 ps and a skew of 56.4 ps at SS, and after the ECO's reroute:

=========================  =================  =================
Figure (ps)                1.0, final stage   4, final stage
=========================  =================  =================
partition pins, SS         250.1 to 276.9     314.1 to 331.0
partition registers, SS    455.5 to 515.6     519.5 to 569.7
top registers, SS          441.2 to 507.6     513.0 to 570.3
skew, SS and FF            74.5, 50.3         57.3, 54.9
setup, hold at FF          +5.5, +3.9         +20.7, +8.3
=========================  =================  =================

   Sign-off's timing and clock checks on that layout
   (``--only parasitics,slack,clocks``) failed three ways: the tensor port
   registers spread by 76.8 ps at SS against the 55.6 ps that the port
   check allows (590 of 881 over), because the gate of the 532 tensor data
   registers was not copied and its one tree spans the band; 253 clock nets,
   the taps' among them, had no or partial parasitics in sign-off's
   extraction while the flow's wiring check found no fault; and hold missed
   by 43 ps at FF on 350 endpoints, which the flow's own extraction did not
   show. The insertion was also 35 ps later than release 1.0's, because the
   riser through the corridor and the branches' 257.7 um cost about 0.25 ps
   a micron on the routed wires.

A probe evened out the 1.0 tree with the layout tool's clock repair at the
tree stage: the skew fell from 69.6 to 56.2 ps at SS and stayed at 53 ps at
FF, but the insertion rose from 522 to 560 ps by the placement estimate. It
was not taken further.

What would be needed
--------------------

A trunk that holds its balance after routing needs the trunk routed and
extracted before the leaves are aimed, gates copied where one gate's
registers span a region (the tensor port band), and the ECO's aim repeated
until a reroute no longer moves the branches, since the reroute after the
routed aim moved the partition pins from 6.6 ps to 16.9 ps apart. The cause
of the partial parasitics on 253 clock nets was not traced. The scripts of
attempts 1 to 3 are in commit ``9b31792`` and those of attempt 4 in commit
``f9edd1f``, on a branch outside the release.

Not run: flat timing, clock power and clock slew at TT on attempts 3 and 4,
since sign-off's own checks already failed on attempt 4.
