=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it by hand and recomputed its budgets.
Nothing was run. A second review of the revised plan added R14 and R15. Each row below gives a
failing case that was shown, its severity, the fix now in the Oxlip-PF specification or the reason
for none, the run that covers it and that run's result. The bench runs are those of the top-level
testbench, and their results come from the slice's sign-off run on commit ``8677ddb``, which runs all
twelve on the RTL of the whole block. The other results come from the run records named.

The changes made after placement (the launch copies per slice column, the registered reset tree,
the channel registers moved into the ports and the bypass in the S0 cycle) have not been through
the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by, and result
   * - R1
     - SRAMs power up unknown. The first lookup reads an unknown valid bit, which spreads through the
       map address to ``pf_valid``. A core reset that lands between a miss's tag write and its map
       write leaves a new tag over the old zone's map.
     - high
     - Each slice writes every tag row invalid after every core reset and only then returns its
       demand credits, and the pools start empty. Our SRAM models overwrite on a write.
     - ``core_reset``: passed, including a miss cut by reset and then a hit to its zone.
       Four-state reset simulation: passed, 197,150 values checked and none unknown. On the
       netlists the bench failed every run at cycle 1, because it judges ``pf_valid`` before the
       reset has acted on random start states (slice sign-off, gate-level simulation).
   * - R2
     - Port credits reload to full on a core reset while the controller still holds earlier
       prefetches, so the port overruns it. A limit written after reset is never loaded, and a
       saturating counter hides late returns.
     - high
     - Ports count outstanding prefetches against a limit that resets to 0. A return with nothing
       outstanding is dropped and sets a sticky error. Lowering the limit only pauses issue.
     - ``core_reset``, ``throttle``, ``registers``: passed.
   * - R3
     - With a fixed lane order, a backlogged lane on a hot slice takes every returned credit and the
       other lanes stop, also for idle slices. One hot bank can take all credits of a slice.
     - high
     - Rotating grant order, credits split into one pool per slice and bank, bank computed at the top.
     - ``hot_zone``: passed. Longest lane wait 8 cycles (16 allowed), 500 demands per 1,000 cycles
       on the hot bank, then 4,000 in mixed traffic.
   * - R4
     - Oldest first across banks, with the s+1 and s+3 slot rule, settles into one lookup every two
       cycles after a single idle cycle with alternating arrivals.
     - high
     - When both banks may start, the bank that started two cycles earlier goes first.
     - ``bank_alternate``: passed, 1,000 lookups per 1,000 cycles on one slice.
   * - R5
     - Bank and set taken straight from low zone bits put streams 8 KB apart into one bank and streams
       1 MB apart into one set, so a slice halves its rate and no stride ever qualifies.
     - medium
     - XOR-folded bank and set hashes.
     - ``strides``: passed, 356 of 356 prefetches. ``workload``: passed, 4,000 demands and 4,177
       prefetches per 1,000 cycles.
   * - R6
     - A full channel queue stalls the staging heads behind it, and one throttled channel pulls the
       demand intake down to about 2.7 per cycle.
     - medium
     - A head whose channel queue is full is popped and counted in the same cycle, outside the
       two-per-cycle take.
     - ``chan_block``: passed, intake 4,000 per 1,000 cycles with channel 5 blocked.
   * - R7
     - The lookup pipeline cannot stall, so a small candidate queue would force L0 to reserve entries
       for every lookup in flight and cut the peak rate to about 0.7 per cycle.
     - medium
     - L4 chooses only what the queue can take at the start of its cycle and counts the rest, which
       stay untouched.
     - ``cand_full``: passed at the built depth of 32, not at the smallest accepted depth. One slice
       took 1,000 lookups per 1,000 cycles with the candidate queue full.
   * - R8
     - Deeper top queues need about 6,300 flops, far beyond a 14,000-cell top.
     - medium
     - Staging depth 3 and channel queue depth 4, sized from the credit loops. Both levels are
       re-derived from the first synthesis, never padded or cut.
     - First synthesis: the fault stands. The top has 28,571 cells at 32 entries, twice the plan, of
       which ``cand_steer`` holds 16,629. The specification now takes the measured count.
   * - R9
     - A 30 um strip has about 821 usable horizontal tracks for about 984 east-west wires, and the top
       has no horizontal layer over the slices.
     - medium
     - 45 um strip, with ``dmd_ingress`` and ``cand_steer`` at mid-strip.
     - the top's global route, overflow and congestion: not run yet.
   * - R10
     - A 532 x 266 um die cannot hold slices sized for 32-entry queues at 54%.
     - medium
     - Slice first cut 122 x 112 um, die about 570 x 285 um, both re-derived after the first
       synthesis (slice 110.214 x 109.08 um, die 552.96 x 276.48 um at the floorplan runs).
     - Floorplan check: passed at both levels, slice at 54.0%, channels 11.61 and 11.88 um.
   * - R11
     - A channel that takes from staging heads anywhere on the die needs a request and grant round
       trip of up to 430 um in one cycle.
     - medium
     - Arbitration and channel queues at mid-strip beside the staging, and a credited two-entry
       buffer with a bypass in each port, so this adds no cycle to the latency.
     - Top placement timing: failed, worst slack -190.1 ps after the RTL changes against the
       placement target of -50 ps, on hops along the strip, one of them ``cand_steer`` to
       ``chan_port0`` at -63.7 ps. ``latency``: passed, 13 cycles (limit 14) with the launch copy.
   * - R12
     - A balanced tree puts the top's port registers 400 to 550 ps late, which seemed to use up the
       output budget.
     - rejected
     - No fault. Port budgets count from the mean clock arrival at the port registers. What binds is
       their spread, now limited to 5% of the period.
     - Slice sign-off clocks check: port registers within 24.4 ps of their mean (limit 50 ps)
       passed, clock pin slew failed (62.8 ps at TT against 60 ps on 27 of 3,949 pins). The top's
       clocks check and flat timing: not run yet.
   * - R13
     - The plan's scan pin count did not match eight slices of three chains plus the top's own.
     - low
     - 27 chains and 55 scan pins.
     - Scan shift simulation: passed on the three slice chains, no miss. Top chains: not stitched
       or run yet.
   * - R14
     - The rotating lane order moved after every refusal. With four lanes on one bank and a credit
       every two cycles, the rotation locks in step with the returns, so the same lanes always come
       first when a credit arrives and two lanes wait without bound.
     - high
     - The head lane stays first until its waiting demand is granted, then the head moves to the next
       lane with a demand waiting.
     - ``hot_zone``: passed, as R3.
   * - R15
     - The top's IR analysis had no load figure for the slices, so the top grid had nothing to be
       sized against.
     - medium
     - Each slice counts as one load of its own run's total power (SRAMs at the specified figures,
       logic at the workload's activity), and the top grid is sized for eight such loads.
     - The top's sign-off IR check, fed at the bumps of ``signoff/oxlip_pf.bumps.toml`` with each
       slice at its own run's 22.9 mW (an estimate): 3.80% with one feed point a bump and 1.6 um M8
       and M9 straps, 0.51% with each pad feeding its strap along its width and 2.0 um straps in
       pairs every 10.8 um (``runs/signoff_top.rst``).

The reviews also worked through the following and found no fault: the s+1 and s+3 slot rule against
single-port SRAMs, the one-lookup merge window, the later random victim against the merge, the count
of 12 latency cycles (13 once the launch copies were added), the L1 path at about 0.69 ns, a ring reset during a handshake, and the pin
counts against the edge lengths.

Stale-map refresh ECO
---------------------

The ECO's plan (the specification's stale-map refresh rules and the plan's ECO section) was reviewed
in the same way by one reviewer who had no part in it and had only the requirements and the plan.
Cases were worked by hand, and the shift register's period was computed. The specification was fixed
as each row gives. The runs that cover them are those of the ECO's bench and layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by, and result
   * - E1
     - The first plan latched ``refresh_en`` into an arm register at the previous miss. A bank at
       count 127 with the bit set, then the bit cleared and 10,000 cycles of hits, would still take
       a random victim at its next miss, and a slice with the bit clear would not act as the frozen
       one.
     - high
     - The arm state is the count's all-ones detect alone, and ``refresh_en`` is read in the miss's
       own L1 cycle.
     - ECO bench run that clears and sets the bit at count 127, both ways round.
   * - E2
     - A refresh miss can take the way that the bank's previous lookup used, which is in flight to
       the map SRAM. The frozen age order never does that, so the merge's "hit only" qualifier was
       never exercised, and a miss that merged the in-flight row would inherit another zone's map.
     - high
     - The frozen L3 already merges only on a hit. The case stands as a row of "Where requests
       meet" in the interface specification.
     - ECO bench run with a hit and a refresh miss to one set two cycles apart; mutants on the
       qualifier.
   * - E3
     - A copy of the changed cones would take every gate behind the way select (64 tag write-back
       bits and the map read address per bank), about 280 touched cells and 150 new, over the 407
       allowed, and would put the L1 path's last gates into the keep-outs.
     - medium
     - The ECO reconnects at the frozen net of the age order or the way choice and keeps what lies
       behind it.
     - The ECO's frozen figures and its timing (runs/eco_slice.rst).
   * - E4
     - The slice's instance count was given three ways (19,252, 20,372, 20,365), and the plan did not
       say whether fillers count, which the ECO moves by the thousand.
     - medium
     - One base, the 20,376 netlist instances of the frozen layout (20,372 cells, 4 SRAMs). Fillers and decaps are counted
       apart, outside the share and its base.
     - The ECO's frozen figures (runs/eco_slice.rst).
   * - E5
     - The new flops were not planned into the scan chains or the clock tree, and longer chains
       change ``scan_out`` in shift mode, against "exactly as the frozen slice".
     - medium
     - The new flops are scan flops in the core chain that passes their keep-out, clocked from the
       nearest leaf. "Exactly as frozen" is stated for functional mode.
     - Scan shift simulation of the ECO slice through every chain.
   * - E6
     - The first window for a write of the bit left the lookup whose L1 falls two cycles after the
       write unspecified, and an undecided refresh would fork the shift register for every later
       draw.
     - medium
     - A miss reads the bit in its own L1 cycle. Only a miss at count 127 can show the bit, so the
       bench writes it while the count is away from 127, or while the bank is idle.
     - ECO bench runs with the bit written in traffic and in idle gaps.
   * - E7
     - The reset of the arm state was not specified. Left set by a reset at count 127, it would make
       the first miss after the tag clear a refresh miss and shift every later draw.
     - medium
     - There is no separate arm register. Every new register holds its reset value while the core
       reset is low.
     - ECO bench run with a core reset at count 127, then 128 misses.
   * - E8
     - Every bank of every slice starts its shift register at 0x01, so all draws run in step.
     - low
     - Kept. The banks share no state, and a set's victim depends only on its own bank's draws.
     - None needed.
   * - E9
     - Nothing proves that the ECO slice with ``refresh_en = 0`` equals the frozen slice. Only
       equivalence with the patched RTL is proved.
     - low
     - Fixed by a proof: a copy of the patched RTL in which the one line ``assign refresh_en =
       spare_q;`` is tied low (the recipe fails unless it finds that line exactly once) is synthesized
       with the frozen slice's script and proved equal to the frozen RTL by the equivalence checker.
       Since only that line differs, the ECO slice equals the frozen one in every cycle with
       ``CTRL[7]`` clear. The same proof on the ECO netlist itself, which can refresh, must fail, and
       does (the tag SRAMs' write data differ; the miss counters have no partner).
     - ``make eco-clear-equiv`` (EQUIVALENT, exit 0) and ``make eco-clear-equiv-bad`` (NOT-EQUIVALENT),
       both in CI and in ``make signoff``'s ECO checks; the frozen bench on the ECO design.

The reviewer also found sound: same-bank L1 cycles at least two apart, so no decision depends on a
compare in its own cycle; no state shared between banks; the count's wrap; the polynomial's period
of 255 with both values in every period; the all-zero state reachable only by a scan load and
cleared by a core reset; a refresh miss on an invalid way; a ring reset alone; no change of latency,
pins or the top.

Top clock trunk
---------------

The planned ``core_clk`` trunk of the top (the specification's section "Top clock tree") changes the
top's clock architecture, so it was reviewed in the same way by one reviewer who had no part in it and
had only the requirements and the specification. Hold across the slice boundary in the eight slice
contexts at the fast corner, scan shift at 10 ns, the clock gates' own trees, the ring clock and a reset
in mid-traffic were worked by hand, and the trunk's stage delays were computed again. Nothing was run
for the review. Each row gives the fix now in the specification or the flow, and the run that covers it
(run record "Top clock trunk: a planned trunk against the stock tree").

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by, and result
   * - T1
     - The slices' registers must come 20 to 50 ps after the top's mean in both rows at once, but the
       plan's pins (207 and 223 ps) and its aim of 430 ps put the upper row 58 ps after the top, and
       the kept tree of the earlier attempts ended at -3 to +8 ps in places. Nothing measured the
       offset across the levels on the routed top.
     - high
     - Every slice pin has its own delay buffers, which the balance adds and takes away: on the
       tree's estimate, on the kept global route and a last time on extracted wires in the timing
       ECO, where the top's aim moves later if the latest slice would otherwise pass 45 ps. The
       finish reports every slice's offset at both corners, and ``make check-clock-top`` holds them
       to the range.
     - Run record, attempt 9: slices +19.9 to +45.6 ps at SS and +9.2 to +32.6 ps at FF. ``u_slice3``
       is 0.1 ps early and stays open (``clock-top-slices`` in ``signoff/pending``).
   * - T2
     - The port budgets (0.65 ns at the top, 0.35 ns in the slice) assume equal means at both levels.
       The aim of 20 to 50 ps takes that much from every slice-to-top path and asks as much hold of
       every top-to-slice path, and the budget table gives slice inputs no minimum delay.
     - medium
     - Kept, and measured rather than budgeted: the top's timing reads each slice's model with its
       pin's real arrival, and the flat timing across both levels times every boundary path in all
       eight contexts at both corners with extracted parasitics.
     - ``make flat-timing`` on the attempt 9 top, frozen slice: every boundary path met in all eight
       contexts, at least +152.3 ps of setup at SS and +40.4 ps of hold at FF; top setup +9.3 ps and hold
       +15.4 ps (``doc/integration.rst``).
   * - T3
     - A staging entry's gate enable is ``cand_valid`` from the slice pin, captured at the gate's
       clock pin, which sees the edge about 100 ps before the gated registers do. The slice-to-top
       wire budget then shrinks by that much.
     - high
     - No RTL change in this release. The enable path is a timed path to the gate's enable pin with
       the gate's own clock arrival, in the flow and in sign-off, and the balance only delays gates,
       which gives the enable more time.
     - Attempt 9, flow's final report at SS: the worst of the 80 enable pins is +46.4 ps (a channel
       queue's gate from a staging read pointer). In attempt 8 such a path, at +23.7 ps, was the top's
       worst. The sign-off run of attempt 9 passed its slack check (36 items), which times the enables
       in both modes and corners.
   * - T4
     - Nothing keeps the gates in the four middle eighths. A gate placed elsewhere would hang on an
       ungated tap, and delay buffers could not bring both groups together.
     - medium
     - The trunk script gives a gate tap to every eighth that holds a gate, found by query, so no gate
       hangs on an ungated tap. In the placed top all 80 gates lie in eighths 2 to 5.
     - Trunk log (FLW-1603): gate taps in eighths 2 to 5 only, with 25, 14, 26 and 19 gates.
   * - T5
     - The only delay step is a BUFx4 of about 30 ps against a window of 10 ps either side, so about
       one tap in three can't reach the window.
     - low
     - A step that overshoots is tried again with a faster cell (BUFx6f, then BUFx12) before it is
       taken back, and every group's remainder is printed (FLW-1612).
     - Attempt 9: 8 of 9 taps and 55 of 80 gates within 10 ps of the last aim, 34 delays in front of
       taps (20 BUFx4 and 14 BUFx6f). The 25 other gates are late, and a gate can't be brought back.
   * - T6
     - If the core reset synchronizer sits in the west column, one reset hop spans 430 to 540 um in a
       cycle, against the plan's claim that no reset net crosses the die in one cycle.
     - medium
     - No fault of the layout: the placer put the synchronizer in the channel between the slice rows
       at x = 139 to 157 um, and every reset hop is a timed core path. The specification's sentence
       now says that each hop is one timed core cycle.
     - Sign-off setup of the top on the routed layout (see the run record).
   * - T7
     - The specification gave two floorplans (552.96 x 276.48 um in its die section, 583.63 x 291.60
       um in the clock section), and the built die is 0.432 um wider than twice its height.
     - medium
     - The die section now gives the die as built, and the trunk's places are rules that the script
       finds by query. The width is one 0.432 um step of the slice grid over twice the height, from a
       rounding in the floorplan script. It stays in this release so that the trunk is judged on the
       1.0 layout's placement, and is listed as open.
     - Floorplan check and the run record's identical placement.
   * - T8
     - The plan's stage delays used the default wire width, while the trunk was built at twice the
       width, and the column stage counted a buffer input instead of the slice pin.
     - low
     - The kit's width table on M6 and M7 has no width between 0.032 and 0.16 um, and the router wrote
       every wire of the double-width rule as taper. The trunk's rule is now twice the spacing at the
       least width, and the stage delays in the specification are those measured on the routed
       trunk.
     - ``make check-trunk-ndr`` on attempt 9: 15 of 15 trunk nets keep 100% of their M6 and M7 wire
       under the rule. Attempt 4's DEF with the double-width rule: 0 of 13, and the check's bad case fails.
   * - T9
     - The ninth tap's 85 um arm loads the westmost second-level node, so taps 0 and 1 come about
       18 ps after the others.
     - low
     - Kept. The balance measures every tap's own registers and sets its delays, so an early or late
       trunk node is absorbed by the delays in front of its taps.
     - Attempt 9: taps 0, 1 and the west tap land +3.7, +11.0 and +2.0 ps from the last aim, in the
       same spread as the other taps (-5.9 to +9.8 ps).

Spare cells and the exact die
-----------------------------

The spare cells of release 1.2 (the specification's section "Spare cells") change the layout of both
levels, so the plan was reviewed in the same way by one reviewer who had no part in it and had only the
requirements and the specification. The slice's utilization and die, the strip's congestion, the spare
flops on the clock tree and in scan, the stale-map refresh ECO on the new base, equivalence and the
structure check, power and IR drop, the reach derivation, fixes that need a constant, a ring clock flop,
a fast gate or many flops, and everything that depends on the die's width were worked by hand. Nothing was
run for the review. Each row gives the fix now in the specification or the flow, and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by, and result
   * - S1
     - Nothing holds the top's cells near a group. Cells in the channels between the upper slices stand
       over 200 um from any place a group may take, and most of the top's cells (repair buffers, clock
       leaves, hold buffers) are placed after the groups.
     - high
     - The channels between the upper slices are blocked for cells, as those between the lower slices
       were, since they lead to no pin. The strip takes 13 x 2 groups, the west column six and the east column three. The reach
       is held by the floorplan check on the placed and the routed layouts, over logic cells and flops.
     - Fresh-clone ``make signoff`` of ``cc73b6f``: routed top's farthest cell 52.0 um from a group (limit 60), between the slices 160.5 um (limit 180); floorplan check passed.
   * - S2
     - The reach derivation assumed a ``BUFx2`` on every leg, while the leg back is driven by the spare
       itself and the leg out by the design's own gate. At an assumed 6.4 kOhm for an x1 output a 60 um
       leg costs 76 ps.
     - medium
     - The kit's Liberty gives every spare's output about 3.2 kOhm at SS (``INVx1``, ``NAND2x1``,
       ``AO22x1``, ``XOR2x1`` and ``BUFx2`` all rise by 3.2 ps/fF), so the leg back costs 43 ps at 60 um.
       The specification now states the leg out's cost from the design's weakest gate (``INVxp33``, 19
       kOhm, about 210 ps at 60 um).
     - Liberty tables read for the specification; no run.
   * - S3
     - Two legs and an RVT gate cost about 110 ps, more than the setup slack of the slice's L1, L3 and L4
       paths and of the top's port paths read flat.
     - medium
     - Stated in the specification: a fix on a path with less slack needs a new base, since a threshold
       voltage can't be changed in metal. No SLVT spares are added.
     - No run; the next job's fix will be timed by flat timing.
   * - S4
     - A change the size of the stale-map refresh needs 30 flops, and a slice holds 24 spare flops.
     - medium
     - Stated as the capacity (24 flops a slice, 70 at the top). A change of that size takes a base-layer
       ECO, as the refresh did. The group keeps two flops, at the 1% aim.
     - Floorplan check's kinds per group: passed on both levels in ``make signoff`` of ``cc73b6f`` (12 groups of 18 at the slice, 35 at the top).
   * - S5
     - A spare flop stitched into a chain by metal makes a scan link with no hold buffer, and leaving it
       unscanned breaks full scan.
     - medium
     - The unscanned option is dropped. A used spare flop is stitched into its clock domain's chain, the
       new link's hold is checked at FF in shift mode, and a ``BUFx2`` of the group serves as the hold
       cell.
     - No run; the scan flush and shift-mode hold of the next fix.
   * - S6
     - The rebuilt ECO could match a constant in its patch to a spare's tie net or output, and its sweep of
       unloaded gates could remove spares.
     - medium
     - The ECO's plan leaves every ``spare_*`` instance out of its model, so no spare is matched, used or
       swept, and its finish restores the spares' ``dont_touch``.
     - The ECO rebuilt on the spared slice in ``make signoff`` of ``cc73b6f`` touched 155 of 20,406 instances (0.76%); its frozen check failed on one ``except`` name (``remap1910`` is ``u_lookup._06511_`` on the new base), fixed in ``41d5d87`` and then passed on that build (``--only frozen``). The spare check of the ECO slice did not run in that call.
   * - S7
     - The spares break the requirement that every cell serves the function, and the structure and
       equivalence checks may refuse gates with constant, unconnected outputs and flops with no RTL partner.
     - medium
     - The specification states the spares as the exception, with their reason, and counts them apart from
       the design's cells. The sign-off command's own checks judge them as they stand.
     - ``structure`` and ``equiv`` passed at ``pf_slice`` and ``oxlip_pf`` with the spares in, ``make signoff`` of ``cc73b6f``.
   * - S8
     - Continuous integration stops at placement, before the spares exist, or meets their tied pins as
       unconstrained endpoints.
     - low
     - The spares are created at the end of global placement, inside the placement stage that continuous
       integration runs, and their tied pins are constants.
     - Continuous integration passed on a clean clone of ``b8aef8e`` (18 steps, 0 failed).
   * - S9
     - The scan stitcher could take the spare flops, which are not ``dont_touch`` before the tree.
     - low
     - The chains are stitched on the first placement, before the spares exist (stated in the
       specification).
     - Floorplan check: scan flush in ``make signoff`` of ``cc73b6f``: slice chains of 1,883, 1,882 and 181 flops, as in release 1.1, 0 misses; top 27 chains, 0 misses.
   * - S10
     - The trunk table gave places on the old 583.632 um die.
     - low
     - Updated to the 583.200 um die, with the outputs marked as release 1.1's.
     - Specification's trunk table (``9bea9ab``); no run.
   * - S11
     - The top's insertion target of about 450 ps contradicts the 453 to 457 ps that the slices' 20 to 50
       ps window needs.
     - low
     - No change of the target: the miss stays listed in ``signoff/pending`` with its figure and cause.
     - ``make check-clock-top`` in ``make signoff`` of ``cc73b6f``: 476.8 ps, open in ``signoff/pending``; the slices' window is now met (+20.6 to +47.9 ps).

The reviewer also worked through, and found sound: the slice's die (sized before the spares, 12,056 um2)
and its utilization (+0.2 points), the spare count within 2% at both levels, the strip's congestion (the
groups take 0.2% of its area), the spare flops' share of the trees (0.6% of a slice's sinks, 0.9% at the
top), their tied pins (no path, no hold buffer), the chain lengths, the ECO's touched share, the leakage
(2.5 nW a group) and the exact die (1,350 steps of 0.432 um, taps on sites).
