Sign-off of all four levels from a fresh clone
==============================================

The machine had been replaced, with nothing left under ``/var/cache``. A new clone of ``41fd623`` had its
``build`` linked to an empty folder, and the one command of the README ran on it, on twelve sign-off jobs
and three make jobs of four threads each:

.. code-block:: sh

   git clone <main> rel && cd rel
   mkdir -p /var/cache/oxlip/rel4 && ln -s /var/cache/oxlip/rel4 build
   make -j3 signoff SIGNOFF_JOBS=12

The frozen levels
-----------------

Both frozen levels were built to GDS and judged whole. Each run wrote the same figures as the record in
``runs/signoff.csv`` (the file did not change), so the rebuilt layouts time, draw and consume as the
signed-off ones of ``1ace960``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 966 s
   SIGNOFF PASS pf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 3963 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS oxlip_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run ended after 966 s and the top's after 3,963 s, with the frozen top's own checks running
beside it. Slice: setup +56.1 ps, hold +7.4 ps, 22.95 mW. Top: setup +18.3 ps, hold +9.1 ps, 198.4 mW, static
drop 1.56% on ``VDD`` and 1.48% on ``VSS`` (at most 2%), both at ``u_slice5``.

Every own check of ``make signoff`` passed: four-state (5,000 core cycles), the slice's scan flush (3
chains) and the top's (27 chains, 0 misses), each bad case failing as it must (the cut top chain 24: 257
misses in 257 bits), floorplan and pin order of the routed top, SLVT share (slice 1.0%, top 20.5%; the bad
copy fails at 36.0%), the bump feed points, and the four flat timing sessions, with their bad case failing
setup in all eight slices.

Where the ECO stopped
---------------------

``make signoff`` then called ``make signoff-eco``, which stopped at once:

.. code-block:: text

   sha256sum: build/eco/synth/pf_slice/pf_slice.v: No such file or directory
   make[1]: *** [Makefile:18: build/stamps/eco-plan.sha] Error 1

The stamp of the ECO plan hashes the ECO netlist, but nothing told make to synthesize that netlist first.
In every earlier build, ``make eco-slice`` had made it by hand. Commit ``3e935f3`` makes the plan's stamp
wait for ``synth-slice-eco`` (the ECO tree, its design description, then the netlist in a second make
call), and the frozen slice's stamp for the frozen slice's layout. The clone took that commit, and the
ECO ran in the same build folder:

.. code-block:: sh

   git pull <main> main
   make -j3 signoff-eco SIGNOFF_JOBS=12

The change touches no file that a frozen stage hashes, so the frozen stages stayed as they were. One
``make signoff`` of a fresh clone at ``3e935f3`` that runs through to the end, frozen and ECO in one call, was
not run again: it takes about four hours here.

The ECO slice
-------------

The ECO stage rebuilt the ECO from the frozen routed slice: tree, synthesis (14,676 cells, 3,979
registers), plan, patch, finish, GDS and views. The plan found the same two rectification points as before
(126 endpoints differing before the patch, 0 after, 30 registers and 116 gates new, 5 removed).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 727 s
   PASS  rtl          7 of 7 items passed, 992 s
   PASS  coverage     3 of 3 items passed, 1115 s
   PASS  bench        16 of 16 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  gatesim      24 of 24 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1604 s
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is the first whole run with the ECO's own bench runs (``refresh``, ``refresh_reset``) in its bench
and ``peak`` and ``throttle`` as an extra bench. Figures (``report.json``; ``runs/signoff.csv`` did not
change, the figures being those recorded before): 150 cells added, 5 removed, none resized or moved, 190
nets routed again, so 155 of 20,376 instances touched, 0.7607% (goal at most 2%); setup +41.6 ps, hold +8.1
ps; 23.01 mW; static drop 0.31%; lines 99.6% and branches 99.2% covered; mutants 100% (30 of 30) and
control mutants 85% (17 of 20), both by the ECO's own bench alone, the figure that binds at a release.
The frozen check passed pins, pin order, outline and placement with 0 changes, the five removed gates
excepted by name. The control survivors are 96, 101 and 103, those of the frozen slice
(``runs/verification.rst``).

The own checks of the ECO
-------------------------

Every one passed, and every bad case failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-four-state``
     - 5,000 core cycles on the patched RTL, pass
   * - ``scan-sim-slice-eco``, ``-bad``
     - 3 chains (1,898, 1,897, 181 flops), 0 misses; the cut copy misses 258 of 258 on chain 1
   * - ``scan-sim-top-eco``, ``-bad``
     - 27 chains, 0 misses; the cut top chain 24 misses 257 of 257
   * - ``eco-plan-bad``
     - the plan with one copied gate left out fails its check
   * - ``check-slvt-slice-eco``
     - 197 SLVT cells of 20,517, 1.0% (limit 35%)
   * - ``flat-timing-eco``
     - all four sessions pass: setup top +3.2 ps, slices +37.1 ps (func, slow); hold top +7.9 ps, slices
       +10.5 ps (fast). The slices' worst setup path is the ECO's miss count of bank 1 in all eight
       contexts (``doc/integration.rst``)
   * - ``check-eco-top-unchanged``, ``-bad``
     - the ECO top's DEF equals the frozen top's; a copy with the die moved fails
   * - ``eco-clear-equiv``, ``-bad``
     - the patched RTL with ``CTRL[7]`` tied clear is equivalent to the frozen RTL (exit 0); the ECO
       netlist itself is not (exit 1)

The top with the ECO slice
--------------------------

``make gds-top-eco`` merged the frozen top's DEF, byte for byte the one just signed off, with the ECO
slice's GDS, and the top's whole run read the ECO slice's views and its whole run:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 24 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 535 s
   PASS  power        4 of 4 items passed, 1870 s
   PASS  bench        16 of 16 items passed, 1885 s
   PASS  coverage     3 of 3 items passed, 2072 s
   PASS  ir           2 of 2 items passed, 2730 s
   PASS  mutants      2 of 2 items passed, 3829 s
   PASS  drc          3 of 3 items passed, 5225 s
   PASS  clocks       16 of 16 items passed, 5559 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN oxlip_pf_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

Every check but ``frozen`` passed. Setup +18.3 ps and hold +9.1 ps equal the frozen top's figures; the
worst setup path, ``pf_occ[13]`` to ``u_chan_port3.occ_q[1]``, lies in the top's own logic. 198.9 mW with each slice at the 23.01 mW of its own run; static drop 1.56% on ``VDD`` and 1.48%
on ``VSS``, at ``u_slice5``; lines 99.8% and branches 99.5% covered; mutants 100% and control mutants 100%
(96.7% and 100% by the design's own bench alone); levels read the ECO slice's run as ``PASS``. The run took
5,560 s, longer than the frozen top's 3,963 s, since a continuous-integration run of the repository
(``nice -n 19``) shared the machine for about 40 minutes of it. Its figures went into ``runs/signoff.csv`` under
``oxlip_pf_eco``, the first record of that level.

``frozen`` stays open on the row of ``signoff/pending`` whose reason starts with ``tool:``. With the command
at version 1.6d, the check still refuses a start that equals the final layout, and the ECO leaves the
top's DEF unchanged by design. ``make check-eco-top-unchanged`` compared the two DEFs byte for byte in the
same run and passed, and its bad case (the die moved by one unit) failed. The verdict is therefore
``SIGNOFF OPEN``, not ``SIGNOFF PASS``, and the ECO top is not signed off.

Hand-off views
--------------

``make handoff`` then filled ``build/handoff/frozen`` and ``build/handoff/eco`` with the 17 files of each and
their ``SHA256SUMS``.

Picture
-------

``runs/pf_slice_eco_routed.png`` is the routed ECO slice of this build, drawn by ``make picture-slice-eco``
(``flow/scripts/picture.tcl`` with the keep-out regions shown) and scaled to 480 pixels with ImageMagick.
At this scale it looks like the frozen slice's ``runs/pf_slice_routed.png``: the ECO's 150 cells sit in the
two keep-outs beside the tag SRAMs at the foot of the slice, and no other cell moved.

Release runs
------------

After the ECO top's run, each level was run once more with the release bars, one at a time, in the same
build folder:

.. code-block:: sh

   signoff run signoff/<level>.toml --release -j 12 --out build/signoff/release-<level>

.. code-block:: text

   SIGNOFF PASS pf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults      (1,516 s)
   SIGNOFF PASS pf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (1,521 s)

In both, the record check compared every recorded figure with ``runs/signoff.csv`` and passed (21 and 20
figures), and the mutants were counted by the level's own bench alone: the ECO slice 100% and 85%, with
survivors 96, 101 and 103, the frozen slice 100% and 85%, with 96, 100 and 101. The release run of
``oxlip_pf`` followed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4443 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS oxlip_pf: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (4,902 s)

``oxlip_pf_eco`` was not run with ``--release``, since its open ``frozen`` item fails a release.
