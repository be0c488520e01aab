=================
Release 1.2 build
=================

Release 1.1 (commit ef93d6b) did not sign off when ``make signoff`` ran
in another checkout. That build was another layout than the recorded one,
and both revisions failed:

.. code-block:: none

   otfs_demod:electrical:capacitance/func/slow_1p08V_125C: 1 pins over;
       worst fanout45483/X 363.7 fF (at most 300)
   otfs_demod:record:excepted_endpoints: 3180, recorded as 3168 (within 0.02)
   otfs_demod_eco:slack:setup/func/slow_1p08V_125C: -0.00106 ns (at least 0),
       u_detect_engine/g_lane[0].u_var_lane/prior_held$_DFF_PN1_/Q to
       u_detect_engine/g_lane[0].u_var_lane/variance_negated[14]$_SDFFCE_PN0P_/D

The same capacitance miss stood in both revisions, at the typical corner
too, and the same record miss.

Causes
======

The build does not repeat outside its own environment. ``make signoff``
builds the stages inside ``make -j 2``, and the tree stage then gave
another tree than under plain ``make``, as it did for a longer build path
(run record Repeatability of a build). The recorded figures describe one
layout, so a build that makes another fails ``record`` on a figure that
moves with the layout, such as the count of excepted endpoints (3,152 to
3,180 over the builds so far).

The flow also had two holes that such a layout fell into. The last
post-route round only extracted, so a net that the fourth round's
rerouting pushed over its capacitance limit stayed over it. The ECO rounds
repaired slew only on buffers and never repaired capacitance, so the same
net came through the ECO. And the ECO rounds stopped at zero slack by the
flow's extraction, which sign-off can read a few picoseconds lower.

Fix
===

Commit 827e67c:

* The Makefile runs every layout session with ``env -i`` and a fixed list
  of variables, from a folder ``/tmp/otfs_demod_`` plus eight hex digits,
  and passes the checkout and the build folder through two links in it.
  The fingerprints of the stages include the session's environment.
* After the four timing rounds, up to two post-route rounds repair only
  slew and capacitance, while some are left. The seventh only extracts.
* Each ECO round gives a driver over its slew or capacitance limit its
  stronger twin, as the post-route rounds do (the table now has the
  inverters and ``sg13g2_buf_8``). After five timing rounds, one ECO
  round repairs only slew and capacitance.
* The ECO rounds go on until the worst setup slack is at least 0.02 ns,
  and the repeater step looks at paths under that guard.

Build
=====

``make signoff SIGNOFF_FLAGS=--record`` at commit 827e67c in the main
checkout, with the default ``THREADS=8``. The ``stitch`` and ``cts``
stages were already built in the same folder by ``make route`` with the
same inputs, so ``make signoff`` kept them, and built the rest. A second
build from an empty folder in a checkout of 60 characters, under ``make -j
2`` with other variables outside, gave equal databases from
``floorplan`` to ``final`` (run record Repeatability of a build).

.. image:: release_12_layout.png
   :width: 100%

.. image:: release_12_congestion.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - ``floorplan`` to ``place``
     - 15:32
     - 5
   * - ``repair``
     - 15:45
     - 13
   * - ``route``
     - 16:30
     - 45
   * - post-route rounds
     - 17:17
     - 47
   * - ``final``
     - 17:20
     - 3
   * - ECO rounds and their ``final``
     - 17:36
     - 14
   * - base sign-off, ``--record``
     - 18:37
     - about 75, DRC 4,237 s
   * - 115 MHz sign-off, ``--record``
     - 18:51
     - about 75, DRC 4,077 s

The second build ran beside this one from ``floorplan`` to ``final``, so
both used 16 threads on 15 cores.

Base
====

Global routing had no overflow and read -1.04 ns at 8.70 ns, -0.56 ns
(TNS -44.05) after the route stage's repair. Detailed routing ended with 0
violations and 5.72 m of wire. The post-route rounds ran at 8.70 ns:

.. list-table::
   :header-rows: 1

   * - Extraction
     - WNS (ns)
     - TNS (ns)
     - Setup, hold, slew, capacitance misses
     - Drivers given a twin (capacitance, slew)
   * - 1
     - -0.14
     - -0.23
     - 7, 47, 39, 24
     - 13, 1
   * - 2
     - -0.14
     - -0.22
     - 6, 0, 1, 1
     - 1, 1
   * - 3
     - -0.08
     - -0.15
     - 5, 0, 0, 0
     - 0, 0
   * - 4
     - -0.08
     - -0.14
     - 4, 0, 0, 0
     - 0, 0
   * - 5
     - -0.10
     - -0.24
     - 8, 0, 0, 0
     - no repair

Round 4's setup repair stopped on RSZ-0074 and went on by sizing
(``FLW-0061``). The fifth extraction had no slew or capacitance miss, so
no electrical round was needed and the rounds ended there with eight
endpoints short of 8.70 ns, for the ECO. Round 4 reported "0 nets to
reroute" after it resized three cells, as an ECO round of release 1.1
did. Sign-off's LVS, routing and DRC checks passed on the result, and the
cause was not looked into.

Base sign-off (``--record``, ``-j 6``): SIGNOFF PASS, 29 checks passed.

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 785 s
   PASS  slack        39 of 39 items passed, 788 s
   electrical capacitance/func/slow_1p08V_125C: 0 pins over;
       worst u_frame_buf1/place35285/X 278.6 fF (at most 300)
   PASS  drc          3 of 3 items passed, 4237 s
   figures: ... power_mw=75.204 period_ns=9.09 setup_slack_ns=0.29453
            hold_slack_ns=0.05238 timed_endpoints=30013 exceptions=20
            excepted_endpoints=3154 ...
   SIGNOFF PASS otfs_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

115 MHz revision
================

.. list-table::
   :header-rows: 1

   * - ECO round
     - WNS at extraction (ns)
     - Setup misses, under the guard
     - Work
   * - 1
     - -0.10
     - 8, yes
     - three series buffers out (lane 0), a ``sg13g2_buf_4`` repeater
       after a ``nand3_1`` and a ``nand4_1`` (lane 1), six cells upsized,
       pin swaps on 51, 119 nets rerouted
   * - 2
     - +0.02
     - 0, no
     - none, the rounds end

The worst endpoint after the ECO is the one that failed in the other
checkout, lane 0's ``variance_negated[14]``, at +0.02 ns in the flow.

115 MHz sign-off (``--record``, ``-j 6``): SIGNOFF PASS, 30 checks passed.

.. code-block:: none

   PASS  frozen       6 of 6 items passed, 664 s
   PASS  electrical   19 of 19 items passed, 1001 s
   PASS  slack        39 of 39 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 4077 s
   figures: ... power_mw=78.53 period_ns=8.7 setup_slack_ns=0.020223
            hold_slack_ns=0.052227 ... excepted_endpoints=3154 ...
            eco_changed_pct=0.0042761
   SIGNOFF PASS otfs_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 build
     - Release 1.2 build
   * - Base setup slack, slow, 9.09 ns
     - +0.376 ns
     - +0.295 ns
   * - Base hold slack, fast
     - +0.050 ns
     - +0.052 ns
   * - 115 MHz setup slack, slow, 8.70 ns
     - +0.093 ns
     - +0.020 ns
   * - 115 MHz hold slack, fast
     - +0.050 ns
     - +0.052 ns
   * - ECO cells changed
     - 0.005%
     - 0.004%
   * - Power, base and 115 MHz
     - 75.2 and 78.5 mW
     - 75.2 and 78.5 mW
   * - Excepted endpoints
     - 3,168
     - 3,154
   * - Cell area, base
     - 1,486,980 um2
     - 1,487,160 um2

The 115 MHz revision closes with 0.020 ns to spare, the ECO's guard. Its
margin is thinner than release 1.1's, and it is the same in every build of
this commit, since the build now repeats.

Own checks
==========

Inside the same ``make signoff``, after both sign-offs (exit 0 each) and
the views of both revisions: the floorplan check on ``place.odb`` (48 of
48, 111,013 placed cells, 57.6%) and, with ``--stitched``, on both
``final.odb`` files (59 of 59 each, 116,930 and 116,929 placed cells,
60.8% against at most 61%), the four-state simulation (33,003 core and
6,000 ring cycles), the property check (10 of 10), the scan shift
simulation of both netlists (8 chains, 1,856 cycles at 40 ns, no wrong
bit) and the equivalence of ECO round 1's database with the frozen
netlist (``equiv`` 6 of 6). ``make signoff`` ended without an error.

CI (``.ci/run`` in a clean clone of commit 778e7c4, empty HOME,
``THREADS=4``) passed in 1,010 s, beside this build's sign-offs.

Release runs
============

After the recorded runs, ``signoff run ... -j 4 --release`` on the same
build, both at once (18:52 to 19:32 UTC): SIGNOFF PASS on both, and
``record`` found every recorded figure equal.

.. code-block:: none

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS otfs_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otfs_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

What was not run: ``make read-views`` on this build, and a second build's
ECO, views or sign-off. The new electrical-only rounds did not run either,
because neither the base nor the ECO had a slew or capacitance miss left
after its timing rounds, and the ECO rounds' driver swaps found nothing to
swap. Those code paths have not been exercised on a layout.
