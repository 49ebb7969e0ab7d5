=================
Integration notes
=================

Oxlip-PF is delivered as one hard block, ``oxlip_pf``, in ASAP7, with a die of 583.200 x 291.600 um
(170,061.1 um2 as the sign-off's ``die_area_um2`` reads it). It contains eight copies of the hardened
partition ``pf_slice``, each 108.486 x 111.240 um (12,068.0 um2). Both die areas are figures of the whole
sign-off runs of ``make signoff`` of ``1d4cb5d`` (``runs/signoff.csv``), and the locked outline bounds
them at 170,500 and 12,100 um2. The chip sees only the top's pins. These notes list what the chip must
provide and what it gets. Figures below name the run that made them; those from before the ring node
repair are of earlier layouts, and ``runs/ring_node.rst`` gives the current ones.

Views
=====

``make handoff`` builds the hand-off views from the routed databases into ``build/handoff/frozen`` and,
for the stale-map refresh ECO, ``build/handoff/eco``, each with a ``SHA256SUMS`` file. The ECO folder holds
the ECO slice's views and the top's GDS merged again with it. The top's netlist, SPEF and SDC are the
frozen top's, since the ECO does not edit the top. Nothing of it is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - content
   * - ``pf_slice.gds``, ``pf_slice.lef``
     - the slice's layout and abstract, one for all eight instances
   * - ``pf_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the slice's timing model per corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), each
       written in a session with only that corner loaded
   * - ``oxlip_pf.gds``
     - the top with the slices merged in
   * - ``pf_slice.v``, ``oxlip_pf.v``
     - netlists per level after routing, with the scan chains stitched
   * - ``*_slow.spef``, ``*_fast.spef``
     - per level, extracted with the kit's one set of extraction rules, so both corners' files agree
   * - ``pf_slice.func.sdc``, ``.shift.sdc``, ``oxlip_pf.func.sdc``, ``.shift.sdc``
     - per level and mode. The slice's are written against its routed tree. The top's are the files
       that its sign-off reads, with ``oxlip_pf.shared.sdc`` beside them, which needs the sign-off
       command's SDC helper (``/opt/signoff/sdc.tcl``) on the reading machine.

The frozen design is signed off at both levels by the whole runs of one ``make signoff`` from a fresh
clone (``runs/signoff_slice.rst``, ``runs/signoff_top.rst``). Every timing and power figure that rests on
the SRAM macros is an estimate, because the kit's SRAM views are typical only. Our constraints add 10% to
every SRAM delay and check at every corner to cover that.

Clocks and resets
=================

* ``core_clk`` runs at 1.0 GHz and enters on south pin 269, the middle of the south edge.
* ``ring_clk`` runs at 200 MHz, asynchronous to ``core_clk``, and enters on the west edge.
* In scan shift both clocks run at 100 MHz with ``scan_en`` held at 1. ``scan_en`` is 0 in
  functional mode.
* ``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time.
  Each is synchronized inside. Hold a reset low for at least four cycles of its own clock with that
  clock running, so that the synchronizer sees it and the reset reaches the slices.

Either reset may be applied alone. A core reset leaves the ring running, and a ring reset leaves
demand and prefetch traffic running. ``dmd_ready`` and ``pf_valid`` fall within four core cycles of
``core_rst_n`` falling, and ``ring_out_valid`` within four ring cycles of ``ring_rst_n`` falling. The interface specification, section "Where requests meet",
gives the outcome of each reset during traffic.

Ring master
===========

The block joins the chip's register ring as nodes 0 to 8. Nodes 9 to 15 pass through it unchanged.
The ring master must send at most one access at a time and send the next only after the previous
one has come back on its own ring input. An answer with ``error = 1`` means that nothing was
performed or the index has no register, and the master may repeat it. A flit for another node
passes through the block in 27 ring registers. After a ring reset the block takes flits from the
fourth ``ring_clk`` edge after the release, and an access that was in flight at the reset must be
repeated. For seven ring cycles after a ring reset, or after a node's core domain leaves reset, the
node holds an access for itself before it performs it. Near a core reset an access can be answered
either way, and the answer always says what was done. The interface specification, section "Where
requests meet", gives the window in ring cycles.

Opening the prefetch ports
==========================

Every core reset closes the eight prefetch ports, because ``CHAN_CFG[c]`` limit resets to 0. Demands
need no software. The slices clear their tags and start taking demands about 137 core cycles after
the release, by our count from the RTL. To open the ports:

1. Wait until each controller has drained or dropped the prefetches issued before the reset.
2. Write ``0x0000_0100`` to ``CHAN_STAT[c]`` (node 8, index 8 + c) to clear an error bit that late
   credit returns may have set.
3. Write ``CHAN_CFG[c]`` (node 8, index c) with the limit and, if needed, the marks. The reset marks
   are low 8 and high 12. The port applies the write three core cycles after the access.

The controller cluster must map lines to channels by ``line[4:2] ^ line[7:5] ^ line[10:8]``, which
assumes channels interleaved on 256-byte granules.

Pins
====

All wide buses are on the south edge: channel groups 0 to 3 at the west, the four demand lanes with
``core_clk`` between lanes 1 and 2 in the middle, and channel groups 4 to 7 at the east. Resets, ring
and scan are on the west edge. The pin-by-pin order is in the interface specification, section
"Pin order", and the top LEF gives the coordinates.

Power
=====

The top's supply pins are its M9 straps, 2.0 um wide, a ``VDD`` and a ``VSS`` strap every 10.8 um. The
chip feeds them by bumps in rows 43.2 um apart, the first 21.6 um above the south edge. Along a row a
16 um pad stands over every other strap pair, 21.6 um apart, on the ``VDD`` and the ``VSS`` strap in turn,
and the next row starts with the other net, so each net has 81 pads in a checkerboard.
``signoff/oxlip_pf.bumps.toml`` lists the points at which each pad feeds its strap, every 2 um along its
width. ``scripts/bump_sources.py`` writes that file from the routed top's straps, and ``make signoff``
fails when the committed file no longer matches them.

The top's IR check feeds the straps at those points and holds the drop inside the block to 2% of the
supply, with each slice counted as a load of its own total power. The slices are fed by the top's grid and
hold their own drop to 1%. In ``make signoff`` of ``1d4cb5d`` each slice draws 22.98 mW at TT on the workload
and the block 198.3 mW, the slice's own drop is 0.31% and the top's 1.56% on ``VDD`` and 1.48% on ``VSS``.
Earlier runs: each slice drew 22.9 mW at TT on the workload, an estimate from its sign-off
run that rests on the typical-only SRAM views, so the eight draw 183.6 mW of the block's 198.4 mW. The
slice's own drop is 0.31% in its run, and the top's 1.56% on ``VDD`` and 1.48% on ``VSS`` in its run, so
the two levels add up to under 1.9% against the specification's 3% per rail (both runs of ``make
signoff`` of ``1ace960``). With the ECO slice (``make signoff-eco`` of ``3e935f3``), each slice draws 23.01
mW and the block 198.9 mW; the ECO slice's own drop is 0.31% and the top's 1.56% on ``VDD`` and 1.48% on
``VSS``, as before. The top of release 1.1, with the planned clock trunk, draws 198.3 mW with the frozen
slices and 198.7 mW with the ECO slices, and its drop is 1.56% on ``VDD`` and 1.48% on ``VSS`` with either
(the whole runs of ``make signoff`` of ``a98a372``, ``runs/signoff_release_1_1.rst``). A chip
with another bump plan must run the top's IR check again with its own
feed points. Signals use M1 to M7, and M8 and M9 carry only power.

Clock insertion
===============

The chip sees the block's clock pins only. In ``make signoff`` of ``1d4cb5d``, ``core_clk`` reaches the top's
registers after 464.7 ps at the slow corner on average, and each slice's registers 25.7 to 38.8 ps later
(the slices' own insertion 277.4 ps). Earlier layouts: ``core_clk`` reached the top's registers after 754 ps
at the slow corner on average in the 1.0 top (the top's sign-off run), and after 457.5 ps at the slow and
254.0 ps at the fast corner on the planned trunk of release 1.1 (the flow's final report of attempt 9, run
record "Top clock trunk: a planned trunk against the stock tree"), where the slices' registers follow that
mean by 19.9 to 45.6 ps (slow) and 9.2 to 32.6 ps (fast). Each slice's registers come after its clock pin's
arrival plus the slice's own 265 ps (slow) or 139 ps (fast). The top's tree delays the slices' clock pins
so that their registers sit just after the top's mean. The port budgets count from the mean arrival at
each level's port registers, and those lie within 20.7 ps of it at the top and 11.7 ps in the slice, so
the chip's clock tree may treat the block as one sink with that insertion delay. The ECO adds two
leaf buffers to the slice's tree, each a twin of the nearest leaf buffer fed from that buffer's input, for
its new registers; the slice's mean insertion delay and its port registers' spread did not change in the
ECO's finish report (``runs/eco_slice.rst``).

Run records
===========

``runs/signoff_slice.rst`` and ``runs/signoff_top.rst`` hold the sign-off runs and their report lines,
``runs/signoff.csv`` the recorded figures, ``runs/build_repeat.rst`` the repeated builds,
``runs/cell_account_top.rst`` the top's cells by kind, ``runs/clock_top.rst`` the clock trunk attempts,
``runs/eco_slice.rst`` the ECO on the slice, ``runs/signoff_fresh_clone.rst`` the ``make signoff`` of
a fresh clone that judged the frozen levels and the ``make signoff-eco`` that judged the ECO's, and ``runs/runs.csv`` the table of every
layout run.

Flat timing
===========

The sign-off command times the top with each slice as its Liberty model, so it never sees a path
inside a slice together with the top's clock tree. We also time the two levels flat in OpenSTA. The
top's netlist and the slice's netlist are read together, so the eight slices carry all their cells.
The top's SPEF is read first, and then the slice's SPEF of the same corner once under each instance
(``read_spef -path u_slice0`` up to ``u_slice7``). Liberty is that of one corner for the standard
cells of all three flavours and for both SRAMs. The top's SDC of the mode follows, with clocks
propagated. Each mode (``func``, ``shift``) and corner (slow, fast) runs in a session of its own, so
that no corner's delays leak into another's.

Endpoints are reported in nine groups: one for each ``u_slice<i>``, which holds every endpoint under
that instance (its SRAM pins included), and one for the top's own registers, clock gates and output
ports. A top cell whose name only begins with ``u_slice<i>`` (the strap ties) belongs to the top. For
each group the run gives the worst setup and hold slack and the number of failing endpoints, and it
writes the worst path of each group to ``paths.rpt``.

A run passes only when all of the following hold:

* every input file is there, the top's SPEF included;
* every driver whose net reaches a load is annotated in full. A driver with no load, such as an
  adder's unused carry output, has no wire to annotate, so it is listed in ``annotation.rpt`` and
  counted but does not fail;
* ``check_setup`` finds no unconstrained endpoint;
* no endpoint in any group has negative setup or hold slack;
* the session prints all 23 result lines and the verdict ``PASSED``.

Note that the SDC takes its port budgets from the mean clock arrival of all registers it sees. Read
flat, that mean includes the slices' registers, whereas the top's sign-off run counts only the top's
own, so port paths can differ between the two.

OpenSTA passes no clock edge through an ICG cell whose SE pin is held at 1, which in shift mode would
leave every register behind a clock gate untimed. The run therefore holds SE at 0 on the clock gates
alone, and the scan flops still see ``scan_en`` at 1. The gates' enable checks are then timed in
shift mode too, which is pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - run
   * - ``make -j2 flat-timing``
     - the four sessions on the routed top, two at a time
   * - ``make flat-timing-bad``
     - ``func`` at the slow corner with a copy of the slice's SPEF in which the wire into the D pin
       of the ``dmd_valid[0]`` port register has its resistance multiplied by 100000. It must fail
       setup in all eight slices.
   * - ``make -j2 flat-timing-dev``
     - the four sessions on the top after global routing, without the top's SPEF. The top's own nets
       are not judged, so the run ends ``INCOMPLETE`` at best.

The four sessions of the whole ``make signoff`` run of ``1ace960`` (``runs/signoff_top.rst``), on the
routed top with the routed slice's netlist and SPEF under each of the eight instances, gave the figures
below. Every session passed, with no endpoint unconstrained or unannotated.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - mode, corner
     - setup, top (ps)
     - setup, slices (ps)
     - hold, top (ps)
     - hold, slices (ps)
     - session
   * - func, slow
     - +3.7
     - +47.9
     - +28.5
     - +36.2
     - 1,010 s, 5.6 GB
   * - func, fast
     - +225.1
     - +422.9
     - +7.7
     - +11.1
     - 918 s, 5.1 GB
   * - shift, slow
     - +191.8
     - +294.8
     - +28.5
     - +36.2
     - 1,004 s, 5.5 GB
   * - shift, fast
     - +591.8
     - +666.2
     - +7.7
     - +11.1
     - 871 s, 5.1 GB

The slices' worst figures are the same in all eight contexts to the tenth of a picosecond. The top's
setup at the slow corner (+3.7 ps) is thinner than the +18.3 ps of its sign-off run with the slices as
timing models, since read flat the port budgets count from the mean arrival of every register, the
slices' too.

Port budgets by context
-----------------------

The slice keeps 350 ps of the period at its ports and the top 650 ps. What each context leaves is the
worst slack of the paths that cross the slice's edge, into it (top register to slice port register) and
out of it, in functional mode with the core clock: setup at the slow corner, hold at the fast one. The
table comes from ``make flat-timing`` with the boundary report of ``212923d``, on the same databases as
above. Shift mode holds its paths at 10 ns and leaves several nanoseconds on each.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - context
     - in, setup SS (ps)
     - in, hold FF (ps)
     - out, setup SS (ps)
     - out, hold FF (ps)
   * - ``u_slice0``
     - +243.5
     - +79.3
     - +133.2
     - +95.2
   * - ``u_slice1``
     - +206.6
     - +69.4
     - +313.8
     - +41.0
   * - ``u_slice2``
     - +244.6
     - +59.0
     - +225.5
     - +44.0
   * - ``u_slice3``
     - +139.9
     - +61.2
     - +234.7
     - +65.1
   * - ``u_slice4``
     - +237.0
     - +59.5
     - +214.0
     - +122.5
   * - ``u_slice5``
     - +236.0
     - +129.9
     - +221.1
     - +87.7
   * - ``u_slice6``
     - +190.3
     - +116.4
     - +203.9
     - +78.6
   * - ``u_slice7``
     - +175.6
     - +114.2
     - +133.7
     - +133.2

Every crossing keeps at least 133 ps of setup and 41 ps of hold, more than the 50 ps by which the
sign-off's clocks check lets a level's port registers spread around their mean arrival.

With the ECO slice
------------------

``make flat-timing-eco`` runs the same four sessions with the ECO slice's netlist and SPEF under all
eight instances and the top's own files unchanged. In the ``make signoff-eco`` run of ``3e935f3`` on a
fresh clone (``runs/signoff_fresh_clone.rst``) every session passed, with no endpoint unconstrained or
unannotated:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup, top (ps)
     - setup, slices (ps)
     - hold, top (ps)
     - hold, slices (ps)
   * - func, slow
     - +3.2
     - +37.1
     - +28.5
     - +36.2
   * - func, fast
     - +224.7
     - +389.8
     - +7.9
     - +10.5
   * - shift, slow
     - +191.8
     - +294.8
     - +28.5
     - +36.2
   * - shift, fast
     - +591.8
     - +666.1
     - +7.9
     - +10.5

The port budgets that each context leaves with the ECO slice, from the same run:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - context
     - in, setup SS (ps)
     - in, hold FF (ps)
     - out, setup SS (ps)
     - out, hold FF (ps)
   * - ``u_slice0``
     - +242.3
     - +79.4
     - +133.2
     - +95.2
   * - ``u_slice1``
     - +205.3
     - +69.4
     - +314.2
     - +41.0
   * - ``u_slice2``
     - +243.9
     - +57.4
     - +225.8
     - +44.1
   * - ``u_slice3``
     - +138.7
     - +59.3
     - +235.1
     - +65.1
   * - ``u_slice4``
     - +239.1
     - +59.5
     - +213.9
     - +122.5
   * - ``u_slice5``
     - +236.4
     - +129.9
     - +221.0
     - +87.7
   * - ``u_slice6``
     - +190.2
     - +116.4
     - +203.9
     - +78.6
   * - ``u_slice7``
     - +175.7
     - +114.2
     - +133.6
     - +133.4

Against the frozen table above, no figure moves by more than 2.1 ps (``u_slice4``, in, setup, +2.1 ps),
and the largest loss is 1.9 ps (``u_slice3``, in, hold). The slices' own worst setup falls from +47.9 to
+37.1 ps: in every context its path is now the ECO's, from the bank 1 tag SRAM to
``u_lookup.u_tag1.miss_count_q[1]`` (``paths.rpt`` of the run).

Release 1.1 top
---------------

The top of release 1.1 runs ``core_clk`` on the planned trunk (specification, "Top clock tree"). Its
flat timing with the frozen slice, from ``make flat-timing`` on the routed top of attempt 9 of the run
record "Top clock trunk: a planned trunk against the stock tree". ``make signoff`` of ``a98a372`` rebuilt
that layout byte for byte from a fresh clone, and its own checks gave the same worst figures
(``runs/signoff_release_1_1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - mode, corner
     - setup, top (ps)
     - setup, slices (ps)
     - hold, top (ps)
     - hold, slices (ps)
     - session
   * - func, slow
     - +9.3
     - +47.9
     - +38.6
     - +36.2
     - 930 s, 4.7 GB
   * - func, fast
     - +226.2
     - +422.9
     - +15.4
     - +11.1
     - 799 s, 4.5 GB
   * - shift, slow
     - +243.9
     - +294.8
     - +38.6
     - +36.2
     - 741 s, 4.7 GB
   * - shift, fast
     - +616.9
     - +666.2
     - +15.4
     - +11.1
     - 634 s, 4.5 GB

The port budgets that each context leaves with the frozen slice, from the same runs, counted as above:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - context
     - in, setup SS (ps)
     - in, hold FF (ps)
     - out, setup SS (ps)
     - out, hold FF (ps)
   * - ``u_slice0``
     - +274.4
     - +62.8
     - +250.8
     - +83.4
   * - ``u_slice1``
     - +248.2
     - +57.1
     - +330.6
     - +40.4
   * - ``u_slice2``
     - +169.6
     - +68.6
     - +377.0
     - +41.2
   * - ``u_slice3``
     - +156.9
     - +53.1
     - +253.0
     - +66.5
   * - ``u_slice4``
     - +265.6
     - +75.7
     - +195.9
     - +160.8
   * - ``u_slice5``
     - +281.4
     - +89.8
     - +218.9
     - +126.7
   * - ``u_slice6``
     - +159.0
     - +72.9
     - +169.4
     - +119.4
   * - ``u_slice7``
     - +152.3
     - +99.6
     - +234.7
     - +149.4

Every crossing keeps at least 152 ps of setup and 40 ps of hold. With the ECO slice under the same top
(``make flat-timing-eco``), the four sessions passed: setup at SS +9.1 ps at the top and +37.1 ps in the
slices, hold at FF +15.4 and +10.5 ps. Its budgets by context:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - context
     - in, setup SS (ps)
     - in, hold FF (ps)
     - out, setup SS (ps)
     - out, hold FF (ps)
   * - ``u_slice0``
     - +273.5
     - +62.0
     - +250.7
     - +83.4
   * - ``u_slice1``
     - +247.3
     - +55.0
     - +330.7
     - +40.4
   * - ``u_slice2``
     - +169.2
     - +67.8
     - +377.1
     - +41.2
   * - ``u_slice3``
     - +156.4
     - +51.2
     - +253.0
     - +66.5
   * - ``u_slice4``
     - +265.6
     - +75.7
     - +195.8
     - +160.8
   * - ``u_slice5``
     - +281.4
     - +89.8
     - +218.9
     - +126.7
   * - ``u_slice6``
     - +159.0
     - +72.8
     - +169.3
     - +119.4
   * - ``u_slice7``
     - +152.3
     - +99.5
     - +234.7
     - +149.4

Against the frozen slice under the same top, no figure moves by more than 2.1 ps.


Scan
====

Every chain is flushed in shift mode on the laid-out netlist. ``scan_en`` is held at 1, both clocks
run at 10 ns, and a pseudo-random pattern is shifted through each chain from an unknown start state.
The simulator runs the kit's cell models without delays. At least 256 bits are compared at each scan
output, and any miss fails the run. The chain lengths are taken from the stitching reports, never from
the netlist under test.

At the top, the top's netlist runs with the slice's netlist under all eight instances. Chains 3i to
3i+2 are then the slice's chains 0 to 2 seen through the top's scan pins, with the lengths of the
slice's report, and chains 24 to 26 take theirs from the top's report. All 27 lengths must be found.
The lengths below are those of the routed slice and of the top's placement run.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - flops
   * - 3i
     - ``core_clk``
     - 1883
   * - 3i+1
     - ``core_clk``
     - 1882
   * - 3i+2
     - ``ring_clk``
     - 181
   * - 24 and 25
     - ``core_clk``
     - 3563 each
   * - 26
     - ``ring_clk``
     - 189

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - run
   * - ``make scan-sim-slice``
     - the routed slice alone
   * - ``make scan-sim-slice-bad``
     - a copy of the slice's netlist with one chain link cut, which must fail
   * - ``make scan-sim-top``
     - the top with its eight slices
   * - ``make scan-sim-top-bad``
     - a copy of the top's netlist in which one scan flop (the 1000th in file order, on chain 24 in
       the placed top) takes its scan input from its own output. That cuts its chain, so it must fail

On the placed top, and again on the top after global routing, all 27 chains passed with no miss. The
copy with the cut link failed chain 24 with 257 misses in 257 bits and passed the other 26 chains.
Each run took about 7 s on three threads.
