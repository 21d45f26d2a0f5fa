Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan and
the requirements. Each finding below is a concrete failing case. The fix is
in the specification (doc/spec.rst, doc/interface.rst, doc/floorplan.rst).
The last column names the testbench run, model or layout check that covers
it. A run name is the bench's ``+test=`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A window keyed by macroblock rows admits one slice edge at a time.
       With 64 slices of 2,025 macroblocks only about two cores decode, and
       the occupancy never passes 480, so the three-quarters trigger of the
       oldest-slice change could never fire.
     - Edges are grouped in sets by the slice that holds the upper
       macroblock. A record is admitted when its set is among the oldest
       open sets, or when it comes from the oldest unfinished slice.
     - protocol model; run ``slices64`` (stall cycles, peak occupancy)
   * - R2
     - serious
     - Slice-done overtakes the core's last record. The record waits at the
       pin, the core gets its next slice, and the record is translated with
       the new slice's range into a key that the window never reaches.
     - The port tags every accepted record with the sender's slice. A slice
       finishes only when slice-done has arrived and every record has left
       the port for a bank. A picture is released only after that.
     - run ``review`` (last record held at a full queue)
   * - R3
     - serious
     - 480 closing halves make 480 tasks through one task port at one a
       cycle, and full task queues would stall writes behind them.
     - The figure stays the record intake. A record that may pair is
       granted only with a task credit; a probe lets proven writes pass a
       bank whose task queue is full. The pairing rate is reported.
     - run ``review`` (post-filter stalled); run ``workload``
   * - R4
     - serious
     - Rows with no descriptor yet had zero expected edges, so the window ran
       past a late slice and the decoder deadlocked.
     - A set's expected count comes from its own descriptor, and sets open
       in order, so the window never passes a slice that has not arrived.
     - protocol model; run ``review`` (parser stalled)
   * - R5
     - serious
     - A ring status read during a core-only reset waited for a handshake
       that the reset held, stalling the whole ring.
     - The core reset is synchronised into ``ring_clk``. Status reads answer
       at once from a copy, with the core-in-reset bit during the reset, and
       both handshakes restart clean afterwards.
     - run ``resets``
   * - R6
     - serious
     - A duplicated record written after its edge closed later paired with
       a different edge in the same slot and gave wrong strengths; a record
       outside its slice waited at its queue head forever.
     - The port checks each record against its slice and the picture and
       drops a bad one with an error bit. A record that finds its own half
       held is dropped with an error bit. A slot keeps its set's generation
       bit, so a half from another set is replaced and flagged.
     - protocol model; run ``review`` (duplicate and stray records)
   * - R7
     - serious
     - The window had no picture change, so every core stalled at the first
       picture boundary.
     - Sets are ordered by sequence number across pictures; the last slice
       of a picture has an empty set; a picture's table slot is released
       only after the window has passed it.
     - run ``review`` (picture change with records and tasks in flight)
   * - R8
     - minor
     - Macroblock (479, 269) is nobody's neighbour, so its completion was
       recorded nowhere and a duplicate could not be flagged.
     - Its completion sets a marker in a spare entry of map bank 15.
     - run ``queries`` (completion of (479, 269) twice)
   * - R9
     - minor
     - The duplicate-completion change had no old bit to read; extracting it
       after netlist freeze would take far more than 300 cells.
     - Each map bank's update extracts the old bit and skips a redundant
       write with it, so the change only ORs the 16 banks' existing
       signals. The marker's old bit is bank 15's.
     - the change's run record (cells added)
   * - R10
     - minor
     - A five-cycle credit loop gives 0.8 records a cycle per link, so the
       drain figure would be 600 against 480.
     - The credit loop is four cycles with four credits, and the pin
       stage's ready is computed from the counter's next value.
     - run ``workload`` (``edge_drain_cycles``)
   * - R11
     - minor
     - The count of SRAM inputs needing hold was wrong and the SRAM clock
       offset was not sized.
     - 4,482 SRAM inputs. The specification states the SRAM clock offset at
       the fast and slow corners.
     - hold at the fast corner in sign-off; the clock tree's run record
   * - R12
     - minor
     - Eight banks at 96,000 cells would still fit one level, but the sizing
       rule could pick four.
     - Not adopted: the parameter is set nearest the planned size within its
       range.
     - the first synthesis's run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - With four oldest open sets chosen after gaps, sets 0 and 4 could both
       be admitted in plane 0. Slice 5's records then met set 0's halves and
       paired with the wrong slice.
     - The window is consecutive from the oldest open set, and a closed set
       keeps its place. Sets d and d - 4 share a plane, so d is held back
       while d - 4 is open and their columns overlap. The generation bit
       catches what is left.
     - protocol model; run ``review2`` (``review2_plan_slices``: the plan's
       64 slices of 2,025 macroblocks with slice 0 held)
   * - S2
     - serious
     - Closing set 0 cleared its whole plane and erased slice 4's valid
       halves (admitted as the oldest unfinished slice), so 96 tasks were
       never sent and the picture never released.
     - A slot returns to empty when its edge pairs. Closing a set clears
       nothing; a set that closes with halves still held sets an error bit.
     - protocol model; run ``review2``
   * - S3
     - serious
     - A finished core's blocked record sat ahead of its next slice's
       records in the same queue, and the store deadlocked.
     - A slice is finished, and its core idle, only when slice-done has
       arrived and every record has left the port for a bank.
     - protocol model; run ``review2`` (``review2_waiting_record``)
   * - S4
     - serious
     - The arbiter judged pairing from slot state that two granted records
       had not yet updated, so a pairing record could be granted without a
       task credit and a task was lost with the post-filter stalled.
     - A record that might pair reserves a credit at the grant. Without a
       credit, only a record that a probe has shown to be a write, compared
       with the grants in flight, is granted.
     - bank pipeline model; run ``review2``; an assertion that no task
       enters a full queue
   * - S5
     - serious
     - The planned drain run could not happen: eight last-row slices need a
       ninth core for the slice above, and slices of 61 macroblocks give
       61 x 8 = 488 against 480. With bank = x mod 8, eight 60-macroblock
       slices start on two banks.
     - The run measures the upper halves of eight 60-macroblock slices side
       by side in row 268. The bank is (x + x div 60) mod B, so the eight
       links start in eight banks, and the window admits all eight sets
       because their columns are disjoint.
     - run ``workload``
   * - S6
     - serious
     - A core reset of five cycles between two ``ring_clk`` edges was not
       seen by the ring domain, so the configuration was not sent again and
       a status handshake could hang.
     - ``rst_n`` asserts a reset synchroniser on ``ring_clk`` directly, so
       any core reset reaches the ring side.
     - run ``resets`` (short core reset)

After RTL freeze
----------------

A testbench run found one more fault after RTL freeze. It changes the
interface, so it is entered here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - Row 0 holds eight slices of 60 macroblocks, and the next seven slices
       are 960 macroblocks long and send their kind 1 records first, which
       the interface then allowed. Once slices 0 to 7 finish, slice 8 is the
       oldest unfinished slice, so its kind 1 records (set 8, plane 0) are
       admitted while sets 0 and 4 of the same plane still wait for its own
       kind 0 records. Halves are dropped or replaced, 180 tasks are lost
       and the picture is never released.
     - A kind 1 record must follow the kind 0 records of its slice up to its
       own macroblock, as macroblock order and kind-major order both do.
       The port drops a kind 1 record that comes early and sets error bit 0.
       The admission of the oldest unfinished slice is then safe in a shared
       plane.
     - run ``plane_share``, which plays the early order (dropped and
       flagged) and then the same picture in macroblock order; protocol
       model layout 3 (``make model``, and ``make early-kind1`` for the
       early order)

Review of the hierarchy
-----------------------

The flat layout came to 164,911 synthesised cells, more than the sign-off
command fits in one level on this machine, so the design was split into the
top ``sch`` and the hardened boundary store ``sch_bstore``
(doc/spec.rst, Levels). The split was reviewed in the same way, with the
records of the first full layout added, for faults that the boundary brings
in. No requirement was eased. The fix column says what each fix became in
this implementation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - The block's grid ended at M8 straps. M8 runs east to west like the
       M1 rails, so only the few rails under a strap were fed, and the
       cells on all the others hung on M1 alone. The block's static drop
       would be far above its 1.0%.
     - The block has vertical M9 straps that cross every rail, 0.7 um wide,
       on the top's strap positions (VDD at x = 3.78 + k x 6.48 um in the
       die). With M1 rails alone the block dropped 1.03% on VDD and 1.29%
       on VSS at sign-off (run 33), on rail stubs fed from one stack; with
       M2 rails tied to the M1 rails along their length it drops 0.67% and
       0.82% (run 35), inside its 1.0% share. All the
       straps run to the block's edges and are its supply pins, and its
       abstract keeps nothing else on M9. The top stops its own straps at
       the block and lays an M9 strap over each block strap, 1.5 um past
       both edges. The block keeps M8 straps over
       its SRAMs only.
     - the block's IR drop and LVS at sign-off; our own script that adds
       the top's drop at the block's pins to the block's own drop and
       checks 2% (``make ir-levels``)
   * - H2
     - serious
     - A block in the middle of the die closes the middle to the top's
       wiring. About 1,186 top wires must cross from west to east (map
       event and answer links from every port to every bank, about 540,
       assignment links to the far ports, about 520, and the parser's
       wires), against about 1,106 tracks in the north strip. The top
       cannot route, and the longer query route breaks the 6-cycle bound.
     - The block moved west against the west port strip, and the map became
       one field of 16 banks east of it, so each port's hold register, the
       bank arbiters and the banks meet in the field and only ports 0 to 3
       cross. The block leaves M6 to the top in two 40 um bands over its
       SRAM rows, and keeps out of a 23.8 um south channel, which carries
       the ``pf_task_`` register slice, and a 22.7 um north strip. Counted
       from the RTL about 760 wires cross at the worst cut, against about
       3,740 tracks in the strips and bands (doc/floorplan.rst, Crossing
       wires). The query keeps its six cycles. On this layout the top
       misses setup by 247.9 ps at SS (276.8 ps at sign-off) on the map's request and grant loop,
       the query's first cycle, and this stays open.
     - the top's global route (528 tracks of overflow, run 33)
       and detailed route, with no router violation; run ``queries``; the
       top's timing at SS, which misses by 276.8 ps at sign-off (open)
   * - H3
     - serious
     - The ``pf_task_`` pins would be driven by registers inside the block.
       The top's port-skew check then sees the block's registers at those
       pins, and ``pf_task_ready`` has no budget on the top's side of the
       block pin.
     - The top has ``sch_task_slice``, an output register with a spare
       entry between the block's task output and the ``pf_task_`` pins.
       Its ready toward the block is a register, so ``pf_task_ready``
       reaches the block only through a register, and a task still leaves
       every cycle while the post-filter is ready. The block's task pins
       stand right above the ``pf_task_`` pins, with the slice in the south
       channel between them.
     - the top's clock check at sign-off; runs ``review`` and ``review2``
       with the post-filter stalled
   * - H4
     - judged not a fault
     - The oldest-slice ECO compares each queue head's sender sequence with
       ``oldest_seq`` inside the block, without knowing which core holds
       the oldest slice. This would fail if a queue could hold the records
       of two slices.
     - Kept. A core gets no new slice until every record of its slice has
       left its port queue, so a head whose sender sequence equals
       ``oldest_seq`` marks exactly the port that holds the oldest
       unfinished slice. The dispatcher's ``oldest_core`` stays in the top
       and is not a block pin (doc/spec.rst, Signals of the two ECOs).
     - run ``interface`` (``OLDEST handover``: a core that has just taken a
       new slice waits behind the oldest one and goes on when its slice
       becomes the oldest)
   * - H5
     - minor
     - ``scan_en`` reaches the block from the top's test pin, not from a
       register, so at-speed capture had no budget at the block pin. The
       flat layout had already missed capture by 4.3 ps at a clock gate's
       test enable.
     - The block's constraints give ``scan_en`` 400 ps on the top's side
       (the top's 300 ps port budget, and 100 ps for the port buffer and
       26 um of wire, since the top drives the block pin straight from its
       port's net), which leaves the block 523 ps for its own enable trees.
       The first routed block missed capture by 16.7 ps at the registers'
       scan enables with 470 ps. The flat timing times the whole path from
       the top's pin to every test enable.
     - our own flat timing in capture at SS; each level's capture timing
       at sign-off, which the block passes (the flow's capture slack with
       400 ps is +15.0 ps at SS); open in the flat timing, where the block's
       scan enables miss by 159.3 ps in capture at SS (run 42, listed)
