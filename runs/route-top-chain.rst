Top route with the line chain and the raised notch
===================================================

This run follows route-top-band, whose global route left 1,333 gcell edges
short at the west mouth of the 5.9 um band under the notch and whose
detailed route stopped at 50,063 markers. It changes three things, each
judged at global route before the detailed route was started.

Cause and fixes
---------------

The placement target density of 0.45 sat just above the top's utilization
of the free rows, so the placer spread every unit evenly over the whole L.
The eight gather units of the tensor writer stood anywhere from the west
strip to the east strip, and each unit's 512-bit line ran to the
``tbuf_*`` register under the notch.

=====================================================  ==================  ==============================
Try (global route, SS)                                 Gcell edges short   Result
=====================================================  ==================  ==============================
density 0.65 alone                                     1,290               gather units still spread
north margin of 24.3 um (band 15.9 um), density 0.65   1,059               tightest 182% at the notch's
                                                                           corner; detailed route did not
                                                                           converge (stopped by hand)
the same with the writer fenced east of the mouth      158,669             wiring inside the fence far
                                                                           over its tracks; dropped
the same with the line chain, units kept whole         131                 48,562 cells, over the limit
the same with four completion entries a unit           21                  this run
=====================================================  ==================  ==============================

The line chain (doc/top.rst, "Tensor writer") ORs each unit's selected line
into one 512-bit bus that runs along the middle line, so one bus, not eight
lines, enters the band. Synthesis keeps each unit whole so that the chain
keeps its order. That cost 2,400 cells and took the top to 48,562 against
the 48,000 that the size limit allows; each unit's completion queue now
holds four entries, which the four-unreleased-segment rule bounds (DR-32),
and the top synthesizes to 46,168 cells.

Results
-------

::

    clock: SS tree partition pins 313.9 to 333.5 ps, partition registers 487.7 to 529.0 ps,
           top registers 481.2 to 534.0 ps, gap -0.8 ps, skew 52.8 ps
    timing: SS repaired setup wns 33.6 ps, tns 0.0 ps, hold wns -93.3 ps
    timing: SS hold setup wns -7.5 ps, tns -14.7 ps, hold wns 14.0 ps
    timing: FF hold setup wns 168.9 ps, tns 0.0 ps, hold wns 8.1 ps
    timing: SS global route setup wns -659.2 ps, tns -58076.9 ps, hold wns -82.7 ps
    [INFO GRT-9038] Overflow: 21 tracks on 21 gcell edges, 21 edges short of tracks.
    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 146% near (393.3, 180.1) um.
    [WARNING DRT-9910] 73188 violations are left after 8 rounds; this layout does not close.

Of the 73,190 markers, most are shorts on M6 and M7 (9,285 and 7,505 in the
sample of 20,000) along the middle line from x 240 to 540 um, over the north
ends of the bottom partitions, and in the 8 um channel beside the notch,
through which cells that the placer put into the north margin were wired.
Global routing counted only 21 short edges there, so its model of M6 and M7
over the partitions is far from what the detailed router finds. The worst
setup paths on global routes run from the selection register of a gather
unit through its 1,024-load fan-out and the chain to ``tbuf_data``.

Hold buffers take 9.58% of the top's cell area after hold repair (17,857
buffers, scripts/hold_share.py on the hold-shift stage), against 8%. About
11,000 of them sit on scan inputs: stitched by location alone, neighbouring
flops hang on different clock gates, so shift mode meets skew between them at
nearly every step.

Repair on the global routes was tried twice and dropped: a timing repair
added 51,446 buffers and left -2,749 ps, and a repair of slew and load alone
buffered 23,174 nets that run over the partitions and left 42,909 gcell
edges short.

What failed or went unchecked
-----------------------------

The detailed route does not close, so the top has no clean GDS and no whole
sign-off run. The ECO and final stages now keep the parasitics of a route
with shorts, so that the views can be written and read. The ECO stage read
the routed top with its shorts before any repair::

    timing: SS extracted setup wns -549.5 ps, tns -75272.6 ps, hold wns -39.2 ps
    timing: FF extracted setup wns -125.9 ps, tns -173.6 ps, hold wns -37.4 ps
    route: 10452 nets with a router violation

Its own detailed route of 40,126 changed or faulty nets was stopped after
17 minutes at about 240,000 markers, to free the cores, so the final stage,
the GDS and the flat runs were not reached. Not yet tried: stitching the top's chains by clock gate
within small tiles, which should free most of the scan-input hold buffers;
keeping cells out of the north margin and the channel beside the notch (a
first try with soft blockages stopped at global placement, GPL-0303 on the
fence of link 5); and global-route layer adjustments on M6 and M7 so that
placement sees the crowding that the detailed router meets.
