Run 12: release 3.2, scan test for production
=============================================

Release 3.2 changes no function. Every clock gate's test enable moves from ``test_mode`` to
``scan_en``, the chains become eight of 1,930 and 1,931 registers with lockup latches where they
change clock, a ``capture`` mode is timed at both levels, and ``INFO[15:8]`` reads 0x06. The outline,
pins, SRAM placement and spare-cell plan are 3.1's. Whole sign-off runs with ``--record`` give
``SIGNOFF PASS`` on the layouts of commit ``9b37f69``: ``aoa_element`` (30 checks passed, 8.46 mW,
24 min 41 s) and then ``aoa_emulator`` (31, 40.86 mW, 32 min 27 s, 5.9 GB), with the locked limits,
three modes at every corner, and the power goals of 12.5 and 60.0 mW.

What changed
------------

- The plan's test section, the interface and the chain table came first (``91bdb47``). The review
  of them, from the requirements, the plan and the interface alone, gave R32-1 to R32-17, two of
  them serious (design review). R32-1 moved ``scan_en``'s changes to the low phase after a
  falling edge, since the falling-edge registers at the heads of the even chains would otherwise
  have shifted or captured on the wrong pulse. R32-2 gave the SRAMs' clock gates, which capture
  cannot see, a planted fault at each level that the bench must catch.
- RTL (``e966202``, ``9b37f69``): every gate's ``test_enable`` is ``scan_en``; the top's scan wiring
  joins two partition chains per top chain; the partitions' ``test_mode`` pins, which nothing
  reads any more, are tied low at the top.
- The layout flow stitches the chains from a list of classes per chain (``flow/common/scan.tcl``):
  equal shares of each level's registers, the shared class split in serpentine order, a lockup
  latch (``sg13g2_dllrq_1`` on the launching register's clock, reset tied high) at every change
  of clock, and a stop on a rising-to-falling step.
- Constraints: ``capture`` at both levels; ``shift`` times the three test clocks as one family,
  with hold dropped only from ``lane_clk`` registers (and ``lane_rst_n``) into the ``D`` inputs of
  later-clocked registers, which load nothing in shift.
- ``make trace-compare`` now runs 3.1's RTL against 3.2's in the twelve main bench runs and the
  eight probe runs: all twenty are the same at every port (0.5 to 6.6 million changes each), and
  ``trace-compare-case`` differs in all twenty. ``make cordic-compare`` passes against 3.1's
  rotator.

Layout
------

The first partition build met the flow's targets but not capture. Sign-off's ``capture`` mode
failed setup by 4.08 ns at the slow corner:

::

    fail setup/capture/slow_1p08V_125C: -4.0786 ns (at least 0), scan_en to
    u_lane_fifo.g_entry[10].word[15]$_DFF_P_/SCE; 2148 of 9728 endpoints miss

The flow had bounded ``scan_en`` only by 40 ns, so repair had built its tree as twenty levels of
``buf_1`` and ``inv_1``, 7 ns deep. The flow now bounds it by 4 ns from the pin in the partition
and 8 ns at the top (which includes the partition's 4 ns inside its view), of the 12 ns that the
test procedure leaves. A first bound also copied the functional hold of ``scan_en``, which cannot
express the half period that capture gives it, and hold repair then failed by 0.39 ns at
``core_clk``; the flow now repairs none of that hold and sign-off times it in ``capture``. After
that the partition is byte-identical from build to build.

At the top, the first tree bound of 4 ns could not be met across the 4.7 mm to the farthest
partition (setup -1.44 ns in the flow), hence the 8 ns. Then the top failed sign-off's slew
check at ``u_element0/test_mode`` (2.68 ns against 2.51), a 4.7 mm net to pins that nothing reads
any more; the top now ties them low. That build stopped in detailed routing with 3.1's error,
no access point for twelve partition pins:

::

    [INFO GRT-9010] 98 gcell edges exceed the adjusted capacity by 101 tracks; all have free tracks.
    [ERROR DRT-0073] No access point for u_element3/host_wdata[22] (aoa_element). 12 pins have none

The overflow lay in the tracker's rows between x = 2.5 and 3.8 mm, as in run 11. Metal3 at the
top keeps 70% of its tracks (adjustment 0.3, was 0.4); overflow fell to 1 edge and routing ended
with 0 violations. The flat timing check then failed shift hold at the slow corner by 39 ps, from
``lane_rst_n`` into the ``D`` input of the stream reset's synchronizer, which loads nothing in
shift; the shift exception takes ``lane_rst_n`` beside the ``lane_clk`` registers. Finally the
FRAME runs with delays counted 18 setup violations at the register after each partition's
lockup latch, whose ``SCD`` takes a ``lane_clk`` bit in function; those checks are excused
(``tests.mk``, ``scripts/lockup_loads.py``).

Closure against 3.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 (run 12)
     - 3.1 (run 11)
   * - Partition func setup / hold, slow (lane window)
     - +0.0266 / +0.0243
     - +0.0295 / +0.0291
   * - Partition shift hold, fast (lane pins)
     - +0.0451
     - +0.0509
   * - Partition register path, slow
     - +0.562
     - +0.682
   * - Top lane window setup / hold, slow
     - +0.0249 / +0.0230
     - +0.0175 / +0.0251
   * - Top shift hold, fast
     - +0.0554
     - +0.055
   * - Top register path, slow
     - +0.686
     - +0.683
   * - Cells synthesized, partition / top (sign-off's count)
     - 14,301 / 14,216, 71,420 in all
     - 14,301 / 14,248, 71,452 in all
   * - Cells placed, partition / top (sign-off's count)
     - 18,676 / 20,276
     - 18,784 / 21,044
   * - Lockup latches among them, with a tie-high each
     - one in each partition, two at the top
     - none
   * - Utilization, partition / top
     - 51.4% / 49.2%
     - 51.0% / 49.3%
   * - Power, partition / top with partitions (mW)
     - 8.46 / 40.86
     - 8.28 / 39.87

The losses, each read from the paths:

- Partition lane window and shift hold (3 to 6 ps). The ``lane_clk`` pin net, which feeds the
  DDR stage's two leaves and the root of the lane logic tree, carries 66.7 fF where it carried
  62.9 fF, since the lane logic tree was rebuilt around chain 3's new lane segment and its latch.
  The slower edge at the pin delays the forwarded clock's branch (``lane_clk_rise_leaf1``) by
  5.1 ps and the data branch (``lane_clk_fall_leaf2``) by 3.7 ps: hold at ``lane_data[15]`` loses
  4.8 ps, setup at ``lane_data[1]`` 2.9 ps, and shift hold at ``lane_data[11]`` 5.8 ps.
- Partition register path (121 ps). ``u_template_port.read_data[11]`` takes the template SRAM's
  output with its clock 88 ps earlier than 3.1's worst register did (the rebuilt tree reaches it
  through ``clkbuf_leaf_67``), and its read net has a ``buf_2`` that slows the edge, which costs
  37 ps of setup time. The margin stays over half a nanosecond, and no repair was made.
- Top lane window hold (2.1 ps) follows the partition's ``lane_clk`` pin net; setup gained 7 ps.

Power by class (mW, ``make enable-duty`` and ``make power-report`` on this run's sign-off):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition 3.2
     - Partition 3.1
     - Top's own 3.2
     - Top's own 3.1
   * - Registers
     - 4.15
     - 4.13
     - 2.88
     - 2.87
   * - Clock tree
     - 1.99
     - 1.82
     - 3.55
     - 3.24
   * - Clock gates
     - 0.11
     - 0.11
     - 0.09
     - 0.09
   * - SRAMs
     - 1.01
     - 1.00
     - 0.06
     - 0.06
   * - Other logic
     - 1.20
     - 1.22
     - 0.46
     - 0.48
   * - Total
     - 8.46
     - 8.28
     - 7.03
     - 6.74

The rise is in the clock trees. The partition's tree has 621 cells against 612, with 50 ``inv_8``
against 29; the top's takes 77 ``buf_16`` and 491 ``buf_8`` against 47 and 384. The tree builder
chose the larger cells on the new placement; ``scan_en``'s tree is static in function and draws
no switching power.

Scan chains, lengths as the chain check walked them on the routed netlists:

.. list-table::
   :header-rows: 1

   * - 
     - 3.2
     - 3.1
   * - Top chains
     - 1,931, 1,930, 1,931, 1,930, 1,931, 1,930, 1,931, 1,931
     - 2,662, 142, 245, 72 and four of 3,081
   * - Partition chains
     - 789, 789, 789, 790
     - 1,541, 1,540, 58, 18
   * - Shift cycles per pattern
     - 1,931
     - 3,081

Capture mode, worst slack at each corner (both levels, sign-off):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top setup
     - Top hold
     - Partition setup
     - Partition hold
   * - slow
     - +2.607, ``lane3_data[5]`` output
     - +0.233, ``lane1_data[6]`` output
     - +2.479, ``lane_rst_n`` recovery at ``u_ddr_output.data_fall[0]``
     - +0.181, ``lane_data[6]`` output
   * - typical
     - +2.914
     - +0.115
     - +2.864
     - +0.091
   * - fast
     - +3.112
     - +0.055, ``lane1_data[13]`` output
     - +3.073
     - +0.045, ``lane_data[11]`` output

``scan_en`` itself: at the top +7.14 ns setup at ``u_element0/scan_en`` (slow) and +1.36 ns hold
at ``u_element3/scan_en`` (fast); in the partition +9.47 ns setup at a CORDIC stage gate's test
enable and +1.05 ns hold at ``u_ddr_output.data_fall[3]/SCE``.

Scan tests
----------

On the routed netlists of ``9b37f69``'s layouts:

- ``make check-scan``: every chain matches the plan's table, with 15,445 of 15,445 scan registers
  chained, 6 lockup latches and 512 registers fed by SRAMs; the zero-delay shift gives back 256
  bits on every chain after exactly its length.
- ``make scan-capture``: one ``core_clk`` and ``cfg_clk`` capture and one ``lane_clk`` capture. At
  the top 44 gated banks were clocked, 30 with the enable low and 14 high; in the partitions 204,
  163 low and 41 high; every bank has a register whose input differs from its contents. 2,689 of
  the top's 2,817 bits and 12,244 of the partitions' 12,628 were compared, the 512 SRAM-fed bits
  masked, and none was wrong. The partition alone gives 51 banks (41 low, 10 high).
- ``make scan-shift-sdf``: the shift with the fast corner's delays gives back the pattern on every
  chain of both levels after exactly its length, with every cell annotated. The only timing-check
  violations are setup on the ``D`` inputs of synchronizer first stages (248 in the partition),
  whose ``D`` loads nothing in shift; they are excused and listed.
- Their bad inputs, in ``make check-cases``: a gate's enable tied to 0 (``enable high: 35 of 64
  registers kept their old value``); every gate's test enable on ``test_mode``
  (``registers took their D input`` in 193 banks); the partition's lockup latch bypassed (``chain
  3: 790 registers, pattern out after 789 cycles``); and the chain check's five planted faults.
- ``scripts/check_floorplan.py``, which CI runs on the placed partition, reads the new chain list
  and failed as it must on a copy of the placed DEF with the latch bypassed (``chain 3 passes from
  ('lane_clk', 'rise') to ('core_clk', 'rise') without a lockup latch``).

Other runs on these layouts: ``make checks`` (flat timing in all three modes, lane skew,
utilization, scan, four-state, pins) and ``make check-cases`` pass, every case failing as it must;
``make handoff`` and ``handoff-read`` pass with the SDC of all three modes (0 unmatched over
3 modes and 3 corners); ``lane-report`` (pins -13 to +11 ps slow, -7 to +9 ps fast, forwarded
clocks spread 424 and 196 ps); ``frame-phase`` and ``frame-phase-sdf`` at both corners.

Release runs
------------

- ``signoff run --release`` gives ``SIGNOFF PASS`` at both levels: ``aoa_element`` 31 checks
  passed (12 min 7 s), its fault ``template_gate_stuck_off`` caught by the bench; and
  ``aoa_emulator`` 32 (24 min 56 s, 5.9 GB), its eight faults caught, ``state_gate_stuck_off``
  among them (excerpts ``runs/excerpts/*.3.2.release.txt``).
- ``make trace-compare`` on ``39fadd7`` against ``0d0cf9c``: 20 runs, every port the same
  (``runs/excerpts/trace_compare.3.2.txt``); ``trace-compare-case`` differs in all 20.
- ``make check-cases``: all 17 cases fail with their named faults.
- CI (``bash .ci/run`` with an empty HOME, four threads) passed 7 of 7 steps on a fresh clone of
  ``0d2c51d`` in 10 min 5 s, beside a sign-off run and the trace comparison.
- ``make signoff`` from a fresh clone of ``670fb08`` exited 0 in 56 min 32 s on eight threads, at
  5.9 GB peak: ``SIGNOFF PASS`` at both levels (30 and 31 checks passed; the lock is not applicable
  in a clone) and every project check passing. Its GDS and DEF files are byte-identical to the
  working build's, and every sign-off figure equals the ``--record`` runs' but the simulators' run
  times.

- ``make release-build RELEASE_COMMIT=0d0cf9c`` (release 3.1) exited 0 in 47 min 52 s on eight
  threads: ``SIGNOFF PASS`` at both levels (29 and 31 checks passed), power 8.2805 and 39.867 mW,
  setup +0.0175 and hold +0.0251 ns at the top as in run 11, every project check passing, and GDS
  and DEF byte-identical to those run 11 signed off (``eb9b2a5b``, ``d9a6d7da``, ``195f6c6a``,
  ``4de8c751``).
- CI passed 7 of 7 again on a fresh clone of ``4d930e3`` in 7 min 20 s.

Still open
----------

- ``make drc-probe`` on 3.2's top was not run: it needs a session of its own from the start.
- The SRAM arrays and their 14 clock gates are tested only functionally; no BIST controller.
- Reset faults: no pattern asserts a reset in test.
- The capture simulation is one pattern in zero delay, with ``scan_en`` moved in cycles without
  a pulse; no ATPG or fault simulation was run.
- From earlier releases: lane_arc_mismatch, sign-off's mutant survivor 8, the model's limit with
  two count writes in one gap, and power at one corner.
