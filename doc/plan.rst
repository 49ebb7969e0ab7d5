======================
Oxlip-PF specification
======================

Oxlip-PF is a memory-side access-map prefetcher. It sits between the cache mesh and the
eight-channel DDR5 controller cluster, takes up to four demand misses per cycle, keeps a two-bit
state for every 64-byte line of 4,096 zones of 4 KB, and sends stride prefetches to eight
per-channel prefetch ports. It is built in ASAP7 at 1.0 GHz as a top level ``oxlip_pf`` with eight
copies of one hardened partition ``pf_slice`` (``u_slice0`` to ``u_slice7``) and 32 SRAM macros.

The access-map idea follows the AMPM prefetcher as summarized in the slides "Towards
Bandwidth-Efficient Prefetching with Slim AMPM" (Young and Krisshna, DPC-2 Workshop at ISCA-42,
2015), section "Prefetching Regular Patterns". A per-zone map of accessed lines is matched against
strides around the line just accessed. Two choices of that talk also appear here: the cap of two
prefetches per access (section "Bandwidth Throttle / Smooth") and a later random-victim refresh of
stale maps (section "Refresh 'Access Maps' Lower Pollution"), which is the planned ECO that
control bit 7 is kept for. We test strides of ±1 to ±16 lines and keep no PC-based prefetcher.

Ports, registers, the ring protocol and the outcome of every collision are specified in the
Oxlip-PF interface specification.

Function
========

The block has three interfaces:

* four demand lanes on the south edge, each a 40-bit line address (byte address / 64) with
  valid and ready,
* eight prefetch ports on the south edge, one per DDR5 channel, each a valid pulse with a 40-bit
  line address, a credit return and a 4-bit controller occupancy,
* a register ring on the west edge, on its own 200 MHz clock, which the chip's ring master uses
  to read and write the registers of the top (node 8) and of each slice (nodes 0 to 7).

The sustained rate is four demands in and up to eight prefetches out per cycle. A demand costs
one lookup in the slice that owns its zone, and a lookup gives zero, one or two prefetch
candidates.

Data flow
=========

A demand is registered at the pins of its lane. The top hashes the zone (line bits 39 to 6) to
one of eight slices and to one of the slice's two banks, checks that this slice and bank still have
a demand credit, and launches the demand. The slice queues it per bank and runs one lookup per
cycle, alternating banks. A lookup reads the zone's tag and map, merges an update still in flight,
tests the strides, and writes the map back. Chosen candidates go into the slice's candidate queue
and from there, under credits, to the top. The top stages candidates per slice lane, steers each to
its channel queue, and issues it at the channel's port when the outstanding count is below the
channel's limit and the controller's occupancy allows.

Hashes
======

Every hash is an XOR fold, so that power-of-two strides between streams spread over slices, banks
and sets. ``pf_pkg`` holds them as functions.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - item
     - formula
     - note
   * - zone
     - ``line[39:6]`` (34 bits)
     - offset in zone ``t = line[5:0]``
   * - slice
     - XOR of ``zone[3g+2:3g]`` for g = 0 to 10, then ``zone[33]`` into bit 0
     - ``slice_of``
   * - bank
     - XOR of the even zone bits 0, 2, ..., 32
     - ``bank_of``
   * - set
     - ``zone[7:1] ^ zone[14:8] ^ zone[21:15] ^ zone[28:22]``
     - ``set_of``, 128 sets per bank
   * - tag
     - ``zone[33:8]`` (26 bits)
     - ``tag_of``
   * - channel
     - ``line[4:2] ^ line[7:5] ^ line[10:8]``
     - ``chan_of``

The zone is recovered exactly from tag, set and bank (the set gives ``zone[7:1]`` and the bank gives
``zone[0]``), so two zones that share a slice, bank, set and tag are the same zone. The channel
formula assumes that the controller cluster interleaves channels on 256-byte granules with this
hash. This specification owns it, and the cluster must match it.

Slice
=====

Storage
-------

Each bank has a 128x64 tag SRAM (``fakeram7_128x64`` behind ``pf_tag_ram``) and a 256x128 map
SRAM (``fakeram_256x128`` behind ``pf_map_ram``). A slice holds 512 zones, two ways of 128 sets in
each of two banks.

* A tag row is ``{way1 entry, way0 entry}``. An entry is 32 bits: ``valid`` in bit 31, a 5-bit
  ``age`` in bits 30 to 26 and the tag in bits 25 to 0.
* A map row is addressed by ``{set, way}`` (8 bits) and holds 64 line states. Bits ``[2i+1:2i]``
  are line i: 0 untouched, 1 accessed, 2 prefetched. State 3 is never written.

A bank reads its SRAMs in one cycle and writes back in a later one. Both SRAMs are single port, so
a bank may start a lookup only on cycles where neither SRAM is already busy (slot rule below).

Pipeline
--------

Each stage takes one core cycle and ends at the clock edge that loads its register or samples its
SRAM. The top's stages on the way in and out are listed too, since they set the latency.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - stage
     - level
     - work
   * - D1
     - top
     - lane pin register and skid head (loaded at the handshake edge), zone, slice and bank hashes
   * - D2
     - top
     - grant against the credit pools, launch registers (per-slice valid mask, the four addresses,
       ``dmd_first``)
   * - S0
     - slice
     - port registers for demands, credits and resets
   * - S1
     - slice
     - write up to four demands into the bank queues in grant order (skipped by a bypass)
   * - L0
     - slice
     - pick the bank that may start, then its oldest entry (or the S0 demand by bypass), drive the
       tag SRAM read, return one demand credit of that bank
   * - L1
     - slice
     - tag data out, compare both ways, choose hit or victim way, new ages, drive the map SRAM
       read of ``{set, way}`` and the tag write-back, both sampled at the end of L1
   * - L2
     - slice
     - map data out, registered
   * - L3
     - slice
     - compare ``{set, way}`` with the bank's in-flight update and merge the 128-bit row, evaluate
       the 32 stride tests
   * - L4
     - slice
     - pick the nearest two qualifying strides that the candidate queue has room for, build the
       new row, write it to the map SRAM at the end of L4 and keep it as the bank's in-flight row,
       push the candidates
   * - C1
     - slice
     - candidate queue to the output lane registers (``cand_valid``) under credits from the top
   * - staging
     - top
     - staging FIFO of the slice lane
   * - channel queue
     - top
     - per-channel queue at mid-strip
   * - port register
     - top
     - credited two-entry buffer with a bypass into the output register (``pf_valid``)

Slot rule and bank preference
-----------------------------

A lookup that starts in L0 at cycle s samples its tag read at the end of s, writes the tag and
samples the map read at the end of s+1, and writes the map at the end of s+4. A second lookup of the
same bank at s+1 would read the tag in the edge that writes it, and one at s+3 would read the map in
the edge that writes it. So a bank that started a lookup in cycle s starts none in s+1 or s+3.
Cycles s+2 and s+4 are free.

* Within a bank the oldest entry goes first. This keeps every zone in order, because a zone always
  maps to one bank.
* When both banks may start, the slice takes the bank that started in s-2. Taking the older entry
  across banks instead can settle into one lookup every two cycles after a single idle cycle (two
  zones in opposite banks, alternating arrivals). With the rule, the banks alternate and the slice
  sustains one lookup per cycle as long as both banks have work.
* When both may start and neither started in s-2, either may go. Lookups in different banks touch
  different zones, so results do not depend on this choice.
* A single hot zone runs at one lookup every two cycles, the rate of its bank.

A demand that arrives in S0 for a bank whose queue is empty may start in L0 in the next cycle
without being written into the queue. It then counts as that bank's oldest entry, so the rules above
apply unchanged, and it is written into the queue only if its bank does not start. Of several
demands for one bank in one cycle, only the first in grant order can bypass.

Hit, victim and ages
--------------------

A lookup hits when a valid way holds its tag. On a miss the victim is way 0 if invalid, else way 1
if invalid, else the way with the larger age, way 0 on a tie. On every lookup the used way (hit or
victim) gets age 0 and the other way, if valid, gets its age plus one, saturating at 31. A miss
writes ``valid = 1`` and the new tag into the victim way, and its map row starts all untouched.

In-flight merge
---------------

With the slot rule, the only map write that a read can miss is that of the previous lookup of the
same bank when that lookup started two cycles earlier. A lookup at s writes its map at the end of
s+4, one edge after a lookup at s+2 sampled its map read at the end of s+3. L3 therefore compares ``{set, way}`` with
the in-flight row of its bank, and on a match, if this lookup hits, the in-flight row replaces the
read data. A miss takes an all-untouched row and no merge. The compare and the 128-bit select stay
in one cycle, because the in-flight row is only known at the end of the cycle before.

Tags need no such merge. The tag write of a lookup at s lands at the end of s+1, before the next
lookup of the bank samples its read at the end of s+2.

Stride rule and choice
----------------------

For k = ±1 to ±16, stride k qualifies when lines t-k, t-2k and t+k all lie in 0 to 63, lines t-k and
t-2k are accessed (state 1) and line t+k is untouched (state 0), all in the merged row before this
lookup's own update. A prefetched line (state 2) is neither accessed nor untouched. With
``CTRL.cand_en = 0`` no stride qualifies.

L4 takes the qualifying strides in the order +1, -1, +2, -2, ..., +16, -16 and chooses the first
``n`` of them, where ``n`` is the smaller of 2 and the candidate queue's free entries at the start
of the L4 cycle. Qualifying strides among the first two that did not fit are counted in
``DROPPED`` and their lines stay untouched. Qualifying strides beyond the first two are not counted.
The pipeline never stalls for the queue, and no line is marked prefetched without being queued.

The new row is the merged row with line t set to accessed (also when it was prefetched) and every
chosen line set to prefetched. A candidate is the line ``{zone, t+k}`` with its channel
``chan_of``, computed in the slice so that the top's steering path stays short. The candidates of
one lookup enter the queue nearest first.

Candidate queue
---------------

The candidate queue has ``QUEUE_DEPTH`` entries and takes up to two pushes and two sends per cycle.
Each of the two output lanes has a credit counter that resets to ``STAGE_DEPTH`` (3). The oldest
entry goes to the lowest lane with a credit, the next one to the other lane if it has a credit.

Tag clear after reset
---------------------

SRAMs have no reset. After every core reset the slice writes rows 0 to 127 of both tag SRAMs with 0,
both banks in parallel, one row per cycle. Only then does it return its ``BANK_CREDITS`` initial
credits per bank, one pulse per cycle on each ``dmd_credit`` bit, and ``STATUS[0]`` reads 1. No
demand can arrive before, since the top's pools are empty. Map rows need no clearing, because a row
is read only by a hit, and a hit needs a miss that wrote the row first. The clear also removes a tag
that a reset left between its write in L1 and its map write in L4.

Our SRAM simulation models overwrite on a write and return the old word during a write, and drive
unknown read data when ``ce_in`` was low, as the kit's model does. The kit's own model ORs on a
write and is not used.

Top
===

dmd_ingress
-----------

Each lane has a pin register and a two-entry skid, so that ``dmd_ready`` comes from a register.
``dmd_ready`` is low while the core domain is in reset and while the skid is full. For the head
demand of each lane the unit computes slice and bank. Per slice and bank it keeps a credit pool of
0 to ``BANK_CREDITS``, empty after core reset.

Lanes are granted in a rotating order that starts at the head lane. A lane is granted when its pool
still has a credit after the grants of lanes earlier in this cycle's order. The head lane stays
first until its waiting demand is granted, and the head then moves to the next lane that has a
demand waiting, skipping idle lanes. The head does not move on a refusal alone, because an order
that rotates every cycle can fall in step with the credit returns of a hot bank. With four lanes on
one bank and one credit every two cycles, the lane that is first whenever a credit arrives takes
every credit and two lanes wait without bound. With the head rule, a waiting lane becomes head
after at most three other head grants and then takes the next credit of its pool.

Granted demands go to the launch registers. Each slice gets its own 4-bit valid mask on
``dmd_valid``, the four lane addresses are broadcast to all slices, and ``dmd_first`` carries the
head lane, so that the slice enqueues same-cycle demands in the grant order ``first``,
``first+1``, ... (mod 4).

cand_steer
----------

``cand_steer`` sits at mid-strip. It holds a staging FIFO of ``STAGE_DEPTH`` (3) entries per slice
lane (16 lanes, lane j of slice i is staging lane 2i+j), written from the slice's output registers.
Each channel takes up to two staging heads per cycle, in round-robin order among the heads for that
channel, limited by the free entries of its four-entry channel queue at the start of the cycle. A
head whose channel queue is full at the start of the cycle is popped in that same cycle, outside
the two-per-cycle take, and counted in ``CHAN_DROP``. A throttled or hot channel therefore never
blocks the staging lanes of the others. Every pop returns a credit on ``cand_credit``.

chan_port
---------

There is one ``chan_port`` per channel, above its own pins. It takes from its channel queue through
a credited two-entry buffer with a bypass into the output register. It counts outstanding
prefetches and issues only while that count is below the channel's limit and the throttle allows.

* ``limit`` resets to 0, so every core reset closes the ports until software writes the limit,
  after the controller has drained what was issued before the reset.
* A credit return with nothing outstanding is dropped and sets a sticky error bit.
* Lowering the limit below the outstanding count only pauses issue.
* The throttle reads the registered occupancy. Below the low mark the port may issue every cycle,
  between the marks (both included) at most every other cycle, and above the high mark not at all.

ring_head
---------

``ring_head`` registers the ring pins on the west edge, holds node 8 (the top's registers) and
heads the daisy chain through slices 0 to 7 and back out. Each slice learns its node number from
the ``slice_id`` strap that the top ties to i for ``u_slice<i>``.

Credits
=======

Every link that can back up carries credits or a count against a limit, except the staging heads
into the channel queues, which are dropped instead of waiting. A credit pulse that arrives while the
receiver's logic is in reset is ignored, and the reset restores the counter. The loop lengths are
our count from grant or send to the first decision that can use the returned credit.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 36

   * - link
     - counter and reset value
     - returned when
     - sizing
   * - demand, top to slice
     - pool per slice and bank, 0 after core reset, filled to ``BANK_CREDITS`` by the slice
     - a lookup of that bank starts in L0 (from the queue or by bypass)
     - a 5-cycle loop, so 8 credits carry 1.6 demands per cycle per bank against a bank rate of
       one per two cycles, and the bank queue (depth ``BANK_CREDITS``) never overflows
   * - candidate, slice to top
     - per slice lane, ``STAGE_DEPTH`` (3) after core reset
     - the top pops that lane's staging head (taken or dropped)
     - a 5-cycle loop, so 3 credits carry 0.6 candidates per cycle per lane against an average
       lane rate of 0.5 (eight ports over 16 lanes)
   * - channel queue to chan_port
     - two-entry buffer, 2 after core reset
     - the port issues
     - a two-cycle loop at one issue per cycle
   * - chan_port to controller
     - outstanding count, 0 after core reset, against ``limit`` (0 after core reset)
     - ``pf_credit`` pulse
     - the limit is software's, up to 63

Clocks and resets
=================

Clocks
------

``core_clk`` runs at 1.0 ns and enters at the middle of the south edge. ``ring_clk`` runs at 5.0 ns,
asynchronous to it, and enters on the west edge. In scan shift both run at 10 ns with ``scan_en``
held at 1. Every flop is rising-edge with a synchronous reset, because ASAP7 scan flops have no
asynchronous set or reset. Only ring data crosses between the domains, always inside
``pf_ring_node``. The crossings are bounded by a maximum delay of 1.0 ns in the constraints, and
their hold checks are removed, since the clocks have no phase relation.

The top's clock tree keeps every port register of a level within 5% of the period (50 ps) of their
mean arrival at every corner. The port budgets count from that mean, so insertion delay does not
eat into them, and only this spread does.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released with no relation
to either clock. Each enters its own domain at the top through a two-flop synchronizer
(``pf_sync2``), is registered once more per slice and drives the slice's pin. The slice registers it
once again at its pin and uses that as its synchronous reset. So a slice leaves reset two cycles of
its clock after the top's logic does, never earlier.

A core reset alone resets every core-domain flop of both levels:

* queues, skids, staging and channel queues empty, and demands and candidates in flight are lost,
* credit pools go to 0, and each slice runs its tag clear and then returns its credits,
* ``CHAN_CFG`` returns to its reset value with ``limit = 0``, so the ports are closed, and the
  outstanding counts go to 0,
* counters, ``CTRL`` and ``STATUS`` return to their reset values,
* the ring side keeps running, and a node answers every access with ``ack = 1, error = 1`` while
  it sees its core domain in reset, and completes an access already handed over with the error.

By our count the first demand is granted about 136 core cycles after the release of
``core_rst_n``. Four cycles pass before the slices' logic leaves reset, 128 go to the tag clear, and
a few more bring the first credit to the pool. ``dmd_ready`` rises about three cycles after the release, so demands
offered earlier wait in the skids.

A ring reset alone clears the ring-side state of every node, the ring pin registers and any flit in
flight. The core domain keeps running, with demand and prefetch traffic unaffected and registers
keeping their values. A core domain whose request falls during a ring reset drops its acknowledge.
An access whose flit was lost may or may not have been performed, and the master repeats it.

No port accepts a transfer while the logic behind it is in reset:

* ``dmd_ready`` is low while the core domain of the top is in reset,
* the prefetch ports issue nothing, because the limit is 0 until software writes it, and credit
  returns during the reset are ignored,
* a ring node whose core domain is in reset answers with an error and performs nothing, and the
  ring pins ignore all input while the ring domain is in reset, with ``ring_out_valid`` held low.

Scan
----

Every flop except the synchronizers' first stages (``stage1_q``) is a scan flop. Chains are split by
clock domain, so a chain never crosses between core and ring flops. Each slice has two core chains
and one ring chain (3i and 3i+1 core, 3i+2 ring for slice i), and the top has two core chains (24,
25) and one ring chain (26), 27 chains in all on ``scan_in[26:0]`` and ``scan_out[26:0]``. The first
stages stay out of every chain, so no chain starts or ends on a flop that may be metastable.
``scan_en`` drives the test enable of every clock gate, which holds the gates open during shift.
Chains are stitched by location after the first global placement. In the RTL ``scan_out`` is tied
to 0 and ``scan_in`` is unread. The chain lengths come from the first synthesis, and the scan shift
simulation shifts a pattern through every chain.

Clock gates (``pf_clock_gate``, an ``ICGx1_ASAP7_75t_R`` inside) cover the queues, the L2 to L4
registers, the candidate output registers and the staging and channel queues.

Floorplan
=========

Die
---

The die is a rectangle of about 570 x 285 um, twice as wide as tall. The figures below are the first
cut, derived from the planned slice size, and are re-derived after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - region
     - extent (x, y in um)
     - holds
   * - south strip
     - 0 to 570, 0 to 45
     - top logic and the east-west wiring
   * - west column
     - 0 to 40, 45 to 285
     - ``ring_head``, scan and reset logic
   * - lower row, slices 0 to 3
     - x = 40 + 134 i, y = 45, each 122 x 112
     - west to east
   * - channel between rows
     - 40 to 564, 157 to 169
     - drops to the upper row's pins
   * - upper row, slices 4 to 7
     - x = 40 + 134 (i-4), y = 169, each 122 x 112
     - west to east
   * - east and north margins
     - 564 to 570, and 281 to 285
     - top cells and grid

Channels between slices are 12 um wide, the limit of the specification. No slice touches the south
edge. The top has only vertical M7 over a slice, so the strip carries every east-west wire, and the
upper row's wires run north over the lower row on M7 and drop into the channel between the rows.
Over one slice width there are about 1,900 M7 tracks, and the upper slice above needs about 360 of
them.

The strip follows the pins. Channel ports 0 to 3 sit at the west, ports 4 to 7 at the east, each
port's logic above its own pins. The demand lanes, the clock entry, ``dmd_ingress`` and
``cand_steer`` sit in the middle, so that fewer lanes cross each cut of the strip.

Slice
-----

The slice core is about 122 x 112 um. Each bank's tag and map SRAMs are stacked in one column, tag
at the south end, bank 0 on the west edge and bank 1 on the east edge. The SRAMs have their pins on
one long side, so the bank 0 column is mirrored about the y axis and both columns face their pins
to the middle. The column is 21.6 + 84.0 = 105.6 um tall, which leaves 6.4 um of the 112 um for the
halos at the ends and between the two macros. The pipeline sits between the columns, about 85 um
wide, with L4 midway between the two map SRAMs, each about 42 um from it. All ports are on the
south edge.

About 5% of the free area of the slice is kept for the ECO, as a placement blockage of 8.5 x 21.6 um
beside each tag SRAM on its pin side, where the victim choice sits. The two regions hold 367 um2,
5% of the 7,330 um2 that the slice leaves free at 16 entries (13,664 um2 of core, less 3,530 of
macros and 2,800 of planned cells).

Pins
----

The south edge holds, west to east, channel groups 0 to 3, demand lanes 0 and 1, ``core_clk``,
demand lanes 2 and 3, and channel groups 4 to 7. ``core_clk`` is pin 269 of 537, the middle of the
edge. The west edge holds the resets, the ring and the scan pins. The exact orders are in the
interface specification. The slices have all their 362 pins (360 signals and the two clocks) on
the south edge, on M5, in the middle 90 um.

Power grid and layers
=====================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - level
     - signals
     - power
   * - slice
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M1 to M7, only M7 over slices
     - M8 and M9 mesh, M7 straps down to the slices' M6 pins and the strip's rows

M7 straps over a slice are kept to about 10% of its M7 tracks, because M7 is the top's only
signal layer there. The strap widths and pitches are set by the power grid scripts and judged by
each level's IR check.

Sizes and margins
=================

Figures in this section are planned or derived by hand, and none of them comes from a synthesis,
placement or sign-off run. The first synthesis replaces the planned cell counts and the queue depth, placement
and routing replace the slack and congestion estimates, and each replaced figure then names its run.

Cells and queue depth
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - planned
     - replaced after
   * - slice cells
     - 22,000
     - first synthesis
   * - top cells
     - 14,000
     - first synthesis
   * - total cells as placed
     - about 190,000
     - first placement
   * - ``QUEUE_DEPTH`` (demand and candidate entries per slice)
     - 16
     - set in 8 to 32, even, after the first synthesis
   * - top storage on the candidate path
     - 4,312 flops
     - first synthesis

The top's candidate path holds 16 staging FIFOs of 3 x 43 bits (2,064 flops), eight channel queues
of 4 x 40 bits (1,280), eight port buffers of 2 x 40 bits (640) and eight port registers of 41 bits
(328). The pin registers, skids, launch registers, pools, registers and ring come on top of that.
The peak rate does not depend on the queue depth, because L4 chooses only what fits.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 16 entries
     - 32 entries
   * - map SRAMs, 2 x 16.72 x 84.0 um
     - 2,809 um2
     - 2,809 um2
   * - tag SRAMs, 2 x 16.72 x 21.6 um
     - 722 um2
     - 722 um2
   * - macros per slice
     - 3,530 um2
     - 3,530 um2
   * - cells per slice (planned)
     - 2,800 um2
     - 3,750 um2
   * - slice core at 54% utilization
     - 11,720 um2
     - 13,480 um2
   * - first-cut slice, 122 x 112 um
     - 13,664 um2 (46%)
     - 13,664 um2 (53%)
   * - die, 570 x 285 um
     - 162,450 um2
     - 162,450 um2

The first-cut slice holds 32-entry queues at 54% and shrinks if the first synthesis sets a smaller
depth. Its height follows from the SRAM column (105.6 um) and its width from the two columns plus
the pipeline. The die is four slices and three channels wide (524 um) plus the 40 um west column and
a 6 um margin, and two slices and a channel tall (236 um) plus the 45 um strip and a 4 um margin.

Strip wiring
------------

By hand count the busiest cut of the strip carries about 984 east-west wires. A 30 um strip would
offer about 821 horizontal tracks after derating, and the 45 um strip offers about 1,230, so the cut
is about 80% full. The top's global route gives the measured overflow and congestion map.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - content
     - count
   * - south
     - 4 demand lanes x 42 (valid, ready, 40 address), 8 channels x 46 (valid, 40 address, credit,
       4 occupancy), ``core_clk``
     - 168 + 368 + 1 = 537
   * - west
     - ring 92 (45 in, 45 out, ``ring_clk``, ``ring_rst_n``), ``core_rst_n``, scan 55 (27 in, 27
       out, ``scan_en``)
     - 92 + 1 + 55 = 148
   * - slice south
     - demand 166, candidates 88, credits 4, ring 90, scan 7, resets 2, strap 3, clocks 2
     - 360 signals + 2 clocks

The south edge gives about 1.06 um per pin and the west edge about 1.9 um. A slice's 362 pins at a
pitch of 0.24 um (five M5 tracks) take about 87 um of its 122 um edge.

Latency
-------

The latency counts from the edge at which a demand's handshake happens to the edge at which the
controller samples the ``pf_valid`` of its first prefetch, without contention (queues empty, ports
open, throttle open). The planned count is 12 cycles against the limit of 14.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - what it loads
   * - 0
     - lane pin register (D1), the handshake edge
   * - 1
     - launch registers (D2)
   * - 2
     - slice port registers (S0)
   * - 3
     - tag SRAM read of the bypassed demand (L0)
   * - 4
     - map SRAM read and tag write (L1)
   * - 5
     - map read data register (L2)
   * - 6
     - merged row and stride results (L3)
   * - 7
     - map write and candidate queue (L4)
   * - 8
     - candidate output register, ``cand_valid`` (C1)
   * - 9
     - staging FIFO
   * - 10
     - channel queue
   * - 11
     - port register, ``pf_valid`` asserted
   * - 12
     - controller samples ``pf_valid``

A demand that does not bypass adds the S1 queue write and its wait in the bank queue. The two
cycles of margin cover one added register, for example on the wires to the upper row, with one cycle
left. The bench run ``latency`` measures the figure.

Timing
------

Setup is checked at SS, 0.63 V, 100 C, against the 1.0 ns period, and hold at FF, 0.77 V, 0 C.
Power and IR use TT, 0.70 V, 25 C. Setup uncertainty is 30 ps, hold uncertainty 10 ps, and cells and
nets carry 5% on-chip variation, early and late. The SRAM views are typical only, so every SRAM
delay and check carries a further 10% (clock to output 218 ps becomes 240 ps, setup 50 ps becomes
55 ps) at every corner, and every figure resting on them is an estimate.

Two paths bind. The tables give our estimates by hand at SS, with uncertainty and variation.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - L1: tag read to map read address
     - ps
   * - tag SRAM clock to output, with 10%
     - 240
   * - wires from the SRAM pins into the pipeline
     - 35
   * - 26-bit tag compare and valid, both ways
     - 150
   * - hit and victim choice
     - 55
   * - ``{set, way}`` select and drive to 8 map SRAM address pins
     - 60
   * - map SRAM setup, with 10%
     - 55
   * - 5% variation on 300 ps of cells and wires
     - 15
   * - setup uncertainty
     - 30
   * - total (range 630 to 690)
     - 640

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - L3: merge and stride tests
     - ps
   * - L2 register clock to output
     - 45
   * - in-flight ``{set, way}`` compare and hit
     - 70
   * - select fan-out to 128 bits and merge
     - 110
   * - rotation about the demand line (six mux levels)
     - 200
   * - 32 stride tests
     - 80
   * - wires across the pipeline
     - 80
   * - register setup
     - 25
   * - 5% variation and setup uncertainty
     - 61
   * - total (range 650 to 720)
     - 671

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - L4: nearest pick and map write
     - ps
   * - L3 register clock to output
     - 45
   * - nearest two of 32, limited by the free entries
     - 200
   * - decode of the chosen lines and the demand line into 64 line positions
     - 140
   * - new row select
     - 30
   * - buffers and wires to the map SRAM data pins, about 42 um each way
     - 140
   * - map SRAM setup, with 10%
     - 55
   * - 5% variation and setup uncertainty
     - 58
   * - total (range 650 to 720)
     - 668

L3 and L4 together would take well over one period, so the register between them stays. The slack
of each binding path is about 0.3 ns by these estimates. Placed slack comes from the first placement
of the slice.

The port budgets are these.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - period
     - outside
     - inside
   * - ``dmd_valid``, ``dmd_addr``, ``dmd_ready``
     - 1.0 ns
     - 0.40 ns
     - 0.60 ns
   * - ``pf_valid``, ``pf_addr``
     - 1.0 ns
     - 0.45 ns
     - 0.55 ns
   * - ``pf_credit``, ``pf_occ``
     - 1.0 ns
     - 0.55 ns
     - 0.45 ns
   * - ``ring_in_*``, ``ring_out_*``
     - 5.0 ns
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - 10 ns
     - 4.0 ns
     - 6.0 ns
   * - slice core ports
     - 1.0 ns
     - 0.65 ns (the top)
     - 0.35 ns (the slice)
   * - slice ring ports
     - 5.0 ns
     - 0.65 ns
     - 4.35 ns
   * - slice scan ports (shift)
     - 10 ns
     - 6.5 ns
     - 3.5 ns

All top ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF, with minimum outside delays
of 0. The inside figures include the 30 ps setup uncertainty and the spread of the port registers
about their mean arrival. Every top port register sits in the strip within about 20 um of its pin.
Since inputs may change right at the mean arrival, an input path needs at least the spread plus
the hold uncertainty plus the flop's hold time, and hold buffers on input ports are expected at FF.

Every slice port is registered on both sides. The slice keeps 0.35 ns of each core port, the pin to
its port register or its output register to the pin. The top has 0.65 ns for the wire between the
top's register and the slice pin, up to about 350 um from mid-strip to the outer slices of the
upper row. The slice's ring registers
sit at its pins, so their ports take the same 0.65 ns outside delay. The top times its ring wires
between slices, up to about 530 um from slice 3 to slice 4, against the full 5.0 ns with the
slice's timing views. Flat timing across both levels with extracted parasitics, in all eight slice
contexts, gives the measured figures.

IR drop and power
-----------------

The static drop on each rail is at most 3% of the supply, shared as 1% in the slice and 2% at the
top, because the drops of the two levels add. At TT, 0.70 V, that is 7 mV in the slice and 14 mV at
the top.

SRAM power is taken as 3.0 mW per 256x128 macro and 1.5 mW per 128x64 macro, so a
slice carries 2 x 3.0 + 2 x 1.5 = 9 mW of SRAM and the eight slices 72 mW. The top's IR analysis
counts each slice as one load of that slice's own total power, its SRAMs at these figures plus its
logic at the workload's activity as given by the slice's power run, and the top grid is sized for
eight such loads. Until that run exists we plan 10 mW of logic per slice, so a slice load is about
19 mW and the eight about 152 mW. With the top's own logic planned at 8 mW, the top grid carries
about 160 mW, or 230 mA at 0.70 V, and each slice grid about 27 mA. These are planned figures,
which the slice's power run and the top's IR check with the slice power replace.

Threshold voltages
------------------

At most 35% of the cells of each level may be SLVT. Flops and clock buffers are RVT. SLVT is meant
for the L1, L3 and L4 paths and the port paths. The share per level is reported after the first
synthesis and again after routing.
