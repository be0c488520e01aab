====
Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV. Before the clock tree, clocks are ideal and
wires are estimated from placement. Figures rest on the kit's SRAM Liberty
views at each corner. Area is standard-cell area as placed, without the
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`first_placement`
     - detailed placement
     - -2.24
     - -157.45
     - not timed
     - not routed
     - not routed
     - 1,312,749
   * - :doc:`first_placement` (RTL update)
     - detailed placement
     - -0.81
     - -34.90
     - not timed
     - not routed
     - not routed
     - 1,341,397
   * - :doc:`tree_and_repair`
     - global route
     - -0.89
     - -50.74
     - 0.03
     - none
     - not routed
     - not recorded
   * - :doc:`first_signoff`
     - GDS, sign-off open
     - -0.12 flow, -0.62 sign-off
     - -0.93 flow
     - -0.17 flow, -0.14 sign-off
     - none
     - 0 (router and KLayout deck)
     - 1,442,464
   * - :doc:`signoff_correlation` (post-route trial on the first base)
     - routed, one post-route round
     - -0.17 (flow, sign-off's capacitance)
     - not recorded
     - +0.02
     - none
     - 0 (router)
     - not recorded
   * - :doc:`second_base`
     - GDS, sign-off open
     - -0.23 flow and sign-off
     - -3.24
     - +0.05 flow, met in sign-off
     - none
     - 0 (router and KLayout deck)
     - 1,461,354
   * - :doc:`third_base`
     - GDS, timing checks only
     - +0.13 flow
     - 0.00
     - +0.05 flow
     - none
     - 0 (router); deck not run
     - 1,473,558
   * - :doc:`fourth_base`
     - GDS, SIGNOFF PASS
     - +0.05 flow, +0.046 sign-off
     - 0.00
     - +0.05 flow, +0.051 sign-off
     - none
     - 0 (router and KLayout deck)
     - 1,474,120
   * - :doc:`eco_rounds`, attempt A (sizing, 8.70 ns)
     - ECO to GDS, sign-off open
     - -0.40 flow, -0.399 sign-off
     - -6.09
     - +0.05 flow and sign-off
     - not measured
     - 0 (router and KLayout deck)
     - about 1,474,800
   * - :doc:`eco_rounds`, attempt B (series buffers, worst path)
     - ECO to GDS, timing checks only
     - -0.30 flow, -0.302 sign-off
     - -3.95
     - +0.05 flow and sign-off
     - not measured
     - 0 (router); deck not run
     - not recorded
   * - :doc:`eco_rounds`, attempt C (series buffers, every path)
     - ECO to GDS, sign-off open
     - -0.30 flow, -0.297 sign-off
     - -3.09
     - +0.05 flow, +0.051 sign-off
     - not measured
     - 0 (router and KLayout deck)
     - 1,474,055
   * - :doc:`fifth_base`, synthesis variants at 8.70 ns (frozen setting)
     - detailed placement
     - -0.83 (delay mappings -1.21 to -2.71)
     - -31.3
     - not timed
     - not routed
     - not routed
     - 1,123,302 logic after synthesis
   * - :doc:`fifth_base`, tree ``x0`` (as the fourth base) at 8.70 ns
     - timing repair
     - -0.66
     - -12.8
     - met
     - not routed
     - not routed
     - not recorded
   * - :doc:`fifth_base`, tree ``x1`` (Metal4 and Metal5) at 8.70 ns
     - timing repair
     - -0.66
     - -6.47
     - met
     - not routed
     - not routed
     - not recorded
   * - :doc:`fifth_base` (8.70 ns in the flow, useful skew)
     - GDS, sign-off open (one slew item)
     - -0.26 flow at 8.70 ns, +0.287 sign-off at 9.09 ns
     - -1.13 flow at 8.70 ns
     - +0.04 flow
     - none
     - 0 (router); deck not finished
     - not recorded
   * - :doc:`eco_rounds` on the fifth base (8.70 ns)
     - ECO rounds, sign-off not finished
     - -0.19 flow (best round -0.11)
     - -0.54
     - +0.05 flow
     - not measured
     - not measured
     - not recorded
   * - :doc:`fifth_base`, post-route stage rebuilt (driver twins)
     - GDS, SIGNOFF PASS
     - -0.26 flow at 8.70 ns, +0.13 flow and +0.131 sign-off at 9.09 ns
     - -1.11 flow at 8.70 ns, 0.00 at 9.09 ns
     - +0.05 flow, +0.005 sign-off (fast corner, input port)
     - none
     - 0 (router and KLayout deck, extra rules included)
     - 1,487,420
   * - :doc:`eco_rounds`, trial of useful skew at capture on the earlier ECO start database
     - two ECO rounds, scratch folder, not signed off
     - -0.26, -0.18, +0.03 flow at 8.70 ns (three extractions)
     - 0.00 at the third
     - +0.05 flow
     - not measured
     - not measured
     - not recorded
   * - :doc:`eco_rounds` on the rebuilt fifth base (useful skew at capture)
     - ECO to GDS, SIGNOFF PASS
     - +0.01 flow, +0.015 sign-off at 8.70 ns
     - 0.00
     - +0.05 flow, +0.005 sign-off
     - not measured
     - 0 (router and KLayout deck, extra rules included)
     - 1,487,500
   * - :doc:`release_build` (``make signoff`` from an empty build folder)
     - base and ECO to GDS, SIGNOFF PASS on both
     - -0.38 flow at 8.70 ns after post-route, +0.013 sign-off at 9.09 ns; ECO +0.002 sign-off at 8.70 ns
     - not recorded
     - +0.034 sign-off, both revisions
     - none
     - 0 (router and KLayout deck, extra rules included)
     - 1,487,487 (base), 1,487,616 (115 MHz)
   * - :doc:`release_11`, trial of the skew step (clone at 1c7f990, another tree)
     - global route, stopped there
     - -0.69 flow at 8.70 ns after the route stage's repair
     - -56.57
     - +0.03 flow
     - none
     - not routed
     - not recorded
   * - :doc:`release_11` (``make signoff`` from an empty build folder, not finished)
     - post-route round 3, stopped on RSZ-0074, resumed, then cut by the session's end
     - -0.78 at global route, -0.07 flow at the third extraction, 8.70 ns
     - -62.03 at global route, -0.70 at the third extraction
     - +0.05 flow
     - none
     - 0 (router)
     - not recorded
   * - :doc:`release_11_final` (``make signoff`` from an empty build folder, commit c317f2d)
     - base to GDS, SIGNOFF PASS and release PASS at 9.09 ns
     - -0.62 at global route, -0.01 flow at the fifth extraction, 8.70 ns; +0.376 sign-off at 9.09 ns
     - -47.54 at global route, -0.01 at the fifth extraction
     - +0.050 sign-off
     - none
     - 0 (router and KLayout deck, extra rules included)
     - 1,486,980 (sign-off figure)
   * - :doc:`eco_rounds` on the release 1.1 base, commit c317f2d
     - ECO to GDS, sign-off FAIL on ``slack``
     - -0.01 flow at the fifth extraction, -0.0116 sign-off at 8.70 ns
     - -0.01
     - +0.05 flow
     - none
     - not recorded (DRC stopped, the result was replaced)
     - not recorded
   * - :doc:`eco_rounds` on the release 1.1 base, commit 7234928 (repeaters)
     - ECO to GDS, SIGNOFF PASS and release PASS at 8.70 ns
     - +0.09 flow at the third extraction, +0.093 sign-off at 8.70 ns
     - 0.00
     - +0.050 sign-off
     - none
     - 0 (router and KLayout deck, extra rules included)
     - 1,487,020 (sign-off figure)
   * - :doc:`release_12` (``make signoff``, commit 827e67c), base
     - base to GDS, SIGNOFF PASS at 9.09 ns
     - -0.56 at global route, -0.10 flow at the fifth extraction, 8.70 ns; +0.295 sign-off at 9.09 ns
     - -44.05 at global route, -0.24 at the fifth extraction
     - +0.052 sign-off
     - none
     - 0 (router and KLayout deck, extra rules included)
     - 1,487,160 (sign-off figure)
   * - :doc:`release_12`, 115 MHz ECO
     - ECO to GDS, SIGNOFF PASS at 8.70 ns
     - +0.02 flow at the second extraction, +0.020 sign-off at 8.70 ns
     - 0.00
     - +0.052 sign-off
     - none
     - 0 (router and KLayout deck, extra rules included)
     - 1,487,190 (sign-off figure)
   * - :doc:`repeatability`, build of commit 503678e (``make signoff``), base
     - base to GDS; sign-off stopped in DRC, 27 checks passed
     - -0.65 after repair at global route, -0.08 flow at the fifth
       extraction, 8.70 ns; +0.314 in the sign-off's setup report at
       9.09 ns
     - -43.19 after repair at global route, -0.08 at the fifth extraction
     - +0.051 in the sign-off's hold report
     - none
     - 0 (router); sign-off DRC stopped before it ended
     - not recorded
   * - :doc:`repeatability`, build of commit 503678e, 115 MHz ECO
     - ECO to GDS; sign-off stopped in DRC, 18 checks passed
     - +0.03 flow at the second extraction, +0.031 in the sign-off's setup
       report at 8.70 ns
     - 0.00
     - +0.051 in the sign-off's hold report
     - none
     - 0 (router); sign-off DRC stopped before it ended
     - not recorded
