Top: whole sign-off run
=======================

The whole sign-off run of the top, both modes, on the layout of run Y
(``top_tree_and_grid``) at commit ef46efc, with ``--record``. It took 53
minutes with ``-j 6``, the drc deck most of it.

.. code-block:: text

   SIGNOFF FAIL cgd_top (not signed off): 26 passed; failed: drc, electrical;
   open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures from report.json (``runs/signoff.csv`` holds the recorded ones):

.. code-block:: text

   setup_slack_ns 0.022014    hold_slack_ns 0.009192    power_mw 421.3
   die_area_um2 118958        cell_area_um2 16712       wire_length_um 1556800
   timed_endpoints 63012      subcarrier_cycles_times_lanes 512
   cg_iteration_overhead_cycles 36

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed     (421.3 mW at TT, each slice at 90.1 mW)
   PASS  ir           2 of 2 items passed     (1.71% on VDD, 1.87% on VSS; at most 2)
   PASS  lvs          7 of 7 items passed

The failing items:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 1 pins over; worst u_ul.g_station[0].u_gate.u_icg/SE 0.3276 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed
     fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (128.22, 132.78) in cgd_top ...
     fail rule/M4.W.3: 100 of 'M4 vertical width may not be an even integer multiple of its minimum width'
          at (128.08, 135.07) in cgd_top ...
     note: the deck ran on 242 of the die's 1207 windows; --seed draws others
     note: 428970 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed
     fail cgd_slice: .../signoff_slice/report.json says OPEN [open: listed at the block's level]

* The slew miss is the scan-enable input of one clock gate, 7.6 ps over at
  SS. It is listed in signoff/pending.
* The drc markers all lie at the east edge of the register file
  ``u_fwd_ram.g_macro[0]`` inside ``u_slice1`` (a mirrored macro whose pins
  end at x = 128.24 um), on the router's M4 patches over its pins. The register
  file has no layout in the kit. The slice's own sign-off draws its pins from
  the LEF, but the top's run does not draw the pins of a black box inside a
  hardened block, so the patches stand alone there. They are listed as a
  fault of the command. The slice's own drc, run again with ``--seed 2``,
  covered the pin edges of three of its six register files and passed
  (``SIGNOFF PARTIAL``, drc 3 of 3 items).
* ``levels`` is open because the slice's own run is OPEN.

Runs that came before
---------------------

The first whole run, on the first routed top after its ECO stage
(``top_routed``), passed slack and failed ir (6.08%), gatesim (the slice's
checks at power-up), lvs (the via cells merged into one) and drc. Its drc found
the register-file markers above (32 of ``M4.S.2``, 26 of ``M5.AUX.3``) and, at
the state memories' grid, 24 of ``M4 may not bend``, 4 of ``M4.S.1`` and 128 of
``M4.W.3``, where the union of the two levels' differing via cells of one name
had bent the metal. The KLayout merge removed the latter.
