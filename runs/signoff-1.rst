signoff-1: first whole sign-off of the bank, first checks of the top
=====================================================================

The bank of ``route-2``, rebuilt on the frozen RTL, went through a whole sign-off run with ``--record``. The top went
through the sign-off groups one at a time on its ``route-2`` layout, rebuilt on the same RTL.

.. code-block:: text

   SIGNOFF PASS filter_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.094726 hold_slack_ns=0.007144 utilisation_pct=53.67 ir_drop_pct=0.492 drc_violations=0
   mutants 27 of 30, control 19 of 20; coverage 100% of lines and branches

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
   * - filter_bank
     - every check
     - PASS (figures in ``runs/signoff.csv``)
   * - home_agent
     - structure, crossings, equiv, rtl, lvs
     - pass, once the unread reserved inputs and the reset crossings were listed with their reasons
   * - home_agent
     - timing and layout (``route-2`` before the rebuild)
     - pass on their figures: setup +127.5 ps, hold +8.2 ps
   * - home_agent
     - power, ir
     - can't run: "power.macro_mw: fakeram_32x46 must be a macro of the layout"
   * - home_agent
     - gatesim
     - 20 of 22: ``test=core_reset`` fails on both netlists from every start
   * - home_agent
     - drc
     - pass, no marker beyond the stock ones (66 minutes on 4 threads)

The top's gatesim failure: in the core reset run the bench offers an AXI read 8 cycles into the reset and raises
``test_mode`` for 10 cycles while ``rst_n`` is held. A trace of the final netlist's ports shows AWREADY and ARREADY
falling at cycle 2265, as the reset reaches the AXI domain, and rising again at 2269, two cycles after ``test_mode``
rose, so the read completes inside the reset:

.. code-block:: text

   DBG 2265 rst_n=0 tm=0 arvalid=0 arready=0 rvalid=0 awready=0
   DBG 2267 rst_n=0 tm=1 arvalid=0 arready=0 rvalid=0 awready=0
   DBG 2269 rst_n=0 tm=1 arvalid=0 arready=1 rvalid=0 awready=1
   DBG 2273 rst_n=0 tm=1 arvalid=0 arready=0 rvalid=1 awready=1

The RTL keeps both low, since the bypass hands the held ``rst_n`` straight on. The proofs of the netlists against the
RTL (rtl and equiv) pass, but they hold ``test_mode`` at 0 by the functional mode's case analysis, so they don't cover
this. Read by hand, the gates before ARREADY in both netlists take the bypassed reset as the RTL does, and hold it low
for these inputs (the AO221 ``_29596_`` gives 1 from ``~rst_n & test_mode``). A waveform of sign-off's own netlist run
shows that gate's output at 0 with ``rst_n`` at 0 and ``test_mode`` at 1, so the simulation and the netlist as read
disagree. A run of the same netlist in the four-state simulator stopped on bank assertions before it reached the
reset, and a first attempt that seemed to pass had the top's RTL in its file list, so neither settles it. Moving the
bench's ``test_mode`` edges away from the clock edge changed nothing. The item is on the pending list, unsettled.

The top's drop can't be judged by the sign-off command as the limits stand: the locked power table names the 32x46,
which the top's own layout doesn't hold, since it lives inside the banks. A diagnostic run without that entry read
1.81%, but it also left out the banks' own power, so it is no measure of the drop.

Not run: a whole sign-off of the top, flat timing in shift mode and on the latest layouts.
