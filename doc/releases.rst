Morpeth-CGD releases
====================

A release of Morpeth-CGD is one commit of the design, with one ``make signoff``
on a clean clone of that commit behind its figures. Every release stays
buildable: ``make signoff`` on a checkout of its commit rebuilds every level,
the ECO included, and signs each off again. Release 1.0 is rebuilt from commit
552d8ae, release 1.1 from commit 5e1f042, release 1.2 from commit 7918da6 and
release 1.3 from commit c6f418b.

Release 1.3
-----------

Release 1.3 is commit c6f418b. Its sign-off figures come from run
``signoff_release_1_3``: one ``make signoff`` on a clean clone of commit
498115d, with the locked limits beside it. Both top runs failed one item of
``sdc`` (the budget of ``scan_en``, now free in ``shift``) and both top scan
shifts lacked a model of one clock gate; the clone was brought to commit
c6f418b, which adds the budget, the model, the listed-miss judgement of the
top's clock check, the except list of the top around the ECO slice and
documents, and those four steps were repeated there on the same layouts. The
same clone wrote the hand-off views (``make handoff``).

Release 1.3 mends two faults of release 1.2, in the RTL and the constraints,
and lays the top out again; the slices and the ECO slice are unchanged.

* After a core reset the two input streams pair on a frame number.
  ``chan_tuser`` and ``rx_tuser`` are 6 bits: [0] marks a frame's first beat
  as before and [5:1] carry the frame number modulo 32. Each stream had synced
  on its own first mark, so a mark that moved before the reset on one stream
  and after it on the other paired one frame's subcarriers with the next
  frame's channel until the next reset. A review of the mend found two more
  ways to lose or mispair a frame (design review, K1 to K5); before the
  pairing the channel port now fills the ring with one frame and holds the
  next frame's mark, and a restart judges a held mark again. Eight frame runs
  cover the cases (verification, test plan).
* The ``shift`` mode at both levels leaves ``scan_en`` free. Held at 1 by case
  analysis it stopped the clock at every kit clock gate, so the sign-off's
  shift timing and the hand-off's shift SDC left every register behind a gate
  untimed.
* The top's placement repairs setup without threshold swaps, which on the new
  netlist had moved 42,497 cells to SLVT for no later gain, and the ECO
  stage's clock balance counts the memories and the slices as the clock check
  does (run ``top_frame_pairing``).
* The scan reorder after the clock tree moves a chain's tail only through
  buffers that feed nothing else. On the new layout it had moved the
  functional loads of a shared buffer, and a first clean sign-off failed
  equivalence at the top.

The slices and the ECO slice are SIGNOFF PASS. Both tops are OPEN on the ``drc`` tool row alone, as in release 1.2, with the top's setup at +8.3 ps (release 1.2 +22.9 ps) and the top around the ECO slice's at +8.9 ps. The top's
clock check misses its 30 ps limit, at 30.8 ps at SS and 35.1 ps at FF; the
balance has no late branch left that it may speed up, and delaying the early
branches made the routed skew worse. The top places 102,959 cells, 27.4% of
them SLVT, against release 1.2's 105,389.

Release 1.2
-----------

Release 1.2 is commit 7918da6. Its sign-off figures come from run
``signoff_release_1_2_rc2``: one ``make signoff`` on a clean clone of commit
43f379d, with the locked limits beside it, after which the clone was brought to
7918da6, which adds only the except list of the top around the ECO slice's
frozen table, and that run was repeated on the same layouts. The same clone
wrote the hand-off views (``make handoff``). The RTL, the testbench, the outlines, pins, macro
places, power grids, the M6 band, the clocks and the sign-off constraints are
those of release 1.1.

Release 1.2 recovers in the layout the cells that release 1.1's layout added
to the synthesized netlists: 343,585 cells as placed, against 367,720, within
the plan's 345,000 (specification, "Cell counts"; run ``cell_recovery``).

* The scan chains are ordered again once the clock tree is built. Each chain
  keeps its flops, ports and length, and its flops follow each other leaf by
  leaf, so that only 419 of the slice's 7,839 links and 1,333 of the top's
  14,440 join two leaves, against 3,538 and 10,467 as stitched. A link has no
  logic, so each link between leaves had needed the tree's skew as delay.
* Hold repair alone may use the kit's delay cells (HB1 to HB4), one of which
  replaces a string of two or three buffers, and the slice repairs only the
  ends that miss its margin. Hold cells fell from 2,473 to 242 in the slice
  and from 15,650 to 2,528 in the top.
* The slice's global placements keep no repair, and the repair after legal
  placement works on settled wires: 1,137 setup and slew cells against 2,213.
  The top keeps its second placement's repair, which buffers its long nets
  better than the later repair.
* The six register files' 384 write-mask pins, which synthesis ties high,
  share one tie cell per 16 pins: 40 tie cells a slice against 400.
* The top's clock tree delays every other branch of the cell where the
  slices' branches part by one BUFx2, and the ECO stage gives the outer
  slices' leaf buffers the faster flavour. Without that, the new tree left the
  outer slices' registers 22 to 28 ps after the top's and the skew at 39.7 ps
  at FF (run ``top_clock_outer_slices``).
* An ECO round that changes no cell is taken back before the detailed
  router runs, and the top around the ECO slice keeps the top's clock tree,
  which its frozen table holds.

The first candidate (commit 5fc7386, run ``signoff_release_1_2``) left the
top's setup at +15.3 ps and flat timing in ``shift`` at +3,326.8 ps, 5.1 and
159.6 ps below release 1.1's. Three changes in the top's layout closed them
(specification, "Power and timing after the recovery"; run
``top_closure_1_2``):

* From the clock tree on, the layout gives the APB outputs 6.5 ns, so that the
  combinational read path from ``paddr`` to ``prdata`` is sized. Sign-off and
  flat timing keep the 3 ns budgets.
* The ECO stage gives the slowest cell of each path under 20 ps the SLVT cell
  of the same outline, where the hold through it keeps 10 ps (235 cells).
* The registers behind the stream inputs are repaired with the hierarchy's
  offset limit of 20 ps added to their hold uncertainty, because flat timing
  takes the port budgets from the mean over every register of the die.

The slices and the ECO slice are SIGNOFF PASS, and both tops are OPEN on the
``drc`` tool row alone, as in release 1.1. Release 1.2 misses one of its aims:
the slice's power at TT is 90.124 mW and the ECO slice's 90.342 mW, against
89.999 and 90.265 mW. The recovered repair cells saved 1.0 mW of the slice's,
but the logic's switching on the new placement and a clock tree with 36 more
buffers added as much. A tree aimed at 48 ps of slew saved 0.5 mW, but it
reaches the slice's registers 13 ps sooner, and the top built on those views
failed its clock check (run ``slice_clock_slew``). The top's power fell from
420.733 to 419.029 mW.

Release 1.1
-----------

Release 1.1 is commit 5e1f042. Its sign-off figures come from run
``signoff_release_1_1_rc3``: one ``make signoff`` on a clean clone of commit
5e1f042, with the locked limits beside it, in 114 minutes. The same clone
wrote the hand-off views (``make handoff``), and their manifest names 5e1f042.
The commits after 5e1f042 change documents, records and pending rows only.

Two earlier candidates signed off the same slices. Run
``signoff_release_1_1`` on commit be55e9c left the top's clock skew at
53.5 ps, and run ``signoff_release_1_1_rc2`` on commit 724abc7 left it at
36.5 ps.

What changed from release 1.0, and why:

* The slice's supply across its M6 band. In release 1.0 the band had no M6
  strap, and the two register files that reach 13.7 um into it were fed along
  M5 alone. The layout tool's analysis read 1.90% at their supply pins, and
  the slice's share with the top's was over 3% per rail. The slice now has
  three pairs of M6 supply straps across the band, 18.9 um apart, and the band
  is widened by 20 tracks at each edge, so that 860 tracks stay free for the
  top's buses as before. The top feeds the new pins by short M7 pieces from
  M8 and keeps its wires in the band. The plan, the three ways weighed and
  the choice are in the specification ("Floorplan and power of the slice",
  "Drop in the band"). The review of the changed plan is in the design review
  ("Release 1.1: the slice's supply across the M6 band", G1 to G9), and the
  trials are in run ``slice_band_supply``.
* The layout tool's drop of the slice now reads 0.605% and 0.518%
  (``make slice-power-drop``, against 1.895% and 1.584%), and the sign-off
  0.544% and 0.457% (against 0.757% and 0.785%).
* The ECO is made on the new frozen slice with the same patch. Its setup
  repair may now rebuild the new cones' logic, since sizing and buffering
  alone left them 25 ps short on the new slice (run ``slice_band_supply``).
  The ECO slice signs off at 26.3 ps of setup, against 12.4 ps.
* The top's strip keeps its frozen width of 252.288 um. The top's synthesis
  follows the slices' timing views, and with the new views the floorplan's
  formula would have widened the die past its locked area (run
  ``slice_band_supply``).
* The top's clock tree is balanced for its sinks alone. Built as in release
  1.0, with skew put in on purpose for the data paths, it came out at 53.5 ps
  around the new netlist. Balanced for its sinks it read 36.5 ps at SS and
  30.7 ps at FF (run ``top_clock_skew_6``).
* The top's ECO stage balances the routed tree once more. The leaf buffers
  of late branches get the faster threshold flavour of the same cell, which
  has the same outline and pins, so no wire moves. 52 buffers changed, and
  the skew is now 28.8 ps at SS and 27.6 ps at FF, within the 30 ps limit
  that release 1.0 missed at 36.8 ps (run ``top_clock_skew_7``). The top's
  setup at sign-off rose from the second candidate's +16.4 ps to +20.4 ps.
* The top's ECO rounds are trials, each taken back if it leaves a new or
  deeper miss (a round that repaired nothing had rerouted 3,400 nets and left
  a path 3.6 ps short). They repair the registers behind the slices' outputs
  with 7 ps more hold uncertainty, because the sign-off read hold there up to
  8.4 ps tighter than the layout's own extraction (run ``top_clock_skew_6``).
* The slice's GDS view draws the register files' LEF pins, so that the top's
  GDS holds metal wherever the slice's wires and vias end (run
  ``drc_view_pins``).
* The RTL did not change.

Release 1.0
-----------

Release 1.0 is commit 552d8ae, with the figures of run ``signoff_clean`` and
its documents up to commit 5c5cfa7. On a clean clone its ``make signoff``
took 114 minutes. Where its figures differ from those of release 1.1, they are
given in brackets in the README's table of targets. It missed the 30 ps limit
on the top's clock skew at 36.8 ps, and its slice was fed across the M6 band
along M5 alone (see "Release 1.1" above).

The RTL was frozen at commit 6087461, at full size (LANES = 8), before this
release (specification, "RTL freeze"). After the freeze, two things changed
on the slice: its checks of the top's rules (commit aba5e8e) and its bench,
which now drives its pins after the sampling edge (commit ebd2f29). The
synthesized slice did not change.
