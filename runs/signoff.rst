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

Decks on the layout of 39e227e (started 18:26)
-----------------------------------------------

``signoff run signoff/sch.toml -j 2 --only decks`` on the routed layout of
39e227e, in its own folder. It ended in 74 minutes, with the command's own
process at about 5 GB when last read, so the decks fit this machine when
run alone.

.. code-block:: text

   FAIL  lvs   7 of 8 items passed, 448 s
           fail pending/*: nothing fails under the pending row sch:lvs: remove the row
   OPEN  drc   3 of 5 items passed, 4413 s
           fail rule/M7.W.2: 6959 of 'Max. horizontal width of M7 : 640nm' ...; stock blocks have none
           fail rule/V1.S.2: 368 of 'Min. corner-to-corner spacing between two V1 instances ... : 23nm' ...
           note: the deck ran on 267 of the die's 1333 windows; --seed draws others
           note: 262197 markers lie in 20 rules that stock blocks break too, and are not judged

LVS passes. Two DRC rules fail that stock blocks do not break, and each has
one cause:

* M7.W.2: every marker is a 716 nm wide pad of a via stack from an M9 strap
  down to the M1 rails. A stack's pad on each layer is as wide as the strap,
  which was 0.8 um. The straps are now 0.6 um (49e118f), so the pads stay
  under 640 nm. The sign-off IR check feeds the grid over its M9 straps, so
  the narrower straps do not change its figure.
* V1.S.2: all 368 markers lie on FAx1 cells (the marker boxes, matched to
  the cells of the DEF by a short script run by hand). The router's vias onto
  the full adder's pins break the corner spacing. FAx1 is now barred in
  synthesis and in repair (856fe4f, 9b51a8f); the design had 927 of them.

Both fixes go into the next layout, whose decks are recorded below.

The record order: plane_share and the review cases (commits 378b04b to ca874ea)
--------------------------------------------------------------------------------

The plane_share fault is closed by a rule on the order of a slice's records,
which the plan's macroblock order already keeps: a kind 1 record must follow
the slice's kind 0 records up to its own macroblock (``doc/interface.rst``,
Boundary record). The port drops a kind 1 record that comes early and sets
error bit 0 (32b5087, 18 flops a port, port paths +93.0 ps at synthesis
against +70.2 ps before). With the rule, the oldest unfinished slice's
records find every older edge of their plane closed, so their admission in a
shared plane is safe (``doc/interface.rst``, Edges and sets). The protocol
model gained a layout with slices of two rows: with the new order every
check passes, and with the old one the checker finds the stale-half fault
in 25 steps (``doc/protocol_model.rst``).

The bench keeps plane_share with its stream, which is now out of order, and
checks what the interface says of it: 480 kind 1 records dropped for each of
slices 8 to 14 with error bit 0, sets 8 to 14 left open, and 1,440 stale
halves of sets 8 to 10 replaced with error bit 2 when slices 13 to 15 enter
as the oldest unfinished slice. The same run then plays the picture in
macroblock order (plane_order), which sends every task with no error. The
review cases of the second review each have a directed task that reproduces
them as written (``doc/design_review.rst``, S1 to S6), and the interface run
now counts the seven records that a port takes behind a waiting queue head,
which catches mutant survivor 98.

.. code-block:: text

   signoff run signoff/sch.toml -j 4 --only lock,design,bench,coverage   (8472fcd)
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  bench        16 of 17 items passed
           fail pending/run/test=plane_share: nothing fails under the pending row ...: remove the row
   FAIL  coverage     5 of 6 items passed
           fail pending/run: nothing fails under the pending row sch:coverage:run: remove the row
   coverage figures: lines_percent 99.74, branches_percent 99.62
   figures: bench_edge_drain_cycles=240 bench_boundary_banks=2 bench_peak_occupancy=1429

Every run passed; the only failing items were the two open rows, which were
then removed.

Weak spots of the bench that remain:

* plane_order's first records from slice 8 belong to set 0 and would be
  admitted without the oldest-unfinished rule; plane_share and review2 are
  the runs that need that rule.
* The bench does not see grants, so no passing run proves that the credit
  race happened. The planted fault shows only at one release offset (-14) of
  the 27 that review2 sweeps.
* The reference model admits waiting records as soon as its own state
  allows, ahead of the hardware. It checks order and counts, not the cycle
  of admission.
* The interface does not say what OLDEST shows for a slice that is done but
  whose records still wait, and the bench does not check it.

Groups on the layout of 9b51a8f (run 14, started 20:11)
--------------------------------------------------------

Each group in its own folder, with ``--record``, several at once. The layout
group took 43 minutes, the decks 33 with four threads, the logic group 6.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 176 s
   PASS  placement    4 of 4 items passed, 209 s
   PASS  macros       15 of 15 items passed (the open row's item aside)
   PASS  power        4 of 4 items passed (the open row's item aside); power_mw=142.81
   OPEN  ir           0 of 2 items passed, 2243 s
           fail drop/VDD: 6.7179 % (at most 2), 47 mV at u_dispatch.u_table_low.u_macro (229.436, 283.536)
           fail drop/VSS: 7.5469 % (at most 2), 52.8 mV at u_dispatch.u_table_low.u_macro (229.436, 283.152)
   PASS  routing      6 of 6 items passed (the open row's item aside)
   PASS  lvs          7 of 7 items passed (the open row's item aside)
   OPEN  drc          3 of 4 items passed, 1977 s
           fail rule/M5.W.3: 13620 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed (the open row's item aside)
   PASS  equiv        6 of 6 items passed (the open row's item aside)
   OPEN  crossings    9 of 10 items passed
           fail reset/rst_n: ring_rst_n to u_ring.config_clear: stage 1 of 2 (u_ring.config_clear) must feed
                one flip-flop of its own clock and nothing else ... and 6 more
   OPEN  rtl          0 of 1 items passed
           error run: read_slang: yosys exited with -9: no output

The grid, placement, macros, power, routing, LVS, size, structure and the
equivalence of the final netlist with the synthesised one pass. V1.S.2 and
M7.W.2 are gone from the DRC.

* M5.W.3 is new. Its markers are 480 nm wide M5 pads of the via stacks
  under the 0.6 um M9 straps, an even multiple of M5's minimum width. The
  straps are now 0.7 um (9cdb02c), which gives 580 nm pads on M5 and 616
  nm on M7.
* The crossing check traced the raw ``ring_rst_n`` to the D pins of 11 ring
  registers. Synthesis had flattened the reset synchroniser and merged its
  test bypass (``test_mode ? ring_rst_n : stage2``) into the registers'
  reset logic as an OA222 whose redundant consensus term reads
  ``ring_rst_n`` even with ``test_mode`` at 0. Synthesis now keeps
  ``sch_reset_sync`` as a module (c26a7ab). A trial synthesis with it gives
  the bypass as one AO21 inside the module, whose ``ring_rst_n`` input the
  constant ``test_mode`` blocks.
* The rtl check's Yosys was killed (exit -9) while the mutant check, the
  timing group and a layout run shared the machine's memory, so it did not
  judge. It has to run alone.
* The static drop is over the limit in two places. The worst nodes are the
  two slice-table macros (47 and 29 mV on VDD, 53 and 42 mV on VSS), where a
  2 mW store macro drops 8 mV. The table macro's supplies reach M9 through
  only four VDD and three VSS stacks, each with one V5 cut, and it has no M8
  strap; a store macro has 51 and 34 stacks and M8 straps. The other hot
  spots are rows beside the west map columns (VSS, x near 120 um) and round
  the slice table. The mean drop is 0.8 mV on VDD and 1.0 mV on VSS, so the
  grid needs more stacks at those places rather than more metal overall.
  284 VDD and 910 VSS nodes of 563,900 lie over 2%. This is not mended
  yet.

Mutant check (RTL of 32b5087, bench of ca874ea)
-----------------------------------------------

``signoff run signoff/sch.toml -j 1 --only mutants``, 3,816 s. Two earlier
tries with ``-j 2`` were stopped: two of its Yosys processes reached 16 GB
each beside a layout run. One Yosys alone peaks near 20 GB.

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 1 set aside)
   survivor 1 (all): rtl/sch_map_bank.sv:161: ... stuck at 1 in 'if (!rst_n) begin' (sram_enable)
   survivor 22 (all): rtl/sch_port.sv:482: u_port3.check_in[35] stuck at 0 in
                      'check_in.pos >= order_reach' (bit 7 of 9 of the position)
   survivor 25 (all): rtl/sch_window.sv:133: rst_n inverted in 'hold_sum[i] <= '0'

Both bars are met, so the open row for mutants was removed. The interface
run's new count of records behind a waiting head now catches survivor 98 of
the earlier draw. Survivors 1 and 25 are the earlier draw's 1 and 24, which
change no output in any run. Survivor 22 was new: with bit 7 of the
position held at 0 in port 3's order compare, no run sent port 3 an early
kind 1 record at a position whose bit 7 decides the compare. The interface
run now does so on every port (``interface_record_order``, cbfffce): a
480-macroblock slice sends kind 0 records 0 to 199, then kind 1 record 250,
which must be dropped with error bit 0, and kind 1 record 150, which must be
taken. The planted survivor (``tests/cases/bench``) fails it on core 3 and
passes on the other ports. The mutant check has not been run again since.

The RTL check and the second timing run (layout of 9b51a8f)
-----------------------------------------------------------

The first timing run of this layout was stopped before its clock and
constraint checks reported, so the group was run again (``-j 3``). The RTL
check was run on its own folder beside it, first with the sign-off
command's default time-outs and then with ``patience = 4``:

.. code-block:: text

   error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
   kernel: Out of memory: Killed process 15240 (python3) ... anon-rss:41744212kB

With the longer time-out the command's own process grew to 41.7 GB while
the check read the routed netlist, and the kernel stopped it. The RTL
check cannot run on this machine at this size. The routed netlist is
proved equal to the placed one register by register, and the placed one to
the RTL (``make equiv-route``, ``make equiv-place``), which covers the same
question with the project's own runs of the equivalence checker, and the
sign-off equivalence check proves the final netlist equal to the
synthesised one.

From the timing group (both runs):

.. code-block:: text

   PASS  corners      14 of 14 items passed
   PASS  slack        63 of 63 items passed (the open row's item aside)
   PASS  electrical   19 of 19 items passed (the open row's item aside)
   PASS  parasitics   3 of 3 items passed (the open row's item aside)
   worst slack (ns, from the reports): func SS setup +0.0132, FF hold +0.0068, TT setup +0.1469
                                       capture SS setup +0.0132; shift SS setup +0.1467, FF hold +0.0068

``runs/signoff.csv`` is written by the sign-off command's ``--record`` in
the group runs of the layout of 9b51a8f (layout, logic and size). A run of
``--only size,record`` then passed the record check on the figure it had
(164,485 synthesised cells). Figures that a later run records are added to
the file by the same command.

When this record was written (23:55) the second timing run had not yet
reported its clocks, sdc, constrained and exceptions checks on the routed
layout, so the port-register skew that the clocks check judges is not known
for it. The early check of the placed layout passes sdc, constrained and
exceptions (30 of 30, 26 of 26, 3 of 3) with the same constraints. The
gatesim check was not run this session: its netlist simulations at this size
did not fit beside the other groups.

Groups on the layout of 4195a36 (run 20)
----------------------------------------

``signoff run signoff/sch.toml -j 4 --only`` with ``crossings,structure``,
``layout`` and ``decks``, each in its own folder:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  crossings    10 of 11 items passed
           fail pending/*: nothing fails under the pending row sch:crossings: remove the row
   PASS  placement, grid, macros, power (142.97 mW), routing, lvs
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.7016 % (at most 2), 25.9 mV at clkbuf_leaf_37_clk (263.142, 66.15)
           fail drop/VSS: 4.2866 % (at most 2), 30 mV at clkbuf_leaf_409_clk (124.686, 103.14)
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row sch:drc: remove the row

The ring reset's bypass from kit cells passes the reset crossing, and with
0.7 um straps the deck finds no marker beyond a stock block's in its 267
sampled windows. The slice-table macros drop 4.4 mV at most. What passes 2%
now are rails beside clock leaf buffers, between stacks 12.96 um apart; the
grid was halved to 6.48 um for run 21 (``doc/floorplan.rst``).

Groups on the layout of e90c9f4 (run 23)
----------------------------------------

``--only layout,size --record``, ``decks``, ``timing``,
``equiv,structure,crossings,frozen`` and ``gatesim``, side by side
(``-j 4``, ``-j 3`` and ``-j 2``); the RTL check was left out, since it does not
fit this machine (below).

.. code-block:: text

   PASS  size, grid, placement, macros, routing, lvs, structure, equiv, crossings, corners, parasitics
   PASS  power        4 of 4 items passed; power_mw=147.96
   PASS  ir           drop/VDD: 0.987 % (at most 2), 6.91 mV at clkbuf_leaf_729_clk (175.932, 58.59)
                      drop/VSS: 1.0156 % (at most 2), 7.11 mV at clkbuf_leaf_607_clk (3.51, 247.32)
   N/A   frozen       the configuration freezes nothing
   OPEN  drc          fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple
                      of its minimum width' at (84.84, 26.52) in sch, (84.84, 26.57) in sch
   FAIL  slack        fail setup/capture/SS: -0.009079 ns, scan_en to
                      u_map.g_bank[0].map_bank.bank_gate.u_icg_copy17/SE; 3 of 137962 endpoints miss
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                      core5_evt_data[18], rst_n
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=interface: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
                MISMATCH 353.192 ns: test mode: core 0 record access not taken after the reset pin rose
           fail final/test=interface: (the same)

* The static drop now meets 2% on both rails.
* M5.W.3: one stack at the south-west corner of ``u_map.g_bank[6]``, where
  an M9 strap crosses the macro's west edge, got a 480 nm M5 pad onto the
  macro's VSS pin. The grid trims 34 such pads in all; they are now widened
  by one minimum width (0595d70).
* Capture at SS misses by 9.1 ps at three gates' test enables, where the
  flow's own timing, on its extraction, gave +2.0 ps. Sign-off times the
  slow corner with maximum RC, which costs most on these long nets, so
  setup repair on global and extracted wires now aims 15 ps past zero.
* Two input ports reach logic with no buffer. Placement repair had split
  the nets behind the buffers that ``buffer_ports`` put on them; the input
  ports' nets are now held from repair after that (7ce94a5).
* The netlist simulation fails the interface run from every start, on the
  synthesised and on the routed netlist, with the same line as the RTL with
  the core reset bypass from kit cells (``runs/layout.rst``, run 20): in
  test mode the core ports never leave reset after ``rst_n`` rises. Both
  netlists are proved equal to the RTL, which passes that run, and the same
  routed netlist passes all 12 runs in the project's simulator in four
  states (``make netlist-bench``, 77 s; a netlist with the ring bypass's
  inputs swapped fails the interface run there). For the RTL with the cell
  bypass, the C++ that the sign-off simulator generated computes the shared
  term ``rst_n & test_mode`` only once, at its start; the netlist runs show
  the same line, but their C++ was not traced. The open row for gatesim
  therefore starts with 'tool:', and the own run stands in.
* The layout group's ``--record`` wrote ``runs/signoff.csv`` for this
  layout; the figures of the layout of record replace them (run 25, below).

Groups on the layout of 7ce94a5 (run 25), the layout of record
----------------------------------------------------------------

The same groups as for run 23 (the timing group with ``--only
slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions``),
side by side with the project's own checks:

.. code-block:: text

   PASS  size, grid, placement, macros, routing, lvs, structure, equiv, crossings, corners,
         parasitics, electrical (19 of 19)
   PASS  power        power_mw=147.70
   PASS  ir           drop/VDD: 1.3591 % (at most 2), 9.51 mV at clkbuf_1_0_0_clk (177.552, 233.01)
                      drop/VSS: 1.0816 % (at most 2), 7.57 mV at clkbuf_leaf_698_clk (67.284, 280.26)
   PASS  drc          no marker beyond a stock block's in 267 sampled windows
   FAIL  slack        fail setup/capture/SS: -0.004323 ns, scan_en to
                      u_map.g_bank[7].map_bank.bank_gate.u_icg_copy319/SE; 1 of 137940 endpoints miss
   OPEN  gatesim      22 of 24 items passed; synth/test=interface and final/test=interface fail
                      from every start, as on run 23
   worst slack (ns, from the reports): func SS setup +0.0192, capture SS setup -0.0043,
                                       shift SS setup +0.2016; FF hold +0.0090 in every mode

The IR, DRC and port-buffer findings of run 23 are gone, and so are their
open rows; the SRAM clock offset row went too, since the flow's report
gives -13.4 to +18.5 ps at SS. What stays open, with its row in
``signoff/pending``:

* capture setup at SS, 4.3 ps at one gate copy's test enable;
* the clock check, whose run had not reported when this was written (the
  timing group's clock and constraint checks take longest; the early check
  passes sdc, constrained and exceptions on this placement);
* the netlist simulation ('tool:'), which ``make netlist-bench`` stands in
  for: all 12 runs pass on this routed netlist (69 s);
* the RTL check, which does not fit this machine.

``runs/signoff.csv`` is the layout group's ``--record`` on this layout
(164,911 synthesised cells, 34,184 um2 of cells, 147.7 mW). The own checks
on it all pass: ``make early``, ``equiv-place``, ``equiv-route``,
``check``, ``route-check``, ``xprop``, ``scan-shift`` and
``netlist-bench``.

Sign-off of the two levels (layout of run 33)
---------------------------------------------

Each level has its own configuration: ``signoff/sch_bstore.toml`` for the
boundary store, tested where it stands by the top's bench as
``sch_tb.dut.u_store``, and ``signoff/sch.toml`` for the top, which takes
the block as a macro with its abstract, GDS and Liberty views from
``build/sch_bstore/views``. Both runs are whole runs of the command, with
``--record``. The top's run started beside the end of the block's, and the
block's RTL check was then run alone (``--only rtl``) beside the top's run,
where its process was killed for memory again at 22.7 GB.

``signoff run signoff/sch_bstore.toml -j 3 --record``:

.. code-block:: text

   PASS  lock, grid, placement, size, structure, design, lvs, equiv, macros, crossings,
         parasitics, slack (54 of 54), corners, coverage, bench, routing, power, gatesim,
         drc, mutants
   FAIL  electrical   slew/func/SS: 1 pins over; worst rebuffer10805/A 0.3213 ns (at most 0.32)
   FAIL  ir           drop/VDD: 1.0317 % (at most 1), 7.22 mV at clkbuf_leaf_179_clk
                      drop/VSS: 1.2937 % (at most 1), 9.06 mV at clkbuf_leaf_190_clk
   ERROR rtl          read_slang: yosys exited with -9 (killed for memory)

The netlist simulation now passes all 24 items, after the bench's change to
the reset pins (runs/levels.rst, run 32). The mutant check keeps its
survivors in the notes of its report (``build/signoff/sch_bstore``).

``signoff run signoff/sch.toml -j 3 --record`` (the run read the open items
of the layout of 7ce94a5, which the rows now in ``signoff/pending``
replace):

.. code-block:: text

   PASS  lock, size, structure, grid, placement, design, bench, equiv, macros, coverage,
         routing, parasitics, electrical (19 of 19), corners, gatesim (24 of 24)
   OPEN  slack        setup/func/SS: -0.27679 ns, u_port2.table_request to
                      u_dispatch.table_address[6]; 1245 of 48841 endpoints miss
                      output_setup/func/SS: -0.082248 ns, u_ring.status_request to scan_out[13]
                      setup/capture/TT: -0.055888 ns, scan_en to u_port1.evt_pin[28]/SE
   FAIL  crossings    reset/rst_n: rst_n reaches u_map.g_bank[0].map_bank.bank_gate.u_icg.ENA,
                      which is no flip-flop, ... and 1190 more
                      unlisted/func: u_ring.status_request (ring_clk) to scan_out[13] (clk)
   ERROR power, ir    power.macro_mw: fakeram7_256x256 must be a macro of the layout,
                      with a power above zero
   FAIL  rtl          7 of 8 items passed; only the row of the flat layout, which no longer
                      fails, is left (the RTL check of the top now passes)
   PASS  mutants      2 of 2 items passed
   FAIL  drc          rule/M9.S.5: 1 of 'Min. spacing between two M9' at (300.84, 229.37)
                      in sch; stock blocks have none

The top's RTL check passes at this size, so its row goes. The scan output
of the chain that ends on the ring_clk registers is now listed as a
test-only crossing; the reset finding on ``rst_n`` stays open, since the
cure that served the ring reset broke the top's routing (runs/levels.rst,
run 34). The top's locked limits give a power to the SRAMs that are inside
the hardened block at this level, so its power and drop checks cannot run;
the row says so, and the limits are left as locked. The one M9 spacing
marker lies at the keep-out's west edge, where the grid's straps meet the
cut rows; it was not traced before this record was written.

The project's own checks on the same layouts: ``make check-levels``,
``make scan-chains``, ``make scan-shift`` and ``make netlist-bench`` pass.
``make flat-timing`` fails, and its miss is listed:

.. code-block:: text

   FAIL negative: func_ss setup into the block: -97.4 ps at
        u_store/u_xbar.g_queue[7].payload_storage[56]$_DFFE_PP_/D
   FAIL negative: capture_ss setup into the block: -226.9 ps at
        u_store/g_bank[0].u_bank.slot_table[772][2]$_SDFFE_PP0P_/SE
   FAIL negative: func_ss setup into the top: -247.2 ps at u_dispatch.table_address[6]$_DFFE_PP_/D

The first is the block's 250 ps input budget: port 7's transport registers
stand up to 180 um from the block's east edge across the map field, so the
top's side is longer than the block's constraints allowed for. The second
is ``scan_en`` in capture, which reaches the block's pin later than its
400 ps budget. Each level meets its own budgets, so only flat timing shows
these; the budgets are to be set again from the flat figures. The check
also compares the worst path ending in each level with that level's own
figure, and a path from the other level can set that worst, so its
shift-mode comparison fails where no shift path misses; it should compare
paths that start and end in one level.

When this record was written, neither run had reported the timing group's
clocks, sdc, constrained and exceptions checks, nor levels, goals and
record, and the top's run had not reported lvs. Those checks stand as not
judged on these layouts, and ``runs/signoff.csv`` still holds the figures of
the flat layout of 7ce94a5, since neither ``--record`` run reached its end.

Sign-off of the two levels (layout of run 35)
---------------------------------------------

Both runs are whole runs of the command with ``--record``, at ``-j 4`` for
the block and ``-j 3`` for the top, the top's started 36 minutes after the
block's. Before them, the block's RTL check was run alone on the layout of
run 33 (``--only rtl``, nothing else on the machine): it passed 6 of its 7
items in 40 minutes, the seventh failing only because ``signoff/pending``
still listed it. Its Yosys read peaked at 24 GB, and the check's own Python
process then held 46.1 GB resident (``/usr/bin/time -v``) on this 48 GB
machine. In the whole run its Yosys read was killed for memory beside the
mutant check's proofs, as in every whole run before.

``signoff run signoff/sch_bstore.toml -j 4 --record``:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, lvs, macros, crossings,
         electrical (19 of 19), parasitics, corners, slack (54 of 54), equiv, power,
         coverage, bench, ir, routing, gatesim (24 of 24), drc, mutants
   PASS  ir           drop/VDD 0.67 % (4.69 mV), drop/VSS 0.82 % (5.74 mV), at most 1 %
   OPEN  rtl          read_slang: yosys exited with -9 (killed for memory)
   PASS  clocks (15 of 15), sdc (29 of 29), constrained (26 of 26), exceptions (3 of 3)
   N/A   levels, goals, faults; record: 30 figures written to runs/signoff.csv
   SIGNOFF OPEN sch_bstore (not signed off): 26 passed; open: rtl
   (2 h 12 min; the run's own process peaked at 20.0 GB)

The drop of run 33 (1.03% and 1.29%) came from rail stubs fed from one
stack, and the block's M2 rails cured it. The slew of run 33 (321.3 ps at a
buffer 150 um from its port) is gone with the port buffers held.

``signoff run signoff/sch.toml -j 3 --record``:

.. code-block:: text

   PASS  lock, size, structure, design, grid, placement, lvs, coverage, rtl (7 of 7),
         equiv, bench, macros, parasitics, electrical (19 of 19), corners, routing,
         gatesim (24 of 24), mutants
   OPEN  slack        setup/func/SS: -0.24245 ns, u_port3.table_request to
                      u_dispatch.table_address[1]; 469 of 48874 endpoints miss, 13.01 ns in all
                      (run 33: -0.27679 ns, 1245 endpoints)
                      setup/capture/SS: -0.24245 ns, 5171 of 71071 endpoints, 142.2 ns in all
                      output_setup/func/SS and capture/SS: -0.01223 ns,
                      u_ring.config_clear to scan_out[13] (run 33: -0.082248 ns)
   OPEN  crossings    reset/rst_n: rst_n reaches u_map.g_bank[0].map_bank.bank_gate.u_icg.ENA,
                      which is no flip-flop, ... and 1223 more
   OPEN  power, ir    power.macro_mw: fakeram7_256x256 must be a macro of the layout,
                      with a power above zero
   PASS  drc (3 of 3 items, 267 of 1333 windows), lvs (7 of 7)
   not reported: clocks, sdc, constrained, exceptions, levels, goals, record

When this record was written, the top's run had been in its timing group's
clock and constraint checks for more than three hours (3 h 48 min since the
run began), so those checks, and levels, goals and record after them, stand
as not judged on run 35's top, and the top's rows of ``runs/signoff.csv``
are still those of the flat layout of 7ce94a5. On the block, the same
group passed (above).

The capture-mode setup at TT that missed by 55.9 ps at run 33 now passes.

The top's layout of run 36 (both rst_n bypasses from kit cells)
---------------------------------------------------------------

Run 36 changed the top's RTL after the whole runs above had started, and a
whole run of the top takes longer than this session had left. So run 36's
layout was judged by the checks that the change can move, in one run of
the command with ``--only`` (its own folder), from a copy of this checkout
whose RTL synthesises to the same netlist byte for byte:

``signoff run signoff/sch.toml -j 4 --only crossings,slack,electrical,structure,routing,equiv,drc,placement,grid``:

.. code-block:: text

   PASS  placement, structure, grid, equiv (6 of 6), electrical (19 of 19), routing
   PASS  crossings    11 of 11 items; the twelfth only asks to remove the row of
                      the rst_n finding, which no longer fails
   OPEN  slack        setup/func/SS: -0.088227 ns, u_port5.queue_entry[167] to
                      u_store/queue_entry[1692]; 109 of 48918 endpoints miss, 1.221 ns in all
                      setup/capture/SS: -0.088227 ns, 2091 of 71159 endpoints, 29.19 ns in all
                      output_setup/func/SS and capture/SS: -0.010041 ns,
                      u_ring.status_copy[18] to scan_out[13]
   PASS  drc          3 of 3 items passed (the deck's sampled 267 of 1333 windows)
   hold slack +0.006046 ns; verdict FAIL only from the crossing row that now goes

The worst paths now end at the boundary store's queue pins: the east ports'
transport registers stand in the east port strip, and the wires across the
map field outrun the 250 ps input budget that the block's Liberty view
carries. In the flow's own timing 60 endpoints miss: these two (-87.1 ps),
port 3's offers to the map banks (-19.0 ps), and a few port paths. Not run
on run 36: lock, design, bench, coverage, mutants, gatesim, size, rtl,
macros, lvs, parasitics, corners, power, ir, clocks, sdc, constrained,
exceptions, levels, goals and record. Of these, the command's bench (16 of
16) and coverage (5 of 5) checks were run on run 36's RTL with ``--only``
(``make bench``, ``make coverage``) and pass, and so do the project's own
four-state run (``make xprop``), netlist simulation of both levels (``make
netlist-bench``, 12 of 12), scan shift, chain count and level checks on run
36's layout; the command's early check of run 36's placement (``make
LEVEL=sch early``: placement, sdc, constrained and exceptions) passes too. ``make flat-timing`` fails there, as listed: -87.4 ps into the
block's queue registers in func, -143.9 ps at the block's ``scan_en`` in
capture, -40.0 ps in the top, -73.8 ps at the map's scan enables in
capture.

The command's mutant check was also run on run 36's RTL with ``--only``
(``make mutants``): it passes (2 of 2 items), with one survivor more than
on run 35's RTL. Survivor 12 holds ``test_mode`` at 0 at the inverter of
the ring reset's bypass, so the AO22 gives ``ring_rst_n | stage2`` in test
mode. The synchroniser clears ``stage2`` at once whenever ``ring_rst_n`` is
low, so that equals ``ring_rst_n`` in every state the design can reach,
and the mutant changes no output; no test can catch it. This is an
argument, not a proof that the command or our checks made.

The boundary store's RTL check again (signoff 1.6d, layout of run 35)
----------------------------------------------------------------------

With version 1.6d of the command the block's RTL check was tried again,
alone and then in a whole run at ``-j 1``, both on the layout of run 35 and
measured with ``/usr/bin/time -v``.

.. code-block:: text

   signoff run signoff/sch_bstore.toml -j 2 --only rtl
     PASS  rtl  6 of 7 items; the seventh only asks to remove the row
     37 min 28 s; Yosys read 24 GB, the command's Python process 46,124,972 kB at its peak
   signoff run signoff/sch_bstore.toml -j 1 --record   (row removed for the run)
     PASS  lock, size, design, structure, placement, lvs, grid (N/A: frozen, rebuilt, antenna)
     then the RTL check's Python process at 46.8 GB beside the timing group's OpenSTA
     session (2.2 GB); 0 GB available for 25 min; the run ended on signal 9 after 55 min

At ``-j 1`` the command still starts its timing sessions beside the RTL
check, so no setting of ours lets the check finish inside a whole run on
this 48 GB machine. The row stays as a 'tool:' row, and ``make
equiv-place`` and ``make equiv-route`` stand in.

The top's layout of run 42
--------------------------

Run 42 changes only the top's global route (runs/levels.rst), on run 36's
placement and clock tree. It was judged by the checks that routing can move,
in one run with ``--only`` and its own folder:

``signoff run signoff/sch.toml -j 4 --only slack,electrical,structure,routing,equiv,drc,placement,grid,crossings,parasitics,corners,macros,lvs``:

.. code-block:: text

   PASS  placement, structure, grid, crossings (11 of 11), macros (15 of 15), equiv (6 of 6),
         lvs (7 of 7), parasitics, electrical (19 of 19), corners (14 of 14), routing (6 of 6)
   PASS  drc          3 of 3 items passed, 2,581 s
   OPEN  slack        59 of 63 items pass
         setup/func/SS: -0.064531 ns, core1_evt_data[15] to u_port1.evt_pin[6];
                        131 of 48918 endpoints miss, by 2.255 ns in all (run 36: -0.088227, 109, 1.221 ns)
         setup/capture/SS: -0.083626 ns, scan_en to u_map.g_bank[8].map_bank.sram_write_data[20] (SE);
                        4840 of 71159 endpoints miss, by 82.19 ns in all (run 36: 2091, 29.19 ns)
         output_setup/func/SS and capture/SS: -0.035695 ns, u_ring.status_copy[18] to scan_out[13]
                        (run 36: -0.010041 ns)
   figures: setup_slack_ns=-0.083626 hold_slack_ns=0.00774 cell_area_um2=21193 wire_length_um=1.7069e+06
   SIGNOFF PARTIAL sch: 12 passed; open: slack (44 min at -j 4)

The worst setup miss fell by 23.7 ps in func and 4.6 ps in capture, but
more endpoints miss by a little, most of them scan enables in capture. The
east ports' queue wires no longer set the worst: port 5's ``queue_push``
now reaches the block 0.8 ps late in flat timing. The worst functional
paths are now port 1's event pin registers. Placement put them at (185, 294)
um in the north strip, although port 1's event pins stand on the west edge
at y 181 um, so the core inputs reach them through 14 buffers and miss their
380 ps budget by 64.5 ps; the paths from these registers on into the map
miss by up to 46 ps in the flow's own timing. Both halves of the same
cycle pair therefore miss, which placement alone cannot cure.

The project's own checks on run 42 (``make LEVEL=sch``): equiv-route,
route-check, check-levels, scan-chains, scan-shift and netlist-bench pass.
The early check, xprop, equiv-place, bench, coverage and mutants were not
run again, since run 42's placement and RTL are run 36's, byte for byte.
``make flat-timing`` now compares, inside each level, the flat timing with
the level timed alone (three sessions a mode and corner, 1,493 s at
``--jobs 2``). It fails as listed, on negative slack only:

.. code-block:: text

                          inside the block (u_store)   inside the top               flat between
   mode     corner check      flat    alone     diff       flat    alone     diff    top>blk  blk>top
   func     SS     setup      86.9     86.9      0.0      -46.1    -46.1      0.0       -0.8     82.6
   func     SS     hold       33.8     33.8      0.0       31.0     31.0      0.0      152.3     94.8
   capture  SS     setup      86.9     86.9      0.0      -46.1    -46.1      0.0       -0.8     82.6
   FAIL negative: func_ss setup into the block: -0.8 ps at u_store/u_xbar.entry_eligible[5][0][0]/D
   FAIL negative: func_ss setup into the top: -67.4 ps at u_port1.evt_pin[6]/D
   FAIL negative: capture_ss setup into the block: -159.3 ps at u_store/g_bank[1].u_bank.slot_table[332][1]/SE
   FAIL negative: capture_ss setup into the top: -81.4 ps at u_map.g_bank[8].map_bank.sram_write_data[20]/SE

The columns inside the levels time register-to-register paths only, so the
port paths and ``scan_en`` show in the endpoint lines below the table. Not
run on run 42: lock, design, bench, coverage, mutants, gatesim, size, rtl,
power, ir, clocks, sdc, constrained, exceptions, levels, goals and record.
The top's rows of ``runs/signoff.csv`` are still those of the flat layout of
7ce94a5, since no whole run of the top has reached its end on the two-level
layouts.

The top's timing group on run 42 (not reported)
-----------------------------------------------

``signoff run signoff/sch.toml -j 4 --only clocks,sdc,constrained,exceptions``
was started on run 42 at 08:51 and stopped at 10:04 without a verdict: its
two OpenSTA audit sessions (func and shift at SS, one thread each) had run
for 61 minutes. The clocks, sdc, constrained and exceptions checks of the top
therefore stand as not judged on any two-level layout; the early check of
the placement passes sdc, constrained and exceptions (292 s in CI).

The own checks against their rows' figures
------------------------------------------

Until now ``route-check`` passed any negative slack once a
``LEVEL-route-setup`` or ``-hold`` row existed, and any router violation
under a ``LEVEL-route-drc`` row. ``flat-timing`` and ``ir-levels`` passed
on any failure at all while their row existed, including a run that never
timed or a sum that was never formed. The three checks now read their rows
themselves and pass a miss only within the figure that its row lists for
its scene (SCH, slice-parallel decode coordinator, Listed misses). The
rows of ``sch-route-setup`` and ``flat-timing`` carry run 42's figures
from the run records. ``ir-levels``
keeps a row without figures, since the top gives no drop to list.

This build holds no routed layout, so the checks were run on hand-made
reports with run 42's figures and on the sign-off folders as they stand
(none):

.. code-block:: text

   route-check   covered capture_ss setup -70.0 ps, listed under sch-route-setup at -70.0 ps
                 covered func_ss setup -67.7 ps, listed under sch-route-setup at -67.7 ps
   flat-timing   covered capture_ss setup block -159.3 ps, listed under flat-timing at -159.3 ps
                 covered func_ss setup top -67.4 ps, listed under flat-timing at -67.4 ps
   flat-timing   FAIL run: no file .../build/sch/6_final.spef
                 flat timing: FAIL, not judged
   ir-levels     FAIL missing: build/signoff/sch_bstore/report.json: [Errno 2] No such file ...
                 ir levels: FAIL, not judged

.. list-table:: The three checks on run 42's figures
   :header-rows: 1

   * - case
     - before
     - now
   * - the top's routed slack, -67.7 ps func and -70.0 ps capture at SS
     - pass
     - pass (status 0)
   * - the same with -400 ps in func, or a miss in shift or at FF
     - pass
     - fail (status 1)
   * - flat timing of run 42, four setup misses at SS
     - pass, listed
     - pass (status 0)
   * - flat timing without netlists, parasitics or block views
     - pass, listed
     - fail, not judged (status 2)
   * - the drop sum, with no drop from the top
     - pass, listed
     - fail, not judged (status 2)

Not checked: none of the three was run on run 42's routed layout or on a
sign-off folder of either level. ``make ir-levels`` will fail as not judged
until the top's sign-off gives a drop, and ``make signoff`` fails with it.

Runs 48 and 49: the block of run 48 and the top of run 49
---------------------------------------------------------

Both levels were signed off with ``--only`` over every check but the
function group's RTL-level checks that CI already runs and, for the block,
the RTL check (memory, ``signoff/pending``), so that both levels' runs fit
beside each other on this machine. The block's run (``-j 3``) left out rtl,
coverage, mutants, frozen, rebuilt, levels, goals, faults and record.

.. code-block:: text

   sch_bstore, run 48 (signoff 1.6d, --only, -j 3)
   PASS  lock, size, placement, design, structure, grid, macros, crossings, lvs,
         equiv (6 of 6), parasitics, slack (54 of 54), corners, power, bench (15 of 15),
         ir, routing
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 7 pins over; worst hold26405/A 0.3371 ns (at most 0.32),
         load_slew29528/Y 0.3348 ns (at most 0.32)   (the same in shift and capture)
BLOCK_REST

The block meets timing in every mode and corner at sign-off, but seven nets
are slower at sign-off's maximum-RC corner than the 0.32 ns slew limit,
which the flow's repair meets on its own extraction. The mend is an ECO on
the routed block against sign-off's parasitics; it is listed
(``sch_bstore:electrical``). Any change to the block's layout would change
its views and so the top's synthesis and layout, which is why it was not
tried in this run.

TOP_SIGNOFF_RECORD

The own checks on runs 48 and 49 (``make`` targets, each with its broken
case first):

.. code-block:: text

   PASS  route-check (both levels; the top's two misses covered at their figures)
   PASS  equiv-place, equiv-route (both levels)
   PASS  early (both levels)
   PASS  check-levels, scan-chains, scan-shift, netlist-bench, xprop
   PASS  flat-timing          four setup misses at SS, each covered at its figure:
         func_ss setup block -57.9 ps, func_ss setup top -118.6 ps,
         capture_ss setup block -57.9 ps, capture_ss setup top -180.5 ps
         inside each level flat against alone within 10 ps; hold met everywhere;
         the block's scan enables meet flat in capture (worst +22.3 ps)
   PASS  bench, coverage, mutants (RTL of 877ae48)

The mutant check passed with two survivors whose equivalence its own proof
did not settle (the proof ran out of its 30 minutes). Survivor 1 holds the
map bank's ``sram_enable`` at 1 during reset; survivor 12 holds the ring
reset synchroniser's bypass inverter input at 0, which in test mode makes
the reset output ``reset_n | stage2`` instead of ``reset_n``. Our reading is
that neither can be seen in an RTL simulation: the map is cleared word by
word after every reset, and ``stage2`` is cleared at once by the reset pin.
The second can be seen in the netlist only when a scan load leaves
``stage2`` high while the reset pin is low in test mode. No bench run was
added for them, and neither reading was proved, so both stand as open
weaknesses of the bench.
