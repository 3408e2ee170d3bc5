Release 1.0
===========

The release run built both levels from a clean clone of commit ``7d4df9e``
with ``make signoff CPUS=0-14 SIGNOFF_FLAGS=--record``: synthesis, both
layouts, both whole sign-off runs and every own check. The layout stages ran
with 8 threads, and every figure of the flow came out as in build F of
route-top-fences. It took about an hour; the top's sign-off run ended with
its DRC check 2,307 s after it started.

::

    SIGNOFF PASS decode_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feeder_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================  =======================  =======================
Figure                ``decode_part``          ``feeder_top``
====================  =======================  =======================
setup slack, SS       +164.5 ps                +5.5 ps
hold slack, FF        +9.3 ps                  +3.9 ps
static drop           0.38% VDD, 0.28% VSS     2.00% VDD, 2.11% VSS
clock skew (figure)   32.1 ps                  71.9 ps
clock slew, TT        29.4 ps                  36.6 ps
mutants               90%, control 85%         93%, control 80%
lines, branches       100%, 99.7%              100%, 99.9%
power                 52.7 mW                  435.0 mW with the partitions
====================  =======================  =======================

The own checks of the same run::

    xcheck: PASS in 0.2 s
    scan_shift: PASS, 8 of 8 chains shift
    scan_shift: PASS, 72 of 72 chains shift
    utilization: PASS, partition utilization 54.6% (target 54%)
    utilization: PASS, top utilization 85.2% of the L
    vt_share: PASS, SLVT 4.7% of cells (limit 28%)
    hold_share: PASS, decode_part hold buffers 2.95% of cell area (limit under 10%)
    hold_share: PASS, feeder_top hold buffers 3.08% of cell area (limit under 8%)
    clock_arrivals: PASS, SS insertion 535 ps, partition skew 53 ps, total skew 90 ps; FF insertion 350 ps, partition skew 30 ps, total skew 62 ps
    flat_timing: PASS, worst setup 5.3 ps, worst hold 2.5 ps over 4 runs

The run ``switch`` passed too (``BENCH PASS``).

Hand-off views
--------------

The clone was then brought to commit ``781df97``, which changes no layout
script and adds the clock arrival runs of mode ``shift``, and ``make
handoff`` built and read back every view without redoing a layout stage
(``handoff: every view in build/handoff is written and read back``). Its
flat clock arrivals on the hand-off netlists and parasitics, without
derates, per instance (mode ``shift`` gave the same figures):

===========  ======================  ======================
Instance     SS                      FF
===========  ======================  ======================
``u_dec0``   465.4 to 519.2 ps       304.8 to 335.3 ps
``u_dec1``   466.6 to 520.3 ps       305.8 to 336.2 ps
``u_dec2``   440.3 to 494.6 ps       280.0 to 310.0 ps
``u_dec3``   446.9 to 500.0 ps       288.2 to 318.0 ps
``u_dec4``   446.6 to 499.6 ps       289.6 to 319.4 ps
``u_dec5``   465.4 to 519.2 ps       304.8 to 335.2 ps
``u_dec6``   466.6 to 520.3 ps       305.7 to 336.1 ps
``u_dec7``   440.3 to 494.6 ps       280.0 to 309.9 ps
top          433.5 to 518.0 ps       278.7 to 337.4 ps
===========  ======================  ======================

::

    clock_arrivals: SS: skew across both levels 86.8 ps, from u_writer.record_mid[1][24]$_DFF_P_/CLK
                    to u_dec1/u_engine.u_context.slot_lines[23][4]$_SDFFE_PP0P_/CLK
    clock_arrivals: FF: skew across both levels 58.7 ps
    clock_arrivals: PASS, SS insertion 520 ps, partition skew 54 ps, total skew 87 ps; FF insertion 337 ps,
                    partition skew 30 ps, total skew 59 ps; SS_shift ... the same; FF_shift ... the same

The partitions pair up by column (``u_dec0`` with ``u_dec5`` and so on),
because the tree is mirrored about the middle line. The 562 tensor and
completion port registers are clocked from 481.5 to 515.4 ps at SS and from
306.1 to 325.0 ps at FF, in both modes, so the latest arrival that the NPU's
tree must match is 515.4 ps at SS and 325.0 ps at FF.

The own clock arrival check in ``make signoff`` read sign-off's extraction
and was run in mode ``func`` only, because commit ``7d4df9e`` had no shift
runs; ``make clock-arrivals`` on the release build at ``781df97`` gave the
shift runs.

::

    make clock-arrivals (release build, 781df97)
    clock_arrivals: PASS, SS insertion 535 ps, partition skew 53 ps, total skew 90 ps; FF insertion 350 ps,
                    partition skew 30 ps, total skew 62 ps; SS_shift ... the same; FF_shift ... the same
