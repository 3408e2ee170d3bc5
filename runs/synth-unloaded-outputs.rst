Cell outputs without a load
===========================

At release 1.0 the top's final netlist had 48 cell outputs without a load,
and its synthesized netlist 49. This run traced each one back to the RTL with
the new own check (``make unloaded-outputs``), took out those that served no
function, and synthesized the top again (run synth-unloaded-outputs). The
partition's netlist was checked the same way and left as it is.

Completion records in the link gather units
-------------------------------------------

32 ``OAI221xp5`` gates, four in each link gather unit, drove bits 30 to 27
of the unit's ``completion_record`` port::

    unloaded: 32 x OAI221xp5_ASAP7_75t_L/Y, such as u_writer.g_link[0].u_link/_2122_/Y

These bits are the upper four bits of the context slot. The scheduler reads
only the slot's low two bits, which select the segment's reservation entry,
and the upper bits reached nothing but an assertion. Synthesis removed them
from the completion chain outside the units. The units themselves are kept
whole with the ports of the text, so that each can be fenced beside its
partition, and their logic behind an unread port stays. Each unit therefore
kept 16 registers of its completion queue (128 in all) and the read
multiplexer of these four bits, which ended in the OAI221 gates.

The gather units now store 33 bits of each record (bits 36 to 31 and 26 to
0), and ``finish_slot`` is 2 bits wide. The ring accounting's assertion
compares the slot modulo 4 with the held entries.

Carry outputs of full adders
----------------------------

17 ``FAx1`` cells in the synthesized top leave their carry output (``CON``)
unloaded. Each forms the top bit of a sum or difference whose carry out is
dropped, most of them sums of three terms such as ``count + push - pop`` in
link staging, the free line counts of the ring accounting and the
quantization slot counts. The carry out of the top column
has no weight in the result, and the cell is used for its sum alone. The kit
has no three-input XOR, and one full adder (0.756 um wide) is smaller than
the two XOR2 cells (0.972 um) that would replace it. A trial synthesis with
``FAx1`` barred (run synth-no-full-adders, not kept) gave 48,015 cells and
8,453.0 um2, against 47,453 cells and 8,411.9 um2 with it, so the adders stay, and the check allows their carry
outputs.

In the final netlist of release 1.0 there were 16 of them. The layout's
timing repair had replaced the adder of ring 0's ``ring_head[8]`` by an XOR2
and an XNOR2. The hand-off notes named 15 adder carries and 32 gates among
their 48 outputs, and the 48th is a sixteenth adder carry.

Layout
------

The layout flow adds no output without a load. The list from the final
netlist of release 1.0 is the list from its synthesized netlist less the
adder that the repair replaced, so scan stitching, port buffers and repair
are not a cause.

Partition
---------

The partition's synthesized and final netlists each have 128 outputs without
a load, and none was changed:

==============================================  =====  ==============================
Outputs                                         Count  Reason
==============================================  =====  ==============================
context RAM ``rd_out[255:201]``                 55     the context needs 201 bits
first-level lookup ``rd_out``, bits 15 to 0     72     zero fields of every entry
and 29 to 28 of each 32-bit entry
carry of the full adder of ``block_out``        1      top bit of ``credits``, as at
``credits[3]``                                         the top
==============================================  =====  ==============================

The hand-off notes took the last of these for a tie cell. The synthesized
partition has one ``TIELOx1``, which drives the context RAM's unused write
data pins (``wd_in[255:201]``), and the layout splits it into 55 tie cells,
one for each pin. Every one of them has a load and parasitics in the
hand-off SPEF. A tie cell serves here to keep macro inputs from floating,
although the bits that it writes are never read. The 128th net without
parasitics is the adder's carry (``_14100_``).

Results
-------

===============================================  ====================  ========================
Netlist                                          release-1.0           synth-unloaded-outputs
===============================================  ====================  ========================
top synthesized, outputs without a load          49 (32 OAI221,        17 full adder carries,
                                                 17 carries)           all allowed
top final, outputs without a load                48 (32 OAI221,        not laid out
                                                 16 carries)
partition synthesized and final                  128, all allowed      128, the same netlist
top cells, registers                             47,703, 22,129        47,453, 22,001
top area (um2)                                   8,457.7               8,411.9
top clock, by the synthesis estimate             missed by 17 ps       met with 40 ps to spare
===============================================  ====================  ========================

Checks
------

- Sign-off's lock, design and bench checks on the changed RTL (run
  so-bench): all passed, with 481.1 symbols per kcycle per decoder and
  151.4 on sparse blocks, as at release 1.0.
- Equivalence of the new synthesized top with its RTL, the partitions as
  black boxes (``make equiv-top-synth``): passed in about two minutes. A
  copy with one AOI21 gate of the link gather unit changed to OAI21 failed
  with exit 1 after seven minutes, at the partitions' ``beat_credit`` pins.
  A first bad copy, with an XOR2 of link staging changed to XNOR2, had no
  answer after nine minutes and was stopped.
- The four-state reset check (``make xcheck``) and the run ``switch``
  (``make switch-check``) passed on the changed RTL, the second with 245
  completions matched.
- ``make unloaded-outputs`` passes on both levels. It fails on the release
  1.0 top, synthesized and final, with the 32 OAI221 outputs, and on its bad
  cases in ``check-scripts``, which were run by hand because the target needs
  the placed partition.

Neither level was laid out again, so the top's layout, sign-off and hand-off
views still carry the 37-bit records until ``make signoff`` is run. Mutants,
coverage and the gate-level runs of sign-off were not run.
