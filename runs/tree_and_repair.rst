======================================
Clock tree and repair on the old lanes
======================================

These runs brought up the stages after placement (scan stitching, clock
tree, timing repair and global routing) on the placed database of the
first placement record, before the variable-lane RTL update. Each stage ran
as ``openroad -threads 8 flow/STAGE.tcl`` on the database of the stage
before. The settings they decided are the ones the first sign-off run used.

Clock tree
==========

The first tree used a fixed buffer distance and a 60 um cluster diameter.
It had leaf buffers up to 1.8 mm from their branch point, for example
``clkbuf_5_15_0`` of the observation lanes' gated clock at x = 1,546 um
driving leaves at x = 2,500 to 2,650 um. With clock wires estimated on
Metal4 the tree looked better than it was (0.59 ns of skew at slow), and
the same tree timed with the platform's clock wire model at repair had
1 ns more latency at the far leaves. Repeaters on every clock wire over
250 um (``repair_clock_nets``) made it worse, because they go on the late
branches only. The tool's own buffer distance and cluster diameter gave the
lowest latency and skew, so the tree now uses them with the platform's
clock wire model throughout.

.. list-table:: core_clk at slow, placement parasitics
   :header-rows: 1

   * - Buffer distance, cluster diameter
     - Mean latency (ns)
     - Skew (ns)
   * - 200 um, 60 um
     - 3.43
     - 1.09
   * - 100 um, 60 um
     - 3.90
     - 0.94
   * - 200 um, tool's
     - 3.44
     - 0.90
   * - tool's, tool's
     - 2.89
     - 0.93
   * - 200 um, 60 um, then repeaters every 250 um
     - 4.49
     - 1.92

The skew comes from the gated trees, whose sinks span both lanes (the
observation lanes' clock spreads 0.74 ns on its own). The SRAM branches
work as intended: each SRAM clock pin and its capture flops arrive within
50 ps of each other.

Repair
======

The first repair sourced the SDC again in the same session after the
parasitics were estimated. Repair then reported -0.17 ns of setup and
+0.08 ns of hold, and a fresh estimate after legalisation found -0.69 and
-0.68 ns. Hold repair on the saved database in a new session held its
result through a new estimate and legalisation, so the stage now reads the
SDC once, with the tree built, before any parasitics.

Hold repair with ``-allow_setup_violations`` then inserted 1,127 buffers
and took setup from -0.22 to -0.85 ns, because the skewed gated trees put
hold and setup on the same paths. Without that option it inserted 333
buffers and kept setup at -0.22 ns.

.. code-block:: none

   Timing after setup repair       worst slack max -0.22   min -0.87
   Timing after hold repair        worst slack max -0.22   min  0.05
   Timing after repair             worst slack max -0.36   min -0.09

Global route
============

Global routing with adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5 had no overflow in 24 s. Metal2 and Metal3 carry most of the demand
and Metal4 is barely used. Timing at global route was 0.7 ns worse than the
placement estimate, all of it in the variable lanes.

.. code-block:: none

   Metal2   244568  131782  53.88%   0 / 0 / 0
   Metal3   451641  267597  59.25%   0 / 0 / 0
   Metal4   595163   67746  11.38%   0 / 0 / 0
   Metal5   764779  243143  31.79%   0 / 0 / 0
   Timing at global route                 wns -1.10  tns -133.20  hold -0.09
   Timing after repair at global route    wns -0.89  tns  -50.74  hold  0.03

.. image:: tree_and_repair_congestion.png
   :width: 100%

The run stopped at the start of detailed routing on a deprecated option,
and was not resumed because the lane RTL had changed by then.

Not checked
===========

Detailed routing, extraction and sign-off did not run on this netlist.
