=================
Integration notes
=================

Oxlip-PF is delivered as one hard block, ``oxlip_pf``, of about 570 x 285 um in ASAP7. It contains
eight copies of the hardened partition ``pf_slice``. The chip sees only the top's pins. These notes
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
     - one file per corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - top GDS
     - ``oxlip_pf`` with the slices merged in
   * - netlists
     - per level, after routing, with the scan chains stitched
   * - SPEF
     - per level and corner
   * - SDC
     - per level and mode (``func``, ``shift``)

Until every level passes sign-off, the views come from the best routed database and are marked as
not signed off. Every timing and power figure that rests on the SRAM macros is an estimate, because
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
demand and prefetch traffic running. The interface specification, section "Where requests meet",
gives the outcome of each reset during traffic.

Ring master
===========

The block joins the chip's register ring as nodes 0 to 8. Nodes 9 to 15 pass through it unchanged.
The ring master must send at most one access at a time and send the next only after the previous
one has come back on its own ring input. An answer with ``error = 1`` means that nothing was
performed or the index has no register, and the master may repeat it. After a ring reset the block
takes flits from the fourth ``ring_clk`` edge after the release, and an access that was in flight at
the reset must be repeated.

Opening the prefetch ports
==========================

Every core reset closes the eight prefetch ports, because ``CHAN_CFG[c]`` limit resets to 0. Demands
need no software. The slices clear their tags and start taking demands about 136 core cycles after
the release, by our count. To open the ports:

1. Wait until each controller has drained or dropped the prefetches issued before the reset.
2. Write ``0x0000_0100`` to ``CHAN_STAT[c]`` (node 8, index 8 + c) to clear an error bit that late
   credit returns may have set.
3. Write ``CHAN_CFG[c]`` (node 8, index c) with the limit and, if needed, the marks. The reset marks
   are low 8 and high 12.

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
total power. The slices are fed by the top's grid and hold their own drop to 1%. A chip that feeds
the straps only at the block's edges must run the top's IR check again with its own feed points.
Signals use M1 to M7, and M8 and M9 carry only power.
