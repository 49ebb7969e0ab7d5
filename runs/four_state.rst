Four-state reset simulation
===========================

The SRAMs have no reset, and every other register starts unknown at power-up. Each slice writes all 128
rows of both tag SRAMs invalid after a core reset before it returns a demand credit, so no unknown SRAM
word should ever reach a control output. This run checks that in a four-state simulation of the whole top
(eight slices, 32 SRAM models, the clock-gate model) that starts from unknown. The bench is
``tests/four_state/oxlip_pf_x_tb.sv``, and the simulator and its command line are in ``tools/``.

.. code-block:: sh

   make four-state

What the bench does
-------------------

- Nothing is set to 0 or to a random value at the start. The bench fails if ``dmd_ready``, ``pf_addr``,
  ``ring_out_valid`` or a tag SRAM row is known before the first clock edge.
- ``core_clk`` runs at 1 ns and ``ring_clk`` at 5 ns, offset by 1.3 ns. Both resets are asserted from time 0.
  The ring reset is released after 64 core cycles (12 ring cycles) and the core reset 2 cycles later.
- Every input is driven to a known value throughout: demand lanes idle until the ports are open,
  ``pf_credit`` and ``pf_occ`` at 0, ``scan_en`` at 0, the ring idle between accesses.
- The ring master sends one access at a time: ``STATUS`` of every slice until the tags are cleared, a read
  of ``CHAN_CFG``, a write of every ``CHAN_CFG`` with limit 32, slice ``ID`` and ``CTRL``, and counter reads
  while demands run.
- Four lanes each send lines 0 to 9 of one zone, in slices 1, 3, 4 and 6. Two of the zones use tag row 127
  and row 0, the two ends of the clear. The bench predicts the 44 prefetches from the stride rule and
  compares them with the issued ones.

From the release of the ring reset on, every core cycle (at the falling edge) checks that ``dmd_ready``,
``pf_valid``, ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_error`` and ``scan_out``
are 0 or 1. ``pf_addr`` is checked with its ``pf_valid``, ``ring_out_addr`` and ``ring_out_data`` with
``ring_out_valid``. The bench also checks, every cycle, that the enable of each of the 32 SRAMs is known
and that write enable and address are known while it is enabled, because the SRAM model makes every row
unknown otherwise. Once every slice reports its tags cleared, all 2,048 tag rows must be known.

Result
------

On the RTL of commit ``f846ce3`` the run passes, with no unknown value. Compile and run take about 1.5 s
on two threads.

.. code-block:: text

   [64] ring reset released, checks start
   [66] core reset released
   [1649] tags cleared in every slice
   [3794] ports open, demands start
   pf_addr on 44 prefetches, ring_out_addr and ring_out_data on 29 flits, 2048 tag SRAM rows after the clear
   197150 values checked, 0 unknown, 0 failures
   four-state check: 5000 core cycles after reset release, 7 control outputs and 32 SRAM enables every cycle: BENCH PASS

Failure on a bad input
----------------------

We ran the bench on two changed copies of the RTL in ``build/four_state/``. The first drops the reset of
the outstanding count in the channel port, so the count stays unknown and the issue rule with it:

.. code-block:: sh

   mkdir -p build/four_state/bad_rtl && cp rtl/*.sv build/four_state/bad_rtl/
   sed -i "/outstanding <= '0;/d" build/four_state/bad_rtl/chan_port.sv
   make four-state FOUR_STATE_RTL_DIR=build/four_state/bad_rtl FOUR_STATE_DIR=build/four_state/bad

The second stops the tag clear two rows early, so rows 126 and 127 of every tag SRAM keep their unknown
power-up value:

.. code-block:: sh

   mkdir -p build/four_state/bad_clear_rtl && cp rtl/*.sv build/four_state/bad_clear_rtl/
   sed -i "s/if (init_step == 7'd127) begin/if (init_step == 7'd125) begin/" build/four_state/bad_clear_rtl/pf_lookup.sv
   make four-state FOUR_STATE_RTL_DIR=build/four_state/bad_clear_rtl FOUR_STATE_DIR=build/four_state/bad_clear

.. list-table::
   :header-rows: 1

   * - RTL
     - first failure
     - unknown values
     - prefetches
     - result
   * - as committed
     - none
     - 0
     - 44 of 44
     - BENCH PASS
   * - outstanding count not reset
     - cycle 3812, ``pf_valid unknown: 0xxx0x00``
     - 1,255
     - 0 of 44
     - BENCH FAIL
   * - tag clear ends at row 125
     - cycle 1649, ``32 tag SRAM rows still unknown after the tag clear``, then cycle 3800,
       ``u_slice1 map1 SRAM pins unknown: ce 1 we 0 addr fX``
     - 34
     - 33 of 44
     - BENCH FAIL

In the first case ``pf_valid`` turns unknown 18 cycles after the demands start, on four channels at first
and on all eight 12 cycles later, so no prefetch is issued. Both runs exit non-zero.
We also added the simulator's option for a zero start state to the command line by hand once. The bench
then failed at its start check (``start state is not unknown: dmd_ready 0000 ring_out_valid 0``).

Limits of this check
--------------------

- RTL simulation resolves an unknown ``if`` or ``case`` condition to one branch. In the second bad case the
  zone in row 127 read an unknown tag, drove an unknown map address and lost all 11 of its prefetches,
  yet every port output stayed known. Only the SRAM pin check and the tag row check caught it. A
  four-state simulation of the synthesized netlist would carry such unknowns to the outputs, and it was
  not run.
- Only the power-up reset is simulated. A core reset or a ring reset alone in mid-traffic is not part of
  this bench.
- ``pf_credit`` and ``pf_occ`` stay 0, so the credit return and the throttle paths are not exercised here,
  and ``scan_en`` stays 0.
- Outputs are not checked while both resets are still held, only from the release of the ring reset on.
