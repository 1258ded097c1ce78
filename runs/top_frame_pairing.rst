Top layout on the frame-pairing netlist
=======================================

The frame pairing after a core reset adds about 200 cells to the top's
synthesis (91,080 against 90,881) and five pins a stream. The slices are
unchanged, and the top was laid out again from synthesis with release 1.2's
flow. Every trial below ran from synthesis or from the stage named, with 5 or
8 threads, in a worktree of its own; the figures are the flow's own, the clock
check's (``make top-clock-check``), ``make cells-check``'s and the sign-off's
slack group (``signoff run signoff/cgd_top.toml --only slack``).

Cause
-----

The first layout placed 107,176 top cells, over the top's share of 106,000,
31.2% of them SLVT, and read 35.8 ps of clock skew at SS. Its stage logs
against release 1.2's, rebuilt on the same machine:

.. code-block:: text

   release 1.2  7_place  0 | ... | -262.074 |  ...  u_cg.u_scale.m0_mantissa[82]
                         35f | ... |  -59.547 | ...
                RSZ-0051 Resized 37904 instances: 6743 up, 0 up match, 9781 down, 21380 VT
                FIGURES 7_place setup_wns_ps -43.9 ... cells 106194
   frame pairing 7_place 0 | ... | -161.158 |  ...  u_slice3/dl_data[102]
                         7r | ... |   36.940 | ...
                RSZ-0051 Resized 64702 instances: 11281 up, 0 up match, 10924 down, 42497 VT
                FIGURES 7_place setup_wns_ps 41.6 ... cells 106806

The placement's setup repair works on ideal clocks. On release 1.2's netlist
it stalled at -59.5 ps in the scaling unit and left the rest to the tree
stage; on the new netlist it met its margin after four passes and went on to
+41.6 ps, moving 42,497 cells to SLVT. The tree stage's repair then started
from a placement that no later stage needs, and the top ended with 1,787 more
cells than release 1.2. Taking the margin from 10 to 0 ps left 106,463 cells,
still over the share.

The skew came from the ECO stage's balance, which counted registers only. The
clock check also counts the six memories at their pins and each slice at its
pin plus its model's insertion, and the late ends were a state memory and a y
buffer at SS, and the outer slices at FF. Once the balance counted the same
sinks, the fast corner stood at 30.0 ps with the outer slices last, their leaf
buffers already fast, and no late branch it could take down.

Fix
---

* The top's placement repairs setup without swapping threshold voltages (a
  layout hook); the tree and ECO stages still do.
* The balance counts every sink of the clock check (the slice model's
  procedures now live in ``flow/clock_model.tcl`` for both).
* Where no late branch can come down and a corner is still over the target,
  each leaf buffer whose sinks are all earlier than the mean at both corners
  takes the next smaller drive of the tree's buffers in the first ECO round,
  which places it and routes it again.
* The balance aims 4 ps inside the 30 ps limit, not 2: with a 28 ps target the
  stage read 26.9 ps at FF and the clock check on the final extraction
  29.7 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - top cells, SLVT
     - flow final: setup / hold SS / hold FF (ps)
     - clock skew SS / FF (ps)
     - sign-off setup SS / hold FF (ps)
   * - release 1.2 (flow figures rebuilt here; skew and sign-off from run
       ``signoff_release_1_2_rc2``)
     - 105,389, 22.6%
     - +20.0 / +19.7 / +4.7
     - 29.2 / 25.3
     - +22.9 / +3.8
   * - first layout, release 1.2's flow
     - 107,176, 31.2%
     - -0.4 / +18.2 / +5.0
     - 35.8 / 29.6
     - +11.1 / +1.7
   * - placement margin 0 ps
     - 106,463, 31.9%
     - +19.0 / +13.2 / +4.2
     - 37.9 / 37.7
     - not run
   * - placement without threshold swaps
     - 105,282, 33.6%
     - +13.1 / +14.6 / +4.1
     - 28.4 / 31.9
     - not run
   * - as above, balance on every sink, target 28 ps
     - 105,283, 33.6%
     - +12.9 / +14.5 / +4.8 (one leaf BUFx8 to BUFx4)
     - 25.0 / 29.7
     - +17.9 / +4.5
   * - as above, target 26 ps (kept)
     - 105,246, 33.7%
     - +12.9 / +16.3 / +4.9 (four leaves BUFx8 to BUFx4)
     - 24.9 / 28.6
     - +17.7 / +4.6

On the kept layout the worst setup path at SS runs in the scaling unit
(``u_cg.u_scale.m2_fine[5][2]`` to ``u_cg.scale_word[167]``) and the worst
hold at FF from ``u_sched.ysmp_data[203]`` to ``u_dl.sched_data[203]``. In
``shift``, which now leaves ``scan_en`` free, setup reads +6,040 ps (``scan_en``
to ``u_slice3/scan_en``) and hold is the functional figure. The top around the
ECO slice changed no cell in its ECO rounds on that layout, so its frozen
except list is empty.

Not checked here: the sign-off's other groups and the project's other checks
on the trials; the clean sign-off of the release runs them all.
