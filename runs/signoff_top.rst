Top sign-off
============

The routed top was judged whole by the sign-off command, reading the eight slices through the signed-off
slice's hand-off views (abstract, GDS, Liberty at the slow, typical and fast corners) and the slice's own
whole run for their power and for the levels check.

.. code-block:: sh

   signoff run signoff/oxlip_pf.toml -j 6 --record --out build/signoff/oxlip_pf

First whole run
---------------

The layout is run 9 of ``runs/route_top.rst`` (``171007f``, second timing ECO), the configuration that of
``e30d774`` with a bump plan of one feed point a pad (``f12fa58``). The run took 8,309 s on six jobs, most of
it in DRC (354 windows beside the other runs of the machine).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1301 s
   PASS  clocks       16 of 16 items passed, 3893 s
   FAIL  electrical   12 of 13 items passed, 1296 s
           fail port_buffers: 34 ports meet logic with no buffer or pad between: dmd_addr[27], dmd_addr[86], ...
   FAIL  ir           0 of 2 items passed, 2620 s
           fail drop/VDD: 3.7997 % (at most 2), 26.6 mV at u_slice5 (214.461, 233.637)
           fail drop/VSS: 3.1857 % (at most 2), 22.3 mV at u_slice5 (214.461, 233.253)
   PASS  lvs          7 of 7 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 8309 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL oxlip_pf (not signed off): 27 passed; failed: ir, electrical

The other passing checks were lock, design, size, structure, equiv, placement, crossings, coverage,
parasitics, corners, grid, power, rtl, bench, macros, routing, gatesim, exceptions, constrained, sdc,
mutants and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, functional / shift
     - +12.2 ps / +170.7 ps
   * - hold slack, fast corner
     - +7.9 ps
   * - clock latency, skew, port-register spread (the top's own registers)
     - 687 ps, 42.8 ps, 19.8 ps
   * - cells: synthesized, placed, all levels
     - 30,862, 70,609, 147,201
   * - power, of it the slices (their own runs)
     - 200.2 mW, 183.6 mW
   * - static IR drop
     - 3.80% VDD, 3.19% VSS (limit 2%)
   * - DRC, router violations
     - 0, 0 (228,870 markers in the rules that stock blocks break too)
   * - lines, branches covered; mutants caught, all / control
     - 99.8%, 99.5%; 100% / 100%

Causes and fixes
----------------

- **electrical, port_buffers.** Synthesis hashes the demand addresses straight from their pins, and
  placement put a buffer on only some ports, so 34 address pins met logic directly. The ECO now gives each
  port that meets anything but a buffer or a register a buffer at its pin, routes it and keeps it
  (``8a2a62c``). On the next build it buffered 28 ports.
- **ir.** The feed points were one a bump. M9 is thin, and the largest currents (7.7 mA) ran along M9 in the
  first microns from each point. With each 16 um pad feeding its strap along its width, the same grid read
  2.41% on ``VDD`` (``--only ir``), with the top's own cells at most 1.06% and the slices' load points at 2.0
  to 2.4%. The bump plan also put a ``VDD`` and a ``VSS`` pad 3.2 um apart, which no bump array can. The
  grid then got M8 and M9 straps of 2.0 um, the layers' widest, in pairs every 10.8 um instead of 1.6 um
  every 21.6 um, and pads alternate the nets along each row (``862e274``).

Final layout
------------

The layout that the committed flow builds (run 11 of ``runs/route_top.rst``, ``862e274``, clean build
folder) was judged in parts, since a whole run takes over two hours here, most of it in DRC:

.. code-block:: sh

   signoff run signoff/oxlip_pf.toml --only design,size,structure,equiv,rtl,crossings,placement,macros,\
     grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels \
     -j 6 --out build/signoff/top-final
   signoff run signoff/oxlip_pf.toml --only drc,lvs,gatesim -j 10 --out build/signoff/top-final-layout

The bench, coverage and mutant checks read only the RTL and the bench, and passed in CI on ``ed92f47``
(``test-top``, ``coverage``, ``mutants``: 15 of 15 CI steps).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 931 s
   PASS  electrical   13 of 13 items passed, 1481 s
   PASS  slack        36 of 36 items passed, 1486 s
   PASS  power        4 of 4 items passed, 1622 s
   PASS  routing      6 of 6 items passed, 1889 s
   PASS  ir           2 of 2 items passed, 2246 s
   PASS  clocks       16 of 16 items passed, 5331 s
   PASS  sdc          23 of 23 items passed, 5332 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pf_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  gatesim      24 of 24 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 1177 s

Every other check of the first command passed too: design, size, structure, equiv, rtl, crossings,
placement, grid, macros, parasitics, corners, constrained and exceptions. The levels check failed because
the clean build had written the slice's GDS again: its shapes are those of the judged slice (the DEF is the
same, component for component and wire for wire), but the file carries its write date, so its checksum
differs from the one that the slice's run judged. With the judged file back in the build folder, ``--only
levels`` passed (1 of 1). A ``make signoff`` judges both levels on the GDS of one build and does not meet
this. DRC of the final layout had not finished when this record was written (the check had cut the die into
354 windows and worked through about a sixth of them in 45 minutes), so the final layout has no DRC result;
the first whole run's layout passed DRC.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - final layout
   * - setup slack, slow corner, functional
     - +12.2 ps
     - +32.1 ps
   * - hold slack, fast corner
     - +7.9 ps
     - +8.6 ps
   * - static IR drop, VDD / VSS
     - 3.80% / 3.19%
     - 0.51% / 0.38%
   * - ports meeting logic without a buffer
     - 34
     - 0
   * - SLVT share of the top's cells (``make check-slvt-top``)
     - 20.6%
     - 20.0%

Own checks on the final layout
------------------------------

- Flat timing (``make flat-timing``), the top's netlist and SPEF with the slice's netlist and SPEF under each
  of the eight slices, one OpenSTA session per mode and corner: every run passed, 0 failing endpoints.

  .. list-table::
     :header-rows: 1

     * - run
       - setup, top / slices
       - hold, top / slices
     * - functional, slow
       - +24.0 / +47.9 ps
       - +20.5 / +36.2 ps
     * - functional, fast
       - +232.8 / +411.9 ps
       - +8.7 / +11.1 ps
     * - shift, slow
       - +161.8 / +294.8 ps
       - +20.5 / +36.2 ps
     * - shift, fast
       - +571.0 / +666.2 ps
       - +8.7 / +11.1 ps

  Each session took 9 to 18 minutes and up to 5.3 GB beside other runs. The slices' figures are the worst of
  the eight, which agree to the tenth of a picosecond except functional setup at the fast corner (411.9 to
  422.9 ps).
- Scan flush of the routed top (``make scan-sim-top``): all 27 chains, 0 misses; with one link of chain 24
  cut (``make scan-sim-top-bad``), chain 24 showed 257 misses in 257 bits and the run failed.
- Floorplan check of the routed top (``make check-routed-top``): pins in the interface specification's
  order on both edges, channels of 11.88 um, 27 chains from the scan pins.

Not checked
-----------

- The top's port-register spread across both levels. The sign-off's clocks check holds the top's own port
  registers, and the slice's run its own, each to 5% of the period; no check yet compares a slice's port
  registers with the top's.
- The timing repairs turned some of the top's flops into SLVT cells (for example
  ``u_cand_steer.g_stage[15].g_entry[2].entry_q[42]``, ``SDFHx4_ASAP7_75t_SL``), where the plan gives RVT
  flops. The share stays under 35%.

Run of one ``make signoff`` from a fresh clone: SIGNOFF PASS
------------------------------------------------------------

A fresh clone of ``1ace960`` with an empty build folder ran ``make -j3 signoff SIGNOFF_JOBS=6``. It built
both levels from synthesis, judged the slice whole while the top was laid out, then the top whole with
``--record``, and ran the project's own checks beside them. The top's layout differs from the final layout
above in one respect: the repair from global routing on no longer buffers the nets over the slices against
crosstalk (``runs/cell_account_top.rst``). The top's run took 8,318 s on six jobs, most of it in DRC (354
windows), and the whole command ended with exit status 0.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 1110 s
   PASS  electrical   13 of 13 items passed, 1503 s
   PASS  slack        36 of 36 items passed, 1509 s
   PASS  power        4 of 4 items passed, 2167 s
           note: each pf_slice counts with the 22.95 mW of its own run
   PASS  rtl          7 of 7 items passed, 2219 s
   PASS  ir           2 of 2 items passed, 3098 s
           pass drop/VDD: 1.5554 % (at most 2), 10.9 mV at u_slice5 (214.461, 233.637)
           pass drop/VSS: 1.4807 % (at most 2), 10.4 mV at u_slice5 (214.461, 233.253)
   PASS  gatesim      24 of 24 items passed, 3319 s
   PASS  clocks       16 of 16 items passed, 4836 s
   PASS  mutants      2 of 2 items passed, 5853 s
   PASS  drc          3 of 3 items passed, 8318 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS oxlip_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``report.json``, recorded in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first whole run (``171007f``)
     - this run (``1ace960``)
   * - worst setup / hold slack
     - +12.2 / +7.9 ps
     - +18.3 / +9.1 ps
   * - power at TT, of it the eight slices
     - 200.2 mW
     - 198.4 mW, 183.6 mW
   * - IR drop VDD / VSS
     - 3.80% / 3.19% (failed)
     - 1.56% / 1.48%
   * - top cell area, placed cells
     - 8,897 um2
     - 6,976 um2, 48,630
   * - wire length
     - 1.205 m
     - 1.084 m
   * - clock latency, port register spread
     -
     - 754 ps, 20.7 ps

The project's own checks in the same command all passed: flat timing in all four mode and corner runs
(setup top +3.7 ps and slices +47.9 ps at SS in func, hold top +7.7 ps and slices +11.1 ps at FF), the
scan flush of the routed top through all 27 chains with no miss (the cut-link copy fails chain 24), the
four-state reset simulation (197,150 values, none unknown), the SLVT share (slice 1.0%, top 20.5%), the
floorplan and pin order of the placed and routed top, and the bump feed points against the routed
straps. Each bad case failed as it must.

The IR drop rose from the 0.51% of the partial run on the previous final layout to 1.56%, with the same
grid and bump plan. The cause is the load, not the grid: the sign-off command counts a hardened slice with
the power of its own run only where it finds that run's report when its power check starts. The partial
run of the ECO top on this same layout (``--only`` with placement, macros, power, IR, slack, electrical,
routing and clocks) started before the ECO slice's report was written; its power check noted that the
slices' power was only what Liberty states, gave 14.8 mW for the whole top, and its drop was 0.50% VDD /
0.40% VSS at clock buffers of the strip. The whole run counts each slice with its 22.95 mW (198.4 mW in
all), and its worst drop sits inside slice 5. The 0.51% of the earlier partial run is the first kind of
figure. The drop stays under the top's 2%, and with the slice's own 0.31% under the specification's 3% per
rail.
