# JPEG entropy-decode tensor feeder

The feeder sits between the network-on-chip and the NPU of an edge
video-analytics chip. It takes baseline JPEG restart segments (4:2:0) for up
to 64 camera streams on a 128-bit AXI4-Stream, decodes their Huffman-coded
data in eight decode partitions, and writes one vector of 64 BF16 DCT
coefficients for every 8x8 block into the NPU tensor buffer. It is built in
ASAP7 at 900 MHz as eight hardened `decode_part` partitions, each with seven
SRAM macros, and the `feeder_top` logic that schedules segments to them and
gathers their output.

![Placed top: eight partitions around the middle channel, the notch at the
northeast](runs/feeder_top.png)

The specification is in doc/: the plan (doc/plan.rst), the ports and
protocols (doc/interface.rst), the partition and top units
(doc/partition.rst, doc/top.rst), the design review (doc/design_review.rst)
and verification (doc/verification.rst). Runs are recorded in runs/.

## Status

The partition's figures below come from commit `57f8571` and the top's from
commit `ff72f49`, each from the run named beside it (records in runs/). The
design is not signed off. The partition `decode_part` passes its whole
sign-off run (SIGNOFF PASS, run signoff-part-pass), with its own utilization
check open. The top `feeder_top` is placed, has its clock tree and global
route at 900 MHz, and its detailed route does not close yet (73,190 router
markers, run route-top-chain), so the top's GDS and sign-off, the flat timing
and the hand-off views of the top are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, mode `func` | 1.111 ns at SS and FF | partition routed +173.5 ps setup, +10.3 ps hold (SS to FF, extracted); top +33.6 ps after repair on placed wires with the tree built, -659.2 ps on global routes | signoff-part-pass, route-top-chain |
| throughput | at least 475 symbols per kcycle per decoder | 479.1 | testbench run `workload` on the RTL |
| sparse blocks | bounded by the tensor port | 152.1 symbols per kcycle per decoder | testbench run `sparse` on the RTL |
| context switch | at most 9 cycles | 3 cycles between resumed segments; up to 10 to a new segment (DR-25, open) | engine unit bench, design review |
| decoders | 6 to 8, total nearest 208,000 cells | 8; 8 x 13,418 + 46,168 = 153,512 cells | synth-first, route-top-chain |
| partition utilization | 54% | 51.8% routed (open) | signoff-part-pass |
| partition aspect | within 1.5:1 | 114.0 x 170.6 um, 1.496:1 | signoff-part-pass |
| top box | 1.7 to 1.8:1, channels at most 12 um | 653.2 x 381.8 um, 1.711:1, channels 11.7 and 11.9 um | route-top-chain |
| partition insertion delay, skew | 280 ps share; 80 ps | 195.5 ps; 22.7 ps at SS | signoff-part-pass |
| lookup macro against loop registers | within 15 ps | 8.7 ps at SS | signoff-part-pass |
| insertion and skew through both levels | 595 ps; 100 ps | 487.7 to 534.0 ps at registers, 52.8 ps at SS, estimated on placed wires; not measured flat | route-top-chain |
| hold buffers | under 10% (partition), 8% (top) | 2.64% in the partition; 9.58% at the top before routing (open) | signoff-part-pass, route-top-chain |
| SLVT share | at most 28% of cells | 2.0% in the partition, about 10% at the placed top | signoff-part-pass, own check vt_share |
| static IR drop | 0.5% partition, 2.5% top | 0.464% in the partition; top not measured | signoff-part-pass |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 85%, top 93% and 85% | testbench, sign-off mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | 8 chains a partition, 8 at the top | 72 chains shift through in simulation | own check scan_shift |

## Closed and open

Closed: the specification and review tables, the protocol models, the
reference model and case generator, the RTL of both levels, the testbench with
twelve passing runs, constraints for both modes, synthesis of both levels,
placement of both levels with scan stitched, and the partition from
placement to a signed-off GDS with its LEF, Liberty views and hand-off
constraints.

Open, each with its figure in signoff/pending: the top's detailed route,
hold-buffer share, GDS and sign-off; flat timing and the clock arrival report across both
levels; the partition's 54% utilization; the context switch of DR-25 from
the third design review. The deadlock of DR-24 is fixed and covered by the
run `queue_abort`.

## Building

You need the ASAP7 platform of the installed flow (`$FLOW_HOME`), Python 3,
Verilator, the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst lists with their
versions. The `build` folder holds every output; point it at a cache folder
of your own if you like (`ln -s /var/cache/feeder/build build`).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks at both levels, the partition flow through global placement with its checks, equivalence, the early sign-off checks and the floorplan checks |
| `make synth-part synth-top` | synthesis of both levels |
| `make place-part place-top` | layout of both levels through global placement and scan stitching |
| `make route-part views-part` | the partition's clock tree, routing, GDS, LEF, timing views and hand-off constraints |
| `make signoff-part` | the partition's whole sign-off run |
| `make own-checks-part` | the project's own checks on the placed partition |
| `make check-scripts` | each own check on its bad inputs |
| `make model` | the protocol models (outside CI) |
| `python3 -m model cases` | regenerate the test cases |
