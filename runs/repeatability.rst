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
the paths and environment variables shift. We have not found which part
of the environment decides it. A build therefore repeats exactly when it
runs again in the same clone and folder with the same environment. When
``make`` resumes an interrupted build, the stages already built are kept
and the rest may differ from an uninterrupted run. A build in another
folder is a different layout and is signed off on its own.
