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

Nothing was changed for the release, because the release build had
already passed the tree stage. Every stage after ``stitch`` can therefore
come out slightly different in another build, and each build must be
signed off on its own. Running OpenROAD under ``setarch -R`` in the
Makefile would make builds repeat exactly at a fixed thread count. This
is left for after the release.
