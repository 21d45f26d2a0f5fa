SCH specification
=================

SCH is the slice-parallel decode coordinator of the 8K H.264 decoder. Eight
decode cores outside it decode the slices of a 7680x4320 progressive
High-profile picture (480 x 270 = 129,600 macroblocks) out of order. SCH
takes slice descriptors from the stream parser, hands slices to idle cores,
keeps the reconstruction state of every macroblock, pairs the boundary
records that cores send for the first and last rows of each slice, and sends
a deblocking task to the post-filter for every slice edge whose two sides are
reconstructed. It is built in ASAP7 with 26 SRAM macros, clocked at 1.05 GHz
(952 ps), in two levels: the top ``sch``, and the boundary store
``sch_bstore``, which is hardened on its own and placed in the top as one
macro (instance ``u_store``).

The ports, encodings, ring registers, reset behaviour and the outcome of
requests that meet are in the interface document (doc/interface.rst), and
the layout of both levels is in the floorplan document (doc/floorplan.rst).
This document describes how the design does its work: units, pipelines,
memories, clocking, the boundary between the two levels, and the signals
that the two ECOs will use.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - clock
     - level
   * - ``sch_port`` x 8
     - pin registers of one core's four links, record checks and slot
       address, set tracking, credits toward its central queue, event
       checks, answer and assignment output registers
     - ``clk``
     - top
   * - ``sch_dispatch``
     - descriptor intake into the slice table (two 128x64 SRAMs), set
       opening, slice assignment, oldest unfinished slice, picture release,
       map clear
     - ``clk``
     - top
   * - ``sch_mbmap`` with ``sch_map_bank`` x 16
     - macroblock map: completions and queries
     - ``clk``
     - top
   * - ``sch_xbar``
     - eight port queues, one arbiter and one 8:1 record multiplexer per bank
     - ``clk``
     - block
   * - ``sch_bstore_bank`` x ``BOUNDARY_BANKS``
     - slot state, SRAM access, pairing, boundary strength, task queue
     - ``clk``
     - block
   * - ``sch_window``
     - set table, admission window, occupancy
     - ``clk``
     - block
   * - ``sch_task_merge``
     - round robin over the banks' task queues into the block's task output
     - ``clk``
     - block
   * - ``sch_task_slice``
     - register slice with a spare entry between the block's task output
       and ``pf_task_``
     - ``clk``
     - top
   * - ``sch_ring_node``
     - ring framing, registers, crossings to and from ``clk``
     - ``ring_clk`` and ``clk``
     - top
   * - wrappers
     - ``sch_sram_128x64``, ``sch_sram_256x128``, ``sch_sram_256x256``,
       ``sch_clock_gate``, ``sch_sync``, ``sch_reset_sync``
     -
     - both

``BOUNDARY_BANKS`` (2, 4 or 8) is a parameter of ``sch`` and of
``sch_bstore``, and every unit is written for all three values. The first
synthesis picked 2, which is the default of both levels. The top sets no
parameter on ``u_store``, so the hardened block and the top's ports, which
work out each record's bank and word, always agree. A different value needs
a new block.

Levels
------

The flat layout came to 164,911 synthesised cells, and the sign-off
command's own process ran out of memory on it (at 41.7 GB), while one level
on this machine fits about 110,000 cells. The count follows the flops: a
port holds its 272-bit record in up to nine copies, every ASAP7 scan flop
needs an inverter for its output, and the store keeps its 2,048 slots of
state in flops. The design is therefore split where the interface
is already narrow, at the boundary store.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - synthesised cells
     - macros
   * - ``sch`` (top)
     - ports, dispatcher and slice table, macroblock map, ring node, reset
       synchronisers, task slice, and ``u_store`` as a macro
     - about 88,400 (21,829 flops), with ``u_store`` as a black box
     - 16 map and 2 slice-table SRAMs, ``u_store``
   * - ``sch_bstore`` (block)
     - ``sch_xbar``, two ``sch_bstore_bank``, ``sch_window``,
       ``sch_task_merge``
     - 92,680 (21,408 flops)
     - 8 store SRAMs

The split changed the RTL in three places only: the block's bank count
defaults to 2, the block has 16 scan segment pins (tied low in the RTL and
stitched in the layout), and the top has the task slice, so that the
``pf_task_`` pins leave registers of the top like every other port
(doc/design_review.rst, H3). The block has no ``test_mode`` pin. Its only
reset is ``rst_n`` from the top's core reset synchroniser, whose bypass the
top's ``test_mode`` controls.

In the die the block stands against the west port strip, so the records of
ports 0 to 3 enter its west edge straight from their strip. The 16 map banks
stand in one field east of it, with the slice table and the dispatcher
above the keep-out inside the field, and ports 4 to 7 along the east edge.
The top's west-east wires cross the block in two M6 bands that the block
leaves free over its SRAM rows, or pass it in the top's north strip and
south channel. The floorplan document gives the layout of both levels and
why the block stands west.

Slice flow
----------

The dispatcher writes each descriptor into the slice table at
``{picture slot, slice number}``. A picture takes the slot after the one
before it. The first picture after a reset takes slot 0, and a slot is in use
from its picture's first stored descriptor until its release.
The table is two 128x64 macros side by side, read and written as
one 128-bit word. Each descriptor gets the next sequence number (``seq``,
8 bits), and the dispatcher keeps each picture slot's first ``seq``, so the
``seq`` of any table entry follows from its slice number.

The dispatcher converts the first and last linear addresses of a slice to
(x, y) when it takes the descriptor in, with a sequential divider (nine
steps of subtracting 480 times a power of two), and stores them in the
table in place of the linear address. This costs about 23 cycles a
descriptor, because ``prs_desc_ready`` stays low for about 22 cycles after
each one, until both divisions and the table write are done. An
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
     - port, at the die edge
     - plain register at the pins, then a two-entry buffer that fills only
       while the check stage is held, so ``core<n>_rec_ready`` is a register
   * - check
     - port
     - position check, edge, set, slot address; a kind 0 record may wait
       here while its set is tracked
   * - transport
     - port, in the top
     - register; the record crosses the block's west or east edge
       (``queue_push``, ``queue_entry``) and is written into the port's
       central queue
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
       with its output register and a spare entry, then the top's
       ``sch_task_slice``, built the same way

Three register stages lie between the grant and the SRAM pins. The slot
state decides between read and write, so that decision must be registered
before the SRAM pins, and at two banks a bank has 1,024 slots, whose lookup
takes a cycle of its own. The payload is not needed before the slot stage, so
it is read from the popped queue entry a cycle after the grant, off the
arbiter's path. No push can reach that entry before then, because its credit
has not yet reached the port. The extra stages cost latency only.

The merge takes a task from a bank whenever its spare entry is free, and the
output register is loaded from the spare entry or the bank. Only the output
register waits for the block's ``task_ready``, so task pops and the credits
they return come from registers. In the top, ``sch_task_slice`` does the same
once more: it takes the block's task into its output register, or into its
spare entry while the output register waits, and its ``task_ready`` toward
the block is a register that is low while the spare entry is full. So
``pf_task_ready`` reaches the block only through a register, the
``pf_task_`` pins leave registers of the top, and a task still leaves every
cycle while the post-filter is ready.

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
macro's read data and compares each partition's two references with the
other half's, list for list and crossed, and registers the two matches with
both records' vector slots (16-bit components, doc/interface.rst, record
layout). Stage 2 compares each vector slot of one record with each of the
other's in the same partition, and for each block takes the comparisons of
the vectors of the same picture in the order that matched: slot for slot
list by list where the partition uses both lists, and the block's own slot
where it uses one. Where one picture is in both lists (both orders match)
it flags a block only if both comparisons find a vector apart. It writes per-block flags (intra, coded, motion) into the task queue,
and the four strengths are formed from the flags of the task at the queue's
head. The vector test needs no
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
then completion updates in round robin. An update that a query has passed
goes first in the next cycle, and keeps that turn through a write-back
cycle. A query that loses the arbitration moves into its port's one-entry
hold register beside the banks and is offered from there in
the next cycles. The port's ``query_ready`` is the hold's empty flag, a
register, so the arbiters never lie on the path back to the port.

The cycle to edge 2 is a loop. Each port's hold register and its new query
form the port's offer, the 16 bank arbiters take every offer, and the grant
comes back into the hold register and picks the bank's input. The 16 banks
therefore stand in one field east of the boundary store, with the hold
registers and arbiters in the field's channels. Ports 4 to 7 reach the
field from the east, and the offers and answers of ports 0 to 3 cross the
block in its M6 bands or pass it in the top's north strip and south channel
(doc/floorplan.rst, Crossing wires).

The RTL keeps the six cycles. On the layout of record the top misses setup
by 247.9 ps at SS on this loop (276.8 ps at sign-off), the first cycle of the query path. The worst
path runs from ``u_map.hold_valid[0]`` through port 0's offer logic, which
the placer put in the north strip, to
``u_map.g_bank[14].map_bank.sram_address``. This miss is open
(doc/floorplan.rst, Timing of the layout).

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

Queries and waiting updates take turns at a bank. An update waits at most 3
cycles for the bank's next update grant (two write-backs, then a query) and
3 more (a query, a write-back, the update) for each of the up to seven other
ports' updates that the round robin puts ahead of it, 24 cycles in all. A
query likewise waits at most 2 cycles and then 3 for each of seven other
queries, 23 in all. The four updates of a completion leave the queue one
after another, so contention adds at most 96 cycles to the 6 of the
uncontended case, and every query transferred 102 cycles after the
completion sees it when nothing of its port waits ahead of it. The next
completion of the port enters the queue in the cycle after the last grant of
the one before and requests a cycle later, so its last grant comes at most
101 cycles after that one's. It was transferred at least a cycle later, so
each earlier completion still waiting adds at most 100 cycles. When the port
accepts an event, at most one other waits in its pin register and buffer, so
at most three earlier completions wait (there, in the completion register
and in the queue), and a completion is seen by every query transferred 402
cycles after it. A query that waits in the buffer behind the held query
keeps the completion behind it for up to 24 cycles, which stays within that
bound.

A port's own completion followed at once by its own query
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
reset pin directly. Each bypass is built from kit cells (an AO22 and an
inverter), so that synthesis cannot give the raw reset a path to the
registers or clock gate enables with ``test_mode`` low: mapped from a
multiplexer, it became an OA222 with a redundant term, first on the ring
reset and then on ``rst_n`` (runs/levels.rst, runs 34 and 36). All other state is reset synchronously, or not at all
where its value is never used before it is written (data registers behind a
valid bit, SRAM contents).

``sch_clock_gate`` wraps the kit's integrated clock gate, with ``scan_en`` on
its test enable, and gates each bank, each map bank and each central queue.
Scan flops, chain stitching and lockup latches are added by the flow after
the floorplan, in each level (Scan segments). ``scan_out`` is tied low in
the RTL of both levels.

Outline
-------

The die was fixed at RTL freeze from the flat netlist at two boundary-store
banks (25,066 um2 of standard cells and 45,538 um2 of SRAMs, at 55%
utilisation and 1.4:1), and the split into two levels kept it. The boundary
store stands against the top's west port strip, between its north strip and
its south crossing channel, and the map field takes the die east of it. The
floorplan document (doc/floorplan.rst) derives both outlines.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 425.52 x 302.94 um (128,907 um2, 54.8% at RTL freeze)
   * - die, with a 2.16 um margin
     - 429.84 x 307.26 um (132,073 um2)
   * - keep-out
     - 40 x 40 um, centred a quarter of the core in from the north and east
       edges (x 301.30 to 341.30 um, y 209.37 to 249.37 um in the die)
   * - boundary store outline
     - 196.56 x 256.50 um, placed R0 with its lower left corner at
       (27.648, 25.92) um in the die, a point where the sites, rows and
       routing tracks of both levels coincide
   * - boundary store core, 1.08 um inside its outline
     - 194.40 x 254.34 um (49,444 um2), 72% from synthesis with its SRAMs

Clocks
------

``clk`` (952 ps) and ``ring_clk`` (10 ns) are asynchronous, and both enter
on the top's north edge. ``ring_clk`` clocks only the ring node, in the top.
Its tree is short, so a chain of buffers ahead of the tree's root brings the
ring flops to within 15 ps of ``clk``'s mean register arrival at SS
(``flow/clock_roots.tcl``, 25 buffers on run 57). In shift the tester drives
both clocks from one edge, and chain 13 leaves the ring flops for
``scan_out[13]``, whose hold counts from ``clk``'s mean arrival. Function and
capture bound the crossings without clock latency, and the ring's ports
count from the ring's own mean arrival, so no other check sees the delay.
Each level builds its own ``clk`` tree with the same settings, the top from
its port and the block from its ``clk`` pin. The 26 clock gates of the RTL
(the 16 map bank gates in the top, the 8 queue gates and 2 bank gates in the
block) are copied after placement, one copy for every group of at most 24
registers within 25 um, each SRAM joining the group nearest its clock pin,
so that every copy takes its clock near the leaves of the tree and its
enable, and in capture its test enable, keep most of the period. Each tree
is held to 30 ps of skew, with the block's clock pin counted at its
insertion delay in the top, so that the registers at the pins stay within
47.6 ps (5% of the period) of the mean register arrival at every corner.

The SRAM clock pins are clocked with the registers: at SS and at FF each
SRAM clock pin must arrive within 20 ps of the mean arrival at the registers
of its own level, early or late. The SRAMs' inputs then need no more hold
cells than a register's, and a read has the full period to reach its
registers. The SRAMs hang on the same tree as the registers behind their
gates, and the flow reports the offset of every SRAM at both corners
(``reports/*_sram_clocks.rpt`` in each level's build). On the routed layout
of record the offsets are these:

.. list-table::
   :header-rows: 1

   * - level
     - SRAMs
     - SS
     - FF
   * - ``sch_bstore``
     - 8 store macros
     - -6.2 to +7.3 ps
     - -5.5 to +1.5 ps
   * - ``sch``
     - 16 map and 2 slice-table macros
     - -10.5 to +23.4 ps
     - -10.8 to +6.8 ps

The block's figures are run 52's and the top's run 57's. The block meets
the 20 ps. The top misses it at SS by 3.4 ps at map bank 13 (and bank 14 at
17.8 ps is inside), whose leaf hangs below no clock gate copy, so the ECO
stage's step leaves it; run 54 met it (-3.6 to +18.3 ps). Routing moves an SRAM's clock against the registers' mean by up to
about 20 ps from the tree's estimate, so the ECO stage reads every SRAM's
offset on extracted wires and edits where one is more than 15 ps off at
SS (``flow/sram_clocks.tcl``): an early SRAM gets a second buffer ahead of
its clock pin, and a late SRAM right below a clock gate copy has that copy
take its clock a stage higher in the tree. On run 54 this moved the copies
above map banks 11 and 13, which had arrived 36.3 and 32.9 ps late.

Clocking across the levels
--------------------------

The block's tree starts at its ``clk`` pin, so the block's registers take the
clock one tree later than the pin. The block's Liberty views give that delay
as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
``clk`` pin. For a 40 ps edge at the pin they give 293 to 355 ps at SS and
183 to 225 ps at FF, over both edges. The flow's report of the routed block
puts its register mean at 327 ps at SS and 198 ps at FF.

The top's tree builder reads ``max_clock_tree_path`` from the block's SS
Liberty and balances ``u_store/clk`` as a sink that already has that much
delay behind it. On the routed top the block's pin takes the clock at
149 ps at SS, while the top's registers take it at 482 ps on average
(294 ps at FF, run 33). The pin is therefore driven about 320 ps ahead of the top's
registers, and the block's registers take the clock close to the top's mean
register arrival. The block's interface registers and the top's port and
transport registers then meet the port-skew bound (47.6 ps) around one
common mean, and every budget in the next section counts from that mean.
The top's reports show ``u_store/clk`` as its earliest sink, by design.

Our own flat timing reads both routed netlists with their parasitics and
times every mode at SS and FF through the boundary. Paths that start and end
inside one level must time the same flat as in that level alone, and every
path must meet. The block keeps at least 6 ps of hold margin beyond the
uncertainty in its own timing, since hold inside a block can come out a few
ps worse in flat timing than alone. On the block of run 52 and the top of
run 57 the paths inside each level time the same both ways within 10 ps,
hold meets everywhere, and every path into the block meets (+9.9 ps).
Setup misses at SS in the top, the same in func and capture: the west port
1's event inputs miss by 94.2 ps. The top's placement of those paths is
open (``signoff/pending``, ``runs/signoff.rst``).

Boundary store pins
-------------------

The block has 2,658 signal pins and its two supply nets. The queue pins of
ports 0 to 3 enter on its west edge and those of ports 4 to 7 on its east
edge, each on the side of its core. The set interface and the status leave
the north edge, and their wires run east through the top's north strip to
the dispatcher and the ring node. The task output faces the ``pf_task_``
pins on the south edge, with the scan pins beside it. The floorplan
document gives the order and the layers.

.. list-table::
   :header-rows: 1
   :widths: 32 6 12 18 32

   * - pins
     - dir
     - width
     - edge
     - top's side of the period
   * - ``clk``
     - in
     - 1
     - north
     - clock pin, with the block's tree behind it (Clocking across the
       levels)
   * - ``rst_n``
     - in
     - 1
     - north
     - 250 ps
   * - ``set_open_valid``, ``set_open``
     - in
     - 1, 37
     - north
     - 250 ps
   * - ``set_open_ready``
     - out
     - 1
     - north
     - 600 ps
   * - ``oldest_seq``
     - in
     - 8
     - north
     - 250 ps
   * - ``base_seq`` (0 after reset), ``occupancy``
     - out
     - 8, 12
     - north
     - 600 ps
   * - ``error_duplicate``, ``error_stale``
     - out
     - 1, 1
     - north
     - 600 ps
   * - ``queue_push[n]``, ``queue_entry[305n+304:305n]``
     - in
     - 1 and 305 a port
     - west for n < 4, east for n >= 4
     - 250 ps
   * - ``queue_credit[n]``
     - out
     - 1 a port
     - as port n
     - 600 ps
   * - ``task_valid``, ``task_data``
     - out
     - 1, 96
     - south
     - 600 ps
   * - ``task_ready``
     - in
     - 1
     - south
     - 250 ps
   * - ``scan_en``
     - in
     - 1
     - south
     - 400 ps
   * - ``scan_in``
     - in
     - 16
     - south
     - 250 ps
   * - ``scan_out``
     - out
     - 16
     - south
     - 600 ps
   * - ``VDD``, ``VSS``
     - supply
     -
     - M9 straps over the whole block
     - (Power across the levels)

.. list-table:: Fields of the block's buses
   :header-rows: 1

   * - bus
     - bits
     - field
   * - ``queue_entry`` of port n (field bit b is pin bit 305n + b)
     - 304:49
     - record bits 255:0 (``payload``), except bits 17:11 (field bits
       66:60), into which the port writes the sender's slice-table index that
       the block puts into its tasks
   * -
     - 48, 47
     - ``side`` (1 for the upper or left half), ``left_edge``
   * -
     - 46:39
     - ``set_seq``, the record's set
   * -
     - 38:31
     - ``sender_seq``, the ``seq`` of the sender's slice
   * -
     - 30:28
     - ``bank`` (bit 28 alone at two banks, 30:29 are zero)
   * -
     - 27:18
     - ``addr``, the word in the bank
   * -
     - 17:9, 8:0
     - ``q_x``, ``q_y`` of macroblock q
   * - ``set_open``
     - 36:29
     - ``seq`` of the set
   * -
     - 28:19
     - ``expected``, edges in the set
   * -
     - 18
     - ``all_columns``
   * -
     - 17:9, 8:0
     - ``column_low``, ``column_high``

A figure in the last column is the pin's input or output delay in the
block's constraints (``flow/constraints/sch_bstore_ports.sdc``), counted
from the common mean clock arrival like the top's port budgets, in all
three modes. The two sides of a path add up to the period less the 28.6 ps
of setup uncertainty, so the block keeps 673 ps behind each data input and
323 ps ahead of each output. In the top's own timing the block's Liberty
views stand in for the block's side, so the top is timed against what the
block really needs, not against these figures. The views are written under
the block's capture constraints, where ``scan_en`` is free, so each corner's
model holds the arcs of ``scan_en`` and ``scan_in`` beside the functional
ones. The top holds ``scan_en`` at 0 in func mode and at 1 in shift, so the
one model serves every mode. The top's own hand-off has a functional set of
views and a test set, written with ``test_mode`` high and ``scan_en`` free,
for capture and shift.

Inputs get 250 ps on the top's side. Every data input except ``scan_in``
leaves a register of the top: a port's transport register (``queue_push``,
``queue_entry``), the dispatcher's set and oldest registers (``set_open_*``,
``oldest_seq``), the core reset synchroniser (``rst_n``) and the task
slice's ready register (``task_ready``). The transport registers of ports 0
to 3 are placed near the block's west edge, and the dispatcher's set and
oldest registers in the north strip near the block's north pins. The
transport registers of ports 4 to 7 are spread over the map field, and the
farthest stand about 180 um from the block's east edge. The 250 ps is meant
to cover a register's clock-to-output and such a wire with its repeaters.
The top's own timing checks the real paths against the block's Liberty
views. The block needs the larger share, because several inputs run through
up to about 500 ps of logic inside the block. The deepest is ``queue_push``,
which picks the queue entry that the admission logic reads and goes on
through the set distance, the window lookup and the bank decode into the
crossbar's admission registers (``u_xbar.entry_eligible``). Our first split
followed the wire and gave the top 55% of the period (520 ps). It did not
hold: the block's placement missed by 125.7 ps on that path, so the split
now follows the logic.

Outputs get 600 ps on the top's side, and the block keeps 323 ps for the
clock-to-output of its register and the wire to its pin. Every output leaves
a register, except ``error_duplicate`` and ``error_stale``, which are the OR
of two and of three registered pulses. A record's error pulse comes two
cycles after its ``queue_credit`` pulse, and the ``error_stale`` pulse of a
set that closes with halves still held comes in the cycle after it closes.
The top has logic behind several of
these pins before its register: ``queue_credit`` feeds the port's credit
counter, ``base_seq`` the dispatcher's release test, ``set_open_ready`` its
set opening, the error pulses the OR into ``error_set``, and ``task_valid``
and ``task_data`` the task slice's entry choice.

``scan_en`` gets 400 ps. It does not come from a register: the top drives
the block's pin straight from the net of its own ``scan_en`` port, through
the port's input buffer. The top's pin stands at the middle of the south
edge (x 214.9 um), so that its register tree reaches the far corners of the
top in capture, and the block's pin at x 74.1 um, 141 um west of it and
25.9 um higher. The top's port budget is 300 ps, and the buffer and that
wire take up to 100 ps more. Of the 952 ps
period less 28.6 ps of uncertainty, that leaves the block 523 ps for its own
two enable trees, to the registers' scan enables and to the test enables of
its clock gate copies. ``scan_in`` is wired the same way, from the top's
``scan_in`` pins to the block's pins straight above them, so its real top
side is also about 400 ps. The block's constraints time it with the common
250 ps. Inside the block that path holds only buffers and wire up to the
segment's first flop, and the flat timing times both pins' paths whole, from
the top's pins.

Power across the levels
-----------------------

Both levels supply their cells through rails along the rows (M1 with M2
on it) and vertical M9 straps, 0.7 um wide,
with a via stack onto every rail that a strap crosses. The top has each net every 6.48 um (VDD at x = 3.78 +
k x 6.48 um in the die). The block has a strap of each net on the top's
positions where they cross its place in the die. All the block's straps
run to its edges and are its supply pins. The top stops its own straps
short of the block and lays an M9 strap over each block strap, 1.5 um past
both block edges onto the ends of its own, so the two grids are one in
metal. Each level has M8
straps only over its SRAMs. The floorplan document gives the details.

The static drop limit of 2% on each rail is shared out, 1.0% to each level.
A cell in the block sees the top's drop at the block's M9 pins plus the
block's own drop from those pins. So the block's sign-off judges its own
drop from ideal supplies at its pins, the top's sign-off judges the top's
own drop up to those pins, and our own script adds the two for the block's
nodes and checks the sum against 2%. With M1 rails alone the block
dropped 1.03% on VDD and 1.29% on VSS at sign-off (run 33), beside clock
leaf buffers on rail stubs fed from one stack, which missed its share. Its
M2 rails, tied to the M1 rails along their length, carry most of that
current since run 35 (doc/floorplan.rst, Power grid; the figure is in
``runs/signoff.rst``).

Scan segments
-------------

Each of the 16 chains runs through both levels. The top's ``scan_in[k]`` pin
drives the block's ``scan_in[k]`` pin directly, the chain runs the block's
segment k, leaves at ``u_store/scan_out[k]``, runs the top's segment k and
ends at the top's ``scan_out[k]``. Each level stitches its own segments by
placement after global placement, as described in the floorplan document.

.. list-table::
   :header-rows: 1

   * - segment
     - flops
   * - block, each of 16
     - 1,338 (21,408 / 16)
   * - top, each of 16
     - 1,363 or 1,364, and chain 13 ends with a lockup latch and the 160
       ``ring_clk`` flops
   * - whole chain
     - 2,701 or 2,702, within 5% of each other as required

The figures are those of the layout of record. Which chain takes the
``ring_clk`` flops follows from placement, since they join the segment
nearest to them. The six flops of the three reset synchronisers stay off the
chains, and no chain ends on the first stage of a synchroniser. The block's
chain lists are in ``build/sch_bstore/scan_chains.txt``, and the top's in
``build/sch/scan_chains.txt``, where each chain starts at
``u_store/scan_out[k]``.

Each chain crosses the boundary twice, from the top's ``scan_in[k]`` pin
into the block and from the block's ``scan_out[k]`` into the top's first
flop. Both crossings are timed at the 10 ns shift clock in shift mode and
at the functional period in capture, like every other path.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
     - power for IR
     - level
   * - slice table
     - fakeram7_128x64
     - 2
     - 128 x 128 bits, each macro half of the word
     - 0.5 mW each
     - top
   * - macroblock map
     - fakeram_256x128
     - 16
     - one bank each
     - 1.2 mW each
     - top
   * - boundary store
     - fakeram7_256x256
     - 8
     - 8 / B macros a bank
     - 2.0 mW each
     - block

The wrappers drive chip enable, write enable, address and data from
registers. Read data is used only in the cycle after a read. The macros have
typical views only, so timing through them is an estimate with a 10% derate.

Signals of the two ECOs
-----------------------

Both ECOs are scripts on the routed databases, with the outline, the pins,
the macros and the clock trees of both levels frozen, at most 300 cells
added or resized and 1,000 moved each, and any new flop on an existing clock
leaf and scan chain. The tables list every signal that each ECO reads or
writes, by its RTL name, and the level where it lives. Names inside the
block are given from ``sch_bstore``. In the top they sit under ``u_store``.

Oldest-slice priority
~~~~~~~~~~~~~~~~~~~~~

While the store holds a half in more than three quarters of its 2,048 slots
(``occupancy`` above 1,536), each bank arbiter grants the port that holds
the oldest unfinished slice ahead of its round-robin order.

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 24

   * - signal
     - RTL name
     - level
     - use
   * - occupancy count
     - ``u_window.occupancy`` (12 bits, a register; also the block's
       ``occupancy`` pin)
     - block
     - read, compared with 1,536
   * - ``seq`` of the oldest unfinished slice
     - ``u_xbar.oldest_seq``, from the block's ``oldest_seq`` pin, which the
       top drives from the register ``u_dispatch.oldest_seq``
     - block pin
     - read
   * - each queue head's sender sequence
     - ``u_xbar.head[n].sender_seq``, that is
       ``u_xbar.g_queue[n].storage[k].sender_seq`` at
       ``k = u_xbar.read_pointer[n]``, written from ``queue_entry`` bits
       305n+38 to 305n+31
     - block
     - read, compared with ``oldest_seq``
   * - heads that may be granted
     - ``u_xbar.g_bank[b].request``, the heads for bank b that may be
       granted this cycle (from ``u_xbar.g_bank[b].eligible``, the task
       credit and the slot probe)
     - block
     - read
   * - bank arbiter grant
     - ``u_xbar.grant[b]``, now ``round_robin(request, priority_mask)``,
       which pops the queue (``u_xbar.pop[n]``) and selects the record
     - block
     - written: the oldest slice's request wins while the trigger holds
   * - round-robin pointer
     - ``u_xbar.g_bank[b].priority_mask`` (a register, loaded with
       ``mask_above`` of the grant)
     - block
     - read, and loaded from the new grant as now

The comparison is already in the block. Each queue entry's admission in
``u_xbar`` (the loop that loads ``entry_eligible``) compares the entry's
``sender_seq`` with ``oldest_seq``, since a record of the oldest unfinished
slice is admitted outside the window. The head's own ``sender_seq`` is read
by nothing in the base design, so synthesis keeps no multiplexer for it.
The ECO either selects the entries' comparisons by ``read_pointer[n]`` or
adds that multiplexer.

The dispatcher's ``u_dispatch.oldest_core`` and ``oldest_core_valid`` name
the core that holds the oldest unfinished slice. They stay in the top and
are not block pins, and the ECO does not need them. A port is idle, and its
core can take a new slice, only once every record of its slice has left the
port and all four credits are back, that is with its central queue empty. So
a queue holds the records of one slice only, and a head whose
``sender_seq`` equals ``oldest_seq`` belongs to exactly the port that holds
the oldest unfinished slice. A slice that is not yet assigned has no records
in any queue, and the slices alive at one time span at most 128 sequence
numbers of the 256, so no older record can match. The
``interface`` run of the bench checks this at the pins, for a core that has
just taken a new slice too (``OLDEST handover``).

Duplicate-completion flag
~~~~~~~~~~~~~~~~~~~~~~~~~

A sticky status bit on the ring is set when a core completes a macroblock
that the map already marks as reconstructed.

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 24

   * - signal
     - RTL name
     - level
     - use
   * - old value of the bit that an update sets
     - ``u_map.g_bank[k].map_bank.old_bit_set`` for k = 0 to 15, that is
       ``writeback_due && current_entry[data_bit]``, high for one cycle in
       the write-back cycle of an update whose bit was already set
     - top
     - read, the 16 ORed
   * - marker of macroblock (479, 269)
     - update slot 0 of that completion (``u_map.update_list``, with
       ``at_right`` and ``at_bottom``) goes to bank 15, word 255, entry 13,
       bit 0, so ``u_map.g_bank[15].map_bank.old_bit_set`` carries it
     - top
     - read with bank 15
   * - record duplicate flags
     - ``port_duplicate[n]`` (``u_port<n>.error_duplicate``) and the block's
       ``error_duplicate`` pin, both into ``error_set[ERR_DUPLICATE]``
     - top, block pin
     - not used: they flag repeated records, not completions
   * - error pulses and sticky errors
     - ``error_set`` (``u_ring.error_set``), ``u_ring.errors``, cleared by
       ``u_ring.error_clear``
     - top
     - written: the new sticky bit sits beside them and clears with them
   * - status word, core side
     - ``u_ring.status_held``, loaded with ``{errors, status}`` on
       ``u_ring.status_capture``
     - top
     - written, one bit wider
   * - status handshake
     - ``u_ring.status_request`` (``ring_clk``), through ``u_request_sync``
       to ``status_request_seen`` (``clk``); ``u_ring.status_ack``
       (``clk``), through ``u_ack_sync`` to ``status_ack_seen``
       (``ring_clk``)
     - top
     - unchanged, it carries the wider word
   * - status word, ring side
     - ``u_ring.status_copy``, loaded on ``status_done``, and the register
       read ``u_ring.read_value``
     - top
     - written: one bit wider, and the bit in the register that reads it

A completion of (x, y) makes up to four updates, and every macroblock has
at least one, so a second completion of the same macroblock in the same
picture finds at least one bit already set and raises ``old_bit_set`` in
that bank. The status word
crosses to ``ring_clk`` as a held word under the toggle handshake, so the
new bit needs no synchroniser of its own. In the top's synthesised netlist
``old_bit_set`` has no net of its own: it is merged into the gate that forms
the bank's next ``sram_enable``. The ECO script therefore finds it at that
gate, from the bank's ``data_valid``, ``data_query`` and ``data_bit``
registers, rather than by name.

No block pin
~~~~~~~~~~~~

Neither ECO needs a new pin on the block. The oldest-slice priority reads
only signals inside the block and ``oldest_seq``, which is already a pin,
and it is a script on the routed block, after which the block is signed off
again and the top's sign-off is run again on the new block views. The
duplicate-completion flag lives wholly in the top, in the map and the ring
node, and leaves the block as it is.
