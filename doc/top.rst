Top logic
=========

The top logic of ``feeder_top`` parses the ingress, queues and dispatches
descriptors, drives one link to each partition, gathers the partitions' beats
into tensor lines and returns completions. Its ports are given in the feeder
interface page.

Units
-----

=================  =====================  ======================================================
Unit               Module                 Job
=================  =====================  ======================================================
reset              ``reset_control``      ``rst_n`` port register, stretched top reset, reset
                                          pipeline to the partitions
ingress            ``ingress_stage``      AXI4-Stream register and skid buffer, ``tready``
scheduler          ``scheduler``          packet parser, descriptor queue, tag map, ring and
                                          slot accounting, quantization slot counts, dispatch,
                                          table broadcast, error notices
link staging       ``link_stage``         one for each partition: four beats of staging, link
                                          words with credits, pipeline registers toward the pins
tensor writer      ``tensor_writer``      per-link gather of four beats into a line, fair
                                          arbitration, ``tbuf_*`` and ``cpl_*`` output registers
scan ports         ``scan_ports``         port registers of the partitions' scan chains
top                ``feeder_top``         joins the units and the ``NUM_DECODERS`` partitions
=================  =====================  ======================================================

Scheduler and tensor writer
---------------------------

The tensor writer tells the scheduler when a partition's completion has
arrived, so that the scheduler can free the context slot, return ring lines
in dispatch order and lower the quantization slot counts. The scheduler hands
the writer the completions that it makes itself (``REJECTED``, ``NO_SEGMENT``,
and ``ABORTED`` for a segment that was never dispatched).

=======================  =====  ====  ==================================================
Signal                   Width  From  Meaning
=======================  =====  ====  ==================================================
``finish_valid``         1      TW    a partition's completion has arrived
``finish_ready``         1      SC    taken
``finish_decoder``       3      TW    partition index
``finish_slot``          2      TW    context slot modulo 4, its reservation entry
``finish_quant_luma``    3      TW    luma quantization slot
``finish_quant_chroma``  3      TW    chroma quantization slot
``notice_valid``         1      SC    a completion made by the scheduler
``notice_ready``         1      TW    taken
``notice_segment``       16     SC    segment number, 0 with ``NO_SEGMENT``
``notice_stream``        6      SC    stream number, 0 with ``NO_SEGMENT``
``notice_status``        3      SC    status
=======================  =====  ====  ==================================================

Link staging takes link words from the scheduler in bundles of one to four
words of one kind, at most one bundle a cycle for each partition
(``bundle_valid``, ``bundle_kind`` of 2 bits, ``bundle_count`` of 3 bits and
``bundle_data`` of 128 bits, word *w* on bits 32w+31 to 32w). The scheduler
counts the free entries of each link's staging and sends a bundle only into a
free entry, and the link returns a ``bundle_taken`` pulse for every entry that
it empties. A data beat is one bundle, so the ingress can move a beat a cycle
while each link drains a word a cycle. Link staging holds four bundles and
sends their words one a cycle toward the partition's pins while it holds a
credit.

Ingress
-------

The ingress stage sits at the west edge. Its port registers take every beat
that is transferred on the AXI4-Stream, and behind them the stage counts the
kept bytes of the beat, so that the scheduler gets a byte count and an
all-kept flag instead of ``tkeep``. Beats then pass through a skid buffer of
three entries into an output register, which is the scheduler's input. When
the buffer is empty a beat goes straight from the port register to the output
register.

``s_axis_tready`` is a register, gated by the ``rst_n`` port register. The
register is set for the next cycle when every partition has returned its
initial link credits and the buffer can hold the beats that may still arrive:
the entries in use, the beat in the port register and the beat that the
present ``s_axis_tready`` may admit must come to fewer than three. Entries that
the scheduler takes in the same cycle are not counted, which keeps the
scheduler's late ready off the path to ``s_axis_tready``. While the scheduler
takes a beat every cycle, ``s_axis_tready`` stays high. After a cycle in which
the scheduler takes nothing, ``s_axis_tready`` is low for one cycle.

=====================  =====================================================  ======
Register               Contents                                               Bits
=====================  =====================================================  ======
port registers         ``tdata``, ``tkeep``, ``tlast``, transfer flag         146
skid buffer            three beats: data, byte count, all-kept flag, last     405
output register        one beat for the scheduler, valid flag                 136
ready                  ``s_axis_tready`` before the reset gate                1
=====================  =====================================================  ======

Scheduler
---------

The scheduler takes one beat a cycle from the ingress. Its packet parser
decides from the header beat what the packet does, and then handles the
payload beats one a cycle. Every link word that it makes goes to the links as
a bundle. A dispatcher beside the parser moves the head of the descriptor
queue to a decoder, and the two share the bundle register toward the links.
The dispatcher goes first, and the parser waits in any cycle in which the
dispatcher commits.

Packets
~~~~~~~

===========  ===============================================================================
Packet       What the scheduler does
===========  ===============================================================================
data         Looks up the tag. For a dispatched segment it sends a select word with the
             context slot and the segment's next ring line, then one data bundle for each
             payload beat, holding the beat's bytes that lie within the descriptor's length.
             After the last beat of the segment's last packet it sends a close word with
             the delivered byte count, one cycle later. A header of a queued segment waits
             until the segment is dispatched.
descriptor   Checks the length (1 to 8,192), the MCU count and the valid flags of the
             Huffman image and both quantization slots, then queues the descriptor or
             rejects it. Only a descriptor that is to be queued (free tag, no fault) waits
             while the queue is full, which only happens if the upstream breaks its third
             rule. A rejection, the abort of a queued or dispatched tag included, takes no
             queue entry, so a full queue never holds the ingress ahead of the data of open
             segments.
table        Clears the target's valid flag. If no tag is live and the packet has a
             payload, it waits until the target is free, sends the load operation to every
             link, then four table words a beat to every link. The last beat sets the flag
             when the packet had exactly its payload length and every beat was fully kept.
other        Dropped to its last beat with one ``NO_SEGMENT`` notice.
===========  ===============================================================================

A data beat other than a packet's last carries 16 bytes whatever its ``tkeep``
says, so every such beat fills one ring line. The segment's next ring line
advances by one for every beat of 16 bytes and is written back to the tag map
at the end of each packet, so a packet that ends inside a line leaves that
line to be filled again by the next packet's select. A data packet that is
empty and not the segment's last sends nothing.

The last beat of a data packet carries as many bytes as the ingress stage
counted set ``tkeep`` bits, taken from lane 0 on whichever lanes the bits
mark, and its data bundle holds the words that those bytes reach. The parser
counts no payload beats, so a data packet of more than 64 bytes goes through
like a shorter one and only keeps its link busy for longer. The run
``errors`` sends both cases.

A Huffman image waits until every decoder's reservations have been released,
which happens only after every dispatched segment has finished. A quantization
table waits until the count of its slot is zero. A table packet that ends
early is padded with zero table words up to its full count, so that every
partition's load ends where it expects. A table packet that runs long has its
extra beats dropped. Both end with one ``NO_SEGMENT`` notice and leave the
target not valid.

Tag map
~~~~~~~

The tag map holds a state for each of the 32 tags. Reset sets every tag free.

==============  =====================================  ======================================
State           Entered by                             Left by
==============  =====================================  ======================================
free            reset, a segment's close, the last     an accepted descriptor (queued) or a
                data packet of a rejected tag          refused one (rejected)
queued          an accepted descriptor                 dispatch, or a descriptor naming the
                                                       tag (rejected)
dispatched      dispatch                               the close after the last data packet
                                                       (free), or a descriptor naming the tag
                                                       (rejected)
rejected        a refused descriptor, or the abort     a data packet of the tag with the last
                of a live segment                      bit (free)
==============  =====================================  ======================================

For a dispatched tag the map also holds the decoder, the context slot, the
descriptor's length, the bytes still to come and the next ring line (46 bits).
A descriptor that names a queued tag marks the tag's queue entry as aborted,
and the dispatcher drops that entry with its ``ABORTED`` notice when it reaches
the head. A descriptor that names a dispatched tag makes the parser send a
close word with the abort bit to the tag's decoder, which gives the
``ABORTED`` completion. A descriptor that names a rejected tag gets its own
``REJECTED`` notice and nothing else, because the rejected segment has already
had its completion. Each of these descriptors is rejected.

Descriptor queue and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds 24 descriptors of 77 bits each (segment number, stream,
length less one, MCU count, quantization slots, tensor base) and their tags.
An abort mark is set by comparing the named tag with every held entry, which
is safe because only one unaborted entry of a tag can be held.

The dispatcher takes five cycles for a head that fits a decoder.

=====  ===========================================================================
Cycle  Step
=====  ===========================================================================
1      read the head, and form its length and its whole lines
2      mark each decoder that has a free reservation and at least the head's lines
       free in its ring
3      compare the decoders in pairs
4      compare the pair winners, keeping the decoder with the most free lines and
       the lower index on a tie
5      commit: send the descriptor's four control words to the chosen decoder,
       reserve its lines and slot, set the tag dispatched and count the
       quantization slots
=====  ===========================================================================

If no decoder fits, the dispatcher repeats cycles 2 to 4 until one does. The
comparison uses the free line counts as they stood in cycle 2. Only releases
change them before the commit, and a release only adds lines, so the chosen
decoder still fits, although another one may have overtaken it.

Ring accounting
~~~~~~~~~~~~~~~

Each decoder has its own ring accounting. It holds the ring head (the first
line of the next reservation), the free line count (512 after reset), the next
context slot and four reservation entries of the line count less one. A
dispatch takes the next slot, reserves the segment's lines at the ring head
and fills the next entry. Slots are handed out in order (0 to 63, then 0
again), so the entry of a slot is the slot number modulo 4. A finish marks its
entry finished. The oldest entry is released as soon as it is marked, one a
cycle, which returns its lines to the free count, so lines come back in
dispatch order.

A decoder therefore holds at most four unreleased segments, although the
partition has 64 context slots. The limit keeps later descriptors in the queue
until a decoder has released a segment, so that each goes to a decoder that
has just finished work. Without it the dispatcher runs far ahead of decoding
while the rings have room, and the free line counts no longer follow the
decoders' pace. In the project's workload run of 80 equal segments, eight or
sixteen entries gave eleven segments to four decoders and nine to the others,
and 440.5 symbols per kcycle per decoder. Four entries give every decoder ten
segments and 479.1.

The limit cannot deadlock the feeder. Every dispatched segment is older than
the queue head, so it is open or closed by the time the head's data arrives.
With at most seven other segments open, some decoder holds closed segments
only, finishes them and releases all its entries.

Quantization slot counts and notices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each quantization slot has a 9-bit count. A dispatch adds one for the luma
slot and one for the chroma slot, and a finish takes the same two away, so a
segment that uses one slot for both counts twice.

The parser and the dispatcher each have a notice register. The dispatcher's
``ABORTED`` notices go to the writer ahead of the parser's ``REJECTED`` and
``NO_SEGMENT`` notices. A parser step that makes a notice waits while the
parser's register is full. ``finish_ready`` is always high, and a finish is
registered before it is counted.

Link staging
------------

Each partition has its own link staging beside its ``seg_*`` pins. It holds
four bundles and sends one word a cycle while it holds a link credit. The word
register in front of the pins is the only register between the staging and
the partition's own input register. The credit count starts at zero after
reset. The partition returns 16 credits and one for every word that it takes,
and the staging raises a flag toward the ingress when the first 16 have
arrived.

A word sent at one edge is back as a credit in the count five edges later with
the project's partition, well within the 16 credits. The
``bundle_taken`` pulse of an emptied entry reaches the scheduler's count one
edge after the entry is emptied, so a select word's entry is free again by the
time the fourth data bundle of its packet comes.

===============  ====================================================  ======
Register         Contents                                              Bits
===============  ====================================================  ======
staging          four bundles: kind, word count, four words            532
word register    valid, kind, word toward the partition                35
credit count     credits held, credit input register, ready flag       7
===============  ====================================================  ======

Link rates
~~~~~~~~~~

Every data packet costs one select word on its link, so a link carries 17
words for every 64 bytes. Measured in the unit testbench, with the data
packets of open segments of 8,192 or 4,096 bytes interleaved and no gaps on
the ingress:

================================  ============================  ===============================
Open segments, one on each link   Link words to the decoders    Ingress
================================  ============================  ===============================
2                                 63.7 bits a cycle             limited by the two links
8                                 107.4 bits a cycle            0.989 beats a cycle
================================  ============================  ===============================

With two segments both links stay busy, and the figure includes the ramp at
the start of the run.

Reset
-----

``rst_n`` is sampled by three registers: the west-edge port register, the
top's reset register, and a register by the tensor pins. In the cycle after an
edge that samples ``rst_n`` low, ``s_axis_tready`` is low through the port
register, ``tbuf_valid`` and ``cpl_valid`` are low through the register by the
tensor pins, and the top's reset is low for the scheduler, link staging and
writer. A pipeline of three registers carries the partitions' reset, the
last of them one for each partition beside its pins. It is fed from the port
register while ``rst_n`` is low and from the stretch count on release, so the
partition pins go low three cycles after ``rst_n`` and high only after edge 5
of the table below.

A stretch count holds the top in reset until the sixth edge after the edge
that samples ``rst_n`` high, whatever the width of the reset. The count covers
the beats and credits that the partitions sent before the reset. A
partition's ``rst_n`` pin is low three cycles after ``rst_n``, the partition
registers it, and its output registers are clear two edges later. The last
stale beat or credit therefore reaches the link input registers and the
writer's gather units by the fifth edge after the edge that samples ``rst_n``
low, while they are still in reset, which leaves two cycles to spare with a
reset of one cycle.

The partitions leave reset one cycle ahead of the top at their pins. Their
first link credits then reach link staging after it has left reset, and the
writer's first beat credits reach partitions that have left reset. Counting
from the edge that samples ``rst_n`` high (edge 0), each event below holds from
the cycle after the edge given:

=====  ====================================================================
Edge   Event
=====  ====================================================================
0      ``rst_n`` port register high
5      partition ``rst_n`` pins high
6      top reset released, partitions' own reset registers high
7      first of the 16 initial link credits on ``seg_credit``, one a cycle
       through edge 22
24     sixteenth credit counted in every link staging
25     link staging flags that its credits are in
26     the ingress registers the flags
27     ``s_axis_tready`` high, so the first beat is taken at edge 28
=====  ====================================================================

These counts were measured with the project's partition and writer in the unit
testbench, for resets of one, three and four cycles.

Scan ports
----------

The top's own eight chains are stitched by the flow, and the RTL ties
``scan_out[7:0]`` to zero. Each partition's eight scan inputs and eight scan
outputs pass through port registers at the west edge, so in mode ``func`` no
port path runs to a partition. A partition chain is therefore two registers
longer at the top's ports than inside the partition, and a shift through it
takes two more cycles. The port registers are plain flops that hold the true
value, so they do not change the chain's polarity.

Sizes
-----

A trial synthesis of the top with the partitions as black boxes gave these
counts for ``NUM_DECODERS`` of 8. Every large store is written through a clock
gate, so its registers need no enable logic.

======================  =======================  ======
Unit                    Instances                Cells
======================  =======================  ======
link staging            8                        8,494
descriptor queue        1                        3,807
tag map                 1                        3,160
ring accounting         8                        2,497
scheduler, other logic  1                        2,281
ingress                 1                        1,444
decoder choice          1                        512
scan ports              1                        128
reset                   1                        38
top level wiring        1                        31
total                                            22,392
======================  =======================  ======

Tensor writer
-------------

The tensor writer (``tensor_writer``) takes the beats of the ``NUM_DECODERS``
beat links, gathers the coefficient beats of each link into 512-bit tensor
lines and writes one line a cycle to the tensor buffer. Each link has its own
gather unit (``tensor_writer_link``) with two line slots of four beats and a
queue of four completions, which take each beat straight from the partition's
port register. Beat *b* of a line (0 to 3, in arrival order) fills bits
128b+127 to 128b of its slot, and the line takes the ``beat_addr`` of its
first beat. A line is offered to the arbiter from the edge after its last beat
is written, so the beat decode stays off the path into the arbiter.

A line leaves through the grant stage, the selection stage, the pipeline
stage and the output register. From the edge after its last beat is written,
the line arbiter (``tensor_writer_arbiter``) may choose it and load the grant
register, which sits beside the arbiter. At the next edge the selection
register beside the unit takes it, at the edge after that the pipeline
register, and then it moves into the ``tbuf_*`` register, or into the skid
register when the ``tbuf_*`` register holds a line that is not accepted. One
edge later its slot is freed and its four credits are counted. The three
stages move together, held by a registered flag that is set at an edge after
which the ``tbuf_*`` register and the skid register are both full.
``tbuf_ready`` therefore reaches only the output register, the skid register
and that flag, all of which sit under the tensor pins, and the flag has a
whole cycle to reach the stages and the units across the die. The
``tbuf_*`` register takes the skid register's line before a new one, so lines
leave in the order in which they were chosen. The stages carry each line's
link number for the output registers, which count the accepted lines of each
link; each unit takes the acceptances and the completion pops into registers
of its own, and frees its slot itself at the edge after its line leaves the
pipeline stage.

The selected line reaches the ``tbuf_*`` register through a chain of the
gather units. Each unit ORs its selected slot into the 512-bit chain as it
passes, and only the chosen unit drives a slot, so the chain carries one line.
With eight partitions the chain has three runs, each from west to east along
the middle line: the bottom partitions of columns 1 to 3 (links 0, 1 and 2),
the top partitions of columns 1 to 3 (links 5, 6 and 7), and the bottom
partitions of columns 4 and 5 (links 3 and 4). The pipeline register takes the
OR of the first two runs' ends; the third run reads the selection one cycle
later, starts from the pipeline register and ends under the tensor pins.
Synthesis keeps each gather unit whole, so that it can be placed as one group,
and one bus of 512 wires, not one line from each unit, reaches the band.

In the first three routes of the top the chain was one path of a cycle from
the selection register through all eight units to the ``tbuf_*`` register. The
placement then drew every unit toward the notch's mouth, where the route did
not close, and on global routes that path missed by 566 ps (run
route-top-scan-order). With the pipeline register each run spans at most
three columns, and each unit is fenced in a column channel beside its own
partition, away from the channel between columns 3 and 4.

A partition must send whole lines. The four beats of a line carry one
``beat_addr``, and a completion beat comes only between lines. The RTL asserts
both.

Storage
~~~~~~~

Each link has 8 beat credits, so up to 8 beats of any kind can be in flight or
held in its gather unit, and eight coefficient beats fill both line slots. A
partition holds at most four segments that have not been released, and a
segment is released only after its completion has left the queue, so four
entries hold every completion that can wait. The RTL asserts that a
completion never finds the queue full.

====================  ===========================================  ==============
Store                 Contents                                     Bits (N = 8)
====================  ===========================================  ==============
line slots            two lines of four beats and their address    8,512
                      for each link
completion queues     four records of 33 bits and a 2-bit count    1,120
                      of lines ahead for each link
pipeline register     the first two runs' line and its address     532
``tbuf_*`` register   one line and its address                     532
skid register         one line and its address                     532
``cpl_*`` register    one completion                               25
completion gather     the first two runs' completion record        33
finish register       slot and quantization slots, decoder index   11
notice register       one notice of the scheduler                  25
====================  ===========================================  ==============

A gather unit stores 33 bits of each completion record. It leaves out bits 30
to 27, the upper bits of the context slot, because the scheduler finds the
segment's reservation entry from the slot's low two bits alone.

The data registers have no reset. A trial synthesis of the writer alone gave
about 23,700 cells, 13,100 of them flip-flops, for ``NUM_DECODERS`` of 8.

Arbitration
~~~~~~~~~~~

Lines are arbitrated round robin among the links that offer one, starting
after the link that won last. A link offers its oldest line that is not in the
selection or the pipeline stage and not being freed, so two lines of one link
leave in order. A unit learns of its grant only from its selection register,
so in the cycle after a grant its request still shows the granted line, and
the arbiter passes over the link in the grant register. A link therefore
sends at most one line every two cycles, four times the line rate of a
decoder that sends a beat every two cycles. With ``tbuf_ready`` held high and
every link offering lines, the writer sends one line every cycle and each
link gets one line in ``NUM_DECODERS`` cycles.

A completion record from a link is held until every line that the link sent
before it has been accepted on ``tbuf_*``. Each queue entry counts these lines
when the completion arrives (at most four: two slots, the output register and
the skid register) and counts down as the link's lines are accepted. The
completion then takes part in a second round-robin arbitration among the
links. A unit's request is registered beside the arbiter, and a link
completion is offered only while the finish register is empty, no other link
completion is on its way, and three cycles have passed since the last one
left, while the unit's registered request may still show it. Once chosen, it
travels in
four cycles along the chain's runs: the choice register beside the arbiter, a
pick register beside each unit, which gates the unit's record onto a 33-bit
chain in the same runs as the lines, a register before the last unit of each
western run, and the gather register beside the line pipeline register. It
then loads ``cpl_*`` and ``finish_*`` at the same edge, so the scheduler
learns of it at the moment that the completion is offered on ``cpl_*``.
``cpl_id``, ``cpl_stream`` and ``cpl_status`` take the record's segment,
stream and status, and ``finish_decoder`` the link's index. The notice
register takes no part in the arbitration: it loads ``cpl_*`` at any edge at
which the register is free and no link completion loads it.

The writer holds one notice at a time. ``notice_ready`` is a register that is
high while the notice register is empty and the writer is out of reset, so a
notice is taken at most every other cycle.

The scheduler must take ``finish_*`` without waiting for ``notice_ready``,
because a link completion needs an empty finish register while a notice needs
only the ``cpl_*`` register.

Credits and reset
~~~~~~~~~~~~~~~~~

In reset ``beat_credit`` is low. From the first edge after ``rst_n`` is
sampled high, each link returns 8 credits, one a cycle. After that a line
returns 4 credits when its slot is freed and a completion returns 1 when it
leaves its queue, still one a cycle. ``tbuf_valid``, ``cpl_valid``,
``finish_valid`` and ``notice_ready`` are low from the first edge at which the
writer's ``rst_n`` is sampled low, and every line, completion and notice held
in the writer is dropped.

Timing
~~~~~~

Latency with every ready high and no other traffic, counted from the RTL's
stages (the grant and pipeline stages add two cycles to each line; a link
completion takes four cycles along the chain, one more for its request's
register beside the arbiter, and one more for the acceptance and pop
registers in each unit):

===========================================================  =======================  ======
From (sampled high at an edge)                               To (first sampled high)  Cycles
===========================================================  =======================  ======
last beat of a line on ``beat_valid``                        ``tbuf_valid``           5
last beat of a line on ``beat_valid``                        its first credit on      6
                                                             ``beat_credit``
last line of a segment accepted on ``tbuf_*`` (its           ``cpl_valid`` and        10
completion beat right behind the line's last beat)           ``finish_valid``
completion on ``beat_valid`` with no line ahead of it        ``cpl_valid``            8
``cpl_valid`` of a partition's completion                    its credit on            2
                                                             ``beat_credit``
``notice_valid`` with ``notice_ready``                       ``cpl_valid``            2
===========================================================  =======================  ======

A decoder that sends one beat every two cycles must have each credit back
within 16 cycles of spending it. For the first beat of a line the writer uses
12 of these cycles: 6 while the other three beats arrive and 6 from the last
beat to the first credit. The partition uses 4 more, from its ``beat_credit``
input register through its credit count and output stage to its
``beat_valid`` port register. The loop has no cycle to spare: a register on
the beat path or the credit path at the top, or a line that waits at the
arbiter, makes a decoder that sends a beat every two cycles wait for credits.

Under long back-pressure on ``tbuf_ready`` or ``cpl_ready`` the slots and
queues fill, the credits stop, and the partitions stall. Nothing is dropped,
and a completion never overtakes a line of its own link.
