Top with clock buffers in the fences and open rows in the north margin
======================================================================

This record covers the layouts of the top built from commit ``091c9d9`` on,
around the partition of route-part-north-row-cut, with 8 threads in every
stage. The baseline is that commit built from empty folders; each later
build starts from the stage that its change touched. Every layout ran from
the floorplan to the final stage in about 9 minutes.

Baseline
--------

The baseline routed clean, where route-top-south-row had ended at 116
markers (that run was laid out with the partition before its north-edge row
was cut, and its band rows uncut). A partial sign-off (``--only
slack,clocks,electrical``) of the baseline read::

    fail setup/func/SS: -0.002107 ns, u_scheduler.context_length[3] to u_scheduler.bundle_data[16]; 1 of 45333 endpoints miss
    fail hold/func/FF: -0.002442 ns, u_writer.g_link[6].u_link/g_completion[1].record[27] to g_link[6].u_link.g_entry[0].data[106]/SI; 5 endpoints miss
    fail slew/func/TT: 78.692 ps (at most 60), g_link[6].u_link.g_entry[2].data[92]/CLK; 199 of 22129 pins over
    fail slew/func/SS: 331 pins over; worst max_length36784/A 0.7095 ns (at most 0.32)
    fail capacitance/shift/SS: 20 pins over; worst max_length36639/Y 34.69 fF (at most 23.04)

The hold misses at the input ports of route-top-south-row did not appear.

Causes
------

The flow's clock report put the top's registers from 431.1 to 568.2 ps at
SS, a skew through both levels of 137.1 ps. A walk up the clock net of
every top register found the latest ones, in gather unit 3, behind a leaf
buffer 50 to 62 um away at the south end of the unit's channel fence, and
the earliest, in gather unit 6, beside theirs. The tree builder keeps its
buffers out of the fences, so every clock buffer of a unit stood at a fence
end, and in the margin fences at the gaps between them. The median
distance from a gather unit's register to its leaf buffer was 19 to 35 um,
against 3 to 5 um for the link stages and the unfenced logic.

The same held for the other buffers. The three gather unit fences of the
north margin reached the die's edge, so the buffers of the scan enable, the
repairs and the clock in the margin could stand only in the 12 um gaps
between the fences. ``max_length36783``, a HB1xp67 of the scan enable tree
at x = 266.5 um, drove loads at 292 and 383 um over 161 um of wire. The gap
between ``u_dec6`` and ``u_dec7`` is where route-top-south-row had found its
tightest global route.

Most slew misses were on the scan enable (SE pins and its tree's buffers).
With ``scan_en`` held at 0 in mode ``func`` the flow's timer reported no slew
on those nets: 72 pins over a limit with the case, 245 without it, on the
same extraction. The ECO had repaired only the scan enable nets that it
saw over a limit.

Changes
-------

==========  ====================================================================  ======================
Build       Change                                                                Stage restarted
==========  ====================================================================  ======================
B           clock buffers whose loads all lie in one group are placed at their    clock tree
            loads' centre and join that group, from the leaves up (1,392)
C           the three margin unit fences hold 1,150 um2 like a channel fence      placement
            (10.3 um deep), leaving the rows above them open
D           the ECO lifts the scan enable's case while it finds and repairs       scan stitching
            every non-clock net over a limit; hold buffers are barred from that
            repair and from the scan enable tree at placement
E           the ECO repairs setup with 25 ps in hand, since rerouting its nets    ECO
            cost D 24.7 ps (+6.3 ps before the reroute, -18.4 ps after)
F           the ECO repairs the nets that its hold buffers left over a limit,     ECO
            then hold once more
==========  ====================================================================  ======================

Results
-------

Flow figures at the final stage, and the partial sign-off runs where one
was made:

=========  ===========  ==========  ==========  ====================  =======  ========================================
Build      SS setup     Hold SS     Hold FF     Skew SS / FF          Markers  Partial sign-off
=========  ===========  ==========  ==========  ====================  =======  ========================================
baseline   -7.2 ps      11.3 ps     7.8 ps      137.1 / 101.9 ps      0        slack, clocks and electrical open
B          -0.0 ps      15.8 ps     8.0 ps      102.3 / 86.5 ps       0        stopped for C
C          +35.9 ps     18.3 ps     8.0 ps      81.3 / 55.5 ps        0        slack and clocks pass; 184 slew pins
                                                                                 (worst 0.5664 ns), 1 load pin
D          -18.4 ps     25.4 ps     7.0 ps      74.5 / 50.3 ps        0        not run
E          +13.9 ps     24.8 ps     7.9 ps      74.4 / 50.3 ps        0        slack passes; 2 slew pins (a hold
                                                                                 buffer on a scan input, 0.4003 ns)
F          +13.4 ps     25.6 ps     7.9 ps      74.5 / 50.3 ps        0        whole run signoff-top-fences: every
                                                                                 check but the drop passes
=========  ===========  ==========  ==========  ====================  =======  ========================================

The skew column is the flow's estimate from the partitions' clock reports.
Global routing of C read -50.3 ps at SS, against -184.9 ps in the baseline.
In F, global routing ended with 2 gcell edges short, and its tightest area
moved from the north margin (144% at (265.6, 342.0) um in route-top-south-row)
to the chain's pipeline fence (122% at (378.5, 115.1) um), with 4.7% of the die
above 100% against 8.6%.
Build D's tree differs from C's because the barred hold buffers changed the
scan enable tree before the clock tree was built. In C, the flow's clock
report put the tree stage's top registers from 430.8 to 501.8 ps at SS,
against 436.4 to 566.7 ps in the baseline.

Flat timing and clock arrivals
------------------------------

The own flat checks ran on build F with the netlists and parasitics that
signoff-top-fences and a whole partition run of the same partition
exported (``make clock-arrivals flat-timing``)::

    clock_arrivals: SS: top: 22129 pins, 444.5 to 534.7 ps, skew 90.2 ps
    clock_arrivals: SS: skew across both levels 90.2 ps
    clock_arrivals: FF: skew across both levels 61.6 ps
    clock_arrivals: PASS, SS insertion 535 ps, partition skew 53 ps, total skew 90 ps; FF insertion 350 ps, partition skew 30 ps, total skew 62 ps
    flat_timing: func SS: setup WNS 5.3 ps (TNS 0.0), hold WNS 22.2 ps (TNS 0.0), 0 loaded nets without parasitics
    flat_timing: func FF: setup WNS 225.5 ps (TNS 0.0), hold WNS 2.5 ps (TNS 0.0), 0 loaded nets without parasitics
    flat_timing: PASS, worst setup 5.3 ps, worst hold 2.5 ps over 4 runs

Beat and credit paths
---------------------

Design review DR-34 took the input register off the beat path to fit an
earlier cell limit. Timed on build F's extracted final layout at each
corner alone, the paths across the partition edges read:

======================================  ==============  ==============
Paths                                   Setup at SS     Hold at FF
======================================  ==============  ==============
partition beat outputs to gather units  +289.6 ps       +8.45 ps
gather units to partition beat_credit   +588.5 ps       +87.8 ps
links to partition segment inputs       +418.5 ps       not reported
======================================  ==============  ==============

The beat path keeps over a quarter of the period at SS, and its hold is
met by the same repair as every other path, so the path stays without a
register on its timing as well.

Whole sign-off run
------------------

The whole run of build F, signoff-top-fences (``signoff run
signoff/feeder_top.toml -j 13 --record``, whose last check, DRC, ended
2,546 s after the start) passed 28 checks and failed the drop::

    PASS  lvs          7 of 7 items passed, 994 s
    PASS  electrical   13 of 13 items passed, 723 s
    PASS  slack        36 of 36 items passed, 733 s
    PASS  clocks       10 of 10 items passed, 1470 s
    PASS  routing      6 of 6 items passed, 1895 s
    PASS  drc          3 of 3 items passed, 2546 s
    FAIL  ir           0 of 2 items passed, 1388 s
          fail drop/VDD: 3.1671 % (at most 2.5), 22.2 mV at u_dec6 (189.972, 246.45)
          fail drop/VSS: 4.183 % (at most 2.5), 29.3 mV at clkbuf_leaf_364_clk (316.278, 0.54)
    SIGNOFF FAIL feeder_top (not signed off): 28 passed; failed: ir

Its setup slack was +5.5 ps and its hold slack +3.9 ps. The drop map
from ``ir/VSS.voltage.csv`` put the VSS rail at 15 to 20 mV over most of the
die, with an average of 15.1 mV, and its highest points along the bottom
margin; the highest VDD points were the partitions' own supply points. The
sources were one point a bump on a 1.6 um M9 strap, while the plan models
the bumps as pads on M9. With each bump drawn as a 16 um pad on two straps of
its rail (build F's layout unchanged, ``--only ir``)::

    PASS  ir           2 of 2 items passed, 747 s
          note: static, with ideal supplies: VDD at the 1296 points of power.sources;
                VSS at the 1242 points of power.sources
    VDD: Worstcase IR drop 1.40e-02 V, Percentage drop 2.00 %
    VSS: Worstcase IR drop 1.47e-02 V, Percentage drop 2.11 %

The own checks on the exports of signoff-top-fences and of a whole
partition run of the same partition (``make -k own-checks``) all passed::

    scan_shift: PASS, 72 of 72 chains shift
    utilization: PASS, top utilization 85.2% of the L
    vt_share: PASS, SLVT 4.7% of cells (limit 28%)
    hold_share: PASS, feeder_top hold buffers 3.08% of cell area (limit under 8%)
    clock_arrivals: PASS, SS insertion 535 ps, partition skew 53 ps, total skew 90 ps
    flat_timing: PASS, worst setup 5.3 ps, worst hold 2.5 ps over 4 runs

The partition's run there was a whole run without ``--record`` (SIGNOFF PASS,
29 passed). The release run records both levels from a clean checkout.
