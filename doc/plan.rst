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

The rate of four demands per cycle holds for traffic whose consecutive demands on a lane spread
over slices and banks, as the interleaved misses of many cores do. A bank starts at most one
lookup every two cycles and a lane is served in order, so a run of demands on one lane to one slice
and bank proceeds at that bank's rate of one every two cycles, as one hot zone does. The workload
run of the testbench interleaves 32 streams per lane and measured 4,000 demands and 4,177
prefetches per 1,000 cycles against the required 3,960 demands (slice sign-off run on commit
``8677ddb``). The figure is the mean over at least 20,000 cycles of traffic whose streams fall on
the slices and banks evenly or at random. A single window of 1,000 cycles can be lower.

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
     - lane skid of two demands (loaded from the pins at the handshake edge), zone, slice and bank
       hashes of its head
   * - D2
     - top
     - grant against the credit pools, launch registers (per-slice valid mask, the four addresses,
       ``dmd_first``)
   * - launch
     - top
     - one copy of the launch registers per slice column (``g_dmd_launch[0]`` to ``[3]``), placed
       under the column, each driving only slices i and i+4
   * - S0
     - slice
     - port registers for demands, credits and resets
   * - L0
     - slice
     - in the cycle after S0: write up to four demands into the bank queues in grant order, pick the
       bank that may start, then its oldest entry (or the S0 demand by bypass), drive the tag SRAM
       read, return one demand credit of that bank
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
* When both may start and neither started in s-2, bank 0 goes.
* A single hot zone runs at one lookup every two cycles, the rate of its bank.

A demand for a bank whose queue is empty starts in its own L0 cycle, straight from the S0
registers (bypass). It counts as that bank's oldest entry, so the rules above apply unchanged. It
is still written into the queue at the read pointer and popped at the same edge when its bank
starts, so the pointers, the ``STATUS`` counts and the credit return need no special case. Of
several demands for one bank in one cycle, only the first in grant order can bypass.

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
credits per bank, one pulse per cycle on each ``dmd_credit`` bit. ``STATUS[0]`` becomes 1 sixteen
cycles after the edge that writes the last tag row, with the last initial pulse. No demand can
arrive before the first pulse, since the top's pools are empty. Lookups start only after the initial
credit pulses, and demands granted before then wait in their bank queue. Map rows need no clearing,
because a row is read only by a hit, and a hit needs a miss that wrote the row first. The clear also
removes a tag that a reset left between its write in L1 and its map write in L4.

Our SRAM simulation models overwrite on a write and return the old word during a write, and drive
unknown read data when ``ce_in`` was low, as the kit's model does. The kit's own model ORs on a
write and is not used.

Top
===

dmd_ingress
-----------

A lane holds at most two demands waiting for a grant. The skid is loaded from the pins at the
handshake edge, so that ``dmd_ready`` comes from a register. ``dmd_ready`` is low while the core
domain is in reset and while the skid is full. For the head demand of each lane the unit computes
slice and bank. Per slice and bank it keeps a credit pool of 0 to ``BANK_CREDITS``, empty after core
reset.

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

The channel registers live in the ports, so that no register path crosses the strip in one cycle.
Each ``chan_port`` holds its own limit, marks and error bit and applies a write bus that
``ring_head`` drives from registers one cycle after the access, through one relay register per half
of the strip. Reads are answered from registers beside node 8: a second copy of the configuration
written from the same bus, and the outstanding counts, error bits and drop counts, each arriving
through a relay register. The interface specification gives the resulting delays.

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
     - a credit returned by a lookup whose L0 cycle is s can be granted from cycle s+3, so with
       bypass a credit is granted again six cycles after its first grant. With four lanes
       saturating one bank, the 17th grant comes six cycles after the first. 16 credits carry
       up to 2.7 demands per cycle per bank against a bank rate of one per two cycles, and the
       bank queue (depth ``BANK_CREDITS``) never overflows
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

Top clock tree
--------------

The top's ``core_clk`` runs on a planned trunk from the pin to fixed taps, and the tree builder adds only the
leaves below the taps and below each clock gate. The flow builds it with ``TOP_CLOCK_TREE = trunk``
(``flow/scripts/top_clock_trunk.tcl``), and the run record "Top clock trunk: a planned trunk against the
stock tree" judges it against the tree builder's own tree of release 1.0, 7 to 15 buffers deep and 737 ps at
the slow corner after the finish. A root buffer beside the pin feeds two branches:

* the strip branch, an H-tree along the middle of the strip with three levels of two equal arms, ending on
  eight taps an eighth of the die apart, and
* the slice branch, an H-tree in the upper part of the strip with a slice root, one buffer for each pair of
  slice columns and one for each column, which drives the column's lower and upper slice pins.

Each tap has one buffer for the ungated registers of its eighth of the die and, in every eighth that holds
a clock gate, a second one for the gates there. The 80 gates (3,344 registers behind them) lie in eighths 2
to 5 in the placed top. The ring head's 522 core registers in the west column hang on a ninth tap at the
foot of the column, fed from the westmost second-level node. Every place is a rule of the floorplan that the
script finds by query: the root at the ``core_clk`` pin, the strip's middle between the core's south edge
and the slices, taps at (2k+1)W/16 for a die W wide, column buffers under each lower slice's clock pin, and
pair buffers and the slice root at the middle of the columns they feed.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 18 20

   * - level
     - cell
     - place (x in um on the die as built)
     - arms
     - output at SS (ps)
   * - root
     - BUFx16f
     - 291.6, at the pin
     - to the strip root and the slice root
     - 41
   * - strip root
     - BUFx16f
     - 291.6
     - 2 x 145.8 um
     - 86
   * - strip, first level
     - BUFx16f
     - 145.8, 437.4
     - 2 x 72.9 um
     - 161 to 165
   * - strip, second level
     - BUFx16f
     - 72.9, 218.7, 364.5, 510.3
     - 2 x 36.45 um, to the taps
     - 205 to 212
   * - tap and gate tap
     - BUFx12
     - 36.45 + 72.9 k
     - leaves
     - inputs at 212 to 215 without delays
   * - slice root
     - BUFx16f
     - 272.8, 11.9 um below the slices
     - 2 x 120.1 um
     - 88
   * - column pair
     - BUFx16f
     - 152.7, 393.0
     - 2 x 60.0 um
     - 161 to 168
   * - column
     - BUFx16f
     - under the lower slice's pin
     - 3 um to the lower pin, 126 um of M7 to the upper
     - 209 to 220

The places are those on the die of release 1.2, 583.200 um wide. The outputs are those of the routed top of
release 1.1 on extracted wires, whose die was 0.432 um wider (``TOP_CLOCK_TREE = trunk``, run record, attempt
9). The slices' pins come at 212 to 223 ps (lower row) and 228 to 238 ps (upper row), so
the upper row is about 16 ps later, the 126 um of M7 over the lower slice.

The trunk runs on M6 and M7 only, M7 being the only signal layer over a slice, with a non-default rule of
twice the spacing at the layer's least width, so each trunk wire keeps a free track on either side. A rule
of twice the width as well was planned first, but the kit's width table on M6 and M7 allows no width between
0.032 and 0.16 um, and the router wrote every wire of that rule as taper. At most five trunk wires cross any
upright cut of the strip, about 15 of its 860 M6 tracks. Trunk nets are clock nets, and no repair may size,
move or remove their buffers. The leaves use RVT BUFx4, BUFx8, BUFx12 and BUFx16f, in clusters of up to 40
sinks within 80 um, with a skew bound of 40 ps, are estimated on M5 and are routed on M5 to M7. The ring
clock's tree is built first, in a call of its own with the flow's settings (BUFx4, BUFx8 and BUFx12 and the
same skew bound), since in one call with the core clock's leaves it came out a level deeper and spread by
52 ps at the fast corner. Flops and clock gates are RVT: those that placement's repair made
LVT or SLVT go back to RVT ahead of the tree, and LVT and SLVT flops and gates are barred from every later
repair.

A slice's registers are clocked at its pin plus the slice's own insertion delay of 265 ps at SS, and they
must come 20 to 50 ps after the top's mean (``TOP_SLICE_CLOCK_RANGE``). The pins at 212 to 238 ps put the
top's mean at 453 to 457 ps, and no lower. Delay buffers (BUFx4, or BUFx6f and BUFx12 where a BUFx4
overshoots) in front of a tap's buffer or a gate bring every tap and every gate within 10 ps of the aim
(``TOP_CLOCK_TAP_WINDOW``). The aim is the gated registers' mean on the tree's estimate and again on the
global route that the stage keeps. On extracted wires in the timing ECO it is moved later where that puts
the middle of the earliest and the latest slice at the middle of their range, and once more by as much as
the top's mean then missed it. The slices are moved by the aim alone: a delay buffer at a slice pin moved its
slice by 30 to 50 ps, and a smaller or larger column buffer by under 2 ps or the wrong way. The tree's
estimate places the slices' pins 20 to 50 ps later than the routed trunk does, so the earlier stages leave
the slices out.

The targets of the trunk, measured on the routed top by the project's own scripts (``make
check-clock-top`` and ``make check-trunk-ndr``, which read the finish's reports and DEF):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - measured by
   * - ``core_clk`` insertion at SS after the finish at most about 450 ps
     - mean latency of the top's 7,128 registers, ``6_final_clocks.rpt``
   * - every port register within 50 ps of the top's mean, at SS and FF
     - the same report
   * - every slice's registers 20 to 50 ps after the top's mean at SS
     - ``6_final_slice_clocks.rpt``
   * - every top flop and clock gate RVT after every repair
     - ``6_final_clock_figures.rpt``
   * - fewer hold buffers at the top than release 1.0's 5,787
     - the same report
   * - the top's flat setup at SS wider than release 1.0's +3.7 ps (frozen slice) and +3.2 ps (ECO slice)
     - ``make flat-timing`` and ``make flat-timing-eco``
   * - every trunk net keeps at least 90% of its M6 and M7 wire under the rule
     - ``scripts/trunk_ndr.py`` on the routed DEF

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released with no relation
to either clock. Each enters its own domain at the top through a two-flop synchronizer
(``pf_sync2``). The synchronized core reset is registered once per top unit and per slice column,
and once more inside each unit and at each slice pin. Each of these hops is a timed core path of one
cycle, which sign-off times with the rest. The placer puts the synchronizer in the channel between the
slice rows, at about x = 140 to 157 um, and the longest hops run from there to the ends of the strip.
The top's units leave core reset two cycles after the synchronizer, the slice pins two cycles after
it, and the slice logic, behind its own port register, three. ``dmd_ready`` and ``pf_valid`` take
the unit's reset input, a cycle ahead of the unit's copy, so both fall within four core cycles of
the reset pin. The synchronized ring reset drives ``ring_head`` directly and is registered once per
slice pin, and the slice registers it again. A slice therefore leaves either reset after the top's
logic does, never earlier.

A core reset alone resets every core-domain flop of both levels, except the ring nodes' handshake and
answer registers, which follow the request (see below):

* queues, skids, staging and channel queues empty, and demands and candidates in flight are lost,
* credit pools go to 0, and each slice runs its tag clear and then returns its credits,
* ``CHAN_CFG`` returns to its reset value with ``limit = 0``, so the ports are closed, and the
  outstanding counts go to 0,
* counters, ``CTRL`` and ``STATUS`` return to their reset values,
* the ring side keeps running. A node refuses new accesses with ``ack = 1, error = 1`` while it
  sees its core domain in reset, and an access already handed over is answered by the core domain,
  with the error set if it was not performed.

By our count from the RTL, not measured, the first demand is granted about 137 core cycles after
the release of ``core_rst_n``. Five cycles pass before the slices' logic leaves reset, 128 go to the
tag clear, and a few more bring the first credit to the pool. ``dmd_ready`` rises about four cycles
after the release, so demands offered earlier wait in the skids.

A ring reset alone clears the ring-side state of every node, the ring pin registers and any flit in
flight. The core domain keeps running, with demand and prefetch traffic unaffected and registers
keeping their values. A core domain whose request falls during a ring reset drops its acknowledge.
An access whose flit was lost may or may not have been performed, and the master repeats it.

The core side of a node answers every rising edge of its synchronized request once, and keeps that
answer, acknowledge included, until the request falls, through a core reset too. Out of reset it
performs the access and answers with the register's error and read data. In reset it performs
nothing and answers with an error. The ring side ends an access whose request it has raised only on
that acknowledge, so the answer always says what the core domain did, and it never changes while the
ring side can sample it. The ring side's synchronized copy of the core reset lags the reset by two to
three ring cycles and can miss a reset of a few core cycles. It is therefore used only to refuse new
accesses and to drop a held access that has raised no request, and neither leaves anything performed.

After a ring reset, and after the node sees its core domain leave reset, the ring node waits seven
ring cycles before it raises a request. A handshake cut short by a ring reset may still have an
acknowledge on its way, and the wait lets that acknowledge show in the synchronizer first, so it is
never taken for the answer to a new request. An access that arrives in that time is held and
performed afterwards. The node's three synchronizers are not reset for the same reason: each keeps
showing the other domain's present level through a reset of its own domain, so a stale request or
acknowledge is seen as stale and never as a new edge.

No port accepts a transfer while the logic behind it is in reset:

* ``dmd_ready`` is low while the core domain of the top is in reset,
* the prefetch ports issue nothing, because the limit is 0 until software writes it, and credit
  returns during the reset are ignored,
* a ring node performs nothing while its core domain is in reset and answers such an access with
  an error, and the ring pins ignore all input while the ring domain is in reset, with
  ``ring_out_valid`` held low.

Scan
----

Every flop except the synchronizers' first stages (``stage1_q``) is a scan flop. Chains are split by
clock domain, so a chain never crosses between core and ring flops. Each slice has two core chains
and one ring chain (3i and 3i+1 core, 3i+2 ring for slice i), and the top has two core chains (24,
25) and one ring chain (26), 27 chains in all on ``scan_in[26:0]`` and ``scan_out[26:0]``. The first
stages stay out of every chain, so no chain starts or ends on a flop that may be metastable.
``scan_en`` drives the test enable of every clock gate, which holds the gates open during shift.
Chains are stitched by location after a first placement. In the RTL ``scan_out`` is tied to 0 and
``scan_in`` is unread. In the routed slice the core chains hold 1,883 and 1,882 flops and the ring
chain 181 (slice back end, run 2). The scan shift simulation flushed a pattern through all three
slice chains with no miss. The top's chains are not stitched yet.

Clock gates (``pf_clock_gate``, an ``ICGx1_ASAP7_75t_R`` inside) cover the queues, the L2 to L4
registers, the candidate output registers and the staging and channel queues.

Floorplan
=========

Die
---

The die is 583.200 x 291.600 um (170,058.72 um2), exactly twice as wide as tall. The top's floorplan script
sizes it from the routed slice of 108.378 x 111.24 um (run record "Top floorplan and placement").

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - region
     - extent (x, y in um)
     - holds
   * - south strip
     - 0 to 583.200, 0 to 56.16
     - top logic, the clock trunk and the east-west wiring
   * - west column
     - 0 to 40.176, 56.16 to 291.60
     - ``ring_head``, scan and reset logic
   * - lower row, slices 0 to 3
     - x = 40.176 + 120.096 i, y = 56.16
     - west to east
   * - channel between rows
     - y = 167.40 to 179.28
     - drops to the upper row's pins
   * - upper row, slices 4 to 7
     - x = 40.176 + 120.096 (i-4), y = 179.28
     - west to east
   * - east column
     - 508.842 to 583.200
     - top cells only
   * - north margin
     - 290.52 to 291.60
     - grid

The height is the strip (56.16 um), two slices (222.48 um), the channel between the rows (11.88 um)
and 1.08 um of margin. Slice origins step on a grid of 0.432 um across and 2.16 um up, so that every
copy keeps its pins on the top's tracks, and the pitch is rounded down, so the channels between slices
are 11.718 um and between the rows 11.88 um, within the 12 um limit. The slices' clock pins lie 52.52
um from each slice's west edge, at x = 92.70, 212.80, 332.89 and 452.99 um, on the south edges at y =
56.16 and 179.28 um. No slice touches the south edge. The top has only vertical M7 over a slice, so the
strip carries every east-west wire, and the upper row's wires run north over the lower row on M7 and
drop into the channel between the rows. The upright channels between slices, in both rows, are blocked for
cells and hold no taps. Those of the lower row had filled with repair buffers for the upper row's pins, and
those of the upper row lead to no pin.

The script works in database units. The height is rounded up to the 2.16 um row and track grid and the
width is twice the height, 1,350 steps of the 0.432 um grid (10,800 sites). Releases 1.0 and 1.1 had a die
one grid step wider (583.632 um), because the width was rounded in microns and 2 x 291.60 / 0.432 came out a
hair above 1,350 in floating point.

The strip was 45 um at first. Global routing overflowed across its middle (2,503 nets against 2,351
tracks at the busiest cut), so it is 56 um high (run record "Top floorplan and placement").

The strip follows the pins. Channel ports 0 to 3 sit at the west, ports 4 to 7 at the east, each
port's logic above its own pins. The demand lanes, the clock entry, ``dmd_ingress`` and
``cand_steer`` sit in the middle, so that fewer lanes cross each cut of the strip. The four launch
copies sit in the port regions under their slice columns, which leaves the channels above the
middle of the strip to the demand pins' buffers.

Slice
-----

The core is sized from the synthesized netlist. Its height is one SRAM column (21.6 um tag SRAM,
2.16 um gap, 84.0 um map SRAM) rounded up to whole rows, and its width gives 54% utilization for the
cells after the scan swap, the taps and the SRAMs. The die adds 1.08 um on the west, east and north
and 2.16 um on the south, which puts the core edge on both the row and the M4 track grid.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - placed slice, commit ``f846ce3``
     - routed slice, commit ``8677ddb``
   * - core (um)
     - 108.054 x 105.84
     - 106.218 x 108.00
   * - die (um)
     - 110.214 x 109.08
     - 108.378 x 111.24
   * - gap between map and tag SRAM
     - none
     - 2.16 um

The first column comes from the slice floorplan run, the second from the slice sign-off run. The gap
was added in the slice back end, because the router left two M4 spacing faults between the wire to
the map SRAM's lowest pin and the tag SRAM below it when the two abutted.

Bank 0's column stands on the west core edge, mirrored so that its pins face the middle, and bank
1's on the east edge. The tag SRAMs sit flush with the south core edge. The pipeline sits between
the columns, about 73 um wide in the routed slice, with L4 midway between the two map SRAMs.

Two exclusive regions, ``eco_keepout_0`` and ``eco_keepout_1``, are kept for the ECO beside the tag
SRAMs, where the victim choice sits. Each is 18.30 x 21.60 um, 5% of the core area outside the
SRAMs (7,905 um2 in the placed slice), and starts 4.32 um from its tag SRAM's pin edge, which leaves
room for the SRAM pins' buffers. They hold only tap cells through placement and routing. Filler
cells fill them after routing, and the ECO must remove those fillers before it places its cells.

Pins
----

The south edge of the top holds, west to east, channel groups 0 to 3, demand lanes 0 and 1,
``core_clk``, demand lanes 2 and 3, and channel groups 4 to 7, 21 M5 tracks apart. ``core_clk`` is
pin 269 of 537, the middle of the edge. The west edge holds the resets, the ring and the scan pins
on M4. The exact orders are in the interface specification. The slices have all their 362 pins
(360 signals and the two clocks) on the south edge, on M5, two tracks apart, in the order demand
lanes, credits with ``core_rst_n`` and ``core_clk``, candidate lanes, ring with ``ring_rst_n`` and
``ring_clk``, scan and ``slice_id``.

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

Spare cells
===========

Both levels carry spare cells in their base layers, so that a functional fix after tape-out can be made in
the metal layers alone. The flow creates them after global placement
(``flow/scripts/spare_cells.tcl``) and nothing later may use, resize or remove them.

Group
-----

A group holds 17 spare cells and one tie cell, all RVT, chosen for the changes that a fix of this design
needs. The stale-map refresh needed flops, XOR gates, a compare and a multiplexer, and most of the
design's logic is AND-OR and OR-AND terms.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - cell
     - count
     - use in a fix
   * - ``SDFHx1``
     - 2
     - a register bit or a pipeline stage, the design's own scan flop
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a one-bit compare, a parity or a toggle
   * - ``AO22x1``
     - 2
     - a 2:1 multiplexer, with an ``INVx1`` for the select
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - a force or enable term
   * - ``NAND2x1``, ``NOR2x1``, ``OR2x2``
     - 1 each
     - gating and small reductions
   * - ``AND2x2``
     - 2
     - gating and small reductions
   * - ``INVx1``
     - 2
     - a polarity or a select
   * - ``BUFx2``
     - 2
     - a repeater or a driver for a long leg
   * - ``TIELOx1``
     - 1
     - the group's tie-off

A group is 8.32 um of cell width, 2.25 um2, laid out in three rows at its place. Its leakage is about
2.5 nW at TT (Liberty), so the groups add no measurable power or IR drop.

Every input of a group's cells is tied to its ``TIELOx1`` and every output is left open, so each gate's
output is constant and drives nothing. A fix first takes an input off the tie net and then wires it.

The spare flops' clock pins are on the level's core clock, and the tree builder clocks them with the other
registers. A fix then needs no clock wiring, and the flop's clock arrival is already balanced. Each flop
adds a 0.48 fF clock pin and about 1 uW of clock power at 1.0 GHz, about 0.3 mW over the whole die for 262
flops. The tree gains 0.6% more sinks in a slice and 0.9% at the top, which the tree builder absorbs in its
leaves. Their data, scan input and scan enable pins are tied low, so they start no timing path and need no
hold buffer. A fix in the ring clock domain must move a flop's clock pin to a ``ring_clk`` leaf.

The spare flops join no scan chain, so the chain lengths and the scan flush stay as they are. A fix that
takes a spare flop stitches it into a chain by metal (see below). The floorplan check leaves spare flops out
of its chain count.

Spares are named ``spare_NN_KIND_K`` with the group's tie cell ``spare_NN_tielo`` and tie net
``spare_NN_tie``, so that a later ECO and the frozen check can find them by pattern. The gates and the tie
nets are marked ``dont_touch`` at once, and the flops once the clock tree is built, because the tree
builder refuses to clock a ``dont_touch`` flop.

Count and places
----------------

We aim at 1% of each level's placed standard cells and allow at most 2%. Release 1.1 placed 20,372
standard cells in a slice and 47,876 at the top (taps and fillers aside), so a slice takes 12 groups (216
cells, 1.06%) and the top 35 groups (630 cells, 1.32%). The top takes more than 1%, because its cells are
spread over a strip 583 um long and two columns 234 um high. The spares are counted apart from the design's
cells in the cell accounts.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - level and area
     - groups
     - area
   * - slice
     - 3 x 4
     - the rows between the two SRAM columns, 68.4 x 108 um
   * - top, strip
     - 13 x 2
     - the strip below the slices, 583 x 55 um
   * - top, west column
     - 1 x 6
     - west of the slices, 39 x 234 um
   * - top, east column
     - 1 x 3
     - east of the slices, 74 x 234 um, which holds few cells

Each group starts at the centre of its cell of a lattice over the area and moves three times to the centre
of the placed cells nearest to it, so that the groups follow the logic. At the top a group moves at most a
quarter of the lattice's pitch from its start along either axis. Without that bound, two groups of the top's
west column closed on one cluster and left a gap of 69 um, where the repeaters that repair adds later at the
west pins stood 61.2 um from a group. The slice's moves stay unbounded. Bounded, they reached 37.5 um
against 43.1, but they moved the slice's spare flops on its clock tree and its own insertion delay fell from
277.4 to 266.5 ps. That put six slices' registers less than the clock plan's 20 ps after the top's mean,
and the top's trunk balance can hold the top's registers later but not bring them earlier. The
group then takes the nearest place, on a 1 um grid at least 8.64 um inside its area, outside these:

- the ECO room, ``eco_keepout_0`` and ``eco_keepout_1``, with 2.16 um around them,
- the SRAMs and their halos, with 2.16 um around them,
- the slices and the channels between them, at the top,
- the clock trunk, at the top: the rows of the H-tree and its clock-gate taps in the middle of the strip,
  with two rows and 2.16 um on either side, the upper 16.2 um of the strip, where the slice branch and the
  drops to the slices' pins stand, the 8.64 um around the clock pin where the root stands, and the lowest
  8.64 um above the strip, where the west column's tap stands.

Reach
-----

A fix through a spare adds two legs of wire, from the logic to the group and back. We allow 50 ps of wire
delay a leg at SS, 5% of the cycle. Every spare's output drives about 3.2 kOhm at SS: the Liberty tables of
``INVx1``, ``NAND2x1``, ``AO22x1``, ``XOR2x1`` and ``BUFx2`` all rise by 3.2 ps/fF between 23 and 46 fF. The
flow's signal wire is 0.032 kOhm and 0.173 fF a micron. A leg of L um driven at 3.2 kOhm then takes

    t = 3.2 x 0.173 x L + 0.032 x 0.173 x L^2 / 2 = 0.554 L + 0.0028 L^2 ps,

which is 50 ps at 67 um. We hold every logic cell and flop (taps, fillers and decaps aside) within 60 um
(Manhattan) of the centre of its nearest group, at both levels, which costs at most 43 ps for the leg back
from a spare. The leg out is driven by the design's own gate. From an x1 gate it costs the same, but the
design also has ``INVxp33`` cells, whose 19 kOhm make a 60 um leg about 210 ps.

Cells between the slices can't have a group beside them. The channels between the upper slices lead to no
pin and are blocked for cells, as those between the lower slices are, so the cells between the slices stand
in the channel between the rows. Its north edge is 179.3 um up and the strip's
upper groups stand at most 40 um up, 139 um lower, and half the strip's lattice pitch adds 22 um along the
strip. We hold these cells within 180 um of a group, which leaves 19 um for the groups' moves to their
cells. Their legs run on M7 over the lower slices (0.0125 kOhm and 0.147 fF a micron), about 115 ps a leg at
180 um and 3.2 kOhm.

The groups are placed before repair, the clock tree and hold repair add their cells, so the limits are held
by the floorplan check on the placed layouts, the routed top and the routed slices, frozen and ECO, and not
by the placement rules alone.

What a fix can carry
--------------------

- A fix through one spare gate costs two legs and the gate, about 110 ps at SS with 60 um legs, and the
  spares are RVT, since a threshold voltage can't be changed in metal. A fix on a path with less setup
  slack than that, such as the slice's L1, L3 and L4 paths or the top's port paths read flat, needs a new
  base. A fix between the slices needs about 260 ps.
- A slice holds 24 spare flops, 12 groups of two, and the top 70. A change the size of the stale-map refresh,
  with 15 new flops per bank, needs new cells in a base-layer ECO, as the refresh had.
- A constant 1 comes from the output of a spare ``INVx1``, ``NAND2x1``, ``NOR2x1`` or ``XNOR2x1`` whose
  inputs stay tied.
- A spare flop taken into use is stitched into the scan chain of its clock domain by metal, from a
  neighbour's ``QN`` to its ``SI`` and from its ``QN`` to the next ``SI``, so that scan stays full. The new
  link's hold is checked at FF in shift mode, and a ``BUFx2`` of the group serves as the hold cell where it
  is short. A flop moved to ``ring_clk`` joins the slice's ring chain (chain 2 of the slice).

Flow and checks
---------------

- The spares are created at the end of global placement, after the scan chains have been stitched on the
  first placement, so no chain takes a spare flop. Their tied pins are constants, so they add no
  unconstrained endpoint, and the placed layout that continuous integration builds holds them.
- The stale-map refresh ECO's plan leaves every ``spare_*`` instance out of its net matching and its sweep
  of unloaded gates, so it neither uses nor removes a spare. Its patch puts its cells in the ECO room, where
  no spare stands, and its finish leaves the spares' ``dont_touch`` as it found it.
- The requirements ask that every cell serves the function. The spares serve later fixes and no function
  of the frozen design, and we count them apart from the design's cells. Their outputs are unconnected and
  their flops have no partner in the RTL, and the sign-off command's structure and equivalence checks judge
  them as they stand (run record "Release 1.2").

Sizes and margins
=================

Each figure in this section names the run that made it. The planned figures that runs have
replaced are kept beside them. Figures that rest on the SRAM views are estimates, because the views
are typical only.

Cells and queue depth
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - item
     - planned
     - measured
     - run
   * - ``QUEUE_DEPTH`` (demand and candidate entries per slice)
     - 16, set in 8 to 32
     - 32
     - first synthesis, set in commit ``f846ce3``
   * - slice cells, synthesized
     - 22,000
     - 14,547
     - slice sign-off run, commit ``8677ddb`` (14,472 at ``de7a228``)
   * - slice cells, routed
     - 
     - 19,252
     - slice sign-off run, taps, fillers and decaps aside
   * - top cells, synthesized
     - 14,000
     - 30,831
     - top placement after the RTL changes, commit ``9bf6b8e``
   * - top cells, placed
     - 
     - 46,011
     - same run, with the placer's slew and capacitance repair only
   * - total, synthesized
     - 
     - about 147,000
     - eight slices and the top, as above
   * - total, slices routed and top placed
     - about 190,000
     - about 200,000
     - as above
   * - top storage on the candidate path
     - 4,312 flops
     - 4,776 registers
     - first synthesis

A slice grows by about 250 cells per queue entry, so no accepted depth comes near the planned 22,000
cells, and 32 is the depth nearest it. The top is about twice its plan, and ``cand_steer`` alone
holds 16,629 cells and 3,696 registers (first synthesis). Both levels take the measured counts,
which are neither padded nor cut. From synthesis to the routed slice the count grows by about 4,700
cells, mostly hold buffers on the scan links (2,182 at the clock tree and 646 at global route in the
slice back end's run 2) and repair buffers. The placed top's repair added about 15,700 buffers on the
long strip wires. The top's clock tree, hold repair and routing are not yet counted.

The peak rate does not depend on the queue depth, because L4 chooses only what fits.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - item
     - area (um2)
     - run
   * - map SRAMs, 2 x 16.72 x 84.0 um
     - 2,809
     -
   * - tag SRAMs, 2 x 16.72 x 21.6 um
     - 722
     -
   * - macros per slice
     - 3,531
     -
   * - slice cells and taps at the floorplan
     - 2,685
     - slice floorplan run
   * - slice core, 108.054 x 105.84 um
     - 11,436 (54.0%)
     - slice floorplan run
   * - cells, taps and SRAMs placed
     - 6,359 (55.6%)
     - slice floorplan run
   * - cells, taps and SRAMs routed
     - 6,680 (58%)
     - slice back end, run 2
   * - slice die as routed, 108.378 x 111.24 um
     - 12,056
     - slice sign-off run
   * - die, 583.200 x 291.600 um
     - 170,059
     - floorplan script, release 1.2

Strip wiring
------------

By hand count the busiest cut of the strip carries about 984 east-west wires. The top's global route
counted 2,503 nets across the middle of a 45 um strip against 2,351 tracks and overflowed, so the strip
was made 56.16 um high, after which every gcell edge stayed within its tracks (run record "Top back
end: placement repair, scan, clock tree and global route"). The placer's congestion estimate of the top
is highest over ``cand_steer`` in the middle of the strip and along the channel between the rows.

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

The floorplan check passed on the placed DEF of both levels: 537 south pins in the controller order
and 148 west pins at the top, 362 of 362 slice pins on the slice's south edge.

Latency
-------

The latency counts from the edge at which a demand's handshake happens to the edge at which the
controller samples the ``pf_valid`` of its first prefetch, without contention (queues empty, ports
open, throttle open). The limit is 14 cycles. The plan counted 12. The launch copies added one
register, so the count is 13, of which the top holds six registers (D1, D2, the launch copy,
staging, channel queue, port register) and the slice seven (S0, the tag SRAM read of L0, L1, L2,
L3, L4, C1).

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
     - launch copy of the slice's column (``g_dmd_launch[i]``)
   * - 3
     - slice port registers (S0)
   * - 4
     - tag SRAM read of the demand, by bypass from S0 (L0)
   * - 5
     - map SRAM read and tag write (L1)
   * - 6
     - map read data register (L2)
   * - 7
     - merged row and stride results (L3)
   * - 8
     - map write and candidate queue (L4)
   * - 9
     - candidate output register, ``cand_valid`` (C1)
   * - 10
     - staging FIFO
   * - 11
     - channel queue
   * - 12
     - port register, ``pf_valid`` asserted
   * - 13
     - controller samples ``pf_valid``

The testbench's ``latency`` run measured 13 cycles (slice sign-off run, commit ``8677ddb``). A
demand that does not bypass adds its wait in the bank queue. One cycle of margin is left.

Timing
------

Setup is checked at SS, 0.63 V, 100 C, against the 1.0 ns period, and hold at FF, 0.77 V, 0 C.
Power and IR use TT, 0.70 V, 25 C. Setup uncertainty is 30 ps, hold uncertainty 10 ps, and cells and
nets carry 5% on-chip variation, early and late. The SRAM views are typical only, so every SRAM
delay and check carries a further 10% (clock to output 218 ps becomes 240 ps, setup 50 ps becomes
55 ps) at every corner, and every figure resting on them is an estimate.

Two paths were expected to bind: L1 (tag read, 26-bit compare, hit and victim choice, map read
address) and L3 to L4 (merge, rotation and stride tests in L3, nearest pick and map write in L4). We
estimated about 640 ps for L1 and about 670 ps each for L3 and L4 by hand. L3 and L4 together would
take about 1.1 ns, so the register between them stays. The slice's measured slack is this.

.. list-table::
   :header-rows: 1
   :widths: 40 22 12 26

   * - path
     - stage
     - slack (ps)
     - run
   * - L4 stride choice to map SRAM write data
     - placed, ideal clocks
     - +51.3
     - slice floorplan run
   * - bypass pick from S0 into L1
     - placed, ideal clocks
     - +52.9
     - slice floorplan run, ``de7a228``
   * - tag SRAM address
     - placed, ideal clocks
     - +117.8
     - slice floorplan run, ``de7a228``
   * - worst ``core_clk`` setup
     - routed, extracted
     - +91.4
     - slice back end, run 2
   * - worst setup, SS (``LOOKUPS`` counter)
     - signed off
     - +40.5
     - slice sign-off run
   * - worst hold, FF
     - signed off
     - +9.3
     - slice sign-off run

The paths into and out of the SRAMs are estimates. The top's placed worst slack is -190.1 ps, on
register-to-register hops of 200 to 300 um along the strip (top placement after commit ``9bf6b8e``).
Flat timing across both levels has not been run.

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
top's register and the slice pin. The launch copies sit under their slice column, so no launch wire
crosses the strip. The slice's ring registers sit at its pins, so their ports take the same 0.65 ns
outside delay. The top times its ring wires between slices, up to about 530 um from slice 3 to
slice 4, against the full 5.0 ns with the slice's timing views. The ``slice_id`` strap is a constant
tie, so it has no budget and no hold check, and its paths into the ring node are bounded at 1.0 ns
from the pin without clock latency. A budget from the mean clock arrival would charge the slice's
insertion delay against that bound.

In the routed slice the insertion delay of ``core_clk`` is 265 ps at SS and 139 ps at FF (slice back
end, run 2), and the port registers lie within 24.4 ps of their mean arrival at SS (slice sign-off
run, limit 50 ps).

IR drop and power
-----------------

The static drop on each rail is at most 3% of the supply, shared as 1% in the slice and 2% at the
top, because the drops of the two levels add. At TT, 0.70 V, that is 7 mV in the slice and 14 mV at
the top.

SRAM power is specified as 3.0 mW per 256x128 macro and 1.5 mW per 128x64 macro. The top's IR
analysis counts each slice as one load of that slice's own total power from its sign-off run, and
the top grid is sized for eight such loads.

The slice's sign-off run on commit ``8677ddb`` gives 22.9 mW at TT on the workload run's activity,
an estimate. The four SRAMs take 20.3 mW of it, which the sign-off forms from the specified 9 mW and
the 11.3 mW that the kit's typical SRAM views give, and the logic and clock take 2.5 mW (10 mW was
planned). The eight slices draw about 183 mW. With the top's own logic still planned at 8 mW, the
top grid carries about 191 mW, or 273 mA at 0.70 V, and each slice grid about 33 mA. The same run
gives a static drop of 0.31% (2.15 mV) on VDD in the slice against its 1% share. The top's IR check,
fed at the bump plan of the integration notes, gives 0.51% on VDD and 0.38% on VSS against its 2% share
(``runs/signoff_top.rst``).

Threshold voltages
------------------

At most 35% of the cells of each level may be SLVT. Flops and clock buffers are RVT. SLVT is meant
for the L1, L3 and L4 paths and the port paths. The first synthesis gave 2.6% SLVT in the slice and
11.3% in the top, and the placed top after the RTL changes holds 7.1%. After routing, the slice holds
1.0% and the top 20.5% (``make signoff`` of ``1ace960``), since the top's timing repairs and ECO chose
SLVT on the strip's long paths (``make check-slvt``). The same repairs made 336 of the top's 7,400 flops
and clock gates LVT or SLVT, against the plan's RVT flops, because the top's flow does not bar those
cells from repair. The planned clock trunk bars them after placement and keeps every flop and clock gate
RVT (section "Top clock tree").

Stale-map refresh ECO
=====================

After RTL freeze the slice gains stale-map refresh: on one tag miss in 128, with ``CTRL[7]`` set,
the victim becomes pseudo-random instead of the older way. A zone whose tag keeps winning the age
order no longer holds its set for good, so a stale map gets replaced. The interface specification
("Stale-map refresh") gives every rule the bench checks. This section covers how the change is
built into the frozen slice.

Logic
-----

Each ``pf_lookup_tag`` gains a 7-bit miss count and an 8-bit shift register. Both load only on a
miss, which L1 knows after the compare, and they act on the bank's next miss, at least two cycles
later under the slot rule. The compare's result therefore never feeds the victim choice of its own
lookup through new logic. In the victim rule only the age term changes: ``age1 > age0`` becomes
``refresh ? r : age1 > age0``, where ``refresh`` is the AND of the count's all-ones detect and
``refresh_en``, and ``r`` is bit 0 of the shift register, all from registers. That is one 2:1
select on the age side of the way choice, which settles well before the 26-bit tag compare (5-bit
compare against 26-bit compare and the hit OR). ``refresh_en`` is read in the miss's own L1 cycle,
not latched at an earlier miss, so a write of the bit acts on the next refresh miss.
``CTRL[7]`` already exists as ``spare_q`` in ``pf_slice_regs``, and the ECO wires it to both banks
as ``refresh_en``.

By count, each bank adds 15 flops, an incrementer, an all-ones detect, the feedback XOR and the
select, about 45 cells, so about 90 cells for the slice before the cones they feed are counted. The
new flops are scan flops with a synchronous reset like the rest, stitched into the slice's core
chain that passes the keep-out of their bank, and clocked by a new leaf buffer in the keep-out, a twin of
the nearest leaf buffer of the routed tree fed from the same net.

The function of every gate downstream of the way select changes (64 tag write-back bits and the
map read address per bank), so a copy of their cones would add and remove about 140 cells per
bank. The ECO instead reconnects at the frozen net that carries the age order or the way choice and
keeps everything downstream of it.

The frozen RTL, bench and model stay as they are. The change is a set of patches in ``eco/``,
which ``make`` applies to a copy of the tree under ``build/eco/``.

Layout
------

The ECO starts from the frozen slice's routed database. The patched RTL is synthesized with the
frozen slice's script, and the ECO copies into the database the fan-in cones of the registers and
SRAM pins whose function changed. Where a net of the new cone has an equivalent net in the frozen
database (same function of the same registers, SRAM outputs and ports), the frozen net is reused,
so only logic that computes something new is added. Gates of the frozen database that lose every
load are removed. The new cells go into ``eco_keepout_0`` (bank 0) and ``eco_keepout_1`` (bank 1)
beside the tag SRAMs, after the fillers there are removed, and only the touched nets are routed
again. Outline, pins, pin order and every cell outside the change stay in place, and the top is not
edited.

The specification allows the change to touch under 2% of the slice's instances. The routed slice
holds 20,372 logic cells, 4 SRAMs and 28,207 taps, fillers and decaps (frozen layout). We count
added, removed, resized and moved instances of the netlist (logic cells and SRAMs) from the sign-off
command's frozen figures, against the netlist's 20,376 instances, so the change may touch at most
407. Fillers and decaps are physical only. The ECO removes those where its cells go and fills the
gaps again, and we count them apart, outside both the share and its base.

Sign-off
--------

The ECO slice and the top that holds it have their own sign-off configurations with the same
locked limits: ``signoff/pf_slice_eco.toml`` and ``signoff/oxlip_pf_eco.toml``. Each has a frozen
table with the frozen routed database as its start. The slice keeps pins, pin order and outline,
and placement with the ECO's cells excepted by name. The top keeps its netlist, placement, pins
and outline. The equivalence checks compare the ECO slice with the patched RTL.

Own checks
==========

The sign-off command judges each level whole, but two targets of this specification are outside
what it measures: the SLVT share and the pin order at the top's edges. Small scripts of ours hold the
layout to them. Each prints one line per item and ends with PASSED or FAILED, and a file that it
cannot read or parse fails it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - check
     - what is measured
     - limit
     - make targets
   * - SLVT share
     - Standard cells in the level's final DEF, by flavour. Every core cell of the kit's libraries
       counts, tie cells included. Taps, fillers and decaps are physical only and are left out, and
       so are the macros (the SRAMs, and the slices at the top).
     - at most 35% SLVT at each level
     - ``check-slvt-slice``, ``check-slvt-top``, bad case ``check-slvt-bad``
   * - pin order
     - The top's south pins from west to east and west pins from south to north, part of the
       floorplan check. The expected order is read from the pin order tables of the interface
       specification, and a row that the script cannot read fails the check.
     - exact order
     - ``check-floorplan-top``, bad case ``check-pin-order-bad``

The bad cases must fail. For the SLVT share they are a copy of the routed slice with enough RVT and
LVT logic cells renamed to their SLVT twins to reach 36%, and a DEF that does not exist. For the pin
order, a copy of the placed top with its pins moved into the specified order must pass both orders.
The same copy with south pins 2 and 3 swapped must fail, and so must a copy of the interface
specification whose west table lacks a row.

The spread of the port registers' clock arrival (every port register within 5% of the period of
their mean) is measured by the sign-off command's clocks check, at each level, mode and corner, so
we keep no script for it. No check of ours measures it across the two levels.

The checks gave the following on the databases at hand (``make check-slvt-slice``,
``check-slvt-top`` with ``CHECK_TOP_DEF`` set to the placed top, and the floorplan check on the
same placed top, scripts of commit ``94ada49``). The top had not been routed, so its figures are
those of the placed database, before clock tree and timing repair after placement.

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - check
     - database
     - measured
     - result
   * - SLVT share
     - routed slice
     - 197 SLVT of 20,372 cells (1.0%), RVT 96.9%, LVT 2.1%
     - pass
   * - SLVT share
     - placed top
     - 5,964 SLVT of 45,316 cells (13.2%), RVT 66.2%, LVT 20.6%
     - pass
   * - pin order
     - placed top
     - 512 of 537 south pins and 144 of 148 west pins out of place
     - fail

The pin order fails because the layout and the interface specification disagree. The layout places
every bus with its lowest bit first, and on the west edge puts the scan pins of the lower slice row
and of the top below the ring pins and those of the upper row above them. The tables give the
highest bit first, and the ring pins below all scan pins in chain order. One of the two must
change before the top is routed.
