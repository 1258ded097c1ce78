Slice: the race behind the failing sign-off simulation
======================================================

The sign-off command runs the slice's testbench in Verilator on its own
flattened copy of the routed netlist (``flat.sv``), and every run fails. In the
run ``slice_gatesim_race`` we traced the failure to the order in which
Verilator evaluates the testbench's pin writes and the slice's flops at the
same clock edge. The clock gates and the design behave as they should, and no
RTL change is proposed.

Reproduction
------------

We copied ``flat.sv``, ``models.sv`` and ``probe.sv`` of the last whole
sign-off run (``build/signoff_slice``) into ``build/gatesim_probe`` and ran the
command's own Verilator, make and run lines there, changed only in the output
folder. The run ``test=basic`` with seed 1 printed a log identical to the
sign-off one:

.. code-block:: text

   ERROR 63.456 ns edge 90: uplink beat 0: kind 0, expected 1 (file 1)
   ERROR 63.456 ns edge 90: uplink beat 0 kind 0: data
   BENCH FAIL (26 errors) test basic

A second build added ``--trace``, a bound module that calls ``$dumpvars``,
and ``-DVL_DEBUG`` for ``+verilator+debug``. Its log is again identical. The
same ``flat.sv`` passes ``test=basic`` in the project's simulator, four-state
from X, and we compared the two waveforms.

First divergence
----------------

The first flops that differ with known values in both simulators are those that
sample a pin of the slice. At edge 13, the first command, 85 of them differ
(``dl_addr_q[0]`` and ``dl_data_q`` bits). After reset, no flop whose D comes
from logic differs before edge 63. In Verilator every flop that samples a pin
directly takes the value that the testbench drives after that same edge.
``dl_valid_q`` is the exception. Its D is a gate, ``~reset_active & dl_valid``,
and it takes the value from before the edge, as in the project's simulator:

.. code-block:: text

   assign n_so37163 = (n_so69900 & n_so3);  // _090279_
   logic _s49219_0; always @(posedge n_so2) _s49219_0 <= ~(((~n_so37163 & ~n_so5) | (~n_so37163 & ~n_so278)) | (n_so5 & ~n_so278)); assign n_so1313 = ~_s49219_0;  // dl_valid_q$_SDFF_PP0_
   logic _s49218_0; always @(posedge n_so2) _s49218_0 <= ~(((~n_so272 & ~n_so5) | (~n_so272 & ~n_so16831)) | (n_so5 & ~n_so16831)); assign n_so1307 = ~_s49218_0;  // dl_kind_q[1]$_DFF_P_

Counted over ``test=basic`` at every edge where the pin changed, a flop takes
either the pin's value before the edge (on time) or after it (early):

.. list-table::
   :header-rows: 1

   * - simulation of ``test=basic``
     - flops on a pin, on time / early
     - ``dl_valid_q``, on time / early
     - result
   * - project's simulator, routed ``flat.sv``
     - 6,125 / 0
     - 23 / 0
     - pass
   * - Verilator, routed ``flat.sv``
     - 0 / 9,206
     - 23 / 0
     - fail
   * - Verilator, synthesized ``flat.sv``
     - 0 / 9,206
     - 0 / 23
     - pass

Verilator therefore pairs the valid of each command in the routed netlist with
the kind, address and data of the next one. The synthesized netlist is early on
every input alike, so the slice still sees a consistent command stream there.
The counts differ between the simulators because the idle pins are X in the
project's simulator.

The first clock gate that opens on a different edge is
``u_y.g_group[0].u_gate.u_icg`` (latch ``_s62225_t``, CLK ``n_so2``, ENA
``n_so1420``, SE ``n_so5``, GCLK ``n_so65918``):

.. code-block:: text

   assign n_so1418 = ((n_so1307 & ~n_so1313) & ~n_so1305);  // _065231_
   assign n_so1420 = ((n_so1419 & n_so1418) | ~n_so69900);  // _065232_
   logic _s62225_t; always_latch if ((((1'b1 & ~n_so2) & ~n_so1420) & ~n_so5)) _s62225_t = 1'b0; else if ((((1'b1 & ~n_so2) & ~n_so1420) & n_so5)) _s62225_t = 1'b1; else if ((((1'b1 & ~n_so2) & n_so1420) & ~n_so5)) _s62225_t = 1'b1; else if ((((1'b1 & ~n_so2) & n_so1420) & n_so5)) _s62225_t = 1'b1; else if ((1'b1 & n_so2)) ; assign n_so65918 = (n_so2 & _s62225_t);  // u_y.g_group[0].u_gate.u_icg

Its enable is a YSMP command for group 0 (``dl_valid_q``, ``dl_kind_q`` equal
to 1 and ``dl_addr_q[0]`` low) or a reset. Every flop in that cone is on the
clock ``n_so2`` and is a scan flop:

.. list-table::
   :header-rows: 1

   * - flop
     - output
     - SI from
     - SI's clock
     - in Verilator
   * - ``dl_addr_q[0]``
     - ``n_so1419``
     - ``u_y.g_group[1].samples[201]`` (``n_so22250``)
     - ``n_so65920``, gated
     - early
   * - ``dl_kind_q[0]``
     - ``n_so1305``
     - ``u_y.g_group[1].samples[133]`` (``n_so22145``)
     - ``n_so65920``, gated
     - early
   * - ``dl_kind_q[1]``
     - ``n_so1307``
     - ``u_fwd.p_active[208]`` (``n_so16831``)
     - ``n_so65924``, gated
     - early
   * - ``dl_valid_q``
     - ``n_so1313``
     - pin ``scan_in[5]`` (``n_so278``)
     - none
     - on time
   * - ``reset_active``
     - ``n_so69900``
     - ``dl_valid_q`` (``n_so1313``)
     - ``n_so2``
     - on time

The burst CHAN, YSMP 0, YSMP 1, MFST that the testbench sends for edges 60 to
63 shows the slip. Register values are after the edge, and "open" is the gated
clock ``n_so65918`` in the high phase of that edge:

.. list-table::
   :header-rows: 1

   * - edge
     - pins before the edge
     - project's simulator
     - Verilator
   * - 60
     - valid, kind 2, address 0x2f
     - kind 2, address bit 1, closed
     - kind 1, address bit 0, closed
   * - 61
     - valid, kind 1, address 0
     - kind 1, address bit 0, closed
     - kind 1, address bit 1, open
   * - 62
     - valid, kind 1, address 1
     - kind 1, address bit 1, open
     - kind 3, address bit 0, closed
   * - 63
     - valid, kind 3, address 0
     - kind 3, address bit 0, closed
     - kind 0, address bit 1, closed

``dl_valid_q`` is 1 after each of these edges in both simulators. Group 0 is
therefore loaded one edge early in Verilator, the second YSMP is decoded as a
matched filter, and the matched filter of edge 63 is decoded with the idle pins
after it (``2'bx``, which ``--x-assign unique`` makes 0 with seed 1), as an
A-product pass. The other gates follow:
``u_y.g_group[1]`` at edge 62, ``u_ctrl.u_counter_gate`` at 63,
``u_fwd.u_hold_gate`` at 64, ``u_fwd.u_active_gate`` at 66, the eight
``u_herm.g_acc`` gates at 72 and ``u_herm.u_norm_acc`` at 73. The uplink gate
``u_ctrl.u_ul_gate`` stays closed at edge 90, where the project's simulator
opens it, and that is the first ERROR. The other seeds turn the idle pins into
other values, hence their other first errors.

Order of events at an edge
--------------------------

The debug trace of edge 13 (8,863 ps) shows Verilator's order, with the
function names of the generated model:

.. code-block:: text

   Resuming: Process waiting at /work/main/tb/cgd_slice_tb.sv:125
   +    Vbench___024root___act_comb__TOP__0
   'act' region trigger index 0 is active: @(posedge cgd_slice_tb.clk)
   Resuming: Process waiting at /work/main/tb/cgd_slice_tb.sv:252
   Suspending process waiting for @(posedge cgd_slice_tb.clk) at /work/main/tb/cgd_slice_tb.sv:252
   +    Vbench___024root___act_comb__TOP__0
   +    Vbench___024root___act_sequent__TOP__4162
   +    Vbench___024root___act_sequent__TOP__4365
   +    Vbench___024root___eval_nba
   +    Vbench___024root___nba_comb__TOP__0

1. The clock process raises ``clk``. ``act_comb__TOP__0`` evaluates the 15
   ``always_latch`` blocks with CLK high, so each latch holds the value loaded
   in the low phase. It then sets every gated clock to ``clk & latch``. At
   edge 90 the trace shows the gated clocks' triggers active in the same pass as
   ``clk``, so clock and gated clocks rise together.
2. The next pass sees the edge. Before any flop is evaluated, the testbench's
   stimulus process in ``next_edge`` (line 252) resumes and writes
   ``dl_valid``, ``dl_kind``, ``dl_addr`` and ``dl_data``. Verilator runs the
   ``<=`` of those tasks as blocking assignments (the INITIALDLY warnings in the
   sign-off ``build.log`` name the pin writes at lines 257 to 273).
3. The flops' next values are computed in the act region, where Verilator puts
   the logic that reaches the gated clocks. ``act_sequent__TOP__4162``
   computes ``dl_kind_q[1]`` from ``cgd_slice_tb.dl_kind``, which already
   holds the next command.
   ``act_sequent__TOP__4365`` computes ``dl_valid_q`` from ``n_so37163`` and
   only then updates ``n_so37163`` from the new ``dl_valid``.
4. ``eval_nba`` commits the flops, and ``nba_comb__TOP__0`` recomputes the
   enable cones, the latches (holding, CLK is high) and the gated clocks. In
   the next low phase each latch loads ``ENA | SE``.

The latch therefore never loads a value that its ENA does not call for. At
every edge of the run (389), the gated clock of every gate matches its
``ENA | SE`` of the low phase before, in both simulators. The wrong value
comes from the enable flops, which sample pins of two different commands.

In the synthesized netlist the flops have no scan mux, and Verilator folds the
gate into the sample of ``dl_valid_q`` (``__Vdly = ~reset_active & dl_valid``),
so ``dl_valid_q`` reads the new pin like the others. The netlist in
``build/cgd_slice/unscanned_control``, whose 25 enable flops have no scan mux,
shows the same folding, and its sign-off simulation passed every run. The scan
mux names D twice, so the gate stays a variable of its own, and Verilator
updates it after the flop has read it. A copy of the routed ``flat.sv`` with
the SI of those 25 flops tied to 0 keeps the mux and prints the same log as the
sign-off run. The form of the mux matters here, not the source of SI.

Clock-gate model
----------------

``ICGx1_ASAP7_75t_L``, the only clock-gate cell in the routed netlist, is in
the ASAP7 SEQ library (LVT, SS) a ``latch_posedge_precontrol`` clock gate. Its
statetable on ``CLK ENA SE`` gives IQ low for ``L L L``, high for the other
three rows with CLK low, and holds for CLK high, and GCLK has the state
function ``CLK & IQ``. The ``always_latch`` line in ``flat.sv`` is that table
row by row, with GCLK = CLK & IQ. Our own model
``tb/cells/ICGx1_ASAP7_75t_L.sv`` loads ``ENA | SE`` while CLK is low and
drives ``CLK & enable_latched``, the same function. They differ only with X.
With ENA or SE unknown while CLK is low, the ``flat.sv`` latch matches no row
and keeps its value, where our model takes ``ENA | SE``, which is X unless the
other input is 1. Verilator runs in two states, so that difference plays no
part here.

Design or simulation
--------------------

The cause lies in the simulation's scheduling, not in the design:

* all 15 gates take CLK from ``n_so2`` (``clk``), and all 25 enable flops are on
  ``n_so2``. No gate is clocked from a gated clock, and no enable flop sits on
  one.
* the latches and gated clocks agree with their enables at every edge in both
  simulators.
* the runs diverge first at flops that sample the slice's pins, and only by
  whether they see the testbench's write of the same edge. A layout samples a
  pin against its setup and hold constraints and has no order within one time
  step.
* with the stimulus moved 1 ps after the edge, in a copy of the testbench
  whose ``next_edge`` waits ``#1ps`` after ``@(posedge clk)``, the routed
  ``flat.sv`` passes all 24 runs in Verilator with the sign-off command's own
  build and run lines. The copy still passes ``test=basic`` and
  ``test=random`` (seed 2) in the project's simulator.

No RTL fix is proposed. The fix belongs to the testbench: it should drive the
pins away from the sampling edge, for example after a small delay in
``next_edge`` or through a clocking block with an output skew. That change was
not made to ``tb/cgd_slice_tb.sv`` in this run.

What was run
------------

.. list-table::
   :header-rows: 1

   * - simulation
     - netlist
     - testbench
     - runs
     - result
   * - Verilator, sign-off build
     - routed ``flat.sv``
     - as committed
     - basic, seed 1
     - fail, log identical to sign-off
   * - Verilator, traced
     - routed ``flat.sv``
     - as committed
     - basic, seed 1
     - fail, log identical
   * - Verilator, traced
     - routed, SI of 25 flops tied to 0
     - as committed
     - basic, seed 1
     - fail, log identical
   * - Verilator, traced
     - synthesized ``flat.sv``
     - as committed
     - basic, seed 1
     - pass
   * - project's simulator
     - routed ``flat.sv``
     - as committed
     - basic
     - pass
   * - Verilator, sign-off build
     - routed ``flat.sv``
     - stimulus 1 ps after the edge
     - 6 tests, 4 seeds each
     - 24 pass
   * - project's simulator
     - routed ``flat.sv``
     - stimulus 1 ps after the edge
     - basic, random seed 2
     - pass

The traced run and waveform comparison covered ``test=basic`` with seed 1 only,
and we read the debug trace at edges 13 and 90. The traced Verilator runs ran
without the 50 MB file-size limit of the sign-off run lines. We did not run a
whole sign-off, did not change the committed testbench, and did not run the
``slice-gatesim`` target again. The probe files and scripts stay in
``build/gatesim_probe``, which is not committed.
