First synthesis and queue depth
===============================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with the functional constraints,
flops from the RVT library only, logic from RVT, LVT and SLVT, register names and polarity kept and no
register merged. Clock gates are only the ones that the RTL places through its wrapper. The top sees each
slice as a black box with a timing model made from the slice's port budgets (350 ps inside the slice on
every clock). The tool and its version are listed in ``tools/README.rst`` (synthesis 0.19.0, equivalence
0.14.0).

The run was made on a clean export of commit ``1e62afe``, and the deeper queues on copies of that export
with ``QUEUE_DEPTH`` edited in ``rtl/pf_pkg.sv``:

.. code-block:: sh

   git archive 1e62afe | tar -x -C build/synth/head
   make -C build/synth/head synth THREADS=4
   make -C build/synth/depth32 synth eqcheck-slice THREADS=4   # same, QUEUE_DEPTH = 32

Cell counts below are standard cells. The four SRAM macros of a slice and the eight slice instances of
the top are counted apart. Each synthesis takes under 30 s on four threads.

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - slice cells
     - registers
     - cell area (um2)
     - SLVT share
     - estimated slack (ps)
   * - 16
     - 9,977
     - 2,590
     - 5,008
     - 2.2%
     - +5
   * - 24
     - 11,977
     - 3,260
     - 5,382
     - 2.2%
     - +2
   * - 32
     - 13,973
     - 3,925
     - 5,755
     - 2.6%
     - +10

A slice grows by about 250 cells per queue entry, so no depth from 8 to 32 comes near the planned
22,000 cells. We set ``QUEUE_DEPTH`` to 32, the depth nearest that figure, and the slice is 14,000 cells,
not 22,000. The documents take the measured count. Nothing is padded to reach the plan. Cell area is
also above the plan's 2,800 um2 at 16 entries and 3,750 um2 at 32, so the slice outline must be derived
again from these figures.

Cells by unit
-------------

Slice at 16 and 32 entries:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells (16)
     - registers (16)
     - cells (32)
     - registers (32)
   * - ``u_lookup``
     - ``pf_lookup``
     - 6,139
     - 1,267
     - 8,554
     - 1,911
   * - of it ``u_queue0``, ``u_queue1``
     - ``pf_dmd_queue``
     - 1,106 and 1,103
     - 331 each
     - 2,158 and 2,150
     - 653 each
   * - ``u_cand_queue``
     - ``pf_cand_queue``
     - 1,215
     - 707
     - 2,149
     - 1,398
   * - ``u_regs``
     - ``pf_slice_regs``
     - 485
     - 136
     - 518
     - 136
   * - ``u_ring_node``
     - ``pf_ring_node``
     - 455
     - 130
     - 449
     - 130
   * - port registers and output gates
     - ``pf_slice``
     - 1,683
     - 350
     - 2,303
     - 350
   * - whole slice
     -
     - 9,977
     - 2,590
     - 13,973
     - 3,925

Top at 16 and 32 entries. The depth reaches the top through the demand pools of ``u_dmd_ingress``, and the
other units move by a few percent between the two runs only because each build draws its cells anew:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells (16)
     - registers (16)
     - cells (32)
     - registers (32)
   * - ``u_cand_steer``
     - ``cand_steer``
     - 16,288
     - 3,696
     - 16,629
     - 3,696
   * - ``u_dmd_ingress``
     - ``dmd_ingress``
     - 3,452
     - 712
     - 4,678
     - 840
   * - ``u_chan_port0`` to ``u_chan_port7``
     - ``chan_port``
     - 4,363 (531 to 569 each)
     - 135 each
     - 4,363 (535 to 564 each)
     - 135 each
   * - ``u_ring_head``
     - ``ring_head``
     - 2,205
     - 588
     - 2,163
     - 588
   * - reset synchronizers, slice resets and straps
     - ``oxlip_pf``
     - 738
     - 20
     - 738
     - 20
   * - whole top
     -
     - 27,046
     - 6,096
     - 28,571
     - 6,224

The top is about twice its planned 14,000 cells. ``cand_steer`` alone holds 3,696 registers and over
16,000 cells, and the candidate path (staging, channel queues and channel ports) holds 4,776 registers
against the plan's 4,312 flops. The documents take 28,571 cells at 32 entries. That is also above the
28,000 cells that the locked limits give as the top's planned size, and within the 1.5 times that the
size check allows.

Vt mix
------

SLVT is 2.2% of the slice's cells at 16 entries and 2.6% at 32, and 10.4% and 11.3% of the top's, against
the limit of 35% at each level. Synthesis picks SLVT only on its latest paths.

Worst paths
-----------

Synthesis estimates wires, repair buffers and the clock tree, and the estimated slack is met at both
levels. Its plain timing report, which leaves high fan-out nets unbuffered, shows larger misses. Both are
listed, at 32 entries.

.. list-table::
   :header-rows: 1

   * - level
     - timing
     - start
     - end
     - slack (ps)
   * - slice
     - estimate
     - ``u_cand_queue/credit_q[0][1]``
     - ``u_cand_queue/room_q[0]``
     - +10
   * - slice
     - estimate, port
     - ``slice_id[0]``
     - ``u_ring_node/request_q``
     - +29
   * - slice
     - unbuffered
     - ``u_lookup/l4_demand[30]``
     - ``u_cand_queue/g_entry[31].data_q[41]``
     - -687
   * - top
     - estimate
     - ``u_cand_steer/g_stage[5].read_q[1]``
     - ``u_cand_steer/g_chan[4].g_entry[3].entry_q[9]``
     - +3
   * - top
     - estimate, port
     - ``dmd_addr[14]``
     - ``u_dmd_ingress/entry_q[0][84]``
     - +23
   * - top
     - unbuffered
     - ``u_dmd_ingress/read_q[2]``
     - ``u_dmd_ingress/level_q[9][5]``
     - -83

The slice's unbuffered miss is one net: bit 30 of the L4 demand line passes an inverter and a full adder
cell of the candidate address sum, each driving 33 loads, before it reaches the data inputs of all 32
candidate queue entries (1,025 ps in the adder cell alone). Layout repair buffers such nets, which the
estimate counts. If placement cannot recover it, the sum should be computed once ahead of the queue
rather than at every entry's input. At 16 entries the slice's worst estimated path was the DROPPED
counter in ``u_regs`` at +5 ps.

Equivalence
-----------

The slice netlist was proved equal to the RTL at 16 entries (9 s) and at 32 entries (11 s), with both
clocks listed, glitch checks on clocks and resets off because there are two clocks, any x of the RTL held
to every value, and the SRAMs compared at their pins. ``make eqcheck-slice`` runs it. A copy of the
netlist with one AND2 cell changed to an OR2 failed the same job (exit 1) and named that cell.

The top's proof was tried twice on the 16-entry netlist. Without a reset it gave no answer after 9 minutes
(exit 2), and the checker asked for the reset to be named. With ``core_rst_n`` and ``ring_rst_n`` held for
eight cycles it again ran past the time we had, and the hints of synthesis could not be read because they
instantiate the black-box slice. The top is not proved equal to its RTL, and the ``eqcheck-top`` target
is left out until it is.

Early sign-off
--------------

``signoff run --early`` on both synthesized netlists, with the functional and shift modes, gave SIGNOFF
PARTIAL (the best an early run gives) with lock, sdc, constrained and exceptions passing: six
exceptions in the slice, eight in the top, the longest bound 1.0 ns. The runs used scratch copies of the
two configurations with the mode and port entries that ``signoff/`` still lacks. At the top the slices
had no Liberty, so paths into and out of them were not judged.

Not checked
-----------

- Hold is not timed at synthesis, and the shift mode's constraints were read only by the early sign-off.
- The slice budgets at the top rest on a model of 350 ps inside the slice, not on the slice's own views.
- Keeping every register by name costs cells (about 5% on other designs), which the counts include.
