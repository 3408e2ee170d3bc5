Whole sign-off of the routed partition
======================================

This is the whole run of ``signoff run signoff/decode_part.toml`` on the
final layout: the flow of ``make route-part views-part``, from the same
synthesized netlist, with the straps at 2.7 um and the macro clock buffers
sized again in the ECO stage. Each whole run took 8 to 9 minutes on 8 cores.

Result
------

The first whole run on this layout was made with ``--record`` and wrote the
first row of runs/signoff.csv. 26 checks passed, ``gatesim`` stayed open
under its pending row, and ``record`` failed only because its own pending row
(no run with ``--record`` yet) was still listed, so that row was removed. A
second whole run failed ``record`` once more, because the bench had gained a
figure since (``bench_measured_end_ns``), and ``--only bench --record`` added
it. The third whole run, on the same layout, gives::

    PASS  slack        36 of 36 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  routing      6 of 6 items passed, 174 s
    PASS  clocks       10 of 10 items passed, 176 s
    OPEN  gatesim      0 of 24 items passed, 400 s
    PASS  drc          3 of 3 items passed, 445 s
    PASS  ir           2 of 2 items passed, 470 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN decode_part (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``antenna`` is not applicable, since ASAP7 has no antenna rules. ``drc`` ran
the flow's deck on 44 of the die's 216 windows and left 20,478 markers of
the nine rules that stock blocks break too. ``lvs`` traced the GDS's metal
to every pin and took the four macros, which have no layout, as black boxes.

Figures
-------

==================================  =================  =========================
Figure                              Result             Target
==================================  =================  =========================
Setup WNS, func, SS / TT / FF       +173.5 / +240.9 /  0 or more
(ps)                                +274.7
Hold WNS, func, SS / FF (ps)        +30.8 / +10.3      0 or more
Hold WNS, shift, FF (ps)            +10.3              0 or more
Latest clock arrival at SS (ps)     195.5              280 (partition share)
Clock skew at SS (ps)               22.7               80 (aim 50)
Lookup macro to symbol loop         8.7                15
registers, widest gap (ps)
Router markers, deck markers        0, 0               0
IR drop, worst rail                 0.464%             0.5%
Power at TT (mW)                    52.7               none
Utilization                         51.8%              54%
Hold buffers, share of cell area    2.64%              under 10%
SLVT cells                          2.0%               28% at most
==================================  =================  =========================

The latest arrival and the lookup gap are from the flow's clock report on
the extracted layout, without derates (the gap is 7.1 ps at TT and 6.2 ps at
FF). The sign-off run gives 185 ps as the mean arrival at SS. Utilization,
hold buffers and SLVT share are from the project's own scripts on the DEF
that the run exported, and the scan shift passed through all 8 chains of the
final netlist. The routed
layout has 16,076 cells (2,316 um2) and 7,689 um2 of macros in a core of
19,461 um2, with 172 mm of wire.

What failed or went unchecked
-----------------------------

Utilization misses the requirement's 54% by 2.2 points. The outline is set
by the two columns of 84 um RAMs and the 1.5:1 aspect limit, and the logic
is about half the planned size, so the outline was not changed.

``gatesim`` fails in the top's bench, which tests the partition where it
stands: the assertion ``credits_in_range`` of ``link_stage`` fails from
random start states, on the synthesized and the final netlist alike. That
is a fault of the top's RTL or bench, not of this layout.

Every figure that involves a macro rests on the macros' typical-only views
with the 10% derate, and is an estimate. Flat timing with the top was not
run here.
