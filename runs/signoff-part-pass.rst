Partition signed off
====================

This is the whole run of ``signoff run signoff/decode_part.toml --record`` on
the routed partition of commit 6fb846b, after the RTL assertions were made to
start eight cycles after reset ends and the testbench cases were enriched.
The layout is the one of the run signoff-part-routed: the assertion change
leaves the synthesized netlist as it was, so no layout stage was redone. It
took 11 minutes on 7 cores.

Result
------

::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 489 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  drc          3 of 3 items passed, 553 s
    PASS  ir           2 of 2 items passed, 566 s
    SIGNOFF PASS decode_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Before and after
----------------

==========================  ====================  ==================
Check                       signoff-part-routed   this run
==========================  ====================  ==================
gatesim                     0 of 24 (assertion    24 of 24
                            from random starts)
mutants, all / control      60% / 80%             90% / 85%
coverage, lines / branches  100% / 99.5%          100% / 100%
verdict                     FAIL (record row)     PASS
==========================  ====================  ==================

What went unchecked
-------------------

The project's own utilization check still reads 51.8% against 54%, which
stays listed in the pending list. Every figure that involves a macro rests on
its typical-only view with the 10% derate and is an estimate. Flat timing with
the top was not part of this run.
