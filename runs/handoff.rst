Hand-off views for chip integration (run ``handoff``)
=====================================================

``make handoff`` gathers the views that chip integration takes for both
designs, the frozen one and the ECO, into ``build/handoff/frozen`` and
``build/handoff/eco``, reads each of them back in a fresh session and writes
one manifest, ``build/handoff/manifest.rst`` (and ``manifest.json``). Nothing
under ``build/handoff`` is committed. The rules are in ``flow/handoff.mk`` and
the scripts in ``flow/handoff/``.

The target first runs the layout steps that the sign-off build runs for these
views (``slice-final``, ``slice-views``, ``top-final``, ``eco-layout``,
``eco-views``, ``top-eco-final``) and the ECO's frozen-layout check
(``eco-check``), whose output goes with the ECO's files. It then copies or
writes the views, runs the three read-backs and writes the manifest.

Views
-----

Each level's views lie in a folder of its own (``cgd_slice/``, ``cgd_top/``),
under the names that the top's settings expect of a slice folder, so that
``SLICE_DIR`` can point at it. Sizes are those of run ``handoff`` on the
frozen design. The ECO's differ by a few percent.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - file
     - from
     - bytes
   * - slice
     - GDS
     - ``cgd_slice.gds``
     - ``build/cgd_slice/final.gds`` (``slice-final``)
     - 103,993,670
   * - slice
     - LEF abstract
     - ``cgd_slice.lef``
     - ``build/cgd_slice/cgd_slice.lef`` (``slice-views``)
     - 1,822,520
   * - slice
     - Liberty at SS, TT and FF
     - ``cgd_slice_SS.lib`` and the others
     - the per-corner timing models (``slice-views``)
     - 1,776,593 at SS
   * - slice
     - Verilog netlist
     - ``cgd_slice.v``
     - ``build/cgd_slice/11_final.v``
     - 15,971,989
   * - slice
     - SPEF at SS, TT and FF
     - ``cgd_slice_SS.spef`` and the others
     - written from ``11_final.odb``
     - 72,332,685 each
   * - slice
     - SDC of func and shift
     - ``cgd_slice_func.sdc``, ``cgd_slice_shift.sdc``
     - written from the mode files on ``11_final.odb``
     - 285,534 (func)
   * - top
     - merged GDS
     - ``cgd_top.gds``
     - ``build/cgd_top/final.gds`` (``top-final``)
     - 302,826,606
   * - top
     - Verilog netlist with four ``cgd_slice`` instances
     - ``cgd_top.v``
     - ``build/cgd_top/11_final.v``
     - 21,882,045
   * - top
     - SPEF at SS, TT and FF
     - ``cgd_top_SS.spef`` and the others
     - written from ``11_final.odb``
     - 219,103,646 each
   * - top
     - SDC of func and shift
     - ``cgd_top_func.sdc``, ``cgd_top_shift.sdc``
     - written from the mode files on ``11_final.odb``
     - 172,120 (func)
   * - both
     - port budgets
     - ``budgets.csv``, ``budgets.rst``
     - ``flow/handoff/budgets.py``
     - 3,641
   * - ECO
     - patches, script and frozen check
     - ``eco/eco/``
     - ``eco/*`` and the output of ``eco-check``
     - 27,203

SPEF and SDC
~~~~~~~~~~~~

The corners are those of the slice's timing views (SS, TT and FF, from
``corner_libs`` in the platform settings). The kit's extraction rules hold a
single model. ``flow/handoff/parasitics.tcl`` therefore extracts once and
writes the same parasitics under each corner's name, and the three files of a
level are equal. The script fails on rules with more than one model, which would need a map of
corners to models. It does not source ``setRC.tcl`` again, because in a session
without Liberty that file's via values count as ohms rather than kilohms and
replace the database's 17.2 ohm at V1 by 0.0172. The session prints each cut
layer's resistance and fails below 1 ohm. Run on a copy of the slice database
with ``setRC.tcl`` applied that way, it stopped as it should:

.. code-block:: text

   VIA V1 0.02 ohm
   Error: parasitics.tcl, 24 cut layer V1 has 0.0172 ohm in build/handoff/spoiled/slice_rc.odb

The SDC of each mode is the sign-off mode file read by the layout tool on the
routed database with the hand-off's own SPEF, behind the tree, one session a
mode, and written out with ``write_sdc``. The written file holds plain numbers
in ps and fF, and each port delay names the register clock pin that stands for
the mean clock arrival, so it needs neither ``/opt/signoff/sdc.tcl`` nor the
project's base SDC, but it needs the netlist. On the earlier top layout, the
hand-off's extraction held 305.1 pF of net capacitance where the top's
sign-off parasitics held 283.2 pF.

Budgets
~~~~~~~

``flow/handoff/budgets.py`` reads every ``[[timing.port]]`` budget from the
sign-off configuration with the files it includes, and takes each port's
clock from the written SDC of each mode. A budget given as a share of the
period is shown in ns of that clock, so the top's ``scan_in*`` budget in func
splits into two rows:

.. code-block:: text

   cgd_top,scan_in*,input,func,clk,0.709,0,0.0709,0 to 10% of the period,,,39,scan_in[38:0]
   cgd_top,scan_in*,input,func,pclk,10,0,1,0 to 10% of the period,,,1,scan_in[39]

Each design has 48 budget rows, 12 for the slice (``dl_*``, ``rst_n``,
``ul_*`` and the scan ports) and 36 for the top (streams, tready lines, APB and
scan), with the drivers and loads and the reference pin of each clock and mode
in the same file.

Abstract check
--------------

The band on M6 must stay open in the abstract, because the top routes its
buses across the slices there. The slice's own M6 shapes are obstructions
outside it. ``flow/handoff/check_abstract.py`` takes the band layer, the band's
shares of the height and the pin layer from the slice's settings, and fails
where an M6 obstruction or supply shape enters the band, where M6 has no
obstruction at all, or where a signal pin has a shape off M4 or outside the
band. The LEF is copied only when the check passes.

.. code-block:: text

   ABSTRACT PASS: cgd_slice 105.84 x 165.24 um, 673 signal pins on M4 in the band
     (55.08 to 110.16 um), M6 open there with 922 obstruction shapes and 40 supply shapes outside

The ECO abstract passes with 849 obstruction shapes. Every ``make handoff``
also runs the check on a copy of the frozen LEF with ``clk`` moved to M5 and an
M6 rectangle in the band, which must fail:

.. code-block:: text

   FAULT pin clk has a shape on M5
   FAULT M6 shape (10.0 60.0 20.0 61.0) lies in the band
   ABSTRACT FAIL: 2 faults in build/handoff/spoiled/cgd_slice.lef

Read-backs
----------

Times are those of the second run of ``make handoff`` on the existing build,
each for one session. The make steps add about 5 s each for their checks of
the build's signatures.

.. list-table::
   :header-rows: 1

   * - read-back
     - make target
     - frozen
     - ECO
     - time
   * - slice LEF and Liberty in the layout tool
     - ``handoff-readback-abstract``
     - pass
     - pass
     - under 0.1 s each
   * - slice GDS in KLayout
     - ``handoff-readback-gds``
     - pass
     - pass
     - 7.0 s and 5.1 s
   * - top GDS in KLayout
     - ``handoff-readback-gds``
     - pass
     - pass
     - 13.6 s and 13.4 s
   * - top netlist, SPEF and SDC in the layout tool, func and shift
     - ``handoff-readback-top``
     - pass
     - pass
     - 5.1 to 5.8 s each

Abstract and timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/handoff/readback_abstract.tcl`` reads the kit's technology LEF and the
slice's LEF, then the three Liberty files, each for its own corner. It fails
unless the LEF holds the one block ``cgd_slice`` and each library the one cell
of that name, with the abstract's signal pins in the same directions.

.. code-block:: text

   READBACK LEF cgd_slice.lef: macro cgd_slice 105.840 x 165.240 um, 673 signal pins and 2 supply pins,
     obstructions on LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6
   READBACK LIB cgd_slice_SS: 1 cell cgd_slice, area 10756.9 um2, 673 pins (1 clock)
   READBACK ABSTRACT PASS

The ECO models give an area of 10838.5 um2. The Liberty area is that of the
slice's cells, not of its outline. A TT model with ``ul_valid`` renamed to
``ul_ready`` failed, by hand:

.. code-block:: text

   FAULT cgd_slice_TT lacks pin ul_valid
   FAULT cgd_slice_TT pin ul_ready is not in the abstract

GDS
~~~

``flow/handoff/readback_gds.py`` fails unless the file has one top cell of the
level's name, a bounding box equal to the outline (the slice's from its LEF, the
top's from its DEF) and at least one layer. At the top it also wants the
``cgd_slice`` cell drawn at the abstract's size and placed four times, and it
allows empty cells only for the memories, which the kit gives without layout.

.. code-block:: text

   READBACK GDS build/handoff/frozen/cgd_top/cgd_top.gds: top cell cgd_top, 230 cells,
     bounding box 0.0 0.0 701.568 169.56 um, 44 layers (33 layer numbers)
   READBACK GDS cgd_slice placed 4 times at 105.84 x 165.24 um
   READBACK GDS empty cells: fakeram7_64x256 fakeram_256x128 fakeregfile_128x64

The slice files hold 173 cells (frozen) and 178 (ECO) on 34 layers. Each run
also reads the first 1,000,000 bytes of the slice GDS, which must fail
(``Unexpected end-of-file ... in Layout.read``). By hand, the top's unmerged
``11_final.gds`` failed as it should, with the slice cell empty.

Top timing
~~~~~~~~~~

``flow/handoff/readback_top.tcl`` links the top's netlist from Liberty alone,
with the slice's timing models of each corner as the ``cgd_slice`` cell, reads
the written SDC of the mode and the SPEF of each corner, and reports the
checks. It fails if a slice instance is not bound to a model, if a driver with
loads has no parasitics, if a driver has them only in part, or if nothing is
timed.

.. code-block:: text

   READBACK NETLIST cgd_top.v: 318004 instances, 125517 nets, 4 of cgd_slice (u_slice0 u_slice1 u_slice2 u_slice3)
   READBACK ANNOTATION: 96 unannotated drivers, 0 of them with loads, 0 in part
   READBACK TIMING func: setup 2.0 ps at SS, hold 3.4 ps at FF
   READBACK TOP PASS

The 96 unannotated drivers drive nets without loads, which hold no wire: unused
CON and SN outputs of adder cells and the ``ul_kind`` outputs of ``u_slice1``
to ``u_slice3``. A path through a model reads ``u_slice0/clk`` to
``u_slice0/ul_valid`` as 387.3 ps at SS. Shift gives setup +3411.6 ps and the
same hold, and the ECO top +2.1 ps in func. A copy of the SS SPEF without every
2000th net (66 nets), on the earlier top layout, failed by hand:

.. code-block:: text

   READBACK ANNOTATION: 162 unannotated drivers, 66 of them with loads, 0 in part
   Error: readback_top.tcl, 84 the top's read-back fails: 66 drivers with loads have no parasitics

The func setup of +2.0 ps ends at ``u_cg.u_diag.u_div.norm_den[15]``. The same
SPEF under the flow's constraints (``cgd_top_flow.sdc``, scan_en free) gives
+15.4 ps, as the top's final report does, and the source mode file gives the
same +2.03 ps as the written one, as does the layout tool's own extraction in
place of the SPEF. The gap therefore lies between the flow's constraints and
the func mode, not in the views. The top has not been signed off on this
layout.

Manifest
--------

``flow/handoff/manifest.py`` lists all 43 views with their size, SHA-256,
source, make target and build folder, the commit (``git rev-parse HEAD``) and
the tracked files changed in the tree, and the verdict of each level's last
sign-off run from its ``report.json`` ("no sign-off run" where there is none).
It compares the files that each run read under ``build/`` with the present
ones and marks the run's figures where they differ. The Liberty views at SS and
FF and the slice's timing at SS and FF are marked as estimates, because the
register file has a typical view only. Every top figure but the die area, the
read-back's included, is marked as an estimate, because the slices enter as
abstracts and timing models and the memories have a typical view only. The
manifest fails on a missing view or a failed read-back, and a view list with one
missing file ended with exit 1, by hand.

In run ``handoff`` all four sign-off runs are OPEN. The frozen slice's run read
the present files. The two top runs read earlier top layouts, and the ECO
slice's run read an earlier copy of the slice bench, so their figures describe
other inputs.

Run time
--------

The first ``make handoff`` took 26 min 49 s. Commits that changed the top's
settings and tree scripts had landed before it started, so ``top-final``
rebuilt the top from synthesis (531.5 s) and ``top-eco-final`` the top around
the ECO slice (137.3 s). A further commit to the same files landed during the
run, so ``handoff-views`` built both tops once more (788.8 s with the views).
The second run, on that build, took 3 min 2 s, and a third, after small
changes to the budget and top read-back scripts, 3 min 21 s with the same
results.

.. list-table::
   :header-rows: 1

   * - step
     - second run (s)
   * - six layout steps and ``eco-check``
     - 53.4
   * - ``handoff-views``
     - 17.3
   * - ``handoff-readback-abstract``
     - 10.2
   * - ``handoff-readback-gds``
     - 56.5
   * - ``handoff-readback-top``
     - 38.6
   * - ``handoff-manifest``
     - 4.9

In the sign-off run's clone
---------------------------

``make handoff`` ran once more in the clone of run ``signoff_clean`` after
that run had ended, on commit 9b3c86c, whose changes since 552d8ae left every
layout stage's inputs as they were, so no stage was redone (4 minutes in all,
exit 0). Every view was written from the signed-off layouts, and the manifest
names their runs and verdicts:

.. code-block:: text

   READBACK ABSTRACT PASS
   ABSTRACT FAIL: 2 faults in build/handoff/spoiled/cgd_slice.lef
   READBACK GDS PASS: build/handoff/frozen/cgd_top/cgd_top.gds
   READBACK GDS PASS: build/handoff/eco/cgd_top/cgd_top.gds
   READBACK NETLIST cgd_top.v: 318004 instances, 125517 nets, 4 of cgd_slice (u_slice0 u_slice1 u_slice2 u_slice3)
   READBACK TIMING func: setup 2.0 ps at SS, hold 3.4 ps at FF
   READBACK TOP PASS
   MANIFEST build/handoff/manifest.rst: 43 views, 72 figures, 10 read-back logs, commit 9b3c86cf5ee6

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run
     - verdict in the manifest
   * - frozen ``cgd_slice``
     - ``build/signoff_slice``
     - PASS
   * - frozen ``cgd_top``
     - ``build/signoff_top``
     - OPEN
   * - ECO ``cgd_slice``
     - ``build/signoff_slice_eco``
     - PASS
   * - ECO ``cgd_top``
     - ``build/signoff_top_eco``
     - OPEN

The top's read-back in ``func`` gives +2.0 ps of setup at SS, at
``u_cg.u_diag.u_div.norm_den[15]``, where the sign-off's ``func`` run gives
+20.9 ps. The read-back times the hand-off's own SPEF (the layout tool's
extraction) with the written mode SDC, and the sign-off its own extraction
with the mode file. Run ``handoff_timing_gap`` traces the 19 ps to the layout
tool's extraction (about 8% more wire capacitance, 11 ps on that path) and to
slower arcs that the layout tool's timer takes under the scan_en case
analysis.

Not checked
-----------

* No DRC, LVS or antenna check of the hand-off GDS files themselves. The
  sign-off runs of ``signoff_clean`` made them on the same layouts.
* The SPEF was not compared with the sign-off run's parasitics of the same
  layout. The three corners carry the same parasitics, as the kit's rules give
  one model.
* The Liberty models' arcs were read only through the top's timing, and no arc
  was compared with the slice's own timing.
* The budgets are listed, not compared with the SDC's delays.
* Tap and filler cells have no Liberty and are empty boxes in the top's timing
  read, and the memories are empty cells in the GDS.
* The negative runs of the LIB pin, the unmerged GDS, the SPEF, the via check
  and the manifest were made by hand, once each, and are not part of
  ``make handoff``.

Release 1.1, first candidate
----------------------------

``make handoff`` ran again in the clean clone of run ``signoff_release_1_1``,
moved to commit b72cc15, whose abstract check allows the slice's three supply
pairs in the band (it had stopped the first attempt on be55e9c with nine
faults, one for each M6 shape of the pairs). No layout stage was rebuilt (each
took 3 to 12 s to find its signature unchanged). It wrote 44 views and every
read-back passed; the manifest names commit b72cc152f19b, with
``runs/signoff.csv`` changed in the working tree by the sign-off runs'
``--record``, and lists no input changed since any level's sign-off run.

.. code-block:: text

   ABSTRACT PASS: cgd_slice 105.84 x 165.24 um, 673 signal pins on M4 in the band (55.08 to 110.16 um), M6 open from 53.80 to 111.44 um but for 3 supply pairs at 63.240-63.912, 82.140-82.812, 101.040-101.712, with 858 obstruction and 46 supply shapes in all
   READBACK TIMING func: setup 16.8 ps at SS, hold 3.2 ps at FF
   READBACK TIMING shift: setup 3479.7 ps at SS, hold 3.2 ps at FF
   MANIFEST build/handoff/manifest.rst: 44 views, 72 figures, 10 read-back logs, commit b72cc152f19b (dirty)

The top timed from the views reads +16.8 ps of setup at SS in ``func``,
against the sign-off's +27.4 ps, for the causes of run
``handoff_timing_gap``.

Release 1.1, second candidate
-----------------------------

``make handoff`` ran in the clean clone of run ``signoff_release_1_1_rc2``
at commit 724abc7, after both top sign-off runs. No layout stage was rebuilt
(each took 2 to 9 s to find its signature unchanged). It wrote 44 views and
every read-back passed (the spoiled copies failed, as they must); the
manifest names commit 724abc708b66, with ``runs/signoff.csv`` changed in the
working tree by the sign-off runs' ``--record``, and lists no input changed
since any level's sign-off run. The slice's GDS view now holds the register
files' LEF pins (run ``drc_view_pins``).

.. code-block:: text

   ABSTRACT PASS: cgd_slice 105.84 x 165.24 um, 673 signal pins on M4 in the band (55.08 to 110.16 um), M6 open from 53.80 to 111.44 um but for 3 supply pairs at 63.240-63.912, 82.140-82.812, 101.040-101.712, with 858 obstruction and 46 supply shapes in all
   READBACK TIMING func: setup 9.7 ps at SS, hold 3.3 ps at FF
   READBACK TIMING shift: setup 3480.9 ps at SS, hold 3.3 ps at FF
   MANIFEST build/handoff/manifest.rst: 44 views, 72 figures, 10 read-back logs, commit 724abc708b66 (dirty)

The top timed from the views reads +9.7 ps of setup at SS in ``func``
(+9.6 ps around the ECO slice), against the sign-off's +16.4 ps, for the
causes of run ``handoff_timing_gap``; hold reads +3.3 ps against the
sign-off's +1.0 ps.

Release 1.1
-----------

``make handoff`` ran in the clean clone of run ``signoff_release_1_1_rc3`` at
commit 5e1f042, after both top sign-off runs (11:29 to 11:31 on 2026-12-25).
No layout stage was rebuilt (each took 3 to 11 s to find its signature
unchanged). It wrote 44 views and every read-back passed (the spoiled copies
failed, as they must); the manifest names commit 5e1f04297015, with
``runs/signoff.csv`` changed in the working tree by the sign-off runs'
``--record``, and lists no input changed since any level's sign-off run.

.. code-block:: text

   ABSTRACT PASS: cgd_slice 105.84 x 165.24 um, 673 signal pins on M4 in the band (55.08 to 110.16 um), M6 open from 53.80 to 111.44 um but for 3 supply pairs at 63.240-63.912, 82.140-82.812, 101.040-101.712, with 858 obstruction and 46 supply shapes in all
   READBACK TIMING func: setup 15.5 ps at SS, hold 3.2 ps at FF
   READBACK TIMING shift: setup 3481.0 ps at SS, hold 3.2 ps at FF
   MANIFEST build/handoff/manifest.rst: 44 views, 72 figures, 10 read-back logs, commit 5e1f04297015 (dirty)

The top timed from the views reads +15.5 ps of setup at SS in ``func`` (the
same around the ECO slice), against the sign-off's +20.4 ps, for the causes of
run ``handoff_timing_gap``; hold reads +3.2 ps against the sign-off's
+1.4 ps.

Release 1.3
-----------

``make handoff`` ran in the clean clone of run ``signoff_release_1_3`` at
commit c6f418b, after the top's sign-off, from 12:41 to 12:45 on 2026-12-26.
No layout stage was rebuilt. Every read-back passed and the spoiled copies
failed, as they must. The sign-off of the top around the ECO slice had not
yet finished, so the manifest holds 56 figures against release 1.2's 72; the
views of that top were written and read back all the same.

.. code-block:: text

   READBACK TIMING func: setup 4.2 ps at SS, hold 3.1 ps at FF
   READBACK TIMING shift: setup 3627.0 ps at SS, hold 3.1 ps at FF
   READBACK TIMING func: setup 4.2 ps at SS, hold 3.2 ps at FF       (around the ECO slice)
   READBACK TIMING shift: setup 3626.9 ps at SS, hold 3.2 ps at FF
   MANIFEST build/handoff/manifest.rst: 45 views, 56 figures, 10 read-back logs, commit c6f418be9665 (dirty)

The top timed from the views reads +4.2 ps of setup at SS in ``func`` against
the sign-off's +8.3 ps, a gap of 4.1 ps; hold reads +3.1 ps against +2.1 ps.
The shift SDC of the views leaves ``scan_en`` free, so the shift read-back now
times the registers behind the clock gates too.

Release 1.2
-----------

``make handoff`` ran in the clean clone of run ``signoff_release_1_2_rc2``
twice: at commit 43f379d after both top sign-off runs (23:57 to 00:01 on
2026-12-25 and 26), and again at commit 7918da6 after the run of the top
around the ECO slice had been repeated with its except list (00:35 to 00:41).
No layout stage was rebuilt. Each time every read-back passed and the spoiled
copies failed, as they must. The second wrote 45 views, the first 44 (the one more view was not looked into);
its manifest names commit 7918da610275, with ``runs/signoff.csv`` changed in
the working tree by the sign-off runs' ``--record``.

.. code-block:: text

   READBACK TIMING func: setup 15.1 ps at SS, hold 6.4 ps at FF
   READBACK TIMING shift: setup 3608.4 ps at SS, hold 6.4 ps at FF
   MANIFEST build/handoff/manifest.rst: 45 views, 72 figures, 10 read-back logs, commit 7918da610275 (dirty)

The top timed from the views reads +15.1 ps of setup at SS in ``func`` (the
same around the ECO slice), against the sign-off's +22.9 ps, a gap of 7.8 ps
against release 1.1's 4.9 ps, for the causes of run ``handoff_timing_gap``;
hold reads +6.4 ps against the sign-off's +3.8 ps. The first candidate
(commit 5fc7386, run ``signoff_release_1_2``) read +10.4 ps against +15.3 ps.
