Clock tree with the macros on a branch of their own
===================================================

The partition's tree was first built with the clock pins of all seven
macros left on the clock net, as the tree builder takes them by default. The
layout was then repaired, routed and extracted like the final one, from the
same placement (stage ``6_stitch`` with the 2.7 um strap pitch), so that the
two trees can be compared at the routed stage.

Cause
-----

The tree builder gave each macro clock pin a ``BUFx12f`` leaf of its own and
grouped these leaves on branches of their own. Four of the five loads of
the fourth-level net ``clknet_4_6__f_clk`` were such leaves, for the
first-level lookup macro, both ports of the quantization file and the read
port of the coefficient file. The macros' leaves drive a
25 fF clock pin each, against about 10 fF for a leaf of registers, and the
builder balanced them on estimated wires only. After routing, both lookup
macros were clocked 13 to 22 ps before some symbol loop register at every
corner, which the clock report stops on::

    clock: SS u_engine.u_first_level.u_macro at 175.0 ps, widest gap to a symbol loop register -21.5 ps (limit 15)
    clock: SS u_engine.u_second_level.u_macro at 179.5 ps, widest gap to a symbol loop register -16.1 ps (limit 15)
    clock: SS miss: u_engine.u_first_level.u_macro clocked -21.5 ps from a symbol loop register
    clock: FF miss: u_engine.u_first_level.u_macro clocked -16.9 ps from a symbol loop register

Timing still closed on this tree (+169 ps setup at SS, +10.0 ps hold at FF),
but the symbol loop starts and ends at the lookup macro's clock pin, so the
gap would land on that loop's paths as soon as its logic grows.

Fix
---

The clock tree stage now takes the macros' clock pins off the clock before
the tree is built and hangs them on the register tree afterwards. Each macro
gets a buffer of its own at its clock pin, fed from the input of the nearest
ungated leaf, so that it sits at the leaf level of the same tree. Its size,
and where needed a feed one or two levels higher, is chosen so that the
macro is clocked halfway between the earliest and the latest of the
registers it exchanges data with, at SS and at FF. For a lookup macro these
are the symbol loop's registers alone. The wires of the first version, which
fed each buffer from a leaf of the macro's own registers up to 120 um away,
put the estimate of the first-level macro's arrival about 10 ps off the
extracted one, so the buffers now stand at the macro and take the nearest
leaf.

The estimate on placed wires still left the macros up to 7 ps off the middle
of their registers once the layout was extracted, so the ECO stage sizes each macro buffer again on the
extracted wires before it repairs hold. Only the cell changes, so the
extracted wires time each size well.

Results
-------

All figures are from the extracted routed layout, without derates. Gaps are
the widest between a lookup macro and any symbol loop register.

==========================================  ================  =====================
Figure                                      Trial tree        Final tree
==========================================  ================  =====================
First-level lookup gap, SS / TT / FF (ps)   -21.5 / -18.5 /   +8.7 / -6.5 / -6.2
                                            -16.9
Second-level lookup gap, SS / TT / FF (ps)  -16.1 / -13.8 /   -8.5 / -7.1 / -6.0
                                            -13.0
Insertion delay at SS (ps)                  200.4             195.5
Skew at SS / TT / FF (ps)                   31.2 / 26.9 /     21.7 / 16.5 / 13.8
                                            24.8
Setup WNS at SS, func (ps)                  +169.2            +163.3
Hold WNS at FF, func (ps)                   +10.0             +10.5
==========================================  ================  =====================

The limits are 15 ps for the lookup gap, 280 ps of insertion delay and 80 ps
of skew. The sign-off run of the final layout reads 185 ps of latency and
22.7 ps of skew at SS.

Not checked
-----------

The trial was not taken to sign-off. The macros' timing views are typical
only, so every gap that involves a macro is an estimate.
