================================
Second base, with post-route repair
================================

This run took the RTL of the first base (commit ef2691c) through the
changed flow of :doc:`signoff_correlation` from floorplan to GDS:
estimates at sign-off's corners, SRAM capture cells beside their pins, the
tree clean-up, rebuffer chains removed, and the ``postroute`` stage. It ran
as ``make final BUILD=build/flow3 THREADS=8`` with the scripts of commit
669f1da, and was signed off from a clean tree of commit c0da7be with
``signoff run signoff/otfs_demod.toml -D flow=build/flow3``.

Stages
======

Placement read -1.06 ns with ideal clocks, 0.7 ns worse than the first base
because the estimates now carry the slow corner's 12% of extra capacitance.
The tree clean-up added 20 buffers, for nets over eight loads and for far
registers. Repair after the tree ended at 0.00 ns of setup and
hold with 22 rebuffer chains (289 cells) taken out. Global routing had no
overflow, and the router and the antenna rounds ended with 0 violations.

.. code-block:: none

   SRAM capture cells moved: 1266
   Clock split buffers: 20
   Rebuffer chains longer than four cells: 22, 289 cells
   Timing after repair           wns max 0.00   worst slack min 0.00
   Timing at global route        wns max -1.13  tns max -145.77
   Timing after repair at global route   wns max -1.03

Post-route rounds
=================

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Misses (setup, hold, slew, capacitance)
     - Rerouted nets
   * - 1, extracted
     - -0.22
     - -1.47
     - -0.08
     - 25, 31, 10, 37
     - 447
   * - 2, extracted
     - -0.62
     - -6.63
     - 0.03
     - 31, 0, 0, 3
     - 253
   * - 3, extracted
     - -0.23
     - -3.24
     - 0.05
     - 18, 0, 0, 3
     - none, the last round only reports

Round 1 fixed the slew and capacitance misses of the capture flops, which
now drive the long wires to the lanes, but the fanout repair did it with
chains of ``sg13g2_buf_1`` on ``u_edge_coefficient/coefficient_q``, and after
rerouting that path read -0.62 ns. Round 2 sized those buffers up. What is
left is the variable lane's stage 7 (``exponent_7`` to ``score_1`` in lane 1,
-0.23 ns), the path that commit b808c17 rewrites, and three capture flop
outputs at 302 to 320 fF against 300 fF.

Sign-off
========

The whole sign-off run ended with 26 checks passed, among them DRC (0),
LVS, routing, antenna, IR drop (0.14%), power (73.8 mW), equivalence,
gate-level simulation, crossings and the goals. Slack and electrical were
open, and clocks failed only because the pending file still held the clock
row, under which nothing failed any more.

.. code-block:: none

   OPEN  slack      setup/func/slow_1p08V_125C: -0.23387 ns, exponent_7[0] to score_1[12] (lane 1);
                    18 of 13619 endpoints miss, by 3.237 ns in all
   OPEN  electrical capacitance/func/slow_1p08V_125C: 3 pins over; worst
                    u_obs_bank1/read_data[17]/Q 318.4 fF (at most 300)
   FAIL  clocks     nothing fails under the pending row otfs_demod:clocks: remove the row
   SIGNOFF FAIL otfs_demod (not signed off): 26 passed; failed: clocks;
                    open: slack, electrical, record

Sign-off's setup figures equal the flow's own (-0.23 ns, TNS -3.24 ns), so
the flow now judges timing as sign-off does. The clock row is gone from
``signoff/pending``.
