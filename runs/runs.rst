Runs
====

Each row is a run that decided something; its record, where it has one, is
in this folder under the run's name. Slacks are in ps at SS in mode ``func``
unless the record says otherwise. Placed runs use wires estimated from
placement and ideal clocks. Areas are the placed or routed design area,
macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - synth-first
     - 2026-12-22
     - both
     - synthesis
     - met by estimate
     - 0
     - n/a
     - n/a
     - n/a
     - 9,361 and 8,546
     - n/a
   * - place-part-first
     - 2026-12-22
     - decode_part
     - global placement, 8 chains stitched
     - +127.6
     - 0
     - +12.6
     - n/a
     - n/a
     - 9,994
     - 51.3%
   * - place-top-first
     - 2026-12-22
     - feeder_top
     - global placement, 8 chains stitched
     - -25.3
     - -83
     - +13.4
     - n/a
     - n/a
     - 168,282
     - n/a
   * - place-top-scanports
     - 2026-12-22
     - feeder_top
     - global placement, 8 chains stitched
     - -19.0
     - -30.2
     - +8.0
     - n/a
     - n/a
     - 168,542
     - 89.4% of the L
   * - route-part-rail-gap
     - 2026-12-22
     - decode_part
     - detailed route
     - +59.0 at global route
     - 0
     - +29.1 at global route
     - 0
     - 3 router markers
     - not recorded
     - not recorded
   * - cts-part-macro-branch
     - 2026-12-22
     - decode_part
     - final database, trial tree
     - +169.2
     - 0
     - +30.6
     - 0
     - 0 router markers, no deck run
     - 10,070
     - 51.7%
   * - signoff-part-first
     - 2026-12-22
     - decode_part
     - whole sign-off
     - +154.7
     - 0
     - +30.4
     - 0
     - 0
     - 10,071
     - 51.7%
   * - signoff-part-routed
     - 2026-12-22
     - decode_part
     - whole sign-off
     - +173.5
     - 0
     - +30.8
     - 0
     - 0
     - 10,082
     - 51.8%
   * - signoff-part-pass
     - 2026-12-22
     - decode_part
     - whole sign-off, SIGNOFF PASS
     - +173.5
     - 0
     - +10.3
     - 0
     - 0
     - 10,082
     - 51.8%
   * - cts-top-tree
     - 2026-12-22
     - feeder_top
     - clock tree, placed wires
     - -237.5 after repair
     - -39,494
     - +3.0 at FF
     - n/a
     - n/a
     - not recorded
     - 91.0% of the L
   * - route-top-band
     - 2026-12-22
     - feeder_top
     - detailed route, not closed
     - -617.7 at global route
     - -109,843
     - -152.7
     - 1,333 gcell edges
     - 50,063 router markers
     - not recorded
     - 91.0% of the L
   * - route-top-margin
     - 2026-12-22
     - feeder_top
     - global route
     - -610.1 at global route (+36.9 placed, repaired)
     - -86,202
     - +8.8 at FF, placed
     - 1,059 gcell edges
     - not routed to the end
     - not recorded
     - n/a
   * - route-top-chain
     - 2026-12-22
     - feeder_top
     - detailed route, not closed
     - -659.2 at global route (+33.6 placed, repaired)
     - -58,077
     - -101.8 at FF on global routes (+8.1 placed)
     - 21 gcell edges
     - 73,190 router markers
     - 13,932 cells (hold shift stage)
     - n/a
   * - route-top-scan-order
     - 2026-12-22
     - feeder_top
     - GDS; detailed route not closed
     - -53.9 final (+81.4 placed, -566.5 at global route)
     - -238
     - -64.5 at FF, final
     - 0 gcell edges (global route on real tracks)
     - 30,344 router markers; 29,732 after the ECO (20,379 opens)
     - 13,337 cells (hold shift stage)
     - 85.3% of the L
   * - signoff-part-frozen
     - 2026-12-22
     - decode_part
     - whole sign-off run, SIGNOFF PASS
     - +173.5
     - 0
     - +10.3
     - 0
     - 0
     - 10,082
     - 51.8%
   * - signoff-top-first
     - 2026-12-22
     - feeder_top
     - sign-off run stopped in DRC, no verdict
     - -36.5 flat at SS on the route with opens
     - -136
     - -62.1 flat at FF
     - n/a
     - 20,379 opens and 99 shorts in sign-off's LVS
     - 13,337 cells (hold shift stage)
     - 85.3% of the L
   * - signoff-top-whole
     - 2026-12-23
     - feeder_top
     - whole sign-off run of route-top-scan-order's layout, SIGNOFF FAIL
     - n/a (extraction of open nets stops the timer)
     - n/a
     - n/a
     - n/a
     - 20,379 opens in LVS; DRC 2,337 M6.W.2 and 328 V7.M7.EN.1 among 2,676 judged markers
     - 13,337 cells (hold shift stage)
     - 85.3% of the L
   * - route-top-pipeline-crossing
     - 2026-12-23
     - feeder_top
     - detailed route stopped (pipelined writer, register against the middle line in channel 2-3)
     - +48.1 placed
     - 0 placed
     - +2.6 placed
     - 183 gcell edges
     - about 21,000 router markers after five iterations
     - n/a
     - n/a
   * - route-top-pipeline-foot
     - 2026-12-23
     - feeder_top
     - detailed route stopped (register at the far end of channel 2-3)
     - +42.3 placed
     - 0 placed
     - n/a
     - 3,278 gcell edges
     - 49,976 router markers after four iterations
     - n/a
     - n/a
   * - route-top-pipeline
     - 2026-12-23
     - feeder_top
     - detailed route, not closed (register at the far end of channel 3-4)
     - -35.7 placed, -353.1 at global route
     - -109 placed
     - -80.2 at FF on global routes
     - 332 gcell edges
     - 6,218 router markers, 5,846 of them at the foot of unit 2's fence
     - n/a
     - n/a
   * - route-top-far-unit
     - 2026-12-23
     - feeder_top
     - final layout (gather unit 2 at the far end of its channel, grid stacks of eight cut rows)
     - -213.5 at global route, -119.4 final
     - -10,839 final
     - +8.0 at FF final
     - 1 gcell edge
     - 118 router markers after the detailed route, 86 after the ECO
     - n/a
     - n/a
   * - route-top-mesh-offset
     - 2026-12-23
     - feeder_top
     - final layout and GDS (the band's M8 pair off the pin edges), layout of signoff-top-routed
     - -257.0 at global route, -16.3 final
     - -79.5 final
     - +0.7 at FF final
     - 5 gcell edges
     - 38 router markers after the detailed route, 50 after the ECO
     - 14,568 of top cells (final)
     - 85.6% of the L
   * - route-top-short-wires
     - 2026-12-23
     - feeder_top
     - detailed route stopped (wires of at most 80 um before routing; not committed)
     - -437.2 at global route
     - -192,969 at global route
     - -71.5 at FF on global routes
     - 62 gcell edges
     - 1,820 router markers after ten iterations
     - n/a
     - n/a
   * - signoff-top-routed
     - 2026-12-23
     - feeder_top
     - whole sign-off run of route-top-mesh-offset's layout, SIGNOFF FAIL, recorded
     - -4.1 (3 ends)
     - -10
     - -2.7 at FF (3 ends)
     - n/a
     - DRC none judged; 51 routing markers; 46 shorts in LVS
     - 14,568 of top cells
     - 85.6% of the L
   * - signoff-part-current
     - 2026-12-23
     - decode_part
     - whole sign-off run of the frozen partition on the current RTL, SIGNOFF PASS, recorded
     - +173.6
     - 0
     - +10.3 at FF
     - n/a
     - none judged
     - 19,461 (die)
     - 51.8%
   * - floorplan-part-south-row
     - 2026-12-23
     - decode_part
     - global route of the south-row floorplan
     - +153.0
     - 0
     - +27.4
     - 0
     - n/a
     - 10,066
     - 54.2%
   * - route-part-south-row
     - 2026-12-23
     - decode_part
     - routed, views, whole sign-off run: SIGNOFF FAIL on VSS drop 1.50%
     - +98.6
     - 0
     - +10.0 at FF
     - 0
     - 1 router marker
     - 18,580 (die)
     - 54.5%
   * - route-part-north-row-cut
     - 2026-12-23
     - decode_part
     - routed, views, the north-edge row left out
     - +152.5
     - 0
     - +9.7 at FF
     - 0
     - 1 router marker
     - 18,580 (die)
     - 54.6%
   * - signoff-part-south-row
     - 2026-12-23
     - decode_part
     - whole sign-off run of route-part-north-row-cut, SIGNOFF PASS, recorded
     - +164.4
     - 0
     - +9.3 at FF
     - n/a
     - none judged
     - 18,580 (die)
     - 54.6%
   * - route-top-straps
     - 2026-12-23
     - feeder_top
     - routed with the margin and band straps; partial sign-off (power, IR, slack, clocks, electrical)
     - -7.1
     - -16.5
     - +7.9 at FF
     - n/a
     - 34 router markers
     - 249,373 (die)
     - n/a
   * - route-top-south-row
     - 2026-12-23
     - feeder_top
     - routed around the south-row partition; partial sign-off (slack, clocks, electrical)
     - -7.9
     - -46.1
     - +6.6 at FF
     - 1 gcell edge
     - 116 router markers, 2 opens
     - 239,314 (die)
     - 85.3% of the L
   * - handoff-views
     - 2026-12-23
     - both
     - make handoff on the layouts of route-top-mesh-offset and signoff-part-frozen
     - -15.9
     - n/a
     - +0.8 at FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-top-fences
     - 2026-12-23
     - feeder_top
     - clock buffers moved into the fences, north-margin fences as deep as their area needs, every net over a limit repaired in the ECO (build F)
     - +13.4
     - 0
     - +7.9 at FF
     - 2 gcell edges
     - 0 router markers
     - 239,314 (die)
     - 85.2% of the L
   * - signoff-top-fences
     - 2026-12-23
     - feeder_top
     - whole sign-off run of route-top-fences, recorded; every check but the drop passed, which passed with the pad model (2.00% VDD, 2.11% VSS)
     - +5.5
     - 0
     - +3.9 at FF
     - n/a
     - DRC and LVS pass
     - 239,314 (die)
     - 85.2% of the L
   * - handoff-fences
     - 2026-12-23
     - both
     - make handoff on the layouts of route-top-fences and route-part-north-row-cut; every view read back
     - +13.5
     - n/a
     - +7.9 at FF
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.0
     - 2026-12-24
     - both
     - make signoff from a clean checkout of 7d4df9e: SIGNOFF PASS at both levels, every own check passed, recorded; make handoff at 781df97
     - +5.5 top, +164.5 partition
     - 0
     - +3.9 at FF (top), +2.5 flat
     - n/a
     - DRC and LVS pass
     - 239,314 and 18,580 (dies)
     - 85.2% of the L, 54.6%
   * - synth-unloaded-outputs
     - 2026-12-24
     - feeder_top
     - synthesis, completion records of 33 bits in the link gather units; 17 outputs without a load, all full adder carries
     - met by estimate (+40)
     - 0
     - n/a
     - n/a
     - n/a
     - 8,412
     - n/a
   * - mutant-tests
     - 2026-12-24
     - both
     - RTL mutants, bench and coverage (so-mut-part, so-mut-top, so-cov-part, so-cov-top), with their runs before the case changes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ir-top-grid
     - 2026-12-24
     - feeder_top
     - routed with 4 threads from the grid stage (M9 every 5.4 um, VDD straps at the partitions' middles and north ends, bottom margin pair, bumps on M8 straps) and an ECO with 12 ps of hold in hand; sign-off drop 1.43% VDD, 1.92% VSS with pads, 2.04% and 2.30% with one point a bump; grid, routing, LVS, slack, electrical and clocks pass
     - +22.0 (sign-off)
     - 0
     - +1.85 at FF (sign-off)
     - 6 gcell edges at global route
     - 0 router markers; sign-off DRC not run
     - 239,314 (die)
     - 85.2% of the L
   * - clock-trunk-attempts
     - 2026-12-24
     - feeder_top
     - four designed clock trunks from the 1.0 placement; attempt 4 routed with an ECO aim: skew 57.3 ps SS, 54.9 ps FF at the final stage, sign-off fails port skew (76.8 ps), parasitics on 253 clock nets and hold (-43 ps FF); not adopted
     - +20.7 (flow)
     - 0
     - +8.3 at FF (flow), -43.1 (sign-off)
     - n/a
     - 0 router markers
     - 239,314 (die)
     - 85.2% of the L
   * - release-1.1
     - 2026-12-24
     - both
     - make signoff in a clone brought from a54ea2f to 2479bb3: SIGNOFF PASS at both levels, every own check passed, recorded; make handoff
     - +19.2 top, +164.5 partition
     - 0
     - +2.3 at FF (top and flat)
     - n/a
     - DRC and LVS pass
     - 239,314 and 18,580 (dies)
     - 85.2% of the L, 54.6%
   * - clock-correlation
     - 2026-12-24
     - both
     - release 1.1 layout read on four extractions; then the correlated flow with clock gates placed among their registers, make signoff: SIGNOFF PASS at both levels, every own check passed, not recorded; skew 80.3 ps SS, 65.0 ps FF, insertion 531.7 ps
     - +19.6 top
     - 0
     - +7.4 at FF (flat)
     - n/a
     - DRC and LVS pass
     - 239,314 and 18,580 (dies)
     - 85.2% of the L, 54.6%
   * - release-1.2
     - 2026-12-24
     - both
     - make signoff in a new clone of a968ab6, then make handoff: SIGNOFF PASS at both levels, every own check passed, recorded; skew 80.3 ps SS, 65.0 ps FF, insertion 531.7 ps
     - +19.9 top, +159.1 partition, +19.6 flat
     - 0
     - +10.6 top, +7.4 flat, at FF
     - n/a
     - DRC and LVS pass
     - 239,314 and 18,580 (dies)
     - 85.2% of the L, 54.6%
   * - release-1.3
     - 2026-12-25
     - both
     - make signoff in a new clone of 7ca9853 (top electrical failed on two pins 1.1 and 0.1 ps over the slew limit), then in a new clone of 1ded404, whose ECO repairs its own route's nets, and make handoff: SIGNOFF PASS at both levels, every own check passed, recorded; skew 91.6 ps SS, 85.8 ps FF, insertion 534.3 ps
     - +30.4 top, +155.9 partition, +30.4 flat
     - 0
     - +9.8 top, +6.9 flat, at FF
     - n/a
     - DRC and LVS pass
     - 239,314 and 18,580 (dies)
     - 85.1% of the L, 54.5%
   * - bench-sparse2
     - 2026-12-25
     - top
     - sign-off --only bench,coverage of the top with both parts of sparse (fdd9d02): 15 of 15 bench items, 100% of lines and branches, 9.9 s of simulation, sparse 70,659 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutants-1.3
     - 2026-12-25
     - both
     - make signoff-design on fdd9d02: lock, design, bench, mutants and coverage pass at both levels; partition 90% and 95%, top 93% and 80% (survivors 16, 20, 92, 93, 98, 109)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
