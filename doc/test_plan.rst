Test plan
=========

``aoa_emulator`` is checked in simulation by a self-checking testbench, which drives the AXI4-Lite
port and the three clocks and resets, and compares every frame received on the four lanes with the
reference model. Each run is chosen with ``+test=NAME``, and a run that takes random values takes its
seed from ``+seed=N``. The sign-off runs are the twelve listed in the design's bench settings, the
partition's the first eight. From release 2.0 on the bench is held as the specification gives it
(release 1.1's), so a test that a change would need is listed in ``tb/pending`` instead of added. A
second bench, for FRAME alignment, is run by ``make frame-phase`` on the RTL and on the routed
netlists.

Release 2.0 changes no function, only clocks: every register bank that holds its value for most of
a frame gets a clock gate. ``make trace-compare`` therefore runs all twelve bench runs on 2.0's RTL
and on release 1.1's (with 2.0's revision), records every port of the top at each change, and
fails on any difference in value or time. On release 2.0 all twelve runs are the same, 0.5 to 4.9
million changes each (run 09). ``make trace-compare-case`` plants a gate that opens one cycle late
(the accumulator's pipeline without ``running``), and all twelve runs differ. The comparison does
not see a glitch inside a time step, and it covers only what the twelve runs exercise. Gate
enables are not checked by scan capture (design review, PR-1).

Release 3.0 sets the path count to 16, which the held bench follows through the model's
``PATHS``; its twelve runs pass at 16 paths (run 10). To show that nothing else changed, ``make
trace-compare`` now takes release 2.0's RTL as the reference, builds the RTL and the model of both
runs at 12 paths (``AOA_PATH_COUNT``), and gives the reference 3.0's revision: all twelve runs
give the same trace at every port. The CORDIC, whose registers now keep fewer bits of the residual
angle, is compared with 2.0's for every one of the 65,536 input angles by ``make cordic-compare``,
and ``cordic-compare-case`` keeps one bit too few and is caught. The review of the 16-path plan
asks for two runs that the held bench cannot make, listed in ``tb/pending``: commit latency at 1
and 2 paths with the commit just after the arming (R3-1), and ``PATH_COUNT`` lowered with segments
pending for the removed paths (R3-3). The existing ``host_access`` run covers R3-2: it commits
four segments of one path in one commit and checks that each is applied in turn.

Resets
------

Each reset input can be asserted at any time and held for 100 ns or more. We test each reset alone,
the pairs core and cfg and cfg and lane, and the three together at exactly 100 ns, with the
asserting edge stepped over every cycle of each transfer between clocks that the reset reaches, and
with a host access in the first ``cfg_clk`` cycle after the release. The transfers are:

- the bridge's request, a toggle from ``cfg_clk`` to ``core_clk``, and its acknowledge back;
- the run request from the sequencer into the lane controller (``lane_clk``), and the lane status
  back into ``core_clk``, both at a start and at a stop;
- the write side (``core_clk``) and the read side (``lane_clk``) of each lane FIFO.

The minimum-length resets are placed by the ``reset_min_list`` runs. ``+masks`` lists the resets
of each sweep as a sum (core 1, cfg 2, lane 4), and ``+stop_masks`` those of each stop sweep, which
follow.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Run
     - Minimum-length sweeps
     - Stop sweep
   * - ``+test=reset_min_list +masks=1,3 +stop_masks=1 +seed=3``
     - core, then core and cfg
     - core
   * - ``+test=reset_min_list +masks=2,6 +stop_masks=2 +seed=5``
     - cfg, then cfg and lane
     - cfg
   * - ``+test=reset_min_list +masks=4,7 +stop_masks=4 +seed=7``
     - lane, then all three
     - lane

Each minimum-length sweep starts from a random state drawn from the seed: the path count (4 to 12),
the paths, the templates, the phase of ``lane_clk`` and the number of frames sent before the first
reset. It then places resets of exactly 100 ns, with the asserting edge at a random point of the
chosen ``core_clk`` cycle:

- in each of 20 consecutive ``core_clk`` cycles of a state write's crossing of the bridge, so both
  ``core_clk`` edges of every ``cfg_clk`` cycle of its request and acknowledge are hit (not for lane
  alone);
- in each of 40 consecutive ``core_clk`` cycles from 36 cycles before the first FRAME after ``run``
  is set, which spans the run request's rise into ``lane_clk`` and the lane status coming back (in
  the sign-off runs in Verilator, 35 to 38 of the 40 resets fall before the first FRAME);
- at 8 points 2.5 ns apart over one ``lane_clk`` cycle while frames stream, so the reset meets every
  stage of the FIFO's word and pointer transfers (not for cfg alone).

After each reset the run reads the state table back (after a core reset) or stops the sequencer,
and the frames that follow are compared with the model. The single sweeps keep their older names
(``+test=reset_min_core`` and so on). With the same seed, the first sweep of a list run repeats
the single run's random start and resets, as seen in Verilator at seeds 3, 5 and 7.

The stop sweep follows in the same run. The host clears ``run`` just after a FRAME, so that the
next frame is the last. A stop without a reset times that frame's last tap, and the sweep then
asserts the reset for 100 ns in each of the 40 ``core_clk`` cycles from 36 before the last tap to
3 after it. We read the design's own signals in a probe copy of the bench at the three sign-off
seeds in Verilator. The first step falls 5 or 6 cycles before the run request falls, the request
falls 30 or 31 cycles before the last tap and leaves the ``lane_clk`` synchronizer 2 to 4 cycles
later, the lanes stop 4 or 5 cycles before the last tap, the status reaches the sequencer 2 cycles
after that, and the sequencer is idle one cycle later. The last 4 or 5 steps fall after it is
idle. After each reset the run checks the following:

- a host access in the first ``cfg_clk`` cycle after the release, and STATUS showing the lanes
  stopped right after a core or lane reset;
- the sequencer idle and the lanes stopped within 40,000 ``cfg_clk`` cycles, and no underflow
  flagged after a cfg or lane reset;
- no FRAME after the last frame, and lane pins low once the reset has acted;
- after a cfg reset, the last frame arrives whole and matches the model, and the state table
  matches after the stop;
- after a lane reset, the state table matches the model with or without the last frame, since
  the frame being streamed is lost;
- after a core reset, FRAME_COUNT is zero, the queue is empty and each state word holds a value
  it held before;
- a following run, whose frames are compared with the model.

Coverage by reset and transfer. In the cfg row, the runs named show that the transfer carries on
undisturbed while cfg logic is in reset. Here "min" stands for the ``reset_min_list`` runs and
"stop" for their stop sweeps.

.. list-table::
   :header-rows: 1
   :widths: 11 13 13 13 13 13 12 12

   * - Reset
     - Bridge request (cfg to core)
     - Bridge acknowledge (core to cfg)
     - Run request into ``lane_clk``
     - Lane status into ``core_clk``
     - Run request's and lane status's fall at a stop
     - FIFO write side
     - FIFO read side
   * - core
     - min, ``reset_cfg``
     - min, ``reset_cfg``
     - min
     - min
     - stop
     - min, ``reset_core``
     - min, ``reset_core``
   * - cfg
     - min, ``reset_cfg``
     - min, ``reset_cfg``
     - not reset (min)
     - not reset (min)
     - not reset (stop)
     - not reset (``reset_cfg``)
     - not reset (``reset_cfg``)
   * - lane
     - not reached
     - not reached
     - min, ``reset_lane``
     - min, ``reset_lane``
     - stop
     - min, ``reset_lane``
     - min, ``reset_lane``
   * - core and cfg
     - min
     - min
     - min
     - min
     - not tested
     - min
     - min
   * - cfg and lane
     - min
     - min
     - min
     - min
     - not tested
     - min
     - min
   * - core and lane
     - ``reset_lane``, once
     - ``reset_lane``, once
     - ``reset_lane``, once
     - ``reset_lane``, once
     - not tested
     - ``reset_lane``, once
     - ``reset_lane``, once
   * - all three
     - min
     - min
     - min
     - min
     - not tested
     - min, ``reset_lane`` once
     - min, ``reset_lane`` once

What the older reset runs do, and where they fall short of the rule above:

- ``reset_core`` places one core reset in mid-traffic while host accesses wait (longer than 100 ns),
  one in a waiting template read and one in a waiting template write, and eight of 100 ns at points
  2.5 ns apart over a ``lane_clk`` cycle while frames stream. Each is followed by an access in the
  first cycle after the release. The run request and lane status are steady during these resets.
- ``reset_cfg`` places a cfg reset of 100 ns just after a commit while running and one in a waiting
  template read, each followed by a first-cycle access. It then cuts a state write with a cfg reset
  and then a core reset, 1 ns after each of ten ``cfg_clk`` edges of the crossing, which reaches one
  of the two ``core_clk`` edges in each ``cfg_clk`` cycle.
- ``reset_lane`` places nine lane resets of 100 ns at points 2.3 ns apart over a ``lane_clk`` cycle
  while frames stream, with no host access after them. It ends with all three resets together once
  and with core and lane together once (released 30 ns apart), neither stepped over a transfer.

Limits of the reset runs:

- The stop sweep is in the sign-off list for each reset alone only. For the pairs and all three it
  passed once, in ``+test=reset_min_list +masks=7 +stop_masks=3,6,7 +seed=21
  +watchdog_ns=20000000`` in Verilator, which is not a sign-off run.
- The stop sweep covers the end of the last frame only. The ``CONTROL`` write's crossing into
  ``core_clk`` and the sequencer's sampling of ``run`` lie hundreds of cycles earlier and are not
  stepped.
- The stop sweeps start from the state that the minimum-length sweeps of the same run leave, not
  from a random start of their own, and run at 12 paths, because an earlier cfg reset in each run
  returns ``PATH_COUNT`` to its reset value.
- After a lane reset the bench accepts the last frame of a stop as lost or as shown, and after the
  pair cfg and lane it lets up to three frames be skipped. It cannot tell which of them the design
  should have shown.
- The pair core and lane is not swept at minimum length.
- The random start is a random state of the traffic and the memories, reached through the pins,
  not a random start of the registers themselves.

No reset run fails. The three ``reset_min_list`` runs pass with the seeds in the sign-off list and
with seeds 4, 11 and 13 in Verilator and in the simulator. Each new sweep was seen to fail on a
fault planted in a copy of the RTL, while the twelve runs of the former list still passed on each:

- the sequencer left its drain state on a fall of the lane status rather than on its level. The
  lane stop sweep (seed 7) hangs from its first step, because the lane reset drops the status
  before the drain begins;
- the lane controller and the lanes' reset took the core reset only while ``cfg_rst_n`` was high.
  The sweep of core and cfg (seed 3) hangs at the first run after its bridge steps, because the
  lanes are never reset and no frame is checked again;
- the stream readers' reset took ``lane_rst_n`` only while ``cfg_rst_n`` was high. The sweep of cfg
  and lane (seed 5) fails with lane data outside a frame.

Other runs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - Twelve commits of random segments, each written at a different point of a frame. Every frame
       matches the model, frames are 256 ``lane_clk`` cycles apart with no gap, and each commit reaches
       the lanes within three frames (768 ``lane_clk`` cycles).
   * - ``lane_phase``
     - Start and stop at four ``lane_clk`` periods and phases, with a period change while running.
       Then lanes faster than the core can fill them: the underflow flag and its clear (byte strobes
       included), and the frame period when the accumulation sets the pace.
   * - ``host_state``
     - Host writes to one path's three state words, stepped over 36 ``cfg_clk`` cycles around the
       tracker's pass of that path. No write is lost, and every read returns a whole word.
   * - ``host_access``
     - The register map, clamps and byte strobes, late ready, unmapped and read-only addresses, partial
       strobes into the memory windows, the 64-bit halves, a read and a write together, the segment
       queue's empty, full and commit rules, template access while running, segments of one path in
       order, and path count changes while running.
   * - ``review``
     - Consecutive paths 27 to 31 taps apart (the accumulator's forwarding) and one ending at tap 255,
       sixteen segments in one commit, a template edit between runs, and a core reset while
       streaming.
   * - ``frame_restart``
     - ``INFO`` and ``FRAME_COUNT`` at every FRAME of a first run, through a clear and set of
       ``CONTROL.run`` within a frame, a stop, two idle frame times and a second run, with segments
       due at frames 2 and 3: the count restarts from 0 with each run.
   * - ``frame-phase``
     - A make target with its own bench, outside the sign-off list (below).

FRAME alignment
~~~~~~~~~~~~~~~

``make frame-phase`` runs a bench that restarts the design with ``lane_clk`` at 17 phases 490 ps apart
over a ``core_clk`` period, streams two frames at each, and prints the ``lane_clk`` cycle of tap 0 in
each lane. It then runs ``lane_clk`` at 20.005 ns for nine frames, so that its edges move about 6 ps a
cycle against ``core_clk`` and 11.9 ns in all between the first and the last FRAME. The bench fails if
a tap 0 falls on different cycles in two lanes, if frames are not 256 cycles apart, or if the drift
covers less than a ``core_clk`` period. Results:

- on the RTL, and on the routed netlists of the top and the partition simulated flat, tap 0 falls
  on the same ``lane_clk`` cycle in all four lanes at every phase and in every drift frame (cycle 159
  or 160 after ``lane_clk`` starts, depending on the phase);
- ``make frame-phase-case`` passes lane 2's ``lane_run`` through one more ``lane_clk`` register, in
  a copy of the RTL and in a copy of the top's netlist, and both runs fail at every phase with lane 2
  one cycle late. The target passes only if both runs fail.

The zero-delay gate-level run has the cell and SRAM models' specify blocks off and reads no SDF. It
carries the netlist's logic, including the clock tree's buffers, but no cell, wire or clock-tree delay.

``make frame-phase-sdf`` runs the same bench on the same netlists with back-annotated delays: the slow
corner's maximum and the fast corner's minimum, from SDF written per level and corner from the final
databases, with the timing checks on. It fails if any SDF entry is not applied or any instance is not
annotated, and on any timing-check violation other than those on synchronizer first stages and those
while all three resets are held (the bench pulls its resets at times unrelated to the clocks). On
release 1.1 both corners pass with tap 0 on the same cycle in all lanes at every phase (run 07),
and on release 2.0 too (run 09).
``make frame-phase-sdf-case`` gives the FRAME register a 20 ns clock-to-output, one lane FIFO register
a 19.9 ns setup limit, and one SDF instance a wrong name, and each must fail. Not modelled: the SDC's
5% derates and a second RC corner.
