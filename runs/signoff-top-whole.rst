Whole sign-off run of the top
=============================

This run of ``signoff run signoff/feeder_top.toml -j 8`` on 8 cores checked
the top of run route-top-scan-order, whose detailed route does not close, at
commit ``167412c`` (tensor writer before its pipeline), with ``patience = 4``
in the top's configuration. It ran every check to its end, DRC included, and
gave a verdict. It was run without ``--record``, so runs/signoff.csv still has
no row of the top.

Verdict
-------

::

    SIGNOFF FAIL feeder_top (not signed off): 15 passed; failed: levels;
        open: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
        electrical, sdc, constrained, exceptions, record

Passed: lock, size, structure, design, coverage, bench, placement, equiv,
crossings, rtl, gatesim, grid, macros, mutants, goals. Not applicable:
frozen, rebuilt, antenna, faults. The one failed check, levels, failed only
on a pending row of the top's levels under which nothing fails any more; the
row is removed. The open checks are those of signoff-top-first: the route's
opens and shorts fail lvs and routing, and the extraction of an open net
stops the timer of every timing, power and IR check.

DRC
---

The DRC ran on 515 of the die's 2,574 windows and took 7,696 s on 8 cores::

    OPEN  drc          3 of 9 items passed, 7696 s
        fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm'
        fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm'
        fail rule/M6.W.2: 2337 of 'Max. vertical width of M6 : 640nm' at (133.30, 176.16), ...
        fail rule/V6.S.1-2-3: 3 of 'Min. spacing between V6 : 45nm'
        fail rule/V7.M7.EN.1: 328 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        note: 325493 markers lie in 14 rules that stock blocks break too, and are not judged

The few M2 to M4 and V6 markers lie where the router left faults. The 2,337
M6 width markers and the 328 V7 enclosure markers are of another kind. The
listed ones lie in the column channels (x 130 to 136 um, 265.6 um), where
the grid joins the channels' M5 straps to the 1.6 um M8 straps through M6 and
M7, and a maximum width on M6 points to those stacked pads rather than to
signal wires. This reading was not checked shape by shape. If it holds, they
are a fault of the top's power grid, not of the route, and stay open until
the M5 to M8 connections are drawn with pads within 640 nm (not done).
