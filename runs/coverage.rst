Bench coverage
==============

The bench (``sch_tb`` with the reference model in ``tb/sch_ref_pkg.sv``) is
judged by the sign-off command's coverage check over all its runs together.
It needs 90% of the RTL's lines and 90% of its branches, where a branch is
each arm of an if or ``?:`` and each case item. The figures here come from

.. code-block:: text

   signoff run signoff/sch.toml --only coverage --out build/cov/signoff

at commit 208fd43, which holds the bench of c765060 and the two exclusions
in ``signoff/sch.toml``. The bench check
(``--only lock,design,bench``) passes at the same commit.

Results
-------

The bar was already met before this work. What the ten runs missed was the
store bank's drop of a record whose set has closed, the dispatcher's drop of
a 65th descriptor that is not flagged last, and the two saturations of
OCCUPANCY in the window.

.. list-table::
   :header-rows: 1

   * - bench
     - commit
     - runs
     - lines
     - branches
   * - before
     - a6785a0
     - 10
     - 99.60% (1,483 of 1,489)
     - 99.23% (514 of 518)
   * - new tests
     - c765060
     - 11
     - 99.73% (1,487 of 1,491)
     - 99.61% (516 of 518)
   * - with exclusions
     - 208fd43
     - 11
     - 100% (1,486 of 1,486)
     - 100% (515 of 515)

The line count grew by two between a6785a0 and c765060 because the crossbar's
payload select was split into 32-bit slices in f5642b6. The report of the
last row reads:

.. code-block:: text

   exclude/sch_window/else_if_(occupancy_sum_<_0) this exclusion matches 1 points
   exclude/sch_window/else_if_(occupancy_sum_>_$signed({1'b0,_OCCUPANCY_MAX})) this exclusion matches 2 points
   lines 100 % (at least 90), 1486 of 1486 covered
   branches 100 % (at least 90), 515 of 515 covered

The new run ``closed_sets`` stores a picture whose slice 2 claims slice 1's
row again. The descriptor sets error bit 4 and is stored as it came, so the
kind 0 records of both slices belong to set 0 and share its slots. Slice 2's
records then meet slice 1's halves and are dropped at the bank, fill slots
again after their edges have paired so that set 0 closes with halves held
(error bit 2), and arrive after set 0 has closed and are dropped at the bank
(error bit 1, OCCUPANCY unchanged). The model now judges the records of such
a slice against the slice as stored. The interface run sends a 65th
descriptor without the last flag and a 66th with it.

Both saturations of OCCUPANCY are excluded. The count is the number of
slots holding a half, because a bank reports a write only into an empty slot
and a pair only out of a full one, and a replace is not counted. It can
therefore neither fall below zero nor pass the 2,048 slots that the store
has at every bank count.

Runs
----

Cycles and simulator seconds are those of the bench check at c765060.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - cycles
     - seconds
   * - ``workload``
     - the 480-record edge at the banks' capacity (edge drain figure)
     - 2,608
     - 0.08
   * - ``slices64``
     - a picture of 64 slices on all cores
     - 39,593
     - 1.38
   * - ``queries``
     - map query latency, contention, slice and picture edges
     - 2,619
     - 0.10
   * - ``resets``
     - core and ring resets with traffic in flight
     - 12,923
     - 0.26
   * - ``review``
     - findings of the first design review
     - 18,154
     - 0.44
   * - ``review2``
     - findings of the second design review
     - 39,562
     - 1.40
   * - ``interface``
     - test mode, ring, status age, OLDEST, stalls, descriptor limit
     - 41,505
     - 1.42
   * - ``late_repeats``
     - repeats dropped at the port while their set is open
     - 17,146
     - 0.54
   * - ``set_tracking``
     - the set tracker stepping eight slices back and forward
     - 17,030
     - 0.43
   * - ``map_words``
     - map words shared by neighbouring cores, reads between an update's
       read and write-back at every entry of every bank
     - 54,184
     - 2.90
   * - ``closed_sets``
     - records of a closed set and halves held at a set's close
     - 5,791
     - 0.13

The eleven runs take 9.1 s together in that check (9.9 s in a second check at
the next commit), against 40 s allowed.

Mutant survivors
----------------

The mutant check of a6785a0 left five survivors. Each was tried by hand as
an edit of a copy of the RTL, with the bench built by Verilator as the
sign-off command builds it. The edits that now fail a run are kept in
``tests/cases/bench``.

.. list-table::
   :header-rows: 1

   * - survivor
     - edit tried
     - result
   * - map SRAM enable on during reset (``sch_map_bank``)
     - ``sram_enable`` resets to 1
     - Every run passes. The map is cleared after every reset before the
       first assignment, and a core without a slice cannot query, so no
       output can see what the macro did during the reset.
   * - record of a closed set dropped at the bank (``sch_bstore_bank``)
     - ``input_drop`` held at 0
     - ``closed_sets`` fails (error bit 1 missing, OCCUPANCY five high)
   * - hold counts of the window (``sch_window``)
     - ``held_nonzero`` held at 0
     - ``closed_sets`` fails (no error bit 2 at set 0's close)
   * - replace outcome of the window (``sch_window``)
     - ``SLOT_DROP`` read as ``SLOT_REPLACE`` in the event count
     - ``closed_sets`` fails (error bit 2 after five drops at the bank)
   * - one input of a one-hot entry OR
     - the map bank's pick from the SRAM input register, entry 4 lost or
       entry 0 stuck high; the crossbar's payload select, one bit of one
       queue entry lost
     - ``map_words`` fails for the map bank. For the crossbar, bits 47:46
       pass every run, since the interface ignores them, and the other
       bits tried fail in several runs.

Only a clean stream was driven before, in which the ports drop every repeat,
so no record reached a closed set's slot and no set closed with a half held.
A stream with a bad descriptor reaches both.

Not checked
-----------

Line coverage counts each evaluation of a combinational block, whether or
not its record is valid. The bank's replace outcome shows thousands of hits,
but no run sends a record into a slot that holds a stale half of another
set, because the model keys halves by edge and not by slot, so it cannot
predict a replace. The model also never closes the set of a slice from a bad
descriptor, while the RTL counts that set from the stored descriptor. After a
dropped descriptor that is flagged last, the RTL starts the next picture and
the model does not. The interface does not say which is meant, and no run
sends a descriptor after one. The mutant check itself was not run again.

Coverage and mutants on the RTL of 08efdf1
------------------------------------------

The ring reset synchroniser's bypass is now built from kit cells, chosen by
a parameter, so the multiplexer's line stays in the two synchronisers on
``rst_n``. ``signoff run --only coverage`` (ccc8883): 1,517 of 1,521 lines
(99.7%) and 531 of 533 branches (99.6%), the same four lines and two
branches of ``sch_port`` uncovered as before. ``signoff run -j 1 --only
mutants`` (5f360e5, 1,966 s): 29 of 30 (96.7%) and 20 of 20 in control
logic. The one survivor is the earlier draw's survivor 1, which changes no
output in any run; the check's own try to prove it equivalent was stopped
out of memory (its Yosys exited with -9), which the check notes and which
does not change its verdict.

Mutant survivors on the RTL of 877ae48
--------------------------------------

``signoff run signoff/sch.toml -j 2 --only mutants`` (4,676 s): 26 of 30
(86.7%) and 15 of 20 in control logic; its equivalence tries did not finish
in time, so nine survivors stand. Each was run alone against every bench
run, on the check's own mutated netlist, and the bench answers two of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - outcome
   * - 100: ``sch_xbar`` queue 3 writes its entry 1 payload at every push
       but its own
     - Caught by nine runs, the workload run first. Records without a fixed
       payload all carried ones in the sign-off simulator, because the
       bench picked the payload with a ``?:`` that read the associative
       array before testing for the key, so a payload from the wrong entry
       changed no task. They now take random payloads.
   * - 12: ``sch_reset_sync``, ``test_mode`` stuck at 0 into the ring
       reset bypass's inverter
     - The ring reset becomes ``(test_mode & ring_rst_n) | stage2``, which
       differs only while ``stage2`` is 1 with the pin low. The
       synchroniser clears ``stage2`` at the pin's falling edge, so only a
       power-up with the pin already low reaches that. The test
       ``test_mode_power_up`` (run ``resets``) powers up in test mode with
       both pins low and no edge, and fails the mutant from an all-ones
       start (``ring_in_ready`` high before the first ``ring_clk`` edge)
       and from the project's simulator's unknown start; from a zero start
       the mutant changes no output.
   * - 1: ``sch_map_bank`` bank 5, ``sram_enable`` set in reset
     - No output changes. The enable feeds only the macro, and only edges
       with the reset low differ, which add macro accesses during the
       reset. After every reset the map is cleared (all 256 words of every
       bank) before the first assignment, and a port with no slice passes
       no query or completion to the map, so nothing reads a word before
       the clear rewrites it. The read data is used only with
       ``data_valid``, which a read after the reset sets.
   * - 24: ``sch_map_bank`` bank 14, bit 2 of the entry OR's input at
       entry 12
     - No output changes. That input carries what entries 0 to 11 gave,
       and it is used only when entry 12 is picked. ``data_group`` and
       ``data_line`` are one-hot shifts of the entry, loaded at the edge
       that sets ``data_valid``, so with entry 12 picked no other entry is
       and the input is 0 in both designs. Before a bank's first read the
       picked bits go nowhere: ``result_bits`` loads and ``old_bit_set``
       counts only with ``data_valid``.
   * - 92, 94: ``sch_map_bank`` bank 11, ``writeback_due`` stuck at 0 as
       the condition that keeps ``read_entry`` and ``read_bit``
     - No output changes. The next branch loads them only on
       ``request_valid``, which is already ``!writeback_due && ...``, so
       with a write-back due both designs keep them. The test is redundant
       logic.
   * - 25, 106: ``sch_window``, ``hold_sum[2]`` and ``hold_sum[3]`` lose
       their reset
     - No output changes. ``hold_sum[i]`` is read only into
       ``held_count[i]``, which has no reset and is read only through
       ``closing[i]``, which needs the entry open. The entry opens at the
       second edge after the reset at the earliest (``set_open_ready``
       resets low), and the open sets ``held_count[i]`` to 0, while
       ``hold_sum[i]`` has taken its normal value at the first edge.
   * - 108: ``sch_xbar`` queue 4, ``entry_drop`` of entry 3 loses its
       reset
     - No output changes. The flag is recomputed at every edge out of
       reset, and it is read only as the head's drop flag, which counts
       only with the head eligible. In reset the eligible bits are 0 and
       the read pointer 0, so entry 3 is not the head until the flag has
       been recomputed.

The edits that stand for survivors 100 and 12 are kept in
``tests/cases/bench``. The other seven still survive, since no test can
tell them apart from the RTL.

The check was run again with the new bench, at ``-j 1`` inside ``.ci/run``
on a clean clone at 71324df (3,926 s): 27 of 30 and 16 of 20, and the
survivors were exactly the seven above (1, 24, 25, 92, 94, 106 and 108).

Mutants on the RTL of a91fab7 (16-bit vector slots)
---------------------------------------------------

``signoff run signoff/sch.toml -j 6 --only mutants`` (2,015 s, on the RTL
and bench of a91fab7, beside the block's whole sign-off run) passed 26 of
30 and 16 of 20. The survivors are 1, 24, 25, 92, 94, 106 and 108, as
before, and one new one:

- Survivor 21 inverts bit 219 of ``u_port1.rec_spare``, port 1's spare
  record register. Bits 255:0 of that register are the record, and bit 219
  lies in bits 255:160, which the record now leaves ignored: the bit is
  carried into the store and written to its SRAM, but no logic reads it.
  By reading, no output can show it; that is not proved (the check's
  equivalence proof on the survivors ran out of its 30 minutes, and its
  proof of differences that no output uses was killed for memory).

The block's own configuration draws other mutants from its part of the RTL.
Its whole run on the same RTL (run 52) caught 25 of 30 against at least 85%
and fails (``signoff/pending``, ``sch_bstore:mutants``). Its survivors are
6 (bank 1's ``error_duplicate`` stuck at 0 in the OR of the banks' pulses),
9 (a crossbar probe candidate of bank 1 stuck at 1), 19 (bit 25 of a 32-bit
slice of bank 1's granted payload inverted), 22 (bank 1's pending-slot
bypass of the lane lookup stuck off) and 24 (a constant address bit of
``u_xbar.entry_drop``'s memory write inverted), and 92, 94, 96, 107 and 108
in its control draw, which passes. The five of the main draw are answered
below.

Survivors of the block's draw on the RTL of a91fab7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four survivors now fail a new test, and one changes no output. The new
tests ``bank_drops``, ``full_bank_writes`` and ``full_bank_races`` are
appended to the closed-set run in the lists of both configurations, which
then takes 15,455 cycles and 0.86 s in the bench check. Each mutant was
applied by hand to a copy of the RTL, and that run failed on it in the
simulator with the line below. The run passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - survivor
     - test
     - failing line on the mutant
   * - 6: bank 1's ``error_duplicate`` stuck at 0 in the OR of the banks'
       pulses
     - ``bank_drops``
     - ``bank drops, lower half already held in bank 1: register 04 reads
       00000000, expected 00000002``
   * - 9: bank 1's probe candidate of port 6 stuck at 1 in the round robin's
       ``seen_any``
     - ``full_bank_writes``
     - ``full bank writes with the post-filter stalled, OCCUPANCY: register
       03 reads 00000000, expected 00000004``
   * - 22: bank 1's probe reads the slot table without the pending update
       at its first level
     - ``full_bank_races``
     - ``task not expected: (23,1) top bs 0011 qp 51/41 tidx q 7 p 0``, one
       such line for each of the seven offsets
   * - 24: port 4's flag of entry 3 is written into port 6's word of
       ``entry_drop``
     - ``bank_drops``
     - ``bank drops, records of the closed set 0 in every queue entry of
       port 4: register 03 reads 00000001, expected 00000000``

``bank_drops`` uses the doubled row of the closed-set tests with the second
claim on core 4. Core 4 first sends the lower half of column 1 alone while
core 1's half is held, so only bank 1 drops a record. Under survivor 6 the
error pulse is lost, because the closed-set tests always had a drop in bank
0 as well. After set 0 closes, core 4 sends four more records, which take
every entry of its queue. Survivor 24 leaves port 4's drop flag of entry 3
at 0, so that record is granted as a normal one and written into the empty
slot instead of being dropped.

``full_bank_writes`` stalls the post-filter and lets core 7 pair eight
halves in bank 1, which fill its task queue, the merge and the pin slice,
so bank 1 has no credit left. Four writes from core 7 must then pass on
the probe. Port 7 is the only candidate and its probe mask is empty. Under
survivor 9 the round robin never picks port 7 from that mask, so the
writes wait for the post-filter.

``full_bank_races`` fills bank 1 in the same way and then releases both
halves of one bank 1 slot from cores 0 and 7, at offsets of -3 to 3
cycles. The half granted first is a write. The other half is probed again
two cycles later, while the write is still in the pending register. Without
the bypass the probe reads the empty slot, and the half is granted without
a credit. The pair then overwrites the head of the full task queue, so one
task is lost and the pair's task leaves twice.

Survivor 19 changes no output. The mutated OR belongs to slice 7 of bank
1's payload multiplexer (record bits 255:224), and its bit 25 is record bit
249. The interface leaves bits 255:160 ignored. In ``sch_bstore_bank`` the
payload passes through ``lookup_payload`` and ``sram_write_data`` into
the SRAM and ``kept_record``, and comes back as ``stored_record``. The
strength stages read only bits 3:0, 4, 17:5, 29:18 and 159:32 of those
two words, so bit 249 reaches no register beyond the SRAM word, and no
output. A copy of the RTL that inverts bit 249 of every record granted to
bank 1 passes the workload, review2 and closed-set runs.

The block's whole sign-off run on the new bench (layout of run 52, RTL of
a91fab7, the same draw) then passed the check: 28 of 30 in the main draw and
15 of 20 in the control draw. Survivors 6, 9 and 24 are caught there.
Survivor 22 still survives in the check, although ``full_bank_races`` fails
on our own copy of the mutant in the simulator. The check runs the bench in
its own simulator on its own mutated netlist, and why our copy and its
mutant differ was not traced, so survivor 22 stands as a known weakness of
the bench. The check's two proofs on the survivors were killed for memory
(exit -9), as before. The block's list of runs now also
holds the runs of the top's list that reach the store. ``resets`` became
``test_mode_power_up,resets``, ``map_words`` became
``map_words,map_updates``, and ``level6_vectors`` was added to the
closed-set run.
