Run 11: release 3.1, commit latency and path-count changes
==========================================================

Release 3.1 changes two rules of the tracker, as the design review of the 16-path plan asked
(R3-1, R3-3), and keeps 3.0's outline, pins, SRAM placement and lane group. The RTL, the bench and
the documents are done and pass their checks. The top has not been laid out again: the router
stops on the 3.1 netlist with no access point for three partition pins (below), so neither level
has a 3.1 sign-off run, and release 3.0 (run 10) stays the signed-off release.

What changed
------------

- A frame has ``max(count, 4)`` slots of 32 cycles, and the tracker takes path 0 of the next frame,
  and arms, at the start of the last (commit ``5e94c7e``). At 1 to 3 paths the arming moves from
  0, 32 or 64 cycles after ``frame_start`` to 96.
- The scanner drops an entry whose path is at or above ``PATH_COUNT``, a stop at such an entry ends
  when the count is written, and each ``frame_start`` empties the slots of the paths at or above
  its count (``5e94c7e``).
- An arming takes every slot that the scanner has been settled with since the slot was filled, so a
  commit still being moved holds back only its own entries (``d62ca9b``, review row R31-1).
- ``INFO[15:8]`` reads 0x05. The top's spare clusters each gain a ``tiehi`` (``ded0e28``, FR-5).
- The partition's RTL is unchanged. Rebuilt from ``ded0e28`` with the changed spare-cell scripts,
  its GDS, DEF, LEF and the three Liberty views are byte-identical to 3.0's (MD5
  ``eb9b2a5b...``, ``d9a6d7da...``, ``cd5a1fc7...``).

Function
--------

The main bench keeps its twelve runs and seeds, and all pass on the 3.1 RTL (sign-off's ``bench``,
17 of 17; ``design``, ``coverage`` and ``mutants`` pass too). The new runs read internal signals,
which sign-off's bench may not, so they run with ``make bench-probes`` (test plan, Where the runs
live).

.. list-table::
   :header-rows: 1

   * - ``PATH_COUNT``
     - 3.1, from the write response (``lane_clk``)
     - 3.0, from the write response
     - Limit
   * - 1
     - 739
     - 779
     - 768
   * - 2
     - 739
     - 766
     - 768
   * - 3
     - 739
     - 752
     - 768
   * - 16
     - 579
     - 579
     - 768

Worst of three commits written one cycle after the arming, to the FRAME of the first frame built
with them (``make bench-probes``; from the write itself the figures are 2 cycles more). The plan
gives 741 and 581 from the write. ``make bench-probes-case`` runs the same bench on 3.0's RTL with
3.1's revision: ``commit_latency_low_count`` fails with ``FRAME_COUNT 2 at FRAME of frame 0,
expected 1`` and ``path_count_lowered_pending`` with ``frame 20 ... differs from the model``, as
they must. ``run_restart_window`` (FR-1) and ``segment_across_runs`` (FR-2) pass on both.

``make trace-compare`` now runs 3.0's own bench and model (``f40cf05``) on 3.0's RTL and on 3.1's,
at 16 paths: all 12 runs give the same trace at every pin (0.5 to 5.5 million events), on
``5e94c7e`` and again on ``d62ca9b``, so no run of 3.0's bench reaches a changed rule at the pins
(none commits one cycle after an arming at 1 to 3 paths, or lowers the count with segments
pending). ``tests/trace/expected_differences.txt`` therefore lists no run.

Sign-off's mutant check on ``e2b26b5`` passes with survivors: the path-cache gate and the state
table's read enable, as in 3.0, and a new one, ``frame_start`` inverted in the slot emptying of
path 3, which no main bench run can see (``tb/pending``). The assertions of ``make bench-probes``
catch the 3.0 survivors, but sign-off's mutant runs build the design flattened, so a bench with
internal probes cannot count there (an ``[[extra_bench]]`` declaration was tried and failed to
build in the mutant check).

Layout
------

Synthesis, floorplan, placement, tree and global routing of the top run as in 3.0. Global route
gives +0.720 ns setup and +0.101 ns hold on ``core_clk``, the forwarded clocks +0.013 to +0.016
ns, 49.4% utilization, and 58 overflow left after its passes. Detailed routing then stops at once:

::

    [ERROR DRT-0073] No access point for u_element3/host_wdata[22] (aoa_element). 12 pins have
    none (aoa_element/bcast_dir_u[13] N: 4, aoa_element/bcast_gain[2] N: 4,
    aoa_element/host_wdata[22] N: 4). Fixed metal, fill, blockages, neighbours or the die's edge
    shut them in.

The same three pins of every partition fail. The netlist of ``5e94c7e`` (without R31-1) routed
with the same scripts, and 3.0's database routes. What was compared between the failing global
route and 3.0's, at the three pins of each partition: the partition abstract (byte-identical), the
tracks, the Via3 and Via4 band and every other obstruction, the supply wires within 20 um, the
placed cells within 25 um (only diodes and buffers in the first row, 20 um north), the rows, the
pins' nets and their types, and the global-route guides (a Metal4 guide covers each pin). None
differs in a way that blocks Metal4 out of the pin, which is how the routed ``5e94c7e`` reached
them (a Metal4 wire north from ``y = 1177.68``). The error stays when the fill is left out, when
the via band is removed, when the neighbouring pins are disconnected, when the twelve nets are
routed first or lose their guides, without timing, and with wires allowed off the tracks, each
tried on the failing database with nothing else changed. The cause is not found. The next steps
are the router's own diagnosis of pin access on this database, and the open router's detailed
route for this step, which the tools' rules allow where the team's router is seen to fail.

Release 3.0
-----------

``make release-build RELEASE_COMMIT=f40cf05`` on 8 threads exited 0 in 56 min 26 s (beside the
3.1 bench and layout work): ``aoa_element`` SIGNOFF PASS (29), ``aoa_emulator`` SIGNOFF PASS (31),
8.2805 mW and 39.533 mW, setup +0.0295 and hold +0.0291 ns in the partition, +0.018 and +0.015 ns
at the top, every project check passing, the figures of run 10.

DRC with the kit's extra rules
------------------------------

``make drc-probe`` on 3.0's top (``b667c256...``), started at 10:25 at the start of the session with
no layout or sign-off run beside it, only bench simulations on up to four threads:
``drc 3 of 3 items passed, 12338 s``, exit 0 after 3 h 25 min 41 s, 23,464 s of CPU, 5.0 GB. The
verdict is a pass.

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
   * - extra4 (latch-up rules LU.c and LU.c1, tie extension beyond a contact)
     - 3 h 16 min
   * - extra0 (well and diffusion rules, NW.a onwards)
     - 1 h 40 min
   * - extra1
     - 19 min
   * - extra3
     - 13 min
   * - extra5
     - 12 min
   * - wells
     - 11 min
   * - extra2
     - 11 min
   * - front
     - 10 min
   * - back
     - 8 min

Times are from each deck's log, first to last write. Five extra decks ran at once, and the
others followed as cores came free. Release 1.1's top passed the same probe in 2 h 8 min (run
07); the latch-up deck, which measures every tie against every contact flat over the die, is what
grew, and run 10's probe was stopped while it was still running.

Still open
----------

- The 3.1 layout of the top, and with it both whole sign-off runs, ``signoff run --release``,
  ``make signoff`` from a fresh clone, the hand-off, lane report, frame-phase runs and the project
  checks on 3.1's layouts, the margins against 3.0, and the integration notes' Liberty and power.
- ``tb/pending``: a second commit just before the next arming (R31-1), and the new mutant
  survivor of the slot emptying.
- From 3.0: lane_arc_mismatch, PR-1, power at one corner, unbalanced scan chains.
