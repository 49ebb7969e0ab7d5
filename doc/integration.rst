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

The top's supply pins are its M9 straps. The chip must connect every M9 strap of ``VDD`` and ``VSS``
along its length, by bumps or a grid above the block. The top's IR check feeds the straps there and
holds the drop inside the block to 2% of the supply, with each slice counted as a load of its own
total power. The slices are fed by the top's grid and hold their own drop to 1%. Each slice draws
22.9 mW at TT on the workload, an estimate from its sign-off run that rests on the typical-only
SRAM views, so the eight draw about 183 mW. The slice's own drop is 0.31% in that run. A chip that feeds
the straps only at the block's edges must run the top's IR check again with its own feed points.
Signals use M1 to M7, and M8 and M9 carry only power.
