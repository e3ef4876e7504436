Test plan
=========

``aoa_emulator`` is checked in simulation by a self-checking testbench, which drives the AXI4-Lite
port and the three clocks and resets, and compares every frame received on the four lanes with the
reference model. Each run is chosen with ``+test=NAME``, and a run that takes random values takes its
seed from ``+seed=N``. The sign-off runs are the twelve listed in the design's bench settings, the
partition's the first eight. Release 3.1's seven new runs are run by a make target of their own,
with probes inside the design. From release 2.0 to 3.0 the bench was held as the specification
gave it (release 1.1's), and a test that a change would need was listed in ``tb/pending`` instead.
Release 3.1 changes the bench and the model for the first time since (below). A second bench, for FRAME
alignment, is run by ``make frame-phase`` on the RTL and on the routed netlists.

Release 2.0 changes no function, only clocks: every register bank that holds its value for most of
a frame gets a clock gate. ``make trace-compare`` therefore runs all twelve bench runs on 2.0's RTL
and on release 1.1's (with 2.0's revision), records every port of the top at each change, and
fails on any difference in value or time. On release 2.0 all twelve runs are the same, 0.5 to 4.9
million changes each (run 09). ``make trace-compare-case`` plants a gate that opens one cycle late
(the accumulator's pipeline without ``running``), and all twelve runs differ. The comparison does
not see a glitch inside a time step, and it covers only what the twelve runs exercise. Until
release 3.2 gate enables were not checked by scan capture (design review, PR-1).

Release 3.0 sets the path count to 16, which the held bench follows through the model's
``PATHS``; its twelve runs pass at 16 paths (run 10). To show that nothing else changed, ``make
trace-compare`` now takes release 2.0's RTL as the reference, builds the RTL and the model of both
runs at 12 paths (``AOA_PATH_COUNT``), and gives the reference 3.0's revision: all twelve runs
give the same trace at every port. The CORDIC, whose registers now keep fewer bits of the residual
angle, is compared with 2.0's for every one of the 65,536 input angles by ``make cordic-compare``,
and ``cordic-compare-case`` keeps one bit too few and is caught. The review of the 16-path plan
asked for two runs that the held bench could not make (R3-1 and R3-3), which release 3.1 adds. The
existing ``host_access`` run covers R3-2: it commits four segments of one path in one commit and
checks that each is applied in turn.

Release 3.1
-----------

Release 3.1 gives a frame ``max(count, 4)`` slots, so the tracker takes path 0 of the next frame
and arms the slots at the start of the last slot, which at 1 to 3 paths is later in the frame than
before. An arming takes every finished slot (interface, "Segment queue"). The scanner drops an
entry for a path at or above the current ``PATH_COUNT`` and leaves a stop at such an entry once the
count is written, and each ``frame_start`` empties the slots of the paths at or above its count.
``INFO`` gives revision 0x05.

The model follows the queue rules as the interface states them:

- the scanner drops an entry by the count that it reads back, even when the entry's slot is full;
- a count write first lets the scanner finish the entries it had reached by the old count, and
  every later scan reads the new count, also between an arming and the next ``frame_start``;
- each frame empties the slots of the paths at or above its count before it tracks;
- an arming that falls while the scanner is still moving entries arms the slots filled before and
  leaves the moving entries for the next arming.

The sequencing rules are frame-level and need nothing in the model. The bench places a count write
in one of three ways inside its window of frames: before the arming, after the arming but before
the ``frame_start`` (the frame and the scans after the arming take the count, but the arming does
not), or, for a lower count, before an arming that the released scanner leaves unsettled. The last
item of the list above is
the one change of an existing expectation: a commit placed at the arming used to arm nothing in
that frame, and now arms the slots of the earlier commits. It follows from R31-1 and applies to
every run that commits while running. All twelve earlier runs pass with it on the 3.1 RTL.

Once one change of a frame is placed at the arming with the scanner still moving, the bench places
every later change of that frame after the arming as well. A later commit then moves nothing before
the arming, and a later count is not seen by the arming. Without this rule a commit placed at
the arming could be armed by the scan of the commit after it, which gives the same frames as the
true placement, and the merged world kept the later commit frame, so ``second_commit_at_arming``
counted the first commit's latency a frame late (997 ``lane_clk`` cycles where the design took
741). The twelve runs of the main bench pass with the rule, with the same commit figure (571).

The rule orders placements only, and it no longer hides an error of the model. Earlier the model
judged a commit that lands after a count write in the same gap, between an arming and the next
``frame_start``, by the old count. A placement of that commit one frame later gives the same
frames, so no run showed the error, and ``count_write_then_commit`` with its writes left unpinned
still passed on that model. Pinned to the gap where the probes saw them land, the writes fail it
with ``frame 11 (frame number 11) differs from the model in all 1 placements``, where path 5's
segment was not applied. The model now sets the late count before it scans the entries moved
after the arming, and the run passes. With a count lowered in the gap and a full slot, the old
model stopped where the design drops the entry, but the next frame's scan dropped it before the
next arming, so the run's lowering step passes on both models.

One limit remains. The entries moved after an arming are scanned once, at the ``frame_start``, so
a commit placed between two count writes of one gap is judged by the later count, while the design
judges it by the earlier one. No run was written for this case.

Three of the new runs time host writes against the tracker's arming (``new_frame``), the write of
``QUEUE_COMMIT`` into the scanner, the ``PATH_COUNT`` register, ``frame_start`` and the
sequencer's sampling of ``run``. No pin shows these, so they are read inside the design.

Where the runs live
~~~~~~~~~~~~~~~~~~~

The sign-off's design check allows the main bench (``designs/aoa_emulator.json``) twelve runs at
most, and no reference from the bench into ``dut``, and its mutant runs build the design flattened,
where internal names do not exist. With the new runs and the internal assertions in
``tb/aoa_emulator_tb.sv`` the design check failed with 16 runs and 65 such references. We therefore
split the bench in two:

- ``tb/aoa_emulator_tb.sv`` keeps to the pins. It holds every run, but the main bench lists only
  the twelve earlier ones, and the partition's bench the first eight.
- ``tb/aoa_emulator_probes.sv`` is bound into ``aoa_emulator_tb`` as ``u_probes``. It reads the
  design's internal signals by absolute names (``aoa_emulator_tb.dut...``), writes the arming,
  commit, count and run cycles into the bench's own variables, and holds the internal assertions.
- ``make bench-probes`` (``probes.mk``) builds the bench with the probes file and runs the seven new
  runs and ``reset_core`` in the simulator. Each must end in ``BENCH PASS``.
  ``make bench-probes-case`` runs them on release 3.0's RTL, given this release's revision, and
  fails unless ``commit_latency_low_count`` and ``path_count_lowered_pending`` both fail there.
- ``make bench-probes-mutant`` copies this tree's RTL twice, undoes one rule of the tracker in each
  copy with ``sed``, and runs the one run written for that rule. It fails if the edit did not change
  exactly one line, or if the run passes or fails without a ``BENCH FAIL`` line of its own
  (below).

A declaration as sign-off's extra bench was tried first. The design and coverage checks took it,
but the mutant check could not build it (``Can't find definition of 'frame_start'`` in the
flattened design), so the runs stand as a project target and do not count for sign-off's mutant
check.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Bench
     - Internal signals
   * - the twelve earlier runs
     - main
     - none
   * - ``commit_latency_low_count``
     - ``make bench-probes``
     - arming, commit write, ``frame_start``
   * - ``path_count_lowered_pending``
     - ``make bench-probes``
     - arming, armed slots, ``PATH_COUNT``, ``frame_start``
   * - ``run_restart_window``
     - ``make bench-probes``
     - ``run``, the sequencer's sampled clear and idle
   * - ``segment_across_runs``
     - ``make bench-probes``
     - none
   * - ``second_commit_at_arming``
     - ``make bench-probes``
     - arming and the scanner's ``settled`` at it, commit write, ``PATH_COUNT``, ``frame_start``
   * - ``path_count_changed_in_frame``
     - ``make bench-probes``
     - tracker's frame number at ``frame_start``, arming, ``PATH_COUNT``
   * - ``count_write_then_commit``
     - ``make bench-probes``
     - arming, ``PATH_COUNT``, commit write, ``frame_start`` and its frame number

A run that needs the probes fails at its start when they are not bound (``BENCH FAIL ... this
build has no probes module``). ``segment_across_runs`` needs none and passes in either build.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``commit_latency_low_count``
     - At ``PATH_COUNT`` 1, 2, 3 and 16: a short run with ``FRAME_COUNT`` read at every FRAME
       (``f + 1``, and ``f`` in the last frame), then commits of gain segments, due now, for the
       active paths, each timed so that the commit reaches the scanner one cycle after an arming.
       The start of the next write is corrected after each commit until three land one cycle after
       the arming. The latency is counted in ``lane_clk`` cycles from the commit write, and from its response, to
       the FRAME of the first frame that shows it, and must be 768 or less. Every frame matches the
       model.
   * - ``path_count_lowered_pending``
     - At 16 paths the slots of paths 8 to 15 hold segments due 300 frames ahead, and a second
       entry for path 9 stops the scanner with entries for paths 2, 5, 12, 0 and 7 behind it.
       ``PATH_COUNT`` is lowered to 8: the entries of paths 0 to 7 are applied, path 12's is
       dropped and ``QUEUE_HEAD`` reaches the commit pointer. At 8 paths, entries for removed
       paths are dropped and a removed path's state word does not change. Raised to 16, paths 8 to
       15 take new segments. Then path 12's slot is armed, due now, and the count falls between
       that arming and the next ``frame_start``, so the segment is never applied. Last, with the
       scanner stopped at a second entry for path 12, the count write is stepped over the arming
       cycle and the entry for path 3 behind it must be applied.
   * - ``run_restart_window``
     - A plain stop times the window from the cycle in which the sequencer samples a clear of
       ``run`` to idle (778 core cycles). The host then clears ``run`` and sets it again at 8
       points spread over the window and at 8 points 2 cycles apart around idle, from 8 before it
       to 6 after. Each time the sequencer must reach idle, a new run must start, and
       ``FRAME_COUNT`` must read 1, 2 and 3 at the FRAMEs of its frames 0, 1 and 2. The frames
       match the model, which numbers the new run from 0 after the old run's last frame.
   * - ``segment_across_runs``
     - A segment for path 5 due 12 frames ahead is armed in a short run, with a second entry for
       path 5 and one for path 9 behind it, and the run is stopped before that frame. While idle,
       segments due 0xFFF0, due 0 and due 3 frames after the first are committed. In the next run
       ``QUEUE_HEAD`` still stands at the second entry for path 5 two frames before the due frame,
       and every entry is applied by 5 frames after it, in the frames that the serial rule gives.
       The model predicts each frame.
   * - ``second_commit_at_arming``
     - At ``PATH_COUNT`` 1, 2, 3 and 16, commit A (gain segments, due now, for the active paths)
       lands one cycle after an arming, as in ``commit_latency_low_count``, and the scanner is kept
       busy at the next arming in one of three ways. A second commit B of segments for the active
       paths lands 1 to 3 cycles before it. The count is lowered (2 to 1, 3 to 2, 16 to 8) 20 to
       28 cycles before it, which releases a stop at an entry for a removed path with 64 entries
       for removed paths behind it. A commit of 64 entries for paths at or above the count lands
       20 to 28 cycles before it. A try counts only when A lands one cycle after the arming and the
       scanner is not settled at the next one, and each case takes three such tries. A's latency
       must be 768 or less, every frame must match the model, the queue must empty, and B must be
       placed exactly one arming after A.
   * - ``commit_behind_busy_scan``
     - At 4 and 16 paths, commit B (gain segments due 0 for the active paths, padded to P entries
       with entries for removed paths) lands about 155 or 70 cycles before an arming, and 480
       dropped entries are committed 14 cycles later, before the scanner can reach B's end, so it
       is still busy at the arming. A try counts only when the probes show the scanner busy there.
       A second case splits the paths between B and a commit C1 of P entries written between the
       two. B and C1 must be applied in the first frame built after the arming, B must reach the
       pins within 768 ``lane_clk`` cycles of its write response, the queue must empty and every
       frame must match the model.
   * - ``path_count_changed_in_frame``
     - At 16 paths, path 3's slot is armed with a segment due 5 frames ahead, and the count is
       lowered to 3, 2 or 1 and raised to 16 again within one frame, between two ``frame_start``.
       The slot keeps its segment. Then at 3, 2 and 1 paths the scanner stops at a second entry
       for path 0 with an entry for path 3 behind it. The count is raised to 16 in the frame
       before the first entry is due, before its arming, so that the entry for path 3 is moved
       while the frame's count is still the low one. Path 3 must take it in the first frame with
       16 paths. Each case ends with path 3's gain word read back, and every frame matches the
       model.
   * - ``count_write_then_commit``
     - At 3, 2 and 1 paths, the count is raised to 16 a few cycles after an arming, and a gain
       segment for path 5, due now, is committed behind it before the next ``frame_start``. Path
       5 must be tracked from that frame on and take its segment at the next arming. Then at 16
       paths, with path 12's slot held by a segment due 300 frames ahead, the count is lowered to
       8 in the gap and entries for paths 12 and 2 are committed behind it. Path 12's entry must
       be dropped and path 2 must take its segment. A try counts when the probes see the count
       change after the arming and the commit after the count, both before the ``frame_start``,
       and the bench then places both writes in that gap (``place_after_arming``). Each step
       takes two such tries of at most eight. Every frame must match the model, the queue must
       empty, and the gain word of path 5 or 2 must read its segment's gain.

We ran each new run on the 3.1 RTL and on release 3.0's RTL (``f40cf05``) with the new bench and
a copy of the model whose ``REVISION`` is 0x04, so that 3.0's ``INFO`` passes. The two runs for the
fixes fail on 3.0, with these first messages. ``run_restart_window`` and ``segment_across_runs``
pass on both, since the rules they check did not change. The three later runs fail on 3.0 as well,
but none was written for it. ``second_commit_at_arming`` fails on 3.0's own latency at one
path (778 cycles), then finds B armed two armings after A. ``path_count_changed_in_frame``
passes its steps at 3 and 2 paths and stops at 1 path, where 3.0 arms at ``frame_start`` and the
count cannot be raised before the arming. ``count_write_then_commit`` passes at 3 and 2 paths and
fails at 1 path for the same reason, since no try finds a gap after the arming. Its lowering step
fails as well, because 3.0 stops at the entry for path 12 while the slot is full (``QUEUE_HEAD 13
after a commit behind PATH_COUNT 8, expected 15``). Since the model
reads the count at each scan, ``path_count_lowered_pending`` ends its first failing frame with two
placements open instead of one.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run on 3.0's RTL
     - First failures
   * - ``commit_latency_low_count``
     - ``FRAME_COUNT 2 at FRAME of frame 0, expected 1 (last frame 4)`` at 1 path, then
       ``commit 2097 reached the lanes 778 lane cycles after it was taken``
   * - ``path_count_lowered_pending``
     - ``frame 20 (frame number 20) differs from the model in all 2 placements``, then
       ``QUEUE_HEAD 8 after PATH_COUNT was lowered, expected 14``
   * - ``second_commit_at_arming``
     - ``commit 2097 reached the lanes 778 lane cycles after it was taken``, then
       ``commit B placed in frame 40, commit A in frame 38``
   * - ``path_count_changed_in_frame``
     - ``PATH_COUNT raised at core cycle 87869, not between frame_start at 87864 and the arming
       at 87864``
   * - ``count_write_then_commit``
     - ``count and commit landed after the arming in 0 tries, raised from 1, 2 needed``

Commit latency with the commit one cycle after the arming, worst of three commits, in
``lane_clk`` cycles from the commit write and from its response:

.. list-table::
   :header-rows: 1

   * - ``PATH_COUNT``
     - 3.1, from the write
     - 3.1, from the response
     - 3.0, from the write
     - 3.0, from the response
   * - 1
     - 741
     - 739
     - 781
     - 779
   * - 2
     - 741
     - 739
     - 768
     - 766
   * - 3
     - 741
     - 739
     - 754
     - 752
   * - 16
     - 581
     - 579
     - 581
     - 579

In ``path_count_lowered_pending`` on the 3.1 RTL the count fell 6 core cycles after path 12's
slot was armed and 128 before the ``frame_start``. Built with Verilator the stepped writes landed
5, 3, 2, 1, 1 cycles before the arming, in its cycle, and 2 after; in ``make bench-probes`` they
landed 3, 3, 2 and 1 before and 1, 2 and 2 after, since a write reaches the core on a ``cfg_clk``
edge, and the run tries again at other frame phases until one lands in the arming cycle (the
second added try did).

Commit A's latency in ``second_commit_at_arming``, worst of three tries, in ``lane_clk`` cycles
from the commit write (from the response it is 2 less in every case). The busy scanner at the next
arming costs A nothing, and the figures equal those of ``commit_latency_low_count``. In most
cases about one try in three lands A one cycle after the arming, since a write reaches the core
on a ``cfg_clk`` edge.

.. list-table::
   :header-rows: 1

   * - ``PATH_COUNT``
     - Second commit
     - Count lowered
     - 64 dropped entries
   * - 1
     - 741
     - not possible
     - 741
   * - 2
     - 741
     - 741 (to 1)
     - 741
   * - 3
     - 741
     - 741 (to 2)
     - 741
   * - 16
     - 581
     - 581 (to 8)
     - 581

Mutants of the tracker's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-probes-mutant`` plants three faults, each in its own copy of ``rtl``, and passes only if
the matching run fails with a check of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Fault in ``path_tracker.sv``
     - Run
     - First message
   * - Arming before R31-1, ``slot_armed[p] <= slot_full[p] && scanner_settled``
     - ``second_commit_at_arming``
     - ``commit 2099 reached the lanes 997 lane cycles after it was taken``
   * - Slots finished as in release 3.2, ``assign slots_finished = scanner_settled``
     - ``commit_behind_busy_scan``
     - ``commit 2097 reached the lanes 806 lane cycles after it was taken``
   * - Sign-off mutant 8, ``frame_start`` inverted in ``slot_removed`` of slot 3 only
     - ``path_count_changed_in_frame``
     - ``frame 40 (frame number 40) differs from the model in all 1 placements``

With the failure limit raised in a copy of the bench, the first fault fails every case of its
run, with A taking 996 to 998 cycles at 1 to 3 paths and 836 or 837 at 16. The second fault
leaves the steps that lower and raise the count within a frame passing, because no
``frame_start`` samples the low count there. It fails the three steps that raise the count in a
frame of 3 or fewer paths, where path 3's gain word reads its old value (``path 3 gain 7353 after
its entry moved in a frame of 3 paths, expected 15420 from its segment``). Sign-off's mutant check
still reports mutant 8 as surviving, since it runs only the main bench, so it stays listed in
``tb/pending``.

Internal assertions
~~~~~~~~~~~~~~~~~~~

Some mutants of the RTL survived release 3.0's bench at sign-off because they change nothing at
the pins. The probes module checks these rules between ``core_clk`` edges, once the first reset
has acted, in every run of ``make bench-probes``. The main bench and the partition's bench do not
check them, because both must keep out of ``dut``, so these mutants can still survive sign-off's
mutant check, which runs only those benches.

- The path cache of each element opens the clock gate of entry ``i`` (``GATE`` or ``SCE`` at the
  gating cell) only in a cycle that writes entry ``i``.
- In each element's projector, the offset and delay valid bits and the CORDIC's nine valid bits
  follow the broadcast strobe one stage a cycle, and are all zero in reset. The tracker's two
  CORDICs are held to the same rule.
- No SRAM of the state table, the queue or an element's templates has its read enable high in a
  write cycle.

Each mutant was planted by hand in a copy of the RTL and the bench with the probes was built on it
with the simulator. The CORDIC mutants were planted in the projector's instance only. The two path-cache
mutants were planted in entry 15 of every element, since the copy has no way to name element 2
alone. Six of the seven fail every run with the probes, with these first messages.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - First message
   * - ``cordic_rotator.sv:134``, projector's ``valid[3]`` stuck at 1
     - ``element 0 projection valid bits 00000100000, expected 00000000000 in reset``
   * - ``cordic_rotator.sv:134``, projector's ``valid[2]`` stuck at 1
     - ``element 0 projection valid bits 00000010000, expected 00000000000 in reset``
   * - ``path_projector.sv:82``, ``delay_valid`` stuck at 1
     - ``element 0 projection valid bits 00000000010, expected 00000000000 in reset``
   * - ``path_cache.sv:42``, entry 15's gate enable stuck at 1
     - ``element 0 path cache gates open 8000 in a cycle that writes 0000``
   * - ``clock_gate.sv:9``, ``test_enable`` inverted at entry 15's ``SCE``
     - ``element 0 path cache gates open 8000 in a cycle that writes 0000``
   * - ``sram_1p_64x64.sv:12``, the state table's ``A_REN`` stuck at 1
     - ``state table SRAM read enable high in a write cycle``

The seventh, the projector's CORDIC ``valid`` never reset (``cordic_rotator.sv:134``), is caught
only when a core reset falls while a rotation is in flight, because the pipeline flushes itself
within nine cycles of a quiet clock. None of ``commit_latency_low_count``,
``path_count_lowered_pending``, ``run_restart_window`` and ``segment_across_runs`` has such a
reset, so all four pass on it. ``reset_core`` built with the probes fails on it with ``element 0
projection valid bits 01000000000, expected 00000000000 in reset``, which is why ``make
bench-probes`` runs ``reset_core`` too.

The sequencer's clear of ``path_index`` in the first frame of a run has no observable and no
test. The index is already 0 whenever a run starts: the reset clears it, and so does the
``frame_start`` of every run's last, stream-only frame, after which the stream, drain, idle and
prime states leave it alone. Clearing it again changes nothing, so the mutant is equivalent.

Release 3.2
-----------

Release 3.2 changes no function: every clock gate's test enable moves from ``test_mode`` to
``scan_en``, the scan chains are rebalanced with lockup latches, and ``INFO[15:8]`` reads 0x06. The
bench changes only in its revision, and ``tb/pending`` keeps its rows. ``make trace-compare`` now
runs every run of the main bench and every probe run of ``make bench-probes`` (twenty in all) on
3.2's RTL and on 3.1's, with 3.1's bench and model and 3.2's revision, and every port is the same in
every run (run 12). Scan itself is tested on the routed netlists: the chain check holds every chain
to the plan's table, the shift simulation moves a pattern through every chain without and with the
fast corner's delays, and the capture simulation compares every unloaded bit with the register's
input or its old value as its gate's functional enable gives it (``make check-scan``,
``scan-shift-sdf`` and ``scan-capture``; run 12). The
SRAMs' clock gates are not seen by capture, so a planted fault with a macro gate's enable stuck at
0 must fail the bench at each level in sign-off.

Release 3.3
-----------

Release 3.3 finishes a pending slot once the scanner has moved or dropped the last entry of the
slot's commit, which it marks, so a later commit that keeps the scanner busy across an arming no
longer holds back the commits before it (design review, R33-1). ``commit_behind_busy_scan`` makes
that case at 4 and 16 paths. On 3.2's RTL it fails: B reaches the pins after 806 ``lane_clk``
cycles at 4 paths and is applied one frame late at 16 (``make bench-probes-case``), and
``make bench-probes-mutant`` plants 3.2's rule in a copy of this RTL, where the run fails the same
way. The bench changes otherwise only in its revision, 0x07. ``make trace-compare`` runs every
main bench run and probe run on 3.3's RTL and on 3.2's, with 3.2's bench and model and 3.3's
revision. ``scan_out`` is now timed against the tester's strobe at 16 ns (R33-2), which sign-off
checks in ``shift`` and ``capture``.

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
   * - Release 3.1's six
     - See "Release 3.1" above.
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
