====================
otfs_demod interface
====================

``otfs_demod`` takes samples and path lists on its south edge, sends LLRs on
its north edge and is a node of the register ring on its east edge. Clocks,
resets and scan enter on the west edge. The arithmetic behind the LLRs is
given in the block specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - core clock
   * - ``ring_clk``
     - in
     - 1
     - 
     - west
     - register ring clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, at least 250 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low, at least 250 ns
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - west
     - test mode, in which resets come straight from the pins
   * - ``scan_in[7:0]``
     - in
     - 8
     - 
     - west
     - chain inputs, 0 to 6 core, 7 ring
   * - ``scan_out[7:0]``
     - out
     - 8
     - 
     - west
     - chain outputs (0 until scan insertion)
   * - ``s_axis_sample_tdata[31:0]``
     - in
     - 32
     - core
     - south
     - I in [15:0], Q in [31:16], each a sign-extended 12-bit value
   * - ``s_axis_sample_tuser[7:0]``
     - in
     - 8
     - core
     - south
     - frame number, taken from the frame's first beat
   * - ``s_axis_sample_tlast``
     - in
     - 1
     - core
     - south
     - last (512th) sample of a frame
   * - ``s_axis_sample_tvalid``
     - in
     - 1
     - core
     - south
     - 
   * - ``s_axis_sample_tready``
     - out
     - 1
     - core
     - south
     - high while the frame writer owns a receiving buffer with room, or is
       discarding, with the short gaps given in section Sample stream
   * - ``path_list_data[63:0]``
     - in
     - 64
     - core
     - south
     - path-list word
   * - ``path_list_valid``
     - in
     - 1
     - core
     - south
     - 
   * - ``path_list_ready``
     - out
     - 1
     - core
     - south
     - 
   * - ``m_axis_llr_tdata[15:0]``
     - out
     - 16
     - core
     - north
     - LLR beat
   * - ``m_axis_llr_tvalid``
     - out
     - 1
     - core
     - north
     - 
   * - ``m_axis_llr_tlast``
     - out
     - 1
     - core
     - north
     - last beat (symbol 511) of a frame
   * - ``m_axis_llr_tready``
     - in
     - 1
     - core
     - north
     - 
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ring
     - east
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - east
     - 
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ring
     - east
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - east
     - 

Sample stream
=============

A frame is 512 beats. The sample for delay ``l`` and time slot ``n`` is beat
``l + 32 n``. TLAST marks beat 511 and ``tuser`` on beat 0 gives the frame
number. The stream follows AXI4-Stream, and a beat is taken in each cycle
with ``tvalid`` and ``tready`` high. The block lowers ``tready`` only for the
reasons given in this section.

A TLAST on an earlier beat ends a malformed frame, which is dropped and
counted. A frame of 512 beats without TLAST is kept, and the beats up to and
including the next TLAST are discarded. Beats discarded after a core reset,
or after a frame of 512 beats without TLAST, are not counted.

``tready`` is 0 during a core reset and while neither frame buffer is free.
After a core reset it is 1 while the frame writer discards beats up to and
including the next TLAST. ``tready`` is also 0 for up to four cycles after a
frame's 512th beat, while the frame writer takes the next buffer, and in
every second cycle while a frame's 512th beat is awaited. After the TLAST
that ends a discard it stays 1 for one more cycle, and a beat taken then
waits in the frame writer until a buffer is free.

Path lists
==========

A list is five 64-bit words: a header and one word for each of the path
slots 0 to 3. Bit 63 marks the header. Unused slots carry zero gain.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - [63]
     - 1
   * - header
     - [23:8]
     - noise variance ``N`` (unsigned, ``σ² = 64 N``)
   * - header
     - [7:0]
     - frame number
   * - path
     - [63]
     - 0
   * - path
     - [43:32]
     - gain Q, 12-bit two's complement, 1.0 = 1024
   * - path
     - [27:16]
     - gain I, 12-bit two's complement, 1.0 = 1024
   * - path
     - [11:8]
     - Doppler ``kp``, 4-bit two's complement, -8..7
   * - path
     - [4:0]
     - delay ``lp``, 0..31

Other bits are ignored. The table holds eight lists, and a header starts a
new list. ``path_list_ready`` falls in the cycle after the eighth list's
last word is taken, so one more word can be taken, and it waits in the
two-word buffer. Ready is also 0 for at most 8 cycles for each list read
out for a frame start.

A list cut short by a header is discarded and counted, and so are path words
without a header before them and any word after the fourth path word.
``path_list_ready`` is 0 during a core reset, and after the reset the table
discards words until a header arrives, and counts them.

LLR stream
==========

The stream carries one beat per symbol, in the order ``q = 32 k + l`` (``q``
from 0 to 511).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:13]
     - 0
   * - [12]
     - 1 on the first beat of a frame
   * - [11:6]
     - LLR of bit ``b1`` (imaginary part)
   * - [5:0]
     - LLR of bit ``b0`` (real part)

TLAST is 1 on beat 511. Once ``tvalid`` is high, it and the data hold until
the beat is taken. A beat is sent in every cycle in which ``tready`` is high. A core reset ends a frame without its TLAST, and the next
frame starts with the first-beat flag.

Register ring
=============

The ring carries packets of six bytes. A packet is six consecutive cycles
with ``ring_in_valid`` high, and runs of more than six valid bytes carry
several packets back to back.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - hop count
   * - 1
     - [7] 1 for write, 0 for read; [6:0] register address
   * - 2..5
     - data, least significant byte first

Each node passes every byte on two ``ring_clk`` cycles later, since both the
ring inputs and the ring outputs are registered at the pins. A node that sees
a hop count from 1 to 127 passes the count less one, and a hop count with
bit 7 set passes unchanged. A packet with hop count 0 is addressed to this
node. The node carries out the access and replaces byte 0 with ``0x80``. For
a read it also replaces bytes 2 to 5 with the register value, captured whole
when byte 1 arrives. A write takes effect after byte 5. A write to a
read-only or unused address, and a read of an unused address, are answered
with the packet's data unchanged.

An idle cycle restarts the byte count, so a packet cut by a ring reset is
dropped and the next one after an idle cycle is decoded. The node's own reset
ends three ``ring_clk`` cycles after ``ring_rst_n`` rises. A packet that
starts at one of the first three ``ring_clk`` edges after ``ring_rst_n``
rises may be dropped whole, with the rest of its run up to the next idle
cycle, and every packet that starts after an idle cycle from the fourth edge
on is decoded.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x07F5_0001
     - block code and revision
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_01C8
     - [8] enable, [7:4] damping ``D``, [3:0] iterations (0 or above 8 means
       8). Bits [31:9] read as 0 and are ignored on write.
   * - 0x02
     - ``FRAMES``
     - RO
     - 0
     - [15:0] frames sent with TLAST, [23:16] number of the last frame sent
   * - 0x03
     - ``DROPS``
     - RO
     - 0
     - [7:0] frames without a list, [15:8] stale lists, [23:16] malformed
       frames, [31:24] discarded path-list words, one for each word, so a
       list cut short after its header and three path words adds 4
   * - 0x04
     - ``SIGNATURE``
     - RO
     - 0
     - CRC-32 of the last frame sent

Counters stop at their largest value. A drop is counted within 16
``core_clk`` cycles of the beat or word that causes it. The status registers
are copies of the core's figures, renewed after each frame's TLAST, after a
core reset, and on request after a ring reset. They are renewed within 16
``ring_clk`` cycles after a frame's TLAST beat is taken. Between these
renewals they hold their values, so a drop counted after a frame's TLAST
shows in ``DROPS`` only after the next TLAST.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - frame-buffer port in detection
     - lane 0 and lane 1 reads of ``y``
     - fixed slots: lane 0 in slot 0 and lane 1 in slot 2 of each cell
   * - belief bank of parity ``P``
     - a pass that writes ``P`` and the output stage reading ``P``
     - the pass waits until the output stage has read symbol 511
   * - working configuration
     - a frame start and a ring write to ``CONTROL`` in the same period
     - the frame uses the configuration received before its start cycle, and
       a word received in that cycle applies from the next frame. A
       ``CONTROL`` write reaches the core within 9 ``ring_clk`` cycles after
       its byte 5
   * - status registers
     - a status reload and a ring read of the same register
     - the read returns the value held when its byte 1 arrived, and the
       reload shows in the next read
   * - path-list table port
     - an incoming word and a list read-out
     - the read-out goes first, and the word waits in a two-word buffer
