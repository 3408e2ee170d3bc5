# JPEG entropy-decode tensor feeder

The feeder sits between the network-on-chip and the NPU of an edge
video-analytics chip. It takes baseline JPEG restart segments (4:2:0) for up
to 64 camera streams on a 128-bit AXI4-Stream, decodes their Huffman-coded
data in eight decode partitions, and writes one vector of 64 BF16 DCT
coefficients for every 8x8 block into the NPU tensor buffer. It is built in
ASAP7 at 900 MHz as eight hardened `decode_part` partitions, each with seven
SRAM macros, and the `feeder_top` logic that schedules segments to them and
gathers their output.

![Routed top: eight partitions around the middle channel, the notch at the
northeast (run release-1.3)](runs/feeder_top.png)

The specification is in doc/: the plan (doc/plan.rst), the ports and
protocols (doc/interface.rst), the partition and top units
(doc/partition.rst, doc/top.rst), the design review (doc/design_review.rst)
and verification (doc/verification.rst). The integration notes
(doc/integration.rst) and the release notes (doc/releases.rst) are for the
chip team. Runs are recorded in runs/.

## Status

Release 1.3 is commit `1ded404`, and both levels are signed off at it.
`make signoff` in a new clone of that commit gave SIGNOFF PASS for
`decode_part` and `feeder_top`, and every own check passed (run
release-1.3, recorded in runs/signoff.csv). `make handoff` then built every
hand-off view in the same build folder and read each one back. The figures
on this page come from commit `1ded404` and its release run unless another
run is named. Later commits change tests, documents and records only. The
`sparse` case of commit `fdd9d02` also holds finished segments open, and
the mutant figures that go with it come from the sign-off's `--only
lock,design,bench,mutants,coverage` runs of both levels on that commit (run
mutants-1.3). Release 1.2 is commit `a968ab6` (run release-1.2), release
1.1 is commit `2479bb3` (run release-1.1) and release 1.0 is commit
`7d4df9e` (run release-1.0). The release notes (doc/releases.rst) give what
each release signs off and leaves open.

Release 1.3 mends two faults of the RTL. The fetch unit ends a closed
segment's data at a read position past the end of its last line, where it
used to decode the byte after the end, and the top places exactly
`NUM_DECODERS` partitions (6 to 8), where it used to place eight whatever
the count. The runs `segment_end` and `six_decoders` test both mends
(`make segment-end`, `make six-decoders`).

The flow extracts every routed layout as the sign-off does, so the flow's
clock listings, the hand-off views and the sign-off give the same arrivals
(within 0.3 ps at the partition clock pins and 1.8 ps at the top's clock
gates, own check clock_correlation, release-1.3), and each top clock gate
stands among its registers, with copies for registers spread wider than
50 um (run clock-correlation).

The partition is a south row of facing RAM pairs in an outline of
113.184 x 164.160 um. The top is an L in a box of 648.864 x 368.820 um. Its
power mesh has M9 straps every 5.4 um for each rail over bumps that sit on
M8 straps of their rail (run ir-top-grid), and its clock tree is the tree
builder's, with the gather units' clock buffers inside their fences (run
route-top-fences) and each clock gate placed among its registers.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, mode `func` | 1.111 ns at SS and FF | partition +155.9 ps setup, +7.7 ps hold; top +30.4 ps setup, +9.8 ps hold (sign-off, every mode and corner); flat +30.4 ps setup, +6.9 ps hold across both levels | release-1.3 |
| throughput | at least 475 symbols per kcycle per decoder | 481.1 | sign-off bench run `workload` |
| sparse blocks | bounded by the tensor port | 151.4 symbols per kcycle per decoder | sign-off bench run `sparse` |
| context switch | at most 9 cycles | at most 3 cycles to never-run (99) and resumed (89) segments | `make switch-check` (run `switch`) |
| decoders | 6 to 8, total nearest 208,000 cells | 8 laid out; 8 x 14,093 + 47,445 = 160,189 cells; the RTL builds 6 to 8 and refuses other counts, and 6 is simulated | release-1.3 synthesis; `make six-decoders` |
| partition utilization | 54% | 54.5% routed | own check utilization, release-1.3 |
| partition aspect, die | within 1.5:1; at most 18,700 um2 | 113.184 x 164.160 um, 1.450:1, 18,580 um2 | release-1.3 |
| top box | 1.7 to 1.8:1, channels at most 12 um, at most 249,400 um2 | 648.9 x 368.8 um, 1.759:1, 239,314 um2, channels 11.7 and 11.9 um; 85.1% of the L in use | release-1.3 |
| insertion and skew through both levels | 595 ps; 100 ps | 534.3 ps at SS; 91.6 ps at SS and 85.8 ps at FF, the same in mode `shift`; latest tensor port register 508.5 ps at SS, the same in the hand-off table | own check clock_arrivals, release-1.3 |
| partition skew, lookup macro gap | 80 ps; 15 ps | 44.8 ps in the flat run; 6.1 and 7.2 ps at SS | own check clock_arrivals, release-1.3; route-part-north-row-cut |
| clock slew at TT | 60 ps | within the limit at every clock pin of both levels (38.2 ps at the top, 22.8 ps in the partition) | sign-off clocks check, release-1.3 |
| hold buffers | under 10% (partition), 8% (top) | 2.61% in the partition; 2.94% at the top | own check hold_share, release-1.3 |
| SLVT share | at most 28% of cells | 7.4% of both levels' final cells | own check vt_share, release-1.3 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.38% VDD, 0.28% VSS; top 1.43% VDD, 1.93% VSS with the bump plan of the integration notes (release-1.3); 2.04% and 2.30% with one point a bump (run ir-top-grid) | sign-off ir check |
| slew, load, DRC, LVS | none over, clean | none over; DRC and LVS pass at both levels | sign-off electrical, drc and lvs checks |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%, top 93% and 80% | sign-off mutants, run mutants-1.3 (90% and 80% at the top in release-1.3) |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off coverage |
| scan | 8 chains a partition, 8 at the top | 72 chains, each shifted through the final netlists | own check scan_shift |
| cells that drive nothing | none but those listed with a reason | 16 full adder carries at the top, 130 listed outputs in the partition (final netlists) | own check unloaded_outputs, release-1.3 |

## Closed and open

Closed: the specification and review tables, the protocol models, the
reference model and case generator, the RTL of both levels with the context
switch of DR-25, the testbench with twelve sign-off runs and the runs
`switch`, `segment_end` and `six_decoders`, constraints for both modes, synthesis and scan of both levels,
both layouts with their sign-off runs, the own checks, the hand-off views of
both levels (`make handoff`, described in doc/integration.rst), and the
release notes.

Open: nothing stands in a pending list. These are known weaknesses:

- The skew through both levels rose to 91.6 ps at SS and 85.8 ps at FF
  (limit 100 ps; 80.3 and 65.0 ps at release 1.2). The latest register is
  one of link 3's 33 completion records, which their gate drives directly
  at the end of a 16-buffer branch, and the earliest partition registers
  came 8.7 ps earlier at SS (run release-1.3). The tree was not changed in
  this release.
- The placed tree's estimate misses the routed tree gate by gate (aim
  10 ps; 18.5 ps before to 14.7 ps after at SS in run clock-correlation),
  because it prices every clock net alike while the router lays them on
  layers of different resistance and capacitance. At release 1.3 the placed
  tree read 64.0 ps of skew at FF against 86.5 ps routed. The tree is judged
  on the routed layout, where the flow's listings agree with the sign-off's.
- The runs `segment_end` and `six_decoders` are own checks outside the
  sign-off bench, which takes twelve runs at most and no override of the
  design's parameters, so sign-off's mutants and coverage do not count
  them. The bench does not check which fetch window retires a segment's
  last line, and the resumed segment that reaches the prefetch window's end
  test rests on fixed waits in its case. On the RTL before the mend the
  `six_decoders` run stopped at its fault limit on decoder 0, so the wrong
  addresses of decoder 1 were not themselves shown.
- Sign-off mutants that survive, each listed with its reason in
  doc/verification.rst: four in the partition (one proved equal to the
  design where the partition stands in the top, one caught by the run
  `switch`), and six at the top (16, 20, 92, 93, 98 and 109; 92 is caught
  by the run `segment_end`, which sign-off does not run, and 20, 93, 98 and
  109 were run by hand through every case with the same cycles). Except
  where a run or proof is named, the reasons rest on reading.
- Outputs without a load remain where a full adder forms the top bit of a
  sum (17 in the top's synthesized netlist, 2 in the partition's; 16 and 3
  in the final netlists) and where the partition never reads macro bits
  (127). `make unloaded-outputs` and the own checks allow exactly these,
  with their reasons in scripts/checks.mk (run synth-unloaded-outputs).
- The top's drop rests on the bump plan of the integration notes: 16 um pads
  on two M9 straps of their rail, centred on M8 straps of that rail. Other
  bump sites need the drop checked again. The one-point drop model was not
  rerun on the release 1.3 layout.

## Building

You need the ASAP7 platform of the installed flow (`$FLOW_HOME`), Python 3,
Verilator, the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their
versions. The `build` folder holds every output. To keep it in a cache folder
of your own, bind-mount that folder on `build`, because the router does not
write its reports through a symbolic link.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition flow through global placement with its checks, equivalence, the early sign-off checks, the floorplan checks, the context switch check and the check for cell outputs without a load |
| `make synth-part synth-top` | synthesis of both levels |
| `make place-part place-top` | layout of both levels through global placement and scan stitching |
| `make route-part views-part` | the partition's clock tree, routing, GDS, LEF, timing views and hand-off constraints |
| `make signoff-part` | the partition's whole sign-off run |
| `make route-top gds-top` | the top's clock tree, routing, ECO, its own GDS and the flat GDS with the partitions |
| `make signoff-top` | the top's whole sign-off run, after the partition's |
| `make own-checks` | the project's own checks on both levels' final layouts, the flat timing and the clock arrival report included |
| `make signoff` | every level from the sources to GDS, both sign-off runs and the own checks |
| `make own-checks-part` | the project's own checks on the placed partition |
| `make unloaded-outputs` | lists every cell and macro output without a load in both levels' synthesized netlists, and fails on any that is not allowed with its reason in scripts/checks.mk |
| `make check-scripts` | each own check on its bad inputs |
| `make switch-check` | the run `switch` through its own top, which measures every context switch |
| `make handoff` | the hand-off views of both levels in build/handoff, each read back by the tool that takes it |
| `make model` | the protocol models (outside CI) |
| `python3 -m model cases` | regenerate the test cases |
