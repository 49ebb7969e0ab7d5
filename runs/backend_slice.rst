Slice back end: scan, clock tree, routing and views
===================================================

The slice was taken from its placed database through scan stitching, the clock tree, global and detailed
routing, filler cells and GDS, and its hand-off views were built, with the flow's hooks in ``flow/scripts/``
and the targets in ``flow/flow.mk``. Every stage times and repairs the slow and the fast corner together,
on four threads. The run that counts (run 2 below) used the slice RTL of commit ``ae9d173``:

.. code-block:: sh

   make BUILD=build/be THREADS=4 views-slice      # synthesis through finish, GDS and views
   make BUILD=build/be scan-sim-slice scan-sim-slice-bad

Synthesis to the last view took 5 min 0 s of wall time. Placement took about 60 s, the clock tree with its
repair 25 s, global route with repair 20 s, detailed route 15 s, filler cells 2 s, the finish with extraction
and the GDS about 60 s, and the views 40 s.

Clock plan
----------

Both clocks enter on the south edge. Each gets one tree of RVT buffers (BUFx4, BUFx8, BUFx12) from its pin,
built with a skew bound of 40 ps, so that the tree builder does not trade skew for slack and spread the
port registers. Clock wires are estimated with the RC of M5, on which the trunks are routed.

- The four SRAM clock pins are taken off ``core_clk`` before the tree is built and joined afterwards to the
  nearest leaf net that reaches registers without a clock gate (``flow/scripts/cts_prepare.tcl`` and
  ``cts_done.tcl``). A tree builder left alone puts the SRAMs on a branch of their own, clocked well before
  the registers, and hold repair then pads every SRAM input.
- Insertion delay of ``core_clk``, the figure the top balances its own tree against, is 265 ps at the slow
  corner and 139 ps at the fast corner (mean over its 3,770 registers), each within 20 ps. ``ring_clk`` has
  92 ps and 48 ps over 183 registers.
- Every register on a port path must lie within 30 ps of the mean arrival of its clock at every corner,
  because the port budgets count from that mean. After the tree is built the SDC is read again with the
  tree marked as built, which refers every port delay to that mean, and timing is repaired against it
  before detailed placement.
- Hold is repaired at both corners with a 10 ps margin, setup with 10 ps.

Scan chains
-----------

The scan swap at the floorplan leaves synchronizer first stages (``stage1_q``) as plain flops. After a
first placement without timing (the flow skips its own, since every pin is placed) the stitch
(``flow/scripts/scan_stitch.tcl``) orders each clock domain's scan flops in upright columns about 6 um wide,
north in one and south in the next, so each chain starts and ends near the scan pins. The core flops are
split into a west and an east half of equal count. Each link runs from a flop's QN to the next flop's SI,
so every link inverts, and a chain of odd length ends on an inverter. Every scan output then repeats its
scan input as many cycles later as its chain is long.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - end inverter
   * - 0 (``scan_in[0]`` to ``scan_out[0]``)
     - ``core_clk``
     - 1,883
     - yes
   * - 1
     - ``core_clk``
     - 1,882
     - no
   * - 2
     - ``ring_clk``
     - 181
     - yes

``scan_en`` reaches the 3,946 scan flops and 70 clock gates through a buffer tree that placement builds. The
layout's SDC (``flow/pf_slice/pf_slice.sdc``) leaves ``scan_en`` free, so that the QN to SI links get hold
repair together with the functional paths. Most of the 2,182 hold buffers of the tree stage and 646 of global
route sit on those links, whose flops are neighbours with little clock-to-output time.

The chain check in ``scripts/check_floorplan.tcl`` traces each chain from its scan input and passed on the
placed and on the routed DEF of run 2 (``3 chains of {1883 1882 181} flops``). A copy of the placed DEF with
the SI pin of ``g_cand_out[0].chan_q[2]`` taken off its net failed it:

.. code-block:: text

   FAIL scan_chains            {chain 0 ends at 'none'} {chain 0 inverts} {core chains of 1621 and 1882
                               flops are not balanced} {3684 of 3946 scan flops are in a chain}

The scan flush (``make scan-sim-slice``, bench ``tests/scan/pf_slice_scan_tb.sv``) shifts a pseudo-random
pattern through all three chains of the routed netlist, from an unknown state, with the kit's cell models
and no delays, and compares at least 256 bits at each scan output. It passed on run 2's netlist:

.. code-block:: text

   chain 0: 1883 flops, 257 bits compared, 0 misses
   chain 1: 1882 flops, 258 bits compared, 0 misses
   chain 2: 181 flops, 1959 bits compared, 0 misses
   scan flush: 3 chains passed: BENCH PASS

``make scan-sim-slice-bad`` ties the SI of the 1,000th scan flop of the netlist to its own QN and must see the
flush fail. It did, with ``chain 1: 1882 flops, 258 bits compared, 258 misses`` and an unknown scan output
from then on.

Runs
----

Run 0 routed with the map SRAM of each bank abutting its tag SRAM. The router left two M4 spacing faults,
one at each column, between the wire to the map SRAM's lowest pin (``rd_out[0]``, 48 nm above its edge) and
the tag SRAM below it:

.. code-block:: text

   [WARNING DRT-9910] 2 violations are left after 11 rounds; this layout does not close.
   violation type: Metal Spacing
   	srcs: net:u_lookup._01963_ inst:u_lookup.u_tag0.u_ram.u_mem
   	bbox = (17.7760, 23.7600) - (17.8000, 23.8080) on Layer M4

The map SRAMs now stand 2.16 um above the tag SRAMs (``SLICE_SRAM_GAP``, a whole number of rows and of M4
tracks), and the core grows by the same height. Run 1 routed with no fault. Run 2 is run 1's flow on the
slice RTL of ``ae9d173`` (the later lookup and slice register changes), so that the netlist matches the RTL
that the sign-off reads. Run 0 was not finished, so its slack figures in ``runs/runs.csv`` are those of its
global route.

Figures of run 2, all from the flow's own timing on both corners (setup at the slow corner, hold at the
fast corner). Area is that of cells, taps and SRAMs; the SRAMs take 3,531 um2.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - ``core_clk`` setup (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - placed (ideal clocks)
     - +62.9
     - +62.9
     - 0
     - 
     - 
     - 
     - 6,218
     - 54%
   * - clock tree
     - -173.9
     - +12.1
     - -7,307
     - +10.0
     - 
     - 
     - 6,440
     - 56%
   * - global route
     - -179.3
     - +97.8
     - -7,495
     - +10.0
     - 0
     - 
     - 6,680
     - 58%
   * - routed, extracted
     - -166.4
     - +91.4
     - -6,838
     - +8.3
     - 0
     - 0
     - 6,680
     - 58%

Global route used 22% of the routing resources, with no overflow on any layer. Its tightest spot, at
(39.9, 42.2) um, needs 105% of what detailed routing can fill there; detailed routing closed with no fault in
11 rounds. The picture of the routed slice is ``build/be/pnr/pf_slice_routed.png``.

Clock figures of run 2, routed and extracted:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latency min / mean / max (ps)
     - skew (ps)
     - port registers, farthest from the mean (ps)
   * - ``core_clk``
     - slow
     - 252.6 / 265.0 / 309.0
     - 56.4
     - 265, 19.7
   * - ``core_clk``
     - fast
     - 131.6 / 139.1 / 169.1
     - 37.5
     - 265, 9.4
   * - ``ring_clk``
     - slow
     - 89.3 / 91.9 / 93.3
     - 4.1
     - 137, 2.6
   * - ``ring_clk``
     - fast
     - 46.2 / 48.3 / 49.7
     - 3.5
     - 137, 2.1

The registers beyond the mean plus 30 ps are behind clock gates, which the tree reaches 137 ps before its
last register. None of them is a port register.

The node strap bound
--------------------

Every negative slack of every stage after the tree is one path group, the bound of 1,000 ps from
``core_clk`` to ``ring_clk`` on the paths from the ``slice_id`` strap into the ring node's held flit
registers (43 endpoints):

.. code-block:: text

   Startpoint: slice_id[2] (input port clocked by core_clk)
   Endpoint: u_ring_node.held_index_q[4]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
                         650.0  944.5 v input external delay
   ...
                         1000.0 1000.0   max_delay
                          -29.3  970.7   library setup time
                               -169.4   slack (VIOLATED)

The strap's input delay counts from the mean arrival of ``core_clk``, so once the tree is built its arrival
carries the 294.5 ps of tree latency of the reference register, while ``-ignore_clock_latency`` takes no
latency off an input delay. That leaves 26 ps for a path that needs about 200 ps, so the layout cannot close
it. Before the tree the same path had +50 ps. The constraint needs a change, for example an input delay for
the strap without the mean-arrival reference; the layout's repair spends nothing on these paths once they
are set apart.

Hand-off views
--------------

``make views-slice`` writes them to ``build/be/views/pf_slice/``: ``pf_slice.gds``, ``pf_slice.lef`` (abstract,
occupied layers blocked), ``pf_slice.v``, ``pf_slice_slow.lib`` and ``pf_slice_fast.lib``, ``pf_slice_slow.spef``
and ``pf_slice_fast.spef``, ``pf_slice.func.sdc`` and ``pf_slice.shift.sdc``. Each Liberty view and its SPEF
come from a session of their own with only that corner's libraries loaded, from the functional constraints
with the ``set_driving_cell`` lines removed. The kit has one set of extraction rules, so both SPEF files
hold the same extraction. Each mode's SDC is written from a session of its own on the routed database.

Sign-off
--------

The sign-off command ran on run 2 from a scratch copy of ``signoff/pf_slice.toml`` with ``[files]`` pointing
at run 2 (``--only slack,electrical,clocks,parasitics,corners``, 14 min on four jobs). Its verdict is
SIGNOFF FAIL, with parasitics, electrical and corners passing and two checks failing:

.. code-block:: text

   fail setup/func/SS: -0.16201 ns (at least 0), slice_id[2] to u_ring_node.held_write_q$_DFFE_PP_/D; 46 of 8387 endpoints miss
   fail setup/func/TT: -0.010967 ns (at least 0), slice_id[2] to u_ring_node.held_write_q$_DFFE_PP_/D; 40 of 8387 endpoints miss
   fail setup/shift/SS: -9.162 ns (at least 0), slice_id[2] to u_ring_node.held_write_q$_DFFE_PP_/D; 46 of 8387 endpoints miss
   fail setup/shift/TT: -9.011 ns (at least 0), same path
   fail setup/shift/FF: -8.9284 ns (at least 0), same path
   fail slew/func/TT: 90.49 ps (at most 60), u_regs.candidates_q[16]$_DFF_P_/CLK; 43 of 3949 pins over
   fail slew/shift/TT: 90.49 ps (at most 60), same pins

All other setup and every hold item passed: worst hold +7.6 ps (func and shift, FF), setup of the functional
mode at FF +71.6 ps. Clock latency 263.5 ps, clock skew 50.4 ps and port skew 20.3 ps (limit 30 ps).

- The setup items are the node strap bound above. In shift mode the strap's input delay of 9,650 ps stands
  against the same 1,000 ps bound, so the mode fails by 9 ns whatever the layout does.
- The clock slew fails on the four leaf nets that the SRAM clock pins were hung on (``clknet_leaf_42_core_clk``,
  a BUFx4 with 13 registers and the tag SRAM of bank 1, is the worst). Each SRAM pin adds its load, and for
  the map SRAMs a wire of 59 and 75 um, to a leaf buffer sized for its registers only. The next run gives
  each SRAM clock pin a buffer of its own on the leaf net, next to the pin, before timing repair.

A whole sign-off run (``--out build/be/so_full``) was started on the same files. When this record was
written, lock, placement, grid, size, design, structure, lvs, equiv, crossings, electrical, parasitics,
corners and rtl had passed, slack had failed with the items above, and bench, coverage, mutants, gatesim,
drc, routing, power and ir had not yet reported.

Not checked
-----------

- The floorplan check's utilization and keep-out items read filler cells as cells, so they fail on the
  routed DEF. They are meant for the placed DEF, on which they passed.
- Filler cells also fill the two ECO keep-outs. The ECO must remove them there before it places cells.
- The insertion delay of 265 ps was not tuned down. The clock gates sit early in the tree, and a tree with
  fewer levels was not tried.
- The SRAM views are typical only, so SRAM path figures are estimates.
- The hand-off views were not read back by the top in this run.
