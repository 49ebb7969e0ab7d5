Sign-off of release 1.1 from a fresh clone
==========================================

Release 1.1 puts the planned core clock trunk into the top (``runs/clock_top.rst``). The slice and the ECO
slice are those of release 1.0. One ``make signoff`` was run on a fresh clone of ``a98a372``, with its
``build`` linked to an empty folder, on twelve sign-off jobs and three make jobs:

.. code-block:: sh

   git clone <main> rel && cd rel
   mkdir -p /var/cache/oxlip/rel5 && ln -s /var/cache/oxlip/rel5 build
   make -j3 signoff SIGNOFF_JOBS=12

It built both frozen levels to GDS, judged them whole, ran the frozen own checks, then built the ECO and
judged the ECO slice and the ECO top whole, with the ECO's own checks, all in one call. It started at
23:48 and ended at 02:47, 2 h 58 min later, with exit status 0.

The frozen levels
-----------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 865 s
   SIGNOFF PASS pf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  mutants      2 of 2 items passed, 2671 s
   PASS  drc          3 of 3 items passed, 3801 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS oxlip_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice came out as in release 1.0: setup +56.1 ps, hold +7.4 ps, 22.95 mW. The top rebuilt the layout of
attempt 9 of the trunk and gave the figures of its earlier whole run: setup +26.5 ps, hold +15.0 ps, cell
area 6,815.7 um2, 198.28 mW at TT on the workload, static drop 1.56% on ``VDD`` and 1.48% on ``VSS``.
``--record`` wrote both levels' figures, and ``runs/signoff.csv`` did not change.

Every frozen own check passed, and each bad case failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state
     - 5,000 core cycles after reset release
   * - scan flush, slice and top
     - 3 chains and 27 chains, 0 misses; the cut copies miss 258 of 258 and 257 of 257
   * - flat timing, four sessions
     - setup at SS +9.3 ps at the top and +47.9 ps in the slices; hold at FF +15.4 and +11.1 ps; the bad
       case fails setup in all eight slices
   * - boundary in the eight contexts
     - at least 152.3 ps of setup and 84.7 ps of hold
   * - SLVT share
     - slice 1.0%, top 21.0% (limit 35%)
   * - routed floorplan and pin order, bump feed points
     - pass; 81 ``VDD`` and 81 ``VSS`` bumps in 6 rows
   * - ``check-clock-top``
     - 10 of 12 targets met, 2 open in ``signoff/pending``: insertion 457.5 ps, ``u_slice3`` +19.9 ps
   * - ``check-trunk-ndr``
     - 15 of 15 trunk nets keep 100% of their M6 and M7 wire under the rule; the bad case fails with 0

The ECO
-------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 134 s
   PASS  bench        16 of 16 items passed, 1568 s
   SIGNOFF PASS pf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 48 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2968 s
   PASS  drc          3 of 3 items passed, 4050 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN oxlip_pf_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

This is the first whole run of the ECO top with the trunk. Every check but ``frozen`` passed: setup +26.5
ps and hold +15.0 ps (the frozen trunk top's figures; the 1.0 ECO top had +18.3 and +9.1 ps), 198.71 mW
with each slice at the 23.01 mW of its own run, static drop 1.56% on ``VDD`` and 1.48% on ``VSS`` at
``u_slice5``, lines 99.8% and branches 99.5%, mutants 100% and control 100% (96.7% and 100% by the
design's own bench alone). ``--record`` wrote its figures over the 1.0 ECO top's in ``runs/signoff.csv``
(cell area 6,976.4 to 6,815.7 um2, setup +18.3 to +26.5 ps, hold +9.1 to +15.0 ps, 198.88 to 198.71 mW).

``frozen`` stays open on the row of ``signoff/pending`` whose reason starts with ``tool:``. The command,
still at version 1.6d, refuses a start equal to the final layout, and the ECO leaves the top's DEF unchanged
by design. ``make check-eco-top-unchanged`` passed in the same call and its bad case failed. The ECO top
is therefore ``SIGNOFF OPEN`` and not signed off, as in release 1.0.

The ECO slice rebuilt as in release 1.0: 0.7607% of the frozen instances touched, setup +41.6 ps, hold
+8.1 ps, 23.01 mW. Its own checks passed with their bad cases failing: four-state, scan flush of the slice
(3 chains) and of the top (27 chains), the ECO plan's bad case, SLVT 1.0%, ``eco-clear-equiv`` (the patched
RTL with ``CTRL[7]`` clear equals the frozen RTL; the ECO netlist does not), ``check-eco-top-unchanged``
(the ECO top's DEF equals the frozen top's) and flat timing with the ECO slice (setup at SS +9.1 ps at the
top, hold at FF +15.4 ps).

The top's GDS from this call is byte for byte the one of the attempts' build, whose whole runs are in
``runs/clock_top.rst`` (SHA-256 ``c3d1bc16...``), and ``runs/signoff.csv`` changed only in the ECO top's rows.

Hand-off views
--------------

``make handoff`` then filled ``build/handoff/frozen`` and ``build/handoff/eco`` with the 17 files of each and
their ``SHA256SUMS``, in 11 s.

Release runs
------------

After the call, each level was run once more with the release bars, one at a time, in the same build
folder:

.. code-block:: sh

   signoff run signoff/<level>.toml --release -j 12 --out build/signoff/release-<level>

.. code-block:: text

   SIGNOFF PASS oxlip_pf: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (4,042 s)
   SIGNOFF PASS pf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (921 s)
   SIGNOFF PASS pf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults         (1,110 s)

In each, the record check compared every recorded figure with ``runs/signoff.csv`` as committed after the
call and passed (21, 20 and 21 figures), and coverage and mutants were counted by the level's own bench
alone: the top 100% and 100% (lines 99.8%, branches 99.5%), the frozen slice 100% and 85% with survivors
96, 100 and 101, the ECO slice 100% and 85% with 96, 101 and 103. The top's DRC took 4,033 s of its run.
``oxlip_pf_eco`` was not run with ``--release``, since its open ``frozen`` item fails a release.

Not covered by these runs: the frozen slice's ``status_burst`` bench run came after ``a98a372`` and is
not in them (``runs/verification.rst``).
