Hand-off views of the fenced top
================================

This run built every hand-off view with ``make handoff`` in the build folder
of route-top-fences (build F) and route-part-north-row-cut, after both
levels had passed their sign-off checks on those layouts but for the top's
drop, which the pad model then passed. No stage was redone. The views, their
reads and their checks are those of run handoff-views; this record gives
what changed with the south-row outline.

Outline and pins::

    handoff: die 648.864 x 368.820 um, notch east of x 389.286 um and north of y 184.410 um
    handoff: abstract of feeder_top in build/handoff/feeder_top/feeder_top.lef, 855 signal pins,
             120 supply straps on M9, 9 obstructed layers
    abstract: PASS, 293 pins west, 561 on the notch edge, 1 south, 2 supply pins, 18 obstruction boxes
    gds: outline on 235/0 matches the abstract: 1 polygon with 6 points
    gds: 0 shapes in the notch (389.286,184.41;648.864,368.82)
    gds: PASS, build/handoff/feeder_top/feeder_top_flat.gds

The GDS check on the top's GDS before its outline is drawn failed with 3
misses, as it must.

Reads
-----

Every read passed. Slacks in ps, from sta on the hand-off netlists,
parasitics and constraints in mode ``func``, and from the model sessions:

===============  ======  ==========  =========  ===========================
Level            Corner  Setup WNS   Hold WNS   Model session (setup, hold)
===============  ======  ==========  =========  ===========================
``feeder_top``   SS      13.5        25.5       13.4, 25.6
``feeder_top``   TT      158.8       14.6       165.2, 14.6
``feeder_top``   FF      209.0       7.9        209.1, 7.9
``decode_part``  SS      153.5       25.5       its own views
``decode_part``  TT      235.0       15.7       its own views
``decode_part``  FF      270.4       9.7        its own views
===============  ======  ==========  =========  ===========================

The top's hold at TT no longer differs between the two sessions, as it did
in handoff-views. The partition's netlist still leaves 128 drivers without
parasitics and the top's 48, as in that run.

Clock insertion in the models (rising edge, smallest input slew):

===============  =================  =================  =================
Model            SS                 TT                 FF
===============  =================  =================  =================
``feeder_top``   419.9 to 534.4 ps  324.4 to 410.4 ps  272.6 to 346.1 ps
``decode_part``  188.8 to 246.5 ps  142.9 to 180.8 ps  116.8 to 145.4 ps
===============  =================  =================  =================

Flat clock arrivals on the hand-off netlists and parasitics::

    clock_arrivals: SS: insertion delay 520.3 ps at u_dec1/u_engine.u_context.slot_lines[23][4]/CLK
    clock_arrivals: SS: skew across both levels 86.8 ps
    clock_arrivals: FF: skew across both levels 58.7 ps
    clock_arrivals: PASS, SS insertion 520 ps, partition skew 54 ps, total skew 87 ps;
                    FF insertion 337 ps, partition skew 30 ps, total skew 59 ps

The 562 tensor and completion port registers are clocked from 481.5 to
515.4 ps at SS and from 306.1 to 325.0 ps at FF, from the table
``clock_arrivals.tsv``. The own check on sign-off's extraction of the same
layouts read 534.7 ps and 90.2 ps at SS (run route-top-fences).
