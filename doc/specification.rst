Morpeth-CGD specification
=========================

Morpeth-CGD is a conjugate-gradient MMSE detector for the massive-MIMO uplink.
For every subcarrier it solves

.. math::

   (H^H H + \sigma^2 I)\,x = H^H y

for 64 receive antennas and 8 layers, with Jacobi preconditioning, without
forming the Gram matrix. The product :math:`A p = H^H (H p) + \sigma^2 p` is
split by antenna group over four identical slices (``cgd_slice``), and the top
(``cgd_top``) adds the four partial products and runs the scalar and vector
updates. A subcarrier takes a matched filter (:math:`b = H^H y`), one
steepest-descent step and two CG iterations, and leaves as eight output beats,
one per layer, with the equalized symbol and its SINR.

The block runs on one core clock ``clk`` at 1.41 GHz (709 ps) and has an APB
register port on its own clock ``pclk`` (100 MHz), asynchronous to ``clk``.
The technology is ASAP7 with LVT and SLVT cells.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contains
   * - ``cgd_slice``
     - ``u_slice0`` to ``u_slice3`` (antennas 0-15, 16-31, 32-47, 48-63)
     - channel store (6 x ``fakeregfile_128x64``), forward array, Hermitian
       array with ``cgd_norm_acc``, downlink receive, uplink drive
   * - ``cgd_top``
     - one
     - stream inputs, received-vector buffer (2 x ``fakeram_256x128``),
       scheduler, downlink and uplink stations, reduction, CG engine with its
       state (4 x ``fakeram7_64x256``), SINR, output stream, APB registers

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``cgd_chan_in``
     - packs three 64-bit beats into one antenna row, takes the next PRB slot
       of the ring, sends each row to the slice of its antenna group
   * - ``cgd_rx_in``
     - writes received samples into the y buffer, 32 subcarriers deep
   * - ``cgd_sched``
     - admission, the fixed slot schedule, PRB-slot and state-slot bookkeeping
   * - ``cgd_dl``
     - downlink multiplexer and one output station per slice
   * - ``cgd_ul``
     - one input station per slice and the four-way reduction
   * - ``cgd_cg``
     - :math:`\sigma^2 p`, dot products, divisions, x, r, z and p updates,
       steepest-descent step
   * - ``cgd_diag``
     - :math:`D = \sum \mathrm{norms} + \sigma^2`, :math:`1/D` for Jacobi,
       per-layer SINR
   * - ``cgd_eq_out``
     - output stream, 8 beats per subcarrier
   * - ``cgd_apb``
     - APB registers on ``pclk`` and the settings handshake to ``clk``
   * - wrappers
     - ``cgd_chan_ram``, ``cgd_state_ram``, ``cgd_ybuf_ram``,
       ``cgd_clock_gate``, ``cgd_sync``, ``cgd_reset_sync``

Shared constants live in ``cgd_pkg``.

Size parameter
--------------

``LANES`` is the number of complex multiply lanes per product in each slice.
A channel row holds 8 layers, so only 4 and 8 give a whole number of cycles
per row. The design is built with ``LANES = 8``, which is the value nearest
the planned cell count. The schedule figures follow from it:

.. list-table::
   :header-rows: 1

   * - figure
     - formula
     - LANES = 8
     - LANES = 4
   * - cycles per row
     - 8 / LANES
     - 1
     - 2
   * - pass length S
     - 128 / LANES
     - 16
     - 32
   * - initiation interval II
     - 512 / LANES
     - 64
     - 128
   * - legal iteration periods P
     - P = ±S (mod II)
     - 48, 80, 112, 144
     - 96, 160, 224
   * - CG iteration latency bound
     - 80 + 256 / LANES
     - 112
     - 144

Only ``LANES = 8`` is simulated and laid out. The model checks the schedule
rules at both values.

Cell counts
~~~~~~~~~~~

The requirements estimate about 315,000 cells as placed (fill, taps and decap
not counted). The first plan split that as 60,000 cells a slice and 75,000 in
the top. ``LANES`` was set at the first synthesis: the slice came to 57,318
cells and the top to 91,584, which placed gave 350,108 in all (11% over), while
a four-lane slice would have given about 264,000 (16% under). LANES = 8 was the
nearer value, and it is the only one that gives the stated 64 cycles a
subcarrier.

Release 1.1 placed 367,720 cells (62,571 a slice and 117,436 in the top, run
``signoff_release_1_1_rc3``), 0.7% over the plan of 365,000 that was set when
the RTL froze. The synthesized netlists hold 319,695 cells, within 1.5% of the
requirements' estimate, so the excess is all in the layout, and release 1.2
recovers it there, with the RTL, the outlines, the constraints and the chains'
ports unchanged.

Growth in release 1.1
~~~~~~~~~~~~~~~~~~~~~

``flow/cell_growth.py`` sorts each stage's new cells by the name that the
stage gives them, and ``make repair-breakdown`` (``flow/repair_breakdown.tcl``)
sorts the final layout's repair cells by what they mend. Release 1.1's final
layouts gave (run ``cell_recovery``):

.. list-table::
   :header-rows: 1

   * - cause
     - slice (each of four)
     - top
   * - synthesized
     - 57,312
     - 90,447
   * - synthesized cells kept (the rest removed or rebuilt by repair)
     - 56,497
     - 88,721
   * - hold repair
     - 2,473 (1,469 at the tree, 1,004 at global route)
     - 15,650 (15,439 at the tree)
   * - setup repair
     - 2,202 (2,373 at the first placement)
     - 9,314 (9,437 at the first placement)
   * - slew, length and fan-out repair
     - 11
     - 1,918
   * - ties
     - 400
     - 65
   * - port buffers
     - 670
     - 324
   * - clock tree
     - 317
     - 981
   * - scan-enable tree
     - 1
     - 458
   * - ECO rounds
     - 0
     - 5
   * - as placed
     - 62,571
     - 117,436

The hold cells by the paths that they feed, and the paths that miss the
constraints' hold at FF once those cells are taken out again:

.. list-table::
   :header-rows: 1

   * - paths
     - slice: cells
     - slice: ends missing, worst
     - top: cells
     - top: ends missing, worst
   * - scan links (QN into the next SI)
     - 1,703
     - 201, -12.4 ps
     - 11,274
     - 3,652, -40.4 ps
   * - functional paths between registers
     - 644
     - 27, -8.8 ps
     - 3,708
     - 227, -53.1 ps
   * - into the memories
     - 126
     - 14, -11.3 ps
     - 621
     - 503, -30.8 ps
   * - from the slices' outputs
     -
     -
     - 46
     - 3, -0.6 ps

Most hold cells sit on scan links. The chains were stitched by location before
the clock tree existed, so 3,221 of the slice's 7,839 links and 9,936 of the
top's 14,440 joined flops on different leaves of the tree, whose latencies
differ by up to the tree's skew. A link has no logic, so it needs the whole
difference as delay. The repair then built that delay from strings of BUFx2
and BUFx4, because the kit's delay cells (HB1 to HB4) were barred with the
other weak cells.

The setup repair cells came in at the first, timing-driven global placement,
which buffers and sizes before the cells have spread. At the slice the later
repair took 171 of them out again and kept the rest. At the top, of the 11,690
setup, slew and scan-enable cells, 4,399 buffer nets of the slices' pins (the
band's buses, up to 350 um long), 4,835 nets between the top's own cells,
1,037 the memories' pins and 465 the ports, and 954 are rebuilt logic (a net
that joins more than one of these counts once, in that order).

The 400 tie cells of a slice hold the write masks of its six register files
high, one tie cell for each of the 384 mask pins, because the repair gives
every tie net's load a tie cell of its own.

Plan for release 1.2
~~~~~~~~~~~~~~~~~~~~

We weighed these changes, each first on the slice, where a whole layout takes
two minutes, and judged each at placement and global route (run
``cell_recovery``):

* Chains ordered again behind the tree. Each chain keeps its flops, its ports
  and its length, and its flops are ordered by leaf: the flops of one leaf net
  follow each other in the order of the stitch, and the leaves follow in the
  order of their flops' mean place in the stitch. Only the links between
  leaves keep the tree's skew: 419 in the slice and 1,333 in the top, from
  3,538 and 10,467 in the same layouts' stitch. We expect the scan links' hold cells to fall from
  1,703 to under 100 in the slice and from 11,274 to under 600 in the top.
  Chains made again across leaves would keep fewer links between leaves, but
  they would move flops between chains and change each chain's length, which
  the scan-shift runs take from the stitch. We kept the chains' membership.
* One delay cell for each link or path that still needs delay. Hold repair
  alone may use the kit's HB1 to HB4 delay cells, which are barred for every
  other step. At FF and the smallest load, HB4 takes 28.5 ps, against 11.0 ps
  for BUFx2 (the kit's Liberty), so one cell replaces a string of two or three,
  and the power of the strings that toggle with the data in every mode falls
  with them.
* Hold repair of missing ends only in the slice. The slice's repair padded
  every end that met its margin narrowly, and the global route stage added
  1,004 cells for ends that met hold already. Repairing only the ends that
  miss the margin, as the top's later stages do, the slice needs about 240
  hold cells. The slice's final hold at FF falls from
  9.1 ps to about 7 ps by the layout's extraction, which leaves 2 ps over the
  4 to 6 ps that flat timing reads worse than the slice alone. The top keeps
  its padding at the tree, because without it ``scan_en``'s paths into the APB
  core missed hold in flat timing.
* No repair during the slice's placements. The slice's global placements no
  longer keep their repair (``-keep_resize_below_overflow 0``), and the
  repair after legal placement does the work on settled wires: about 780
  setup and 590 slew cells, against 2,213 before. The top keeps the repair of
  its second placement, because there the same change added 1,281 cells: its
  long nets of the slices' pins need the buffers either way, and the
  placement's repair places them better. The top's first placement, which
  only places the flops for the stitch, keeps no repair.
* One tie cell for every 16 mask pins of a register file, taken in their
  order along its pin edge, and the merged tie nets marked so that no repair
  splits them again. A tie drives no edge, and a mask pin loads 0.005 fF. The
  slice keeps 40 tie cells.
* The band's buses are left to the repair in this release. Repeaters
  planned along each bus would replace part of the 4,399 cells on nets of the
  slices' pins, but they need a placement of their own in the channels and
  the band, which the slices' outlines and the band's free tracks bound. We
  did not try it, since the changes above meet the plan without it.

The plan for release 1.2 is therefore at most 59,750 cells a slice and
106,000 in the top, 345,000 in all, set from the trials' full layouts, and
``make cells-check`` holds each level and the whole to it. The plan binds the
frozen design. The ECO keeps its own script, so its growth is reported beside
the plan and not held to it.

The plan's first full layouts placed 344,076 cells: 59,549 a slice and
105,880 in the top (run ``cell_recovery``). The slice's hold cells fell from 2,473 to 242 (56 on scan
links) and its setup, slew and tie cells from 2,613 to 1,177. The top's hold
cells fell from 15,650 to 2,435. Its setup cells rose from 9,314 to 10,135:
its synthesis follows the slices' new views (90,871 cells against 90,447),
which took them to 9,750 in the first full layout, and the clock tree's new
step for the outer slices (see "Clock trees") took 385 more. The ECO slice adds 887 cells to
the frozen slice, 577 of them hold cells of the ECO's own repair.

Power and timing after the recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those layouts met the cell plan but left the top's setup 5.1 ps below release
1.1's, flat timing in ``shift`` 159.6 ps below it, and the slice's power at TT
above release 1.1's (90.124 against 89.999 mW; run ``signoff_release_1_2``).
Three changes in the top's layout close the first two, with the RTL, the
sign-off constraints and the cell plan unchanged:

* The APB read path (``paddr`` through the register decode to ``prdata``) is
  combinational. Sign-off's budgets of 3 ns at each side leave it more than
  3 ns, so no repair ever sized it, and it followed the placement. From the
  clock tree on, the layout gives the APB outputs 6.5 ns, which leaves the
  path about 0.45 ns. Flat timing and sign-off keep the 3 ns budgets.
* On the routed top, the slowest cell of every ``clk`` or ``pclk`` path under
  20 ps takes the SLVT cell of the same outline and pins, where the hold
  slack through it stays at 10 ps or more at both corners
  (``flow/top/flavour_swap.tcl``). No cell moves and no wire changes. The
  top's worst paths in the scaling unit already use SLVT cells.
* Flat timing takes the port budgets from a register near the mean arrival of
  every register of the die, the slices' included, so the slices' offset
  from the top's registers (at most 20 ps, see "Clock trees") moves the hold
  of every path from a stream input there. The registers behind the stream
  inputs are repaired in the top's ECO rounds with those 20 ps added to the
  constraints' 8 ps of hold uncertainty, as the registers behind the slices'
  outputs are with 7 ps. With a slice whose registers lay 10 to 17 ps before
  the top's at SS, ``eq_tready`` into ``u_eq_out.last_taken`` had read
  -4.1 ps of hold at SS in flat timing (run ``slice_clock_slew``).

The slice's clock tree is where its power rose, and a tree aimed at 48 ps of
slew at the registers, with 272 cells instead of 353, read 89.624 mW at TT. It
also reaches the slice's registers 13 ps sooner, and the top built on those
views failed its clock check (38.5 ps of skew at SS, the outer slices 25 ps
after the top's registers) and missed setup by 98.8 ps before its ECO rounds:
the top's tree step for the outer slices is set for the slice's present
insertion delay (run ``slice_clock_slew``). The slice keeps its tree, and its
power stays above release 1.1's.

Top layout with frame pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is laid out again from synthesis for the frame pairing; the slices are
unchanged. The first pairing netlist synthesized to 91,080 cells and the
reviewed one to 88,078, against release 1.2's 90,881. On the first, the
placement's setup repair, which works on ideal clocks, went on to +41.6 ps
where release 1.2's had stopped at -43.9 ps, and moved 42,497 cells to SLVT
for it; the top came out with 107,176 cells, over its share of 106,000 (run
``top_frame_pairing``). The placement's repair now sizes, buffers and
rebuilds logic but swaps no threshold voltage; the tree stage and the ECO
stage still do. The top places 102,959 cells, 27.4% of them SLVT, and its
clock tree misses the 30 ps limit (see "Clock trees").

Number formats
--------------

We write :math:`\mathrm{rnd}(v, s) = \lfloor (v + 2^{s-1}) / 2^s \rfloor` for
``s > 0`` (round half up, arithmetic shift), :math:`\mathrm{sat}_n(v)` for
clamping to the signed ``n``-bit range, and ``bitlen(v)`` for the position of
the highest set bit plus one. Complex values are stored with I in the low half
and Q in the high half of their field.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - channel entry H[a][l]
     - 12-bit signed I and Q (24 bits)
     - a row of 8 layers is 192 bits, layer l in bits [24l+23:24l]
   * - received sample y[a]
     - 16-bit signed I and Q (32 bits)
     -
   * - x, r, p in the state memories
     - 16-bit signed I and Q; 8 layers = 256 bits, layer l in [32l+31:32l]
     -
   * - direction broadcast
     - p, 256 bits
     -
   * - forward product t[a]
     - 20-bit signed I and Q (inside the slice)
     - never overflows
   * - partial sum on the uplink
     - 24-bit signed I and Q; 8 layers = 384 bits, layer l in [48l+47:48l]
     - never overflows
   * - partial column norm
     - 24-bit unsigned per layer, 8 layers in [191:0], layer l in [24l+23:24l]
     - wraps at 2^24 in the frozen design
   * - reduced sums W, b
     - 26-bit signed
     -
   * - reduced norm N
     - 26-bit unsigned
     -
   * - A-product w
     - 27-bit signed
     -
   * - σ² in A-product unit, ``S_A``
     - 16-bit unsigned
     - register ``SIGMA2_A``
   * - σ² in norm unit, ``S_D``
     - 24-bit unsigned
     - register ``SIGMA2_D``
   * - diagonal D
     - 27-bit unsigned
     -
   * - SINR
     - 12-bit unsigned, 2 fractional bits (0 to 1023.75)
     - saturates

Scaling and the two units of σ²
-------------------------------

The scaling is chosen so that the CG state stays in 16 bits. We take a channel
normalized to unit mean power and scaled by :math:`2^9` into the 12-bit field,
received samples scaled by :math:`2^{11}`, and symbols of unit power. Then x,
z and p are near :math:`2^{12}` per unit, r and b near :math:`2^{12}`, and the
step sizes α near one.

The slice computes the A-product with a shift of 12 after the forward product
and 12 after the Hermitian product, so the effective integer matrix is

.. math::

   A_{\mathrm{eff}} = \frac{H^H H}{2^{24}} + \frac{S_A}{2^{16}} I

and the column norm has the unit :math:`\sum_a |H_{a,l}|^2 / 4`, which is
:math:`2^{22}` times the unit of :math:`A_{\mathrm{eff}}`. For a noise
variance :math:`\sigma^2_{int}` in the integer unit of :math:`|H|^2`, the host
writes

.. math::

   S_A = \mathrm{round}(\sigma^2_{int} / 2^8), \qquad
   S_D = \mathrm{round}(\sigma^2_{int} / 4)

so that :math:`D_l / 2^{22}` equals the diagonal of :math:`A_{\mathrm{eff}}` up
to the rounding of the norms. The hardware does not check that the two values
agree. The two units differ by a factor of 64, because the sums carry
different shifts. A single register for both would make one of the two noise
terms 64 times too large. With S_D in both places and :math:`\sigma^2_{int}`
near :math:`2^{17}`, D would be about :math:`2^{21}` away from
:math:`2^{22}` times the diagonal of A.

Slice arithmetic
----------------

For each antenna row a of the slice (16 rows) and direction p:

.. math::

   t_I[a] &= \mathrm{rnd}\big(\textstyle\sum_l H_I p_I - H_Q p_Q,\ 12\big) \\
   t_Q[a] &= \mathrm{rnd}\big(\textstyle\sum_l H_I p_Q + H_Q p_I,\ 12\big)

The Hermitian array forms, for each layer l, over the 16 rows,

.. math::

   acc_I[l] &= \textstyle\sum_a H_I v_I + H_Q v_Q \\
   acc_Q[l] &= \textstyle\sum_a H_I v_Q - H_Q v_I

with v = t for an A-product and v = y for the matched filter. The uplink
carries :math:`\mathrm{rnd}(acc, 12)` for an A-product and
:math:`\mathrm{rnd}(acc, 14)` for the matched filter. The sums are exact; the
bounds in the table above hold for every input.

In the matched-filter pass the same reads feed the column norms:

.. math::

   n[l] = \textstyle\sum_a \big\lfloor (H_I^2 + H_Q^2) / 4 \big\rfloor

``cgd_norm_acc`` accumulates n in 24 bits, modulo :math:`2^{24}`, in the frozen
design. This wraps when a layer's mean :math:`|H|^2` over the 16 antennas
exceeds :math:`2^{22}`.

Top arithmetic
--------------

Reduction and A-product
~~~~~~~~~~~~~~~~~~~~~~~

The four uplink beats of one pass are added exactly: W (26-bit) for an
A-product, b for the matched filter, N (26-bit unsigned) for the norms. The
A-product is

.. math::

   w_l = W_l + \mathrm{rnd}(S_A \cdot p_l, 16)

for I and Q separately, with the S_A of the subcarrier's snapshot.

Division unit
~~~~~~~~~~~~~

Every quotient goes through one definition, ``DIV(num, den)``, for unsigned
``num`` and ``den`` below :math:`2^{48}`. It returns a 16-bit mantissa m with
:math:`2^{15} \le m < 2^{16}` and an exponent e, so that the quotient is about
:math:`m \cdot 2^e`, or ZERO.

1. If num = 0 or den = 0, the result is ZERO.
2. kn = bitlen(num), kd = bitlen(den).
3. na = floor(num · 2^(16-kn)), nd = floor(den · 2^(16-kd)), both in
   [2^15, 2^16).
4. If na ≥ nd: m = floor(na · 2^15 / nd) and e = kn - kd - 15.
   Otherwise: m = floor(na · 2^16 / nd) and e = kn - kd - 16.

Scaling a signed value v by a quotient (m, e) is

.. math::

   \mathrm{scale}(v, m, e) = \mathrm{sat}_{18}\big(v \cdot m \cdot 2^{e}\big)
   \ \text{for}\ e \ge 0, \qquad
   \mathrm{sat}_{18}\big(\mathrm{rnd}(v \cdot m, -e)\big)\ \text{for}\ e < 0

and scale by ZERO is 0. A right shift of 63 or more gives
:math:`\mathrm{rnd}(v \cdot m, 63)`, which is 0 for every v in range.

Diagonal, Jacobi and SINR
~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the matched-filter pass, for each layer l:

.. math::

   D_l = N_l + S_D

* The Jacobi factor is :math:`(m^D_l, e^D_l) = \mathrm{DIV}(2^{22}, D_l)`,
  so that :math:`z_l = \mathrm{sat}_{16}(\mathrm{scale}(r_l, m^D_l, e^D_l))`
  is :math:`r_l \cdot 2^{22} / D_l`. D = 0 gives ZERO and z = 0.
* The SINR is :math:`(m, e) = \mathrm{DIV}(4 N_l, S_D)`, then
  :math:`\lfloor m \cdot 2^e \rfloor` clamped to 4095. S_D = 0 gives 4095,
  also for N = 0, and otherwise N = 0 gives 0. This is
  :math:`N_l / S_D = D_l / \sigma^2 - 1`, the post-MMSE SINR with the
  diagonal of :math:`A^{-1}` taken as :math:`1/D_l`, in units of 0.25.

Both are stored in the diagonal state of the subcarrier and used by all later
steps.

CG steps
~~~~~~~~

The matched filter gives :math:`r_0 = \mathrm{sat}_{16}(b)` and
:math:`x_0 = 0`. Then

.. math::

   z_0 = J(r_0), \quad p_0 = z_0, \quad \rho_0 = \langle r_0, z_0 \rangle

where J is the Jacobi step above and
:math:`\langle u, v \rangle = \sum_l u_{I,l} v_{I,l} + u_{Q,l} v_{Q,l}`
is exact. Each of the three iterations k = 0 (the steepest-descent step), 1
and 2 (CG1 and CG2) does:

1. :math:`w = A p_k` (slices, reduction and :math:`S_A` term).
2. :math:`\gamma = \langle p_k, w \rangle`; α = DIV(ρ_k, γ) if γ > 0, else
   ZERO.
3. :math:`x_{k+1} = \mathrm{sat}_{16}(x_k + \mathrm{scale}(p_k, \alpha))`.

For k = 0 and 1 only:

4. :math:`r_{k+1} = \mathrm{sat}_{16}(r_k - \mathrm{scale}(w, \alpha))`.
5. :math:`z_{k+1} = J(r_{k+1})`,
   :math:`\rho_{k+1} = \langle r_{k+1}, z_{k+1} \rangle`.
6. β = DIV(ρ_{k+1}, ρ_k) (ZERO if either is 0).
7. :math:`p_{k+1} = \mathrm{sat}_{16}(z_{k+1} + \mathrm{scale}(p_k, \beta))`.

ρ is never negative, because z has the sign of r or is zero. The result is
:math:`x_3` with the SINR of each layer. α and β are applied to I and Q alike.

Reference model
---------------

``model/cgd_model.py`` is bit-exact to the sections from "Number formats" to
"Top arithmetic". It also runs the same three iterations in floating point on
the same integer system, and the exact MMSE solution, and reports the error of
the fixed-point x3 against both. Its test vectors are generated into
``tests/cases/`` by ``model/gen_vectors.py``, and ``model/schedule.py`` checks
the schedule rules and the access table ``model/schedule_table.csv``.

The figures below come from ``python3 model/cgd_model.py``, which runs 100
random channels (one subcarrier each, 16-QAM, seed 7) at each SNR. The SNR is
the received power of the 8 unit-power layers per antenna over the noise
power.

.. list-table::
   :header-rows: 1

   * - SNR
     - x3 against float CG
     - worst subcarrier
     - x3 against exact MMSE
     - float CG against exact MMSE
   * - 10 dB
     - -65.3 dB
     - -60.1 dB
     - -33.2 dB
     - -33.2 dB
   * - 15 dB
     - -65.6 dB
     - -61.1 dB
     - -32.9 dB
     - -32.9 dB
   * - 20 dB
     - -65.5 dB
     - -61.2 dB
     - -32.8 dB
     - -32.8 dB

The fixed-point error is far below the error of stopping after three
iterations, which alone sets the distance to the exact MMSE solution.

A layer wraps a slice's frozen norm when it is at least 12 dB above unit
power on that slice's 16 antennas. If it is that strong on all four antenna
groups, its b, about 2^16 times its symbol, also reaches the 16-bit range of
r0. In the strong-layer vectors (``top_strong``), whose layer 5 has six times
the amplitude on every antenna, x3 is then only about 6 dB from float CG with
either norm accumulator, so those vectors check bit-exactness and not
quality. A layer strong on one group alone wraps that slice's norm while its
b, summed over all 64 antennas, can stay within 16 bits. There the saturating
norm of the ECO is what keeps the quality of x3.

Slice interface and commands
----------------------------

Every slice port is registered at the boundary, on both sides. The slice has
no flow control. Its latency is fixed, so the top's schedule alone keeps passes
apart.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``dl_valid``
     - in
     - 1
     - downlink beat valid
   * - ``dl_kind``
     - in
     - 2
     - command, see below
   * - ``dl_addr``
     - in
     - 8
     - PRB slot, row or sample group
   * - ``dl_data``
     - in
     - 256
     - p, eight y samples, or one channel row in [191:0]
   * - ``ul_valid``
     - out
     - 1
     - uplink beat valid
   * - ``ul_kind``
     - out
     - 2
     - 0 A-product, 1 matched filter, 2 column norms
   * - ``ul_data``
     - out
     - 384
     - eight complex partial sums, or eight norms in [191:0] (upper bits 0)
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

.. list-table:: Downlink commands
   :header-rows: 1

   * - dl_kind
     - name
     - dl_addr
     - dl_data
     - action
   * - 0
     - DIR
     - [2:0] PRB slot
     - p, 8 layers
     - starts an A-product pass on that slot
   * - 1
     - YSMP
     - [0] sample group g
     - y of antennas 8g to 8g+7 of the slice, antenna 8g+j in [32j+31:32j]
     - loads the y registers
   * - 2
     - CHAN
     - [6:4] PRB slot, [3:0] row
     - channel row in [191:0]
     - writes both copies of the channel store
   * - 3
     - MFST
     - [2:0] PRB slot
     - unused
     - starts a matched-filter pass on that slot with the y registers

A pass reads rows 0 to 15 of its slot, one row a cycle at 8 lanes. An
A-product pass reads the forward copy for t and the Hermitian copy for
:math:`H^H t`. A matched-filter pass reads only the Hermitian copy. The
Hermitian part of both kinds starts the same fixed number of cycles after the
command, so the top issues every pass command at the start of a slot.

.. list-table:: Slice latencies (LANES = 8), counted from the cycle in which the command is at the slice's input pins
   :header-rows: 1

   * - figure
     - cycles
   * - command to first forward read
     - 2
   * - command to first Hermitian-copy read
     - 6
   * - command to A-product uplink beat at the output pins (``SLICE_LAT``)
     - 27
   * - command to matched-filter beat
     - ``SLICE_LAT`` = 27
   * - command to norm beat
     - ``SLICE_LAT + 1`` = 28
   * - last Hermitian-copy read after the command (``SLICE_LAST_READ``)
     - 21
   * - y register reads of a matched-filter pass
     - 6 to 21

A read in cycle n has its address at the macro pins in cycle n, and the macro
takes it at the end of that cycle. A CHAN beat at the pins in cycle c writes
both copies at the end of cycle c + 1, so a CHAN beat for a slot may reach the
pins from cycle ``SLICE_LAST_READ`` after the last pass command on that slot.
A YSMP beat at the pins in cycle c changes the y registers for reads from
cycle c + 2 on, so it may reach the pins from cycle 20 after the previous
MFST.

A reset of one cycle or more ends every pass in flight, so that no uplink beat
of a command before it leaves from the second cycle after ``rst_n`` falls, and
the slice takes commands again from the second cycle with ``rst_n`` high,
keeping its channel store but not its y registers.

Rules the top keeps:

* Pass commands (DIR, MFST) are at least S cycles apart.
* YSMP beats for a matched-filter pass come after the last y read of the
  previous matched-filter pass and before its MFST.
* A CHAN beat never writes a PRB slot that a pass may still read.
* A slot's rows are complete before the first pass on it.

The slice asserts the first two rules in simulation.

Slice pipeline
--------------

A pass moves through the slice one row a cycle. The row counter starts in the
cycle after the command reaches the boundary register, and every later stage
is the counter delayed, so row r of a pass is in stage k in cycle k + r,
counted as in the latency table. The table gives the stage of each register
bank, with the cycle in which it holds row 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - forward path
     - Hermitian path
   * - 1
     - boundary registers of ``dl_*``
     - boundary registers of ``dl_*``
   * - 2
     - row counter, forward read address at the macros
     -
   * - 3
     - macro output
     -
   * - 4
     - read register in ``cgd_chan_ram``, p moved to the lanes
     -
   * - 5
     - eight half products per lane (6 x 16 bits)
     -
   * - 6
     - four sums of two lanes
     - Hermitian read address at the macros, y select
   * - 7
     - t = rnd(sum, 12)
     - macro output, selected y
   * - 8
     -
     - read register in ``cgd_chan_ram``, each lane's own copy of v (t or y)
   * - 9
     -
     - eight half products per lane (6 x 20 bits), two squares per lane
   * - 10
     -
     - two lane terms per lane, norm terms
   * - 11
     -
     - accumulators (35 bits), norm terms delayed
   * - 12
     -
     - norm accumulators (24 bits)

The macro outputs are registered next to the macros in ``cgd_chan_ram``
(cycles 4 and 8), because the macro's clock-to-output leaves too little of
the cycle for logic. The next stage carries the row to the lanes and forms
the first partial products in the same cycle. To leave room for that wire,
every product is split at bit 6 of H into a signed upper and an unsigned
lower half, and the halves are added in the next stage.

The accumulators add one row a cycle in a single-cycle loop. Row 0 loads the
rounding constant with its terms (2^11 for an A-product, 2^13 for the matched
filter), so that the uplink register takes a plain shift of the accumulator.
The uplink register takes the sums beat when the accumulators hold row 15
(cycle 26), and the norm beat one cycle later from the norm accumulators,
whose extra stage keeps them one cycle behind. A pass that follows 16 cycles
later overwrites neither before it is taken.

The direction is held twice: once at the input when the DIR beat arrives, and
once at the lanes from row 0 of its pass, because the next DIR beat can
arrive while the rows of a pass are still on their way to the lanes. Each
lane of the Hermitian array has its own copy of v, so that no single bank
drives all 32 multipliers.

These banks are clock gated through ``cgd_clock_gate``:

.. list-table::
   :header-rows: 1

   * - bank
     - enable
   * - p at the input (256 bits)
     - DIR beat at the boundary register
   * - p at the lanes (256 bits)
     - row 0 of an A-product at the macro output
   * - y registers, two groups of 256 bits
     - YSMP beat of that group
   * - row counter
     - pass command, or a pass in progress
   * - accumulators, one gate per lane
     - a row in the lane terms
   * - norm accumulators
     - a matched-filter row in the delayed norm terms
   * - ``ul_data``
     - an uplink beat

The other banks load every cycle. ``rst_n`` is registered once at the
boundary, and that register resets the control bits synchronously: the
boundary ``dl_valid``, the valid bits of the row counter and its stages,
``ul_valid`` and ``ul_kind``. The data banks have no reset, because these
valid bits guard them.

Schedule
--------

Time is counted in cycles from a subcarrier's admission. The subcarrier's
passes run at fixed offsets:

.. list-table::
   :header-rows: 1

   * - pass
     - start
   * - matched filter (MF)
     - 0
   * - steepest descent (SD)
     - Q
   * - CG1
     - Q + P
   * - CG2
     - Q + 2P

Admission happens only at multiples of II, so the four Hermitian passes of one
subcarrier, and those of the subcarriers around it, fall in four different
slots of the interval when

* P ≡ ±S (mod II), and
* Q ≡ P (mod II).

We take Q = P. P is the smallest legal value at or above the CG loop latency
plus one cycle of memory turnaround. The loop latency is measured from the
read of p for the broadcast to the write of the next p, and its bound is
80 + 256/LANES cycles.

Separate pass slots alone do not keep a single-port memory or a shared unit
free of collisions. Every access to each state memory, the y buffer and each
shared unit is therefore listed below at its time from admission. Because
admissions are whole intervals apart, no two accesses meet when their times
are all different modulo II. The model checks this rule on the table. Each
memory wrapper asserts in simulation that no port is asked for twice in one
cycle.

Requesters outside the schedule take only the cycles that the table leaves
free, behind a skid register. These are the receive stream's writes into the
y buffer and the output stream's reads of x and of the diagonal state.

Admission
~~~~~~~~~

A subcarrier is admitted to an interval only when

* all its 64 samples are in the y buffer,
* its PRB is resident in the channel store,
* a state slot is free, and
* the core holds valid settings (see Resets).

Otherwise the interval stays idle. Work in flight never stalls. At admission
the settings are copied into the subcarrier's diagonal state, so a settings
write applies from the first subcarrier admitted after the core's copy
changes.

Subcarriers are admitted in the order of the receive stream and leave in that
order.

PRB slots
~~~~~~~~~

The channel store holds a ring of eight PRB slots. The k-th PRB of the channel
stream goes to slot k mod 8 and is tagged with a 4-bit PRB sequence number,
k mod 16. The n-th subcarrier of the receive stream belongs to PRB n div 12.
Slots are taken and freed in ring order. A slot is freed only after the CG2
pass of the last of its PRB's 12 subcarriers has made its last read of the
channel store. ``chan_tready`` is low while no slot is free.

State slots
~~~~~~~~~~~

The four state memories have 64 words, one state slot each. Slots are taken
in ring order at admission and freed after the last of the subcarrier's 8
output beats has been taken.

.. list-table:: State memories
   :header-rows: 1

   * - memory
     - word for layer l, bits [32l+31:32l]
   * - x
     - x, 16-bit I and Q
   * - r
     - r, 16-bit I and Q
   * - p
     - p, 16-bit I and Q
   * - diagonal
     - [14:0] Jacobi mantissa without its top bit, [19:15] Jacobi shift code
       c = 8 - e, [31:20] SINR. The exponent e is in [-20, 7], so c is in
       [1, 28], and c = 0 marks ZERO (D = 0).

The S_A snapshot of each subcarrier in flight is held in a register indexed by
the state slot modulo 8. At most seven subcarriers are in flight between
admission and their last A-product, and they hold consecutive slots.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 709 ps (1.41 GHz)
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns

``clk`` and ``pclk`` are asynchronous to each other. In ``shift`` mode both
clocks run at 10 ns and ``scan_en`` is left free, so that the scan links and
the functional paths are both timed at that period.

Each reset pin is asynchronous and goes through ``cgd_reset_sync``, two flops
in its own domain, whose output resets every other flop of the domain
synchronously. No ASAP7 scan flop has an asynchronous reset, so no other flop
has one. Data registers without a reset are allowed where a valid bit that is
reset guards them. The slices take the top's synchronized core reset,
registered once more at the slice boundary.

A clock-gated bank with a reset has its gate's enable ORed with the domain's
reset, so that the reset reaches it whatever the enable was. Without this, a
bank whose enable is 0 at the first reset edge keeps its power-up value.

Settings crossing
~~~~~~~~~~~~~~~~~

The settings word (S_A and S_D, 40 bits) crosses from ``pclk`` to ``clk`` by a
toggle handshake. The APB side holds the word stable in a send register and
flips a request toggle. The core synchronizes the toggle in ``cgd_sync``,
takes the word when the synchronized toggle changes, and flips an acknowledge
toggle that is synchronized back. Each side also synchronizes the other's
reset state.

* The APB side starts a transfer after a settings write, when it leaves reset,
  and when it sees the core leave reset. A request that arises while a
  transfer is in flight is sent when the acknowledge returns.
* The core ignores the request toggle while it sees the APB side in reset, and
  takes the current toggle as its reference when the APB side leaves reset.
* After its own reset the core holds no valid settings and admits nothing
  until the first word arrives.

The minimum low time of ``rst_n`` is the larger of 4 pclk and 4 clk cycles,
so that the APB side's two-flop synchronizer sees every core reset and sends
the word again, and the core's own synchronizer samples the pin low on at
least three edges. The same length applies to ``presetn``, so that the core
sees every APB reset. Both are far longer than the core's pipelines, which a
reset clears in one cycle because every valid bit resets synchronously.

Status words such as ``STATUS[1:2]`` reach the APB side through two-flop
synchronizers; each is a single bit.

Design for test
---------------

The design has full scan. Every flop is a scan flop except the first stage of
each synchronizer. The ASAP7 scan flop ``SDFHx*`` has only QN, so the chains
invert at each flop. The flow swaps the flops and stitches the chains by
location after a first global placement. Once the clock tree is built, it
orders each chain's flops again by leaf, so that a link joins flops of one
leaf wherever it can, and each chain keeps its flops, ports and length
("Cell counts"). The RTL only declares the scan ports, with outputs tied low.

Chains are kept to one clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - top scan port bits
     - chain
   * - [8s+7:8s], s = 0 to 3
     - the 8 chains of ``u_slice<s>``, passed through
   * - [38:32]
     - 7 chains of the top's ``clk`` domain
   * - [39]
     - the top's ``pclk`` domain

Clock gates are the kit's ICG cells behind ``cgd_clock_gate``, with the test
enable on ``scan_en``. Every register bank with an enable is gated. An ICG
whose test enable is held at 1 by case analysis passes no edge in the static
timer, and every register behind it goes untimed. The flow's constraints and
the ``shift`` mode therefore leave ``scan_en`` free; only ``func`` holds it at
0.

Timing budgets
--------------

The corners are SS 0.63 V 100 C for setup and SS and FF for hold, with 5%
on-chip variation on cells and nets, 21 ps setup and 8 ps hold uncertainty.
Port budgets count from the mean clock arrival at the registers.

.. list-table:: Top ports (func)
   :header-rows: 1

   * - ports
     - input delay (min, max)
     - output delay (min, max)
     - reason
   * - ``chan_t*``, ``rx_t*`` inputs, ``eq_tready``
     - 0, 284 ps
     -
     - channel estimator and FFT neighbours adjacent
   * - ``eq_t*`` outputs, ``chan_tready``, ``rx_tready``
     -
     - 0, 319 ps
     - toward the demapper; tready lines take the same budget
   * - APB inputs
     - 0, 3.0 ns
     -
     - 30% of the 10 ns pclk period
   * - APB outputs
     -
     - 0, 3.0 ns
     - 30% of the 10 ns pclk period
   * - ``scan_in``, ``scan_en``
     - 0, 3.0 ns (shift)
     -
     - 30% of the 10 ns shift period
   * - ``scan_out``
     -
     - 0, 3.0 ns (shift)
     - 30% of the 10 ns shift period
   * - ``rst_n``, ``presetn``
     - maximum delay 1 period to the synchronizer
     -
     - asynchronous

.. list-table:: Slice ports (func)
   :header-rows: 1

   * - ports
     - input delay (min, max)
     - output delay (min, max)
   * - ``dl_*``, ``rst_n``
     - 20 ps, 400 ps
     -
   * - ``ul_*``
     -
     - 0, 400 ps
   * - ``scan_in``, ``scan_en`` (shift)
     - 20 ps, 3.0 ns
     -
   * - ``scan_out`` (shift)
     -
     - 0, 3.0 ns

The slice budgets give the top 400 ps for its station's clock-to-output and
the unbuffered wire across an inner slice, and leave the slice 288 ps from its
pin to the boundary register. The band wire of an outer slice is about 270 um
of M6 at about 12 ohm and 0.18 fF per um, which is about 80 ps of distributed
RC on top of its driver.

Clock trees
~~~~~~~~~~~

Each level's clock tree is measured on its routed layout with extracted wires,
at the slow and fast corners, from the clock port to every clock pin of a
register, memory and slice. An arrival is taken midway between the early and
the late arrival, as for the port budgets, so that the derates cancel. At the
top a slice counts with the arrival at its clock pin plus the middle of its
timing model's least and greatest clock tree delay at that pin's slew. The
skew, the latest less the earliest of these arrivals, must be at most the tree
builder's limit of 30 ps for every clock of both levels. Clock gates stand at
the head of their own subtrees, ahead of their registers, so they are reported
on their own and left out of the skew.

At the top, the tree builder takes the registers, the memories and the four
slices' clock pins as sinks of one tree. A slice's timing view gives the
insertion delay of its own tree, so the builder reaches its pin that much
earlier than the top's registers. The clock-tree and global-route stages
estimate wires from the kit's extraction rules: with the flow's own values a
clock wire came out about twice as slow as extracted, and a tree balanced on
them reached ``u_slice0`` and ``u_slice3`` 23 and 29 ps before the top's
registers once routed. Taking the memories off the tree and hanging each on a
buffer of its own, as first built, spread them over 147 ps.

The top's tree is balanced for its sinks alone, with no skew put in on purpose
for the data paths. A tree built with an eye on the data paths held such skew,
and its builder kept back for routing more than the whole 30 ps limit; the
routed top then read 53.5 ps at the slow corner (run ``top_clock_skew_6``).
The paths that the balanced tree leaves short are closed by setup repair.

The builder balances the branches behind the clock gates only coarsely: on the
routed top, registers behind one gate still lay up to 30 ps apart, and the
latest and earliest leaves of the whole tree stood behind six gates (run
``top_clock_skew_7``). The top's ECO stage therefore balances the routed tree
once more, leaf by leaf, before its repair rounds. It counts the sinks that
the clock check counts: registers and memories at their clock pins, and each
slice at its pin plus its timing model's insertion delay. A leaf buffer whose
sinks are late at either corner gets the faster threshold flavour of the same
cell, which has the same outline and pins, so that no wire moves; where the
leaf is already fast, the buffer that drives it, if every leaf behind that
buffer is later than the mean at both corners. No branch is made slower:
resizing an early leaf or putting a delay buffer before an early branch moves
pins, and once the ECO rounds had routed those clock nets again the skew was
worse, not better (run ``top_frame_pairing``). The balance aims 4 ps inside
the limit, because the clock check, on the final stage's extraction, read the
fast corner 2.8 ps above the ECO stage's own figure, and the repair rounds
behind it mend the hold that the earlier launches take. On the frame-pairing
netlist the tree came out at 42.1 ps at SS and 42.5 ps at FF before the
balance, which brought it to 30.8 and 34.8 ps in its own measure. The early
ends are gated banks of the CG engine's memory reads and the uplink's reduce
registers, and at FF the outer slices stay last with their leaf buffers
already fast. The clock check reads 30.8 ps at SS and 35.1 ps at FF, a miss
of the limit that the README lists.

Across the hierarchy, the registers of a slice are reached at the top's arrival
at its clock pin plus the slice's own insertion delay. The slice's check
measures that delay with its pin driven as in its constraints, so the model's
change of delay between that slew and the slew at the top's pin is added. The
mean arrival at each slice's registers must lie within 20 ps of the mean
arrival at the top's registers, at both corners. Both levels' port budgets
count from the mean arrival at their own registers, so an offset between the
two means shifts every path between the levels against budgets that each level
closed alone. 20 ps is the hold budget that the slice's budgets give those
paths, the minimum input delay of ``dl_*`` and ``rst_n``.

The outer slices' clock pins face the 10.8 um channels, which hold no rows, so
their leaf buffers stand at the centre strip's edges and drive wires of about
120 um across the inner slices. In release 1.2's first full layout the builder
hung all four slices on one buffer in the strip, and the outer slices'
registers came out 20 to 29 ps after the top's, with the level's skew at 30.1 ps
at SS and 39.7 ps at FF (run ``top_clock_outer_slices``). A wire's delay is
nearly the same at both corners while a buffer's halves at FF, so the outer
branches cannot be matched by delaying the rest of the tree by one strong
buffer: that left them 37 ps early at SS and still late at FF. The tree stage
therefore puts one BUFx2 beside every other load of the buffer where the
slices' branches part, which delays the inner slices, the registers and the
memories by the same small step, and the ECO stage gives the outer slices'
leaf buffers the faster flavour of the same cell on the routed tree. Made at
the tree stage, that swap had the repair behind the tree move about 15,000
more cells to SLVT (40% of the top's cells, against the limit of 35%), because
the placement's wire estimate puts the outer slices far earlier than routing
does. The routed top reads 27.6 ps of skew at SS and 25.9 ps at FF, every
slice within 14.7 ps of the top's registers (run ``signoff_release_1_2``).

Floorplan and power of the slice
--------------------------------

The slice is one hardened block, placed four times in the die's row. Its height
is that of the row and its width follows from the utilization target. The
numbers below are those of the trial synthesis of the slice RTL. The floorplan
script computes the width by the same formula from the netlist it reads, and
the outline is frozen at RTL freeze.

Outline
~~~~~~~

The die is 612 rows of 0.27 um, 165.24 um, and the core lies 1.08 um inside it
on every side. The core width is

.. math::

   W_{core} = \frac{A_{cells} + A_{scan} + A_{taps} + A_{macros}}{U \cdot H_{core}}

where the cell area is that of the synthesized netlist, the scan term is the
growth of every flop to the scan flop of the same drive, the tap term counts
two end caps a row and one tap every 25 um, and U is 62%.

.. list-table::
   :header-rows: 1

   * - term
     - value
     - from
   * - :math:`A_{cells}`
     - 8,059.5 um²
     - 57,318 cells, 7,847 of them flops
   * - :math:`A_{scan}`
     - 572.0 um²
     - 7,847 x 0.0729 um² (DFFHQNx1 to SDFHx1)
   * - :math:`A_{taps}`
     - 123.3 um²
     - 604 rows
   * - :math:`A_{macros}`
     - 1,685.4 um²
     - 6 x 8.36 x 33.6 um
   * - :math:`H_{core}`
     - 163.08 um
     - 165.24 - 2 x 1.08
   * - :math:`W_{core}`
     - 103.26 um
     -
   * - die
     - 105.84 x 165.24 um
     - core plus margins, rounded up to 0.432 um (8 sites, 9 M5 tracks)

The macro channels lie inside this width and count as core area.

The M6 band is the middle third of the height, from 55.08 to 110.16 um,
widened by 1.28 um (20 tracks) at each edge to 53.80 and 111.44 um: 900 M6
tracks, of which the three pairs of supply straps in it (see "Power grid"
below) close 39, so that 860, a third of the slice's 2,581, stay free for the
top's buses. Routing obstructions on M6 cover the band over the full width,
so that no signal of the slice uses M6 there; they stand in pieces between
the pairs, a wide strap's spacing (0.072 um) clear of them. The signal pins
keep their places in the middle third.

Macros
~~~~~~

The six channel-store macros stand in two columns on the west side. The
forward copy takes the north corner and the Hermitian copy the south corner,
each with two macros stacked in the first column and the third in the second.
Every macro is mirrored (MY), so that its pin edge faces east toward the lanes.

.. list-table::
   :header-rows: 1

   * - macro
     - column
     - lower left (um)
     - in front of the pin edge
   * - forward 0
     - 1
     - 1.080, 130.560
     - 16.5 um channel, then the back of forward 2
   * - forward 1
     - 1
     - 1.080, 96.960
     - open lanes
   * - forward 2
     - 2
     - 25.944, 130.560
     - open lanes
   * - Hermitian 0
     - 1
     - 1.080, 1.104
     - 16.5 um channel, then the back of Hermitian 2
   * - Hermitian 1
     - 1
     - 1.080, 34.704
     - open lanes
   * - Hermitian 2
     - 2
     - 25.944, 1.104
     - open lanes

* No pin edge faces another macro closer than 16.5 um, so every edge has more
  than the 10 um of open space that pin escape and the macro's 50 ps of hold
  buffering need.
* The channel is 16.5 um, rounded up to whole M5 tracks. After the 1 um
  keep-out on each side its rows are over 14 um long and get taps.
* The macros are flush with the core's west edge, and within one M4 track of
  its north and south edges, so no short row is left beside them. Their y
  places put the pins, which lie on every third M4 track, on the tracks.
* The second column stands a whole number of M5 tracks from the first, so
  that both columns' pins meet the M5 tracks alike.

Pins
~~~~

All 673 signal pins are on the east edge, on M4, between 56.124 and 109.116 um,
spread evenly over the band's tracks (1.64 tracks apart). From north to south
the order is

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - ``rst_n``, ``scan_en``, ``scan_in[0:7]``
     - 10
   * - ``dl_valid``, ``dl_kind[0:1]``, ``dl_addr[0:7]``, ``dl_data[0:255]``
     - 267
   * - ``clk``
     - 1, at 87.3 um
   * - ``ul_valid``, ``ul_kind[0:1]``, ``ul_data[0:383]``
     - 387
   * - ``scan_out[0:7]``
     - 8

The mirrored slices ``u_slice2`` and ``u_slice3`` keep this order, since MY
keeps heights.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - where
   * - M1, M2
     - 0.018 um rails along the rows
     - whole core
   * - M5
     - 0.408 um, two sets at 5.4 um, 2.7 um apart, so each net every 2.7 um
     - whole height
   * - M6
     - 0.288 um pairs at 5.4 um, 10 pairs ending at 53.30 um and pairs from
       111.94 um upward
     - outside the band
   * - M6 in the band
     - three 0.288 um pairs 18.9 um apart, about the band's middle: 63.240
       to 63.912, 82.140 to 82.812 and 101.040 to 101.712 um
     - across the band
   * - M4 of the macros
     - their own supply pins, joined to the crossing M5 straps
     - macros

The supply pins are the M6 straps, the three pairs in the band included.

Drop in the band
^^^^^^^^^^^^^^^^

Release 1.0 had no M6 in the band (then 55.08 to 110.16 um), and the current
reached the cells there only along M5, from the last M6 strap below the band,
ending at 54.58 um, to the first above it, from 110.66 um, 56.08 um apart. The first plan derived the drop from a uniform power density J
at the supply V, with a net's M5 straps every p = 2.7 um, M5 at 0.463 ohm per
square and straps of width w:

.. math::

   \Delta V = \frac{J}{V} \cdot p \cdot \frac{0.463}{w} \cdot \frac{L^2}{2},
   \qquad L = 28.0\ \mathrm{um}

At 1.6 W/mm², 0.7 V and w = 0.408 um this gives 2.8 mV (0.39%). It misses the
cause, because the power is not uniform. Two register files,
``u_herm_ram.g_macro[1]`` (34.704 to 68.304 um) and ``u_fwd_ram.g_macro[1]``
(96.960 to 130.560 um), reach 13.2 um into that band, 13.7 um beyond the
M6 pair at its edge, and each draws 9.76 mW at
TT in the workload (layout tool's analysis, run ``slice_power_drop``: its
Liberty power plus the limits' 2.0 mW).

A register file's supply pins are M4 stripes across its whole 8.36 um width,
one every 0.768 um over its 33.6 um height (44 on each net), so its
current enters the grid evenly along its height:
i = 9.76 mW / 0.7 V / 33.6 um = 0.415 mA per um on each rail. The M5 straps
over it, three a net in its 8.36 um, give r = 0.463 / 0.408 / 3 = 0.378 ohm
per um of height. The 13.7 um in the band are fed from the M6 pair at the
band's edge alone, which is a line fed at one end:

.. math::

   \Delta V = i \cdot r \cdot \frac{L^2}{2} = 0.415\ \mathrm{mA/um} \cdot
   0.378\ \Omega\mathrm{/um} \cdot \frac{13.7^2}{2}\ \mathrm{um^2} = 14.7\ \mathrm{mV}

that is 2.1% before the band's own cells are counted. The layout tool read
13.3 mV (1.90%) on VDD and 11.1 mV (1.58%) on VSS at these pins (run
``slice_power_drop``), a little under the line, since the M4 pins and the rails
also carry current sideways to the straps beside the macro. The two files,
19.5 mW between them, and not the average density, set the slice's drop.

Three ways of mending it were weighed:

.. list-table::
   :header-rows: 1

   * - way
     - drop at the register files
     - cost
   * - M6 pairs across the band, at 18.9 um
     - about 2.2 mV (0.31%), below
     - 39 M6 tracks, won back by widening the band by 40; short M7 pieces
       at the top to feed the new pins
   * - register files moved clear of the band
     - under 1 mV, all under M6 at 5.4 um
     - a third column of macros (two files, 8.36 um each, and a 16.5 um
       channel) in the lanes' half of the slice; the band's cells still on
       M5 alone; placement and timing closed again
   * - straps that the top draws in its own band
     - none at the slice's sign-off
     - the slice has no supply pin there for the top to land on; the top's
       M6 would need the slice's M5 as pins, and the slice alone would still
       be unfed in the band

* M6 pairs across the band. A pair at height y feeds the file's in-band part
  from both ends over :math:`L_1` (from the pair at the band's edge to y) and
  leaves :math:`L_2` beyond y to the file's end. The drop is the larger of
  :math:`i r L_1^2 / 8` and :math:`i r L_2^2 / 2`, least at
  :math:`L_1 = 2 L_2`: :math:`L_2` = 4.6 um and 1.6 mV. The pairs stand 18.9
  um apart about the band's middle; the grid generator puts them 0.144 um
  below the asked place, at 63.576, 82.476 and 101.376 um (centres). For the
  Hermitian file, with the edge pair of the widened band at 52.964 um,
  :math:`L_1` = 10.6 um and :math:`L_2` = 4.7 um give 2.2 and 1.8 mV; the
  forward file lies alike. No M5 run in the band is longer than 18.9 um,
  against 56.08 before, which brings the uniform formula to 0.3 mV for the
  cells between the pairs. A wire's centre must stay a wide strap's spacing
  and half its own width (0.088 um) from a strap, so a pair closes 0.848 um,
  13 tracks, and three close 39. The band is widened by 20 tracks at each
  edge to give them back: 900 tracks, 860 free, as many as release 1.0
  had for the 673 wires over each inner slice. See "Power grid" of the top
  for how the top feeds these pins and keeps its wires in the band.
* Register files moved clear of the band. Outside the band there are 53.5 um
  of height at each end, less than two stacked files (67.2 um), so the two
  files need a third column. That column takes about 2 x 8.36 x 33.6 um of
  the lanes' side, lengthens the forward and Hermitian read paths, changes a
  placement and timing that are closed, and leaves the band's cells fed along
  M5 alone.
* Straps that the top brings into its own band. The slice's abstract closes
  M1 to M5 over the slice, and its only supply pins are on M6; the top has
  nothing in the band to land on unless the slice makes its M5 straps pins,
  which the slice's own sign-off and drop analysis would not feed. The tracks
  taken are the same as for the slice's own pairs.

The first way is chosen: it mends the cause where it lies, inside the slice,
keeps the macros, the outline, the signal pins and 860 free M6 tracks for the
top's buses, and the slice's own analyses see the new pins. Only two of the
pairs are needed for the files; the middle one halves the longest M5 run of
the band's cells, for 13 tracks. The supply pins change, so the grid belongs
to the frozen slice of release 1.1, on which the ECO is made and compared.
Both analyses take the workload's power at TT, as in release 1.0: the
requirements give the 3% with no corner, and switching power falls with the
square of the supply, so the drop in percent changes little at the slow
corner's 0.63 V.

The grid generator leaves out straps under a routing obstruction, so the
band's obstruction is lifted while the grid is drawn and put back in pieces
between the pairs.

The bench's workload gives 90 mW at the typical corner, of which 59 mW is the
register files' own power. The M5 straps take the width 0.408 um of the kit's
M5 width table, 36% of the M5 tracks, because in release 1.0 M5 alone fed the
band.

Routing and clock
~~~~~~~~~~~~~~~~~

Signals route on M2 to M6, with M6 closed over the band by the obstructions; M1
holds the cells' own pins and the rails. The clock routes on M4 to M6. The clock
tree is built from the ``clk`` pin with BUFx4 to BUFx12 cells, with its wires
estimated on M5 (19 ohm/um), and a skew limit of 30 ps.

Scan
~~~~

After the floorplan every flop becomes the scan flop of the same drive (SDFHx1
to x3 for DFFHQNx1 to x3), with SE on ``scan_en``. After the first global
placement the flops are cut by height into 8 chains that differ by at most one
flop, and each chain runs west along the upper half of its band of rows and
back east along the lower half, from ``scan_in[i]`` to ``scan_out[i]`` on the
east edge. QN feeds the next SI, so the data inverts at every flop. Behind
the clock tree each chain's flops are grouped by leaf net, in the order of
the stitch, which leaves 419 of the 7,847 links between leaves (3,221 before,
run ``cell_recovery``).

RTL freeze
----------

The RTL was frozen at commit 6087461, after the first full-size runs of both
levels had placed and routed the slice and placed the top with no change of
the RTL called for. Later RTL changes need a reason from a report, a review or
a failing test, named in their commit. The late change to the norm
accumulator is an ECO on the frozen slice (see the ECO record under runs/),
and leaves the frozen RTL as it is.

One change has been made since: commit aba5e8e arms the slice's assertions on
the top's rules only after the slice has been held in reset for 16 cycles.
The sign-off command's gate-level simulation of the top failed every run at
power-up on them; the change adds registers that only the assertions read, and
the synthesized slice is unchanged bit for bit.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - level
     - outline (um)
     - area (um²)
     - derived in
   * - ``cgd_slice``
     - 105.84 x 165.24
     - 17,489
     - "Floorplan and power of the slice", 62% utilization
   * - ``cgd_top`` die
     - 701.568 x 169.56 (4.14:1), channels 10.8
     - 118,958
     - "Floorplan and power of the top"

Top internal interfaces
-----------------------

The top's units meet at these signals. Time t counts from admission, and the
CG engine's own steps are all at fixed times after it.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - meaning
   * - ``cgd_sched`` to ``cgd_cg``
     - ``adm_valid``, ``adm_slot[5:0]``, ``adm_prb[2:0]``,
       ``adm_sigma_a[15:0]``, ``adm_sigma_d[23:0]``
     - a subcarrier is admitted; ``adm_valid`` is 1 for one cycle at t = 0,
       the cycle in which its MFST enters ``cgd_dl``
   * - ``cgd_sched`` to ``cgd_dl``
     - ``mfst_valid``, ``mfst_prb[2:0]``; ``ysmp_valid``,
       ``ysmp_slice[1:0]``, ``ysmp_group``, ``ysmp_data[255:0]``
     - matched-filter start for all slices; received samples for one slice
   * - ``cgd_cg`` to ``cgd_dl``
     - ``dir_valid``, ``dir_prb[2:0]``, ``dir_data[255:0]``
     - direction broadcast to all slices, entering ``cgd_dl`` at exactly
       t = Q, Q + P and Q + 2P
   * - ``cgd_chan_in`` and ``cgd_dl``
     - ``row_valid``, ``row_slice[1:0]``, ``row_addr[6:0]``,
       ``row_data[191:0]``, ``row_ready``
     - a channel row for one slice; it moves when valid and ready are both 1,
       and ``cgd_dl`` drops ready in a cycle that a scheduled beat uses
   * - ``cgd_dl`` to the slices
     - ``dl_*`` of each slice
     - every beat reaches the slice pins DL_LAT = 2 cycles after it entered
       ``cgd_dl``, the same for all four slices
   * - the slices to ``cgd_ul``
     - ``ul_*`` of each slice
     - the four beats of a pass arrive in the same cycle
   * - ``cgd_cg`` to ``cgd_eq_out``
     - ``done_valid``, ``done_slot[5:0]``
     - x and the SINR of the slot are in the state memories from the next
       cycle on
   * - ``cgd_eq_out`` and ``cgd_cg``
     - ``xo_req``, ``xo_addr[5:0]``, ``xo_gnt``, ``xo_rvalid``,
       ``xo_rdata[255:0]``; the same with ``do_`` for the diagonal memory
     - output reads; ``cgd_cg`` grants a request in a cycle that its own
       schedule leaves free, and returns the word with ``xo_rvalid``
   * - ``cgd_eq_out`` to ``cgd_sched``
     - ``slot_free``
     - the oldest state slot is free again (after its 8th beat)
   * - ``cgd_cg`` to ``cgd_apb``
     - ``loop_cycles[7:0]``
     - measured CG iteration latency, see register ``MEASURE``

CG engine
---------

``cgd_cg`` runs every step of a subcarrier at a fixed time from its
admission. A history of the last admissions, indexed by age in intervals,
and a phase counter modulo II give each step its strobe and the state slot
and PRB slot it works on. Nothing is tagged through the slices. The engine
shares one scale unit, one dot-product unit and one division unit among all
steps and subcarriers. The diagonal unit has a division unit of its own.

The scale unit forms :math:`\mathrm{sat}_{18}(v \cdot m \cdot 2^e)` on the 16
real elements of a vector, with one (m, e) per layer, and then adds the result
to an addend or subtracts it, with or without sat16. The same unit forms
:math:`W + \mathrm{rnd}(S_A \cdot p, 16)` as scale(p, S_A, -16), which never
saturates. It clamps exponents above 3 to 3, which is exact because every
quotient with e > 3 has m ≥ 2^15, so its product is 0 or saturates either way.
The dot-product unit multiplies a 16-bit vector by a 27-bit one and sums the
16 products exactly in 48 bits.

Results that later steps need are held in small banks. Each bank is loaded by
one kind of step, and the schedule check below covers its hold time.

.. list-table::
   :header-rows: 1

   * - bank
     - loaded by
     - held for
   * - w (16 x 27 bits)
     - σ²p step, W + rnd(S_A p, 16)
     - γ and the r update
   * - p hold
     - the p read of the σ²p step
     - γ
   * - z
     - Jacobi step
     - ρ, the p update, and the write of p0
   * - update register
     - r, x and p updates
     - the memory write and, for r, the Jacobi step
   * - α hold
     - α leaving the division unit
     - the x update
   * - ρ (8 entries, by state slot mod 8)
     - ρ0 and each ρ of the iterations
     - α and β
   * - S_A (8 entries, by state slot mod 8)
     - admission
     - every σ²p step

The diagonal word keeps the Jacobi code c = 0 for ZERO, which no D can give,
because its exponent is at most 7.

Pipelines
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - work per stage
   * - memory read
     - 2
     - macro, read register in ``cgd_state_ram``
   * - uplink (``cgd_ul``)
     - 2
     - station register, four-way sum
   * - scale unit
     - 4
     - operand register, byte products, sum with the rounding constant and
       shift by whole bytes, last shift with sat18, combine with sat16
   * - dot-product unit
     - 4
     - operand register, byte products, sums of four, total
   * - division unit
     - 7
     - leading-zero count and normalization, then 17 quotient bits in six
       stages of restoring division (three bits a stage)
   * - diagonal
     - 1 + 7
     - per quotient: operand stage (D = N + S_D or 4N), division; 16
       quotients issued on consecutive cycles

``cgd_ul`` takes the uplink as packed vectors: ``ul_valid[3:0]``,
``ul_kind[7:0]`` and ``ul_data[1535:0]``, with slice s in bit s, bits
[2s+1:2s] and bits [384s+383:384s]. It adds the same 24-bit fields for all
kinds, signed for A-products and the matched filter and unsigned for norms.

Loop
~~~~

An iteration starts with the read of p two cycles before its broadcast at
B = Q + kP. The table gives the loop of the present constants
(``SLICE_LAT`` = 27), which is the time from that read to the write of the
next p.

.. list-table::
   :header-rows: 1

   * - time from B
     - step
   * - -2
     - read p for the broadcast
   * - 0
     - DIR enters ``cgd_dl``
   * - 26, 28
     - read p, σ²p step in the scale unit
   * - 31
     - W leaves ``cgd_ul``, w = W + rnd(S_A p, 16)
   * - 32
     - γ in the dot-product unit
   * - 36
     - α in the division unit
   * - 43
     - r update
   * - 47
     - Jacobi step on the new r
   * - 51
     - ρ of the new r and z
   * - 55
     - β in the division unit
   * - 62
     - p update
   * - 66
     - write of the new p

The loop latency is 68 cycles, against the bound of 112. It leaves room for
the turnaround, so P = Q = 80. The x update runs at B + 49, off the loop, and
the last iteration does only the steps up to it. ``loop_cycles`` is the
difference of a free-running counter between the steepest-descent read of p
and the write of p1, taken from the memory requests.

Two steps may wait for a free slot in their unit or memory. The Jacobi step,
the x update and the p update each take the smallest pad that keeps every
resource and bank free of collisions, the loop's pads first. A check in
``cgd_cg`` finds the pads when the design is elaborated and fails if there are
none. At ``SLICE_LAT`` = 27 only the x update waits, by one cycle.

Access table
~~~~~~~~~~~~

Times are from admission, for SD, CG1 and CG2, with P = Q = 80 and
``SLICE_LAT`` = 27. The model's table holds the same rows.

.. list-table::
   :header-rows: 1

   * - resource
     - access
     - matched filter
     - SD, CG1, CG2
   * - ``cgd_dl``
     - DIR
     -
     - 80, 160, 240
   * - p memory
     - read for the broadcast
     -
     - 78, 158, 238
   * -
     - read for σ²p and γ
     -
     - 106, 186, 266
   * -
     - read for the x update
     -
     - 127, 207, 287
   * -
     - read for the p update
     -
     - 140, 220
   * -
     - write of p0, p1, p2
     - 53
     - 146, 226
   * - r memory
     - write of r0
     - 32
     -
   * -
     - reads of r0 for z0 and ρ0
     - 47, 51
     -
   * -
     - read for the r update
     -
     - 124, 204
   * -
     - write of the new r
     -
     - 127, 207
   * -
     - read of the new r for ρ
     -
     - 129, 209
   * - x memory
     - read
     -
     - 210, 290
   * -
     - write of x1, x2, x3
     -
     - 133, 213, 293
   * - diagonal memory
     - write
     - 57
     -
   * -
     - read for the Jacobi step
     -
     - 125, 205
   * - scale unit
     - Jacobi step for z0
     - 49
     -
   * -
     - σ²p
     -
     - 108, 188, 268
   * -
     - r update
     -
     - 123, 203
   * -
     - Jacobi step
     -
     - 127, 207
   * -
     - x update
     -
     - 129, 209, 289
   * -
     - p update
     -
     - 142, 222
   * - dot-product unit
     - ρ0
     - 53
     -
   * -
     - γ
     -
     - 112, 192, 272
   * -
     - ρ
     -
     - 131, 211
   * - division unit (CG)
     - α
     -
     - 116, 196, 276
   * -
     - β
     -
     - 135, 215
   * - division unit (diagonal)
     - Jacobi of layers 0 to 7, then SINR of layers 0 to 7
     - 34 to 49
     -

The matched filter's b leaves ``cgd_ul`` at t = 31 and the norms at t = 32.
``done_valid`` is the cycle of the x3 write, t = 293. An output read is
granted in any cycle without a scheduled access to its memory, and its word
comes with ``xo_rvalid`` or ``do_rvalid`` two cycles after the grant.

Top control
-----------

The scheduler keeps a phase counter modulo II from the end of the core reset.
It decides about one subcarrier per interval, 14 cycles before the interval
boundary, and the boundary is t = 0 of the subcarrier it admits. The
decision uses only registers, so the y-buffer read and the ready lines that
depend on it are also driven from registers.

.. list-table:: Admission timing
   :header-rows: 1

   * - t
     - event
   * - -14
     - decision (the four admission conditions); ring pointers advance
   * - -11 to -4
     - y-buffer burst, read j on both macros at ``{slot, j}``, and
       ``rx_tready`` low
   * - -9 to -2
     - YSMP beat j enters ``cgd_dl`` (slice j/2, group j mod 2)
   * - -4
     - the y-buffer slot is released
   * - 0
     - MFST enters ``cgd_dl``, ``adm_valid`` to the CG engine
   * - Q + 2P + DL_LAT + SLICE_LAST_READ + 1
     - the PRB slot is freed, if this was the PRB's 12th subcarrier

Read j gives antennas 8j to 8j+7, which macro 0 (groups 2j) and macro 1
(groups 2j+1) hold side by side, so the read word is the YSMP data unchanged.
The YSMP beats of a subcarrier reach the pins from t = -7 to t = 0, after the
previous matched filter's last y read (t = DL_LAT + SLICE_LAST_READ - II,
which is -41) and before its own MFST (t = 2). The
burst and the scheduled downlink beats are listed in the access table of the
model (resources ``ybuf`` and ``dl_sched``, the shared register of
``cgd_dl`` for DIR, MFST and YSMP).

PRB slots are freed one cycle after the CG2 pass of the PRB's last
subcarrier has made its last channel read, at t = 264 with the present
constants. The next PRB of the ring is twelve intervals later, so a single
timer serves the ring.

Streams
~~~~~~~

Both input streams take a beat into a port register, and all further logic
works from that register. Because ``tready`` is itself a register, one beat
can be on its way while ``tready`` is decided for the next cycle. Each input
therefore asks for room for two beats at the end of a PRB or subcarrier.

* ``cgd_chan_in`` holds a PRB slot before it accepts the PRB's first beat and
  takes the next one as soon as the last beat arrives, if one is free. It
  also drops ``chan_tready`` while its row register is full, so it takes at
  most 3k + 1 beats in any 4k cycles (three in four on average), far above
  the need of one PRB in 768 cycles. A PRB is marked resident when its 64th
  row has entered ``cgd_dl``.
* ``cgd_rx_in`` writes word g of a subcarrier (antennas 4g to 4g+3) into
  macro g mod 2 at ``{slot, g div 2}``. A word whose write meets the burst
  waits in the write register. At most one does, because ``rx_tready`` is low
  in the eight read cycles. A subcarrier counts as present once its last word
  is in the macro, and the frame flag of its first beat is kept per slot.
* After a core reset the two inputs pair their first frame as the
  interface's section "Frames" describes. ``cgd_top`` compares the frame
  number of the channel stream's PRB 0 with that of the receive stream's held
  beat by the sign of their 5-bit difference. Until then the receive port
  takes one beat in two cycles, and so does the channel port from the beat
  after its first mark, so that a marked beat stops in the port register with
  the ready line already low, and the channel port holds the next frame's
  mark there. While the channel port hunts for that first mark it takes a
  beat in every cycle, and takes or drops a mark that it meets at once. A
  restart of the channel stream clears ``cgd_chan_in`` as the core reset
  does, but for its port register, whose held mark is judged again, and
  clears the scheduler's resident flags. Nothing has been admitted
  then, which the scheduler asserts in simulation.
* ``cgd_eq_out`` reads x and the diagonal word of the oldest finished slot,
  keeps the eight SINR fields and sends eight beats. The output register
  reloads in the cycle in which its beat is taken, so ``eq_tready`` reaches
  only the register's enable. The state slot is released one cycle after the
  eighth beat has been taken.

Settings crossing implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side keeps a pending flag. It is set on a write to ``SIGMA2_A`` or
``SIGMA2_D``, by the APB reset, and in every cycle in which the core is seen
in reset. A transfer starts when the flag is set, no transfer is in flight,
the core is seen out of reset, and the core has been seen to see the APB side
out of reset. For the last condition the core sends its synchronized view of
the APB reset back through a second synchronizer, and the APB side waits for
this echo to rise and fall after its own reset. Without it, a toggle sent just
after the APB reset could reach the core while the core still ignores the
request line, and the word would be lost. The word is loaded into the send
register one pclk cycle before the toggle flips.

The core's acknowledge follows the synchronized request in every cycle. The
word is taken into the settings register, and the valid flag set, only in a
cycle in which the request differs from the acknowledge and neither reset is
seen. A request seen during either reset is therefore dropped, and the current
toggle becomes the reference. A transfer dropped at the start of a core reset
is sent again, because the pending flag is set while the core is seen in
reset. ``STATUS[0]`` is the pending flag or a transfer in flight, so it reads
1 during a core reset.

``adm_sigma_a`` and ``adm_sigma_d`` are the core's settings register in the
cycle of ``adm_valid``. A word taken in that cycle applies from the next
admission.

``MEASURE`` is requested by the APB side with a second toggle. The core loads
``{count, loop_cycles}`` into a hold register and answers. The hold register
has no reset and changes only when the core answers, which it does only out of
reset. The APB side copies it when the answer arrives and requests again at
once. The first answer after an APB reset is not copied, because the hold
register may not yet have been loaded.

Reset length check
~~~~~~~~~~~~~~~~~~

The reset state of each domain is a register (the synchronizer output
registered once) before it crosses. Its high time equals the low time of the
reset pin to within one cycle, because both edges pass the same two flops.

* ``rst_n`` low for 4 pclk cycles gives about 4 pclk cycles of core reset
  state, which the APB side's synchronizer samples on at least three edges.
  The APB side then sends the word again when the core leaves reset.
* ``presetn`` low for 4 pclk cycles gives 40 ns of APB reset state, or 56 clk
  cycles, which the core sees for certain.
* The clk term matters only with ``clk`` slower than 10 ns. Low for 4 clk
  cycles, either pin is sampled low on at least three edges of its
  synchronizer whatever its phase, and the state it gives lasts at least
  three cycles of the slower clock, so the other domain sees it. With three
  low samples at the core, the stream ready lines are also 0 at every clk
  edge from the fourth after ``rst_n`` falls through the third after it
  rises.
* A core reset of that length cannot start and end inside one measurement
  answer. The APB side copies the hold register within about three pclk
  cycles of an answer, and the next load needs a new request or a core reset
  of at least 4 pclk cycles.
* Every valid bit of the core resets synchronously, so work in flight (up to
  the PRB release timer of 264 cycles) is cleared in the first reset cycle.

Floorplan and power of the top
------------------------------

The die is one row of five parts: ``u_slice0``, a channel, ``u_slice1``, the
centre strip, ``u_slice2``, a channel and ``u_slice3``. The strip holds every
cell of the top and its six macros. The channels and the slices hold no cells
of the top, only its wires. The numbers below come from the synthesis of the
top RTL against the routed slice's views, and from the slice's outline.
The floorplan script computes them by the same formulas from the netlist and
the slice's LEF that it reads.

Outline
~~~~~~~

The core is exactly one slice tall, and the slices stand on the core's south
edge. The core lies 2.16 um inside the die on every side. That is 8 rows and
45 M4 tracks, so the slices' pins, which sit on the slice's own M4 tracks, also
sit on the top's. The strip's width is

.. math::

   W_{strip} = \frac{A_{cells} + A_{scan} + A_{taps} + A_{macros}}{U \cdot H_{core}}

with U = 55%, below the slice's 62%, because the strip's edges take the turn
of every band and pin wire of the slices, and its macros close M1 to M4 over a
third of its area.

.. list-table::
   :header-rows: 1

   * - term
     - value
     - from
   * - :math:`A_{cells}`
     - 12,599.7 um²
     - 89,934 cells, 14,458 of them flops
   * - :math:`A_{scan}`
     - 1,054.0 um²
     - 14,458 x 0.0729 um²
   * - :math:`A_{taps}`
     - 232.0 um²
     - 612 rows, a tap every 25 um and two end caps
   * - :math:`A_{macros}`
     - 9,033.4 um²
     - 4 x 33.25 x 46.8 um and 2 x 16.72 x 84.0 um
   * - :math:`H_{core}`
     - 165.24 um
     - the slice's height
   * - :math:`W_{strip}`
     - 252.288 um
     - rounded up to 0.432 um (8 sites, 9 M5 tracks)
   * - slice
     - 105.84 x 165.24 um
     - the slice's floorplan
   * - channel
     - 10.8 um
     - 225 M5 tracks
   * - die
     - 701.568 x 169.56 um
     - 4.14 to 1

The die width is :math:`2 \cdot 2.16 + 4 W_{slice} + 2 \cdot 10.8 + W_{strip}`.
Every x place is a multiple of 0.432 um, so all four slices and the strip meet
the M5 tracks and the sites alike.

Slices and channels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pin edge faces
   * - ``u_slice0``
     - R0
     - 2.160, 2.160
     - the west channel
   * - ``u_slice1``
     - R0
     - 118.800, 2.160
     - the strip
   * - ``u_slice2``
     - MY
     - 476.928, 2.160
     - the strip
   * - ``u_slice3``
     - MY
     - 593.568, 2.160
     - the east channel

An outer slice's 673 pins reach the top's M4 in its channel. Each wire climbs
on M5 to M6 there and crosses the inner slice in the band, with no repeater.
The channel has no rows, so nothing can be placed in it, and its 225 M5
tracks take the 673 short climbs.

The M6 band is the middle third of the slice, from 57.24 to 112.32 um in the
die, which is 860 M6 tracks. Over each inner slice it carries the outer
slice's 673 wires, 78% of its tracks. The global route holds back 5% of M6
outside the strip and 25% inside it, and 25% of every other layer. The band
needs a small value because the router counts whole tracks in each gcell of
0.57 um: with 8 or 9 M6 tracks a gcell, 15% leaves 6 or 7 of them, which is
672 in the band at best, less than the wires that must cross it. At 5% the
band holds about 770.

Since release 1.1 each slice has three pairs of M6 supply straps across the
band (see "Power grid" of the slice), which close 39 tracks, and the slice
widens its band by 20 tracks at each edge to give them back: 900 tracks, 860
free. M6 over each slice outside the band is closed to the top's router, so
that no top wire runs over the slice's own M6. The global route then counts
673 and 671 band nets over ``u_slice1`` and ``u_slice2`` at their middle, on
860 free tracks (78%), and none crossing outside the band. Some gcell edges
near the slices' pin edges and the strip's edges exceed the capacity that
the adjustments leave, as in release 1.0, but every one of them still has
free tracks (run ``slice_band_supply``).

Centre strip
~~~~~~~~~~~~

* Every strip macro stands upright (R0 or MY). Its pins are M4 stubs on a
  long edge, which M4 reaches only along its own direction. Turned by 90
  degrees, as first planned for the y buffer, the stubs lay across the M4
  tracks and the router found no access to any of the 534 y-buffer pins
  (run ``top_ybuf_behind``).
* The four state memories flank the CG engine in two columns. The west
  column (p and r) is mirrored (MY) and the east column (x and diagonal) is
  not, so that every pin edge faces the CG engine. In each column one memory
  stands on the core's south edge and the other 44.92 um above it, at
  y = 93.888 um. The buses from the stations at the strip's edges cross each
  column between its two memories, on every horizontal layer.
* Each y-buffer macro (16.72 x 84.0 um) stands on the north edge, back to
  back with a column's north memory and 2.16 um from it, with its pin edge
  facing the station at the strip's edge: ``u_ybuf0`` (R0) at x = 248.64 um
  and ``u_ybuf1`` (MY) at x = 436.208 um. There it adds to a wall that the
  north memory already puts across M2 and M4, and the read data go straight
  to the stations and the downlink. Stood in the middle of the strip, or in
  front of the north memories' pin edges, it split the CG engine and the
  global route overflowed by 15,849 and 31,475 tracks.
* The y buffer's pin edge is 24 um from the strip's edge. Its rows in
  front of that edge, 6 um beyond the halo and the end caps, are removed.
  The pins stand six M4 tracks apart, so this is less than a state memory
  needs.
* Between the two memories' halos a column has no rows, from 6 um outside its
  outer edge to 6 um beyond the end of its pin clearance, and the same holds
  under the y buffer down to the south memory, so that this channel carries
  wires only. With cells in it, the channel's own nets took the tracks that
  the buses need, and the route overflowed at its mouths.
* A state memory has a pin on every M4 track of its pin edge. The 10 um in
  front of that edge, behind the 2 um halo and the end caps, have no rows
  either, so that the pins' wires spread before they meet cells.
* Each macro is moved by less than one track so that its pins lie on the M4
  tracks that reach them.
* The slices' stations sit at the strip's west and east edges, in the band.
  The M6 straps of the strip stop 5.4 um short of both edges, so that the
  band's wires come down to the stations there.

Pins
~~~~

The top's ports lie on the strip only, on M5, spread evenly from 8 um inside
its west edge to 8 um inside its east edge, each bus in bit order.

.. list-table::
   :header-rows: 1

   * - edge
     - west to east
     - pins
   * - north
     - ``chan_t*``, ``rx_t*``, ``eq_t*``
     - 214
   * - south
     - ``scan_in``, ``scan_en``, the APB inputs, ``presetn``, ``pclk``,
       ``clk``, ``rst_n``, the APB outputs, ``scan_out``
     - 166

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - where
   * - M1, M2
     - 0.018 um rails along the rows
     - strip
   * - M5
     - 0.216 um, two sets at 5.4 um, 2.7 um apart, so each net every 2.7 um
     - strip
   * - M6
     - 0.288 um pairs at 5.4 um
     - strip, less 5.4 um at each edge
   * - M7
     - 0.544 um pairs at 10.8 um
     - strip and channels, on the strip's M6
   * - M7 of the slices
     - 0.544 um pairs at 1.92 um
     - over each slice outside the band, on its M6 pins
   * - M7 of the slices in the band
     - pieces of every fourth of those pairs (7.68 um apart), and of every
       pair within 36 um of the slice's macro side, each from a slice's M6
       pin in the band to the nearest M8 strap of its net, 2.0 to 4.6 um long
     - over each slice, on its three pairs of M6 pins in the band
   * - M8, M9
     - 2.0 um pairs at 7.2 um, the widest straps M8 allows
     - whole die
   * - M4 of the macros
     - their supply pins, joined to M5
     - macros

Top signals use M2 to M7, and only the supplies use M8 and M9. The M9 straps
are the top's supply pins, on which the parent's bumps land. The vias from
M6 to M7 and from M8 to M9 take cut pitches of 0.078 and 0.114 um, wider than
the grid generator's default, for the via spacing rules. M8 and M9 get the
extraction rules' resistance (8.4e-3 and 8.9e-3 in set_layer_rc) for the
layout tool's own drop analysis, because the platform gives them none.

The top is fed from a modelled bump array on M9. The detector sits inside
the SoC under its bump field, not at pads on the die's edge, so we model a
fine-pitch micro-bump array at a 25 um pitch with VDD and VSS in a
checkerboard. Each rail's bumps are then 35.4 um apart on the diagonals. Each
pad is 12 um square, and the array is centred on the die. Sign-off takes the
points where the pad's own M9 straps lie under it, three along each strap, as
the supply's sources (power.sources).
The points follow the outline and the M9 straps, so they are written anew
when either moves.

The static drop limit is 3% per rail, 1.0% in the slice and 2.0% at the top.
The top's share is counted from the bumps to the slices' M6 pins and to the
strip's cells. The memories are taken at 3.0 mW each in the analysis, and each
slice at the 90.1 mW that its own sign-off measured. In release 1.0 the
slice's M6 pins stopped at the band, so a slice's whole current entered
through the straps above and below it. With the core's M7 alone over the
slices and bumps at a 40 um pitch, sign-off read 6.1% (run ``top_routed``).
With the slices' own M7 and the bumps at 25 um, the same analysis on the grid
alone gave 1.7%, and sign-off 1.59% on VDD and 1.75% on VSS. Over the band
the slices' M7 ran across the band's M6 wires, and its coupling put 46 pins
over the slew limit (run ``top_tree_and_grid``), so it was cut at the band.

Since release 1.1 the slices have three pairs of M6 pins in the band. The
top feeds them from M8 by short M7 pieces, one a pin on a chosen M7 pair,
from the pin to the nearest M8 strap of the same net, whose vias it keeps.
M8 lies across the whole die at 7.2 um, so no piece is longer than 4.6 um.
Pieces stand on every fourth pair (7.68 um apart), and on every pair
(1.92 um) within 36 um of a slice's macro side, over its register files:
there a pin carries about 0.45 mA per um, and between pieces 7.68 um apart
M6 (0.38 ohm per square) would drop 4.4 mV along it, which the slice's
analysis, taking its pins as ideal sources, does not see; at 1.92 um that
falls to about 0.3 mV. A band wire passes under M7 only near the three pairs,
at most a quarter of its length there against 57% in the layout that first
failed the slew limit; the top's slew is judged by sign-off with the pieces
in place. The slice's drop and the top's add per rail, and their sum must
stay within 3%, by sign-off and also with the slice's share from the layout
tool's own analysis.

The lower grid carries most of the drop. Fed along every M9 strap instead of
at the bumps, the first grid (M5 of 0.12 um at 5.4 um) dropped 3.7% at SS, and
the doubled M5 of the table 1.9%. Spreading from the bumps to the M9 straps
adds the rest, which the wide M8 and M9 straps keep small.

ECO at the top
~~~~~~~~~~~~~~

The late change to the norm accumulator keeps the slice's outline, pins and
macros, so the top's floorplan, netlist and tree stay as they are. The top is
closed around the ECO slice from its own routed layout before the final
stage:

* The ECO slice's abstract differs from the frozen one only in its
  obstructions on M2 to M6, where the ECO's cells and wires lie. The shapes
  that it adds are laid over the slice's master in the top's database, so that
  the router keeps clear of the old and the new abstract, and the top's nets
  within 0.2 um of a new shape in any of the four copies are routed again.
* The top's ECO rounds then repair timing on the ECO slice's timing views,
  with every unchanged cell in place held, and the final stage writes the
  layout with the ECO slice's GDS merged in. The cells that a round resizes
  may move when they are legalized: in release 1.2 the rounds resized 13
  cells to close a -16.7 ps path that the relink left, and those and two
  neighbours moved by a few sites. The frozen table lists them
  (``eco/top_except_list.py``). The clock tree is not balanced again there,
  since the frozen table holds it to the frozen top's. In release 1.2 the
  balance on the ECO views changed three leaf buffers, which that table would
  have failed.
* A round that changes no cell is taken back before the detailed router runs.
  Ending the incremental global route alone had rerouted enough nets to take
  the top around the ECO slice from +9.9 to +4.9 ps of setup with no cell
  changed.

The top around the ECO slice has its own sign-off configuration, with the
patched RTL and benches, the ECO slice's views and a frozen table that holds
the top's outline, pins, logic, clock tree and placement to the frozen top,
but for the cells that its except list names.
