==================
115 MHz ECO rounds
==================

The 115 MHz revision is made by ECO rounds on the routed base
(``eco/eco.tcl``, specification section "115 MHz revision"). The rounds on
the rebuilt fifth base are the revision that is delivered. The rounds on
the fifth base before its post-route rebuild, and the three attempts on
the fourth base, stay below as the earlier attempts.

From release 1.1
=================

Useful skew at capture, below, changed the clock tree, which the late
change freezes. From commit 6c315d8 the rounds only take out series
buffers, resize, swap pins and buffer for hold, and the ``[frozen]`` table
allows no exception. The skew that the metric registers need is given in
the base's repair stage (run record Release 1.1, final build).

On that build's base (commit c317f2d) five rounds did not close. One
endpoint, lane 1's ``variance_negated[9]``, stayed short. Each round's
pin swaps lifted it to about +0.1 ns in the resizer's estimate, and each
extraction gave the gain back:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Commit c317f2d, WNS (ns)
     - Commit 7234928, WNS (ns)
   * - 1
     - -0.01
     - -0.01
   * - 2
     - -0.02
     - -0.02, then two repeaters
   * - 3
     - -0.01
     - +0.09 worst, no miss, done
   * - 4
     - -0.02
     -
   * - 5
     - -0.01, one setup miss left
     -

Sign-off of the first result read -0.0116 ns at that endpoint (1 of 13,617
endpoints). Its path from ``prior_held`` runs through a ``nand3_1`` (0.35
ns into 24.6 fF) and a ``nand4_1`` (0.43 ns into 24.2 fF, slew 0.49 ns),
each on a one-load wire, and the kit has no larger size of either. Two
trials on that build's round-4 database, one round and an extraction each
in a scratch folder with 4 threads, decided the fix. Sizing alone (pin
swaps off) resized one cell and read -0.00 ns with the miss still there. A
``sg13g2_buf_4`` beside each of the two gates read +0.08 ns worst setup
with no miss of any kind. Commit 7234928 makes that move part of every
round (specification, section "115 MHz revision"), and the rounds were run
again on the same base (``make eco``, 8 threads). Round 1 found no path
below zero at the slow corner and added no repeater, round 2 added the
same two, and the third extraction had nothing to repair.

Sign-off of the second result (``--record``, 6 cores): SIGNOFF PASS, 30
checks. Setup +0.093 ns at 8.70 ns, now on lane 0's
``variance_negated[14]``, with lane 1's ``variance_negated[9]`` at
+0.130 ns. Hold +0.050 ns, 0.005% of the cells changed, and the
``frozen`` check found no change to ports, logic, clock tree or pins.
``make eco-equiv`` proved both round databases against the frozen
netlist.

On the rebuilt fifth base, with useful skew at capture
======================================================

Five rounds on the fifth base (next section) left lane 1's ``metric_1``
and ``metric_2`` registers short, with no sizing move left. Their timing
report showed why: the capture leaf (``clkbuf_leaf_32`` of the variable
lanes' gated tree) clocked ``metric_2[22]`` 0.245 ns before the launch
flop ``own_q_product[10]`` (0.172 ns of it came back as reconvergence
pessimism), while the paths out of the same registers had 2.0 to 2.6 ns
to spare. A round now moves a register that misses setup onto a branch of
its leaf clock net (``eco_skew_*``: an ``sg13g2_buf_4`` at the registers,
with ``sg13g2_dlygate4sd1_1`` cells ahead of it as the miss needs), when
the stage after it keeps 0.3 ns and its data and scan inputs keep 0.05 ns
of hold after the shift (the shift taken as half at the fast corner).
The ``[frozen]`` table of the ECO configuration lists the ``eco_skew_*``
cells and the lanes' metric registers as allowed clock-tree changes.

A trial of two rounds on the earlier ECO start database (4 threads, in a
scratch folder) read -0.26, -0.18 and +0.03 ns at the three extractions,
so the rounds were run on the rebuilt base with ``make signoff`` at commit
6222384 (``make eco`` inside it, 8 threads). The start reads the same as
before the rebuild, and one repair round closes the revision:

.. code-block:: none

   ECO skew branch on clknet_leaf_32_u_detect_engine\/var_clk: 4 registers, 1 delay cells, about 0.35 ns later
   ECO skew branch on clknet_leaf_24_u_detect_engine\/var_clk: 1 registers, 1 delay cells, about 0.35 ns later
   ECO skew branch on clknet_leaf_33_u_detect_engine\/var_clk: 1 registers, 0 delay cells, about 0.15 ns later
   ECO skew branch on clknet_leaf_23_u_detect_engine\/var_clk: 1 registers, 0 delay cells, about 0.15 ns later
   ECO round 2 violations: setup 0 hold 0 slew 0 capacitance 0

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted WNS (ns)
     - TNS (ns)
     - Endpoints
     - Hold (ns)
     - Changes in the round
   * - 1
     - -0.26
     - -1.11
     - 7
     - +0.05
     - 4 useful-skew branches (4 ``sg13g2_buf_4``, 2
       ``sg13g2_dlygate4sd1_1``, 7 registers moved) and 8 pin swaps, with no series
       buffer left on a violating path once the branches were in, no
       slew resize, no hold buffer
   * - 2, extraction only
     - +0.01
     - 0.00
     - 0
     - +0.05
     - none

The delivered database is round 1's, and its worst setup slack at 8.70 ns
is +0.01 ns by the flow's extraction. The ECO sign-off in the same
``make signoff`` run passed every check:

.. code-block:: none

   PASS  frozen       7 of 7 items passed, 1196 s
   PASS  slack        39 of 39 items passed, 1121 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... period_ns=8.7 setup_slack_ns=0.014715 hold_slack_ns=0.00511 ... eco_changed_pct=0.0051321
   SIGNOFF PASS otfs_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path in sign-off is ``variance_negated[2]`` to
``remaining[23]`` of lane 1 (+0.015 ns), which the base's own useful skew
serves. Round 1's database was proved equivalent to the frozen netlist by
``make eco-equiv`` (``signoff run signoff/otfs_demod_eco.toml --only
lock,design,equiv -D round=eco_round1``, PASS, 6 of 6 items), and the
delivered database by the sign-off's own ``equiv``. ``frozen`` notes
"clock_tree: frozen.except allows 13 changes", the six ``eco_skew_*``
cells and the seven registers moved onto them.

On the fifth base, before the post-route rebuild
=================================================

The rounds ran as ``make eco THREADS=8`` on the fifth base's ``final.odb``
(:doc:`fifth_base`) with the ECO scripts of commit b441427, whose rounds
also give a buffer that drives a net over its slew limit the
``sg13g2_buf_4`` size. The base's post-route stage had already repaired at
8.70 ns, so the rounds start 0.26 ns short instead of 0.34 ns on the
fourth base, on 7 endpoints instead of 63.

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted WNS (ns)
     - TNS (ns)
     - Endpoints
     - Hold (ns)
     - Changes in the round
   * - 1
     - -0.26
     - -1.13
     - 7 (and the slew miss)
     - +0.04
     - 35 series buffers removed, 1 buffer resized for slew, 20 pin
       swaps, 2 hold buffers
   * - 2
     - -0.11
     - -0.35
     - 4
     - +0.05
     - 1 cell resized, 25 pin swaps
   * - 3
     - -0.16
     - -0.48
     - 4
     - +0.05
     - 18 pin swaps
   * - 4
     - -0.12
     - -0.34
     - 4
     - +0.05
     - 29 pin swaps
   * - 5, extraction only
     - -0.19
     - -0.54
     - 4
     - +0.05
     - none

Round 5 only extracts, and its figures are those of the delivered
database. The useful skew took ``remaining`` out of the list:
the worst endpoints are now ``metric_1`` and ``metric_2`` of lane 1 (worst
``g_lane[1].u_var_lane/metric_2[22]``). From round 2 on, the resizer finds
no size-up move on these paths and only swaps pins, which it estimates at
+0.095 to +0.099 ns, and the next extraction gives back -0.11 to -0.16 ns.
The rounds do not converge, and the miss stays in ``signoff/pending``. Each
round's figures are the flow's own extraction. The ECO sign-off run of this
revision (``signoff run signoff/otfs_demod_eco.toml``) and the per-round
equivalence runs had not finished when these records were written, so no
sign-off figure of the revision on the fifth base is given here.

On the fourth base
==================


Each attempt below started from the fourth base's ``final.odb``
(:doc:`fourth_base`, RTL b808c17) with ``CORE_PERIOD`` at 8.70 ns, ran
``eco/eco.tcl`` with 8 threads, and ended in the base's ``final`` stage
(fill, checks, GDS). A round extracts the database as sign-off does, edits
it, legalises the changed cells with every other cell locked, reroutes and
repairs antennas; the next round's extraction gives the true figures. All
figures are at the slow corner with 5% OCV and the base's 0.273 ns setup
uncertainty; hold is the worst over the corners in the flow's session, and
is at the fast corner in sign-off.

At the start the base reads -0.34 ns at 8.70 ns (TNS -8.73 ns, 63
endpoints). Every violating endpoint lies in the variable lanes
(``remaining``, ``variance_negated``, ``weight_index``), at the end of
about 45 levels of XOR and carry logic after ``power``. The capture clock
of ``remaining[24]`` arrives 0.30 ns before the launch clock, but the tree
is frozen, so that skew stays.

Attempt A: sizing only
----------------------

Commit b5272ae (``eco/eco_round.tcl`` without buffer removal), run as
``make eco THREADS=8`` into ``build/flow/eco``. Setup repair sizes cells and
swaps pins only (``-skip_buffering -skip_buffer_removal
-skip_gate_cloning``); hold repair may buffer (1% at most).

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted WNS (ns)
     - TNS (ns)
     - Endpoints
     - Hold (ns)
     - Resizer's own estimate after repair
     - Cells changed
   * - 1
     - -0.34
     - -8.73
     - 63
     - +0.05
     - -0.22, TNS -0.66
     - 130
   * - 2
     - -0.40
     - -5.54
     - 44
     - +0.05
     - -0.17, TNS -0.35
     - 33
   * - 3
     - -0.40
     - -5.52
     - 37
     - +0.05
     - -0.22, TNS -0.70
     - 9
   * - 4 (final)
     - -0.40
     - -6.09
     - 45
     - +0.05
     - 
     - 

Sign-off of the result (``signoff run signoff/otfs_demod_eco.toml -D
flow=build/flow -j 6``) read the same figures: setup -0.39907 ns
(``g_lane[1].u_var_lane/power[10]`` to ``remaining[24]``), 45 of 13,615
endpoints, TNS -6.091 ns; hold +0.050 ns; the frozen ports, logic, clock
tree, pins, pin order and outline unchanged; equivalence with the base's
synthesis netlist proven; 0.079% of the placed cells changed (at most 3%).
DRC, LVS, routing, antennas, electrical and clock checks passed. That run
failed power and IR drop because the workload ran at 9.09 ns; with
``[power] workload`` at 8.70 ns (commit ef03af0) both passed in a run of
their own (``--only power,ir``): 77.67 mW. The record check failed because
``runs/signoff.csv`` had no row for the revision yet.

Sizing does not converge: each round's estimate is 0.2 ns better than the
next round's extraction. After a resize the resizer times the cell's nets
without their extracted parasitics (the base's rounds print EST-0027, "no
estimated parasitics, using wire load models"), so it stops short.

Attempt B: series buffers taken out, then sizing
------------------------------------------------

The worst paths carry strings of buffers with one load each, left by the
base's setup repair: on ``remaining[24]`` three ``sg13g2_buf_1`` after
``_39693_`` and two after ``_40727_``, 0.52 ns of the path. A round now
first takes out every buffer on a violating path whose input net is driven
by another buffer and has no other load, where driver and loads span at
most 25 um (so that a repeater on a long wire stays): its loads move to the
input net and the string keeps its first buffer. The worst path of each
violating endpoint was read (``-endpoint_path_count 1``). Run into
``build/flow/eco3``.

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted WNS (ns)
     - TNS (ns)
     - Endpoints
     - Hold (ns)
     - Buffers taken out
     - Cells changed
   * - 1
     - -0.34
     - -8.73
     - 63
     - +0.05
     - 45
     - 128
   * - 2
     - -0.40
     - -5.42
     - 40
     - +0.05
     - 29
     - 16
   * - 3
     - -0.36
     - -3.75
     - 32
     - +0.05
     - 4
     - 10
   * - 4 (final)
     - -0.30
     - -3.96
     - 38
     - +0.05
     - 
     - 

In round 2 the worst path of ``remaining[24]`` was another path into the
same flop, with its own string (``rebuffer39933``, ``rebuffer39920``,
``place30595``): with one path read for each endpoint, each round found
only the strings of the paths that happened to be worst.

Sign-off's timing, electrical, clock, frozen and equivalence checks on the
result (``--only parasitics,slack,electrical,clocks,frozen,equiv,goals``;
the goals need figures of checks left out and could not be judged) read
setup -0.30188 ns on the same path, 38 of 13,615 endpoints, TNS -3.954 ns,
hold +0.051 ns, the frozen items unchanged and the netlist equivalent: 78
buffers removed, 152 cells resized, 78 moved, 1,108 nets rerouted.

Attempt C: every violating path's strings
-----------------------------------------

The same round, with up to 50 violating paths read into each violating
endpoint (``-endpoint_path_count 50 -unique_paths_to_endpoint``) and a fifth
round allowed. Run as ``make build/flow/eco4/final.gds
ECO=build/flow/eco4 THREADS=8`` with the scripts now committed; being the
best of the three, its folder became ``build/flow/eco``, the revision's
database.

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted WNS (ns)
     - TNS (ns)
     - Endpoints
     - Hold (ns)
     - Buffers taken out
     - Cells changed
   * - 1
     - -0.34
     - -8.73
     - 63
     - +0.05
     - 70
     - 133
   * - 2
     - -0.33
     - -4.83
     - 38
     - +0.05
     - 43
     - 32
   * - 3
     - -0.32
     - -3.69
     - 34
     - +0.05
     - 3
     - 21
   * - 4
     - -0.29
     - -3.55
     - 33
     - +0.05
     - 6
     - 19
   * - 5 (final)
     - -0.30
     - -3.10
     - 30
     - +0.05
     - 
     - 

Taking out 122 buffers halved TNS, but WNS stayed at -0.30 ns: once the
strings are gone, the worst paths are gate delay through the XOR chains,
which sizing alone has already taken as far as it goes (each round's
sizing gained 0.1 to 0.15 ns in its own estimate and lost most of it on
extraction).

The whole sign-off of the result (``signoff run signoff/otfs_demod_eco.toml
-D flow=build/flow --record -j 10``, 65 minutes) read setup -0.297268 ns
(``g_lane[0].u_var_lane/power[11]`` to ``remaining[28]``), 30 of 13,615
endpoints, TNS -3.093 ns; hold +0.051 ns at the fast corner; power 77.65 mW
on the workload at 8.70 ns; IR drop 0.096%; DRC and LVS clean; frozen
ports, logic, clock tree, pins, pin order and outline unchanged;
equivalence proven; 122 buffers removed, 204 cells resized, 1 added and
104 moved, 0.09% of the placed cells against the 3% goal. Every check but
slack passed. Its verdict was SIGNOFF FAIL rather than OPEN because the
run started before the slack miss was entered in ``signoff/pending``; it
wrote the revision's figures to ``runs/signoff.csv``. The scan shift
simulation passed on its netlist (eight chains, no wrong bit).

Where this leaves the revision
------------------------------

Three attempts (sizing; sizing after the worst path's strings; sizing
after every violating path's strings) missed 8.70 ns by 0.30 ns at best.
The moves that could win the rest are buffering on the long nets, which
the resizer cannot make on this routed database (see below), gate
cloning, which was not tried, or a later clock at the lanes' capture flops
(``remaining[24]`` is clocked 0.30 ns before ``power[10]``), which the
frozen tree rules out. The revision is not signed off.

Earlier probes
--------------

On the third base, in an earlier session whose probe scripts were not
kept, the resizer's buffering was tried on the routed database:
``repair_timing`` with buffering stopped with RSZ-0074 (a global route
rebuilt from the wires misses pins, even after the guides were cleared and
the global route run again); keeping those nets out by ``set_dont_touch``
stopped with ODB-0372; with ``estimate_parasitics -placement`` and no
global route it crashed in the global router (``getPinGridPositions``,
from ``makeBufferedNetGroute``); its unbuffer move crashed
(``stitchTrees``). Taking out 91 one-load buffers with the resizer's own
``remove_buffers`` read -0.89 ns, and the sizing after it crashed in a pin
swap (``GlobalRouter::addDirtyNet``, with no incremental global route
started). The base's own post-route rounds print RSZ-0075
("makeBufferedNet failed") and then size only. None of these was repeated
on the fourth base; attempts B and C take buffers out by database edits of
their own, after the incremental global route has started.

Known weaknesses
----------------

- A round's line "N nets to reroute" counts only the nets whose wires the
  round itself destroyed; it printed 0 in every ECO round although the
  detailed router rerouted the changed nets (over 1,000 violations at its
  start, 0 at its end). The count is wrong, not the routing: sign-off's
  routing and LVS checks passed on the result of attempt A.
- The resizer's estimate after a round is optimistic by about 0.2 ns, so
  a round cannot judge its own result; only the next round's extraction
  can.
