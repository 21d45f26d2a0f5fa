Sign-off runs
=============

Whole run (commit 3466ab1 layout, started 13:04)
------------------------------------------------

``signoff run signoff/sch.toml -j 2`` on the routed layout of 964c895
(``build/sch/6_final.def`` and ``6_final.gds``, 232,348 cells with 26
SRAMs, 163,315 synthesised cells). The run did not end: after 48 minutes the
kernel stopped the sign-off command's own Python process, at 44 GB of its
48 GB, while the DRC windows were running.

.. code-block:: text

   Out of memory: Killed process 4721 (python3) total-vm:48516316kB, anon-rss:44071552kB

The checks that had reported by then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  design       14 of 14 items passed, 76 s
   FAIL  antenna      0 of 1 items passed, 86 s
           fail pending/*: nothing fails under the pending row sch:antenna: remove the row
           note: the kit has no antenna rules
   OPEN  structure    3 of 6 items passed, 185 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7
           fail constant_output: 39 constant outputs not listed ...: pf_task_data[57] ...
           fail unread_input: 173 unread inputs not listed ...: core0_evt_data[20] ...
   FAIL  placement    4 of 5 items passed, 301 s
           fail pending/*: nothing fails under the pending row sch:placement: remove the row

Antenna and placement pass on the routed layout, so their open rows were
removed. The structure findings are what the interface defines: the lockup
latch of scan chain 7, task bits 95:57 held at zero, and the input bits it
ignores (event bits 31:20, record bits 17:11, descriptor bits 47:35 and
63:56). They are now listed under ``[[allow]]`` in ``signoff/sch.toml``.

The requirements give about 110,000 synthesised cells in one level as what
the command fits on this machine at ASAP7, and SCH has 163,315 at two
boundary-store banks, the smallest count the architecture allows. A whole
run therefore stays open; its record (``runs/signoff.csv``) cannot be
written, and the checks are run by group, each with its own output folder,
below.

Mutant check (commit 10a851a, bench of 318ecaf)
-----------------------------------------------

``signoff run signoff/sch.toml -j 2 --only mutants``, 2,589 s with three
times the tools' time.

.. code-block:: text

   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   survivor 1 (all): rtl/sch_map_bank.sv:161: ... stuck at 1 in 'if (!rst_n) begin' (sram_enable)
   survivor 24 (all): rtl/sch_window.sv:133: ... rst_n inverted in 'hold_sum[i] <= '0'
   survivor 98 (control): rtl/sch_port.sv:328: 'rec_count_next == 2'd1' stuck at 0 (rec_ready)
   survivor 106 (control): rtl/sch_window.sv:133: 'hold_sum[i] <= '0' inverted

Both bars are met, so the open row for mutants was removed.

A functional fault: the plane_share run (commit 33b1b84)
--------------------------------------------------------

A search for a test against one of the survivors (98, the port's record
ready) found a legal record order that the design mishandles. Eight
60-macroblock slices fill row 0; the next seven slices are 960 macroblocks
long and send their kind 1 records ahead of their kind 0 records, which the
interface allows. Once slices 0 to 7 finish, slice 8 is the oldest
unfinished slice, and the admission rules let its kind 1 records (set 8,
plane 0) into the banks while sets 0 and 4 of the same plane still wait for
slice 8's own kind 0 records.

.. code-block:: text

   signoff run signoff/sch.toml --only lock,design,bench,coverage
   OPEN  bench        15 of 16 items passed
           fail run/test=plane_share: BENCH FAIL, after: plane_share: ERRORS 00110 (model 00000)
   OPEN  coverage     1 of 2 items passed
           error run: run test=plane_share of sch_tb does not pass

At columns 0 to 59 set 8's records meet set 0's halves of the same
generation and are dropped (error bit 1); at columns 240 to 299 set 4's
halves are replaced (error bit 2). 180 tasks never leave, and the picture is
never released. The fault is in the interface's admission rules, which the
RTL follows, and the protocol models ran cores in macroblock order only, so
they did not reach it. The run stays in the bench as an open item; coverage
and the mutant check, which need every run to pass, are open behind it. A
fix changes the architecture after RTL freeze, so it needs the design
review, the protocol model and a new layout, and is the next work.

The same search found that survivors 1, 24 and 106 change no output in any
run (the RTL and each mutant were run side by side from a zero start), and
that survivor 98 is reachable: ``core3_rec_ready`` differs in 8 of the 11
runs, and no check reads it. The test that catches it stalls cores with the
same kind 1 first order, so it waits for the fault's fix.

CI dry run (commit 80433fe)
---------------------------

``.ci/run`` on a clean clone with an empty ``HOME``: 4,668 s of steps, 78
minutes in all, 17 steps passed and 1 failed.

.. code-block:: text

   PASS bench (51 s)        PASS coverage (71 s)     PASS mutants (978 s)
   PASS synth (30 s)        PASS floorplan (15 s)    PASS place (136 s)
   PASS picture (8 s)       FAIL early (970 s)       PASS equiv-place (44 s)
   PASS cts (678 s)         PASS groute (229 s)      PASS route (161 s)
   PASS final (384 s)       PASS equiv-route (841 s, listed miss)
   PASS check (52 s)        PASS route-check (1 s)   PASS xprop (1 s)
   PASS scan-shift (18 s)

The early check failed on the capture constraints (runs/layout.rst, run
11), which were then changed; the early check of the new placement passes
(exceptions 3 of 3, constrained 26 of 26, sdc 30 of 30, in 937 s). The
routed netlist's equivalence is a listed miss, so the step reports it and
passes. CI stays well under its time limit but far above the 30 minutes
that the requirements aim at; the mutant check and the early check take
two fifths of it.

Timing and layout groups (layout of 39e227e, started 16:15)
-----------------------------------------------------------

``signoff run signoff/sch.toml -j 2 --only timing`` and
``--only layout -j 1``, each with its own output folder, on the routed
layout of 39e227e. Neither had ended when this record was written (after 55
minutes), so their verdicts are not known. The layout group had reported:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   FAIL  grid         7 of 8 items passed, 1514 s
           fail pending/*: nothing fails under the pending row sch:grid: remove the row
   PASS  placement    4 of 4 items passed, 1998 s

The timing check had written its path reports for every mode at SS and TT,
and for func and shift at FF. The worst slacks read from them, in ns:

.. code-block:: text

   func     SS setup +0.0145   FF hold +0.0092   TT setup +0.1752
   capture  SS setup -0.0252   scan_en -> u_map.g_bank[9].map_bank.bank_gate.u_icg_copy227
            SS hold  +0.0272
   shift    SS setup +0.2715   FF hold +0.0092

Capture at SS misses by 25.2 ps on the path that the flow's own timing puts
at -16.1 ps, ``scan_en`` to the test enable of a copied clock gate; the
other paths meet. These figures are read from unfinished reports and are no
verdict of the command; capture at FF, the clock, electrical and constraint
checks of the group had not reported.
