First sign-off run of the top
=============================

This is the first run of ``signoff run signoff/feeder_top.toml --record`` on
the top of run route-top-scan-order, whose detailed route does not close, at
commit 2cd4800, on 7 cores with ``-j 4``, and again on 15 cores with
``-j 12``. Neither reached a verdict: the DRC of the top's GDS covers 515
windows and took about 4 windows a minute on 12 cores, so the second run was
stopped at window 51, and no row of the top was written to runs/signoff.csv. The flat timing and
the clock arrival report (``make flat-timing``, ``make clock-arrivals``) read
the netlists and parasitics that this run exported, and the own checks read
its final DEF and netlist.

A first attempt at the same layout was stopped: its lvs check found the three
top-row partitions overlapping the row below them in the GDS (gds/cells),
because the GDS merge placed mirrored blocks as if they had no size. The merge
was mended (commit 2cd4800) and the run made again.

Result
------

::

    PASS  equiv        6 of 6 items passed, 250 s
    PASS  crossings    4 of 4 items passed, 317 s
    PASS  placement    4 of 4 items passed, 319 s
    PASS  rtl          6 of 6 items passed, 537 s
    OPEN  slack        0 of 1 items passed, 561 s
          error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 3878571, syntax error
    PASS  grid         7 of 7 items passed, 655 s
    PASS  macros       7 of 7 items passed, 900 s
    PASS  gatesim      24 of 24 items passed, 923 s
    OPEN  lvs          5 of 7 items passed, 1541 s
          fail shorts: 99 shorts: _10116_ to net40331, ...
          fail opens: 20379 of 86474 nets open: scan_in[44] (rebuffer1501/A on M1 at 0.414 169.758 um
          does not reach port scan_in[44]), ...
    OPEN  routing      3 of 19 items passed, 1992 s

The run on 15 cores gave the same items, and also::

    PASS  mutants      2 of 2 items passed, 1097 s

The extraction writes a net without connections for a net that the router
left open, and the timer stops on it, so parasitics, slack, clocks,
electrical, corners, sdc, constrained, exceptions, power and ir are open
without figures. Placement, grid, macros and gate simulation pass on the
routed top, and their pending rows were removed.

Own checks and flat runs
------------------------

==========================  ==========================================  =======
Check                       Result                                      Verdict
==========================  ==========================================  =======
scan_shift, both levels     72 of 72 chains shift through the final     PASS
                            netlists
utilization, top            85.3% of the L                              PASS
vt_share, both levels       SLVT 6.6% of cells (limit 28%)              PASS
hold_share, partition       2.64% (limit under 10%)                     PASS
hold_share, top             9.40% (limit under 8%)                      FAIL
utilization, partition      51.8% (target 54%)                          FAIL
flat_timing                 setup -36.5 ps at SS, hold -56.1 ps at SS   FAIL
                            and -62.1 ps at FF, 18,951 loaded nets
                            without parasitics
clock_arrivals              insertion 523.0 ps at SS (limit 595),       FAIL
                            partition skew at most 46.8 ps, skew
                            across both levels 184.9 ps at SS and
                            120.5 ps at FF (limit 100)
==========================  ==========================================  =======

The flat runs time the top's nets that the router left open without their
missing wires, so their figures are not a measure of the design. The widest
spread of arrivals lies among the top's registers, from 338.0 to 523.0 ps at
SS, while each partition's registers stay within 46.8 ps.

The top's hold buffers rose from 5.49% before routing to 9.40% in the final
layout, because the ECO's hold repair read the extraction of the route with
opens.

What failed or went unchecked
-----------------------------

Everything that needs the top's extracted timing is open, as listed above.
The DRC, the levels check and the record were not reached, so the run has no
verdict. The DRC alone needs about two hours on 12 cores at this size.
