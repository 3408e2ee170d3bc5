Clock tree of the top
=====================

The top's registers sit behind 288 clock gates, which drive about 19,700 of
its 23,000 registers, and they are spread along the channels, strips and
margins of the L. The first trees put the top's registers far beyond the
595 ps limit, so the tree settings were chosen by short trials on the placed
top (stage ``6_stitch``), each read on placed wires at SS.

Cause
-----

A root buffer placed by hand in the middle channel, as the plan draws it,
was taken by the tree builder as a sink of its own. The builder then padded
the port's wire to it with eleven buffers (480 ps) and padded the branches
below it again, so that the whole tree reached 1,011 ps::

    [INFO CTS-0901]  Latency 757.0 - 1011.4 ps, skew 254.4 ps, largest slew at a register 50.6 ps, wire 353650 um
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 443.1 ps before its last register.

Without that root the tree is built from the clock pin. The latest branch
runs through a clock gate whose registers lie 100 um or more apart, and
every other branch is padded to it, so the depth behind the gates sets the
insertion delay. Copies of the gates, SLVT buffers up to ``BUFx24`` and up to
100 um between buffers shortened that branch.

Fix
---

The clock tree stage builds the tree from the clock pin with the settings of
the last row below. The builder reads the partition's insertion delay from
its timing views, so it clocks the partition pins about 175 ps before the
top's registers, and the two levels' registers are balanced within 2 ps.
The trunk leaves the pin at the south edge and reaches the middle channel
through the channel beside the middle bottom partition, not over it.

=========================================  =============  ==============  ==============
Tree (SS, placed wires)                    Partition      Top registers   Skew, both
                                           pins (ps)      (ps)            levels (ps)
=========================================  =============  ==============  ==============
Root by hand, LVT, leaves of 32            749 to 781     950 to 999      77
LVT, leaves of 32 within 60 um             636 to 673     831 to 878      69
Copies of the clock gates as well          484 to 514     666 to 739      81
SLVT buffers, leaves of 16 within 40 um    383 to 407     564 to 624      68
BUFx24 and 100 um between buffers          298 to 325     473 to 560      89
Same settings, flow run (new placement)    343 to 379     504 to 584      80
=========================================  =============  ==============  ==============

At FF the flow run gives partition pins at 226 to 255 ps and 82 ps of skew.

What failed or went unchecked
-----------------------------

Every figure is an estimate on placed wires. The partition pins spread over
36 ps at SS, against the 20 ps aim, and the latest register at 584 ps leaves
11 ps to the 595 ps limit, which routing will likely take. The tree was not
extracted, and the flat arrival report was not run.
