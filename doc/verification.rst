Morpeth-CGD verification
========================

The detector is checked by two self-checking testbenches, one for ``cgd_top``
and one for ``cgd_slice``, and by a short four-state reset simulation. The
benches were written from the specification and the interface document alone.
Every expected value comes from the bit-exact model's vectors in
``tests/cases/``, read with ``$readmemh`` from the project root.

Top testbench
-------------

``tb/cgd_tb.sv`` holds one instance ``dut`` of ``cgd_top``. ``clk`` takes its
period from ``+period_ns`` (0.709 ns by default) and ``pclk`` runs at 10 ns
with a phase offset of 3.217 ns. The bench has a channel source, a receive
source, an output sink and an APB master. Each source can be held, paced,
given random valid gaps or tied to the other at frame starts, and repeats its
case as consecutive frames. The sink can be stalled or given a random ready.
Every run starts with both resets, checks the register map and programs
``SIGMA2_A`` and ``SIGMA2_D`` from ``info.hex`` before any traffic.

These checks run in every run:

* Every output beat (data, ``eq_tlast``, ``eq_tuser``) is compared in order
  with the expected subcarrier. After a core reset the next output must be
  subcarrier 0 of the first frame whose first receive beat was accepted after
  the reset.
* ``eq_tvalid`` never drops and the beat never changes while it waits for
  ``eq_tready``.
* ``chan_tready``, ``rx_tready`` and ``eq_tvalid`` are 0 from the fourth clk
  edge of a core reset until two edges after ``rst_n`` rises. ``pready`` is 0
  from the fourth pclk edge of an APB reset.
* No control output is unknown after reset (this matters in the four-state
  simulator).
* No output leaves fewer than Q + 2P cycles after the last sample of its
  subcarrier, and no extra beat appears at the end of the run.
* Register checks: ``ID`` and ``CONFIG`` values, ``SIGMA2_A`` and
  ``SIGMA2_D`` reset to 0 and reading 0 in their unused bits, ``STATUS`` after
  reset, ``MEASURE`` at 0 before traffic, ``pslverr`` with read data 0 on
  unmapped reads, ``pslverr`` on writes to an unmapped address and to each
  read-only register, and no wait state on any access outside reset.

Judging the settings in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs that change the settings keep a list of epochs. An epoch opens when the
bench starts a settings write or a reset, and becomes stable when ``STATUS``
reads ``[2:0] = 100``, which by the register definition means the core holds
the last written pair. A subcarrier is admitted no earlier than the
acceptance of its last receive beat (admission needs all 64 samples). It is
admitted no later than its first output valid less Q + 2P, because its CG2 pass
starts Q + 2P after admission. A subcarrier whose admission window lies inside
one stable epoch must match that epoch's pair exactly. A subcarrier whose
window touches an epoch change must match one of the pairs that the change can
give.

Four output forms are used:

* **main**: ``eq.hex`` (info [3], [4]).
* **alt**: ``eq_alt.hex`` (info [5], [6]).
* **zero**: S_D = 0, so every SINR is 4095. The layer, flag and zero fields
  are checked, but x is not.
* **d-only**: S_A = 0 with the programmed S_D. The SINR must equal that of
  ``eq.hex``, but x is not checked.

A pair is written as two transfers, so the core holds a mixed pair for a
short time. To keep every subcarrier equal to one vector file, the paced runs
hold back the last beat of a subcarrier from BLACKOUT = II + 48 cycles before a
change until the change is stable. They also keep completed subcarriers at
least II + 16 cycles apart, so that no backlog can carry an admission into a
change.

Test plan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
     - covers
   * - ``workload``
     - ``top_workload`` (120 subcarriers, 10 PRBs), sources always valid,
       sink always ready
     - all outputs; ``subcarrier_cycles`` (mean interval from output
       subcarrier 36 to 119) = 512/lanes; ``MEASURE[7:0]`` at most
       80 + 256/lanes; ``MEASURE[31:16]`` = 120. Prints the three figures.
       Gives the activity for power.
     - throughput and loop-latency bounds, R1, R4, R5, R6 (more than 33
       subcarriers and 9 PRBs)
   * - ``chan_ahead``
     - ``top_workload``, receive stream held until the channel stream has been
       held off for 200 cycles
     - exactly 8 x 192 channel beats taken before ``chan_tready`` falls, then
       all outputs
     - PRB-slot ring, R3
   * - ``eq_stall``
     - ``top_workload`` as 104 subcarriers and 14 PRBs, ``eq_tready`` low for
       10,000 cycles after the first subcarrier
     - no channel or receive beat accepted in the last 4,000 cycles of the
       stall while both have beats waiting, no output movement, then all
       outputs
     - back-pressure to both inputs, ring and state slots, R3
   * - ``rx_pause``
     - ``top_workload`` as 36 subcarriers and 9 PRBs, receive stream paused
       for 2,000 cycles in subcarrier 6 (mid-PRB 0)
     - channel ring full at exactly 8 PRBs during the pause with PRB 8
       waiting, then all outputs (PRB 0 not refilled)
     - R3
   * - ``random_flow``
     - ``top_short`` as 2 frames, random valid on both inputs (55% and 70%)
       and random ready (45%), ``+seed``
     - all outputs; ``chan_tready`` and ``rx_tready`` unchanged when tvalid is
       flipped within a cycle
     - stream protocol of the interface document
   * - ``sigma``
     - ``top_short``, a pair written every 300 cycles, alternating between
       info [3], [4] and [5], [6], receive stream paced
     - every subcarrier equals ``eq.hex`` or ``eq_alt.hex`` in all 8 beats;
       those admitted inside a stable period equal its pair; both pairs occur
     - settings snapshot at admission, R9
   * - ``core_reset``
     - ``top_short`` as 4 frames with senders tied at frame starts; ``rst_n``
       for 40 ns (1) with both senders in mid-PRB, (2) late in a frame,
       (3) with both senders offering a frame's first beat from the first
       cycle after the reset
     - outputs restart at the next frame's subcarrier 0; the offered first
       beat is not lost; ``STATUS[1]`` set and ``[2]`` clear during the reset,
       settled after; outputs use the programmed pair
     - frame marks after a core reset, R8
   * - ``apb_reset``
     - ``top_short``, ``presetn`` for 40 ns after 2, 0 and 1 settings writes
       in mid-traffic, an access offered in the first cycle after each reset
     - the access waits and completes correctly; registers read their reset
       values; the core ends with them (zero form, d-only before the last
       reset); the programmed pair works again afterwards
     - R8
   * - ``both_resets``
     - ``top_short``, both resets together for 40 ns, then ``rst_n`` alone and
       ``presetn`` alone, in mid-traffic
     - outputs after each reset, register values, zero form after an APB
       reset, programmed pair after a core reset
     - R8
   * - ``xfer_reset``
     - ``top_short`` bursts; a new S_D is written and ``rst_n``, then
       ``presetn``, falls at each pclk offset after the write, from 0 to the
       first offset after the measured end of the transfer (0 to 6 here)
     - after ``rst_n`` the burst uses the registers' pair; after ``presetn``
       the registers read 0 and the burst has the zero form
     - settings crossing, R8
   * - ``strong``
     - ``top_strong`` (column norms that wrap)
     - all outputs against the frozen ``eq.hex``
     - frozen 24-bit norm accumulator

Slice testbench
---------------

``tb/cgd_slice_tb.sv`` holds one ``cgd_slice`` as ``dut`` at 0.709 ns with a
synchronous reset. It sends the commands of ``cmds.hex`` in order under the
slice's rules. Pass commands are at least S cycles apart, and the gaps vary
(16, 16, 17, 21, 16, 30, 19, 16, 48, 23 cycles). A YSMP beat comes at the
earliest ``SLICE_LAST_READ`` - 1 = 20 cycles after the previous MFST, because
it changes the y registers for reads two cycles after the pins. A CHAN beat comes more than
``SLICE_LAST_READ`` cycles after the last pass on its slot. Otherwise CHAN
beats are back to back. Every uplink beat is checked for kind and data
against ``ul.hex``, in order. The latency from a DIR or MFST at the input pins
to its beat at the output pins must be constant and equal ``SLICE_LAT``, and a
norm beat must follow its matched-filter beat by one cycle. The bench prints
``FIGURE slice_latency``.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - covers
   * - ``basic``
     - ``slice_basic``, fixed gaps including exactly 16 cycles
     - slice arithmetic, R1 (one pass at a time)
   * - ``wrap``
     - ``slice_wrap``, frozen ``ul.hex``, YSMP exactly 20 cycles after an MFST
     - frozen norm wrap
   * - ``gaps``
     - ``slice_basic`` with random gaps on every command, ``+seed``
     - fixed latency under any spacing

Four-state reset simulation
---------------------------

``tb/cgd_xprop_tb.sv`` runs in the project's simulator only. It starts with
every input except the clocks unknown. It then applies ``rst_n`` alone,
``presetn`` alone and both together, each for exactly 40 ns, and ends with a
few register accesses and one PRB and one subcarrier of traffic. From three
edges after each reset falls, it samples ``chan_tready``, ``rx_tready``,
``eq_tvalid``, ``eq_tlast`` and ``eq_tuser`` at every clk cycle, and
``pready`` and ``pslverr`` at every pclk cycle. Any X or Z fails the run. It
covers R10 together with the netlist runs from random starts.

Running
-------

From the project root::

    tb/run.sh top              # every run, Verilator and the project's simulator
    tb/run.sh slice verilator
    tb/run.sh xprop
    tb/run.sh top verilator "+test=random_flow +seed=5"

The script writes its file lists and logs to ``build/bench``. It runs the
project's simulator through the hook ``tools/sim_run.sh`` (arguments: file
list, top, plusargs), or through the script named by ``SIM_RUN``. A run passes
when its last line is ``BENCH PASS`` and no error is printed. ``+cases=DIR``
points a bench at another copy of the vectors.

Results
-------

All figures below were taken with ``tb/run.sh top``, ``tb/run.sh slice`` and
``tb/run.sh xprop`` on the first complete RTL.

.. list-table::
   :header-rows: 1

   * - bench
     - Verilator
     - project's simulator
   * - top, 11 runs
     - all pass, 0.9 s of run time in all (build about 2 minutes)
     - the bench's checks pass in every run, but every run fails on
       assertions of ``cgd_chan_ram`` that fire in the first three clk edges,
       before the reset has reached the slices
   * - slice, 3 runs
     - all pass, 0.03 s
     - all pass
   * - four-state reset
     - not run
     - fails: ``eq_tlast`` and ``eq_tuser`` are X after every reset until the
       first output beat

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``subcarrier_cycles``
     - 64
     - 512/lanes = 64
   * - ``cg_iteration_cycles``
     - 68
     - 80 + 256/lanes = 112
   * - ``lanes``
     - 8
     -
   * - ``slice_latency``
     - 27
     - ``SLICE_LAT`` = 27

Simulated length and Verilator run time of each top run:

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - run time
   * - ``workload``
     - 10,048
     - 0.10 s
   * - ``chan_ahead``
     - 11,909
     - 0.10 s
   * - ``eq_stall``
     - 15,055
     - 0.13 s
   * - ``rx_pause``
     - 6,084
     - 0.05 s
   * - ``random_flow`` (seed 1)
     - 5,393
     - 0.05 s
   * - ``sigma``
     - 8,778
     - 0.07 s
   * - ``core_reset``
     - 8,411
     - 0.08 s
   * - ``apb_reset``
     - 6,536
     - 0.05 s
   * - ``both_resets``
     - 8,665
     - 0.08 s
   * - ``xfer_reset``
     - 14,420
     - 0.12 s
   * - ``strong``
     - 3,729
     - 0.03 s
