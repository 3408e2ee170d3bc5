Partition signed off at the RTL freeze
======================================

This is the whole run of ``signoff run signoff/decode_part.toml --record``
on the partition built from an empty build folder with the frozen RTL, its
final stage and GDS redone at commit 2cd4800. The layout scripts now take the
layout tool's own options from tools/, and the GDS merge places mirrored
macros by their LEF size and writes no timestamps. The LEF, Liberty views,
final DEF, netlist and hand-off constraints were byte-identical with those of
the build before these changes. The run took 16 minutes on 7 cores, beside the
top's run.

Result
------

::

    PASS  lvs          7 of 7 items passed, 180 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  ir           2 of 2 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 711 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  mutants      2 of 2 items passed, 978 s
    SIGNOFF PASS decode_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures in runs/signoff.csv are those of signoff-part-pass: setup slack
+173.6 ps, hold slack +10.3 ps, 13,411 cells, 52.7 mW.

What went unchecked
-------------------

The project's own utilization check still reads 51.8% against 54%, which stays
in the pending list. Every figure that involves a macro rests on its
typical-only view with the 10% derate and is an estimate.
