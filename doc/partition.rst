Decode partition
================

The partition ``decode_part`` turns the link words of the segments that the
scheduler gives it into coefficient beats and completions. It is hardened once
and placed ``NUM_DECODERS`` times. Its ports and link formats are given in the
feeder interface page, section Decode partition ports.

Units
-----

=====================  ==================  =====================================================
Unit                   Module              Job
=====================  ==================  =====================================================
link receiver          ``link_receiver``   takes a link word a cycle and returns its credit;
                                           writes tables to the lookup and quantization
                                           memories, descriptors and closes to the engine,
                                           data lines to the segment buffer
decode engine          ``decode_engine``   context manager, fetch with unstuffing and the 64-bit
                                           bit window, symbol loop, symbol post with DC prediction
dequantize             ``dequantize``      quantization read by zigzag index, multiply, BF16,
                                           write at the natural index with the written-bit map
block out              ``block_out``       reads finished blocks, eight beats each, skips words
                                           that were never written, sends completions
partition top          ``decode_part``     registers every port, joins the units
=====================  ==================  =====================================================

The decode engine owns the two lookup memories, the two segment buffer banks
and the context memory. The partition's other units own the quantization and
coefficient register files.

Memories
--------

==================  ======================  =====  ====================================================
Memory              Macro                   Count  Use
==================  ======================  =====  ====================================================
Huffman lookup      ``fakeram_256x128``     2      first level; second level and long-code symbols
segment buffer      ``fakeram_256x128``     2      512 lines of 16 bytes, even lines in bank 0
context slots       ``fakeram7_64x256``     1      256 bits of saved state for each of 64 slots
quantization        ``fakeregfile_64x64``   1      8 tables of 64 bytes, word 8s + k/8 for slot s
coefficient blocks  ``fakeregfile_128x64``  1      8 block buffers of 16 words, four coefficients a word
==================  ======================  =====  ====================================================

Every macro is reached through a wrapper in rtl/common (``sram_256x128``,
``sram_64x256``, ``regfile_64x64``, ``regfile_128x64``), whose ports are the
macro's own. The project's behavioural models of the macros are in sram/. A
read returns data on the clock edge after the address is taken, and a write and
a read of one single-port macro cannot happen in the same cycle.

Engine to the rest of the partition
-----------------------------------

These signals join ``decode_engine`` to ``link_receiver`` and ``dequantize``.
Each ``*_valid`` is a one-cycle strobe unless a ``*_ready`` goes with it.

Inputs from the link receiver:

=======================  =====  ======================================================
Signal                   Width  Meaning
=======================  =====  ======================================================
``desc_valid``           1      a whole descriptor has arrived
``desc_slot``            6      context slot
``desc_first_line``      9      first ring line
``desc_length``          14     byte length, 1 to 8,192
``desc_segment``         16     segment number
``desc_stream``          6      stream number
``desc_mcus``            16     MCU count
``desc_quant_luma``      3      luma quantization slot
``desc_quant_chroma``    3      chroma quantization slot
``desc_base``            20     tensor base line
``line_valid``           1      one ring line is written
``line_slot``            6      its context slot
``line_index``           9      ring line
``line_data``            128    16 bytes, byte 0 on bits 7 to 0
``close_valid``          1      the segment is closed
``close_slot``           6      context slot
``close_bytes``          14     bytes delivered in total
``close_abort``          1      end the segment as ``ABORTED``
``table_valid``          1      one lookup line is written
``table_line``           9      image line, 0 to 511
``table_data``           128    line contents
=======================  =====  ======================================================

The engine must take a ring line and a table line in the cycle they are
offered. A segment buffer write has priority over a window read of the same
bank, and the read waits a cycle. A table load comes only while every slot
is free.

Outputs to dequantize (valid/ready):

======================  =====  =======================================================
Signal                  Width  Meaning
======================  =====  =======================================================
``coef_valid``          1      a coefficient is offered
``coef_ready``          1      dequantize takes it
``coef_index``          6      zigzag position
``coef_value``          16     signed value (DC after prediction)
``coef_last``           1      last coefficient of its block
``coef_chroma``         1      block is Cb or Cr
``coef_quant``          3      the block's quantization slot
``coef_line``           20     the block's first tensor line
``done_valid``          1      a segment has ended; comes after its last coefficient
``done_ready``          1      taken
``done_status``         3      completion status
``done_segment``        16     segment number
``done_stream``         6      stream number
``done_slot``           6      context slot
``done_quant_luma``     3      luma slot
``done_quant_chroma``   3      chroma slot
======================  =====  =======================================================

Each block gives its DC coefficient first, even when it is zero, then its
non-zero AC coefficients in zigzag order. The last one of the block has
``coef_last`` set. The engine frees a slot when its ``done`` is taken, and the
scheduler learns of it through the completion beat.

Link receiver, dequantize and block out
---------------------------------------

Ports and reset
~~~~~~~~~~~~~~~

``decode_part`` registers ``rst_n`` once, and that register resets every unit
of the partition, the engine included. Every other port is registered beside
its pin, except the scan ports. ``scan_en`` goes straight to the test enables
of the clock gates, and ``scan_in`` and ``scan_out`` are joined to the chains
when they are stitched. ``scan_out`` is 0 in the RTL.

Edges below are counted from the edge at which ``rst_n`` is sampled low (A)
or from the first edge at which it is sampled high again (H1).

==========================================  =======================================
Event                                       Edge
==========================================  =======================================
``seg_credit`` and ``beat_valid`` cleared   A+1, for a reset of any width
first link word that the partition takes    H2 (sampled at the pins)
first ``beat_credit`` pulse that counts     H2 (sampled at the pins)
``seg_credit`` high                         after H2, for 16 cycles in a row
==========================================  =======================================

A credit pulse or beat that left before A+1 can still be on the pins in the
cycle after A, so the top must ignore both until its own reset has passed.

Link receiver
~~~~~~~~~~~~~

The receiver takes every link word in the cycle after the input port register
has taken it, because nothing behind it can hold a word back. It therefore
has no word buffer. The 16 credits that it returns after reset cover the round
trip of the link, and it returns one more for every word taken, at most one a
cycle.

Segment data words are collected in a 128-bit line register, four words a
line, and the line goes to the engine (``line_*``) in the cycle after its
fourth word. A select or a close that arrives while a line is partly filled
hands that line over first. The first word of a line clears the other three
lanes, so the words of a partial line beyond the segment's data are zero. The
bytes past the data within its last word are not cleared, and the fetch unit
stops before them.
A close reaches the engine one cycle later than a line would, so
``close_valid`` never comes in the same cycle as a line of its own segment,
even when two closes follow each other. Huffman table words use the same line
register, and quantization words are written into the register file one half
word at a time with a write mask.

======================  =====  =====  ========================================================
Register                Width  Reset  Use
======================  =====  =====  ========================================================
``credits_owed``        5      16     credits still to be returned
``huffman_active``      1      0      Huffman load in progress
``huffman_word``        11     none   Huffman table words taken
``quant_active``        1      0      quantization load in progress
``quant_slot``          3      none   slot being loaded
``quant_word``          4      none   quantization words taken
``segment_slot``        6      none   slot of the line being filled
``segment_line``        9      none   ring line of the line being filled
``segment_word``        2      0      lane being filled
``line_partial``        1      0      the line being filled holds data
``line_buffer``         128    none   line being filled, which drives ``line_data`` and
                                      ``table_data``
``descriptor_word``     2      0      next ``op 3`` word expected
``desc_valid``          1      0      descriptor strobe
``desc_*`` fields       93     none   descriptor fields, held until the next descriptor
``close_held``          1      0      close taken in the last cycle
``close_held_*``        21     none   its fields
``close_valid``         1      0      close strobe, one cycle after ``close_held``
``close_*`` fields      21     none   fields of the close strobe
======================  =====  =====  ========================================================

Dequantize
~~~~~~~~~~

Dequantize takes one coefficient a cycle and never stalls inside its
pipeline. It lowers ``coef_ready`` only when a new block would need a block
buffer and all 8 are taken, or while a done is offered.

==========  ===============================================================
Stage       Work
==========  ===============================================================
intake      buffer ring, ``coef_ready`` and ``done_ready``, completion record
fetch       quantization register file read at ``8 * slot + index / 8``
select      quantization byte, magnitude and sign, natural index
multiply    16 x 8 unsigned product of at most 23 bits
normalize   leading one and shift
round       round to nearest, ties to even, BF16, written-bit map of the block
write       coefficient register file write, block finish to block out
==========  ===============================================================

The first write of a word in a block writes all four lanes with zeros beside
the coefficient and a full mask. Later writes to that word write only their
own lane. The block's 16 written bits go to block out with its last
coefficient.

The engine must keep the following rules, which the interface above leaves
open.

- When ``done_valid`` is high, ``coef_ready`` is low, so a done is taken
  before any coefficient offered beside it.
- A done taken while a block is open (some of its coefficients taken, but not
  the one with ``coef_last``) drops that block, and none of its coefficients
  leave the partition. The engine must therefore offer a done only between
  blocks, unless the done ends the segment whose block is open.
- One done is held at a time. ``done_ready`` is low from the taking of a done
  until its completion beat has left block out.

``coef_chroma`` has no load, because ``coef_quant`` already gives the slot.

Block out
~~~~~~~~~

Block out sends the finished blocks in the order in which they were finished.
Beat *i* of a block carries coefficients 8i to 8i+7, read from word 2i (low
half) and word 2i+1 (high half) of the block buffer. Beats 0 to 3 carry the
block's first line in ``beat_addr``, and beats 4 to 7 that line plus 1,
modulo 2^20. A word whose written bit is clear is not read and is sent as
zero. The completion beat of a segment follows its last block, and blocks of
later segments wait behind it. Sending a beat spends one credit, and the
credit counter holds at most 8.

A beat that needs both of its words takes two cycles, unless its low word was
read during the beat before it. That happens when the beat before it read
nothing, even when that beat is the last one of the previous block. So a
block leaves in 8 cycles when every beat with two written words follows a
beat with none, and a block with every word written leaves in 16 cycles. The
buffer is released and its written bits are clear after its last beat.

==========================  ======  ======  ===============================================
Register                    Width   Reset   Use
==========================  ======  ======  ===============================================
``first_line``              8 x 20  none    first tensor line of each block buffer
``written``                 8 x 16  none    written-bit map of each block buffer, shifted
                                            by two bits for every beat sent
``read_buffer``             3       0       buffer being sent
``beat_index``              3       0       beat being sent
``blocks_ready``            4       0       finished blocks not yet sent
``completion_pending``      1       0       a completion waits
``blocks_ahead``            4       0       blocks to send before the completion
``credits``                 4       0       beat credits held
``low_held``                1       0       the low word was read one cycle early
``low_word``                64      none    that word
==========================  ======  ======  ===============================================

Depths and latencies
~~~~~~~~~~~~~~~~~~~~

============================  ========================================================
Buffer                        Depth
============================  ========================================================
link words                    none beyond the input port register (16 credits)
block buffers                 8 blocks of 64 coefficients
completion records            1
============================  ========================================================

Latencies count edges from the one at which the first register takes the
word or handshake.

================================================  ====================  ======
From                                              To                    Edges
================================================  ====================  ======
link word at the input port register              ``line_valid``,       1
                                                  ``table_valid``,
                                                  ``desc_valid``
close word at the input port register             ``close_valid``       2
quantization word at the input port register      register file write   2
link word at the input port register              its ``seg_credit``    2
                                                  at the pin
coefficient taken                                 register file write   6
last coefficient of a block, or a done, taken     first beat on         8
(block out idle, credits held)                    ``beat_*``
================================================  ====================  ======

Decode engine
-------------

The engine decodes one segment at a time, the active one, and holds the state
of every other segment in the context memory. Four units make it up, joined
by ``decode_engine``.

=====================  ===================  ================================================
Unit                   Module               Job
=====================  ===================  ================================================
context manager        ``context_manager``  per-slot counts and flags, scan for a ready
                                            slot, shadow context, context memory port
fetch                  ``fetch_unit``       segment buffer writes and reads, unstuffing,
                                            marker detection, 64-bit bit window
symbol loop            ``symbol_loop``      lookups, block and MCU position, switches,
                                            segment ends, lookup memory port
symbol post            ``symbol_post``      magnitude, DC prediction, coefficient and
                                            done queue
=====================  ===================  ================================================

Symbol loop
~~~~~~~~~~~

A code of up to 8 bits takes two cycles, so the engine retires one symbol
every two cycles. A code of 9 to 16 bits takes five. Both counts hold as long
as the window holds the symbol's bits and the output queue has room.

=====  ================================================  ================================================
Cycle  Code of up to 8 bits                              Code of 9 to 16 bits
=====  ================================================  ================================================
1      window shifted by the previous symbol, next 8     the same
       bits to the first-level address, read
2      entry of the block's table picked, code length    long bit read: second-level read of line
       plus magnitude size registered                    256 + *t* (``end[l]``)
3      (cycle 1 of the next symbol)                      eight compares, code length registered, read
                                                         of line 260 + *t* (``offset[l]``)
4                                                        offset added, read of the symbol store line
5                                                        symbol byte picked, code length plus
                                                         magnitude size registered
=====  ================================================  ================================================

The loop starts and ends at the first-level macro. In cycle 2 the macro output
runs through a 4-to-1 entry select and a 5-bit adder into a register. In
cycle 1 the window position runs through a 7-bit subtractor and a 65-way bit
select into the macro address. Cycle 4 of a long code runs from the
second-level macro output through the offset select and a 12-bit adder back
to the address of the same macro.

Every lookup reads the next 27 bits of the window, with ones past the data.
The number of data bits that the window held at the lookup decides the
outcome. If the code, or the code and its magnitude, need more bits than that,
the symbol is looked up again once the window holds 27 bits or no more data
will come. A lookup that finds no code is ``BAD_CODE`` when every bit that it
examined is data: 8 bits for a first-level miss, 16 for a second-level miss,
and the code length for a store index of 3,968 or more. Otherwise, once no
more data will come, the segment ends ``BAD_MARKER`` if a marker ended its data
and ``SHORT`` if its close did.

The engine also decides these cases, which baseline JPEG does not produce:

- An AC symbol of magnitude size 0 other than ZRL (0xF0) ends the block, as
  EOB does.
- A ZRL that reaches coefficient 64 ends the block. A ZRL past it, or a
  coefficient past 63, is ``BAD_CODE``.
- A symbol whose low four bits (the magnitude size) exceed 11 is ``BAD_CODE``.

Bit window and fetch
~~~~~~~~~~~~~~~~~~~~

The window is 64 bits. Fetch adds one unstuffed byte a cycle while it holds 56
bits or fewer, which keeps a symbol every two cycles up to 16 bits a symbol.
It reads ring lines into two line buffers, the line being unstuffed and the
one after it, from bank ``line[0]`` at address ``line[8:1]``. A link receiver
write to the same bank goes first, and the read follows in the next cycle.

Fetch keeps a second window for the segment in the shadow register, which is
described under Context switches. That window has no line buffer. It reads
the line that holds its next byte in every cycle and unstuffs one byte from
the line as it returns, so it also adds one byte a cycle. A cycle that
finishes a line drops the read that it issued, which costs one cycle for each
line. On a bank that both windows want in the same cycle the active segment
reads first.

The last line written of an open segment may not be full, so its bytes wait
until another line of the segment or its close arrives. For the same reason
the engine needs every line of a segment to arrive no later than the
segment's close.

A 0xFF followed by 0x00 enters the window as 0xFF. A 0xFF followed by any
other byte, or standing as the last byte of a closed segment, is a marker.
The window then takes nothing more from that segment.

Context switches
~~~~~~~~~~~~~~~~

Each slot has the registers below, which the scan reads one slot a cycle. A
slot's unread data is counted in ring lines, the line being unstuffed
included, so a segment holds fewer than ``SWITCH_THRESHOLD_BYTES`` unread
bytes when it holds fewer than 8 unread lines.

===================  =======  =====  ==========================================================
Register             Width    Reset  Use
===================  =======  =====  ==========================================================
``slot_lines``       64 x 10  0      ring lines written and not yet unstuffed; for the active
                                     slot, the count at the time it became active
``slot_pad``         64 x 4   none   bytes missing from the last line, from ``close_bytes``
``slot_closed``      64       0      the close has arrived
``slot_abort``       64       0      the close carried the abort bit
``slot_finished``    64       0      decoding ended while the segment was open
===================  =======  =====  ==========================================================

A slot is ready when it is closed, or when it is not finished and holds at
least 8 unread lines. When the shadow register is empty, the scan stops at the
next ready slot that is not active and reads its context into the shadow. The
shadow then tracks the slot's lines and close. In the cycle in which the
context arrives from the memory, its window and read position go to the
second window of fetch, which goes on unstuffing the segment's bytes from its
saved read position while the active segment decodes. Every line that it
finishes is taken off the shadow's line count. A segment that never ran starts
this with an empty window at its first ring line.

The shadow holds a candidate once its segment has not ended and its window
holds at least 27 bits (a 16-bit code and an 11-bit magnitude), or a marker
ended its data, or the segment is closed and every line of it is unstuffed.
For a segment with an empty window this takes five cycles from the cycle after
the context arrives, one for the first line read and one for each of four
bytes. A line end among those bytes adds a cycle, or three when a 0xFF stands
at the line's last byte, and a cycle in which a link receiver write or the
active segment holds the bank adds one. The window then goes on filling to more than
56 bits.

At the end of each MCU the symbol loop switches when the active segment is
open, holds fewer than 8 unread lines, and the shadow holds a candidate. It
also switches when the active segment waits for data at the start of an MCU
and a candidate appears. In the switch cycle the outgoing context is written,
its line count is written back, and the shadow becomes active with the second
window as it stood at the start of that cycle. A byte that the second window
unstuffs in the switch cycle is dropped and read again, and so is a line that
it finishes then, which stays in the line count. The line buffers of the
active segment are emptied, and fetch reads on from the taken read position.
The first table read of the incoming segment follows in the next cycle, and it
finds a whole symbol's bits in the window or all of the segment's data, so the
lookup is never repeated for lack of bits.

=============  ==================================================================
Cycle          Event
=============  ==================================================================
*c* - 2        last table read of the outgoing segment's last symbol
*c* - 1        that symbol decoded
*c*            symbol taken, outgoing context written, shadow made active
*c* + 1        first table read of the incoming segment, with at least 27 bits
               in its window or all of its data, and the read of its next ring
               line
*c* + 3        first symbol of the incoming segment decoded
=============  ==================================================================

The distance from the last table read to the first is therefore 3 cycles,
whatever the incoming window held when the segment was saved, for a segment
that never ran, and when a marker or a stuffed byte is among its first bytes.
A descriptor written in cycle *c* delays the switch by a cycle. A predictor
update that waits in symbol post, and a full output queue, delay it until it
lands or the queue drains, and a full output queue is the only case in which
the distance can exceed 9 cycles. Two assertions in the symbol loop check
this. One fires when the lookup in the cycle after a segment becomes active
is missing or finds fewer than 27 bits with more data to come, and one when
the distance exceeds 9 cycles while the output was not held back. When the
shadow is not yet a candidate at the end of an MCU, the active segment goes on
with its next MCU.

Each slot's context is one 256-bit word of the context memory, written by the
descriptor and by every switch away from the slot.

==========  ================  ========================================================
Bits        Field             Content
==========  ================  ========================================================
63 to 0     ``window``        bit window, the next bit at position ``fill`` - 1
70 to 64    ``fill``          data bits in the window
79 to 71    ``byte_line``     ring line of the next byte to unstuff
83 to 80    ``byte_offset``   its byte within the line
84          ``marker``        a marker ended the data
100 to 85   ``predictor_y``   DC predictor of Y
116 to 101  ``predictor_cb``  DC predictor of Cb
132 to 117  ``predictor_cr``  DC predictor of Cr
148 to 133  ``mcus_left``     MCUs still to decode
168 to 149  ``line``          tensor line of the next block
184 to 169  ``segment``       segment number
190 to 185  ``stream``        stream number
193 to 191  ``quant_luma``    luma quantization slot
196 to 194  ``quant_chroma``  chroma quantization slot
199 to 197  ``status``        status of a segment that ended while open
200         ``finished``      decoding ended while the segment was open
255 to 201  none              zero
==========  ================  ========================================================

Segment ends and the output order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coefficients and dones leave through one queue of two entries, so every done
follows the last coefficient of its segment. A coefficient waits in symbol
post until the next symbol of its block shows whether it is the block's last.

A segment that ends while it is closed gives its done at once. A segment that
ends while it is open is written back as finished with its status, and the
scan reads it again after its close to give the done. The done of a segment
that is not active goes between two blocks of the active one. An abort ends
an active segment at its next symbol, and any other segment when the scan
reaches it. A segment aborted after it ended with an error reports
``ABORTED``.

When an open segment fails inside a block, the coefficients of that block
already sent can only be dropped by its done. The engine therefore holds the
output, and the segment stays active, until the segment's close arrives.
