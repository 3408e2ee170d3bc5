Hand-off views of both levels
=============================

This run built every hand-off view with ``make handoff CPUS=14`` from a
complete routed build of commit ``f099705``, copied into the build folder
with its stamps. All 33 stamps of both levels matched the inputs of the
commit the run was made on, so no stage was redone. The layouts are those of
route-top-mesh-offset (the top, -16.3 ps setup at SS after the ECO, 50
router markers) and signoff-part-frozen (the partition, 195.5 ps insertion
delay and 21.7 ps skew at SS). The run wrote the views to ``build/handoff``
and read each one back in openroad, sta and KLayout. From an empty
``build/handoff`` it took 37 minutes on one core.

The L
-----

The partition's abstract writer obstructs the whole box on every layer in
use. Run on the top's final database, it obstructed the box on M1 to M9, Pad
and the implant layers, notch included, and drew no outline, so the
abstract check failed on it (``no OVERLAP geometry``). The top's abstract is
therefore written from the final database by its own script. It finds the
notch as the one hard placement blockage at the die's northeast corner::

    handoff: die 653.184 x 381.780 um, notch east of x 391.878 um and north of y 190.890 um
    handoff: abstract of feeder_top in build/handoff/feeder_top/feeder_top.lef, 855 signal
             pins, 121 supply straps on M9, 9 obstructed layers
    abstract: PASS, 293 pins west, 561 on the notch edge, 1 south, 2 supply pins,
              18 obstruction boxes

The grid's M9 straps stand 9 nm past the die's south and north edges and are
cut back to the die in the abstract. The kit's technology LEF has its
``OVERLAP`` layer commented out, and openroad reads the outline with it as
``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced`` and drops
it, so the reads use a copy of the technology LEF with that layer freed.

The GDS of the top (``gds-top``) has the DEF's rectangular die on 235/0 and
the notch's placement blockage as a box on layer 31/0. The hand-off GDS
files have both taken out and the L drawn on 235/0:

===========================================  =====================  ==================
Check                                        stock abstract and     hand-off abstract
                                             ``gds-top`` output     and GDS
===========================================  =====================  ==================
abstract pin and outline check               FAIL, no outline       PASS
outline on 235/0 against the abstract        rectangle, miss        L, 6 points
shapes in the notch, own GDS                 2 (235/0, 31/0)        0
shapes in the notch, flat GDS                2 (235/0, 31/0)        0
===========================================  =====================  ==================

Reads
-----

Every read passed, with no error in any log. The timing figures are in ps,
from sta on the hand-off netlists, parasitics and constraints, and from the
layout tool's model sessions on the constraints without the port driver:

===============  ======  =====================  ====================  ===========================
Level            Corner  Setup WNS (sta, func)  Hold WNS (sta, func)  Model session (setup, hold)
===============  ======  =====================  ====================  ===========================
``feeder_top``   SS      -15.9                  15.5                  -16.3, 15.5
``feeder_top``   TT      105.7                  12.8                  105.1, -0.4
``feeder_top``   FF      161.5                  0.8                   163.8, 0.7
``decode_part``  SS      163.4                  30.6                  its own views
``decode_part``  TT      240.7                  18.0                  its own views
``decode_part``  FF      275.6                  10.5                  its own views
===============  ======  =====================  ====================  ===========================

The top's hold at TT reads -0.4 ps in the model session and +12.8 ps in sta.
The two sessions differ in the port driver, which the model session leaves
out. TT is no sign-off corner, and the difference was not traced further.
The partition's netlist leaves 128 drivers without parasitics, all unread
macro outputs and one tie cell. The top's leaves 48, all outputs that drive
nothing: 15 carry outputs of full adders and 32 ``OAI221xp5`` gates in the
tensor writer's link units, whose outputs have no load and which therefore
serve no function. The top's extraction reports 93 nets that touch another net's metal,
at the two groups of beat pins where the route keeps its markers.

Each model carries the clock insertion of its level as clock tree path arcs,
printed by ``report_clock_latency -include_internal_latency`` on a small top:
at SS 415.27 to 551.53 ps for ``feeder_top`` and 155.23 to 187.00 ps for
``decode_part``. A model of the partition written with and without the
derates, at SS on the same session, differed in its setup and hold arcs
only.

The flat clock arrivals on the hand-off netlists and parasitics::

    clock_arrivals: FAIL, 2 misses, SS insertion 569 ps, partition skew 41 ps, total skew 137 ps;
                    FF insertion 405 ps, partition skew 24 ps, total skew 119 ps

The table is written and is the hand-off view; the misses are the open skew
across both levels. Sign-off's extraction of the same layout gave 593.4 ps
and 152.1 ps at SS (signoff-top-routed).

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``rst_n`` moved to the east edge
     - abstract check: stands elsewhere, not west
   * - ``tbuf_valid`` moved to the notch's vertical edge
     - abstract check: stands elsewhere, not notch
   * - ``clk`` moved to a quarter of the south edge
     - abstract check: over 5.0 um from the middle
   * - M5 obstruction in the notch
     - abstract check: obstruction in the notch
   * - ``VDD`` strap across the notch
     - abstract check: pin VDD has a shape in the notch
   * - ``OVERLAP`` geometry removed
     - abstract check: no OVERLAP geometry
   * - the top's GDS before its outline is drawn
     - GDS read: 3 misses (outline, 235/0 and 31/0 in the notch)
   * - partition model with ``beat_credit`` renamed
     - model read: exit 1, the model lacks ``beat_credit``
   * - partition model without its clock tree path arcs
     - model read: exit 1, no clock insertion
   * - the top's FF parasitics on the partition netlist
     - netlist read: ``Warning 1650 ... not found`` and 1,254 drivers without
       parasitics, caught by the fault filter
   * - the partition's constraints on the top netlist
     - netlist read: exit 1, ``Error 130 ... pin not found``

The first seven run in every ``make handoff``. The last four were run once by
hand with the same scripts. The first form of the model read counted the
instance's pins, which openroad takes from the abstract, so it compared the
abstract with itself and passed the renamed pin. It now looks up every pin
of the abstract in the model.

Not checked
-----------

No router was run against the abstracts, the hand-off GDS files had no DRC
or LVS here, and no view was simulated. The scan chain lengths in the
integration notes come from the scan shift check's tracer on the hand-off
netlists, with the simulation left out. The tracer finds 2,743 registers on
the top's chain 0 and 2,751 on chains 1 to 6, where the stitch log counts
2,750 on each, with the same total of 22,001. The cause was not found.
