===========================
Release build, empty folder
===========================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone
into an empty build folder, started at commit 1b9ba37. The clone was
fast-forwarded to 9a88618 during routing. The commits between change only
documents and the two view scripts, which run after sign-off, so every
stage database was built from the same inputs as at 1b9ba37.

The first start stopped in synthesis after two seconds. Under the
``-j 2`` of ``make signoff``, ORFS ran ``do-yosys-canonicalize`` and
``do-yosys`` side by side, and the second found no input. The Makefile
now calls them one after the other (commit 1b9ba37), and the build folder
was emptied again before the second start.

.. image:: release_build_placement.png
   :width: 100%

.. image:: release_build_layout.png
   :width: 100%

Stage times
===========

Synthesis took 4.5 minutes, floorplan to ``stitch`` 9.5, the tree 3,
repair 21.5, routing 94, the post-route rounds 59 and ``final`` 6, so the
base reached its GDS after 3 hours 17 minutes. The ECO took 41 minutes
and its ``final`` 5. Both sign-offs then ran side by side and ended at
about 14:17, 2 hours 25 minutes after the base's GDS.

The post-route rounds stopped after the third, with 8 setup misses at the
flow period of 8.70 ns (-0.38 ns) and no hold, slew or capacitance miss.
The ECO needed two rounds. The first put three useful-skew branches on
lane 1's ``metric_1`` and ``metric_2`` registers and removed two series
buffers, and the second put one more branch on ``metric_2[22]`` and
``[23]``, which the first round had left alone. The third extraction
showed no miss.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.0 build, commit 6222384
     - Release build
   * - Base setup slack, slow, 9.09 ns
     - +0.131 ns
     - +0.013 ns
   * - Base hold slack, fast
     - +0.005 ns
     - +0.034 ns
   * - 115 MHz setup slack, slow, 8.70 ns
     - +0.015 ns
     - +0.002 ns
   * - 115 MHz hold slack, fast
     - +0.005 ns
     - +0.034 ns
   * - ECO cells changed
     - 0.005%
     - 0.009%
   * - Power, base and 115 MHz
     - 75.2 and 78.5 mW
     - 75.2 and 78.5 mW
   * - Static IR drop on ``VDD``, base
     - 0.08%
     - 0.08%
   * - Cell area, base
     - 1,487,420 um2
     - 1,487,487 um2
   * - Sign-off verdict
     - SIGNOFF PASS on both
     - SIGNOFF PASS on both (29 and 30 checks)

The two builds differ because the tree stage is not repeatable (run record
Repeatability of a build). The release build keeps less setup margin on
both revisions, and more hold margin. The floorplan check (43 of 43), the
four-state simulation, the property check, the scan shift simulation of
both netlists and the equivalence of both ECO rounds against the frozen
netlist passed in the same run, and ``make signoff`` exited 0 after 5 hours
57 minutes. ``signoff run ... --release`` on this build then ended in SIGNOFF
PASS on both configurations (30 checks for the base, 31 for the 115 MHz
revision, record figures equal), run side by side with ``-j 6`` each in
about 55 minutes.
