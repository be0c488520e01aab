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

Derate on the input checks
--------------------------

``write_timing_model`` sets the SDC's timing derate aside while it times
the block, so the setup and hold values it writes are nominal. A reader
derates the model's delay arcs but not its check values, because
OpenSTA's ``set_timing_derate`` leaves cell checks alone unless
``-cell_check`` is given. The 5% that the block's SDC puts on its own cell
and net delays therefore never reached the input checks, which read
optimistic by 5% of the input path plus 5% of the capture clock latency.

``flow/views.tcl`` now corrects each model after writing it. In the same
session it times every input that has a setup or hold table, from zero
delay at the port against the table's clock, separately for a rising and
a falling input, once with the SDC's derate and once without. Each value
is raised by the nominal slack less the derated slack. The
clock-to-output and clock tree arcs stay nominal. The recovery values of
the two resets are raised the same way, timed against the register clock
as the model times them rather than through the SDC's maximum delay
(``core_rst_n`` at slow goes from -1.458 to -1.313 ns). The read-back
does not compare the resets. The session then puts the SDC's input
delays, derate and exceptions back, and the hand-off SDC, LEF and netlist
came out equal to the release build's, apart from the SDC's date line.

The step stops the run with an error in these cases.

* An input timed by the SDC has no table in the model, or a table has no
  path.
* A table is not scalar or is not a setup or hold check on a rising
  clock edge, or a value line does not parse.
* The written values and their nominal slacks do not add up to one
  figure per clock and side, which would mean that the measurement did
  not take the model's paths.

We checked the first two on damaged models. With the tables of
``s_axis_sample_tdata[5]`` deleted after ``write_timing_model``, the
session stopped with "s_axis_sample_tdata[5] has max paths in the SDC and
no max table", and with one value written as ``1.0e-3`` it stopped at
that line. Both exited with code 1.

The corrected script wrote the views of both revisions at the three
corners from the signed-off databases of the release build at commit
744987f, 4 threads each, in a scratch folder. ``flow/read_views.tcl`` read
them back at slow and fast, flat and model. The shift SDC session was not
run, since the step does not touch it. Each model had 410 setup and hold
values on 104 inputs raised, by up to 0.265 ns at slow, 0.163 ns at
typical and 0.107 ns at fast. The figures before the change come from the
release build's own models, written by ``make views`` at the same commit
and read back against the same flat readings.

Model minus flat before the change, setup and hold, in ns:

.. list-table::
   :header-rows: 1

   * - Port group
     - Base, slow
     - Base, fast
     - 115 MHz, slow
     - 115 MHz, fast
   * - ``s_axis_sample_tdata``
     - +0.176, +0.130
     - +0.078, +0.061
     - +0.176, +0.130
     - +0.078, +0.061
   * - ``s_axis_sample_tuser``
     - +0.166, +0.157
     - +0.075, +0.072
     - +0.166, +0.157
     - +0.075, +0.072
   * - ``s_axis_sample_tlast``
     - +0.123, +0.121
     - +0.056, +0.056
     - +0.123, +0.121
     - +0.056, +0.056
   * - ``s_axis_sample_tvalid``
     - +0.152, +0.151
     - +0.070, +0.069
     - +0.152, +0.151
     - +0.070, +0.069
   * - ``path_list_data``
     - +0.186, +0.134
     - +0.074, +0.074
     - +0.186, +0.134
     - +0.074, +0.074
   * - ``path_list_valid``
     - +0.185, +0.180
     - +0.079, +0.077
     - +0.185, +0.180
     - +0.079, +0.077
   * - ``m_axis_llr_tready``
     - +0.264, +0.154
     - +0.106, +0.069
     - +0.264, +0.154
     - +0.106, +0.069
   * - ``ring_in_data``
     - +0.096, +0.065
     - +0.048, +0.036
     - +0.096, +0.065
     - +0.048, +0.036
   * - ``ring_in_valid``
     - +0.095, +0.094
     - +0.048, +0.048
     - +0.095, +0.094
     - +0.048, +0.048
   * - every output group
     - 0.000 to +0.001, -0.001 to 0.000
     - 0.000 to +0.002, -0.001 to 0.000
     - 0.000 to +0.001, -0.001 to 0.000
     - 0.000 to +0.002, -0.001 to 0.000

Model minus flat after the change, setup and hold, in ns:

.. list-table::
   :header-rows: 1

   * - Port group
     - Base, slow
     - Base, fast
     - 115 MHz, slow
     - 115 MHz, fast
   * - ``s_axis_sample_tdata``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - ``s_axis_sample_tuser``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - ``s_axis_sample_tlast``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - ``s_axis_sample_tvalid``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - +0.001, 0.000
   * - ``path_list_data``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - ``path_list_valid``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - ``m_axis_llr_tready``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - ``ring_in_data``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - ``ring_in_valid``
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
     - 0.000, 0.000
   * - every output group
     - 0.000 to +0.001, -0.001 to 0.000
     - 0.000 to +0.002, -0.001 to 0.000
     - 0.000 to +0.001, -0.001 to 0.000
     - 0.000 to +0.002, -0.001 to 0.000

Every port group of both revisions now agrees with flat timing to
0.002 ns at slow and fast, and every input group to 0.001 ns. The output
figures did not change. With these models the chip keeps no margin of its
own on the block's inputs, and its derate on the model's delay arcs stays
as it is.

Release 1.1
===========

``make views`` and ``make read-views`` (``THREADS=8``) ran on the release
1.1 build (base of commit c317f2d, ECO of commit 7234928) and exited 0.
The slack of each of the 32 port and side entries in the model readings
was compared with the flat readings by a short script that is not in the
repository. At slow and fast, for both revisions, no entry differs by more
than 0.001 ns, and no port is missing from either reading.
