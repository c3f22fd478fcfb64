trial-2: placement after the GrantAck change
============================================

The protocol models showed that the planned snoop rule deadlocks, and every Grant now waits for a GrantAck from the
core (see the plan, section "Protocol models"). This run places both levels on that RTL, with both retry-list macros
kept and plain reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - filter_bank
     - 22,002
     - 5,094
     - 23,524
     - 50.9%
     - +57.9
     - 0
     - -0.4
   * - home_agent
     - 18,570
     - 7,843
     - 20,754
     - 78.8%
     - +5.9
     - 0
     - -7.5

The worst paths, from the repair stage's report:

.. code-block:: text

   filter_bank  Startpoint: u_tracker.follow_entry[0]   Endpoint: u_tracker.rank[16][0]      57.9 slack (MET)
   home_agent   Startpoint: u_request_ingress.arrival_flit[46]   Endpoint: u_link_array.used[8]   5.9 slack (MET)

Both levels are within the 5% of the period that the trial asks for (WNS no worse than -55 ps), with no SLVT cell.
The bank lost 38 ps against ``trial-1``: the GrantAck adds a follow pick to the tracker's age update. The top's worst
path runs from the request flit register through the bank hash to the free-list allocation; it has 6 ps to spare
before the clock tree, so it is the first path to watch once the tree adds skew.

Not checked in this run: clock tree, routing, hold repair, SLVT repair, scan stitching, drop. The top was placed with
the bank's timing view written from the placed bank, not a routed one.
