================================
Oxlip-PF interface specification
================================

This is what the block shows at its pins and registers: the top ``oxlip_pf``, the partition
``pf_slice`` that it instantiates eight times, the register ring and every register. The design
behind it is in the Oxlip-PF specification.

All flops sample on the rising edge of their clock. A transfer on a valid and ready pair happens at
an edge where both are 1. A pulse is high for exactly one cycle per event. Addresses are 40-bit line
addresses (byte address / 64). Vectors are flat, with lane, channel or chain n in bits
``[w*n+w-1 : w*n]`` for a field of w bits.

Top ports
=========

Clock ``core`` is ``core_clk`` (1.0 ns), ``ring`` is ``ring_clk`` (5.0 ns). In scan shift both run
at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 8 8 22 32

   * - port
     - dir
     - width
     - clock
     - edge
     - reset behaviour
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     -
     - core clock, middle of the south edge
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     -
     - ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - none
     - west
     -
     - core reset, active low, asserted and released at any time, synchronized inside
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - west
     -
     - ring reset, as ``core_rst_n``
   * - ``dmd_valid``
     - in
     - 4
     - core
     - south
     - ignored while ``dmd_ready`` is 0
     - lane l offers a demand
   * - ``dmd_ready``
     - out
     - 4
     - core
     - south
     - 0 within four core cycles of ``core_rst_n`` falling, until about four after it rises
     - lane l can take a demand, from a register
   * - ``dmd_addr``
     - in
     - 160
     - core
     - south
     -
     - lane l line address in ``[40l+39:40l]``
   * - ``pf_valid``
     - out
     - 8
     - core
     - south
     - 0 within four core cycles of ``core_rst_n`` falling, then until ``CHAN_CFG[c]`` limit is
       written
     - channel c prefetch request, one pulse per request, from a register
   * - ``pf_addr``
     - out
     - 320
     - core
     - south
     - not reset, meaningful only with ``pf_valid[c]``
     - channel c line address in ``[40c+39:40c]``
   * - ``pf_credit``
     - in
     - 8
     - core
     - south
     - ignored in core reset
     - channel c returns one prefetch slot, one pulse per slot
   * - ``pf_occ``
     - in
     - 32
     - core
     - south
     - ignored in core reset
     - channel c controller occupancy 0 to 15 in ``[4c+3:4c]``, a level sampled every cycle
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_error``
     - in
     - 1 each
     - ring
     - west
     - ignored in ring reset
     - incoming flit
   * - ``ring_in_addr``
     - in
     - 9
     - ring
     - west
     - ignored in ring reset
     - node in ``[8:5]``, register index in ``[4:0]``
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - west
     - ignored in ring reset
     - write data, or read data once acknowledged
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_error``
     - out
     - 1 each
     - ring
     - west
     - 0 within four ring cycles of ``ring_rst_n`` falling, until the reset ends
     - outgoing flit, from registers
   * - ``ring_out_addr``
     - out
     - 9
     - ring
     - west
     - 0 in ring reset
     - as ``ring_in_addr``
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - west
     - 0 in ring reset
     - as ``ring_in_data``
   * - ``scan_en``
     - in
     - 1
     - none
     - west
     -
     - 0 in functional mode, 1 in shift, test enable of every clock gate
   * - ``scan_in``
     - in
     - 27
     - per chain
     - west
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 27
     - per chain
     - west
     - last flop of the chain
     - chain outputs, tied to 0 in the RTL

Chains 3i and 3i+1 hold the core flops of slice i and chain 3i+2 its ring flops. Chains 24 and 25
hold the top's core flops and chain 26 its ring flops. A chain is clocked by the clock of its flops.

Pin order
---------

The south edge holds 537 pins, numbered 1 to 537 from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - pins
     - group
     - order inside the group, west to east
   * - 1 to 184
     - channels 0 to 3
     - per channel c, 46 pins from 1 + 46c: ``pf_valid[c]``, ``pf_addr`` bits 40c+39 down to 40c,
       ``pf_credit[c]``, ``pf_occ`` bits 4c+3 down to 4c
   * - 185 to 268
     - lanes 0 and 1
     - per lane l, 42 pins from 185 + 42l: ``dmd_valid[l]``, ``dmd_ready[l]``, ``dmd_addr`` bits 40l+39
       down to 40l
   * - 269
     - clock
     - ``core_clk``
   * - 270 to 353
     - lanes 2 and 3
     - per lane l, 42 pins from 270 + 42(l-2), as lanes 0 and 1
   * - 354 to 537
     - channels 4 to 7
     - per channel c, 46 pins from 354 + 46(c-4), as channels 0 to 3

The west edge holds 148 pins, numbered 1 to 148 from south to north.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - pins
     - order
   * - 1 to 3
     - ``core_rst_n``, ``ring_rst_n``, ``ring_clk``
   * - 4 to 48
     - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_error``, ``ring_in_addr`` bits 8
       down to 0, ``ring_in_data`` bits 31 down to 0
   * - 49 to 93
     - ``ring_out_*`` in the same order
   * - 94
     - ``scan_en``
   * - 95 to 148
     - ``scan_in[n]``, ``scan_out[n]`` for n = 0 to 26

Slice ports
===========

All slice ports are on the south edge of the slice. Every input except the clocks, ``scan_en`` and
the constant ``slice_id`` is registered at the pin (S0), and every output comes straight from a
register. The slice has 360 signal pins and two
clock pins.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 8 24 38

   * - port
     - dir
     - width
     - clock
     - reset behaviour
     - meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     -
     -
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - core
     -
     - synchronous core reset from a top register, registered again at the pin, so the slice
       logic leaves reset one cycle after the pin
   * - ``ring_rst_n``
     - in
     - 1
     - ring
     -
     - synchronous ring reset, as ``core_rst_n``
   * - ``slice_id``
     - in
     - 3
     - constant
     -
     - node number, tied by the top to i for ``u_slice<i>``
   * - ``dmd_valid``
     - in
     - 4
     - core
     - ignored in core reset
     - lane l carries a demand for this slice in this cycle
   * - ``dmd_addr``
     - in
     - 160
     - core
     -
     - lane addresses, broadcast to every slice
   * - ``dmd_first``
     - in
     - 2
     - core
     -
     - first lane of this cycle's grant order
   * - ``dmd_credit``
     - out
     - 2
     - core
     - 0 in core reset and during the tag clear
     - bit b returns one demand credit of bank b
   * - ``cand_valid``
     - out
     - 2
     - core
     - 0 in core reset
     - candidate on lane j
   * - ``cand_addr``
     - out
     - 80
     - core
     - not reset, meaningful only with ``cand_valid[j]``
     - lane j candidate line address in ``[40j+39:40j]``
   * - ``cand_chan``
     - out
     - 6
     - core
     - as ``cand_addr``
     - lane j channel ``chan_of`` in ``[3j+2:3j]``
   * - ``cand_credit``
     - in
     - 2
     - core
     - ignored in core reset
     - bit j: the top freed one staging entry of lane j
   * - ``ring_in_*``
     - in
     - 45
     - ring
     - ignored in ring reset
     - flit from the previous node, fields as at the top
   * - ``ring_out_*``
     - out
     - 45
     - ring
     - 0 in ring reset
     - flit to the next node
   * - ``scan_en``
     - in
     - 1
     - none
     -
     - test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     - per chain
     -
     - chains 0 and 1 core, 2 ring

The top drives ``dmd_valid``, ``dmd_addr`` and ``dmd_first`` of slices i and i+4 from the launch
copy of their column, ``g_dmd_launch[i]``. A flit passes through a slice in three ring cycles: pin
register, node register, output register.

Demand lanes
============

A demand on lane l is transferred at an edge where ``dmd_valid[l]`` and ``dmd_ready[l]`` are both 1.
``dmd_ready[l]`` comes from a register. A lane holds at most two demands waiting for a grant. The
skid is loaded from the pins at the handshake edge, and ``dmd_ready[l]`` is 1 in a cycle that starts
with fewer than two demands waiting. It is 0 during core reset. A lane's demands are processed in
the order in which they were transferred. ``dmd_addr`` of a lane is read only in a cycle where it is transferred.

``dmd_ready`` is 0 from at most four core cycles after ``core_rst_n`` falls. It rises about four
core cycles after ``core_rst_n`` is released. Demands accepted before the slices have cleared their
tags wait in the skids, and the first grant follows the release by about 137 core cycles. Both
release figures are our count from the RTL and were not measured.

Prefetch ports
==============

A channel port has no ready. It asserts ``pf_valid[c]`` for one cycle per request, and the
controller must take every request. Each port keeps an outstanding count, read in ``CHAN_STAT[c]``.
Let ``issue(m)`` be 1 when the port decides in cycle m to send a request, which makes ``pf_valid[c]``
high in cycle m+1, and let ``credit(m)`` be ``pf_credit[c]`` of cycle m-1 (the pins are registered).
Then, with every value taken at the start of cycle m:

* ``outstanding(m+1) = outstanding(m) + issue(m) - (credit(m) and outstanding(m) != 0)``
* ``issue(m)`` needs a candidate in the port's buffer or channel queue,
  ``outstanding(m) < limit(m)`` and an open throttle.
* The throttle reads ``occ(m)``, which is ``pf_occ[4c+3:4c]`` of cycle m-1. It is open when
  ``occ < low``, open only if ``issue(m-1) = 0`` when ``low <= occ <= high``, and closed when
  ``occ > high``. The tests apply in this order, so with ``low > high`` the middle band is empty.
* A credit with ``outstanding(m) = 0`` is dropped and sets ``CHAN_STAT[c]`` bit 8, even when
  ``issue(m)`` is 1.

``pf_valid`` is 0 from at most four core cycles after ``core_rst_n`` falls. ``limit`` resets to 0,
so a port stays closed after every core reset until software writes ``CHAN_CFG[c]``. Credit pulses
during core reset are ignored.

The candidate's channel is ``chan_of(line) = line[4:2] ^ line[7:5] ^ line[10:8]``. The controller
cluster must map lines to channels by the same hash, or prefetches reach the wrong channel.

Credits inside the block
========================

The slice ports carry two credited links. Both counters ignore pulses during core reset, and the
reset restores their values.

* Demand credits. The top keeps a pool of 0 to ``BANK_CREDITS`` per slice and bank, 0 after core
  reset. It grants a demand only from a pool with a credit left (n grants to one pool in one cycle
  need n credits), decrements on the grant and increments on each ``dmd_credit`` pulse. The slice
  pulses ``dmd_credit[b]`` when a lookup of bank b starts in L0, from the queue or by bypass. After
  core reset the slice first clears its tags (128 cycles) and then pulses each ``dmd_credit`` bit
  ``BANK_CREDITS`` times, once per cycle. Lookups start only after the initial credit pulses, and
  demands granted before then wait in their bank queue. The top never sends a demand to a bank whose pool is 0, so
  the slice's bank queue of ``BANK_CREDITS`` entries cannot overflow.
* Candidate credits. The slice keeps a counter per lane that resets to ``STAGE_DEPTH`` (3) and sends
  on lane j only with a credit. The top pulses ``cand_credit[j]`` when it pops that lane's staging
  head, taken into a channel queue or dropped. A send and a returned credit in one cycle leave the
  counter unchanged.

``QUEUE_DEPTH`` is 32 and ``BANK_CREDITS`` 16. ``ID[15:8]`` reads the depth.

Register ring
=============

Flit
----

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - field
     - width
     - meaning
   * - valid
     - 1
     - a flit is present
   * - write
     - 1
     - 1 write, 0 read
   * - ack
     - 1
     - 0 on the way to its node, 1 once answered
   * - error
     - 1
     - set with ack when the access was refused or not performed
   * - addr
     - 9
     - node in ``[8:5]``, register index in ``[4:0]``
   * - data
     - 32
     - write data, or read data in the answer of a read

Nodes 0 to 7 are the slices whose ``slice_id`` equals the number, node 8 is the top's registers, and
nodes 9 to 15 are outside this block. The flit travels from the ring pins through ``ring_head``
(node 8), then slices 0 to 7, and back out through ``ring_head``. A flit that is not for a node, or
already has ack = 1, leaves that node one ring cycle later unchanged. A passing flit crosses 27
ring registers: the pin register, node 8, three per slice and the output register. A flit sampled
from ``ring_in`` at ring edge n is driven on ``ring_out`` from edge n+26. The testbench's
``core_reset`` run measured 26 ring cycles for a flit past every node and 29 for a read of slice 3,
so the handshake at a node adds about three ring cycles.

Master rule
-----------

The chip's ring master sends at most one access at a time and sends the next only after the
previous one has come back on its own ring input. Flits for nodes 9 to 15 leave this block
unchanged. A node that receives a second access for itself while it holds one answers the second at once with
ack = 1 and error = 1. Nothing else about a master that breaks the rule is specified.

Access at a node
----------------

A flit with ack = 0 whose node field matches is taken by the node, which sends valid = 0 downstream
while it holds it.

1. The ring side raises a request to the core domain through a two-flop synchronizer and holds write,
   index and data stable while the request is high.
2. The core domain performs the access once, at the core edge that follows a rising edge of its
   synchronized request. A write updates the register at that edge. A read captures the register's
   value at that edge. Then it raises its acknowledge. If its core logic is in reset at that edge,
   it performs nothing and raises the acknowledge with error = 1. The answer stays unchanged until
   the request falls, through a core reset too.
3. When the ring side sees the synchronized acknowledge, it forwards the flit with ack = 1, error as
   the core domain reported, and for a read the read data (a write keeps its data). It drops the
   request and starts no new one until the acknowledge has fallen again.

For seven ring cycles after a ring reset, and after the node sees its core domain leave reset, the
node raises no request. An access that arrives in that time is held and performed afterwards.

An index with no register is answered with ack = 1 and error = 1 and writes nothing. Every error
answer carries the incoming data unchanged.

Registers
=========

All registers are 32 bits wide and live in the core domain. Bits not listed read 0 and ignore
writes. A write to a read-only register is answered without error and changes nothing, except
bit 8 of ``CHAN_STAT``. Counters are 32 bits, count every event (several in one cycle add up) and
wrap. Every register takes its reset value on core reset and keeps its value through a ring reset.

Slice registers (node = ``slice_id``)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - index
     - name
     - access
     - reset
     - fields
   * - 0
     - ``CTRL``
     - rw
     - 0x0000_0001
     - [0] ``cand_en``: 1 generates candidates, 0 makes every lookup only mark its demand line
       accessed (no stride qualifies). [7] ``spare`` in the frozen design: read and write, no function.
       It is stored and read back so that it stays in the netlist for a later change. In the ECO
       design the same bit is ``refresh_en`` (see "Stale-map refresh").
   * - 1
     - ``STATUS``
     - ro
     - 0x0000_0000
     - [0] tags cleared since the last core reset. [12:8] demand entries waiting in the bank 0
       queue. [20:16] the same for bank 1. [29:24] candidate queue entries.
   * - 2
     - ``LOOKUPS``
     - ro
     - 0
     - lookups started in L0
   * - 3
     - ``HITS``
     - ro
     - 0
     - lookups that found a valid way with their tag
   * - 4
     - ``CANDIDATES``
     - ro
     - 0
     - candidates pushed into the candidate queue, 0, 1 or 2 per lookup
   * - 5
     - ``DROPPED``
     - ro
     - 0
     - qualifying strides among the nearest two of a lookup that found no room in the candidate
       queue, 0, 1 or 2 per lookup
   * - 6
     - ``ID``
     - ro
     - 0x0000_20nn
     - [2:0] ``slice_id``. [15:8] ``QUEUE_DEPTH`` (0x20).
   * - 7 to 31
     -
     -
     -
     - answered with error

``STATUS`` counts only entries written into a bank queue and not yet started. A demand in the port
register or on the bypass is not counted. ``STATUS[0]`` becomes 1 sixteen cycles after the edge
that writes the last tag row, with the last initial pulse.

Stale-map refresh
-----------------

The ECO design adds stale-map refresh to the slice. Everything in this section is absent from the
frozen design. With ``CTRL.refresh_en = 0`` the ECO slice behaves exactly as the frozen slice at
every port and register.

A tag miss is a lookup whose L1 compare finds its tag in neither way of its set. The lookup then
takes the victim way and writes a fresh map row. Each bank keeps its own miss count and its own
pseudo-random source, next to its tag SRAM.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - rule
   * - miss count
     - 7 bits per bank. It counts every tag miss of its bank, whatever ``refresh_en`` holds, and
       wraps from 127 to 0.
   * - refresh miss
     - A miss that finds the miss count at 127 while ``refresh_en = 1`` in its L1 cycle. That is the
       128th, 256th and so on miss of the bank since the last core reset, if the bit is set then. A
       hit never counts.
   * - victim of a refresh miss
     - Way 0 if invalid, else way 1 if invalid, else way ``r``. The age order decides every other
       miss, as in the frozen design.
   * - pseudo-random bit ``r``
     - Bit 0 of an 8-bit linear feedback shift register per bank, polynomial
       x^8 + x^6 + x^5 + x^4 + 1, Fibonacci form: ``lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^
       lfsr[4] ^ lfsr[3]}``. It holds 0x01 after a core reset and advances once on every refresh
       miss, after that miss has used it, whichever way the miss took. Its period is 255 refresh
       misses, and its first bits are 1, 0, 0, 0, 1, 1, 1, 0.
   * - ages on a refresh miss
     - As on any miss: the victim way gets age 0, valid and the new tag, the other way ages by one.
   * - core reset
     - ``refresh_en``, both miss counts and both shift registers hold their reset values (0, 0,
       0x01) while ``core_rst_n`` is low, so the first miss after the tag clear finds the count at 0.
       The tag clear starts no lookup and counts no miss.
   * - ring reset
     - No effect on ``refresh_en``, the counts or the shift registers, which live in the core
       domain.

The miss count and the shift registers are not readable over the ring. Their state follows from
the sequence of lookups to each bank since the last core reset, so the reference model predicts
every victim. Every bank and every slice starts its shift register at 0x01, so their draws run in
step. They share no state, and a set's victim depends only on its own bank's draws.

A refresh miss may take the way that the bank's previous lookup used, which is still in flight to
the map SRAM (the frozen age order never picks it, since that way has age 0). A miss merges no
in-flight row and starts from an untouched row, as every miss does.

The new registers are scan flops in the slice's core chains, so the chains are longer by them and
the shift mode's ``scan_out`` sequence differs from the frozen slice's. "Exactly as the frozen
slice" holds in functional mode.

The refresh decision is taken ahead of the tag compare. Whether the next miss of a bank is a
refresh miss depends only on registers (the count, ``refresh_en``), so the victim choice gains at
most one gate, a select between the age order and ``r``, which sits beside the 26-bit tag compare
and not behind it.

Top registers (node 8)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 14 46

   * - index
     - name
     - access
     - reset
     - fields
   * - 0 to 7
     - ``CHAN_CFG[c]``
     - rw
     - 0x0000_C800
     - [5:0] ``limit``, outstanding prefetches allowed, 0 closes the port. [11:8] ``low`` mark,
       reset 8. [15:12] ``high`` mark, reset 12.
   * - 8 to 15
     - ``CHAN_STAT[c]``
     - ro, bit 8 write 1 to clear
     - 0
     - [5:0] outstanding count. [8] sticky error: a credit came back with nothing outstanding.
   * - 16 to 23
     - ``CHAN_DROP[c]``
     - ro
     - 0
     - candidates dropped because channel c's queue was full
   * - 24 to 31
     -
     -
     -
     - answered with error

The channel registers are kept in the ports and copied beside node 8, so their accesses take effect
late by a fixed number of core cycles, counted from the core edge of the access:

* a ``CHAN_CFG[c]`` write takes effect in the port three core cycles after the access, and a
  ``CHAN_STAT[c]`` bit 8 clear likewise,
* with E the cycle that the access's core edge begins (a ``CHAN_CFG`` write at that edge is used
  from cycle E+3), a ``CHAN_STAT[c]`` read returns ``outstanding(E-2)`` and the error bit of that
  cycle,
* a drop is counted in ``CHAN_DROP[c]`` about four cycles after the staging head was popped.

A ring access takes many core cycles, so an access that follows a write on the ring always sees it.

Where requests meet
===================

Each row gives the outcome where two requests meet on one address or resource, or says that their
order is free. "Free" means that the bench must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two lanes with demands for one zone in one cycle
     - Both are granted if their pool has two credits, and the slice enqueues them in grant order
       from ``dmd_first``. The per-zone order is the grant order. Demands of one zone granted in
       different cycles run in grant order.
   * - two lanes to one bank pool with one credit left
     - The earlier lane in this cycle's order (starting at the head lane) is granted. The other
       keeps its demand and is granted later. No demand is dropped.
   * - four lanes to one bank, credits coming back one every two cycles
     - The head lane stays first until its demand is granted, then the head moves to the next lane
       with a demand waiting. Every waiting lane becomes head after at most three other head grants.
   * - the head lane with no demand waiting, or no lane with one
     - A demand waits from the cycle after its transfer until the cycle in which it is granted. In a
       cycle where the head lane has no demand waiting or its demand is granted, the next cycle's head
       is the first of lanes head+1, head+2 and head+3 (modulo 4) with a demand waiting in this cycle,
       granted or not. If none has one, the head stays, so it does not move while no lane has a demand
       waiting. Core reset makes lane 0 the head. A demand on one lane with every other lane idle
       leaves that lane as the head.
   * - a demand and a candidate for one line
     - The demand's lookup marks the line accessed in its row write, also when the line was
       prefetched. A candidate for that line already queued anywhere in the block is still issued.
       A prefetched line no longer qualifies until its zone is evicted and learned again, so the same
       line can be prefetched twice only across an eviction. The block does not filter duplicates.
   * - a lookup of a zone whose previous lookup in the same bank is still in flight
     - The slot rule lets the previous lookup be exactly two cycles ahead. When it wrote the same
       ``{set, way}`` and this lookup hits, its new row replaces the read data (merge). The result
       is that of the two lookups run one after the other.
   * - a lookup whose zone the previous lookup of the bank has just evicted
     - The tag write lands before the later tag read, so the later lookup misses and installs its
       zone again, with an all-untouched row.
   * - both banks of a slice can start a lookup
     - The bank that started two cycles earlier goes first. If neither did, bank 0 goes.
   * - candidate queue full, or with one free entry
     - L4 chooses only as many of the nearest two as the queue had free entries at the start of the
       cycle. The others among the nearest two are counted in ``DROPPED`` and their lines stay
       untouched. Lookups do not stall.
   * - candidate queue with two entries and one lane credit
     - The oldest entry goes out on the lane that has the credit.
   * - three or more staging heads for one channel
     - The channel takes two per cycle in round-robin order among the staging lanes. Which lanes
       go first is free.
   * - channel queue with one free entry and two heads for it
     - One head is taken in round-robin order and the other waits. Neither is dropped.
   * - channel queue full at the start of a cycle
     - Every staging head for that channel is popped in that cycle and counted in ``CHAN_DROP[c]``
       (the counter adds the number dropped), even if the port takes an entry in the same cycle.
       Each pop returns a candidate credit. The slice has already marked these lines prefetched, so
       they are not requested again.
   * - ``pf_credit`` in the cycle of an issue
     - ``outstanding(m+1) = outstanding(m) + issue(m) - (credit(m) and outstanding(m) != 0)``. With
       ``outstanding(m) = 0`` the credit is dropped, the error bit sets, and the count becomes 1.
   * - a spurious ``pf_credit``
     - Dropped. ``CHAN_STAT[c]`` bit 8 sets and the count stays 0.
   * - ``limit`` lowered below the outstanding count
     - Issue pauses until ``outstanding < limit``. Nothing is cancelled, and a request already in
       the port register still goes out.
   * - ``CHAN_CFG`` written while the port issues
     - Decisions from the third core cycle after the access use the new limit and marks. Earlier
       ones use the old values.
   * - ``CTRL.cand_en`` written while lookups run
     - Lookups that start after the write's core edge use the new value. The up to five lookups
       then in L0 to L4 may use either.
   * - ``CTRL.refresh_en`` written while lookups run (ECO design)
     - A miss uses the bit as it stands in its L1 cycle: misses whose L1 cycle begins at or after the
       write's core edge use the new value, earlier ones the old value. The miss count runs either
       way, and only a miss at count 127 can show the bit. The write's core edge lies behind the
       ring node's synchronizers, so at the ring pins it is known only to within a few core cycles.
   * - a refresh miss on a set with an invalid way (ECO design)
     - The invalid way is taken, the refresh is spent and the shift register advances, as for any
       refresh miss.
   * - the 128th miss of a bank, and the miss count at its wrap (ECO design)
     - The miss that finds the count at 127 is the refresh miss, and the count becomes 0 at its
       edge. The next refresh miss is the 128th miss after it.
   * - a refresh miss whose victim is the way that the bank's previous lookup used (ECO design)
     - The miss takes an untouched row and merges nothing of the in-flight update, whose set and way
       it matches. The in-flight row is still written at its own L4, and the miss's row overwrites
       it at this lookup's L4.
   * - both banks miss in consecutive cycles (ECO design)
     - Each bank counts and draws only its own misses, so the order between banks is irrelevant.
   * - a ring access during traffic
     - A slice register write takes effect at its core edge, and a slice register read returns the
       value at that edge, a snapshot of counters and ``STATUS`` that keep running. Top registers
       take the delays given under the top registers. Two registers read one after the other are
       not a consistent pair.
   * - a ``CHAN_STAT`` write 1 to clear near an error in the port
     - The clear acts at the edge that begins cycle T, three core cycles after the access, the
       first cycle whose decisions would use a ``CHAN_CFG`` write made by that access. An error
       from ``credit(T-1)`` sets bit 8 at that edge and stays 1. An error from ``credit(T-2)`` or
       earlier is cleared.
   * - a ring access near a core reset
     - Count the ring edge at which the access's flit reaches its node: one edge after ``ring_in``
       samples it for node 8, and 3i + 3 edges after for slice i. At a settled node, an access that
       reaches its node before ``core_rst_n`` falls is performed. From the fifth ring edge after
       ``core_rst_n`` falls through the second ring edge after it rises, the access is answered at
       once with ack = 1 and error = 1, data unchanged, and nothing is performed. This window is
       empty for a reset shorter than about three ring cycles. From the fifth ring edge after
       ``core_rst_n`` rises, the access is performed, after the node's settle time if the node saw
       the reset. At the edges in between, either answer can come. Every answer is true: error = 1
       means that nothing was performed, and error = 0 that the access was performed once.
   * - a core reset while an access is open
     - The access is performed at most once and answered once. The answer has error = 0 if the core
       domain performed it, before the reset reached the node or after the node left reset, and
       error = 1 with the data unchanged if not. It does not change once the core domain has given
       it. A register written before a core reset still takes its reset value.
   * - a ring access during a ring reset
     - The flit is lost and ``ring_out_valid`` stays 0. An access whose flit was in the block when the
       ring reset began may have been performed. The master repeats it after the reset.
   * - a ring flit right after a ring reset release
     - The ring pins take flits from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises. A flit
       offered earlier may be lost.
   * - a flit for nodes 9 to 15, or with ack = 1
     - Passed on unchanged.
