========================================
Flow and sign-off parasitics, repair after routing
========================================

The first sign-off of the routed base read -0.62 ns of setup where the
flow's own final report read -0.12 ns, on the same database. This record
covers the cause, the flow changes that followed, and a trial of post-route
repair on that first base.

Cause
=====

We loaded the first base (``build/flow_run1/final.odb``) in OpenROAD with the
flow's own extraction and then with sign-off's SPEF, and compared. Total
capacitance and resistance of every net were the same in both. The
difference is in the SPEF headers: sign-off extracts once and scales the
capacitance unit for each corner.

.. code-block:: none

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The flow had used the nominal figures at both corners, for its placement
and routing estimates and for its own extraction. With the capacitance
scaled the same way, the flow's timing of the first base equals sign-off's.

.. list-table::
   :header-rows: 1

   * - First base, slow corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Flow extraction, nominal capacitance
     - -0.12
     - -0.93
     - -0.17
   * - Flow extraction, capacitance x 1.12 at slow, x 0.88 at fast
     - -0.62
     - -24.74
     - -0.14
   * - Sign-off
     - -0.62
     - -24.74
     - -0.14

The worst path ran from ``u_sequencer/buffer_state[2]`` through the frame
match to ``buffer_state[3]``, with three gates each driving 90 to 190 fF at
1.0 to 1.3 ns of slew. Repair had sized them on estimates 12% light.

Changes
=======

- ``flow/common.tcl`` sets the layer and wire RC for each corner with the
  capacitance scaled as sign-off does, and ``flow/extract.tcl`` extracts a
  routed database with sign-off's cut resistances and writes one SPEF a
  corner.
- A ``postroute`` stage repairs slew, capacitance, setup and hold on the
  extracted parasitics and reroutes only the changed nets. It runs in rounds,
  each in a session of its own, until nothing is left.
- The tree stage splits clock nets with more than eight loads and gives far
  registers a local buffer (fanout 16 on an SRAM branch root, 273 ps of
  clock slew on the ring reset synchroniser).
- The repair stage found no rebuffer chains, because cell names carry their
  module path. It now finds them, and a 27-cell chain on a lane's
  normalisation path goes.
- The placement stage stacks the cells between each SRAM output and its
  capture flop beside the pin. They had been 65 to 225 um away, with the
  flops up to 1,000 um away.

Trial on the first base
=======================

One round of the new stage on the first base's routed database (4 threads,
``/tmp`` scratch folder, flow scripts of commit 42646a0):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Left over
   * - Routed, extracted
     - -0.62
     - -0.14
     - 100 setup endpoints, 18 slew, 45 capacitance
   * - Repaired, as the repair estimates it
     - +0.01
     - +0.05
     - 37 resized, 42 repair and 141 hold buffers
   * - Rerouted (307 nets, 0 router violations), extracted
     - -0.17
     - +0.02
     - 5 setup endpoints, 1 slew, 3 capacitance

A second round stopped with RSZ-0074 (a global route that misses a pin of
a net that the detailed router had rerouted), in the same session and again
in a fresh one, and a round with a 0.2 ns setup margin took setup only from
-0.17 to -0.16 ns. The path left over was pure logic depth in a variable
lane, from ``exponent_7`` through the score shift, saturation and
accumulation into ``score_1``, about 45 gates and 8.4 ns at the slow
corner. Each round now runs in a session of its own and a setup pass that
stops there runs again without buffering, and the lane's stage 7 was
rewritten (commit b808c17, not yet laid out). The capacitance misses left
over were SRAM outputs (``u_frame_buf0/u_macro/A_DOUT[16]`` at 100 fF
against 64), which repair does not buffer, and which led to the placement
change above.
