SCH interface
=============

SCH sits between the stream parser, the eight slice decode cores and the
deblocking post-filter of the 8K decoder. Every transfer is a valid/ready
handshake on ``clk`` unless the table says otherwise. A transfer happens in a
cycle where valid and ready are both high at the rising edge. A sender must
hold valid and data until the transfer. Every input is captured in a register
right behind its pin, and every output leaves from a register.

Macroblocks are addressed by column ``x`` (0 to 479) and row ``y`` (0 to 269),
or by the linear address ``m = 480 y + x`` (0 to 129,599). Slices are numbered
inside their picture (0 to 63). The block holds two pictures, so a slice has a
7-bit slice-table index ``{picture slot, slice number}``. Every descriptor
also gets an 8-bit sequence number ``seq``, counted over all descriptors since
reset, from ``seq`` 0 for the first descriptor after a reset. Sequence order
is picture order, then slice order.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 952 ps
   * - ``ring_clk``
     - in
     - 1
     - north
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - north
     - core-domain reset, active low, asynchronous assertion
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring-domain reset, active low, asynchronous assertion
   * - ``core<n>_rec_valid``, ``_ready``, ``_data``
     - in
     - 1, 1, 272
     - west n < 4, east n >= 4
     - boundary records from core n (``ready`` is an output)
   * - ``core<n>_asg_valid``, ``_ready``, ``_data``
     - out
     - 1, 1, 128
     - as core n
     - slice assignment to core n (``ready`` is an input)
   * - ``core<n>_evt_valid``, ``_ready``, ``_data``
     - in
     - 1, 1, 32
     - as core n
     - macroblock events from core n (``ready`` is an output)
   * - ``core<n>_rsp_valid``, ``_data``
     - out
     - 1, 32
     - as core n
     - query answers, valid only; the core always accepts
   * - ``prs_desc_valid``, ``_ready``, ``_data``
     - in
     - 1, 1, 128
     - north
     - slice descriptors from the stream parser
   * - ``pf_task_valid``, ``_ready``, ``_data``
     - out
     - 1, 1, 96
     - south
     - deblocking tasks to the post-filter
   * - ``ring_in_valid``, ``_ready``, ``_data``
     - in
     - 1, 1, 48
     - north
     - ring frames from the previous node, on ``ring_clk``
   * - ``ring_out_valid``, ``_ready``, ``_data``
     - out
     - 1, 1, 48
     - north
     - ring frames to the next node, on ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains; ``scan_out`` is low until scan is stitched
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - test configuration: bypasses both reset synchronisers

Each core has 471 signal pins. Inputs and outputs are timed with 380 ps
(cores), 475 ps (parser), 430 ps (post-filter) and 4 ns (ring) of external
delay against the mean clock arrival at SCH's registers, those inside the
boundary store included (doc/spec.rst, Clocking across the levels), in
every mode.
``scan_in``, ``scan_en``, ``test_mode`` and ``scan_out`` have 300 ps against
``clk``: in capture mode ``scan_en`` is timed as data at the functional
period. The resets are asynchronous inputs. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

Slice descriptor (``prs_desc_data``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - ``first_mb``
     - linear address of the slice's first macroblock
   * - 33:17
     - ``mb_count``
     - macroblocks in the slice, 1 to 129,600
   * - 34
     - ``last``
     - last slice of its picture
   * - 47:35
     - reserved
     - ignored
   * - 55:48
     - ``picture_id``
     - passed to the cores unchanged
   * - 63:56
     - reserved
     - ignored
   * - 127:64
     - ``params``
     - slice parameters for the cores, passed unchanged

Descriptors arrive in slice order. A picture's slices must cover it without a
gap: the first has ``first_mb`` 0, each later one starts one past the end of
the one before, and the one flagged ``last`` ends at 129,599. A descriptor
that breaks this sets error bit 4 and is stored as it came. A 65th or later
slice of a picture sets error bit 4 and is dropped.
The dispatcher numbers the slices of a picture from 0 itself.

The parser can run one picture ahead. A descriptor for a picture slot that is
still in use (its picture not yet released) waits: ``prs_desc_ready`` stays
low until the slot is released.

Slice assignment (``core<n>_asg_data``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 16:0
     - ``first_mb``
   * - 33:17
     - ``mb_count``
   * - 34
     - ``last``
   * - 41:35
     - slice-table index ``{picture slot, slice number}``
   * - 47:42
     - zero
   * - 55:48
     - ``picture_id``
   * - 63:56
     - zero
   * - 127:64
     - ``params``

A core holds one slice at a time. It is given its next slice only after its
slice-done event has been accepted and every record that it sent for the
slice has left its port for a bank. Slices go to idle cores in sequence order;
when several cores are idle, the lowest-numbered one gets the slice.
An offer that waits for its core's ``asg_ready`` does not hold back later
slices, which go on to other idle cores, so assignment handshakes can
complete out of sequence order. The
slices of picture p+1 are assigned only after every slice of picture p is
finished and the macroblock map has been cleared for p+1. The configuration
bit ``dispatch_enable`` must be set for any assignment to start.

Boundary record (``core<n>_rec_data``)
--------------------------------------

Bits 255:0 are the record and 271:256 its header. The header gives the
record's kind and its position among the macroblocks that have that kind of
edge in the sender's slice.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 257:256
     - ``kind``
     - 0 lower side of a top edge, 1 upper side of a top edge, 2 right side
       of a left edge, 3 left side of a left edge
   * - 266:258
     - ``pos``
     - position, 0 to 479
   * - 271:267
     - reserved
     - must be zero

With ``first`` and ``last`` the slice's first and last linear addresses,
``len`` its length and ``k = min(480, len)``, the record's macroblock ``m``
and its edge are:

.. list-table::
   :header-rows: 1

   * - kind
     - macroblock ``m``
     - edge (upper or left macroblock, lower or right macroblock)
     - legal when
   * - 0
     - ``first + pos``
     - (m - 480, m)
     - ``pos < k`` and ``m >= 480``
   * - 1
     - ``last - k + 1 + pos``
     - (m, m + 480)
     - ``pos < k`` and ``m < 129120``
   * - 2
     - ``first``
     - (m - 1, m)
     - ``pos = 0``, ``first mod 480 != 0``
   * - 3
     - ``last``
     - (m, m + 1)
     - ``pos = 0``, slice not last, ``(last + 1) mod 480 != 0``

A record that is not legal, or has a reserved bit set, is accepted and
dropped, and sets error bit 0.

A core sends each kind of record in increasing position, and sends a kind 1
record only after the kind 0 records of every macroblock of its slice up to
its own. Macroblock order and kind-major order (every kind 0 record, then
every kind 1 record) both keep these rules. A slice of two rows or more that
sends a kind 1 record ahead of its kind 0 records does not.

A record whose position is not above the last record of its kind that the
port took for the store from the same slice, or a kind 2 or kind 3 record
after one of its kind was taken, is a duplicate: it
is accepted and dropped, and sets error bit 1. So a repeated record never
reaches the store. Dropped records do not count for this rule.

A kind 1 record at position ``pos`` must follow the slice's kind 0 record at
position ``j = min(len - k + pos, k - 1)``, the last kind 0 record whose
macroblock is not above its own, unless ``first + j < 480`` (that macroblock
is on row 0 and has no kind 0 record). If no kind 0 record at ``j`` or above
has been accepted from the slice, the kind 1 record is out of order: it is
accepted and dropped, and sets error bit 0. Its edge pairs only if the core
sends the record again in order. Otherwise its set stays open and the picture
is not released until the core domain is reset.
For example, a slice of 960 macroblocks starting at column 0 of row 1
has ``j = 479`` for every kind 1 record, so all 480 of its kind 0 records
must go first.

Record layout (bits 255:0), for the four 4x4 blocks along the edge (left to
right for a top edge, top to bottom for a left edge):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - nonzero coefficients, one bit a block
   * - 4
     - intra macroblock
   * - 10:5
     - QP
   * - 17:11
     - ignored on input; the store writes the sender's slice-table index
       here
   * - 29:18
     - reference picture of the two 8x8 partitions along the edge, 3 bits
       each: partition 0 list 0, partition 0 list 1, partition 1 list 0,
       partition 1 list 1; 0 to 6 name a picture, 7 means that list is not
       used
   * - 31:30
     - ignored
   * - 159:32
     - motion vectors, two slots for each 8x8 partition, each slot a
       horizontal and a vertical component of 16 bits, two's complement in
       quarter luma samples: partition p, slot s, component c (0 horizontal,
       1 vertical) at ``32 + 16 (4 p + 2 s + c)``. A partition that uses
       both lists has one list 0 and one list 1 vector for both of its blocks
       along the edge, and slot s holds its list s vector. A partition that
       uses one list has one vector a block, and slot s holds the vector of
       its block s (block ``2 p + s``). A partition that uses no list has no
       vector, and its slots are ignored
   * - 255:160
     - ignored

Seven picture numbers are enough because a level 6 stream of 7680x4320
pictures has at most five frames to reference (MaxDpbMbs 696,320 over
129,600 macroblocks, ITU-T H.264, Annex A).

A 7680x4320 picture has 129,600 macroblocks, more than level 5.2's MaxFS of
36,864, so its streams are of level 6 or above (ITU-T H.264, Table A-1). From
level 6, a vector component lies from -32768 to 32767 quarter samples
(-8192 to 8191.75 luma samples; Table A-1, MaxVmvR, and clause A.3.1), which
16 bits carry whole. Two slots a partition are enough for High-profile
streams from level 3.1: a bi-predicted sub-macroblock partition is at least
8x8 (Table A-4, MinLumaBiPredSize) and direct prediction is inferred per 8x8
(direct_8x8_inference_flag is 1 from level 3), so a partition that uses
both lists has one vector of each list; a partition that uses one list has
at most one vector a 4x4 block. The store compares every component as sent.

Edges and sets
--------------

Edges are grouped in sets. Set ``u`` holds the top edges whose upper
macroblock is in slice ``u`` and whose lower macroblock is not, that is the
lower neighbours of ``u``'s last ``k`` macroblocks that lie inside the
picture, and the left edge between ``u``'s last macroblock and the next
slice's first, when that edge exists (kind 3 rules above). A kind 1 or kind 3
record belongs to its own slice's set. A kind 2 record belongs to the set of
the slice before its own. A kind 0 record belongs to the set of the slice
that holds ``m - 480``. The last slice of a picture has an empty set, which
closes as soon as it is opened.

A set is open from its slice's descriptor until all its edges have paired.
It then closes. The store tracks up to 16 sets, from the oldest open one in
sequence order. A record is admitted to a bank only if its set is among
those 16, has been opened, and one of these holds:

* its set is one of the eight oldest sets in sequence order starting with the
  oldest open set, and no older open set among them shares its plane and
  overlaps its columns (plane and columns below);
* its sender's slice is the oldest unfinished slice;
* it is a left-edge record (kind 2 or 3).

A record that is not admitted waits at the head of its port's queue, and the
records behind it wait too. A record whose set has already closed is a
duplicate and is dropped with error bit 1.

The second rule is safe because of the record order. Take a kind 1 record of
the oldest unfinished slice in column ``x``, and an older open set of the
same plane with an edge in that column. That edge's lower macroblock lies
in an older slice or in the same slice above the record's own macroblock.
An older slice is finished, so its records have left its port, and the same
slice sent that kind 0 record first. Either way the record that closes the
older edge reaches the bank, which serves its records in grant order, ahead
of the kind 1 record, so the slot is empty when the kind 1 record arrives.

The parser's stream must keep one limit so that the 16 tracked sets always
hold every set that the oldest open set waits on: any 480 consecutive
macroblocks of a picture hold the first macroblock of at most 15 slices.
(The slices that hold the lower neighbours of set u start within 480
macroblocks after u's last one.) A stream that breaks the limit can stall
the store.

Record pairing
--------------

Each edge has one slot in the store. A top edge's slot is given by the column
``x`` of its lower macroblock and the plane ``seq(u) mod 4`` of its set;
a left edge's slot by the slice-table index of its right-hand slice. A slot is
empty, holds an upper (or left) half, or holds a lower (or right) half.

* A record whose slot is empty is written, and the slot holds its half.
* A record whose slot holds the other half pairs with it. The store reads the
  other half, computes the boundary strengths, queues a task, and empties the
  slot. The set's count of closed edges grows by one.
* A record whose slot holds its own half is dropped and sets error bit 1. The
  slot is unchanged.
* A record whose slot holds a half of another set that shares the plane (a
  stale half, told apart by a generation bit, bit 2 of ``seq``) replaces it
  and sets error bit 2. Duplicates are dropped at the port, so this is a
  safety net only.

When a set closes and its count of halves still held is not zero, error bit 2
is set. The halves stay until a later record replaces them.

Deblocking task (``pf_task_data``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - ``x`` of the lower (top edge) or right (left edge) macroblock q
   * - 17:9
     - ``y`` of q
   * - 18
     - edge: 0 top edge, 1 left edge
   * - 30:19
     - boundary strength of block pair b at bits 19 + 3 b upward, 3 bits
       each (block 0 in 21:19, block 3 in 30:28)
   * - 36:31
     - QP of p (upper or left macroblock)
   * - 42:37
     - QP of q
   * - 49:43
     - slice-table index of q's slice
   * - 56:50
     - slice-table index of p's slice
   * - 95:57
     - zero

The strength of block pair b is 4 if either macroblock is intra, else 2 if
either block has nonzero coefficients, else 1 if the two partitions use
different reference pictures or a different number of motion vectors, or if
a vector differs from the other side's vector of the same picture by 4 or
more quarter samples in either component, else 0 (ITU-T H.264, clause
8.7.2.1). Pictures are compared without regard to the list that names them,
so a core must give a picture the same number in both lists. For example, an
upper half with picture 5 in list 0 and picture 2 in list 1 uses the same
pictures as a lower half with picture 2 in list 0 and picture 5 in list 1,
and each upper list 0 vector is compared with the lower list 1 vector. When
both halves use one picture for both vectors, the strength is 1 only if the
vectors are apart both when compared list for list and when compared crossed
(list 0 with list 1 and list 1 with list 0).
Each bank's tasks leave in the order that the bank produced them, round robin
over the banks and at most one a cycle, so tasks of different banks may leave
out of production order.

Macroblock event (``core<n>_evt_data``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind: 0 completion, 1 query, 2 slice done, 3 reserved
   * - 10:2
     - ``x``
   * - 19:11
     - ``y``
   * - 31:20
     - zero

A completion says that macroblock (x, y) is reconstructed. It must lie in the
core's slice, or it is dropped with error bit 3 set. A query asks for the
state of (x, y)'s four causal neighbours. Slice done says that the core has
finished its slice; the core sends it only after its last record has been
accepted. Kind 3, an event from a core with no slice, or a query or
completion outside the picture is dropped with error bit 3 set.

Query answer (``core<n>_rsp_data``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - ``x`` of the query
   * - 17:9
     - ``y`` of the query
   * - 21:18
     - reconstructed: left, upper-left, upper, upper-right (bit 18 left)
   * - 25:22
     - available for prediction: reconstructed and inside the querying
       core's slice (bit 22 left)
   * - 31:26
     - zero

The answer comes exactly 6 cycles after the query's transfer on
``core<n>_evt`` (``rsp_valid`` is high in the sixth cycle after the transfer
cycle) when no other request meets it at the map bank, and later under
contention. A core's own completions count as contention in one case: the
port holds one waiting completion aside and lets a later query pass it, but
a second completion that must wait stays in the event buffer, and the events
behind it wait with it. A query always sees every completion whose event was captured
before it on any port and has reached the bank first. A query and a
completion that reach one map word in the same cycle are served query first,
unless an update that a query has already passed waits at that bank, and a
query served first does not see that completion. A neighbour outside the
picture is never reconstructed.

A completion of (x, y) sends its updates to their banks one a cycle, for
(x+1, y), (x-1, y+1), (x, y+1) and (x+1, y+1) in that order. Without
contention a query transferred 3 cycles after the completion sees the first
of them, and one transferred a cycle later sees each further one, so every
query transferred 6 cycles or more after a completion sees all of it. Under
contention a map bank lets a waiting update go ahead of the queries in the
cycle after a query has passed it, and takes the ports' updates in round
robin, so an update waits at most 24 cycles at its bank. A completion is
then seen by every query transferred this many cycles after it, or later:

.. list-table::
   :header-rows: 1

   * - case
     - cycles
   * - no contention
     - 6
   * - contention, with no earlier event of the same core waiting in its
       port
     - 102
   * - each earlier completion of the core still waiting
     - 100 more
   * - an earlier query of the core that cannot yet leave its port
     - 24 more
   * - worst case, three earlier completions waiting (the most a core can
       have)
     - 402

Ring frame (``ring_in_data``, ``ring_out_data``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - data
   * - 39:32
     - register address
   * - 45:40
     - hop count
   * - 46
     - write
   * - 47
     - response

A frame with the response bit set passes unchanged. A request frame with a
hop count above zero passes with its hop count less one. A request with hop
count zero is for this node: a write updates the register, a read replaces
the data with the register's value, and either way the frame leaves with the
response bit set and the hop count zero. The node forwards one frame a
``ring_clk`` cycle and holds ``ring_in_ready`` low while its output register
is full and not taken.

Ring registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - read
     - 31:16 0x5C48; 15:8 version 0x01; 7:0 ``BOUNDARY_BANKS``
   * - 0x01
     - ``CONFIG``
     - read, write
     - 0 ``dispatch_enable`` (reset 0); 8 ``error_clear`` (write 1 to clear
       ``ERRORS``, reads 0); other bits read 0 and ignore writes
   * - 0x02
     - ``STATUS``
     - read
     - 0 core domain in reset; 1 dispatcher idle (no slice held by a core);
       2 picture slot 0 in use; 3 picture slot 1 in use (a slot is in use
       from its picture's first stored descriptor until its release, and the
       first picture after a reset takes slot 0)
   * - 0x03
     - ``OCCUPANCY``
     - read
     - 11:0 slots holding a half (0 to 2,048)
   * - 0x04
     - ``ERRORS``
     - read
     - sticky: 0 bad record, 1 own half already held, 2 stale half, 3 bad
       event, 4 bad descriptor
   * - 0x05
     - ``OLDEST``
     - read
     - 2:0 core that holds the oldest unfinished slice, 3 set while that
       slice is assigned to a core, 15:8 ``seq`` of the oldest open set, or
       of the next set to open when none is open
   * - 0x06
     - ``PICTURES``
     - read
     - 15:0 pictures released since reset

Other addresses read 0 and ignore writes. Reads of 0x02 to 0x06 return the
status word that the ring domain last sampled from the core domain. The
sample is refreshed continuously by a toggle request and acknowledge
handshake, every three ``ring_clk`` cycles, so a value is at most six
``ring_clk`` cycles old. From the cycle in which the ring domain sees a core
reset until the first fresh sample after it ends (four to five ``ring_clk``
cycles), these reads return 0 with ``STATUS`` bit 0 set. A ring reset alone
keeps the last sample. A write to any address but 0x01 is ignored, and its
frame still returns with the response bit set.

A ring write of ``error_clear`` and a hardware error in the same core cycle:
the new error stays set. The clear acts one ``clk`` cycle after the
``CONFIG`` word reaches the core domain, and a clear written while the core
domain is in reset is dropped. A ring write of ``CONFIG`` reaches the core
domain about three ``ring_clk`` cycles later, as one word. A write during a
transfer is sent after it, and the last value wins.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two links' records for one slot
     - the bank's round-robin arbiter grants one; the other is handled in a
       later cycle and sees the first one's effect
   * - two links' records for one bank
     - round robin; one record a bank a cycle
   * - a record and its partner in one cycle
     - at different banks this cannot happen (one slot, one bank); at one
       bank they are granted in round-robin order, and the second pairs with
       the first
   * - a query and a completion update on one map word
     - the query is served first, unless an update that a query has
       already passed waits at the bank; an update already in the bank is
       seen by the query
   * - two completions on one map word
     - both bits are set; order free
   * - a ring write and a hardware update of one register
     - ``ERRORS``: the hardware set wins over the clear
   * - a descriptor for a table slot still in use
     - held (``prs_desc_ready`` low) until the slot is released
   * - two idle cores and one slice
     - the lowest-numbered core gets it

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
synchronised into its own domain with asynchronous assertion and synchronous
release, two flops deep. ``rst_n`` is also synchronised into ``ring_clk`` in
the same way, so the ring domain sees any core reset, however short.

While the core domain is in reset, every ``ready`` and ``valid`` output of
the core domain is low, and nothing is accepted. All slices, sets, records,
tasks, map contents and error bits are lost, and the map is cleared before
the first assignment after reset (256 cycles). ``CONFIG`` in the ring domain
is kept, and it is sent to the core domain again after the reset ends. Until
it arrives, ``dispatch_enable`` is 0 in the core domain.

While the ring domain is in reset, ``ring_in_ready`` and ``ring_out_valid``
are low. ``CONFIG`` returns to its reset value, and that value is sent to the
core domain after the reset ends. The core domain keeps working with the
configuration it has until then.

Every input port of a domain is ready by the third rising edge of its clock
after its reset pin rises, and an access presented from the first cycle after
the reset ends is accepted then. Assignments start only after the map clear.
