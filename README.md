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

The design is not signed off. The partition `decode_part` passes its whole
sign-off run (SIGNOFF PASS, run signoff-part-south-row, recorded in
runs/signoff.csv) on the layout of commit `029f5ed`: a south row of facing
RAM pairs in an outline of 113.184 x 164.160 um (18,580 um2, under the
18,700 um2 limit), 54.6% utilization, and the context switch of design
review DR-25, which now takes at most 3 cycles. The top `feeder_top` was
laid out around that outline (run route-top-south-row, commit `102f8fe`,
with the partition before its north-edge row was cut). Its static drop came
to 0.99% on VDD and 1.27% on VSS once the band's top rows and the bottom
margin were strapped (run route-top-straps, against 9.79% and 3.90%), and
its beat-pin shorts are gone; its route now ends at 116 markers and 2 opens
in the north margin above the channel between `u_dec6` and `u_dec7`, where
global routing found the die's tightest area. A partial sign-off of that
layout passes setup everywhere; open are hold on paths from the input ports (up to 19.8 ps at FF, against
budgets counted from the port registers' mean clock arrival), 323 pins over
the slew limit, one over its load limit, and a clock slew of 72.9 ps at TT
(limit 60 ps) in gather unit 7's fence. No whole top
sign-off run, flat timing or clock arrival report was made on the new
outline; the last ones are those of signoff-top-routed on the earlier
outline. Figures are from the runs named beside them (records in runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, mode `func` | 1.111 ns at SS and FF | partition +164.4 ps setup, +9.3 ps hold (extracted, all corners); top setup met in every mode and corner, hold -19.8 ps at FF (161 ends, on paths from the input ports); flat timing not run on this outline | signoff-part-south-row, route-top-south-row (partial sign-off) |
| throughput | at least 475 symbols per kcycle per decoder | 481.1 | sign-off bench run `workload`, signoff-part-south-row |
| sparse blocks | bounded by the tensor port | 151.4 symbols per kcycle per decoder | sign-off bench run `sparse`, signoff-part-south-row |
| context switch | at most 9 cycles | at most 3 cycles to never-run (99) and resumed (89) segments | `make switch-check` (run `switch`) |
| decoders | 6 to 8, total nearest 208,000 cells | 8; 8 x 14,116 + 47,703 = 160,631 cells | signoff-part-south-row, top synthesis |
| partition utilization | 54% | 54.6% routed | own check utilization on signoff-part-south-row |
| partition aspect, die | within 1.5:1; at most 18,700 um2 | 113.184 x 164.160 um, 1.450:1, 18,580 um2 | signoff-part-south-row |
| top box | 1.7 to 1.8:1, channels at most 12 um, at most 249,400 um2 | 648.9 x 368.8 um, 1.759:1, 239,314 um2, channels 11.7 and 11.9 um; 85.3% of the L in use | route-top-south-row |
| partition insertion delay, skew | 280 ps share; 80 ps | 238.7 ps; 33.3 ps at SS | route-part-north-row-cut (flow's clock report), clocks check of signoff-part-south-row passes |
| lookup macro against loop registers | within 15 ps | 6.1 and 7.2 ps at SS | route-part-north-row-cut |
| insertion and skew through both levels | 595 ps; 100 ps | flow's estimate 98.7 ps at SS and 90.4 ps at FF; the flat clock arrival check was not run on this outline (152.1 ps on the earlier one) | route-top-south-row, signoff-top-routed |
| hold buffers | under 10% (partition), 8% (top) | 2.95% in the partition; 4.05% at the top | own check hold_share on signoff-part-south-row and route-top-south-row |
| SLVT share | at most 28% of cells | 7.7% of both levels' final cells | own check vt_share on route-top-south-row |
| static IR drop | 0.5% partition, 2.5% top | partition 0.38% VDD, 0.28% VSS; top 0.99% VDD, 1.27% VSS | signoff-part-south-row, route-top-straps (partial sign-off) |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 85%, top 93% and 85% | sign-off mutants (partition: signoff-part-south-row) |
| coverage | 90% of lines and branches | partition 100% and 99.7%, top 100% and 100% | sign-off coverage |
| scan | 8 chains a partition, 8 at the top | 72 chains; shift simulated through the final netlists of the earlier outline only | own check scan_shift on signoff-top-routed |

## Closed and open

Closed: the specification and review tables, the protocol models, the
reference model and case generator, the RTL of both levels with the context
switch of DR-25, the testbench with twelve sign-off runs and the run
`switch`, constraints for both modes, synthesis of both levels, scan in both
levels, the partition from its south-row floorplan to a signed-off GDS with
its LEF, Liberty views and hand-off constraints, the top's static IR drop,
and `make handoff`, which builds and reads back both levels' views
(run handoff-views, on the earlier outline).

Open, each with its figure in signoff/pending: the top's route in the north
margin (116 markers, 2 opens); hold on paths from the input ports and the
slews at 323 pins; the clock slew at TT in the north margin; the flat timing and the
clock arrival report, not yet run on the new outline; a whole top sign-off run on
the new outline; release 1.0.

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
