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
case as consecutive frames. A case of several PRBs can also be cut into frames
of one or more PRBs (``+frame_prbs``), each with its own channel and samples,
so that a subcarrier paired with another frame's PRB shows as a wrong value.
Each source drives ``tuser[0]`` on a frame's first beat and the frame number
modulo 32 in ``tuser[5:1]``. The sink can be stalled or given a random ready.
Every run starts with both resets, checks the register map and programs
``SIGMA2_A`` and ``SIGMA2_D`` from ``info.hex`` before any traffic.

These checks run in every run:

* Every output beat (data, ``eq_tlast``, ``eq_tuser``) is compared in order
  with the expected subcarrier, and ``eq_tuser`` must mark the first beat of
  every frame. After a core reset the next output must be subcarrier 0 of the
  later of two frames: the first whose channel mark moved after the reset and
  the first whose receive mark did. The older of the two has lost its start on
  the other stream and must not come out.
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
   * - ``ring_reset``
     - ``top_workload`` as 2 frames; the ring full with PRBs 0 to 7 and the
       first beat of PRB 8 waiting, the receive sender 13 beats into
       subcarrier 12 (PRB 1); ``rst_n`` alone for 40 ns, then both senders
       carry on from where they were
     - the ring and sender state at the reset; the outputs after it are
       exactly those of frame 1 from its subcarrier 0
     - the rule of the interface document's section "Frames" with the ring
       full, R8
   * - ``frame_ahead``
     - ``top_workload`` as frames A to D of 2 PRBs, tvalid high on both
       inputs; ``rst_n`` for 40 ns with the channel stream 414 beats in (all
       of A and beats 0 to 29 of B) and the receive stream 529 beats in
       (16 subcarriers of A and 17 beats of subcarrier 16); both senders go
       on. The channel sender starts 21 cycles after the receive sender and
       holds tvalid low for one cycle at beat 414, because with both tvalid
       lines high throughout the streams never stand at these two beats in
       the same cycle
     - both positions at the fall; B's channel mark moved before the reset;
       the outputs resume at C's subcarrier 0, exactly C and D come out,
       bit-exact and with their marks, and B never does
     - frame pairing with the channel sender a frame ahead
   * - ``frame_race``, ``frame_race_early``
     - ``top_workload`` as frames of 1 PRB; A comes out, the receive sender
       waits with tvalid low, and ``rst_n`` falls just after the channel
       sender offers B's marked beat with ``chan_tready`` high (early: the
       marked beat moves in the cycle before the fall); the receive sender
       then sends B from its mark
     - ``chan_tready`` high at the fall; the mark moves at the first edge after
       the fall (early: the edge before it); exactly 3 of B's channel beats
       move during the reset; only C comes out
     - a mark that moves while the reset is synchronized
   * - ``frame_sweep``
     - ``top_workload`` as frames of 1 PRB numbered from 20, so that the
       number wraps; four core resets with the channel stream in frame N+1 and
       the receive stream in N: the channel mark moving as ``rst_n`` falls;
       the channel just past its mark with the receive stream 4 beats before
       the end of N; the channel in mid-frame with the receive mark lost in
       the reset; the ring full with the channel held off at N+8
     - where each mark moved; the outputs resume at frames 23, 26, 29 and 38,
       the last across the 31 to 0 wrap after 7 dropped frames
     - frame pairing across the ring's lead and the number's wrap
   * - ``frame_rx_ahead``
     - ``top_workload`` as frames of 1 PRB, the receive sender one and then
       two frames ahead of the channel sender at a core reset; the channel
       sender waits at the receive frame's mark until that mark has moved
     - the outputs resume at frames 3 and then 9, and exactly frames 9 and
       10 come out after the last reset
     - the restart of the channel stream, which clears the ring
   * - ``frame_two_resets``
     - ``top_workload`` as frames of 1 PRB from frame 20; the receive sender
       idles at mark 22 with the ring full of PRBs 22 to 29 and the channel
       held off at mark 30; two core resets before the pairing, the receive
       sender starting 200 cycles after the second; then the same from frame
       34 with a third reset while the receive stream hunts
     - where each mark moved (30 after the first reset, 31 held in the port
       register, 32 after the second); the outputs resume at frame 32 and at
       frame 46 (12 frames of channel lead), exactly two frames each
     - the channel's lead across resets before the pairing (review K1)
   * - ``frame_restart_mark``
     - ``top_workload`` as frames of 1 PRB; the channel sender waits at mark
       N, the receive sender is 40 beats into N+1 with 13 subcarriers
       buffered; after the core reset both go on at full rate, and five more
       rounds move the channel's mark of the receive frame -2, 0, +1, +2 and
       +4 edges from the receive mark
     - the channel's mark N moves in the reset; PRB 0 is N+1; the outputs
       resume at N+2 with exactly N+2 and N+3 out in every round, and each
       round's offset is the planned one
     - the restart with the receive frame's mark held, arriving or still to
       come (review K2, K4)
   * - ``frame_rx_ahead_free``
     - ``top_workload`` as frames of 1 PRB, the receive sender one and two
       frames ahead, the channel sender never held: its mark of the receive
       frame held in the port register, an older mark held, and the restart
       while PRB 0 still fills
     - the outputs resume at the receive stream's held frame, exactly two
       frames out
     - the restart with a channel sender that runs freely

Slice testbench
---------------

``tb/cgd_slice_tb.sv`` holds one ``cgd_slice`` as ``dut`` at 0.709 ns with a
synchronous reset. It sends the commands of ``cmds.hex`` in order under the
slice's rules. Pass commands are at least S cycles apart. The gaps follow a
fixed pattern (16, 16, 17, 21, 16, 30, 19, 16, 48, 23 cycles), are random
(16 to 40 cycles), or are all exactly S where the rules allow it (tight). A
YSMP beat comes at the earliest ``SLICE_LAST_READ`` - 1 = 20 cycles after the
previous MFST, because it changes the y registers for reads two cycles after
the pins. A CHAN beat comes more than ``SLICE_LAST_READ`` cycles after the
last pass on its slot. Otherwise CHAN beats are back to back. Every uplink
beat is checked for kind and data against ``ul.hex``, in order. The latency
from a DIR or MFST at the input pins to its beat at the output pins must be
constant and equal ``SLICE_LAT``, and a norm beat must follow its
matched-filter beat by one cycle. The bench prints ``FIGURE slice_latency``
and counts the pass pairs that ran exactly S apart, by kind.

The bench drives the pins 1 ps after each sampling edge. Verilator runs a
task's nonblocking writes as blocking ones, and with writes at the edge itself
the flops of a routed netlist that read a pin directly took the next command
at that edge, so every sign-off run of the routed slice failed (run
``slice_gatesim_race``).

The reset run lowers ``rst_n`` in the middle of the traffic. The monitor
follows the reset rule of the specification (section "Slice interface and
commands"): when it first samples ``rst_n`` low at edge E, it drops every
expected beat that would reach the pins at edge E + 2 or later, and a beat
still due at E + 1 must arrive. The bench sends no command while ``rst_n`` is
low after E or in the first cycle with ``rst_n`` high, sends the next pass in
the cycle after that, and fails itself if a reset finds no pass in flight or
if a matched filter follows a reset without new YSMP beats for both groups.
The channel store is not written again, so the later passes also check that
it keeps its rows.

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
   * - ``tight``
     - ``slice_random``, every pass S after the one before where the rules
       allow (107 DIR-DIR, 47 DIR-MFST, 47 MFST-DIR and 10 MFST-MFST pairs);
       fails if a pair of kinds never ran exactly S apart
     - all eight PRB slots and every change of slot, the direction held at
       the input against the next DIR, the low bits of the forward products
   * - ``random``
     - ``slice_random`` with random gaps, ``+seed=2``
     - the same case under other spacings
   * - ``reset``
     - ``slice_basic`` with three resets: one cycle long, falling 26 cycles
       after an MFST (its sums beat leaves, its norm beat and the DIR behind
       it do not); three cycles from the edge of a DIR command; eight cycles
       in the middle of an A-product. Each is followed by a pass in the first
       cycle that the slice takes.
     - a reset in flight, a pass right after a reset, 4 beats dropped and
       every later beat exact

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
    tb/run.sh top both "+test=ring_reset"

The script writes its file lists and logs to ``build/bench``. It runs the
project's simulator through the hook ``tools/sim_run.sh`` (arguments: file
list, top, plusargs), or through the script named by ``SIM_RUN``. A run passes
when its last line is ``BENCH PASS`` and no error is printed. ``+cases=DIR``
points a bench at another copy of the vectors.

Results
-------

The figures below were taken with ``tb/run.sh top both``, ``tb/run.sh slice
both`` and ``tb/run.sh xprop``, with the twenty top runs and six slice
runs of the tables above given on the command line. The sign-off takes at
most twelve runs of a bench, so its configuration lists ``workload``,
``chan_ahead``, ``eq_stall``, ``random_flow``, ``sigma``, ``core_reset``,
``apb_reset``, ``xfer_reset``, ``strong``, ``frame_sweep``,
``frame_restart_mark`` and ``frame_two_resets``; CI runs all twenty with
``tb/run.sh``.

.. list-table::
   :header-rows: 1

   * - bench
     - Verilator
     - project's simulator
   * - top, 20 runs
     - all pass
     - all pass
   * - slice, 6 runs
     - all pass, 0.1 s
     - all pass, 0.7 s
   * - four-state reset
     - not run
     - passes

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
     - 0.13 s
   * - ``chan_ahead``
     - 11,909
     - 0.22 s
   * - ``eq_stall``
     - 15,055
     - 0.17 s
   * - ``rx_pause``
     - 6,084
     - 0.12 s
   * - ``random_flow`` (seed 1)
     - 5,393
     - 0.12 s
   * - ``sigma``
     - 8,778
     - 0.16 s
   * - ``core_reset``
     - 8,411
     - 0.09 s
   * - ``apb_reset``
     - 6,536
     - 0.06 s
   * - ``both_resets``
     - 8,665
     - 0.12 s
   * - ``xfer_reset``
     - 14,420
     - 0.20 s
   * - ``strong``
     - 3,729
     - 0.06 s
   * - ``ring_reset``
     - 15,774
     - 0.22 s

The eight frame runs simulate 5,000 to 27,400 clk cycles each and take 0.07
to 0.37 s in Verilator and 0.32 to 1.05 s in the project's simulator.

Each of the first five frame runs was run against the RTL before the frame
numbers, with this bench, and fails there: ``frame_ahead`` at the first output (subcarrier 48
out before its samples were sent), ``frame_race``, ``frame_race_early`` and
``frame_rx_ahead`` with wrong values from the first subcarrier after the reset
(12, 12 and 54 errors), and ``frame_sweep`` with 21 errors. The twelve earlier
runs pass there too. In a copy of the RTL that pairs without comparing the
numbers all five fail, and in one that compares them without the modulo-32
wrap ``frame_sweep`` fails at the wrap.

The last three were run against the RTL before the channel held its next
frame's mark until the pairing (commit d4434e9) and fail there:
``frame_two_resets`` with the channel sender held off at frame 38 instead of
beat 1 of frame 31 and an output before its samples were sent,
``frame_restart_mark`` with frame 26's values in place of frame 25's, and
``frame_rx_ahead_free`` with no output 8,000 cycles after the reset. Each new
check was also seen to fail in a copy of the bench with wrong expectations.

The frame runs leave some cases unchecked. The interface's bound of three
further resets before the pairing is not reached: the largest lead in
``frame_two_resets`` is 12 frames. The case's data repeats every 10 frames,
so a pairing off by exactly 10 frames would show only in the frame counts and
marks. ``frame_restart_mark`` expects each round's offset to the cycle, so a
change of the ready timing fails it with a planning message. While it hunts,
the receive stream takes one beat in two cycles, so skipping the 7 frames of
``frame_sweep``'s last point took about 5,400 cycles.

The slice runs simulate 0.2 to 5 us each (``tight`` 3 us and ``random`` 5 us,
the others under 0.4 us).

The ``ring_reset`` check was tried once against a bench with a deliberate
error, which expects the outputs after the reset to start at subcarrier 1 of
the new frame. That bench fails at the first output after the reset, which
carries ``eq_tuser`` and the values of subcarrier 0 of frame 1, and the true
bench passes.

Mutants
-------

The sign-off mutant analysis draws 30 mutants over all modules and 20 more in
control logic for each level. Every survivor is answered with a test. Where no
test can show one, because it changes no port in any cycle, the reason is
given below.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - slice
     - 27 of 30 and 14 of 20 caught
     - 29 of 30 and 17 of 20 caught
   * - top
     - 29 of 30 and 17 of 20 caught (1 proved equivalent, 1 set aside)
     - 29 of 30 and 17 of 20 caught, the same survivors; with the frame
       pairing, 28 of 30 and 17 of 20 (2 set aside and drawn again)

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 20
     - ``u_ctrl.pipe_slot`` bit 2 stuck at 0, so the Hermitian read of slots
       4 to 7 goes to slots 0 to 3
     - ``tight``: ``slice_random`` uses all eight slots
   * - 26
     - bit 0 of the upper half product of H_Q and p_I stuck at 0 in
       ``u_fwd``
     - ``tight``: the bit weighs 2^6 in the forward sum and changes t only
       where it moves the rounding, which the 155 random directions of
       ``slice_random`` reach
   * - 96, 100
     - ``p_start`` stuck at 1 on every row, or in every cycle
     - ``tight``: a DIR exactly S after another DIR changes the held
       direction while row 15 of the first pass is on its way to the lanes
   * - 104
     - the slice never resets
     - ``reset``: the passes in flight still send their beats

For mutant 26 we checked the case against a copy of the forward array in
Python, with one bit of one half product stuck at 0 or 1. Bits 0 to 7 of the
four upper half products are seen in every lane, both ways. The lower half
products add with weight 1, so their bits 0 to 3 move t only when a row's sum
lies within a few units of a rounding step. The case misses 113 of those 512
faults, and random directions cannot reach them in a short run.

These slice survivors change no port in any cycle:

* 3 and 93: the gate of the row counter is always open. The counter then also
  counts while no pass is in progress. Every stage that its value reaches is
  qualified by a valid bit, the macros' read enables stay low, and the next
  pass command loads row 0. Only the macros' read address pins move while
  their read enable is low. Those pins are outputs of the equivalence proof,
  which cuts the macros out, so the tool cannot prove the mutants
  equivalent.
* 103 and 107: the accumulator gates of lanes 3 and 4 are closed during a
  reset, unless a row is at the accumulators, and open in every cycle outside
  it. The accumulators have no reset. Row 0 of every pass loads them afresh,
  and the uplink register takes them only at row 15, so the loads between
  passes are never seen. During a reset the uplink data register loads in
  every cycle, so after a reset ``ul_data`` holds other stale sums until the
  first beat. The specification leaves ``ul_data`` undefined while
  ``ul_valid`` is 0, because the data banks have no reset and the valid bits
  guard them.

Top
~~~

With the twelve runs of the sign-off's list and the frame pairing, the top's
analysis in CI's function checks at commit 626b72f left five survivors. The
four below change no port of the top in any cycle; survivor 27 of that draw
is the first item.

* 27 (``rx_armed`` stuck at 0 in ``chan_mark_older``): the channel stream, when
  it hunts after a restart, takes a mark older than the receive stream's held
  frame. The pairing then sees the channel older again at once, restarts it,
  and the channel hunts on; it reaches the same frame as without the mutant,
  and the outputs are the same. Only ``chan_tready`` differs, by the cycles
  of the extra restarts, and no run checks the ready line's timing against
  an expected pattern. We list it as a weakness of the bench.

* 28: ``u_dl.row_stage_valid`` stuck at 1, so the station of the last channel
  row writes that row again in every cycle without a beat of its own. It is
  the latest write to that address, so the channel store never changes, and
  the first row after a core reset replaces it before any pass reads the
  slot that it writes. No port sees it.
* 99: ``u_apb.busy`` left out of ``send_start``, so a settings transfer can
  start while another is in flight. The core answers a toggle within three
  clk cycles, far inside one pclk cycle, so it always takes a word that has
  stopped changing. It ends with the last written pair either way, which the
  interface allows for two writes that meet ("may or may not see the
  first"), and ``STATUS[0]`` still falls only after the core has taken that
  pair. The interlock matters for a word that changes while the core samples
  it, which RTL simulation at these clocks cannot produce.
* 103: ``ul_valid`` of ``u_slice2`` stuck at 1. ``cgd_ul`` takes the valid
  and kind of a pass from slice 0 alone, so the valid of slice 2 only opens
  its station gate, and the station then reloads the slice's held
  ``ul_data``. No port of the top sees it. The slice bench catches the same
  change: with it applied to a copy of ``cgd_slice_ctrl`` the ``basic`` run
  fails at edge 10 on an uplink beat with no pass to answer.
* 108: ``scale_valid`` stuck at 1, so the scale unit also runs in cycles
  without a step, on the operands of a p update, and reloads the update
  register. Every reader of that register (the r, x and p writes and the
  Jacobi step) takes it in the cycle in which its step's result arrives,
  because the Jacobi pad is 0 at ``SLICE_LAT`` = 27. The extra loads are never
  read.

Netlist checks
--------------

Equivalence
~~~~~~~~~~~

``make slice-equiv`` proves the slice's final netlist (``11_final.v``, with
the scan flops swapped and stitched) equal to the RTL. The reference is
written from the RTL without ``scan_out``, which the RTL ties low, and the
netlist is copied without ``scan_out`` and without fillers and taps, which have
no pins. ``scan_en`` is held at 0, so only functional mode is compared; shift
mode is the scan run's job. The register files are compared at their pins, and
the stages that synthesis writes guide the search. The job runs in the
resolved build folder (``build/cgd_slice/equiv``) with a budget of 1800 s.
Only a proof passes: a difference and no answer both fail the target.

On the current layout the proof covers 387 outputs, 876 macro pins and 7,862
registers, and takes 19 s. A copy of the netlist with one AND2 turned into an
OR2 fails with a difference at ``ul_data[0]``.

``make top-equiv`` proves the top's final netlist, after the ECO stage,
equal to the top's RTL in the same way, with the four slices and the six
memories compared at their pins, both clocks listed and ``scan_en`` held at 0.
On the layout of commit c2f6baa it was EQUIVALENT with 10 boxes. On the
global-route netlist of commit 3841e18 a copy with one AND2 turned into an OR2
was NOT-EQUIVALENT.

Scan shift
~~~~~~~~~~

``tests/scan/cgd_slice_scan_tb.sv`` runs the final netlist in the project's
simulator, in four states from X, with cell models written from the kit's
Liberty, ``tb/cells/ICGx1_ASAP7_75t_L.sv`` and the register-file model.
``scan_en`` is 1 throughout and each chain takes its own random pattern. The
bench is given each chain's length from the stitch stage's log. The scan flop
has only QN, so a chain of N flops returns its pattern N edges later, inverted
when N is odd. The first 256 bits out of every ``scan_out`` must be known and
equal to the pattern. ``make slice-scan-sim`` runs it; a run passes when it
exits 0 and its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - at ``scan_out``
   * - 0
     - 980
     - the pattern
   * - 1 to 7
     - 981
     - the pattern inverted

A copy of the netlist with the SI pins of two flops swapped fails on chains 2
and 4.

``tests/scan/cgd_top_scan_tb.sv`` does the same for the top's final netlist
(``make top-scan-sim``), with the slices' chains running through the slice's
own routed netlist and the memories' models in place. It shifts the 39 chains
on ``clk`` first, with ``pclk`` at rest, and then chain 39 on ``pclk`` with
``clk`` at rest, so that a flop on the wrong clock breaks its chain. Each chain
must be exactly its length: ``scan_out`` still unknown after one edge less
than that, and the 256 bits of the pattern intact after it. The run script
also checks that the chain lengths add up to the scan flops of both netlists,
each slice counted four times (45,836).

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0, 8, 16, 24
     - 980 (a slice's chain 0)
     - ``clk``
   * - the other 28 of 0 to 31
     - 981
     - ``clk``
   * - 32, 33, 34, 36, 37
     - 2,047
     - ``clk``
   * - 35, 38
     - 2,048
     - ``clk``
   * - 39
     - 117
     - ``pclk``

It takes about 7 s. On copies of the inputs it fails when two SI nets of a
chain are exchanged, an SI pin is moved to another chain, a flop's clock is
moved to the other domain, a slice's scan input is tied to its neighbour, a
flop is bypassed (by the chain's length, or by the flop count when the log is
changed to match), and when a length in either log is wrong. Two neighbouring
flops swapped in order still shift as one chain of the same length, which no
shift test can see.

Clock trees
~~~~~~~~~~~

``flow/clock_check.tcl`` measures each level's tree on its routed layout with
the extracted wires at SS and FF (``make slice-clock-check``,
``make top-clock-check``), as the specification's section on clock trees
defines. It fails on a skew over 30 ps, an offset over 20 ps across the
hierarchy, an unclocked sink and a missing corner, parasitics file or slice
report.

.. list-table::
   :header-rows: 1

   * - level, clock, corner
     - insertion (ps)
     - skew (ps)
     - result
   * - slice, ``clk``, SS
     - 197.5 to 216.6
     - 19.1
     - pass
   * - slice, ``clk``, FF
     - 113.7 to 126.1
     - 12.4
     - pass
   * - top, ``clk``, SS
     - 391.7 to 420.5
     - 28.8
     - pass
   * - top, ``clk``, FF
     - 234.3 to 261.9
     - 27.6
     - pass
   * - top, ``pclk``, SS and FF
     - 113.0 to 117.8, 63.8 to 67.3
     - 4.8, 3.4
     - pass

Neither level's constraints set a transition limit on clock paths, so there
is no clock-slew check of the project's own; the kit's Liberty limits hold for
clock pins as for others, and the sign-off command's electrical check judges
them.

These are the figures of release 1.1's layouts (run
``signoff_release_1_1_rc3``, commit 5e1f042), whose top tree is balanced for
its sinks alone (run ``top_clock_skew_6``) and then, on the routed layout,
leaf by leaf by the faster flavour of late leaf buffers (run
``top_clock_skew_7``). Release 1.1's second candidate (commit 724abc7) read
36.5 and 30.7 ps at the top; release 1.0's top read 33.3 and 28.0 ps on the
layout of commit ef46efc, and 36.8 and 27.4 ps in its clean run. On the first
routed top the memories spanned most of a skew of 146.9 ps (run
``top_tree_and_grid``). The latest sinks are now the slices' clock pins
(``u_slice3`` at SS, ``u_slice0`` at FF). Across the hierarchy every slice's
registers lie within 12.1 ps of the top's at both corners. On the top of
commit 724abc7 the check failed on its skew at both corners; CI runs it since
commit 5e1f042.
On the slice, a copy with one leaf buffer of the tree removed fails with 42
unclocked registers, a skew limit of 15 ps fails, and a missing parasitics
folder fails both corners.

Flat timing
~~~~~~~~~~~

``make top-flat-timing`` times the top's final netlist with the four slice
instances' netlists and extracted wires (``read_spef -path``) in one session a
mode, ``func`` and ``shift``, with ``scan_en`` free and its paths over 14
periods, as the interface allows. Setup is judged at SS and hold at SS and FF.
Unclocked registers and unconstrained endpoints fail it. The unread inputs and
the asynchronous reset pins, whose bound needs an arrival that they do not
have, are reported apart.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, SS (ps)
     - hold, SS (ps)
     - hold, FF (ps)
     - unclocked, unconstrained
   * - ``func``
     - +17.9
     - +24.9
     - +10.1
     - 0, 0
   * - ``shift``
     - +3,414.0
     - +24.9
     - +10.1
     - 0, 0

These are the figures of the layout of commit ef46efc. Before ``scan_en``
took its 14 periods, ``func`` read -1,733.8 ps at the slices' scan-enable
pins, where the enable arrives after about 2.7 ns.

Flow check
----------

``flow/check_flow.py --level slice`` reads the logs and reports that each
stage leaves in ``build/cgd_slice`` (``make slice-flow-check``), and
``--level top`` those of the top, whose flow has an ECO stage (``10_eco``)
between the detailed route and the final stage (``make top-flow-check``). A missing log
or report, a stage that did not write its DEF, an error line and a wanted line
that does not parse all fail, and no pending row covers them. The other
failures are items:

.. list-table::
   :header-rows: 1

   * - item
     - fails on
     - read from
   * - ``unconstrained``
     - any gap that check_setup finds (unconstrained endpoint, missing port
       delay, unclocked register, loop)
     - ``11_final_setup.rpt``
   * - ``unmatched``
     - a constraint that names an object the design lacks
     - the synthesis log and every stage's log
   * - ``placement``
     - a fault of check_placement, or no pass line after it in the final stage
     - every stage's log
   * - ``supply``
     - a supply pin left open after global_connect, or a supply net whose
       shapes are not all connected
     - ``11_final.log``
   * - ``wiring``
     - an open or unrouted net in the wiring check
     - ``11_final.log``
   * - ``drc``
     - violations after the last iteration of the last stage that routes in
       detail, or in its report
     - ``10_detail_route.log`` and its ``_drc.rpt``, or the top's
       ``10_eco.log`` and ``10_eco_drc.rpt``
   * - ``setup``, ``hold``
     - negative slack in the last stage's figures; hold only from the clock
       tree on, since it is repaired there
     - the stage's ``.rpt``

At the top, the final stage writes ``11_final_setup.rpt`` itself, from
check_setup with the unread inputs, the two reset pins and the synchronizers'
first stages behind them set apart (the same rule as flat timing), and names
the file on a ``REPORT`` line of its log. On the layout of commit c2f6baa the
top's check prints FLOW PASS with 0 failed; before the rule it failed on the
two reset pins.

An item that is not met yet can be listed in ``signoff/pending`` as
``flow:cgd_slice:ITEM reason``, or ``flow:cgd_slice:ITEM:STAGE reason`` for one
stage, with ``*`` for any text. The check then prints it as pending and
passes. The key starts with ``flow`` because the sign-off command reads rows
that start with a design's name as its own and refuses unknown checks there. A row that covers nothing fails, so that it is removed once the item is
met. ``--through STAGE`` checks a level whose flow ends earlier, and names the
items that it leaves unjudged. The tools' own log lines that the check reads
are kept in ``tools/flow_messages.toml``.

Floorplan and cell checks
-------------------------

``flow/check_floorplan.py`` holds the placed slice and its settings to the
slice's floorplan and scan targets (``make slice-check``). Since release 1.1
it also counts the supply pairs in the widened M6 band against the settings
(number, width across the core, pitch) and sees that the blockages and the
pairs leave no strip of the band, high enough for a wire, open across the
die. The release 1.0 slice fails it (4 straps in the widened band, the pairs'
pitch, a 0.644 um gap), and so did the first layout of release 1.1, whose
obstruction left the pairs' heights open beyond the straps' ends (a 1.080 um
gap, where the router had put a slice wire).
``flow/check_top_floorplan.py`` does the same for the placed top
(``make top-floorplan-check``): the die's aspect (3.5 to 4.5), the slices in
one row in their planned orientations (R0, R0, MY, MY) and order, the channels
between them at most 12 um, the six memories inside the centre strip and
upright, the y buffer on the north edge, the state memories' pin edges facing
the CG engine and the y buffer's facing the station at the strip's edge, each
with its pin clearance and halo free of other memories, the stream pins on the
strip's north edge and the APB, clock, reset and scan pins on its south edge,
all on their layer, 40 scan ports each way, and no signal wiring above M7. On
the placed top it prints 135 passed, 0 failed. A copy of the DEF with
``u_slice2`` turned to R0 and ``u_slice1`` moved 4 um east fails on the
orientation and on the 14.8 um channel, and the earlier placement with the y
buffer turned by 90 degrees fails on both macros' orientation and on
``u_ybuf1``'s pin edge, which faced ``u_ybuf0``.

``flow/check_cells.py`` (``make cells-check``) counts the logic cells of the
routed slice and of the top's last stage, without fill, taps and decap, and the
SLVT cells among them. It fails when the SLVT share of a level, or of the four
slices and the top together, is over 35%, and prints the cells as placed
against the planned 315,000. A copy of the slice's DEF with every LVT cell
renamed to its SLVT twin fails at the slice and in total.

Top around the ECO slice
------------------------

The top around the ECO slice (the specification's section "ECO at the top")
has the same project checks as the frozen top, on its own layout in
``build/cgd_top_eco`` and the ECO slice's in ``build/eco``:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result on commit bc266e2
   * - equivalence of the final netlist to the top's RTL, slices and memories
       at their pins, ``scan_en`` at 0
     - ``make top-eco-equiv``
     - EQUIVALENT, 10 boxes
   * - scan shift of all 40 chains, the slices' through the ECO netlist
     - ``make top-eco-scan-sim``
     - passes, the slices' chains 980 to 989 flops
   * - flat timing, ``func``, with the four ECO slices
     - ``make top-eco-flat-timing``
     - setup +9.5 ps, hold +24.9 ps (SS) and +10.0 ps (FF), 0 unclocked,
       0 unconstrained
   * - flat timing, ``shift``
     - ``make top-eco-flat-timing``
     - setup +3,414.0 ps, hold as in ``func``

The relink stage's net list comes from ``flow/top/slice_changes.py``. It stops
the build when the block is missing from either abstract (seen with an empty
file as the old abstract), when the two abstracts differ in size, and when
the DEF has no placed copy or no routed net; only the first was tried.

Release 1.0
-----------

Release 1.0 rests on run ``signoff_clean``: one ``make signoff`` from a clean
clone of commit 552d8ae, 114 minutes. What it ran:

* every level from RTL to GDS, the ECO included, and the sign-off command's
  whole run on ``cgd_slice``, ``cgd_slice_eco``, ``cgd_top`` and
  ``cgd_top_eco`` (PASS, PASS, OPEN on drc, OPEN on drc);
* the project's flow, floorplan, equivalence, scan-shift and gate-level checks
  of every level, the clock-tree checks, flat timing of both hierarchies in
  both modes, the cell count, the ECO's frozen-layout check and the layout
  tool's power and drop reading of both slices.

After it, ``make handoff`` ran in the same clone (run ``handoff``) and CI ran
on a clean clone of the release's documents.

What was not run for the release: the sign-off command with another seed
than its default draw (the drc runs of run ``drc_cover`` were made on the
project's own build, whose slice and ECO slice DEFs are the same to the byte
as those of the release), and a DRC or LVS of
the hand-off files themselves. The four-state reset simulation is not part of
``make signoff``; ``tb/run.sh xprop`` passed on commit 9b3c86c, whose RTL is the
release's. Two of the project's checks
fail there and are listed in ``signoff/pending``: the top's clock skew at SS
and the layout tool's drop reading of the slices.

Release 1.1
-----------

Release 1.1 rests on run ``signoff_release_1_1_rc3``: one ``make signoff``
from a clean clone of commit 5e1f042, with the locked limits beside it, in
which every step passed, and ``make handoff`` after it in the same clone.
Two earlier candidates, runs ``signoff_release_1_1`` (commit be55e9c) and
``signoff_release_1_1_rc2`` (commit 724abc7), rebuilt the same slices and
left the top's clock skew over its limit. Before the first, the grid was
judged at placement and global route of both levels with the layout tool's
power and drop of the
slice (``make slice-power-drop-place`` and
``slice-power-drop-groute``, which write the stage's netlist for the
gate-level run and estimate wires from the placement; run
``slice_band_supply``).

Checks that release 1.1 adds or changes, each seen to fail once:

* the floorplan check's band items (above);
* the ECO's cones step stops when its copy of the frozen slice differs from
  the slice's routed database; it stopped on the copy of an earlier layout;
* ``eco/except_list.py`` writes the ECO sign-off's except list from the cells
  that the edit removed; the list of release 1.0 missed 80 of them, which the
  sign-off's frozen check would have counted;
* the slice's GDS view stops on a LEF rectangle it cannot read, on a macro
  that the GDS lacks and on a cell that already has a layout (run
  ``drc_view_pins``);
* the top's ECO round takes itself back when it leaves a new or deeper miss;
  it took back a round that had left setup at -3.6 ps (run
  ``top_clock_skew_6``);
* the top's clock-tree check, which CI now runs, failed on the second
  candidate's top at 36.5 and 30.7 ps (run ``signoff_release_1_1_rc2``).

The top's ECO stage takes its second balance of the clock tree back if it
leaves a new or deeper miss. In every run so far the second balance found
nothing to change, so that take-back has not been seen to act.

What was not run for release 1.1: a DRC or LVS of the hand-off files
themselves, and the four-state reset simulation (the RTL is that of release
1.0, on which ``tb/run.sh xprop`` passed). The slices' drc with seeds 2 to 6
ran on the first candidate's slice, whose layout is this release's, and passed
(run ``signoff_release_1_1``); on this release's GDS view, the default draw
and seed 6 passed (run ``drc_view_pins``). Every one of the project's checks
passes.

Release 1.2
-----------

Release 1.2 rests on run ``signoff_release_1_2_rc2``: one ``make signoff``
from a clean clone of commit 43f379d, with the locked limits beside it, and
``make handoff`` after it in the same clone. The testbench is the locked one,
and ``lock`` passed at every level. Every step passed but the sign-off of the
top around the ECO slice, which failed ``frozen`` placement on 15 cells that
its ECO rounds had resized and the legalizer had moved. Commit 7918da6 lists
them under the frozen table's except, written by ``eco/top_except_list.py``,
and that run alone was repeated in the same clone, on the same layouts, before
``make handoff`` ran again. The first candidate (commit 5fc7386, run
``signoff_release_1_2``) passed every step; an earlier clean run of commit
7d1313c was stopped after its slice runs, when the ECO slice failed ``frozen``
on a stale except list.

Checks that release 1.2 adds or changes, each seen to fail once:

* ``make cells-check`` holds each level and the whole to the new plan; on
  release 1.1's layouts it fails all three counts (62,571, 117,436 and
  367,720 cells);
* it also holds the SLVT share, which failed at 40.2% on the top whose outer
  slices' leaf buffers were swapped at the tree stage (run
  ``top_clock_outer_slices``);
* the top's clock-tree check failed on the release's first full layout (30.1
  and 39.7 ps, and the outer slices 22 to 28 ps after the top's registers),
  and on a top built on a slice with a faster tree (38.5 and 37.3 ps, run
  ``slice_clock_slew``);
* flat timing failed hold at SS (-4.1 ps) on that slice, before the stream
  inputs' registers were repaired with the hierarchy's offset limit (run
  ``top_closure_1_2``);
* the ECO sign-off's ``frozen`` table failed on the except list of release
  1.1, which ``eco/except_list.py`` then wrote anew, and the top around the
  ECO slice's on the cells that its ECO rounds moved, which
  ``eco/top_except_list.py`` lists;
* the scan reorder stops when a chain does not reach its ``scan_out`` port
  through buffers and inverter pairs; it stopped so on the first trial, which
  followed buffers alone.

The top's ECO stage takes a round back when it changes no cell; it did so in
the second round of the top around the ECO slice. Its second balance of the
clock tree has still not been seen to act. The flavour swap is a flow step
and not a check: its effect is read from the sign-off's slack and flat timing.

What was not run for release 1.2: a DRC or LVS of the hand-off files
themselves, the four-state reset simulation (the RTL is unchanged), and the
slices' drc with other seeds. Every one of the project's checks passes.

Continuous integration
----------------------

``.ci/run`` installs ``make`` and ``tcl`` from Debian's packages where they are
missing, checks for the other commands that CI needs and runs ``make ci``. Each
step stops the run on a failure and prints its time. The build folder of a
whole CI run takes about 8 GB: a CI run of commit ad26b57 stopped in the top's
GDS merge when the machine's disk was full (errno 28), and passed on the same
machine once space was freed (09:12 to 09:40 on 2026-12-25).

For release 1.3, on a clean clone of commit c6f418b with an empty build
folder and an empty HOME, every one of the 29 steps passed in 31 minutes
(12:16 to 12:48 on 2026-12-26), beside the top sign-offs of
``signoff_release_1_3``. Two new steps run all twenty top runs in both
simulators and the four-state reset run, and the top's clock check step takes
its listed misses (``make top-clock-listed``). Two earlier CI runs of the
release's flow failed: commit 3c6c9d7 at the top's early sign-off, on the
missing ``scan_en`` budget in ``shift``, and commit 8c65311 was stopped once
its scan shift was known to lack the SLVT clock gate's model.

For release 1.2, on a clean clone of commit 43f379d with an empty build
folder and an empty HOME, every one of the 27 steps passed in 28 minutes
(22:25 to 22:53 on 2026-12-25), beside the layouts and slice runs of
``signoff_release_1_2_rc2``, and on a clean clone of commit 5acde13, which
adds the ECO top's except list and documents, in 25 minutes (00:42 to 01:08
on 2026-12-26) with nothing else running. On the first candidate's flow (commit 04367b1)
the same steps passed in 24 minutes.

For release 1.1, on a clean clone of commit a87e642 (the flow of 5e1f042)
with an empty build folder and an empty HOME, every one of its 27 steps passed
in about 44 minutes, at a lower priority beside the slices' and the top's
sign-off runs of ``signoff_release_1_1_rc3``; on a clean clone of commit
a5506c1, which adds only documents and records, the same 27 steps passed in
30 minutes with nothing else running (11:32 to 12:02). On the second candidate (commit
724abc7) the 26 steps of then passed in about 23 minutes beside one top
sign-off run, and on the first candidate (commit 90ed315), with nothing else
running, in 29 minutes. The steps and their times on commit a87e642:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - unit tests (``python3 -m pytest -q tests``)
     - 3 s
   * - slice function (lock, design, bench, coverage, mutants)
     - 235 s
   * - top function (the same)
     - 936 s
   * - slice flow, synthesis to the final stage
     - 164 s
   * - slice flow check and floorplan check
     - 13 s
   * - slice early sign-off on ``7_place.def``
     - 127 s
   * - slice equivalence
     - 25 s
   * - slice scan shift
     - 5 s
   * - slice gate-level bench (``make slice-gatesim``)
     - 10 s
   * - slice views
     - 28 s
   * - top flow, synthesis to the final stage and the merged GDS
     - 521 s
   * - top floorplan check
     - 5 s
   * - top early sign-off on ``7_place.def``
     - 156 s
   * - top flow check
     - 6 s
   * - top equivalence
     - 44 s
   * - top scan shift
     - 16 s
   * - slice clock tree
     - 8 s
   * - top clock tree (``make top-clock-check``)
     - 21 s
   * - cells and SLVT share
     - 9 s
   * - ECO layout (patched RTL, synthesis, edit, final stage)
     - 54 s
   * - ECO frozen check
     - 15 s
   * - ECO equivalence
     - 26 s
   * - top around the ECO slice (ECO views, relink, ECO rounds, final stage)
     - 124 s
   * - its equivalence
     - 51 s
   * - its scan shift
     - 17 s

The top and the top around the ECO slice came out the same in that clone as
in the clean clone of the sign-off run, to the byte in their final DEFs.

In that clone there is no locked copy beside the project, so its lock check
said N/A; in CI the lock is compared.

Flat timing is not in CI: it runs in ``make signoff``.
