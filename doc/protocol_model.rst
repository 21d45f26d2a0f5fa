SCH protocol models
===================

Two Murphi models check the protocol of SCH against the specification
(doc/spec.rst and doc/interface.rst). ``model/sch_sets.m`` follows slices,
records and edge sets at message level, and ``model/sch_bank.m`` follows one
boundary store bank cycle by cycle. Both are checked with rumur, which turns
a model into a C verifier that visits every reachable state.
``make -C model model`` builds and runs every check and fails when one of
them finds an error.

The models found two faults in the first issue of the interface: a record
could reach a bank for a set that the window had not opened, and a stray
half could pair with a set eight sequence numbers later. The interface has
since been changed for both, and ``make model`` checks the rules as they now
stand. The testbench later found a third fault, in the record order, with
slices of two rows, which no layout of the models had. Layout 3 has such
slices and shows the fault, and the interface's record order has been
changed for it. The counterexamples are kept under Counterexamples.

Edge sets model
---------------

A step of ``sch_sets.m`` is one message or one decision, and the checker
tries every order of them:

* The parser sends descriptors in order whenever the picture's table slot is
  free, so any descriptor can come late.
* The dispatcher opens sets in sequence order while the window table has
  room, and gives the next slice to the lowest-numbered idle core once every
  slice of the previous picture is finished.
* A core sends its slice's records into its port queue in any order that
  "Boundary record" allows: each kind in increasing position, and a kind 1
  record only after the kind 0 records of its slice's macroblocks up to its
  own. A macroblock on row 0 has no kind 0 record, so a kind 1 record there
  waits for none. The kind 2 and kind 3 records can come at any point. Then
  the core sends slice done, and the port is idle again when slice done has
  come and its queue is empty.
* The arbiter may grant the head of any queue that the window admits: its
  set is open or closed in the table, and one of the three rules of "Edges
  and sets" holds. A head that is not admitted blocks its queue. A grant
  reaches its slot in the same step.
* The slot stage applies the outcomes of "Record pairing" with the
  generation bit, counts the closed edges of each set, closes a set at its
  expected count and retires closed sets from the head of the table.
* A picture is released when its slices are finished and the oldest open
  set is past its last slice. Its table slot then goes to the picture after
  the next one.

A kind 0 record's set is the slice that holds ``m - 480``, as the port's
tracker finds it. Ghost variables record the set and edge that wrote each
half and the tasks of each edge, and only the properties read them.

Four layouts are checked. Layout 0 has three pictures of 4 x 3
macroblocks, cut into slices of 2, 2, 3 and 5, then 5, 3 and 4, then 2, 2,
3 and 5 again. Its third slice lies under the first, so the plane rule is
exercised, and the third picture reuses the first one's table slot. Layout 1
crowds a row: a full-row slice is followed by four slices of one macroblock,
then a last slice, so the lower neighbours of one set lie in four slices.
Layout 2 is one picture 5 x 3 cut 5, 1, 1, 1, 2, 5, so the fourth slice after
the first holds two of its lower neighbours. Layout 3 has three pictures of
4 x 4, cut 3, 1, 8, 4, then 1, 1, 9, 5, then 3, 1, 8, 4 again. In each, slice
2 is at least two rows long and holds lower neighbours of slice 0, whose set
shares its plane. Slice 2 is the oldest unfinished slice while set 0 still
waits for its kind 0 records. In the second picture slice 2 starts on row 0,
so two of its first four macroblocks have no kind 0 record.

``KIND1_EARLY`` gives the cores the earlier order, in which a kind 1 record
waits only for the kind 0 record of its own macroblock. The two orders differ
only in slices of two rows or more. In a shorter slice the last macroblock
with a kind 0 record also has a kind 1 record, and every later kind 1 record
follows it.

With ``STRAY`` set, one core may once send the last record of some kind
again, at any point of any slice, and its port drops the repeat.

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
     - 4 x 3 (5 x 3 in layout 2, 4 x 4 in layout 3)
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
     - bit 1 of ``seq``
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
     - a held half belongs to an open set of its plane and generation
   * - no error bit but a dropped duplicate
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

These figures were printed by one run of ``make -k model broken`` in
``model/`` on the development machine (15 hardware threads, rumur
2025.02.02). Each verifier runs on four threads (``--threads 4`` in
``RUMURFLAGS``), and the checks run one after another. Wall times vary with
the machine's load, which was heavy during this run.

.. list-table::
   :header-rows: 1

   * - check
     - configuration
     - states
     - rules fired
     - time
   * - ``sets``
     - layout 0
     - 419,194
     - 1,814,598
     - 53 s
   * - ``sets_stray``
     - layout 0, repeated record
     - 838,303
     - 5,016,481
     - 121 s
   * - ``sets_crowded``
     - layout 1
     - 512,325
     - 2,227,468
     - 65 s
   * - ``sets_wide``
     - layout 2
     - 142,515
     - 579,604
     - 16 s
   * - ``sets_rows``
     - layout 3
     - 571,710
     - 2,569,288
     - 107 s
   * - ``bank``
     - seven stages
     - 69,461
     - 1,111,331
     - 17 s
   * - ``bank_stall``
     - seven stages, post-filter stalled
     - 45,034
     - 360,272
     - 1 s
   * - ``bank_short``
     - slot stage after the grant
     - 28,757
     - 460,067
     - 6 s
   * - ``bank_short_stall``
     - slot stage after the grant, post-filter stalled
     - 17,604
     - 140,832
     - 1 s

All nine pass. The free record order costs most of the states: with
macroblock order (``MACROBLOCK_ORDER``) layout 0 has 46,452. The new order
leaves the figures of layouts 0 to 2 as they were, because none of their
slices spans two rows.

Counterexamples
---------------

The first two were found against the first issue of the interface, and
``make first-issue`` replays them with its rules on one thread, so that the
trace is the same shortest one on every run. The cores keep macroblock order
in these runs. The third is the earlier record order on layout 3, and ``make
early-kind1`` replays it in the same way.

Record for an unopened set
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first issue admitted the oldest unfinished slice's records and
left-edge records without asking whether the record's set was in the window
table, and the dispatcher may assign a slice whose set the table has no room
for. The bank's outcomes covered an open set, a closed one and one older
than the oldest open set, but not a set that had not been opened. The trace
of ``first_crowded`` (layout 1, table of four):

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

At full size the same happens without any race. Take a picture whose row r
is one slice u and whose row r+1 is cut into 20 slices of 24 macroblocks.
Set u waits for the kind 0 records of all 20. Sets u+4 to u+7 are held back
behind u and sets from u+8 on are outside the window, so from u+4 on the
slices finish one at a time as the oldest unfinished slice, while the cores
take slices up to seven ahead. The table holds sets u to u+15. Slice u+17's
kind 2 record belongs to set u+16 and was admitted as a left-edge record,
and slice u+16's kind 1 records as the oldest unfinished slice's, while set
u+16 cannot open until u closes. A bank that drops such a record as outside
the window loses the edge, set u+16 never closes and the picture is never
released.

The interface now admits a record only when its set has been opened, and
limits the stream to 15 slice starts in any 480 consecutive macroblocks, so
that the slices holding the lower neighbours of the oldest open set have
their sets in the table. Without the limit, waiting alone deadlocks:
``wide_table4`` (layout 2 with a table of four) breaks the scaled limit of
three starts in a row, and slice 4's kind 1 record waits for set 4 while set
0 waits for slice 4's next kind 0 record behind it. Layout 1 breaks the
scaled limit too, but stays live because each slice of its crowded row has
one macroblock.

Stray half pairs with a later set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first issue a repeated record that came after its edge had paired
found the slot empty and was written. Its set then closed with a half held,
which set error bit 2, and the half stayed in the slot. The next set with the
same plane and generation bit is eight sequence numbers later, and it paired
with the stray half instead of replacing it. The trace of ``first_stray``
(layout 0):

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

At full size the sets are u and u+8, and each later set of that plane and
generation can meet the stray again. The interface now has each kind sent
in increasing position and drops at the port a record whose position is not
above the last one of its kind, so a repeat never reaches the store. In
``sets_stray`` the repeat is dropped with error bit 1 and no other error bit
is ever set, so the generation bit is left as a safety net.

Kind 1 record ahead of its slice's kind 0 records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier record order held a kind 1 record back only for the kind 0
record of its own macroblock. In a slice of two rows or more, no macroblock
with a kind 1 record has a kind 0 record, so the core could send every kind
1 record first. The second admission rule then let the oldest unfinished
slice's records into a plane whose older open sets still waited for that
slice's kind 0 records, although the safety argument in "Edges and sets"
needs those records to be ahead in the queue. The trace of ``early_rows``
(layout 3, in its first picture) is 25 steps long:

#. Sets 0 to 2 open, and slices 0 (macroblocks 0 to 2) and 1 (macroblock 3)
   go to cores 0 and 1.
#. Slice 0's kind 1 records write set 0's upper halves at columns 0 to 2 of
   plane 0, generation 0. Its kind 3 record writes the left half of the edge
   from macroblock 2 to 3, and slice 0 finishes.
#. Slice 2 (macroblocks 4 to 11) goes to core 0, which sends its kind 1
   record of macroblock 8 first. The earlier order allows this because
   macroblock 8 has no kind 0 record.
#. Slice 1's kind 1 record writes set 1's upper half at column 3 of plane 1,
   and its kind 2 record pairs the left edge. Slice 1 finishes, so slice 2 is
   now the oldest unfinished slice. Set 0 still waits for slice 2's kind 0
   records of macroblocks 4 to 6.
#. Slice 2's kind 1 record (set 2, edge from macroblock 8 to 12) is admitted
   as the oldest unfinished slice's record. The first rule would hold it
   back, because set 0 is open in plane 0 and overlaps its columns. At column
   0 of plane 0 it finds set 0's upper half of generation 0, replaces it as a
   stale half and sets error bit 2.
#. Slice 2's kind 0 record of macroblock 4 would then replace set 2's half
   in turn. Neither edge pairs, sets 0 and 2 never close and the picture is
   never released.

At full size the planes are ``seq mod 4``. In the testbench run
``plane_share`` row 0 is cut into eight slices of 60 macroblocks and the
slices after them are 960 long. Once slices 0 to 7 finish, slice 8 is the
oldest unfinished slice, and its kind 1 records enter plane 0 while sets 0
and 4 there still wait for its kind 0 records.

The interface now holds a kind 1 record at position ``pos`` back until the
slice's kind 0 record at ``j = min(len - k + pos, k - 1)`` has gone, which
is the last kind 0 record whose macroblock is not above its own. The record
that closes an older set's edge in the same column then lies ahead of the
kind 1 record in the same queue, and ``sets_rows`` passes. A kind 1 record
that comes early is dropped at the port with error bit 0. The model's cores
never send one, so that drop is not modelled.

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
   * - ``wide_table4``
     - layout 2 with a table of four, breaking the slice limit
     - deadlock
   * - ``early_rows``
     - layout 3 with the earlier record order (``KIND1_EARLY``)
     - a stale half replaced (error bit 2)

Review findings
---------------

The design review (doc/design_review.rst) names the protocol models for
these findings.

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1, admission of the oldest unfinished slice
     - every sets check reaches the release of every picture, and
       ``early_rows`` shows the fault of the earlier record order
   * - R4, late descriptors
     - every sets check, since descriptors come at any point
   * - R6, repeated records
     - ``sets_stray``, and ``first_stray`` for the first issue's rules
   * - S1, sets sharing a plane
     - ``sets`` (slice 2 lies under slice 0) and ``no_plane_hold``
   * - S2, nothing cleared at set close
     - every sets check, through the slot ownership invariant
   * - S3, a slice finishes only when its queue is empty
     - every sets check
   * - S4, task credits and the probe
     - the four bank checks, ``probe_blind`` and ``probe_blind_short``

Decisions
---------

The specification leaves these points open, and the models take them as
follows.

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
* A repeated record is the last one of its kind sent so far. An earlier one
  is dropped by the same rule.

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
above, are argued at full size rather than checked. Layout 3 has no slice
longer than 9 macroblocks. In a longer slice every kind 1 record waits for
the last kind 0 record (``j = k - 1``), as in slice 2 of layout 3, so the
order is the same. Nor does it have a slice of two rows that starts at
macroblock 0 and so has no kind 0 record at all. Such a slice is the first of
its picture, and no older set of the picture waits for it.

The bank model follows the pipeline as it stood when the models were
checked: the slot stage reads the slot state in one cycle, so two granted
records at most are not yet in the state. To close timing at two banks the
RTL later split the slot lookup and the probe into two registered levels,
with the pending update forwarded at both. Three granted records can then
be in flight ahead of the state, and a returned task credit can be spent in
the cycle it returns. The bank model has not been run again on that
arrangement; the top-level testbench's runs (``review``, ``review2``) and
the store's assertions (no task into a full queue, no pair without a
reserved credit) cover it by simulation only.

Running
-------

``make -C model model`` runs the nine checks, ``make -C model first-issue``
replays the two counterexamples of the first issue, ``make -C model
early-kind1`` replays that of the earlier record order, and ``make -C model
broken`` runs the broken variants. The two replay targets stop with an
error, as they should. Verifiers and logs go to ``build/murphi/``. A failed
check leaves its trace in ``build/murphi/<check>.failed``. Each check's
constants are set in ``model/Makefile``. ``UNOPENED_WAITS`` and
``PORT_DROPS_DUPLICATES`` in ``sch_sets.m`` turn on the two rules that the
first issue lacked, and ``KIND1_EARLY`` gives the cores the earlier record
order.
