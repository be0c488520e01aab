=======================================
Held-word crossings and a reset on load
=======================================

Up to commit 74f0fb5 each held word of ``ring_node`` (``config_word`` in the
ring, ``status_word`` in the core) was qualified by a toggle. A reset could
fall in the setup and hold window of the edge that loads the word. It clears
the publish enable and, for the configuration, ``control`` at that edge, so
each bit of the word may end up old, written, default or metastable. The
same reset cleared the toggle, and when the toggle was 1 the receiver took
the change as a new word and loaded the torn one.

Check
=====

Zero-delay simulation cannot tear a word, so the property check models the
case by its nearest zero-delay form: the word loads and the sender's reset
falls before the next edge of its clock. Two properties are checked for each
sender, with both clocks and both resets free (SymbiYosys, multiclock,
Yices). The flag must keep its value through that cycle
(``*_reset_steady``), and it may rise only on the edge after a load with no
reset since (``*_rise_clean``).

The targets of the two properties, bound to the earlier RTL with its toggle
in place of the flag, in a bounded check:

.. code-block:: text

   config_reset_steady  depth 40   failed assertion ... config_reset_steady ... step 15
   status_reset_steady  depth 110  failed assertion ... status_reset_steady ... step 73
   config_rise_clean    depth 40   PASS
   status_rise_clean    depth 40   PASS

In the configuration trace the ring leaves reset and publishes its default
(toggle 1), a ``CONTROL`` write of 0 follows, its publish loads the word, and
``ring_rst_n`` falls before the next ``ring_clk`` edge. The toggle goes from
1 to 0 with the reset, which the core would take as a new word. The status
trace is the same case on the core side after a frame event.

Fix
===

Commit 7a55ede gives each sender a flag that rises on the edge after the
load, stays high for two ``ring_clk`` or 32 ``core_clk`` cycles and then
stays low for at least three or 33 before the next load. The receiver takes
a word on a rising flag only. A reset only lowers the flag and clears the
pending load, so a torn word is never announced and the next publish
replaces it. The publish enable is the AND of two flags that a reset only
lowers, so a reset cannot start a load either. The property check gained
the four properties, with the sender facts they rest on joined into each
assertion so that k-induction closes.

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier RTL (toggle)
     - Commit 7a55ede (flag)
   * - ``scripts/property_check.sh``
     - not applicable (no flag)
     - PASS, 10 of 10 properties
   * - Reset targets, bounded check
     - counterexamples at steps 15 (configuration) and 73 (status)
     - proved by k-induction
   * - ``--mutant early-flag`` (flag rises on the load edge)
     - not applicable
     - FAIL on both configuration reset properties, step 11
   * - ``--mutant double-publish``
     - not applicable
     - FAIL on ``config_hold`` (step 12) and both configuration reset
       properties (step 14)
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - PASS (earlier draw)
     - PASS, bench 16 of 16, 28 of 30 mutants caught, survivors 30 and 93
   * - ``make four-state``
     - PASS
     - PASS, 33,003 core and 6,000 ring cycles

The sign-off's draw for the mended RTL no longer holds the sender mutant
that survived before (number 106 of the earlier draw), so the property
check names its sender mutants instead of using draw numbers.

What was not run: no gate-level or timing simulation of the tear itself,
which the zero-delay models cannot show. The latency bounds in the
documents (configuration within 9 ``ring_clk`` cycles of a write's byte 5,
status within 16 of a frame's TLAST, 22 after a ring reset) are derived from
the cycle counts, and a short random-phase Icarus run of ``ring_node``
alone, not committed, stayed within them.
