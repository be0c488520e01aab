=================
Integration notes
=================

``otfs_demod`` is a hard block of one flat level, placed in the strip between
the radio front end (south) and the LDPC decoder (north). This page gives what
the chip needs from the block and what the block needs from the chip.

Views
=====

``make views`` writes the hand-off views under ``build/views/``: GDS, LEF,
Liberty at the slow, typical and fast corners, the final netlist, SPEF at each
corner and the SDC of each mode. The block uses no TopMetal2, so the chip's
rails may run over it freely.

Supply
======

The block's supply pins are its TopMetal1 straps, which run north to south
across the whole strip, alternating ``VDD`` and ``VSS``. The chip's TopMetal2
rails run east to west over the block at a 60 um pitch, also alternating, and
join the straps with vias where they cross. The static IR figures of the block
assume exactly these feed points, so each net is fed every 120 um along each of
its straps. The block's 3% static drop belongs to this level alone. Any drop in
the chip's TopMetal2 rails and pads comes on top and must be budgeted by the
chip.

Clocks and resets
=================

``core_clk`` runs at 110 MHz in the base revision and at 115 MHz in the ECO
revision. ``ring_clk`` runs at 20 MHz with no phase relation to it. Both enter
on the west edge. The block's clock trees start at those pins, so the chip
should balance to the insertion delay given in the timing views.

Each reset must stay low for at least 250 ns with both clocks running, and may
be released at any time. The two resets are independent. A core reset alone
leaves the ring usable and the configuration intact, and a ring reset alone
leaves detection running.

Neighbours
==========

* The front end sends 512-sample frames with TLAST on the last sample and the
  frame number in ``tuser``. It need not stop on a core reset, since the block
  resynchronises at the next TLAST.
* The channel estimator sends five-word path lists with bit 63 set on the
  header. It need not stop on a core reset, since the block drops words until
  the next header.
* The LDPC decoder must drop an unfinished frame when a beat arrives with the
  first-beat flag (bit 12) set. That happens only after a core reset.
* The block is one node of the register ring. A packet addressed to a node
  further down passes with its hop count less one and two ``ring_clk`` cycles of
  delay.

Scan
====

Eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` in the core domain and
``scan_in[7]`` to ``scan_out[7]`` in the ring domain. Shift at 25 MHz with
``scan_mode`` and ``scan_en`` high. In functional mode both must be held low.
