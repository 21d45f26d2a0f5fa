SCH floorplan
=============

SCH is laid out in two levels. The boundary store ``sch_bstore`` is hardened
first, with its own outline, pins and power grid, and the top ``sch`` places
it as one macro against its west port strip. East of the block the top
keeps all 16 macroblock map banks in one field, with the slice table and the
dispatcher inside the field above the keep-out, and the port logic of cores
4 to 7 in a strip along the east edge. Two strips of the top run above and
below the block, the north strip and the south crossing channel. The
heaviest traffic is the eight 305-bit queue paths from the ports into the
store's central queues. Ports 0 to 3 reach the block's west edge straight
from their strip, and ports 4 to 7 reach its east edge across the map field.

The scripts in ``flow/`` find every macro, pin and flop by query, so the
layout follows the netlist. What both levels must agree on (the die, the
block's place in it, the power grid and the layers) is set once in
``flow/setup.tcl``, and each level's own settings, macros, pins and grid are
in ``flow/sch/`` and ``flow/sch_bstore/``.

Die
---

The die was sized for the flat design and frozen at RTL freeze, and the
split into two levels kept it. The core is a rectangle 1.4 times as wide as
high, sized for 55% utilisation (standard cells and macros over the core)
from the synthesised netlist, with the width rounded up to 40 sites and the
height up to an even number of rows. The RTL freeze numbers are fixed as
``top_core_width`` and ``top_core_height`` in ``flow/setup.tcl``, so the
pins and macros stay where the decoder's top level expects them.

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
wider and 7.9% higher than planned. All coordinates below are in um, from
the die's lower left corner unless they are said to be in the block.

Boundary store outline
----------------------

The block is 196.56 x 256.50 um (50,418 um2) and is placed R0 with its lower
left corner at (27.648, 25.92). Its place follows from the strips that the
top keeps around it:

.. list-table::
   :header-rows: 1

   * - edge
     - position
     - beyond it
   * - west
     - x 27.648
     - west port strip, 25.49 um wide (x 2.16 to 27.648)
   * - south
     - y 25.92
     - south crossing channel, 23.76 um tall (y 2.16 to 25.92, 88 rows)
   * - north
     - y 282.42
     - north strip, 22.68 um tall (y 282.42 to 305.10, 84 rows)
   * - east
     - x 224.208
     - a 5 um gap, then the map field (Top level)

The origin must lie on a multiple of 1.728 um in x and of 8.64 um in y.
These are the smallest steps at which the sites (0.054 um), the rows
(0.27 um) and the routing tracks of M2 to M7 (pitches 0.036, 0.048 and
0.064 um) of both levels coincide, so the block's pins lie on the top's
tracks and the placer leaves the block where the floorplan puts it. The
first floorplan asked for x 102.546, which is off this grid, and the placer
moved the block 18 nm to the nearest site. The outline and the origin are
``block_width``, ``block_height`` and ``block_origin`` in
``flow/setup.tcl``, which both levels read. The block's core lies 1.08 um
inside its outline, 194.40 x 254.34 um (49,444 um2).

The block cannot have the 55% of the flat design. Its synthesised netlist
is 92,680 cells (21,408 flops), 13,099 um2 of standard cells and 22,344 um2
of SRAMs (8 x fakeram7_256x256, 33.25 x 84 um), 35,443 um2 together. At 55%
that would need 64,400 um2, and the die leaves only about 50,400 um2 between
the port strip, the map field, the north strip and the south channel. So
the block takes what the die leaves, which is 72% of its core from
synthesis, counting the SRAMs, and 75% once the flops are scan flops and
the taps are in. Outside the SRAMs and their halos the rows hold
23,190 um2, of which the synthesised cells fill 57%.

The height came from routing. A first outline 237.6 um tall, with the slice
table still in the north strip above the block, gave 12,971 tracks of
global-route overflow at placement, all horizontal, in the channel between
the block's SRAM rows. With the table out of the north strip the block grew
to 256.5 um. The width comes from the SRAM rows (Inside the boundary store),
and the east port strip takes what the block and the map field leave
(Top level).

Inside the boundary store
-------------------------

Every SRAM has all its pins on its west edge, on M4, and obstructs M1 to M4.
Placed R0 its pins face west, mirrored (MY) they face east. The eight SRAMs
stand in two rows of two facing pairs, MY then R0, each pair's pins facing
an 18 um channel, where the registers that drive the SRAM inputs sit. The
rows stand against the south and north core edges, 3 um in, and the macros
are taken in name order, so bank 0 fills the south row and bank 1 the north
row. In the block's own coordinates:

.. list-table::
   :header-rows: 1

   * - item
     - x (um, in the block)
     - y (um, in the block)
   * - SRAMs of each row
     - 13.23 (MY), 64.48 (R0), 98.82 (MY), 150.07 (R0)
     - south row 4.08 to 88.08, north row 168.48 to 252.48
   * - SRAM pin channels
     - 46.48 to 64.48, 132.07 to 150.07
     - in each row
   * - channel between the rows
     - 1.08 to 195.48
     - 88.08 to 168.48 (80.4 um)
   * - routing bands of the top (M6)
     - 0 to 196.56
     - 26.08 to 66.08, 190.42 to 230.42

The rows are 170.1 um wide and centred, with 12.15 um of rows between them
and each side of the core. The channel between the rows holds the port
queues, the bank arbiters and record multiplexers, the set window and the
task merge, most of the block's cells. The queue pins of ports 0 to 3 enter
it from the west edge and those of ports 4 to 7 from the east edge, the set
pins come down into it from the north edge, and the task pins leave it to
the south. Keeping both SRAM rows against the core edges gives this channel
the whole height that the SRAMs leave, which its horizontal tracks need.

Routing bands
~~~~~~~~~~~~~

The block leaves M6 to the top in two bands, 40 um each, centred on its
SRAM rows (y 52.00 to 92.00 and 216.34 to 256.34 in the die). Over the
SRAMs the block needs no horizontal wires of its own, so the top's
west-east wires can cross the block there in a straight line (Crossing
wires). In the block's layout each band is a routing obstruction on M6 for
its signals. The obstruction is made after the power grid, so the grid's
stacks from the rails and the SRAM pins up to M9 still pass through M6 in
the bands. In the block's abstract M6 is blocked everywhere except in the
bands, and inside the bands only the grid's own M6 shapes stay blocked,
each grown by two spacings. A band holds 624 M6 tracks. The grid's shapes
take about 3% of their length, and 121 tracks of each band run across the
block with no shape on them. A wire on one of the others jogs around a pad.

Top level
---------

All 16 map banks stand in one field east of the block, in six columns of
three slots. A slot is 84 um tall and 1.08 um from the next, and the
columns (254.16 um) are centred vertically, with their slots at y 26.5,
111.6 and 196.8. Every map macro has its pins on its west edge, so the
columns form three facing pairs, MY then R0, and the pins of each pair face
an 18 um channel, which holds the map's logic for those banks. The field
starts 5 um east of the block and is 156.48 um wide (six macros of
16.72 um, three channels and two gaps of 1.08 um), so the east port strip
keeps 41.99 um (x 385.69 to 427.68). The macros are taken in name order,
column by column from the west and slot by slot from the south.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - orientation
     - slots, south to north
   * - 1
     - 229.2
     - MY
     - banks 0, 1, 2
   * - 2
     - 263.9
     - R0
     - banks 3, 4, 5
   * - 3
     - 281.7
     - MY
     - banks 6, 7, 8
   * - 4
     - 316.4
     - R0
     - banks 9, 10, and the table's high half above the keep-out
   * - 5
     - 334.3
     - MY
     - banks 11, 12, and the table's low half above the keep-out
   * - 6
     - 369.0
     - R0
     - banks 13, 14, 15

The map channels lie at x 245.9 to 263.9, 298.4 to 316.4 and 351.0 to
369.0. The keep-out falls over the top slots of columns 4 and 5, so those
two columns hold only two banks each. The slice table's two halves
(fakeram7_128x64, 16.72 x 21.6 um) take those slots above the keep-out, one
halo over its top edge (y 251.7 to 273.3), and face the same channels as
the banks below them. The dispatcher sits beside them, and the top's north
pins are centred on it.

The map is one field because of its request and grant loop. A query takes
six cycles (doc/spec.rst, Macroblock map), and its first cycle is a loop.
Each port's hold register beside the banks and the port's new query form the
port's offer, all 16 bank arbiters look at every offer, and the grant comes
back to the hold register and into the bank's input register. With the
banks, the arbiters and the hold registers in one field the loop stays
inside it (Why the block stands west).

Why the block stands west
-------------------------

The first floorplan put the block in the middle of the die, between two map
fields of eight banks, with the slice table in the west field's empty slot.
It failed on the map's request and grant loop. The placer set the bank
arbiters at the block's edges, halfway to every port, so even a west port
reached a west bank around the block. The table gives the worst func setup
slack at SS of that floorplan and of the changes that followed it.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - floorplan
     - worst func setup
     - note
   * - block in the middle, map in two fields
     - -0.68 ns at placement, -2.0 ns at global route
     - worst path ``u_port1.evt_pin`` to
       ``u_map.g_bank[5].map_bank.read_entry``
   * - two 40 um M6 bands over the block's SRAM rows, left to the top's
       west-east wires
     - -0.71 ns at global route
     -
   * - block west, one map field, with placement regions that hold each
       bank's logic beside its macro
     - -0.75 ns at placement
     - the loop then spanned the whole field
   * - block west, one map field, bands kept (layout of record)
     - -0.11 ns at placement, -0.21 ns after routing (-0.25 ns on the block's final views)
     - Timing of the layout

With the block west and the banks in one field, the hold registers, the
arbiters and the banks meet in the field's channels. Ports 4 to 7 reach the
field from the east port strip, and the wires of ports 0 to 3 cross the
block in the bands or pass it in the two strips.

The placer still put the west ports' offer gates beside their own
registers in the west strip, so the loop crossed the block twice: from
``u_map.hold_valid[0]`` at (253, 132) to port 0's offer gates at (154, 291)
and back to bank 15 at (357, 222), -226.7 ps at SS in run 33. Since run 35
every gate that lies both in the fan-out and in the fan-in of a map register
is kept east of the block for a second, incremental global placement
(``flow/sch/regions.tcl``); port logic then stands in the field as well as
in the strips, and a west port's own registers reach its offer gates by one
crossing. The loop then missed by 60.9 ps, and the top's total negative
slack fell elevenfold (``runs/levels.rst``, run 35). The region is removed
after that placement: kept, it barred every later repair buffer from the
east half, since new cells join no region. The layout of record still
misses, on single crossings from the west ports to the slice table and to
the map.

Keep-out
--------

A square of 40 x 40 um is kept free of cells and low wires, centred at
three quarters of the core's width and height (x 301.30 to 341.30,
y 209.37 to 249.37). It is a placement blockage and a routing obstruction on
M1 to M4 in the top. The rows that cross it are cut at its edges, so no
rails or taps are drawn inside it either. Row pieces under 2 um long that
the cuts at the keep-out and at the macro halos leave (1,108 of them, each
holding only its end caps) are removed before the grid is built: the grid
generator fed their rails with M9 strips of 40 and 86 nm, two of which stood
74 nm apart at the keep-out's west edge, under the deck's M9 spacing for
such widths (M9.S.5 in the sign-off DRC of run 33). It lies inside the map field,
over the top slots of columns 4 and 5 and part of the channel west of
column 4. The nearest bank, bank 8 in column 3, ends 2.86 um west of it,
more than one halo (2.16 um).

Channels
--------

In the block the placer would fill the channels between facing SRAMs with
unrelated logic and leave no room for the macros' pin escapes. Each such
channel carries a soft placement blockage, which keeps global placement out
and still lets the legaliser and repair put cells there. The logic that
serves a macro then sits at the mouths of its channel. The top's map
channels carry no blockage, because the map's logic (the hold registers,
the bank arbiters and the bank input registers) belongs in them. In both
levels the rows within 2.16 um of an SRAM are removed, so no row piece
beside a macro is too short for a tap.

Pins
----

Each level's pins sit on the edge that faces the unit they talk to. The top's
pins are those of the flat design and are frozen.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pitch
   * - west
     - cores 0 to 3, 471 pins each
     - M4, M6 alternating
     - 0.154 um
   * - east
     - cores 4 to 7, 471 pins each
     - M4, M6 alternating
     - 0.154 um
   * - north
     - ``ring_out_*``, ``ring_in_*``, ``ring_clk``, ``ring_rst_n``,
       ``clk``, ``rst_n``, ``prs_desc_*``
     - M5, M7 alternating
     - 0.576 um
   * - south
     - ``test_mode``, ``scan_in``, ``scan_out``, then ``pf_task_*``,
       ``scan_en`` at the middle, and ``scan_out[13]`` below the ring's pins
     - M5, M7 alternating
     - 0.576 um

Each side of the top is cut into four bands, one a core, 6 um in from the
corners. A band of 72.7 um holds 471 pins, so pins on one layer stand
0.309 um apart, 6.4 M4 tracks or 4.8 M6 tracks. Inside a band the order runs
north to south: record (``valid``, ``ready``, data bits 0 to 271), event
(``valid``, ``ready``, bits 0 to 31), answer (``valid``, bits 0 to 31),
assignment (``valid``, ``ready``, bits 0 to 127). Core 0 and core 4 are
northmost. The north group runs west to east in the order of the table,
centred on the dispatcher above the slice table (x 266.3 to 400.5). On the
south edge the ``pf_task_`` group stands under the block's task pins
(x 97.7 to 153.6), the test group eight pitches west of it (x 74.1 to
92.5), and ``scan_en`` alone at the middle of the edge (x 214.9). In
capture ``scan_en`` is timed as data to every register at the functional
period; from the test group the farthest registers, at the north-east
corner, lay some 660 um away, and from the middle none lies more than about
520 um away (Runs of the two levels, run 53). ``scan_out[13]`` stands apart
at x 323.9, below the ring's pins, since chain 13 ends on the ring node's
``ring_clk`` flops. In shift the pin holds against the core clock's mean
arrival, which comes about 250 ps after the ring flops' clock at FF, and in
function the same path is bound to 652 ps at SS (the crossing's 952 ps less
the pin's 300 ps). From the test group the wire alone took about 450 ps,
and with the hold buffers on top the bound was missed (run 54). Below the
ring the wire is about 300 um, and the ring clock's root delay
(doc/spec.rst, Clocks) takes the hold requirement away.

.. list-table:: Boundary store pins
   :header-rows: 1

   * - edge
     - pins
     - layers
     - pitch
   * - west
     - ports 0 to 3, each ``queue_push[n]``, ``queue_credit[n]``, then
       ``queue_entry`` bits 305n to 305n+304 (307 pins)
     - M4, M6 alternating
     - 0.134 um
   * - east
     - ports 4 to 7, in the same order
     - M4, M6 alternating
     - 0.134 um
   * - north
     - ``clk``, ``rst_n``, ``set_open_valid``, ``set_open_ready``,
       ``set_open``, ``oldest_seq``, ``base_seq``, ``occupancy``,
       ``error_duplicate``, ``error_stale`` (71 pins)
     - M5, M7 alternating
     - 0.576 um
   * - south
     - ``task_valid``, ``task_ready``, ``task_data`` (98 pins), and west of
       them ``scan_en``, ``scan_in``, ``scan_out`` (33 pins)
     - M5, M7 alternating
     - 0.576 um

The 1,228 queue pins of each side edge run north to south from port 0 or
port 4. They keep 4 um from the corners and 1 um from each routing band, so
they fill three spans (y 4.3 to 25.0, 67.2 to 189.3 and 231.6 to 252.4 in
the block) and no pin stands at band height. On one layer they stand
0.268 um apart, 5.6 M4 tracks or 4.2 M6 tracks. Spreading them over most of
the edge, not only the channel's 80 um, keeps their wires off the channel's
horizontal tracks, since a wire from a pin in front of an SRAM row reaches
the channel over the SRAMs, on the layers above M4 that they leave free.
The north group is centred on the block (x 105.5 to 145.8 in the die). On
the south edge the task group is centred too (x 97.7 to 153.6), right above
the top's ``pf_task_`` pins, and the test group starts at x 74.1, where
each of the block's ``scan_in`` pins stands right above the top's pin of
the same name, 25.9 um higher. The block's ``scan_en`` pin stands there
too (x 74.1), 141 um west of the top's ``scan_en`` pin, whose input buffer
drives it. The block's 2,658 signal pins
and the top's 4,134 are written by the floorplan stage of each level to
``build/sch_bstore/pin_order.txt`` and ``build/sch/pin_order.txt`` (edge,
index, layer, x, y, port), and copied with each level's views.

Power grid
----------

Both levels take their supply through rails along the rows and VDD and
VSS straps on M9, 0.7 um wide, running north to south. The rails of both
levels are on M1 and on M2 above them, tied by V1 along their whole
length. The top has a strap every 3.24 um, each net every 6.48 um
(VDD at x = 3.78 + k x 6.48 in the die). A via stack joins each strap to
every rail of its net that it crosses. M3 to M7 carry no straps and stay
free for signals. Each stack still blocks about its strap's width on the
lower layers, about 22% of the vertical tracks.

The M2 rails depart from the plan's M1 rails. The block's worst drop at the
sign-off of run 33, 9.06 mV on VSS (1.29% against its 1.0% share), stood on
rail stubs between an SRAM and the block's west edge, fed from one stack 5
um away over an M1 rail of 0.018 um, about 70 ohm a micron. An M2 rail of
the same width has about 46 ohm a micron, so the pair carries a stub's
current at about 28 ohm a micron, two fifths of M1's alone. The M2 rails
take the one M2 track at each row edge, which the cells' own M1 rails
already crowd. The top took them in run 55, after its M1 rails alone
dropped 1.49% on VDD and 1.27% on VSS at the sign-off of run 54, at the
west port strip and in the map field; with them run 57 drops 0.63% and
0.55%.

The M9 straps of the top are the supply pins of SCH, where the decoder's top
level feeds it. The block has a strap of its own under each of the top's
strap positions that cross its place in the die. With M1 rails alone it
dropped 1.03% on VDD and 1.29% on VSS at sign-off (run 33), beside clock
leaf buffers on rail stubs, past its 1.0% share; a second M9 strap of each
net between the top's positions was tried first, but the grid generator
built no second stripe definition on M9. The M2 rails took that place
(run 35, ``runs/signoff.rst``). All the block's straps run to its
edges and are its supply pins. The block's abstract keeps only these pins
on M9, since the view script takes out the whole-block M9 blockage that the
abstract writer adds.

The grid generator stops the top's straps short of the block. The top's
grid script then lays an M9 strap over each of the block's supply pins that
lies on the top's tracks, over its whole length and 1.5 um past both block
edges onto the ends of its own straps, so the two grids are one in metal.
The M1 rails run east to west like
M8, so a block grid that ended on M8 straps would have reached only the
rails under them. The vertical M9 straps cross every rail of the block
(doc/design_review.rst, H1).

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
halves each stack's current. An own estimate on the same placement
(``scripts/ir_estimate.tcl``, ``runs/layout.rst``, run 21) put the worst
node at 11.6 mV, and the sign-off of the flat layout of 7ce94a5 gives 1.36%
on VDD and 1.08% on VSS.

In each level a macro grid joins the SRAMs' M4 supply pins to M9 through
stacks and adds M8 straps (1.6 um, every 8.64 um) over each map and store
macro. M8 straps over the rows did not work: a strap of one net covers the
stacks of the other net's rails, which then stay unconnected. The
slice-table macros (16.7 um wide) have a grid of their own with no straps:
in the SRAM grid the stacks reached their M4 supply pins at only four and
three of the 28 crossings of each strap, and the macro dropped 6.7% on VDD
and 7.5% on VSS in the sign-off of the layout of 9b51a8f. Their own grid
stacks every crossing, and the table macros no longer appear among the worst
nodes (layout of 4195a36). Where a strap crosses an SRAM's west edge, the
grid trims the M5 pad of the stack onto the macro's pin to 480 nm, an even
multiple of the minimum width (M5.W.3, two markers in the DRC of run 23),
so the grid script of each level widens such pads by one minimum width. The
stacks use a cut pitch of 0.114 um, which holds V6 and V8 to the deck's
spacing. M8 and M9 get the resistance of the extraction rules, since the
platform's RC settings give them none.

The macros draw 1.2 mW (256x128), 2.0 mW (256x256) and 0.5 mW (128x64)
each, 36.2 mW together, of which 16 mW in the block. The static drop on each
rail is judged against 1.0% of the supply in each level, and the two are
added for the block's cells (doc/spec.rst, Power across the levels).

Taps
----

Tap cells stand every 50 um along each row and at each row end, offset by
25 um from one row to the next, so no cell is more than 25 um from a tap
along either of its wells, inside the 30 um rule.

Scan
----

After the floorplan of each level every ``DFFHQN`` flop is replaced by the
``SDFH`` flop of the same drive and threshold voltage. Both have only a
``QN`` output, so the function keeps its polarity, and ``SE`` goes to
``scan_en``. The six flops of the three reset synchronisers, all in the top,
have an asynchronous reset, which no ASAP7 scan flop has, and they stay as
they are and off the chains.

After global placement each level stitches its own flops into 16 segments
by location, as a placement-aware insertion orders them ("Scan Chain
Insertion with DFT Compiler", section Output Results, on reordering chains
from a scan DEF). The flops are cut into 16 groups of equal count by
alternate median cuts in x and y (four columns of four), and each group is
walked in a snake over bins of 16 rows. The segments therefore differ by at
most one flop.

- In the block, segment k runs from the block's ``scan_in[k]`` to its
  ``scan_out[k]``, 1,338 flops each.
- In the top, segment k starts at ``u_store/scan_out[k]``, where the top's
  first flop takes the block's output, and its last flop drives the top's
  ``scan_out[k]`` in place of the tie that synthesis left there. The top's
  ``scan_in[k]`` reaches the block's ``scan_in[k]`` straight, as the RTL
  wires it. The top's segments hold 1,363 or 1,364 flops, so the whole
  chains hold 2,701 or 2,702 (doc/spec.rst, Scan segments).

The 160 flops clocked by ``ring_clk`` form one run at the tail of the top's
segment nearest to them, chain 13 in the layout of record. A ``DLLx1``
lockup latch, clocked like the last ``clk`` flop ahead of it, opens the run,
so the chain changes clock once and the data crossing into the first
``ring_clk`` flop is held for half a cycle ("Scan Chain Insertion with DFT
Compiler", section set_scan_configuration, on mixing clocks in a chain; "DFT
Constraints for STA", section 12.5, part 2, on lockup latches and shift
hold). No chain ends on the first stage of a synchroniser (``*stage1*``), so
no metastable value reaches a scan output. The segment lists are written to
``build/sch_bstore/scan_chains.txt`` and ``build/sch/scan_chains.txt``.

Repair during global placement buffers ``scan_en`` as one long net. The
stitching step of each level takes those buffers out again and builds two
trees from the level's ``scan_en`` pin, one to the registers' scan enables
and one to the clock gates' test enables. For the registers, the SE pins
are cut into columns and runs of 24 along each column, and each run gets a
``BUFx4`` at its centre. Above those, the buffers are split in four by
medians in x and then in y, each driving at most six below it, with
``BUFx16f`` in the top three levels and ``BUFx8`` further down. Repair then
sizes the tree and adds repeaters to its long upper nets. In the top the
block's ``scan_en`` pin stays on the port's net, after the port's buffer and
ahead of both trees, because the block's own trees need most of its capture
budget; that net runs 141 um west from the top's pin at the middle of the
south edge to the block's pin. In capture the top's register tree has about
530 ps (952 ps less 28.6 ps of uncertainty, 300 ps of input delay and about
93 ps of SE setup) to reach the far corners of the top, and the block's
trees have 523 ps less their SE setup from the block's pin (doc/spec.rst,
Boundary store pins).

Crossing wires
--------------

The block's abstract blocks M1 to M8 over its outline, except M6 in the two
bands. A top wire between the west port strip and the units east of the
block therefore crosses the block in a band on M6, or passes it through the
north strip (22.68 um) or the south channel (23.76 um) on the horizontal
layers M2, M4 and M6. Over the map field it can also use M5 to M7, since
the SRAMs block only M1 to M4.

With the block west, the links that cross are those of ports 0 to 3. The
parser's links, the dispatcher's and the map's own, and those of ports 4 to
7 all stay east of the block. We count the wires from the RTL's link widths,
leaving out bits that the receiving side never reads.

.. list-table:: Top wires that cross the block's width
   :header-rows: 1
   :widths: 70 15 15

   * - links
     - wires
     - of which a port
   * - map links, with the query offer (valid, word 8, x, y, first x and
       first y, 45 wires) and the completion (valid, x and y, 19 wires) out,
       and the query and completion readies and the answer (valid and 26
       data bits, since bits 31:26 are zero) back
     - 372
     - 93
   * - assignment word (128) and slice information (78, without
       ``last_mb``, which no port reads), one bus that the four ports
       capture
     - 206
     -
   * - assignment valid, idle, done, table request and index (7), table
       valid and the three error pulses of each port
     - 60
     - 15
   * - table read data (``table_first_mb``), one bus
     - 17
     -
   * - set interface, ``oldest_seq``, ``base_seq``, ``occupancy`` and the
       block's error pulses, between the block's north pins and the
       dispatcher and ring node, east of x 146 only
     - 69
     -
   * - scan links between the block's south pins and the top's segments
     - up to 32
     -
   * - worst cut, near the block's east edge
     - about 760
     -

.. list-table:: Horizontal tracks over the block's width
   :header-rows: 1

   * - layer
     - pitch
     - north strip (22.68 um)
     - south channel (23.76 um)
     - bands (2 x 40 um)
   * - M2
     - 7 tracks a 0.27 um row
     - 588 (84 rows), about 390 beside the cells
     - 616 (88 rows), about 440 beside the cells
     -
   * - M4
     - 0.048 um
     - 472
     - 495
     -
   * - M6
     - 0.064 um
     - 354
     - 371
     - 1,248, about 1,210 past the grid's pads
   * - together
     -
     - about 1,220
     - about 1,310
     - about 1,210

M2 is taken down by the share of each strip that cells cover in the routed
top, 33% of the north strip and 28% of the south channel over the block's
width. The strips and the bands together offer about 3,740 tracks at any
cut across the block, and about 2,800 after the quarter of each layer that
the global router holds back. At the worst cut the demand is about 27% of
those. At global route the top had 528 tracks of overflow (run 33), and detailed routing
finished with no violation. Over the map field the SRAMs take M1 to M4, so
M6 is the only horizontal layer there, and the top holds back only 10% of
M6 and M7, which have no cell pins. That took the overflow of run 36's
placement from 3,509 tracks, most of them on M6, to 772 (run 42).

The tracks are not what limits the top. Its worst path lies in the map's
one-cycle loop, which for a west port runs from the map field out to the
port's side of the block and back (Timing of the layout).

Placement
---------

Placement and repair are timed in two modes at once, both at the slow
corner: the functional constraints and the capture constraints of the level.
In capture, ``scan_en`` is timed as data at the functional period, so the
enable trees are sized by the same repair that serves the functional paths.
Global placement is timing driven at a target density of 0.55. In the block
the rows outside the SRAMs are fuller than that, and the placer raises the
target to what their free area needs (about 0.8). Scan stitching follows.
Then every port is buffered, ``repair_design`` fixes slew, capacitance and
fanout and puts repeaters on wires over 100 um, and ``repair_timing``
repairs setup on ideal clocks. Port delays count from the mean clock
arrival, as the constraints set them. Detailed placement and
``check_placement`` close the stage.

The reports in ``build/sch_bstore/reports/`` and ``build/sch/reports/`` give
the worst setup slack by path group and the 20 worst paths in each mode
(``3_place_func.rpt``, ``3_place_capture.rpt``), and the cell count, area
and threshold-voltage shares (``3_place_cells.rpt``). The target is a worst
setup slack of -48 ps or better in both modes. In the layout of record the
block's placement gives -12.2 ps and meets it, and the top's gives
-112.5 ps and misses it, on the map's loop.

The picture ``build/sch/3_place.png`` is drawn by OpenROAD from the DEF,
with the supply wires left out and the placement density as a heat map
over the macros, since single cells are too small to show at 1200 pixels.

Timing of the layout
--------------------

After routing, the last repair on extracted wires keeps slew and load 10%
inside their limits. The flow's timing of the routed levels with fillers
gives these worst slacks:

.. list-table::
   :header-rows: 1

   * - level
     - func setup at SS
     - capture setup at SS
     - hold at FF
     - router violations
   * - ``sch_bstore``
     - +15.0 ps
     - +15.0 ps
     - +10.9 ps
     - 0
   * - ``sch``
     - -247.9 ps
     - -247.9 ps
     - +5.1 ps
     - 0

The top misses setup on the map's request and grant loop, the first cycle
of the query path (doc/spec.rst, Macroblock map). The worst path starts at
``u_map.hold_valid[0]`` in the first map channel (x 253.9, y 131.5), runs
west through port 0's offer logic, which the placer put in the north strip
above the block beside the port's event registers (x 82 to 132), and ends
east again at ``u_map.g_bank[14].map_bank.sram_address``. It also carries
108 ps of clock skew between the ungated hold register and the bank's
register behind a copy of the bank's clock gate. This miss is open. The
top's latest SRAM clock pin at SS is 19.8 ps after its register mean, inside
the specification's 20 ps (doc/spec.rst, Clocks).

Checks
------

The floorplan checks hold each level's floorplan, placement and routed
layout to these rules, and fail on any that breaks:

.. list-table::
   :header-rows: 1

   * - rule
     - holds when
   * - keepout
     - no cell of the top overlaps the keep-out, and no wire or via shape on
       M1 to M4 enters it, power grid included
   * - block place
     - ``u_store`` is placed R0 with the outline and origin above, and no
       cell of the top overlaps it
   * - pins
     - every signal pin of each level lies on its edge as in the pin tables
   * - layers
     - the top signal layer is M7, no pin, signal wire or signal via
       reaches above it, and every via is defined in the LEF or the DEF
   * - routing
     - in a routed layout, signal nets have wires
   * - slvt
     - after placement and routing, at most 25% of the standard cells of
       each level are SLVT, counted without taps, fillers and decaps
   * - macros
     - every SRAM is R0 or MY, and the channel in front of its pins holds no
       other macro and stays inside the core
   * - chains
     - every segment runs from its head to its end in the DEF through
       buffers, scan flops and lockup latches as the level's
       ``scan_chains.txt`` lists it, no flop appears twice, none ends on a
       synchroniser's first stage, and the 16 whole chains, block segment
       and top segment together, lie within 5% of their mean

Macro positions are snapped to sites, so a channel is allowed to come out
0.11 um short. Every wire, via and patch of the nets and special nets is
read as its metal shapes: a wire is as wide as its layer's LEF width, or
its own width on a special net, and a via covers the metal of its LEF or
DEF definition.

The cases in ``tests/cases/levels/`` and ``tests/cases/scan_chains_whole/``
are small layouts and chain lists with their own settings: ``good`` must
pass, and each ``bad_RULE_*`` case must fail on that rule. ``make
check-levels`` and ``make scan-chains`` run them first and fail if any case
comes out otherwise.
