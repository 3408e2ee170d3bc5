First synthesis
===============

Both levels were synthesized at the SS corner with LVT cells first and SLVT
allowed, registers kept as written, from the RTL of commit 7ae55c2 (the
partition) and 41effc8 (the top). The top was synthesized with the
partitions as black boxes.

========================  =======  ==========  ================  =====================
Level                     Cells    Registers   Area (um2)        Planned cells
========================  =======  ==========  ================  =====================
``decode_part``           13,418   3,381       9,361 (1,836 of   24,000
                                               standard cells)
``feeder_top``            44,925   22,985      8,546             16,000 (18,000 with
                                                                 staging and gather)
========================  =======  ==========  ================  =====================

The partition came to a little over half of its planned size. The engine is
2,166 registers, 1,342 of them in the context manager, and the link
receiver, dequantize and block out together about 4,300 cells. The top came
to almost three times its plan. The tensor writer is about 23,400 cells,
because its eight 8-beat line buffers and completion queues are 13,000
flip-flops (the top has no SRAM), and link staging, the 24-entry descriptor
queue and the 32-entry tag map are most of the rest.

Decoder count
-------------

The plan sets ``NUM_DECODERS`` within 6 to 8 so that the total comes nearest
208,000 cells. With 13,418 cells a partition and 44,925 at the top, six
decoders give 125,433, seven 138,851 and eight 152,269, so eight stays, and
the floorplan of five columns and two rows stands unchanged. No cell was
added to reach a size.

Corrected sizes
---------------

The planned sizes become 13,500 cells for the partition and 46,000 for the
top (DR-19). The locked limits give 48,000 for the partition and 32,000 for
the top as planned sizes, twice the requirements' estimates. Synthesis may
hold 1.5 times the planned size, so the top's 44,925 cells lie within 48,000,
with 6% to spare.

The partition's smaller logic leaves it short of the 54% utilization that
the requirements ask for. Its outline is set by the two columns of
``fakeram_256x128`` (84 um tall each, two to a column) and the 1.5:1 aspect
limit, which give 114 by 171 um. The macros then take 39.5% of the core and
the cells 11.8% at placement, 51.3% in all.
