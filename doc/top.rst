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
scan ports         ``scan_ports``         port registers of the partitions' scan outputs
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
``finish_slot``          6      TW    context slot
``finish_quant_luma``    3      TW    luma quantization slot
``finish_quant_chroma``  3      TW    chroma quantization slot
``notice_valid``         1      SC    a completion made by the scheduler
``notice_ready``         1      TW    taken
``notice_segment``       16     SC    segment number, 0 with ``NO_SEGMENT``
``notice_stream``        6      SC    stream number, 0 with ``NO_SEGMENT``
``notice_status``        3      SC    status
=======================  =====  ====  ==================================================

Link staging takes link words from the scheduler in bundles of one to four
words of one kind, one bundle a cycle for each partition, on a valid/ready port
(``bundle_valid``, ``bundle_ready``, ``bundle_kind`` of 2 bits,
``bundle_count`` of 3 bits and ``bundle_data`` of 128 bits, word *w* on bits
32w+31 to 32w). A data beat is one bundle, so the ingress can move a beat a
cycle while each link drains a word a cycle. Link staging holds four bundles,
sends their words one a cycle while it holds a credit, and pipelines them
toward the partition's pins.
