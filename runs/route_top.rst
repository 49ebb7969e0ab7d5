Top routing: first routed top, timing ECO and GDS
==================================================

These runs took the top from its netlist through detailed routing, a timing ECO on the routed database, the
finish and the GDS merged with the slice's GDS. They follow the global-route runs of
``runs/backend_top.rst``, whose worst path (-211.5 ps) ran from the demand launch copy of column 2 to slice 6.
Each run is ``make gds-top`` (or ``grt-top`` where it stopped) in the project's build folder, on the slice's
hand-off views of the signed-off slice, with the slow and fast corners repaired together.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup (ps)
     - hold, fast (ps)
     - overflow
   * - 5 (``f38060f``)
     - pins in the interface specification's order, a launch box of 36 x 8.6 um under each column's demand pins
     - global route failed (GRT-0232)
     - +11.6 after the tree
     - +10.0 after the tree
     - 13 / 12 / 25,474
   * - 6
     - launch copies back in their port regions, column 2's in the middle of the strip, slice clock pins delayed
     - global route
     - -95.1
     - +1.4
     - 10 / 9 / 13,117
   * - 7 (``65abe62``)
     - each inverter after a unit's registers joins that unit's region
     - detailed route, 0 violations
     - -92.6 at global route, -58.7 routed
     - +5.9
     - 6 / 1 / 2,766
   * - 8 (``141e2ac``)
     - timing ECO on the routed database
     - GDS
     - +1.0 (ECO), -2.3 (finish), -8.6 (sign-off timing)
     - +8.9
     -
   * - 9 (``171007f``)
     - ECO with 20 ps of setup in hand
     - GDS
     - +15.1 (ECO), +14.9 (finish)
     - +9.2
     -

   * - 10 (``e155685``, clean build)
     - the committed flow from synthesis at its pinned eight threads, ECO port buffers
     - GDS
     - -189.6 at global route, -2.3 (ECO)
     - +9.0
     - 4 / 0 / 1,769
   * - 11 (``862e274``, clean build)
     - relay registers in the middle of the strip, M8 and M9 grid of 2.0 um straps every 10.8 um, six ECO
       rounds
     - GDS
     - +9.5 at global route, +34.6 (ECO), +6.6 (finish), +32.1 (sign-off)
     - +8.8 (finish), +8.6 (sign-off)
     -

Overflow is the router's maximum horizontal and vertical overflow and its total. Setup is the worst slack
of ``core_clk`` at the slow corner, hold at the fast corner, from the flow's own reports
(``5_1_grt_clocks.rpt``, ``6_final_clocks.rpt``) and the ECO's log (``5_4_eco.log``).

Launch copies and their inverters
---------------------------------

A box of its own for each launch copy, at the strip's north edge under the demand pins, concentrated 171
flops and their repair buffers where the lower slice's pins already enter. Repair at global route then
buffered the wires to the upper slices there, and routing overflowed up to 151% near (458.3, 47.9) um. The
copies went back to the port regions, except that of column 2, which joined the middle of the strip, since
the middle reaches under that column's pins.

The next run still missed by 95.1 ps on a launch copy's path to its own column's lower slice:

.. code-block:: text

   Startpoint: g_dmd_launch[1].addr_q[93]$_DFF_P_      (175.3, 32.7) um
     _5975_ (INVx1)                                    (223.1, 172.3) um, in the row channel
   Endpoint:   u_slice1/dmd_addr[93]
     935 ps from the register to the pin                -95.1   slack (VIOLATED)

The scan flops have only an inverting output, so synthesis puts an inverter after the register, and that
inverter belongs to no unit. The placer put it beside the upper slice, which turned the lower slice's wire
into a loop up the channel between slices 0 and 1 and back. With every single-input cell of no unit joined
to the region of the unit that drives it (1,408 cells, ``top_regions.tcl``), the worst paths moved inside
candidate steering and the total overflow fell from 13,117 to 2,766.

Slice clock pins
----------------

The tree builder reached the slices' clock pins 56 to 67 ps early (slow corner: the slice's own insertion
delay added to its pin's arrival, against the mean of the top's registers), and global routing had moved
them further ahead in the earlier runs. ``top_cts_done.tcl`` now puts buffers beside each slice's clock pin
until its registers come at least ``TOP_SLICE_CLOCK_AIM`` (20 ps) after the top's mean at the slow corner:
three or four BUFx4 for each slice. After the finish they lie 26 to 52 ps after the mean at the slow corner
(``6_final_slice_clocks.rpt``), so the aim could come down once the flat timing shows which side binds.

Clock spread after routing
--------------------------

The tree came out of the builder with 21 ps of skew among the top's registers at the slow corner, and had
65 ps at global route. Each register's latency is written per stage (``*_latency.tsv``). Against the tree,
global routing made the east end of the strip (x over 350 um) 10 to 24 ps earlier and the west and middle up
to 14 ps later than the mean shift of +29.7 ps. The router dropped the tree's non-default rule on 173 clock
nets to relieve congestion (GRT-0273). On extracted wires after the finish the skew is 36.2 ps.

The deep tree costs too: a register in candidate steering sees twelve levels of buffers, a clock gate and two
more levels, 755 ps at the slow corner, and the 5% derate on that much clock is most of the loss on the
worst paths. A shallower tree was not tried.

Timing ECO
----------

The ECO (``make eco-top``, ``tools/top_route_eco.tcl``) reads the filled, routed database, first evens out
the routed clock tree, then repairs setup and hold on extracted parasitics, routing each round and undoing
rounds that lose. Evening out the core clock's tree was undone, because it cost hold (-8.4 ps); the ring
clock's skew went from 63.4 to 44.2 ps. The repair inserted 224 hold buffers and 219 buffers on long or late
nets, and resized about 900 cells.

The first ECO ended at +1.0 ps by its own extraction, -2.3 ps in the finish's report, and -8.6 ps in the
sign-off's timing (``signoff run --only slack,electrical,clocks,corners,parasitics``, stopped once the
functional mode had reported):

.. code-block:: text

   Startpoint: u_cand_steer.g_stage[15].g_entry[2].entry_q[42]$_DFF_P_
   Endpoint:   u_cand_steer.g_chan[1].g_entry[0].entry_q[9]$_DFF_P_
                                        -0.0086   slack (VIOLATED)
   hold, fast corner                     0.0086   slack (MET)

The second ECO repairs with 20 ps in hand and ends at +15.1 ps by its extraction, +14.9 ps in the finish.

Other figures of run 9
----------------------

- Detailed route: 0 violations after six iterations, about three minutes on eight threads.
- SLVT: 20.6% of the top's cells (``make check-slvt-top``), 13.2% when placed; limit 35%.
- The routed top passes the floorplan check (``make check-routed-top``): pins in the order of the interface
  specification, channels of 11.88 um, 27 chains. The far slices' scan inputs pass through more than 20 repair
  buffers, so the check now follows up to 64.
- Picture: ``runs/oxlip_pf_routed.png``, from ``flow/scripts/top_picture.tcl`` at 0.4 um a pixel. The red
  east and west columns are fill.

Clean builds
------------

Runs 5 to 9 mixed six threads (placement to global route) and eight (routing and ECO), so the committed flow,
which pins the top at eight, can't repeat them. Run 10 rebuilt both levels from synthesis in an empty build
folder (``make gds-top views-slice``). The slice came out identical to the signed-off one, component for
component and wire for wire. The top did not: its relay registers, which no unit region held, stood in the
row channel, and their clock came 172 ps later at global route than at the tree, against a mean shift of
65 ps:

.. code-block:: text

   core_clk slow  registers  7128 latency min  658.0 mean  727.4 max  838.6 skew 180.6
   farthest relay_outstanding[13]$_DFF_P_/CLK
   Startpoint: u_cand_steer.g_stage[0].read_q[0]$_DFFE_PP_   -189.6   slack (VIOLATED)

Run 11 puts the relay registers in the middle of the strip, between the ring head and the east channel
ports that they serve. Global route then had +9.5 ps of setup and 117 ps of skew, and the ECO ended at
+34.6 ps by its own extraction and +6.6 ps in the finish's report; the sign-off's timing read +32.1 ps and
+8.6 ps of hold. This is the layout that the committed flow builds and that the sign-off records judge.

Not checked here
----------------

- The top's whole sign-off, flat timing and scan flush are recorded apart.
