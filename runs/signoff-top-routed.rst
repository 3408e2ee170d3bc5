Whole sign-off run of the routed top
====================================

This run of ``signoff run signoff/feeder_top.toml --record -j 13`` on 13
cores checked the top of run route-top-mesh-offset (layout of commit
``cbe8045``, RTL of ``a13fa43``), whose detailed route leaves 50 router
markers and no open. It ran every check to its end, DRC included, gave a
verdict and wrote the top's row of runs/signoff.csv. The partition's views
are those of signoff-part-frozen.

Verdict
-------

::

    SIGNOFF FAIL feeder_top (not signed off): 15 passed; failed: power, drc, corners,
        parasitics, sdc, constrained, exceptions, levels, record; open: routing, ir, lvs,
        slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, coverage, structure, bench, placement, equiv,
crossings, rtl, gatesim, mutants, grid, macros, goals. The check ``levels``
failed because the partition's own sign-off report (signoff-part-frozen)
predates the tensor writer's pipeline, two files of which it lists as
changed since; the partition's whole run was made again on the current RTL
after this run (signoff-part-current), so the next top run can judge it.

Eight checks (power, drc, corners, parasitics, sdc, constrained, exceptions
and record) failed only on pending rows of the earlier layouts under which
nothing fails any more; those rows are removed. Their own items pass: the
extraction has no open net, the corners agree, the power figures (436.2 mW)
and every constraint and exception check pass, and the DRC deck finds no
judged marker.

Timing
------

::

        fail setup/func/SS: -0.004063 ns (at least 0), u_writer.select_pending[3]$_SDFFE_PP0P_/QN
             to u_writer.grant_select[1]$_SDFFE_PP0P_/D; 3 of 45099 endpoints miss, by 0.01015 ns in all
        fail hold/func/FF: -0.002737 ns (at least 0), u_dec6/beat_data[120] to
             u_writer.g_link[6].u_link/g_slot[1].g_beat[0].beat_value[120]$_DFF_P_/D; 3 of 45099 endpoints miss
        fail hold/shift/FF: -0.002737 ns (at least 0), the same path; 3 of 67717 endpoints miss

33 of the 36 slack items pass. The flat timing across both levels, on this
run's exports (``make flat-timing``), reads -5.2 ps setup at SS in ``func``
(a scan output port register to ``scan_out[42]``) and -3.8 ps hold at FF in
both modes (``u_dec4``'s beat register to unit 4's slot register), with
every loaded net annotated.

Electrical and clocks
---------------------

::

        fail slew/func/SS: 508 pins over; worst load_slew234760/A 1.112 ns (at most 0.32),
             load_slew234757/Y 1.042 ns (at most 0.32)
        fail capacitance/func/SS: 8 pins over; worst u_dec0/beat_data[126] 26.73 fF (at most 23.04)
        fail slew/clock/TT: 65.314 ps (at most 60), in unit 7; 90 of 22129 pins over

The ``load_slew2347xx`` buffers are those that the ECO put on scan enable
nets; routed, some of their nets again came out long. The other pins over
the slew limit are the partitions' beat pins and the buffers they drive.
The clock slew misses at TT alone, in unit 7 in the north margin.

The own clock arrival report (``make clock-arrivals``) gives an insertion
delay of at most 593.4 ps (limit 595), a partition skew of at most 42 ps,
and a skew across both levels of 152.1 ps at SS and 134.0 ps at FF (limit
100 ps): the top's own registers span 441.2 to 593.4 ps at SS.

IR drop
-------

::

        fail drop/VDD: 9.7851 % (at most 2.5), 68.5 mV at output37622 (511.596, 190.35)
        fail drop/VSS: 3.9024 % (at most 2.5), 27.3 mV at clkbuf_leaf_36__17992_ (394.254, 4.32)

The worst VDD drop lies in the band under the notch, in the fence of the
tensor port registers against the middle line; the worst VSS drop at the
bottom edge, at the chain's pipeline register. Read from the grid's strap
positions, not confirmed by another run: moving the band's M8 pair 5.2 um
above the bottom row's pin edge (route-top-mesh-offset) took away the VDD
strap at 186.2 to 187.8 um under that fence, whose next strap up is cut by
the notch, and the VDD strap at 2.6 to 4.2 um along the bottom edge. The
layouts before had no IR figure, because their extraction stopped the
timer.

Routing, LVS and DRC
--------------------

::

        fail rules/Lef58EolKeepOut/M6: 3 (_17374_ and _17375_ at 85.540 187.008 um, ...)
        fail rules/Lef58SpacingEndOfLine/M6: 1 (_17374_ and _17375_ at 85.540 187.024 um)
        fail rules/Short/M7: 47 (_00897_ and _17379_ at 88.656 186.800 um,
             _14581_ and net13751 at 584.016 175.024 um, ...)
    FAIL  drc          3 of 4 items passed, 6360 s
        note: the deck ran on 515 of the die's 2574 windows; --seed draws others
        note: 293480 markers lie in 16 rules that stock blocks break too, and are not judged

        fail shorts: 46 shorts: _14622_ to net17196, _14720_ to net17230, _14661_ to net17248,
             net17252 to net43044, _14684_ to net28695 and 41 more

The routing check's 51 markers are the router's, at the beat pins of
``u_dec4`` and ``u_dec5``; LVS finds no open, and its 46 shorts are the same
places. The DRC deck, on the same 515 windows as signoff-top-whole, judges
no marker: the M6.W.2 and V7.M7.EN.1 markers of the grid's stacks (2,337
and 328 in signoff-top-whole) are gone with the stacks of eight cut rows,
and the router's few M2 to M4 faults of that layout with its route. The
DRC took 6,360 s on 13 cores.

Own checks on this run's exports
--------------------------------

::

    utilization: PASS, top utilization 85.6% of the L
    hold_share: PASS, feeder_top hold buffers 3.70% of cell area (limit under 8%)
    vt_share: PASS, SLVT 9.7% of cells (limit 28%)
    scan_shift: PASS, 72 of 72 chains shift
    flat_timing: FAIL, 3 misses, worst setup -5.2 ps, worst hold -3.8 ps over 4 runs
    clock_arrivals: FAIL, 2 misses, SS insertion 593 ps, partition skew 42 ps, total skew 152 ps;
        FF insertion 428 ps, partition skew 25 ps, total skew 134 ps
