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
northeast (run route-top-fences)](runs/feeder_top.png)

The specification is in doc/: the plan (doc/plan.rst), the ports and
protocols (doc/interface.rst), the partition and top units
(doc/partition.rst, doc/top.rst), the design review (doc/design_review.rst)
and verification (doc/verification.rst). Runs are recorded in runs/.

## Status

Both levels are signed off, and release 1.0 is tagged `v1.0`. From a clean
checkout of commit `7d4df9e`, `make signoff` laid out both levels and
gave SIGNOFF PASS for `decode_part` and `feeder_top`, and every own check
passed (run release-1.0, recorded in runs/signoff.csv). `make handoff` then
built every hand-off view and read each one back. The figures below come
from that run unless another run is named (records in runs/). Later commits
add the clock arrival runs of mode `shift`, and change the top's power grid,
its bump plan and the ECO's hold repair (run ir-top-grid). That layout,
made with 4 threads, passed sign-off's drop (1.43% on VDD, 1.92% on VSS),
grid, routing, LVS, slack (+22.0 ps setup, +1.85 ps hold), electrical and
clock checks. Its whole sign-off run, the 8-thread build that `make` makes
and the hand-off views are still to be made.

The partition is a south row of facing RAM pairs in an outline of
113.184 x 164.160 um. The top is an L in a box of 648.864 x 368.820 um. Its
gather units' clock buffers stand inside their fences, and the north
margin's fences leave the rows above them open to buffers (run
route-top-fences), which brought the skew through both levels from 137 ps
to 90 ps and cleared the route, the slews and the clock slew.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, mode `func` | 1.111 ns at SS and FF | partition +164.5 ps setup, +9.3 ps hold; top +5.5 ps setup, +3.9 ps hold (sign-off, every mode and corner); flat +5.3 ps setup, +2.5 ps hold across both levels | release-1.0 |
| throughput | at least 475 symbols per kcycle per decoder | 481.1 | sign-off bench run `workload` |
| sparse blocks | bounded by the tensor port | 151.4 symbols per kcycle per decoder | sign-off bench run `sparse` |
| context switch | at most 9 cycles | at most 3 cycles to never-run (99) and resumed (89) segments | `make switch-check` (run `switch`) |
| decoders | 6 to 8, total nearest 208,000 cells | 8; 8 x 14,116 + 47,695 = 160,623 cells | release-1.0 synthesis |
| partition utilization | 54% | 54.6% routed | own check utilization |
| partition aspect, die | within 1.5:1; at most 18,700 um2 | 113.184 x 164.160 um, 1.450:1, 18,580 um2 | release-1.0 |
| top box | 1.7 to 1.8:1, channels at most 12 um, at most 249,400 um2 | 648.9 x 368.8 um, 1.759:1, 239,314 um2, channels 11.7 and 11.9 um; 85.2% of the L in use | release-1.0 |
| insertion and skew through both levels | 595 ps; 100 ps | 534.7 ps at SS; 90.2 ps at SS and 61.6 ps at FF, the same in mode `shift`; latest tensor port register 515.4 ps at SS (hand-off table) | own check clock_arrivals |
| partition skew, lookup macro gap | 80 ps; 15 ps | 53 ps in the flat run; 6.1 and 7.2 ps at SS | own check clock_arrivals; route-part-north-row-cut |
| clock slew at TT | 60 ps | within the limit at every clock pin of both levels | sign-off clocks check |
| hold buffers | under 10% (partition), 8% (top) | 2.95% in the partition; 3.08% at the top | own check hold_share |
| SLVT share | at most 28% of cells | 4.7% of both levels' final cells | own check vt_share |
| static IR drop | 0.5% partition, 2.5% top | partition 0.38% VDD, 0.28% VSS; top 1.43% VDD, 1.92% VSS with the bump plan of the integration notes, 2.04% and 2.30% with one point a bump | sign-off ir check; top: run ir-top-grid |
| slew, load, DRC, LVS | none over, clean | none over; DRC and LVS pass at both levels | sign-off electrical, drc and lvs checks |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 85%, top 93% and 80% | sign-off mutants |
| coverage | 90% of lines and branches | partition 100% and 99.7%, top 100% and 99.9% | sign-off coverage |
| scan | 8 chains a partition, 8 at the top | 72 chains, each shifted through the final netlists | own check scan_shift |

## Closed and open

Closed: the specification and review tables, the protocol models, the
reference model and case generator, the RTL of both levels with the context
switch of DR-25, the testbench with twelve sign-off runs and the run
`switch`, constraints for both modes, synthesis and scan of both levels,
both layouts with their sign-off runs, the own checks, and the hand-off views
of both levels (`make handoff`, described in doc/integration.rst).

Open: nothing stands in a pending list. These are known weaknesses:

- Six sign-off mutants survive at each level, each listed with its reason in
  doc/verification.rst. For the top's mutant 94 (decoder 5 reports a bad
  code where it should wait for data) a better run is still to be written.
  Two hand-made mutants of the fetch unit's second window survive the run
  `switch`.
- The reference model and the RTL differ on a broken `tkeep` and on data
  packets over 64 bytes, which no test sends.
- 32 `OAI221xp5` gates in the link units drive nothing, and the top's
  netlist has 48 outputs without a load.
- The top's drop rests on the bump plan of the integration notes: 16 um pads
  on two M9 straps of their rail, centred on M8 straps of that rail. Fed at
  one point a bump at the same sites, it reads 2.04% on VDD and 2.30% on VSS
  (run ir-top-grid). Other bump sites need the drop checked again.
- The flat hold slack is +2.5 ps at FF, with the 8 ps uncertainty kept.
- The trunk was left to the tree builder, not drawn on M6 and M7 with wider
  rules; the skew through both levels met its limit without it.

## Building

You need the ASAP7 platform of the installed flow (`$FLOW_HOME`), Python 3,
Verilator, the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their
versions. The `build` folder holds every output. To keep it in a cache folder
of your own, bind-mount that folder on `build`, because the router does not
write its reports through a symbolic link.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition flow through global placement with its checks, equivalence, the early sign-off checks, the floorplan checks and the context switch check |
| `make synth-part synth-top` | synthesis of both levels |
| `make place-part place-top` | layout of both levels through global placement and scan stitching |
| `make route-part views-part` | the partition's clock tree, routing, GDS, LEF, timing views and hand-off constraints |
| `make signoff-part` | the partition's whole sign-off run |
| `make route-top gds-top` | the top's clock tree, routing, ECO, its own GDS and the flat GDS with the partitions |
| `make signoff-top` | the top's whole sign-off run, after the partition's |
| `make own-checks` | the project's own checks on both levels' final layouts, the flat timing and the clock arrival report included |
| `make signoff` | every level from the sources to GDS, both sign-off runs and the own checks |
| `make own-checks-part` | the project's own checks on the placed partition |
| `make check-scripts` | each own check on its bad inputs |
| `make switch-check` | the run `switch` through its own top, which measures every context switch |
| `make handoff` | the hand-off views of both levels in build/handoff, each read back by the tool that takes it |
| `make model` | the protocol models (outside CI) |
| `python3 -m model cases` | regenerate the test cases |
