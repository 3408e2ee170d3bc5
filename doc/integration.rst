Integration notes
=================

The feeder is one hard block of your chip, ``feeder_top``, which holds eight
placed ``decode_part`` partitions and the top logic between them. It is
L-shaped, so that the NPU tensor buffer can take its northeast corner, and it
is delivered as the views that ``make handoff`` writes to ``build/handoff``.
These notes are for you if you place it. The ports and protocols are given in
the feeder interface page, and the floorplan, clocking and budgets in the
plan. The figures of this page come from release 1.3 (commit ``1ded404``,
run release-1.3): its ``make handoff`` built the views from the layouts
that its ``make signoff`` signed off. A figure that names another run comes
from that run's record.

Outline
-------

The block's box is 648.864 by 368.820 um, with its origin at the southwest
corner. The notch is the part east of x 389.286 um and north of y 184.410 um,
a box of 259.578 by 184.410 um. The feeder places, routes and connects
nothing there: no cell, wire, pin, obstruction or supply strap. The L
therefore covers 191,445.4 um2 of the 239,314.0 um2 box. Its corners, in um,
are:

=====  =========  =========
Point  x          y
=====  =========  =========
1      0          0
2      648.864    0
3      648.864    184.410
4      389.286    184.410
5      389.286    368.820
6      0          368.820
=====  =========  =========

Each view draws the L in its own way. The abstract gives it as two boxes on
the ``OVERLAP`` layer, and obstructs the same two boxes on M1 to M8. The
kit's technology LEF has the ``OVERLAP`` layer commented out, so your
technology LEF must define it (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``),
or your tool warns of an undefined layer and drops the outline. The GDS
files carry the L as one six-point polygon on layer 235/0, the layer on which
the kit's DEF reader draws the die. The DEF of the routed top, which is not a
hand-off view, still has a rectangular die with the notch blocked on every
layer.

Pins
----

Every signal pin sits on one of three edges. Check them against your
floorplan with the table below, whose figures are read from the abstract.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``s_axis_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
       (293 pins)
     - west
     - M4, M6
     - y 160.4 to 208.4 um, around the middle line at 184.4 um
   * - ``tbuf_*``, ``cpl_*`` (561 pins)
     - notch, horizontal inner edge
     - M5
     - x 390.2 to 632.2 um at a pitch of 0.432 um, each pin 0.6 um long
       and ending 0.1 um below y 184.410 um
   * - ``clk``
     - south
     - M7
     - x 324.416 to 324.448 um, the middle of the edge

Along the notch edge the pins run ``tbuf_data`` (x 390.2 to 611.0 um),
``tbuf_addr``, ``tbuf_valid``, ``tbuf_ready``, then the completion ports up
to x 632.2 um. The west pins lie within 24 um of the middle line. In the
abstract the pins stand inside the obstructed L on their own layers, as in
the partition's abstract, so your router reaches them from the edge they
stand on.

Clock
-----

Drive ``clk`` from the chip spine at the middle of the south edge. Inside, it
rises over the middle partition of the bottom row on M7 to a root buffer in
the middle channel and spreads east and west along the middle line. The
specification limits the insertion delay to 595 ps at every register and
SRAM clock pin through both levels, so that the tensor port's registers can
be matched to the NPU's tree. Match your tree to the arrivals at those port
registers. The flat extracted run on the hand-off views of release 1.3
(commit ``1ded404``, run release-1.3) gives them as follows, without
derates:

==========================================  =================  =================
Pins                                        SS                 FF
==========================================  =================  =================
tensor and completion port registers (560)  464.0 to 508.5 ps  318.9 to 346.0 ps
every register and SRAM clock pin (49,137)  up to 534.3 ps     up to 378.6 ps
spread across both levels                   91.6 ps            85.8 ps
spread inside a partition                   at most 44.8 ps    at most 23.5 ps
==========================================  =================  =================

The latest arrival at the tensor port registers is 508.5 ps at SS and
346.0 ps at FF. The port registers are the 560 registers that drive the
559 ``tbuf_*`` and ``cpl_*`` outputs. The hand-off parasitics are the
sign-off's extraction of the same layouts, net for net, so these are also
the arrivals that the sign-off and the own clock arrival check read: there
is no allowance to make between the views. The per-pin table is the
hand-off view ``clock_arrivals.tsv``.

Each timing model carries its clock insertion as clock tree path arcs on
``clk``, so a tree builder that reads them balances the block. At the
smallest input slew the models give:

===============  =================  =================  =================
Model            SS                 TT                 FF
===============  =================  =================  =================
``feeder_top``   427.5 to 518.0 ps  336.0 to 420.2 ps  286.4 to 371.7 ps
``decode_part``  152.7 to 186.9 ps  114.8 to 136.8 ps  93.3 to 110.1 ps
===============  =================  =================  =================

These are rising-edge figures. The partition's count from its own clock pin,
which the top's tree reaches 284.5 to 306.4 ps after the feeder's clock pin
at SS and 197.0 to 218.6 ps at FF (the final stage's listing, run
release-1.3).

Port budgets
------------

The port budgets count from the mean clock arrival at the port registers. In
mode ``func`` they are:

=====================  ==============  ==========================
Ports                  Outside budget  Source
=====================  ==============  ==========================
``s_axis_*``           555 ps          the distant router
``tbuf_*``, ``cpl_*``  445 ps          the adjacent NPU
other ports            555 ps
=====================  ==============  ==========================

In mode ``shift`` every port has 4.0 ns of the 10 ns scan clock. Minimum
delays are 0 ps in both modes. Inside the feeder, each partition port has
700 ps outside the partition in ``func`` and 4.0 ns in ``shift``, with 376 ps
left inside (the plan derives the split). The hand-off constraints of both
levels hold these budgets with the reference register of each mean arrival
written out (``-reference_pin``).

Supply
------

The feeder's power mesh is on M8 and M9. On M8, pairs of 1.6 um straps
repeat every 10.8 um. On M9, 1.6 um straps of ``VDD`` and ``VSS`` alternate
2.7 um apart, so each rail has a strap every 5.4 um, and these M9 straps
are the supply pins of the abstract, none of them in the notch. The
abstract of release 1.3 has 240 M9 straps, 120 of each rail.

The specification allows 3% of static IR drop per rail, and in a hierarchy
the drops of the levels add. The feeder's 3% is split as 0.5% in the
partition and 2.5% at the top, both measured from the bump pads below. The
drop in your grid from the supply to those pads is outside the feeder's
budget, so you must hold it to what your chip's limit leaves after the
feeder's 3%. Sign-off measured 0.38% on ``VDD`` and 0.28% on ``VSS`` in the
partition, and 1.43% on ``VDD`` and 1.93% on ``VSS`` at the top with the
bump plan below (run release-1.3; the plan comes from run ir-top-grid).

Bump plan
~~~~~~~~~

The top's drop rests on these bumps, so your package must land at least
this many, this large, at these sites. Each bump is a 16 um square pad that
covers two adjacent M9 straps of its rail (5.4 um apart) along 16 um of
their length, and it is centred on an M8 strap of the same rail, so its
current enters both layers of the mesh at once. The table gives the two
straps under each pad and the pad's centre line, in the block's
coordinates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Straps under a pad (x, um)
     - Rows (y, um)
   * - ``VDD``
     - 72
     - 2.0 and 7.4, and every 54 um east up to 596.0 and 601.4
     - 23.28, 77.28, 120.48, 174.48, 228.48, 271.68, 325.68
   * - ``VSS``
     - 69
     - 31.7 and 37.1, and every 54 um east up to 625.7 and 631.1
     - 25.88, 79.88, 123.08, 177.08, 220.28, 274.28, 317.48

East of x 389.286 um no pad may reach into the notch, so there each rail
has only its four lower rows, and the ``VSS`` row at 177.08 um moves down to
166.28 um. In the rows above the notch's lower edge, the ``VDD`` column at
380.0 um takes the straps at 374.6 and 380.0 um. Each partition has one row
of each rail over its south macro row: the bottom row's partitions at
19.0 um (``VDD``) and 21.6 um (``VSS``) above their south edge, the top
row's at 18.8 um and 27.0 um below their north edge.

If your bumps land at the same sites but feed only one point of one strap
each, the top reads 2.04% on ``VDD`` and 2.30% on ``VSS`` (run
ir-top-grid), still within its 2.5%. Bumps placed between the M8 straps
of their rail, further apart or smaller than these raise the drop, and
must be checked again.

Reset sequence
--------------

``rst_n`` is synchronous and active low, and one cycle of low is enough.
Follow these steps after every reset of the feeder:

1. Stop the packet that you were sending when the reset came. Send none of
   its remaining beats, and start again with a header beat. A beat that
   follows on after the reset would be parsed as a header.
2. Wait for ``s_axis_tready``. Counting the first edge at which ``rst_n`` is
   sampled high as edge 0, it is high from the cycle after edge 27, so the
   first beat is taken at edge 28.
3. Load the Huffman image and every quantization slot that your descriptors
   will name, before the first descriptor. Reset cleared every table valid
   flag, and a descriptor that needs a table that is not valid is rejected.
4. Send again every segment that had no completion before the reset. Tensor
   writes and completions that had not been transferred at the reset are lost.

``tbuf_valid`` and ``cpl_valid`` are low from the edge at which
``s_axis_tready`` falls until the feeder has new output.

Upstream rules
--------------

Keep the four rules of the interface page (section Segment life) at all
times. They keep the feeder free of deadlock. Choose restart intervals so
that no segment is longer than 8,192 bytes. Give every data packet but a
segment's last a multiple of 16 bytes, and interleave the data packets of
open segments, so that the decoders are supplied at 64 bits a cycle or more.
A table load waits until the segments that use its table have finished, and a
Huffman image load waits until every decoder has finished, so load tables
between groups of segments, not among them.

Completions
-----------

Every descriptor gives exactly one completion, after the last tensor write of
its segment has been accepted. Completions with status ``NO_SEGMENT`` belong
to a dropped packet and name no segment: never retire a segment on one. The
order of completions, and of tensor writes of different segments, is free.

Scan
----

Scan has 72 chains. The top's own 8 chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``, and partition *i* has its 8 chains on bits 8i+15 to 8i+8.
Each partition chain passes a plain port register at the west edge on the
way in and another on the way out, 128 port registers in all, so it is two
registers longer at the top's ports than inside the partition. Every scan
flop has only an inverted output, so a chain inverts once for each scan flop,
and the port registers do not invert. Hold ``scan_en`` at 0 in mission mode.
The lengths below were traced through the final netlists of both levels by
the scan shift check, which also shifted a pattern through every chain
(run release-1.3).

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Length
     - Inverting
   * - 0
     - top scan flops
     - 2,727
     - yes
   * - 1 to 6
     - top scan flops
     - 2,735
     - yes
   * - 7
     - top scan flops
     - 2,736
     - no
   * - 8i+8
     - 422 scan flops and 2 port registers
     - 424
     - no
   * - 8i+9 to 8i+15
     - 423 scan flops and 2 port registers
     - 425
     - yes

All 48,937 scan flops of both levels (21,873 at the top and 3,383 in each
partition) and the 128 port registers lie on a chain.

Hand-off views
--------------

``make handoff`` builds the views from a routed build folder (the final
databases of both levels and the partition's own views), reads each one back
into the tool that takes it, and fails on any error that the tool reports.
The partition's views are copies of its own targets (``views-part`` and
``route-part``). The top's are written from its final database. Each timing
model is written in a session that holds one corner alone, because with
several corners loaded every model gets the slow corner's clock-to-output.
The constraints for the models have no port driver, because a model counts
the driver into every arc.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Read back
   * - ``decode_part/decode_part.lef``
     - the partition's abstract writer, with every layer in use obstructed
     - openroad, with a small top that instantiates the block
   * - ``decode_part/decode_part_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one corner a session, from constraints without the port driver
     - openroad, with the abstract: every pin found in the model, clock
       insertion printed
   * - ``decode_part/decode_part.v``
     - the partition's final stage
     - sta, linked over the kit's cells
   * - ``decode_part/parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
     - extracted in each corner's model session
     - sta, ``read_spef`` on the netlist
   * - ``decode_part/decode_part_func.sdc``, ``_shift.sdc``
     - ``write_sdc`` of each mode on the final layout
     - sta, ``read_sdc`` on the netlist at every corner
   * - ``feeder_top/feeder_top.lef``
     - written from the final layout: the L on ``OVERLAP``, obstructions on M1
       to M8 over the L, the M9 straps as supply pins
     - the outline and pin check, and openroad with a small top
   * - ``feeder_top/feeder_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one corner a session, from the top's constraints without their
       ``set_driving_cell`` line
     - openroad, with the abstract
   * - ``feeder_top/feeder_top.v``
     - the top's final stage
     - sta, linked over the partition's models
   * - ``feeder_top/parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
     - extracted in each corner's model session
     - sta, ``read_spef`` on the netlist
   * - ``feeder_top/feeder_top_func.sdc``, ``_shift.sdc``
     - ``write_sdc`` of each mode on the final layout
     - sta, ``read_sdc`` on the netlist at every corner
   * - ``feeder_top/feeder_top.gds``
     - the top's own GDS (``gds-top``), with the L drawn on 235/0 and the
       notch's blockage marker taken out
     - KLayout, against the abstract's outline, with every layer searched for
       shapes in the notch
   * - ``feeder_top/feeder_top_flat.gds``
     - the flat GDS with all eight partitions (``gds-top``), outlined the same
       way
     - KLayout, as above
   * - ``clock_arrivals.tsv``
     - the flat run on the hand-off netlists and parasitics at SS and FF, in
       modes ``func`` and ``shift``
     - the clock arrival check

All files lie under ``build/handoff``. Its ``readback`` folder keeps the log
of every read, and its ``cases`` folder the broken copies of the abstract and
the log of the GDS check on the top's GDS before its outline is drawn, on
which the checks were seen to fail.

Note these limits of the views and of what was read back:

* The timing models cover mode ``func`` alone, with ``scan_en`` held at 0.
  They are written with the constraints' derates set, which changes their
  setup and hold arcs but not their clock-to-output or clock tree path arcs
  (compared on the partition's SS model in handoff-views, an earlier run).
* ASAP7 has one set of extraction rules, so the three parasitics files of a
  level come from the same extraction.
* No router was run against the abstracts, the GDS files of ``make
  handoff`` had no DRC or LVS of their own (in release-1.3 the sign-off ran
  those on the same layouts and passed), and the hand-off netlists were not
  simulated.
* The models were not compared with a flat timing run. Sign-off does not
  judge a block's model against its layout either.
* The abstracts carry no antenna values.
