First synthesis
===============

The first full synthesis picks ``BOUNDARY_BANKS``. We synthesised the block
at 2, 4 and 8 banks, at the SS corner with the LVT and RVT cells and the
functional constraints, and timed each netlist in OpenSTA at SS with the same
constraints (ideal clocks, no wires). The plan was to take the bank count whose
cell count comes nearest 80,000. Every count came out far above that, and 2
banks comes nearest, so the RTL default is 2.

Commands::

    make synth BOUNDARY_BANKS=N
    make synth-timing BOUNDARY_BANKS=N

The notes that synthesis printed for each run are kept in
``tools/logs/synthesis_banks.txt``.

Results
-------

Logic cells are all synthesised cells except buffers and ties, as the
sign-off size figure counts them. Area is the cell area of the netlist in
um2, macros included. Slack is the worst setup slack of ``clk`` in the
functional mode.

.. list-table::
   :header-rows: 1

   * - banks
     - cells
     - logic cells
     - flops
     - area (um2)
     - worst slack (ps)
   * - 2
     - 147,164
     - 146,440
     - 37,407
     - 67,378
     - -68
   * - 4
     - 159,717
     - 159,003
     - 39,960
     - 69,029
     - -50
   * - 8
     - 181,141
     - 180,340
     - 45,013
     - 72,194
     - -62

All three lie under the sign-off ceiling (1.5 times the locked 160,000), but
none comes near the planned 80,000.

Where the cells go
------------------

The count follows the flops. ASAP7 has no scan-capable flop with a Q output,
so every register is a ``DFFHQN`` and keeps its polarity through an
inverter, which adds about one inverter per flop (28,800 at 2 banks). At 2
banks the flops split as follows:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - main holders
   * - eight core ports
     - 12,352
     - pin buffer, check stage and transport register of the 272-bit record
   * - crossbar
     - 9,962
     - eight four-entry central queues of 303 bits (9,696)
   * - store banks
     - 8,514
     - slot state (2,048 slots of 3 bits) and the record pipeline
   * - macroblock map
     - 4,547
     - per-port completion queues and the query pipeline
   * - window, dispatcher, ring, merge
     - 2,032
     -

Going from 2 to 8 banks adds about 7,000 flops of bank pipelines and task
queues, and with them 34,000 cells. Reaching 80,000 would need the record
path to hold fewer copies of the record (pin buffer, check, transport and
queue entry are four 270-bit copies a port) or the central queues in memory
in place of flops.

Long paths
----------

At 2 banks, with ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - levels
     - slack (ps)
   * - ``u_store.g_bank[0].u_bank.pending_addr[6]``
     - ``u_store.g_bank[0].u_bank.credit_release``
     - 23
     - -68
   * - ``u_store.g_bank[0].u_bank.pending_addr[6]``
     - ``u_store.g_bank[0].u_bank.sram_enable[3]``
     - 23
     - -67
   * - ``u_store.g_bank[0].u_bank.pending_addr[6]``
     - ``u_store.g_bank[0].u_bank.error_duplicate``
     - 24
     - -66

At 4 and 8 banks the worst paths start at the crossbar's queue read pointer
(``u_store.u_xbar.read_pointer``) and end at the arbiter's task credits
(``u_store.u_xbar.g_bank[N].credits``), 22 to 24 levels, -50 and -62 ps. The
8:1 record choice into the bank input register (``input_payload``) follows
at 18 to 20 levels and -31 to -38 ps. In the bank, the slot stage compares
the arriving address with the grants in flight and decides the SRAM enable,
the credit release and the duplicate error in one cycle.

A placement of an earlier 2-bank netlist of the same units (ideal clocks,
repaired) reached -79 ps of worst setup slack in both the functional and
the capture mode.

What was not checked
--------------------

These builds read the RTL at the commit that added ``make equiv-place``
with the store's five units (``sch_bstore``, ``sch_xbar``,
``sch_bstore_bank``, ``sch_window``, ``sch_task_merge``) as they stood
before their first commit, so the numbers will move once those land. The
timing has no wires and no clock tree, and hold was not looked at.
