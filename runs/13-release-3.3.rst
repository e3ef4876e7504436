Run 13: release 3.3, commit latency behind a busy scanner and the scan output budget
===================================================================================

Release 3.3 fixes two faults of release 3.2. An arming now takes every slot whose commit the
scanner has moved whole, also while a later commit keeps the scanner busy (design review, R33-1),
and ``scan_out`` is timed against the 16 ns that the test procedure promises (R33-2).
``INFO[15:8]`` reads 0x07. The partition does not change. Whole sign-off runs with ``--record``
give ``SIGNOFF PASS`` on the layouts of commit ``6c81fdc``: ``aoa_element`` (30 checks passed,
8.46 mW, 14 min 51 s) and then ``aoa_emulator`` (31, 40.67 mW, 22 min 38 s), with the locked
limits, three modes at every corner, and the power goals of 12.5 and 60.0 mW.

Commit latency
--------------

A slot counted as finished only in a cycle in which the scanner was settled, at the commit
pointer or stopped at a full slot. A ``QUEUE_COMMIT`` write that came before the scanner reached
the end of the commit before it moved the pointer on, so the scanner never settled between the
two. At 4 paths a commit B whose entries were in their slots 155 cycles before an arming, followed
14 cycles later by 480 entries for removed paths, was armed one frame late.

The segment scanner now keeps one mark per queue entry, in 16 gated banks of 32 registers with
reset. A ``QUEUE_COMMIT`` write that adds entries sets the mark of its last entry, and the scanner
clears a mark when it takes the entry. Two cycles after it takes a marked entry, when that entry's
fill has reached its slot, every full slot is finished (``commit_moved``), as it is while the
scanner is settled. A register per entry is what "any number of commits" costs: while the scanner
is stopped, the host may commit up to 512 entries one at a time, and each ends a commit.

``commit_behind_busy_scan`` (``make bench-probes``) makes the case at 4 and 16 paths, with B alone
and with B split into two commits, and requires that the probes see the scanner busy at the
arming. Figures in ``lane_clk`` cycles from the write response to FRAME, worst of three:

.. list-table::
   :header-rows: 1

   * - Case
     - 3.3 (``3533810``)
     - 3.2 (``80c18d5``, ``make bench-probes-case``)
   * - 4 paths, B for paths 0 to 3
     - 550
     - 806, applied a frame late
   * - 4 paths, B for paths 0 and 1, C1 for paths 2 and 3
     - B 548, C1 542
     - B 804, C1 798
   * - 16 paths, B for paths 0 to 15
     - 353
     - 609, applied a frame late
   * - 16 paths, B for 0 to 7, C1 for 8 to 15
     - B 353, C1 347
     - B 609, C1 603

At 16 paths a frame late is still under 768, so there the run fails on its check that B is applied
in the first frame built after the arming. ``make bench-probes-mutant`` plants 3.2's rule (slots
finished only while settled) in a copy of the RTL, and the run fails
(``commit 2097 reached the lanes 806 lane cycles after it was taken``). The other probe runs keep
their figures (741 and 581 from the write), the main bench passes 17 of 17 with the workload's 571,
and ``make trace-compare`` against 3.2's RTL finds every port the same in all 20 runs of 3.2's
bench (``runs/excerpts/trace_compare.3.3.txt``), none of which reaches the changed rule.

Scan output budget
------------------

The top's ``shift`` and ``capture`` constraints gave ``scan_out`` the 16 ns output delay of the
other outputs, so sign-off asked for it by 40 - 16 - 0.5 = 23.5 ns after the edge. ``scan_out``
now has an output delay of 24 ns from its chain's last clock, so it must settle by 15.5 ns. It
does with 13.39, 14.24 and 14.71 ns to spare at the slow, typical and fast corners
(``scan_out[5]``, from ``u_bridge.write_hold[1]``).

Layout
------

The top gains 2,658 synthesized cells (16,874, sign-off's count), 514 of them registers, and 16
clock gates. The first layout met the flow's targets, but sign-off failed output hold in ``shift``
and ``capture``:

::

    fail output_hold/shift/slow_1p08V_125C: -0.21206 ns (at least 0), u_element2/lane_data[6] to
    lane2_data[6]; 36 of 121 endpoints miss, by 7.46 ns in all

In the test modes the lane outputs' hold takes its reference from a register of the top's own
``lane_clk`` tree. The timing-driven placement had moved those 13 registers (the lane controller
and the lane reset's synchronizer) from the lane strip, where the first placement puts them, to
above the partitions at y = 1.2 mm. Their tree then ran from the fork along the south edge to the
east end, up the east side and back, and reached them 1.96 ns after the pin at the slow corner,
later than the partitions' lane data. The flow now fixes them in the strip's upper whole row after
the first placement, in the placer's order, and stops unless it finds 13. The tree runs along the
strip again, and the hold in the test modes became +0.257, +0.135 and +0.079 ns. Routing ended with
0 violations, and a rebuild gives byte-identical DEF and GDS.

A first whole run of the top, made before the partition's own run on this machine, also reported
DRC off-grid pins inside the partition's SRAM cells and an LVS error for the partition, since
nothing yet showed the partition clean; with the partition's run first, both pass as in 3.2.
Its faults check stopped on ``revision_unchanged``, whose patch still expected 0x06; it now plants
0x06 in place of 0x07.

Closure against 3.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.3 (run 13)
     - 3.2 (run 12)
   * - Partition (every figure)
     - as 3.2, byte-identical layout
     - 
   * - Top lane window setup / hold, slow
     - +0.0244 / +0.0231
     - +0.0249 / +0.0230
   * - Top lane window setup / hold, fast
     - +0.123 / +0.125
     - +0.123 / +0.125
   * - Top shift and capture setup / hold, slow
     - +2.586 / +0.257
     - +2.607 / +0.233
   * - Top shift and capture hold, fast
     - +0.079
     - +0.055
   * - Top register path, slow
     - +0.686, the queue SRAM's read into ``queue_word[21]``
     - +0.686
   * - Cells synthesized, top / all levels
     - 16,874 / 74,078
     - 14,216 / 71,420
   * - Registers at the top
     - 3,331
     - 2,817
   * - Utilization, top
     - 49.7%
     - 49.2%
   * - Power, top with partitions (mW)
     - 40.67
     - 40.86
   * - Static IR drop, top, worse rail
     - 0.052%
     - 0.046%

The top's lane window loses 0.5 ps of setup and gains 0.1 ps of hold; no repair was made.

Power of the top's own cells by class (mW, ``make enable-duty`` and ``make power-report`` on this
run's sign-off): registers 2.88 (3.2: 2.88), clock tree 3.33 (3.55), clock gates 0.12 (0.09),
SRAMs 0.06 (0.06), other logic 0.45 (0.46), in all 6.84 (7.03). The marks sit behind their gates,
which open only on a commit write or a taken entry. The top's clock tree has 794 cells against 742,
but 68 ``buf_16`` against 77, and takes 0.22 mW less.

Scan chains, as the chain check walked them on the routed netlists: the top's are 1,995, 1,994,
1,995, 1,994, 1,995, 1,995, 1,996 and 1,995 registers (3.2: 1,930 and 1,931), the partition's 789,
789, 789 and 790 as before, and a pattern takes 1,996 shift cycles (3.2: 1,931).

Other runs on these layouts
---------------------------

- ``make checks``: flat timing in all three modes (func +0.020 / +0.019 ns at slow), lane skew
  (pins -12 to +12 ps slow, -7 to +10 ps fast, forwarded clocks spread 419 and 194 ps),
  utilization (51.4% and 49.7%), scan chains against the plan's table (15,959 of 15,959 scan
  registers chained, 6 lockup latches), scan shift, scan capture (60 gated banks clocked at the
  top, 43 with the enable low and 17 high, 0 wrong bits; the partitions' 204 as in 3.2),
  ``scan-shift-sdf``, four-state reset and both pin checks pass.
- ``make check-cases``: all 17 cases fail with their named faults.
- ``make handoff`` and ``handoff-read``: 0 unmatched objects over 3 modes and 3 corners.
- ``make frame-phase`` and ``frame-phase-sdf`` at both corners pass.
- ``make bench-probes`` (9 runs), ``bench-probes-case`` and ``bench-probes-mutant`` pass.
- ``make trace-compare`` and ``trace-compare-case``, ``make cordic-compare`` (0 of 196,608 outputs
  differ from 3.2's rotator) and ``cordic-compare-case`` pass.
- 3.2's layouts rebuild byte-identical from ``80c18d5`` (``make release-build``, below), so the
  comparison above is against the layouts that run 12 signed off.

Release runs
------------

- ``signoff run --release`` gives ``SIGNOFF PASS`` at both levels: ``aoa_element`` 31 checks
  passed (6 min 8 s), its fault ``template_gate_stuck_off`` caught by the bench; and
  ``aoa_emulator`` 32 (18 min 31 s, 6.3 GB resident at peak), its eight faults caught (excerpts
  ``runs/excerpts/*.3.3.release.txt``). Every recorded figure is within its bound.
- ``make signoff`` from a fresh clone of ``0a4c103`` exited 0 in 32 min 42 s on eight threads, at
  6.7 GB resident at peak: ``SIGNOFF PASS`` at both levels (30 and 31 checks passed; the lock is
  not applicable in a clone) and every project check passing. Its GDS and DEF files are
  byte-identical to the working build's (top GDS ``ae051b8f``, DEF ``9404ba2c``; partition as 3.2),
  and every sign-off figure equals the ``--record`` runs'.
- CI (``bash .ci/run`` with an empty HOME, four threads) passed 7 of 7 steps on a fresh clone of
  ``0a4c103`` in 4 min 55 s, beside the sign-off runs, and on ``9057107`` in 5 min 14 s.
- ``make release-build RELEASE_COMMIT=80c18d5`` (release 3.2) exited 0 in 30 min 55 s on eight
  threads: ``SIGNOFF PASS`` at both levels (30 and 31 checks passed), power 8.4568 and 40.863 mW,
  setup +0.0249 and hold +0.0230 ns at the top as in run 12, every project check passing, and GDS
  and DEF byte-identical to those run 12 signed off (``206199c9``, ``99caacd1``, ``2ace44fc``,
  ``69b89b56``).

Still open
----------

- ``make drc-probe`` was not run on 3.3's top, nor on 3.2's or 3.1's.
- From earlier releases: lane_arc_mismatch, sign-off's mutant survivor 8, the model's limit with
  two count writes in one gap, power at one corner, and what the capture simulation covers.
