=========================
Hand-off views read back
=========================

The views of both revisions were written by ``make views``
(``flow/views.tcl``, one OpenROAD session a corner and one for the shift
SDC) from the signed-off databases of the ``make signoff`` run at commit
6222384 (the rebuilt fifth base and its ECO), and read back by
``flow/read_views.tcl`` (``make read-views``) in OpenROAD and its OpenSTA,
at the slow and fast corners. The figures below are the base's. The 115
MHz revision's read-back gives the same LEF and GDS lines, and every
difference between its model and its flat netlist equals the base's to
within 0.001 ns, with setup slacks 0.39 ns smaller at its shorter period.
The base's figures also equal those of the first build of the fifth base
(commit b441427) to within 0.003 ns.

Abstract and layout
===================

.. code-block:: none

   LEF: macro otfs_demod, 3719.52 by 948.78 um, 170 pins
   LEF: pin shapes SIGNAL Metal3: 40
   LEF: pin shapes SIGNAL Metal4: 128
   LEF: pin shapes GROUND TopMetal1: 147
   LEF: pin shapes POWER TopMetal1: 147
   LEF: obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   GDS: 1 top cell otfs_demod, 3719.52 by 948.78 um at (0.00, 0.00), 382 cells, 35 layers

The LEF's size equals the die, the signal pins lie on Metal3 (east and
west edges) and Metal4 (north and south), and the supply pins are the
TopMetal1 straps. TopMetal2 carries neither pins nor obstructions, so the
chip's rails may cross the block. The GDS has one top cell of the die's
size at the origin. It was not read in the KLayout GUI, only through
KLayout's Python module.

Liberty model against the flat netlist
======================================

The read-back gives budgets to the data ports only. The resets and the
scan pins are printed as "no path" in both readings, so they are not
compared here.

The same plain budgets (every data input and output timed against its
clock at the port with zero external delay, outputs into 10 fF, 5% derate)
were put on the flat netlist with its SPEF and on a wrapper around the
Liberty model. The worst slack of each port group, in ns, with the model
minus the flat figure:

.. list-table::
   :header-rows: 1

   * - Port group, slow corner
     - Setup, flat
     - Setup, model
     - Difference
     - Hold, flat
     - Hold, model
     - Difference
   * - ``s_axis_sample_tdata``
     - 9.738
     - 7.783
     - -1.955
     - -1.909
     - 1.863
     - 3.772
   * - ``path_list_data``
     - 9.412
     - 7.557
     - -1.855
     - -1.662
     - 2.069
     - 3.731
   * - ``m_axis_llr_tdata``
     - 5.201
     - 8.738
     - 3.537
     - 3.122
     - 1.117
     - -2.005
   * - ``s_axis_sample_tready``
     - 5.767
     - 9.300
     - 3.533
     - 2.950
     - 0.948
     - -2.002
   * - ``ring_in_data``
     - 50.021
     - 48.919
     - -1.102
     - -0.892
     - 1.058
     - 1.950
   * - ``ring_out_data``
     - 48.148
     - 49.989
     - 1.841
     - 1.608
     - 0.413
     - -1.195

At the fast corner the same differences are -0.87 and +1.56 ns (setup)
and +1.67 and -0.95 ns (hold) on the core's inputs and outputs. Most of
each difference is the clock insertion delay (mean 2.10 ns at slow and
0.93 ns at fast on ``core_clk``, 1.15 ns at slow on ``ring_clk``). The
model's arcs count from the registers' mean clock arrival, as the block's
own SDC and sign-off do, while the flat reading with budgets at the port
carries the whole tree. The chip must therefore add the block's insertion
delay to its own clock latency at the block's clock pins when it uses the
model. The output setup difference at the slow corner (3.54 ns) is about
1.4 ns larger than the insertion delay, and its cause was not found in
this session, so the model's output setup figures should not be used for
budgets before it is understood.
