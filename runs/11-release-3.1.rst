Run 11: release 3.1, commit latency and path-count changes
==========================================================

Release 3.1 changes two rules of the tracker, as the design review of the 16-path plan asked
(R3-1, R3-3), and keeps 3.0's outline, pins, SRAM placement and lane group. The RTL, the bench and
the documents are done and pass their checks. Whole sign-off runs with ``--record`` give
``SIGNOFF PASS`` at both levels on the layouts of commit ``f5fbd1f``: ``aoa_element`` (29 checks
passed, 8.28 mW) and then ``aoa_emulator`` (31, 39.87 mW), with the locked limits and the power
goals of 12.5 and 60.0 mW. ``signoff run --release`` passes at both levels (30 and 32 checks), and
``make signoff`` from a fresh clone of ``2c83b20`` exits 0 with byte-identical layouts. CI passed 7
of 7 on a fresh clone of ``8f0f83d`` (9 min 5 s, beside other runs).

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

Two probe runs followed. ``second_commit_at_arming`` writes commit A one cycle after an arming and
keeps the scanner busy at the next arming with a second commit, a lowered count or 64 entries for
removed paths: A takes 741 ``lane_clk`` cycles from the write at 1 to 3 paths and 581 at 16 in
every variant, and 997 and 837 with R31-1's arming rule undone. It first failed at 997 on the
3.1 RTL, from the bench's own placement of changes, not the design: a commit placed at the arming
could be armed by the next commit's scan, and the merged prediction kept the later frame. The
bench now places every later change of such a frame after the arming (test plan), and the main
bench's twelve runs pass with it (``signoff run --only bench``, 17 of 17, the workload's commit
figure still 571). ``path_count_changed_in_frame`` raises the count to 16 inside frames of 3, 2
and 1 paths while path 3's entry moves into its slot, and path 3 must take it in the first frame
with 16 paths. It catches sign-off's survivor 8, which lowering and raising the count within one
frame cannot, since the frame's own count never changes then. ``make bench-probes-mutant`` plants
both faults in copies of the RTL and requires each run to fail.

The model then had one error of its own: it judged a commit landing after a ``PATH_COUNT`` write,
between an arming and the next ``frame_start``, by the old count, where the scanner reads the new
one. ``count_write_then_commit`` raises the count from 1 to 3 paths to 16 in that gap and commits
a segment for path 5 behind it, with both writes pinned by the probes. It failed on the old model
(``frame 11 ... differs from the model``) and passes since commit ``977ca62``, with the main bench
at 17 of 17, the partition's bench at 12 of 12, and every probe, case and mutant target as before
(``path_count_lowered_pending`` on 3.0's RTL now ends with two placements open instead of one).

Layout
------

The first route of the 3.1 netlist stopped at once:

::

    [ERROR DRT-0073] No access point for u_element3/host_wdata[22] (aoa_element). 12 pins have
    none (aoa_element/bcast_dir_u[13] N: 4, aoa_element/bcast_gain[2] N: 4,
    aoa_element/host_wdata[22] N: 4). Fixed metal, fill, blockages, neighbours or the die's edge
    shut them in.

The partition abstract, tracks, obstructions, supply wires, cells within 25 um, nets and guides at
those pins were compared with 3.0's global route and found alike. Stripped to the elements, the
supply grid and the three two-partition nets, the database still failed and 3.0's still routed.
The difference was in the block's own properties: global routing of this placement measured a
crowding of 1.94 (3.0: 0.93) and recorded the router's tight-track mode, in which those pins had no
access. Removing the mode from a copy let detailed routing start. The crowding was horizontal
overflow of 1 to 3 tracks in about 40 gcells of the rows above the partitions, between x = 2.5
and 3.8 mm (tracker, bridge and broadcast nets), 58 left after repair.

Fixes, each at its cause (commits ``5deaf19`` and ``f5fbd1f``):

- Metal3 keeps 60% of its tracks at the top (adjustment 0.4, was 0.5). Overflow after repair falls
  to 19, crowding to 0.98, no tight-track mode, and detailed routing ends with 0 violations.
- On that layout ``--only slack,electrical`` failed twice: ``u_element1/host_rdata[14]`` and
  ``[20]`` at 307 fF against their 300 fF limit, and shift-mode output hold at the fast corner
  -1.4 ps at ``lane1_data[13]`` (12 endpoints). The top's global-route repair now keeps 30% of each
  capacitance limit in hand (the partition keeps 20%). The lane outputs' shift-mode hold is
  referred to the top's ``lane_clk`` logic tree, whose inner levels CTS had built with ``buf_4``
  (3.0: ``buf_16``), 28 ps later at the leaves; they now take ``buf_16`` as in 3.0.
- The partition rebuilt with these scripts is byte-identical to 3.0's again.

Closure
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (run 10)
     - 3.1 (run 11)
   * - Top, func, worst setup / hold at slow (ns)
     - +0.018 / +0.025
     - +0.0175 / +0.0251
   * - Top, func, setup / hold at fast (ns)
     - +0.121 / +0.051
     - +0.120 / +0.106
   * - Top, shift, hold at fast (ns)
     - +0.015
     - +0.055
   * - Partition (unchanged layout)
     - setup +0.0295, hold +0.0291
     - the same
   * - Flat timing, func slow setup / hold; shift fast hold (ns)
     - +0.014 / +0.020; +0.013
     - +0.014 / +0.020; +0.014
   * - Synthesized cells, top / with four partitions
     - 14,053 / 71,257
     - 14,248 / 71,452
   * - Utilization, top
     - 49.2%
     - 49.3%
   * - Power, top with partitions / top's own (mW)
     - 39.53 / 6.41
     - 39.87 / 6.75
   * - Spare cells at the top, with ties
     - 351 in 13 clusters
     - 364 in 13 clusters (a ``tiehi`` each)
   * - Lane pins from their clocks, slow / fast (ps); fwd_clk spread
     - -11..+18 / -6..+12; 415 and 192
     - -11..+18 / -6..+12; 418 and 193
   * - core_clk insertion and skew, slow (ns)
     - 3.028 / 0.246
     - 3.053 / 0.310

In 3.0 both worst slow-corner figures were the lane window's; here the setup report lists the lane
outputs from +0.022 ns and the worst hold is a lane output's, so the window keeps its margins within
0.5 ps (the lane window items were not read one by one). Shift-mode fast hold gained 40 ps, since the ``lane_clk`` logic tree now
has 3.0's buffer sizes on its inner levels and came out 28 ps earlier than 3.0's. The top's worst register path is the segment queue's read into
``u_tracker.u_scanner.queue_word[46]`` at +0.683 ns (3.0: +0.707 ns on ``queue_word[4]``, and
+0.902 ns on this path). Placement put that register 266 um from its SRAM pin, where 3.0 had it
35 um away, and repair gave the 47 fF wire a ``buf_2`` (``max_cap5398``, 0.224 ns, with 35 ps
more setup time at its slower edge). The clock tree's two branches moved together (launch 0.17 ns
and capture 0.12 ns earlier than 3.0's). ``make report-path`` on both routed tops gives 0.704 and
0.906 ns for this path. The margin stays over 0.68 ns at both levels, so no repair was made; the
partition's worst is 3.0's +0.682 ns on the template SRAM's read. ``make checks`` passes on these layouts (flat timing at both corners and
modes, lane skew, utilization, scan chains and shift, four-state reset, pin tables and pin order),
and ``make lane-report`` rewrote ``doc/lane_skew_report.txt``. ``make handoff`` and
``handoff-read`` pass (0 unmatched objects in 2 modes and 3 corners), ``check-cases`` sees every
case fail as it must, and ``frame-phase`` passes on the RTL and the routed netlists.
``frame-phase-sdf`` passes at both corners with the back-annotated delays: 542 timing-check
violations at slow and 169 at fast, all on synchronizer first stages or while the resets are held,
none on the second stages of reset synchronizers at release and none other.

Power by class
--------------

``make enable-duty`` on 3.1's RTL and ``make power-report`` on run 11's sign-off runs (the
partition's and the top's ``--record`` runs):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Partition 3.0 and 3.1
     - Top's own 3.0
     - Top's own 3.1
   * - Registers
     - 4.13
     - 2.77
     - 2.87
   * - Clock-tree buffers and inverters
     - 1.82
     - 3.03
     - 3.24
   * - Clock gates
     - 0.11
     - 0.09
     - 0.09
   * - SRAMs
     - 1.00
     - 0.06
     - 0.06
   * - Other combinational cells
     - 1.22
     - 0.46
     - 0.48
   * - Total
     - 8.28
     - 6.41
     - 6.74

The partition's table is 3.0's line for line. The top draws 39.87 mW with its partitions (33.12
mW in them) against the goal of 60.0 mW. Its own 0.33 mW more is mostly the clock tree (+0.21
mW, the ``buf_16`` inner levels of the ``lane_clk`` logic tree and a tree rebuilt for the new
placement) and registers (+0.10 mW, 21 more of them, 16 of them the slots' settled flags).
Registers behind a clock gate: 2,170 of 2,817 at the top (77.0%; 3.0 2,170 of 2,796).

Release runs
------------

Each alone as a sign-off, on eight threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/aoa_emulator.toml --release``
     - ``SIGNOFF PASS``, 32 passed, the seven faults among them
     - 29 min
   * - ``signoff run signoff/aoa_element.toml --release``
     - ``SIGNOFF PASS``, 30 passed
     - 11 min 51 s, 2.7 GB
   * - ``make signoff`` in a fresh clone of ``2c83b20``
     - exit 0; ``SIGNOFF PASS`` 29 and 31 (lock not applicable in a clone), every check passing
     - 56 min 56 s, 6.2 GB, beside bench simulations on four threads

The fresh clone's GDS and DEF are byte-identical to the working build's at both levels (MD5
``eb9b2a5b...`` and ``d9a6d7da...`` for the partition, ``195f6c6a...`` and ``4de8c751...`` for the
top), and every figure in both sign-off reports is equal. Excerpts are in
``runs/excerpts/*.3.1.release.txt``.
CI passed 7 of 7 on fresh clones of ``f2e255c`` (7 min 15 s) and ``6b5e746`` (8 min 26 s), each
with an empty HOME and four threads.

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

- Sign-off's mutant check still reports survivor 8, the slot emptying of path 3 with
  ``frame_start`` inverted. The probe run ``path_count_changed_in_frame`` catches it (``make
  bench-probes-mutant``), but sign-off runs only the main bench, which is at its twelve runs
  (``tb/pending``).
- ``make drc-probe`` on 3.1's top (GDS ``195f6c6a...``), started at 20:30 with CI and bench
  runs beside it, has no verdict yet. At 23:54, after 3 h 24 min, every deck had ended but extra4
  (latch-up rules LU.c and LU.c1), which took 3 h 16 min on 3.0's top. Deck times so far: extra0
  1 h 55 min, extra1 20 min, front and extra3 12 min, extra2 11 min, wells, extra5 and back
  10 min. extra0 to extra3 and extra5 each report 0 errors for the maximum rule set.
- From 3.0: lane_arc_mismatch, PR-1, power at one corner, unbalanced scan chains.
