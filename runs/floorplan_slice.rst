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
