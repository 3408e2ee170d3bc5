Top route with the pipelined tensor writer
==========================================

The third top route (route-top-scan-order) missed at the notch's mouth. Its
placement had drawn all eight gather units toward the mouth: the line chain
was one path of a cycle from the selection register through every unit to
the ``tbuf_*`` register, and it missed by 566 ps on global routes. The RTL
was changed for that reason after the freeze (design review DR-33 and DR-34,
commit ``a13fa43``): the chain runs in three runs with a pipeline register
after the two western ones, a grant register beside the arbiter, a skid
register beside the ``tbuf_*`` register, and link completions in four
registered steps. Each unit is fenced beside its own partition.

All runs below use the top netlist of 47,703 cells (47,668 for the first two
tries), the partition of signoff-part-frozen, and are judged by the placed
timing with ideal clocks, the layout tool's routability check, and global
routing. Layout runs from the placement on used 7 threads (the first three
tries 4), the last detailed route 14.

Tries
-----

===========================================  ======================================================
Change                                       Result
===========================================  ======================================================
units fenced in the column channels, the     placed -536.3 ps: the completion arbiter took the
pipeline register free                       notice and ``cpl_ready`` into the request path; the
                                             register was placed in the channel between columns 3
                                             and 4, across the mouth; the first channel at 69.5%
top row's units in the north margin,         placed -284.8 ps (acceptances fanned out from the
register fenced in the middle channel,       output side to far units); global route 866 gcell
grant register, notice out of the            edges short at the fence's east end, -434.6 ps
completion arbitration
units register acceptances and pops, the     placed -874.4 ps: the step that keeps buffers in their
output side counts link numbers, the         unit's fence had pulled reset tree buffers into far
completion requests are registered beside    fences. Only buffers within 2 um of the fence join it
the arbiter, register in the channel         now: placed +48.1 ps, densest channel 53.5%; the
between columns 2 and 3 against the          routability check predicts 62,363 markers (232,587 in
middle line                                  route-top-scan-order); global route 183 edges short;
                                             detailed route about 21,000 markers after five
                                             iterations around the channel crossing, stopped
register at that channel's far end           placed +42.3 ps; global route 3,278 edges short where
                                             the top run and the register's outputs cross one
                                             partition edge; detailed route 49,976 markers after
                                             four iterations, stopped
register at the far end of the channel       placed -35.7 ps, densest channel 58.3%; global route
between columns 3 and 4 (this run)           332 edges short, 9.6% of the die above what detailed
                                             routing can fill; -353.1 ps at SS before repair
===========================================  ======================================================

The reset fan-out result of the third try came from the fence step only: the
same placement with the step mended went from -874.4 to +48.1 ps.

This run
--------

::

    floorplan: 565 pipeline registers fenced in 10.6 x 110.2 um at (384.2, 4.9)
    timing: setup wns -35.7 ps, tns -109.4 ps            (placed, ideal clocks)
    clock: SS tree partition pins 284.8 to 310.1 ps, partition registers 458.6 to 505.6 ps,
           top registers 455.7 to 570.3 ps, gap +30.9 ps, skew 114.7 ps
    timing: SS repaired setup wns -30.3 ps, tns -47.0 ps, hold wns -86.2 ps
    [INFO RSZ-0032] Inserted 5138 hold buffers.
    timing: SS global route setup wns -353.1 ps, tns -68905.0 ps, hold wns -56.2 ps
    timing: FF global route setup wns 84.0 ps, tns 0.0 ps, hold wns -80.2 ps
    [INFO GRT-9011] Tightest area (255.4, 62.7) (257.6, 65.0) um: 178% of what detailed
           routing can fill; 9.6% of the die is above 100%.

Detailed route
--------------

In the third try the detailed route began at 103,199 markers after the first
iteration, against 305,124 in route-top-scan-order. In this run it went
66,893, 35,762, 16,643, 14,506, 11,941 and 7,912 after the first six
iterations, then stayed between 7,700 and 10,300 until the one-hour limit,
and ended at::

    route: 6218 router violations, 0 antenna violations

Of these 6,218 markers (2,170 shorts, 1,938 end-of-line keep-outs, 805
end-of-line spacings, 794 cut spacings; M5, M3, M6 and M7 first), 5,498 lie
in one 25 um square at x 250 to 275 um, y 50 to 75 um, and 348 in the square
above it: the foot of gather unit 2's fence in the channel between columns 2
and 3, where the bottom run comes in from unit 1 over partition 1 and leaves
for the pipeline register over partition 2, both on M6 and M7, and where the
unit's slot registers gather to meet both. Outside those two squares about
330 markers remain, 41 of them in the band under the tensor pins. The notch's
mouth, with 20,000 markers in route-top-scan-order, has almost none.

Extracted timing and ECO
------------------------

Extracted with the router's faults kept, before the ECO::

    timing: SS extracted setup wns -192.4 ps, tns -27497.1 ps, hold wns 0.7 ps
    timing: FF extracted setup wns 136.6 ps, tns 0.0 ps, hold wns -25.3 ps

against -468.6 ps setup and -67.0 ps hold at SS in route-top-scan-order.
The ECO took the wires off 6,043 changed or faulty nets (2,360 with a router
marker) and routed them again.

The rerouted nets left more markers than the 6,218 before, so the ECO was
taken back whole, its timing repairs with it, and the final layout is the
detailed route's::

    route: the ECO left more router violations than the 6218 before it, and is taken back
    route: 39 wiring faults in the final layout
    timing: SS final setup wns -192.4 ps, tns -27497.1 ps, hold wns 0.7 ps
    timing: FF final setup wns 136.6 ps, tns 0.0 ps, hold wns -25.3 ps
    clock: SS final partition pins 288.6 to 315.4 ps, partition registers 462.4 to 510.9 ps,
           top registers 455.1 to 563.0 ps, gap +22.4 ps, skew 107.9 ps
    clock: FF final partition pins 200.9 to 220.4 ps, partition registers 307.0 to 340.3 ps,
           top registers 304.6 to 392.6 ps, gap +25.0 ps, skew 87.9 ps

The layout has 39 wiring faults by metal, against 29,305 in
route-top-scan-order. The own checks on its final DEF give hold buffers at
2.39% of the top's cell area (limit under 8%) and 85.5% utilization of the
L. The GDS of the top and the flat GDS were written. No sign-off run, flat
timing or clock arrival report was made on this layout; the session's whole
sign-off run (signoff-top-whole) was of route-top-scan-order's layout.

Cause and next step
-------------------

The writer no longer crowds the mouth, and the route is left with one hot
spot that the fences made: the bottom run turns at the foot of unit 2's
fence. Fencing unit 2 at the far end of its channel, in line with units 0
and 1 and the pipeline register, would let the run pass straight along the
bottom of the die; that placement was not run.
