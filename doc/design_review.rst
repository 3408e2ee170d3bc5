Design review
=============

The plan was reviewed twice from the requirements and the plan alone,
before design work and again while the first RTL was written. Each row gives
a failing case that was shown against the plan, its severity, the change that
followed, and the run or script that covers it. A run named here is a testbench run (tests/cases and the testbench) or a
script of the flow; the verification page gives which of them have been run
and what they gave.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With seven decoders, seven segments of 8,192 bytes reserve every ring,
       24 more descriptors fill the queue, the next descriptor waits at the
       ingress and the first segment's data is behind it. Nothing moves,
       though the upstream broke no rule.
     - serious
     - A fourth upstream rule: at most 24 described segments are not yet
       open. A tag is live from its descriptor to its last data packet.
     - message model; run ``queue_full``
   * - DR-2
     - A descriptor of 8,200 bytes is dropped, and its data packet then
       waits for a dispatch that never comes, holding the ingress. The same
       happens to data of an undescribed tag.
     - serious
     - Rejected tags are marked in the tag map. Their data, and data of tags
       that are not live, is dropped to the packet's last beat, with one
       error completion.
     - message model; run ``errors``
   * - DR-3
     - A closed segment holds 39 of its 40 MCUs. Its decoder waits inside
       an MCU for bytes that never come and starves its other slots. Extra
       bytes overrun the next reservation. Bad codes and markers hang the
       same way.
     - serious
     - Bytes past the stated length are dropped. The decoder ends a segment
       with ``SHORT``, ``BAD_CODE`` or ``BAD_MARKER``. A segment finishes
       only when decoded and closed.
     - run ``errors``
   * - DR-4
     - Four segments of 2,000 bytes share a decoder and the second and
       fourth finish first. A 3,000-byte segment placed in the two holes
       overwrites unread bytes of the first.
     - serious
     - Each segment buffer is a ring of 16-byte lines, reserved at dispatch
       and released in dispatch order, mirrored in the scheduler. Data
       packets other than a segment's last are whole lines.
     - message model; run ``out_of_order``
   * - DR-5
     - A reset 1,000 words into a Huffman image broadcast leaves old and new
       entries mixed, and segments sent again decode wrongly with status
       ``OK``. Tables are random after power-up.
     - serious
     - Table valid flags in registers, cleared by reset and by a load's
       header, set by its last beat. Descriptors that need a table that is
       not valid are rejected.
     - run ``reset``
   * - DR-6
     - Each data packet goes to one 32-bit link, so the ingress carries 32
       bits a cycle in total, while eight decoders at 10 bits a symbol need
       40.
     - serious
     - Data packets of at most 64 bytes, interleaved by the upstream, and
       four bundles of staging for each link so that the ingress moves a
       beat a cycle.
     - run ``workload`` at 10 or more bits a symbol
   * - DR-7
     - Block out reads 64 bits a cycle, so a block takes 16 cycles and an
       MCU of sparse chroma blocks leaves slower than it decodes.
     - serious
     - A written-bit map skips words that were never written, so a sparse
       block leaves in eight cycles. The specification states that the
       tensor port bounds blocks of fewer than eight symbols.
     - run ``sparse`` and its own figure
   * - DR-8
     - With equal rows the band under the notch is 6 um tall and cannot
       hold the scheduler and the writer.
     - serious
     - Top logic placed in the channels and the band by unit; strips of up
       to 14 um at the west and east edges if the density calls for them.
     - top placement density report; floorplan check in CI
   * - DR-9
     - With 5% derates on about 450 ps of unshared tree, OCV adds about
       45 ps between partitions, so 60 ps of skew in a partition breaks the
       100 ps limit across the levels.
     - serious
     - Skew is the spread of arrivals without derates, which stay in the
       slack. Aims of 50 ps in a partition and 20 ps between partition pins.
     - skew script on the flat extracted run
   * - DR-10
     - The south macro row leaves 32.6 um for the pin channels of 1,239
       macro pins, which need about 32 um before halos and straps.
     - serious
     - Register files moved to the north half beside dequantize and block
       out.
     - partition global route with no overflow
   * - DR-11
     - The partition's tree from a north-edge pin to a sink 232 um away
       takes 250 to 290 ps, over a 230 ps share.
     - moderate
     - Insertion shares of 280 ps for each level and 35 ps of margin.
     - insertion delay script
   * - DR-12
     - At about 1.6 W/mm2 with point feeds, the top's own drop reaches 2.7%,
       over a 2.0% share.
     - moderate
     - Shares of 0.5% in the partition and 2.5% at the top; bumps modelled
       as pads, one of each rail over each south macro row.
     - sign-off drop analysis at both levels
   * - DR-13
     - 24,000 cells with scan and 8 to 24% growth to routing need 56 to 58%
       of a 20,200 um2 partition.
     - moderate
     - Partition planned at about 22,000 um2; 54% is measured on the routed
       layout.
     - utilization script
   * - DR-14
     - In mode ``func`` the scan outputs are driven by chain ends in eight
       partitions, whose arrivals spread far beyond the port window.
     - moderate
     - Each partition scan output gets a port register at the west edge.
     - sign-off clock check in ``func``
   * - DR-15
     - A reused tag sends an open segment's bytes into another reservation,
       and two completions with one tag cannot be told apart.
     - moderate
     - A descriptor that names a live tag is rejected, and completions carry
       the 16-bit segment number.
     - run ``errors``
   * - DR-16
     - A dropped table packet leaves later segments decoding with the old
       tables and status ``OK``.
     - moderate
     - The tables that a dropped packet names stay not valid until a legal
       load.
     - run ``errors``
   * - DR-17
     - If ``tready`` clears from the registered reset, a beat is accepted at
       the second edge into logic already in reset.
     - moderate
     - ``tready`` is cleared straight from the ``rst_n`` port register, and
       the interface page gives the cycles.
     - run ``reset``, access in the first cycle after reset
   * - DR-18
     - Every quantization table load drains every decoder, though most loads
       touch slots that no segment uses.
     - moderate
     - Each slot counts the dispatched segments that use it, and a load
       waits only for its slot.
     - run ``quant_reload``
   * - DR-19
     - Gather buffers, link staging and the queue come to about 18,000
       cells against the top's estimate of 16,000.
     - moderate
     - The top's planned size is corrected from the first synthesis, with
       neither padding nor cut function.
     - first synthesis cell count, in the plan

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A dispatched segment with half its data in is followed by a faulty
       descriptor with the same tag. Marking the tag rejected drops the live
       segment's remaining packets, so it never closes, never completes,
       holds its ring space and stops the next Huffman load for good.
     - serious
     - The live segment is ended first: never dispatched if it is queued,
       or closed with an abort bit at its decoder. It gives one ``ABORTED``
       completion, and the new descriptor one ``REJECTED``.
     - message model; run ``errors`` (queued and dispatched cases)
   * - DR-21
     - A reset three beats into a five-beat data packet. The upstream, not
       reset, goes on with beat four, which the cleared parser takes for a
       descriptor; the segment it describes is never closed, so every later
       table load is dropped and every later segment rejected.
     - serious
     - After a feeder reset the upstream drops the rest of any packet it was
       sending and starts with a header; this is part of the reset sequence
       in the integration notes.
     - run ``reset`` at several packet positions
   * - DR-22
     - ``rst_n`` is low for one cycle. The writer restarts at once while a
       far partition, three pipeline stages away, still sends beats and
       credits for three cycles, which shift the gather buffer by two beats
       and raise the credit count above the receiver's depth.
     - serious
     - The top's reset is stretched until every partition is in reset and
       no beat or credit from before the reset can arrive.
     - run ``reset`` with a one-cycle reset under traffic
   * - DR-23
     - Errors that belong to no segment (undescribed data, unknown kinds,
       illegal table packets) must give a completion, but every 16-bit
       segment number is legal, so the completion looks like a live
       segment's failure.
     - moderate
     - Status ``NO_SEGMENT`` (6), with ``cpl_id`` and ``cpl_stream`` 0 and
       naming no segment; one completion for each dropped packet.
     - run ``errors``

Third review
------------

The plan was reviewed once more after the first layouts, with the changes
that synthesis and placement forced on it: smaller partitions, a larger top,
four unreleased segments per decoder, no receive FIFO in the partition, scan
port registers, the stretched reset and the two new statuses.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - Eight 8,192-byte segments are open, one on each decoder, and 24
       descriptors fill the queue. A descriptor that names the tag of a
       queued segment waits at the full queue before it is rejected, so the
       ingress stops ahead of the open segments' data and nothing can finish.
     - serious
     - Only a descriptor that is to be queued waits at a full queue. Every
       rejection, the abort of a live tag included, is decided without a
       queue entry. An entry aborted in the queue stays until it reaches the
       head, so rule 3 counts a segment aborted before it opens until its
       ``ABORTED`` completion.
     - message model (runs with a queue of two and aborts); run
       ``queue_abort``
   * - DR-25
     - A switch to a segment that has never run starts from an empty bit
       window. The ring read, the line load and four bytes of unstuffing put
       its first decoding table read up to 10 cycles after the outgoing
       segment's last symbol, over the 9 that the architecture fixes.
     - moderate
     - Fetch keeps a second bit window for the segment in the shadow. It
       unstuffs that segment's bytes from the ring ahead of the switch, and
       the segment becomes a candidate only once the window holds 27 bits, a
       marker or all its data. A switch then takes 3 cycles from the last
       table read to the first, for resumed and never-run segments alike,
       unless a descriptor write or held output delays it.
     - run ``switch``; symbol loop assertions on the first lookup and on the
       9-cycle limit in every run
   * - DR-26
     - Two columns of 84 um macros need 168 um of height, so the 1.5:1 limit
       needs 112 um of width, and with 13,400 cells the routed partition
       cannot reach 54% utilization.
     - moderate
     - The four 256x128 RAMs stand in a south row of two facing pairs with
       pin channels of 23.1 um, of which the 405 wires that leave each pair
       need 12.0 um, and the outline is 113.184 x 164.160 um (18,580 um2,
       1.450:1). The change was reviewed with the top (DR-35, DR-36).
     - utilization script on the routed partition (run
       route-part-south-row); partition global route with no overflow (run
       floorplan-part-south-row)
   * - DR-27
     - About 441 um of trunk from the south clock port to the farthest
       partition pin takes about 294 ps at the plan's wire figure, over the
       top's 280 ps share.
     - moderate
     - The partition's tree measures 196 ps at SS, under its 280 ps share,
       so the 595 ps total is checked as a whole, without derates.
     - clock arrival script on the flat extracted run: insertion at most
       534.7 ps at SS (run route-top-fences)
   * - DR-28
     - The reset pages disagreed on the edge at which the partitions leave
       reset and on the edge at which ``s_axis_tready`` rises.
     - moderate
     - The pages now give one edge table, counted from edge 0.
     - testbench reset check of edge 28 in every run
   * - DR-29
     - The top page said that only the partitions' scan outputs have port
       registers, while the plan gave both ways, which changes every
       partition chain's length at the top.
     - minor
     - The pages now give a port register each way, two more cycles a chain.
     - scan shift simulation through all 72 chains
   * - DR-30
     - The beat credit loop uses 14 of the 16 cycles that one beat every two
       cycles allows, so a line that waits at the writer's arbiter stalls its
       decoder.
     - minor
     - Open for measurement with all links sending blocks of eight symbols.
     - run ``workload`` (479.1 with every decoder busy)

Changes after the first top route
---------------------------------

The first route of the top failed in the band under the notch, and the box and
the tensor writer were changed. Each change was worked through against the
plan as the reviews above were, and the cases below are those that it had to
settle.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - The eight gather units' registers spread over the whole die, and
       every unit's 512-bit line ran to the ``tbuf_*`` register under the
       notch. About 1,589 nets had to cross the 5.9 um band's west mouth,
       global routing left 1,333 gcell edges short and the detailed route
       stopped at 50,063 markers.
     - serious
     - The gather units form a chain along the middle line, each ORing its
       selected line into one 512-bit bus, and synthesis keeps each unit
       whole so that its stage stands beside its partition. A north margin
       of 24.3 um lifts the notch's lower edge to a 15.9 um band, with the
       box at 1.711 to 1.
     - runs route-top-chain (global route) and the top's detailed route
   * - DR-32
     - With the gather units kept whole, the top synthesizes to 48,562
       cells, over 1.5 times its 32,000-cell setting.
     - moderate
     - The completion queue of each unit holds four entries, not eight,
       because a partition holds at most four unreleased segments and a
       segment is released only after its completion has left the queue.
       The top now synthesizes to 46,168 cells.
     - RTL assertion ``completion_fits`` in every bench run; synthesis cell
       count

Changes after the third top route
---------------------------------

The third route of the top missed again at the notch's mouth, and the tensor
writer was changed. The change was worked through against the plan as the
reviews above were, and the cases below are those that it had to settle.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - The line chain was one path of a cycle from the selection register
       through all eight gather units to the ``tbuf_*`` register, and
       ``tbuf_ready`` enabled the selection register across the die. The
       placement drew every unit toward the notch's mouth to shorten it, the
       route left 30,344 markers there, and on global routes the path missed
       by 566 ps (run route-top-scan-order).
     - serious
     - A pipeline register ends the chain's two western runs; the eastern run
       starts from it one cycle later. The arbiter loads a grant register
       beside it and each unit a selection register one cycle later, so no
       path crosses the die twice. A skid register beside the ``tbuf_*``
       register takes the line that arrives in the cycle in which the output
       stalls, so that the stages are held by a registered flag and
       ``tbuf_ready`` stays under the tensor pins. Link completions travel in
       four registered steps along the same runs, one at a time, and the
       notice register no longer takes part in their arbitration. Each unit
       is fenced beside its own partition.
     - every bench run (all lines and completions are checked against the
       reference model under ``tbuf_ready`` and ``cpl_ready`` patterns);
       assertions ``lines_in_range``, ``lines_taken_in_range`` and
       ``tbuf_steady``; the top's route (run route-top-pipeline)
   * - DR-34
     - The grant and pipeline stages add two cycles from a line's last beat
       to its first credit, so the writer uses 12 of the 16 cycles that a
       decoder sending a beat every two cycles allows, and the skid register
       adds 532 flops,
       which took the top's synthesis to 49,908 cells, over 1.5 times its
       32,000-cell setting.
     - moderate
     - The gather units take each beat straight from the partition's port
       register, without an input register, and offer a line from the edge
       after its last beat is written. The unit's latency is unchanged, so
       the loop takes all 16 cycles (12 in the writer, 4 in the partition)
       with no register on the beat or credit path at the top, and the top
       synthesizes to 47,703 cells. Once the cell limit was raised, the
       path was judged again on its timing: without a register it keeps
       +289.6 ps of setup at SS and +8.45 ps of hold at FF on the routed top,
       so it stays without one.
     - run ``workload`` (477.9 symbols per 1,000 cycles per decoder);
       sign-off's size check; beat path timing in run route-top-fences

Changes for the south-row partition
-----------------------------------

The partition was redrawn for the 18,700 um2 die limit (DR-26), with the
four 256x128 RAMs in a south row of facing pairs, the context RAM in the
northwest corner and the register files against the east edge. The change
was worked through against the plan and the top's floorplan, pins, fences
and grid. Area, aspect, pins on the north edge, the pin channels, clock
insertion and skew, the lookup macros' clock gap, the grid's straps over
every macro, the context RAM's paths and the register files' pin side gave
no fault; the routed utilization has 33 um2 to spare over 54% at the
global route's area.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The change edited the frozen outline in place, with no row under the
       changes after the freeze, and the plan's top paragraph still derived
       a box of 653.2 x 381.8 um from the old outline. With the new outline
       the top's floorplan gives 648.864 x 368.820 um (1.759:1,
       239,314 um2), channels of 11.664 and 11.880 um, and a notch east of
       x 389.286 um and north of y 184.410 um.
     - minor
     - The frozen values restored, a row under the changes after the freeze
       with the new outline and its reason, and the top paragraph derived
       from the new outline.
     - top floorplan log of run route-top-south-row
   * - DR-36
     - The top's floorplan and grid scripts take their sizes from the
       partition's abstract, but their comments stated the old outline, an
       east strip cut to 11.664 um, and bump rows over the 46.8 um context
       RAM, which now stands at the port edge.
     - minor
     - Both comments restated from the new outline; the bump rows lie over
       the 84 um RAM row.
     - top floorplan and grid logs of run route-top-south-row
