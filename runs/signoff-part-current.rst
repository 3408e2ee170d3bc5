Whole sign-off run of the partition on the current RTL
======================================================

This run of ``signoff run signoff/decode_part.toml --record -j 13`` checked
the partition's layout of signoff-part-frozen again, on the RTL of
``a13fa43``. The top's whole run (signoff-top-routed) failed its check of
the levels because the partition's report of signoff-part-frozen predated
the tensor writer's pipeline, and listed ``rtl/top/tensor_writer.sv`` and
``rtl/top/tensor_writer_link.sv`` as changed since. The partition's own
layout, netlist and views did not change.

::

    SIGNOFF PASS decode_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
        goals, faults, record
    PASS  slack        36 of 36 items passed, 148 s
    PASS  clocks       10 of 10 items passed, 274 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 622 s

Setup slack +173.6 ps, hold slack +10.3 ps, as in signoff-part-frozen; the
bench figures are those of the current RTL (477.4 and 151.4 symbols per
kcycle per decoder). The top's levels check was not run again after it.
