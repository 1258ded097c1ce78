Top layout on the frame-pairing netlist
=======================================

The frame pairing after a core reset adds about 200 cells to the top's
synthesis and five pins a stream. The slices are unchanged, and the top was
laid out again from synthesis, first on the pairing as first built (commit
19a9247) and then on the pairing after its review (commit 59ab020). Every
trial ran from synthesis or from the stage named, in a worktree of its own;
the figures are the flow's own, the clock check's (``make top-clock-check``),
``make cells-check``'s and the sign-off's slack group (``signoff run
signoff/cgd_top.toml --only slack``).

Cells and SLVT
--------------

The first layout placed 107,176 top cells, over the top's share of 106,000,
31.2% of them SLVT, and read 35.8 ps of clock skew at SS. Its placement log
against release 1.2's, rebuilt on the same machine:

.. code-block:: text

   release 1.2    7_place  0 | ... | -262.074 | ... u_cg.u_scale.m0_mantissa[82]
                          35f | ... |  -59.547 | ...
                  RSZ-0051 Resized 37904 instances: 6743 up, 0 up match, 9781 down, 21380 VT
                  FIGURES 7_place setup_wns_ps -43.9 ... cells 106194
   frame pairing  7_place  0 | ... | -161.158 | ... u_slice3/dl_data[102]
                           7r | ... |   36.940 | ...
                  RSZ-0051 Resized 64702 instances: 11281 up, 0 up match, 10924 down, 42497 VT
                  FIGURES 7_place setup_wns_ps 41.6 ... cells 106806

The placement's setup repair works on ideal clocks. On release 1.2's netlist
it stalled at -59.5 ps in the scaling unit and left the rest to the tree
stage; on the new netlist it met its margin and went on to +41.6 ps, moving
42,497 cells to SLVT that no later stage needs. A margin of 0 ps instead of
10 still left 106,463 cells. The placement now repairs without threshold
swaps, which the tree and ECO stages still make.

Clock skew
----------

The ECO stage's balance counted registers only, while the clock check also
counts the six memories at their pins and each slice at its pin plus its
model's insertion. It now counts the same sinks, and aims 4 ps inside the
limit, because the check on the final extraction read the fast corner 2.8 ps
above the stage's own figure.

On the reviewed netlist the tree came out with 42.1 ps at SS and 42.5 ps at FF
before the balance. Speeding the late branches brought it to 30.8 and 34.8 ps
in the stage's own measure; the early ends are the gated banks of the CG
engine's state memory reads (``u_cg.u_mem_p.read_data``) and the uplink's
reduce registers, and at FF the outer slices stay last with their leaf
buffers already fast. Two ways of delaying the early branches were tried and
dropped, because both move pins, and the ECO round that placed and routed the
changed clock nets again left the skew worse, not better:

.. code-block:: text

   ECO round 0: 97 BUFx2_ASAP7_75t_L before 97 early branches of the clock tree
   ECO round 0: worst skew 39.1 ps to 52.8 ps
   ECO round 0: taken back, skew 39.1 ps to 52.8 ps

   CLOCK BALANCE clk early pass 1: 40 of 76 leaf buffers take a smaller drive, worst skew 37.8 ps
   CLOCK BALANCE clk pass 1 slow: 389.0 to 440.5 ps, mean 412.5 ps, skew 51.6 ps   (after the rounds)
   CLOCK BALANCE clk pass 1 fast: 224.1 to 268.9 ps, mean 243.5 ps, skew 44.8 ps

The top is therefore released with its clock check failing: 30.8 ps at SS and
35.1 ps at FF (``flow/listed_misses.txt``). Every slice stays within 20 ps of
the top's registers at both corners.

Equivalence
-----------

The clean sign-off of commit d4434e9 failed ``equiv``, ``rtl`` and ``gatesim``
at the top: 80 registers of the CG engine did not match the synthesized
netlist, and the gate-level bench read wrong values from the first output.
Netlists written after each step of that layout:

.. code-block:: text

   7_place                          EQUIVALENT
   after the tree and scan reorder  NOT-EQUIVALENT
   8_cts, 10_eco                    NOT-EQUIVALENT

The reorder moved each chain's tail, the first term on the last flop's QN net
through which ``scan_out`` is reached, to the new last flop. On this layout
that term was the input of a buffer that repair had shared between the scan
path and functional loads, which then moved with it. The tail is now found
from the port backwards, through buffers that feed nothing else; the reviewed
netlist's final top is equivalent (``make top-equiv``).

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
   * - first netlist, release 1.2's flow
     - 107,176, 31.2%
     - -0.4 / +18.2 / +5.0
     - 35.8 / 29.6
     - +11.1 / +1.7
   * - first netlist, placement margin 0 ps
     - 106,463, 31.9%
     - +19.0 / +13.2 / +4.2
     - 37.9 / 37.7
     - not run
   * - first netlist, placement without threshold swaps
     - 105,282, 33.6%
     - +13.1 / +14.6 / +4.1
     - 28.4 / 31.9
     - not run
   * - as above, balance on every sink, four smaller leaf drives
     - 105,246, 33.7%
     - +12.9 / +16.3 / +4.9
     - 24.9 / 28.6
     - +17.7 / +4.6; not equivalent (scan reorder)
   * - reviewed netlist, 184 smaller leaf drives, chosen without timing
     - not read
     - +0.6 / +7.5 / +2.5
     - 36.7 / 39.9
     - not run
   * - reviewed netlist, delay buffers on early branches
     - not read
     - +5.0 / +13.9 / +3.6
     - 30.1 / 39.1 in the stage's measure (the delay round taken back)
     - not run
   * - reviewed netlist, 40 smaller leaf drives, timed in a trial
     - not read
     - +9.6 / +10.6 / +3.1
     - 37.6 / 38.1
     - not run
   * - reviewed netlist, late branches only, reorder mended (kept)
     - see run ``signoff_release_1_3``
     - +10.5 / +13.9 / +3.1
     - 30.8 / 35.1
     - see run ``signoff_release_1_3``

Not checked here: the sign-off's other groups and the project's other checks
on the trials; the clean sign-off of the release runs them all.
