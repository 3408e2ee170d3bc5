Top route with gather unit 2 at the far end and the mesh off the pin edges
==========================================================================

The route of the pipelined tensor writer (route-top-pipeline) left 5,846 of
its 6,218 markers at the foot of gather unit 2's fence, and the whole
sign-off run of the layout before it (signoff-top-whole) found 2,337 M6.W.2
and 328 V7.M7.EN.1 markers at the grid's M5 to M8 stacks. Three layouts
were made from those findings, all on the netlist of ``a13fa43`` (47,703
cells) and the partition of signoff-part-frozen. The last one,
route-top-mesh-offset, is the layout of the sign-off run signoff-top-routed.

=====================  =========================================  ========================================
Run                    Change                                     Result
=====================  =========================================  ========================================
route-top-far-unit     unit 2 fenced at the far end of its        global route 1 gcell edge short (332
                       channel, in line with units 0 and 1 and    before); detailed route 118 markers;
                       the pipeline register; M5 to M8 stacks     after the ECO 86 markers, -119.4 ps
                       of eight cut rows                          setup at SS, hold met
route-top-mesh-offset  the band's M8 pair 5.2 um above the        global route 5 edges short; detailed
                       bottom row's pin edge, not 0.4 um          route 38 markers; after the ECO 50
                                                                  markers, -16.3 ps setup at SS, hold met
route-top-short-wires  wires of at most 80 um before routing      19,317 more buffers before routing;
                       (not committed)                            global route 62 edges short, -437.2 ps;
                                                                  detailed route at 1,820 markers after
                                                                  ten iterations, stopped
=====================  =========================================  ========================================

Stages 1 to 12 ran with 7 threads in route-top-far-unit and
route-top-short-wires and 5 in route-top-mesh-offset; the detailed routes
with 14, 11 and 7 threads; the ECOs with 14 (route-top-far-unit) and 7.

route-top-far-unit
------------------

With unit 2 at the far end, the bottom run of the line chain passes
straight along the bottom of the die to the pipeline register::

    floorplan: gather unit 2 fenced with 2601 cells in 10.6 x 108.8 um at (258.4, 4.9)
    clock: SS tree partition pins 271.6 to 291.5 ps, partition registers 445.4 to 487.0 ps,
           top registers 436.4 to 546.6 ps, gap +25.3 ps, skew 110.1 ps
    timing: SS repaired setup wns 13.6 ps, tns 0.0 ps, hold wns -74.7 ps
    [INFO GRT-9011] Tightest area (278.2, 354.5) (280.4, 356.8) um: 125% of what detailed
           routing can fill; 9.1% of the die is above 100%.
    timing: SS global route setup wns -213.5 ps, tns -41057.6 ps, hold wns -24.7 ps

The detailed route went 31,910, 1,628, 573, 407, 375, 129 and 93 markers
and ended at 118 after ten minutes (305,124 and 66,893 after the first
iteration in the two runs before). The M6 pads of the grid's stacks are
600 nm tall (1.536 um before), with the V6 and V7 rows in line. The 118
markers, 85 of them M7 shorts, lay at two groups of partition output pins:
the beat pins of ``u_dec4`` (x 580 to 595 um at its north edge) and of
``u_dec5`` (x 80 to 95 um at its south edge).

Extracted before the ECO: -117.0 ps setup at SS, -16.3 ps hold at FF. The
ECO's hold repair put in 1,885 buffers; its setup repair brought the worst
slack to -1.1 ps by its own count, but its full timing after the repair read
-372.8 ps, and it was taken back, since cells that it moved had lost their
wires. The ECO ended with 86 markers and 0 wiring faults::

    timing: SS final setup wns -119.4 ps, tns -10838.8 ps, hold wns 15.0 ps
    timing: FF final setup wns 131.7 ps, tns 0.0 ps, hold wns 8.0 ps
    clock: SS final partition pins 270.4 to 292.1 ps, partition registers 444.2 to 487.6 ps,
           top registers 432.6 to 564.6 ps, gap +32.7 ps, skew 132.1 ps

The 253 failing ends, read on the final parasitics: the clock gate enables
of the scheduler's tag map from ``u_choice.chosen``, ``dispatch_phase`` and
``u_ingress.out_beat`` (to -119.4 ps), ``line_select`` to ``pipe_data`` (43
ends, -109.9 ps), the ingress beat into the scheduler (-70 to -86 ps),
``u_writer.line_pop`` and ``select_pending`` to the grant register (-88 and
-96 ps), the scan output port registers (-73.4 ps) and ``rst_n`` to
``u_reset.top_rst_n`` (-66.7 ps; the pin stands at the west edge, the
register at x 356.5 um). The final report also listed 1,973 pins over the
320 ps slew limit, 1,700 of them scan enable pins: net ``net512``, driven by
a BUFx12f at (445.0, 3.2) um, reaches 32 scan enable pins of unit 2 at x 267
um over 93.7 fF of wire, and its far slew is 1.2 ns. The placement stages
had buffered it on estimated wires that price every layer alike.

Three of the layout tool's own repair commands were tried on this final
layout, each in a session of its own, and not kept:

* the mending of a route's last markers, in place: 86 to 84 markers in 24 s;
* a repair of timing on extracted wires that routes and extracts again,
  round by round: the first round kept the setup slack (-119.6 ps), the next
  two were undone for new markers, and the run was stopped;
* a repair of the routed clock tree to a 50 ps skew bound: its one round was
  undone (its skew figure went from 150.8 to 156.9 ps).

route-top-mesh-offset
---------------------

The M8 pair in the band stood 0.4 um above the bottom row's pin edge, and
the next pair up 0.8 um below the top row's pin edge, so the M5 to M8 stacks
stood in front of the partitions' pins. The pair now stands 5.2 um above the
bottom row's pin edge and 2.6 um below the top row's::

    clock: SS tree partition pins 304.3 to 319.5 ps, partition registers 478.1 to 515.0 ps,
           top registers 455.2 to 579.2 ps, gap +20.7 ps, skew 124.0 ps
    timing: SS repaired setup wns -87.2 ps, tns -275.9 ps, hold wns -100.5 ps
    [INFO GRT-9011] Tightest area (273.6, 354.5) (275.9, 356.8) um: 122% of what detailed
           routing can fill; 8.2% of the die is above 100%.
    timing: SS global route setup wns -257.0 ps, tns -62660.9 ps, hold wns -10.3 ps
    route: 38 router violations, 0 antenna violations

The detailed route went 34,606, 1,419, 397, 309, 255, 83 and 53 markers and
ended at 38, all M7 shorts at the same two groups of beat pins. So the
stacks were not the cause there; the beat nets of ``u_dec4`` turn east to
unit 4 and those of ``u_dec5`` run north over the partition to unit 5, and
both climb to M7 at the pins. In the clock tree repair tried on
route-top-far-unit, the router's own note named the wires over ``u_dec4``
as the cause of the markers it left. Not mended in this run.

Extracted before the ECO: -145.8 ps setup at SS, -7.9 ps hold at FF. The
ECO was run five times on this route, each change from what the one before
showed:

=========================================  ==========================================================
ECO                                        Result
=========================================  ==========================================================
slew repair of every net                   10,222 buffers in 9,188 nets, 7,283 of them over the
                                           partitions for sharper edges; the route stood at 16,038
                                           markers after 13 iterations; stopped
no slew repair; setup repair that moves    41 markers against 38, so the ECO was taken back, and
no cell; markers mended                    hold at FF stayed 7.9 ps short
the same, kept unless the markers rise     kept: 41 markers, -11.5 ps setup at SS (tns -27.8 ps),
by a tenth and ten                         hold +15.4 ps at SS and +1.7 ps at FF; 2,287 pins over
                                           the slew limit, 1,886 of them scan enable pins
slew repair of the 296 nets over a limit   662 buffers, 83 markers, -132.5 ps setup at SS: the
first (kept unless the markers double      clock gate enables took buffers, and setup repair no
and rise by 50)                            longer closed their paths; 26 pins over the slew limit
slew repair of the scan enable's 122 nets  this layout: 50 markers, -16.3 ps setup at SS, hold met;
over a limit alone                         379 pins over the slew limit, 16 of them scan enable pins
=========================================  ==========================================================

Final layout::

    route: 122 of the scan enable's 840 nets over a slew or load limit repaired
    route: 4885 nets changed or faulty, 896 of them unrouted again
    route: 50 router violations, 0 antenna violations after the ECO
    route: 0 wiring faults in the final layout
    timing: SS final setup wns -16.3 ps, tns -79.5 ps, hold wns 15.5 ps
    timing: FF final setup wns 152.6 ps, tns 0.0 ps, hold wns 0.7 ps
    clock: SS final partition pins 294.2 to 308.6 ps, partition registers 468.0 to 504.1 ps,
           top registers 440.8 to 557.3 ps, gap +13.0 ps, skew 116.5 ps
    clock: FF final partition pins 199.7 to 210.0 ps, partition registers 305.8 to 329.9 ps,
           top registers 290.2 to 397.6 ps, gap +26.0 ps, skew 107.4 ps

The 50 markers (47 shorts) stand at the two groups of beat pins. Of the
363 pins over the slew limit that are not scan enable pins, 283 are the
partitions' beat output pins (138, 95 of them at ``u_dec0``) and the
``load_slew`` buffers that they drive, up to 519.6 ps: the wires run from
the pins at the middle line to gather units at the far end of their
channels.

Clock skew
----------

The spread of the top's own registers, 116.5 ps at SS, is above the 100 ps
limit across both levels by itself. The latest registers hang behind the
units' and link stages' clock gates; the earliest are the tag map's gates.
The tree builder reports a skew of 111.6 to 125.3 ps in these runs and says
that it passes its bound of 60 ps. Built on route-top-mesh-offset's
placement with a bound of 5% of the period, the tree came out the same;
with a bound near 0 the builder took the limit as 0 ps, and the tree came
out at 110.8 ps of skew with the top registers as late as 607.5 ps, over the
595 ps insertion limit. Neither was kept.

route-top-short-wires
---------------------

To keep long nets under their slew limits however the router lays them,
the placement and repair stages were given a longest unbuffered wire of
80 um. They put in 10,590 and 8,727 buffers (9,482 and 7,488 nets); global
routing left 62 gcell edges short with 11.7% of the die above what detailed
routing can fill, at -437.2 ps setup; the detailed route stood at 63,265,
36,218, 10,159, 7,779, 4,165, 2,245, 2,072, 2,066, 1,907 and 1,820
markers and was stopped. Not committed.

Next steps
----------

* Bring the beat nets of ``u_dec4`` and ``u_dec5`` off M7 at their pins,
  for instance by moving unit 4 and unit 5 so that the nets leave on M5 and
  M6, or with a routing blockage on M7 over the pin groups.
* Buffer the scan enable with a tree planned for the routed layers before
  routing, and drive the partitions' beat pins into buffers at the pins.
* Bring the top's registers behind clock gates earlier, or the tag map's
  gates later, for the 100 ps skew limit.
