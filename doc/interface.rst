Forestay-FEC interface
======================

This document gives what is seen at the ports and ring registers of
``forestay_fec`` and of its partition ``window_proc``. The code, the number
formats and the schedule are in the Forestay-FEC specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, at least 48 cycles
   * - ``llr_data``
     - in
     - 160
     - ``clk``
     - 32 channel LLRs of 5 bits
   * - ``llr_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``llr_last``
     - in
     - 1
     - ``clk``
     - marks the 80th beat of a block
   * - ``llr_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the beat
   * - ``dec_data``
     - out
     - 64
     - ``clk``
     - 64 hard decisions
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - marks the 40th beat of a block
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - the framer takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, at least 4 cycles
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte after the last node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - byte valid
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 19
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 19
     -
     - chain outputs

A transfer on either bus happens at a rising edge of ``clk`` where valid and
ready are both high. Valid and data may change only after a transfer or while
valid is low.

LLR input
---------

A block is 80 beats. Beat b carries the LLRs of bits 32b to 32b + 31 of the
block, bit 32b + m in ``llr_data[5m+4:5m]``. Bit i of a block is position
i mod 128 of block column floor(i / 128). An LLR is positive where bit 0 is
more likely.

The input stage counts beats. The 80th beat since reset or since the previous
block ends a block whatever ``llr_last`` says. A beat whose ``llr_last``
disagrees with the count (high before the 80th beat, or low on it) sets the
sticky bit ``STATUS.last_error``, which only a core reset clears, and is
otherwise taken as counted.

``llr_ready`` is a register output. It is low during a core reset, for one
cycle after every fourth beat (the end of a block column), and while the
buffer half for the next block is full. A half fills in 100 cycles, and the
processors take one block a step (163 cycles), so a stream of blocks is never
slowed down by the input stage.

Decoded output
--------------

A block is 40 beats. Beat b carries the hard decisions of bits 64b to
64b + 63, bit 64b + m in ``dec_data[m]``. Only real blocks are sent, in the
order in which they arrived. ``dec_last`` is high on beat 39. ``dec_valid``
is a register output, low during a core reset. Once a beat is valid it stays
valid with the same data until it is taken.

Configuration ring
------------------

The ring carries bytes, one a ``ring_clk`` cycle where ``ring_in_valid`` is
high. Every node passes each byte on one cycle later. A frame is three valid
bytes: a header, then the low and high data bytes. Bytes are counted in
threes from the end of a ring reset, whatever the gaps between them. Byte
order and gaps are kept from input to output.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 7:6
     - ``op``: 0 none, 1 write, 2 read, 3 write to every node
   * - 5:3
     - ``node``: 0 is the top node, 1 to 4 are processors 0 to 3
   * - 2:0
     - ``reg``: register index

Every node passes the header of an operation 1 or 2 on with ``node`` one lower
(modulo 8), so each node sees its own frames at 0 and takes them. On a read the
target node replaces the two data bytes with the register's value, both taken
from one sample of the register when the low byte passes. On a write it loads
the register from the low data byte when the high data byte passes the node (no
writable register is wider than 8 bits), and the data bytes pass unchanged.
Headers of operations 0 and 3 pass every node unchanged, and an operation 3
frame writes the register at every node that has it. Writes to a read-only or
absent register do nothing. Reads of ``CONTROL`` and of an absent register
return 0. Bits beyond a register's width read 0.

The top delays the ring input by three ``ring_clk`` cycles, as long as the
synchronized ring reset takes to reach the nodes, so a byte in the first cycle
after ``ring_rst_n`` rises is served. With one cycle in each of the five
nodes, a byte leaves ``ring_out_data`` eight cycles after it entered.
``ring_out_data`` keeps its last byte while ``ring_out_valid`` is low, and a
ring reset sets it to 0. ``ring_out_valid`` is low from the fourth
``ring_clk`` edge after ``ring_rst_n`` falls until the eighth after it rises,
and bytes that entered in the four cycles before the fall are dropped. A ring
reset restarts the byte count, also in the middle of a frame.

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - nodes
     - access
     - bits
     - default
   * - 0
     - ``CONTROL``
     - all
     - write
     - [0] apply, [1] flush (top node, with apply)
     - 0
   * - 1
     - ``SCALE``
     - top
     - read, write
     - [3:0] input scale in eighths
     - 8
   * - 2
     - ``START``
     - top
     - read, write
     - [0] refills after a flush hold known zeros (an encoder start)
     - 0
   * - 3
     - ``OFFSET``
     - processors
     - read, write
     - [2:0] min-sum offset
     - 1
   * - 4
     - ``STATUS``
     - all
     - read
     - [0] core in reset, [1] apply pending, [2] flush active (top),
       [3] ``last_error`` (top), [4] ``unsat_seen`` (top, metal revision
       ``forestay_fec_a1`` only; 0 in the base layouts)
     - 
   * - 5
     - ``APPLIED_BLOCK``
     - top
     - read
     - [15:0] number of the first block decoded with the last applied values
     - 0
   * - 6
     - ``BLOCK_COUNT``
     - top
     - read
     - [15:0] real blocks sent to the framer since core reset
     - 0
   * - 7
     - ``UNSAT_LAST``
     - top
     - read
     - [9:0] unsatisfied checks of the last real block to leave processor 3
     - 0

Blocks are numbered from 0 in arrival order since the last core reset. Reads
of the ring registers ``SCALE``, ``START`` and ``OFFSET`` return the ring side
value, which takes effect only after an apply. ``STATUS``, ``APPLIED_BLOCK``,
``BLOCK_COUNT`` and ``UNSAT_LAST`` come from the core through the status
handshake and are at most eight ``ring_clk`` cycles old when the read's low
byte reaches the node.

``UNSAT_LAST`` counts the checks of the block whose ``unsat`` bit is set in
its fourth iteration, that is, whose 15 posteriors as read in processor 3 have
odd sign parity. It is updated when the last state beat of a real block
reaches the output stage. ``BLOCK_COUNT`` counts ``dec_last`` transfers and
wraps at 16 bits.

An apply is issued one ring cycle after the ``CONTROL`` write at the earliest,
and its snapshot is taken when it is issued, so a held apply carries the ring
writes made while it was held. A ``CONTROL`` write with the flush bit and
without the apply bit does nothing. A flush request rides with the next apply
that is issued, and held applies merge their flush requests. ``STATUS[1]``
(apply pending) reads 1 from an apply until the core has acknowledged it, and
from a ring reset until the defaults are acknowledged. From the fall of
``rst_n`` until the reload after the reset is acknowledged, it may read 1. The
status registers are refreshed about every three ring cycles, and during a core
reset ``STATUS[3:2]``, ``APPLIED_BLOCK``, ``BLOCK_COUNT`` and ``UNSAT_LAST``
read 0 from at most four ``ring_clk`` cycles after ``rst_n`` falls.

``STATUS[4]`` (``unsat_seen``) is a sticky flag for the framer's firmware,
which polls ``STATUS`` alone. It exists in the first metal revision,
``forestay_fec_a1``, and reads 0 in the base configurations
(``forestay_fec`` and ``forestay_fec_north``), as every bit beyond a
register's width does. In the revision it reads 1 once a real block has left
processor 3 with at least one unsatisfied check since the last core reset,
that is, once an update of ``UNSAT_LAST`` with a non-zero count has happened;
later clean blocks leave it set, and only a core reset clears it. The flag is
kept in the core on ``clk`` and comes through the status handshake as
``STATUS[3]`` does, so it is at most eight ``ring_clk`` cycles old when the
read's low byte reaches the node, and during a core reset it reads 0 from at
most four ``ring_clk`` cycles after ``rst_n`` falls. A ring reset clears only
the ring side's copy, which reads the core's flag again once the status is
refreshed.

The values of an apply take effect with the second step start after the core
captured it, and a later capture restarts that count. The first step after a
core reset takes the reloaded values. An apply at a processor node alone is
captured there, and its values take effect with the next apply that the top
node issues. ``APPLIED_BLOCK`` is the number of the first real block that
the input stage sends at or after the step that took the values. Blocks that
are complete in the input buffer when a flush is captured still enter the
window first, then the four erasure steps follow at once. A flush captured while one is active is ignored, but the values of its
apply are still taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to ``SCALE``, ``START`` or ``OFFSET`` while an apply is
       pending at that node
     - taken into the ring register. The pending apply carries the snapshot
       made when it was issued.
   * - apply while an apply is pending at that node
     - held, one deep, and issued when the first is acknowledged. A third
       apply while one is held merges with it.
   * - flush while a flush is active
     - ignored
   * - ring frame during a core reset
     - served. ``STATUS`` shows the core in reset, the status registers read
       their reset values, and an apply is captured after the reset ends.
   * - ring bytes during a ring reset
     - dropped. ``ring_out_valid`` is low as given under Configuration ring.
   * - core reset with an apply pending
     - the apply is not captured after the reset, its flush request is
       dropped, and the reload after the reset carries the ring registers.
   * - ring reset with an apply pending
     - the apply is dropped, the defaults are applied after the reset.
   * - ``llr_valid`` with both input buffers full
     - ``llr_ready`` is low, and the beat waits.
   * - ``llr_last`` on a beat other than the 80th, or missing on it
     - the count decides, ``STATUS.last_error`` is set.
   * - ``dec_ready`` low for more than a step while ``llr_valid`` stays high
     - the decoder stops with ``seq_hold`` before any untaken decision is
       overwritten, input capture goes on until both input buffers are full,
       and nothing is lost.

Partition ports
---------------

``window_proc`` registers every port at its edge. West faces the newer block,
east the older one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``fwd_in_data``
     - in
     - 512
     - west
     - forwarded posterior row or check-state beat
   * - ``fwd_in_valid``, ``fwd_in_sel``
     - in
     - 1, 1
     - west
     - beat valid, 0 for a posterior row, 1 for check state
   * - ``fwd_in_addr``
     - in
     - 6
     - west
     - PM row, or for check state 4 x pass + beat
   * - ``srv_rd_en``, ``srv_rd_addr``
     - in
     - 1, 6
     - west
     - the west neighbour's coupled read of our PM
   * - ``srv_rd_data``
     - out
     - 512
     - west
     - the row read, two cycles after the request at our edge
   * - ``srv_wb_en``, ``srv_wb_addr``, ``srv_wb_data``
     - in
     - 1, 6, 512
     - west
     - the west neighbour's coupled write-back into our PM
   * - ``fwd_out_data``, ``fwd_out_valid``, ``fwd_out_sel``, ``fwd_out_addr``
     - out
     - 512, 1, 1, 6
     - east
     - as ``fwd_in_``, to the east neighbour
   * - ``cpl_rd_en``, ``cpl_rd_addr``
     - out
     - 1, 6
     - east
     - coupled read of the east neighbour's PM
   * - ``cpl_rd_data``
     - in
     - 512
     - east
     - the row read
   * - ``cpl_wb_en``, ``cpl_wb_addr``, ``cpl_wb_data``
     - out
     - 1, 6, 512
     - east
     - coupled write-back into the east neighbour's PM
   * - ``seq_start``
     - in
     - 1
     - south
     - starts a step
   * - ``seq_hold``
     - in
     - 1
     - south
     - stops the decoding pipeline
   * - ``seq_apply``
     - in
     - 1
     - south
     - with ``seq_start``, take the pending configuration
   * - ``seq_fill``, ``seq_known``
     - in
     - 1, 1
     - south
     - start the fill, with +127 where ``seq_known`` is high, else 0
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - clocks and resets, both resets already synchronized
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - south
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - south
     - ring bytes to the next node
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - south
     - scan

Every link signal leaves a register in one partition and enters a register in
the next, so one link crossing is one cycle. ``seq_`` inputs from ``u_seq``
reach every unit with the same number of registers.

Partition resources that meet
-----------------------------

The slot table never lets two requests meet on one resource, and the model
proves it. Where the ports are driven otherwise, the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - PM write port
     - forwarded row (``fwd_in_``, sel 0), coupled write-back (``srv_wb_``),
       own update
     - the forwarded row, then the write-back, then the own update. The
       others are lost, and an assertion in the RTL fails.
   * - PM read port
     - ``srv_rd_`` and an own read or move
     - the ``srv_rd_`` read. An assertion fails.
   * - CSM port
     - state beat write and a staging read
     - the write, the read returns the written word. An assertion fails.
   * - output buffer read port
     - coupled read from processor 3 and the framer's next row
     - the coupled read. The framer's read waits one cycle.
   * - output buffer row
     - forwarded row of a new block and an untaken row of the previous one
     - the decoding pipeline holds until the framer has taken the row.
