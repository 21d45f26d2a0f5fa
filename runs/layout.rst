Clock tree and routing
======================

These runs take the frozen RTL from placement to the routed GDS. Slack is
read from the flow's own reports (``reports/*_slack.rpt``): every mode at SS
and FF, on estimated wires up to global routing and on extracted wires after
detailed routing. The sign-off figures of the same layout are in
``runs/signoff.rst``.

Run 6: placement in the RTL freeze outline (commit e3e2109 RTL)
---------------------------------------------------------------

The outline was sized again from the netlist at 55%, and the core grew from
419.04 x 298.08 um to 425.52 x 302.94 um. The same RTL then placed far worse
than in run 5.

.. code-block:: text

   wns max -96.64   tns max -126365.37
   -96.6 ps  u_store.u_xbar.g_bank[1].payload_select[2] -> g_bank[1].u_bank.lookup_payload[141]
             one select bit drives 256 gates of the payload OR through 20 buffers (803 ps)

The one-hot payload select of each bank was a single register per queue
entry, and its 256 loads lie in all eight queues. The fix holds one copy of
the select for each 32-bit slice of the record (f5642b6, 448 flops more).

Run 7: placement with the sliced select (commit f5642b6)
--------------------------------------------------------

.. code-block:: text

   wns max -83.88   tns max -2171.69
   -83.9 ps  u_port5.evt_count[1] -> u_map.g_bank[8].map_bank.sram_address[4]
   -76.3 ps  u_port4.above_mb[1] -> u_port4.step_forward

The remaining misses are the query path from a port to a map bank across the
die, which the clock tree and global-route repair closed (runs 9 and 10), so
the RTL was not changed again.

Run 8: first clock tree (commit dc2432a)
----------------------------------------

One tree for ``clk`` (42,956 flops, 26 SRAMs behind 26 gates) and one for
``ring_clk``, LVT buffers, 30 ps skew limit, tree wires estimated on M5.

.. code-block:: text

   clk latency 505 to 524 ps, skew 18.9 ps, 2,797 leaf buffers, depth 13 to 15
   a clock gate takes its clock 359.5 ps before its last register
   before repair   func_ss -204.8   capture_ss -314.4   shift_ss hold -315.4
   -204.8 ps  u_map.g_bank[13].map_bank.bank_gate.u_icg/ENA
   -314.4 ps  scan_en -> u_ring.skid_data[45]/SE (capture)
   after repair    func_ss -88.8    capture_ss -238.9, 19,813 hold buffers

Two causes. A gate that clocks a thousand registers sits at the root of a
deep subtree, so it took its clock 360 ps before its registers and its enable
lost that much of the period. In capture mode, ``scan_en`` reached the ring
registers only across the clk to ring_clk bound of one core period, less the
ring clock's 300 ps of uncertainty.

Fixes: the capture constraints time ``scan_en`` at the ring registers
against ``ring_clk`` with the ring budget (1af72b7). The tree builder's own
gate copies (its clone option) made 5,348 copies and overloaded the enable
nets (setup -8,627 ps before repair), so the flow now copies each gate
itself for every 24 of its registers, with the test enable taken from a
register of the cluster (``flow/clock_gates.tcl``, 964c895). Hold repair may
use the four hold buffers that the platform bars with all its xp cells.

Run 9: clock tree with copied gates (commit 964c895)
----------------------------------------------------

.. code-block:: text

   clock gates: 26 gates, 1254 copies, at most 24 registers or macros each
   clk latency 472 to 494 ps, skew 21.5 ps; a gate takes its clock 187.9 ps before its last register
   before repair   func_ss -448.7   capture_ss -494.5   (enable nets strung as chains)
   after repair    func_ss -45.2    capture_ss -51.1    hold met everywhere, 8,495 hold cells
   SRAM clock offset from the register mean: SS -2.9 to +15.9 ps, FF -4.5 to +8.7 ps
   SRAM input hold slack at FF: 9.3 ps

Run 10: global and detailed route (commit 964c895)
--------------------------------------------------

Global routing on M2 to M7 with a quarter of each layer held back:

.. code-block:: text

   overflow of 987 tracks on 976 gcell edges over the 25% reserve, no edge short of real tracks
   usage M2 31.8%  M3 36.3%  M4 40.6%  M5 25.2%  M6 45.7%  M7 27.7%
   before repair   func_ss -9.53   capture_ss -19.77   func_ff hold -3.96
   after repair    func_ss +0.72   capture_ss +8.71    hold met

The overflow is against the 25% reserve only: no gcell edge is short of
real tracks. The detailed router took 37 s and ended with no violation
(22,083 in its first pass). On extracted wires the routed layout met setup
and hold in every mode at both corners, and the scripted repair stage
(``flow/eco.tcl``) only padded hold at FF from 4.7 to 8.3 ps.

.. code-block:: text

   6_final_slack.rpt (extracted, after fillers)
   func_ss      setup        8.88 ps     func_ff      hold         8.38 ps
   capture_ss   setup        5.36 ps     capture_ff   hold         8.38 ps
   shift_ss     setup      181.74 ps     shift_ff     hold         8.38 ps

The routed layout holds 232,348 cells (SLVT 11.9%), 34,032 um2 of standard
cells at 61.7% of the core with the macros, no wire above M7 and none on M1
to M4 in the keep-out (``make check``), and 16 chains of 2,684 or 2,685
flops.

Not checked in these runs: crosstalk (the flow does not time it), and IR
drop and the decks, which only the sign-off command runs.

Run 11: the capture constraints' scan_en bound (commit 39e227e)
---------------------------------------------------------------

The early sign-off check of CI's dry run failed on the capture constraints
of run 8's fix: the two false paths through ``scan_en`` matched no path, and
the ``ring_clk`` input delay on ``scan_en`` left crossings without a bound.
``scan_en`` is now bound at the ring registers by one ring period with
``set_max_delay``, and the early check passes (exceptions 3 of 3,
constrained 26 of 26, sdc 30 of 30). The flow is repeatable: CI's dry run
of 80433fe gave the same final slack as run 10 to the hundredth of a ps. The
new constraints move the timing-driven placement, and every stage after it.

.. code-block:: text

   placement       wns -22.94   tns -55.75
   clock tree      func_ss -20.52   capture_ss -78.75 (after repair)
   SRAM clock offset: SS -7.0 to +20.0 ps, FF -10.6 to +12.0 ps; SRAM input hold at FF 8.3 ps
   global route    980 edges over the 25% reserve by 988 tracks, none short of tracks
                   func_ss +1.80   capture_ss +1.43 after repair, hold met
   detailed route  0 violations
   repair stage    func_ss +8.43   capture_ss -15.68 (TNS -135.7)   hold +10.1 ps at FF
   after fillers   func_ss +8.47   capture_ss -16.06                 hold +10.1 ps at FF

The capture miss is ``scan_en`` to the test enables of the copied clock
gates: about 330 ps of inverters from the south pin to a map bank's gate,
which takes its clock some 190 ps before the registers. The repair stage did
not close it. It stands in ``signoff/pending`` as ``route-setup``; the SRAM
clock offset at SS reaches the specification's 20 ps.

Run 12: a test enable tree for the clock gates (commit 825e6f4)
---------------------------------------------------------------

Run 11's capture miss came from where the copied clock gates took their test
enable: each copy hung on the ``scan_en`` leaf of a register in its cluster,
at the bottom of a tree of some 20 levels after placement repair. A gate
takes its clock far ahead of its registers, so its test enable has much less
time than theirs. The gates' test enables now get a tree of their own from
the ``scan_en`` port: built over the 26 gates at placement, and rebuilt over
all 1,280 gates and copies at the tree stage, split in four by medians down
to six pins a net with LVT buffers (``flow/enable_tree.tcl``). The registers
keep their tree. Run on the netlist of run 11, through the clock tree only:

.. code-block:: text

                         run 11 (39e227e)     run 12 (825e6f4)
   placement, capture    -22.94 ps            +3.46 ps (worst is now a functional path)
   clock tree, capture   -78.75 ps            -21.70 ps (= func, a functional path)
   clock tree, TNS       -3,447.7 ps          -25.7 ps
   gate test enables     on register leaves   341 buffers from the port

Run 13: the record-order RTL and narrower M9 straps (commit 49e118f)
--------------------------------------------------------------------

The first full run of the RTL with the port's record-order check (32b5087),
with the gate enable tree and the M9 straps cut to 0.6 um for the deck's M7
width rule (``runs/signoff.rst``). It was stopped after the repair stage,
because two further fixes were found then:

.. code-block:: text

   after detailed route   func_ss -19.23   capture_ss -27.54   hold +9.81 ps at FF
   after repair stage     func_ss -18.81   capture_ss -27.12   hold +11.09 ps at FF

Both misses were one path: ``scan_in[7]`` to the scan input of
``u_ring.status_copy[20]``, the first register of chain 7, which is a
``ring_clk`` register. The crossing bound from ``clk`` to ``ring_clk`` gave
it one core period (952 ps) from the port's budget at the registers' mean
clock arrival. The register captures on its own 10 ns clock and shifts only
in the shift mode, which times both clocks together, so the path is now
bound by one ring period, as ``scan_en`` already was in capture
(``flow/constraints/sch_crossings.sdc``). The best functional path was +6.3
ps. The decks of run 11 had meanwhile shown V1 spacing markers on every
FAx1, so FAx1 is barred from synthesis and repair for the next run.

Run 14: FAx1 barred and scan_in bound at the ring registers (commit 9b51a8f)
----------------------------------------------------------------------------

The RTL of 32b5087 with every fix above, from synthesis to the GDS in 43
minutes on eight threads. Without FAx1, synthesis gives 164,511 cells
(43,100 flops), 1,196 more than at RTL freeze, and placement with ideal
clocks ends worse (-181.9 ps in ``clk``), but the clock tree's repair closes
it, and no stage after the tree misses setup:

.. code-block:: text

   placement       wns -181.89 (clk, ideal clocks)
   clock tree      func_ss +1.90   capture_ss +1.90   hold +5.11 ps at FF (after repair)
   global route    1,208 edges over the 25% reserve by 1,223 tracks, none short of tracks
                   func_ss +9.27   capture_ss +8.07 after repair
   detailed route  2 violations after the first passes, 0 at the end
   repair stage    func_ss +2.85   capture_ss +3.53   hold +10.87 ps at FF
   after fillers   func_ss +2.88   capture_ss +3.45   shift_ss +158.79   hold +10.89 ps at FF
   SRAM clocks     SS offset -3.4 to +20.1 ps, FF -6.3 to +9.6 ps; SRAM input hold at FF +11.43 ps

The routed layout has 225,762 cells, 7.0% of them SLVT, 33,809 um2 of
standard cells and 61.6% utilisation with the macros, and 16 chains of
2,693 or 2,694 flops that each shift their pattern through (``make
scan-shift``). ``make check`` and ``make route-check`` pass, and the routed
netlist is proved equal to the placed one (``make equiv-route``), which is
proved equal to the RTL.

One target of the specification is missed: the SRAM clock pin of
``u_store.g_bank[0].u_bank.g_macro[0]`` arrives 20.1 ps after the register
mean at SS, 0.1 ps past the 20 ps that ``doc/spec.rst`` (Clocks) allows. At
the clock tree stage it was 18.7 ps; the routed wires add the rest. Each
SRAM has a BUFx12f leaf of its own behind its gate copy, so the offset comes
from the gate copy's place in the tree. Run 15's layout meets it.

Run 15: the reset synchroniser kept apart and 0.7 um M9 straps (commit 9cdb02c)
--------------------------------------------------------------------------------

The sign-off groups on run 14 found two causes that needed a new layout (the
M5 pads of 0.6 um straps and the merged reset bypass, ``runs/signoff.rst``),
so run 15 took both fixes from synthesis to the GDS. Synthesis kept the three
reset synchronisers as modules (164,676 cells, 43,100 flops). The flow's
timing met everywhere (after fillers func_ss +6.37, capture_ss +2.19, hold
+9.23 ps at FF; SRAM clocks at SS -6.4 to +19.7 ps), and the router left no
violation. The layout is rejected all the same:

.. code-block:: text

   equiv-route: Verdict: REJECTED (exit 3): candidate-undriven-net in/candidate.v:1176603:
                instance load_slew62613 (BUFx2_ASAP7_75t_R), open pin A has no source

Five buffers that repair put on the ``scan_en`` register tree had no
input in the database; the flow's timing passes over a pin with no driver.
A trial synthesis also showed that the kept module still builds the bypass
with the redundant term on the raw reset, so synthesis is flat again
(75741e3) and the reset crossing stays open.

Run 16 (75741e3), with only the 0.7 um straps, met timing too (after
fillers func_ss +2.77, capture_ss +0.64, hold +11.59 ps at FF, no router
violation) and was rejected in the same way, now at ``scan_en_leaf_880``,
so the hierarchy was not the cause. The input was lost at the clock tree
stage: to rebuild the gates' test enable tree over the copies, the stage
destroyed every buffer of the placement's gate tree with its output net, and
placement repair had hung register enables and register-tree buffers on
some of those nets. Run 14 passed by chance. The stage now takes that tree
down only where nothing reads a buffer, names the new tree apart, and stops
on any signal input left without a net (6e38050).


Runs 17 and 18: the gate enable tree after the teardown fix (commits 6e38050, 172961f)
----------------------------------------------------------------------------------------

Run 17 took run 16's netlist from the clock tree on, with the placement's
gate tree taken down only where nothing read a buffer. No input was left
open, but capture missed setup at the tree stage (-232.4 ps after repair)
and after fillers (-75.7 ps). The worst path was ``scan_en`` to the test
enable of ``u_store.u_xbar.g_queue[0].u_gate.u_icg`` through a register
tree leaf (``scan_en_leaf_701``) and 30 inverters of repair. Both trees carry
``scan_en``, and placement repair had joined the gates' tree into the
registers' one, so the buffers that run 14 destroyed were shared, and the
gate was now reached through the deep tree.

Run 18 marked the gates' tree so that repair leaves it alone. Its leaves
then keep the wires of the median split unrepaired: at the tree stage a
leaf net of five gates held 91 fF, the test enable pin of a queue's gate saw
a 1.45 ns slew, and capture missed by 828 ps. The original gates stay where
placement put them, at the middle of all their registers, while their own
cluster lies elsewhere, so a leaf can span much of the die. The run was
stopped there.

Neither fix is kept: the flow is back to run 14's scripts with the stop on
open inputs (e6e8ecb), which passes on run 14's tree stage (0 open inputs;
with one buffer input cut by hand in a copy, it names
``scan_en_leaf_880/A``). What is left to do is to place each original gate
at its own cluster's centre, build the gates' tree by distance, and then
keep repair off it.

Run 19: the gates' test enable tree held at placement (commits 2c07286 to fbcc5fd)
-------------------------------------------------------------------------------------

Run 19 took the RTL of run 14 with 0.7 um M9 straps, the slice-table macro
grid, and the gates' test enable tree held from placement repair, so that
the clock tree stage can take it down whole. Each original gate now moves
to the centre of the cluster it keeps. No input was left open in any try.
The clock tree stage was tried three ways, each judged by capture setup at
SS after the tree's repair:

.. code-block:: text

   tree left to repair, root buffer held (2c07286)   capture -72.9 ps: scan_en had no port buffer
                                                     (a held load stops it), and repair rebuilt
                                                     the gates' tree into a chain of 17 inverters
   new tree held as built (d09cc1f)                  capture -314.2 ps: unbuffered long nets, one
                                                     of 57 fF took 226 ps
   root free, new tree left to repair (fbcc5fd)      capture -154.3 ps

On run 14's placement, a step that raised the buffers above late SRAM
leaves to the leaf's size made the latest SRAM later (15.7 to 19.1 ps after
the mean at SS), and taking out the stage above a late leaf overshot by
about 30 ps where it was allowed, and made an SRAM 42 ps late where a gate
drove the leaf directly. Neither step is kept.

Run 20: the ring reset bypass from kit cells (commit 4195a36)
---------------------------------------------------------------

The ring reset synchroniser's bypass is built from an instantiated INVx1
and AO22x1 (08efdf1). Both synchronisers on ``rst_n`` keep the multiplexer:
built from the same cells, their shared term ``test_mode & rst_n`` was
computed once at the simulator's start and never again, so in test mode the
core ports never left reset and the interface run failed (a probe on the
bench build showed ``A1 = A2 = 1`` and ``Y = 0`` on the AO22 for over ten
cycles). The flow is that of fbcc5fd. To the GDS in about 25 minutes on
eight threads:

.. code-block:: text

   synthesis       164,937 cells (43,100 flops)
   clock tree      func_ss +2.0   capture_ss -173.8 ps after repair
   global route    1,185 tracks over the reserve; capture_ss -71.6 after repair
   after fillers   func_ss -0.2   capture_ss -57.2   hold +9.1 ps at FF
   SRAM clocks     SS -11.5 to +17.8 ps, FF -7.6 to +5.8 ps
   router          0 violations

The sign-off groups on this layout (``runs/signoff.rst``) found the reset
crossing and the DRC deck clean, the slice-table macros at 4 mV, and the
rails beside clock buffers at 3.7% (VDD) and 4.3% (VSS).

Clock tree trials on run 20's placement
----------------------------------------

The flow's clock tree and repair stages alone (``flow/cts.tcl`` and
``flow/cts_repair.tcl``, four threads, about seven minutes) on the placement
of run 20, each judged by capture setup at SS after repair. Every miss was a
gate's test enable; the limit is how early the gate takes its clock, since
its enable must arrive a setup time before it.

.. code-block:: text

   run 20 as built                                  capture -173.8   func +2.0
   original gates left where placement put them     capture -206.9   func +4.5
   gates' tree held after repair_design (run 14's   capture -696.1   (its buffers had
     placement)                                                       been sized down to BUFx2)
   each SRAM on a copy of its own                   capture -106.2   SRAM SS up to +19.6 ps
   SRAM counted at its clock pin                    capture -183.7   func -11.8
   groups within 25 um, SRAM at its pin             capture  -43.6   SRAM SS -7.8 to +13.6 ps
   as above, registers' scan_en tree held           capture  -15.3   func +6.9, SRAM SS -7.6 to +13.8

Grouped by count alone, a gate whose registers are spread gave groups that
spanned much of the die, and the tree built four to six levels below such
a copy: its clock came up to 225 ps ahead of the register mean. Within 25 um,
1,621 copies drive one leaf level and 469 drive their registers directly,
and the earliest copy is 119 ps ahead. Left free, repair had also hung gates
on register-tree leaves. The last trial is kept (aa78218), with 2,078 copies
in place of 1,254.

Run 21: straps every 6.48 um and the new clock gate groups (commit 5f360e5)
-----------------------------------------------------------------------------

The M9 pitch is halved, since the rails beside clock buffers dropped past
2% in the sign-off of run 20. An own estimate (``scripts/ir_estimate.tcl``
and ``scripts/ir_worst.py``: OpenROAD's static analysis with an input
activity of 0.1 on slow-corner views, fed at the M9 pins, to compare grids
on one placement only) on the routed layout of 9b51a8f gave:

.. code-block:: text

   grid                                  worst standard-cell node   worst macro    nodes past 2%
   as built in 9b51a8f (0.6 um, 12.96)   28.2 mV (VDD)              84.1 mV (VSS)  12,957 (VSS)
   0.7 um, 12.96, slice-table grid       28.1 mV (VDD)              18.9 mV        12,583 (VSS)
   0.7 um, 6.48, slice-table grid        11.6 mV (VSS)              12.4 mV        0

The flow of 5f360e5 then built the layout from the netlist of run 20, to
the GDS in about 25 minutes on eight threads:

.. code-block:: text

   placement       wns -23.1 ps (ideal clocks)
   clock tree      2,093 gate copies; func_ss -18.5   capture_ss -60.4 ps after repair
   global route    1,257 tracks over the 25% reserve, none short of tracks;
                   func_ss +13.3   capture_ss +12.7 after repair
   repair stage    func_ss +8.2    capture_ss +2.6    hold +8.5 ps at FF
   after fillers   func_ss +7.7    capture_ss +2.1    shift_ss +202.3   hold +8.5 ps at FF;
                   no negative slack in any scene
   SRAM clocks     SS -4.4 to +16.7 ps, FF -7.2 to +6.0 ps; SRAM input hold at FF +17.7 ps
   router          0 violations

``make scan-shift`` passes on run 21's routed netlist (16 chains of 2,693 or
2,694 flops), as do ``make check``, ``make route-check``, ``make early`` and
``make equiv-place``. ``make xprop`` failed at first because its cell models
lacked the AO cells that the ring reset bypass uses; with them it passes.
``make equiv-route`` did not prove the routed netlist:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers ... 2093 registers have no partner

Netlists written from the stages show where it starts: the clock tree
stage before repair (``4_1_cts``) proves equal to the placed netlist, and
the stage after repair (``4_cts``) does not. Every copy still takes
``scan_en`` (through an even count of inverters) and clocks the registers of
its own gate, but setup repair had rebuilt the enable logic of
``u_store.g_bank[1].u_bank.u_gate`` into two cones (``remap83610``, a NAND3,
and ``remap81979``, a NAND2) and split the gate's copies between them. Both
groupings of the copies, with and without SRAM-only groups, prove equal
before repair, so the grouping was not the cause.

Runs 22 and 23: SRAMs in register groups, and repair that keeps logic (commits ccc8883, e90c9f4)
--------------------------------------------------------------------------------------------------

Both start from run 21's placement. In run 22 each SRAM joins the register
group nearest its clock pin (2,098 gates with their copies, none clocking
an SRAM alone), with repair as before. Run 23 takes run 22's clock tree
and repairs setup from there on without pin swaps or rebuilt logic.

.. code-block:: text

                   run 22 (ccc8883)                    run 23 (e90c9f4)
   clock tree      func_ss -22.0  capture_ss -96.7     func_ss -25.7  capture_ss -75.3
   global route    func_ss  +2.6  capture_ss  -0.4     func_ss  +3.7  capture_ss  +9.3
   after fillers   func_ss  +8.5  capture_ss  -3.3     func_ss  +1.2  capture_ss  +2.0
                   hold +9.9 ps at FF                  hold +9.2 ps at FF, no negative slack
   SRAM clocks     SS -12.1 to +14.4, FF -11.5 to +8.0 SS -10.7 to +13.7, FF -12.2 to +7.1 ps
   router          0 violations                        0 violations
   equiv-route     equivalent                          equivalent

Run 22's repair happened not to split an enable cone, so its routed
netlist proves equal, but nothing held that; run 23's cannot split one.
Run 23 is the layout of record: ``make check``, ``make route-check``,
``make xprop`` and ``make equiv-route`` pass on it, and its placement is
run 21's, on which ``make early`` and ``make equiv-place`` pass.

Run 24: M5 pads widened (commit 0595d70)
----------------------------------------

From the floorplan on, with the 34 stack pads that the grid trims to 480 nm
on M5 widened to 504 nm. To the GDS in 15 minutes on eight threads: after
fillers func_ss +3.0, capture_ss +0.5, hold +9.0 ps at FF, no negative
slack; SRAM clocks SS -10.0 to +14.1 ps, FF -11.9 to +7.0 ps; 0 router
violations. The sign-off deck finds no marker beyond a stock block's on it
(``runs/signoff.rst``).

Run 25: held port nets and a setup margin on routed wires (commit 7ce94a5)
--------------------------------------------------------------------------

From the floorplan on: the input ports' nets are held from repair once
their buffers are in (2,655 ports), and setup repair on global-route and
extracted wires aims 15 ps past zero. To the GDS in 16 minutes on eight
threads:

.. code-block:: text

   placement       wns -62.6 ps (ideal clocks)
   clock tree      func_ss -87.7   capture_ss -96.7 ps after repair
   global route    1,220 tracks over the 25% reserve, none short of tracks;
                   func_ss +18.7   capture_ss +10.8 after repair
   repair stage    func_ss +22.6   capture_ss +5.4
   after fillers   func_ss +22.5   capture_ss +5.2   shift_ss +186.9   hold +9.7 ps at FF;
                   no negative slack in any scene
   SRAM clocks     SS -13.4 to +18.5 ps, FF -9.4 to +7.2 ps; SRAM input hold at FF +16.1 ps
   router          0 violations

The repair could not reach the 15 ps aim on the gates' test enables in
capture. The latest SRAM clock pin is 18.5 ps after the register mean at SS,
1.5 ps inside the specification's 20 ps.
