Top route with the chains ordered by clock arrival
==================================================

This run follows route-top-chain, whose hold repair put 17,857 buffers into
the top (9.58% of its cell area) and whose detailed route stopped at 73,190
markers. It is the third top route that does not close, after route-top-band
and route-top-chain, so the flow goes on from its routed database to GDS,
sign-off and the flat runs. The RTL is that of commit ``2d08d13``.

Changes
-------

The top's chains were stitched by place alone, so neighbouring flops hung on
different clock gates and shift mode met skew at nearly every hop. After the
tree is built, the clock tree stage now takes the inner flops of each chain
in runs of 32 along the chain and sorts each run by its leaf net's clock
arrival at FF, latest first. A hop then goes to an earlier or equal clock,
except at the 688 joins between runs.

The global route keeps to the real tracks of M6 and M7. Without that, an
overfull die is given closer tracks on the upper layers than the detailed
router can use. The link stage of partition 3 moved out of the channel at the
notch's mouth into the band, along its partition's north edge.

=======================================  ==================  ==================
Figure                                   route-top-chain     this run
=======================================  ==================  ==================
placed setup, ideal clocks (SS)          n/a                 +81.4 ps
densest channel after placement          under 60%           55.2%
hold buffers after both hold repairs     17,857 (9.58%)      9,280 (5.49%)
setup on global routes (SS, FF)          -659.2, -28.7 ps    -566.5, -75.7 ps
detailed route markers                   73,190              30,344
markers after the ECO                    not reached         29,732
=======================================  ==================  ==================

Results
-------

::

    clock: SS tree partition pins 332.0 to 358.6 ps, partition registers 505.8 to 554.1 ps,
           top registers 506.8 to 556.7 ps, gap +1.7 ps, skew 50.8 ps
    timing: SS hold setup wns 7.2 ps, tns 0.0 ps, hold wns 14.9 ps
    timing: FF hold setup wns 175.2 ps, tns 0.0 ps, hold wns 10.0 ps
    [INFO GRT-9011] Tightest area (483.4, 172.1) (485.6, 174.4) um: 139% of what detailed
           routing can fill; 10.9% of the die is above 100%.
    [WARNING DRT-9910] 30345 violations are left after 5 rounds; this layout does not close.
    timing: SS extracted setup wns -468.6 ps, tns -69737.8 ps, hold wns -67.0 ps
    route: 29732 router violations, 0 antenna violations after the ECO
    route: 29305 wiring faults in the final layout
    timing: SS final setup wns -53.9 ps, tns -238.1 ps, hold wns -60.9 ps
    timing: FF final setup wns 185.8 ps, tns 0.0 ps, hold wns -64.5 ps

Of the 30,344 markers of the detailed route, 20,000 lie in 40 by 80 um at the
notch's mouth (x 360 to 400 um, y 140 to 220 um): the channel beside the
notch, the channel below it and the crossing between them. They are
end-of-line keep-outs (9,957), shorts (8,083), cut spacing (4,617) and
end-of-line spacing (4,561), on M6 (6,189), M4, M2 and M7. The ECO repaired
timing, took the wires off 20,376 changed or faulty nets and routed them again
for 30 minutes; it left 20,379 opens and 8,917 dead ends but only 436 other
markers, 104 of them shorts. The final stage's clock report reads top
registers from 349.5 to 524.2 ps at SS, because open clock nets are timed
without their missing wires.

Cause
-----

The routability check of the layout tool, run on the hold-repaired database,
predicts 232,587 markers after a first detailed route, most of them at the
mouth. 4,262 global routes cross a box of 20 by 90 um there. Nearly all come
from the tensor writer's gather units: placed without fences, every unit
spreads toward the band, where the chain ends, and fills the channels at the
mouth with its slot registers, their repair buffers and hold buffers.

Three placements were judged with the same check and the placed timing, and
none was better:

=================================================  ===================================
Try                                                Result
=================================================  ===================================
mouth channels held to 5% and 30% in placement     177,851 predicted markers; the crowd
                                                   moved to the channel between
                                                   columns 1 and 2
gather units fenced at the east side of their      global route stops at the channel
partitions (chain order changed)                   beside the notch (151%)
gather units fenced at the west side               placed setup -425.7 ps: the
                                                   scheduler spread over half the die
the same with the scheduler fenced in the west     placed setup -983.8 ps inside the
strip                                              scheduler
=================================================  ===================================

The top's cells take 11,962 um2 after placement and 13,337 um2 after hold
repair, in 41,263 um2 of rows, of which 10,285 um2 lie in the north and south
margins, far from the middle line. The eight gather units take about
5,500 um2 of it. Placing them beside their partitions needs the rows that the
scheduler and the links use, and placing them freely crowds the mouth.

What failed or went unchecked
-----------------------------

The top's detailed route does not close, so its GDS, sign-off run and flat
runs rest on a layout with opens (see signoff-top-first). A second detailed
route of the ECO's database, to find out whether the opens route with more
time, was started; its outcome is in the table of runs.
