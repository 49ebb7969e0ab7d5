Release notes
=============

These notes record each release of Oxlip-PF with the commit it is, what changed from the release before
and the sign-off runs that judged it. A new release is added as a section at the end.

RTL freeze
----------

The RTL is frozen at commit ``ae9d173``, the last change under ``rtl/``. The runs that took both levels to
GDS and through sign-off asked for no RTL change: their misses were mended in the layout, the constraints
and the bench. From here an RTL change needs a reason from a report, a review row or a failing test.

Stale-map refresh ECO in release 1.0
------------------------------------

After the freeze the slice gains stale-map refresh: on one tag miss in 128, with ``CTRL[7]`` set, the
victim way is taken from a pseudo-random source instead of the age order (interface specification,
"Stale-map refresh"; review rows E1 to E9). The RTL, model and bench changes are patches in ``eco/``
applied to a copy of the tree (``make eco-tree``), and the frozen sources still build the frozen design.
A scripted stage builds the change into the frozen slice's routed database (``make eco-slice``,
``runs/eco_slice.rst``): each bank's way select is reconnected at its frozen net, and the new registers
and logic sit in ``eco_keepout_0`` and ``eco_keepout_1`` beside the tag SRAMs.

The ECO slice is signed off (``SIGNOFF PASS``) in the same ``make signoff`` of ``a98a372`` that signed off
the frozen levels. The ECO top passed every check of its whole run but the frozen check, which the
sign-off command cannot run on a top that the ECO leaves unchanged, so its verdict is ``SIGNOFF OPEN`` and
it is not signed off. The ECO top's recorded figures equal the frozen top's but for power: 198.7 mW against
198.3 mW, each slice at 23.01 mW instead of 22.95 mW.

Release 1.0
-----------

Release 1.0 is commit ``3e935f3``: the frozen design signed off at both levels and the stale-map refresh
ECO signed off at the slice, with the ECO top open on one item of the sign-off command. All four levels were
judged whole on that tree, from a fresh clone on a replacement machine (the frozen half at ``41fd623``,
whose sources differ from ``3e935f3`` only in the ECO's make dependency), and ``make handoff`` built the
views of both databases in ``build/handoff`` (``runs/signoff_fresh_clone.rst``). Later commits add
records, documents and a make rule that draws the ECO slice's picture, and change no design, constraint or
layout input.

Each level was then run with ``signoff run --release`` in the same build folder, one at a time, each with
its own ``--out``. A release run applies the release bars, counts the design's own bench alone for
coverage and mutants, compares the figures with ``runs/signoff.csv`` and fails on any open item.

.. list-table::
   :header-rows: 1

   * - level
     - release verdict
     - note
   * - ``pf_slice``
     - SIGNOFF PASS, 29 checks
     - 1,521 s; the record check passed all 20 figures
   * - ``pf_slice_eco``
     - SIGNOFF PASS, 30 checks
     - 1,516 s; the record check passed all 21 figures; mutants 100% / 85% by the ECO's own bench,
       survivors 96, 101, 103
   * - ``oxlip_pf``
     - SIGNOFF PASS, 30 checks
     - 4,902 s; the record check passed all 21 figures
   * - ``oxlip_pf_eco``
     - not run
     - its ``frozen`` item is open on the sign-off command's fault (``signoff/pending``), and a release
       fails on an open item, so this run cannot pass until the command can judge an unchanged top; the
       whole run's other 29 checks passed

So release 1.0 is signed off for the frozen design at both levels and for the ECO slice. The ECO top, the
top that holds the ECO slice, is not signed off: every check of its whole run passed but ``frozen``,
which stays open as a fault of the sign-off command, with ``make check-eco-top-unchanged`` standing in.

Release 1.1: the planned clock trunk
------------------------------------

Release 1.1 is commit ``a98a372``. It takes the planned core clock trunk of the top into the main flow,
with no RTL change: the specification's section "Top clock tree", built by
``flow/scripts/top_clock_trunk.tcl`` and balanced by ``flow/scripts/top_clock_balance.tcl``, reviewed again
(``doc/design_review.rst``, rows T1 to T9) and judged against the 1.0 layout in nine attempts
(``runs/clock_top.rst``). The slice and the ECO slice do not change. The trunk is the flow's default
(``TOP_CLOCK_TREE = trunk``), and ``make TOP_CLOCK_TREE=stock`` still builds the 1.0 top. Later commits add
records, documents and the frozen slice's ``status_burst`` bench run, which its coverage and mutant checks
take in, and change no design, constraint or layout input. The trunk's targets against the 1.0 layout, both routed:

.. list-table::
   :header-rows: 1

   * - target (specification, "Top clock tree")
     - release 1.0
     - release 1.1
   * - ``core_clk`` insertion at SS after the finish, about 450 ps at most
     - 736.7 ps
     - 457.5 ps, open (``clock-top-insertion``)
   * - every port register within 50 ps of the top's mean, SS / FF
     - 16.6 / 19.5 ps
     - 16.6 / 10.1 ps
   * - every slice's registers 20 to 50 ps after the top's mean at SS
     - +20.3 to +40.8 ps
     - +19.9 to +45.6 ps, ``u_slice3`` 0.1 ps early, open (``clock-top-slices``)
   * - every top flop and clock gate RVT
     - 336 LVT or SLVT
     - all 7,400 RVT
   * - fewer hold buffers at the top than 1.0
     - 5,787
     - 4,212
   * - flat setup of the top at SS, frozen slice / ECO slice, wider than 1.0
     - +3.7 / +3.2 ps
     - +9.3 / +9.1 ps
   * - flat hold of the top at FF, frozen slice
     - +7.7 ps
     - +15.4 ps
   * - trunk nets under their routing rule, at least 90% of their wire
     - no trunk
     - 15 of 15 nets at 100%
   * - clock power at SS, routed, the tool's default activity
     - 2.90 mW
     - 3.11 mW

One ``make signoff`` from a fresh clone of ``a98a372``, in an empty build folder, ran through all four
levels in 2 h 58 min with exit status 0 (``runs/signoff_release_1_1.rst``): ``SIGNOFF PASS`` at ``pf_slice``
(28 checks), ``oxlip_pf`` (29) and ``pf_slice_eco`` (29), and ``SIGNOFF OPEN`` at ``oxlip_pf_eco``, whose 29
other checks passed and whose ``frozen`` item stays open on the sign-off command's fault. The top rebuilt
the layout of the attempts byte for byte: setup +26.5 ps and hold +15.0 ps (the 1.0 top: +18.3 and +9.1
ps), 198.3 mW at TT on the workload, static drop 1.56% on ``VDD`` and 1.48% on ``VSS``. Every own check
passed, with each bad case failing, and ``make handoff`` then filled ``build/handoff`` with the 17 views of
each database.

Each level was then run with ``signoff run --release`` in the same build folder, one at a time, each with
its own ``--out``:

.. list-table::
   :header-rows: 1

   * - level
     - release verdict
     - note
   * - ``oxlip_pf``
     - SIGNOFF PASS, 30 checks
     - 4,042 s; the record check passed all 21 figures; mutants 100% / 100% by the design's own bench
   * - ``pf_slice``
     - SIGNOFF PASS, 29 checks
     - 921 s; the record check passed all 20 figures; mutants 100% / 85%, survivors 96, 100, 101
   * - ``pf_slice_eco``
     - SIGNOFF PASS, 30 checks
     - 1,110 s; the record check passed all 21 figures; mutants 100% / 85% by the ECO's own bench,
       survivors 96, 101, 103
   * - ``oxlip_pf_eco``
     - not run
     - its ``frozen`` item is open on the sign-off command's fault (``signoff/pending``), and a release
       fails on an open item; the whole run's other 29 checks passed

So release 1.1 is signed off for the frozen design at both levels, with the planned clock trunk at the
top, and for the ECO slice. The ECO top is not signed off, as in release 1.0.

Open in release 1.1:

- The insertion delay and one slice's offset miss their targets and stand in ``signoff/pending`` with their
  figures and cause: the slices' pins and their own 265 ps hold the top's mean at 453 ps or later, and the
  eight slices span 26 ps of the 30 ps range. Three attempts at the trunk did not meet them
  (``runs/clock_top.rst``).
- The die is 583.632 um wide, 0.432 um (one grid step) over twice its height, from a rounding in the
  floorplan script (specification, "Die"). It was kept so that the trunk is judged on the 1.0 placement.
- The ECO top is ``SIGNOFF OPEN`` on the ``tool:`` row of ``signoff/pending``, as in release 1.0.

Release 1.2 (in progress)
-------------------------

Release 1.2 adds spare cells to both levels' base layers and gives the top its exact outline, with no RTL
change: 12 groups of 17 RVT spares and a tie cell in the slice (216 cells) and 35 groups at the top (630
cells), created after global placement, ``dont_touch`` and named ``spare_NN_*`` (specification, "Spare
cells"; review rows S1 to S11); the die is 583.200 x 291.600 um, sized in database units. The run record
is ``runs/spares.rst``.

The fresh-clone ``make signoff`` of ``cc73b6f`` gave ``SIGNOFF PASS`` at ``pf_slice`` and ``oxlip_pf``
with every frozen own check passing, and failed the ECO slice's frozen check on one ``except`` name that
the new base changed; that is fixed in ``41d5d87``. Release 1.2 is not signed off until one whole ``make
signoff`` passes at one commit, followed by the release runs and ``make handoff``.

Release 1.2 also carries the ring node repair, an RTL change in ``pf_ring_node`` at both levels: a write
that reached its node shortly after a short core reset could be performed and answered with error, and a
read's error bit could change while the ring side sampled it. The core side now answers every request
once, in reset too, and keeps its answer until the request falls, and the ring side ends a raised request
only on that answer. The interface specification gives the window at the pins, the ring reset bench
(``make ring-reset``) checks it, and both levels and the ECO were laid out again. The top's spare groups
now move at most a quarter of their lattice's pitch. The fresh-clone ``make signoff`` of ``1d4cb5d``
gave the verdicts of ``runs/ring_node.rst``. The release runs and ``make handoff`` have not been run.
