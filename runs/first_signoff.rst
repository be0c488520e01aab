===================================
First sign-off of the base revision
===================================

This was the first run from synthesis to GDS on the updated lane RTL
(products registered ahead of their sums, a local copy of the prior flag in
each lane), at 110 MHz. It ran as ``make final THREADS=8`` followed by
``signoff run signoff/otfs_demod.toml --out build/signoff``.

Placement and scan
==================

The updated lanes took the placement miss from -0.81 to -0.36 ns. Scan
stitching made eight chains, seven of 911 or 912 flops on ``core_clk`` and
one of 197 on ``ring_clk``. Every synchroniser's second stage follows its
first in the chain, and no chain ends on a synchroniser stage.

.. code-block:: none

   Core 3697.44 x 926.10 um, utilisation 52.9% with scan flops
   tns max -10.51
   wns max -0.36
   Scan flops: 6380 on core_clk, 197 on ring_clk

Clock tree
==========

Both trees start at the west pins, and each SRAM clock pin shares a branch
buffer with the flops that capture its read data. At slow the mean register
latency is 2.97 ns on ``core_clk`` with 0.78 ns between the earliest and the
latest register, and 1.89 ns with 0.26 ns on ``ring_clk``. The SRAM
branches hold their capture flops within 42 ps. Most of the spread is in
the gated tree of the observation lanes (0.66 ns on its own), whose sinks
lie in both halves of the band, and in a few leaf buffers that the tree
builder joined to branch points over a millimetre away (``clock_tree.txt``
lists the longest nets).

Repair and global route
=======================

After the tree, setup repair met timing and hold repair added 404 buffers
without taking setup slack. Global routing had no overflow on any layer. The
congestion map shows the busiest cells along the north pin halo, where the
lanes reach the observation and belief banks, and in a streak through the
middle of the band at the bank switch. Setup at global route read 0.6 ns
worse than after the tree, as expected from the estimate, and all of the
remaining misses are in the variable lanes.

.. code-block:: none

   Timing after repair                    wns  0.05           hold -0.05
   Metal2  247016  132231  53.53%   0 / 0 / 0
   Metal3  456535  269064  58.94%   0 / 0 / 0
   Metal4  601000   68730  11.44%   0 / 0 / 0
   Metal5  773972  234570  30.31%   0 / 0 / 0
   Timing at global route                 wns -0.95  tns -110.80  hold -0.08
   Timing after repair at global route    wns -0.54  tns  -43.94  hold  0.03

.. image:: first_signoff_congestion.png
   :width: 100%

The congestion picture was drawn from a second global route of the saved
database in a session with the GUI, since the stage ran without one and its
display settings had no effect (33.93% against 33.90% of the resources).

Detailed route
==============

The detailed router reached no violations in five passes (20,924, 4,508,
4,107, 56, 0) and 12 minutes on 8 threads. Three rounds of antenna repair
followed (34, 3 and 0 nets). The stage then stopped on a faulty option of
the final antenna report, which lost the routed database, so detailed
routing ran again from the saved global-route database with the same
settings.
That second pass also reached no violations and three antenna rounds (16 nets,
then none).

.. image:: first_signoff_layout.png
   :width: 100%

Final timing
============

With fill, extraction and both corners on one extracted SPEF, setup misses
by 0.12 ns on five endpoints of the variable lanes' score and probability
registers, and hold misses by up to 0.10 ns at the write data of
``u_frame_buf0``. The kit's SRAM input slew limit of 0.6 ns is broken on
seven pins of the frame buffers and one belief bank.

.. code-block:: none

   tns max -0.93
   wns max -0.12
   worst slack min -0.17
   clkbuf_0_u_path_mem_clock_regs/X     fanout 16 against 8
   u_frame_buf1/u_macro/A_ADDR[8]       slew 0.78 against 0.60

.. list-table::
   :header-rows: 1

   * - Figure
     - Old lanes, global route
     - Updated lanes, extracted
   * - WNS (ns)
     - -0.89
     - -0.12
   * - TNS (ns)
     - -50.74
     - -0.93
   * - Router violations
     - not routed
     - 0
   * - Antenna violations
     - not routed
     - 0

Sign-off
========

The groups that had finished when this record was written passed lock,
design, size, placement, antenna, bench, crossings, equiv, grid,
parasitics, corners, coverage, mutants, constrained, sdc and exceptions.
Sign-off times the slow corner with 12% more RC than the flow's nominal
extraction, and there setup misses by 0.62 ns.

.. code-block:: none

   FAIL  structure    constant_output (m_axis_llr_tdata[15:13]), unread_input (23 path_list_data bits)
   FAIL  electrical   SRAM input slew, 17 capacitance pins, fanout 16 on clkbuf_0_u_path_mem_clock_regs
   FAIL  slack        setup/func/slow -0.62 ns (u_sequencer/buffer_state), 89 endpoints
                      hold/func/fast -0.09 ns (u_frame_buf0/u_macro/A_DIN[31]), 35 endpoints
   FAIL  clocks       clock pin slew 273 ps at typical on u_ring_reset/stages[0], 7 pins

Scan shift
==========

``make scan-shift`` on the netlist written from ``final.odb`` shifted a
random pattern through all eight chains at 40 ns with ``scan_mode`` and
``scan_en`` high, and every chain passed, which covers the reset-copy
finding DR-8 on the routed netlist.

.. code-block:: none

   chain 0 (core_clk, 911 flops): PASS, scan_out 0 wrong of 946, flops 0 wrong of 1276311
   chain 7 (ring_clk, 197 flops): PASS, scan_out 0 wrong of 1660, flops 0 wrong of 346326
   scan shift: PASS, 8 chains, 1856 cycles at 40 ns

Sign-off
========

The first whole run was stopped with the session that started it. A second
``signoff run signoff/otfs_demod.toml --out build/signoff`` on the same GDS
and database ended ``SIGNOFF FAIL`` only because the pending list still held
rows for checks that passed, so with those rows removed the verdict is
open: slack, electrical, clocks and record remain.

.. code-block:: none

   PASS  routing, antenna, grid, placement, macros, power, ir, drc, lvs
   PASS  equiv, rtl, gatesim, structure, crossings, bench, coverage, mutants
   OPEN  slack        setup -0.62487 ns at slow, 89 of 13619 endpoints
   OPEN  electrical   u_frame_buf1/u_macro/A_ADDR[8] 0.868 ns (at most 0.5952)
   OPEN  clocks       273.03 ps (at most 150), u_ring_reset/stages[0]
   figures: power_mw=72.482 ir_drop_pct=0.121 drc_violations=0
            clock_skew_ns=0.760 port_skew_ns=0.364 utilisation_pct=59.5

The setup miss is mostly in the sequencer's buffer state and the variable
lanes, and follows from repairing on one nominal extraction while sign-off
times the slow corner with 12% more RC. The hold misses sit on the frame
writer's data into ``u_frame_buf0``, which the fast-corner repair never saw
with that corner's own parasitics. The next run repairs with each corner's
extraction and buffers the frame-buffer inputs for slew.

Not checked
===========

The flow's own extraction used one typical rule set for both corners. The
port-skew figure passed, but the gated trees leave 0.76 ns of skew between
registers. ``make signoff`` from a clean checkout and ``make views`` were
not run, and the routed database came from a resumed detailed route rather
than one ``make`` run.
