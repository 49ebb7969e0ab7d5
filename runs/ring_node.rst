Ring node repair: answers that say what the core domain did
============================================================

Cause and fix
-------------

A write that reached its node shortly after a short core reset was performed by the core domain and
answered with error, and a read's error bit could flip while the ring side sampled it. The ring side ended
a held access on its synchronized view of the core reset, which lags the reset by two to three ring cycles
and misses a reset of a few core cycles, and a core reset cleared the core side's acknowledge but not its
answer registers.

The core side now answers every rising edge of its synchronized request once and keeps acknowledge and
answer until the request falls, through a core reset too. Out of reset it performs the access, in reset it
answers with error and performs nothing. The ring side ends a raised request only on the acknowledge,
with the core domain's error. Its view of the core reset refuses new accesses, drops a held access that
has raised no request, and starts the settle time (``236a092``). The interface specification gives the
window at the pins in ring edges (``82aca5c``).

The bench
---------

``tb/oxlip_pf_ring_reset_tb.sv`` (``make ring-reset``, ``tools/ring_reset.mk``) sweeps writes to node 8
(``CHAN_CFG``) and to the slices (``CTRL``) across core resets of 4 to 10, 20 and 40 core cycles in four
ring phases, and reads across a four-cycle reset. Each answer is checked against the register read back,
the answer's data, a read of another register of the node and the specification's window. A check bound
into every node holds ``rdata_q`` and ``error_q`` from the acknowledge until the request falls. A last part
runs the core clock at 7 ns. ``make ring-reset-bad`` runs it on the node of ``533b7f4``
(``tests/cases/ring_node_before_repair.patch``) and must see it fail. Figures from ``make ring-reset`` and
``make ring-reset-bad`` at ``5deb828``:

.. list-table::
   :header-rows: 1

   * - node
     - accesses
     - error answers
     - failures
   * - ``533b7f4``
     - 4,844
     - 1,705
     - 868: 261 error answers whose write was performed, 366 answers that changed while the ring side
       could sample them, 241 answers outside the window
   * - repaired
     - 4,844 and 486 with the slow core
     - 1,011
     - 0

The window's first text counted one ring edge less at each bound. A bench run on the repaired node found
17 answers against it, all at slices, whose node leaves reset one core cycle after node 8, and all on the
edge itself. The text was mended, since a decision at a ring edge sees the reset as sampled two edges
earlier.

Mutants
-------

With the bench as an extra bench, the sign-off's mutant check on the working copy left two ring node
mutants that no sweep at the specified clocks can see, because the core domain answers within one ring
cycle: the ring side ending a raised request without waiting for the synchronized acknowledge (top 24)
and dropping a raised request with an error when it sees a core reset (slice 97). Made in every node of a
copy of the RTL, neither failed the sweeps. The slow-core part, with the core clock at 7 ns, fails both
(36 and 66 failures). Two control mutants in the node remain that change no answer, since another term
already holds the same value: ``request_sync`` stuck at 1 in the condition of ``rdata_q`` (top 102), which
only lets ``rdata_q`` follow the register while no request is seen, and ``core_reset_sync`` stuck at 0 in
the raise of ``request_q`` (slice 102, ECO slice 103), which the settle count already blocks. The figures
of the whole runs are below.

Layout runs in the working build
--------------------------------

The repaired RTL was laid out in the working build before the whole run, stage by stage, to find what the
new synthesis changed.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - result
   * - 1
     - ``236a092``
     - ECO slice frozen check failed on its ``except`` list: the new synthesis named the eight gates that
       the ECO removes ``u_lookup._05861_`` and seven more (fixed in ``82aca5c``, then 5 of 5 items, 161 of
       20,306 instances, 0.79%). Slice own insertion 277.4 ps. The top's floorplan check failed
       ``spare_reach``: 61.2 um from a group to ``load_slew11774``, a repeater at the west ring pins,
       where two west-column groups had closed on one cluster and left a 69 um gap.
   * - 2
     - group moves bounded at both levels
     - reach 37.5 um (slice placed), 58.6 um (top routed). The slice's insertion fell to 266.5 ps and six
       slices' registers came +0.1 to +16.6 ps after the top's mean (plan 20 to 50), which the trunk
       balance can't correct, since it only holds the top's registers later. The routed top's
       ``scan_chains`` counted 26 of 27 chain starts: repair had put a ``CKINVDCx16`` on ``scan_in[10]``'s
       path, which the check did not follow (fixed in ``f667cc6``). Flat timing passed in all four
       sessions; scan flush passed on 27 chains.
   * - 3
     - bounded at the top only (``f543603``)
     - every frozen own check passed: top reach 53.7 um routed, slice 43.1 um placed; slices +25.7 to
       +38.8 ps; 11 of 12 clock targets met, insertion 464.7 ps open in ``signoff/pending``; flat timing
       passed in all four sessions.

The whole run
-------------

A first fresh clone of ``5deb828`` (``build`` in ``/var/cache/oxlip/rel2``) failed the slice's sign-off on
its lock check alone, 27 checks passed: the test cases' README, a locked file, had gained a paragraph on
the ring node patch. It was stopped, the README went back to its locked text (``1d4cb5d``), and the run
started again:

.. code-block:: sh

   git clone <main> rel3 && cd rel3
   mkdir -p /var/cache/oxlip/rel3 && ln -s /var/cache/oxlip/rel3 build
   make -j3 signoff SIGNOFF_JOBS=12

It started at 01:42 and ended at 03:22, 1 h 39 min later, with exit status 0, and ``--record`` wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oxlip_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 8 changes
   SIGNOFF PASS pf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF OPEN oxlip_pf_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - release 1.2 candidate before the repair (``cc73b6f``)
     - release 1.1 (``a98a372``)
   * - slice setup / hold
     - +92.0 / +6.9 ps
     - +54.3 / +6.7 ps
     - +56.1 / +7.4 ps
   * - top setup / hold
     - +47.5 / +12.4 ps
     - +30.9 / +12.9 ps
     - +26.5 / +15.0 ps
   * - flat, setup at SS top / slices, hold at FF top / slices
     - +36.3 / +84.1, +12.6 / +7.1 ps
     - +26.7 / +44.2, +12.8 / +10.7 ps
     - +9.3 / +47.9, +15.4 / +11.1 ps
   * - power at TT, block / slice
     - 198.3 / 22.98 mW
     - 198.6 / 22.98 mW
     - 198.3 / 22.95 mW
   * - cell area, slice / top
     - 3,209.7 / 6,882.0 um2
     - 3,207.3 / 6,939.8 um2
     - 3,189.2 / 6,815.7 um2
   * - core clock insertion at SS, top / slice's own
     - 464.7 / 277.4 ps
     - 476.8 / 283.2 ps
     - 457.5 / 273.7 ps
   * - spare reach, slice / top (routed)
     - 48.7 / 53.7 um
     - 47.1 / 52.0 um
     - no spares
   * - mutants all / control, top / slice
     - 100 / 95%, 100 / 85%
     - not run whole
     - 100 / 100%, 100 / 85%
   * - ECO slice setup / hold, touched
     - +37.8 / +6.8 ps, 161 of 20,306 (0.79%)
     - +47.3 / +6.2 ps, 155 of 20,406
     - +41.6 / +8.1 ps, 155 of 20,376

Every own check in the same command passed, and each bad case failed as it must: four-state, ring reset
bench (0 failures; the node before the repair 868) on the frozen and the ECO RTL, scan flush of the slice's
3 and the top's 27 chains with the frozen and the ECO slice, SLVT share (slice 1.4%, top 15.8%), the
floorplan check of the placed and routed levels with the exact outline and the spares (slice 216, 1.08%;
top 630, 1.32%, cells between the slices 159.4 um from a group), pin order, bump feed points (81 ``VDD``
and 81 ``VSS``), ``check-clock-top`` (11 of 12 targets, insertion open in ``signoff/pending``), the trunk's
rule (15 of 15 nets), flat timing in all four sessions with either slice, ``eco-clear-equiv`` and
``check-eco-top-unchanged``. Flat timing with the ECO slice: setup at SS top +37.1 ps and slices +23.8 ps,
hold at FF +12.6 and +7.0 ps.

What was not run or checked: the release runs (``--release``) and ``make handoff``. The slow-core part of
the bench uses one core period and four-cycle resets. The flat hold inside a slice at FF (+7.1 ps) is 4 ps
below release 1.1's. The top's die area reads 170,061.1 um2 in the sign-off, 2.4 um2 above 583.200 x
291.600 um; the floorplan check reads the outline as exactly 583,200 by 291,600 database units, and the
difference was not looked into.
