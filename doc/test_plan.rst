Test plan
=========

``aoa_emulator`` is checked in simulation by a self-checking testbench, which drives the AXI4-Lite
port and the three clocks and resets, and compares every frame received on the four lanes with the
reference model. Each run is chosen with ``+test=NAME``, and a run that takes random values takes its
seed from ``+seed=N``. The sign-off runs are the twelve listed in the design's bench settings. In the
sign-off bench group each of them passes on the RTL, in at most 1.8 s of wall time a run. A
second bench, for FRAME alignment, is run by ``make frame-phase`` on the RTL and on the routed
netlists.

Resets
------

Each reset input can be asserted at any time and held for 100 ns or more. We test each reset alone
and the three together at exactly 100 ns, with the asserting edge stepped over every cycle of each
transfer between clocks that the reset reaches, and with a host access in the first ``cfg_clk``
cycle after the release. The transfers are:

- the bridge's request, a toggle from ``cfg_clk`` to ``core_clk``, and its acknowledge back;
- the run request from the sequencer into the lane controller (``lane_clk``), and the lane status
  back into ``core_clk``;
- the write side (``core_clk``) and the read side (``lane_clk``) of each lane FIFO.

The ``reset_min_*`` runs start from a random state drawn from the seed: the path count (4 to 12),
the paths, the templates, the phase of ``lane_clk`` and the number of frames sent before the first
reset. They then place resets of exactly 100 ns, with the asserting edge at a random point of the
chosen ``core_clk`` cycle:

- in each of 20 consecutive ``core_clk`` cycles of a state write's crossing of the bridge, so both
  ``core_clk`` edges of every ``cfg_clk`` cycle of its request and acknowledge are hit;
- in each of 40 consecutive ``core_clk`` cycles from 36 cycles before the first FRAME after ``run``
  is set, which spans the run request's rise into ``lane_clk`` and the lane status coming back (in
  the sign-off runs, 36 to 38 of the 40 resets fall before the first FRAME);
- at 8 points 2.5 ns apart over one ``lane_clk`` cycle while frames stream, so the reset meets every
  stage of the FIFO's word and pointer transfers.

After each reset the run reads the state table back (after a core reset) or stops the sequencer,
and the frames that follow are compared with the model.

Coverage by reset and transfer. In the cfg row, the runs named show that the transfer carries on
undisturbed while cfg logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 15 15 15 15 14 14

   * - Reset
     - Bridge request (cfg to core)
     - Bridge acknowledge (core to cfg)
     - Run request into ``lane_clk``
     - Lane status into ``core_clk``
     - FIFO write side
     - FIFO read side
   * - core
     - ``reset_min_core``, ``reset_cfg``
     - ``reset_min_core``, ``reset_cfg``
     - ``reset_min_core``
     - ``reset_min_core``
     - ``reset_min_core``, ``reset_core``
     - ``reset_min_core``, ``reset_core``
   * - cfg
     - ``reset_min_cfg``, ``reset_cfg``
     - ``reset_min_cfg``, ``reset_cfg``
     - not reset (``reset_min_cfg``)
     - not reset (``reset_min_cfg``)
     - not reset (``reset_cfg``)
     - not reset (``reset_cfg``)
   * - lane
     - not reached
     - not reached
     - ``reset_min_lane``, ``reset_lane``
     - ``reset_min_lane``, ``reset_lane``
     - ``reset_min_lane``, ``reset_lane``
     - ``reset_min_lane``, ``reset_lane``
   * - core and lane
     - ``reset_lane``, once
     - ``reset_lane``, once
     - ``reset_lane``, once
     - ``reset_lane``, once
     - ``reset_lane``, once
     - ``reset_lane``, once
   * - all three
     - ``reset_min_all``
     - ``reset_min_all``
     - ``reset_min_all``
     - ``reset_min_all``
     - ``reset_min_all``, ``reset_lane`` once
     - ``reset_min_all``, ``reset_lane`` once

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

Not covered by any run:

- the run request's fall and the lane status's fall at a stop, with a reset stepped over them;
- the pairs core and cfg, and cfg and lane;
- a random start of the registers themselves. The random start here is a random state of the traffic
  and the memories, reached through the pins.

No reset run fails. The four ``reset_min_*`` runs pass with the seeds in the sign-off list and with
seeds 3, 4 and 11 in the simulator.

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

The gate-level run is without delays. The cell and SRAM models run with their specify blocks off and
no SDF is read, because the flow writes none. The run therefore carries the netlist's logic,
including the clock tree's buffers, but no cell, wire or clock-tree delay. It cannot show skew between
the lanes' ``lane_clk`` branches, or a setup or hold failure. Those are left to static timing.
