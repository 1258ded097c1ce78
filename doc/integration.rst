Morpeth-CGD integration notes
=============================

``cgd_top`` goes into the chip as one hard block of 701.568 x 169.56 um, fed
from a modelled micro-bump array that lands on its M9 straps. Inside it, four
placements of the hardened slice ``cgd_slice`` stand in one row on the core's
south edge, and the centre strip between the inner two holds every cell of
the top and its six memories. The ports and registers are described in
"Morpeth-CGD interface", and the sizes are derived in "Morpeth-CGD
specification".

We took the layout figures below from the frozen design's built files,
``build/cgd_top/11_final.def`` and ``build/cgd_slice/cgd_slice.lef``. The top
around the ECO slice places its slices, macros and pins in the same places
(``build/cgd_top_eco/11_final.def``). Every other figure names the run in
``runs/`` or the document that holds it.

Slice abstract
--------------

The abstract is a ``CLASS BLOCK`` macro of 105.84 x 165.24 um. It has no
``ORIGIN`` statement, so its origin is its lower left corner.

* 673 signal pins, all on M4 at the east edge (x = 105.64 to 105.84 um),
  between y = 56.124 and 109.116 um. From north to south they run ``rst_n``,
  ``scan_en``, ``scan_in[0:7]``, ``dl_*``, ``clk`` (at y = 87.264 um),
  ``ul_*`` and ``scan_out[0:7]``.
* ``VDD`` and ``VSS`` as 23 M6 straps each, 0.288 um wide, across the width
  from x = 1.08 to 104.76 um. Ten of each lie below the band, three in it and
  ten above it. The last strap below the band ends at y = 53.156 um and the
  first above it starts at y = 111.796 um. The three pairs in the band are
  ``VSS`` over ``VDD`` at y = 63.240, 82.140 and 101.040 um (``VSS``) and
  63.624, 82.524 and 101.424 um (``VDD``).
* Obstructions on M1 to M6 and on the implant layers. On M6 inside the band
  only the three pairs are covered, and nothing is drawn on M7 or above.

The M6 band is the middle third of the slice, widened by 1.28 um at each
edge: from y = 53.80 to 111.44 um, 900 M6 tracks, of which the three pairs
close 39, leaving 860 free. The abstract leaves it open on M6, but for the
pairs, because the top routes the outer slices' buses across it. The slice's
own wires stay off M6 there.

The three pairs in the band are new in release 1.1. They are supply pins like
the others, and the top must land on them: they carry the current of the two
register files that reach into the band (specification, section "Floorplan
and power of the slice", "Drop in the band").

Note that the specification and the grid stage's log
(``build/cgd_slice/3_pdn.log``) put the edge straps at 53.30 and 111.94 um.
The grid generator puts every strap 0.144 um lower than asked, in the
abstract and in the slice's DEF alike.

Placements
----------

The DEF gives each slice as a ``FIXED`` component. For ``FN`` the location is
the lower left corner of the mirrored outline.

.. list-table:: Slice placements (``build/cgd_top/11_final.def``)
   :header-rows: 1

   * - instance
     - DEF orientation
     - origin (um)
     - x extent (um)
     - pin edge at x (um)
     - pin edge faces
   * - ``u_slice0``
     - N (R0)
     - 2.160, 2.160
     - 2.160 to 108.000
     - 108.000
     - the west channel
   * - ``u_slice1``
     - N (R0)
     - 118.800, 2.160
     - 118.800 to 224.640
     - 224.640
     - the centre strip
   * - ``u_slice2``
     - FN (MY)
     - 476.928, 2.160
     - 476.928 to 582.768
     - 476.928
     - the centre strip
   * - ``u_slice3``
     - FN (MY)
     - 593.568, 2.160
     - 593.568 to 699.408
     - 593.568
     - the east channel

Every slice spans y = 2.16 to 167.40 um. The mirror is about the vertical
axis, so a pin has the same height and order in all four copies. The channels
(x = 108.000 to 118.800 and 582.768 to 593.568 um) are 10.8 um wide and have
no rows. The strip runs from x = 224.640 to 476.928 um (252.288 um). These
places agree with the specification (section "Floorplan and power of the
top", "Slices and channels") and with the ``SLICE`` lines of
``build/cgd_top/1_floorplan.log``.

The six memories of the strip are fixed in the DEF at the places that the
specification's section "Centre strip" gives. The parent sees none of them.

Pins of the block
-----------------

All 380 signal pins are on M5, each 0.024 x 0.5 um at the die's edge, and
only along the strip, from x = 232.668 to 468.924 um (8 um in from each end of
the strip, on the M5 tracks). Buses run in bit order with bit 0 to the west.
The north edge has 214 pins, on average 23.11 M5 tracks apart, and the south
edge 166, 29.83 tracks apart (``build/cgd_top/2_pins.log``).

.. list-table:: Pin groups, west to east (``build/cgd_top/11_final.def``)
   :header-rows: 1

   * - edge
     - pins
     - count
     - x (um)
   * - north
     - ``chan_tdata[0:63]``
     - 64
     - 232.668 to 302.556
   * - north
     - ``chan_tvalid``, ``chan_tready``, ``chan_tlast``, ``chan_tuser[0:5]``
     - 9
     - 303.660 to 312.540
   * - north
     - ``rx_tdata[0:63]``
     - 64
     - 313.644 to 383.532
   * - north
     - ``rx_tvalid``, ``rx_tready``, ``rx_tlast``, ``rx_tuser[0:5]``
     - 9
     - 384.636 to 393.516
   * - north
     - ``eq_tdata[0:63]``
     - 64
     - 394.620 to 464.508
   * - north
     - ``eq_tvalid``, ``eq_tready``, ``eq_tlast``, ``eq_tuser``
     - 4
     - 465.612 to 468.924
   * - south
     - ``scan_in[0:39]``
     - 40
     - 232.668 to 288.492
   * - south
     - ``scan_en``
     - 1
     - 289.932
   * - south
     - ``paddr[0:11]``
     - 12
     - 291.372 to 307.116
   * - south
     - ``psel``, ``penable``, ``pwrite``
     - 3
     - 308.556 to 311.436
   * - south
     - ``pwdata[0:31]``
     - 32
     - 312.828 to 357.228
   * - south
     - ``presetn``, ``pclk``, ``clk``, ``rst_n``
     - 4
     - 358.668, 360.108, 361.548, 362.988
   * - south
     - ``prdata[0:31]``
     - 32
     - 364.380 to 408.780
   * - south
     - ``pready``, ``pslverr``
     - 2
     - 410.220, 411.660
   * - south
     - ``scan_out[0:39]``
     - 40
     - 413.100 to 468.924

The streams are on the north edge and the APB, clocks, resets and scan on the
south edge, as the pin lists of ``flow/top/settings.tcl`` order them for the
pin stage (``flow/top/pins.tcl``) and as the specification's table "Pins"
gives them. The floorplan check holds the placed top to the same sides
("Morpeth-CGD verification", section "Floorplan and cell checks").

The two supply pins are the M9 straps described under "Power grid".

Routing layers and the M6 band
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clock
     - supplies
     - from
   * - ``cgd_top``
     - M2 to M7
     - M4 to M7
     - M1, M2 and M5 to M9
     - ``flow/top/settings.tcl``, ``signoff/cgd_top.limits.toml``
   * - ``cgd_slice``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5 and M6
     - ``flow/slice/settings.tcl``, ``signoff/cgd_slice.limits.toml``

The block's M8 and M9 carry its supply mesh over the whole die, and M2 to M7
carry its signals across the slices as well as the strip. The parent therefore
has none of M1 to M9 free over the block and must route around it.

An outer slice's 673 wires climb from M4 to M6 in its channel and cross the
inner slice in the band, from y = 55.96 to 113.60 um in the die (900 M6
tracks, 860 free of the slice's supply pairs), with no repeater. M6 over each
slice outside the band is closed to the top's router. Over ``u_slice1`` and
``u_slice2`` the band carries 673 and 671 nets, and none crosses outside it
(run ``slice_band_supply``). The global route holds
back only 5% of M6 outside the strip, against 25% of every other layer,
because the router counts whole tracks in each gcell and a larger share would
leave fewer tracks than the band needs (specification, section "Slices and
channels").

Two cuts in the grid serve the band:

* The slices' own M7 straps are cut over the band (440 straps cut, 3,490
  vias removed, ``build/cgd_top/3_pdn.log``). Over the band's wires their
  coupling had put 46 pins over the slew limit (``top_tree_and_grid``).
  Inside the band only short pieces stay, 672 in all, which feed the slices'
  three pairs of M6 pins there from the nearest M8 strap of the same net:
  one on every fourth M7 pair, and on every pair within 36 um of a slice's
  macro side.
* The strip's M6 straps stop 5.4 um short of both strip edges, at x = 230.040
  and 471.528 um (``build/cgd_top/3_pdn.log``), so that the band's wires come
  down to the stations there.

Power grid
----------

The layers below M8 are listed in the specification (section "Floorplan and
power of the top", "Power grid"). The parent meets the mesh on M9.

.. list-table:: Supply mesh (``build/cgd_top/11_final.def``)
   :header-rows: 1

   * - layer
     - straps
     - extent
   * - M9, the supply pins
     - 2.0 um, vertical, 97 per net, ``VSS`` centred at x = 4.16 + 7.2k um and
       ``VDD`` at x = 7.76 + 7.2k um (k = 0 to 96)
     - y = 2.151 to 167.409 um
   * - M8
     - 2.0 um, horizontal, 7.2 um apart for each net, 23 per net
     - x = 3.488 to 699.960 um (``VDD``), 2.528 to 698.160 um (``VSS``)
   * - M7 over the slices
     - 0.544 um pairs at 1.92 um, cut at the band but for pieces from the
       slices' M6 pins in the band to the nearest M8 strap (2.0 to 4.6 um)
     - each slice
   * - M7 elsewhere
     - 0.544 um pairs at 10.8 um
     - strip and channels

We model the bumps as a fine-pitch array, because the block sits under the
SoC's bump field and not at pads on the die's edge. The pads are 12 um square
at a 25 um pitch, with ``VDD`` and ``VSS`` in a checkerboard centred on the die
(``flow/top/settings.tcl``). On this outline that gives 95 ``VDD`` and 94
``VSS`` pads, which feed 396 and 393 points on the M9 straps under them
(``build/cgd_top/drop_check.log``, run ``top_tree_and_grid``). Sign-off takes
those points as the supply's sources (the ``[power]`` table of
``signoff/cgd_top_common.toml``).

The chip's own bump map must be compared with this model. A different pitch or
phase moves the sources, and the top's drop figure then no longer holds.
``make top-drop`` writes the points from the layout, and the drop must be
judged again on them.

The block draws 419.0 mW at TT on the bench's workload (``signoff_release_1_2_rc2``).
That analysis counts each slice at 90.1 mW, the figure of its own sign-off,
because the slice's timing view carries no power. Each memory counts at
3.0 mW (``signoff/cgd_top_common.toml``, ``signoff/cgd_top.limits.toml``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin (south edge, x)
     - func
     - shift
     - sinks
   * - ``clk``
     - 361.548 um
     - 709 ps (1.41 GHz)
     - 10 ns
     - the top's core registers, the six memories and the four slices' ``clk``
       pins
   * - ``pclk``
     - 360.108 um
     - 10 ns
     - 10 ns
     - the APB registers and the ``pclk`` side of the crossings

``clk`` and ``pclk`` are asynchronous, so the parent may take them from
unrelated sources. Both must run during either reset. The constraints add
21 ps of setup and 8 ps of hold uncertainty and derate cells and wires by 5%,
with setup judged at SS (0.63 V, 100 C) and hold at SS and FF
(``constraints/cgd_top.sdc``, specification section "Timing budgets").

The block's trees, as the project's clock check measures them on the routed
top of release 1.2 (``make top-clock-check`` in run
``signoff_release_1_2_rc2``, commit 43f379d):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - insertion at FF (ps)
   * - ``clk``
     - 385.8 to 416.6
     - 216.8 to 252.0
   * - ``pclk``
     - 126.8 to 129.8
     - 70.6 to 73.3

The ``clk`` skew is 30.8 ps at SS and 35.1 ps at FF, over the 30 ps limit
(``make top-clock-check`` in run ``signoff_release_1_3``; the README lists
the miss).
The outer slices' clock pins are reached ahead of the rest of the tree
(specification, "Clock trees"). The mean ``clk`` arrival at the registers at
SS is 401.4 ps. The port budgets count from the
mean clock arrival at the block's registers, not from the clock pin
(specification, section "Timing budgets"). The parent must therefore read
every budget as time after the block's registers see the edge, about 401 ps
after it reaches the ``clk`` pin at SS, or build its own tree to that
insertion.

Note that the SDC files take that reference from ``at_mean_arrival``, which
they load from the sign-off machine's ``/opt/signoff/sdc.tcl``. A parent flow
without that file must replace it, for example by the clock latency above.

``scan_en`` changes only at the shift rate. It must be stable for at least 14
``clk`` periods (9.9 ns) before an active edge of either clock ("Morpeth-CGD
interface", section "Scan"). The flow times its paths over 14 periods
(``constraints/cgd_top_flow.sdc``). The sign-off's ``func`` mode holds it at
0, and its ``shift`` mode leaves it free, as the ``shift`` SDC files do
(section "Views").

Clock crossings
~~~~~~~~~~~~~~~

Every crossing lies inside the block. The sign-off configuration lists them
as ``[[crossing]]`` entries (``signoff/cgd_top_common.toml``):

.. list-table::
   :header-rows: 1

   * - scheme
     - signals
     - direction
     - how it is met
   * - reset (func)
     - ``rst_n``
     - pin to ``clk``
     - its own two-flop synchronizer
   * - reset (func)
     - ``presetn``
     - pin to ``pclk``
     - its own two-flop synchronizer
   * - other (shift)
     - ``rst_n``, ``presetn``
     - pins
     - the synchronizers' second stages take SI, so the pins reach only the
       first stages, which are on no chain
   * - synchronizer
     - ``u_apb.settings_req*``, ``u_apb.apb_reset_state*``,
       ``u_apb.measure_req*``
     - ``pclk`` to ``clk``
     - each into a ``cgd_sync``
   * - synchronizer
     - ``u_apb.u_core.settings_ack*``, ``core_reset_state*``,
       ``apb_reset_echo*``, ``settings_valid*``, ``measure_ack*``
     - ``clk`` to ``pclk``
     - each into a ``cgd_sync``
   * - qualified
     - ``u_apb.settings_word*``
     - ``pclk`` to ``clk``
     - held from before the request toggle flips until the acknowledge
       returns, and taken behind the synchronized toggle
   * - qualified
     - ``u_apb.u_core.measure_word*``
     - ``clk`` to ``pclk``
     - changes only when a request is answered, and taken behind the
       synchronized acknowledge

The constraints bound every path between the two clocks, in both directions,
by one ``clk`` period (709 ps) with the clock latency ignored, and check no
hold across them. Each reset pin is bounded by one period of its own clock to
its synchronizer's first stage (709 ps for ``rst_n``, 10 ns for ``presetn``),
again without a hold check (``constraints/cgd_top.sdc``, "CLOCK CROSSINGS"
and "RESETS").

Resets
------

Each reset pin is asynchronous and active low. It passes through
``cgd_reset_sync``, two flops in its own domain, whose output resets every
other flop of that domain synchronously. The minimum low time of each is the
larger of 4 ``pclk`` and 4 ``clk`` cycles, 40 ns with ``clk`` at 10 ns or
faster ("Morpeth-CGD interface", section "Resets").

``rst_n`` alone
~~~~~~~~~~~~~~~

* It clears the core: the streams, buffers, PRB ring, state slots, work in
  flight, the core's copy of the settings and the counts behind ``MEASURE``.
* The pclk term of the low time lets the APB side see every core reset and
  send the settings word again, and the clk term gives the core's
  synchronizer three edges with the pin low (specification, section "Reset
  length check").
* ``chan_tready``, ``rx_tready`` and ``eq_tvalid`` are 0 only from the fourth
  ``clk`` edge after ``rst_n`` falls, so ``rst_n`` cannot serve as the
  ARESETn of the output stream's receiver ("Morpeth-CGD interface", section
  "Resets"). ``SIGMA2_A`` and ``SIGMA2_D`` keep their values, and
  ``STATUS[1]`` reads 1 and ``STATUS[2]`` 0 during the reset.
* No subcarrier is admitted until the core holds the settings again. The two
  input streams then pair again on the frame numbers in ``tuser`` (interface,
  section "Frames"), so the senders may simply go on from wherever they were
  when the reset came.

``presetn`` alone
~~~~~~~~~~~~~~~~~

* It clears the registers to their reset values and the settings handshake.
  ``pready`` is 0 during the reset, as the interface's section "Registers"
  gives it, and an access offered then waits.
* The core keeps running on the settings it holds and ignores the request
  line. Once the APB side leaves reset it sends the register values, which are
  now 0, so the core ends with S_A = S_D = 0 and every SINR reads 4095 (run
  ``apb_reset`` in "Morpeth-CGD verification", section "Test plan"). The
  chip's software must write ``SIGMA2_A`` and ``SIGMA2_D`` again after every
  APB reset.

At power-up both resets must be applied, each for at least its minimum low
time with both clocks running, as every run of the top's testbench starts.
The four-state run starts from unknown inputs and finds no unknown on the
stream and APB control outputs after resets of exactly 40 ns ("Morpeth-CGD
verification", section "Four-state reset simulation").

The slices' ``rst_n`` is not a pin of the block. The slices take the top's
synchronized core reset, registered once more at their boundary, and a reset
of one cycle or more ends every pass in flight (specification, section
"Slice interface and commands"). Its budget at the slice's pin is 20 ps to
400 ps after the mean clock arrival (``signoff/cgd_slice.toml``).

Streams
-------

The three AXI4-Stream interfaces run on ``clk``. ``chan`` and ``rx`` take
channel estimates and received samples, and ``eq`` returns the equalized
symbols with their SINR. Beat formats and the rules for ``tready`` are in
"Morpeth-CGD interface", sections "Channel stream", "Receive stream" and
"Output stream". The frame markers (section "Frames") are:

* ``chan_tuser[0]`` on the first beat of the first PRB of a frame, and
  ``rx_tuser[0]`` on the first beat of that PRB's first subcarrier. Both
  senders must mark the same PRB.
* ``chan_tuser[5:1]`` and ``rx_tuser[5:1]`` on every beat, with the frame
  number modulo 32, the same on both streams for the same frame.
* ``eq_tuser`` on layer 0 of the first subcarrier of a frame, and
  ``eq_tlast`` on layer 7 of every subcarrier.
* ``chan_tlast`` and ``rx_tlast`` are not read, because the block counts beats
  itself. The sign-off configuration lists them as unread inputs.

The marks and numbers change the framing only in the pairing after a core
reset. Outside that the receive stream's marks are passed through to the
output.

The receive sender must be able to send beats on consecutive cycles to keep
one subcarrier every 64 cycles (interface, section "Receive stream").

The port budgets are those of the specification's section "Timing budgets"
(284 ps in and 319 ps out for the streams, 3.0 ns for APB). They assume the
channel estimator and the FFT adjacent on the inputs and the demapper on the
output. Sign-off drives every input through a ``BUFx2_ASAP7_75t_L`` and loads
every output with 4 fF (``signoff/cgd_top_common.toml``), so the neighbours
should stand close to the strip's north edge.

Supply drop between the levels
------------------------------

The static drop limit is 3% per rail, 1.0% in the slice and 2.0% at the top
(specification, section "Power grid" of the top). The top's share counts from
the bumps to the slices' M6 pins and to the strip's cells, and the slice's
share from its M6 pins to its cells, so the two add up. Since release 1.1 the
slice's pins include three pairs across the M6 band, which the top feeds from
M8 by short M7 pieces; the register files that reach into the band draw their
current from them.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - analysis
     - VDD
     - VSS
     - run
   * - ``cgd_slice``
     - 1.0%
     - sign-off, at the cells
     - 0.532%
     - 0.311%
     - ``signoff_release_1_2_rc2``
   * - ``cgd_slice``
     - 1.0%
     - layout tool, every instance pin
     - 0.614%
     - 0.364%
     - ``signoff_release_1_2_rc2`` (``make slice-power-drop``)
   * - ``cgd_top``
     - 2.0%
     - sign-off, bumps to the slices' pins and the strip's cells
     - 1.55%
     - 1.70%
     - ``signoff_release_1_2_rc2``
   * - sum, slice by sign-off
     - 3.0%
     -
     - 2.08%
     - 2.01%
     -
   * - sum, slice by the layout tool
     - 3.0%
     -
     - 2.16%
     - 2.06%
     -

* The figures are from the routed layouts of run ``signoff_release_1_2_rc2``,
  at TT on the workload. The ECO slice reads 0.532% and 0.311% by sign-off
  and 0.614% and 0.364% by the layout tool; the top around it reads
  1.55% and 1.70%, as the frozen top.
* Release 1.0 read 0.757% and 0.785% at the slice by sign-off, 1.895% and
  1.584% by the layout tool at the register files' supply pins, and 1.710%
  and 1.868% at the top: 3.6% on VDD with the layout tool's slice figure.
  Now the register files' pins read at most 3.4 mV (0.49%) and the worst
  points are leaf clock buffers beside the macro column; the top's worst
  points are the slices' middle pairs in the band (u_slice2 on VDD, u_slice1
  on VSS).
* The 3% starts at the bumps. What the package and the parent's supply lose
  ahead of them is outside it.

Views
-----

``make handoff`` collects the views into ``build/handoff/frozen`` (the frozen
slice and top) and ``build/handoff/eco`` (the ECO slice and the top around
it).

.. list-table::
   :header-rows: 1

   * - view
     - ``cgd_slice``
     - ``cgd_top``
     - corners or modes
   * - GDS
     - the routed layout, with its via cells renamed after the block and no
       time stamps
     - the top's layout with the slices' GDS merged in
     - one
   * - LEF
     - the abstract described above
     - not written
     - one
   * - Liberty
     - one timing model a corner, each written in a session of its own
     - not written
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - netlist
     - the routed netlist
     - the routed netlist, ``u_slice0`` to ``u_slice3`` as instances of
       ``cgd_slice``
     - one
   * - SPEF
     - the routed wires
     - the routed wires of the top alone
     - one file for each extraction corner
   * - SDC
     - ``cgd_slice_func.sdc``, ``cgd_slice_shift.sdc``
     - ``cgd_top_func.sdc``, ``cgd_top_shift.sdc``
     - ``func``, ``shift``

Note these points about the views:

* The kit has no layout for the memories. In the top's GDS, which holds the
  slices' own, the cells ``fakeram7_64x256`` and ``fakeram_256x128`` are
  empty, and ``fakeregfile_128x64`` holds only its LEF pins on M4, signal and
  supply, which the slice's GDS view draws so that the slice's wires and vias
  end on metal (``build/cgd_top/final.gds``, read with KLayout; run
  ``drc_view_pins``). The chip's memory layouts must replace these cells; the
  kit's LEF of the register file puts its supply stripes 24 nm from its signal
  pins, which the deck's 40 nm spacing fails in the top's GDS. The memories
  have typical timing views only, so the constraints derate them by 10% at
  both levels.
* The ``shift`` SDC files set both clocks to 10 ns and leave ``scan_en`` free,
  with the 3 ns scan budget on it, so that the scan links and the functional
  paths behind the clock gates are timed. A parent should not hold
  ``scan_en`` at 1 by case analysis when it times the block in shift: a kit
  clock gate whose test enable is held passes no edge in the static timer,
  and every register behind a gate goes untimed.
* The slice's timing models come from its routed layout with extracted wires
  and ``constraints/cgd_slice_views.sdc``, which leaves out the inputs'
  driving cell because the top drives the slice's pins with its own cells.
  They carry no power.
* The kit has one set of extraction rules, so every corner's SPEF holds the
  same resistance and capacitance (``flow/top/level_parasitics.tcl``). The
  sign-off of ``top_signoff_2`` read 283.2 pF of wire at SS, TT and FF alike
  (``build/signoff_top/report.json``).
* The top has no abstract or timing model of its own. The parent can time it
  from its netlist and SPEF with the slice's models in place of the slices,
  or flat with the slices' netlists and SPEF as well, as
  ``make top-flat-timing`` does.

The ECO set keeps the frozen outline, 675 pins and six macros of the slice
(``slice_eco``), and its abstract differs only in 536 obstruction shapes on
M2 to M6 (``top_eco``). The top around it keeps the frozen top's outline,
pins, pin order, logic, clock tree and placement, but for 13 cells that its
ECO rounds resized and the legalizer moved with two neighbours, and one slew
buffer that they added (``signoff_release_1_2_rc2``). The ECO slice's setup slack at sign-off is
29.6 ps against the frozen slice's 29.7 ps (12.4 and 26.1 ps in release 1.0).

Open items
----------

Both slices are signed off (SIGNOFF PASS in run ``signoff_release_1_2_rc2``).
The items below are those of ``signoff/pending``, and the last one adds what
the views leave open.

* ``cgd_top`` and the top around the ECO slice are OPEN on ``drc`` alone: 98
  ``M4.S.2`` markers at each, inside the register files' outlines in the slices, each
  an edge 24 nm long between a supply stripe of the kit's LEF of
  ``fakeregfile_128x64`` and the signal pin beside it, on which the router's
  wire ends. The kit's LEF draws them 24 nm apart, under the deck's 40 nm, and
  the kit has no layout for the register file; the slice's own drc on the
  same view passed (runs ``drc_view_pins`` and ``signoff_release_1_2_rc2``).
* The top's hold slack at FF is +2.1 ps at sign-off (run
  ``signoff_release_1_3``). Paths into the memories are
  estimates, since they have only a typical view.
* Timed from the hand-off's own netlist, SPEF and written SDC, the top
  reads +4.2 ps of setup at SS in ``func``, against the sign-off's
  +8.3 ps (run ``handoff``, section "Release 1.3"). The hand-off SPEF, from the layout tool's
  extraction, holds about 8% more wire capacitance than the sign-off's, and
  the layout tool's timer takes slower arcs under the scan_en case analysis
  (run ``handoff_timing_gap``). A parent timing the top should take the SPEF
  from its own extraction.
* For the chip itself, the memories have no layout, the top has no abstract
  or timing model, the SDC files need the sign-off machine's
  ``at_mean_arrival``, and the drop holds only for the modelled bump array.
