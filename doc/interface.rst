Morpeth-CGD interface
=====================

This is what is seen at the ports and registers of ``cgd_top``. The arithmetic
behind the output values is in the specification, section "Top arithmetic".

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``chan_tdata``, ``chan_tvalid``, ``chan_tready``, ``chan_tlast``, ``chan_tuser``
     - in, in, out, in, in
     - 64, 1, 1, 1, 1
     - clk
     - channel estimates
   * - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, ``rx_tlast``, ``rx_tuser``
     - in, in, out, in, in
     - 64, 1, 1, 1, 1
     - clk
     - received samples
   * - ``eq_tdata``, ``eq_tvalid``, ``eq_tready``, ``eq_tlast``, ``eq_tuser``
     - out, out, in, out, out
     - 64, 1, 1, 1, 1
     - clk
     - equalized symbols with SINR
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - pclk
     - APB request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     -
     - scan chains

All streams follow AXI4-Stream: a beat moves in a cycle where tvalid and
tready are both 1. The block never makes tready depend combinationally on
tvalid, and never drops ``eq_tvalid`` or changes ``eq_tdata`` before the beat
has moved.

Channel stream
--------------

A PRB of channel estimates is 64 antenna rows of 8 layers, sent antenna by
antenna from 0 to 63, three beats to a row, 192 beats in all.

.. list-table::
   :header-rows: 1

   * - beat of the row
     - bits of the row
   * - 0
     - [63:0]
   * - 1
     - [127:64]
   * - 2
     - [191:128]

Layer l of a row is in bits [24l+23:24l], with I in the low 12 bits and Q in
the high 12 bits, both two's complement. ``chan_tlast`` marks the last beat of
a PRB and ``chan_tuser`` the first beat of the first PRB of a frame (see
Frames). The block counts beats itself: ``chan_tlast`` is not needed for
framing and its value is ignored.

``chan_tready`` is low while the ring of eight PRB slots has no free slot, and
while the core is in reset.

Receive stream
--------------

A subcarrier is 64 complex samples, two to a beat, 32 beats in all. Beat k
holds antenna 2k in [31:0] and antenna 2k+1 in [63:32], each with I in the
low and Q in the high 16 bits. ``rx_tlast`` marks the last beat of a
subcarrier and is ignored like ``chan_tlast``. ``rx_tuser`` marks the first
beat of the first subcarrier of a frame. Twelve consecutive subcarriers form a
PRB, and the n-th subcarrier is paired with the (n div 12)-th channel PRB
since the last frame start.

``rx_tready`` is low while the y buffer holds 32 subcarriers, during the
buffer's read bursts (8 cycles for each admitted subcarrier), while a packed
word waits for its write, and while the core is in reset.

Output stream
-------------

Each subcarrier leaves as 8 beats, layer 0 first, in the order in which the
subcarriers arrived.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - x, I (signed, unit 2^-12 of the symbol's unit power scale)
   * - [31:16]
     - x, Q
   * - [43:32]
     - SINR, unsigned, in units of 0.25
   * - [47:44]
     - 0
   * - [50:48]
     - layer
   * - [63:51]
     - 0

``eq_tlast`` is 1 on layer 7, and ``eq_tuser`` is 1 on layer 0 of the first
subcarrier of a frame. ``eq_tvalid`` is low while the core is in reset.

Frames
------

A frame is a run of PRBs that both senders start together, for instance one
OFDM symbol. Both input streams mark the first beat of a frame with tuser, on
the same PRB. The block uses the marks only after a core reset: from the end
of the reset, each input stream accepts and discards beats until a beat with
tuser = 1, which is then taken as the first beat of PRB 0 (channel) or
subcarrier 0 (receive). After that, marks are passed to the output and do not
change the framing. A sender that starts after the reset with a marked beat
loses nothing.

This keeps the two streams paired after a core reset in mid-traffic, where
each sender may be anywhere in a PRB.

Registers
---------

The registers sit behind APB on ``pclk``. Outside reset, every access
completes in its first access cycle with ``pready`` = 1. While the APB side is
in reset, including the two synchronizer cycles after ``presetn`` rises,
``pready`` is 0 and an access waits. Reads of an
unmapped address, and writes to it or to a read-only register, set
``pslverr`` = 1 for that access and change nothing; read data is then 0.
Byte strobes are not used.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43474401
     - constant
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000008
     - [7:0] LANES
   * - 0x010
     - ``SIGMA2_A``
     - RW
     - 0
     - [15:0] S_A, σ² in the unit of the A-product; [31:16] read as 0
   * - 0x014
     - ``SIGMA2_D``
     - RW
     - 0
     - [23:0] S_D, σ² in the unit of the diagonal; [31:24] read as 0
   * - 0x018
     - ``STATUS``
     - RO
     -
     - [0] settings transfer pending, [1] core in reset, [2] core holds valid
       settings
   * - 0x01C
     - ``MEASURE``
     - RO
     - 0
     - [7:0] CG iteration latency in clk cycles, from the read of p for a
       broadcast to the write of the next p, for the latest steepest-descent
       step; [31:16] subcarriers sent on the output stream, modulo 2^16

A write to ``SIGMA2_A`` or ``SIGMA2_D`` changes the register at once and
starts a transfer of both values, as one word, to the core.
``MEASURE`` is copied from the core by a handshake that repeats as long as
both sides are out of reset, so a read returns a value at most a few pclk
cycles old. A write while a
transfer is in flight is sent after it, so the core always ends with the last
written pair. ``STATUS[0]`` is 1 from the write until the core has taken the
last pair. The core uses the pair from the first subcarrier admitted after it
arrives; a subcarrier already admitted keeps the pair it was admitted with.

Resets
------

Each reset is asynchronous at its pin and passes through a two-flop
synchronizer in its own domain. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what the other domain sees
   * - ``rst_n``
     - 4 pclk cycles (40 ns)
     - all core state: streams, buffers, PRB ring, state slots, work in
       flight, the core's settings and their valid flag
     - ``STATUS[1]`` is 1 and ``STATUS[2]`` 0; the registers keep their
       values; pending transfers wait
   * - ``presetn``
     - 4 pclk cycles (40 ns)
     - the registers (to their reset values) and the settings handshake
     - the core keeps running with the settings it holds and ignores the
       request line until the APB side is out of reset

The APB side sends the settings word again when the core leaves reset and
when the APB side itself leaves reset. So after either reset alone, the core
ends with the values that the registers show, however many writes came before
it. After a core reset, no subcarrier is admitted until the core holds valid
settings again.

While the core is in reset, ``chan_tready``, ``rx_tready`` and ``eq_tvalid``
are 0, and they stay 0 for the two synchronizer cycles after ``rst_n`` rises.
While the APB side is in reset, ``pready`` is 0. A transfer may be offered in
the first cycle after either reset pin rises; it waits until the synchronized
reset has ended and then completes normally.

Scan
----

``scan_en`` is 0 in functional use. In test it is 1 for a shift, during
which every register takes ``scan_in`` of its chain and ``scan_out`` gives
the last bit, with ``clk`` and ``pclk`` at the shift rate of 100 MHz. Chains
32 to 38 shift on ``clk`` and chain 39 on ``pclk``. Chains 0 to 31 pass
through the slices on ``clk``.

``scan_en`` must be stable for at least 14 ``clk`` periods (9.9 ns) before
an active edge of either clock, which one shift period allows. Its wiring
fans out across the die and into all four slices, and the layout and flat
timing take its paths over 14 periods, while the sign-off modes hold it at
0 or 1.

Order of requests that meet
---------------------------

* A settings write and a subcarrier admission in the same core cycle: the
  subcarrier takes the old pair.
* Two settings writes before the first transfer ends: the core ends with the
  second pair and may or may not see the first.
* Channel and receive beats in the same cycle are independent.
* An output beat and a receive beat in the same cycle are independent.
