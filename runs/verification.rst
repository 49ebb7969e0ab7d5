Bench coverage and mutants
==========================

The top-level testbench (``tb/oxlip_pf_tb.sv``, twelve runs) is judged by the sign-off command's own
coverage and mutant checks at both levels. At the slice level the same bench runs with ``u_slice0`` as the
design, so both checks count that instance alone. Both checks need only the sources. We ran them from a
clean clone of the commit named in each table, writing into the build folder of the working copy.

.. code-block:: sh

   make coverage SIGNOFF_JOBS=1
   signoff run signoff/oxlip_pf.toml --only mutants -j 2 --out build/signoff/mutants-oxlip_pf
   signoff run signoff/pf_slice.toml --only mutants -j 2 --out build/signoff/mutants-pf_slice

Coverage
--------

``make coverage`` (``tests/verification.mk``) runs the coverage check of both levels side by side, each
into its own ``build/signoff/coverage-*`` folder, and fails when either fails. A copy of the slice's design
file with a thirteenth bench run, which the bench does not know, made the slice's check fail with exit
code 1. Both levels pass the 90% bars with no exclusion:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - check time
     - bench commit
   * - ``oxlip_pf``
     - 99.76% (818 of 820)
     - 99.53% (211 of 212)
     - 305 s
     - ``92a9f4b``
   * - ``pf_slice``
     - 99.58% (474 of 476)
     - 99.15% (117 of 118)
     - 294 s
     - ``92a9f4b``

The whole target took 5 min 7 s on two threads, one per level. The figures were the same on the bench of
``6b43ed7``, where the checks took 1,109 s and 1,137 s at ``-j 2``, mostly in the C++ compile of the bench.
Its checking task was inlined at each of its 14 calls. The bench now hands that task to one process
(``794e89d``), which cut the generated C++ from 35 MB to 16 MB and a build at ``-O1`` from about 14 to
4 minutes. The bench check, the mutant check and the gate-level check build the bench too.

One branch is not reached at either level, in ``pf_ring_node`` (line 195): the core side answers a request
that was already high when its core reset ended with an error. A core reset too short for the ring side
to see, arriving while an access is open, reaches it. It is reachable, so it is not excluded, and no run
exercises it yet.

Mutants
-------

The survivors were those of the last runs before this work: the top on the bench of ``608d77d`` (10, 22,
94 and 110) and the slice on the bench of ``3023eb5`` (6, 11, 94, 96, 100 and 101). Top mutants 11 and
100 were caught in both top runs we have. Each new check was first seen to fail on a scratch copy of the
RTL in ``build/verif/`` carrying the one change, and then in the sign-off command's own run.

.. list-table::
   :header-rows: 1
   :widths: 9 29 34 28

   * - mutant
     - change
     - check added
     - result at ``92a9f4b``
   * - top 10, 22
     - level update of one credit pool in ``dmd_ingress`` (10: slice 3 bank 1, ``taken == 2`` inverted at
       level 11; 22: slice 7 bank 0, ``taken == 4`` stuck at 0 at level 2)
     - ``bank_alternate`` and ``hot_zone``: four lanes start together on one bank with a full pool, so
       each is granted ``BANK_CREDITS / 4`` demands and fills its two-entry skid before its first
       refusal (6 demands), on every slice and bank
     - caught by ``bank_alternate``
   * - top 94
     - bit 2 of the settle count's decrement inverted in slice 4's ring node (7 cycles become 3)
     - ``core_reset``: for every node, equal core resets with the access arriving one ring cycle later
       each time; the first access performed must come back at least 5 ring cycles later than at a
       settled node
     - caught by ``core_reset``
   * - top 110
     - candidate queue room ignored for the nearest stride in slice 4
     - ``cand_full`` fills the candidate queue of every slice in turn (``3023eb5``)
     - caught by ``cand_full``
   * - slice 6
     - bank 1 queue entry 1 misses its write when three or four demands arrive with the write pointer
       at 14 or 15
     - ``bank_alternate``: the bursts above, four rounds of 29 demands to new zones, start at every
       position modulo four in each bank queue, and each slice must count one lookup and no hit per demand
     - caught by ``bank_alternate``
   * - slice 11
     - ``dmd_credit[0]`` high during core reset
     - ``core_reset``: demands wait at two lanes through each reset of the settle sweep, and the ``STATUS``
       read performed in the tag clear must show both bank queues empty
     - caught by ``core_reset``
   * - slice 94
     - settle count loaded with 5 instead of 7 on a ring reset
     - ``ring_reset``: the first access after a ring reset, sampled on the fourth ring edge, must come back
       late by at least 4 ring cycles at node 8 and slice 0 and 1 at slice 1
     - caught by ``ring_reset``
   * - slice 96, 101
     - the prefix count misses two qualifying strides among ``+9, -9`` (96) or ``+12, -12`` (101)
     - ``strides``: every pair of first and second qualifying stride, alone and with the nearest third
       that fits (856 zones)
     - kept: ``+k`` needs line ``t+k`` untouched and ``-k`` needs it accessed, so the two never qualify
       in one lookup and the mutant changes no output
   * - slice 100
     - the ring side ignores the core reset when it raises a held request
     - none
     - kept: a held access is answered in the cycle the node sees the core reset, unless another flit
       passes the node in that cycle. Only a master breaking the one-access rule sends one, and the
       interface specification leaves that case open

The settle bounds come from the specifications. After a core reset the node raises no request for seven
ring cycles from the cycle it sees the release, and the sweep knows that cycle to within one. After a ring
reset, node 8 and the ring pins leave reset two flops after the release and each slice node two edges
later. With one cycle of slack for where the seven cycles start, the bound at slice 1 is one cycle, and
the nodes beyond slice 1 see the first flit after their settle time. A settle fault at slices 2 to 7 after
a ring reset is therefore out of the bench's reach.

In the scratch runs a settled node answered in 29 ring cycles, the first access after a core reset in 36,
and the first after a ring reset in 34 at node 8 and slice 0 and in 31 at slice 1. With a settle count of 3
after a core reset the trip fell to 32, and with 5 after a ring reset slice 0 answered in 32.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all (bar 85%)
     - control (bar 70%)
     - survivors
     - check time, ``-j 2``
   * - ``oxlip_pf``
     - ``608d77d``
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 10, 22, 94, 110
     - 1,581 s, jobs not recorded
   * - ``oxlip_pf``
     - ``92a9f4b``
     - 100% (30 of 30)
     - 100% (20 of 20)
     - none
     - 998 s
   * - ``pf_slice``
     - ``3023eb5``
     - 93.3% (28 of 30)
     - 80% (16 of 20)
     - 6, 11, 94, 96, 100, 101
     - 1,026 s (at ``-j 3``)
   * - ``pf_slice``
     - ``92a9f4b``
     - 100% (30 of 30)
     - 85% (17 of 20)
     - 96, 100, 101
     - 510 s

Two runs between them showed what each step gained. On ``c5016ef``, with the burst check on the hot zone's
pool alone, top mutants 10 and 22 survived, because each sits in one other pool. On ``089295c`` the top
caught all 50, but slice mutant 6 survived again: the bursts then walked each lane's zone line by line,
and the issued prefetches were the same with the lost entry, so the replay had nothing to find. Demands to
new zones and the lookup and hit counts closed that.

By the run logs of the top's mutant check, whose first pass runs the twelve runs without a mutant, they
take 18.1 s together on one thread each, against 16.5 s on the bench of ``3023eb5`` (the slice's check),
both on a loaded machine. ``bank_alternate`` grew most, from 0.7 to 1.6 s for its 64 bursts, then
``strides`` (0.7 to 1.3 s) and ``core_reset`` (1.5 to 1.9 s, 53 more core resets).

Stale-map refresh ECO
---------------------

The ECO's model and bench changes are patches that ``make eco-tree`` applies to a copy of the frozen
sources after the RTL patch, so the frozen bench, model and test inputs stay as they are. With
``CTRL[7]`` clear the patched model gives the frozen outputs: ``python3 -m model check`` passes on the
committed cases in the patched copy. Its selftest gains 34 checks of the refresh rule (the shift
register's first bits 1, 0, 0, 0, 1, 1, 1, 0 and its period of 255, the count's wrap, hits that do not
count, refresh misses on an empty set and on a set with way 1 invalid, a refresh against the age order
and the core reset). The model also writes ``refresh_rule.hex``, 2,000 single tag lookups from random
rows, counts and shift registers, against which the bench checks its own refresh rule.

The bench gains two runs, ``refresh`` and ``refresh_reset``. With the bit clear, the frozen twelve runs
are the test of the ECO design.

How a victim shows at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice has no port or register that names a victim, so the runs shape their traffic until every victim
shows in the prefetches. We did not probe the tag lookup inside the slice, because the sign-off's bench
may not reach inside the design and the netlists of the gate-level runs have no such names.

* Each bank is fed from one lane (slices l and l + 4 on lane l), so its lookups run in the order the bench
  planned them and the miss count and shift register are known at every miss.
* A set holds up to three zones. A zone is visited by two demands at offsets t and t + 1, and t rises by
  two per visit. The second demand always hits. The first hits exactly when the zone is still resident,
  and a hit then always gives a candidate, because the last visit left t - 2 and t - 1 accessed.
* After a miss in a set that held a valid way, the next visit of that set goes to a zone that was resident
  before the miss, so its hit or miss shows which way the miss took.
* The misses that find the count at 126, 127 and 0 are placed in full sets whose older way is not way r,
  so a refresh one miss early or late, or a missing one, takes the other way.

The bench's replay follows the miss count and shift register of each bank, and the end of each run
compares every prefetch line and every slice's ``LOOKUPS`` and ``HITS`` with it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks
   * - ``refresh``
     - The bench's refresh rule against the model's 2,000 vectors. Then every victim of all 16 banks
       through three refreshes each, with ``CTRL[7]`` set: the first refresh on an empty set (way 0 with
       r = 1), the second on a set with way 1 invalid (way 1 with r = 0), the third on the first's set
       against the age order. Hits come between misses, one visit in four where a set allows it. Then
       ``CTRL[7]`` is cleared and set again on every slice while lookups run (below). Last, a ``STATUS``
       read of slice 0 meets its core edge ten cycles into a burst of 16 demands to bank 1, and the bank 1
       field must be the demands written less the lookups started, within one.
   * - ``refresh_reset``
     - A ring reset alone after half of three refreshes' traffic per bank, with a ``CTRL`` read sent on the
       first ring edge after the release. ``CTRL`` reads ``0x81`` on every slice afterwards, every bank has
       a refresh miss before the reset and after it, and refresh takes both ways on full sets in every
       bank. Then a core reset alone a few cycles after the lanes empty, with lookups still in the slices.
       One visit per bank waits at the lanes through the reset and is offered in the first cycle after it,
       and a ``CTRL`` read goes out on the first ring edge after the release. ``CTRL`` reads ``0x1``, the
       first 128 misses of each bank take no refresh, and after ``CTRL[7]`` is set the 256th miss is the
       refresh, with r = 1, on a full set. The prefetches of the epoch cut by the reset must come from its
       own lookups.

``CTRL[7]`` written while lookups run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core edge of a ring write is not seen at the ports. Each slice is first measured: a ``LOOKUPS`` read
while the slice starts one lookup a cycle shows among the demands' handshake cycles where the read met its
core edge. A write sent at the same phase of the ring clock meets its core edge the same number of cycles
after the send, since both clocks keep their phase. Each bank of the slice is then brought to a miss count
of 127, the write is sent, and the bank's next miss is placed at a chosen position from the edge, counted
in handshake cycles of demands to idle banks. The visit after it shows whether it refreshed.

By the pipeline table, a demand to an idle bank starts its L1 a fixed number of cycles after its handshake,
so the interface specification's bounds (new value from an L1 three cycles after the edge, old value for a
lookup already past L4) fall near +2 and -4 in this frame, each within a cycle. The run requires the old
value at -8 and before and the new one from +5, and accepts either between. Each slice's bit is cleared once
and set once, so 32 misses were placed. In both copies of the configurations (below) they took:

.. list-table::
   :header-rows: 1

   * - position from the edge
     - required
     - misses that took the old value
     - misses that took the new value
   * - -40 to -9
     - old
     - 8
     - 0
   * - -6 to 0
     - either
     - 10
     - 0
   * - +1 to +4
     - either
     - 0
     - 6
   * - +6 to +12
     - new
     - 0
     - 8

The ECO slice takes the new value from position +1 on.

Runs and results
~~~~~~~~~~~~~~~~

The ECO design descriptions list the frozen twelve runs, and a bench may have twelve. The frozen twelve
went through the ECO sign-off configurations as they stand. The two refresh runs went through copies of
those configurations whose design descriptions list the two refresh runs and the frozen runs without
``peak`` and ``throttle``, which both copies keep as an extra bench for coverage and mutants. The copies
are not committed. The slice's copy ran the patches of ``87a8c95``, the other three rows those of
``740fe17``, which lacks only the ``STATUS`` read of ``refresh``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - level
     - runs
     - bench check
     - folder
   * - ``pf_slice``
     - the frozen twelve
     - passed
     - ``build/signoff/eco-tb-pf_slice``
   * - ``oxlip_pf``
     - the frozen twelve
     - passed
     - ``build/signoff/eco-tb-oxlip_pf``
   * - ``pf_slice``
     - the two refresh runs and ten frozen
     - passed
     - ``build/signoff/eco-tb-runs-pf_slice``
   * - ``oxlip_pf``
     - the two refresh runs and ten frozen
     - passed
     - ``build/signoff/eco-tb-runs-oxlip_pf``

In the slice's copy ``refresh`` took 1.2 s and ``refresh_reset`` 1.5 s, and the twelve runs 14.5 s
together, against a budget of 40 s for all of them. On a more loaded machine the same twelve took 30.7 s. ``refresh`` replays 27,904
lookups with 66 refresh misses, 48 in the first three refreshes of the banks and 18 around the ``CTRL[7]``
writes. ``refresh_reset`` replays 16,414 lookups with 48 refresh misses before its core reset and 11,268
with 16 after it.

Both refresh runs failed on the frozen RTL, whose ``CTRL[7]`` does nothing (``refresh`` on a miss 16 cycles
before the write's edge that took no refresh with the bit set, ``refresh_reset`` on prefetches that no
lookup explains). A copy of the vectors with one way changed, and a missing vector file, each failed
``refresh``. A model with a wrong feedback tap, or with the refresh one miss early, failed its selftest.

Mutants of the ECO design
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's mutant check ran on its copy of the configuration (``build/eco-tb/pf_slice_eco_tb.toml``), with
the draw that the check makes by itself and with the draw of ``--seed 2``:

.. code-block:: sh

   signoff run build/eco-tb/pf_slice_eco_tb.toml --only mutants -j 4 --out build/signoff/eco-mutants-pf_slice
   signoff run build/eco-tb/pf_slice_eco_tb.toml --only mutants -j 4 --seed 2 \
     --out build/signoff/eco-mutants-seed2-pf_slice

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 18 22 18

   * - draw
     - bench
     - all (bar 85%)
     - control (bar 70%)
     - survivors
     - check time
   * - own
     - ``740fe17``
     - 100% (30 of 30)
     - 85% (17 of 20)
     - 96, 101, 103
     - 1,016 s
   * - seed 2
     - ``740fe17``
     - 90% (27 of 30)
     - 100% (20 of 20)
     - 16, 17, 29
     - 964 s
   * - own
     - ``87a8c95``
     - 100% (30 of 30)
     - 85% (17 of 20)
     - 96, 101, 103
     - 1,066 s
   * - seed 2
     - ``87a8c95``
     - 93.3% (28 of 30)
     - 100% (20 of 20)
     - 17, 29
     - 871 s

The folders hold the runs on ``87a8c95``.

The own draw put four mutants into the refresh logic, all caught: bit 6 of bank 0's shift register
inverted (6), a bit of its miss count stuck in the count (19) and in its reset value (102), and the compare
of the count with 127 stuck at 0 (100). Its survivors are the three that the frozen slice's record keeps as
96, 101 and 100: the pick's prefix count missing +9 with -9 (96) and +12 with -12 (103), which never
qualify in one lookup, and the ring side raising a held request while it sees the core reset (101), which
only a master that breaks the one-access rule reaches. They are kept for those reasons. We read 103's array
index as the pair +12, -12 in the element order that makes 96 the pair +9, -9. The other order gives a
count over +9 to -12, and a scratch copy of the RTL with that mutation failed the frozen ``strides`` run.

The draw of seed 2 holds no mutant of the refresh logic. Of its survivors on ``740fe17``:

* 16, bit 19 of the ring node's read data stuck at 0, passed because no run read a register with bit 19
  set. The ``STATUS`` read during a burst (``87a8c95``) reads bank 1's count at 10. A scratch copy of the
  RTL with that bit cleared failed ``refresh`` there, and the check's run on ``87a8c95`` caught 16 with it.
* 17, bit 1 of the slice's ``dmd_first`` register inverted, starts the grant order of a cycle two lanes
  from the head, so some pairs of same-cycle demands swap. The order shows only when two lanes send one
  zone in the same cycle with a history that the order changes. Every run keeps a set on one lane, and the bench cannot tell the
  head lane from the ports, because the interface specification does not say where the head goes when no
  other lane has a demand waiting. It is kept. The rule is now specified, and the head lane's run caught it
  (section "Head lane and mutant 17").
* 29, the raise of a held request no longer waiting for the previous acknowledge to fall, needs an access
  held at the node while that acknowledge is still high. Under the master rule the next access arrives a
  whole ring trip after the answer left the node, and after a ring reset the node waits seven ring cycles.
  It is kept.

Open items
~~~~~~~~~~

* Closed since: both ECO design descriptions list ``refresh`` and ``refresh_reset`` in place of ``peak`` and
  ``throttle``, which both ECO configurations keep as an extra bench (``43580ae``). The whole runs of
  ``make signoff-eco`` at ``3e935f3`` (``runs/signoff_fresh_clone.rst``) then ran the bench, gate-level
  simulation, coverage and mutants with them on both ECO levels: ECO slice lines 99.6%, branches 99.2%,
  mutants 100% and control 85% (survivors 96, 101, 103); ECO top lines 99.8%, branches 99.5%, mutants 100%
  and control 100% (96.7% and 100% by its own bench alone).
* The ``CTRL`` read sent on the first ring edge after the ring reset's release was lost in every run, which
  the interface specification allows for a flit before the fourth edge, so its answer was never compared.
  The read four ring cycles later was.
* The window positions rest on the pipeline table, which fixes when a demand to an idle bank starts its
  lookup. No view inside the slice confirms the frame.
* The way that a zone takes in an empty set is seen only at a later refresh of that set. Each bank's third
  refresh is placed on the set of its first for this reason, so every bank checks it once.
* The refresh runs make their own traffic and expected results with the bench's reference. The model's rule
  reaches the bench through the 2,000 single-lookup vectors, not through a case of whole traffic.

Head lane and mutant 17
-----------------------

Mutant 17 of the seed-2 draw, bit 1 of the slice's ``dmd_first`` register inverted, survived because the
interface specification did not say where the head lane goes when the head lane, or every lane, has no
demand waiting. We read the rule from ``dmd_ingress``. The head register moves only in a cycle where the
head lane's skid is empty or its demand is granted. It then takes the nearest following lane whose skid
holds a demand in that cycle, granted or not, and it holds when there is none. Core reset sets it to lane 0.
The launch copies and the slice's port register carry it beside the valids, so the slice orders a cycle's
demands from the same lane. The interface specification now gives the rule in the row "the head lane with
no demand waiting, or no lane with one" of "Where requests meet".

The new bench ``oxlip_pf_head_tb`` (``tb/oxlip_pf_head_tb.sv``) has one run, ``head_lane``. All four
configurations list it as an extra bench beside the ones they had, so it counts for coverage and mutants.
It takes the hashes and the stride rule from the reference package of the design's bench.

* Lines 10 and 11 of 13 zones are sent first, each zone in a set of its own. Six zones are in slice 0 and
  one in each other slice, in both banks.
* All four lanes then offer one line of another zone of slice 0 bank 0 for 80 cycles. Its pool runs dry and
  then holds one credit at a time. Each grant frees a skid entry that the lane refills at once, so the
  transfers show the grants in order, and the last 16 must come one a cycle in lane order. Each lane stops
  after its next transfer. The first four skid entries freed in the drain must come in lane order from the
  lane after the last transfer, and by the rule the head is then the last transfer's lane.
* Thirteen rounds follow, 200 idle cycles apart. In each, two lanes send lines 12 and 13 of one zone in one
  cycle, placed against the head in all six pairs, with the line order alternating. Lines 12 then 13 give
  the prefetches 13 and 14 (stride +1), and 13 then 12 give none. Each round compares the zone's prefetches
  with the reference in the order that the rule gives, and the rule moves the head for the next round. At
  the end every prefetch seen must have been expected.

The run passed on the RTL in 6,096 core cycles (0.4 s in its Verilator build), with 14 prefetches. It also
passed in the simulator from seeds 1, 2 and 3 (6,181 cycles there). Two scratch copies of the RTL, kept
under the build folder, each failed it:

* Mutant 17's change, the lookup's ``dmd_first`` taken as ``{~dmd_first_q[1], dmd_first_q[0]}`` in
  ``pf_slice``, failed round 0 in Verilator (head 3, line 12 on lane 0 and line 13 on lane 1, and the
  prefetch of line 13 never came). In the simulator it ended with 36 errors and exit code 1.
* A head that returns to lane 0 whenever no lane has a demand waiting failed round 2 in Verilator.

The sign-off command's checks ran on both slice configurations with the new bench, after ``make eco-tree``,
on ``d05d93a`` with the changes of this section not yet committed:

.. code-block:: sh

   signoff run signoff/pf_slice_eco.toml --only bench,coverage,mutants -j 4 --seed 2 \
     --out build/signoff/m17-eco-seed2
   signoff run signoff/pf_slice.toml --only bench,coverage,mutants -j 4 --seed 2 \
     --out build/signoff/m17-slice-seed2
   signoff run signoff/pf_slice_eco.toml --only bench,coverage,mutants -j 4 --out build/signoff/m17-eco-own
   signoff run signoff/pf_slice.toml --only bench,coverage,mutants -j 4 --out build/signoff/m17-slice-own

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 16 16 14 16

   * - configuration
     - draw
     - all (bar 85%)
     - control (bar 70%)
     - survivors
     - lines, branches
     - check time (mutants, coverage)
   * - ``pf_slice_eco``
     - seed 2
     - 96.7% (29 of 30)
     - 100% (20 of 20)
     - 29
     - 99.6%, 99.2%
     - 1,908 s, 1,767 s
   * - ``pf_slice``
     - seed 2
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - 16, 29, 92
     - 99.6%, 99.2%
     - 896 s, 731 s
   * - ``pf_slice_eco``
     - own
     - 100% (30 of 30)
     - 85% (17 of 20)
     - 96, 101, 103
     - 99.6%, 99.2%
     - 2,266 s, 2,049 s
   * - ``pf_slice``
     - own
     - 100% (30 of 30)
     - 85% (17 of 20)
     - 96, 100, 101
     - 99.6%, 99.2%
     - 885 s, 705 s

Both seed-2 runs caught 17 with ``oxlip_pf_head_tb.test=head_lane``. The new run caught no other mutant
first in any of the four runs. Both seed-2 runs set aside 3 and 11 (tag SRAM enables) and drew others in
their place. The own draws keep the survivors of the earlier tables. The bench check passed its twelve runs
every time, and coverage with the new run equals that of the design's bench alone. The four runs went one
after the other on a loaded machine, and within each the checks run side by side, so the times are longer
than those of the earlier tables.

The frozen slice's survivors 16 and 92 sit in the ring node's read data: bit 19 stuck at 0 (16) and the
read data register's ``reg_access`` condition inverted (92). The ECO slice's seed-2 run caught both with
``refresh``, whose ``STATUS`` read during a burst the frozen design's bench does not have. The frozen
slice's status run now catches both (section "Status run and mutants 16 and 92"). Survivor 29 is the one
kept above.

The first run of the ECO slice's seed-2 check failed coverage, because the bench then printed a summary
after ``BENCH PASS`` on its last line and the check takes only ``BENCH PASS``. The summary now comes first.

Not run: the top's two configurations were only read with ``signoff validate`` after the new entry, and
their coverage and mutant checks were not run with it. The run sees the head only through grants on one
pool. The second round of grants in the drain does not show at the ports, and its order rests on the
hot bank's rate of one lookup every two cycles. A head in another place would move the rounds' order and
fail them rather than pass.

Status run and mutants 16 and 92
--------------------------------

The frozen slice's seed-2 survivors 16 (bit 19 of the ring node's read data stuck at 0) and 92 (the read
data register's ``reg_access`` condition inverted) needed a ``STATUS`` read while a bank queue holds 8 to
15 or 24 to 31 entries, which no run of the frozen design's bench makes. The frozen slice's configuration
now runs ``tb/oxlip_pf_status_tb.sv`` (``status_burst``) beside the design's bench. It turns candidates
off, sends 16 demands to each bank of slice 0 from all four lanes in eight cycles, and reads slice 0's
``STATUS`` during the drain. The read's core edge must be known for the expected counts, so the bench
stops the core clock while the read travels to the node and starts it again once the request is raised.
The two-flop synchronizer then makes the third core edge the read's edge. The expected value comes from a
queue model in the bench built on the plan's pipeline table (four edges from the handshake to the queue
write), the bank's start rule and the bank order, and the model fails the run where the order between the
banks would be free. Two bursts are read, bank 1 first (12 and 11 waiting, ``0x000b0c01``) and bank 0
first (12 and 9, ``0x00090c01``), each compared in all 32 bits, then ``STATUS`` idle and ``LOOKUPS`` at 64.

.. code-block:: sh

   signoff run signoff/pf_slice.toml --only bench,coverage,mutants -j 4 --seed 2 --out build/signoff/status-seed2
   signoff run signoff/pf_slice.toml --only bench,coverage,mutants -j 4 --out build/signoff/status-own

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 14 16

   * - draw
     - all (bar 85%)
     - control (bar 70%)
     - survivors
     - lines, branches
     - check time (mutants, coverage)
   * - seed 2
     - 96.7% (29 of 30)
     - 100% (20 of 20)
     - 29
     - 99.6%, 99.2%
     - 812 s, 668 s
   * - own
     - 100% (30 of 30)
     - 85% (17 of 20)
     - 96, 100, 101
     - 99.6%, 99.2%
     - 904 s, 733 s

Both runs were on the bench of this change. In the seed-2 draw ``oxlip_pf_status_tb.test=status_burst``
caught 16 and 92 and no other mutant first. The own draw is unchanged. Two scratch copies of the RTL, one
with each mutation, failed the run: the first burst's ``STATUS`` read ``0x00030c01`` (16) and
``0x00050601`` (92) against ``0x000b0c01``.

Limits of the run: the expected counts rest on the pipeline table and the synchronizer rule, and no view
inside the slice confirms them. The interface specification neither allows nor excludes a stopped core
clock, which only the bench uses. One slice is read, at one point of each burst, and the candidate field
only at 0. The ECO slice and the tops do not run it; the ECO slice's ``refresh`` run already catches both
mutants there.
