=======================================
Third base, with the rewritten lane stage
=======================================

This run took the RTL of commit b808c17, whose variable lane computes the
stage 7 shift and saturation side by side, from synthesis to GDS with the
same flow as :doc:`second_base` (scripts of commit c0da7be). It ran as
``make final BUILD=build/flow4 THREADS=8``. Only the timing, electrical and
clock checks of sign-off were run on it
(``signoff run signoff/otfs_demod.toml -D flow=build/flow4 --only
lock,design,parasitics,slack,electrical,clocks``). DRC, LVS, power, IR drop,
equivalence, gate-level simulation and the other checks were not run on
this layout.

Stages
======

The lane change took the placement miss from -1.06 to -0.46 ns and the miss
after the tree from -1.31 to -0.76 ns. Repair after the tree ended at 0.00 ns
with five rebuffer chains (78 cells) taken out, against 22 chains and 289
cells in the second base. Global routing had no overflow and read -0.68 ns
after its repair, against -1.03 ns.

.. list-table::
   :header-rows: 1

   * - Point, slow corner
     - Second base (ns)
     - Third base (ns)
   * - Placement, ideal clocks
     - -1.06
     - -0.46
   * - After the tree, before repair
     - -1.31
     - -0.76
   * - Global route, after repair
     - -1.03
     - -0.68
   * - Routed, extracted
     - -0.22
     - -0.25
   * - Post-route round 2, extracted
     - -0.62
     - 0.00 (worst +0.13)
   * - Post-route round 3, extracted
     - -0.23
     - 0.00 (worst +0.13)

Post-route rounds
=================

.. code-block:: none

   Round 1 violations: setup 9 hold 48 slew 12 capacitance 22
   Round 1: 369 nets to reroute, 265 cells new or moved
   Round 2 violations: setup 0 hold 0 slew 0 capacitance 4
   Round 2: 47 nets to reroute, 12 cells new or moved
   Round 3 violations: setup 0 hold 0 slew 0 capacitance 3

The router and the antenna rounds ended with 0 violations in both rounds.
Three capture flop outputs of ``u_frame_buf0`` stay over their limit
(``read_data[1]`` at 0.33 pF, ``read_data[2]`` at 0.32 pF and
``read_data[14]`` at 0.30 pF, against 0.30 pF). They drive the wires from
the south row's pin edge to the lanes, and capacitance repair left them in
every round.

The tree report gives 3.80 ns of insertion delay at most on ``core_clk`` and
2.88 ns on ``ring_clk`` at the slow corner, with 0.98 and 0.88 ns between
the earliest and latest register, within the targets of the plan.

Sign-off
========

The timing, electrical and clock checks agree with the flow. Setup and hold
pass in both modes at every corner, the clock checks pass, and the only
miss is the capacitance of the three capture flop outputs.

.. code-block:: none

   setup/func/slow_1p08V_125C   0.13458 ns, u_var_lane/power[11] to u_var_lane/remaining[26] (lane 0)
   hold/func/fast_1p32V_m40C    0.050078 ns, u_var_lane/old_belief_b[19] to u_sequencer/out_frame_number[4]
   hold/func/typ_1p20V_25C      0.095769 ns, u_path_table/mem_write_data[5] to u_path_mem/u_macro/A_DIN[5]
   capacitance/func/slow        3 pins over; worst u_frame_buf0/read_data[1]/Q 326.1 fF (at most 300)
   clocks                       16 of 16 items passed, clock-pin slew 133 ps at most
   SIGNOFF FAIL (only these checks were run, and the pending file still
   held the setup row that this layout no longer needs)

The scan shift simulation passes on this layout's netlist. The rest of
sign-off, DRC and LVS among it, has not been run on it.
