Top route through the band under the notch
===========================================

This run takes the top from its placement through the clock tree, repair,
hold repair in both modes, global and detailed routing. It stopped at the
detailed route, which ended at its 900 s limit with 50,063 router markers,
most of them in and around the band under the notch.

Cause
-----

The first global route stopped with overflow after 50 rounds::

    [INFO GRT-9038] Overflow: 3077 tracks on 3060 gcell edges, 3060 edges short of tracks.
    [WARNING GRT-1285] 1589 nets must cross the edge of the area from (423.5, 173.8) to (480.5, 187.0) um,
      but at these settings the router counts 1580 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,711 congested gcells in its report, 1,444 are vertical edges at
x 400 to 500 um and y 150 to 180 um, over the north end of ``u_dec3``, where
M7 is the only vertical layer. The placement shows why. The registers of each
of the writer's eight gather buffers (``u_writer.g_link[*]``, 1,535 cells and
560 um2 each) were spread over the whole die, from x 57 to 643 um and y 2 to
332 um between the 10th and 90th percentiles. Every 512-bit line therefore
runs from wherever its registers stand to the port registers under the
notch, and most of these lines enter the 6 um band from the west or drop
into it over the partitions.

Attempts
--------

A fence for the writer's registers around the notch (both channels beside
it, the band, the east strip, the south margin under the two eastern
partitions and the east end of the middle channel, 7,349 um2 in all) was
tried three ways. None reached global routing.

=============================================  ==========================================
Placement                                      Result
=============================================  ==========================================
Fence, timing-driven placement                 the placer's buffers joined the fence, whose
                                               group grew from 12,389 to 55,119 cells
                                               (8,352 um2); legalization failed, 76,483
                                               sites short
Fence, placement without timing                repair buffers joined it too; setup
                                               -1,188 ps after the tree, legalization
                                               failed, 55,691 sites short
Fence lifted after placement                   setup WNS -4,756 ps with ideal clocks
=============================================  ==========================================

The flow then went back to the committed placement. Global routing now runs
100 rounds and goes on with the overflow that remains (1,333 gcell edges
short of tracks, up to 174% near x 452.6, y 172.1 um). The repair on global
routes added buffers that the legalizer could not fit beside the fences
(23,372 sites short), so that stage now routes and saves alone.

Results
-------

===================================  ====================  ====================
Figure                               After repair (placed  After global route,
                                     wires, tree built)    no repair
===================================  ====================  ====================
Setup WNS, func, SS (ps)             -237.5                -617.7
Setup TNS, func, SS (ps)             -39,494               -109,843
Setup WNS, func, FF (ps)             +75.3                 -308.4
Hold WNS, func, SS / FF (ps)         +8.8 / +3.0           -152.7 / -152.4
Hold WNS, shift, SS / FF (ps)        +15.1 / +10.0         not read
===================================  ====================  ====================

Before the repair settings were changed the repaired setup was -289 ps
(TNS -103.6 ns). The worst paths run from ``u_ingress.out_beat`` through
about 1.15 ns of logic and wire to the enables of the tag map's progress
gates (``u_scheduler.u_tag_map.g_tag[*].u_progress_gate``), whose ICG takes
97 ps of setup. They need an RTL change, such as a register on the gate
enable.

The detailed route left these markers, 25,000 of them at x 400 to 500 um and
y 120 to 180 um::

    16770 violation type: Short
    12711 violation type: Lef58EolKeepOut
     6104 violation type: Cut Spacing
     5603 violation type: Lef58SpacingEndOfLine
     4483 violation type: DeadEnd

On the DEF after hold repair, hold buffers take 10.96% of the top's cell
area (limit under 8%) and SLVT cells are 18.9% of the top's cells. The
cells, taps and partitions fill 91.0% of the L.

What failed or went unchecked
-----------------------------

The route does not close, so the ECO, the final database, the GDS, the
whole sign-off run, the flat timing and the arrival report were not run.
The fix needs the writer's gather buffers placed near the notch with room
for their buffers: a larger band or east strip, or an RTL change that puts
the 4:1 gather inside the partitions, so that only 128-bit beats cross the
top.
