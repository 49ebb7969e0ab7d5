Slice floorplan and placement
=============================

The slice was floorplanned and placed from the synthesized netlist of commit ``f846ce3`` (``QUEUE_DEPTH``
32, 14,297 cells, 3,949 registers) with the functional constraints, at the slow corner, on four threads:

.. code-block:: sh

   make place-slice check-floorplan-slice

From the netlist to the placed DEF, the pictures and the floorplan check took 36 s. The place-and-route
tool and its version are listed in ``tools/README.rst``.

Floorplan
---------

The core is sized from the netlist (``flow/scripts/slice_size.tcl``). Its height is one SRAM column
(21.6 um tag under 84 um map, rounded up to 392 rows), and its width gives 54% for the cells after the scan
swap plus the SRAMs. The plan's first cut of 122 x 112 um would have started at 39.7% with this netlist.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - this run
   * - core (um)
     - 122 x 112
     - 108.054 x 105.840
   * - die (um)
     - 
     - 110.214 x 109.080
   * - utilization at floorplan
     - 54%
     - 54.0% (6,216 um2 of cells, taps and SRAMs)
   * - utilization placed
     - 
     - 55.6%
   * - ECO keep-outs
     - 5% of free area each
     - 18.30 x 21.60 um each, 5.0%, with 40 and 41 taps

Each bank's map SRAM stands on its tag SRAM, bank 0 mirrored on the west core edge and bank 1 on the east
edge, so that all SRAM pins face the pipeline. The tag SRAMs sit flush with the south core edge. The keep-outs
are exclusive regions ``eco_keepout_0`` and ``eco_keepout_1``, 4.32 um from each tag SRAM's pin edge, and
hold only tap cells. All 362 signal pins are on the south edge on M5, two tracks apart, west to east in the
order demand lanes, credits with ``core_rst_n`` and ``core_clk``, candidate lanes, ring with ``ring_rst_n``
and ``ring_clk``, scan and ``slice_id``. The scan swap replaced 3,946 flops and kept the 3 synchronizer first
stages. No clock gate has its enable or test enable held high in functional mode, so every gated register
is timed.

Placed timing
-------------

Slow corner, ideal clocks, 30 ps uncertainty and 5% derates from the committed SDC, SRAMs derated 10%,
parasitics estimated from placement. Worst slack is +48.9 ps and TNS 0, so the slice meets the target.

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - arrival (ps)
     - stages
     - start
     - end
   * - core_clk
     - +48.9
     - 879.3
     - 32
     - ``u_regs.lookup_q``
     - ``u_regs.lookups_q[31]``
   * - core_clk
     - +51.3
     - 868.7
     - 15
     - ``u_lookup.l4_qualify[13]``
     - ``u_lookup.u_map1.u_mem`` (write data)
   * - core_clk
     - +65.4
     - 850.9
     - 18
     - ``u_cand_queue.count_q[4]``
     - ``u_cand_queue.room_q[0]``
   * - path delay
     - +98.3
     - 861.8
     - 9
     - ``slice_id[2]``
     - ``u_ring_node.held_q``

The congestion view is the placer's RUDY map, ``build/pnr/pf_slice_rudy.png``. It is highest in the middle
of the pipeline and along the south pins, and shows no hot spot at the SRAM pins. The placed picture is
``build/pnr/pf_slice_placed.png``.

Floorplan check
---------------

``make check-floorplan-slice`` passed on the placed DEF: utilization 55.6%, both keep-outs present and
empty of other cells, 362 of 362 pins on the south edge, SRAM orientation, 3,946 scan flops and no other
flop, routing layers to M6. A copy of the placed DEF with ``dmd_valid[0]`` moved to the north edge
(``build/pnr/bad/pf_slice_pin_north.def``) failed it with exit code 1:

.. code-block:: text

   FAIL south_pins             361 of 362 signal pins on the south edge off it: {dmd_valid[0] (north)}
   FAILED: 1 failures

The stage checks were also seen to fail in scratch sessions on the placed database: a map SRAM moved onto
the logic stopped ``place_done.tcl`` at ``check_placement`` (DPL-0033), and one cell's VDD pin taken off its
net stopped ``floorplan_done.tcl`` (FLW-0942).

Not checked
-----------

- Chains are not stitched, so the chain count is reported as skipped. Each scan input is looped to its own
  flop's output until then.
- No global route was run, so routing overflow is unknown; RUDY is an estimate.
- Hold, IR drop and the clock tree are not part of this stage.
- ``signoff run --early`` stopped at once because ``designs/pf_slice.json`` does not exist yet.
- The abstract that the top reads obstructs M1 to M6 over the whole slice, the pins' M5 included, which the
  top's router may not accept. Its timing model comes from this placed slice with the SDC's driving cell
  on every input, so the top's figures on slice ports are estimates.

Bypass in the demand's own cycle
--------------------------------

The slice had one register more than the plan's latency count. A demand in the S0 port registers was
always written into its bank queue first, and the pick of L0 ran a cycle later from the queue's head.
Now a bank with an empty queue takes its first demand in grant order straight from the S0 registers and
drives the tag SRAM read at the edge that ends the S0 cycle. The demand is still written into the queue
at the read pointer and popped at the same edge, so the pointers, the ``STATUS`` counts and the credit
return need no special case. The hashes are formed from the S0 registers inside the lookup. Moving them
ahead of the port registers was not needed for timing.

The new path runs from ``dmd_addr_q`` through the bank parity, the first demand of each bank in grant
order and the bank pick into ``u_lookup.l1_demand``. Its worst case is the slice's worst path, at
873.9 ps over 21 stages, of which the bank parity takes about 180 ps. The tag SRAM address, now fed from
the same registers, has 117.8 ps of slack (129.9 ps before, from the queue's read pointer).

Both columns come from the same commands on clean exports, the latency from the ``latency`` run of
``signoff run signoff/pf_slice.toml --only design,bench`` and the rest from
``make synth-slice eqcheck-slice place-slice check-floorplan-slice``:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - latency, ``FIGURE latency_cycles``
     - 13
     - 12
   * - slice cells after synthesis
     - 14,301
     - 14,472
   * - registers
     - 3,949
     - 3,949
   * - cell area placed (um2), utilization
     - 6,359, 55.6%
     - 6,375, 55.5%
   * - placed worst slack, slow corner (ps)
     - +48.9
     - +52.9
   * - worst path
     - ``u_regs.lookup_q`` to ``u_regs.lookups_q[31]``
     - ``dmd_addr_q[136]`` to ``u_lookup.l1_demand[35]``
   * - tag SRAM address, worst slack (ps)
     - +129.9
     - +117.8
   * - tag SRAM enable, worst slack (ps)
     - +407.9
     - +271.3

The equivalence proof of the new netlist passed (exit 0) and so did the floorplan check. The bench's
other runs failed in the same eleven cases before and after the change, so they
do not come from it. The table's latency was measured on exports of ``3b657be`` with and without the
change. On ``38a76af``, which adds a launch register in the top, the same run gives 14 before and 13
after.
