Top clock trunk: a planned trunk against the stock tree
=======================================================

These runs replace the top's stock ``core_clk`` tree with the planned trunk of the specification's section
"Top clock tree" and judge it at the clock tree, at global route and, for two attempts, after the detailed
route, the timing ECO and the finish. Every run starts from the same placed top (``3_place.def`` identical,
byte for byte, in all runs) in the build folder of the branch ``clock-plan``, at the pinned eight threads:

.. code-block:: sh

   make cts-top grt-top           # about 10 minutes from the placed top
   make clock-figures-top         # clock cells, hold buffers, flops, clock power at TT
   make gds-top                   # detailed route, ECO and finish, about 15 minutes

The baseline is the committed flow at ``f694f42`` with the stock tree builder. Its routed figures come from
the run record "Top routing: first routed top, timing ECO and GDS", run 11, whose global route had the same
+9.5 ps as the baseline here. The baseline was not routed again.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - TNS
     - hold buffers
     - clock cells
     - insertion SS / FF (ps)
     - port registers SS / FF (ps)
     - clock power (mW)
   * - baseline
     - tree
     - +17.6
     - +25.5
     - +233.8
     - +10.0
     - 0
     - 1,802
     - 732
     - 742.4 / 409.1
     - 15.7 / 18.1
     - 3.71
   * - baseline
     - global route
     - +9.5
     - +27.4
     - +198.3
     - +10.3
     - 0
     - 4,900
     - 732
     - 788.8 / 438.1
     - 76.2 / 66.1
     - 3.75
   * - baseline (run 11)
     - finish
     - +6.6
     -
     -
     - +8.8
     -
     -
     -
     -
     -
     -
   * - 1
     - tree
     - +15.1
     - +3.5
     - +230.4
     - +4.9
     - 0
     - 1,219
     - 859
     - 429.1 / 226.1
     - 18.5 / 10.5
     - 4.11
   * - 1
     - global route
     - +17.1
     - +35.5
     - +235.1
     - +11.0
     - 0
     - 2,790
     - 859
     - 462.1 / 251.9
     - 30.9 / 15.0
     - 4.19
   * - 2
     - tree
     - +11.0
     - +23.5
     - +227.0
     - +9.9
     - 0
     - 1,292
     - 892
     - 429.4 / 227.6
     - 14.8 / 8.9
     - 4.17
   * - 2
     - global route
     - +12.7
     - +37.1
     - +234.8
     - +11.6
     - 0
     - 2,741
     - 892
     - 458.6 / 251.1
     - 23.7 / 18.2
     - 4.19
   * - 2
     - finish
     - +33.8
     - +19.5
     - +250.8
     - +5.3
     - 0
     - 2,762
     - 892
     - 465.9 / 259.7
     - 29.4 / 18.3
     -
   * - 3
     - tree
     - +29.4
     - +25.1
     - +233.8
     - +10.0
     - 0
     - 1,232
     - 875
     - 424.2 / 227.6
     - 15.2 / 12.0
     - 4.14
   * - 3
     - global route
     - +24.9
     - +39.2
     - +253.4
     - +10.2
     - 0
     - 3,169
     - 894
     - 477.8 / 262.0
     - 24.2 / 14.7
     - 4.18
   * - 3
     - finish
     - +39.7
     - +28.6
     - +251.2
     - +5.8
     - 0
     - 3,172
     - 894
     - 466.6 / 261.5
     - 20.9 / 8.2
     -

Slack is the worst of ``core_clk`` from the stage's ``*_clocks.rpt``. Hold buffers are the repair's buffers
in the stage's database, clock cells the buffers and gates on ``core_clk`` (80 of them gates), both from
``*_clock_figures.rpt``. Insertion is the mean latency of the top's 7,128 ``core_clk`` registers, and the
port registers' figure is the largest distance of a port register from that mean (limit 50 ps). Clock power
is the clock group of the power report at TT on placement parasitics, the same way at both stages. On the
routed databases that estimate reads lower (3.70 and 3.77 mW), so it is left out of the finish rows.

Baseline
--------

The stock tree is 7 to 15 buffer levels deep, 742 ps at SS. At global route its registers spread over 117
ps, and the port registers reach 76 ps from the mean, over the 50 ps limit, the farthest being the core
reset synchronizer in the row channel:

.. code-block:: text

   core_clk slow  registers  7128 latency min  749.2 mean  788.8 max  866.0 skew 116.9 port registers  741
     within  76.2 of the mean (farthest u_core_reset_sync.stage1_q$_DFF_P_/CLK)

Repair left 296 LVT and SLVT flops after the tree and 356 after global route. The global router's loss of
the tree's non-default rule on 173 clock nets, which the routing record reports, did not show in this
baseline's log, nor in any attempt's.

Attempt 1: trunk and taps
-------------------------

The trunk of the specification is built ahead of the tree builder (``top_clock_trunk.tcl``): 15 BUFx16f
trunk buffers, 13 BUFx12 tap and gate-tap buffers, the trunk nets on M6 and M7 with twice the width and
spacing. The tree builder then runs only on the 13 tap nets, the 80 gates' output nets and ``ring_clk``.
Placement had chosen 349 LVT and SLVT flops, which go back to RVT ahead of the tree, and the LVT and SLVT
flops are barred in the tree's and the global route's repairs. After the tree, BUFx4 delays after each
early tap's buffer bring it toward the latest tap.

The insertion fell from 742 to 429 ps at SS, the hold buffers from 5,015 inserted to 2,805 (1,219 at the
tree, 1,586 at global route), and setup at global route rose from +9.5 to +17.1 ps. The slices' pins came
199 to 210 ps after the pin at SS without any delay at their pins, which puts their registers 35 to 46 ps
after the top's mean. Two faults showed:

- A delay after a tap's buffer drives the whole tap and costs about 50 ps, so taps 3 and 4 overshot the
  latest tap by 12 to 16 ps.
- The tree builder balances each gate's net on its own: behind the gates the registers ranged from 87 to
  134 ps, the largest spread in the tree.

Attempt 2: finer delays and the gates
-------------------------------------

Delays stand in front of a tap's buffer instead, where each drives one input and adds about 30 ps, and
each early gate gets its own delays in front of it. A step that leaves a group further from the aim is
taken back. Skew at the tree fell from 56.5 to 46.4 ps and at global route from 78.3 to 67.3 ps, the port
registers from 30.9 to 23.7 ps, with 47 delay buffers. Setup at global route was +12.7 ps.

Global routing still moved the tree. Against the tree, the taps in the middle of the strip came 28 to 38
ps later and those at the ends 21 to 27 ps, and the slices of the west column pair 11 to 15 ps later than
those of the east pair. The route of the west pair's net dipped from y = 48 um to 31 um and back on its
way west, and the trunk nets were routed as signal nets, since a buffer that is put in by hand leaves its
net a signal net.

Attempt 3: clock nets and a second balance
------------------------------------------

The trunk nets are marked as clock nets. The delays are aimed at the mean of the gated registers, which no
delay can bring earlier, and a late group may lose delays. A first global route at the start of the global
route stage (``top_grt_prepare.tcl``) measures every group on routed lengths, the groups are balanced
again and the slices' pins are aimed again, and the stage then routes and repairs as before.

At the tree, setup rose to +29.4 ps, with 30 delays and the upper slices 65 ps after the top's mean. The
balance on the first global route added 19 delays, aimed at 488.9 ps. The stage's own route then differed
from the first: the east taps came 69 to 80 ps later than at the tree and the west ones 30 to 35 ps, so
skew at global route was 72.0 ps, not better than attempt 2, and the insertion grew to 477.8 ps. Setup
improved to +24.9 ps, but mostly because the capture registers of the worst paths now came later: the
worst runs from a staging entry at x = 232 um to channel queue 7 at x = 402 um, in an east tap. No group
lost a delay in this run. Removing delays ran only in a trial on attempt 2's database, where two were
removed.

Routed
------

Attempts 2 and 3 were taken through ``make gds-top``. Both routed with no violation in the detailed route
and none after the ECO's routing, and both keep every flop RVT (7,320 of 7,320). On extracted wires the
ECO's first step found hold at FF at +1.9 ps for attempt 3, and the ECO ended it at +5.8 ps. The worst
setup paths of both start at the staging read pointers (``u_cand_steer.g_stage[*].read_q``). For attempt 3
the launch clock is 60 ps later than the capture clock with the derates and 13 ps without them, and 14.5
ps come back as common path pessimism. For attempt 2 the path ends at a channel queue's clock gate, whose
clock comes about 150 ps before its registers'. The worst hold path of attempt 3 is a scan link from a
staging entry into the launch copy of column 2.

.. code-block:: text

   attempt 3, finish
   core_clk slow  registers  7128 latency min  445.5 mean  466.6 max  495.4 skew  49.9 port registers  741
     within  20.9 of the mean (farthest u_dmd_ingress.entry_q[0][6]$_DFFE_PP_/CLK)

The committed branch was built again from the floorplan with ``make gds-top`` and gave attempt 3's
``4_cts.def``, ``5_1_grt.def``, ``6_final.def`` and ``6_final.gds`` byte for byte. Only comments changed
after that build.

On routed wires the slices drift late: their registers land 35.5 to 68.5 ps after the top's mean at SS for
attempt 3, and 33.0 to 70.7 ps for attempt 2, the upper row latest. The aim at the pins only adds delay,
so it can't pull them back.

Decision
--------

We keep attempt 3 on the branch. Against the baseline's finish it has 33 ps more setup (+39.7 against +6.6
ps) and 3 ps less hold at FF (+5.8 against +8.8 ps, still met). At global route it has about 1,700 fewer
hold buffers and 38% less skew, and after the finish its port registers lie within 21 ps of the mean.
Against attempt 2 it has 6 ps more setup, 10 ps less skew and 8 ps less spread after the finish, but 410
more hold buffers and a second global route of about a minute. It costs 162 more clock cells and about 0.4
mW more clock power than the stock tree (4.18 against 3.75 mW at global route). These are the 49 delay
buffers and the tree builder's small trees behind each gate, four to eight buffers for 40 registers,
mostly five or six.

Not met or not checked
----------------------

- Insertion at SS is 424 ps at the tree but 478 at global route and 467 after the finish, over the aim of
  about 450 ps. The slices' pins set the floor, since their registers must come after the top's mean, and
  a faster slice branch was not tried.
- Hold at FF is +5.8 ps after the finish, positive but under the flow's 10 ps margin. The tree stage of
  attempt 1 ended at +4.9 ps, and the repair reported that it could not reach the margin. Its worst hold
  path at SS ran from a demand address pin.
- The slices' registers end up to 68.5 ps after the top's mean, further than the stock tree's 26 to 52 ps
  in run 11. Flat timing and the sign-off's own slack were not run on these layouts, so hold across the
  slice boundary is known only from the flow's reports with the slice's timing model.
- The second balance did not hold through the stage's own route; it stays because the routed result is the
  best of the three, not because it balanced the taps.
- The ring clock's tree came one level deeper than in the baseline, its mean latency 689.5 ps at the tree
  against 587.1 ps. Its paths keep over 900 ps of slack.
- The detailed route of attempt 3 kept the non-default rule only in part: it wrote about 2,200 um of the
  wire of 25 nets with the rule at the default width and spacing, as tapers, saying that it could not keep
  the rule away from pins. The trunk has about 2,000 um of planned wire, so much of it may run without the
  rule.
  Which nets and how much of the trunk was not measured.
- Clock power after routing is not compared, since the estimate on routed databases differs.
- No sign-off run, IR, DRC deck or LVS was run on these layouts.

Where it stands
---------------

The scripts of these runs are on the branch ``clock-plan`` (last commit ``1c8f38e``), built on ``f694f42``.
The main line's flow does not include them: the top judged by the whole sign-off run of ``1ace960``
(``runs/signoff_top.rst``) has the stock tree, and that run also dropped the crosstalk buffering, which these
runs still had (``runs/cell_account_top.rst``). Taking the trunk into the main line means joining both
changes, laying the top out again and running its whole sign-off, which has not been done.
