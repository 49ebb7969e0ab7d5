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
