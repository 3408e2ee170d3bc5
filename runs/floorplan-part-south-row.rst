Partition floorplan with a south macro row
==========================================

The column floorplan of the partition, 114.048 by 170.640 um (19,461 um2),
lies over the 18,700 um2 that the sign-off limits allow, and its routed
utilization of 51.8% misses the 54% that the requirements ask for (design
review DR-26). Two stacked 84 um RAMs in each column set its height, and the
1.5:1 limit then sets its width. These runs take the partition through
placement and global routing on a new outline of 113.184 by 164.160 um
(18,580 um2) with the four 256x128 RAMs in a south row of two facing pairs.
The plan, section Floorplan, gives the arrangement and its derivation.

Every run was made from the synthesized netlist of the current RTL (13,418
cells, 3,381 registers) with::

    make synth-part
    make place-part check-floorplan-part build/decode_part/12_route_global.odb CPUS=8-13

The column floorplan was run the same way at ``9bb0887`` for the figures
before. The clock figures were read from the global routes with the
partition's clock report, with the parasitics estimated from global
routing in place of extraction.

Arrangements tried
------------------

The first arrangement stacked the context RAM on the inner pair, facing
west, with the segment buffer pair in the west and the lookup pair in the
east. The RAM and the pair under it formed a wall 130.8 um tall at the
middle, and the context save path ran from the symbol loop at the lookup
channel's mouth around the top of that wall to the RAM's address pins::

    Startpoint: u_engine.u_loop.decoded_outcome[1]$_DFFE_PP_
    Endpoint: u_engine.u_context_memory.u_macro
                           47.9   slack (MET)

With the context RAM moved to the northwest corner, the middle above the row
opened from one channel's mouth to the other, and the global routes took a
fifth less wire. The symbol loop's registers then settled beside the context
manager in the middle of the west half (median at x 47.9, y 114.5 um), 30 to
50 um from the lookup macros' clock pins in the east, and the lookup macros
hung on other branches of the tree than their registers::

    clock: SS u_engine.u_first_level.u_macro at 216.6 ps, widest gap to a symbol loop register +25.1 ps (limit 15)
    clock: SS u_engine.u_second_level.u_macro at 215.4 ps, widest gap to a symbol loop register +23.6 ps (limit 15)

Exchanging the pairs put the lookup pair in the west, under the context RAM
and beside the loop's registers, and the segment buffer pair in the east.
That is the arrangement kept::

    clock: SS u_engine.u_first_level.u_macro at 215.5 ps, widest gap to a symbol loop register +5.4 ps (limit 15)
    clock: SS u_engine.u_second_level.u_macro at 225.2 ps, widest gap to a symbol loop register +14.6 ps (limit 15)

Results
-------

Slacks are in ps in mode ``func``. Placed slacks are on wires estimated from
placement with ideal clocks. Global route slacks are those of the stage's
own log after its repair, with the tree built.

===============================  ==========  ===========  ===========  ==========
Figure                           Columns     Context on   Context NW,  Context NW,
                                             inner pair   lookup east  lookup west
===============================  ==========  ===========  ===========  ==========
outline (um)                     114.048 x   113.184 x    113.184 x    113.184 x
                                 170.640     164.160      164.160      164.160
placed setup WNS                 +126.1      +33.8        +58.0        +131.1
placed hold WNS                  +12.1       +10.2        +12.8        +12.0
placed utilization (check)       51.3%       53.9%        53.7%        53.7%
placed design area (um2)         9,986       not kept     not kept     9,973
first global routes, overflow    11,166      12,081       6,703        6,214
(tracks)
overflow after global routing    0           0            0            0
global route wire (um)           209,537     202,145      164,648      160,808
global route setup WNS, SS       +137.4      +50.9        +133.7       +153.0
global route hold WNS, SS        +30.5       +27.7        +28.4        +27.4
global route setup WNS, FF       +260.9      +251.6       +270.1       +267.8
global route hold WNS, FF        +10.1       +10.2        +10.1        +10.2
insertion delay, SS and FF       215.1,      not read     216.6,       235.0,
                                 132.4                    132.8        139.0
skew, SS and FF                  24.3, 15.8  not read     25.1, 18.9   27.5, 16.1
lookup against loop registers,   -11.5,      not read     +25.1,       +5.4,
first and second level, SS       -13.6                    +23.6        +14.6
the same at FF                   -6.1, -9.2  not read     +13.4,       -3.1, +3.7
                                                          +15.5
===============================  ==========  ===========  ===========  ==========

In the kept arrangement every floorplan check passes (aspect 1.450:1, seven
macros in R0 or MY, 53.7% placed utilization, halos, 206 pins on the north
edge, nothing above M5, 8 chains with 3,381 scan flops). The design area at
global routing is 10,066 um2, 54.2% of the core. The worst setup paths at
global routing run from the beat data registers to their ports (+148.4 ps on
re-estimated wires), and the first-level macro is fed at the parent level of
the tree with ``BUFx8``, the second at the leaf level with ``BUFx10``. A
picture of the placed layout was made from ``12_route_global.def`` with
openroad's ``save_image`` in the manner of the partition's picture script;
it is kept in the build folder and not committed.

Not run or open
---------------

No detailed route, extraction, ECO, sign-off or static IR drop analysis was
run on the new outline, so the routed utilization, the partition's IR drop
(0.464% of the 0.5% share on the column floorplan) and the clock figures on
extracted wires are not known. The second-level lookup macro comes within
0.4 ps of the 15 ps limit on estimated global routes. The ECO stage sizes
each macro's clock buffer again on the extracted wires, and that figure
decides. The top was not laid out on the new outline.
