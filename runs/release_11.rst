=================
Release 1.1 build
=================

Release 1.0's 115 MHz ECO moved lane 1's metric registers onto new
branches of their leaf clock nets, which the late change does not allow,
and a clean rebuild of release 1.0 failed the base sign-off by 0.24 ns
(design review, finding C-8). Release 1.1 builds that skew into the base
and closes 8.70 ns before the ECO, so that the ECO only resizes and
buffers data paths. This record follows the build of release 1.1 from an
empty folder.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - OpenROAD runs under ``setarch -R`` in every Makefile call (run
       record Repeatability of a build)
     - 6c315d8
   * - The repair stage gives useful skew to the lanes' metric registers
       and to every lane register group that still misses setup after
       setup repair (specification, section "Useful skew")
     - 6c315d8, 1c7f990
   * - The post-route rounds go on until 8.70 ns closes, with four repair
       rounds at most
     - 6c315d8
   * - The post-route and ECO rounds repair input hold with the 0.06 ns
       spread of the input reference register
     - 6c315d8
   * - The ECO rounds give no useful skew, and the ``[frozen]`` table of
       ``signoff/otfs_demod_eco.toml`` has no exception
     - 6c315d8
   * - The Liberty models' input checks carry the 5% derate (run record
       Hand-off views read back)
     - 9ce17d2

First trial of the skew step
============================

The first version sized every branch from its registers' setup miss
after setup repair plus 0.6 ns, on every leaf of ``metric_1`` and
``metric_2``. In a clone at 6c315d8 (the release 1.0 build's stages up to
``stitch``, then ``make cts`` and ``make repair`` at 8 threads) it stopped
the repair stage:

.. code-block:: none

   Useful skew none possible, u_detect_engine/g_lane[1].u_var_lane/metric_1 on clknet_leaf_22_u_detect_engine\/var_clk: 3 flops, miss 0.000, need 0.600, allowed -0.085 ns
   [ERROR FLW-0033] Useful skew: 22 branches short of their need or past their bounds

After setup repair, no metric register misses setup on placement
estimates, and the multiplier stage after the lower bits keeps only what
setup repair left it (0.15 to 0.5 ns). Those registers keep enough slack
of their own and need no skew. Since 1c7f990 a leaf gets a branch only
where its registers keep less than 0.6 ns of setup slack, and the shift
makes up the difference.

Tree and repair
===============

The build runs ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a
clean clone at commit 1c7f990, in an empty build folder, from 21:35 UTC
on 24 December. Its stages up to ``stitch`` are byte for byte those of the
release 1.0 build, and so is its ``cts.odb``. The repair stage's skew
step put in eight branches, six of them in lane 1's high bits, where
release 1.0's base had missed:

.. list-table::
   :header-rows: 1

   * - Register group
     - Leaf net (``clknet_leaf_*`` of ``var_clk``)
     - Flops
     - Delay cells
     - Shift at slow / fast (ns)
   * - ``g_lane[0]`` ``metric_1``
     - 30
     - 3
     - 1
     - 0.342 / 0.141
   * - ``g_lane[0]`` ``metric_1``
     - 20
     - 2
     - 2
     - 0.521 / 0.216
   * - ``g_lane[0]`` ``metric_2``
     - 20
     - 4
     - 1
     - 0.345 / 0.143
   * - ``g_lane[1]`` ``metric_1``
     - 32
     - 3
     - 2
     - 0.530 / 0.219
   * - ``g_lane[1]`` ``metric_1``
     - 33
     - 1
     - 3
     - 0.719 / 0.296
   * - ``g_lane[1]`` ``metric_2``
     - 47
     - 2
     - 0
     - 0.126 / 0.054
   * - ``g_lane[1]`` ``metric_2``
     - 49
     - 1
     - 0
     - 0.122 / 0.051
   * - ``g_lane[1]`` ``metric_2``
     - 32
     - 4
     - 3
     - 0.722 / 0.298

No other lane group missed setup at that point. Every branch's shift
stayed at least 0.73 ns under its bound from the stage after and the scan
path, and the hold that it takes away fits in the setup slack it leaves
by 0.63 ns or more. Setup repair then
found one endpoint to mend, and hold repair added 444 buffers (441 in
release 1.0). The stage ended at +0.10 ns of setup and +0.04 ns of hold on
placement estimates, where release 1.0's ended at -0.05 ns.

Global route
============

The route stage reports timing at global route before and after its
bounded repair. A clone at 1c7f990 with a slightly different tree
(``cts.odb`` ``4d409352``, built in another folder, run record
Repeatability of a build) was routed this far first as a trial, and then
stopped:

.. list-table::
   :header-rows: 1

   * - Build
     - WNS / TNS before repair (ns)
     - WNS / TNS after repair (ns)
     - Worst endpoint after repair
   * - Release 1.0
     - -0.95 / -132.0
     - -0.98 / -67.2
     - ``g_lane[1]`` ``metric_2[12]``
   * - Trial, 1c7f990
     - -0.90 / -122.3
     - -0.69 / -56.6
     - ``g_lane[0]`` ``remaining[28]``
   * - Release 1.1 build
     - -0.95 / -120.0
     - -0.78 / -62.0
     - ``g_lane[0]`` ``remaining[28]``

No metric register is among the ten worst endpoints after repair in
either 1.1 run. What is left are the variance product (``remaining``) and
``variance_negated`` of lane 0 and a few multiplier registers of lane 1, at
-0.56 to -0.78 ns. The global-route estimate reads about 0.6 ns worse than
the extraction on these paths (release 1.0: -0.98 ns here, -0.41 ns at the
first extraction), so the build went on to detailed routing. Global
routing had no overflow. The route stage's congestion map of the build
shows the highest use in the centre of the core, between the two SRAM
rows:

.. image:: release_11_congestion.png
   :width: 100%

Routing and post-route rounds
=============================

Detailed routing ended with no violation after one antenna round. The
post-route rounds then read, at each extraction with 8.70 ns:

.. list-table::
   :header-rows: 1

   * - Round
     - WNS / TNS (ns)
     - Setup, hold, slew, capacitance misses
     - Release 1.0 build
   * - 1
     - -0.38 / -5.78
     - 35, 119, 43, 18
     - -0.41 / -2.92
   * - 2
     - -0.08 / -0.54
     - 18, 0, 0, 0
     - -0.23 / -0.91
   * - 3
     - -0.07 / -0.70
     - 17, 0, 0, 0
     - -0.38 / -1.79, last round

The 119 hold misses of round 1 are mostly at the inputs, where the rounds
now allow for the 0.06 ns reference spread. In round 3 setup repair
stopped on a global route that missed a pin, and so did the fallback pass
without buffering, and the stage ended:

.. code-block:: none

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_detect_engine/u_bank_switch/observation_read_data\[85\]$_DFF_P_/Q' and net 'u_detect_engine/observation_read_data\[85\]' at grid (1868400, 766800): found route to 1 pins, expected 2
   Error: postroute_round.tcl, 118 RSZ-0074

Release 1.0's build never ran a third repair round, so it did not meet
this. Since commit fb1e731 the fallback pass sizes and swaps pins only, as
the ECO rounds do, and a second stop lets the round go on to hold repair
and the next extraction. The clone was fast-forwarded to that commit,
and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` started again in it
at 01:59 UTC. It resumed at ``postroute`` and keeps every stage up to
``route``. Earlier, at 00:17 during routing, the clone had been
fast-forwarded from 1c7f990 to b0489cd. The commits between change the
Makefile's ``eco-equiv`` target, the view script, documents and script
comments, none of them an input of a stage.

Still open
==========

The resumed build did not finish. Its session ended during the post-route
rounds, and the machine with its build folder was replaced before another
session could read it, so no figure after the third extraction exists.
The rounds' close of 8.70 ns, the ECO, both sign-offs, the views, the
project's own scripts and the ``--release`` runs of this build never ran.
Release 1.1 was not signed off, and its build is replaced by the release
build of the mended crossing RTL (run record Held-word crossings and a
reset on load).
