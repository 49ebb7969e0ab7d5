Top clock trunk: a planned trunk against the stock tree
=======================================================

These runs replace the top's stock ``core_clk`` tree with the planned trunk of the specification's section
"Top clock tree" and judge it at the clock tree, at global route and after the detailed route, the timing
ECO and the finish. Attempts 1 to 3 below were made on ``f694f42`` with trunk scripts that were not kept in
the repository. The trunk was then built again in the main flow from the specification and this record
(section "Main line"), where it is ``TOP_CLOCK_TREE = trunk``. Every run starts from the same placed top
(``3_place.def`` identical, byte for byte, in all runs), at the pinned eight threads:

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

The scripts of attempt 3 were built again from the floorplan with ``make gds-top`` and gave attempt 3's
``4_cts.def``, ``5_1_grt.def``, ``6_final.def`` and ``6_final.gds`` byte for byte. Only comments changed
after that build.

On routed wires the slices drift late: their registers land 35.5 to 68.5 ps after the top's mean at SS for
attempt 3, and 33.0 to 70.7 ps for attempt 2, the upper row latest. The aim at the pins only adds delay,
so it can't pull them back.

Decision
--------

Attempt 3 was kept as the best of the three. Against the baseline's finish it has 33 ps more setup (+39.7 against +6.6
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

Where it stood
--------------

The main line's flow did not include these scripts: the top judged by the whole sign-off run of ``1ace960``
(``runs/signoff_top.rst``) has the stock tree, and that run also dropped the crosstalk buffering, which these
runs still had (``runs/cell_account_top.rst``). The section below joins both changes.

Main line
---------

The trunk was built again in the main flow (``flow/scripts/top_clock_trunk.tcl``, with the balance in
``flow/scripts/top_clock_balance.tcl``), joined with ``1ace960``'s end of crosstalk buffering, and judged
against the release 1.0 layout, which the stock flow still builds byte for byte (``4_cts.def``,
``5_1_grt.def``, ``6_final.def`` and the GDS compared with ``cmp`` against a build of ``d05d93a``). Every
attempt starts from that layout's placed top. Each was run with ``make TOP_CLOCK_TREE=trunk gds-top``, about
8 minutes from the placed top at eight threads, and ``make clock-figures-top``.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - hold buffers
     - clock cells
     - LVT and SLVT flops and gates
     - insertion SS / FF (ps)
     - skew SS (ps)
     - port registers SS / FF (ps)
     - slices after the top's mean, SS (ps)
     - clock power (mW)
   * - 1.0
     - tree
     - +17.6 / +233.8
     - +25.5 / +10.0
     - 1,802
     - 732
     - 296
     - 742.4 / 409.1
     - 31.0
     - 15.7 / 18.1
     - +28.4 to +36.6
     - 2.90
   * - 1.0
     - global route
     - +2.7 / +199.6
     - +27.2 / +10.3
     - 5,019
     - 732
     - 336
     - 783.2 / 433.9
     - 101.8
     - 65.3 / 59.3
     - -12.1 to +56.7
     - 2.97
   * - 1.0
     - finish
     - +9.0 / +222.7
     - +28.5 / +9.4
     - 5,787
     - 732
     - 336
     - 736.7 / 404.2
     - 30.0
     - 16.6 / 19.5
     - +20.3 to +40.8
     - 2.90
   * - 4
     - tree
     - +17.7 / +231.4
     - +29.4 / +10.0
     - 1,439
     - 1,129
     - 0
     - 446.5 / 239.0
     - 50.5
     - 27.6 / 19.4
     - +32.5 to +43.1
     - 3.70
   * - 4
     - global route
     - -4.9 / +236.4
     - +15.8 / +0.8
     - 3,150
     - 1,151
     - 0
     - 502.4 / 275.5
     - 70.4
     - 28.1 / 16.0
     - +20.4 to +65.8
     - 3.84
   * - 4
     - finish
     - +18.3 / +242.7
     - +43.3 / +13.4
     - 4,638
     - 1,151
     - 0
     - 477.5 / 262.9
     - 70.2
     - 27.1 / 10.5
     - +7.5 to +53.2
     - 3.18
   * - 5
     - tree
     - +20.4 / +229.5
     - +30.5 / +10.0
     - 1,319
     - 741
     - 0
     - 419.3 / 228.1
     - 32.8
     - 13.1 / 12.2
     - +45.6 to +71.1
     - 3.40
   * - 5
     - global route
     - +16.3 / +236.8
     - +11.3 / -5.1
     - 2,806
     - 765
     - 0
     - 467.2 / 260.8
     - 50.8
     - 12.8 / 11.5
     - +50.0 to +74.7
     - 3.48
   * - 5
     - finish
     - +28.2 / +238.2
     - +43.7 / +15.3
     - 4,001
     - 778
     - 0
     - 461.6 / 257.1
     - 33.5
     - 11.9 / 7.4
     - +26.3 to +54.0
     - 2.97
   * - 6
     - tree
     - +15.2 / -
     - -
     - -
     - -
     - 0
     - 531.9 / 282.4
     - 38.1
     - 15.9 / 9.2
     - +29.0 to +31.2
     - -
   * - 7
     - finish
     - +25.4 / +241.8
     - +41.2 / +15.0
     - 4,180
     - 802
     - 0
     - 458.0 / 254.9
     - 39.8
     - 16.3 / 9.6
     - +26.0 to +66.4
     - 3.07
   * - 8
     - tree
     - +22.6 / +230.1
     - +29.5 / +10.0
     - 1,343
     - 741
     - 0
     - 436.8 / 246.1
     - 32.8
     - 13.2 / 11.7
     - +44.4 to +92.5
     - 3.40
   * - 8
     - global route
     - +14.6 / +236.9
     - +7.1 / -3.8
     - 2,775
     - 763
     - 0
     - 470.4 / 269.8
     - 44.5
     - 11.0 / 9.6
     - +42.8 to +78.0
     - 3.47
   * - 8
     - finish
     - +23.7 / +254.5
     - +49.7 / +15.1
     - 4,117
     - 811
     - 0
     - 459.3 / 255.7
     - 33.6
     - 18.2 / 11.6
     - +19.6 to +45.6
     - 3.10
   * - 9
     - tree
     - +17.6 / +227.6
     - +28.0 / +10.0
     - 1,267
     - 849
     - 0
     - 431.3 / 242.9
     - 36.4
     - 16.2 / 9.9
     - +49.9 to +98.1
     - 3.86
   * - 9
     - global route
     - +15.7 / +239.5
     - +6.3 / -6.7
     - 2,788
     - 868
     - 0
     - 463.8 / 265.3
     - 51.6
     - 17.2 / 12.8
     - +56.1 to +89.9
     - 3.91
   * - 9
     - finish
     - +28.4 / +241.1
     - +46.7 / +15.5
     - 4,212
     - 920
     - 0
     - 457.5 / 254.0
     - 40.7
     - 16.6 / 10.1
     - +19.9 to +45.6
     - 3.11

Slack is the worst of ``core_clk`` from the stage's ``*_clocks.rpt`` (at the finish on the flow's
extraction), insertion the mean latency of the top's 7,128 registers, and the slices' figures each slice's
pin arrival plus its own 265 ps against that mean (``*_slice_clocks.rpt``). Hold buffers, clock cells
(buffers and gates on ``core_clk``), flops by threshold voltage and clock power come from
``*_clock_figures.rpt``: power is the clock group at the slow corner with the tool's default activity, on
placement parasitics at the tree and the global route and on the flow's extraction at the finish, the same
way for every run. Negative hold at global route is repaired in the timing ECO, as in the 1.0 layout.

Attempt 4: the trunk, and balance on the kept route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first main-line trunk had the slice root drive the four column buffers directly, the rule at twice
the width and spacing, and the balance on the tree's estimate and again after the global route stage's
own route and repair, with only the delay buffers' nets routed again (``global_route -start_incremental``).
The aim is the gated registers' mean before the first round: with the mean taken afresh each round, the
delays in front of early gates pushed it 30 ps later in eight rounds. Insertion fell from 736.7 to 477.5 ps
at the finish and setup rose from +9.0 to +18.3 ps, but skew stayed at 70 ps, and the slices spread from
+7.5 to +53.2 ps: the global route lengthened the far arms of the slice root's net by 29 ps against the near
ones, where the tree had estimated 13 ps. The detailed route kept the rule on none of the trunk's wire:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without
   the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table of
   widths lacks theirs.
   clk_trunk_strip_0        clock_trunk              0.0           149.5   0.0%  0.4  FAIL
   FAIL 0 of 13 trunk nets keep at least 90% of their M6 and M7 wire under the rule

The kit's width table on M6 and M7 is 0.032, 0.16, 0.288 um and up, so a rule of 0.064 um can't be drawn.
The earlier attempts' 2,200 um of taper on 25 nets was the same fault.

Attempt 5: equal slice arms, larger leaf clusters, a last balance on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice branch got its pair buffers back, so that the four columns sit at the ends of equal arms. The tree
builder's clusters were raised to 40 sinks within 80 um, with BUFx16f allowed, which took the aim from 435
to 417 ps at the tree. The timing ECO balances once more on extracted wires after its own clock tree step,
with the placed cells locked, the touched nets' wires destroyed and routed again each round. Skew at the
finish fell to 33.5 ps and the port registers to 11.9 ps, setup rose to +28.2 ps, and 4,001 hold buffers
against 5,787. The slices ended +26.3 to +54.0 ps: the upper row is about 16 ps after the lower, and no
delay can make a slice earlier.

Attempt 6: the slice root on the clock pin, and a single buffer behind each gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To bring the slices earlier, the slice root took the clock pin itself, and each gate drove its registers
through one BUFx12. Both made things worse, and the run was stopped after the tree: with two loads on the
pin the port's own delay rose to 48 ps and the root buffer's to 60 ps, and the tree builder, which balances
all of its nets against each other, added two levels to every gate tap's tree. The aim rose to 526 ps.

Attempt 7: the rule at twice the spacing, and the slices in the last balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rule at twice the spacing alone, every trunk net keeps it on all of its M6 and M7 wire (``make
check-trunk-ndr``: 15 of 15 nets at 100%, 0.1 um of one net at a pin as taper). The last balance also
aimed the slices, with delay buffers in front of early slice pins and the top's aim moved later where the
latest slice would pass the range. A delay at a slice pin moved its slice by 30 to 52 ps, so slices just
outside the 30 ps range overshot, were taken back and oscillated. Three further runs with faster delay
cells and other margins ended at +26.0 to +66.4, +26.6 to +50.1 and +26.5 to +56.4 ps. Sizing each column
buffer instead moved its slices by under 2 ps or the wrong way, since a smaller buffer also unloads the pair
net.

Attempt 8: the slices placed by the aim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slices are moved by the aim alone: on extracted wires, the aim goes where the middle of the earliest and
the latest slice falls at the middle of the range, and a second pass moves it by as much as the top's mean
then missed, since late gates can't be brought back. The nets take their driver's name and output pin,
since the sign-off's netlist reader refused a cell and a net of one name (its ``equiv`` check stopped on
``clk_delay_clk_tap_0_0`` in the first sign-off start). The last balance of the ECO:

.. code-block:: text

   [INFO FLW-1617] The top's mean landed at 460.0 ps against 456.9 ps, so the aim moves to 453.7 ps
   [INFO FLW-1616] u_slice2: registers +19.7 ps after the top's mean
   [INFO FLW-1616] u_slice4: registers +45.7 ps after the top's mean

Against the 1.0 layout at the finish: insertion 459.3 against 736.7 ps, setup +23.7 against +9.0 ps, hold
at FF +15.1 against +9.4 ps (the ECO now repairs hold to the flow's 10 ps), 4,117 hold buffers against
5,787, no LVT or SLVT flop or gate against 336, skew 33.6 against 30.0 ps, port registers within 18.2 ps,
and the slices +19.6 to +45.6 ps. It costs 79 more clock cells (811 against 732: 28 trunk and tap buffers,
111 delays, 30 of them in front of taps and 81 in front of gates, 80 gates and 592 buffers of the tree
builder against 652) and 0.20 mW more clock power at the slow corner (3.10 against 2.90 mW, 7%).

Attempt 9: the ring clock's tree on its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 8 passed every check of its whole sign-off run that ran before the run was stopped (slack,
clocks, electrical, equivalence, gate-level simulation, IR and mutants among them), but the flat timing at
the fast corner failed hold at the top by -12.1 ps on 35 endpoints, all ring inputs:

.. code-block:: text

   Startpoint: ring_in_data[5] (input port clocked by ring_clk)
   Endpoint: u_ring_head.in_data_q[5]$_DFF_P_
        -12.1   slack (VIOLATED)
   ring_clk fast  registers   192 latency min  379.3 mean  426.2 max  431.6 skew  52.3 port registers   93
     within  46.6 of the mean

Built in the same call as the core clock's leaves, with their clusters of 40, the ring clock's tree came
out 10 to 12 levels deep and its registers spread by 52 ps at FF (17 ps in the 1.0 layout), so the ring
head's input registers sat 80 ps after the ring's launch reference. The ring's tree is now built first, in
a call of its own with the flow's settings, and the trunk's settings (``TOP_TRUNK_CTS_ARGS``) serve the core
clock's leaves alone. The ring's spread fell to 7.5 ps at SS and 9.1 ps at FF, with its port registers
within 3.0 and 1.3 ps of its mean. The core clock's tree builder added 109 more leaf buffers than in attempt
8 (701 against 592), which cost 0.01 mW at the finish.

Against the 1.0 layout at the finish: insertion 457.5 against 736.7 ps, setup +28.4 against +9.0 ps, hold at
FF +15.5 against +9.4 ps (the ECO now repairs hold to the flow's 10 ps), 4,212 hold buffers against 5,787,
no LVT or SLVT flop or gate against 336, skew 40.7 against 30.0 ps, port registers within 16.6 ps, and the
slices +19.9 to +45.6 ps. It costs 188 more clock cells (920 against 732: 28 trunk and tap buffers, 111
delays, 34 of them in front of taps and 77 in front of gates, 80 gates and 701 buffers of the tree builder
against 652) and 0.21 mW more clock power at the slow corner (3.11 against 2.90 mW, 7%). The worst setup
path to a gate's enable is +46.4 ps. Its own stages on extracted wires, at SS:

.. code-block:: text

   clk_trunk_root/Y 41.1   clk_trunk_strip/Y 86.4   clk_trunk_strip_0/Y 164.5   clk_trunk_strip_00/Y 210.6
   clk_trunk_slice/Y 87.8  clk_trunk_pair_0/Y 168.4  clk_trunk_column_0/Y 219.7
   u_slice0/core_clk 223.1  u_slice3/core_clk 212.4  u_slice4/core_clk 238.1  u_slice7/core_clk 227.5

Decision
~~~~~~~~

Attempt 9 is the main line's trunk. It beats the 1.0 layout on insertion, setup, hold at FF, hold buffers and
RVT flops, and its port registers stay within the 50 ps rule. Its whole sign-off is in the section below.
From ``21def38`` it is the flow's default, and a plain ``make gds-top`` at that commit rebuilt it byte for
byte (``3_place.def`` to ``6_final.def`` and the GDS, compared with ``cmp``).

Not met or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Insertion at SS is 457.5 ps after the finish, over the aim of about 450 ps. The slices set the floor:
  their pins come at 212 to 238 ps, and with the slices' own 265 ps their registers must come 20 to 50 ps
  after the top's mean, which puts that mean at 453 ps or later. A faster slice branch was tried twice
  (attempts 4 and 6) and was no faster. The target stays listed (``clock-top-insertion`` in
  ``signoff/pending``).
- ``u_slice3``'s registers come 19.9 ps after the top's mean at SS, 0.1 ps early for the range of 20 to 50
  ps (20.1 ps on the timing ECO's own extraction). The slices span 26 ps, which leaves 2 ps either way in a
  range of 30 ps, and the taps' window of 10 ps leaves the top's mean about 2 ps from the aim. It stays
  listed (``clock-top-slices``).
- Against the last aim of 453.2 ps, 8 of the 9 taps and 55 of the 80 gates lie within the 10 ps window;
  ``clk_tap_1`` is 11.0 ps late and 25 gates are late, since a gate has no delay to take away. The port
  registers' rule of 50 ps is met.
- Clock power is the tool's default activity at the slow corner, not the workload's.

Sign-off of the trunk top
-------------------------

The whole sign-off run of the top of attempt 9, ``signoff run signoff/oxlip_pf.toml -j 10``, took 69.9
minutes in the build folder of the attempts. It passed 28 checks, among them slack (setup +26.5 ps and hold
+15.0 ps, against +18.3 and +9.1 ps for the 1.0 top), clocks (port registers within 18.1 ps of the mean),
electrical, DRC, LVS, IR, equivalence, gate-level simulation, the bench, coverage (lines 99.8%, branches
99.5%) and mutants (100% and 100%, with the head lane's run as an extra bench). It failed two:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail pf_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 6815.7, recorded as 6976.4 (within 140)
           fail power_mw: 14.664, recorded as 198.44 (within 3.97)
   SIGNOFF FAIL oxlip_pf (not signed off): 28 passed; failed: levels, record

The build folder of the attempts was a copy that held no run of the slice's own, which ``levels`` needs and
``make signoff`` makes first. For the same reason the power check counted the slices by their Liberty views
alone, 14.66 mW for the whole top, as the partial run of the IR record did, and that figure and the top's
smaller cell area differ from the 1.0 record in ``runs/signoff.csv``. ``make signoff`` records new figures
with ``--record``.

The slice's whole run was then made in the same folder (``SIGNOFF PASS``, 29 checks, every recorded figure
matched), and the top's whole run again, with ``--record``, in 59.5 minutes at ``-j 12``:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oxlip_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +26.5 ps, hold +15.0 ps, cell area 6,815.7 against 6,976.4 um2, wire 1.086e6 um, power
198.3 mW at TT on the workload (198.4 mW for the 1.0 top), IR drop 1.56% on ``VDD`` and 1.48% on ``VSS``.

The own checks of ``make signoff`` passed on the same layout, and each bad case failed: flat timing in the
four sessions (setup at SS +9.3 ps at the top and +47.9 ps in the slices, hold at FF +15.4 and +11.1 ps),
with the ECO slice as well (+9.1 ps and +15.4 ps at the top), the scan flush of the 27 chains with both
slices, the routed floorplan and pin order, SLVT share (21.0%), the bump feed points, ``check-clock-top``
(10 of 12 targets met, 2 open in ``signoff/pending``) and ``check-trunk-ndr`` (15 of 15 nets).

Attempt 8's whole run, started earlier on its own layout, had passed every check that ran before it was
stopped for attempt 9 (through mutants); its first start had stopped in ``equiv``, where a cell and a net of
one name broke the netlist reader.
