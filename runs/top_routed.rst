Top: routed, repaired and signed off in full
============================================

This is the first routed top: run W6 of ``top_ybuf_behind`` taken through
detailed route, an ECO stage on the routed layout and the final stage, then
flat timing with the slices and whole sign-off runs. Timing is at SS for setup
and FF for hold, in ps.

Detailed route
--------------

The router started from 12,114 markers after its first pass and ended with
none after ten, in 1 min 23 s on 8 threads. On its own extraction the routed
top then read:

.. code-block:: text

   FIGURES 10_eco_before setup_wns_ps -32.4 setup_tns_ps -1168.6 hold_slow_ps -4.1 hold_fast_ps -18.8 cells 119913

The setup misses were the scale unit's first multiply stage
(``u_cg.u_scale.m1_low[15][*]``), and the hold misses the scan inputs of the
division unit's first registers behind the diagonal memory
(``u_cg.u_diag.u_div.norm_tag[0]``, SI).

ECO stage
---------

``flow/top/eco.tcl`` repairs on the routed layout's extraction, holds every
cell in place during legalization, and routes again only the nets of new,
resized or moved cells. One round left the paths that its own wires moved,
so it runs twice.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold, SS
     - hold, FF
     - cells
     - nets routed again
   * - routed, before the ECO
     - -32.4
     - -1,168.6
     - -4.1
     - -18.8
     - 119,913
     -
   * - round 1, hold margin 10 ps (first try)
     - -7.1
     - -7.8
     - 14.9
     - 3.1
     - 127,599
     - 4,011
   * - round 1, hold margin 3 ps
     - 2.2
     - 0
     - 12.0
     - 3.0
     - 124,834
     - 3,668
   * - round 2
     - 2.7
     - 0
     - 14.7
     - 3.1
     - 125,749
     - 291

At a hold margin of 10 ps the repair found 715 ends below it and added 7,686
buffers. At 3 ps it found 24 ends, but still added 4,921 buffers in round 1
and 915 in round 2 (0.4% of the area), which is more than 24 ends should
need; this is open. Each round's detailed route ended with no markers.

Flat timing
-----------

The top's final netlist with the four slice instances and their extracted
wires, one session a mode (``make top-flat-timing``):

.. code-block:: text

   FLAT func setup_wns_ps 9.3 setup_tns_ps 0.0 hold_slow_ps 16.4 hold_fast_ps 4.9 unclocked 0 unconstrained 0
   FLAT shift setup_wns_ps 3432.5 setup_tns_ps 0.0 hold_slow_ps 16.4 hold_fast_ps 4.9 unclocked 0 unconstrained 0

The first run read -1,733.8 ps in ``func``, at the scan-enable pins of the
slices' clock gates and registers: ``scan_en`` arrives there after about
2.7 ns, across the die and down each slice's own tree, while the top's
constraints gave it 10% of the period. Like the layout flow, flat timing now
gives ``scan_en`` 14 periods, which the interface requires of the tester.

Sign-off of the routed layout before the ECO
--------------------------------------------

A first sign-off run on the layout before the ECO (all checks but drc, lvs and
the function checks) found:

* slack: -17.4 ps of setup at SS (37 ends) and -20.0 ps of hold at FF
  (8 ends), the paths that the ECO then repaired;
* ir: 0.87% on VDD and 0.70% on VSS with the bumps as sources, but with the
  slices drawing nothing, since their timing views carry no power; the top's
  configuration now gives each slice its measured 90.1 mW;
* gatesim: every run of the synthesized netlist stopped at time 0 or within
  three cycles on a slice's check of the top's rules
  (``ysmp_after_y_reads``, ``pass_spacing``). The simulation starts from
  random or all-one registers, and until the top's own reset reaches a slice,
  both the slice's reset line and the top's commands carry those values. The
  checks now wait until the slice has been held in reset for 16 cycles, in
  registers that only the checks read; the slice's synthesized netlist is
  unchanged, bit for bit.

Sign-off of the repaired layout
-------------------------------

The whole run (both modes) found the GDS at fault: ``lvs`` failed on
``gds/cells``, ``cgd_slice is not drawn as in its library``. The layout tool
had merged the slice's GDS into the top's and put the shapes of the six via
cells that both levels generate (``VIA_VIA12`` and others) into one cell each,
so every via there carried its shapes twice. The layout tool now writes the top
with the slices empty, and ``flow/top/merge_gds.py`` merges the slice's GDS
with KLayout, its cells replacing those of the same name.
