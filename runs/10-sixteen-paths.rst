Run 10: release 3.0, 16 paths in release 2.0's outline
======================================================

Release 3.0 sets ``PATH_COUNT`` to the 16 paths that the specification plans, and must take
release 2.0's place on the chip: the same outline, pins, SRAM placement, lane group and spare-cell
plan at both levels. Whole sign-off runs of ``aoa_element`` and then ``aoa_emulator`` give
``SIGNOFF PASS`` (29 and 31 checks passed) with the locked limits and the power goals of 12.5 mW
and 60.0 mW, on the layouts of commit ``1b848a2`` (the commits after it up to the record change
checks, tests and documents, not the flow or the RTL). Power is 8.28 mW a partition and 39.53 mW
for the top with its partitions, estimates as in runs 08 and 09.

What changed
------------

- RTL: ``PATH_COUNT`` 16 and ``PATHS`` 16 by default, ``AOA_PATH_COUNT`` overriding both at compile
  time, ``INFO[15:8]`` 0x04 (commit ``66163d0``). The four new cache entries add 180 registers to
  the partition, the four new pending slots 244 to the top.
- First route at 16 paths, nothing else changed: the partition at 52.21% of its core, 0.2 points
  over the limit (``make area-report``: registers +11,414 um2, the tree +670 um2, other cells
  +1,490 um2 against 2.0). The CORDICs now keep only the residual angle's bits that can differ
  from its sign, and no register for ``y = 0`` (commit ``16408ed``, plan, Size): 93 registers and
  960 to 990 cells fewer in each of the three, the partition at 51.0%.
- Pins: the first route also moved 185 of the partition's pins, which the pin placer set by the
  netlist; ``check-pin-shapes`` found them. The partition's pins are now placed from the table of
  2.0's pin rectangles (commit ``6aa2858``).
- Top routing: the second route left 8 shorts, one pin in each partition, where the router put a
  Via4 inside a north pin and its Metal4 enclosure, 5 nm wider than the 0.2 um pin, met the
  partition's obstruction beside it. Via3 and Via4 are now kept out of a 1 um band inside each
  partition's north edge, and detailed routing ends with 0 violations (commit ``1b848a2``). A
  band of obstructions between the partition's own north pins was tried first and did not help,
  since the abstract merges it across the pins; it was taken out again.
- Tree, repair and spare-cell settings are 2.0's. The spare stage placed 12 and 13 clusters, 324
  and 351 cells, as in 2.0.

Cells, area and utilization
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 09)
     - 3.0 (run 10)
     - Source
   * - Cells, partition (sign-off's count of the synthesized netlist)
     - 15,028
     - 14,301
     - sign-off ``synth_cells``
   * - Cells, top's own
     - 15,516
     - 14,053
     - sign-off ``synth_cells``
   * - Cells, four partitions and the top
     - 75,628
     - 71,257
     -
   * - Registers, partition and top
     - 3,070 and 2,738
     - 3,157 and 2,796
     - synthesis
   * - Utilization, partition and top
     - 51.1%, 49.3%
     - 51.0%, 49.2%
     - ``check-utilization``
   * - Standard-cell area, partition and top
     - 353,284 and 362,203 um2
     - 352,182 and 350,018 um2
     - sign-off ``cell_area_um2``
   * - Scan chains
     - 2,583, 142, 245, 72, 4 x 2,994
     - 2,641, 142, 245, 72, 4 x 3,081
     - ``check-scan``

The partition's area by unit on the routed database is in the plan (Floorplan, "Area at 16
paths"); ``make area-report`` gives it for any stage.

Power by class and unit
-----------------------

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Partition 2.0
     - Partition 3.0
     - Top's own 2.0
     - Top's own 3.0
   * - Registers
     - 3.77
     - 4.13
     - 2.69
     - 2.77
   * - Clock-tree buffers and inverters
     - 1.79
     - 1.82
     - 3.00
     - 3.03
   * - Clock gates
     - 0.10
     - 0.11
     - 0.08
     - 0.09
   * - SRAMs
     - 0.77
     - 1.00
     - 0.04
     - 0.06
   * - Other combinational cells
     - 1.06
     - 1.22
     - 0.42
     - 0.46
   * - Total
     - 7.49
     - 8.28
     - 6.23
     - 6.41

The top with its four partitions draws 39.53 mW (33.12 mW in the partitions at their own run's
8.281 mW), against 36.17 mW in 2.0 and the goal of 60.0 mW. The plan's estimate was 8.37 and 39.9 mW.
Registers behind a gate: 2,730 of 3,157 in the partition (86.5%), 2,170 of 2,796 at the top
(77.6%).

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 2.0
     - 3.0
     - 3.0 budget
   * - Projector with its CORDIC
     - 0.31
     - 0.35
     - 0.5
   * - Accumulator
     - 2.54
     - 3.04
     - 3.3
   * - Lane FIFO
     - 0.62
     - 0.65
     - 0.7
   * - Template port and SRAM
     - 0.74
     - 0.90
     - 1.0
   * - Frame buffers
     - 1.57
     - 1.65
     - 1.7
   * - Element inputs and host port
     - 0.12
     - 0.13
     - 0.2
   * - DDR output, stream reader, cache, synchronizer
     - 0.47
     - 0.50
     - 0.5
   * - Shared tree and logic
     - 1.10
     - 1.07
     - 1.3
   * - Tracker's two CORDICs
     - 0.40
     - 0.37
     - 0.6
   * - Tracker, without CORDICs and scanner
     - 0.94
     - 1.03
     - 1.2
   * - Scanner and queue
     - 0.72
     - 0.60
     - 0.8
   * - Bridge, AXI4-Lite slave, sequencer, lanes, resets, ports
     - 1.85
     - 1.89
     - 1.9
   * - Shared tree and logic, tree stubs at the partitions
     - 2.31
     - 2.52
     - 2.5

Every unit is inside its line but the top's shared tree, 0.02 mW over and inside the top's
reserve. Enable duties on the workload at 16 paths (``make enable-duty``), against 2.0's at 12:

.. list-table::
   :header-rows: 1

   * - Banks
     - 2.0
     - 3.0
   * - CORDIC and projector stages, element inputs, tracker fields
     - 1.05%
     - 1.36%
   * - Accumulator's pipeline
     - 34.0%
     - 43.9%
   * - Accumulator's path register
     - 1.13%
     - 1.44%
   * - Template inputs and macro clock
     - 27.1%
     - 37.4%
   * - Frame buffers' clocks
     - 35.9% and 36.7%
     - 40.8% and 40.8%
   * - State table inputs and macro clock
     - 6.4%
     - 8.3%
   * - FIFO entries
     - 1.39%
     - 1.36%
   * - Cache entries
     - 0.09%
     - 0.08%
   * - Host port
     - 0.48%
     - 0.48%

The workload runs 106,112 core cycles at 16 paths against 106,676 at 12, so the per-path duty
rises by 1.29 rather than 16/12. The accumulator's pipeline, now 1.56 mW, is the partition's
largest bank.

Timing, IR drop and clocks
--------------------------

Sign-off's WNS and worst hold in ns. TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - ``aoa_element`` func, 2.0
     - +0.026 / +0.080 / +0.121
     - +0.026 / +0.085 / +0.087
   * - ``aoa_element`` func, 3.0
     - +0.030 / +0.083 / +0.123
     - +0.029 / +0.087 / +0.089
   * - ``aoa_element`` shift, 2.0
     - +2.860 / +2.925 / +3.116
     - +0.226 / +0.091 / +0.046
   * - ``aoa_element`` shift, 3.0
     - +2.841 / +2.875 / +3.080
     - +0.205 / +0.098 / +0.051
   * - ``aoa_emulator`` func, 2.0
     - +0.025 / +0.086 / +0.123
     - +0.027 / +0.084 / +0.037
   * - ``aoa_emulator`` func, 3.0
     - +0.018 / +0.082 / +0.121
     - +0.025 / +0.082 / +0.051
   * - ``aoa_emulator`` shift, 2.0
     - +2.738 / +2.979 / +3.136
     - +0.121 / +0.061 / +0.037
   * - ``aoa_emulator`` shift, 3.0
     - +2.387 / +2.978 / +3.159
     - +0.159 / +0.059 / +0.015

Margins against 2.0, each at the slow corner unless named:

- The partition's lane window gains: +0.030 ns setup and +0.029 ns hold against +0.026 and +0.026.
- The top's lane window loses 7 ps of setup (+0.018 against +0.025 ns) on ``lane2_data[5]``, and
  2 ps of hold (+0.025 against +0.027 ns) on ``lane1_data[15]``. On ``lane2_data[5]`` the top's
  wires, buffer and load are as in 2.0 (60.93 fF at the pin, ``lane_clk`` at the partition's pin
  4 ps earlier), but the partition's view gives the arc from ``lane_clk`` to ``lane_data[5]``
  0.8104 ns against 0.8015 ns, while its arc to ``fwd_clk`` grows only from 0.6452 to 0.6473 ns.
  Inside the partition the falling-edge leaf ``lane_clk_fall_leaf0``, which clocks
  ``data_fall[5]`` and five more lane registers, now drives 28.3 fF against 26.1 fF, from wires
  rerouted among the new cells: the leaf is 5 ps slower and its edge slower (0.107 against
  0.101 ns), which adds 3 ps of clock-to-output at ``data_fall[5]`` (``make report-path`` on both routed
  partitions, ``lane_clk`` to ``lane_data[5]``: 1.0023 ns against 0.9955 ns, with the leaf's
  net at 28.3 and 26.1 fF; release 2.0's partition from ``make release-build``). The lane cells and their places are 2.0's. The window passes, so no repair was made.
- The top's fast hold gains in functional mode, +0.051 against +0.037 ns (the state table's write
  data into the macro). In shift mode it falls from +0.037 to +0.015 ns on ``lane1_data[13]``,
  whose arrival is 2.0's to 0.3 ps (0.7898 ns). The shift constraints time the lane pins against a
  register on the top's own ``lane_clk`` logic tree, and that tree was built again for the new
  placement: its root drives 38.8 fF against 21.0 fF and its second level is a ``buf_16`` where
  2.0 had a ``buf_4``, so its leaves see ``lane_clk`` 21 ps later (0.7245 against 0.7032 ns).
- Register paths: the partition's worst falls from +0.749 to +0.682 ns on the template SRAM's read
  into ``u_template_port.read_data[2]``, the same path as in 2.0. The macro's clock comes 20 ps
  later through its gate (1.4507 against 1.4304 ns) and the capture register's 9 ps earlier, but
  most of the loss, 50 ps, is common-path credit: the macro's gate and the capture register now
  part after the tree's second level (0.42 ns from the pin) where they shared four levels in 2.0
  (0.95 ns), so 0.040 ns of pessimism is removed against 0.090 ns. The top's worst register path
  gains, from +0.561 to +0.707 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
     - Source
   * - Static IR drop, worse rail, partition and top
     - 0.067%, 0.049%
     - 0.054%, 0.037%
     - sign-off
   * - ``core_clk`` insertion and skew over all levels, slow
     - 2.904 ns, 0.242 ns
     - 3.028 ns, 0.246 ns
     - ``check-flat``
   * - ``core_clk`` insertion and skew over all levels, fast
     - 1.307 ns, 0.064 ns
     - 1.340 ns, 0.093 ns
     - ``check-flat``
   * - ``lane_clk`` insertion and skew, slow and fast
     - 1.960 / 0.751 ns, 0.892 / 0.338 ns
     - 1.954 / 0.742 ns, 0.890 / 0.334 ns
     - ``check-flat``
   * - ``core_clk`` mean arrival, partition and top, slow
     - 1.339 ns, 2.842 ns
     - 1.396 ns, 2.935 ns
     - sign-off
   * - fwd_clk spread, slow and fast
     - 418 ps, 193 ps
     - 415 ps, 192 ps
     - ``lane-report``
   * - Lane pins from their forwarded clocks, slow and fast
     - -9 to +12 ps, -5 to +9 ps
     - -11 to +18 ps, -6 to +12 ps
     - ``lane-report``
   * - Frame interval and commit latency on the workload
     - 256 and 635 ``lane_clk`` cycles
     - 256 and 571
     - bench ``+test=workload``

Flat timing over the hierarchy passes: func slow +0.014 ns setup and +0.020 ns hold, fast
+0.117 and +0.057 ns, shift fast hold +0.013 ns. Its line for the forwarded clocks as first
defined (``-divide_by 1``) reads -0.200 and -0.199 ns at the slow corner and now says that those
figures are not judged.

Other checks on 3.0
-------------------

- ``make checks``: all pass, with ``check-pin-shapes`` holding both levels' final DEFs to 2.0's
  pin rectangles (224 and 218 pins, 251 and 277 shapes). ``make check-cases``: every case fails
  as it must, ``case-pin-shapes`` with ``lane_data[3]`` moved one pitch.
- ``make trace-compare``: all 12 bench runs give the same trace at every port of the top at 12
  paths as release 2.0's RTL with 3.0's revision; ``trace-compare-case`` differs in all 12.
- ``make cordic-compare``: 196,608 outputs over all 65,536 angles, none different; its case is
  caught.
- ``make frame-phase`` and ``make frame-phase-sdf``: pass at both corners. The slow run first
  failed on 18 recovery violations at ``u_reset.u_cfg.stage2``, 207 ps after a ``cfg_clk`` edge
  as the bench released ``cfg_rst_n`` alone. The second stage of a synchronizer whose reset is a
  reset pin keeps its reset value whatever the release does, since its data input is the first
  stage's reset value, so those checks are now excused and counted apart (``tests.mk``). The
  cases fail as they must.
- ``make handoff-read``: 0 unmatched objects in 2 modes and 3 corners; the case is caught.
- Sign-off's mutants pass at both levels (partition 29 of 30 and 17 of 20, top 28 of 30 and 19 of
  20). The partition's survivors are 2.0's: the projector's and rotator's valid bits stuck at 1 or
  without reset. At the top the state table's read enable during a write survives as in 2.0, and
  two new survivors sit on path cache entry 15's gate in one partition: its enable stuck at 1, and
  its test enable inverted, which holds the gate open. An entry is written while the accumulator
  works on the path before it, and the next write comes after the accumulator has taken it, so an
  entry clocked on every cycle from the write bus still holds its own value when it is taken.
  Only power shows the difference, and the held bench does not judge power. Every cache entry's
  gate would survive the same mutation; the draw happened to take entry 15's.
- The seven faults of 1.1's change are caught; the one that keeps the old revision now keeps
  2.0's 0x03.

Release runs
------------

- ``signoff run --release``: ``aoa_element`` ``SIGNOFF PASS`` (30 passed), ``aoa_emulator``
  ``SIGNOFF PASS`` (32 passed), excerpts in ``runs/excerpts/*.3.0.release.txt``.
- ``make release-build RELEASE_COMMIT=24eb112`` rebuilt release 2.0 with its own ``make
  signoff``: exit 0 in 43 min 49 s on eight threads, ``SIGNOFF PASS`` at both levels (29 and 31
  passed), every project check passing, power 7.49 and 36.17 mW, the top's DEF byte-identical to
  run 09's. It is the source of this record's 2.0 paths.
- ``make signoff`` from a fresh clone of ``7571a28`` on eight threads: exit 0 in 43 min 10 s, both
  levels ``SIGNOFF PASS`` (29 and 31 passed), every check passing, GDS and DEF byte-identical to
  the working build, and power, slack and cell figures equal to the runs above.

- CI (``bash .ci/run`` with an empty HOME, four threads) on a fresh clone of ``0af33a9`` failed one
  step of seven: the floorplan check found 186 partition pins with no edge in the settings, since
  the two pin lists had been taken out of the partition's setup when the pin table took over
  their placement. The lists came back as the edges the check holds the pins to (``e8300bf``);
  the floorplan does not read them, and a rebuild of both levels from ``e8300bf`` gave DEF and GDS
  byte-identical to the ones signed off. CI on a fresh clone of ``e8300bf``: 7 of 7 passed in
  6 min 58 s.
- DRC with the kit's extra rules on 3.0's top (``make drc-probe``, sign-off's ``--only drc`` on a
  copy of the configuration with ``extra_rules = true``), started at 05:50 beside the release
  runs: it had not finished when this record was written, 3 h 15 min later. Five of the six
  extra-rule decks and the three others had ended, with no marker in their reports; the sixth was
  still running. There is no verdict, so this stays open; release 1.1's top passed the same probe
  in 2 h 8 min (run 07).

Not done
--------

- The two bench runs that the review asks for (``tb/pending``).
- No run checks a gate's enable in scan capture (design review, PR-1).
- Power is at one corner and one workload; glitch power is not counted.
- The three lost margins were explained and not repaired.
- The DRC probe with the kit's extra rules has no verdict on 3.0's top (above).

