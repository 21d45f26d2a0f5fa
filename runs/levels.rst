Runs of the two levels
======================

From commit 6e29a00 on, the boundary store is built as its own level,
``sch_bstore``, and the top ``sch`` places it as a macro. Both levels run
the same stage scripts (``flow/*.tcl``) with their own settings under
``flow/sch_bstore/`` and ``flow/sch/``. Figures are the flow's own timing
unless a line says sign-off. The block finishes in about 9 minutes and the
top in about 16 on eight threads.

Run 26: the block's first outline (commit 6e29a00)
--------------------------------------------------

The block took what the frozen die left between two map fields, the north
strip with the slice table and the south channel: 196.56 x 237.6 um, 77% of
its core with the SRAMs. With the plan's split of 55% of the period to the
top, placement missed by 125.7 ps from ``queue_push`` through the crossbar's
admission logic to ``u_xbar.entry_eligible``, which takes about 500 ps
inside the block. The input budget became 250 ps on the top's side and the
output budget 600 ps, and the miss went to -104.8 ps. A global route of the
placement then gave 12,971 tracks of overflow, all horizontal, in the
channel between the two SRAM rows:

.. code-block:: text

   M2   47.96%  2312      M4   60.04%  3629      M6   52.61%  6481
   Total                   41.83%  12971

The slice table moved into the west map field's empty slot, which freed the
north strip, and the block grew to 256.5 um tall, with its queue pins spread
over the west and east edges so that wires in front of the SRAM rows cross
them on M6. The same probe then gave 1,436 tracks and placement -24.3 ps.

Run 27: the block routed (commit 6e29a00)
-----------------------------------------

.. code-block:: text

   clock tree      func_ss -65.3 ps after repair, register mean 358 ps at SS
   global route    3,782 tracks of overflow, none short
   after fillers   func_ss +14.9   capture_ss -16.7   hold +9.8 ps at FF
   router          0 violations

Capture missed at registers' ``scan_en`` pins, 470 ps after the clock at the
block pin. The top drives that pin straight from its own ``scan_en`` port
net, which leaves it the port's 300 ps and about 100 ps of buffer and wire,
so the block's budget became 400 ps: capture +21.3 ps, func +18.4 ps, hold
+10.1 ps on the next run.

Runs 28 to 31: the top around a block in the middle
---------------------------------------------------

The top's first layouts ran on trial views of the block. Their worst paths
were the map's one-cycle loop: a port offers a query or an update, the
bank's arbiter grants one of the eight ports in the same cycle, and the grant
goes back to the port and its hold register beside the banks. The placer
set the arbiters and holds at the store's edges, halfway to every port, and
the wires then went round the store (a west port reached a west bank by the
store's east edge and the south channel).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS
     - global route WNS
     - overflow
   * - 28
     - plan's floorplan: store in the middle, map fields west and east
     - -675.5 ps
     - -1,987 ps
     - 650
   * - 29
     - two 40 um M6 bands over the store's SRAM rows left to the top
     - -366.0 ps
     - -706.0 ps
     - 3,959
   * - 30
     - each bank's registers and the gates that only they read kept in a
       region beside the macro
     - -2,090.8 ps
     - not run
     - -
   * - 31
     - store west, all 16 banks in one field east, no regions
     - -112.5 ps
     - -245.0 ps
     - 818

Run 30's regions put the arbiters at the banks, which stretched the loop
from each hold register over the whole map (-747.6 ps with the store west as
well). Run 31 keeps the loop inside one field: after routing it misses by
212.0 ps at SS, on ``u_map.hold_valid[0]`` through west port 0's offer logic
in the north strip to ``u_map.g_bank[14].map_bank.sram_address``, with 108
ps of skew between an ungated register and one behind a bank clock gate
copy. The bands stay, since ports 0 to 3 now reach the map over the store.

The block moved with the store, to an origin on a 1.728 x 8.64 um grid where
both levels' sites, rows and tracks coincide (the placer had moved an
off-grid origin by 18 nm, which put the top's straps beside the block's).

Run 32: the block's first sign-off (layout of run 31's block)
-------------------------------------------------------------

``signoff run signoff/sch_bstore.toml -j 4``, side by side with the top's
flow:

.. code-block:: text

   PASS  placement, grid, size, design, lvs, crossings, equiv, macros, coverage,
         parasitics, corners, slack (54 of 54), power, routing, bench
   FAIL  structure    unread_input: 20 unread inputs not listed (queue_entry bits 30:29
                      of each port, set_open[36:33])
   FAIL  electrical   slew/func/SS: rebuffer10805/A 0.3213 ns (at most 0.32)
   FAIL  ir           drop/VDD: 1.0317 % (at most 1), 7.22 mV at clkbuf_leaf_179_clk
                      drop/VSS: 1.2937 % (at most 1), 9.06 mV at clkbuf_leaf_190_clk
   FAIL  gatesim      0 of 24: sch_mbmap.sv:399: Assertion failed in sch_tb.dut.u_map
   ERROR rtl          read_slang: yosys exited with -9 (killed for memory)

The unread bits are the bank number's upper bits, which two banks do not
read, and the set sequence's upper bits, which the 16-entry window does not
use; they are listed with that reason. Repair on extracted wires now keeps
slew and load 10% inside their limits. A second M9 strap of each net between
the top's, to bring every rail within 2.43 um of a stack of its net, was
added to the block's grid script, but the grid generator built no second
stripe definition on M9 (30 straps of each net in run 33's layout, as
before), so the script went back to one strap a net and the drop stays
open.

The netlist runs tripped an assertion of the map's RTL at the first clock
edge: the reset synchronisers start in any state there, and a reset pin
held low from time 0 gives them no edge. The bench now raises and lowers the
reset pins in the first two picoseconds. The RTL check's own process was
killed when the machine ran out of memory, with the top's flow beside it.

Run 33: both levels on the final scripts
----------------------------------------

.. code-block:: text

   block  placement -12.2 ps; clock tree -58.8 ps; global route 8,961 tracks, -2.8 ps
          after fillers func_ss +15.0  capture_ss +15.0  hold +10.9 ps at FF
          SRAM clocks SS -6.4 to +13.0 ps, FF -4.1 to +7.6 ps; router 0 violations
   top    placement -201.2 ps; clock tree -218.0 ps; global route 528 tracks, -368.9 ps
          after fillers func_ss -247.9  capture_ss -247.9  shift_ss +115.4
          hold +10.3 ps (func), +5.1 ps (capture) at FF
          SRAM clocks SS -14.0 to +19.8 ps, FF -13.6 to +10.3 ps; router 0 violations

This is the layout of record. The top's miss is the map loop of run 31, now
with the block's final views. Own checks on it: ``make scan-shift`` (16
chains of 2,701 to 2,702 flops through both levels) and ``make
netlist-bench`` (12 of 12 runs on both routed netlists) pass, as do the
early checks of both placements and the equivalence of every netlist with
the one before it.

Run 34: the rst_n bypass from kit cells (commit 96dbd83, reverted in aed81bd)
------------------------------------------------------------------------------

The top's sign-off found the raw ``rst_n`` at 1,193 clock gate enables with
``test_mode`` low: synthesis had made the core reset synchroniser's bypass
an OA222 with the redundant term ``rst_n & stage2``, the fault that the ring
reset's bypass from kit cells had cured. With both ``rst_n`` synchronisers
built from the same cells, the bench passed and the top placed at -166.9 ps,
its first global route had 283 tracks of overflow and -156.8 ps, but repair
on the global-route wires then put in 79,018 buffers in 60,360 nets (run
33: 10,448) and left 240,790 tracks of overflow, and the stage stopped on
GRT-0232:

.. code-block:: text

   repair_design   final | +7.5% | 51513 | 79018 | 60360 | 0
   Total           9460000   4457904   47.12%   31 / 35 / 240790
   [ERROR GRT-0232] Routing congestion too high.

The cause was not found in the time left, so the multiplexer form came back
and the reset crossing finding stays open (``signoff/pending``).

Run 35: M2 rails in the block, held port buffers, the map loop's region (commits 7e406bc and b65a057)
-----------------------------------------------------------------------------------------------------

Four changes, each from a finding on run 33:

* The block's worst static drop (9.06 mV on VSS at sign-off) stood on rail
  stubs between an SRAM and the block's west edge, at x 1.08 to 11.07 um,
  fed from one stack at x 5.29 um: a clock leaf buffer 5 um from that stack
  on an M1 rail of 0.018 um (about 70 ohm a micron). The block's grid now has
  M2 rails on its M1 rails, tied by V1 along their whole length (277 cuts on
  that 10 um stub), with the stacks from M2 to M9.
* One slew of 321.3 ps against 320 at sign-off was the input of a buffer 150
  um from its port (``queue_entry[1551]``). Setup repair at placement had
  replaced that port's buffer, and four others, with new buffers near their
  loads, although the ports' nets were held. The port buffers are now held
  as well.
* At the top, rows under 2 um long between macro halos and the keep-out
  (1,108 pieces holding only end caps) made the grid generator feed their
  rails with M9 strips of 40 and 86 nm; two of them stood 74 nm apart, the
  M9.S.5 marker of run 33's sign-off. Those rows are removed before the grid
  is built, and no M9 shape under a strap's width is left.
* At the top, the map loop's gates are kept east of the boundary store for
  global placement (``flow/sch/regions.tcl``). A first trial kept the region
  through the flow: the detailed placer then kept every repair buffer out of
  the east half, and the east ports' outputs missed by 808 ps at placement.
  The region now serves the second, incremental global placement only.

.. code-block:: text

   block  placement -28.5 ps (TNS -385 ps); clock tree -38.4 ps; global route
          12,061 tracks over the adjusted capacity, all with free tracks, +13.9 ps
          after fillers func_ss +15.4  capture_ss +10.9  hold +11.1 ps at FF
          SRAM clocks SS -2.4 to +11.7 ps, FF -7.7 to +6.3 ps; router 0 violations
   top    placement -241.8 ps (TNS -38.2 ns, run 33: -201.2 ps and -87.5 ns)
          clock tree -256.8 ps (TNS -307 ns, run 33: -218.0 ps and -925 ns)
          global route 1,588 tracks, -298.8 ps (TNS -90 ns, run 33: -368.9 ps and -4,138 ns)
          after fillers func_ss -224.2  capture_ss -224.2  shift_ss +185.5
          hold +7.9 ps at FF (all modes); TNS -139 ns (run 33: -1,585 ns)
          SRAM clocks SS -12.6 to +28.2 ps, FF -10.0 to +11.3 ps; router 0 violations

The top's failing endpoints fell from 1,217 to 487 at SS in the flow's own
timing. The map loop itself (``u_map`` to the banks) now misses by 60.9 ps
(run 33: 226.7 ps). The worst paths are now single crossings: port 3's
``table_request`` in the south-west to the dispatcher's ``table_address`` at
the slice table in the north-east (-224.1 ps, 7 endpoints) and port 0's
registers in the north-west to the map's (-140.3 ps, 259 endpoints). The
slice table cannot move west: its halves take the two slots above the
keep-out, which a map macro (84 um tall) does not fit. One SRAM clock at SS
now arrives 28.2 ps after the register mean, past the 20 ps of the
specification, and the map's SRAM read paths miss by up to 26.4 ps; this is
open.

Run 36: both rst_n bypasses from kit cells again (the top only)
---------------------------------------------------------------

The top's sign-off of run 35 found the raw ``rst_n`` at 1,226 clock gate
enables with ``test_mode`` low, through the OA222 that synthesis made of
the core reset synchroniser's bypass. Run 34 had tried the cure that served
the ring reset, the bypass built from kit cells, and its repair at global
route had failed; run 36 tries it again on run 35's flow, with the map
loop's region, on the same block. Synthesis gives 89,385 cells (run 35:
88,443), the same netlist as run 34's.

.. code-block:: text

   top    placement -30.9 ps (TNS -7.6 ns; run 35: -241.8 ps and -38.2 ns)
          clock tree -61.7 ps func, -120.6 ps capture (TNS -267 ns)
          global route repair: 11,069 buffers in 10,281 nets (run 34: 79,018 in 60,360);
          3,509 tracks over the adjusted capacity, all with free tracks; -76.6 ps (TNS -20.7 ns)
          after fillers func_ss -87.1  capture_ss -87.1  shift_ss +203.6
          hold +7.5 ps at FF (all modes); TNS -21.0 ns (run 35: -139 ns)
          SRAM clocks SS -3.3 to +23.9 ps, FF -10.6 to +5.7 ps; router 0 violations

Repair at global route stayed normal this time. Run 34 differed from run 36
only in the map loop's region and the held port buffers, so the region's
placement is the likely reason, but no run isolates it. The reset crossing
passes on this layout, and the top's setup miss fell from 224.2 ps to 87.1
ps in the flow's timing. Why it fell that far is not traced: with the
bypass a kept cell, synthesis mapped the whole top differently (the cell
mix changes throughout), so the two layouts differ everywhere. Synthesising the RTL with the comments of the committed file
gives the same netlist byte for byte, so the layout is the committed RTL's.

Runs 37 to 41: the registers' scan_en tree held from repair (the top only, not kept)
------------------------------------------------------------------------------------

The sign-off of run 36 found 2,091 scan enables that miss capture at SS,
the worst -80 ps at the map banks' write-data registers. The flow's own
timing of the same layout shows them too (-69 ps), but it cannot mend
them, since the registers' tree is held from the clock tree stage on. At
placement the tree is free, and setup repair rebuilds it against ideal
clocks into chains of leaf buffers (22 levels at run 36); once the tree is
built the map's gated registers take the clock about 75 ps before the
register that the port budgets count from, and the chains no longer fit.
Five runs tried to keep a better tree.

.. list-table::
   :header-rows: 1

   * - run
     - registers' scan_en tree
     - capture at placement (ideal clocks)
     - after fillers, SS
   * - 36
     - median tree of the scan stitch, free through placement
     - -30.9 ps (all modes)
     - func -87.1, capture -87.1 ps
   * - 37
     - the same tree held as built
     - -1,060 ps (stopped)
     -
   * - 38
     - held after electrical repair
     - -1,779 ps (stopped)
     -
   * - 39
     - free, with scan_en timed 80 ps later at placement only
     - -199.8 ps against 380 ps (stopped)
     -
   * - 40
     - compact tree with repeaters every 60 um, held as built
     - -333.8 ps
     - func -91.4, capture -188.2 ps
   * - 41
     - the same, nodes placed from the port down, paths around the block
     - -226.2 ps
     - func -102.6, capture -192.4 ps

The median tree held as built had leaf nets across the block's width
(96.8 fF, 382 ps of slew at a leaf) and a root at the die's centre, with a
349 ps stage below it. Electrical repair then shrank its root to a BUFx2
and strung chains of BUFx2 along its nets. Setup repair, given 80 ps more
to find, built longer chains again. The compact trees are electrically
sound, but the farthest registers lie about 600 um from the ``scan_en``
pin, and with repeaters at about 0.67 ps/um in placement's wire estimate
the path from the pin takes some 750 ps against about 530 ps that capture
leaves it. Runs 40 and 41 also carried the global-route change of run 42,
which is what moved their functional paths. None of these trees was kept.
The capture miss stays open: the tree that repair builds at placement
needs to see the clock latencies that the built tree will give (runs 43
and 44 tried that after the clock tree), or the ``scan_en`` budget needs
to be set again from the die's size.

Run 42: less of M6 and M7 held back at global route (the top only)
------------------------------------------------------------------

Over the map field the SRAMs take M1 to M4, so M6 is the only horizontal
layer there, and every east port's queue wires to the block cross the field
on it. Run 36's global route put most of its overflow on M6 (1,287 of 2,175
in the final congestion report), and one queue wire of port 5 took 168 um
of wire for 22 um of distance around it. M6 and M7 hold no cell pins, so
the top now holds back 10% of them (``upper_layer_adjustment``) in place of
a quarter. Placement and the clock tree are run 36's, byte for byte.

.. code-block:: text

   top    global route 772 tracks over the adjusted capacity (run 36: 3,509), M6 176 (1,287);
          9,823 buffers in 9,392 nets by repair; -99.98 ps func, -96.4 ps capture
          after fillers func_ss -67.7  capture_ss -70.0  shift_ss +103.1 ps
          (run 36: -87.1, -87.1, +203.6); TNS -52.7 ns (run 36: -21.0 ns)
          hold +7.8 ps at FF (all modes)
          SRAM clocks SS -7.7 to +16.0 ps, FF -12.9 to +5.1 ps (run 36: up to +23.9 ps)
          router 0 violations

The worst setup miss fell by 19.4 ps and the map SRAMs' clocks now lie
within the specification's 20 ps, but more endpoints miss by a little, so
the total negative slack grew. Capture now fails mostly at the map's
scan enables (-73 ps in an SS-only session of our own), which the registers'
scan_en tree sets (runs 37 to 41). Run 42 is the top's layout of record.

Runs 43 and 44: the enable trees left to repair after the clock tree (the top only, not kept)
---------------------------------------------------------------------------------------------

Two more trials on run 42's placement and global route changed only what the
clock tree stage holds of ``scan_en``. Run 43 held the port buffer, its net
and the gates' test enable tree, and left the registers' tree to repair.
Run 44 held only ``scan_en``'s net, the port buffer and its net, and left
both trees to repair.

.. code-block:: text

          after fillers, SS           func     capture   TNS       SRAM clocks SS
   run 42 (registers' tree held)      -67.7    -70.0     -52.7 ns  -7.7 to +16.0 ps
   run 43 (gates' tree held)          -58.5    -70.3     -71.8 ns  -4.0 to +19.3 ps
   run 44 (neither held)              -96.1    -145.6    -563.6 ns -3.9 to +20.4 ps

In run 43 the registers' scan enables improved (worst -62.5 ps in an SS
session of our own, against -73.1 ps on run 42), but the gates' test
enables, which no repair now reached, missed by 74.2 ps. In run 44 the
clock tree stage left capture at -445 ps before repair, and repair did not
recover it. Neither was kept: run 42's tree, built by placement's repair
and held from the clock tree on, is still the best of the eight trees tried
(runs 36 to 44).

Run 45: the block's views with its test pins, the top synthesised on them (RTL of run 42, not kept)
----------------------------------------------------------------------------------------------------

The block's Liberty views had been written under its functional
constraints, where ``scan_en`` is held at 0, so they carried no arc at
``scan_en`` or ``scan_in``, and the top's capture and shift timing never saw
the block's needs there. The top's synthesis had also never read the
block's slow view. Run 45 writes the block's views under its capture
constraints and passes the slow view to the top's synthesis, on the RTL of
run 42 (commit a458db9). The block's layout has run 35's figures. The top
synthesises to 89,919 cells (run 36: 89,385).

.. code-block:: text

   block  after fillers func_ss +15.4  capture_ss +10.9 ps, hold +11.1 ps at FF (run 35's)
          scan_en setup at the block's clk pin 131 to 194 ps, hold 168 to 211 ps (SS view)
   top    placement -96.8 ps func, -190.3 ps capture
          clock tree -179.9 ps func, -252.8 ps capture
          after fillers func_ss -124.6  capture_ss -268.4 ps, TNS -736.5 ns

The top's own timing now shows ``u_store/scan_en`` at -163.7 ps in capture
at SS (an SS session of our own on the routed netlist). The block's pin
lies 26 um above the ``scan_en`` port, but placement repair had hung it
under six buffers of the registers' tree. With the port 300 ps after the
mean clock arrival and the block's clock pin 172 ps into the tree, the pin
has about 55 ps for the port buffer and its wire. The registers' tree had
23 levels and 1,568 buffers, about 720 ps from the port to the farthest
scan enables, against run 36's placement, which met capture at -30.9 ps.

Runs 46 and 47: the block's scan_en pin held, and the views without test pins (the top only, not kept)
-------------------------------------------------------------------------------------------------------

Run 46 held the port buffer's net with the block's pin and both tree roots
on it, from placement on. That kept repair off the wire from the port to the
roots at the die's centre, which then took 570 ps: placement -295.9 ps in
func and -671.7 ps in capture. It was stopped after the clock tree. The
kept form (commit d581882) holds a short net, the port buffer, the block's
pin and one BUFx16f beside them, which drives the two tree roots on a net
that repair may buffer.

Run 47 placed run 45's top on block views written the old way, without the
test arcs: placement -285.2 ps in func. Only the block's Liberty differed
from run 45, whose placement gave -96.8 ps, so the top's placement moves by
up to 190 ps on small changes of its timing inputs, and a single run tells
little about a change of the flow.

Run 48: both levels on the new RTL (RTL of 877ae48, flow of 28c3f97)
---------------------------------------------------------------------

The RTL changes of this run are the boundary strength rule and the record's
14-bit vectors in the store's banks, and the bounded wait of an update at a
map bank. The block's views carry its test pins (run 45), the top places the
block's ``scan_en`` pin on a held short net (run 46), and the ECO stage
releases a held ``scan_en`` net where hold misses on it.

.. code-block:: text

   block  synthesis 95,362 cells (run 35: 93,144); placed 108,328 cells, 15,919 um2
          after fillers func_ss +15.6  capture_ss +9.4  shift_ss +8791.8 ps
          hold +10.2 ps at FF (all modes); router 0 violations
          SRAM clocks SS -22.8 to +12.0 ps (misses the 20 ps by 2.8), FF -15.4 to +8.1 ps
   top    synthesis 90,364 cells; placement -181.0 ps (func, and worst in capture)
          clock tree -101.9 ps func, -170.4 ps capture, capture hold -40.2 ps
          global route: 6,963 hold buffers; -238.3 ps; 641 tracks over the adjusted capacity
          ECO: one held scan_en net released, hold at FF from -4.7 to +9.1 ps
          after fillers func_ss -168.9  capture_ss -214.2  shift_ss +157.0 ps; TNS -1,250 ns
          hold +9.1 ps at FF (all modes); router 0 violations
          SRAM clocks SS -20.9 to +16.1 ps (misses by 0.9), FF -17.5 to +5.5 ps

The block still meets every mode; its new strength logic keeps more than
180 ps at synthesis. The top is worse than run 42 in both modes. From an SS
session of our own on the routed netlist (sign-off has the figures of
record), the worst ends are:

.. code-block:: text

   func     scan_out[13]                                   -168.9 ps  ring_clk tail of chain 13
            u_ring.u_request_sync.stage1[0]/D              -167.3 ps  ring_clk to clk, max_delay 952
            u_dispatch.table_address[2]/D                  -147.4 ps  port 7's table request
            u_map.g_bank[0].map_bank.read_entry[2]/D       -146.4 ps  port to map bank
   capture  u_map.g_bank[15].map_bank.query_after[2]/SE    -207.6 ps  registers' scan_en tree
            u_port5.queue_entry[20]/SE                     -199.0 ps  registers' scan_en tree
            u_store/queue_push[3]                            -1.8 ps  port 3's transport register

The ring paths carry the hold buffers that shift needs, where ``clk`` and
``ring_clk`` are timed as one clock and the ``clk`` tree is some 500 ps
longer than the ring's; in func the same paths are bounded at 952 ps, and
hold repair at global route overshot that bound. The other func misses are
the long wires from the west and east ports into the map and the
dispatcher, as in runs 36 to 42, on a placement that came out worse. In
capture the registers' ``scan_en`` tree again decides, while the block's
``scan_en`` pin, now beside the port, misses by 26.8 ps in capture at SS:
hold repair put 90 ps of hold cells between the port and its buffer to
meet the block's hold arc at FF. Run 48's block is the block's layout of
record. Sign-off's crossing check failed on its top: chain 13's ``clk``
segment ended on ``u_ring.u_request_sync.stage1[0]``, which then fed the
lockup latch ahead of the ``ring_clk`` flops.

Run 49: the segment ahead of a lockup latch kept off a synchroniser (the top only, commit d5ca245)
-------------------------------------------------------------------------------------------------

Scan stitching now keeps the end of the segment ahead of a lockup latch, as
well as the chain's own end, off a synchroniser's first stage. Global
placement comes before stitching, so only repair and what follows differ
from run 48. The block is run 48's, unchanged.

.. code-block:: text

   top    placement -172.2 ps (func, and worst in capture)
          clock tree -149.5 ps func, -176.2 ps capture, capture hold -32.8 ps
          global route: 5,169 hold buffers; -176.2 ps; 636 tracks over the adjusted capacity
          ECO: no held net released
          after fillers func_ss -118.6  capture_ss -179.4  shift_ss +141.9 ps; TNS -865 ns
          hold at FF +9.7 ps (func, shift), +1.9 ps (capture); router 0 violations
          SRAM clocks SS -4.9 to +41.0 ps (misses the 20 ps by 21.0), FF -10.0 to +15.1 ps

The same repair on a netlist that differs in three scan nets gave 50 ps
less of func miss and 35 ps less in capture, which again shows how much the
top's result moves between nearly equal runs. One SRAM's clock now arrives
41 ps after the registers' mean at SS, since the clock tree was built on a
different placement of repair buffers. Run 49 is the top's layout of record.

Run 50: hold buffers kept out of the ECO stage's slew repair (the block only, commit 56d07a5)
---------------------------------------------------------------------------------------------

The block's sign-off on run 48 read seven pins over the 0.32 ns slew limit
at SS. All seven sat on HB1xp67 cells that the ECO stage's slew repair had
inserted as buffers, because the stage freed the hold buffers at its start.
Such a cell drove a detailed-routed wire of 15 fF to 0.355 ns in the flow's
own parasitics, which the repair had judged on the incremental global
route's estimate. The ECO stage now frees the hold buffers just before its
hold repair, and the block was rerun from the ECO stage on run 48's route.

.. code-block:: text

   ECO slew repair   run 48: 18 resized, 7 HB1xp67 inserted   run 50: 17 resized, 1 BUFx2 inserted
   after fillers     func_ss +15.6  capture_ss +9.5  shift_ss +8791.8 ps, hold +10.3 ps at FF
   slew at SS        no cell pin over 0.32 ns in the flow's parasitics (worst hold23053/Y 0.283 ns)
   router            0 violations; SRAM clocks as run 48

The block's Liberty views changed in their last digits, so the top was
built again on them (run 51). A build from a clean clone gave the same
final DEF, byte for byte. Run 50 is the block's layout of record.

Run 51: the top on run 50's views (commit 56d07a5)
--------------------------------------------------

Nothing in the top's RTL or scripts changed apart from the ECO stage's hold
buffers, but synthesis read the block's new slow view, so every stage ran
again.

.. code-block:: text

   top    synthesis 89,830 cells; placement -43.3 ps capture, -32.9 ps func
          clock tree -115.0 ps func and capture, hold -79.5 ps before repair
          global route: 7,075 hold buffers; -81.8 ps; 1,026 tracks over the adjusted capacity
          ECO: no held net released
          after fillers func_ss -17.0  capture_ss -92.2  shift_ss +209.6 ps; TNS -138.6 ns
          hold at FF +9.4 ps (all modes); router 0 violations
          SRAM clocks SS -9.7 to +24.9 ps (misses the 20 ps by 4.9), FF -10.4 to +6.6 ps

Against run 49 the top gains 101.6 ps in func and 87.2 ps in capture. No
cause in the top's own inputs explains that much: it is the same
sensitivity to small changes of the timing inputs that runs 45 to 49
showed, this time in the good direction. Run 51 is the top's layout of
record.

Run 52: the block on the level-6 boundary record (commits a91fab7, 353b1e2)
-------------------------------------------------------------------------

The bank now compares eight 16-bit vector components, two slots for each
8x8 partition, in place of sixteen 14-bit ones (doc/interface.rst, record
layout): 16 comparators in place of 32, and 128 bits a record into the
strength stage in place of 224. Synthesis gives 92,486 cells and 20,896
flops (run 50: 95,362 and 21,472). The ECO stage gains the SRAM clock step
(flow/sram_clocks.tcl), which found every SRAM within 15 ps and made no
edit.

.. code-block:: text

   placement      -12.5 ps (run 50: -16.8), 104,966 cells, SLVT 4.4 %
   clock tree     func -57.6, capture -54.8 ps before repair
   global route   func +14.9, capture +16.4 ps, hold +9.0 ps at FF
   after fillers  func_ss +24.3  capture_ss +24.5  hold +9.9 ps at FF; router 0 violations
   SRAM clocks    tree SS -2.2 to +13.7 ps; routed SS -6.2 to +7.3 ps, FF -5.5 to +1.5 ps

Against run 50 the block gains 8.7 ps in func and 15.0 ps in capture, and
its SRAM clocks come back inside the 20 ps (run 50: -22.8 ps at SS). Both
gains come with the new placement of the smaller netlist, not with a change
of the tree or of the new step: the tree put the store SRAMs within 14 ps,
as it did on run 50 (-6.3 to +9.0 ps), and routing moved them less this
time. Run 52 is the block's layout of record.

Trees with repeaters for the top's scan_en (not kept)
-----------------------------------------------------

Run 51's capture miss lies on the registers' ``scan_en`` tree: from the
port to ``u_port4.forward_bound[13]/SE`` the path crosses 20 buffer stages
(574 ps against about 485 ps). The tree that stitching builds has 7 levels
and 1,275 buffers, but its upper nets run unbuffered over up to 200 um;
electrical repair then strings them with chains (55 buffer levels after
repair_design, 26 after setup repair, on run 51's floorplan). Four probes of
placement on run 51's floorplan (scripts not kept) built the tree with
repeaters on every net longer than a span and held it from electrical
repair:

.. code-block:: text

   span 60 um, LVT, repeaters on the straight L     worst capture -95.9 ps after setup repair
                                                    (the flow's own tree on the same floorplan: -103.5 ps)
   span 90 um, buffers kept out of macros           a repeater's net of 81.6 fF round the store
   and runs and parts cut at gaps over 20 um        the worst SE pin at 1,652 ps after electrical repair
   span 70 um, SLVT, paths routed round the store   stages of 40 to 60 ps; -707 ps in capture at placement

Each stage of the large buffers took 40 to 60 ps at SS, against about 25 ps
for the BUFx6f stages that repair builds, so the trees with fewer stages
were slower. None was kept. The distance itself decides: the farthest
registers stand some 660 um from the test group's pins, which leaves about
0.73 ps a micron for a path that takes about 0.87 in the repaired tree.

Run 53: the top on run 52's views, ``scan_en`` at the middle of the south edge
------------------------------------------------------------------------------

The top's ``scan_en`` pin moved from the test group (x 74.1 um) to the
middle of the south edge (x 214.9 um), so that no register lies more than
about 520 um from it; the block's ``scan_en`` pin stays at x 74.1, on the
port buffer's net. Everything else is run 51's flow on the new RTL and the
block's new views.

.. code-block:: text

   top    synthesis 90,129 cells; placement -96.3 ps (func and capture: u_port3.table_request
          to u_dispatch.table_address, the map's loop); scan_en paths not among the 20 worst
          clock tree -132.1 ps func, -132.4 ps capture
          global route: 6,447 hold buffers; func -122.9, capture -142.2 ps;
          514 tracks over the adjusted capacity (run 51: 1,026)
          after fillers func_ss -73.2  capture_ss -79.3  shift_ss +141.6 ps; TNS -38.8 ns
          (run 51: -138.6 ns); hold at FF +9.1 ps; router 0 violations
          SRAM clocks SS -3.5 to +36.3 ps, FF -9.5 to +14.5 ps

An SS session of our own on the routed netlist (sign-off has the figures of
record) puts the worst ``scan_en`` end at ``u_port1.slice[31]/SE``, -61.7 ps
(run 51: ``u_port4.forward_bound[13]/SE``, -88.8 ps in the same session).
The tree is still the one that repair strings (19 buffer levels), and the
worst ends are now the west port's registers, at the other far corner. In
capture the worst path is now the functional one, ``core1_evt_data[13]`` to
``u_port1.evt_pin[28]`` (-79.4 ps), whose input wire crosses the west strip
to a pin register that placement put some 300 um from its pin, as in run 51.

Two map SRAMs under clock gate copies arrived late: bank 11 at +36.3 ps and
bank 13 at +32.9 ps at SS (+14.5 and +13.1 at FF), already on the global
route (+34.7 ps) after +20.2 ps at the clock tree. Each hangs on a leaf
buffer right below a gate copy. The ECO stage's SRAM step of this run
tried, for a late SRAM, to feed its leaf from above its parent buffer (for
these two the parent is the gate, so that was not tried) and then a
stronger leaf buffer, which read no earlier on estimates; it changed
nothing for them. For bank 12 (+15.9 ps) it tried the feed from above,
which read +34.7 ps, and undid it. Run 53 is not kept.

Run 54: run 53 with late SRAMs' gate copies a stage higher (the top only)
-------------------------------------------------------------------------

The ECO stage now moves the clock gate copy above a late SRAM's leaf one
stage up the tree, to the net above the buffer that drives it, where that
buffer's delays say that the SRAM then lies within 15 ps at SS and FF; the
copy's registers move with it. The step decides on those delays alone and
edits once, since an edit tried and undone leaves its nets to be routed
again. Run 53's route was taken as it stood.

.. code-block:: text

   ECO    bank 11: copy59 above clkbuf_leaf_39_clk, expected SS -5.1, FF -8.8 ps
          bank 13: copy106 above clkbuf_leaf_39_clk, expected SS -8.1, FF -9.2 ps
   after fillers func_ss -98.1  capture_ss -79.3  shift_ss +141.6 ps; TNS -38.8 ns;
          hold at FF +9.1 ps; router 0 violations
          SRAM clocks SS -3.6 to +18.3 ps, FF -9.5 to +8.0 ps

The SRAMs now meet the specification's 20 ps at both corners. The flow's
final report, which loads SS and FF in one session, puts func at -98.1 ps;
an SS session of our own on the same netlist and parasitics finds the
worst func end at ``u_port1.evt_pin[28]`` (-79.4 ps, as in run 53) and the
worst ``scan_en`` end at ``u_port1.slice[31]/SE`` (-77.9 ps). Sign-off times
one corner at a time and gives the figures of record (runs/signoff.rst).
Run 54 is the top's layout of record.

Causes of the top's figures between runs 51 and 54
---------------------------------------------------

Run 54 lost ground against earlier runs in several figures. We traced each
one on the routed layouts of runs 51 and 54 (``build/sch`` kept from both
runs), in SS sessions of our own and in a session that loads SS and FF
together as the flow's final report does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - cause
   * - func at sign-off, -39.2 ps (run 51) to -96.0 ps (run 54)
     - The worst path is ``core1_evt_data[13]`` to ``u_port1.evt_pin[28]``.
       In run 51 the first global placement left port 1's event pin
       registers in the north and west strips (x 23 to 250 um), and its
       worst input path read -19.3 ps and its worst path onward to the map
       -17.0 ps in our SS session. In run 54 that placement put them east of
       the block (x 248 to 254 um), where the map loop's region held them,
       while the last gate ahead of ``evt_pin[28]`` stayed west of the
       region's line, at (184, 285) in the north strip. The input wire ran
       north up the west strip, east along the north strip to x 248, down to
       the first gates at y 208, back up to that gate and down again to the
       register at (248.5, 219): about 550 um in 22 stages, -79.4 ps in our
       SS session (-3.7 ps onward to the map). The register's clock came 80
       ps before the mean arrival that the input budget counts from.
   * - the same in the flow's report, -73.2 ps (run 53) to -98.1 ps (run 54)
     - The data path is the same in both runs (-79.4 ps in an SS session).
       The input budget counts from the register nearest the clock's mean
       arrival at every loaded corner (sign-off's helper). With SS and FF
       loaded together the chosen register clocks at 555.4 ps at SS, against
       536.6 ps for the one chosen with SS alone, and run 54's ECO edit (two
       clock gate copies a stage higher) changed the FF arrivals that pick
       it. Sign-off, one corner a run, chose a register at 550.7 ps and read
       -96.0 ps.
   * - flat into the block, -6.5 ps (run 51) to -16.7 ps (run 54)
     - Port 6's ``queue_push`` register stood at (355, 86) in the map field,
       and its wire climbed to y 150 and ran west to the block's pin at
       (224, 154): 268 ps from its clock pin against 250. Placement of the
       east ports' registers moves from run to run; the top's own timing
       against the block's view read -16.4 ps on the same path.
   * - capture at sign-off, -83.6 ps (run 42) to -96.0 ps (run 54)
     - The same functional input path as in func. The worst ``scan_en`` end
       improved to -61.6 ps (run 53, pin at the middle of the south edge).
   * - ``scan_out[13]``, -13.3 ps (run 51) to -29.4 ps (run 54)
     - Chain 13 ends on the ring node's ``ring_clk`` flops at the north-east
       corner, and the pin stood in the test group at x 91 um, about 520 um
       of wire away. In shift the pin holds against the core clock's mean
       arrival, about 250 ps after the ring flops' clock at FF, so repair
       adds hold cells to that path; in function the same path is bound to
       652 ps. Run 54's ECO stage added three more hold cells on it
       (``hold112679`` to ``hold112681``, 170 ps at SS), and the path read
       681.4 ps at sign-off.
   * - a crossing at -15.6 ps in func (run 54; +12.4 ps in run 51)
     - ``u_ring.config_request`` to ``u_ring.u_request_sync.stage1[0]``
       carried 0.83 ns of hold cells, put there for shift mode, where the
       ring flops' clock comes about 275 ps before the core flops' and the
       D pin's hold check is timed although ``scan_en`` selects SI. The
       crossing's 952 ps bound in function then missed.
   * - VSS drop, 1.09% (run 51) to 1.27% (run 54)
     - The worst node moved from a hold buffer at (2.4, 278.1) to an input
       buffer at (2.5, 144.2), both at the west edge. The top's rails were
       M1 alone, 0.018 um wide, and the west strip's cells draw their
       current along them to the first VSS strap's stacks at x 7.0 um; the
       node's current and its neighbours' changed with placement.

Run 55: the west ports' input cones kept whole, M2 rails, scan_out[13] under the ring (the top only)
-------------------------------------------------------------------------------------------------------

Four changes, each for a cause above:

- ``flow/sch/regions.tcl``: a gate in the input cone of a west port's pin
  register joins the map loop's region when a register that it feeds lies
  east of the line, and stays out otherwise, so a cone is no longer split
  across the block.
- ``flow/sch/pdn.tcl``: M2 rails on the M1 rails, tied by V1 along their
  length, as in the block.
- ``flow/sch/pins.tcl``: ``scan_out[13]`` on the south edge at x 323.9 um,
  below the ring's pins.
- ``flow/constraints/sch_shift.sdc``: in shift, hold is no longer checked
  from ``ring_clk`` registers into the D pins of ``clk`` flops, which take
  SI there.

A first try of the cone rule kept every cell of the west ports' input
cones out of the region. The incremental placement then pushed port 1's
event pin registers and their gates into one column at the region's edge
(x 248 um), and placement read -252.2 ps at ``u_port1.evt_pin[7]``; it was
not kept.

.. code-block:: text

   top    placement -89.3 ps (the map loop, u_port2.evt_buffered to bank 0's read_entry)
          clock tree -69.2 ps func, -103.0 ps capture
          global route func and capture -116.9 ps; 903 tracks over the adjusted capacity (run 54: 514)
          after fillers func_ss -62.1  capture_ss -79.9  shift_ss +185.1 ps; TNS -120.5 ns
          hold at FF +7.7 ps; router 0 violations
          SRAM clocks SS -6.0 to +22.7 ps (banks 13 and 14 late, on leaves below no clock gate)

In an SS session of our own the worst func paths are the map loop (-62.1
ps) and port 1's event input (-59.6 ps, against -79.4 in run 54), the
crossing into ``u_request_sync`` meets with 744 ps to spare, and
``scan_out[13]`` still misses by 16.5 ps: the path now runs 303 um straight
down, but repair built it of 20 small buffers and hold cells (668.5 ps). In
capture the worst end is ``scan_en`` at ``u_map.query_delay[0][38]/SE``,
-106.9 ps (the tree has 21 levels). The M2 rails raised global-route
overflow from 514 to 903 tracks; detailed routing ended clean.

Run 56: the tool's repair settings and the ring clock delayed (the top only, not kept)
---------------------------------------------------------------------------------------

Run 55's repair stopped with 26,000 um2 of the core free, pricing 1% of the
period at 0.9% of area. Run 56 gave the tool's own repair settings a
higher price of period, closing of ends within reach and room for long late
wires (a settings file in ``tools/``, read after the floorplan), and added
the ring clock's root delay below. The settings reached the first global
placement too, which came out different:

.. code-block:: text

   top    placement func -56.5, capture -132.6 ps (scan_en tree of 22 levels)
          global route func -186.5 ps
          after fillers func_ss -117.5  capture_ss -176.4 ps; TNS -158.1 ns
          worst: capture scan_en at u_map.g_bank[1].map_bank.sram_write_data[31]/SE -194.1 ps,
          func u_dispatch.table_address[0] -117.5 ps; scan_out[13] +160.2 ps

The ring clock's delay did what it was for (``scan_out[13]`` +160.2 ps).
The repair settings were not kept, and run 57 takes the delay alone.

Run 57: run 55 with the ring clock's root delayed (the top only)
----------------------------------------------------------------

Run 55's placement, taken as it stood, with ``flow/clock_roots.tcl`` after
the tree: 25 buffers ahead of ``ring_clk``'s root bring the ring flops' mean
arrival to 529.6 ps against ``clk``'s 531.5 ps at SS.

.. code-block:: text

   top    clock tree -71.1 ps func, -102.9 ps capture; 3,283 ends short of hold before repair
          global route -130.8 ps func; 896 tracks over the adjusted capacity
          after fillers func_ss -84.1  capture_ss -84.4  shift_ss +119.3 ps; TNS -97.0 ns
          hold at FF +8.3 ps; router 0 violations
          SRAM clocks SS -10.5 to +23.4 ps (bank 13 late, on a leaf below no clock gate),
          FF -10.8 to +6.8 ps

In an SS session of our own ``scan_out[13]`` now meets with 152.4 ps
(499.6 ps against 652 ps), and the crossing into ``u_request_sync`` with
663 ps. The worst func path is port 1's event input again,
``u_port1.evt_pin[7]``, -83.9 ps, and in capture the same input reads
-103.6 ps and the worst ``scan_en`` end -91.9 ps
(``u_map.query_delay[0][38]/SE``). Run 55 on the same placement read -59.6
and -106.9 ps there: the tree and the repairs after it differ, and with
them the event input's wire and its register's clock. Run 57 is the top's
layout of record, for its ``scan_out[13]``, its crossings and its grid;
its func and capture figures are no better than run 54's.
