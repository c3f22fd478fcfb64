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
     - still running when this record was written

The top's gatesim failure: in the core reset run an AXI read that the bench offers 8 cycles into the reset, while it
raises and lowers ``test_mode`` with ``rst_n`` held, completes at cycle 2296, before the reset ends. The RTL passes the
same run, and the proofs of the netlists against the RTL (rtl and equiv) pass. Moving the bench's ``test_mode`` edges
away from the clock edge changed nothing. The cause is not found yet, and the item is on the pending list.

The top's drop can't be judged by the sign-off command as the limits stand: the locked power table names the 32x46,
which the top's own layout doesn't hold, since it lives inside the banks. A diagnostic run without that entry read
1.81%, but it also left out the banks' own power, so it is no measure of the drop.

Not run: a whole sign-off of the top, flat timing in shift mode and on the latest layouts.
