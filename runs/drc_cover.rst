drc at the register files' pins
===============================

At both tops the sign-off's drc leaves 32 M4.S.2 and 100 M4.W.3 markers at
the pin edge of ``u_fwd_ram.g_macro[0]`` inside ``u_slice1`` (x 128.08 to
128.22 um, y 132.78 to 138.11 um), where the router's M4 patches overlap the
register file's pins. The register file has no layout in the kit, and the
slice's own drc draws its LEF pins under the patches. These runs check both
sides of that.

The top with the register file as a black box
---------------------------------------------

The top's ``fakeregfile_128x64`` entry now names the kit's LEF and Liberty, as a
black box needs. drc alone on the frozen top (``--only drc``, 46 minutes,
5.8 GB) gave the same markers:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 2759 s
         fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (128.22, 132.78) in cgd_top, ...
         fail rule/M4.W.3: 100 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128

The command draws the LEF pins of the top's own black boxes only, not those
of a black box inside a hardened block. The entry stays (macros and structure
pass with it), and so do the ``tool:`` rows.

The slices' own drc over every register file
--------------------------------------------

The slice's drc runs on 38 of its 187 windows of about 10.8 um, and
``--seed`` draws others. ``flow/drc_window_cover.py`` reads each run's window
layouts, takes a window's extent from its via shapes, and reports how much of
each register file's pin edge (33.6 um, on the east edge of the FN-placed
macro) the windows cover. Every run passed drc.

.. list-table:: Pin edge covered, um of 33.6
   :header-rows: 1

   * - macro
     - default
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - all runs
   * - ``u_fwd_ram.g_macro[0]``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 15.4
     - 15.4
   * - ``u_fwd_ram.g_macro[1]``
     - 10.6
     - 10.9
     - 0
     - 0
     - 10.9
     - 15.7
     - 25.1
   * - ``u_fwd_ram.g_macro[2]``
     - 0
     - 0
     - 15.4
     - 0
     - 0
     - 10.9
     - 25.1
   * - ``u_herm_ram.g_macro[0]``
     - 0
     - 11.0
     - 15.9
     - 6.1
     - 10.9
     - 0
     - 25.5
   * - ``u_herm_ram.g_macro[1]``
     - 20.7
     - 11.8
     - 15.4
     - 4.8
     - 11.8
     - 10.9
     - 33.6
   * - ``u_herm_ram.g_macro[2]``
     - 0
     - 0
     - 20.2
     - 0
     - 20.6
     - 6.1
     - 33.6

The default draw is the slice's last whole run (on commit 3da2211); seed 2 is
from the same layout in an earlier session. On the ECO slice, the default draw
and seeds 2, 3 and 6 drew the same windows as on the frozen slice for each of
those seeds (``u_fwd_ram.g_macro[0]`` 15.4 um, all six touched) and passed.

Seed 6's window 25 spans x 9.29 to 19.86 um and y 125.76 to 136.68 um of the
slice, which is the place of the top's markers in ``u_slice1`` (x 9.28 to
9.42 um, y 130.62 to 135.95 um in the slice), and the slice's drc finds
nothing there with the register file's pins drawn. Every register file's pin
edge was reached by some window, but no draw covered the whole of
``u_fwd_ram.g_macro[0]``, ``[1]``, ``[2]`` or ``u_herm_ram.g_macro[0]``.
