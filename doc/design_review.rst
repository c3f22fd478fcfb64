Design review
=============

The plan was reviewed before any design work against the requirements alone, from three sides: ordinary operation,
limits, errors and mode changes, and the budgets. Each finding was worked through the plan as a concrete case, and the
plan was fixed as the table says. Every finding has a test or a run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Set full. Pair 1's ReadShared X evicts V in way 2. The tracker matched only victim addresses, so pair 2's
       ReadShared X, before the last acknowledge, missed again and evicted way 5 for X. X ended up in two ways, and a
       later ReadUnique snooped only one of them.
     - high
     - A miss to a set that already has an eviction in flight joins that entry's list.
     - Bench ``test=review`` (two pairs miss on one line in a full set); model case ``messages_dr1``
   * - DR-2
     - Two misses to one full set one cycle apart both picked way 5 by PLRU, because the second read tags and tracker
       before the first had made its entry. A ReadShared one cycle behind a ReadUnique on the same shared line got
       Comp and was never snooped.
     - high
     - Each lookup compares its set with the older lookups and installs in the pipeline and waits until they have
       queued their writes and made their entries.
     - Bench ``test=review`` (same-set requests on consecutive cycles, both orders); model case ``pipeline_dr2``
   * - DR-3
     - A hit's write-back of tag word 2 waited in a backed-up queue while an install wrote way 5 of the same word
       directly. The older queued word drained later and put the victim back, after the Grant had left.
     - high
     - All writes go through one queue, merged by set and word, so one write a word is pending. Lookups and installs
       read through it. Install-done is raised when the merged word is queued.
     - Bench ``test=review`` (hit write-backs behind a backlog, then an install in the same set); model case ``pipeline_dr3``
   * - DR-4
     - Two joins on one entry in consecutive cycles both read the old tail, so one waiter dropped off the list and its
       retry-list entry leaked. Each join also needed three accesses to a single-port macro.
     - high
     - Waiting-list links are 8-bit flops at the top, the tail is a tracker flop, and the payload word is written once
       and read once.
     - Bench ``test=review`` (twelve pairs on one line under eviction; all granted in order, retry list empty at the end)
   * - DR-5
     - An install needs the tag and sharer macros in cycles 4 to 6, while the top kept sending one lookup a cycle and
       learned of the install only at cycle 4. The bank had no way to hold lookups.
     - high
     - The ``lookup_``, ``snoop_`` and ``release_`` ports are credit based, with a four-entry lookup queue in the bank.
     - Bench ``test=review_flow`` (releases during back-to-back lookups to one bank)
   * - DR-6
     - The completion channel stopped ingress at cycle 1 but results reached egress at cycle 6, and every last
       acknowledge added a Grant. An eviction of a line shared by 32 pairs needed 32 snoops while the tracker kept
       only a count. Results or snoops were dropped, and an entry whose snoop was lost never released.
     - high
     - The top reserves a completion slot for each lookup and each Grant before it starts. Each tracker entry keeps a
       32-bit mask of snoops still to send.
     - Bench ``test=review_flow`` (completion and snoop credits withheld, eviction of a line with 32 sharers)
   * - DR-7
     - A, B and C waited on one ReadUnique entry. A was granted, B and C replayed, and a newer D slipped in between
       them and was granted before the older C. With cores spinning on one line, C waited without bound.
     - high
     - The entry keeps matching until its list is empty, serves waiters oldest first, and runs any further snoop
       round for them itself.
     - Bench ``test=review`` (three ReadUnique and a later newcomer on one line); model case ``messages_dr7``
   * - DR-8
     - A core reset in mid-traffic lost flits without their credits, accepted a flit during reset, let an acknowledge
       from before the reset release a new entry early, and left the tag SRAMs random.
     - high
     - The core reset covers both ends of every mesh link. Each bank clears all tag and sharer words (256 cycles)
       before any credit is returned. Snoops carry an epoch bit that acknowledges echo, and stale ones are dropped.
     - Bench ``test=core_reset`` (core reset alone in mid-traffic, stale acknowledges and GrantAcks, a request at the first credit). The four-state reset simulation (``make check-reset-x``) passes on the top's RTL and the routed bank
   * - DR-9
     - An event counted in ``axi_clk`` registers was missed when it lasted one ``clk`` cycle between two ``axi_clk``
       edges, and a one-cycle AXI command acted twice in ``clk``. The separate ``axi_clk`` tree added skew that showed
       up as hold on every crossing path.
     - medium
     - Counters and the error log count in ``clk``. AXI commands into ``clk`` are levels or toggles. Both trees are
       built to one insertion delay.
     - Bench ``test=axi`` (events counted on both clock phases, AXI reset alone in mid-traffic). Flat timing across both levels passed in functional mode at both corners; the two trees' latencies are 420.6 and 423.7 ps at SS (run ``route-2``)
   * - DR-10
     - The home sent Comp to pair 3 and then SnpInv for the same line on the other channel. The snoop arrived first,
       pair 3 acknowledged with nothing to drop, then installed the line from the Comp. The filter no longer covered a
       holder.
     - high
     - The planned rule, that a core with a request outstanding for a line applies a snoop for it only after the Comp
       or Grant, deadlocked in the message model when the core's own request waited on the entry that snooped it. The
       interface now has the core hold a snoop only until the first response (applying it after a Comp, at once after
       a Retry), and every Grant is answered by a GrantAck, until which the entry holds the line and its way. The
       first-response rule was later replaced by completion counts (DR-14).
     - Bench ``test=review`` (a snoop passes a Comp) and every random run; model cases ``messages_dr10`` and ``messages_grant_ack``
   * - DR-11
     - 54% was computed from synthesized cell area, but is defined on the routed bank. Scan, the tree, hold buffers on
       about 650 macro inputs and repair add 10 to 25%, which gave 56 to 59%.
     - medium
     - The core is sized for routed cells (about 17,600 um2, 90 x 196 um) and re-derived from the first full pass.
     - Routed-stage floorplan check and the targets check: the routed bank is at 53.8% (run ``route-2``)
   * - DR-12
     - With one feed point per rail every 50 um and about 70 mW of macros over the tile, the top's drop was estimated
       at about 3%, above its 2.0% share.
     - medium
     - The share is 0.5% in a bank and 2.5% in the top. Feed points lie 40 um apart along every M9 strap, and the
       top's drop is run in the first full pass.
     - Bank: 0.492% of its 0.5% share (run ``route-2``). Top: not measured, because the sign-off drop can't run at the top while the locked macro power names a macro inside the banks (pending)
   * - DR-13
     - Retry and Grant share the completion channel, so with a fraction r of requests retried the home sustains at most
       1/(1+r) requests a cycle.
     - medium
     - None to the links, which the requirements set. One request a cycle is measured on traffic that hits in the
       filter, the retry rate is reported with it, and the specification states the bound.
     - Bench ``test=workload`` (1,000 accepted per 1,000 cycles on hit traffic) and ``test=eviction`` (330 per 1,000 cycles at 789 Retries per 1,000 requests)

Second review
-------------

A second reading of the plan against the requirements worked six more cases through it. Each was then run on the
design as it stood as a directed test, an assertion or a model check. The table gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-14
     - Pairs A and B hold L Shared and both send ReadUnique L. B's request joins the list of A's entry, and under the
       plan's rule B holds A's SnpInv until its own Grant, which waits for B's acknowledge. The rule adopted for
       DR-10 (hold a snoop only until the first response) removes this case, but not a variant: with the retry list
       full, a sharer's request for the victim of an eviction stays in the request buffer with no response, the sharer
       holds the eviction's snoop, and the entry never ends.
     - high
     - Completions are numbered for each core, and each snoop carries the count of completions sent to each core of
       its pair. A core waits only until it has received that many, so it never waits for a response that the home
       has not sent. The home sends a snoop only after the completions for its line that it decided earlier.
     - Bench ``test=review2_upgrade`` (both cases; the full-list case deadlocks with the old rule); model case
       ``messages_full_list``
   * - DR-15
     - Cores 0 and 1 form pair 0. Core 1 reads L, core 0 then sends ReadUnique L and gets Comp without a snoop, since
       the plan snoops only other pairs. Core 1 keeps its copy. A per-pair model agrees with the RTL, so no test saw it.
     - high
     - The requester's own pair is snooped whenever its bit is set, with the requester named exempt in the snoop so
       that only the other core acts. Every ReadUnique hit now takes a snoop round.
     - Bench ``test=review2_own_pair`` with a coherence check for each core; model case ``messages_own_pair``
   * - DR-16
     - A lookup and an install for one bank in the same cycles: by the plan's table both read the sharer macros in
       cycle 5, and if both touch one word the merged write loses the lookup's new sharer.
     - high
     - Already in the design: installs and lookups share one issue slot, an install waits for older same-set work as
       a lookup does (found by the pipeline model), and both read sharers two cycles after tags. Assertions now state
       that in-flight operations never share a set and that one way at most holds a tag.
     - Bench ``test=review2_install_race``; model case ``pipeline_install_stall``
   * - DR-17
     - A waiter parked on the oldest entry, for another set, is evaluated after a newer request for its line made a
       second entry. Evaluated like an arriving request only for a new round, it evicts another way, and the line
       ends up in two ways.
     - high
     - Already in the design: a replayed waiter goes through the same tracker match as an arriving request and
       moves to the entry that now matches its line or set.
     - Bench ``test=review2_waiter_move``, with the assertion that at most one way matches a tag
   * - DR-18
     - A core-domain reset empties the filter while cores elsewhere still hold lines homed here, and waiters parked
       before it are never granted. With a synchronous reset on every flop the epoch would not change, so an old
       acknowledge would count against a new entry.
     - high
     - The epoch has no reset and toggles after each core reset (already in the design). The specification now states
       the recovery that the system runs around the reset: cores drop this home's lines and forget their requests
       before it, and clear their counts and send the requests again after STATUS.READY.
     - Bench ``test=review2_core_reset`` (stale acknowledges and GrantAcks after the reset, traffic after READY)
   * - DR-19
     - A CLEAR sent as a toggle is repeated when the AXI domain alone is reset (the toggle returns to 0), or after a
       core-domain reset alone (the last value seen returns to 0), whenever an odd number of CLEARs came before.
     - medium
     - Already in the design: the core domain's copy of the toggle has no reset and follows the toggle every cycle,
       and a CLEAR is taken only while the register block is out of reset.
     - Bench ``test=review2_clear_reset`` (an odd number of CLEARs before each reset alone)

Third review
------------

The 1.0 GHz grade of release 1.5 changed the architecture: the periods, the partition's port budgets, the hold aims,
a designed offset between the clock pins, the snoop egress's reads of the completion counts and the bank's grid. The
changed plan was read against the requirements alone, and its budgets were worked again as concrete cases. The four
findings and what answers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-20
     - The bank's hold aim of 16 ps was set from the bank's own sign-off, where hold read up to 4.5 ps under the
       flow's aim. If a path inside a bank read 4 to 6 ps lower again in flat timing, as release 1.1's notes said,
       flat hold at FF would come to 5.5 to 7.5 ps, under the 10 ps wanted at every level and flat.
     - medium
     - None to the aims. Flat timing of both modes at FF is one of every release's own checks, and the plan now
       gives its figures beside the levels': +14.2 ps in the functional mode and +14.8 ps
       in shift mode, against the bank's +13.8 ps and the top's +13.1 ps.
     - ``make check-flat-timing``, run ``signoff-8``
   * - DR-21
     - The split of 670 ps to the top and 300 ps to the bank on the bank's outputs was derived from the snoop
       egress's path before the count reads moved. With 1.3's clock-to-output of 295 ps at ``snoop_exempt_core[0]``,
       300 ps leaves the bank's output ports almost nothing. The plan also quoted +189.9 ps for the top after the
       change without saying what it covered.
     - medium
     - The split stays, because both sides close with it: the bank's output ports have +117.7 ps at SS in its
       sign-off (``snoop_tag[9]``, run ``signoff-8``) and the banks' outputs into the top +107.8 ps.
       The +189.9 ps was wrong. Run ``signoff-8`` gives +117.2 ps at the count fields' registers and
       +104.0 ps as the top's worst path, and the plan now says so.
     - Sign-off's output setup items of ``filter_bank``; ``make timing-classes`` on run ``signoff-8``
   * - DR-22
     - The count reads change the flit's count fields, and the tests named for the change check only latency and
       throughput. A pick indexed by the wrong bank would send one pair's snoop with another pair's counts.
     - low
     - Sign-off's equivalence and RTL checks of the release's routed top against the RTL before the change (commit
       ``68dbb97``) prove 8,494 of 8,494 registers' next states and 205 of 205 outputs equal, the
       count fields included. The bench's core model also applies a snoop only when its counts are reached.
     - Run ``signoff-8`` (equivalence against ``68dbb97``); bench ``test=review2_upgrade``
   * - DR-23
     - The functional ECO stage may move an input of a functional cell onto a net that a spare drives, so the bad
       patch with a moved input of a functional gate may be a legal patch, and the stage's stop list would not name
       it.
     - low
     - Already in the design: the bad patch moves the input onto a functional net that no spare drives, and the
       functional stage stops on a row that moves an input of a cell that is not a spare onto any other net. The plan
       now says so. The stages and their tests stay, since every release keeps a metal-only fix open.
     - ``make test-metal-eco`` and ``make test-spare-eco`` on run ``signoff-8``'s top

Fourth review
-------------

Release 1.6 changed the clock plan of the top (a trunk to the banks, and the balance of the top's registers against
the latest bank), the hold repair's aims and parasitics, and the phase of the top's M6 straps. The plan's new section
Clock trees, hold repair and the top's grid and the changed paragraphs of Clocking were read against the requirements,
and their figures worked again from the kit's Liberty and the floorplan. The four findings and what answers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-24
     - The floor's figures did not add up: the plan put 45 ps of wire on the trunk's second hop, but its own arrivals
       left 38.7 ps from the stop above ``u_bank1`` to ``u_bank3``'s pin for that wire and a BUFx12f, and the hop is
       232 um, not 200. The estimate of about 370 ps for a hop of its own had no support.
     - medium
     - The arrivals had been labelled one stop early. The plan now gives each segment's cell and wire delay from the
       routed top (the second hop 40.8 ps of cell and 54.2 ps of wire to the stop above ``u_bank3``), names the side
       loads on that hop as what stands between the result and the floor, and gives no figure for a trunk that was not
       built.
     - ``scripts/clock_tree_paths.tcl`` on run ``signoff-9``'s top
   * - DR-25
     - BUFx4 is the slowest of BUFx2 to BUFx6f at the chains' loads (32.5 ps at SS in the Liberty), so sizing a chain's
       last buffer can only shorten it. A chain that stops 12 ps early stays 12 ps apart, past the 10 ps wanted
       between ``axi_clk`` and ``clk``. The plan also gave 30 ps and 10 ps as the bound between the trees.
     - medium
     - The plan now gives 30 ps for the banks against the top's registers and 10 ps for ``axi_clk`` against
       ``clk``, and says that the sizing only shortens. The eco stage sizes the ``axi_clk`` chain again on sign-off's
       extraction. The own targets check still holds both clocks to 30 ps, so the 10 ps figure is read from flat
       timing's report: 7.1 ps at SS in run ``signoff-9``.
     - ``make check-targets`` (its clock notes), run ``signoff-9``
   * - DR-26
     - A reference register 2.1 ps late shifts an input's hold by 2.1 ps, not "2 to 4 ps", and 1.5's "up to 4.5 ps"
       is not fully explained by the two causes. Against an eco aim of 11 ps an unexplained part could leave the bank
       under 10 ps, and the plan gave no 1.6 sign-off hold figure.
     - low
     - The plan now gives the end-by-end figures by class (inputs 2.1 ps on average, the scan input 4.0 ps, links
       0.5 ps, at most 4.4 ps at the SRAMs). With sign-off's SPEF read into the flow's own session the classes agree
       within 0.1 ps, so nothing is left unexplained. Sign-off's hold at FF is read from each run.
     - Sign-off's hold items at FF in run ``signoff-9``; ``make check-flat-timing``
   * - DR-27
     - The M6 offset of 0.348 um could not be worked from the plan, which gave neither the pitch nor the strap width
       and gap, and said that ``u_bank3`` is raised 32 um, 5.93 M6 pitches, which would move its straps 0.4 um off its
       pins' middle.
     - low
     - The plan now gives the straps (0.288 um, 0.096 um apart, every 5.4 um), the formula, and the raise of 32.4 um,
       six pitches. The floorplan already stops on a raise that is not a whole number of pitches.
     - ``flow/home_agent/floorplan.tcl``, run ``signoff-9``'s sign-off drop

Fifth review
------------

Release 1.7 answers three faults of the victim tracker that traffic at the ports of release 1.6 showed. Each fault
was traced to its cause in the RTL, and every other choice between tracker entries, write-queue entries or banks was
read for the same cause. The findings and what answers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-28
     - The tracker started the lowest-numbered ready install, so under load on one bank the installs of entries 10 to
       27 started only once the requests stopped, 20,021 to 21,403 cycles after their last acknowledge. The follow
       pick took the lowest-numbered entry in the same way.
     - high
     - Both choices rotate over the entries from the one after the entry last served.
     - bench ``test=install_rotation`` (sign-off's burst run)
   * - DR-29
     - An eviction took the misses of its set until its entry closed or granted a replay, not until its install had
       queued its words as the plan states, so a miss on a full set waited without a snoop for an unrelated GrantAck.
     - medium
     - The eviction flag clears when the install queues its words.
     - bench ``test=eviction_after_install`` (sign-off's latency run)
   * - DR-30
     - A replayed waiter moved to the tail of each newer eviction or line entry of its set, or of the bank's oldest
       entry when its set's ways all had entries, so newer requests could pass it at every move; one waiter was
       passed by 20 newer requests and random traffic left requests without a Grant for over 20,000 cycles.
     - high
     - A waiter with no victim moves to another entry of its set, and the entry that a moved waiter joins becomes its
       set's queue, which new requests of the set join unless they complete or their line has an entry
       (interface, Waiting lists and Grants).
     - bench ``test=moved_waiter``, ``test=moved_waiter_high`` (latency run) and ``test=moved_waiter_random`` (random
       runs)
   * - DR-31
     - The other fixed-priority choices: the bank's free entry, eviction and queue matches (at most one of each per
       set), the snoop sender (in turn already), the write queue's drain, the retry list's read port (grant reads
       ahead of replay reads, lowest bank first), and a bank's tokens ahead of its results in the completion egress.
     - low
     - No change. The free entry and the eviction and queue matches choose among equals or have one candidate. The
       snoop sender already takes the entries in turn. A write-queue word that waits to drain is read through by
       every lookup of its set, so the drain order changes no outcome at the ports. The read port and the egress put
       a bank's grant reads and tokens first, but each of those follows an install or a GrantAck of a request that
       holds one of the 256 retry-list entries, so a waiting read or result is taken within a bounded number of
       cycles.
     - reading of the RTL
