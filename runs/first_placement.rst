=======================================
First placement of the complete RTL
=======================================

This was the first run of the whole RTL through synthesis, floorplan, scan
replacement, power grid and placement (``make place THREADS=6``), followed by
``signoff run signoff/otfs_demod.toml --early build/flow/place.odb --out
build/signoff_early`` and ``scripts/check_floorplan.py`` on the same database.
It ran twice, because the RTL changed between the two runs. The second run is
the one in the table of runs.

.. image:: first_placement.png
   :width: 100%

Size
====

The netlist is close to twice the planned size. After the synthesis buffers
are removed, the floorplan stage reads 1,049,086 um2 of cells and adds
76,060 um2 for the scan flops, against about 550,000 um2 in the plan. At 53%
the 4:1 core comes out at 3,602 by 903 um, so the macro rows do not set the
width, and the two gaps between macro edges are 1,133 um (south) and
1,188 um (north) instead of about 450 and 500 um.

.. code-block:: none

   Cells 1049086 um2, scan growth 76060 um2, macros 594244 um2
   Core 3602.40 x 903.42 um, utilisation 52.8% with scan flops
   Instances: 111465
     u_detect_engine           88939
     u_doppler_transform        9852

Of the 111,465 instances after placement, 26,926 are buffers and inverters and
5,419 are tie cells. Every IHP flop has a reset pin, so each of the 5,240 flops
without a reset ties its pin high, and the fanout limit of 8 makes the repair
buffer every wide net (``scan_en`` alone reaches all 5,240 flops). The
detection engine holds four fifths of the cells, well beyond the planned
31,000 instances and the limits' ceiling of 62,000.

Timing
======

Setup misses by 2.24 ns at placement, before any timing repair. All 170
failing endpoints are in the edge lanes:

.. code-block:: none

   worst slack   endpoints  registers
     -2.24          34      u_detect_engine/g_lane[*].u_obs_lane/symbol_variance
     -1.47          14      u_detect_engine/g_lane[*].u_var_lane/weight_q
     -1.37          20      u_detect_engine/g_lane[*].u_var_lane/weight_i
     -1.19          34      u_detect_engine/g_lane[*].u_var_lane/symbol_variance
     -1.01          13      u_detect_engine/g_lane[*].u_var_lane/sum_i

The worst path starts at ``u_sequencer/prior``, which selects the uniform
prior, and runs through about 60 cells of the squared means into
``symbol_variance`` (10.63 ns of arrival against 8.40 ns required). That is two
products and a subtraction in one stage, plus a 1.4 ns buffer tree where the
prior select fans out to both lanes. The architecture allows one multiplier a
stage, so this belongs to the RTL. Timing repair alone will not recover 2.2 ns.

Floorplan check
===============

The first run failed the utilisation item of the floorplan check (58.9%
against 53%), because the check compared the placed database with the
floorplan's target and placement adds its repair buffers and tie cells. The
floorplan stage now records the figure it sized the core with as a database
property, the check holds that to 53%, and it allows the placed design 8 more
points. The second run passed all 43 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Instances after placement
     - 112,299
     - 111,465
   * - Floorplan utilisation
     - 52.8%
     - 52.8%
   * - Placed utilisation
     - 58.9%
     - 58.6%
   * - WNS (ns)
     - -2.31
     - -2.24
   * - TNS (ns)
     - -174.88
     - -157.45
   * - Floorplan check
     - 1 failed
     - 43 passed

The early sign-off run ended SIGNOFF PARTIAL with ``lock``, ``sdc``,
``constrained`` and ``exceptions`` passed in both modes. It notes that the
5,240 scan data pins have no driver yet, which holds until the chains are
stitched.

After the RTL update
====================

A third run on the updated edge lanes (same scripts, except that TopMetal1
and TopMetal2 no longer get signal tracks) placed 107,384 instances, with a
floorplan utilisation of 53.0% on a core of 3,687 by 922 um and 56.9% placed.
The misses fell to 111 endpoints, all in the variable lanes, and the check
again passed all 43 items.

.. code-block:: none

   tns max -34.90
   wns max -0.81
     -0.81   16   u_detect_engine/g_lane[*].u_var_lane/score_2
     -0.64   28   u_detect_engine/g_lane[*].u_var_lane/weight_index
     -0.48   29   u_detect_engine/g_lane[*].u_var_lane/symbol_variance

Not checked
===========

The clock tree, hold, routing, DRC, LVS, IR drop and every figure after
placement were not run. Scan chains are not stitched, so the chain count,
clock domains and chain ends were not checked.
