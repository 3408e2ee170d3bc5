Integration notes
=================

These notes are for you if you place the feeder in a chip. The ports and
protocols are given in the feeder interface page, and the floorplan, clocking
and budgets in the plan.

Placement in the chip
---------------------

The feeder is an L-shaped block. Its northeast corner, 40% of the width and
half the height, is left for the NPU tensor buffer: the feeder places and
routes nothing there. The tensor and completion ports sit on the notch's
horizontal inner edge, facing the tensor buffer. Ingress, reset and scan
ports sit on the west edge near the middle line, and the clock port at the
middle of the south edge, where the chip's clock spine reaches it. The feeder
routes signals on M1 to M7 and uses M8 and M9 for its power mesh, which you
feed from bumps on M9 about 50 um apart for each rail.

Clock
-----

Drive ``clk`` from the spine at the south edge. The feeder's insertion delay
from that port to every register and SRAM clock pin is at most 595 ps, so that
the tensor port's registers match the NPU's tree. The hand-off report of
clock arrivals gives the earliest and latest arrival at every register and
SRAM clock pin, from the flat extracted run. Port budgets count from the mean
arrival at the port registers.

=====================  ==============  ==========================
Ports                  Outside budget  Source
=====================  ==============  ==========================
``s_axis_*``           555 ps          the distant router
``tbuf_*``, ``cpl_*``  445 ps          the adjacent NPU
other ports            555 ps
every port, ``shift``  4.0 ns
=====================  ==============  ==========================

Reset sequence
--------------

``rst_n`` is synchronous and active low, and one cycle of low is enough.
Follow these steps after every reset of the feeder:

1. Stop the packet that you were sending when the reset came. Send none of
   its remaining beats, and start again with a header beat. A beat that
   follows on after the reset would be parsed as a header.
2. Wait for ``s_axis_tready``. Counting the first edge at which ``rst_n`` is
   sampled high as edge 0, it is high from the cycle after edge 27, so the
   first beat is taken at edge 28.
3. Load the Huffman image and every quantization slot that your descriptors
   will name. Reset cleared every table valid flag, and a descriptor that needs
   a table that is not valid is rejected.
4. Send again every segment that had no completion before the reset. Tensor
   writes and completions that had not been transferred at the reset are lost.

Upstream rules
--------------

Keep the four rules of the interface page (section Segment life) at all
times. They keep the feeder free of deadlock. Choose restart intervals so
that no segment is longer than 8,192 bytes. Give every data packet but a
segment's last a multiple of 16 bytes, and interleave the data packets of
open segments, so that the decoders are supplied at 64 bits a cycle or more.
A table load waits until the segments that use its table have finished, and a
Huffman image load waits until every decoder has finished, so load tables
between groups of segments, not among them.

Completions
-----------

Every descriptor gives exactly one completion, after the last tensor write of
its segment has been accepted. Completions with status ``NO_SEGMENT`` belong
to a dropped packet and name no segment: never retire a segment on one. The
order of completions, and of tensor writes of different segments, is free.

Scan
----

Scan has 72 chains, 8 of the top's own on ``scan_in[7:0]`` and
``scan_out[7:0]``, and 8 for each partition *i* on bits 8i+15 to 8i+8. Each
partition chain passes a port register at the west edge on the way in and on
the way out, so it is two registers longer at the top's ports than inside the
partition. Every scan flop has only an inverted output, so each chain inverts
at every flop. Hold ``scan_en`` at 0 in mission mode.

Hand-off views
--------------

The hand-off views are the partition's LEF abstract and its Liberty timing
models for SS, TT and FF, each written in a session of its own from
constraints without a driving cell; the partition constraints with their port
budgets; the GDS of the partition, of the top and of the flat merge; the
netlists, SPEF and SDC of both levels; and the report of clock arrivals from
the flat extracted run. The Makefile builds those of the partition; the top's
come with its routed layout, which is not built yet. The run records say which
views have been built, and from which run.
