=========================
Hand-off views read back
=========================

The views of both revisions were written by ``make views``
(``flow/views.tcl``, one OpenROAD session a corner and one for the shift
SDC) from the signed-off databases of the ``make signoff`` run at commit
6222384 (the rebuilt fifth base and its ECO), and read back by
``flow/read_views.tcl`` (``make read-views``) in OpenROAD and its OpenSTA,
at the slow and fast corners. The figures below are the base's. The 115
MHz revision's read-back gives the same LEF and GDS lines. Its model was
compared with its flat netlist only in the first reading below, where
every difference equalled the base's to within 0.001 ns.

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
are put on the flat netlist with its SPEF and on a wrapper around the
Liberty model, and the worst slack of each port group is compared.

First reading, and its two faults
---------------------------------

The views of the ``make signoff`` run at commit 6222384 differed from the
flat netlist by -1.96 and +3.54 ns (input and output setup) and +3.77 and
-2.01 ns (input and output hold) at the slow corner, which we took at the
time for the clock insertion delay plus an unexplained 1.4 ns. Two faults
in our own scripts made those figures.

* ``flow/read_views.tcl`` propagated the clocks of the flat reading but
  left the model's ideal. The model's arcs start at the block's clock pin
  and contain each register's clock latency, and the model also carries
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (2.279 and
  3.839 ns on ``core_clk`` at slow). With an ideal clock, OpenSTA takes
  one of those two limits out of every check, the largest for output setup
  and input hold and the smallest for the other two. The extra 1.4 to
  1.7 ns was the tree's spread between them (1.56 ns, from
  ``u_doppler_transform/product_ic_high[4]`` to lane 1's ``remaining[6]``).
* ``flow/views.tcl`` meant to take the SDC's ``sg13g2_buf_4`` boundary
  driver off the inputs with ``set_drive 0``. OpenSTA keeps a driving cell
  over a drive resistance, so every clock arc of the model was 0.29 ns too
  large on ``core_clk`` at slow (0.08 ns at fast, 0.39 ns on ``ring_clk``
  at slow), and the hand-off SDC carried 262 ``set_drive`` lines.

Both scripts were corrected at commit 1d42858. The views session now reads
the SDC with ``set_driving_cell`` held back and puts the driver back only
for the hand-off SDC, and the model reading propagates its clocks.

Corrected reading
-----------------

The corrected scripts were run on the same signed-off base database (views
at the three corners and the read-back at slow and fast, 4 threads, in a
scratch folder). Model minus flat, in ns:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``s_axis_sample_tdata``
     - +0.181
     - +0.123
     - +0.082
     - +0.066
   * - ``path_list_data``
     - +0.163
     - +0.156
     - +0.075
     - +0.073
   * - ``m_axis_llr_tready``
     - +0.267
     - +0.155
     - +0.108
     - +0.069
   * - ``ring_in_data``
     - +0.096
     - +0.066
     - +0.048
     - +0.035
   * - every output group
     - 0.000 to +0.001
     - -0.001 to 0.000
     - 0.000 to +0.001
     - -0.001 to 0.000

The outputs now agree to 0.001 ns. The inputs stay optimistic in the model
by up to 0.27 ns at slow, because ``write_timing_model`` writes nominal
setup and hold values and the read-back's 5% derate does not reach check
arcs. Without derate, the flat worst slacks of ``s_axis_sample_tdata``
(9.919 and -1.786 ns at slow) equal the model's. The chip must therefore
add about 5% of the input path plus the capture clock latency as margin
on the model's input checks. With propagated clocks at the chip, nothing
is added at the block's clock pins, since the arcs already contain the
block's tree.
