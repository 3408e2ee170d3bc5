# JPEG entropy-decode tensor feeder

The feeder sits between the network-on-chip and the NPU of an edge
video-analytics chip. It takes baseline JPEG restart segments (4:2:0) for up
to 64 camera streams on a 128-bit AXI4-Stream, decodes their Huffman-coded
data in eight decode partitions, and writes one vector of 64 BF16 DCT
coefficients for every 8x8 block into the NPU tensor buffer. It is built in
ASAP7 at 900 MHz as eight hardened `decode_part` partitions, each with seven
SRAM macros, and the `feeder_top` logic that schedules segments to them and
gathers their output.

![Routed top, not clean: eight partitions around the middle channel, the notch
at the northeast (run route-top-pipeline)](runs/feeder_top.png)

The specification is in doc/: the plan (doc/plan.rst), the ports and
protocols (doc/interface.rst), the partition and top units
(doc/partition.rst, doc/top.rst), the design review (doc/design_review.rst)
and verification (doc/verification.rst). Runs are recorded in runs/.

## Status

The figures below come from commit `e14ef76` and the runs named beside them
(records in runs/), unless a row names another run. The design is not signed
off. The RTL is frozen (doc/plan.rst, section RTL freeze); the tensor writer
changed once after the freeze, for the top's route (design review DR-33 and
DR-34). The partition `decode_part` passes its whole sign-off run (SIGNOFF
PASS, run signoff-part-frozen), with its own utilization check open. The top
`feeder_top` went through every stage to GDS and through a whole sign-off
run with a verdict, SIGNOFF FAIL, on the layout of the third route (run
signoff-top-whole), whose detailed route left 20,379 opens. With the
pipelined tensor writer and each gather unit fenced beside its partition,
the top's detailed route ends at 6,218 router markers (30,344 before), 5,846
of them in one hot spot at the foot of one unit's fence (run
route-top-pipeline); it does not close yet, and no sign-off run has been made
on that layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, mode `func` | 1.111 ns at SS and FF | partition routed +173.5 ps setup, +10.3 ps hold (SS to FF, extracted); top, flat on the route with opens: -36.5 ps setup at SS, -62.1 ps hold at FF | signoff-part-frozen, signoff-top-first (make flat-timing) |
| throughput | at least 475 symbols per kcycle per decoder | 477.4 | testbench run `workload` on the RTL of `a13fa43` |
| sparse blocks | bounded by the tensor port | 151.4 symbols per kcycle per decoder | testbench run `sparse` on the RTL of `a13fa43` |
| context switch | at most 9 cycles | 3 cycles between resumed segments; up to 10 to a new segment (DR-25, open) | engine unit bench, design review |
| decoders | 6 to 8, total nearest 208,000 cells | 8; 8 x 13,411 + 47,703 = 154,991 cells | signoff-part-frozen, synthesis of `a13fa43` |
| partition utilization | 54% | 51.8% routed (open) | signoff-part-frozen |
| partition aspect | within 1.5:1 | 114.0 x 170.6 um, 1.496:1 | signoff-part-frozen |
| top box | 1.7 to 1.8:1, channels at most 12 um | 653.2 x 381.8 um, 1.711:1, channels 11.7 and 11.9 um | route-top-scan-order |
| partition insertion delay, skew | 280 ps share; 80 ps | 195.5 ps; 21.7 ps at SS | signoff-part-frozen |
| lookup macro against loop registers | within 15 ps | 8.7 ps at SS | signoff-part-frozen |
| insertion and skew through both levels | 595 ps; 100 ps | 523.0 ps; 184.9 ps at SS and 120.5 ps at FF among the top's registers, on the route with opens (open) | signoff-top-first (make clock-arrivals) |
| hold buffers | under 10% (partition), 8% (top) | 2.64% in the partition; 2.39% at the top on the final layout, whose hold at FF misses by 25.3 ps without the ECO's repairs | signoff-part-frozen, route-top-pipeline |
| SLVT share | at most 28% of cells | 6.6% of both levels' final cells | own check vt_share on signoff-top-first |
| static IR drop | 0.5% partition, 2.5% top | 0.464% in the partition; top not measured (route with opens) | signoff-part-frozen |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 85%, top 93% and 85% | testbench, sign-off mutants |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | 8 chains a partition, 8 at the top | 72 of 72 chains shift through the final netlists of both levels | own check scan_shift on signoff-top-first |

## Closed and open

Closed: the specification and review tables, the protocol models, the
reference model and case generator, the frozen RTL of both levels, the
testbench with twelve passing runs, constraints for both modes, synthesis of
both levels, scan in both levels with 72 chains that shift through the final
netlists, the partition from placement to a signed-off GDS with its LEF,
Liberty views and hand-off constraints, and the top from placement to GDS and
the flat GDS, with the flat timing and the clock arrival report made on it.

Open, each with its figure in signoff/pending: the top's detailed route
(four layouts have missed; the last leaves one hot spot), and with it the
top's DRC, LVS, extraction, timing, power and IR drop, and the flat timing and
the skew across both levels; DRC markers on the grid's M5 to M8 via stacks in
the channels (M6 width, V7 enclosure) found by the whole run; the top's row in
runs/signoff.csv; the top's hold-buffer share after the ECO; the partition's
54% utilization; the context switch of DR-25 from the third design review.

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
