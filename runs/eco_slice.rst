Slice ECO: stale-map refresh in the frozen routed slice
=======================================================

The stale-map refresh of the ECO RTL patch (commit ``07ae657``) was built into the frozen slice's routed
database by script, without a new placement or route of the slice. The frozen layout was the routed slice in
``build/pnr/pf_slice`` of this clone, and the scripts were those of commit ``8ddc9b4``, run on four threads:

.. code-block:: sh

   make eco-slice views-slice-eco            # synthesis, plan, patch, finish, GDS and hand-off views
   make scan-sim-slice-eco scan-sim-slice-eco-bad eco-plan-bad

Synthesis took 12 s, the plan 37 s, the patch 10 s, the finish with its repair 25 s, the GDS 10 s and the
views 1 min 48 s.

Method
------

The patched RTL is synthesized with the frozen slice's script and constraints. The plan
(``scripts/eco_patch.py``) then simulates the resynthesized netlist and the routed one over the same values
of their shared start points, 8,192 patterns of registers (by name), SRAM outputs and ports. A quarter of
the patterns are even random bits. The rest share one random value per pattern with a few bits flipped, so
that the 26-bit tag compares and the count's all-ones detect see both outcomes. 126 endpoints differed:
61 tag write-data bits of bank 0 and 62 of bank 1 (the valid bits never change), the way bit of both map
read addresses and ``l2_way``.

For each routed net in front of these endpoints, the plan tries the nets of the new netlist as a
replacement and keeps the one that mends the most endpoints with the fewest new cells. One net per bank was
enough, just ahead of the 64 write-data muxes, so the muxes, the map address and the in-flight compare stay
as they were:

.. code-block:: text

   endpoints that differ before the patch: 126
   rectified u_lookup._02349_ with u_lookup._02262_: 63 endpoints, 13 new cells
   rectified u_lookup._02884_ with u_lookup._02932_: 63 endpoints, 16 new cells
   endpoints that differ after the patch: 0

Each copied cone stops at every routed net with the same signature, or the complement through one
inverter, so only the miss count, the shift register, the all-ones detect, the select and their enables
are new. The matching rests on signatures, not on a proof. The equivalence check below is what confirms
it. The reset net that the new registers share (``_2648_``) takes its 18 and 16 new loads through one
buffer per bank. The plan's own check applies the written plan to the routed netlist and simulates it
against the new one over other patterns. A plan with one copied gate left out fails it (67 endpoints
differ, ``make eco-plan-bad``).

The patch (``flow/scripts/eco_slice.tcl``) starts from the frozen ``6_final.odb``, the database that the
frozen DEF of the sign-off's frozen check was written from (``5_route.odb`` holds the same layout before the
finish's last supply connection). It removes the 2,809 fillers and decaps in the two keep-outs,
disconnects the two old drivers and places the new cells in their bank's keep-out. Every other instance is
locked during legalization. Each bank's 15 new registers are scan flops (``SDFHx1``) on a new leaf buffer
in the keep-out, a twin of the nearest leaf buffer and fed from that buffer's input. A first version of the
patch hung them on the nearest leaves instead. That rerouted the leaves of some ``dmd_addr_q`` port
registers, whose hold slack fell to +5.8 ps from over +11 ps. Each bank's registers form a segment of the
core chain that passes the keep-out (chain 0 for bank 0, chain 1 for bank 1). A segment of 15 inverting
links ends on an inverter, so every chain still repeats its scan input. The 191 nets whose pins changed were
routed again incrementally, with no router violation left, and the gaps were filled.

The finish (``flow/scripts/eco_slice_finish.tcl``) times the patched slice on extracted parasitics and
repairs only the ECO's cells. Setup missed by 7.4 ps at the slow corner on the miss enable of the bank 1
shift register (tag SRAM read, compare, miss, enable mux). Two ECO cells went to LVT, which gave +22.4 ps.
Hold stood at +10.4 ps, above its 10 ps margin, so no hold repair ran.

Touched cells
-------------

The share counts added, removed, resized and moved instances from the sign-off command's frozen figures,
against the 20,376 netlist instances that the specification takes as the base (20,372 logic cells and 4
SRAMs of the frozen DEF).

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells added (30 registers, 114 logic cells, 2 reset buffers, 2 clock buffers, 2 scan inverters)
     - 150
   * - cells removed (the two old drivers and three gates that fed only them)
     - 5
   * - cells resized, cells moved
     - 0, 0
   * - touched, share of 20,376
     - 155, 0.76% (limit 2%, at most 407)
   * - nets routed again
     - 190
   * - fillers and decaps removed, placed again (not counted in the share)
     - 2,809, 2,860

138 of the added cells are RVT and 12 LVT.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen slice
     - patched
     - ECO slice
   * - setup, slow corner, flow's extraction
     - +47.5 ps
     - -7.4 ps
     - +22.4 ps
   * - hold, fast corner, flow's extraction
     - +9.1 ps
     - +10.4 ps
     - +10.4 ps
   * - setup, sign-off (``setup_slack_ns``)
     - +56.1 ps
     -
     - +41.6 ps
   * - hold, sign-off (``hold_slack_ns``)
     - +7.4 ps
     -
     - +8.1 ps

The frozen flow figures are the finish report of the frozen build. Its sign-off figures come from a slack
run on the frozen slice of this build (``eco-pd-frozen-slack``), and equal those of the slice's last whole
run in ``runs/signoff.csv``. The ECO slice's sign-off figures come from the partial run ``eco-pd-timing``
below. The ECO costs the slice 14.5 ps of its setup margin: the worst setup path is now
the ECO's own, from the bank 1 tag SRAM to
``u_lookup.u_tag1.miss_count_q[1]``, and its worst hold path is the frozen one from ``dmd_addr[9]``. The
``core_clk`` insertion delay and the port registers' spread did not change (273.9 ps mean at the slow
corner, port registers within 11.4 ps).

Checks
------

Each sign-off run was partial, with a folder of its own under ``build/signoff/``.

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - checks
     - result
   * - ``eco-pd-frozen-slack`` (the frozen slice)
     - slack
     - pass
   * - ``eco-pd-logic``
     - frozen, equiv, rtl, structure, size, goals
     - all pass but goals, which could not read the die area in a run without placement
   * - ``eco-pd-timing``
     - slack, electrical, clocks, placement, routing, macros, grid, parasitics, corners
     - all pass
   * - ``eco-pd-layout``
     - drc, lvs, antenna, crossings, sdc, constrained, exceptions, power, ir, placement, frozen, goals
     - all pass, antenna not applicable (the kit has no antenna rules)
   * - ``eco-pd-drc-seed2`` to ``eco-pd-drc-seed5``
     - drc, other window draws
     - all pass

Equivalence proved the ECO netlist equal to the resynthesized one at all 3,979 registers, 135 outputs and
426 SRAM inputs, with ``scan_en`` at 0. The RTL check proved 3,977 of 3,979 register next states against
the patched RTL and left ``u_lookup.u_queue0.held[1]`` and ``held[2]`` to 64 random runs of 20,000 cycles,
with no difference. The layout run gave 0 DRC markers outside the 11 rules that stock blocks break (17,590
markers there, which are not judged), a static drop of 0.31% (2.15 mV) at 23.0 mW on the workload's
activity, and the touched share at 0.761% with the die area goal met (12,056 um2).

The DRC deck runs on 36 of the die's 132 windows of 10 um, drawn at random. Four more draws (``--only drc
--seed 2`` to ``5``) also gave 0 markers outside the stock rules. Taking each window's extent from its vias,
the five draws together covered about half of ``eco_keepout_0`` and 58% of ``eco_keepout_1``. The rest of the
keep-outs is checked by the router's rules only (the routing check, 0 violations on the whole die).

The scan flush passed on all three chains (1,898, 1,897 and 181 flops), and the same netlist with one link
cut failed it with 258 misses on chain 1.

Not run or open
---------------

- The top's GDS was not merged again (``make gds-top-eco``), because the frozen top's routed database is
  not in this build, and no check of the top with the ECO slice was run.
- Part of each keep-out was never in a DRC window (see above).
- No whole sign-off run of the ECO slice was made. The bench, gate-level simulation, coverage and mutants
  of the ECO design were not run here.
- The top's frozen table compares the frozen DEF with itself, since the top is not edited. It shows only
  that ``files.def`` is the frozen DEF.
- The slice's frozen table names the five removed gates as the plan gave them. A change of the RTL patch
  gives other names, and the table must then take the new plan's remove lines.
- The share was first planned against 20,365 instances, a miscount of the frozen DEF; the specification
  now gives 20,376, and the share is under 0.8% against either.

Whole sign-off run: SIGNOFF PASS
--------------------------------

The ECO slice was then judged whole, with ``--record``, on the ECO database of ``8ddc9b4`` (the frozen
slice of ``1ace960`` underneath, byte for byte the signed-off one) and the patched tree of ``740fe17``
(RTL, model and bench patches), after the frozen top's whole run had ended:

.. code-block:: sh

   signoff run signoff/pf_slice_eco.toml -j 6 --record --out build/signoff/pf_slice_eco

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 139 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  bench        16 of 16 items passed, 1940 s
   PASS  slack        36 of 36 items passed, 2097 s
   PASS  rtl          7 of 7 items passed, 2103 s
   PASS  ir           2 of 2 items passed, 2278 s
   PASS  drc          3 of 3 items passed, 2470 s
   PASS  gatesim      24 of 24 items passed, 2488 s
   PASS  clocks       16 of 16 items passed, 2561 s
   PASS  mutants      2 of 2 items passed, 2663 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures (``report.json``, recorded in ``runs/signoff.csv`` under ``pf_slice_eco``): 150 cells added, 5
removed, none resized or moved, 190 nets routed again, so 155 of 20,376 instances touched (0.76%); setup
+41.6 ps, hold +8.1 ps; 23.01 mW; IR drop 0.31%; 3,979 registers; lines 99.2% and branches 97.6% covered;
mutants 93.3% and control mutants 75.0%, over the bars of 85% and 70%.

The bench of this run is the frozen bench's twelve runs, which is what the ECO's design description lists:
the sign-off takes at most twelve runs, and the ECO's own runs (``refresh``, ``refresh_reset`` in
``eco/tb.patch``) are not among them. So the bench passes here only show the frozen behaviour on the ECO
design. Four mutants in the new logic survive for that reason, and stand as misses until the ECO's runs
take part in the sign-off's bench:

.. code-block:: text

   survivor 6 (all): pf_lookup_tag.sv:66: u_lookup.u_tag0.lfsr_q[6] inverted
   survivor 19 (all): pf_lookup_tag.sv:67: bit 2 of the miss count's next value stuck at 1
   survivor 100 (control): pf_lookup_tag.sv:38: 'miss_count_q == 7'd127' stuck at 0, in u_lookup.u_tag0.refresh
   survivor 102 (control): pf_lookup_tag.sv:67: bit 4 of the miss count's reset value stuck at 1

Survivors 96, 101 and 103 are those of the frozen slice (``runs/verification.rst``).

The top with the ECO slice
--------------------------

``make gds-top-eco`` merged the frozen top's DEF (a second build of the frozen top, byte for byte the
signed-off one, ``runs/build_repeat.rst``) with the ECO slice's GDS. A partial run of
``signoff/oxlip_pf_eco.toml`` (``--only frozen,slack,electrical,clocks,power,ir,routing,placement,macros``)
passed placement, macros, power, electrical, slack, routing, IR and clocks with the ECO slice's views.
Its frozen check stopped with ``frozen.start is the final layout itself``: the ECO does not edit the top,
so the ECO top's DEF equals the frozen start, and the check refuses that. The item stands in
``signoff/pending`` with a reason that starts with ``tool:``, and ``make check-eco-top-unchanged`` compares
the two DEFs byte for byte in its place (a copy with the die moved by one unit fails it). The ECO top has
not been run whole.

The ECO's own runs in the sign-off's bench
------------------------------------------

After the whole run, the ECO's design descriptions list the ECO's runs ``refresh`` and ``refresh_reset``
in place of ``peak`` and ``throttle``, which both ECO configurations keep as an extra bench for coverage and
mutants (``eco/eco_design.py``, ``signoff/*_eco.toml``). With that list, the bench check of the ECO slice
passed all twelve runs (``--only lock,design,bench``, ``build/signoff/eco-bench-final``). In a copy of the
configuration with the same list, the mutant run killed the four survivors above, leaving 96, 101 and 103
of the frozen record (``runs/verification.rst``). The whole run above was made with the earlier list, so
the ECO slice's whole run has to be repeated with this one.

Whole runs of both ECO levels in make signoff-eco
-------------------------------------------------

Both ECO levels were then judged whole from a fresh clone, with the ECO's own runs in the bench, in
``make signoff-eco`` at ``3e935f3`` (``runs/signoff_fresh_clone.rst``): the ECO slice gave ``SIGNOFF PASS``
(29 checks, the same recorded figures as above, touched share 0.7607%), and the ECO top passed 29 checks
with ``frozen`` open on the sign-off command's fault, ``SIGNOFF OPEN``.
