=========================
Hold at the sample inputs
=========================

The signed-off base (``make signoff`` at commit 6222384) has its worst hold
slack at the fast corner on an input port: +0.005 ns from
``s_axis_sample_tdata[10]`` to ``u_frame_writer/in_data[10]``. The flow's
final report on the same database gave +0.05 ns as its worst hold, so the
flow's hold repair left this path with less margin than it meant to.

Cause
=====

The port budgets count from the mean clock arrival at the registers. The
SDC asks sign-off's helper (``at_mean_arrival``) for a register whose clock
pin sits at that mean and uses it as the input delay's reference pin. Which
register that is depends on the libraries and parasitics that are loaded
when the SDC is read. Sign-off reads one corner at a time, with the
extracted SPEF already in. The flow reads both corners, and reads the SDC
before any parasitics, because a second read in one session left repair
working on stale clock latencies.

We read the signed-off ``final.odb`` with its SPEF in OpenROAD three ways
(2 threads, at 9.09 ns) and reported the min path to
``u_frame_writer/in_data[10]/D`` at the fast corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its clock arrival (ns)
     - Hold slack (ns)
   * - Fast corner only, SPEF before SDC (as sign-off)
     - ``u_detect_engine/u_sequencer/square[21]``
     - 1.082
     - +0.005
   * - Both corners, SPEF before SDC
     - ``g_lane[0].u_var_lane/product_qi_low[21]``
     - 1.079
     - +0.002
   * - Both corners, SDC before SPEF (as the flow)
     - ``u_obs_bank1/read_data[32]``
     - 1.137
     - +0.060

The data path is the same in all three (0.162 ns from the port to ``D``).
The capture register hangs on a late leaf (``clkbuf_leaf_202``, 1.286 ns at
fast), 0.204 ns after sign-off's reference, so the input's zero minimum
delay leaves only 0.005 ns once the 0.05 ns hold uncertainty and the
register's hold time are counted. The flow saw the input 0.055 ns later and
judged the path met with margin.

What follows
============

The path passes sign-off, and nothing was changed, because any change to
the flow or the SDC rebuilds the base from the tree onward. For a later
revision, the flow should take the reference pin as sign-off does (for
example by choosing it in a fast-only session after extraction and passing
it to the flow by name), or repair input hold with an extra margin of the
spread between the candidate references (about 0.06 ns here). The chip
must not rely on an input minimum delay below zero at these ports. The
figures above come from the sign-off reports of commit 6222384 and from the
three OpenROAD sessions, which were run outside ``make`` and are not part
of the build.
