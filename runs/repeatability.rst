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
