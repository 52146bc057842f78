========================
GRUNDY-LSQ design review
========================

1 Findings
==========

The plan was reviewed against the requirements by reviewers who had no part in it, working
concrete cases through it step by step, and each finding was then fixed in the plan or given
the reason why it needs no fix, as the following table shows.

Rows R1 to R17 come from the first reading and rows S1 to S5 from a second one. Rows P1 and P2
record changes to the plan that no finding names. The plan as changed was reviewed again in the
same way, which gave rows V1 to V8, and the protocol models gave rows M1 to M3. Rows L1 and L2
come from layout runs of the top and change the floorplan and the power plan; they have not
been reviewed again. Rows N1 to N16 come from a review, by a reviewer given only the
requirements and the changed sections, of a candidate change to the top: a copy of the last
register of every bus into the slices in each slice row, and a refill lookup with one table
read a path. The candidate overflowed the top's global route and was not taken into the design
(run record of the top's closure runs), so its rows name the bench cases that were run on the
candidate's RTL, which is not in the repository. Rows Q1 to Q8 come from a review, by a
reviewer given only the requirements and sections 2, 10.4, 10.5, 11 and 13.1 as changed, of
two closing steps of the top's routed ECO: SLVT twins on late paths, and an earlier clock for
the spine fill register's clock gate. The earlier clock was not taken into the flow, since the
ECO's route did not close with it (run record of the flavour runs). Rows W1 to W4 come from a
review, by a reviewer given only the requirements, the specification and the interface
specification, of two changes to the RTL: the fill hold in each slice (section 7) and the
BARRIER's wait for older top items (section 6). The fixes stand
in the specification. The cover names the testbench run, the model run by ``make model``, or
the layout run that shows the case. The run records in ``runs/`` give the results.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 33 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - Load A of a group returns while load B of the same group is between its order lookup
       and its entry. B never sees A's completion, never returns, and the whole group stops
       behind it.
     - serious
     - The plan compared every grant with the pointers in flight. That is now replaced by the
       return chain in the top (row S5), which holds order and readiness in one place, so no
       completion can be missed.
     - directed (predecessor returned in each cycle of the successor's dispatch), pipeline
       model
   * - R2
     - Two loads of one group are accepted in consecutive cycles. The second needs the entry
       number of the first at its lookup, but the slice picks it only later.
     - serious
     - The top assigns entries from a free vector per slice and sends the entry with the
       dispatch.
     - random (back-to-back loads of one group to different slices), with an assertion that
       the top's free vectors equal the slices' valid vectors
   * - R3
     - A successor may start only after its predecessor's port handshake, so one group gets
       about one return in six or seven cycles.
     - serious
     - Superseded by S5. The return chain grants one group's ready items in consecutive
       cycles.
     - group
   * - R4
     - A load selects a store, then waits under a fence or loses the SRAM port while the
       store drains and its entry is reused. The load reads the new store's data.
     - serious
     - The forward copy runs right after the select, even under a fence, and a store's entry
       stays allocated until every forward read that selected it has finished. Holding the
       store alone would deadlock against the fence.
     - directed (store, fence, load to one sector with the entry reused, and a drain accepted
       in each cycle of a forward), pipeline model
   * - R5
     - STORE then LOAD to the same bytes in consecutive cycles into one slice. The load's age
       row lacks the store, so it selects an older store and returns stale data.
     - serious
     - The allocation is registered at the end of the compare cycle, so the next access finds
       it in the array and its age row includes it. The plan's separate bypass is not needed.
     - directed (back-to-back dependent pairs in every order of load and store), pipeline
       model
   * - R6
     - A fence's age row still points at an entry that was freed and taken by a younger load
       of its group. The fence waits for the load and the load for the fence.
     - serious
     - At allocation of entry k, column k is cleared in every row.
     - random (fences with heavy entry turnover), with an assertion that no age bit points at
       a younger or invalid entry
   * - R7
     - The receiver drops ``ret_ready`` or ``l1_req_ready`` while a beat is presented. An
       output register that sees the ready a cycle late loses the beat or sends it twice.
     - serious
     - Both ready inputs drive the hold enable of their output registers directly, within
       433 ps and 348 ps.
     - random and directed (random ready patterns, every beat counted once), first top trial
       run (timing of both ready paths)
   * - R8
     - A fabric reset turns texture beats into zeros, and a reset net on 1,088 flops at 1 GHz
       is large.
     - serious
     - The texture stages have no reset and the fabric reset is removed, so ``tex_out``
       equals ``tex_in`` two cycles later at all times.
     - every run checks the two-cycle delay on every beat, reset_texture (core resets at
       every phase of a ``fab_clk`` cycle)
   * - R9
     - An SRAM standing next to the spine in a slice about 54 um tall leaves about 840 tracks
       for some 740 east-west wires beside the slice's pins, and the default halo does not
       fit.
     - serious
     - The plan turned the SRAMs by 90 degrees, which S3 withdraws. The SRAMs stand upright
       with their pin edge facing a logic band of at least 18 um and halos of at most 2 um.
       They block M1 to M4 only, so east-west wires pass over them on M6.
     - first slice trial run (global-route overflow and pin access)
   * - R10
     - The spine lacks vertical tracks for about 1,270 bus wires, a spine net cannot reach M7
       over a slice, and the south pins (832 with the present port list) must fit the spine.
     - serious
     - Two plain channels of at most 12 um flank the spine, each bus is merged or tapped at
       each slice row, and south and north pins use M5 and M7.
     - first top trial run (global-route overflow and pin placement); the overflow once the
       clock tree is built is open (runs top-route-1 to top-route-4)
   * - R11
     - Loads that all miss at an L1 latency of 8N hold an entry for about 8N + 15 cycles, so
       296 entries carry at most 296 / 311 = 95% of a load stream at N = 37, and less with
       random hashing. The forwarding workload hides this.
     - serious
     - None, because the entries set both the capacity and the latency covered. The bound is
       derived in the specification, ``miss_accept_pct`` is reported, and the shortfall is
       listed as a miss in ``signoff/pending``.
     - miss
   * - R12
     - The 2.4% drop budget was not shared between the levels, although their drops add. A
       50 um checkerboard gives each rail one bump per 5,000 um2, which leaves a slice's own
       drop small.
     - minor
     - 2.0% for the top and 0.4% for a slice, with each bump fed over its whole pad.
     - first slice trial run and first top trial run (static IR)
   * - R13
     - The first latency table left out the return SRAM write and did not define its cycles.
     - minor
     - The staged word goes into the slice return register on its grant, the SRAM is written
       only when the word is not granted in its offer cycle, and the cycle convention is
       stated.
     - latency
   * - R14
     - The slice is tested where it stands, so its netlist runs eight times in gate
       simulation, which may not fit the machine.
     - minor
     - None unless it fails, and then ``lsq_slice`` gets a bench of its own.
     - not covered yet, the first gate-level simulation of the top netlist (run time and
       memory)
   * - R15
     - A hot sector with alternating stores and forwarded loads keeps a drain read off the
       store SRAM.
     - minor
     - A drain read beats a forward read after losing four times in a row (limited by S2).
     - directed (hot sector)
   * - R16
     - All-miss traffic puts exactly one request per cycle on the L1 link.
     - minor
     - None needed, because the link sustains one request per cycle while ``l1_req_ready`` is
       high. The miss arbiter picks its next winner a cycle ahead, so one slice alone sends at
       most one request every three cycles, and the link's full rate needs misses from several
       slices.
     - miss, random (``l1_req_ready`` stalls)
   * - R17
     - A fence holds an entry in all eight slices until its acknowledgment returns, which
       lowers the capacity for other accesses.
     - minor
     - Stated with the throughput bound in the specification.
     - random (fence-heavy traffic, accept rate recorded)
   * - S1
     - Store S writes bytes 0-7 and store S2 bytes 4-7 of one sector. Load L of bytes 0-3
       selects S but its forward read waits. Both drains are accepted, S2 is freed, and S
       stays for L. Load M of bytes 4-7 then finds only S and takes its old bytes.
     - serious
     - A drained store is left out of every new match. Its entry is kept only for the loads
       that had already selected it.
     - directed (this sequence), pipeline model
   * - S2
     - A drain read has lost four times when six stores arrive in consecutive cycles. The
       override takes the port from the fifth store's allocation write, which cannot wait, so
       its entry keeps an older store's data.
     - serious
     - An allocation write always wins. The override beats only forward reads, and drains
       cannot starve because allocation stops when the slice is full.
     - directed (drain waiting while stores arrive back to back), random
   * - S3
     - An SRAM turned by 90 degrees has its fins and gates across those of the standard
       cells, which cannot be made in a FinFET process. The abstract has no transistors, so
       DRC and LVS pass and the fault shows only with the real macro.
     - serious
     - The SRAMs are placed R0, or MY in a mirrored slice, and the floorplan check in CI
       rejects every 90-degree turn. R180 and MX would also be legal but are not needed.
     - first slice trial run, with the floorplan check on macro orientation
   * - S4
     - Load A is granted the return path but its return SRAM read keeps losing to fills.
       Load B of the same group, in another slice, is granted next with its word staged and
       reaches the port first.
     - serious
     - A slice offers only a word that is already staged or in its return SRAM. The top never
       sends a fill and an SRAM read grant to one slice in one cycle, every source has a
       fixed latency after its grant, and the top orders the landing slots.
     - directed (fills to one slice in every cycle after a grant, with a forwarded successor
       in another), random, message model
   * - S5
     - One group alone streams loads. A successor may request only after its predecessor's
       grant, so the group gets at most one return every two cycles, and the mixed-group
       goal does not show it.
     - serious
     - Return order is kept by a chain in the top, slices offer words without waiting for
       predecessors, and the chain fetches each group's next item one grant ahead.
       ``group_return_pct`` has a goal of at least 90.
     - group
   * - P1
     - The plan gave a fence an entry in every slice without saying which, so the fence unit,
       the return chain and the release would need eight entry numbers per fence.
     - minor
     - A fence takes the lowest entry number that is free in all eight slices and waits at
       ingress until one is.
     - directed (fence when the lowest free entries differ between slices), random
   * - P2
     - In the plan's return SRAM order a return read could lose to fills without limit, and a
       fill that met a busy SRAM had no place to wait unless ``l1_rsp_ready`` fell.
     - minor
     - The top keeps grant reads and fills to one slice in different cycles, the write-back of
       a staged word yields to both, and ``l1_rsp_ready`` is high outside reset.
     - miss, random, directed
   * - V1
     - A new item of a group is appended in the cycle that the group's only item is granted.
       The head moves to the empty prefetched next, nothing points to the new item, and the
       group, its fences and every later configuration access stop for good.
     - serious
     - An item appended behind the item being granted or refilled is linked in the same cycle,
       and the head is refilled from it.
     - group (one group alone, every cycle a grant and an append), random, directed
   * - V2
     - A staged word missed its offer and waits for a free return SRAM cycle to be written
       back. A steady stream of fills and grant reads to its slice denies every cycle, so the
       word is never ready and its group stops.
     - serious
     - The slice raises ``writeback_pending`` and the top grants it no SRAM read until the
       word is written back. Fills to one slice are bounded by its outstanding reads.
     - random, directed; not covered yet by a run that holds fills to one slice for long
   * - V3
     - ``req_ready`` and ``l1_rsp_ready`` come from registers that leave reset a cycle after
       the logic behind them, so a beat is accepted while that logic is already in reset.
     - serious
     - The handshake registers are reset from the synchronizer's output, one cycle ahead of
       the rest of the top.
     - reset_traffic, reset_first
   * - V4
     - One group's loads all miss. Its head's slice receives a fill in one cycle of nine on
       average, and the head cannot be granted then, which caps the group near 89% of one
       return per cycle.
     - serious
     - Each slice holds a fill that meets a grant read in a one-word register and writes it
       in its next cycle without one, and the top stops a grant read where a fill arrives and
       the hold was full or took a fill in the cycle before (specification, section 7).
     - group (steady window, every load missing, ten seeds)
   * - V5
     - The staged offer crosses the spine into the return arbiter and its grant register in
       one cycle, which may not fit the half period left outside the slice.
     - minor
     - None until layout shows the path failing. A registered early notice of each forward
       read, one cycle ahead of the offer, is the fix.
     - first top trial run (offer to grant paths)
   * - V6
     - The top's eight chains hold 8,400 flops, and the top has about 18,100.
     - minor
     - The top has 16 chains of its own, so the scan ports are 112 wide.
     - floorplan check on chain lengths
   * - V7
     - ``req_ready`` comes from a register, so a beat can be accepted in the cycle after a
       CFG access, before that access has been performed.
     - minor
     - The ``req_ready`` register is loaded from ``req_valid`` and ``req_op`` at the pins,
       so the port closes at the edge after a CFG access.
     - random (no acceptance at the edge after a CFG access)
   * - V8
     - CFG_READ and ERROR items have no stated pool size and no stall rule, so a group could
       pile up more of them than the top can hold.
     - minor
     - The top holds eight such items and the request port stalls while all are taken.
     - random (unused opcodes behind a long miss)
   * - M1
     - A FENCE is released in the cycle a younger access of its group is compared. The new
       dependency row takes the fence's bit after the release has cleared its column, and the
       access waits on a free entry.
     - serious
     - A column clear of an edge wins over the row written at that edge.
     - pipeline model, directed (a load of the fence's group 1 to 16 cycles after it, and a
       store and fence in its place)
   * - M2
     - Stores with disjoint masks to one sector drain out of acceptance order, against a rule
       that wrote sector order.
     - minor
     - The rule is byte order. Writes that overlap reach the L1 in acceptance order, and no
       load can tell the order of disjoint writes.
     - message model (byte-order variant passes), random
   * - M3
     - A store is compared in the cycle an earlier load's forwarded copy lands. Its new row is
       registered in that cycle with the load's bit, the column clear comes before the row is
       written, and the store waits on an entry that has been freed.
     - serious
     - A column clear in the compare cycle or in the select cycle also clears that bit of the
       new row.
     - pipeline model (the variant without the compare-cycle clear fails), directed (a store
       accepted 1 to 8 cycles after a forwarding load must drain within 48 cycles)
   * - L1
     - The spine's rows, 63.288 um wide between 12 um channels, hold the top's cells at 59.8%,
       and placement repair adds about a third of buffers on the buses that every slice
       receives. The rows are 82% full, and the global route overflows by 26,000 tracks or
       more once the clock tree is built.
     - serious
     - The spine's rows reach to within 6 um of the slices (75.276 um wide, 50.3% at the start,
       69.3% placed) within the same die, and only the clock tree's root nets get double
       spacing.
     - layout run top-route-7 (no router violation)
   * - L2
     - An M7 strap stands at the spine's west edge. Its stacked vias block M4 and M6 tracks at
       every rail, where the wires of every west slice pin cross into the spine, and 8,582 of
       14,538 tracks of horizontal overflow lie in the three strap columns.
     - serious
     - The straps over the spine keep 5 um from both edges, are 0.16 um wide and stand at most
       10.8 um apart.
     - layout runs spine-1 to spine-18 and top-route-7
   * - N1
     - An item is appended behind the next item in the cycle that the group's head is
       popped, and the pop moves an empty successor into the refill register, so the item is
       lost.
     - serious
     - Not in the design. The candidate loads the successor of next from the append in that
       cycle.
     - bench case review_append_pop with a per-group reference window checked every cycle,
       passed on the candidate
   * - N2
     - An item is appended in the cycle that the refill places the group's tail, and never
       reaches the successor of next.
     - serious
     - Not in the design. The candidate takes the appended item as the successor when the
       placed item is the tail.
     - bench case review_refill_append, passed on the candidate
   * - N3
     - A reused entry number carries a stale successor into a window when it is placed as
       next.
     - serious
     - Not in the design. The candidate compares the placed item with the tail before it
       follows the table.
     - bench case review_entry_reuse, passed on the candidate
   * - N4
     - The head flag of a noticed forward misses a head change in the notice cycle, so the
       second of two forwarded loads of one group misses the 12-cycle latency.
     - serious
     - No fix needed in the candidate, whose notice reads this cycle's promotion.
     - bench case review_forward_pair (returns at E12 and E13), passed on the candidate
   * - N5
     - The arbiter tree's pick and the round-robin pop may name different groups.
     - serious
     - The candidate's tree sees the pointer-masked requests, and an RTL assertion compares
       the two.
     - bench case review_pick_pointer, passed on the candidate
   * - N6
     - The row copies of the slice reset are scan flops, so shift toggles the slices'
       resets.
     - serious
     - No fix needed. Every slice reset is synchronous and every clock gate opens on
       scan_en, and the single spine register that the copies replace is already such a scan
       flop.
     - scan shift simulation of the current netlist (make netlist-sims)
   * - N7
     - No reset value is stated for the copies and their twins in the top, so a slice and
       the top may disagree on a handshake after reset.
     - serious
     - In the candidate every copy resets as its twin does.
     - bench case review_first_miss with copy and twin comparisons every cycle, passed on
       the candidate
   * - N8
     - At the longest L1 latency an entry is held longer than the latency, which bounds all-
       miss throughput below one access per cycle.
     - serious
     - Not from the change. The bound is stated in the specification, section 10.3, and the
       miss row stays open.
     - bench run miss (miss_accept_pct)
   * - N9
     - The grant copies load from the arbiter's pick, so the row wire lies on the arbiter
       path.
     - minor
     - Seen in the candidate's timing: its grant register inputs were its worst class at
       global route.
     - layout runs of the candidate (run record)
   * - N10
     - The text both says that copies load under the register's enable and that row copies
       load only when their row is addressed.
     - minor
     - The candidate loads a row's copies when either of its slices is addressed, and the
       per-slice valid copies every cycle.
     - bench case review_row_dispatch, passed on the candidate
   * - N11
     - Slices leave reset one cycle after the top, and the ports' behaviour in that cycle is
       not stated.
     - minor
     - The interface specification, section 9, gives the ports' levels during and after reset,
       and the bench checks them at every reset.
     - bench tests reset_traffic and reset_first
   * - N12
     - No minimum input delay is given for the slice inputs.
     - minor
     - Every slice input has a minimum input delay of 0 from the mean clock arrival in the
       slice's constraints, and flat timing checks hold across the boundary.
     - make flat-timing
   * - N13
     - One L1 request a cycle needs three waiting slices, and two-slice address streams cap
       the link at two thirds.
     - minor
     - Not from the change. The link rate is a property of the hash and the miss path.
     - bench run miss
   * - N14
     - Nothing verifiable states where the copies stand.
     - note
     - The layout's placement rule puts each copy within its slices' span and prints the
       count (place.log).
     - layout runs of the candidate
   * - N15
     - Grant and release share one register in the candidate, which is right only if they
       never meet in a cycle.
     - note
     - The candidate asserts it.
     - bench case review_fence_grant, passed on the candidate
   * - N16
     - It is not stated which fill register blocks a return SRAM read.
     - note
     - The RTL asserts that a fill write and an SRAM grant to one slice never share a cycle.
     - RTL assertion in lsq_top.sv, every bench run
   * - Q1
     - The fill buses took about 500 ps against the 292 ps outside share of the slice boundary
       budget. If the slice's paths from its fill pins use the whole inside share, the slice
       fails in flat timing, and the slice's own run cannot show it.
     - serious
     - The top is timed with the slices' timing views, which hold each slice's own paths from
       its pins, not its budget, and flat timing reads the same paths with both netlists. Both
       list the fill buses' remaining miss. The text of the slice boundary budget now says so.
     - sign-off slack check of the top; make flat-timing
   * - Q2
     - Swaps on the fill paths speed their shortest paths at FF too, against the hold margin
       that the earlier clock spends, and the order of the two steps is not given.
     - serious
     - The earlier clock was not taken. The swap comes last in the stage, after hold repair
       and the route, and takes back each swap that lowers a path's hold slack below its floor.
     - sign-off hold at FF and SS in both modes; eco.log of the routed ECO
   * - Q3
     - The swap looks only at setup, and no hold repair follows it, so a swapped cell on a
       short path can break hold at FF in func or shift mode.
     - serious
     - Each swap is timed at once, and it is taken back if the hold slack through the cell falls
       below 6 ps at any corner, or below what it was if that was lower.
     - sign-off hold in func and shift; eco.log (swaps kept back for hold)
   * - Q4
     - The earlier clock had no upper bound, its skew was given at SS only, and a tap about
       190 ps earlier would break the clock gating check of the gate's enable.
     - serious
     - The candidate took its tap 104.8 ps earlier and bounded it at 150 ps. It was not taken
       into the flow.
     - flavour run records
   * - Q5
     - Moving a gate's clock pin onto a higher tree buffer changes the arrivals of that buffer's
       other sinks, possibly a port register's, and the new wire's slew.
     - minor
     - Not taken. The swap keeps every clock network cell, so the tree is unchanged.
     - sign-off clocks check
   * - Q6
     - It is not stated what the 25% share is counted over, and the swap had no stop at it.
     - minor
     - The share is counted for each level's netlist, taps, fill, macros and blocks aside. The
       swap stops at a fifth of the top's cells.
     - make slvt-share
   * - Q7
     - The ``l1_req_ready`` path to the L1 request hold state leaves about 46 ps for wire, and
       with 5% derate on its cells a register 40 um away off the route fails.
     - minor
     - Not from the change. The path is timed with derates by the sign-off and stays on the
       pending list while it misses.
     - sign-off slack check of the top; make check-ports
   * - Q8
     - In shift mode both clocks run at 100 MHz while they are timed as asynchronous groups, so
       a chain that passes from a ``fab_clk`` flop to a ``core_clk`` flop would shift untimed.
     - minor
     - None needed. The constraints set no clock group, so such a path would be timed between
       the clocks. The texture stages have a chain of their own, and the crossings check finds
       no path between the clocks.
     - sign-off crossings check; make netlist-sims (scan shift)
   * - W1
     - A BARRIER's fence entry is allocated in the cycle in which an older ERROR is granted. If
       the record of older items takes the ERROR's slot, the BARRIER never completes, or
       deadlocks against a younger ERROR of its own group that takes the slot again.
     - serious
     - The record takes the items held and not granted in the allocation cycle
       (specification, section 6).
     - barrier_grant (a BARRIER at 18 distances around an ERROR's grant and 8 around a
       CFG_READ's)
   * - W2
     - The top's rule toward a slice named only a hold that met a read, so a fill held
       behind a full hold could meet a granted read and a third fill.
     - minor
     - The rule names a full hold (interface specification, section 10).
     - make hold-check (the top's copies against the slices' holds in every cycle)
   * - W3
     - The ``fill_valid`` row said that a fill without a granted read is written in its own
       cycle, which a fill that finds the hold full is not, and the hold must keep the entry
       with the word.
     - minor
     - The row gives both cases, and the hold keeps the entry (interface specification,
       section 10; specification, section 7).
     - fill_hold
   * - W4
     - With a fixed L1 latency, fills to one slice come at least three cycles apart, so a fill
       that meets a full hold, and a grant withheld for it, are almost never exercised.
     - minor
     - The L1 model answers with a random latency, in any order and in bursts to one slice,
       in half of the random phases and in a directed run.
     - random (50 to 58 fills meeting a grant read, up to 73 meeting a full hold), fill_hold
       (76), make hold-check
