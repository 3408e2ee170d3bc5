Feeder interface
================

The feeder takes baseline JPEG restart segments (4:2:0) for up to 64 camera
streams on a 128-bit AXI4-Stream, decodes their entropy-coded data in
``NUM_DECODERS`` decode partitions, and writes one vector of 64 BF16 DCT
coefficients for every 8x8 block to the NPU tensor buffer. Every segment ends
with exactly one completion. This page gives what you see at the ports of
``feeder_top`` and of the partition ``decode_part``, fully enough to build a
model or a testbench from it. Every interface runs on the one clock ``clk``
and every transfer happens at a rising edge. The feeder has no
software-visible registers. Its tables and segment descriptors arrive in band,
as packets on the ingress, and section Protocol state gives the state that
they change.

Top-level ports
---------------

``N`` is ``NUM_DECODERS`` (8). Every port but ``clk`` is sampled or driven at
the rising edge of ``clk``. The reset value is what an output shows from the
cycle after the first edge that samples ``rst_n`` low until the feeder has new
output. An output register without a reset keeps its last value, which is
unknown after power-up, and an input marked ignored is not read while the
feeder is in reset.

=====================  ===  =====  =======  ==========  ===========  ===========================================
Port                   Dir  Width  Clock    Reset       Protocol     Function
=====================  ===  =====  =======  ==========  ===========  ===========================================
``clk``                in   1      none     none        clock        core clock, 1.111 ns in mode ``func`` and
                                                                     10 ns in mode ``shift``
``rst_n``              in   1      ``clk``  none        synchronous  reset of the whole feeder, active low
``s_axis_tdata``       in   128    ``clk``  ignored     AXI4-Stream  ingress data, byte *i* on bits 8i+7 to 8i
``s_axis_tkeep``       in   16     ``clk``  ignored     AXI4-Stream  ingress byte enables, read as section Ingress
                                                                     packets gives
``s_axis_tlast``       in   1      ``clk``  ignored     AXI4-Stream  last beat of a packet
``s_axis_tvalid``      in   1      ``clk``  ignored     AXI4-Stream  ingress valid
``s_axis_tready``      out  1      ``clk``  0           AXI4-Stream  ingress ready, low through the edge given in
                                                                     section Reset
``tbuf_addr``          out  20     ``clk``  not reset   valid/ready  tensor line address, in 64-byte lines
``tbuf_data``          out  512    ``clk``  not reset   valid/ready  tensor line, coefficient *c* on bits 16c+15
                                                                     to 16c
``tbuf_valid``         out  1      ``clk``  0           valid/ready  tensor write valid
``tbuf_ready``         in   1      ``clk``  ignored     valid/ready  tensor write ready
``cpl_valid``          out  1      ``clk``  0           valid/ready  completion valid
``cpl_id``             out  16     ``clk``  not reset   valid/ready  segment number from the descriptor
``cpl_stream``         out  6      ``clk``  not reset   valid/ready  stream number from the descriptor
``cpl_status``         out  3      ``clk``  not reset   valid/ready  completion status (section Completions)
``cpl_ready``          in   1      ``clk``  ignored     valid/ready  completion ready
``scan_en``            in   1      ``clk``  none        scan         scan shift enable, held at 0 in mode
                                                                     ``func``
``scan_in``            in   8N+8   ``clk``  none        scan         chain inputs, no effect while ``scan_en`` is 0
``scan_out``           out  8N+8   ``clk``  not reset   scan         chain outputs, not specified while
                                                                     ``scan_en`` is 0 (0 in the RTL)
=====================  ===  =====  =======  ==========  ===========  ===========================================

The top's own chains are on bits 7 to 0 of ``scan_in`` and ``scan_out``, and
partition *i* uses bits 8i+15 to 8i+8. The plan, section Scan and clock gating,
gives the chains. While ``scan_en`` is 1 in mode ``func`` the outputs are not
specified.

Every valid/ready pair follows AXI4-Stream rules. A transfer happens at an
edge where both are high. Once valid is high, the sender holds it and the
payload steady until the transfer. The feeder never makes ``tbuf_valid`` or
``cpl_valid`` depend on ``tbuf_ready`` or ``cpl_ready`` in the same cycle.

Ingress packets
---------------

A packet is a header beat followed by zero or more payload beats, and
``tlast`` marks its last beat. Bytes of a beat are taken in lane order, lane 0
first. Multi-byte fields are little-endian. Header byte 0 gives the packet
kind.

You must set ``tkeep`` to all ones on every beat except the last payload beat
of a data packet, where it marks lanes 0 to *k*-1 for a beat of *k* bytes. The
feeder reads ``tkeep`` on two kinds of beat only. On the last payload beat of
a data packet it counts the set bits and takes that many bytes from lane 0 on,
whichever lanes the bits mark. On a table payload beat any clear bit makes the
packet illegal. Every other beat is taken whole, so a data beat that is not
its packet's last carries 16 bytes whatever its ``tkeep`` says.

======  ===========  =====================================================
Kind    Packet       Payload
======  ===========  =====================================================
1       table        512 beats (Huffman image) or 4 beats (quantization)
2       descriptor   none (the header is the whole packet)
3       data         0 to 4 beats, at most 64 bytes of one segment
other   unknown      dropped to its last beat
======  ===========  =====================================================

Table header:

========  ==========================================================
Byte      Field
========  ==========================================================
0         kind, 1
1         target, 0 for the Huffman image, 1 for a quantization table
2         quantization slot, 0 to 7 (bits 2 to 0; ignored for target 0)
3 to 15   zero
========  ==========================================================

Descriptor header:

========  ==========================================================
Byte      Field
========  ==========================================================
0         kind, 2
1         tag, 0 to 31 (bits 4 to 0)
2, 3      segment number, returned in ``cpl_id``
4         stream number, 0 to 63 (bits 5 to 0)
5, 6      byte length, 1 to 8,192
7, 8      MCU count, 1 to 65,535
9         quantization slots, luma in bits 2 to 0, chroma in bits 6 to 4
10 to 12  tensor base address in 64-byte lines (bits 19 to 0)
13 to 15  zero
========  ==========================================================

Data header:

========  ==========================================================
Byte      Field
========  ==========================================================
0         kind, 3
1         tag (bits 4 to 0)
2         bit 0 is set on the segment's last data packet
3 to 15   zero
========  ==========================================================

Reserved bits are ignored. A table packet's target other than 0 or 1 makes
the packet illegal.

Segment data
------------

A segment is the entropy-coded data of one restart interval of a baseline,
4:2:0 frame, without its RST marker, with stuffed zero bytes still in. Every
MCU holds four luma blocks followed by one Cb and one Cr block. Luma blocks use
Huffman tables 0 (DC) and 1 (AC) and the descriptor's luma quantization slot.
Chroma blocks use Huffman tables 2 (DC) and 3 (AC) and the chroma slot. Each
component (Y, Cb, Cr) has its own DC predictor, which is 0 at the start of every
segment. The DC value is the predictor plus the decoded difference, taken as a
16-bit two's-complement sum.

Decoding ends when the descriptor's MCU count has been decoded. Fill bits after
the last code and bytes after the last MCU are ignored. The byte 0xFF followed
by 0x00 stands for the data byte 0xFF. The byte 0xFF followed by any other byte,
or standing as the segment's last byte, is a marker: the data ends before it,
and a code that needs bits at or past the marker ends the segment with status
``BAD_MARKER``. A code that needs bits past the end of a closed segment ends
it with status ``SHORT``. Bits beyond the data are read as ones for the lookup
itself, so that a short final code near the end still decodes. A lookup that
finds no table entry ends the segment with ``BAD_CODE`` when every bit that
decided the miss lies within the data. The deciding bits are the 8 bits of a
first-level miss, the *l* bits of a long code whose store index is out of
range, and 16 bits when no length qualifies. When some of them lie past the
data, the miss ends the segment as ``SHORT``, or ``BAD_MARKER`` when the data
ended at a marker, because no JPEG table has an all-ones code. An AC symbol of
size 0 other than ZRL (0xF0) ends the block as EOB does, and a ZRL that
reaches position 64 ends it too. The magnitude size is the low four bits of
the symbol, for DC symbols too. A magnitude size over 11, a ZRL that passes
position 64 and a coefficient whose run passes position 63 are also
``BAD_CODE``. A magnitude size over 11 is ``BAD_CODE`` as soon as its code
lies within the data. A run past position 63 is ``BAD_CODE`` only once its
magnitude bits lie within the data too, and otherwise the segment ends
``SHORT`` or ``BAD_MARKER``. A segment that has ended with a decode error but is not yet
closed, and is then aborted by a later descriptor, ends ``ABORTED``. A segment whose MCUs are all decoded ends
``OK`` even if it was closed with fewer bytes than its stated length.

Huffman image
-------------

The Huffman image fills both lookup memories of every decoder: 512 lines of
128 bits. Payload beat *b* of the table packet is line *b*. Lines 0 to 255 are
the first-level table, and lines 256 to 511 the second-level table. Each line
is four 32-bit entries, entry *t* on bits 32t+31 to 32t, one for each Huffman
table *t* (0 luma DC, 1 luma AC, 2 chroma DC, 3 chroma AC).

First level. Line *a* (0 to 255) is looked up with the next 8 bits of the
segment's data, first bit as the most significant bit of *a*. Entry *t*:

=========  ============================================================
Bits       Field
=========  ============================================================
31         hit: a code of 1 to 8 bits of table *t* is a prefix of *a*
30         long: *a* is the first 8 bits of a code of 9 to 16 bits
27 to 24   code length, 1 to 8 (hit only)
23 to 16   symbol, as in the JPEG DHT segment (hit only)
others     zero
=========  ============================================================

An entry with neither bit set means that no code starts with *a*.

Second level. Line 256 + *t* holds ``end[l]`` for table *t*, 16 bits each, for
*l* = 9 to 16 at bits 16(l-9)+15 to 16(l-9). Line 260 + *t* holds ``offset[l]``
for *l* = 9 to 16 in the same places. Lines 264 to 511 hold the symbol bytes,
byte *i* of the symbol store on line 264 + *i*/16, bits 8(i mod 16)+7 to
8(i mod 16). With ``first[l]`` the canonical value of the first code of length
*l* (defined also where no code has that length) and ``count[l]`` the number of
codes of length *l*, ``end[l] = first[l] + count[l]`` and ``offset[l]`` is the
store index of the first symbol of length *l* minus ``first[l]``, modulo 2^16.
For a long code, with *v* the next 16 data bits, the code length is the
smallest *l* in 9 to 16 for which ``v >> (16 - l)`` is less than ``end[l]``,
and the symbol is store byte ``((v >> (16 - l)) + offset[l]) mod 2^16``. If no
*l* qualifies, or the index is 3,968 or more, the code is ``BAD_CODE``.

The model's image compiler (model) builds this image from the four DHT tables.

Quantization tables
-------------------

A quantization table packet carries 64 bytes, byte *k* being the 8-bit value
for zigzag position *k*, as in a JPEG DQT segment of precision 0.

Coefficients and tensor lines
-----------------------------

Each block gives 64 coefficients in natural (row-major) order. Coefficient
*k* in zigzag order is multiplied by quantization value *k* of the block's
slot, and the exact integer product is rounded to BF16 to nearest, ties to
even. A zero product is 0x0000. The block is two 64-byte lines: coefficients 0
to 31 on line ``base + 2j`` and 32 to 63 on line ``base + 2j + 1``, where *j*
counts the segment's blocks from 0 in decode order (MCU by MCU, Y0 Y1 Y2 Y3 Cb
Cr) and the sum is modulo 2^20. A segment that ends with an error writes the
blocks completed before the error and no others.

Completions
-----------

Every descriptor gives exactly one completion on ``cpl_*``, and so does every
dropped packet that belongs to no segment. ``cpl_status`` takes these codes:

====  ==============  ==============================================  ===========  ===============================
Code  Status          Meaning                                         Given by     Lines written before it
====  ==============  ==============================================  ===========  ===============================
0     ``OK``          every MCU decoded                               decoder      every block, 12 lines an MCU
1     ``BAD_CODE``    a code matched no table entry                   decoder      the blocks completed before the
                                                                                   error
2     ``BAD_MARKER``  a code needed bits at or past a marker          decoder      as ``BAD_CODE``
3     ``SHORT``       a closed segment's data ran out before its MCU  decoder      as ``BAD_CODE``
                      count
4     ``REJECTED``    the descriptor was refused                      scheduler    none
5     ``ABORTED``     a later descriptor named this segment's tag     scheduler    none from the scheduler, and a
                      while it was live                               or decoder   prefix of whole blocks from the
                                                                                   decoder (section Requests that
                                                                                   meet)
6     ``NO_SEGMENT``  a packet that belongs to no segment was         scheduler    none
                      dropped
====  ==============  ==============================================  ===========  ===============================

Code 7 is never given. The scheduler gives ``ABORTED`` for a segment that was
still in the descriptor queue, and the decoder for one that had been
dispatched. ``cpl_id`` and ``cpl_stream`` carry the descriptor's segment and
stream numbers, except with ``NO_SEGMENT``, where both are 0 and name no
segment. You must never retire a segment on a ``NO_SEGMENT`` completion. The
feeder does not compare segment numbers, so two segments with one number give
two completions with that number.

A segment's completion is given after every line that its decoder sent before
it has been accepted on ``tbuf_*``, its own last line included. Lines of one
segment are written in block order, so the address increases by one a line
and wraps from 0xFFFFF to 0. A segment writes fewer than 2^20 lines, so no two
of its lines share an address.

Segment life
------------

A segment is open from its first data packet to its last, and closed once its
last data packet has been taken. A tag is live from its descriptor to the next
data packet of that tag with the last bit set, even when the descriptor was
refused. You must therefore end every tag that you describe with such a
packet, and an empty one will do. Until then a table packet is illegal and a
descriptor that names the tag is refused.

Each of the 32 tags is in one of four states, and reset sets every tag free.
A tag is live in every state but free.

==========  ==================================  ===================================  ===================================
State       Entered by                          A data packet of the tag             A descriptor that names the tag
==========  ==================================  ===================================  ===================================
free        reset, the last data packet of a    dropped with ``NO_SEGMENT``          queued if it has no fault (queued),
            dispatched or rejected tag                                               else ``REJECTED`` (rejected)
queued      a descriptor without fault          holds the ingress until the          ``REJECTED``, and the queued
                                                segment is dispatched                segment ends ``ABORTED`` when its
                                                                                     entry reaches the queue head
                                                                                     (rejected)
dispatched  dispatch of the queue entry         its bytes go to the decoder, and     ``REJECTED``, and the decoder ends
                                                with the last bit set it closes      the segment ``ABORTED`` (rejected)
                                                the segment (free)
rejected    a refused descriptor, or one that   dropped without a completion, and    ``REJECTED``, and nothing else
            aborted a live segment              with the last bit set it frees the
                                                tag (free)
==========  ==================================  ===================================  ===================================

A packet that holds the ingress stops at its header inside the feeder, and
nothing behind it is handled until it can go on. The feeder takes at most
three beats behind it into its ingress buffer, and ``s_axis_tready`` then
stays low.

You, as the upstream, must keep four rules, which together keep the feeder
free of deadlock:

1. At most ``NUM_DECODERS`` segments are open.
2. Segments open in descriptor order.
3. At most 24 described segments are not yet open. A refused descriptor does
   not count.
4. A table packet follows only when every segment described before it is
   closed.

If you break rule 1, 2 or 3, a data packet or descriptor can hold the ingress
ahead of the data that would let it go on, and the ingress then stops until
the next reset. A table packet that breaks rule 4 is illegal (section Tables
and their valid flags).

A segment that you abort before its first data packet, by a descriptor that
names its tag, still counts against rule 3 until its ``ABORTED`` completion
has been given. The reason is that a segment aborted in the queue keeps its
entry until the entry reaches the head, so a descriptor sent in its place
sooner could meet a full queue ahead of the open segments' data and stop the
ingress for good. The data packets of such a segment are dropped and open
nothing, so rules 1 and 2 do not count them and you can send them at any time.

Every data packet but a segment's last must carry a multiple of 16 bytes, and
only a segment's last data packet may be empty. The feeder does not check the
first part of this rule. A packet that ends inside a 16-byte line leaves that
line to be written again by the segment's next packet, so the decoder does not
see the bytes that you sent, and the segment's lines and status are not
specified. An empty data packet that is not a segment's last does nothing. A
data packet of more than 64 bytes is taken like a shorter one, but it keeps
the ingress on one decoder's link for longer. The feeder cannot hold a segment
of more than 8,192 bytes, so choose restart intervals to fit.

After a reset of the feeder, you must drop the rest of any packet that you
were sending and start again with a header beat. You must then load the Huffman
image and every quantization slot that later descriptors name, before the
first descriptor, and send again every segment that had no completion.

Descriptor queue and dispatch
-----------------------------

An accepted descriptor waits in a queue of 24 entries. The queue's head is
dispatched to a decoder that has a free context slot and at least the
segment's length, rounded up to 16-byte lines, free in its segment ring. A
decoder also holds at most four segments that have not been released, and its
context slots are handed out in order. Of the decoders that qualify, the one
with the most free lines wins, the lowest index on a tie. The choice reads
free line counts that are three cycles old, which only delays a dispatch.
Each decoder's ring is 512 lines. Dispatch reserves the segment's lines at the
ring's head. Lines return to the ring only in dispatch order, so a segment that
finishes early is released when every segment dispatched before it on the same
decoder has finished. A segment has finished when its completion has been
loaded into the ``cpl_*`` register, which happens only after it has been
decoded (or has ended with an error) and closed.

Tables and their valid flags
----------------------------

The Huffman image and each of the eight quantization slots has a valid flag.
Reset clears every flag, and the header of a table packet of target 0 or 1
clears its target's flag, whatever follows. A table packet is legal when no
tag is live, its target is 0 or 1, and it has exactly its payload length with
every payload beat fully kept. The last beat of a legal packet sets the flag.

A table packet of target 0 or 1 with at least one payload beat, arriving
while no tag is live, waits at its header and is then sent to every decoder.
A Huffman image waits until every dispatched segment has finished. A
quantization table waits only until no dispatched, unfinished segment uses its
slot, and a segment whose luma and chroma slots are equal counts twice against
that slot. A packet that is too short is completed with zero words, so that
every decoder's load ends where it expects, and the extra beats of one that is
too long are dropped. Such a packet, and one with a beat that is not fully
kept, has overwritten the tables of its target, which stays not valid.

A table packet that arrives while any tag is live breaks rule 4. It is dropped
to its last beat, and its target stays not valid. Every illegal table packet
gives one ``NO_SEGMENT`` completion.

Protocol state
--------------

The packets change the state below, and the outcome of a later packet
depends on it. Reset sets every item to the value given.

=============================  ============  ===================  ========================================================
State                          Size          After reset          Seen at the ports
=============================  ============  ===================  ========================================================
Huffman valid flag             1 bit         clear                a descriptor is ``REJECTED`` while it is clear
quantization valid flags       8 x 1 bit     clear                a descriptor that names a clear slot is ``REJECTED``
tag states                     32 x 2 bits   free                 section Segment life
descriptor queue               24 entries    empty                a descriptor to be queued waits while it is full, and a
                                                                  queued segment that is aborted keeps its entry
ring reservations              4 entries a   none, 512 free       dispatch, and the wait of a Huffman image
                               decoder       lines a decoder
quantization slot use counts   8 x 9 bits    0                    the wait of a quantization table
=============================  ============  ===================  ========================================================

Error cases
-----------

Errors never stop the ingress, although their completions can wait for
``cpl_ready`` (section Requests that meet). The tag states of section Segment
life decide what a data packet or a descriptor does, and these are the other
cases:

=================================================  ==============  =================================================
Case                                               Completion      What else happens
=================================================  ==============  =================================================
descriptor of length 0 or over 8,192, or of MCU    ``REJECTED``    as the tag states give if its tag is live, else
count 0                                                            the tag becomes rejected
descriptor whose Huffman image or slot is not      ``REJECTED``    as above
valid
payload beats after a descriptor                   none            dropped
bytes past the descriptor's length                 none            dropped
unknown packet kind (0, or 4 to 255)               ``NO_SEGMENT``  dropped to its last beat
table packet while a tag is live                   ``NO_SEGMENT``  dropped, target not valid
table packet of the wrong length, or with a beat   ``NO_SEGMENT``  target not valid
not fully kept
table packet of a target other than 0 or 1         ``NO_SEGMENT``  dropped, no flag changes
code with no table entry                           ``BAD_CODE``    rest of the segment's data dropped
marker other than a stuffed zero                   ``BAD_MARKER``  rest of the segment's data dropped
closed segment runs out before its MCU count       ``SHORT``       none
=================================================  ==============  =================================================

A descriptor that is faulty in more than one way still gives one
``REJECTED`` completion. When a descriptor names a queued or dispatched tag,
the live segment is ended where it stands. If it is still in the queue it is
never dispatched. If it is dispatched, its decoder stops it at its next
symbol, or decodes no more of it if it is not the decoder's active segment,
and its remaining data packets are dropped as those of a rejected tag. It gives one
``ABORTED`` completion after any tensor writes that it had already made, and
the new descriptor gives one ``REJECTED`` completion with its own segment
number.

Requests that meet
------------------

This table gives the outcome wherever two requests can meet on one address or
resource that you can see, and says where their order is free.

========================================  ================================================================
Requests                                  Outcome
========================================  ================================================================
data packets of two segments on one       Each packet with a payload starts with a select word naming its
decoder                                   segment's context slot and ring line, so the bytes of the two
                                          segments never mix. The decoder works on one segment at a time
                                          and may switch at any MCU boundary. Each segment gives the lines,
                                          status and completion that it would give alone. Their lines
                                          alternate only between blocks, and the order of their
                                          completions is free.
lines of two decoders at the tensor port  Lines are chosen round robin among the decoders that hold a whole
                                          line, one line a cycle while ``tbuf_ready`` is high. Their order
                                          is free. Lines of one decoder leave in the order in which it sent
                                          them, and no line is dropped, merged or sent twice.
two lines for one tensor address          The feeder does not compare addresses. When the ranges of two
                                          segments overlap, both lines are written and the order of the two
                                          writes is free.
a completion and tensor lines             A completion follows every line that its decoder sent before it.
                                          Its order against lines of other decoders is free.
completions of two segments               Free. A decoder's completion goes ahead of a scheduler's one that
                                          wants the ``cpl_*`` register in the same cycle, and an
                                          ``ABORTED`` from the queue head goes ahead of a ``REJECTED`` or
                                          ``NO_SEGMENT`` that waits, so the scheduler's own completions need
                                          not follow the order of the packets that caused them.
a segment's last data packet and a        The ingress orders them. If the data packet comes first, the
descriptor that names its tag             segment closes normally and the descriptor finds the tag free. If
                                          the descriptor comes first, it aborts the segment, and the
                                          segment's later data packets are dropped up to the one with the
                                          last bit, which frees the tag.
an abort and the end of decoding          A segment that had decoded every MCU, or had ended with a decode
                                          error, while it was still open ends ``ABORTED`` with every block
                                          that it had written. A segment still being decoded is stopped at
                                          its next symbol, or without decoding any more of it if its
                                          decoder is working on another segment, and ends ``ABORTED`` after
                                          a prefix of whole blocks. The prefix is free, from none to every
                                          block that is complete in the data received before the abort.
a descriptor that names a queued tag,     The dispatch goes first, and the descriptor then finds the tag
and the dispatch of that entry in the     dispatched and aborts the segment at its decoder. No data of a
same cycle                                queued segment can have been sent, so either way the segment ends
                                          ``ABORTED`` without lines and the descriptor gives ``REJECTED``.
a descriptor to be queued and a full      The descriptor waits at its header, holding the ingress, until an
queue                                     entry leaves the queue. With rule 3 kept this never happens. Every
                                          refused descriptor, the one that aborts a live segment included,
                                          is decided without a queue entry and never waits for one.
a table packet and segments that have     While any tag is live the packet is illegal. Otherwise it waits at
not finished                              its header, holding the ingress, as section Tables and their valid
                                          flags gives. Each decoder takes its link words in order, so a
                                          segment described after a legal load always decodes with the new
                                          table.
back-pressure on ``tbuf_ready``           Lines wait in the writer, the decoders stop for beat credits, and
                                          each completion waits for its decoder's earlier lines. Completions
                                          made by the scheduler still leave. Nothing is dropped. You must not
                                          hold ``tbuf_ready`` low until a completion arrives, because that
                                          completion may wait for the line that you hold.
back-pressure on ``cpl_ready``            Completions wait in the writer. A decoder goes on with the
                                          segments that it holds, but none of them is released before its
                                          completion has been loaded into the ``cpl_*`` register, so
                                          dispatch stops once no decoder has a free reservation and room
                                          for the queue head. The
                                          scheduler keeps its own completions in a few registers, and once
                                          they are full it holds the ingress at the next packet that needs
                                          one. Nothing is dropped.
a reset in mid-traffic, or in the middle  Section Reset. A table packet cut by a reset may have overwritten
of a table packet                         part of its target, which is never used, because reset clears
                                          every valid flag and every descriptor is refused until a legal
                                          load sets its flags again.
========================================  ================================================================

Inside the feeder a few more requests meet on one resource, and the top logic
and decode partition pages settle them: the dispatcher and the packet parser
at the link staging (the dispatcher first), a dispatch and a release on one
decoder's ring (both in one cycle), a ring line write and a bit window read on
one segment buffer bank (the write first), a descriptor and a context save on
the context memory (the descriptor first), and a line or close that arrives
while its slot is saved or prefetched (tracked by the context manager). Each
of them changes only when an output appears, never what it is.

Reset
-----

The feeder has one clock and one reset. The partitions take their reset from
a pipeline in the top logic, so no part of the feeder is reset alone.
``rst_n`` is sampled at every rising edge. The reset clears every register
that holds state, discards every segment, table load and completion in flight,
and clears the table valid flags. Tensor writes and completions that had not
been transferred are lost, and lines already transferred stay written. SRAM
contents are not cleared and are never read before they are written again.

``s_axis_tready`` falls just after the first edge at which ``rst_n`` is
sampled low, so no beat is transferred at a later edge of the reset. A beat
transferred at that sampling edge is discarded. A line or completion
transferred at that edge on ``tbuf_*`` or ``cpl_*`` is a normal transfer,
because ``tbuf_valid`` and ``cpl_valid`` fall only after it.
After ``rst_n`` is sampled high, ``s_axis_tready`` stays low until every
partition has left reset and returned its link credits, and the table of reset
timing below gives the exact edge. ``tbuf_valid`` and
``cpl_valid`` are low from the same edge as ``s_axis_tready`` and until the
feeder has new output. Any reset width of one cycle or more gives the same
result: the top logic stays in reset until no beat or credit from before the
reset can reach it.

Reset timing (edges counted from the first rising edge at which ``rst_n`` is
sampled high after a reset, which is edge 0):

==============================  ================================
Event                           Edge
==============================  ================================
``s_axis_tready`` high          from the cycle after edge 27
first beat accepted             at edge 28
==============================  ================================

Throughput
----------

Each decoder retires one symbol every two cycles on codes of up to 8 bits, so
the bound is 500 symbols per 1,000 cycles per decoder. A code of 9 to 16 bits
takes longer, as the decode partition page gives in section Symbol loop. The
tensor port takes one 512-bit line a cycle, which equals eight decoders each
sending one 128-bit beat every two cycles. A block leaves its decoder in eight
beats, so blocks of fewer than eight symbols are bounded by the tensor port
when all eight decoders run.

Decode partition ports
----------------------

The partition ``decode_part`` is placed ``NUM_DECODERS`` times. Every port is
on its north edge and registered inside it, and every port but ``clk`` is
sampled or driven at the rising edge of ``clk``. The partition registers
``rst_n`` once, so its outputs take the values below one cycle later than
the top's outputs take theirs, as the decode partition page gives in section
Ports and reset.

==================  ===  =====  ==========  ===========  ==================================================
Port                Dir  Width  Reset       Protocol     Function
==================  ===  =====  ==========  ===========  ==================================================
``clk``             in   1      none        clock        clock
``rst_n``           in   1      none        synchronous  reset, active low
``scan_en``         in   1      none        scan         scan shift enable
``scan_in``         in   8      none        scan         scan chain inputs
``scan_out``        out  8      not reset   scan         scan chain outputs (0 in the RTL)
``seg_valid``       in   1      ignored     credit       link word valid
``seg_kind``        in   2      ignored     credit       link word kind
``seg_data``        in   32     ignored     credit       link word
``seg_credit``      out  1      0           credit       one credit returned per link word taken
``beat_valid``      out  1      0           credit       beat valid
``beat_kind``       out  1      not reset   credit       0 coefficient beat, 1 completion
``beat_addr``       out  20     not reset   credit       tensor line address of a coefficient beat
``beat_data``       out  128    not reset   credit       eight coefficients, or the completion record
``beat_credit``     in   1      ignored     credit       one credit returned per beat accepted
==================  ===  =====  ==========  ===========  ==================================================

Both links are credit links with no ready signal. A sender holds a credit
counter that reset clears. After reset each receiver returns its buffer depth
in credits, one per cycle: the partition returns 16 ``seg_credit`` pulses and
the tensor writer returns 8 ``beat_credit`` pulses per link. A sender sends a
word only while it holds a credit and spends one per word.

Link words (``seg_kind``):

====  ============  ==========================================================
Kind  Word          ``seg_data``
====  ============  ==========================================================
0     control       bits 31 to 28 give the operation (below)
1     table data    32 bits of a table load
2     segment data  4 bytes of segment data, byte 0 on bits 7 to 0
3     reserved      ignored
====  ============  ==========================================================

Control operations:

=======  ===============  ===================================================================
Op       Name             Fields and following words
=======  ===============  ===================================================================
0        Huffman load     2,048 table data words follow: word *w* is bits 32(w mod 4)+31 to
                          32(w mod 4) of image line *w*/4
1        quantization     bits 2 to 0 slot; 16 table data words follow, word *w* holding
         load             zigzag bytes 4w to 4w+3
2        descriptor       bits 5 to 0 context slot, bits 14 to 6 first ring line, bits
                          27 to 15 byte length minus 1; three more control words follow
                          with op 3: segment number (bits 15 to 0) and stream (bits 21 to
                          16); MCU count (bits 15 to 0) and quantization slots (luma bits
                          18 to 16, chroma bits 22 to 20); tensor base (bits 19 to 0)
3        descriptor       continuation of op 2 as above
         word
4        select           bits 5 to 0 context slot, bits 14 to 6 ring line; the segment data
                          words that follow fill the ring from that line on, four words a line
5        close            bits 5 to 0 context slot, bits 19 to 6 bytes delivered; bit 20
                          set ends the segment as ``ABORTED``
6 to 15  reserved         ignored
=======  ===============  ===================================================================

The partition takes every word in the cycle after its input register has
taken it and returns its credit, reserved ones included. A table data word
outside a load, and an op 3 word that follows no op 2 word, are ignored. The
scheduler sends a select word before the first segment data word of every
packet, and the partition's handling of a data word without one is not
specified.

Beats (``beat_kind``):

- A coefficient beat carries eight BF16 coefficients, coefficient *c* of the
  beat on bits 16c+15 to 16c. A tensor line is four consecutive beats with the
  same ``beat_addr``, the line's coefficients 0 to 7 first.
- A partition sends whole lines and sends a completion only between lines.
- A completion beat carries the record below, with ``beat_addr`` 0. It
  follows the segment's last coefficient beat.

==========  ==========================  ====================================
Bits        Field                       Use at the top
==========  ==========================  ====================================
15 to 0     segment number              ``cpl_id``
21 to 16    stream number               ``cpl_stream``
24 to 22    status                      ``cpl_status``
30 to 25    context slot                bits 26 and 25 mark the segment
                                        finished in its decoder's ring
                                        accounting, and bits 30 to 27 are
                                        not read
33 to 31    luma quantization slot      lowers that slot's use count
36 to 34    chroma quantization slot    lowers that slot's use count
127 to 37   zero
==========  ==========================  ====================================
