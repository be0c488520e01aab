=============
Design review
=============

The design review of the architecture plan was made before any design
work, from the requirements and the plan alone. Each finding came with a
failing case. The
fixes are in the specification, and each finding names the test or run that
covers it. A second reading of the plan added R-10 to R-12, and the closure
runs and the checks after them added C-1 to C-11.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One path (delay 0, Doppler 0, gain 1) and three zero-gain slots. After
       the variable pass removes the symbol's own share, the variance is 0
       and every score divides by it. Four paths at high SNR reach the same
       once beliefs are certain.
     - high
     - Each path list carries the frame's noise variance, which the
       observation pass adds to every cell. The variance after removal is
       floored at ``max(64 N, 1024)``.
     - Bench frames ``single_path_high_snr``, ``four_paths_high_snr`` and
       ``zero_noise``. The model asserts ``v >= 1024`` on every edge.
   * - DR-2
     - One path with delay 0 and Doppler 4. The cell at ``l = 31`` is turned
       by 87 degrees against the gain alone, so the wrong point wins at any
       SNR. Cells with ``l < lp`` also carry ``exp(-j 2 pi k / 16)``.
     - high
     - Both passes multiply the gain by a 512-entry phase table entry, looked
       up beside the SRAM read. The model uses the same relation.
     - Bench frames ``doppler_high_delay`` and ``delay_wrap``, bit-exact
       against the model. The model's self-test checks the relation against
       a time-domain channel, and its error-rate table at high SNR.
   * - DR-3
     - Input always valid. Frame 0 detects in buffer 0 and frame 1 waits in
       buffer 1, yet ``tready`` stays high and frame 2 overwrites frame 1.
     - high
     - ``s_axis_sample_tready`` is high only while the frame writer owns a
       receiving buffer with room, or is discarding after a reset.
     - Bench run ``workload`` with input always valid. The bench checks
       every frame's LLRs, so an overwritten frame fails it.
   * - DR-4
     - LLR ``tready`` taken through a register. The sequence low, high, high
       sends beat ``b`` twice, so the signature and TLAST count slip.
     - medium
     - ``m_axis_llr_tready`` drives the load enables of the output and skid
       registers through a gate or two.
     - Bench run with random ``tready``, stream assertions, signature
       compared with the model.
   * - DR-5
     - A configuration is taken, then the core alone is reset. Its working
       copy returns to the default while the ring still reads back the
       written value. A ring reset alone clears the ring's last-seen status
       toggle.
     - high
     - A receiver leaving reset ignores the flag for three cycles without
       taking a word and requests a fresh transfer. A sender publishes once on leaving
       reset. The core starts no frame before a configuration has arrived.
     - Bench runs for each reset alone in mid-traffic and for resets swept
       over every cycle of both transfers.
   * - DR-6
     - The core loads the status word and flips its toggle, then its reset
       clears the word while the ring loads it.
     - medium
     - Held words have no reset, and each is announced by a rising flag
       (C-9).
     - The reset sweeps above, and the four-state simulation.
   * - DR-7
     - A core reset alone after sample 300. Every later frame is 300 samples
       out of line and lists pair with the wrong frames. A lost list shifts
       every later pairing.
     - high
     - TLAST ends every frame and ``tuser`` carries its number, as does each
       list. After a core reset the frame writer discards up to the next
       TLAST. The sequencer drops a stale list or a frame without a list and
       counts both.
     - Bench runs with a core reset in mid-frame, a dropped list, a
       duplicated list and a frame-number wrap.
   * - DR-8
     - In scan shift a zero shifted into a unit's registered reset copy clears
       the unit and the chain loses its bits.
     - high
     - The ``scan_mode`` bypass sits after each unit's registered copy.
     - Scan shift simulation through every chain (first full pass).
   * - DR-9
     - Abutted SRAMs short their Metal3 wordlines and leave 0.12 um of Metal1
       where 0.18 um is the minimum.
     - high
     - At least 5 um at every macro joint and about 10 um of keep-out on
       sides facing a gap.
     - CI floorplan check, then DRC and LVS in the first full pass.
   * - R-10
     - A path at Doppler -1, sent as code 15, with ``lp = 0`` and ``l = 16``.
       Read unsigned, the phase is 168.75 degrees instead of -11.25, so the
       path's contribution is inverted. A model built on the same reading
       agrees with the RTL.
     - high
     - Path Doppler is a signed integer from -8 to 7, sign-extended in the
       phase product and wrapped only for addressing.
     - Bench frame ``negative_doppler``. The model's self-test checks the
       relation with negative Doppler against a time-domain channel.
   * - R-11
     - A list is several words. A core reset after three words of a five-word
       list makes words four and five the start of the next list, and every
       later list is shifted.
     - high
     - Bit 63 marks the header word. After a core reset, and whenever a list
       is cut short, words are discarded until a header arrives.
     - Bench runs with a list cut short by a header, stray words, and a core
       reset during a list.
   * - R-12
     - The decoder has taken 200 beats of a frame when the core alone is
       reset. The next frame's 512 beats join the partial one into a packet
       of 712 beats.
     - medium
     - Bit 12 of each LLR beat marks the first beat of a frame. The decoder
       drops an unfinished frame when it sees it.
     - Bench run with a core reset during LLR output, checking the flag on
       the next frame's first beat.
   * - C-1
     - The 115 MHz revision on the fourth base. After three ECO attempts
       30 endpoints in the variance product still miss 8.70 ns by up to
       0.297 ns. Placement, tree and both repairs had aimed at 9.09 ns.
     - high
     - The fifth base is placed, clocked and repaired at 8.70 ns and signed
       off at 9.09 ns. The ``remaining`` flops take useful skew from the
       stage after them.
     - Run record Fifth base, the ECO rounds and the sign-off of
       ``signoff/otfs_demod_eco.toml``.
   * - C-2
     - Estimated as the average layer, the core tree had 3.80 ns of
       insertion, and the worst capture flop was clocked 0.30 ns before its
       launch flop, so 5% derate on the unshared tree cost a large share of
       the period.
     - high
     - Clock nets on Metal4 and Metal5, estimated with their resistance.
       Targets for insertion, launch against capture, port registers and
       clock-pin slew in the specification.
     - ``reports/clock_tree.txt`` of the tree stage, recorded in the run
       record Fifth base.
   * - C-3
     - The ECO configuration's 8.70 ns ``core_clk`` entry never binds,
       because the included limits name the base's 9.09 ns entry first.
       An ECO at 9.09 ns would pass.
     - high
     - A goal holds ``period_ns`` to at most 8.70 ns.
     - Sign-off of ``signoff/otfs_demod_eco.toml`` (goals).
   * - C-4
     - A configuration sender that publishes in the cycle after a publish,
       or a clock gate with its test enable stuck high, passes every bench
       run, since no port shows it.
     - medium
     - Formal properties of both rules, and the same rules as assertions
       bound into the design in an extra bench (``tb/otfs_demod_props.sv``).
     - ``scripts/property_check.sh``, which fails on a mutant of each rule
       (``double-publish`` and ``12``). It proves that no publish follows
       in the next cycle of the sender, which is less than either sender's
       hold (specification, section "Crossings"). The sign-off's mutants
       check catches mutant 12 through the bound assertion. Its draw for
       the present RTL holds no mutant of the sender rule.
   * - C-5
     - A new netlist resized the core afresh, so the outline moved between
       bases.
     - low
     - The outline is fixed at the fourth base's core, and the utilisation
       that a netlist gives is reported.
     - ``scripts/check_floorplan.py`` and the ``die_area_um2`` goal.
   * - C-6
     - On the fifth base, an ``sg13g2_buf_1`` drove 350 um of wire into an
       SRAM data pin at 0.695 ns of slew against 0.595 ns. The post-route
       repair judged the net by its global-route estimate, and the last
       round only extracted, so sign-off failed on it.
     - high
     - Each post-route round gives the driver of a net that the extraction
       finds over its slew or capacitance limit a stronger twin, and a
       fourth round runs if the third still shows such a miss.
     - Post-route rounds of the rebuilt fifth base (run record Fifth base)
       and the ``electrical`` check of its sign-off.
   * - C-7
     - After five ECO rounds on the fifth base, lane 1's ``metric_1`` and
       ``metric_2`` registers still missed 8.70 ns by 0.19 ns. Their leaf
       clocked them about 0.25 ns before their launch flops, while the stage
       after them had over 2 ns to spare, and sizing found no move.
     - high
     - Release 1.0 gave such registers useful skew inside the ECO rounds.
       From release 1.1 the base's repair stage gives it instead, sized from
       each leaf's setup slack against the loss to routing and bounded by the
       stage after, the scan path and hold (C-8).
     - Repair-stage logs of both release 1.1 builds (run records Release
       1.1 build and Release 1.1, final build).
   * - C-8
     - Release 1.0's 115 MHz revision changes the clock tree, which the late
       change freezes: the ECO adds ``eco_skew_*`` branches on lane 1's leaf
       clock nets and moves seven metric registers onto them, and the
       ``[frozen]`` table lists them as exceptions. A clean rebuild of the
       release commit failed the base sign-off by 0.24 ns at
       ``g_lane[1].u_var_lane/metric_2[12]``, after post-route rounds that
       had left -0.63 ns at 8.70 ns, because the rounds stopped on setup
       misses at 8.70 ns from the third on.
     - high
     - Useful skew for the metric stage moves into the base (C-7), the
       post-route rounds go on until 8.70 ns closes or five extractions have
       run, the ECO rounds change no clock net, and the ``[frozen]`` table
       has no exception. OpenROAD
       runs under ``setarch -R``, so a build repeats in its own folder.
     - Run records Release 1.1, final build and Repeatability of a build,
       and the ``frozen`` check of ``signoff/otfs_demod_eco.toml``.
   * - C-9
     - A reset asserted on the edge that loads a held word can leave each
       bit old, new, default or metastable. The same reset cleared the
       sender's toggle, which the receiver took as a new word, so a frame
       could run with a configuration that nobody wrote, and the ring could
       keep a torn status copy.
     - high
     - Each word is announced by a flag that rises on the edge after the
       load, and the receiver takes a word on a rising flag only. A reset
       only lowers the flag and cancels a pending load, and neither term of
       the publish enable is raised by a reset.
     - Four properties in ``scripts/property_check.sh``: for each sender,
       the flag keeps its value when a reset falls in the cycle after a
       load, and it rises only on the edge after a load with no reset
       since. With the toggle of the earlier RTL in place of the flag, the
       first gives a counterexample at step 15 (a ``CONTROL`` write, its
       load, and ``ring_rst_n`` falling before the next edge).
   * - C-10
     - ``make signoff`` of the release 1.1 commit in another checkout built
       another layout than the recorded one. Its sign-off failed on a net
       over its capacitance limit (``fanout45483/X``, 363.7 fF against
       300 fF at the slow corner) in both revisions, on 3,180 excepted
       endpoints against 3,168 recorded, and on -0.001 ns of setup at
       8.70 ns. The tree stage gives another tree under ``make -j 2`` than
       under plain ``make``, and another for a longer build path. The last
       post-route and ECO rounds only extracted, so a net that rerouting
       pushed over its limit stayed there, and the ECO rounds never
       repaired capacitance.
     - high
     - Every layout session starts from a fixed environment in a link
       folder whose name has one length for any checkout (specification,
       section "Implementation flow"). After the timing rounds, up to two
       post-route rounds and one ECO round repair only slew and
       capacitance. The ECO rounds go on to 0.02 ns of setup slack, and
       strengthen drivers over their capacitance limit.
     - Run records Repeatability of a build and Release 1.2 build, and the
       ``electrical`` and ``record`` checks of both sign-offs.
   * - C-11
     - With the kit or the flow scripts reached through a longer path (a
       link to the same folder), the tree stage built another clock tree
       from the same ``stitch.odb`` (``e1153178`` and ``17d31285`` against
       ``dba60edb``). Every layout session still received ``PDK_ROOT``,
       ``FLOW_HOME``, ``PYTHON_EXE`` and the search path with the
       machine's own values, so ``make signoff`` on a machine with the kit
       or the flow folder elsewhere would build another layout and fail
       the recorded figures.
     - high
     - The link folder also holds the kit, the flow scripts and a ``bin``
       folder that is the sessions' only search path (specification,
       section "Implementation flow").
     - ``scripts/check_path_invariance.sh``, run record Repeatability of a
       build, sections "Kit, flow folder and interpreter paths" and
       "Builds of commit 503678e". The sign-off of a build with the
       change has not run to the end (README, Open items).
