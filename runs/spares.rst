Spare cells and the exact die: layout runs
==========================================

Release 1.2 adds spare cells to both levels' base layers (the specification's section "Spare cells",
``flow/scripts/spare_cells.tcl``) and gives the top its exact outline of 583.200 x 291.600 um
(``flow/scripts/top_size.tcl``). No RTL changes. Each run below is a fresh clone of the commit named, with
``build`` linked to an empty folder and ``make -j3 signoff SIGNOFF_JOBS=12`` started, and each was stopped
once it had shown what it had to show. Release 1.1's figures come from its fresh-clone run of ``a98a372``
(``runs/signoff_release_1_1.rst``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - run
     - commit
     - outcome
   * - 1
     - ``49c53cb``
     - Stopped at the slice's global placement: the spare script read ``MACRO_ROWS_HALO_X``, which the
       placement stage erases. The script now keeps macros 4.32 um clear itself (``a9a7ef7``).
   * - 2
     - ``a9a7ef7``
     - Both levels to GDS. The slice's whole sign-off passed every check that had finished (structure,
       equiv, rtl and 13 more) before the run was stopped. The floorplan check of the placed top failed:
       a buffer of the ring head 60.1 um from its group (limit 60) and reset registers and repair buffers
       in the channels between the upper slices, 198.4 um from any group (limit 170). Those channels lead
       to no pin and are now blocked, with more groups in the strip and the west column (``2a3c6be``).
   * - 3
     - ``b8aef8e``
     - 33 groups at the top. The placed top passed, but with the west column's farthest cell 57.4 um and
       the east column's 52.5 um from a group, so the lattice's gaps of 64 and 90 um left the routed
       layout's later cells little room. Stopped at the top's clock tree. Six groups in the west column
       and three in the east (``60d93ae``).
   * - 4
     - ``60d93ae``
     - 35 groups. ``SIGNOFF PASS`` at ``pf_slice`` (setup +54.3 ps, hold +6.7 ps, 22.98 mW). Flat timing
       failed the top: -31.9 ps at SS on 30 endpoints, the demand inputs into ``u_dmd_ingress``. See
       "The slice's insertion delay".
   * - 5
     - ``d656623``
     - The slice's insertion delay read from its report. The top's flow setup went from +3.0 to +20.9 ps
       and every slice's registers came 25.3 to 39.3 ps after the top's mean, but flat timing still failed
       the same inputs by -16.7 ps (14 endpoints). See "Flat budgets".
   * - 6
     - ``011b85c``
     - On the same machine kind, after the machine was replaced. ``SIGNOFF PASS`` at ``pf_slice`` (28 checks)
       and ``oxlip_pf`` (29 checks); flat timing passed in all four sessions (top +26.7 ps at SS). The own
       check of the top's clock failed alone: ``clock-top-slices`` stood in ``signoff/pending`` while
       its target was met (+20.6 to +47.9 ps). The row was taken out and the insertion row given its
       new figure (``cc73b6f``). Started 11:23, ended 12:05 with exit 2; the ECO did not run.
   * - 7
     - ``cc73b6f``
     - ``SIGNOFF PASS`` at ``pf_slice`` and ``oxlip_pf``, every frozen own check passed. ``SIGNOFF FAIL``
       at ``pf_slice_eco`` on ``frozen`` alone (28 passed): the ECO removed ``u_lookup._06511_`` where
       release 1.1's base had ``remap1910``, and the ``except`` list named the old gate. Fixed in
       ``41d5d87``; on this build ``--only frozen`` then passed (5 of 5 items). The ECO top and the ECO's
       own checks did not run. Started 14:21, ended 15:21 with exit 2.

The slice's insertion delay
---------------------------

The trunk's balance puts each slice's pin so that the slice's registers come 20 to 50 ps after the top's
mean, and it takes the slice's own insertion delay from ``TOP_SLICE_INSERTION``. That was a fixed 265.0 ps,
the figure of an early slice back-end run. The routed slice of release 1.1 measured 273.7 ps by its own clock
report, and the spared slice measures 283.2 ps (3,794 registers, min 274.6, max 377.1 ps). The slice's
tree is rebuilt on a placement that the spares perturb, and its registers all moved about 10 ps later. So
in run 4 the slices' registers stood 36 to 50 ps after the top's mean while the clock report gave 18.1 to
32.2 ps, and the flat reference, the register nearest the mean of all 37,550 registers, moved 20.8 ps later
than in release 1.1:

.. code-block:: text

   # run 4, flat timing, func, SS (build/flat/func-slow/paths.rpt)
     1.2  535.1 ^ u_slice1/u_lookup.l4_base[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   400.0  935.1 ^ input external delay
   ...
     1.0 1416.1 ^ u_dmd_ingress.entry_q[0][84]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
         -31.9   slack (VIOLATED)

The make rules now read the slice's figure from its routed clock report whenever a top stage runs
(``flow/flow.mk``, ``slice_insertion``), and the top's clock reports use it too.

Flat budgets
------------

With the right insertion (run 5) the balance placed the top's registers 11 ps later, and the top's own
setup rose to +20.9 ps. Flat timing reads the port budgets from the mean of every register, of which four
in five are the slices', so its reference lies about 38 ps after the top's own. The top's input paths
therefore read 38 ps worse flat than in the top's sign-off, and the demand lanes' hash cone, with four hold
buffers that its early budget at FF needs, missed by 16.7 ps. In release 1.1 the same path had 9.3 ps.

The top's layout SDC now tightens the demand and credit inputs by 40 ps for repair only
(``flow/oxlip_pf/oxlip_pf.sdc``). The sign-off SDC, hold and the flat check are unchanged.

Before and after
----------------

Figures of run 7 (``make signoff`` of ``cc73b6f``; the layout is byte for byte that of run 6) against
release 1.1's fresh-clone run of ``a98a372``. Flow figures come from the flow's reports, sign-off figures
from the sign-off command's whole runs.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.1
     - run 7
   * - slice: sign-off setup / hold (ps), power (mW)
     - +56.1 / +7.4, 22.95
     - +54.3 / +6.7, 22.98
   * - slice: cell area (um2), hold buffers, spare cells
     - 3,189.2, 3,632, none
     - 3,207.3, 3,417, 216 (1.07% of 20,146)
   * - slice: own core_clk insertion at SS / FF (ps)
     - 273.7 / 139.4
     - 283.2 / 146.8
   * - slice: farthest cell from a spare group (routed)
     - none
     - 47.1 um (limit 60)
   * - top: die (um)
     - 583.632 x 291.600
     - 583.200 x 291.600
   * - top: sign-off setup / hold (ps), power (mW)
     - +26.5 / +15.0, 198.3
     - +30.9 / +12.9, 198.6
   * - top: cell area (um2), hold buffers, spare cells
     - 6,815.7, 4,212, none
     - 6,939.8, 4,785, 630 (1.31% of 48,146)
   * - top: core_clk insertion at SS (ps), slices after the top's mean
     - 457.5, +19.9 to +45.6
     - 476.8, +20.6 to +47.9
   * - top: farthest cell from a group, and between the slices (routed)
     - none
     - 52.0 um (limit 60), 160.5 um (limit 180)
   * - flat timing, func: top setup SS / hold FF (ps)
     - +9.3 / +15.4
     - +26.7 / +12.8
   * - flat timing, func: slices setup SS / hold FF (ps)
     - +47.9 / +11.1
     - +44.2 / +10.7
   * - ECO slice: touched instances, setup / hold (ps), power (mW)
     - 155 of 20,376 (0.76%), +41.6 / +8.1, 23.01
     - 155 of 20,406 (0.76%), +47.3 / +6.2, 23.03 (frozen check failed, see run 7)

The top's hold buffers rose by 573 and its insertion by 19.3 ps; both follow the slices' later own insertion (283.2 ps
against 273.7), which moves the slices' registers and the trunk's balance later against the top's.

What was not checked
--------------------

- The ECO top (``oxlip_pf_eco``) and the ECO's own checks (scan flush, flat timing and spare check with
  the ECO slice) did not run in run 7, since make stopped at the ECO slice's failed frozen check.
- No fresh-clone ``make signoff`` has yet run at ``41d5d87`` or later, so no ``--release`` run and no
  ``make handoff`` of release 1.2 was made, and ``runs/signoff.csv`` keeps release 1.1's rows.
- The placement and global-route figures of runs 6 and 7 were not compared with release 1.1's, whose
  build is gone with the replaced machine; the table compares the finished layouts only.
- The top's power and IR split per slice were not read for this release.
