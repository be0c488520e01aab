=========================
Release 1.1, final build
=========================

This build is release 1.1. It was made from an empty build folder in a
clean clone at commit c317f2d, which holds the crossing mend (run record
Held-word crossings and a reset on load) and the flow of the earlier
release 1.1 build (run record Release 1.1 build), on a new machine with
``make signoff SIGNOFF_FLAGS="--release --record" THREADS=8``, started at
09:14:56 UTC.

That flag pair was wrong: the sign-off command refuses ``--release`` with
``--record`` ("CI and releases compare figures with the record; write it
in a run of your own"), so both sign-off calls inside ``make`` ended at
once with exit 2, and ``make`` exited 1 after the views and the own
checks. Each sign-off was then run by hand on the same build, first with
``--record`` and then with ``--release`` (section Sign-off).

.. image:: release_11_final_layout.png
   :width: 100%

.. image:: release_11_final_congestion.png
   :width: 100%

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 09:17
     - 2
   * - floorplan to ``stitch``
     - 09:21
     - 4
   * - tree
     - 09:22
     - 1
   * - repair
     - 09:31
     - 9
   * - route
     - 10:12
     - 41
   * - post-route rounds
     - 11:00
     - 48
   * - ``final``
     - 11:02
     - 2
   * - base sign-off, ``--record``
     - 12:27
     - 74, with DRC the longest check (4,427 s)

The machine is faster than the one of the release 1.0 build (3 hours 17
minutes to the base's GDS there, 1 hour 48 minutes here).

Base
====

The repair stage gave seven useful-skew branches to the ``metric_1`` and
``metric_2`` registers of both lanes (one to four delay cells, 0.33 to
0.93 ns later at the slow corner) and ended at -0.07 ns at 8.70 ns with
+0.05 ns hold after 488 hold buffers. Global routing had no overflow and
read -0.62 ns (TNS -47.5) after the route stage's repair, against -0.78 ns
(TNS -62.0) in the earlier release 1.1 build. Detailed routing ended with
0 violations and 5.72 m of wire.

The post-route rounds ran at 8.70 ns:

.. list-table::
   :header-rows: 1

   * - Extraction
     - WNS (ns)
     - TNS (ns)
     - Setup, hold, slew, capacitance misses
   * - 1
     - -0.22
     - -0.36
     - 5, 60, 40, 27
   * - 2
     - -0.01
     - -0.01
     - 2, 0, 0, 2
   * - 3
     - -0.04
     - -0.06
     - 3, 0, 0, 0
   * - 4
     - -0.04
     - -0.08
     - 5, 0, 0, 0
   * - 5
     - -0.01
     - -0.01
     - 1, 0, 0, 0

Round 3's setup repair stopped on RSZ-0074 and went on with the sizing
fallback (``FLW-0061``), as meant since commit fb1e731. The rounds did not
close 8.70 ns in the base: one endpoint, lane 1's ``variance_negated[9]``,
was left at -0.01 ns, which the ECO then had to close.

Base sign-off (``--record``, 6 cores): SIGNOFF PASS, 29 checks passed.

.. code-block:: none

   PASS  slack        39 of 39 items passed, 602 s
   PASS  drc          3 of 3 items passed, 4427 s
   figures: ... synth_cells=1.0417e+05 ... power_mw=75.219 period_ns=9.09
            setup_slack_ns=0.37606 hold_slack_ns=0.050039 ...
   SIGNOFF PASS otfs_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Base release run (``signoff run signoff/otfs_demod.toml -D flow=build/flow
-j 6 --release``, 12:34 to 13:00 UTC): SIGNOFF PASS, 30 checks passed, the
``record`` check found the 16 recorded figures equal. A release of over
10,000 cells runs the DRC deck without its extra rules, so it took 26
minutes against 74 for the recorded run.

115 MHz revision
================

The first ECO (commit c317f2d) and the fix that replaced it are in the run
record 115 MHz ECO rounds. In short, five rounds left lane 1's
``variance_negated[9]`` at -0.0116 ns in sign-off, because two gates on
that path have no larger size and the pin swaps did not survive
extraction. Commit 7234928 adds a repeater after such a gate, and ``make
eco`` (12:34 to 12:58 UTC, rounds and ``final``) closed in three rounds
with two repeaters.

115 MHz sign-off (``--record``, 13:04 to 14:09 UTC): SIGNOFF PASS, 30
checks passed.

.. code-block:: none

   PASS  frozen       6 of 6 items passed, 492 s
   PASS  slack        39 of 39 items passed, 589 s
   PASS  drc          3 of 3 items passed, 3720 s
   figures: ... power_mw=78.546 period_ns=8.7 setup_slack_ns=0.093007
            hold_slack_ns=0.050037 ... eco_changed_pct=0.005133
   SIGNOFF PASS otfs_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

115 MHz release run (``--release``, 14:09 to 14:35 UTC, beside a CI run):
SIGNOFF PASS, 31 checks passed, the ``record`` check found the 17 recorded
figures equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 build
     - Release 1.1 build
   * - Base setup slack, slow, 9.09 ns
     - +0.013 ns
     - +0.376 ns
   * - Base hold slack, fast
     - +0.034 ns
     - +0.050 ns
   * - 115 MHz setup slack, slow, 8.70 ns
     - +0.002 ns
     - +0.093 ns
   * - 115 MHz hold slack, fast
     - +0.034 ns
     - +0.050 ns
   * - ECO cells changed
     - 0.009%, four clock-tree branches
     - 0.005%, no clock net
   * - Power, base and 115 MHz
     - 75.2 and 78.5 mW
     - 75.2 and 78.5 mW
   * - Static IR drop on ``VDD``, base and 115 MHz
     - 0.08% and 0.09%
     - 0.10% and 0.11%
   * - Cell area, base
     - 1,487,487 um2
     - 1,486,980 um2

Own checks
==========

Inside ``make signoff`` (commit c317f2d): the floorplan check on
``place.odb`` (43 of 43), the four-state simulation, the property check
(10 of 10), the scan shift simulation of both netlists (8 chains each, no
wrong bit) and the equivalence of ECO rounds 1 to 4 of the first ECO all
passed. The floorplan check with ``--stitched`` (commit 81b67fb) on the
base's ``final.odb`` passed 59 of 59 (116,890 placed cells, placed
utilisation 60.7% against at most 61%).

On the rebuilt ECO (commit 7234928): the floorplan check with
``--stitched`` on its ``final.odb`` passed 59 of 59, the scan shift
simulation of its netlist passed (8 chains, no wrong bit), and ``make
eco-equiv`` proved round databases 1 and 2 against the frozen netlist.
``make views`` and ``make read-views`` then wrote and read back the views of
both revisions (run record Hand-off views read back).

What was not run: ``make signoff`` did not run in one go to a verdict, as
the section above says, and the views and own checks of the rebuilt ECO
were run as single targets rather than inside ``make signoff``.
