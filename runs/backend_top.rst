Top back end: placement repair, scan, clock tree and global route
==================================================================

The top was taken from its synthesized netlist through floorplan, placement with setup repair, scan
stitching, the clock tree and global routing, with the hooks in ``flow/scripts/top_*.tcl``, the settings in
``flow/oxlip_pf/config.mk`` and the targets in ``flow/flow.mk``. The slices enter through the hand-off views
of the routed slice (``runs/backend_slice.rst``, run 2), rebuilt in the same build folder: abstract, GDS and a
timing model per corner. Every stage times and repairs the slow and the fast corner together, each with the
slice model of that corner, on four threads:

.. code-block:: sh

   make BUILD=build/betop THREADS=4 views-slice                 # 2 min 50 s
   make BUILD=build/betop THREADS=4 synth-top                   # 28 s
   make BUILD=build/betop THREADS=4 place-top check-floorplan-top  # 3 to 4 min
   make BUILD=build/betop THREADS=4 cts-top                     # 1 to 2 min
   make BUILD=build/betop THREADS=4 grt-top                     # 5 min, and the congestion map

The run stops at global route. Timing there misses by 212 ps, so detailed routing, the finish and the GDS
were not run, and no DRC count exists.

Clock plan
----------

``core_clk`` enters at the middle of the south edge and ``ring_clk`` on the west edge. Each gets one tree of
RVT buffers (BUFx4, BUFx8, BUFx12) with a skew bound of 40 ps, built after the unit regions are removed.

- Sinks are the top's own registers and the eight slices' clock pins. The tree builder reads each slice's
  insertion delay from the ``max_clock_tree_path`` arcs of its model and brings the slice's pin that much
  earlier than the top's registers. The slice's own mean insertion is 265.0 ps at the slow corner and
  139.1 ps at the fast corner (``TOP_SLICE_INSERTION``). ``top_clock_report.tcl`` adds it to each slice pin's
  arrival and compares the sum with the mean of the top's registers.
- Every register of the top on a port path must lie within 30 ps of the mean arrival of its clock, because
  the port budgets count from that mean. After the tree the SDC is read again with the tree marked as
  built, and setup and hold are repaired against it (``SKIP_CTS_REPAIR_TIMING``, ``top_cts_done.tcl``).
- Clock wires are estimated with the RC of M5, and routed on M5 to M7 (``MIN_CLK_ROUTING_LAYER``).
- The layout's SDC (``flow/oxlip_pf/oxlip_pf.sdc``) leaves ``scan_en`` free, so that the shift links get
  hold repair. Its input delay counts from the clock's source, not from the mean arrival, because the
  1,000 ps bound from the core to the ring clock takes no latency off an input delay; with the mean it
  missed by 128 ps on the ring resets' scan enables. Hold from ``scan_en`` is not checked: the enable is
  held in every mode that the sign-off times.

The unit regions had to go before the tree. The legalizer keeps every cell that is not in a group out of the
regions, which cover the strip, so the tree's buffers could not stand beside the registers that they drive.
That tree had a skew of 248 ps and port registers up to 104.5 ps from the mean; without the regions the
skew was 19 ps on the same placement.

Scan chains
-----------

The top's own flops form two core chains and one ring chain, stitched by location after a first placement
(``top_scan_stitch.tcl``). The slice stitch script has its three chain numbers fixed, so the top has its own,
with chain ends near the scan pins: the core flops are cut by height into four bands of equal count, chain
24 runs east along the lowest and back west along the second, chain 25 along the third and fourth. The
regions are made before this first placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), so that each unit's flops
are ordered where they stay. The slices' chains pass through ``scan_in[23:0]`` and ``scan_out[23:0]`` by wire.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - end inverter
   * - 24 (``scan_in[24]`` to ``scan_out[24]``)
     - ``core_clk``
     - 3,563
     - yes
   * - 25
     - ``core_clk``
     - 3,563
     - yes
   * - 26
     - ``ring_clk``
     - 189
     - yes

``make check-floorplan-top`` passed on the placed DEF: ``27 scan inputs start a chain (24 of them in a
slice)``, 7,315 scan flops, pins, channels, strip and layers. The check does not trace the top's chains
through, since slices hold most of them, and no scan flush of the top was run.

The slice model carries timing for its scan ports, so the waiver for unconstrained ``scan_out[0]`` to
``scan_out[23]`` is gone from ``flow/oxlip_pf/config.mk``, and placement passed with no unconstrained endpoint.

Floorplan changes
-----------------

Each change came from a failing path or an overflow, read from the layout:

- Scan pins. ``scan_out[9]`` of slice 3 missed by 69.7 ps: the pin was at the north end of the west edge,
  640 um of buffered wire away. The lower row's scan pins (chains 0 to 11) and the top's own now stand at the
  south end of the west edge, the upper row's (12 to 23) at the north end, the ring pins between them.
- Repair cells in the regions. After the setup repair, the detailed placement moved repair buffers up to
  192 um out of the regions and the slack went from -49.7 to -330.0 ps. Each cell that the repair placed in
  a region now joins that region (``top_place_repair.tcl``).
- Channels between the lower slices. The first global route overflowed by 30,958 tracks, worst at the foot of
  the channel between slices 0 and 1 (263%). Repair buffers for the upper row's pins stood in that channel,
  and 1,632 nets ran up it against 1,043 tracks. The three channels between the lower slices are now
  placement blockages, with their taps removed.
- Middle region. Ingress and candidate steering filled their region over the demand pins to the placement
  density. The region now takes the inner halves of the spans of channel ports 3 and 4 as well.
- Strip height. With the channels blocked, global routing at 45 um failed again (GRT-0232, 56,682 tracks
  over after the repair): 2,503 nets cross the middle of the strip against 2,351 tracks, and the top has no
  horizontal layer over the slices. The strip is now 56.16 um high, and the die 583.6 x 291.6 um, still two
  to one. Design review row R9 assumed about 984 wires at the busiest cut, and the measured crossing is two
  and a half times that.

Runs
----

Four runs reached the clock tree or global route (``runs/runs.csv``). Runs 1 and 2 had the 45 um strip and
stopped at global route on overflow. For them the slack columns of the table of runs are those of the tree,
and their overflow is that of the failing route. Run 3 had the 56 um strip with clock nets allowed down to
M4, where global routing put them on detours through the strip: 275 ps of skew and -318.8 ps. Run 4 is the
run described here, with the clock nets on M5 to M7.

All figures are the flow's own, setup at the slow corner and hold at the fast corner, from
``build/betop/pnr/oxlip_pf/reports``. Area is that of the top's cells and taps, without the slices.

.. list-table::
   :header-rows: 1

   * - stage
     - strip (um)
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow (tracks)
     - cells
     - area (um2)
   * - placed, before setup repair
     - 56
     - -676.3
     - -1,713,666
     - 
     - 
     - 
     - 
   * - placed
     - 56
     - -8.6
     - -8.6
     - 
     - 
     - 55,700
     - 6,810
   * - clock tree
     - 56
     - -50.5
     - -203.5
     - +10.0
     - 
     - 57,387
     - 6,954
   * - global route
     - 56
     - -211.5
     - -36,357
     - -14.4
     - 0 (12,327 over the derated capacity)
     - 82,584
     - 9,680
   * - global route
     - 45
     - -55.9 (at the tree)
     - -174.7 (at the tree)
     - +5.7 (at the tree)
     - 56,682, GRT-0232
     - 
     - 

The cell counts hold taps, clock and repair cells, and the eight slices. The same floorplan placed twice
gave -50.2 and -8.6 ps. The worst placed paths are a slice's scan output and the count of channel 2's queue
to its port. After the tree, the only misses are the far slices' scan ports (below). The global-route stage
added 3,168 repair and 2,900 hold buffers.

Clock figures at the tree and at global route:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - stage
     - latency min / mean / max (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - slices against the top's mean (ps)
   * - ``core_clk``
     - slow
     - tree
     - 652.9 / 658.2 / 668.8
     - 15.9
     - 8.1 (740 registers)
     - -41.5 to -22.1
   * - ``core_clk``
     - fast
     - tree
     - 338.9 / 345.7 / 365.1
     - 26.2
     - 5.7
     - -20.3 to +0.4
   * - ``ring_clk``
     - slow
     - tree
     - 669.4 / 673.8 / 676.8
     - 7.4
     - 2.6 (92 registers)
     - 
   * - ``core_clk``
     - slow
     - global route
     - 797.4 / 828.4 / 882.1
     - 84.7
     - 49.8
     - -106.7 to -35.3
   * - ``core_clk``
     - fast
     - global route
     - 445.7 / 462.6 / 506.0
     - 60.3
     - 30.0
     - -60.3 to -11.1
   * - ``ring_clk``
     - slow
     - global route
     - 754.7 / 784.7 / 807.2
     - 52.4
     - 15.9
     - 

The latency is high because the tree must reach the far slices' pins (up to about 380 um from the root) a
slice's insertion delay ahead of the top's registers. The slices' registers come 22 to 42 ps early at the
tree, which matches a balance against the slice model's maximum clock tree path (306 ps at the slow corner,
41 ps above the slice's mean).

Global route
------------

With the 56 um strip and the clock on M5 to M7, global routing finished with every gcell edge within its
tracks. Against the capacity derated by the platform's 25%, 11,789 gcell edges were over by 12,645 tracks
after the first route and 8,828 by 12,327 after repair:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2      1990143    517497   26.00%       3 /  0 / 2311
   M4      1917254    621552   32.42%       3 /  0 / 3059
   M6      1161290    378545   32.60%       3 /  0 / 2390
   M7      2731202    253248    9.27%       0 /  1 / 1605
   Total  12124833   2513404   20.73%       9 /  6 / 12645
   [INFO GRT-9011] Tightest area (139.1, 165.3) (141.4, 167.6) um: 133% of what detailed routing can fill

The congested places, from the router's congestion report:

- The channel between the slice rows, from x = 120 to 200 um (7,500 of the 12,300 tracks over): the upper
  row's nets come down there over slices 0 and 1 and turn along the channel to slices 4 and 5.
- The north edge of the strip at x = 240 to 320 um, under the blocked channel between slices 1 and 2.
- At 45 um the middle of the strip itself (x = 240 to 320 um) was the worst place, with mostly horizontal
  overflow.

The router's congestion report after its last repair is drawn in
``build/betop/pnr/oxlip_pf_grt_congestion.png`` (``flow/scripts/top_congestion_map.tcl``, one pixel a square
micron, slices in grey). It shows the row channel over slices 0 and 1, the channel between them, which still
carries vertical wires though no cell stands in it, and the north edge of the middle of the strip. OpenROAD's
own global route of the DEF, tried first for this map, had not finished after ten minutes and was stopped.
The placed die and its RUDY estimate are ``build/betop/pnr/oxlip_pf_placed.png`` and ``oxlip_pf_rudy.png``.

Where it stands
---------------

At global route the worst paths run from the demand launch copies to their slices, for example:

.. code-block:: text

   Startpoint: g_dmd_launch[2].addr_q[133]   clock network delay 910.2
   Endpoint:   u_slice6                      clock network delay 465.3
     17 buffers and an inverter from QN to u_slice6/dmd_addr[133], 742 ps
                                                  -211.5   slack (VIOLATED)

Two causes add up. The launch copy's clock comes 82 ps after the top's mean and the slices' registers 35 to
107 ps before it, so the tree that was balanced at 16 ps of skew on estimated clock wires spread to 85 ps once the
clock nets were routed through the congested strip. And the launch copy of column 2 stands in the region of
channel port 4, 130 um and more below slice 6 and beside the row-channel congestion, and the repair at global
route buffered it along a detour. Detailed routing was not started, because timing was not nearly met.

What would come next, one at a time:

- Route the clock trunks before the signal nets, or give them the non-default rule that the router dropped
  to relieve congestion (GRT-0273), so that the tree keeps the skew that it was built with.
- Place each column's launch copy at the foot of its slice column, in the strip under the lower slice, rather
  than in a channel port region.
- Relieve the row channel where the upper row's nets turn: for example, the upper slices' pins reached by M7
  straight over their lower neighbours, or a taller row channel, within the 12 um limit.

Not checked
-----------

- The scan ports of the far slices miss the functional mode's 400 ps port budget after the tree:
  ``scan_in[21]`` and ``scan_in[22]`` to slice 7 by 50.5 and 45.8 ps, ``scan_out[21]`` by 43.2 ps and
  ``scan_in[9]`` to slice 3 by 16.1 ps. They are 500 um and more of wire from the west edge, and carry
  nothing in the functional mode.
- Detailed routing, DRC, the finish with extraction, the GDS merge with the slice GDS and the routed picture
  were not run. The targets (``route-top``, ``final-top``, ``gds-top``) and their hooks are in place but
  untried.
- No sign-off of the top was run. Slice timing comes from the routed slice's models.
- The placed utilization of the top's cells in the middle region, IR drop and the power grid's via cut
  pitches were not rechecked after the strip grew.

The runs that followed, to a routed top with its GDS and a timing ECO, are recorded in ``runs/route_top.rst``.
