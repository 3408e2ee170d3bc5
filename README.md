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
northeast (run route-top-mesh-offset)](runs/feeder_top.png)

The specification is in doc/: the plan (doc/plan.rst), the ports and
protocols (doc/interface.rst), the partition and top units
(doc/partition.rst, doc/top.rst), the design review (doc/design_review.rst)
and verification (doc/verification.rst). Runs are recorded in runs/.

## Status

The figures below come from commit `cbe8045` and the runs named beside them
(records in runs/), unless a row names another run. The design is not signed
off. The RTL is frozen (doc/plan.rst, section RTL freeze); the tensor writer
changed once after the freeze, for the top's route (design review DR-33 and
DR-34). The partition `decode_part` passes its whole sign-off run (SIGNOFF
PASS, run signoff-part-frozen, made again on the current RTL as
signoff-part-current), with its own utilization check open. The top
`feeder_top` goes through every stage to GDS. Its detailed route now ends
at 50 router markers, all at two groups of partition beat pins, with no
opens (run route-top-mesh-offset; 6,218 markers before), and its whole
sign-off run on that layout (signoff-top-routed, recorded in
runs/signoff.csv) gives SIGNOFF FAIL. Its DRC, extraction, power, constraint and exception
checks pass (some of them failed only on stale pending rows, now removed);
open are the route's 51 markers and LVS's 46 shorts at those pins, setup at
SS by 4.1 ps and hold at FF by 2.7 ps (3 ends each), slew at 508 pins, clock
slew at TT in one unit, and static IR drop; the check of the levels failed
because the partition's report predated the tensor writer's change, and the
partition's whole run was made again on the current RTL (run
signoff-part-current).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, mode `func` | 1.111 ns at SS and FF | partition routed +173.5 ps setup, +10.3 ps hold (SS to FF, extracted); top -4.1 ps setup at SS (3 ends), -2.7 ps hold at FF (3 ends); flat across both levels -5.2 ps setup at SS, -3.8 ps hold at FF | signoff-part-frozen, signoff-top-routed (flat: make flat-timing) |
| throughput | at least 475 symbols per kcycle per decoder | 477.4 | testbench run `workload` on the RTL of `a13fa43` |
| sparse blocks | bounded by the tensor port | 151.4 symbols per kcycle per decoder | testbench run `sparse` on the RTL of `a13fa43` |
| context switch | at most 9 cycles | 3 cycles between resumed segments; up to 10 to a new segment (DR-25, open) | engine unit bench, design review |
| decoders | 6 to 8, total nearest 208,000 cells | 8; 8 x 13,411 + 47,703 = 154,991 cells | signoff-part-frozen, synthesis of `a13fa43` |
| partition utilization | 54% | 51.8% routed (open) | signoff-part-frozen |
| partition aspect | within 1.5:1 | 114.0 x 170.6 um, 1.496:1 | signoff-part-frozen |
| top box | 1.7 to 1.8:1, channels at most 12 um | 653.2 x 381.8 um, 1.711:1, channels 11.7 and 11.9 um; 85.6% of the L in use | route-top-mesh-offset |
| partition insertion delay, skew | 280 ps share; 80 ps | 195.5 ps; 21.7 ps at SS | signoff-part-frozen |
| lookup macro against loop registers | within 15 ps | 8.7 ps at SS | signoff-part-frozen |
| insertion and skew through both levels | 595 ps; 100 ps | 593.4 ps; 152.1 ps at SS and 134.0 ps at FF, spread by the top's own registers (open) | signoff-top-routed (make clock-arrivals) |
| hold buffers | under 10% (partition), 8% (top) | 2.64% in the partition; 3.70% at the top | signoff-part-frozen, own check hold_share on signoff-top-routed |
| SLVT share | at most 28% of cells | 9.7% of both levels' final cells | own check vt_share on signoff-top-routed |
| static IR drop | 0.5% partition, 2.5% top | 0.464% in the partition; top 9.79% on VDD and 3.90% on VSS (open) | signoff-part-frozen, signoff-top-routed |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 85%, top 93% and 85% | testbench, sign-off mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | 8 chains a partition, 8 at the top | 72 of 72 chains shift through the final netlists of both levels | own check scan_shift on signoff-top-routed |

## Closed and open

Closed: the specification and review tables, the protocol models, the
reference model and case generator, the frozen RTL of both levels, the
testbench with twelve passing runs, constraints for both modes, synthesis of
both levels, scan in both levels with 72 chains that shift through the final
netlists, the partition from placement to a signed-off GDS with its LEF,
Liberty views and hand-off constraints, and the top from placement to GDS and
the flat GDS, with a whole sign-off run, the flat timing and the clock
arrival report made on its final layout. In the top's sign-off run the
extraction, power, constraint and exception checks pass, and LVS finds no
open.

Open, each with its figure in signoff/pending: the top's 51 router markers
and 46 shorts at two groups of partition beat pins; the top's setup and hold
misses of a few ps, in sign-off and in the flat timing; slews over the limit
at 508 pins and the clock slew at TT; the top's static IR drop, which the
mesh change of route-top-mesh-offset worsened under the tensor port
registers and along the bottom edge; the skew across both levels (152.1 ps
against 100 ps), spread by the top's own registers; the partition's 54%
utilization; the context switch of DR-25 from the third design review.

## Building

You need the ASAP7 platform of the installed flow (`$FLOW_HOME`), Python 3,
Verilator, the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their
versions. The `build` folder holds every output. To keep it in a cache folder
of your own, bind-mount that folder on `build`, because the router does not
write its reports through a symbolic link.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition flow through global placement with its checks, equivalence, the early sign-off checks and the floorplan checks |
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
| `make model` | the protocol models (outside CI) |
| `python3 -m model cases` | regenerate the test cases |
