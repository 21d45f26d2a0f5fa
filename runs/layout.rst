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
