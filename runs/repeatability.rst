========================
Repeatability of a build
========================

The release build (``make signoff`` from an empty build folder, see the
README) was meant to reproduce the signed-off databases byte for byte,
since every stage runs at a pinned thread count. Its stages up to
``stitch`` did, and its ``cts.odb`` did not.

.. list-table::
   :header-rows: 1

   * - Stage database
     - Signed-off build
     - Release build
   * - ``floorplan``, ``scan``, ``pdn``, ``place``, ``stitch``
     - equal
     - equal
   * - ``cts``
     - ``48cfd87f``
     - ``e4b2a9e9``
   * - ``repair``
     - ``38d266c5``
     - ``067f0f81``

The scripts of the two builds differ only in comments (commit 3a1fe8b). To
find the cause, we ran ``flow/cts.tcl`` again on the release build's
``stitch.odb`` in scratch folders, outside ``make``:

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Address randomisation
     - Result
   * - one, against the release build's own tree stage
     - 8
     - on
     - different (same script, same input)
   * - one with the scripts of commit d9a81d4
     - 8
     - on
     - different from all others
   * - two
     - 1
     - on
     - two different databases
   * - two
     - 1
     - off (``setarch -R``)
     - equal
   * - two
     - 8
     - off (``setarch -R``)
     - equal

The tree builder's clusters and buffer counts agree in every run. The logs
first differ in the average sink wire length of the SRAM branches (for
example 530.69 against 536.16 um on ``u_path_mem_clock_regs``) and in the
number of clock split buffers (16 or 17). So some order in the tree step
follows memory addresses, and it is not a thread race.

Nothing was changed for release 1.0, because its build had already
passed the tree stage.

Address randomisation off
=========================

Since commit 6c315d8 the Makefile runs every OpenROAD call (stages, ECO
rounds, views and the floorplan check) under ``setarch -R``, and the
sessions that a stage starts itself inherit it. In a clone at that commit
we seeded the build folder with the release 1.0 build's stages up to
``stitch``, with their fingerprints written for the clone, and built the
tree stage twice through ``make`` at 8 threads, deleting ``cts.odb`` in
between:

.. list-table::
   :header-rows: 1

   * - Run
     - ``cts.odb`` (SHA-256, first 8 digits)
   * - ``make THREADS=8 cts``
     - ``4d409352``
   * - ``make THREADS=8 cts`` again, same folder
     - ``4d409352``, equal byte for byte

The same script and input run outside ``make``, from the main checkout
into a scratch folder, gave ``b8aba873``. That equals the release 1.0
build's ``cts.odb``, which was made with randomisation on. So with
randomisation off the tree step repeats for one checkout and build
folder, but the layout still follows the process's memory layout, which
the paths and environment variables shift. The next section finds the
parts that decide it and takes them out of the build.

A fixed session environment
===========================

A ``make signoff`` of commit ef93d6b (release 1.1) in another checkout gave
another layout than the recorded build, and its sign-off failed (design
review, finding C-10). ``make signoff`` builds the stages inside ``make -j
2``, whose job-server settings reach every session through ``MAKEFLAGS``.
We built the tree stage from one ``stitch.odb`` (``83fa198c``) at the
scripts of commit ef93d6b:

.. list-table::
   :header-rows: 1

   * - Tree stage run
     - ``cts.odb``
   * - ``make THREADS=8 cts``, checkout path of 10 characters
     - ``4f5ba4e0``
   * - the same, checkout path of 11 characters
     - ``4f5ba4e0``
   * - ``make -j 2 THREADS=8 cts``, first checkout
     - ``b7cc9c05``
   * - ``env -i`` with a fixed environment, build folders of 13 characters
       (four runs, checkouts of 10 and 11 characters, two folder names)
     - ``3dbaa288``
   * - the same, build folder of 65 characters
     - ``837305db``
   * - the same, checkout path of 60 characters
     - ``7639328a``
   * - ``env -i``, both paths through links in ``/tmp/otfsA`` and
       ``/tmp/otfsB``, checkouts of 10 and 60 characters, build folders of
       13 and 66
     - ``80efdd71``, both

So the environment and the lengths of the paths that a session reads move
the tree, while the characters of a path of the same length do not. Since
commit 827e67c the Makefile runs every layout session (stages, ECO, views)
with ``env -i`` and a fixed list of variables, from a folder
``/tmp/otfs_demod_`` plus eight hex digits of the checkout's and the
build folder's paths, and
passes the checkout and the build folder to OpenROAD through two links in
it. Synthesis was already equal across checkouts, apart from the source
paths in the netlist's attributes.

With the Makefile of commit 827e67c we built the base twice: once with
``make signoff`` in a checkout of 10 characters (the release 1.2 build,
whose folder already held synthesis, ``stitch`` and ``cts`` from an
earlier ``make`` with the same inputs), and once from an empty folder
with ``make -j 2 THREADS=8 final`` in a checkout of 60 characters, with
two extra variables of 200 and 1 characters in the outer environment.

.. list-table::
   :header-rows: 1

   * - Stage database
     - Both builds
   * - ``floorplan``, ``scan``, ``pdn``, ``place``, ``stitch``
     - equal (``83fa198c`` after ``stitch``)
   * - ``cts``
     - equal, ``dba60edb``
   * - ``repair``
     - equal, ``1dc08682``
   * - ``route``
     - equal, ``d81577f2``
   * - ``postroute``
     - equal, ``bbfbeabc``
   * - ``final``
     - equal, ``4034de10``
   * - ``final.gds``
     - the layouts are equal (KLayout's ``LayoutDiff``); the files differ
       in 1,532 bytes, which were not read one by one

The synthesized netlists were equal apart from the source paths in their
attributes. The second build stopped at ``final``, so its ECO and views
were not compared.

Kit, flow folder and interpreter paths
======================================

A ``make signoff`` of commit 5216fbe on another machine rebuilt the
release 1.2 layout, because that machine had the kit and the flow scripts
at the same paths as ours. The fixed environment of commit 827e67c still
passed ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and the search path to
every session with the machine's own values, though, and the tree stage
follows their lengths as it followed the checkout's. So on a machine with
the kit elsewhere, ``make signoff`` would build another layout and fail
the recorded figures.

Since commit 503678e the link folder also holds ``pdk``, ``flow`` and
``bin``. The sessions get ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
as paths in it, and ``bin`` is their only search path, with ``setarch``,
``openroad`` and ``klayout`` linked as the caller's ``PATH`` finds them and
``python``, a one-line script that runs ``PYTHON_EXE``. A link to the
interpreter itself would not do, because a virtual environment's
interpreter finds its packages from the path it was started by. Views and
read-back now run from the link folder as well.

``scripts/check_path_invariance.sh`` builds the tree stage through ``make``
in scratch folders, each seeded with one ``stitch.odb`` (``83fa198c``), at
8 threads, and compares ``cts.odb`` with the one built as installed. We
ran it with the Makefile before and after the change (commit 1b14248's
script in both):

.. list-table::
   :header-rows: 1

   * - Tree stage run
     - Makefile of 5216fbe
     - Makefile of 503678e
   * - as installed
     - ``dba60edb``, the release 1.2 tree
     - ``0812db9c``, the new build's own tree stage
   * - kit (``/opt/pdk``, 8 characters) through a link path of 65
     - ``e1153178``, FAIL
     - ``0812db9c``, PASS
   * - flow folder (``/opt/orfs/flow``, 14 characters) through a link
       path of 68
     - ``17d31285``, FAIL
     - ``0812db9c``, PASS
   * - kit through a link path of 33, flow folder of 68, interpreter of 69
       (against 20), and a search path folder of 68 put first on ``PATH``
     - not run
     - ``0812db9c``, PASS

Before the change the logs part at the average sink wire length of
``u_path_mem_clock_regs`` (530.20 um as installed, 533.90 um with the longer kit path,
536.98 um with the longer flow path). After it every run gives the same
lines. The link folder's name still hashes the checkout, the build folder,
the kit, the flow folder and the interpreter, so that two builds never
share links, and its length stays the same. What still follows the
machine is where the tools themselves are installed. The ``openroad``
launcher on this machine starts its binary by an absolute path, which
enters the session, so a build repeats only with the tools at the same
places. This was reasoned from the launcher script and not tested.

Builds of commit 503678e
========================

Two builds of commit bba8c8a, whose stage inputs are those of commit
503678e, ran side by side from empty build folders on one machine, each
at 8 threads:

* ``make signoff SIGNOFF_FLAGS=--record`` in the main checkout (a path of
  10 characters), with the kit at ``/opt/pdk``, the flow scripts at
  ``/opt/orfs/flow``, ``PYTHON_EXE`` at ``/opt/eda/bin/python3`` and the
  tools as installed on ``PATH``.
* ``make -j 2 THREADS=8 eco`` at ``nice -n 19`` in a clone at a path of
  82 characters, with ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` through
  link paths of 77, 77 and 74 characters to the same folders (the flow
  folder in the form of a flow checkout in a home folder), a folder of 78
  characters with links to the tools put first on ``PATH``, and an extra
  variable of 300 characters.

The checkout, the build folder, the kit, the flow folder and the
interpreter each had another length in the two builds.

.. list-table::
   :header-rows: 1

   * - Stage database (SHA-256, first 8 digits)
     - Main checkout
     - Second build
   * - ``synth.v``
     -
     - equal once the checkout's path is taken out of the source
       attributes
   * - ``floorplan``, ``scan``, ``pdn``, ``place``
     - ``d4e9e61b``, ``c1c5417f``, ``91e8ffd5``, ``61e9332e``
     - equal
   * - ``stitch``, ``cts``, ``repair``
     - ``83fa198c``, ``0812db9c``, ``19dbec75``
     - equal
   * - ``global_route`` (a checkpoint inside the route stage)
     - ``e76009e8``
     - ``e64e096f``, 124 bytes longer
   * - ``route``
     - ``1fee84c7``
     - equal
   * - post-route rounds 1 to 4
     - ``bd44f18d``, ``f2b40b23``, ``6d8cee73``, ``6a752b63``
     - equal
   * - ``postroute``, ``final``
     - ``6a752b63``, ``95c0c76a``
     - equal
   * - ``final.v``, ``final.def``
     -
     - equal byte for byte
   * - ``final_slow.spef``
     -
     - equal apart from the ``*DATE`` line
   * - ``final.gds``
     -
     - the layouts are equal (KLayout's ``LayoutDiff``), and so are the
       files once the dates of the ``BGNLIB`` and ``BGNSTR`` records are
       zeroed (a one-off script, not committed)
   * - ECO ``start``
     - ``ee09ac44``
     - equal
   * - ECO rounds and the ECO's ``final``
     - ``final.odb`` ``d35a0834``
     - not compared: the second build was stopped at 12:58 in its first
       ECO round

The route stage writes ``global_route.odb`` after antenna repair on the
global routes, as a checkpoint that no later stage reads. It differed
here, and it also differed between two builds in the main checkout: a
build of the same commit there on the machine before this one, whose
folder was lost with that machine, gave ``88322efb``, with equal
``stitch``, ``cts``, ``repair``, ``route`` and the first two post-route
rounds (the only ones compared before the machine was replaced). So the
checkpoint does not repeat even for one checkout and one set of paths,
while ``route.odb``, written after detailed routing from the same
session, does. The cause was not looked into.

.. image:: build_503678e_layout.png
   :width: 100%

.. image:: build_503678e_congestion.png
   :width: 100%

The base's layout (``final.gds`` of the main build) and the global-route
congestion map of its route stage, as the flow draws them.

The main build's figures: global routing with no overflow, -1.04 ns at
8.70 ns and -0.65 ns (TNS -43.19) after the route stage's repair;
detailed routing with 0 violations and 5.72 m of wire; the post-route
rounds at 8.70 ns:

.. list-table::
   :header-rows: 1

   * - Extraction
     - WNS (ns)
     - TNS (ns)
     - Setup, hold, slew, capacitance misses
     - Work
   * - 1
     - -0.15
     - -0.35
     - 7, 36, 25, 24
     - 17 drivers given a twin for capacitance, none for slew (the
       ``sg13g2_nand2_1`` drivers in ``u_obs_bank1`` have none), 238
       cells, 451 nets rerouted
   * - 2
     - -0.06
     - -0.12
     - 4, 0, 0, 0
     - 12 cells, 87 nets rerouted
   * - 3
     - -0.06
     - -0.06
     - 1, 0, 0, 0
     - setup repair stopped on RSZ-0074 and went on by sizing: 3 cells,
       "0 nets to reroute"
   * - 4
     - -0.02
     - -0.02
     - 1, 0, 0, 0
     - the same stop, no cell changed
   * - 5
     - -0.08
     - -0.08
     - 1, 0, 0, 0
     - none: no slew or capacitance miss, so no electrical round

The ECO rounds at 8.70 ns: round 1 at -0.08 ns (one setup miss, under the
guard) removed one series buffer in lane 1, put repeaters after a
``sg13g2_nand3_1`` and a ``sg13g2_nand4_1`` in lane 1, upsized six cells,
swapped pins on 44 and rerouted 106 nets (8 cells new, resized or moved); round 2 extracted
+0.03 ns with no miss and ended the rounds.

Stage times of the main build (UTC, the machine's 15 cores shared with
the second build at ``nice -n 19``): synthesis from 07:15, ``place``
07:35, ``cts`` 07:40, ``repair`` 08:11, ``route`` 09:46, post-route rounds
11:42, ``final.gds`` 11:50, the ECO's ``final.gds`` 12:18.

Sign-off of this build
----------------------

``make signoff`` started the base sign-off (``--record``, ``-j 6``) at
11:50 and the 115 MHz sign-off at 12:18. Both were stopped at
12:58, before DRC had ended in either: the base's DRC had then run about
50 minutes (4,237 s in the release 1.2 run), and the time left for this
run was shorter.
``runs/signoff.csv`` was not changed. Every check that had ended passed:

* base, at 9.09 ns: ``lock``, ``design``, ``size``, ``structure``,
  ``antenna``, ``equiv``, ``placement``, ``parasitics``, ``electrical``,
  ``slack``, ``corners``, ``grid``, ``bench``, ``crossings``,
  ``constrained``, ``clocks``, ``exceptions``, ``sdc``, ``power``,
  ``routing``, ``coverage``, ``lvs``, ``ir``, ``macros``, ``gatesim``,
  ``rtl`` and ``mutants`` (27 checks);
* 115 MHz, at 8.70 ns: ``lock``, ``design``, ``size``, ``structure``,
  ``equiv``, ``antenna``, ``placement``, ``crossings``, ``bench``,
  ``frozen``, ``grid``, ``parasitics``, ``electrical``, ``slack``,
  ``corners``, ``routing``, ``power`` and ``coverage`` (18 checks).

The worst setup slack in the sign-off's own setup report at the slow
corner (mode ``func``) was +0.314 ns for the base at 9.09 ns and +0.031 ns
for the 115 MHz revision at 8.70 ns, and the worst hold slack at the fast
corner +0.051 ns in both. ``drc``, the 115 MHz revision's remaining
checks and the figures that the end of a run gives (``record`` among them) were not reached, nor were the
views and the project's own checks that ``make signoff`` runs after the
two sign-offs.

The process tree of this ``make signoff`` (``scripts/memory_peak.py``,
proportional set size summed over it, sampled every few seconds) peaked
at 35.1 GiB (35,965 MiB) at 12:54 with 17 processes, with the base's DRC
running beside the 115 MHz sign-off, whose DRC jobs were running too when
the run was stopped; the second build and its memory are not in
that figure. The peak of a whole run, with both DRCs at once, was not
measured.
