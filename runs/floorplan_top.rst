Top floorplan and placement
===========================

The top was floorplanned and placed from the synthesized netlist of commit ``f846ce3`` (27,046 cells,
6,096 registers, eight ``pf_slice`` black boxes) with the functional constraints, at the slow corner, on four
threads. The slices enter as macros through the abstract and timing model of the placed slice
(``runs/floorplan_slice.rst``):

.. code-block:: sh

   make place-top check-floorplan-top

The floorplan took 16 s and placement 100 s, 84 s of it in global placement.

Floorplan
---------

The die is sized from the slice (``flow/scripts/top_size.tcl``): a strip of 45 um along the south edge, two
rows of four slices above it, a west column of 40 um, one row height of margin in the north, and twice as
wide as tall. Slice origins step on a grid of 0.432 um across and 2.16 um up, so every copy keeps its pins
on the top's tracks; rounding the pitch down keeps the channels within 12 um.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - this run
   * - die (um)
     - 570 x 285
     - 552.96 x 276.48
   * - slice (um)
     - 122 x 112 core
     - 110.214 x 109.080
   * - channels between slices / rows (um)
     - 12 at most
     - 11.61 / 11.88
   * - south strip (um)
     - 45
     - 45.36
   * - west column (um)
     - 40
     - 40.18
   * - east of the slices (um)
     - 
     - 37.10
   * - placed utilization (cells, taps, slices)
     - 
     - 67.8%

With the measured slice, the two-to-one outline leaves a column of 37 um east of the slices, which only
the placer uses. South pins follow the controller order: channel groups 0 to 3, demand lanes 0 and 1,
``core_clk``, lanes 2 and 3, channel groups 4 to 7, 21 M5 tracks apart (537 pins). Ring, ring clock, resets
and scan are on the west edge on M4 (148 pins). The grid has rails on M1 and M2, M5 and M6 straps in the
strip and column, M7 straps over the whole die joined to each slice's M6 pins, and M8 and M9 above, with
the via cut pitches above M6 that the kit needs. Regions place ``dmd_ingress`` and ``cand_steer`` over the
demand pins in the middle of the strip, each ``chan_port`` over its own pins, and ``ring_head`` in the west
column. The scan swap replaced 6,219 flops and kept 5 synchronizer first stages.

Placed timing
-------------

Worst slack is -445.3 ps, TNS -164,092 ps, far outside the 5% target. Three structures cause it, each a
long wire that one cycle must cross. No timing repair runs in this stage, and none would close these:
each path is 300 to 400 um of buffered wire before any logic.

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - arrival (ps)
     - stages
     - start
     - end
   * - core_clk
     - -445.3
     - 1380.9
     - 20
     - ``u_core_reset_sync.stage2_q``
     - ``u_ring_head.drop_q[0][5]``
   * - core_clk
     - -312.8
     - 1249.4
     - 15
     - ``u_chan_port4.outstanding[5]``
     - ``u_ring_head.u_node.rdata_q[5]``
   * - core_clk
     - -291.9
     - 1231.4
     - 23
     - ``u_ring_head.limit_q[4][1]``
     - ``u_chan_port4.outstanding[5]``
   * - path delay (ring to core, 1 ns bound)
     - -288.8
     - 1246.6
     - 15
     - ``u_ring_head.u_node.held_index_q[1]``
     - ``u_chan_port5.credit_error``
   * - core_clk
     - -212.5
     - 1068.8
     - 16
     - ``u_dmd_ingress.launch_first[0]``
     - ``u_slice7/dmd_first[0]``
   * - core_clk
     - -203.8
     - 1077.7
     - 15
     - ``u_dmd_ingress`` launch register
     - ``u_slice0/dmd_addr[135]``

Repair of slew and capacitance in placement added about 15,700 buffers, most of them on these wires, so
the placed top holds 42,790 cells (10.6% SLVT). The second and later rows were found in a scratch session on the placed database, with the rows above them
cut out by false paths for the diagnosis only.

- Core reset fan-out. The synchronized core reset goes from ``u_core_reset_sync`` straight to every core
  register of the top, from the west column to the east end. Its first 700 ps are wire and buffers. The
  RTL should register the synchronized reset once more in each unit (``ring_head``, ``dmd_ingress``,
  ``cand_steer``, each ``chan_port``), as it already does for each slice.
- Register block against the ports. ``ring_head`` in the west column holds the channel limit and mark
  registers and the read multiplexer, so ``limit_q`` reaches a port's issue logic, and a port's
  ``outstanding`` count reaches ``rdata_q``, over up to 400 um. The RTL should keep each channel's
  configuration and status registers in its ``chan_port`` and register the read data there, or give the
  register read a second cycle.
- Ring to core bound. The ring node's held index is decoded in the core domain under a 1 ns
  ``set_max_delay``; the decode reaches ``chan_port`` write enables across the die. Capturing the held
  index and data in core registers when the synchronized request rises would bound it locally; a wider bound
  would need its own written reason in the SDC.
- Demand launch. The D2 launch registers in the middle of the strip drive all eight slices; the far slices
  (0, 3, 4 and 7) see 700 ps of wire against the top's 650 ps share of the port. One copy of the launch
  registers per pair of slices, placed beside them, would leave the latency unchanged.

The RUDY view (``build/pnr/oxlip_pf_rudy.png``) is highest over ``cand_steer`` in the middle of the strip
and along the channel between the rows; the placed picture is ``build/pnr/oxlip_pf_placed.png``.

RTL changes after placement
---------------------------

We changed the top's RTL for the four structures above and placed the top again after each step, from
the same placed slice and floorplan scripts, with the slice RTL of the first run:

.. code-block:: sh

   make synth-top place-top check-floorplan-top THREADS=4

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - worst slack (ps)
     - TNS (ps)
     - worst path after the step
   * - first run
     - ``f846ce3``
     - -445.3
     - -164,092
     - ``u_core_reset_sync.stage2_q`` to ``u_ring_head.drop_q[0][5]``
   * - reset tree
     - ``3b657be``
     - -380.5
     - -75,471
     - ``u_ring_head.high_q[7][3]`` to ``u_chan_port7.outstanding[5]``
   * - channel registers in the ports
     - ``2ca21c2``
     - -73.0
     - -257
     - ``u_dmd_ingress.launch_addr[20]`` to ``u_slice6``
   * - launch copies per slice column
     - ``38a76af``
     - -450.8
     - -3,146
     - ``dmd_addr[28]`` to ``u_dmd_ingress.entry_q[0][42]``
   * - launch copies in the port regions
     - ``fe85f63``
     - -217.6
     - -5,344
     - ``relay_drop_count[30]`` to ``u_ring_head.drop_q[6][30]``
   * - early ready and pf_valid reset, registered drop counts
     - ``9bf6b8e``
     - -190.1
     - -1,038
     - ``u_dmd_ingress.launch_addr[146]`` to ``g_dmd_launch[0].addr_q[146]``

- Reset tree. The synchronized core reset is registered once per unit and per slice column in the top,
  and once more inside each unit (per lane group and channel in ``cand_steer``). Top units leave reset two
  cycles after the synchronizer and the slices' logic one cycle later. ``dmd_ready`` and ``pf_valid`` take
  the first of the two registers, so both still fall within four core cycles of the reset pin.
- Channel registers. Each ``chan_port`` holds its own limit, marks and error bit, written from a registered
  bus that ``ring_head`` sends one cycle after the access, through one relay register per half of the
  strip. Reads come from registers beside the node: a second copy of the configuration written from the
  same bus, and the outstanding counts, error bits and drop counts, each through a relay register, so
  ``CHAN_STAT`` is two cycles old when read. The ring to core bound now ends inside ``ring_head``, with
  +161 ps after the second step and +167 ps after the last.
- Demand launch. One copy of the launch registers per slice column (``g_dmd_launch[0]`` to ``[3]``) drives
  its two slices. This adds one cycle to every demand: the testbench's latency run measured 14 cycles
  against 13 before, at the limit of 14. The demand pools keep 16 credits per bank against a loop of about
  seven cycles at one lookup every two cycles per bank, so the credits still cover the rate.
- The middle region of the strip is at the placement density (52% of cells against 0.55), so the demand
  pins' port buffers and the launch copies fought for the channels above it, and the demand pin paths fell
  to -450.8 ps. Placing the launch copies in the nearly empty port regions under their columns (5% full)
  freed the channels, and in the last run the worst demand pin path has +8.7 ps.

The synthesized top grew from 28,571 cells and 6,224 registers to 30,831 cells and 7,320 registers. The
placed top holds 46,011 cells (7.1% SLVT) against 42,790.

The target of -50 ps is not met. Every remaining path is a register-to-register hop of 200 to 300 um along
the strip, and which one is worst moves from run to run with the placement:

.. code-block:: text

   -190.1  u_dmd_ingress.launch_addr[146]               -> g_dmd_launch[0].addr_q[146]
    -85.2  relay_low_mark[4]                            -> u_chan_port7.low_mark_q[0]
    -71.9  g_dmd_launch[2].reset_n_q                    -> g_dmd_launch[2].valid_q[5]
    -63.7  u_cand_steer.g_chan[0].g_entry[0].entry_q[16] -> u_chan_port0.entry_q[0][16]

Placement runs no timing repair, so these hops carry only slew buffers. A write relay per channel, a
second set of launch registers for each half of the strip, or room for the top's own registers in the
strip would shorten them. The testbench failed 11 of its 12 runs both on the commit before these changes
and after them, with the same failures, and the four-state reset simulation passed after them.

Setup repair in placement
-------------------------

The placement now repairs setup on the global placement, before the detailed placement
(``flow/scripts/top_place_repair.tcl``), and the slices enter through the views of the routed slice, slow and
fast. These runs are recorded in full in ``runs/backend_top.rst``. Figures are placed worst slack at the slow
corner with scan flops, clock gates, derates and uncertainty, in ``build/betop``:

.. list-table::
   :header-rows: 1

   * - step
     - worst slack (ps)
     - TNS (ps)
     - worst path after the step
   * - last run above, no repair
     - -190.1
     - -1,038
     - ``u_dmd_ingress.launch_addr[146]`` to ``g_dmd_launch[0].addr_q[146]``
   * - routed slice views, free scan enable, on the global placement
     - -362.7
     - -61,446
     - 
   * - setup repair on the global placement
     - -49.7
     - -504
     - 
   * - the same after detailed placement
     - -330.0
     - -113,510
     - ``u_dmd_ingress.ready_q[2]`` to ``dmd_ready[2]``
   * - repair cells join the region they were placed in
     - -37.1
     - -338
     - ``u_cand_steer.g_stage[7].read_q[1]`` to ``u_cand_steer.g_stage[7].count_q[1]``
   * - regions before the first placement, chains ordered on it
     - -69.7
     - -182
     - ``u_slice3`` to ``scan_out[9]``
   * - scan pins at the south end of the west edge
     - +17.4
     - 0
     - ``dmd_addr[22]`` to ``u_dmd_ingress.entry_q[0][40]``
   * - lower channels blocked, wider middle region
     - +28.1
     - 0
     - 
   * - strip of 56 um, scan pins by slice row
     - -8.6
     - -8.6
     - ``u_cand_steer.g_chan[2].count_q[2]`` to ``u_chan_port2.outstanding[5]``

The repair takes the long strip hops from slew buffers alone to timed buffering, and no strip hop misses by
more than 9 ps in the last run. The detailed placement undid it at first, because the legalizer keeps cells of no group
out of the unit regions, which cover the strip, and moved repair buffers up to 192 um into the channels.
Each cell that the repair placed in a region now joins it. The scan ports of the east slices were the
next misses, 640 um of wire from pins at the north end of the west edge; each slice row's scan pins now
stand at the end of the edge nearest it. The same last floorplan placed once more gave -50.2 ps (a slice's
scan output), so run-to-run spread is about 40 ps.

Floorplan check
---------------

``make check-floorplan-top`` passed on the placed DEF: 537 south pins in the controller order, 148 west
pins, eight slices facing south, widest channel 11.88 um, strip 45.36 um, 6,219 scan flops, layers to M7
for signals and M9 for supply. A copy of the placed DEF with ``pf_valid[0]`` and ``pf_valid[1]``
exchanged (``build/pnr/bad/oxlip_pf_swapped.def``) failed it with exit code 1:

.. code-block:: text

   FAIL south_order            pin 0 from the west is pf_valid[1], expected pf_valid[0]

Waived and not checked
----------------------

- ``scan_out[0]`` to ``scan_out[23]`` were unconstrained in these runs, because the slices' chains were not
  stitched and the placed slice's model had no arc to its scan outputs. The routed slice's views carry them,
  and the waiver is gone.
- The top's SDC derates the SRAM cells, which this level does not hold. The flow reads the SRAM views so
  that the derate matches as in sign-off; without them the stage stopped on STA-0354.
- Chain counts, global route, hold, IR drop and the clock tree were not run.
- Slice timing comes from a model of the placed slice and is an estimate.
