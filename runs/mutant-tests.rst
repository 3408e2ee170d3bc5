Mutant tests
============

Four test cases were extended so that sign-off mutants that survived release
1.0 are caught, and the mutant, bench and coverage checks of both levels were
run again on two cores. The RTL did not change.

Before the change, ``signoff run CONFIG --only mutants`` gave the survivors
of release 1.0 at both levels, but for the top's mutant 109, which this run
drew differently::

    survivor 90 (control): rtl/part/fetch_unit.sv:227: 'incoming_offset_sum >= incoming_line_end' stuck at 0, in the logic of u_engine.u_context.shadow_line_done
    survivor 97 (control): rtl/part/symbol_post.sv:217: u_engine.u_post.load stuck at 1 as the condition of 'if (load) begin', in the logic of u_engine.u_post.post_quant
    survivor 94 (control): rtl/part/symbol_loop.sv:105: bit 1 of 'available >= examined ? OUTCOME_BAD : OUTCOME_MORE' stuck at 1, in the logic of u_dec5.u_engine.u_loop.decoded_outcome

The top's mutant 94 needs a first-level lookup that finds no code among too
few bits. With the Annex K tables loaded, every 8-bit prefix of ones is the
start of a long code, so the starved segments of ``workload`` never made one.
They now run first in the check phase, with the tables of the measured phase,
and each waits at least once at a code whose held bits are all ones. The
partition's mutant 97 needs a Y3 or Cr block that ends at zigzag position 63
while the output queue is full, which ``backpressure`` now gives. The
partition's mutant 90 needs the second window to finish a line, which only a
0xFF on byte 15 brings about. ``out_of_order`` now has a third phase of
straddle pairs. The release's top mutant 109, made by hand on a copy of the
RTL, passed the old ``sparse`` and fails the new one, whose one-MCU segments
are padded to 8 lines. Eight unpadded segments close that phase, after a
first coverage run showed that the padding had left the fetch unit's
last-line length of the second window uncovered.

=============================  ===================  ==================
Figure                         Before               After
=============================  ===================  ==================
partition mutants              90%, control 85%     90%, control 95%
top mutants                    93%, control 85%     93%, control 90%
partition lines, branches      100%, 99.7% (r)      100%, 100%
top lines, branches            100%, 99.9% (r)      100%, 100%
simulation of the twelve runs  not measured         6.1 s top, 8.8 s partition
=============================  ===================  ==================

(r) from release-1.0, on the same sources and cases as the Before runs.

The top's four survivors and the partition's mutants 11 and 13 still
survive, and their reasons rest on reading. Partition mutant 29 fails the run
``switch`` when written into a copy of the RTL, and partition mutant 94 is
proved equivalent at the top by sign-off. Two runs of the equivalence checker
on the context manager with mutant 13 ended without an answer after 12
minutes each. The whole sign-off runs, gate-level simulation and the
partition's and top's layouts were not run again, because no RTL or layout
input changed.
