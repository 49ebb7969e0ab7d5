Cell account of the top
=======================

Synthesis gives the top 30,870 cells, the routed top held 67,346 logic cells and slices (without
fillers, end caps and taps). ``scripts/cell_account.py`` sorts the difference by the names that the
layout steps give their cells. The table below is its output for two layouts built from the same
placed database (the clock tree of commit ``f694f42``): the flow as it was, and the flow with the
crosstalk buffering turned off from global routing on (``1ace960``).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - kind
     - before
     - after
     - change
   * - synthesized cells
     - 30,870
     - 30,870
     -
   * - removed by layout (buffers taken out, cones rebuilt)
     - 1,559
     - 1,292
     - -267
   * - kept from synthesis, of which resized or given another Vt
     - 29,311 (17,009)
     - 29,578 (17,135)
     - +267
   * - clock tree buffers, and slice clock pin delay buffers
     - 708 + 24
     - 708 + 24
     - 0
   * - hold buffers
     - 5,827
     - 5,787
     - -40
   * - setup repair buffers, and rebuilt logic
     - 7,557 + 1,611
     - 7,802 + 1,441
     - +75
   * - slew and load repeaters
     - 21,304
     - 2,498
     - -18,806
   * - wire length repeaters
     - 506
     - 260
     - -246
   * - port buffers (placement, timing ECO)
     - 441 + 32
     - 462 + 53
     - +42
   * - scan chain end inverters, tie cells of the slices' straps
     - 3 + 22
     - 3 + 22
     - 0
   * - logic cells and slices of the final layout
     - 67,346
     - 48,638
     - -18,708
   * - fillers and decaps, end caps, taps
     - 245,693 + 6,360 + 4,016
     - 238,363 + 6,360 + 4,016
     -

Slew and load repeaters
-----------------------

The repair after global routing reported ``Found 15988 net(s) into or over blocks that need sharper
edges`` and ``Inserted 20756 buffers in 17960 nets``. The router's repair buffers every net that runs
over a hardened block or into one against the noise that switching neighbours may couple into it.
Neither the specification nor the sign-off asks for that, and the top's M7 over the slices carries
most of its nets, so it buffered nearly all of them. With that part of the repair off
(``tools/top_route_parts.tcl``, from global routing on), the same repair inserted 104 buffers for
slew and load, and the rest of the flow ran unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (the flow's own reports)
     - before
     - after
   * - global route: worst setup / hold, margins of 10 ps included
     - +9.5 / +10.3 ps
     - +2.7 / +10.3 ps
   * - timing ECO, extracted: worst setup slow / hold slow / hold fast
     - +34.6 / +20.5 / +8.8 ps
     - +21.9 / +28.5 / +9.4 ps
   * - finish: worst setup / hold
     - +6.6 / +8.8 ps
     - +9.0 / +9.4 ps
   * - standard cell area
     - 8,893 um2
     - 7,279 um2
   * - power at the finish (flow's estimate)
     - 101.8 mW
     - 91.1 mW

The layout after the change is the one that ``make signoff`` then built and judged
(``runs/signoff_top.rst``).

What remains and why
--------------------

* Hold buffers (5,787): most come at global routing (3,224) and in the timing ECO (about 930), on
  paths from the strip into the slices and between strip registers whose clock arrives late across
  the strip. The clock tree is 12 to 15 buffers deep (about 780 ps at the slow corner), so its 5%
  derate on each side leaves about 40 ps to be made up on short paths. A shallower, designed clock
  tree is the fix that these point to.
* Setup repair buffers and rebuilt logic (9,243): the strip's register hops of 200 to 300 um between
  units. They were counted, not removed.
* Resized cells: 17,135 of the kept cells changed size or threshold voltage, most by setup repair in
  placement (Vt swaps).
