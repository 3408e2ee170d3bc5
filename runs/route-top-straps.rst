Top route with the margin and band straps and a planned scan enable tree
========================================================================

The whole sign-off run signoff-top-routed left the top with a static drop of
9.79% on VDD and 3.90% on VSS, 508 pins over the slew limit and 8 beat pins
of ``u_dec0`` over their load limit. This run, route-top-straps, is the
layout of route-top-mesh-offset (the partition of signoff-part-current, the
netlist of ``a13fa43``) with the changes below, laid out with 8 threads in
every stage. Its sign-off was a partial run of the power, IR, slack, clock
and electrical checks (``signoff run signoff/feeder_top.toml --only
power,ir,slack,clocks,electrical``).

Causes
------

A drop analysis of the placed layout of route-top-mesh-offset, with the
bump sites as sources, put every large drop in the band's top two rows
under the notch: 48.7% at the output buffers of the tensor port at
y = 190.35 um, against about 1% everywhere else in the band. The VDD rail
at y = 190.35 um joined only 5 of the band's 49 VDD straps on M5, since the
grid builder stops the straps short of the notch pins at y = 189.83 um. The
sign-off run's worst VDD point, ``output37622`` at (511.6, 190.35), is on
that rail. The worst VSS point lay at the bottom edge, whose margin rows
have M5 straps that stop at the partitions' halos and no M8 strap above
them; their current ran along the rails to the column channels.

The scan enable nets that the placement stages buffered over 250 um, and
the nets of the repairs' buffers, came out of the route with slews far over
their placement estimates.

Changes
-------

============================  ================================================================
Change                        Script
============================  ================================================================
band's top three rows under   floorplan: rows whose top lies within three row heights of the
the notch cut                 notch end at its west edge
M8 pair over the bottom       grid: one pair of 1.6 um straps at y = 0.1 to 4.3 um
margin
M8 pair at the band's top     grid: one pair of 1 um straps 1.4 um under the notch, east of
                              the notch edge only (a temporary M8 obstruction keeps it off
                              the top partitions' pin edge); 1 um wide because the grid
                              builder drops 1.6 um straps this close to the notch
scan enable tree              scan stitching: the scan enable's nets repaired alone with
                              wires of at most 60 um, a third of the slew limit in hand
partition output nets         repair after the clock tree: the nets on the partitions'
                              output pins repaired alone with a fifth of each limit in hand
============================  ================================================================

Results
-------

::

    timing: SS global route setup wns -167.6 ps, tns -6266.3 ps, hold wns -11.8 ps
    route: 30 router violations, 0 antenna violations
    route: 34 router violations, 0 antenna violations after the ECO
    timing: SS final setup wns -7.1 ps, tns -16.5 ps, hold wns 15.5 ps
    timing: FF final setup wns 195.9 ps, tns 0.0 ps, hold wns 7.9 ps
    clock: SS final partition pins 275.2 to 312.6 ps, partition registers 449.0 to 508.1 ps,
           top registers 438.1 to 532.9 ps, gap +7.0 ps, skew 94.8 ps

Partial sign-off::

    PASS  power        3 of 3 items passed
    ir    VDD worst 0.99% (clkbuf_12_2__f_clk at 258.98, 114.21), VSS worst 1.27%
          (clone_3_u_writer_u_gather_gate_u_cell at 394.09, 115.56)
    OPEN  slack        fail setup/func/SS: -0.004591 ns, u_scheduler.link_space[0][2] to
          u_scheduler.u_tag_map.g_tag[6].u_progress_gate.u_cell/ENA; 1 of 45052 endpoints miss
          fail hold/func/FF and hold/shift/FF: -0.001801 ns, scan_in[1] to
          u_writer.g_link[5].u_link/g_completion[1].record[19]/SI; 2 endpoints miss
    OPEN  clocks       fail slew/func/TT: 67.937 ps (at most 60),
          g_link[7].u_link.g_entry[3].data[5]/CLK; 63 of 22129 pins over
    OPEN  electrical   fail slew/func/SS: 539 pins over; worst max_length37746/A 0.6764 ns
          fail capacitance/func/SS: 7 pins over; worst u_dec0/beat_data[75] 28.41 fF (23.04)

=====================  ==========================  =====================
Figure                 signoff-top-routed          route-top-straps
=====================  ==========================  =====================
static drop VDD        9.79%                       0.99%
static drop VSS        3.90%                       1.27%
router markers         50                          34
setup at SS (flow)     -16.3 ps                    -7.1 ps
slew misses, SS        508 pins                    539 pins
load misses, SS        8 pins                      7 pins
clock slew at TT       65.3 ps, 90 pins            67.9 ps, 63 pins
=====================  ==========================  =====================

The drop is now within the top's 2.5% share on both rails. The drop
figures are read from the IR check's own reports (``ir/VDD.log`` and
``ir/VSS.log`` of this run's output folder); the check's verdict line had not
been printed when the run was read. The 34 router markers are still M7 shorts at the beat
pins of ``u_dec4`` (29) and ``u_dec5`` (4), and one M8 spacing marker
between the new band pair's straps, 0.6 um apart; the pair is 1 um apart
from the next run on.

Slew got no better. Of the 539 pins over the limit, 88 are the scan enable
tree's own buffers (``max_length*``), 105 the inputs of repair buffers
(``load_slew*``), 94 the partitions' beat and address pins, and 39 clock gate
enables: placement's wire estimate is short of the routed wires across the
board, and a register output drives each beat pin in the partition. The
next run keeps a quarter of each slew limit in hand in the repair after the
clock tree, cuts the scan enable's wires to 40 um, and gives the
partition's outputs drivers of strength 4 that repairs may not take away.
The clock slew misses in link 7's fence in the north margin, where leaves of
40 um in a fence 3.2 um deep came out long; the next run's leaves span at
most 25 um.
