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
link receiver          ``link_receiver``   credit FIFO of 16 link words; writes tables to the
                                           lookup and quantization memories, descriptors and
                                           closes to the engine, data lines to the segment buffer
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
