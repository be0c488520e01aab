=================
Integration notes
=================

``otfs_demod`` is a hard block of one flat level, placed in the strip between
the radio front end (south) and the LDPC decoder (north).

Revisions
=========

Two revisions are delivered. They share the RTL, netlist function, outline,
macros, pins, power grid and clock tree, so either can be dropped into the
same place in the chip.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Use
     - Built by
   * - Base
     - 110 MHz (9.09 ns)
     - the test chip's first tape-out, while the front end runs at 110 MHz
     - ``make`` from the frozen RTL
   * - 115 MHz
     - 115 MHz (8.70 ns)
     - once the front end's sample clock moves to 115 MHz
     - timing ECO rounds on the base's routed database (``make eco``)

The ECO may resize cells, swap pins, add hold buffers, add a repeater
after a weak gate on a long wire and take out series buffers. It changes no
clock net. The useful skew that the raise needs in
the variable lanes is part of the base's tree (specification, section
"Useful skew"), so the chip's clock budget for the block is the same for
both revisions. Release 1.0 was different: its ECO added four branches on
leaf clock nets of lane 1 (``eco_skew_0`` to ``eco_skew_5``) and moved
metric registers onto them. Each round's database is proved equivalent to
the frozen netlist by ``make eco-equiv``, and the delivered database by the
ECO sign-off's own ``equiv`` check. The figures of both revisions are in
the README and the run records.

Views
=====

``make views`` writes each revision's views into a folder of its own,
``build/flow/views/`` for the base and ``build/flow/eco/views/`` for the
115 MHz revision:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``otfs_demod.gds``
     - layout, streamed by KLayout from the final database
   * - ``otfs_demod.lef``
     - abstract, with obstructions on Metal1 to Metal5 and TopMetal1
   * - ``otfs_demod_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at the revision's core clock
   * - ``otfs_demod.v``
     - final netlist, without fill cells
   * - ``otfs_demod_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics, with the kit's OpenRCX rules and the
       capacitance scaled by 1.12 at slow and 0.88 at fast
   * - ``otfs_demod_func.sdc``, ``otfs_demod_shift.sdc``
     - constraints of the functional and scan shift modes as the block
       was timed

Each Liberty model is written in an OpenROAD session of its own, with
only that corner loaded, because a session with several corners writes
the slow clock-to-output into the fast model. The boundary driver of the
SDC is left out of the models, since it would be counted into every arc
(it is held back while the SDC is read, because ``set_drive 0`` does not
remove a driving cell). The kit has SRAM Liberty views at every corner, so
no figure rests on a typical-only model. ``make read-views`` reads the
views back with propagated clocks (run record Hand-off views read back).

Each model's arcs start at the block's clock pin and contain the block's
own tree, so the chip adds no latency at those pins when it propagates
its clocks. The delay arcs are nominal, because the chip derates them
itself. The setup and hold values of the input checks already carry the
block's own 5% derate on its internal paths, since a reader's derate does
not reach a check value. ``write_timing_model`` writes them nominal, so
``flow/views.tcl`` raises each one by the port's nominal slack less its
derated slack (up to 0.265 ns at slow). Read back, every port group agrees
with flat timing within 0.002 ns at slow and fast, in both revisions (run
record Hand-off views read back).

Supply
======

The block's supply pins are its TopMetal1 straps, 4 um wide and 75.6 um
apart, which run north to south across the whole strip, alternating
``VDD`` and ``VSS``. The chip's TopMetal2 rails must run east to west over
the block at a 60 um pitch, also alternating, and join the straps with
vias where they cross. The block uses no TopMetal2 of its own, so nothing
else is in their way. The static IR figures assume exactly these feed
points, so each net is fed every 120 um along each of its straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop, base
     - Static drop, 115 MHz
     - Share of the chip's budget
   * - ``VDD``
     - 0.98 mV (0.08%)
     - 1.03 mV (0.09%)
     - 3%
   * - ``VSS``
     - 0.97 mV (0.08%)
     - 1.01 mV (0.08%)
     - 3%

The drops come from the sign-off runs of both revisions on the rebuilt
fifth base (``make signoff`` at commit 6222384), at the workload's
activity and each revision's clock. The drop of the chip's TopMetal2
rails and pads adds to the block's, so of a 3% share per rail the block
leaves about 2.9% to the chip.

Density
=======

The block contains no metal or Activ fill, so the chip's fill must cover
its whole area on Activ and on Metal1 to TopMetal2. We ran the kit's
KLayout density rules alone (``run_drc.py --density_only``, 4 threads,
25 minutes) on the base GDS of the ``make signoff`` run at commit 6222384,
over the block's outline of 3.53 mm2 with the SRAM macros' own layout
counted. Every maximum, GatPoly and the slit rules passed. These minimums
failed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block density
     - Global minimum
     - Short over the block
   * - Activ
     - 33.7%
     - 35%
     - 0.05 mm2
   * - Metal1
     - 27.4%
     - 35%
     - 0.27 mm2
   * - Metal2
     - 13.4%
     - 35%
     - 0.76 mm2
   * - Metal3
     - 18.7%
     - 35%
     - 0.58 mm2
   * - Metal4
     - 11.8%
     - 35%
     - 0.82 mm2
   * - Metal5
     - 16.8%
     - 35%
     - 0.64 mm2
   * - TopMetal1
     - 10.5%
     - 25%
     - 0.51 mm2
   * - TopMetal2
     - 0%
     - 25%
     - 0.88 mm2

Metal2 to Metal5 are also below the 25% minimum in every one of the 18
windows of 800 um (down to 4.8% on Metal4). The chip's TopMetal2 rails
over the block add to its TopMetal2 density. The 115 MHz layout and the
deck's other rules were not part of this run, and whether fill may go
over the SRAM macros was not checked.

Clocks and resets
=================

``core_clk`` runs at 110 MHz in the base and at 115 MHz in the 115 MHz
revision. ``ring_clk`` runs at 20 MHz with no phase relation to it. Both
enter on the west edge, where the trees start. At the slow corner the mean
insertion delay is 2.10 ns (``core_clk``) and 1.15 ns (``ring_clk``). The
chip should balance its launch and capture registers to the latencies that
the Liberty models give. The ``remaining`` and ``variance_negated``
registers inside the variable lanes are clocked later on purpose. This is
inside the block and does not show at its ports.

Each reset must stay low for at least 250 ns with both clocks running, and
may be released at any time. The two resets are independent. A core reset
alone leaves the ring usable and the configuration intact, and a ring
reset alone leaves detection running.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and layer
     - Position (um from the west or south corner)
     - Budget outside the block
   * - ``s_axis_sample_*``, ``path_list_*``
     - south, Metal4
     - 1,643 to 1,924
     - samples 40%, path lists 45% of the core period
   * - ``m_axis_llr_*``
     - north, Metal4
     - 1,851 to 1,869
     - 40% of the core period
   * - ``ring_in_*``, ``ring_out_*``
     - east, Metal3
     - 467 to 482
     - 50% of the ring period
   * - clocks, resets, ``scan_*``
     - west, Metal3
     - 469 to 789
     - resets and scan as the SDC of each mode

The budgets count from the mean clock arrival at the block's port
registers. Outputs are timed into 10 fF, and inputs are driven by a
``sg13g2_buf_4``. Inputs are timed for hold with a minimum input delay of
0 ns. The sample inputs keep only +0.005 ns of hold at the fast corner
(``s_axis_sample_tdata[10]`` into ``u_frame_writer``), so the chip must not
launch them earlier than the block's own clock arrival.

Neighbours
==========

* The front end sends 512-sample frames with TLAST on the last sample and the
  frame number in ``tuser``. It need not stop on a core reset, since the block
  resynchronises at the next TLAST.
* The channel estimator sends five-word path lists with bit 63 set on the
  header. It need not stop on a core reset, since the block drops words until
  the next header.
* The LDPC decoder must drop an unfinished frame when a beat arrives with the
  first-beat flag (bit 12) set. That happens only after a core reset.
* The block is one node of the register ring. A packet addressed to a node
  further down passes with its hop count less one and two ``ring_clk`` cycles of
  delay.

Scan
====

The block has eight chains, ``scan_in[6:0]`` to ``scan_out[6:0]`` in the
core domain and ``scan_in[7]`` to ``scan_out[7]`` in the ring domain. They
shift at 25 MHz with ``scan_mode`` and ``scan_en`` high. In functional mode
both must be held low.
The chain lengths and order are in ``scan_chains.txt`` of each build
folder, and ``scripts/scan_shift_sim.py`` shifts through every chain of
either revision's database.
