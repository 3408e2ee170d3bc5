Detailed route with the register files off the row grid
========================================================

The first detailed routes of the partition ended with supply spacing
markers at the edges of the two register files, while every signal net
routed clean. Global routing had no overflow in any of these runs.

Cause
-----

The register files are 28.0 and 33.6 um high, which is no whole number of
0.27 um rows, and the floorplan placed them on the M4 track grid alone. The
top edge of ``fakeregfile_64x64`` then lay 14 nm below a row boundary, so the
M1 and M2 rails of the row above ran 5 nm from the macro's obstruction.
Keeping each edge 0.054 um off the boundary cleared the rails, but the via
stacks that join the M2 rails to the M5 straps widen on M4 to about 0.07 um
from the rail, and two of them still came too close to the top edge of
``fakeregfile_128x64``. The router's report gave these markers, all of them
metal spacing between VDD and the macro:

=================================  =====  ===============================
Macro edge                         Layer  Place (um)
=================================  =====  ===============================
``u_quant_table.u_macro`` top      M1     x 30.73 to 39.09, y 140.66
``u_quant_table.u_macro`` top      M2     x 30.73 to 39.09, y 140.66
``u_quant_table.u_macro`` bottom   M4     x 33.75 to 33.86, y 112.60
``u_coef_blocks.u_macro`` top      M4     x 76.95 to 77.06, y 140.59
``u_coef_blocks.u_macro`` top      M4     x 82.33 to 82.43, y 140.59
=================================  =====  ===============================

The first three are from the first route, the last two from the second.

Fix
---

The floorplan now places each register file on the first M4 track below its
planned height at which the bottom edge is at least 0.1 um above the row
boundary under it and the top edge at least 0.1 um below the boundary over
it. Both files moved down by less than 0.15 um (``fakeregfile_128x64`` to
y = 106.896, ``fakeregfile_64x64`` to y = 112.56). Routing then closed with
no marker, and the routed layout has stayed clean since, through the ECO
stage.

=============================  ===================  ===================  ===========
Floorplan of the register      Router markers       Setup WNS at global  Overflow
files                                               route, SS (ps)
=============================  ===================  ===================  ===========
On the M4 tracks alone         3 (M1, M2, M4)       +59.0                0
Edges 0.054 um off the rows    2 (M4)               +152.9               0
Edges 0.1 um off the rows      0                    +93.3                0
=============================  ===================  ===================  ===========

The slack differs between the runs mostly because the clock tree stage
changed between them, not the floorplan. The big RAMs and the context RAM
already clear the rails by 0.18 um or more and were not moved. ASAP7 has no
antenna rules, so the antenna check finds nothing on any of these layouts.
The area of these runs was not recorded.
