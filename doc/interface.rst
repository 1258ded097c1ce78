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
     - 64, 1, 1, 1, 6
     - clk
     - channel estimates
   * - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, ``rx_tlast``, ``rx_tuser``
     - in, in, out, in, in
     - 64, 1, 1, 1, 6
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
a PRB, and ``chan_tuser`` carries the frame mark and number (see Frames). The
block counts beats itself: ``chan_tlast`` is not needed for framing and its
value is ignored.

``chan_tready`` is low while the ring of eight PRB slots has no free slot,
while a packed row is in the row register, and while the core is in reset.
The row register makes the block take at most 3k + 1 beats in any 4k cycles
(three in four on average). After a core reset, while the channel stream
hunts for a marked beat, it takes a beat in every cycle. From the beat after
that mark until the streams are paired, ``chan_tready`` accepts at most one
beat in two cycles and is low while the next frame's mark is held, and it is
low for one cycle when the pairing clears the channel stream, which then
hunts again (see Frames).

Receive stream
--------------

A subcarrier is 64 complex samples, two to a beat, 32 beats in all. Beat k
holds antenna 2k in [31:0] and antenna 2k+1 in [63:32], each with I in the
low and Q in the high 16 bits. ``rx_tlast`` marks the last beat of a
subcarrier and is ignored like ``chan_tlast``. ``rx_tuser`` carries the frame
mark and number as on the channel stream. Twelve consecutive subcarriers form
a PRB: counted from the pairing after a core reset (see Frames), the n-th
subcarrier goes with the (n div 12)-th channel PRB.

``rx_tready`` is low while the y buffer holds 32 subcarriers, during the
buffer's read bursts (8 cycles for each admitted subcarrier), while a packed
word waits for its write, and while the core is in reset. Until the streams
are paired after a core reset, it instead accepts at most one beat in two
cycles and is low while a marked beat is held (see Frames).

Once the streams are paired, to keep one subcarrier every 64 cycles, a sender
must move 32 beats in the 56 cycles of each interval in which ``rx_tready`` is
high, so it must be able to send beats on consecutive cycles. A sender that never sends faster than one
beat in two cycles falls behind to about 72 cycles a subcarrier. A source that
produces one beat in two cycles keeps up behind a FIFO of five beats, the beat
offered on the bus included, that offers a beat in every cycle in which it
holds one.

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
subcarrier of a frame. ``eq_tvalid`` is low while the core is in reset (see
Resets).

Frames
------

A frame is a run of PRBs, for instance one OFDM symbol, that both senders
start on the same PRB. The channel sender may run up to eight PRBs ahead of
the receive sender, into the next frame. Both input streams mark the first
beat of a frame with tuser[0] and carry the frame number modulo 32 in
tuser[5:1]. The number counts up by one each frame and is the same on both
streams for the same frame. Senders drive it on every beat, and the block
reads it only on marked beats. Once the streams are paired, the marks do not
change the framing, and the receive stream's marks are passed to the output
as ``eq_tuser``.

After a core reset the block pairs the two streams again:

* The channel stream drops beats up to a marked beat and takes it as the first
  beat of PRB 0, at the rates that the section "Channel stream" gives. Until
  the streams are paired it fills the ring with that frame's PRBs only and
  holds the next frame's mark in its port register with ``chan_tready`` low.
  A channel sender can so preload one frame before any receive data is sent.
* The receive stream hunts. It accepts one beat in two cycles and drops
  unmarked beats. It holds its first marked beat in its port register, with
  ``rx_tready`` low, until the channel stream has taken the first beat of its
  PRB 0.
* The two frame numbers are then compared. If they are equal, the held beat
  is taken as the first beat of subcarrier 0 and the streams are paired. If
  the channel's frame is newer, the receive stream drops the held beat and
  hunts for its next mark. If it is older, the channel stream and the ring are
  cleared and the channel stream hunts again, taking no mark older than the
  held frame. A mark that it already holds is judged at once, so the receive
  stream's frame is not lost when the channel sender has reached it.

A frame whose channel or receive beats were partly lost in the reset does not
come out, so senders can simply go on from wherever they were. While the
receive stream holds its mark, ``rx_tready`` stays low until the channel
stream has reached that frame, which takes as long as the channel sender needs
to get there; the receive sender must wait without losing beats.

The numbers are compared modulo 32, by the sign of their 5-bit difference, so
the channel's frame is told apart up to 15 frames ahead of the receive
stream's and 16 behind it. From paired operation the channel sender leads by
at most nine frames (eight ring slots and a mark that moves while the reset is
being synchronized), and the receive sender by at most four (32 y-buffer
subcarrier slots). Each further core reset before the streams pair adds at
most two frames to the channel's lead (the frame in the ring and a mark lost
while the reset is synchronized), so up to three such resets in a row are
resolved. After a fourth, with the receive sender still behind, the
comparison can pair the wrong frames; a reset after the pairing starts the
count again.

Registers
---------

The registers sit behind APB on ``pclk``. Outside reset, every access
completes in its first access cycle with ``pready`` = 1. While the APB side is
in reset, from the third pclk edge after ``presetn`` falls through the two
synchronizer cycles after it rises, ``pready`` is 0 and an access waits.
Reads of an unmapped address, and writes to it or to a read-only register,
set ``pslverr`` = 1 for that access and change nothing, and read data is then
0. An offset with paddr[1:0] not 0 is unmapped. Byte strobes are not used.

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
     - [15:0] S_A, σ² in the unit of the A-product
   * - 0x014
     - ``SIGMA2_D``
     - RW
     - 0
     - [23:0] S_D, σ² in the unit of the diagonal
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
       step; [31:16] subcarriers whose eighth beat has moved on the output
       stream, modulo 2^16

Bits not listed read as 0.

A write to ``SIGMA2_A`` or ``SIGMA2_D`` changes the register at once and
starts a transfer of both values, as one word, to the core. A write while a
transfer is in flight is sent after it, so the core always ends with the last
written pair. ``STATUS[0]`` is 1 from the write until the core has taken the
last pair. The core uses the pair from the first subcarrier admitted after it
arrives, and a subcarrier already admitted keeps the pair it was admitted
with. ``MEASURE`` is copied from the core by a handshake that repeats as
long as both sides are out of reset.

With ``clk`` at 709 ps and ``pclk`` at 10 ns:

* ``STATUS[0]`` reads 0 from the fifth pclk edge after the last write if no
  transfer was in flight, and from the eighth at the latest.
* The ``MEASURE`` handshake repeats every 3 pclk cycles, so a read returns a
  value at most 6 pclk cycles old.

Resets
------

Each reset is asynchronous at its pin and passes through a two-flop
synchronizer in its own domain. Both clocks must run during a reset. Below,
the edges of a reset's own clock are counted from the first edge at which its
synchronizer samples the pin's new level. The constraints bound the pin's
path to one period of that clock, so this is the first or the second edge
after the pin changes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what the other domain sees
   * - ``rst_n``
     - the larger of 4 pclk and 4 clk cycles (40 ns with ``clk`` at 10 ns or
       faster)
     - all core state: streams, buffers, PRB ring, state slots, work in
       flight, the core's settings and their valid flag, and the counts behind
       ``MEASURE``, so [31:16] counts again from 0 and [7:0] reads 0 until the
       next steepest-descent step
     - ``STATUS[1]`` is 1 and ``STATUS[2]`` 0, ``SIGMA2_A`` and ``SIGMA2_D``
       keep their values, and pending transfers wait
   * - ``presetn``
     - the larger of 4 pclk and 4 clk cycles (40 ns with ``clk`` at 10 ns or
       faster)
     - the registers (to their reset values) and the settings handshake
     - the core keeps running with the settings it holds and ignores the
       request line until the APB side is out of reset

The APB side sends the settings word again when the core leaves reset and
when the APB side itself leaves reset. So after either reset alone, the core
ends with the values that the registers show, however many writes came before
it. With ``clk`` at 709 ps and ``pclk`` at 10 ns, and no settings write
between, ``STATUS[0]`` reads 0 and ``STATUS[2]`` reads 1 from the eighth pclk
edge after ``rst_n`` rises when it was low alone, and otherwise from the tenth
after the later of the two pins rises. After a core reset, no subcarrier is
admitted until the core holds valid settings again.

``chan_tready``, ``rx_tready`` and ``eq_tvalid`` are 0 from the fourth clk
edge after ``rst_n`` falls through the third after it rises. An input beat
that moves at one of the first three edges is lost with the reset, and an
output subcarrier that the reset cuts ends without its ``eq_tlast`` beat.
``rst_n`` can serve as the AXI4-Stream ARESETn of the two senders, which
drive their own TVALID, but not of the output stream's receiver, because
AXI4-Stream wants ``eq_tvalid`` low throughout that reset. The receiver's
reset must start at the fourth clk edge after ``rst_n`` falls or later.

A transfer may be offered in the first cycle after either reset pin rises. It
waits until the synchronized reset has ended and then completes normally.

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
timing take its paths over 14 periods. The sign-off's ``func`` mode holds it
at 0, and its ``shift`` mode leaves it free with a budget of 3 ns.

Order of requests that meet
---------------------------

* A settings write and a subcarrier admission in the same core cycle: the
  subcarrier takes the old pair.
* Two settings writes before the first transfer ends: the core ends with the
  second pair and may or may not see the first.
* Channel and receive beats in the same cycle are independent.
* An output beat and a receive beat in the same cycle are independent.
