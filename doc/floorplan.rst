SCH floorplan
=============

SCH is placed as one flat block with 26 SRAM macros. The heavy traffic is
the eight 272-bit record paths from the ports to the boundary store, so the
store sits in the middle, the macroblock map in two fields beside it, and
the port logic in strips along the west and east edges, next to the cores'
pins. The scripts in ``flow/`` find every macro, pin and flop by query, so
the layout follows the netlist. Settings are kept in ``flow/setup.tcl`` by
stage of the flow.

Outline
-------

The core is a rectangle 1.4 times as wide as high, sized for 55%
utilisation (standard cells and macros over the core) from the synthesised
netlist. The floorplan stage computes it from the netlist, then rounds
the width up to 40 sites and the height up to an even number of rows. The
outline was sized once at the first synthesis and again at RTL freeze, and
the RTL freeze numbers are now fixed as ``core_width`` and ``core_height``
in ``flow/setup.tcl``, so the pins and macros stay where the top level
expects them. Cleared, the two settings are computed again.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - first synthesis
     - RTL freeze (outline)
   * - standard cells
     - 15,000 um2
     - 22,778 um2 (147,771 cells, 37,118 registers)
     - 25,066 um2
   * - macros
     - 45,538 um2
     - 45,538 um2
     - 45,538 um2
   * - core area at 55%
     - 110,069 um2
     - 124,211 um2
     - 128,371 um2
   * - core (rounded)
     - 393.12 x 280.80 um
     - 419.04 x 298.08 um
     - 425.52 x 302.94 um (54.8%)
   * - die (2.16 um margin)
     - 397.44 x 285.12 um
     - 423.36 x 302.40 um
     - 429.84 x 307.26 um, 132,073 um2

The macro area is 16 x 16.72 x 84 (map), 8 x 33.25 x 84 (store) and
2 x 16.72 x 21.6 (slice table). At RTL freeze, with two boundary-store banks,
the cells came out at 1.67 times the planned area, so the core is 8.2%
wider and 7.9% higher than planned. Swapping the flops for scan flops adds
2,705 um2 and takes the floorplan from 54.7% to 56.9%.

Macros
------

Every macro has all its pins on its west edge, on M4, and obstructs M1 to
M4. Placed R0 its pins face west, mirrored (MY) they face east. Every macro
is placed so that its pins face a channel of logic, and two macros whose
backs meet stand 1.08 um apart. In the table, x is measured from the die's
west edge for the first synthesis.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - arrangement
     - x (um)
   * - west map field
     - banks 0 to 7
     - outer column R0 (banks 0 to 2, facing the port strip), middle
       column MY and inner column R0 (banks 6 and 7) facing each other
       across 20 um
     - 27.6, 45.4, 82.1
   * - boundary store
     - 8 macros
     - two rows of two facing pairs (MY then R0, 18 um apart), the
       crossbar queues, arbiters and window in the channel between the rows
     - 124.2 to 294.3
   * - east map field
     - banks 8 to 15
     - inner column MY (banks 14 and 15) facing the middle column R0, outer
       column MY facing the port strip
     - 308.1, 344.8, 362.6
   * - slice table
     - two halves
     - facing pair (14 um apart) above the store, 10.8 um below the north
       edge so that the wires of the north pins pass above it, beside the
       dispatcher and the ring node
     - centred on the store

The map columns hold three slots of 84 um each, 1.08 um apart, centred
vertically (254.16 um tall). The inner columns fill only their lower two
slots. In the east the empty slot holds the keep-out, in the west it leaves
room for the logic between the map and the store.

The store's rows are 0.15 of the core height apart (44.7 um), and the pair
of rows is centred vertically, which leaves 42.7 um above it for the slice
table, dispatcher and ring node and as much below for the task merge. The
store's macros are taken in name order, so with two banks the south row
holds bank 0 and the north row bank 1. The store ends 2.16 um west of the
keep-out. What is left in the west (50.8 um) is split evenly between the
west port strip and the channel between the map and the store. The east
port strip takes what is left in the east (41.9 um).

Keep-out
--------

A square of 40 x 40 um is kept free of cells and low wires, centred
at three quarters of the core's width and height (a quarter in from the
north and east edges). It is a placement blockage and a routing obstruction
on M1 to M4. The rows that cross it are cut at its edges, so no rails or
taps are drawn inside it either. It falls into the empty top slot of the
east inner map column, and the east map channel is widened, where needed,
so that no macro comes within 2.16 um of it.

Channels
--------

The placer would fill the channels between facing macros with unrelated
logic and leave no room for the macros' pin escapes. Each such channel
carries a soft placement blockage, which keeps global placement out and
still lets the legaliser and repair put cells there. The logic that serves
a macro then sits at the mouths of its channel.
Rows within 2.16 um of a macro are removed, so no row piece beside a macro
is too short for a tap.

Pins
----

The pins sit on the edge that faces the unit they talk to.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pitch
   * - west
     - cores 0 to 3, 471 pins each
     - M4, M6 alternating
     - 0.152 um
   * - east
     - cores 4 to 7, 471 pins each
     - M4, M6 alternating
     - 0.152 um
   * - north
     - ``ring_out_*``, ``ring_in_*``, ``ring_clk``, ``ring_rst_n``,
       ``clk``, ``rst_n``, ``prs_desc_*``
     - M5, M7 alternating
     - 0.576 um
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, then
       ``pf_task_*``
     - M5, M7 alternating
     - 0.576 um

Each side is cut into four bands, one a core, 6 um in from the corners.
Core 0 and core 4 are northmost. A band of 71.5 um holds 471 pins, so pins
on one layer stand 0.304 um apart, 6.3 M4 tracks or 4.7 M6 tracks. Inside a
band the order runs north to south: record (``valid``, ``ready``, data bits
0 to 271), event (``valid``, ``ready``, bits 0 to 31), answer (``valid``,
bits 0 to 31), assignment (``valid``, ``ready``, bits 0 to 127). The north
and south groups run west to east in the order of the table, centred on the
store, 0.576 um (12 M5 tracks) apart. The floorplan stage writes the
result to ``build/sch/pin_order.txt`` (edge, index, layer, x, y, port) for
the decoder's top level.

Power grid
----------

The standard cells take their supply from M1 rails along the rows. VDD and
VSS straps on M9, 0.7 um wide, run north to south every 3.24 um, each net
every 6.48 um, and a via stack joins each strap to every rail of its net
that it crosses. M2 to M7 carry no straps and stay free for signals. Each
stack still blocks about its strap's width on the lower layers, about 22%
of the vertical tracks. The M9 straps are the block's supply pins, where the
top level feeds it.

The strap width follows from the stacks' pads, which are as wide as the
strap on each layer. M7 allows at most 640 nm across: with 0.8 um straps the
pads were 716 nm wide and broke that rule (M7.W.2, 6,372 markers in the
sign-off DRC of the layout of 39e227e). At 0.6 um the M5 pads are 480 nm
wide, an even multiple of M5's minimum width, which rule M5.W.3 forbids
(13,620 markers in the DRC of the layout of 9b51a8f). At 0.7 um the deck
finds no marker beyond a stock block's (layout of 4195a36, ``runs/signoff.rst``).

The pitch follows from the static drop. With each net every 12.96 um, the
rails between two stacks dropped up to 30 mV beside pairs of clock buffers
(3.7% on VDD and 4.3% on VSS in the sign-off of the layout of 4195a36,
against 2%). Halving the pitch quarters the rail's share of the drop and
halves each stack's current; an own estimate on the same placement
(``scripts/ir_estimate.tcl``, ``runs/layout.rst``, run 21) put the worst
node at 11.6 mV, and the sign-off of the layout of 7ce94a5 gives 1.36% on
VDD and 1.08% on VSS.

A macro grid joins the SRAMs' M4 supply pins to M9 through stacks and adds
M8 straps (1.6 um, every 8.64 um) over each map and store macro. M8 straps
over the rows did not work: a strap of one net covers the stacks of the
other net's rails, which then stay unconnected. The slice-table macros
(16.7 um wide) have a grid of their own with no straps: in the SRAM grid the
stacks reached their M4 supply pins at only four and three of the 28
crossings of each strap, and the macro dropped 6.7% on VDD and 7.5% on VSS
in the sign-off of the layout of 9b51a8f. Their own grid stacks every
crossing, and the table macros no longer appear among the worst nodes
(layout of 4195a36). Where a strap crosses an SRAM's west edge, the grid trims the
M5 pad of the stack onto the macro's pin to 480 nm, an even multiple of the
minimum width (M5.W.3, two markers in the DRC of run 23); the grid script
widens such pads by one minimum width. The stacks use a cut pitch of 0.114
um, which holds V6 and V8 to the deck's spacing. M8 and M9 get the resistance of the
extraction rules, since the platform's RC settings give them none.

The macros draw 1.2 mW (256x128), 2.0 mW (256x256) and 0.5 mW (128x64)
each, 36.2 mW together. The drop on each rail is judged at sign-off against
2% of the supply.

Taps
----

Tap cells stand every 50 um along each row and at each row end, offset by
25 um from one row to the next, so no cell is more than 25 um from a tap
along either of its wells, inside the 30 um rule.

Scan
----

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` flop
of the same drive and threshold voltage. Both have only a ``QN`` output, so
the function keeps its polarity, and ``SE`` goes to ``scan_en``. The six
flops of the three reset synchronisers have an asynchronous reset, which no
ASAP7 scan flop has, and they stay as they are and off the chains.

After global placement the scan flops are stitched into 16 chains by
location, as a placement-aware insertion orders them ("Scan Chain Insertion
with DFT Compiler", section Output Results, on reordering chains from a
scan DEF). The flops are cut into 16 groups of equal count by alternate
median cuts in x and y (four columns of four), and each group is walked in
a snake over bins of 16 rows. ``scan_in[i]`` feeds chain i, and its last
flop drives ``scan_out[i]`` in place of the tie that synthesis left there.
The chains therefore differ by at most one flop. With the first synthesis
they hold 2,319 or 2,320 flops.

The flops clocked by ``ring_clk`` form one segment at the head of the chain
nearest to them. A ``DLLx1`` lockup latch on ``ring_clk`` closes the
segment, so the chain changes clock once and the data crossing to the
first ``clk`` flop is held for half a cycle ("Scan Chain
Insertion with DFT Compiler", section set_scan_configuration, on mixing
clocks in a chain; "DFT Constraints for STA", section 12.5, part 2, on
lockup latches and shift hold). No chain ends on the first stage of a
synchroniser (``*stage1*``), so no metastable value reaches a scan output.
The chain lists are written to ``build/sch/scan_chains.txt``.

Repair during global placement buffers ``scan_en`` as one long net. The
stitching step takes those buffers out again and builds a tree. The SE pins
are cut into columns and runs of 24 along each column, and each run gets a
``BUFx4`` at its centre. Above those, the buffers are split in four by
medians in x and then in y, each driving at most six below it, with
``BUFx16f`` in the top three levels and ``BUFx8`` further down. Repair then
sizes the tree and adds repeaters to its long upper nets. In capture the
tree has about 530 ps (952 ps less 28.6 ps of uncertainty, 300 ps of input
delay and about 93 ps of SE setup) to reach the far corner, some 500 um of
wire from the ``scan_en`` pin.

Placement
---------

Placement and repair are timed in two modes at once, both at the slow
corner: the functional constraints and the capture constraints. In
capture, ``scan_en`` is timed as data at the functional period, so the
enable tree is sized by the same repair that serves the functional paths.
Global placement is timing driven at a target density of 0.55. Scan
stitching follows. Then every port is buffered, ``repair_design`` fixes
slew, capacitance and fanout and puts repeaters on wires over 100 um, and
``repair_timing`` repairs setup on ideal clocks. Port delays count from the
mean clock arrival, as the constraints set them. Detailed placement and
``check_placement`` close the stage.

The reports in ``build/sch/reports/`` give the worst setup slack by path
group and the 20 worst paths in each mode (``3_place_func.rpt``,
``3_place_capture.rpt``), and the cell count, area and threshold-voltage
shares (``3_place_cells.rpt``). The target is a worst setup slack of -48 ps
or better in both modes.

The picture ``build/sch/3_place.png`` is drawn by OpenROAD from the DEF,
with the supply wires left out and the placement density as a heat map
over the macros, since single cells are too small to show at 1200 pixels.

Checks
------

``scripts/check_floorplan.py`` reads a floorplan, placement or routed DEF,
the settings in ``flow/setup.tcl`` and the platform's LEF, and fails on
any of these. Given a placement or a routed layout, it also reads
``2_floorplan.def`` beside it for the utilisation band. The stage follows
from the file name (``2_*`` floorplan, ``5_*`` and ``6_*`` routed, else
placement) unless ``--stage`` names it.

.. list-table::
   :header-rows: 1

   * - rule
     - holds when
   * - utilisation
     - cells and macros over the core lie within 53% to 60% at the
       floorplan (55% from synthesis plus the scan flops) and at most 70%
       after placement and routing, taps, fillers and decaps left out
   * - keepout
     - no cell overlaps the keep-out, and no wire or via shape on M1 to M4
       enters it, power grid included
   * - pins
     - every signal pin lies on its edge as in the pin table
   * - layers
     - the top signal layer is M7, no pin, signal wire or signal via
       reaches above it, and every via is defined in the LEF or the DEF
   * - routing
     - in a routed layout, signal nets have wires
   * - slvt
     - after placement and routing, at most 25% of the standard cells are
       SLVT, counted from the DEF's components without taps, fillers and
       decaps
   * - macros
     - every macro is R0 or MY, and the 14 um in front of its pins hold no
       other macro and stay inside the core
   * - chains
     - every ``scan_in[i]`` reaches ``scan_out[i]`` in the DEF through
       buffers, scan flops and lockup latches, as ``scan_chains.txt``
       lists. There are 16 chains, no flop appears twice, none ends on a
       synchroniser's first stage, and the lengths lie within 5% of their
       mean

Macro positions are snapped to sites, so a channel is allowed to come out
0.11 um short. Every wire, via and patch of the nets and special nets is
read as its metal shapes: a wire is as wide as its layer's LEF width, or
its own width on a special net, and a via covers the metal of its LEF or
DEF definition.

The cases in ``tests/cases/floorplan/`` are small layouts with their own
settings: ``good`` must pass, and each ``bad_RULE_*`` case must fail on
that rule. A case with ``route`` in its name is checked as a routed
layout, with ``good.def`` as its floorplan. ``check_floorplan.py
--self-test tests/cases/floorplan`` runs them and fails if any case comes
out otherwise.
