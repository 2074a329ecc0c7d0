Forestay-FEC specification
==========================

Forestay-FEC is the soft-decision window decoder engine of the 800G coherent
DSP. It decodes a rate-0.8 spatially coupled QC-LDPC code with layered offset
min-sum. One engine is a row of seven units: the input stage ``u_input``, four
identical window processors ``u_proc0`` to ``u_proc3`` (hardened partitions of
the design ``window_proc``), the output stage ``u_output`` and the step
sequencer ``u_seq``, which also holds the reset logic and the top node of the
configuration ring. The top design is ``forestay_fec``.

A coded block of 2,560 bits enters ``u_proc0``, moves one processor east at
every block-step and leaves ``u_proc3`` after four iterations. The kit is
ASAP7, the core clock ``clk`` runs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C) and the ring clock ``ring_clk`` at 100 MHz, asynchronous to ``clk``.

The port and register level behaviour is given in the Forestay-FEC interface
document. This document fixes the code, the number formats, the schedule, the
floorplan and the clocking. The reference model in ``model/`` implements it bit
for bit and generates the code tables and the slot table.

Code
----

We use lifting size Z = 128. A block has 20 block columns (2,560 bits) and four
layers of 128 checks (512 checks). Every layer holds 15 circulants: 10 on its
own block's columns and 5 on the previous block's columns. A circulant of shift
s joins check i of its layer to bit (i + s) mod 128 of its block column.

The column weight is 3 and the row weight 15. Nearly every column sits in two
layers of its own block and in one layer of the next block. Two columns differ,
because with weight 2 in every column of the own part the sum of a block's 512
checks contains each own bit twice and each bit of the previous block once.
That would demand even weight of every previous block, and no parity part could
be inverted. We therefore give one column three own circulants and no coupled
one, and another column one own and two coupled circulants. Slot counts, row
weight and column weight stay as above.

Four of the 20 block columns carry the parity bits. The model chooses the base
matrix, the shifts and the parity columns together with the schedule rules
below, so that the 512 x 512 own part on the parity columns is invertible over
GF(2). The encoder then computes each block's parity from its 2,048
information bits and the previous block, block by block. The generated tables
are listed in the code tables document (``doc/code_tables.rst``, written by
``model/gen_tables.py``).

Number formats
--------------

All values are two's complement and saturate symmetrically.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - range
   * - channel LLR on ``llr_data``
     - 5 bits
     - -16 to +15 (positive favours bit 0)
   * - scaled LLR
     - 5 bits
     - -15 to +15
   * - posterior (memory row element)
     - 8 bits
     - -127 to +127
   * - variable-to-check message (v2c)
     - 6 bits
     - -31 to +31
   * - check-to-variable magnitude
     - 5 bits
     - 0 to 8

The input stage scales every LLR as ``sat15((llr * scale + 4) >>> 3)``, where
``scale`` is a 4-bit ring register (default 8, a gain of 1.0) and ``>>>`` is an
arithmetic shift. The scaled LLR is the first posterior of the bit.

The cap of 8 on check-to-variable magnitudes keeps every v2c of real data
inside its 6 bits: a scaled LLR plus two messages is at most 15 + 8 + 8 = 31.
Without the cap a saturated v2c would rebuild a smaller posterior than the
true one, and one contrary message could then reverse a well supported bit.
Only the fill value +127 and the output stage's answers of +127 or -127
saturate a v2c, and there the bit is known.

Check state is 32 bits a check:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - ``m1``, first minimum after offset and cap
   * - 9:5
     - ``m2``, second minimum after offset and cap
   * - 13:10
     - ``idx``, circulant index (0 to 14) of the first minimum
   * - 28:14
     - ``sgn``, sign of the v2c of circulant i at bit 14 + i (1 is negative)
   * - 29
     - ``unsat``, the parity of the signs of the 15 posteriors read
   * - 31:30
     - zero

``m1 = min(max(min1 - offset, 0), 8)`` and likewise ``m2``, where ``offset`` is
a 3-bit ring register (default 1). Storing corrected magnitudes keeps the
check-to-variable value that is subtracted equal to the one that was added in
the previous iteration, whatever the offset register does meanwhile. The
all-zero word is the state of a check that has sent nothing.

Layered update
--------------

One check is processed in one pass from its stored state and the 15
posteriors that the pass reads. For circulant i (0 to 14, in the order of the
pass's reads):

- The old message is ``c2v_old(i) = s_old(i) * (i == idx ? m2 : m1)``, where
  the sign is the parity of all 15 stored signs, exclusive-or the stored sign
  of circulant i. A zero state gives 0.
- ``v2c(i) = sat31(P(i) - c2v_old(i))``.
- ``min1`` and ``min2`` are the two smallest ``|v2c(i)|``, ``idx`` the lowest
  i that holds ``min1``, and ``sgn(i)`` is 1 where ``v2c(i) < 0``.
- The new message is ``c2v_new(i)`` by the same rule from the new state, and
  the new posterior is ``sat127(v2c(i) + c2v_new(i))``.
- ``unsat`` is the exclusive-or of the sign bits of the 15 posteriors ``P(i)``
  as read. A posterior of 0 counts as positive.

The hard decision of a bit is 1 where its posterior is negative.

Memory organization
-------------------

A memory row holds 64 lanes of 8 bits (512 bits). Rows are even/odd
interleaved: row 2c + h of a block holds positions h, h + 2, ..., h + 126 of
block column c, position h + 2k in lane k. A block is 40 rows (0 to 39).

A pass serves half a layer: pass half h handles checks 2k + h in lane k. For a
circulant of shift s on column c it reads row 2c + ((h + s) mod 2) and rotates
it so that lane k receives element (k + floor((h + s) / 2)) mod 64. The
forward shifter is a 64-way rotator of 8-bit elements by
``rot = floor((h + s) / 2) mod 64``, and the reverse shifter rotates the
updated row back by the same amount. The two passes of a layer read disjoint
rows.

Each processor holds:

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organization
   * - posterior memory (PM)
     - 8 x fakeregfile_64x64
     - 64 rows x 512 bits, lane k in bits 8k+7:8k, macro b holds lanes 8b to 8b+7
   * - v2c FIFO
     - 6 x fakeregfile_64x64
     - 64 entries x 384 bits, lane k in bits 6k+5:6k
   * - check-state memory (CSM)
     - 1 x fakeram7_64x256
     - 64 words of 8 checks, word 8j + q holds lanes 8q to 8q+7 of pass j

The input stage holds two blocks of raw LLRs (ping-pong) in five
fakeregfile_128x64 macros side by side (320-bit rows, lane k in bits
5k+4:5k). Buffer half b uses rows 64b to 64b+39. The output stage holds the
hard decisions of one block in a fakeregfile_64x64 (row r, lane k in bit k).

Block-step schedule
-------------------

All processors, the input stage and the output stage run one slot table in
lockstep. ``u_seq`` starts a step with ``seq_start``. Table time t counts from
0 at the step's first posterior read, and a step lasts ``STEP_LEN`` cycles of
table time. Times below are the clock edges at which a memory samples its
inputs.

A step is eight passes of 16 read slots, one layer half each, in the order that
the table gives. A pass reads 15 rows, one a slot, and leaves its sixteenth
slot free. Of the 15 reads, 10 are own reads from the processor's own PM and 5
are coupled reads, which read the east neighbour's PM over the ``cpl_rd_``
link. In the same slot the west neighbour reads our PM through ``srv_rd_``, so
every PM read port serves one read a slot.

Every update of a slot read at time t is written at t + 27, whatever its
kind. The update of the pass's first read therefore lands 13 cycles after the
pass's last read, and the last one 27 cycles after it. These are the two
write-back distances. A 1R1W memory takes one row a cycle, and min-sum needs
every read of a pass before the first write, so no schedule on these memories
can make the last distance shorter. The loop latency of 13 cycles is:

.. list-table::
   :header-rows: 1

   * - edge after the pass's last read
     - stage
   * - 0
     - PM samples the read address
   * - 1
     - serving partition's edge register (``srv_rd_data``), or own pad
   * - 2
     - reading partition's edge register (``cpl_rd_data``), or own pad
   * - 3, 4
     - forward shifter
   * - 5
     - lane v2c and minimum update
   * - 6
     - final minima, offset and cap
   * - 7
     - check-to-variable value and posterior add (v2c from the FIFO)
   * - 8, 9
     - reverse shifter
   * - 10
     - reading partition's edge register (``cpl_wb_``, ``fwd_out_``), or own pad
   * - 11
     - serving partition's edge register (``srv_wb_``, ``fwd_in_``), or own pad
   * - 12
     - PM write register (selects own, coupled or forwarded data)
   * - 13
     - PM samples the write of the pass's first slot

Every row of a block is updated three times a step: twice by its own block's
layers and once by a layer of the next block, which the west neighbour runs in
a coupled slot. The table gives every row one class, the same in every
processor:

- An own-last row's last update of the step is an own update. Its result is
  not written locally: it goes east on ``fwd_out_`` and is written at t + 27
  into the same row of the east neighbour's PM, in the slot in which the
  neighbour's own result for that row goes further east.
- A coupled-last row is written locally when its coupled write-back lands, and
  is moved east after the last pass by a move: a re-read at time t, sent on
  ``fwd_out_`` unchanged and written into the east neighbour's PM at t + 5.
  Processor 0 treats these rows the same way, although nothing writes them from
  the west, so that row addresses stay in step across the row.

Each PM write port therefore takes at most one write a cycle: an own result, a
coupled write-back from the west (``srv_wb_``) or a forwarded row (``fwd_in_``).

The model proves over the table that:

- no row is read before the previous update of it has been written (a write at
  edge w is seen by a read at w + 1 or later);
- no row is overwritten by the incoming block before its last read, and no
  coupled-last row before its move;
- the CSM and every memory port take at most one access a cycle;
- the first write-back of every pass is 13 cycles after its last read and the
  last one 27;
- ``STEP_LEN`` is at most 172.

New check state of a pass leaves through the state packer. Its four 512-bit
beats (16 checks each, beat b of pass j holding CSM words 8j + 2b and
8j + 2b + 1) go east on ``fwd_out_`` with ``fwd_out_sel`` set, in link cycles
that carry no posterior row, and are written into the east neighbour's CSM at
the beat's time and the next cycle. That CSM has read the old state of the same
pass before, because every pass's eight CSM reads happen in the 16 cycles
before the pass's first v2c, into a staging register in each lane. The CSM
does at most 16 accesses in any 16 cycles.

The input stage is the west neighbour of processor 0. It sends the next block's
rows as posteriors in the forwarding cycles, and zero check state in the state
cycles. It issues no coupled reads and no write-backs. The output stage is the
east neighbour of processor 3. It answers coupled reads from its buffer with
posteriors of +127 (decision 0) or -127 (decision 1), or with 0 while it holds
an erased fill block, drops coupled write-backs, stores the sign bits of every
forwarded row, and counts the ``unsat`` bits of the forwarded check state.

The table is generated by ``model/gen_tables.py`` into
``rtl/slot_table_pkg.sv`` and ``doc/code_tables.rst``. It gives, for each table
time t: the read kind (none, own, coupled, move), the row, the rotation, the
own-last flag, the first and last read of a pass, the CSM read word, the
staging load, and the link use at t (row, state beat and its index).

``STEP_LEN`` is 8 x 16 = 128 read slots, plus the 28 cycles of the last pass's
write-back, plus the move slots, and is at most 172. The forward link carries
40 posterior rows and 32 state beats a step. The PM does 120 reads, 120 writes
and the moves.

Pipeline timing
---------------

Every unit registers ``seq_start`` once at its edge, so all units capture it at
the same edge E0, and table time t is the edge E0 + 4 + t. While the hold is
active table time stops. For a read at table time t:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t - 2
     - request leaves the reader's ``cpl_rd_`` register (or the first own pad)
   * - t - 1
     - request in the server's ``srv_rd_`` register (or the second own pad),
       which drives the PM read port
   * - t
     - PM samples the read address
   * - t + 1 to t + 4
     - edge registers and forward shifter, as in the loop table
   * - t + 5
     - v2c registered and written to the FIFO entry t mod 64
   * - t + 21
     - posterior add, with the v2c read back from the FIFO
   * - t + 24
     - result in the reader's ``cpl_wb_`` or ``fwd_out_`` register (or own pad)
   * - t + 27
     - the PM that holds the row samples the write

A move read at t goes from the PM output through ``fwd_out_`` at t + 2 and the
east ``fwd_in_`` register at t + 3, and the east PM samples it at t + 5. A state
beat that the table places at link time W leaves the sender's lanes into
``fwd_out_data`` at W - 3 (check of lane 16b + m in bits 32m+31:32m,
``fwd_out_sel`` high, ``fwd_out_addr`` = 4 x pass + b), and the receiver writes
CSM words 8 x pass + 2b at W and 8 x pass + 2b + 1 at W + 1. A staging read of
CSM word w at T loads the staging registers of lanes 8(w mod 8) to 8(w mod 8) + 7
at T + 1, and every lane copies staging to its old state at P_j + 4, before the
pass's first v2c. The staging reads of pass 0 lie in the tail of the previous
step, so the staging registers hold across a gap between steps and are cleared
by the fill.

Step sequence
-------------

``u_seq`` starts a step only when the input stage holds a complete block (or a
flush block is due) and the previous step has ended. Steps can follow back to
back, so a stream with no back-pressure decodes a block every ``STEP_LEN``
cycles. 2,560 bits in 172 ns is 14.9 Gb/s coded, and the table's ``STEP_LEN``
sets the measured figure.

``u_seq`` tracks which processor holds a real block (one received on
``llr_``) and which holds a fill or flush block. The output stage hands only
real blocks to the framer, in arrival order. A block is forwarded into
processor 0 during the step that the input stage sends it, is decoded in the
next four steps, and leaves processor 3 at the end of the fourth. Block b
therefore leaves at the end of the step that sends block b + 4, so five real
blocks must arrive before the first one leaves, and the last four of a stream
stay in the window until more blocks or a flush push them out.

When the output stage would overwrite a buffer row whose previous real decision
the framer has not yet taken, it raises ``seq_hold``. The hold stops the
decoding pipeline only (slot counters, processors with their PM, FIFO and CSM,
the links, the input stage's forwarding reads, the output stage's forwarded
writes and coupled reads) in the same cycle everywhere. Every unit takes the
hold two edges after ``u_output`` registers its request, and its clock gate
suppresses the third, so the output stage looks four table times ahead at the
rows that the link will write. The pipeline registers and macros of the decoding
path sit behind one clock gate in each unit whose enable is the registered
inverse of the hold. LLR capture and the framer side keep running on their own
handshakes, and the output stage's read port serves the framer in every cycle
in which it does not serve a coupled read.

Start-up, fill and flush
------------------------

After a core reset, before the first step, every PM writes 0 (an erasure) into
all 64 rows, every CSM writes 64 zero words, the lanes clear their state
registers, and the output buffer writes 64 zero rows and marks its block as
erased. This takes 64 cycles on each port. A core reset in mid-stream cannot
know the far encoder's state, so the window ahead of the first new block holds
erasures, and the output stage answers their coupled reads with 0.

A flush is a ring command. From the step boundary at which it takes effect,
four steps run with erasure blocks (all LLRs 0, not real) in place of input
blocks, which push the real blocks out of the window. Blocks that arrive
meanwhile wait in the input buffer. When the last real block has been taken by
the framer, the fill is repeated, with +127 (a known zero) where the ring
register ``START`` announces an encoder start, else with 0. The next real block
then decodes exactly as the first block after an encoder start from the zero
state.

Configuration and status
------------------------

The configuration ring runs through every partition: the top node in
``u_seq``, then the ring nodes of ``u_proc0`` to ``u_proc3``, then the top's
``ring_out_`` ports. Each node adds one ``ring_clk`` cycle. Frames and
registers are in the interface document.

Configuration takes effect only at a step boundary. A node's ring side keeps
the ring registers and, on an apply, copies them into a held snapshot and
changes its apply request level. The node's core side synchronizes that level
(``sync_2ff``), and whenever the synchronized request differs from its own
acknowledge level it captures the snapshot into its pending registers and sets
the acknowledge level equal to it. The acknowledge level crosses back through a
synchronizer, and the ring side keeps the snapshot unchanged while request and
synchronized acknowledge differ. A second apply while one is pending is held
(one deep) and issued when the first is acknowledged.

``u_seq`` asserts ``seq_apply`` with the second ``seq_start`` after its own
node captured an apply. Every node captures within a few ring cycles of the
frame passing it, and two step starts are at least 154 cycles apart, so every
node holds the new pending values by then. At ``seq_apply`` with
``seq_start`` every unit takes its pending values into use. The first real
block that enters processor 0 at or after that step is the first block decoded
with the new values, and the status register ``APPLIED_BLOCK`` gives its
number.

Status crosses from the core to the ring by the same level handshake in the
other direction. The core side captures its status into a held register
whenever request and synchronized acknowledge are equal and then changes its
request. The ring side copies the held status into its readable registers when
the synchronized request differs from its acknowledge, then sets the
acknowledge equal to it. The status in the ring registers is therefore at most
a few ring cycles old.

The first metal revision, ``forestay_fec_a1``, adds one status bit,
``STATUS[4]`` (``unsat_seen``). The core sets it on ``clk`` in the step
sequencer once the status copy of ``UNSAT_LAST`` is non-zero, that is, once a
real block has left processor 3 with at least one unsatisfied check, and only
a core reset clears it. It rides as the top bit of the held status (45 bits in
the revision, 44 in the base), so it is as old and is cleared on the ring side
as ``STATUS[3]`` is. The base configurations keep the 44-bit handshake, and
there ``STATUS[4]`` reads 0. The RTL selects the revision's function with the
define ``FEC_UNSAT_SEEN``.

A reset of either side must not replay an old snapshot, because the top
node's snapshot also carries the flush request of its last apply. While the
core is in reset, each node's core side sets its acknowledge level equal to
the synchronized request level and captures nothing, so no request from before
the reset is answered after it. Once the core reset has ended, the core side
waits 63 ``clk`` cycles before it compares the levels again, so that a ring
reset that overlaps the core reset at power-up reaches every node first. The
ring side sees the core reset through its synchronizer and, once the reset has
ended, issues a reload, which is an apply of its ring registers.

The first capture after a core reset is the reload. The first step after a core
reset takes the reloaded values, whatever the top node has captured since. A
reload never starts a flush, and a flush requested while the core is in reset
is dropped, because the reset fills the window with erasures. An apply whose
``CONTROL`` write reaches a node within eight ``ring_clk`` cycles after
``rst_n`` rises can be captured there as the reload, and then its flush is
dropped as well. A reload that the top node captures only after the first step
counts as an apply. This happens when a ring reset outlasts the core reset.
Every other capture takes effect with the second step start after the top
node's capture, as above, and a later capture restarts that count. An apply
that the top node captures before the first step after a core reset therefore
takes effect at the second step (block 1 when blocks follow back to back),
while the first step uses the reloaded values. A processor node's capture
starts no count of its own, so an apply at a processor node alone waits in that
node's pending registers and takes effect with the next apply that the top node
issues.

A ring reset raises a flag (``ring_in_reset``) at its first ``ring_clk`` edge
at the node and clears the request level one ring cycle later. The core side
sees the flag through a synchronizer and, while it sees it, holds its
acknowledge level at 0 and captures nothing. No capture is therefore made from
the cleared level, and the apply of the defaults that the ring side holds
through the reset is answered once the reset ends. The core takes it two steps
later, as after any apply.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.0 ns
     - everything but the ring side of the ring nodes
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring registers, snapshots and the ring sides of the handshakes

``rst_n`` is synchronized once in ``u_seq`` (``reset_sync``, two stages) and
sent to every unit through a reset pipeline of two stages, which each unit
registers once more at its edge. Every unit therefore leaves reset in the same
cycle. ``ring_rst_n`` is synchronized once in the ring domain in ``u_seq`` and
registered once at each node. Both resets act synchronously, because ASAP7's
scan flip-flop has no asynchronous reset.

A core reset alone clears the engine, drops the blocks in flight, fills the
window with erasures, and reloads the configuration: each node's ring side sees
the core reset through a synchronizer and issues an apply of its ring registers
(the reload) within eight ``ring_clk`` cycles after ``rst_n`` rises, which
``u_seq`` takes at the first step. A ring status bit shows that the core is in
reset. A ring reset alone returns the ring registers to their defaults and
issues an apply of them when it ends, which the core takes two steps later as
after any apply. A core reset that ends while the ring is in reset leaves the
defaults in use until the apply that ends the ring reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - ``rst_n``
     - 48 ``clk`` cycles, with ``clk`` running
     - synchronizer and pipeline (5 cycles), and three ``ring_clk`` cycles so
       that every ring node's synchronizer sees the core reset
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - synchronizer (2 cycles) and the node registers (1 cycle)

At power-up both resets must be low together. Each must fall before the other
rises, in either order, and each must stay low for at least its minimum time
in the table above.

No port accepts a transfer while the logic behind it is in reset. Counting the
first ``clk`` edge after the pin changes as edge 1, ``llr_ready`` and
``dec_valid`` are low from the fifth edge after ``rst_n`` falls, so no transfer
happens at the sixth edge or later while the core is in reset. After ``rst_n``
rises, the engine leaves reset at the fifth edge, ``llr_ready`` can be high
from the fifth edge on, and the first beat can be taken at the sixth. Both
flags are cleared from each unit's incoming reset, one stage ahead of the
unit's own registered reset. ``ring_out_valid`` is low from the fourth
``ring_clk`` edge after ``ring_rst_n`` falls until the eighth after it rises,
and bytes that entered in the four cycles before the fall are dropped. The
ring input is delayed by the three cycles that the ring reset takes to reach
the nodes, so a byte in the first ``ring_clk`` cycle after ``ring_rst_n`` rises
is served.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1, both clocks at 10 ns). Scan is full scan with ASAP7's SDFH scan
flip-flops and ICG clock gates whose SE pin takes ``scan_en``. In
``test_mode`` the reset synchronizers pass the reset pins straight through. A
chain never mixes clocks and never ends on a synchronizer's first stage.

Partition ``window_proc`` has three ``clk`` chains and one ``ring_clk`` chain
(``scan_in[3:0]``, ``scan_out[3:0]``, chain 3 on ``ring_clk``). The top has
``scan_in[18:0]`` and ``scan_out[18:0]``: chains 4p to 4p + 3 are processor
p's, chains 16 and 17 are the top's ``clk`` registers and chain 18 its
``ring_clk`` registers.

Wrappers
--------

Every macro, clock gate and synchronizer sits behind a wrapper of our own:
``ram_1r1w_64x64``, ``ram_1r1w_128x64``, ``ram_1p_64x256``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``. The macro models in ``rtl/macros/`` are
written from the LEF pins. A 1R1W macro reads at ``rclk`` when ``ren_in`` is
high and keeps ``rdata_out`` otherwise, and writes at ``wclk`` the bits that
``wmask_in`` enables when ``wen_in`` is high. A read and a write of one row at
one edge return the old row. The write mask is tied on except in the input
stage.

Floorplan
---------

Partition ``window_proc`` is about 1.3:1 (taller than wide) at a starting
utilization of 46% from the trial synthesis, routed on M1 to M6, with a third
of the M6 tracks kept for the top spine by a routing blockage over the whole
partition. Data flows west to east: west links, PM, forward shifter, lanes,
reverse shifter, east links. The PM sits in the west third, the shifters in
the east third under the east links, the lanes and the FIFO in the middle, and
the CSM beside the lanes in the south-east. The macros' pins (all on one M4
edge) face the logic that uses them. Link pins lie on the west and east edges,
each east pin at the height of the west pin that it drives or reads in the
neighbour, and the ring, clock, reset, sequencer and scan pins on the south
edge.

The top is a row of about 4:1: the input stage at the west end with its five
macros in two columns of three and two (101 um tall, pins facing east), the
four partitions at channels of at most 10 um, and the output stage at the east
end. An 8 um south strip carries the ring, reset pipeline, scan and clock
trunk, and a 12 um north strip with cell rows and power stays mostly free for
the late change. The LLR capture and ``llr_ready`` registers sit at the input
stage's north-east corner. Top routing is M1 to M7.

Both levels hold groups of spare cells for changes in metal alone: two
NAND2, two NOR2 (four each at the top), two inverters, a buffer, an AOI22, an
OAI22, an XOR2, two scan flops and a tie cell of each level. Every place of
the core outside the macros lies within 42 um (x plus y) of a group's centre,
which keeps every cell within 50 um of a group once the groups are legalized.
Groups keep 6 um from the macros' edges where they can, and stand in the
channels between the partitions, where the top's link buffers are placed,
where they cannot. Gate inputs and flop data inputs are tied low and gate
outputs are open. The spare flops are sinks of the clock tree and stand in
the scan chains: in the partition on the decode clock, with one on ``clk`` and
one on ``ring_clk`` in the group nearest the ring node; in the top on ``clk``
itself, with one on ``ring_clk`` in each of the three groups nearest the ring
node. No repair may size, move or use a spare.

The power grid has M1 and M2 followpins and M5 and M6 straps in the partition,
reaching the macros' M4 straps through M5, with supply pins on M6. The top adds
M7 straps joining the partitions' M6 straps, and its own grid in the end
stages and strips. The static IR drop budget of 3% a rail is shared as 1.0% in
the partition and 2.0% in the top.

Partition clock tree
--------------------

The partition's clock enters at the ``clk`` pin on the south edge. All but 13
registers sit behind the partition's clock gate ``u_gate`` (the decode clock).
The 13 others hold the sequencer's inputs and the gate's enable and run on
``clk`` itself. The tree is laid out from the data flow, and the tree builder
fills in below and between the taps that it is given:

- The core is cut into a 4 x 4 grid of tiles, with a tap at the centre of
  each. Every register joins the tap of its tile, except the link banks.
- The link banks get taps of their own, four along each edge for the registers
  that take link inputs and four for those that drive link outputs.
- The 13 registers on ``clk`` get a tap fed ahead of the clock gate.
- The tree builder builds a cluster tree below each tap, then one tree from
  the clock gate to all taps.
- Delay stages then go ahead of the early taps until every tap's mean arrival
  is as near to its target as a stage allows, at SS and at FF. The target is
  the latest tile's arrival, and for the output banks 7 ps later, which gives
  every link path 7 ps of hold while the facing banks stay within 10 ps.
- Each macro's clock pins hang behind one buffer on the net that feeds the
  tap of the tile that holds them, ahead of the tap's delay stages, once the
  taps are balanced, so the macro is clocked ahead of the tap itself and of
  the stages that delay the tile's registers. A macro is therefore clocked before every
  register that feeds it, also those in other tiles. The macros need 50 ps of
  hold at every input, while their input paths keep over 400 ps of setup slack
  and their outputs change 218 ps after the clock, so an early macro clock
  costs no timing and saves hold buffers. Clocking the macros after their
  registers would do the opposite.
- Each macro clock buffer stands halfway between its macro's clock pin and the
  tap, so that the buffers of a memory column do not stand side by side at its
  pin edge and draw their switching current from one spot of the grid.
- The scan chains keep their flops and ports. After the tree is built each
  chain is ordered again so that the flops on one leaf buffer follow each
  other, leaf by leaf in the order of the chain as stitched by location. A
  shift path inside a leaf has no skew to cover.

Link hold is the main cost of this tree. Each level's own check derates the
whole of its tree by 5% (about 20 ps at FF over two trees of 200 ps) and adds
8 ps of uncertainty, while a flop gives about 34 ps from clock to output. At
FF the output bank, 7 ps after the mean clock, changes its outputs about 38 ps
after the mean with the derate, so an output is budgeted to change no earlier
than 20 ps after the mean once the 8 ps uncertainty and a margin are taken
off. The receiving bank may be clocked up to 10 ps after the sending one, so
an input changes no earlier than 20 + 8 - 10 ps after its own mean, budgeted
as 15 ps. The receiving registers then still need 25 to 45 ps of hold delay
each at FF, which the hold repair builds from two to four buffers. Each link
input instead gets one of the kit's hold cells (HB1 to HB4, 17 to 41 ps at
FF) ahead of its register, sized up from the smallest until its end keeps
10 ps of hold at FF. Every other end that misses a stage's hold margin gets
one hold cell as well, sized the same way: 3 ps at the tree stage on the
placement estimate, 2 ps on global routes, with the clock nets priced by
their placement estimate, and 6 ps on extracted wires after detailed routing.
The general repair comes last at each stage with a margin just under zero, so
that it mends only what still fails and pads nothing that meets. The link
output registers use the RVT scan flop, whose later output at FF keeps their
ports' hold without cells. The top places its hold cells in the same way.
Hold cells behind the link outputs' drivers were tried as well; they crowded
the pin edges and overflowed global routing. The sequencer,
reset and ring ports meet the top's own registers, which the top clocks
within 12 ps of the partitions' mean, and keep 10 ps at an input and 20 ps at
an output.

An output bank lag of 10 ps was tried. It saved a few hundred hold buffers
more, but it put each partition's east bank 9 to 11 ps after its west bank,
against the 10 ps between neighbours. With no lag the extra hold buffers
overflowed global routing.

Top clock tree
--------------

The top's clock enters at the ``clk`` port on the south edge. A trunk of
buffers runs along the south strip to a node midway along the row. From there
one branch feeds a node between processors 0 and 1 and another a node between
processors 2 and 3, so that every pair of neighbouring partitions sees the
same wire and cells up to its clock pins.

- The top's own registers hang on a tap at the middle node. Delay stages go
  ahead of that tap or of the partitions' branch until the top's registers are
  clocked within 12 ps of the partitions' mean.
- The input stage's east link bank and the output stage's west link bank are
  clocked by their stages' clock gates. Each gate hangs on a tap of its own,
  fed from the middle node through repeaters every 100 um along the south
  strip, and delay stages ahead of the tap bring its bank to the partition
  bank that it faces, at SS and at FF.
- The spare flops of the north strip hang on a tap of their own in that
  strip. It is fed from the trunk's root, ahead of the middle node, by one
  buffer at the foot of the channel between processors 1 and 2, whose wire
  runs up the channel, which has no room for cells; delay stages ahead of
  the tap bring the spare flops to the top's registers when they are early. On the top's register tap they drew its tree up the die,
  where no buffer can stand over the partitions, and made every top register
  about 250 ps later. The other top spare flops stay on the register tap.
- The output stage's link bank is gated, while its framer registers (FIFO,
  decoded data and row state) run on ``clk`` itself and stay on the top's
  register tree, so the east tap drives its clock gate only. A gate that
  hangs under a tree shared with the framer is reached through the tree's
  root, which the builder placed near the south strip, about 190 um of wire
  down and back up. Wire delay changes less from SS to FF than the cells of
  the partition tree that the bank faces, so the bank could not be within
  10 ps of its partition's at both corners. A framer on a tree of its own
  beside the tap came 23 to 82 ps after the top's registers, since its
  registers spread over the stage.
- The end stages' memories are clocked before the registers that feed them,
  as in the partition. Each clock pin hangs on a chain of one to three
  stages from a tree net one to three levels above the leaf that clocks the
  nearest register feeding the pins that it samples (a read clock the read
  address and enable, a write clock the write pins). The chains are hung
  before the balance, so that it sees their load. Each setting is timed, and
  the one that comes nearest to 15 ps before the earliest such register at
  the worse of SS and FF is kept, unless it is later than 3 ps before that
  register or it adds over 40 um of wire to the register tree that it hangs
  on, which slows every register below that net. After the balance
  and the link trims each chain is chosen again with the others held.
- After detailed routing only the delay chains' cells are legalized; every
  other cell is held in place, and a new chain is kept only where its
  predicted worse offset beats the present chain's extracted one by 1 ps.

Sizes and margins
-----------------

The sizes below are the plan's estimates, and the trial synthesis replaces them
(run records in ``runs/``).

- Partition flip-flops: 3,116 edge register bits, 2,048 shifter stages, 2,048
  pad bits on the own read and write paths, and about 120 bits of check state a
  lane (staging, old, accumulating and final), so about 16,000.
- Partition area at 46%: cells of about 0.09 um2 each plus 15 macros
  (14 x 8.36 x 28.0 + 33.25 x 46.8 = 4,834 um2).
- Setup: 1.0 ns at SS with 5% OCV and 30 ps uncertainty. Macros have a
  typical view only and are derated 10%: clock to output 218 ps (240 ps
  derated), setup 50 ps.
- Hold: 8 ps uncertainty at FF. Neighbouring link banks are clocked within
  10 ps of each other. Macro clock pins are clocked before the flops that
  drive them (see the partition clock tree below), against the macros' 50 ps
  hold.
- Partition ports: registered at both edges, 0.60 ns external maximum delay on
  link ports, so each side keeps 0.40 ns.
