trial-1: first placement of both levels
=======================================

The first full-size synthesis and placement of both levels, on the RTL as first written (28 tracker entries, no
GrantAck yet). Synthesis at SS with LVT cells only, flops swapped for their scan twins after the floorplan, global
placement, design repair and legal placement, then timing with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - filter_bank
     - 21,464
     - 4,833
     - 22,856
     - 50.2%
     - +96.2
     - 0
   * - home_agent
     - 17,175
     - 7,487
     - 19,099
     - 77.9%
     - +40.3
     - 0

What it decided:

- The bank's core. Placed with scan flops the bank held 3,970 um2 of cells against 3,320 at synthesis. With 10% more
  for the tree, hold buffers and repair, 54% of the routed core needs about 18,760 um2, so the core went from the
  plan's 90 x 196 um to 90.72 x 207.36 um. The top's height follows the bank: 274.05 um for a band of 60 um.
- Synthesis removed ``u_retry_ram_high``, because the top read nothing from the upper half of the parked word. The top
  now parks the request with its bank, entry and epoch and checks bank and epoch on every read, so both macros carry
  data that is read. The floorplan check reported the missing macro.
- The reset synchronizers used the kit's asynchronous-clear flop, which has no scan twin, so six flops stayed off the
  chains. They became plain two-flop synchronizers of ordinary flops, since every register resets synchronously.

Not checked in this run: clock tree, routing, hold repair, SLVT repair, scan stitching, drop.
