Top: clock skew, fourth attempt (divider's clock gates)
=======================================================

The top's clock check (``make top-clock-check``) gives 33.3 ps of skew on
``clk`` at SS and 28.0 ps at FF on the layout of run Y, against the plan's
30 ps. The latest sinks at SS are the pipeline registers of the CG engine's
divider (``u_cg.u_div.g_stage[*]``). This attempt changes the structure of
the divider's branch of the tree. It removes the divider from the top of the
list but does not meet 30 ps, so the change is not kept (commit 472a80b adds
it, commit 585fa57 takes it back). All runs start from the placed layout of
run Y and redo the tree stage onwards.

Cause
-----

Each of the six divider stages has its own clock gate
(``g_stage[s].u_gate.u_icg``) for 26 to 56 registers, and one more register
per stage sits on ``clk`` directly. Placement spreads the gated registers of
one stage over 170 to 240 um of half perimeter. Most of them form one group
near x = 230 um, a group of five to ten lies near x = 320 um, and in stages 1
to 5 a single register stands near x = 236 um, y = 100 to 146 um. The gate
stands far from most of them: stage 2's gate is at y = 118 um and 41 of its 50
registers lie between y = 15 and 62 um. The builder copied none of the 90
clock gates of the top, although ``-clone_clock_gates`` is given.

The divider's branch is therefore the deepest branch of the tree, and it
sets the tree's 12 levels. It has seven buffers down to the gate (some of
them delay only, such as a BUFx12 driving one buffer 16 um away), the gate,
and three or four buffers behind it, with BUFx4 cells driving 85 to 138 um
of wire. The scaler's earliest registers are reached through nine buffers
and a gate. In the saved tree stage the branch is balanced, and a scratch
query puts its latest register 1.2 ps after the rest (458.3 against 457.1 ps
at SS). Routing adds 6.5 ps to it and 3.0 ps to the latest of the rest.
Along the path to ``g_stage[5].diff_q[6]`` the late arrival grows by 6.7 ps
from the tree stage to the routed layout. The two trunk nets from the first
split down to the western third-level buffer account for 8.7 ps of that, the
root's own net comes out 2.1 ps faster, and the part behind the gate adds
0.8 ps. The gates of ``u_chan_in`` and ``u_dl`` stand in the same western
region and gain 5 to 7 ps in the same way. Their registers are the next
latest once routed (460.1 ps).

With the divider left out, the routed tree of run Y spans 431.4 to 460.1 ps
at SS (28.7 ps). The divider's branch thus costs 4.6 ps of the 33.3 ps, as
long as the rest of the tree stays as it is. At FF the latest sink is
u_slice3's pin with its model (276.7 ps), not the divider.

.. code-block:: text

   CLOCK level=top clock=clk corner=slow sinks=14345 insertion_min_ps=431.4
         insertion_max_ps=464.8 insertion_mean_ps=443.5 skew_ps=33.3 limit_ps=30.0 FAIL
   SINK ... corner=slow side=late rank=1 pin=u_cg.u_div.g_stage[5].diff_q[6]$_DFF_P_/CLK insertion_ps=464.8
   SINK ... corner=slow side=late rank=3 pin=u_cg.u_div.g_stage[2].tag_q$_DFF_P_/CLK insertion_ps=464.1
   SINK ... corner=fast side=late rank=1 pin=u_slice3/clk insertion_ps=276.7

Change
------

The tree stage copies each divider stage gate before the tree is built. The
copies are made by query: the gated registers of every gate named
``u_cg.u_div.g_stage*.u_gate.u_icg`` are clustered, closest pairs first,
until a cluster would span more than 60 um of half perimeter. The original
gate takes the largest cluster and each further cluster gets a copy with the
same clock, enable and scan enable nets, placed at the cluster's centre. This
gives 17 copies, and the placement is legalized before the tree.

Variant A is that change. Variant B applies the same copying to every clock
gate whose registers are as sparse, meaning a span over 80 um and under one
register per 2 um of it. Besides the divider's stages this picks the two
norm gates of the dividers, ``u_chan_in.u_part0_gate`` and ``u_part1_gate``,
and ``u_eq_out.u_out_gate``, which is the next latest in variant A. It gives
26 copies. Variant B was run from a scratch copy of the stage script and is
not committed.

Results
-------

At the tree stage, the builder's own figure is shown with the spread of the
rising clock arrival at register and memory pins, right after the tree is
built, in the middle of early and late, with the stage's wire estimates.
That spread was read by a scratch script and leaves out the slices, whose
model only the clock check adds.
Routed figures come from the clock check. The final-stage figures are the
FIGURES lines of the final stage (setup at SS, hold at FF). Cells are counted
at the ECO stage, before fill.

.. list-table::
   :header-rows: 1

   * - run
     - builder, tree stage
     - spread at tree stage, SS / FF
     - routed skew, SS / FF
     - setup / hold, final stage
     - cells
   * - run Y (no copies)
     - 19.8 ps, 12 levels, 1,400 buffers
     - 21.4 / 19.1 ps
     - 33.3 / 28.0 ps
     - +13.2 / +9.3 ps
     - 128,052
   * - A: divider's stage gates copied (commit 472a80b)
     - 26.8 ps, 11 levels, 952 buffers
     - 31.3 / 25.2 ps
     - 34.4 / 29.0 ps
     - +15.1 / +9.8 ps
     - 125,555
   * - B: every sparse gate copied (scratch)
     - 24.5 ps, 12 levels, 937 buffers
     - 25.0 / 21.3 ps
     - 28.1 / 36.3 ps, on the detail-routed layout
     - not reached (+12.0 / +10.2 ps after global route)
     - 121,607 after global route

In variant A the divider's registers sit between 382.6 and 403.1 ps at
SS, inside the range of the rest, and its gated branches have one or two
levels. The builder then draws the whole tree about 50 ps earlier (mean at
SS 394.2 ps against 443.5 ps) and balances it less well. The latest sinks are
now the memories and ``u_eq_out``, the earliest ``u_ul.red_data``. The
slices stay within the hierarchy limit (offsets -7.9 to 13.7 ps).

.. code-block:: text

   CLOCK level=top clock=clk corner=slow sinks=14345 insertion_min_ps=381.6
         insertion_max_ps=415.9 insertion_mean_ps=394.2 skew_ps=34.4 limit_ps=30.0 FAIL
   SINK ... side=late rank=1 pin=u_cg.u_mem_diag.u_macro/clk insertion_ps=415.9
   SINK ... side=early rank=1 pin=u_ul.red_data[60]$_DFF_P_/CLK insertion_ps=381.6
   CLOCK level=top clock=clk corner=fast ... skew_ps=29.0 limit_ps=30.0 PASS

Variant B stopped in the ECO stage. Its slew step takes every pin that
``report_check_types -max_slew -violators`` lists as a load, and here the
list held a driver pin (``_113827_/Y``, on the enable net of
``u_eq_out.u_d_gate``), so ``insert_buffer`` stopped the stage. This fault
of the ECO stage is latent in run Y too, whose layout only had no driver
over the limit.

The clock check was therefore run by hand on the detail-routed layout, with
wires extracted by the same script as for the final stage. The ECO stage
does not touch clock nets. Variant B meets at SS, but at FF the slices' pins
(with their model) arrive 18 to 26 ps after the mean of the top's registers.
That fails the skew limit and the hierarchy limit of u_slice0 and u_slice3
(21.4 and 22.6 ps against 20 ps).

Other trials
------------

These changes were tried at the tree stage only, on scratch copies, and none
came close enough to route:

* The divider's gates marked as leaves of the tree, an option of the
  layout tool. The gates then drive their registers directly, with slews up
  to 1.26 ns and 138.8 ps of tree skew.
* One BUFx4 per register cluster behind the divider's gates, placed by
  ``insert_buffer`` before the tree. The builder keeps them and reports 20.3
  ps, but the spread at FF grows to 28.1 ps.
* Variant A with the divider's norm gate copied too: 32.3 ps.
* Variant A with ``-distance_between_buffers`` at 50 and 80 um: 28.3 and
  23.3 ps.
* The tree built without BUFx4: 24.2 ps on run Y's layout, 26.9 ps with
  variant A's copies.
* The layout tool's tree repair on the placed tree of variant A, judged by
  skew. The round was undone.
* The BUFx4 cells behind the divider's gates in the tree of run Y resized to
  BUFx8 after the tree. This lowers the divider's latest arrival by only 2.2
  ps, and some of its registers become the earliest.

Across these trials the builder's own figure ranged from 19.8 to 32.3 ps.
Each change to its input redraws the whole tree. The tree of run Y is the
best draw seen, and even that grows by about 12 ps once routed.

Not checked
-----------

Variant A was not run through equivalence, scan shift or sign-off, because
it misses the target. The copies share their enable and scan enable nets
with the original gate. In variant B the ECO stage buffered one copy's scan
enable for slew (413 ps against 320 ps) before it stopped. Variant B's
final stage and its timing after the ECO stage were not reached. Neither
variant was tried with other cluster sizes.

After these runs the flow of run Y was run again from the tree stage with
the stage script as before. It gave the same figures at every stage and the
same clock check (33.3 and 28.0 ps), so the builder draws the same tree for
the same input.

The miss stays in ``signoff/pending`` as ``top_clock_tree``. Copying the
divider's gates does not help unless the rest of the tree is balanced at
least as well as in run Y. The next step is control over the builder's
balance, or a change to the divider's branch made after the tree is built
that leaves the rest of the tree as drawn. The slices' lateness at FF in the
shallower trees also has to be dealt with.
