Top routed around the south-row partition
=========================================

This run lays out the top around the partition of route-part-south-row
(113.184 x 164.160 um), on the RTL of the context switch change, with the
grid of route-top-straps (its band pair 1 um apart), the repair after the
clock tree keeping a quarter of each slew limit in hand, a scan enable tree
of 40 um wires, and clock leaves of at most 25 um. Every stage ran with 8
threads.

::

    floorplan: die 648.864 x 368.820 um, 1.759:1, column channels 11.664 um, row channel 11.880 um
    floorplan: middle line at y 184.410 um, notch from x 389.286 um, band 15.930 um
    clock: SS tree partition pins 264.1 to 266.4 ps, partition registers 467.5 to 490.2 ps,
           top registers 454.6 to 572.7 ps, gap +34.8 ps, skew 118.0 ps
    timing: SS repaired setup wns 14.3 ps, tns 0.0 ps, hold wns -78.6 ps
    [INFO GRT-9011] Tightest area (265.6, 342.0) (267.9, 344.3) um: 144% of what detailed
           routing can fill; 8.6% of the die is above 100%.
    timing: SS global route setup wns -277.7 ps, tns -57950.4 ps, hold wns -50.0 ps
    route: 64 router violations, 0 antenna violations
    timing: SS extracted setup wns -184.1 ps, tns -12724.0 ps, hold wns 3.5 ps
    route: 116 router violations, 0 antenna violations after the ECO
    route: 2 wiring faults in the final layout
    timing: SS final setup wns -7.9 ps, tns -46.1 ps, hold wns 14.8 ps
    timing: FF final setup wns 150.5 ps, tns 0.0 ps, hold wns 6.6 ps
    clock: SS final partition pins 257.1 to 274.3 ps, partition registers 460.5 to 498.1 ps,
           top registers 456.6 to 555.3 ps, gap +26.7 ps, skew 98.7 ps
    clock: FF final partition pins 176.3 to 186.3 ps, partition registers 296.2 to 322.2 ps,
           top registers 300.4 to 386.6 ps, gap +34.3 ps, skew 90.4 ps

The detailed route took 23 minutes to come down from 38,212 markers to 64,
where route-top-straps ended at 30 in 10 minutes. No marker is left at the
partitions' beat pins, where every earlier top route left its last ones:
the beat pins now stand at x 60.9 to 91.2 um of the partition, with the
link input to their west, and the beat nets of ``u_dec4`` and ``u_dec5`` no
longer cross other nets' M7 wires at the pin edge. The markers moved to the
north margin at x 240 to 290 um and y 340 to 355 um, above the channel
between ``u_dec6`` and ``u_dec7``, where global routing found the die's
tightest area (144%). The ECO's reroute of 796 nets took them to 116 and
left 2 opens on M1 (``net460`` and ``net516``, at y 346.6 and 352.6 um); the
ECO keeps its repairs unless the markers pass max(2 x 64, 64 + 50) = 128, so
it was kept. The cause in the north
margin was not analysed further in this run.

The flow's clock figures put the skew through both levels at 98.7 ps at SS
and 90.4 ps at FF, under the 100 ps limit, with the top's registers from
456.6 to 555.3 ps. The flat clock arrival check was not run on this layout.

Own checks on this layout's final DEF and netlist, with the partition's
final netlist (``make utilization-top hold-share-top vt-share-final`` with
the flow's final files)::

    utilization: PASS, top utilization 85.3% of the L
    hold_share: PASS, feeder_top hold buffers 4.05% of cell area (limit under 8%)
    vt_share: PASS, SLVT 7.7% of cells (limit 28%)

The partition of route-part-north-row-cut replaced the views of this run's
partition in the same build folder while the partial sign-off run below was
starting, so that run timed this layout against the later partition views,
whose insertion delay is 14.9 ps longer at SS.

Partial sign-off of this layout (``signoff run signoff/feeder_top.toml
--only slack,clocks,electrical``)::

    OPEN  electrical   1 of 13 items passed
        fail slew/func/SS: 323 pins over; worst _37330_/B2 0.5128 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst hold154291/Y 23.63 fF (at most 23.04)
    OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 72.938 ps (at most 60),
             u_writer.g_link[7].u_link/g_slot[0].g_beat[2].beat_value[15]/CLK; 321 of 22129 pins over
    OPEN  slack        30 of 36 items passed
        fail hold/func/SS: -0.016541 ns, scan_in[38] to u_scan.part_scan_in[30]/D; 26 of 45325 endpoints miss
        fail hold/func/FF: -0.019818 ns, the same path; 161 of 45325 endpoints miss

Setup passes in every mode and corner. Slew misses fell from 539 pins
(route-top-straps) to 323, and load misses from 7 to 1; the partitions'
beat pins no longer appear among them. The worst hold paths start at the
input ports (``scan_in``, ``s_axis_tdata``, ``s_axis_tvalid``), whose budgets
count from the port registers' mean clock arrival, which the shorter clock
leaves moved; the flow's own hold repair, timed without that reference,
reads +6.6 ps at FF. The cause was not traced further in this run.

The clock slew at TT got worse with leaves of 25 um (72.9 ps at 321 pins,
against 67.9 ps at 63 pins in route-top-straps), all in gather unit 7's
fence, in the crowded north margin; the shorter leaves did not cure it
there.
