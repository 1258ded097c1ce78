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
     - 24-bit unsigned per layer, 8 layers in [191:0]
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
agree. A single register for both would put D about :math:`2^{21}` away from
the diagonal of A, because the sums carry different shifts.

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
  :math:`\lfloor m \cdot 2^e \rfloor` clamped to 4095. S_D = 0 gives 4095 and
  N = 0 gives 0. This is :math:`N_l / S_D = D_l / \sigma^2 - 1`, the post-MMSE
  SINR with the diagonal of :math:`A^{-1}` taken as :math:`1/D_l`, in units of
  0.25.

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

``model/cgd_model.py`` is bit-exact to this section. It also runs the same
three iterations in floating point and the exact MMSE solution, and reports
the error of the fixed-point result against both. Its test vectors are
generated into ``tests/cases/`` by ``model/gen_vectors.py``.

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
     - y of antennas 8g to 8g+7 of the slice, antenna j in [32j+31:32j]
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
     - set by the slice RTL, in ``cgd_pkg``
   * - command to A-product uplink beat at the output pins (``SLICE_LAT``)
     - set by the slice RTL, in ``cgd_pkg``
   * - command to matched-filter beat
     - ``SLICE_LAT``
   * - command to norm beat
     - ``SLICE_LAT + 1``
   * - last Hermitian-copy read after the command (``SLICE_LAST_READ``)
     - set by the slice RTL, in ``cgd_pkg``

Rules the top keeps:

* Pass commands (DIR, MFST) are at least S cycles apart.
* YSMP beats for a matched-filter pass come after the last y read of the
  previous matched-filter pass and before its MFST.
* A CHAN beat never writes a PRB slot that a pass may still read.
* A slot's rows are complete before the first pass on it.

The slice asserts the first two rules in simulation.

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
       c = 8 - e, [31:20] SINR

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

``clk`` and ``pclk`` are asynchronous to each other. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns.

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

The minimum low time of ``rst_n`` is 4 pclk cycles, so that the APB side's
two-flop synchronizer sees every core reset and sends the word again. The same
length applies to ``presetn``, so that the core sees every APB reset. Both are
far longer than the core's pipelines, which a reset clears in one cycle
because every valid bit resets synchronously.

Status words such as ``STATUS[1:2]`` reach the APB side through two-flop
synchronizers; each is a single bit.

Design for test
---------------

The design has full scan. Every flop is a scan flop except the first stage of
each synchronizer. The ASAP7 scan flop ``SDFHx*`` has only QN, so the chains
invert at each flop. The flow swaps the flops and stitches the chains by
location after a first global placement; the RTL only declares the scan
ports, with outputs tied low.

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
whose test enable is held at 1 passes no edge in the static timer, so the
flow's constraints leave ``scan_en`` free, and the sign-off modes hold it by
case analysis.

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
