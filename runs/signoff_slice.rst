Slice sign-off
==============

The routed slice was judged whole by the sign-off command, first on the build of commit ``fae0020`` with the
bench of ``8677ddb``, then again with ``--record`` after the bench's changes for gate-level starts and the
surviving mutants (``3023eb5``). The layout is the same in both: ``make views-slice`` from a clean build
folder, queue depth 32, the strap bound of ``3338d8b``.

.. code-block:: sh

   make THREADS=4 views-slice
   signoff run signoff/pf_slice.toml -j 10 --record --out build/signoff/pf_slice

First whole run
---------------

25 checks passed. Three failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1140 s
           fail slew/func/TT: 62.757 ps (at most 60), u_cand_queue.read_ptr_q[0]$_DFFE_PP_/CLK; 27 of 3949 pins over
   FAIL  gatesim      0 of 24 items passed, 1375 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload at cycle 1:
                prefetch 8cd5d86e1b on channel 4, its channel is 0
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pf_slice: run once with --record, and commit it

- **gatesim.** The bench judged ``pf_valid`` from the first cycle, before the core reset had reached the port
  registers, so a random start state showed as a prefetch. The bench now judges each output only once its
  reset has acted (four edges, as the interface specification gives) and sets its own variables at time
  zero (``5c9322e``). The gate-level check then passed, 24 of 24 items, 96 runs.
- **record.** There was no row yet; the second run writes it.
- **clocks.** The slew at the registers' clock pins, at the typical corner, is 62.8 ps against 60 on 27 of
  3,949 pins. The worst leaf net (``clknet_leaf_12_core_clk``) is one BUFx8 driving 20 sinks spread over
  37 x 48 um, and the tree builder's slew estimate, with M5's resistance, does not see the resistance of
  the leaf wires on the lower layers.

Figures of the first run (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, functional / shift
     - +40.5 ps / +90.7 ps
   * - hold slack, fast corner
     - +9.3 ps
   * - clock latency, skew, port-register spread
     - 261 ps, 31.5 ps, 24.4 ps
   * - synthesized cells, registers, placed cells
     - 14,547, 3,949, 19,252
   * - die
     - 108.378 x 111.24 um
   * - power (SRAMs as their Liberty plus the required 9 mW; estimate)
     - 22.9 mW, of it 20.3 mW in the SRAMs
   * - static IR drop, fed over the slice's M6 pins
     - 0.31%
   * - DRC, router violations
     - 0, 0 (16,930 markers in the 11 rules that stock blocks break too)
   * - lines, branches covered
     - 99.6%, 98.3%
   * - mutants caught, all / control
     - 93% / 80%

Clock slew attempts
-------------------

Each attempt rebuilt the slice from synthesis in a scratch clone with one change to the tree builder's
arguments, then ran ``--only clocks,slack``:

.. list-table::
   :header-rows: 1

   * - tree settings
     - worst slew at the typical corner
     - pins over 60 ps
     - setup slack
   * - BUFx4, BUFx8, BUFx12, skew 40 ps (as committed)
     - 62.8 ps
     - 27
     - +40.5 ps
   * - without BUFx4
     - 74.2 ps
     - 25
     - +80.8 ps
   * - sink slew aim 60 ps
     - 62.8 ps (the same tree)
     - 27
     - +40.5 ps
   * - sink slew aim 45 ps, clusters of at most 20 um
     - 96.8 ps
     - 3
     - +56.4 ps

   * - sink slew aim 45 ps, clusters of at most 20 um, and a buffer beside each SRAM clock pin
     - within 60 ps
     - 0 (clocks 16 of 16 items)
     - +56.1 ps

Stronger leaf buffers moved the slew elsewhere, and tighter clusters left only three pins over, but those
three got worse. They sit on the leaves to which the SRAM clock pins are joined after the tree is built
(``flow/scripts/cts_done.tcl``), whose load the tree builder never saw; the map SRAMs' pins lie 60 to 71 um
from the nearest leaf buffer. With a buffer of its own beside each SRAM clock pin as well, every clock pin
met the limit, and these settings are committed (``flow/pf_slice/config.mk``, ``cts_done.tcl``). Hold slack
fell from +9.3 to +7.4 ps at the fast corner.

The picture ``runs/pf_slice_routed.png`` is drawn by ``flow/scripts/picture.tcl`` from the routed DEF of
this build and scaled to 480 pixels with ImageMagick.

Second run, with the record
---------------------------

The second whole run (``-j 8 --record``) was made on the build of commit ``3e652ae`` with the fourth tree
setting and the bench of ``3023eb5``, while other runs loaded the machine:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row pf_slice:clocks:slew/*: remove the row
   PASS  gatesim      24 of 24 items passed, 3544 s
   PASS  drc          3 of 3 items passed, 3436 s
   PASS  ir           2 of 2 items passed, 3550 s

Every check that had reported when this record was written passed: lock, placement, grid, size,
structure, design, lvs, parasitics, electrical, slack, corners, routing, equiv, macros, constrained,
exceptions, sdc, crossings, bench, coverage, rtl, power, drc, gatesim and ir. The clock-pin slew item
passed too; the check failed only because the pending row for it no longer covered a failure, and the row
was then removed. The run was stopped by its 4,000 s time limit before the mutants and the record
reported, so ``runs/signoff.csv`` is not written yet, and the next whole run has to show the verdict.

Third run: SIGNOFF PASS
-----------------------

The third whole run (``-j 8 --record``, started on commit ``9246c75``, 58 minutes beside layout runs of the
top) judged the routed slice of ``3e652ae``. The bench file gained the hot-zone pool and ring-settle checks
(``fef2856``) while the run was going, so the bench, coverage, gate-level and mutant items may have read
either copy of it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2024 s
   PASS  clocks       16 of 16 items passed, 2737 s
   PASS  ir           2 of 2 items passed, 3124 s
   PASS  drc          3 of 3 items passed, 3166 s
   PASS  mutants      2 of 2 items passed, 3323 s
   PASS  gatesim      24 of 24 items passed, 3493 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (``runs/signoff.csv``): setup slack +56.1 ps, hold slack +7.4 ps, 22.95 mW, 14,547 synthesized
cells, wire 159,147 um. The slice was later rebuilt from synthesis at the same thread count, and its DEF's
components and wires came out identical.

Run of one ``make signoff`` from a fresh clone
----------------------------------------------

A fresh clone of ``1ace960`` with an empty build folder ran ``make -j3 signoff SIGNOFF_JOBS=6``, which built
the slice from synthesis to its views and judged it whole with ``--record`` while the top was laid out
beside it. The slice's layout is byte for byte the one of the earlier runs (``runs/build_repeat.rst``), so
the recorded figures in ``runs/signoff.csv`` came out unchanged. The run took 2,040 s.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  slack        36 of 36 items passed, 882 s
   PASS  clocks       16 of 16 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  gatesim      24 of 24 items passed, 1865 s
   PASS  drc          3 of 3 items passed, 1919 s
   PASS  mutants      2 of 2 items passed, 2040 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``report.json``): setup +56.1 ps (func, SS), hold +7.4 ps (FF), 22.95 mW at TT on the workload
(20.34 mW of it the SRAMs' stated power), IR drop 0.31% (2.15 mV), die 108.38 x 111.24 um (12,056 um2
against the locked goal of 12,100), 20,372 placed cells, lines 99.6% and branches 99.2% covered, mutants
100% and control mutants 85%. The goal on the die area is the locked outline's, new in this run.
