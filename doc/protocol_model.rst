SCH protocol models
===================

Two Murphi models check the protocol of SCH against the specification
(doc/spec.rst and doc/interface.rst). ``model/sch_sets.m`` follows slices,
records and edge sets at message level, and ``model/sch_bank.m`` follows one
boundary store bank cycle by cycle. Both are checked with rumur, which turns
a model into a C verifier that visits every reachable state.
``make -C model model`` builds and runs every check and fails when one of
them finds an error.

The models found two faults in the specification as written: a record can
reach a bank for a set that the window has not opened, and a stray half can
pair with a set eight sequence numbers later. Both are described under
Counterexamples, with the fixes that ``make model`` checks.

Edge sets model
---------------

A step of ``sch_sets.m`` is one message or one decision, and the checker
tries every order of them:

* The parser sends descriptors in order whenever the picture's table slot is
  free, so any descriptor can come late.
* The dispatcher opens sets in sequence order while the window table has
  room, and gives the next slice to the lowest-numbered idle core once every
  slice of the previous picture is finished.
* A core sends its slice's records in macroblock order into its port queue,
  then slice done. The port is idle again when slice done has come and its
  queue is empty.
* The arbiter may grant the head of any queue that the window admits under
  the three rules of "Edges and sets". A head that is not admitted blocks
  its queue. A grant reaches its slot in the same step.
* The slot stage applies the outcomes of "Record pairing" with the
  generation bit, counts the closed edges of each set, closes a set at its
  expected count and retires closed sets from the head of the table.
* A picture is released when its slices are finished and the oldest open
  set is past its last slice. Its table slot then goes to the picture after
  the next one.

A kind 0 record's set is the slice that holds ``m - 480``, as the port's
tracker finds it. Ghost variables record the set and edge that wrote each
half and the tasks of each edge, and only the properties read them.

Three layouts are checked. Layout 0 has three pictures of 4 x 3
macroblocks, cut into slices of 2, 2, 3 and 5, then 5, 3 and 4, then 2, 2,
3 and 5 again. Its third slice lies under the first, so the plane rule is
exercised, and the third picture reuses the first one's table slot. Layout 1
crowds a row: a full-row slice is followed by four slices of one macroblock,
then a last slice, so the lower neighbours of one set lie in four slices.
Layout 2 is one picture 5 x 3 cut 5, 1, 1, 1, 2, 5, so the fourth slice after
the first holds two of its lower neighbours.

With ``STRAY`` set, one core may once send its last record again, at any
point of any slice.

Bank model
----------

In ``sch_bank.m`` one rule firing is one clock edge. The post-filter's ready
and the arrival of each port's next record are chosen freely every cycle.

* The arbiter grants one head a cycle, round robin, and moves its pointer
  past the granted port in the same cycle. With a task credit it grants any
  head and reserves the credit. Without one it grants only the head that the
  probe has shown to be a write, and reserves nothing for it.
* The probe looks up one head a cycle, round robin over the ports that have
  one. It reads the slot state and compares the head with every record
  granted but not yet through the slot stage and with the grant of the same
  cycle. The result is registered and used in the next cycle only. A head
  granted in the probe's own cycle voids its result.
* A granted record passes the bank input stage, the slot stage (slot state
  read and updated in one cycle, reservation returned when the record does
  not pair), the SRAM stage (write the half or read the partner), strength
  1 and strength 2, and is pushed into the task queue if it paired.
* The merge pops one task a cycle while the post-filter is ready and
  returns its credit.

With the seven stages of the specification, two granted records are not yet
in the slot state when the probe reads it. ``TRANSPORT_STAGE`` false takes
the bank input stage out, so the slot stage follows the grant directly and
only one is. Both arrangements are checked.

Four edges, each in its own slot, give eight records over three ports. Edge
1 has both halves on port 0, the others are split over two ports. The task
queue is cut to two entries so that it fills.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - SCH
     - models
   * - picture
     - 480 x 270 macroblocks
     - 4 x 3 (5 x 3 in layout 2)
   * - ``k``
     - ``min(480, len)``
     - ``min(4, len)``
   * - cores
     - 8
     - 2
   * - slices in a picture
     - up to 64
     - 3 to 6
   * - pictures
     - two table slots
     - two table slots, three pictures
   * - planes
     - 4 (``seq mod 4``)
     - 2 (``seq mod 2``)
   * - generation
     - bit 2 of ``seq``
     - bit 1 of ``seq`` (bits 2:1 with the fix)
   * - admission window
     - 8 sets, d held back behind d - 4
     - 4 sets, d held back behind d - 2
   * - window table
     - 16 sets
     - 8 sets (4 in layout 1)
   * - central queue
     - 4 entries
     - 2 entries
   * - ports at a bank
     - 8
     - 3
   * - task queue
     - 4 entries
     - 2 entries

Planes, generation and window are halved together, so sets that share a
plane are two apart instead of four, and a plane and generation repeat after
four sets instead of eight. Layout 1 cuts the table to the window because a
picture four columns wide cannot hold the 17 slices in a row that fill a
16-entry table.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - how
   * - every edge yields exactly one task
     - both
     - at picture release every edge of the picture has one task and every
       other position none; in the bank model every edge has one task and
       every slot is empty at the end
   * - no edge pairs twice
     - both
     - assertion at each pair
   * - a record pairs only with its own edge
     - sets
     - a pair meets the half that its own set and edge wrote
   * - no record for an unopened set
     - sets
     - assertion at the slot
   * - slot ownership
     - sets
     - a held half belongs to an open set of its plane and generation (with
       ``STRAY``, to a set not yet retired)
   * - no error bit without a stray record
     - sets
     - invariant
   * - no task into a full queue
     - bank
     - assertion at the push, and every paired record holds a reservation
   * - credit accounting
     - bank
     - credits, queued tasks and reservations in flight add up to the queue
   * - partner data
     - bank
     - a pair reads the SRAM after its partner's write
   * - no deadlock
     - both
     - every state can reach the end (rumur liveness), and no state but the
       end is stuck
   * - writes pass a full task queue
     - bank
     - with the post-filter stalled for good, every state can reach one
       where no head is a write

Results
-------

These figures were printed by one run of ``make -k model broken as-written``
in ``model/`` on the development machine (15 hardware threads, rumur
2025.02.02). Wall times vary with the machine's load.

.. list-table::
   :header-rows: 1

   * - check
     - configuration
     - states
     - rules fired
     - time
   * - ``sets``
     - layout 0
     - 46,452
     - 178,593
     - 4 s
   * - ``sets_stray``
     - layout 0, duplicate record
     - 331,879
     - 1,335,206
     - 37 s
   * - ``sets_late_left``
     - layout 0, left-edge records last
     - 46,452
     - 178,593
     - 4 s
   * - ``sets_crowded``
     - layout 1
     - 66,915
     - 258,878
     - 6 s
   * - ``sets_crowded_stray``
     - layout 1, duplicate record
     - 511,246
     - 2,044,541
     - 44 s
   * - ``sets_crowded_late_left``
     - layout 1, left-edge records last
     - 68,991
     - 266,272
     - 6 s
   * - ``sets_wide``
     - layout 2
     - 12,648
     - 45,355
     - 1 s
   * - ``sets_wide_stray``
     - layout 2, duplicate record
     - 88,347
     - 324,011
     - 6 s
   * - ``bank``
     - seven stages
     - 69,461
     - 1,111,331
     - 15 s
   * - ``bank_stall``
     - seven stages, post-filter stalled
     - 45,034
     - 360,272
     - 1 s
   * - ``bank_short``
     - slot stage after the grant
     - 28,757
     - 460,067
     - 7 s
   * - ``bank_short_stall``
     - slot stage after the grant, post-filter stalled
     - 17,604
     - 140,832
     - 1 s

All twelve pass with the fixes below. ``make as-written`` runs layouts 0 and 1
with the rules as the specification states them, on one thread so that the
trace is the same shortest one on every run. ``written`` passes, and
``written_stray`` and ``written_crowded`` fail with the two counterexamples.

Counterexamples
---------------

Record for an unopened set
~~~~~~~~~~~~~~~~~~~~~~~~~~

The admission rules for the oldest unfinished slice and for left-edge
records do not ask whether the record's set is in the window table, and the
dispatcher may assign a slice whose set the table has no room for. The
bank's outcomes cover an open set, a closed one and one older than the
oldest open set, but not a set that has not been opened. The trace of
``written_crowded`` (layout 1, table of four):

#. Sets 0 and 1 open, and slices 0 (row 0) and 1 (macroblock 4) go to
   cores 0 and 1. Sets 2 and 3 open, and the table is full while set 0 waits
   for the lower halves from slices 1 to 4.
#. Slice 0's kind 1 records write the upper halves at columns 0 to 3, and
   slice 0 finishes.
#. Slice 2 (macroblock 5) goes to core 0, and its kind 0 record pairs
   column 1. Slice 1's kind 0 record pairs column 0, and slice 1 finishes.
#. Slice 3 (macroblock 6) goes to core 1, and slice 2 finishes.
#. Slice 4 (macroblock 7) goes to core 0 although set 4 cannot open. Its
   kind 0 record pairs column 3.
#. Slice 3's kind 0 record pairs column 2, so set 0 closes and retires.
   Slice 3 finishes, and slice 4 is now the oldest unfinished slice.
#. Slice 4's kind 1 record (set 4, edge from macroblock 7 to 11) is admitted
   as the oldest unfinished slice's record and granted. The dispatcher has
   not yet read descriptor 4 back, so set 4 is not open.

In SCH the same happens without any race. Take a picture whose row r is one
slice u and whose row r+1 is cut into 20 slices of 24 macroblocks. Set u
waits for the kind 0 records of all 20. Sets u+4 to u+7 are held back behind
u and sets from u+8 on are outside the window, so from u+4 on the slices
finish one at a time as the oldest unfinished slice, while the cores take
slices up to seven ahead. The table holds sets u to u+15. Slice u+17's kind
2 record belongs to set u+16 and is admitted as a left-edge record, and
slice u+16's kind 1 records are admitted as the oldest unfinished slice's,
while set u+16 cannot open until u closes. A bank that drops such a record
as outside the window loses the edge, set u+16 never closes and the picture
is never released.

The fix has two parts:

* A record whose set has not been opened waits at the head of its queue,
  whatever its kind and sender. The three admission rules apply only to
  sets in the table.
* The interface limits the stream: any 480 consecutive macroblocks of a
  picture may hold the first macroblocks of at most 15 slices. The slices
  that hold the lower neighbours of set u start within 480 macroblocks
  after u's last one, so with the limit they are at most u+15 and their
  sets fit in the table while u is the oldest.

Without the limit, waiting alone deadlocks: in ``wide_table4`` (layout 2,
table of four) slice 4's kind 1 record waits for set 4 while set 0 waits
for slice 4's next kind 0 record behind it. A table entry for every
slice-table index (128 entries) would remove the limit, at the cost of 112
more entries.

Stray half pairs with a later set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A duplicated record that comes after its edge has paired finds the slot
empty and is written. Its set then closes with a half held, which sets error
bit 2, and the half stays in the slot. The next set with the same plane and
generation bit is eight sequence numbers later, and it pairs with the stray
half instead of replacing it. The trace of ``written_stray`` (layout 0):

#. Slice 2 (macroblocks 4 to 6) runs on core 0, which sends its kind 0
   record of macroblock 6 twice. The first copy pairs set 1's edge from
   macroblock 2 to 6 at column 2, plane 1. The second finds the slot empty
   and is written as a lower half of set 1, generation 0.
#. Slice 3's kind 0 record of macroblock 7 pairs set 1's other edge. Set 1
   closes with one half held, and error bit 2 is set.
#. Picture 0's slices finish, and slices 4 and 5 of picture 1 start. Set 5
   (slice 5, macroblocks 5 to 7) is in plane 1 with generation 0, like
   set 1.
#. Slice 5's kind 1 record of macroblock 6 reaches column 2, plane 1, finds
   a lower half of its own generation and pairs with it. Picture 1's task
   for the edge from macroblock 6 to 10 is built from picture 0's record,
   and no error bit is set.
#. Picture 1's true lower half (slice 6's kind 0 record of macroblock 10)
   would then find the slot empty and become the next stray half.

In SCH the sets are u and u+8, and each later set of that plane and
generation can meet the stray again. A stray upper half met by the later
set's upper half drops that record as a duplicate instead.

The fix has two parts:

* The slot keeps two generation bits, bits 3:2 of the set's ``seq``, so sets
  that share a plane and generation are 16 apart.
* When a set retires, every slot of its plane that holds a half of its
  generation, and its left-edge slot, is emptied, and the occupancy drops by
  the set's count of halves held. Only stray halves can still be held then.

Design review finding S2 removed a plane-wide clear at set close because it
erased halves that slice 4 had written as the oldest unfinished slice. The
clear here is narrower. Sets four apart differ in bit 2, and sets eight
apart, which the oldest unfinished slice can also reach, differ in bit 3.
With the first fix no set 16 ahead is in the table, so none has a half. With
one generation bit the clear fails as S2 did: ``wide_one_bit`` (layout 2)
deadlocks because set 0's retirement empties the upper half that slice 4,
the oldest unfinished slice, had written for set 4.

Broken variants
---------------

``make broken`` builds variants that must fail, and fails when one of them
passes or fails for another reason. They show that the checks can see the
faults they are meant to catch.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - expected failure
   * - ``probe_blind``
     - the probe ignores the record in the slot stage
     - task into a full queue, or a pair without a credit
   * - ``probe_blind_short``
     - the same with the slot stage after the grant
     - the same
   * - ``no_plane_hold``
     - no d - 2 hold in the window
     - a stale half replaced (error bit 2)
   * - ``wide_one_bit``
     - the clear at retirement with one generation bit
     - deadlock
   * - ``wide_table4``
     - layout 2 with a table of four, breaking the slice limit
     - deadlock

Decisions
---------

The specification leaves these points open, and the models take them as
follows.

* Within a macroblock a core sends kind 2 first, then kind 0, kind 1 and
  kind 3. The interface fixes only kind 0 before kind 1, so the checks with
  ``late_left`` in their names send kind 0, kind 3, kind 1 and kind 2
  instead (``LEFT_FIRST`` false).
* A set opens before its slice is assigned unless the table is full. Set
  opening follows the descriptor within a few cycles, long before the
  slice's first record can reach a bank, so only the full table matters.
* When no set is open, the oldest open set is the next one to open.
* A set's columns are those of its last ``k`` macroblocks, those in the last
  row included.
* A closed set at the head of the table retires in the same step.
* A probed write is granted without a reservation even when credits are
  free. A paired record keeps its reservation until the merge pops its task.
* The push of a task needs a free entry before that cycle's pop.
* The generation bit and the outcome table are applied to left-edge slots as
  to top-edge slots.

The release rule says that nothing of a picture waits in a queue when its
table slot is released. That holds for records, but a task of the picture
can still wait in a task queue behind a stalled post-filter. A task refers to
no slot or table entry in SCH, so this is harmless here, but the post-filter
must not look up the task's slice-table index in a table that SCH reuses.

What the models leave out
-------------------------

The sets model has no cycle timing: grants reach their slots at once, and
the bank pipeline, the task credits, the eight-cycle wait before release,
the map clear and the table's read port are not modelled. Set tracking is
taken as exact. The bank model has no windows or sets and gives each edge
its own slot, so stale halves and generations are left to the sets model.
Neither model has the macroblock map, queries and completions, the ring,
resets or record checks (error bits 0, 3 and 4). Cores are two, so the
cases that need many cores in flight at once, such as the 20-slice row
above, are argued at full size rather than checked.

Running
-------

``make -C model model`` runs the twelve checks, ``make -C model as-written``
the specification as written, and ``make -C model broken`` the broken
variants. Verifiers and logs go to ``build/murphi/``. A failed check leaves
its trace in ``build/murphi/<check>.failed``. Each check's constants are set
in ``model/Makefile``, and the three fixes are the constants
``UNOPENED_WAITS``, ``GEN_BITS`` and ``RETIRE_CLEARS`` of ``sch_sets.m``.
