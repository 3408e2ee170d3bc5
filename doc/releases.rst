Release notes
=============

A release is named by the commit that its release run built from a clean
clone. The run rebuilds both levels from the sources with ``make signoff``,
runs the sign-off command and the project's own checks, and then builds the
hand-off views with ``make handoff``. Its figures are recorded in runs/ under
the run's name and in runs/signoff.csv. A tag may mark the commit, but these
notes and the README name the commit itself.

Release 1.3
-----------

Release 1.3 is commit ``1ded404``, built by run release-1.3 (``make signoff
CPUS=0-14 SIGNOFF_FLAGS=--record`` and then ``make handoff CPUS=0-14`` in a
new clone made at that commit, with nothing changed between them). Later
commits change tests, documents and records only.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The fetch unit ends a closed segment's data at a read position at or past
  the end of its last line, in the active and the prefetch window. Before,
  a segment whose data ended one byte into a ring line right after a
  stuffed pair across the line edge was decoded with the byte after its end,
  which gave an extra block, ``BAD_CODE`` where ``SHORT`` is due, or ``OK``
  for a truncated segment.
- ``feeder_top`` places exactly ``NUM_DECODERS`` partitions and refuses a
  count outside 6 to 8 at elaboration. Partitions 6 and 7 are now the
  instances ``g_dec6.u_dec6`` and ``g_dec7.u_dec7``. Before, a count of 6
  still placed eight, and two of them wrote over the address bits of links
  0 and 1.
- The runs ``segment_end`` and ``six_decoders`` (``make segment-end``,
  ``make six-decoders``) test the two mends. ``sparse`` holds finished
  segments open in every slot of decoders 0 to 6.
- The top's ECO extracts its own route, repairs the nets that it left over
  a slew or load limit and routes them again.

Signed off
~~~~~~~~~~

Both levels gave SIGNOFF PASS (``decode_part`` 27 checks, ``feeder_top``
28 checks, with ``lock`` run on its own in the working checkout) and every
own check passed.

======================================  =====================  =====================
Figure                                  Release 1.3            Release 1.2
======================================  =====================  =====================
top setup and hold slack                +30.4 ps, +9.8 ps      +19.9 ps, +10.6 ps
partition setup and hold slack          +155.9 ps, +7.7 ps     +159.1 ps, +9.5 ps
flat setup and hold slack               +30.4 ps, +6.9 ps      +19.6 ps, +7.4 ps
insertion through both levels, SS       534.3 ps               531.7 ps
skew through both levels, SS and FF     91.6 ps, 85.8 ps       80.3 ps, 65.0 ps
partition skew                          44.8 ps                52 ps
latest tensor port register, SS and FF  508.5 ps, 346.0 ps     526.0 ps, 354.9 ps
top clock slew, TT                      38.2 ps                54.3 ps
static drop, top, pads                  1.43% VDD, 1.93% VSS   1.43% VDD, 1.93% VSS
static drop, partition                  0.38% VDD, 0.28% VSS   0.38% VDD, 0.28% VSS
hold buffers, top and partition         2.94%, 2.61%           3.09%, 2.97%
SLVT share                              7.4% of cells          7.8% of cells
mutants, top                            90% (control 80%)      93% (control 90%)
mutants, partition                      90% (control 95%)      90% (control 95%)
throughput                              481.1                  481.1
======================================  =====================  =====================

The partition's hold slack of +7.7 ps is in mode ``shift`` (``scan_en`` to a
port register); in mode ``func`` it is +9.5 ps. The mutant figures are
those of the release run, on the cases of the release commit. The one-point
drop model was not run on the release 1.3 layout.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

- The skew through both levels rose to 91.6 ps at SS and 85.8 ps at FF
  (limit 100 ps). The latest register is one of link 3's completion
  records, driven directly by their gate at the end of a 16-buffer branch
  (run release-1.3). The tree was not changed in this release.
- The placed tree's estimate still misses the routed tree (64.0 ps of skew
  at FF placed against 86.5 ps routed), for the cause traced in run
  clock-correlation.
- The runs ``segment_end`` and ``six_decoders`` are own checks outside the
  sign-off bench, so sign-off's mutants and coverage do not count them, and
  top mutant 92, which ``segment_end`` catches, survives sign-off.
- Six sign-off mutants survive at the top and four in the partition, each
  listed with its reason in doc/verification.rst. With the ``sparse`` case
  of commit ``fdd9d02`` and later the top gives 93% (control 80%, run
  mutants-1.3).
- The drop rests on the bump plan of the integration notes. Other bump
  sites need the drop checked again.

Release 1.2
-----------

Release 1.2 is commit ``a968ab6``, built by run release-1.2 (``make signoff
CPUS=0-14 SIGNOFF_FLAGS=--record`` and then ``make handoff CPUS=0-14`` in a
new clone made at that commit, with nothing changed between them). Later
commits change documents and records only.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Every extraction of the flow (the ECO, the final stage, the partition's
  timing views and clock report, the top's hand-off views) is OpenROAD's on
  a DEF of the layout with each cut's resistance in ohms, as the sign-off
  extracts. The hand-off SPEF files of both levels are the sign-off's, net
  for net, so the hand-off views give the arrivals that sign off (run
  clock-correlation).
- The flow's clock reports count from the earliest early to the latest late
  arrival, and the partition's report gives its arrivals from the input of
  its root buffer. The hold stage (placed tree), the ECO and the final stage
  list the arrival at every partition clock pin and top register, and a new
  own check, ``clock-correlation``, holds the ECO's and the final stage's
  listings within 3 ps of the flat run on the sign-off's parasitics.
- Each top clock gate is placed at the centre of its registers, and a gate
  whose registers span more than 50 um is copied, one copy for each region
  found by splitting its registers at the median (514 copies of 262
  gates; the sign-off's equivalence check proves them). The sizing of late
  gated branches at the tree stage is removed.

Signed off
~~~~~~~~~~

Both levels gave SIGNOFF PASS (``decode_part`` 28 checks, ``feeder_top``
29 checks) and every own check passed.

======================================  =====================  =====================
Figure                                  Release 1.2            Release 1.1
======================================  =====================  =====================
top setup and hold slack                +19.9 ps, +10.6 ps     +19.2 ps, +2.3 ps
partition setup and hold slack          +159.1 ps, +9.5 ps     +164.5 ps, +9.3 ps
flat setup and hold slack               +19.6 ps, +7.4 ps      +19.1 ps, +2.3 ps
insertion through both levels, SS       531.7 ps               543.3 ps
skew through both levels, SS and FF     80.3 ps, 65.0 ps       98.8 ps, 84.9 ps
partition skew                          52 ps                  52 ps
latest tensor port register, SS and FF  526.0 ps, 354.9 ps     not given on the
                                        (sign-off's and        sign-off's
                                        hand-off parasitics)   parasitics
top clock slew, TT                      54.3 ps                40.0 ps
static drop, top, pads                  1.43% VDD, 1.93% VSS   1.43% VDD, 1.92% VSS
static drop, partition                  0.38% VDD, 0.28% VSS   0.38% VDD, 0.28% VSS
hold buffers, top and partition         3.09%, 2.97%           3.55%, 2.95%
SLVT share                              7.8% of cells          7.3% of cells
mutants, top                            93% (control 90%)      93% (control 90%)
mutants, partition                      90% (control 95%)      90% (control 95%)
throughput                              481.1                  481.1
======================================  =====================  =====================

The one-point drop model was not run on the release 1.2 layout.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- The placed tree's estimate lies 18.5 ps before to 14.7 ps after the routed
  tree at SS, gate by gate (aim 10 ps). The cause is the estimate's single
  wire price for every clock net, where the router gives clock nets from
  0.107 fF and 14 ohm per um to 0.148 fF and 22 ohm per um (run
  clock-correlation). The tree is judged on the routed layout instead.
- The top's clock slew at TT rose to 54.3 ps (limit 60 ps), at the tensor
  writer's completion record registers (``record_mid``), behind a copy of
  their clock gate that the tree builder made, an ``ICGx1`` that drives its
  three registers directly (run release-1.2). A larger gate for such copies
  was not tried.
- Four sign-off mutants survive at each level. One is proved equal to the
  design, one is caught by the run ``switch``, which sign-off does not run,
  and the reasons of the rest rest on reading (doc/verification.rst).
- The drop rests on the bump plan of the integration notes. Other bump
  sites need the drop checked again.

Release 1.1
-----------

Release 1.1 is commit ``2479bb3``, built by run release-1.1 (``make signoff
CPUS=0-14 SIGNOFF_FLAGS=--record`` in a clone first made at ``a54ea2f`` and
brought to ``2479bb3`` after its first pass, as the run's record describes).
Later commits change documents and records only. The hand-off views were
built from the same build folder with ``make handoff``.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The tensor writer's link units keep only the low two bits of the context
  slot in their completion records, so no cell of the top drives nothing
  but the full adders whose carry has no weight (run
  synth-unloaded-outputs). An own check lists every output without a load.
- The reference model takes a broken ``tkeep`` and data packets of more
  than 64 bytes as the interface gives, and the ``errors`` case sends both.
  The RTL already did so.
- Four test cases were extended so that the surviving mutants of release 1.0
  are caught, among them the top's mutant 94 and the partition's mutants
  90 and 97 (run mutant-tests).
- The top's grid has M9 straps every 5.4 um, extra VDD straps over the
  partitions' middles and north ends and a strap pair in the bottom margin,
  and the bumps sit on M8 straps of their rail (run ir-top-grid). The bump
  plan that the drop rests on is in the integration notes.
- The ECO repairs hold with 12 ps in hand and repairs slew after its last
  hold round, and the tree stage sizes up the clock cells of a late gated
  branch.
- Four designed clock trunks were tried and not adopted (run
  clock-trunk-attempts). The tree builder's tree stays.

Signed off
~~~~~~~~~~

Both levels gave SIGNOFF PASS (``decode_part`` 28 checks, ``feeder_top``
29 checks) and every own check passed.

======================================  =====================  =================
Figure                                  Release 1.1            Release 1.0
======================================  =====================  =================
top setup and hold slack                +19.2 ps, +2.3 ps      +5.5 ps, +3.9 ps
partition setup and hold slack          +164.5 ps, +9.3 ps     +164.5 ps, +9.3 ps
flat setup and hold slack               +19.1 ps, +2.3 ps      +5.3 ps, +2.5 ps
insertion through both levels, SS       543.3 ps               534.7 ps
skew through both levels, SS and FF     98.8 ps, 84.9 ps       90.2 ps, 61.6 ps
partition skew                          52 ps                  53 ps
latest tensor port register, SS and FF  499.3 ps, 335.4 ps     515.4 ps, 325.0 ps
static drop, top, pads                  1.43% VDD, 1.92% VSS   2.00% VDD, 2.11% VSS
static drop, top, one point a bump      2.04% VDD, 2.30% VSS   3.17% VDD, 4.18% VSS
static drop, partition                  0.38% VDD, 0.28% VSS   0.38% VDD, 0.28% VSS
hold buffers, top and partition         3.55%, 2.95%           3.08%, 2.95%
SLVT share                              7.3% of cells          4.7% of cells
mutants, top                            93% (control 90%)      93% (control 80%)
mutants, partition                      90% (control 95%)      90% (control 85%)
throughput                              481.1                  481.1
======================================  =====================  =================

The one-point drop of release 1.1 comes from run ir-top-grid, on a layout of
the same grid made with 4 threads; the release run checked the pad model.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- The clock tree is the tree builder's. The skew through both levels rose
  to 98.8 ps at SS, 1.2 ps inside its limit, and to 84.9 ps at FF, because
  the line chain's pipeline branch comes about 28 ps after the partitions'
  latest registers on the extracted wires. The partition instances'
  earliest registers lie 17.2 ps apart (aim 5 ps). None of the four
  designed trunks passed sign-off (run clock-trunk-attempts).
- The flat hold slack is +2.3 ps at FF (aim +5 ps), with the 8 ps
  uncertainty kept.
- Four sign-off mutants survive at each level. One is proved equal to the
  design, one is caught by the run ``switch``, which sign-off does not run,
  and the reasons of the rest rest on reading (doc/verification.rst).
- The drop rests on the bump plan of the integration notes. Other bump
  sites need the drop checked again.

Release 1.0
-----------

Release 1.0 is commit ``7d4df9e``, built by run release-1.0
(``make signoff CPUS=0-14 SIGNOFF_FLAGS=--record`` from a clean clone, about
one hour). Commit ``18b94c0`` adds the run's record and the clock arrival
runs of mode ``shift`` and changes no layout script, and the hand-off views
of the release were built at commit ``781df97`` from the same build folder.

Signed off
~~~~~~~~~~

Both levels gave SIGNOFF PASS (``decode_part`` 28 checks, ``feeder_top``
29 checks) and every own check passed.

======================================  =================================
Figure                                  Release 1.0
======================================  =================================
top setup and hold slack                +5.5 ps, +3.9 ps
partition setup and hold slack          +164.5 ps, +9.3 ps
flat setup and hold slack               +5.3 ps, +2.5 ps
insertion through both levels, SS       534.7 ps
skew through both levels, SS and FF     90.2 ps, 61.6 ps
partition skew                          53 ps
latest tensor port register, SS and FF  515.4 ps, 325.0 ps
static drop, top                        2.00% VDD, 2.11% VSS
static drop, partition                  0.38% VDD, 0.28% VSS
hold buffers, top and partition         3.08%, 2.95% of cell area
SLVT share                              4.7% of cells
mutants, top and partition              93% (control 80%), 90% (85%)
throughput                              481.1 symbols per kcycle per decoder
======================================  =================================

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

These items passed every limit but were left as known weaknesses:

- Six sign-off mutants survived at each level. For the top's mutant 94
  (decoder 5 reports a bad code where it should wait for data) no run
  reached the case.
- The reference model and the RTL differed on a last data beat with a broken
  ``tkeep`` and on data packets of more than 64 bytes, which no test sent.
- 32 ``OAI221xp5`` gates in the tensor writer's link units drove nothing, and
  the top's netlist had 48 outputs without a load.
- The top's drop passed with each bump modelled as a 16 um pad on two straps
  of its rail. With one source point a bump it read 3.17% on VDD and 4.18%
  on VSS (run route-top-fences).
- The flat hold slack was +2.5 ps at FF with the 8 ps uncertainty kept.
- The clock trunk was left to the tree builder. Partition instances were
  clocked up to 26 ps apart at SS, paired by column.
