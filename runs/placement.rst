Placement timing
================

Placed setup slack is judged at the SS corner in the func and capture modes
together, with ideal clocks, after timing-driven global placement, scan
stitching, electrical repair, setup repair and detailed placement
(``make place``). Wires are estimated at the platform's signal RC (M2 and
M3 values), which is pessimistic for the long nets that the router will
take up to M5 to M7. The target before routing work is -48 ps (5% of the
952 ps period).

Run 1: first placement (commit d958eb8)
---------------------------------------

The first placement of the two-bank netlist missed by 333 ps in both modes.

.. code-block:: text

   -333 ps  map bank 8  data_entry[2] -> sram_enable
            11 gates (about 520 ps) and 8 buffers (about 550 ps); the enable
            register also fed the map's shared busy logic, which the placer
            put 240 um away in the west
   -195 ps  store banks  read_macro -> flags_motion
            ripple adders of the motion vector compare

Fix: the map bank's SRAM enable register now feeds the macro alone, and the
clock gate and the busy flag use the pending flags (fc9fb1c).

Run 2: the store's first version (commit 15255d2)
-------------------------------------------------

.. code-block:: text

   worst setup slack -266.3 ps (func), 910 ends missing
   -266 ps  xbar probe_addr -> bank probe_pair         1024:1 slot lookup at B = 2
   -255 ps  bank read_macro -> flags_motion             macro read select, then adders
   -252 ps  xbar read_pointer -> answer_valid           grant path
   -247 ps  bank input_addr -> credit_release, sram_*   slot-stage lookup and decision
   -240 ps  xbar read_pointer -> bank input_payload     head select, round robin, 8:1 mux

At two banks a bank holds 1,024 slots, so the slot lookups of the slot stage
and the probe are four times as deep as at eight banks. The fixes split the
lookups over two stages with forwarding, register the macro read data ahead
of the strength compare, and take the grant path off the queues' read
pointers (work in progress at the time of writing).

Run 3: ports on two map channels (commit dd824ba, store work in progress)
------------------------------------------------------------------------

.. code-block:: text

   wns max -139.59, tns max -48943.08
   -140 ps  u_port7.evt_head -> map bank 0 sram_address
            the map word address (30 y + x div 16) is built with full adders
            in the cycle that also crosses the die
   -100 ps  u_dispatch.slice -> u_port7.asg_data
            seven full adders, then a 250 um broadcast to eight ports
    -99 ps  core1_rec_data[168] -> u_port1.rec_head[168]
            the pin register is placed far from its pin; 500 ps of buffers
    -99 ps  store slot_event -> window event_hit

The map address moves into the pin register stage, the dispatcher registers
its finished assignment word, and each link's first register takes its pin
directly.

Run 4: ports, map and dispatcher (commits ebc5637, d7be711)
-----------------------------------------------------------

The port now computes a query's map word from the event pins ahead of its
pin register; to make that fit, a group of 16 rows of a map bank takes 15
words, so the word is a five-bit difference. A query that loses its bank's
arbitration waits in a hold register beside the banks, so the arbiters are
off the ready path back to the port. The dispatcher registers the finished
assignment word and its pick of port, and the ports capture it plainly.
Records and events enter plain pin registers, with the two-entry buffers
behind them.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ps)
     - TNS, both modes (ps)
   * - before (run 3)
     - -139.6
     - -48,943
   * - ebc5637
     - -91.8
     - -6,316
   * - d7be711
     - +37.0
     - 0

Run 5: the store at two banks (commit 1862cfb)
----------------------------------------------

The slot state is read in two registered levels (a lane of 32 slots by the
low address bits, then the lane), with the pending update forwarded at both
levels, and the probe uses the same two levels. The payload leaves the
queue one cycle after the grant, so only the slot fields pass the 8:1
grant multiplexer. Strength stage 1 registers the macro read data, and the
motion test of stage 2 needs no subtraction. The merge has a spare entry,
so only its output register waits for ``pf_task_ready``.

The placement of 1862cfb, with every unit committed, is the reference for
this stage (``make place`` in a clean build):

.. code-block:: text

   synthesis   162,070 cells, 42,508 flops
   floorplan   cells 28,164 um2, macros 45,538 um2, utilisation 59.0%
   placement   200,165 cells, 30,800 um2, utilisation 61.1%
               SLVT 20,854 cells (10.4%)
   func        worst setup slack 36.99 ps
   capture     worst setup slack 27.21 ps
   both        wns max 0.00, tns max 0.00
   scan        16 chains of 2,656 or 2,657 flops, traced in the DEF
   equivalence placed netlist against the RTL: EQUIVALENT

The pipeline registers added on the way (ports, map hold, store lookup
stage) took the flops from 37,118 at the first synthesis to 42,508, so the
floorplan, still sized by the first synthesis, now starts at 59% in place
of 55%. The outline is fixed at RTL freeze, which will size it again.

What was not checked
--------------------

Hold, the clock tree and routed timing are not part of these runs. The SRAM
views are typical only, so paths through the macros are estimates with a
10% derate.
