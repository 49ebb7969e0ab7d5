=================
Integration notes
=================

Oxlip-PF is delivered as one hard block, ``oxlip_pf``, in ASAP7. The top's floorplan run gave a
die of 552.96 x 276.48 um, which is derived again from the routed slice before the top is routed.
It contains eight copies of the hardened partition ``pf_slice``. The chip sees only the top's pins. These notes
list what the chip must provide and what it gets.

Views
=====

The Makefile builds the hand-off views from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - content
   * - slice GDS and LEF
     - ``pf_slice`` layout and abstract, one for all eight instances
   * - slice Liberty
     - one file per corner: slow (SS 0.63 V 100 C) and fast (FF 0.77 V 0 C)
   * - top GDS
     - ``oxlip_pf`` with the slices merged in
   * - netlists
     - per level, after routing, with the scan chains stitched
   * - SPEF
     - per level, slow and fast, from the kit's one set of extraction rules
   * - SDC
     - per level and mode (``func``, ``shift``)

Until every level passes sign-off, the views come from the best routed database and are marked as
not signed off. The slice's views are built from its routed database, and its sign-off run on
commit ``8677ddb`` still fails the gate-level simulation and the clock pin slew. The top has not
been routed. Every timing and power figure that rests on the SRAM macros is an estimate, because
the kit's SRAM views are typical only. Our constraints add 10% to every SRAM delay and check at
every corner to cover that.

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
node holds an access for itself before it performs it.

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
hold their own drop to 1%. Each slice draws 22.9 mW at TT on the workload, an estimate from its sign-off
run that rests on the typical-only SRAM views, so the eight draw about 183 mW. The slice's own drop is
0.31% in that run. A chip with another bump plan must run the top's IR check again with its own feed
points. Signals use M1 to M7, and M8 and M9 carry only power.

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

The four sessions of ``flat-timing-dev`` on the top after its global routing, with the
slice's routed netlist and SPEF, gave the figures below. The top's own nets carry no parasitics
there, so its figures are not final. Every session also failed on two unconstrained endpoints, the
D pins of the first stages of the two reset synchronizers, whose reset pins have a
``set_max_delay`` bound but no input delay in the top's SDC.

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
     - -0.6 (1 failing)
     - +47.9
     - -12.3 (4 failing)
     - +27.1
     - 558 s, 4.0 GB
   * - func, fast
     - +225.0
     - +422.9
     - -13.7 (16 failing)
     - +11.1
     - 563 s, 3.8 GB
   * - shift, slow
     - +341.8
     - +294.8
     - -12.3 (4 failing)
     - +17.5
     - 536 s, 4.0 GB
   * - shift, fast
     - +677.3
     - +666.2
     - -13.7 (16 failing)
     - +11.1
     - 490 s, 3.8 GB

The slices' worst figure is the same in all eight, within 20 ps. The top's setup miss is the
``pf_occ[21]`` input path, and its hold misses are scan links between the top's own registers. The
bad run failed setup in every slice at -3132 to -3188 ps, each at ``dmd_valid_q[0]``, in 592 s.

A net that crosses a slice's boundary is driven from one level and annotated by that level's SPEF.
In the development run, a slice's side of a net driven by the top was not used: scaling the
slice's ``dmd_valid[0]`` port wire by 2000 left every slack unchanged. Whether the top's SPEF and the
slice's are joined at the slice pins is still to be seen on the routed top.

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
