Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each finding below was fixed in the plan
and the specification. The last column names the test or run that covers it;
where that run has not been made yet, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 8 lanes with P = 80 and a matched-filter-to-first-step gap of 48,
       the passes of subcarrier n start at 0, 48, 128 and 208, and 128 is also
       the matched filter of n+2, so the Hermitian array is booked twice.
     - serious
     - Q ≡ P (mod II), with Q = P.
     - model schedule test; slice bench assertion on pass spacing;
       ``FIGURE subcarrier_cycles`` of the workload run
   * - R2
     - With P = Q = 112 the r0 write of the matched filter and the r read of
       an iteration meet every 64 cycles; with P = 80 the p write meets the
       next subcarrier's read. The receive writes and output reads had no
       schedule.
     - serious
     - An access table for each single-port memory and shared unit, all times
       distinct modulo II; outside requesters take free cycles behind a skid
       register.
     - ``model/schedule_table.csv`` checked by the model tests; wrapper
       assertions in every bench run
   * - R3
     - Nine PRBs of channel before the first complete subcarrier refill slot
       0 under PRB 0; likewise a long output stall or a receive pause.
     - serious
     - Ring-order slots with a sequence tag, freed after the last CG2 pass of
       the PRB; ``chan_tready`` low with no free slot.
     - bench runs ``chan_ahead``, ``eq_stall`` and ``rx_pause``
   * - R4
     - LANES = 6 takes 2 cycles a row, 128 cycles a subcarrier instead of
       85.3.
     - serious
     - Only LANES = 4 and 8 are built.
     - workload run prints ``lanes`` and ``subcarrier_cycles``; sign-off goal
       on their product
   * - R5
     - At 4 lanes a cap of P at 144 leaves only P = 96, below a loop latency
       of about 100 cycles that meets the bound.
     - medium
     - The bound applies to the measured latency; P is the smallest legal
       value at or above latency plus turnaround.
     - ``cg_iteration_cycles`` goal; four-lane case of the model schedule
       test
   * - R6
     - The kit's ``fakeram_256x128`` model ORs writes, so the 33rd subcarrier
       reads y(33) OR y(1); other models have wrong ports or are empty.
     - minor
     - The project's own models, named in the sign-off macro entries.
     - workload run (120 subcarriers, 10 PRBs) on RTL and netlists
   * - R7
     - A single σ² for the A-product (shift 24) and the norm (shift 2) puts D
       about 2^21 off the diagonal of A.
     - serious
     - σ² in both units, ``SIGMA2_A`` and ``SIGMA2_D``.
     - model test of D against the diagonal of A; bench runs with two σ²
       pairs
   * - R8
     - After an even number of settings writes the request toggle is 0, and
       a core reset alone leaves the core on σ² = 0 while the registers show
       other values.
     - serious
     - Each side synchronizes the other's reset; the APB side resends after
       either reset; the core ignores the request while the APB side is in
       reset; minimum reset length covers the synchronizer.
     - bench runs ``core_reset``, ``apb_reset``, ``both_resets`` and
       ``xfer_reset``
   * - R9
     - A σ² write with seven subcarriers in flight mixes old D with new σ²p.
     - serious
     - Settings are copied into the subcarrier's diagonal state at admission.
     - bench run ``sigma``: every subcarrier equals the model with exactly one
       of the two pairs
   * - R10
     - A gated bank whose enable is 0 at the first reset edge keeps its
       power-up value (or X).
     - serious
     - The gate's enable is ORed with the reset in ``cgd_clock_gate``.
     - four-state reset simulation; the sign-off command's gate-level runs
       from random and all-one starts, which pass at the top (run ``top_signoff``)
       and fail at the slice on a fault of that simulation (signoff/pending)
   * - R11
     - With ``scan_en`` held at 1 every ICG passes no edge in the timer, so a
       flat shift run reports clean without timing the scan paths.
     - serious
     - The flow's constraints and the sign-off's ``shift`` mode at both
       levels leave ``scan_en`` free; the flat timing script fails on any
       unclocked register.
     - flat timing in ``func`` and ``shift`` at SS and FF, with no unclocked
       register (run ``top_tree_and_grid``); the sign-off's ``shift`` mode at
       both levels (run ``signoff_release_1_3``)
   * - R12
     - Three register files side by side put two pin edges against a
       neighbour's blockage, so the pins have no access point.
     - serious
     - Every pin edge faces at least 10 um of open space toward its lanes.
     - floorplan check in CI; slice routed with no unrouted macro net
       (run ``slice_first_routed``)
   * - R13
     - With stock M5 straps the band's centre drops 17.7 mV (2.5%) against
       the slice's 1.0%.
     - serious
     - Widened or doubled M5 straps in the band, sized from a drop run; the
       top fed at bump areas.
     - sign-off IR: 1.71% on VDD at the top (run ``top_signoff``); at the
       slice 0.742% on a copy with 25 flops unscanned, since the slice's own
       run needs the simulation that fails there (signoff/pending)
   * - R14
     - 55 um of band has 859 M6 tracks and an outer slice's ports are 673
       wires; a global-route adjustment of 0.25 leaves 644.
     - minor
     - The slice port list stays at its width; the top uses at most 0.15 on
       M6 over the inner slices.
     - top global route with no M6 overflow over the inner slices: 673 and
       670 nets on 860 tracks (run ``top_tree_and_grid``)
   * - S1
     - After a core reset in mid-traffic the channel sender waits with PRB 8
       and the receive sender is inside PRB 1. Counting PRBs from zero on
       each stream pairs channel PRB 8 with samples of PRB 1 for good.
     - serious
     - Both input streams mark the first beat of a frame with tuser on the
       same PRB; after a core reset each stream discards beats until its
       mark.
     - bench run ``core_reset`` with the senders continuing mid-PRB

Release 1.1: the slice's supply across the M6 band
--------------------------------------------------

The changed plan (specification, "Floorplan and power of the slice" and the
top's "Power grid") was reviewed once against the requirements and those
sections alone, before the layout of release 1.1. Each finding below was
fixed in the plan or answered there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The slice is 2,581 M6 tracks high, so a third is 860, the band's
       size. The new pairs close 39 of them and leave the top 821 (31.8%),
       against the third that the requirements reserve for its buses.
     - serious
     - The band is widened by 1.28 um (20 tracks) at each edge for the
       slice's own wires and straps: 900 tracks, 860 of them free. The
       signal pins keep their places in the middle third.
     - ``make slice-check`` (straps and blockages over the widened band);
       the top's band report, 860 free tracks of 900 over both inner slices
       (run ``slice_band_supply``)
   * - G2
     - A wire's centre must stay 0.072 + 0.016 um from a 0.288 um strap, so
       a pair closes 0.848 um, 13 tracks, not 12; three close 39, not 36.
     - medium
     - Figures corrected; the top's band report counts free tracks from the
       pins' shapes with the wide spacing and a wire's half width.
     - top global route's band report (run ``slice_band_supply``)
   * - G3
     - At the first global route with the pairs, 665 and 661 nets crossed
       the inner slices' band, against 673 and 671 before: 8 and 10 outer
       slice nets crossed on M6 outside the band, between the slice's own
       M6 shapes, which the abstract leaves open.
     - medium
     - M6 over each slice outside the band is closed to the top's router;
       the band report also counts the nets that cross outside it.
     - 673 and 671 nets in the band, none outside (run
       ``slice_band_supply``)
   * - G4
     - The top's M7 pieces stood every 7.68 um. Over a register file the
       pin between two pieces carries about 0.45 mA per um; at M6's 0.38
       ohm per square that drops 4.4 mV along the pin, which neither level's
       analysis sees, since the slice takes its pins as ideal sources.
     - medium
     - Pieces on every M7 pair (1.92 um) within 36 um of each slice's macro
       side, over its register files; that drop falls about 16 times, to
       about 0.3 mV.
     - top grid stage (672 pieces); sign-off ``ir`` of both tops
   * - G5
     - The drop figures are taken at TT and 0.7 V, not at the slow corner.
     - none
     - No change: the requirements give 3% per rail with no corner, and
       the sign-off and the layout tool's analysis both take the workload's
       power at TT, the method that release 1.0 used. Switching power falls
       with the square of the supply, so the drop in percent changes little
       at 0.63 V.
     - sign-off ``power`` and ``ir``; ``make slice-power-drop``
   * - G6
     - The M7 pieces lie over 190 to 215 of the 673 band wires, each under
       M7 for 7% to 14% of its length, and no slew check had been run with
       them (the failing release 1.0 layout had 57%).
     - medium
     - The top's slew and capacitance are judged with the pieces in place.
     - sign-off ``electrical`` of ``cgd_top`` and ``cgd_top_eco`` (runs
       ``signoff_release_1_1``, ``signoff_release_1_1_rc2`` and
       ``signoff_release_1_1_rc3``)
   * - G7
     - The supply pins gain three M6 shapes a net, so a comparison of the
       ECO with the release 1.0 slice would fail on ``VDD`` and ``VSS``.
     - medium
     - The grid belongs to the frozen slice: release 1.1 rebuilds the frozen
       slice, and the ECO is made and compared on it.
     - ``make eco-check`` and the sign-off's ``frozen`` table of
       ``cgd_slice_eco`` (runs ``signoff_release_1_1``,
       ``signoff_release_1_1_rc2`` and ``signoff_release_1_1_rc3``)
   * - G8
     - The middle pair stands 0.144 um below the band's middle; one rail of
       the Hermitian file then drops 1.75 to 1.90 mV, not 1.7.
     - minor
     - The grid generator puts every pair on its own grid, 0.144 um below
       the asked place; the plan gives the pairs as drawn and the drop
       figures for them.
     - ``make slice-check`` (pairs at 63.576, 82.476 and 101.376 um)
   * - G9
     - The register file has 44 ``VSS`` stripes, not 45; the files reach
       13.2 um into the band as first drawn (13.7 um from the edge pair);
       the technology LEF gives no widest strap on M9.
     - minor
     - Text corrected.
     - none needed

Release 1.2: cell recovery in the layout
----------------------------------------

The plan for release 1.2 (specification, "Cell counts", "Design for test" and
the slice's "Scan") was reviewed once against the requirements and those
sections, with the flow scripts that carry it out, before the release's
layouts were built. Each finding below was fixed in the plan or the flow, or
answered there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Without padding at the slice's tree stage, the slice's hold at FF
       falls from 9.1 ps to about 7 ps by the layout's extraction, and an
       earlier run had found flat timing 7 to 10 ps worse than the level's
       own figure on ``scan_en``'s ends. Flat hold could then fail, and only
       ``make signoff`` would show it.
     - serious
     - Flat timing is run on the new layouts in both modes before the
       release's sign-off. On the release's layout it read +3.1 ps of hold at
       SS and +6.5 ps at FF in ``func``, against release 1.1's +6.4 and
       +2.8 ps, and the slice's own sign-off read +6.2 ps against +8.9 ps.
     - ``make top-flat-timing`` (run ``cell_recovery``); the sign-off's
       flat timing (run ``signoff_release_1_2``)
   * - H2
     - The ECO on the frozen slice keeps its own hold repair, which pads
       narrow ends and may not use the delay cells. In release 1.1 it added
       1,007 cells, and the check of the cell count reads only the frozen
       slice and the top.
     - serious
     - The ECO keeps its script, as the release asks. The limit of 345,000
       binds the frozen design, and ``make cells-check`` also prints the ECO
       slice's and the top around it as notes; the sign-off record gives the
       ECO's growth by cause.
     - ``make eco-check`` and the record of run ``signoff_release_1_2``
   * - H3
     - The top's share of 105,000 had no margin, and the top already held
       105,253 cells after its tree stage, before global route and the ECO
       rounds.
     - serious
     - The shares are set from the measured counts of the full layouts: at
       most 59,750 a slice and 106,000 in the top, 345,000 in all.
     - ``make cells-check``
   * - H4
     - Leaves ordered by their flops' mean place in the stitch join links
       that are longer than before: 5 slice links over 30 um became 98, and
       the longest top link grew from 107 to 126 um. Long links load QN nets
       that also carry functional data.
     - medium
     - The stage now reports the links' total and longest length: on the
       release's layouts 21,756 to 24,434 um in the slice (longest 28.0 to
       98.4 um) and 68,760 to 78,086 um in the top (129.9 to 193.1 um). A
       nearest-first order halved the top's total link length (68,760 to
       34,777 um) but needed 222 more hold cells in the top and about 95 more
       in each slice, so the stitch order stays. The longest links are held
       by the sign-off's slew and capacitance checks.
     - the tree stage's ``SCAN REORDER`` lines; sign-off ``electrical``
       (run ``signoff_release_1_2``)
   * - H5
     - The top's clock skew met its limit in release 1.1 by 1.2 ps, after the
       routed tree had been balanced for that layout alone. A new placement
       and netlist build a new tree.
     - medium
     - The top's clock check is an acceptance step of every trial. It failed
       on the first full layout of the release (30.1 ps at SS, 39.7 ps at FF,
       and the outer slices' registers 22 to 28 ps after the top's), which
       led to the change in the specification's "Clock trees" (run
       ``top_clock_outer_slices``): 27.6 and 25.9 ps on the release's layout.
     - ``make top-clock-check`` in CI
   * - H6
     - The plan gives no figure for power, though some changes add load
       (longer links, the slice's slew cells after legal placement).
     - medium
     - The sign-off record has a before-and-after table of power at TT at
       every level, with slack, skew and cells.
     - sign-off ``power`` (run ``signoff_release_1_2``)
   * - H7
     - The growth table's rows do not add up to the cells as placed (the
       synthesized cells that the repair removes or rebuilds are missing),
       the top's repair cells by net class include the 458 cells of the
       scan-enable tree, and the links between leaves were quoted from two
       different layouts.
     - minor
     - Rows and notes corrected, and every figure is taken from the
       layouts of one run.
     - run ``cell_recovery``

Release 1.2: power and timing after the recovery
------------------------------------------------

The changes that close the top's setup and flat timing after the cell
recovery (specification, "Power and timing after the recovery") and the
slice's tree trial were reviewed once against the requirements, with their
scripts, before the release's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The tree's skew limit and slew aim are options of the layout tool's
       own tree builder, and the layout scripts passed them directly.
     - serious
     - Both stand in the layout hooks (``build_clock_tree_within``, and the
       skew limit as an argument of ``build_clock_tree_cloning_gates``); the
       trees are the same.
     - the slice's and the top's tree stages (run ``top_closure_1_2``)
   * - J2
     - The slice's faster tree moves the slices' registers against the
       top's, and the top was first judged on the slice's old views.
     - serious
     - The top was built again on the new views, failed its clock check and
       setup, and the slice kept its tree. The top's stages now depend on
       the slice's view files.
     - run ``slice_clock_slew``; ``make top-clock-check``
   * - J3
     - The flavour swap ran after the larger hold uncertainties of the ends
       behind the slices and the stream inputs had been lifted, so it could
       take back the margin that those ends were repaired for. It could also
       give a hold cell a barred SLVT master.
     - serious
     - The swap runs before the uncertainties are lifted, and leaves hold
       cells and masters that the flow bars alone.
     - flat timing in both modes (run ``top_closure_1_2``)
   * - J4
     - A clock gate's pin in the stream inputs' list carries its hold
       uncertainty to every register behind the gate, which the stream
       inputs do not feed.
     - medium
     - Clock gates are left out of the list: 177 cells in the first ECO
       round instead of 260.
     - the ECO stage's log (run ``top_closure_1_2``)
   * - J5
     - The APB outputs' 6.5 ns budget holds in the layout stages only
       because flat timing reads the constraints without the layout's
       settings; the flow's own checks read it too.
     - medium
     - The constraints take the budget only where the layout's settings set
       it and the tree is built, and flat timing's ``shift`` figure is read
       against sign-off's 3 ns budgets (+3,612.0 ps, against the sign-off's
       own shift slack).
     - ``make top-flat-timing``; the sign-off's ``slack`` in ``shift``
   * - J6
     - The top around the ECO slice skipped the flavour swap without a
       reason.
     - minor
     - It runs there too; the frozen table allows sizes. Its five paths
       under 20 ps had no cell left to change. The table failed instead on
       15 cells that the ECO rounds had resized and the legalizer moved,
       which its except list now names.
     - sign-off ``frozen`` of ``cgd_top_eco`` (run
       ``signoff_release_1_2_rc2``)

Release 1.3: frame pairing after a core reset
---------------------------------------------

The pairing of the input streams on frame numbers changes the interface, so
it was reviewed against the requirements, the interface's sections on the
streams, frames and resets, and the RTL, by cases run in the top testbench
with frames of one PRB.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Two core resets before the streams pair, the receive sender idle: the
       channel stream filled the ring after the first, stood 16 frames ahead
       after the second, and the 5-bit comparison paired receive frame 22
       with channel frame 54.
     - serious
     - Until the pairing the channel stream fills the ring with its first
       frame only and holds the next frame's mark, so each reset before the
       pairing adds at most two frames to its lead; the interface states the
       bound (three such resets in a row).
     - run ``frame_two_resets``
   * - K2
     - With the receive sender ahead, a restart of the channel stream cleared
       the ring while it already held the receive stream's frame, or while
       its mark sat in the port register, and a frame that both senders sent
       after the reset was lost.
     - serious
     - The ring holds one frame before the pairing, and a restart keeps the
       port register, whose held mark is judged again and taken as the new
       PRB 0 when it is not older.
     - run ``frame_restart_mark``
   * - K3
     - The receive stream holds its mark with ``rx_tready`` low until the
       channel reaches that frame; a sender behind the five-beat FIFO that the
       interface sized for paired operation would overflow it.
     - medium
     - The interface scopes the FIFO rule to paired operation and states that
       the receive sender must wait without losing beats while its mark is
       held.
     - the interface, sections "Receive stream" and "Frames"
   * - K4
     - A mark taken in the cycle after a restart, before the slot was
       acquired again, fired the ``beat_has_slot`` assertion; the data path
       was right.
     - minor
     - The assertion allows the slot that is acquired in the same cycle.
     - run ``frame_restart_mark``
   * - K5
     - The interface said ``rx_tready`` is high at most every other cycle
       before the pairing; with ``rx_tvalid`` low it stays high.
     - minor
     - It now says that the port accepts at most one beat in two cycles.
     - the interface, section "Receive stream"
