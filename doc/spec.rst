SCH specification
=================

SCH is the slice-parallel decode coordinator of the 8K H.264 decoder. Eight
decode cores outside the block decode the slices of a 7680x4320 progressive
High-profile picture (480 x 270 = 129,600 macroblocks) out of order. SCH
takes slice descriptors from the stream parser, hands slices to idle cores,
keeps the reconstruction state of every macroblock, pairs the boundary
records that cores send for the first and last rows of each slice, and sends
a deblocking task to the post-filter for every slice edge whose two sides are
reconstructed. It is one flat hardened block, ``sch``, in ASAP7 with 26 SRAM
macros, clocked at 1.05 GHz (952 ps).

The ports, encodings, ring registers, reset behaviour and the outcome of
requests that meet are in the interface document (doc/interface.rst). This
document describes how the block does it: units, pipelines, memories,
clocking and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - clock
   * - ``sch_port`` x 8
     - pin registers of one core's four links, record checks and slot
       address, set tracking, credits toward its central queue, event
       checks, answer and assignment output registers
     - ``clk``
   * - ``sch_dispatch``
     - descriptor intake into the slice table (two 128x64 SRAMs), set
       opening, slice assignment, oldest unfinished slice, picture release,
       map clear
     - ``clk``
   * - ``sch_mbmap`` with ``sch_map_bank`` x 16
     - macroblock map: completions and queries
     - ``clk``
   * - ``sch_xbar``
     - eight port queues, one arbiter and one 8:1 record multiplexer per bank
     - ``clk``
   * - ``sch_bstore_bank`` x ``BOUNDARY_BANKS``
     - slot state, SRAM access, pairing, boundary strength, task queue
     - ``clk``
   * - ``sch_window``
     - set table, admission window, occupancy
     - ``clk``
   * - ``sch_task_merge``
     - round robin over the banks' task queues into ``pf_task_``
     - ``clk``
   * - ``sch_ring_node``
     - ring framing, registers, crossings to and from ``clk``
     - ``ring_clk`` and ``clk``
   * - wrappers
     - ``sch_sram_128x64``, ``sch_sram_256x128``, ``sch_sram_256x256``,
       ``sch_clock_gate``, ``sch_sync``, ``sch_reset_sync``
     -

``BOUNDARY_BANKS`` (2, 4 or 8) is a parameter of the top. Every unit is
written for all three values; the first synthesis picks the value.

Slice flow
----------

The dispatcher writes each descriptor into the slice table at
``{picture slot, slice number}``. A picture takes the slot after the one
before it. The table is two 128x64 macros side by side, read and written as
one 128-bit word. Each descriptor gets the next sequence number (``seq``,
8 bits), and the dispatcher keeps each picture slot's first ``seq``, so the
``seq`` of any table entry follows from its slice number.

The dispatcher converts the first and last linear addresses of a slice to
(x, y) when it takes the descriptor in, with a sequential divider (nine
steps of subtracting 480 times a power of two), and stores them in the
table in place of the linear address. This costs about 24 cycles a
descriptor, and ``prs_desc_ready`` drops for a cycle after each one. An
assignment then needs only a table read, so back-to-back assignments are
about five cycles apart and even one-macroblock slices reach the lowest idle
cores. Only stored descriptors get a ``seq``. Error bit 4 is set when a
picture's first ``first_mb`` is not 0, a later one is not the previous
slice's end, ``mb_count`` is 0, the slice runs past 129,600, or a slice
flagged last does not end at 129,599.

Assignment: when ``dispatch_enable`` is set, a descriptor is waiting in
sequence order, its picture may start, and a port is idle, the dispatcher
reads the descriptor, works out the port's slice information (slice-table
index, ``seq``, first and last address and their (x, y), ``k = min(480,
len)``, last flag) and registers them with the 128-bit assignment word.
In the next cycle it registers its pick of the lowest-numbered idle port,
so the wires to all eight ports run from registers to the ports' plain
capture registers. The port registers the word toward its core and works out
the fields that its checks derive from the slice one cycle after the
capture, long before a record of the slice can arrive.

A port is idle from reset until it takes a slice, and again once its core's
slice-done event has been accepted, every record of the slice has left the
port for a bank (pin register, check stage, transport register and all four
credits back), and every earlier completion has been taken by the map. Only
then is the slice finished. A core holds its slice from the assignment
handshake until its slice-done event is captured; records and events
captured outside that span are dropped with error bit 0 or 3. The
dispatcher tracks the oldest unfinished slice (lowest ``seq`` not finished)
and the core that holds it, in registers: a pointer steps one ``seq`` a
cycle over finished slices, so the outputs can trail by a few cycles.

Picture start and release: the slices of picture p+1 are assigned only when
every slice of p is finished and the map has been cleared for p+1 (all 16
banks write zeros to their 256 words at once, 256 cycles, once the map is
idle). Picture p's table slot is released when every slice of p is finished,
the window's oldest open set is past p's last slice, and eight more cycles
have passed. A record of p still in a bank pipeline then has left it, since
the pipeline is seven stages deep and nothing of p waits in a queue.

Set opening: the dispatcher opens sets in sequence order while the window has
room, reading each descriptor back from the table. A set's expected count is
the number of the slice's last ``k`` macroblocks below row 269, plus one for
its left edge when it has one. Its columns are those of its last ``k``
macroblocks, a range that may wrap past column 479; ``k = 480`` means all
columns.

Table reads: descriptor writes, the dispatcher's own reads (assignment,
set opening) and the ports' set-tracking reads share the table's one port,
round robin over eleven users, one access a cycle. A port's read returns the
slice's first linear address, rebuilt from (x, y) and registered, three
cycles after its grant.

Records
-------

A record passes these stages, one clock each:

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - work
   * - pin
     - port, at the block edge
     - plain register at the pins, then a two-entry buffer that fills only
       while the check stage is held, so ``core<n>_rec_ready`` is a register
   * - check
     - port
     - position check, edge, set, slot address; a kind 0 record may wait
       here while its set is tracked
   * - transport
     - port to central channel
     - register; the record is written into the port's central queue
   * - arbitration
     - crossbar, one arbiter a bank
     - grant one admitted queue head, pop it, return its credit
   * - bank input
     - register beside the macro
     - slot, side, set; first level of the slot lookup
   * - lookup
     - bank
     - lane states, and the payload read from the popped queue entry
   * - slot
     - bank
     - second level of the slot lookup, decision, slot update; drive the
       SRAM's input register
   * - SRAM
     - macro
     - write the half, or read the partner
   * - strength 1
     - bank
     - select the macro's read data, compare references, sort the fields
       into p and q
   * - strength 2
     - bank
     - compare motion vectors, per-block flags into the task queue
   * - task queue
     - bank
     - four entries, strengths formed at the head, then ``sch_task_merge``
       with its output register and a spare entry

Three register stages lie between the grant and the SRAM pins. The slot
state decides between read and write, so that decision must be registered
before the SRAM pins, and at two banks a bank has 1,024 slots, whose lookup
takes a cycle of its own. The payload is not needed before the slot stage, so
it is read from the popped queue entry a cycle after the grant, off the
arbiter's path. No push can reach that entry before then, because its credit
has not yet reached the port. The extra stages cost latency only.

The merge takes a task from a bank whenever its spare entry is free, and the
output register is loaded from the spare entry or the bank. Only the output
register waits for ``pf_task_ready``, so task pops and the credits they return
come from registers, and a task still leaves every cycle while the
post-filter is ready.

Credits: each port holds four credits for its four-entry central queue. A
credit is spent when the record enters the transport register and returned
when the arbiter pops the record. The loop is four cycles (transport, queue
write, grant and credit return, counter update), so four credits sustain one
record a cycle. The pin stage's ready is computed from the counter's next
value.

Set tracking: a kind 0 record of macroblock m belongs to the set of the slice
that holds ``m - 480``. The port keeps a tracked slice index and its first
address. It starts at its own slice and steps back one slice per table read
while ``m - 480`` lies before the tracked slice's first address, and steps
forward while it lies at or past the next slice's first address. Records
arrive in macroblock order, so after the first record of a slice the tracker
moves forward only, and rarely. The set's ``seq`` is the own ``seq`` less
the distance in slice numbers. The port registers the table's answer once
more before it compares it, so each step takes four cycles.

Slot address: top edges use ``g = x div 60`` and ``i = x mod 60`` of the
lower macroblock's column. The bank is ``(x + g) mod B``. The word inside the
plane is ``g * floor(60/B) + i div B`` for ``i < B floor(60/B)``, and
``8 floor(60/B) + (i - 56)`` for the four columns 56 to 59 of each group when
``B = 8``. A plane has ``480 / B`` words, plane ``seq mod 4`` starts at word
``(480 / B) * (seq mod 4)``. Left edges use bank ``t mod B`` and word
``4 (480/B) + t div B``, with t the right-hand slice's table index. Eight
60-macroblock slices side by side then start in eight different banks and stay
apart, one record a bank a cycle, which the throughput run needs.

Throughput run: the bench's ``workload`` run measures how fast the store
takes one edge. Row 268 holds eight slices of 60 macroblocks, one on each
core, whose kind 1 records are the upper halves of 480 edges whose partners
in row 269 are not yet held, so every record is a write. Their sets are
disjoint in columns, so the window admits all eight. Each core offers its 60
records one every 8 / B cycles, phased so that the links that offer together
reach B different banks, which is the banks' whole capacity. The run prints
``FIGURE edge_drain_cycles N``, the cycles from the first of the 480 link
transfers to the last, inclusive (a record reaches its bank a fixed number of
cycles after its transfer), and ``FIGURE boundary_banks B``. The goal is
``N x B`` at most 480, and the run fails unless ``N = 480 / B``.

Admission (``sch_window``): the window holds up to 16 sets in sequence
order, from the oldest open one. It reports each entry's state and, for the
first eight, whether the set may be admitted: entry d (d = 4 to 7) is held
back while entry d - 4, which shares its plane, is open and its columns
overlap. The admission rules are in the interface document. A record whose
set is older than the oldest open set, or closed, is granted and then dropped
at the bank with error bit 1. Entries open in order; an empty set closes at
once. The oldest entry retires when closed, one a cycle.

Pairing decisions at the arbiter: a record that will pair needs a free task
queue entry, and the arbiter must know that before the grant, while up to three
earlier grants to the bank have not yet passed the slot stage. The arbiter
keeps a credit count for its bank's task queue. A grant of a record that
might pair reserves a credit; the slot stage returns the reservation when the
record did not pair. A credit coming back from the slot stage or from a task
pop can be spent in the same cycle, which keeps a pair's credit loop at six
cycles. With no free credit, the arbiter grants only a record
that a probe has shown to be a write. Each cycle the arbiter picks one queue
head that targets its bank (round robin over the ports), and the bank looks
its slot up in the same two levels as the slot stage, one a cycle. The first
level takes the update that waits in the pending register, the second takes
the next one and compares the head with the record then in the slot stage,
assuming that this record leaves its own half (wrong only after a pair, and
then safe). A grant of the picked head in the cycle it is picked, or of any
head for the same slot in either lookup cycle, voids the answer. The answer
is used in the cycle after the second level only. So a full task queue slows
writes to the bank but never stops them.

Slot state: each slot has two state bits (empty, upper or left half, lower
or right half) and a generation bit (bit 2 of the set's ``seq``), in flops.
The slots form lanes of 32 (address bits 4:0 within a lane). From the bank
input register, the first lookup level reads the state of the record's slot
position in every lane, and the second level, in the slot stage, picks the
record's lane. The slot stage then decides and writes the new state into a
pending register, which reaches the table one cycle later. Both levels take
the pending state in place of the table's when its address matches, and
since the pending register holds the decision of the record just ahead, a
later record sees every earlier one. The table of outcomes is in the interface
document.

Boundary strength: the slot stage keeps the arriving record for the cycle in
which the partner's data leaves the SRAM. Strength stage 1 selects the
macro's read data, compares the references and registers both records'
motion vectors. Stage 2 compares the vectors and writes per-block flags
(intra, coded, motion) into the task queue, and the four strengths are formed
from the flags of the task at the queue's head. The vector test needs no
subtraction: with each component written as ``4 h + l`` (``l`` from 0 to 3),
two components are less than four apart exactly when their ``h`` parts are
equal, or differ by one with the ``l`` parts in the opposite order. For
example, 7 (``h`` 1, ``l`` 3) and 4 (``h`` 1, ``l`` 0) share ``h`` and are
close, while 8 (``h`` 2, ``l`` 0) and 4 differ by one in ``h`` with ``l``
equal, so they are far apart. Which record is p (upper or left) and
which is q follows from the sides.

Occupancy: the window counts slots holding a half (write plus one, pair
minus one), up to 2,048, in a register that the ring reads.

Macroblock map
--------------

Each macroblock has 4 bits: whether its left, upper-left, upper and
upper-right neighbours are reconstructed. Bank = x mod 16, so a bank has 30
columns (c = x div 16). The rows are taken in groups of 16, and a group
fills 15 words: column group c of row y lies in word ``15 (y div 16) + c div
2``, entry ``16 (c mod 2) + y mod 16``, bits ``4 entry`` upward (bit order
left, upper-left, upper, upper-right). The word is formed as ``16 (y div 16)
+ (c div 2 - y div 16)``, a five-bit difference, and the entry needs no
logic. The 8,100 entries fill words 0 to 254 of a bank. For example, (120,
50) lies in bank 8, word 48, entry 18.

A completion of (x, y) sets the left bit of (x+1, y), the upper-right bit of
(x-1, y+1), the upper bit of (x, y+1) and the upper-left bit of (x+1, y+1),
where these lie in the picture. That is up to four updates in banks x-1, x
and x+1. Completion of (479, 269) sets bit 0 of the spare entry 13 of word
255 in bank 15, where column group 30 of row 269 would lie. Each
update is a read-modify-write. The bank extracts the bit's old value and
skips the write when it is already set.

A query of (x, y) reads entry (x, y) and answers with its four bits and, for
each, whether the neighbour also lies inside the querying slice (its linear
address is at least the slice's first).

Query timing without contention: pin register (edge 1), bank input register
beside the macro, also the SRAM's input register (edge 2), SRAM read
(edge 3), extraction register (edge 4), transport register (edge 5),
answer register at the port (edge 6). The port forms the query's word ahead
of its pin register, so the cycle to edge 2 holds only the die crossing, the
grant and the address multiplexer. Which neighbours lie in the querying
slice is worked out beside the banks in the cycle after the grant. The bank
arbiter takes at most one new request a cycle, queries first in round robin,
then completion updates. A query that loses the arbitration moves into its
port's one-entry hold register beside the banks and is offered from there in
the next cycles. The port's ``query_ready`` is the hold's empty flag, a
register, so the arbiters never lie on the path back to the port.
An update is read in one cycle and written two cycles later; a query or update
of the same word in between takes the pending value, so nothing is lost and a
query sees an update already in the bank.

A completion becomes up to four one-bit updates when it is accepted. They
wait in a four-slot queue per port, and the queue's head offers one update a
cycle to its bank, so a completion costs at least four cycles of its port's
update queue. A completion is accepted only when the queue is empty. An
update takes two SRAM cycles (read, then write-back two edges later), and
the bank takes no new request in the write-back cycle, even when the write is
skipped. The only stale data is the write-back waiting in the SRAM input
register, and a read of the same word takes its value.

Queries go strictly first at a bank, so updates wait as long as queries keep
arriving there. A port's own completion followed at once by its own query
has no order between them: the query may not see the completion. The
interface allows this (a completion is seen once it has reached the bank).
Each port reaches the map on two channels, one for queries and one for
completions. Events enter a plain pin register with a two-entry buffer
behind it, as records do, and the oldest of them goes on. A completion moves
into a one-entry register, where it waits for the map, so a query behind it
goes to its bank at once, while a second completion waits in the buffer and
holds up the events behind it. Slice done takes effect only once the map has taken every
earlier completion of the port.

The clear starts one cycle after the request and writes 256 words, so it ends
257 cycles after the request. The map reports idle when no event is queued,
in flight or being answered, and not during a clear. Each bank's clock gate
is enabled while a request targets the bank, the bank is busy, a clear runs,
or reset is asserted, so the synchronous reset reaches the gated flops.

Ring node
---------

The ring node forwards frames on ``ring_clk`` and owns the ring registers.
``CONFIG`` lives in the ring domain and reaches the core domain by a
four-phase request and acknowledge handshake with the word held stable
(qualified crossing through two-flop synchronisers). It is sent after every
write and after either domain's reset ends; a write during a transfer is sent
after it. The core side keeps the sticky error bits and the status word. A
second handshake, by toggles, runs continuously: the ring side requests, the
core side captures the status word into a held register and acknowledges,
and the ring side copies the held word. It refreshes the copy every three
ring cycles. The core side's acknowledge comes out of reset high, so a
request left from before a reset is never captured. The output register has
a second entry behind it, so ``ring_in_ready`` comes from a register. While the ring
domain sees the core domain in reset it stops the status handshake, answers
reads with the core-in-reset bit, and starts both handshakes clean after the
reset ends.

Resets and test
---------------

Three reset synchronisers, two flops each with asynchronous assertion: core
reset into ``clk``, ring reset into ``ring_clk``, and core reset into
``ring_clk``. They hold the only flops with an asynchronous reset, since no
ASAP7 scan flop has one. With ``test_mode`` high each output follows its
reset pin directly. The ring reset's bypass is built from kit cells, so
that synthesis cannot give the raw reset a path to the registers with
``test_mode`` low. All other state is reset synchronously, or not at all
where its value is never used before it is written (data registers behind a
valid bit, SRAM contents).

``sch_clock_gate`` wraps the kit's integrated clock gate, with ``scan_en`` on
its test enable, and gates each bank, each map bank and each central queue.
Scan flops, chain stitching and lockup latches are added by the flow after
the floorplan; ``scan_out`` is tied low in the RTL.

Outline
-------

The outline was fixed at RTL freeze from the synthesised netlist at two
boundary-store banks: 25,066 um2 of standard cells and 45,538 um2 of SRAMs,
at 55% utilisation and 1.4:1. The floorplan document (doc/floorplan.rst)
derives it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 425.52 x 302.94 um (128,907 um2, 54.8%)
   * - die, with a 2.16 um margin
     - 429.84 x 307.26 um (132,073 um2)
   * - keep-out
     - 40 x 40 um, centred a quarter of the core in from the north and east edges

Clocks
------

``clk`` (952 ps) and ``ring_clk`` (10 ns) are asynchronous, and both enter
on the north edge. Each has one tree built by the flow. The 26 clock gates of
the RTL are copied after placement, one copy for every group of at most 24
registers within 25 um, each SRAM joining the group nearest its clock pin,
so that every copy takes its clock near the leaves of the tree and its
enable, and in capture its test enable, keep most of the period. The tree is held to 30 ps of
skew, so that the port registers stay within 47.6 ps (5% of the period) of
the mean register arrival at every corner.

The SRAM clock pins are clocked with the registers: at SS and at FF each
SRAM clock pin must arrive within 20 ps of the mean arrival at the registers,
early or late. The SRAMs' inputs then need no more hold cells than a
register's, and a read has the full period to reach its registers. The SRAMs
hang on the same tree as the registers behind their gates, and the
flow reports the offset of every SRAM at both corners
(``reports/*_sram_clocks.rpt``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
     - power for IR
   * - slice table
     - fakeram7_128x64
     - 2
     - 128 x 128 bits, side by side
     - 0.5 mW each
   * - macroblock map
     - fakeram_256x128
     - 16
     - one bank each
     - 1.2 mW each
   * - boundary store
     - fakeram7_256x256
     - 8
     - 8 / B macros a bank
     - 2.0 mW each

The wrappers drive chip enable, write enable, address and data from
registers. Read data is used only in the cycle after a read. The macros have
typical views only, so timing through them is an estimate with a 10% derate.
