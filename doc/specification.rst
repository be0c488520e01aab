=====================================
otfs_demod block specification
=====================================

``otfs_demod`` is the OTFS delay-Doppler demodulator of the Stephanotis-OTFS
modem test chip, in IHP SG13G2. It takes the time-domain samples of one
512-symbol QPSK frame (32 delay by 16 Doppler bins), moves them onto the
delay-Doppler grid with a 16-point transform along each delay row, runs
message-passing detection against a list of up to four resolvable paths, and
sends two 6-bit LLRs per symbol to the LDPC decoder. Ports, word formats and
registers are given in the interface document.

The block is one flat level. The size parameter ``EDGE_LANES`` is 2, which
gives one observation lane and one variable lane per Doppler half.

Signal processing
=================

Grid and channel relation
-------------------------

A frame holds symbols ``x[l,k]`` for delay ``l`` in 0..31 and Doppler ``k``
in 0..15. The transmitter sends sample ``t = l + 32 n`` (``n`` in 0..15) as
the inverse 16-point transform of row ``l``, scaled by 1/4, with one cyclic
prefix for the whole frame. A path ``p`` has delay ``lp`` (0..31), Doppler
``kp`` and complex gain ``hp``. The Doppler is a signed integer from -8 to 7.
It is wrapped modulo 16 only to form addresses and is sign-extended in every
phase product.

After the receiver's forward transform (no scaling), cell ``(l,k)`` holds

.. math::

   y[l,k] = 4 \sum_p h_p \, e^{j 2\pi \theta_p / 512}\,
            x[(l - l_p) \bmod 32,\ (k - k_p) \bmod 16] + w[l,k]

with the phase index

.. math::

   \theta_p = k_p (l - l_p) - 32\, k_s\, [l < l_p] \pmod{512}

where ``ks = (k - kp) mod 16`` is the Doppler index of the symbol. The second
term is the slot shift of samples that wrap into the previous time slot. The
RTL, the reference model and the test frame generator all use this relation.
The model's self-test also checks the generator against a direct time-domain
channel.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - Sample I and Q
     - 12-bit two's complement, sign-extended to 16 bits on the bus
     - time-domain units, nominal QPSK amplitude 256 per component
   * - Transform output ``y`` (I, Q)
     - 16-bit two's complement, saturated
     - symbol point ``S (±1 ± j)`` with ``S = 1024``
   * - Path gain ``h`` (I, Q)
     - 12-bit two's complement
     - 1.0 = 1024
   * - Edge coefficient ``g = h φ``
     - 13-bit two's complement
     - 1.0 = 1024
   * - Gain power ``H2``
     - 14-bit unsigned
     - 1.0 = 1024
   * - Noise variance field ``N``
     - 16-bit unsigned
     - ``σ² = 64 N`` in ``y`` units squared (complex variance)
   * - Residual ``R`` (I, Q)
     - 18-bit two's complement, saturated
     - ``y`` units
   * - Cell variance ``V``
     - 28-bit unsigned, saturated
     - ``y`` units squared
   * - Belief ``P0..P3``
     - 8-bit unsigned each
     - probability in 1/256
   * - Score ``S1``, ``S2``
     - 16-bit two's complement, saturated
     - 1/16 nat
   * - LLR
     - 6-bit two's complement, -31..31
     - 1/4 nat

Points are numbered 0: ``(1+j)``, 1: ``(1-j)``, 2: ``(-1-j)``, 3: ``(-1+j)``.
Bit ``b0`` is 0 for a positive real part and ``b1`` is 0 for a positive
imaginary part.

Below, ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)`` (add half, then an
arithmetic shift right), ``sat_n`` clips to the n-bit two's complement range,
and every product is exact before its rounding.

Doppler transform
-----------------

For each delay row, with ``c(m) = round(16384 cos(2π m/16))`` and
``s(m) = round(16384 sin(2π m/16))`` (half rounded away from zero) and
``m = n k mod 16``:

.. math::

   y_I[k] = sat_{16}(rnd(\sum_n r_I[n] c(m) + r_Q[n] s(m), 14))

   y_Q[k] = sat_{16}(rnd(\sum_n r_Q[n] c(m) - r_I[n] s(m), 14))

The sample fields are read as bits [11:0] and [27:16] of the stored word;
the bits above each field are not used.

Phase table and edge coefficient
--------------------------------

``C[θ] = round(1024 cos(2π θ/512))`` and ``S[θ] = round(1024 sin(2π θ/512))``
for ``θ`` in 0..511, half rounded away from zero. For an edge of path ``p``:

.. code-block:: none

   gI = rnd(hI*C[θ] - hQ*S[θ], 10)
   gQ = rnd(hI*S[θ] + hQ*C[θ], 10)
   H2 = rnd(hI*hI + hQ*hQ, 10)            once per path and frame
   F  = max(64 N, 1024)                   variance floor, once per frame

Symbol statistics
-----------------

From a belief ``P0..P3`` (the uniform prior is ``64, 64, 64, 64``):

.. code-block:: none

   mI   = 4*(P0 + P1 - P2 - P3)
   mQ   = 4*(P0 - P1 - P2 + P3)
   varx = max(0, 2^21 - mI*mI - mQ*mQ)

Observation pass
----------------

For cell ``(l,k)`` and each path slot ``p`` (symbol ``((l-lp) mod 32,
(k-kp) mod 16)`` with its statistics):

.. code-block:: none

   muI = rnd(gI*mI - gQ*mQ, 10)
   muQ = rnd(gI*mQ + gQ*mI, 10)
   nu  = rnd(H2*varx, 10)

   RI = sat18(yI - sum of muI)
   RQ = sat18(yQ - sum of muQ)
   V  = min(2^28 - 1, sum of nu + 64 N)

Sums run over the four slots and are exact.

Variable pass
-------------

For symbol ``(l,k)`` and each slot ``p`` in order 0 to 3, the cell is
``((l+lp) mod 32, (k+kp) mod 16)`` with its stored ``R`` and ``V``, and the
phase index is taken with that cell's delay and the symbol's Doppler index.
The own contribution of the symbol is put back into the residual and taken
out of the variance:

.. code-block:: none

   wI = rnd(RI*gI + RQ*gQ, 10)            R times conj(g)
   wQ = rnd(RQ*gI - RI*gQ, 10)
   zI = wI + rnd(H2*mI, 10)
   zQ = wQ + rnd(H2*mQ, 10)
   a1 = zI + zQ
   a2 = zI - zQ
   v  = max(V - rnd(H2*varx, 10), F)

``v`` is at least 1024, so it is written as ``M 2^E`` with ``M`` in 128..255
(``E`` = position of the leading one minus 7, ``M = v >> E``, truncated), and

.. code-block:: none

   Rv[M] = round(65536 / M)               128 entries, 257..512
   t1 = sat16((a1 * Rv[M]) >> (E + 1))
   t2 = sat16((a2 * Rv[M]) >> (E + 1))
   S1 = sat16(S1 + t1)                    from 0, in slot order
   S2 = sat16(S2 + t2)

The point scores are ``S1, S2, -S1, -S2``. With ``mx = max(|S1|, |S2|)``:

.. code-block:: none

   dj  = mx - score_j                     0 or more
   ej  = Ex[min(dj, 127)]                 Ex[i] = round(255 exp(-i/16))
   sum = e0 + e1 + e2 + e3                255..1020
   sh  = 2 if sum >= 512, 1 if sum >= 256, else 0
   Rn[M] = round(65536 / M), M = sum >> sh
   Pj  = min(255, (ej*Rn[M] + 2^(7+sh)) >> (8+sh))
   Wj  = (D*Pj + (16-D)*Oj + 8) >> 4

``Oj`` is the symbol's old belief (the uniform prior in iteration 1), ``D``
the damping code of the configuration (0..15, default 12) and ``Wj`` the
belief written. Table entries are rounded half away from zero.

LLR mapping
-----------

From the final belief of a symbol:

.. code-block:: none

   DI = (P0 + P1) - (P2 + P3)
   DQ = (P0 + P3) - (P1 + P2)
   L[u] = min(31, floor(4 ln((256+u)/(256-u)) + 0.5))   u in 0..255
   LLR = sign(D) * L[min(|D|, 255)]                      0 for D = 0

A positive LLR favours bit value 0. The output signature is CRC-32/Ethernet
(reflected polynomial 0x04C11DB7, initial value and final XOR 0xFFFFFFFF)
over the frame's 512 beats, each beat as two bytes, ``tdata[7:0]`` first.
It is the value that ``zlib.crc32`` gives for those 1024 bytes.

Detection schedule
==================

An iteration is one observation pass and one variable pass. Iteration ``i``
(1 to the configured count, 8 by default) reads beliefs of parity
``(i-1) mod 2`` and writes parity ``i mod 2``. Iteration 1 reads no belief and
uses the uniform prior. Both passes take 2048 / ``EDGE_LANES`` cycles
whatever the number of paths, since unused slots carry zero gain and add
exactly zero.

Lane ``h`` works on the cells or symbols ``(l, 8h + kk)`` of Doppler half
``h``, with ``kk`` in 0..7 and ``l`` in 0..31. It takes them with ``kk`` as
the outer and ``l`` as the inner loop, four cycles each (slots 0 to 3).
Bank addresses are
``{kk[2:0], l[4:0]}``. For any path the two lanes' partners lie 8 Doppler
bins apart, so they always sit in different banks at the same address and a
2x2 switch serves both lanes every cycle. The lanes take alternate cycles on
the single frame-buffer port (lane 0 in slot 0, lane 1 in slot 2 of each
cell).

The edge pipeline of the variable pass, from the read of a symbol's old
belief to the write of its new one, is at most 16 cycles. A pass drains its
pipeline before the next pass starts, because the variable pass reads what
the observation pass wrote and the next observation pass reads what the
variable pass wrote. Each pass is counted as 1024 cycles plus its fill.

With two lanes a frame takes 8 iterations x 2 passes x (1024 + fill) cycles
plus at most 100 cycles of frame start. The budget is 17,500 cycles between
frames.

The transform takes about 8,960 cycles a frame, so the frame period never
falls below that whatever the iteration count. A frame's first LLR beat
follows its last sample by that time plus its detection time.

Frame flow
==========

A frame buffer is free, receiving, transforming, waiting, or detecting. The
frame writer takes a free buffer, fills it from the sample stream and hands
it to the transform, which rewrites it in place row by row. A waiting buffer
is paired with the path list of the same frame number at the head of the
path table. With the head list number ``L`` and the frame number ``F``:

.. list-table::
   :header-rows: 1

   * - ``(F - L) mod 256``
     - Outcome
   * - 0
     - the frame starts detection with that list
   * - 1..127
     - the list is stale: it is dropped and counted, and the next list is tried
   * - 128..255
     - the frame has no list: it is dropped and counted, and its buffer freed

With the table empty the frame waits for its list. Frames and lists are
compared only when a frame could start (detection idle, a configuration
received, enable 1). Until then a frame without a list keeps its buffer, and
a stale list stays in the table. Frames start detection in arrival order. The buffer is freed after the frame's last observation pass.
The final beliefs are then read by the output stage, which sends 512 beats
while detection of the next frame goes on. A pass that would write a belief
bank of the parity that the output stage has still to read waits until the
output stage has read the last symbol.

The working configuration (iteration count, damping, enable) is copied from
the last configuration received from the ring at each frame start. A frame
start waits while the enable bit is 0 and until a configuration has been
received since the core reset.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - ``func`` period
     - ``shift`` period
   * - ``core_clk``
     - everything but the ring
     - 9.09 ns (8.70 ns in the ECO revision)
     - 40 ns
   * - ``ring_clk``
     - register ring
     - 50 ns, asynchronous to ``core_clk``
     - 40 ns

Each reset pin is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain, followed by a registered copy in each unit.
In scan mode (``scan_mode`` = 1) every asynchronous reset comes straight from
its reset pin, after the registered copies, so a bit shifted through a reset
copy never clears a unit.

Both resets must be held low for at least 250 ns with their clocks running
(28 ``core_clk`` cycles at 9.09 ns, 29 at 8.70 ns, or 5 ``ring_clk``
cycles). That covers the two-stage release
in each domain and the three-cycle synchroniser of the slower clock, so that
a word whose flag rises as a reset falls is taken by the other side before
its sender can load another (section Crossings). While a reset is low, no
port of its domain accepts a transfer. The core ports accept transfers again
within 6 ``core_clk`` cycles after ``core_rst_n`` rises.
During a core reset ``s_axis_sample_tready``, ``path_list_ready`` and
``m_axis_llr_tvalid`` are 0, and during a ring reset ``ring_out_valid`` is 0.

A core reset alone
------------------

* Detection, the transform and the output stage stop. Frame buffers and the
  path table are emptied, and the status counters, the last frame number and
  the signature return to zero.
* The frame writer discards samples up to and including the next TLAST, so a
  reset in mid-frame never shifts later frames.
* The path table discards words until the next word marked as the first of a
  list.
* An LLR frame that was partly sent is never finished. The next frame's first
  beat carries the first-beat flag, so the decoder drops the partial frame.
* The core keeps no configuration. It ignores the configuration flag during
  its first three cycles, asks the ring for a fresh transfer, and starts no
  frame until that configuration has arrived. It publishes its status once.

A ring reset alone
------------------

* The ring registers return to their defaults and the ring publishes that
  configuration once. The core takes it at its next frame start.
* The ring asks the core for a fresh status transfer. ``FRAMES``, ``DROPS``
  and ``SIGNATURE`` read 0 until that transfer has arrived, within 22
  ``ring_clk`` cycles after ``ring_rst_n`` rises, and from then on they
  return the core's present figures.
* A ring packet in flight is lost. The byte counter restarts, and a packet
  that begins after at least one idle cycle is decoded normally.

Crossings
---------

Configuration goes to the core and status comes back as held words, each
announced by a flag through a two-stage ``sync_cell``. A sender loads its
word on a publish and raises the flag on the next edge, and the receiver
takes the word when it sees the flag rise. The configuration flag stays high
for two ``ring_clk`` cycles and then low for at least three before the next
load. The status flag stays high for 32 ``core_clk`` cycles and then low for
at least 33.

The core takes a configuration within three ``core_clk`` cycles of its flag.
The ring takes status on its third ``ring_clk`` edge after the flag rises,
and the status word stands for 65 ``core_clk`` cycles after that, which
covers the ring while ``ring_clk`` runs at 5.4 MHz or more.

The held words have no reset, so a reset of one side never changes a word
while the other side loads it. A reset only lowers a flag, so it never
announces a word. A reset on the edge that loads a word can leave that word
torn, but the same reset cancels its flag, and the next publish replaces the
word before its flag rises. A receiver leaving reset ignores the flag during
its first three cycles and then toggles its request line once. A sender
publishes once on leaving reset and again on every request.

Clock gating and scan
---------------------

The transform, the observation lanes, the variable lanes and the output stage
have their own ``clock_gate`` (``sg13g2_slgcp_1``), closed while the unit is
idle and opened by ``scan_en``. Full scan uses eight chains, seven in the core
domain and one in the ring domain. A chain never ends on the first stage of a
synchroniser.

Size and lane count
===================

The plan put the block near 31,000 instances with two lanes. The design is
about three times that, and the counts below are measured, not estimated.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Count
     - Source
   * - First synthesis, flops not yet mapped, commit 835ecf9
     - 70,436 cells
     - Yosys with ABC on the slow library
   * - Frozen netlist, commit b808c17
     - 104,073 cells, 1,123,302 um2 of logic
     - ORFS synthesis report (``synth_stat.txt``)
   * - Fourth base, signed off at 110 MHz
     - 90,897 logic cells, 115,281 placed cells
     - sign-off figures ``logic_cells`` and ``placed_cells``
   * - Fifth base
     - see the run record Fifth base
     - sign-off of the fifth base

The frozen netlist counts more cells than the first synthesis because the
flops are mapped and scan replaced, and the ABC buffers stay in until
placement repair. Most of the size is in the variable lanes. Each edge needs
the 18 by 13 complex residual product, the own-share corrections, the
variance product, two reciprocal scalings, four normalisation products and
the damping, and each of these is a multiplier of its own because the lane
takes one edge per cycle.

Two lanes are kept for two reasons. The first is the frame budget (section
"Detection schedule"). One lane takes about 33,200 core cycles for a frame
of eight iterations, and two take 16,597 (bench, run ``test=workload``).
The second is where the lanes sit. Each lane reads and writes the banks of
one Doppler half. The half-0 banks lie in the west third of the strip (x
from 10 to 1,217 um) and the half-1 banks in the east third (x from 2,502
to 3,709 um). A single lane would sit near the middle at x of about
1,860 um. It would reach banks 1,450 um away on average and up to 1,850 um
at the far ends, twice the distance that each of the two lanes has to its
own banks now. Neither padding nor cutting the design is an option, so the
specification's size is corrected to the measured figures. The locked
ceiling of 140,000 cells holds them.

Floorplan
=========

The block is a 4:1 strip with a fixed outline. The core is 3,699.36 by
926.10 um (die 3,719.52 by 948.78 um, 3.53 mm2), the size at which the frozen
netlist with its scan flops and the 594,244 um2 of the nine macros filled it
to 53%. A later netlist keeps this outline, and the floorplan script
(``scripts/check_floorplan.py``) reports the utilisation that it gives. The
frozen netlist starts at 52.9% and is placed at 57.6%.

The two macro rows lie along the long edges with their pin edges facing the
central band, the north row in R0 and the south row in MX. From west to east
the north row holds ``u_obs_bank0``,
``u_belief_p0_h0``, a gap for the output stage and the LLR pins,
``u_belief_p0_h1`` and ``u_obs_bank1``. The south row holds ``u_path_mem``,
``u_belief_p1_h0``, ``u_frame_buf0``, a gap for the frame writer, the
transform and the sample and path-list pins, ``u_frame_buf1`` and
``u_belief_p1_h1``.

Every joint between macros keeps 5 um, the sides that face a gap keep
10 um, and each pin edge keeps a 30 um halo. The south row is the longer, at
2,451 um of macros. With its three joints and a gap of at least 300 um, the
rows need a core of at least 2,785 um. The fixed core is wider than that, so
each gap is about 1,100 um wide. The macros block Metal1 to Metal4, so
signals cross a row only in its gap.

Lane 0 sits in the west half of the band between the banks of Doppler half 0,
and lane 1 in the east half. The sequencer and the bank switch sit near the
centre. The ring node sits at the east end beside its pins, and the clock,
reset and scan pins enter at the west end.

Clock structure
===============

Both trees start at the west pins. The core tree runs a trunk along the band
and branches to each macro row. Each SRAM's clock pin and its capture flops
hang on the same branch, so the 6.4 ns read of the 512x32 macros and the 5.2
ns read of the others keep their slack. The four clock gates sit at the roots
of their units' branches.

At 8.70 ns the 512x32 read with the 5% late derate (6.72 ns) and the setup
uncertainty (0.273 ns) leave about 1.7 ns for the load enable's gates, the
capture flop's setup and the skew between the macro's clock pin and its
capture flops. The flops are placed at the pin edge, and the skew between
them is held to the target in the table below.

After the tree is built, no clock net drives more than eight loads (the
library's fanout limit), and no register hangs more than 300 um from the
buffer that clocks it. Nets with more loads are split into groups of eight
along the strip, and far registers get a buffer of their own beside them.
The ring reset synchroniser is the case that needs it. It sits in the middle
of the strip, between its pin at the west end and the ring node at the east
end, and the tree builder clocked it from a leaf 1,200 um away.

Clock nets are routed on Metal4 and Metal5. The tree builder and every
later estimate use those layers' resistance, about a quarter of the lower
layers'. The first trees, estimated as the platform's average wire, came out
with 3.80 ns of insertion delay on ``core_clk``. The 5% derate on the part
of the tree that a launch and a capture flop do not share then took a large
share of the period.

The targets below hold at the slow corner with placement parasitics. The
clock-tree stage reports each of them in ``reports/clock_tree.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Insertion delay, ``core_clk`` and ``ring_clk``, ordinary branches
     - at most 2.5 ns
   * - Skew between an SRAM clock pin and its capture flops
     - at most 0.2 ns
   * - Capture clock ahead of launch clock, 50 worst ``core_clk`` paths
     - at most 0.1 ns, or 0.2 ns where the capture flop sits on a gated
       branch
   * - Port registers, distance from their clock's mean arrival
     - at most 0.35 ns on ``core_clk`` (sign-off allows 0.5 ns)
   * - Register clock-pin slew
     - at most 135 ps at the slow corner (sign-off allows 150 ps at
       typical)
   * - Skew across ``ring_clk``
     - at most 1.5 ns (3% of its period, the port skew limit)

The skew across the whole core tree is not a target of its own. The tree
builder balances the gated branches against the free ones only coarsely,
and timing repair after the tree and after routing absorbs what is left,
because it sees the real latencies.

Useful skew
-----------

The variance product (``remaining`` in each variable lane) is the longest
stage of the block. Placed at 8.70 ns with ideal clocks it misses setup, and
no synthesis option that we tried shortens it (section "RTL freeze"). The
normalisation stage that starts from ``remaining`` has about 1.9 ns to
spare, so its capture flops are clocked later.

After the tree is built, the ``remaining`` flops on each leaf net move to a
branch of their own. The branch is an ``sg13g2_buf_4`` behind five
``sg13g2_dlygate4sd1_1`` delay cells and clocks them about 1.1 ns later at
the slow corner. The ``variance_negated`` flops that feed the product get
the buffer and one delay cell, about 0.35 ns. The stage stops if a branch
moves its flops by less than 1.0 ns and 0.15 ns respectively. The branches
are built once, before timing repair, so every later repair and hold fix
sees them. Hold into the late flops is met by the product's own depth.

The metric stage (``metric_1`` and ``metric_2``, the sum and difference of
the lane's two accumulations) reads met after setup repair on placement
estimates, but lost 0.35 to 0.6 ns on the way to routing in earlier
builds. After their post-route rounds, release 1.0's base missed 8.70 ns
there by 0.38 ns and a clean rebuild of it by 0.63 ns, while the stage after
the metric registers had 1 to 2.7 ns to spare. The repair stage therefore
gives useful skew a second time, after setup repair and before hold
repair, to the metric registers of both lanes and to every other lane
register group (one register of one lane) that still misses setup. Each
leaf clock net of such a group whose registers keep less than 0.6 ns of
setup slack gets a branch, an ``sg13g2_buf_4`` behind up to six delay
cells, that makes up the difference. The shift is bounded as follows:

* The setup slack after the registers, and that of the scan path into
  them, must keep 0.3 ns. In the shift mode hold repair lengthens the scan
  path by about the shift.
* At each register, the hold that the shift takes away at either corner,
  beyond 0.05 ns, must fit in the setup slack that it leaves, since a hold
  buffer at ``D`` delays the long paths too. A hold buffer is about half
  as slow at fast as at slow, so the fast corner's shortfall counts twice.

Each branch is measured at both corners once it is in. A metric branch
that falls more than one delay cell short of its need, or any branch past
its bounds, stops the stage. Setup repair then runs again for the stages
after the moved registers, and hold repair follows. These branches are
part of the base's tree, so the 115 MHz ECO leaves every clock net alone.

Power
=====

Metal1 followpins run under every row and join TopMetal1 straps, 4 um wide,
every 75.6 um, running north to south over the whole strip. The straps are
the block's supply pins. Over each macro, Metal5 straps cross its Metal4
supply pins and join the TopMetal1 straps. The feed points are those of the
integration notes, one for each net every 120 um along each strap.

The whole 3% static drop belongs to this one level.

Implementation flow
===================

ORFS runs synthesis only. The physical stages are our own OpenROAD scripts
in ``flow/``, each reading the database of the stage before it and writing
its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``floorplan``
     - fixed outline, macros and pins placed by query, keep-outs
   * - ``scan``
     - scan flop replacement (before the grid, which makes it crash)
   * - ``pdn``
     - Metal1 followpins, TopMetal1 straps, Metal5 straps over the macros
   * - ``place``
     - tie cells, port buffers, global placement, SRAM capture cells beside
       their pins, detailed placement
   * - ``stitch``
     - eight chains stitched by location, seven core and one ring
   * - ``cts``
     - SRAM branches, both trees, fanout and distance clean-up, useful-skew
       branches
   * - ``repair``
     - electrical and setup repair with the SDC read after the tree, useful
       skew for the raise, setup and hold repair
   * - ``route``
     - SRAM antenna diodes, global route, repair, detailed route, antennas
   * - ``postroute``
     - repair on extracted parasitics, then rerouting of the changed nets
   * - ``final``
     - fill, checks, extraction, GDS and layout pictures

The base is signed off at 9.09 ns, but every stage from placement to
``postroute`` times it at 8.70 ns (``FLOW_PERIOD`` in the Makefile).
Placement, the tree and both repairs then leave room for the 115 MHz
revision, which may only be an ECO. The ``final`` stage, the views and
sign-off use each revision's own period.

A build must give the same layout wherever it runs, because sign-off holds
each build to the figures recorded in ``runs/signoff.csv``. The tree
builder orders some of its work by memory address, so OpenROAD runs with
address randomisation off. Even then the tree follows the process's memory
layout, which every environment variable and the length of every path that
a session reads can shift. The Makefile therefore starts each layout
session (stages, ECO rounds, views) with only a fixed set of variables, in
a folder ``/tmp/otfs_demod_`` plus eight hex digits. Everything that
depends on the machine is reached through links in that folder: the
checkout, the build folder, the kit, the flow scripts, and a ``bin``
folder that is the session's only search path (``setarch``, ``openroad``,
``klayout``, and a one-line script that runs ``PYTHON_EXE``). The layout
still follows the tools' own installation, for example the path of the
OpenROAD binary that its launcher starts, so a build repeats only with the
same tools installed in the same places. The run record Repeatability of a
build gives the tests.

Sign-off extracts once with the kit's OpenRCX rules and takes the
capacitance 12% up at the slow corner and 12% down at the fast one. The
flow's placement and routing estimates, and its own extraction, follow the
same rule, with sign-off's cut resistances. Without it the flow reported
-0.12 ns of setup where sign-off found -0.62 ns on the same layout.

The repairs before routing work on estimates, and the routed nets come out
longer, so the ``postroute`` stage repairs in rounds on extracted parasitics.
Each round extracts the routed database in a session of its own, because
extraction drops the router's patches from the database it runs on. It
repairs slew, capacitance, setup and hold on those parasitics and reroutes
only the nets whose pins or cells changed. Unchanged cells are locked while
the new ones are legalised. A rerouted net can come out up to 0.2 ns slower
than the repair estimated, so the next round starts from a new extraction.

The resizer judges a net's slew and load by its own global-route estimate,
which can lie under the extracted figure on long nets. On the fifth base an
``sg13g2_buf_1`` driving 350 um into an SRAM data pin read 0.695 ns against
a 0.595 ns limit. Each round therefore first gives the driver of a net that
the extraction finds over its slew or capacitance limit a stronger twin in
its own place (``sg13g2_buf_1`` and ``_2`` to ``_4``, ``_4`` to ``_8``,
``_8`` to ``_16``, the inverters likewise, a register to its ``_2`` size).
The rounds stop when nothing is left to repair. The first four repair
everything. Rerouting can push a net over its slew or capacitance limit,
so up to two more rounds repair only those, and a seventh only extracts.
Where the resizer's buffering or buffer removal stops on a global route
that misses a pin (RSZ-0074), the round's setup pass sizes and swaps pins
only.
Setup counts at 8.70 ns here, so the base reaches the ECO with the raise
already closed by the flow's own extraction.

The flow reads the SDC with both corners loaded and before parasitics, so
its reference register for the port budgets (``at_mean_arrival``) can clock
up to 0.055 ns later than the one sign-off picks (run record Hold at the
sample inputs). After each extraction, the post-route and ECO rounds
therefore set every input's minimum delay 0.06 ns earlier than the SDC, and
repair hold against that. Sign-off then reads at least the 0.05 ns hold
margin less that spread at every input.

The placer puts the cells between an SRAM output and its capture flop where
their other connections pull them, up to 1,000 um from the pin. The
``place`` stage therefore stacks them at the pin's x, a row apart and just
clear of the pin halo. Each macro output then drives about 35 um of wire.

RTL freeze
==========

The RTL is frozen at commit b808c17, which rewrites the variable lane's
stage 7 with the same cycle count and the same results. In the second base
every setup miss was in that stage (-0.23 ns at 9.09 ns on 18 endpoints,
sign-off and flow alike). The flow's timing of the first base read about
-0.56 ns there at 8.70 ns, which an ECO that only resizes and buffers cannot
recover. The layout of the rewritten RTL, the fourth base, passed the whole
sign-off at 110 MHz. After the freeze an RTL change needs a reason from a
report, a review or a failing test. A change for the 115 MHz revision is a
patch in ``eco/``, so that ``make`` still rebuilds the frozen base.

The fifth base, which replaces the fourth, builds the raise to 115 MHz into
the base. Synthesis was tried first. Placed at 8.70 ns with ideal clocks,
each variant that maps for delay reads worse than the frozen netlist (see
the run record Fifth base):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Setup slack
   * - frozen netlist, mapped for area
     - -0.83 ns
   * - ABC's delay script
     - -2.64 ns
   * - Booth multipliers
     - -1.88 ns
   * - parallel-prefix adders
     - -1.21 to -1.36 ns
   * - both delay options together
     - -2.71 ns

The delay-mapped netlists are up to 13% larger, and the extra buffering on
the lanes' long nets costs more than the faster cells gain. The RTL was not
cut again either. The edge pipeline is already at its limit (section
"Detection schedule"), so the variance product cannot get a stage of its
own. Its time is taken from the stage after it by useful skew instead
(section "Useful skew").

115 MHz revision
================

The 115 MHz revision is made by timing ECO on the routed base database and
nothing else. ``eco/eco.tcl`` opens the base's ``final.odb``, takes the fill
out and runs ECO rounds with ``CORE_PERIOD`` set to 8.70 ns, each in an
OpenROAD session of its own. The rounds go on until one finds nothing to
repair and the worst setup slack is at least 0.02 ns, because sign-off's
setup slack can differ from the flow's by a few picoseconds (0.003 ns on
the release 1.1 ECO). Five
rounds repair timing, slew and capacitance, one more repairs only slew and
capacitance that rerouting left, and the last only extracts. The run
record 115 MHz ECO rounds records each attempt and round.

A round extracts the database as sign-off does and reads up to 50 violating
paths into each violating endpoint. On these paths it takes out each buffer
whose input net is driven by another buffer and has no other load, where
driver and loads lie within 25 um of half perimeter. Such strings are left
by the base's setup repair and add 0.3 to 0.6 ns to the worst paths.

A driver over its slew or capacitance limit takes its stronger twin, as in
the post-route rounds. On the worst path into each endpoint with less than
0.02 ns of setup slack, a gate that has no
larger size in the kit (``nand3_1``, ``nand4_1``, ``xor2_1`` and the like)
and drives one load over more than 0.015 pF with a slew over 0.3 ns gets an
``sg13g2_buf_4`` beside it, which then drives the wire. The round then
resizes cells for setup and buffers for hold on the extracted parasitics.
The resizer's own setup buffering is left out, because on the routed
database its buffering moves stop on global routes that miss pins.
Every cell that kept its master and place is locked while the resized and
new ones are legalised, and the nets whose pins or cells changed are
rerouted. The base's ``final`` stage then fills, checks and streams the
result into ``build/flow/eco``.

The RTL, the netlist's function, the floorplan, macros, pins, power grid
and clock tree are those of the base. Release 1.0 gave lane 1's metric
registers useful skew inside the ECO, which changed the tree. From release
1.1 that skew is built into the base (section "Useful skew"), and the
rounds change no clock net. ``signoff/otfs_demod_eco.toml`` holds the revision
to the same locked limits with ``core_clk`` at 8.70 ns and the base's
0.273 ns setup uncertainty. Its checks are these:

* The ``[frozen]`` table compares the result with the base's ``final.odb``
  (ports, logic, clock tree, pins, pin order and outline) and allows no
  exception.
* The equivalence check compares the netlist with the base's synthesis
  netlist.
* A goal allows at most 3% of the placed cells to be added or moved.
* The included limits bind ``core_clk`` to the base's 9.09 ns first, so a
  second goal holds ``period_ns`` to 8.70 ns.
