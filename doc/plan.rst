Feeder plan
===========

The feeder turns baseline JPEG restart segments (4:2:0) for up to 64 camera
streams into DCT-coefficient tensors for the NPU of an edge video-analytics
chip. It sits between the network-on-chip and the NPU tensor buffer, one per
chip, and does no IDCT. It is built in ASAP7 at 900 MHz (1.111 ns) at the SS
corner (0.63 V, 100 C) as two levels: ``NUM_DECODERS`` hardened decode
partitions and the top logic that schedules segments to them and gathers
their output. The ports and protocols are given in the feeder interface page,
the units in the decode partition and top logic pages.

Levels and names
----------------

==============================  =======================================
Item                            Name
==============================  =======================================
top level and its sign-off      ``feeder_top``
partition and its sign-off      ``decode_part``
partition instances             ``u_dec0`` to ``u_dec5``, ``g_dec6.u_dec6``
                                and ``g_dec7.u_dec7``
number of partitions            ``NUM_DECODERS``, 8 (the RTL accepts 6 to
                                8, and the layout is built for 8)
clock port (both levels)        ``clk``
clocks                          ``core_clk`` in mode ``func`` (1.111 ns),
                                ``scan_clk`` in mode ``shift`` (10 ns)
reset                           ``rst_n``, synchronous, active low
throughput figure               ``symbols_per_kcycle_per_decoder``
==============================  =======================================

Each partition holds seven SRAM macros, so eight partitions hold 56. The top
holds none.

Clocks, modes and reset
-----------------------

There is one clock and nothing asynchronous. Mode ``func`` times every path
at 1.111 ns with ``scan_en`` held at 0. Mode ``shift`` times every path at
10 ns with ``scan_en`` free, so that both the shift paths and the change of
``scan_en`` between shift and capture are timed. Setup uncertainty is 35 ps
and hold uncertainty 8 ps in both modes. Timing adds 5% on-chip variation
early and late, and 10% on the SRAMs, whose only timing view is typical, so
every SRAM figure is an estimate.

``rst_n`` is registered at the west edge. The top's own reset is stretched
and carried to every partition through a pipeline of registers, and each
partition registers it again at its north edge. ``s_axis_tready`` is cleared
straight from the ``rst_n`` port register and stays low until every partition
has returned its link credits. The feeder interface page, section Reset, gives
the cycles.

Scan and clock gating
---------------------

Scan is full scan with mux-D scan flops (ASAP7 ``SDFH*``, which have only an
inverted output and no asynchronous reset, so every reset is synchronous).
Each partition has 8 chains and the top has 8 of its own. All 72 chains reach
top ports: the top's chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, and
partition *i* on bits 8i+15 to 8i+8. Each partition scan output passes through
port registers at the west edge on the way in and on the way out, so that in
mode ``func`` no port path runs to a partition up to 600 um away. Each
partition chain is therefore two registers longer at the top's ports than in
the partition. Flops are
swapped for scan flops after the floorplan and stitched by location after
global placement. Clock gates are ASAP7 ``ICG`` cells behind a wrapper, with
their test enable on ``scan_en``.

Floorplan
---------

Partition. The partition is a rectangle of 113.184 by 164.160 um
(18,580 um2, aspect 1.450), with every port on its north edge on M5. Its
seven macros take 7,690 um2: four ``fakeram_256x128`` of 16.72 by 84 um, one
``fakeram7_64x256`` of 33.25 by 46.8 um, one ``fakeregfile_64x64`` of 8.36
by 28 um and one ``fakeregfile_128x64`` of 8.36 by 33.6 um. Every macro has
its pins on its west edge in R0, so a mirrored (MY) macro faces east. Macros
are never rotated.

The four 256x128 macros stand in a south row as two facing pairs, each with
its pins on a channel between its two macros. The lookup pair stands in the
west and the segment buffer pair in the east, and the inner macros of the
pairs stand back to back at the middle. The context RAM stands in the
northwest corner facing east, so that the band above the row stays open
from one channel's mouth to the other for the context manager, between the
symbol loop, fetch and the link receiver. The symbol loop's registers settle
beside the context manager, and the lookup pair under them keeps the lookup
clock within 15 ps of theirs. With the pairs exchanged, the lookup macros
were clocked 25.1 ps after a loop register at SS (run
floorplan-part-south-row). The register files stand against the east edge
facing the core, the quantization file low beside dequantize and the
coefficient file high beside block out, under the east end of the beat
pins. The pins run from 2 um east of the context RAM, because no wire can
turn over a macro, to 20 um from the northeast corner.

====================  ======================================  ===========  ==================
Macro                 Instance                                Orientation  Lower left (um)
====================  ======================================  ===========  ==================
lookup, first level   ``u_engine.u_first_level.u_macro``      MY           0, 0
lookup, second level  ``u_engine.u_second_level.u_macro``     R0           39.852, 0
segment buffer, even  ``u_engine.u_segment_even.u_macro``     MY           56.592, 0
segment buffer, odd   ``u_engine.u_segment_odd.u_macro``      R0           96.444, 0
context slots         ``u_engine.u_context_memory.u_macro``   MY           0, 117.360
quantization          ``u_quant_table.u_macro``               R0           104.814, 85.824
coefficient blocks    ``u_coef_blocks.u_macro``               R0           104.814, 128.496
====================  ======================================  ===========  ==================

Each pin channel is 23.132 um wide. Every signal of a row macro leaves its
channel northward on M3 and M5, because M1 to M4 are blocked over the macros
and M5 runs north and south. A pair has 534 pins on its channel. The 128 write
data pins of its two macros carry the same link data at equal heights and
join across the channel, so 405 wires leave it: 256 of read data, 128 of
write data, 16 of address, 4 enables and the clock. M3 and M5 give 48.6
vertical tracks per um, and the grid's straps with their via stacks take
about 13% of them, which leaves 42.2. At the 80% track use of DR-10 the 405
wires need 12.0 um, and the rest of the channel holds the read logic of
fetch and of the lookup. The row carries none of the context RAM's 521 pins
or the register files' 418, which open onto the middle.

The width is the four macros' 66.88 um and the two channels, and the height
the row's 84 um, a middle band of 33.36 um and the context RAM's 46.8 um.
Both sides lie on the grid of rows and M4 tracks (2.16 um) and of sites and
M5 tracks (0.432 um), so that mirrored copies stay on the top's tracks.
Utilization counts cells and macros over the core on the routed partition,
and the requirements ask for 54%. The 10,082 um2 of the routed partition at
RTL freeze give 54.3% of this outline, which lies under the 18,700 um2 of the
sign-off limits. The floorplan check allows at most 56% on the placed
partition, where 9,973 um2 read 53.7%, and global routing ends at 10,066 um2,
54.2% (run floorplan-part-south-row). With the top's present channels and
margins the outline gives a top box of about 648.9 by 368.8 um (1.76 to 1).
Partitions route on M1 to M5 and bring their supply straps out on M5.

Top. The top is an L inside a box of 648.9 by 368.8 um (1.759 to 1). Its
northeast corner, 40% of the width and half the height, belongs to the NPU
tensor buffer, and nothing of the feeder is placed or routed there. The
partitions stand in a grid of five columns and two rows, without the two
northeast cells. The bottom row holds five partitions in orientation R0 with
their ports facing north, and the top row three in orientation MX with their
ports facing south, so that every port edge faces one horizontal middle line.
Every channel between partitions, the middle one included, is at most 12 um
wide. A margin of 24.3 um above the top row lifts the notch's lower edge,
which lies at half the height, 15.9 um above the two eastern bottom
partitions. This band holds the tensor writer's output registers under the
notch's inner edge, where the tensor and completion ports sit. Ingress, reset
and scan pins sit on the west edge near the middle line, and the clock port at
the middle of the south edge. The top logic lives in the channels, the band
and strips of 13.8 um along the west edge and the east edge under the notch:
the ingress and scheduler in the west, the tensor port registers in the band,
and each partition's link staging fenced along its north edge, which for the
bottom row is the port edge and for the top row the north margin, since the
middle channel can't hold the top row's links as well at 60% density. Each
of the writer's gather units is fenced beside its own partition: the bottom
row's units of columns 1 to 3 west of their partitions at the far end from
the middle line, so that the scheduler keeps the west strip and the first
channels around the middle line and the chain's bottom run passes straight
along the bottom of the die (with the unit of column 3 against the middle
line the router left 5,846 markers where that run turned, run
route-top-pipeline); the top row's units in the north margin
above their partitions, beside their link stages, in fences only as deep as
their area needs, so that the margin's upper rows stay open to the buffers
of the scan enable, the clock and the repairs (run route-top-fences); and
the units of columns 4
and 5 east of their partitions, against the middle line below the band. The
chain's pipeline register is fenced at the far end of the channel between
columns 3 and 4, well below the notch's mouth, so that the western runs come
in from the west and over the partitions of column 3, and its outputs leave
east, without sharing a channel or a partition edge. Left free, the units
gathered toward the mouth, where three routes did not close (run
route-top-scan-order).
The top routes signals up to M7 and crosses the partitions on M6 and M7. M8
and M9 carry the top's power mesh. The M5 straps of the channels reach M8
through stacks of eight cut rows, whose M6 pads are 600 nm tall (M6 may span
at most 640 nm across its direction), and the band's pair of M8 straps stands
5.2 um above the bottom row's pin edge, clear of the partitions' pins (run
route-top-mesh-offset). A pair of 0.8 um M8 straps inside the bottom margin
and a narrower pair just under the notch, east of its edge, feed the rows
there, and the band's three rows next to the notch are left out, because the
grid's M5 straps stop short of the notch pins and their VDD rail reached 5 of
49 straps (static drop 9.79% before, 0.99% after, run route-top-straps). M9
carries no signal, so its straps repeat every 5.4 um for each rail, twice as
often as the M8 pairs. Two more VDD straps on M8 cross the bottom row's
middles and the top row's north edges, where the drop analysis draws the
partitions' current from their M5 straps, and every bump is centred on an M8
strap of its rail. Together these brought the top's drop with pads from
2.00% to 1.43% on VDD and from 2.11% to 1.92% on VSS (run ir-top-grid). The
bump plan is given in the integration notes.

The box follows from the partition: five columns of 113.2 um, four channels
of 11.7 um, two strips of 13.8 um and edge margins of 4.3 um come to
648.9 um, and two rows of 164.2 um with the middle channel of 11.9 um, the
south margin of 4.3 um and the north margin of 24.3 um come to 368.8 um. With
equal margins the band was 5.9 um tall, and the lines of the eight gather
units all met in it (run route-top-band), so the north margin was raised
until the band holds the port registers with room for their wires, which
leaves the box near the bottom of its 1.7 to 1.8 range.

Clock distribution
------------------

The clock comes from the chip spine at the middle of the south edge. It rises
over the middle bottom partition on M7 to a root buffer in the middle channel,
then runs east and west along the middle line to the eight partition clock
pins at the middle of each partition's port edge, and to the top's registers.
Each arm end is about 270 um of trunk from the root. Inside a partition the
SRAM clock pins hang on the same leaf level as the registers that they
exchange data with, because the symbol loop starts and ends at the lookup
macro's clock pin: a gap between macro and flop arrivals lands on the
partition's worst path for setup and hold alike.

The tree builder keeps its buffers out of the fences, which left the gather
units' leaf buffers up to 60 um from their registers. After the tree is
built, every clock buffer whose loads all lie in one fence is placed at its
loads' centre inside that fence, from the leaves up, and the skew through
both levels came to 90.2 ps at SS and 61.6 ps at FF in the flat extracted
run (run route-top-fences).

A trunk drawn by script was tried in place of the builder's upper levels: a
riser through the corridor east of the middle bottom partition, a root in
the middle channel midway between the outermost partition pins, two stages
of equal length (128.9 um each) to every partition pin, and taps for the
top's fences and areas, each aimed at the partitions' middle arrival with
delay stages. By the placement estimate it brought the skew to 57 ps at SS
and the partition pins within 10 ps. On the routed wires the pins came up to
40 ps apart, a second aim in the ECO held them to 17 ps, and sign-off then
failed the tensor port registers' skew, parasitics on 253 clock nets and
hold at FF (run clock-trunk-attempts). The routed trunk cost about 0.25 ps a
micron, so its insertion came 35 ps later than the builder's tree. The tree
builder's tree therefore stays.

Global placement sees no clock nets, so it leaves each clock gate where its
enable pulls it. At release 1.1, 150 of the 262 gates stood more than 30 um
from their registers, and the gate of the line chain's 532 pipeline
registers 118 um from theirs, so the tree ran out to the gate and back and
that branch came last. Before the tree is built, every gate whose registers
span more than 50 um is given copies, one for each part of a median split
of its registers by position, with the same clock, enable and test enable,
and each gate is placed at its registers' centre, inside their fence where
they share one. The tree builder's own gate copies follow. On the first
build with this placement the skew through both levels fell from 98.8 to
80.3 ps at SS and from 84.9 to 65.0 ps at FF, and the insertion delay from
543.3 to 531.7 ps, all read on the sign-off's parasitics (run
clock-correlation), and the release run gave the same figures (run
release-1.2). The layouts of release 1.3, built from its mended RTL, read
91.6 ps at SS and 85.8 ps at FF, with an insertion delay of 534.3 ps (run
release-1.3).

The flow's clock figures are the sign-off's. Every routed layout is
extracted as the sign-off extracts it, and skew is counted from the earliest
early to the latest late arrival, without derates. The ECO and the final
stage agree with the flat run on the sign-off's parasitics within 3 ps at
every partition clock pin and at the earliest and latest register of every
clock gate (own check ``clock-correlation``). The placed tree's estimate
lies up to 18 ps from the routed tree's (run clock-correlation), so the
tree is judged after routing.

Budgets
-------

=====================================  ===================================================
Item                                   Budget
=====================================  ===================================================
symbol loop, first cycle               macro clock-to-output about 240 ps (derated) and
                                       about 200 ps of entry select and shift decode
symbol loop, second cycle              about 180 ps of window shift and 55 ps macro setup
lookup macro against loop registers    clock arrivals within 15 ps at every corner
partition ports                        registered inside; 700 ps outside and 376 ps inside
                                       of the 1,076 ps that uncertainty leaves
ingress ports                          555 ps outside (distant router)
tensor and completion ports            445 ps outside (adjacent NPU)
insertion delay                        at most 595 ps at every register and SRAM clock pin:
                                       280 ps in the partition, 280 ps at the top to the
                                       partition pins, 35 ps of margin
skew                                   80 ps in a partition (aim 50), 100 ps across both
                                       levels (partition pins within 20 ps of each other),
                                       as the spread of arrivals without derates
hold                                   closed at SS and FF; hold buffers under 10% of cell
                                       area in a partition and 8% at the top
threshold voltage                      LVT first, SLVT where repair needs it, at most 28%
                                       of cells
static IR drop                         3% per rail: 0.5% in the partition, 2.5% at the top;
                                       4 mW for each 256x128 and 64x256 macro, 2 mW for each
                                       register file
=====================================  ===================================================

The partition port budget splits the 1,076 ps that the setup uncertainty
leaves. Inside, a port buffer, a short wire and a register's setup or
clock-to-output take about 150 ps at SS with derates, which leaves margin in
376 ps. Outside, 700 ps carries a top register's clock-to-output (about
70 ps), up to 450 um of buffered link wire (about 300 ps), the 100 ps of skew
allowed across the levels, and about 230 ps of top logic. In mode ``shift``
every port has 4 ns of the 10 ns period.

Sizes
-----

The partition was planned at 24,000 cells and the top at 16,000, which with
eight partitions gives 208,000. The first synthesis gave 13,418 cells for the
partition and 44,925 for the top, so eight decoders come nearest 208,000 at
152,269 cells, and ``NUM_DECODERS`` stays 8. The corrected planned sizes are
13,500 cells for the partition and 46,000 for the top. The sign-off limits
state 27,000 cells for the partition and 92,000 for the top, twice those
corrected sizes, and bound the outlines at their RTL-freeze values: at most
18,700 um2 for the partition, which is 54% utilization of its 10,082 um2 of
cells and macros as routed at the freeze, and at most 249,400 um2 for the
top's bounding box. The frozen partition outline (19,461 um2) lay over its
bound and was redrawn under design review DR-26 as 113.184 by 164.160 um
(18,580 um2). The run record synth-first gives the counts.

RTL freeze
----------

The RTL is frozen at commit ``2d08d13``, the last commit that changed rtl/.
From then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit and in runs/. The outline is frozen with it:

==============================  =======================================
Item                            Frozen value
==============================  =======================================
partition outline               114.048 x 170.640 um (aspect 1.496)
top bounding box                653.184 x 381.780 um (1.711 to 1)
notch                           east of x 391.878 um, north of y 190.890 um
channels                        11.664 um between columns, 11.880 um
                                between rows
==============================  =======================================

CI runs sign-off's coverage check at both levels from the freeze on.

Changes after the freeze:

=========================  ==================================================
Change                     Reason
=========================  ==================================================
tensor writer pipelined    the third top route missed at the notch's mouth,
(top only)                 where the placement drew every gather unit to
                           shorten the one-cycle line chain, which missed by
                           566 ps on global routes (run route-top-scan-order;
                           design review DR-33 and DR-34)
partition outline          the sign-off limits bound the partition's die at
113.184 x 164.160 um,      18,700 um2, under the frozen 19,461 um2, and two
top box 648.864 x          stacked 84 um RAMs need a width over 1.5:1 (design
368.820 um (1.759 to 1),   review DR-26); the four 256x128 RAMs stand in a
notch east of x 389.286    south row of facing pairs (run
um, north of y 184.410 um  floorplan-part-south-row, DR-35)
context switch (partition  a switch to a segment with an empty window took up
only)                      to 10 cycles (12 to a resumed one), over 9 (design
                           review DR-25); the shadow segment's bytes are now
                           unstuffed ahead of the switch
=========================  ==================================================

Verification
------------

The feeder interface page is the specification that the reference model in
model/ and the testbench in tb/ are written from. Two Murphi models in
protocol/ check the message protocol and the context manager's save and
restore pipeline. The verification page gives the model, the test cases, the
testbench runs and their results. Sign-off is the installed ``signoff``
command, configured in signoff/ for ``decode_part`` and ``feeder_top``.
