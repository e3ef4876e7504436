Integration notes
=================

These notes are for the chip team that places ``aoa_emulator`` in the instrument ASIC. The pins,
registers and reset behaviour are in the interface note, and the budgets in the plan. Figures
come from release 3.3 (run 13) unless a section names another release.

Release 3.3 against 3.2
-----------------------

Release 3.3 fixes two faults of 3.2 (design review, R33-1 and R33-2). For the chip:

- The same LEF outline and pins at both levels (``make check-pins``), the same SRAM placement and
  spare-cell plan. The partition's GDS, DEF, LEF and Liberty views are byte-identical to 3.2's,
  since its RTL does not change.
- An arming takes every slot whose commit the scanner has moved whole, also while a later commit
  keeps it busy, so such a commit now reaches the pins within three frame periods (interface,
  "Segment queue"). Nothing else that the pins show changes (the trace comparison).
- ``INFO`` reads 0x0710 (``[15:8]`` 0x07).
- ``scan_out`` is now timed against the 16 ns that the test procedure gives. The top's chains
  grow by the scanner's 512 commit-end marks to 1,994 to 1,996 registers, 1,996 shift cycles a
  pattern (Scan).
- New top netlist, Liberty and power: 40.67 mW on the workload for the top with its partitions
  (3.2: 40.86 mW).

Release 3.2 against 3.1
-----------------------

Release 3.2 changes the block's scan test and nothing of its function. For the chip:

- The same LEF outline and pins at both levels (``make check-pins``), the same SRAM placement and
  spare-cell plan. The LEF's obstructions inside the outline differ, as the cells do.
- New Liberty views and power: 40.86 mW on the workload for the top with its partitions (3.1:
  39.87 mW), 8.46 mW for each partition (8.28).
- ``INFO`` reads 0x0610 (``[15:8]`` 0x06).
- The test procedure changes (Scan): ``scan_en`` is now the test enable of every clock gate and
  moves only while the clocks are low, 0.5 to 8 ns after a falling edge; a capture pulses
  ``core_clk`` with ``cfg_clk``, or ``lane_clk`` alone; the chains are eight of 1,930 and 1,931
  registers (1,931 shift cycles a pattern, against 3,081), with lockup latches where they change
  clock. The hand-off SDC comes in three modes, ``func``, ``shift`` and ``capture``.

Release 3.1 against 3.0
-----------------------

Release 3.1 was signed off at both levels (run 11). What it changed for the chip:

- The same LEF outline and pins at both levels. The partition's GDS, DEF, LEF and Liberty views
  are byte-identical to 3.0's, since its RTL does not change.
- The top's netlist, Liberty and power change: 39.87 mW on the workload for the top with its
  partitions (3.0: 39.53), and the top's spare clusters each gain a ``tiehi``.
- ``INFO`` reads 0x0510. A frame has at least four slots, so at 1 to 3 paths the arming and the
  sampling of ``CONTROL.run`` move to 96 cycles after ``frame_start`` and the shortest frame is
  129 cycles; a commit reaches the pins within three frame periods at every count, and
  ``FRAME_COUNT`` keeps its relation to FRAME at 1 and 2 paths. Entries and slots of paths at or
  above ``PATH_COUNT`` are dropped, so the host rule on lowering the count is withdrawn; the host
  commits a removed path's segments again after raising it. An arming takes every slot whose
  commit has been moved whole.

Release 3.0 against 2.0
-----------------------

Release 3.0 holds 16 paths a frame where 2.0 held 12, and drops into 2.0's place on the chip:

- The LEF's outline and pins are 2.0's at both levels: every pin's layer and rectangle, checked
  against tables generated from 2.0's final DEF (``make check-pins``), and the pin order. The SRAM
  placement, the lane group and the spare-cell plan are 2.0's. The LEF's obstructions inside the
  outline differ, as the cells do.
- The Liberty views and the power change: 39.5 mW on the workload against 36.2 mW (below), and the
  port timing of each view (Views).
- ``INFO`` reads 0x0410 (``[15:8]`` 0x04, ``[7:0]`` 16) against 0x030C. ``PATH_COUNT`` resets to
  16, so a host that runs at the reset count must write state words 36 to 47 too; queue entries for
  paths 12 to 15 are taken rather than dropped; and the interface gives a host rule for lowering
  ``PATH_COUNT`` with segments pending. At any count up to 12 the pins behave as 2.0's.

Outline and pins
----------------

The block is 4,780 x 2,390 um, twice as wide as tall, with a 5 um margin round its core. Every
signal pin is on the south edge, on Metal4, in the order of ``flow/aoa_emulator/pin_order.csv``.
That file is the one source of the pin order: the floorplan places each pin at the position it
gives, and ``make check-pins`` compares it with the final DEF. Each row gives the order from west
to east, the pin, its interface, direction, layer, and the x of the pin's centre and the y of its
lower edge in um from the block's origin.

- Lanes 0 to 3 come first, 72 pins from x = 405.6 to 4,099.7 um. Each lane's 16 data pins and
  FRAME stand around its forwarded clock at a 12 um pitch, right under its partition's lane pins.
- The AXI4-Lite port, then ``core_clk``, ``cfg_clk``, ``lane_clk`` and the three resets, then
  ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` follow from x = 4,140.5 to
  4,758.2 um at a 4.32 um pitch.

Inside the block signals use Metal1 to TopMetal1, and the supply straps TopMetal2, so the chip
can route over the block only on TopMetal2 between the straps.

Supply
------

The supply pins are the block's TopMetal2 straps, VDD and VSS alternating, 5 um wide at an 80 um
pitch. Under them run TopMetal1 straps (4 um, 80 um pitch) and the Metal1 rails of the rows. Each
partition's own TopMetal1 straps are joined to the top's TopMetal2, and the SRAMs' Metal4 supply
pins to Metal5 straps over them. The chip's grid connects to the TopMetal2 straps from above.

The block's share of the 3% static drop on each rail is 1.5%. Sign-off measures it with ideal
supplies at the straps' pins: 0.052% at the top and 0.088% inside a partition, on the worse
rail (run 13). Power is in its own section below.

Power
-----

Sign-off puts the block at 40.7 mW on the workload at the typical corner: 8.46 mW in each
partition and 6.84 mW in the top's own cells (run 13), against 40.9 mW in release 3.2, 39.9 mW in
release 3.1, 36.2 mW in release 2.0 at 12 paths and 92.5 mW in release 1.1. The four more paths
of release 3.0 raise the accumulator's and the template's duty, which takes most of the 3.4 mW
over 2.0. The figure
comes from the bench's workload run simulated on the final netlists without delays, annotated on
the extracted parasitics, with the SRAMs' power from the kit's typical Liberty, so it is an
estimate. Glitch power is not counted. The chip's power budget should allow for that, and for
other workloads: the power scales with the paths in use and with host traffic.

Most of the saving against 1.1 comes from clock gates. 54 gates in each partition and 62 at the
top, the kit's latch-based gate with a test enable, stop the clocks of register banks and SRAMs that have nothing
to load (plan, Power). In functional mode each gate opens only in the cycles in which its bank
loads, so the block's clock load on the workload is about a third of 1.1's. A gate does not change
when the block samples its pins or drives them: the DDR stage, the FIFO pointers, the
synchronizers and every valid and state register run on the free clocks.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - What the chip must provide
   * - ``core_clk``
     - 120 MHz from the chip clock pad. Insertion in the block is about 3.0 ns at the slow corner
       and 1.3 ns at the fast one, with 0.24 ns and 0.09 ns of skew over every register and SRAM
       of all levels.
   * - ``cfg_clk``
     - The clock block's divide-by-two of ``core_clk``, rising edges aligned at the block's
       pins. The paths between the two clocks are timed, so the chip's clock network must
       balance the two pins as the constraints assume (``cfg_clk`` is a generated clock of
       ``core_clk`` in functional mode). Inside the block ``cfg_clk``'s tree is delayed to
       arrive with ``core_clk``'s.
   * - ``lane_clk``
     - 50 MHz from the playback FPGA, asynchronous to the other two. Insertion to the lane
       registers is about 2.0 ns at the slow corner.
   * - ``fwd_clk0..3``
     - Outputs, made in the block from ``lane_clk``, edge aligned with their lane's data. They
       lie within 419 ps of one another at the slow corner and 194 ps at the fast one, against
       0.8 ns.

In shift and capture every clock pin runs at 25 MHz from the tester, with ``test_mode`` high. The
test constraints create ``cfg_clk`` as a clock of its own with the same period and waveform as
``core_clk``, and time the paths between the two as one phase. The tester, through the chip's clock
block, must therefore drive ``cfg_clk`` at the test rate too, its rising edges aligned with
``core_clk``'s at the block pins as in function. Beyond the constraints' 0.05 ns of hold
uncertainty, the paths between the two keep 0.19 ns of hold from ``core_clk`` to ``cfg_clk`` and
0.33 ns the other way at the fast corner (flat timing of run 13's layouts), and that is all the skew
between the two pins that the block tolerates. In shift ``lane_clk`` pulses with the other two; a capture pulses
either ``lane_clk`` or the other two (Scan).

Resets
------

The three resets are asynchronous and active low, and each must be held for at least 100 ns. They
can be asserted in any order and at any time, alone or together, and the interface note says what
each does alone. Each release passes a two-stage synchronizer, so an edge counted below may come
one later in the chip:

- After ``cfg_rst_n`` rises, the AXI4-Lite slave leaves reset on the second ``cfg_clk`` rising
  edge and raises its ready signals on the third, so an access held from the release is taken on
  the fourth, two edges later than with no reset, and is answered normally.
- After ``core_rst_n`` rises, the bridge's core side is active from the third ``core_clk`` rising
  edge. A core-bound transfer whose address is taken after the release is answered normally, and
  one taken before it may be answered SLVERR. ``CONTROL``, ``PATH_COUNT`` and ``INFO`` are
  answered normally throughout a core reset.
- ``lane_rst_n`` reaches no register of the AXI4-Lite slave, the bridge or the elements' host
  ports, so it does not hold back a host access.
- After ``core_rst_n`` the frame buffers are cleared for 256 ``core_clk`` cycles before the first
  frame, and ``ELEMENT_STATUS`` [0] and [1] read 1 from the 259th ``core_clk`` edge.

Lane window
-----------

Each lane is a source-synchronous DDR output. Data and FRAME change on both edges of the lane's
forwarded clock and stand within +/-250 ps of each edge at the pins, with 60 fF on each pin. The
FPGA must therefore delay its capture clock by a quarter period (5 ns) against the forwarded
clock, or centre its capture by training, so that it samples in the middle of each 10 ns half.
FRAME marks tap 0 of a frame, and comes on the same ``lane_clk`` cycle in all four lanes.

The per-lane skew report ``doc/lane_skew_report.txt`` (``make lane-report``) gives every pin's
arrival against both edges of its forwarded clock at the slow and fast corners, the margin to the
window on each side, and the spread of the four forwarded clocks. The worst margins are 238 ps at
the slow corner and 240 ps at the fast one, and the top's sign-off meets the window with
0.024 ns of setup and 0.023 ns of hold to spare at the slow corner.

Scan
----

The block has full scan: every flip-flop but the spare cells' is a mux-scan flop on one of eight
chains, shifted at 25 MHz. From release 3.2 every clock gate takes ``scan_en`` as its test enable,
so a gate is open in shift and follows its functional enable in capture, and capture observes the
gates' enables (design review, PR-1). ``test_mode`` now only bypasses the reset synchronizers. In
functional mode both pins must be low, and the constraints hold them there.

.. list-table:: Test pins by mode
   :header-rows: 1
   :widths: 14 12 30 44

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - Functional clocks
   * - shift
     - 1
     - 1
     - ``core_clk``, ``cfg_clk`` and ``lane_clk`` pulse together in every 40 ns cycle
   * - capture
     - 1
     - Falls 0.5 to 8 ns after the last shift pulse's falling edge, rises 0.5 to 8 ns after the
       capture pulse's falling edge
     - One pulse of ``core_clk`` and ``cfg_clk`` together, or one pulse of ``lane_clk`` alone

Each pulse is high for the first 20 ns of the 40 ns cycle, and the clocks rest low between pulses.
The resets stay high through shift and capture, and only the tester may drive them while
``test_mode`` is high: a reset that falls during shift clears the chains. The chip's clock block
must pass the tester's clock to ``cfg_clk`` undivided while ``test_mode`` is high, its rising edges
aligned with ``core_clk``'s at the block pins (Clocks), and the AXI4-Lite inputs must hold values
that the chip's patterns know.

The test pins' times count from each clock's mean arrival at its registers (Clocks). The odd
chains take ``scan_in`` on the rising edge and the even chains on the falling edge, the input
changing 0.5 to 8 ns after that edge. ``scan_out`` is valid 16 ns after the rising edge at the
latest. ``scan_en`` changes 0.5 to 8 ns after a falling edge.

.. list-table:: Chains, from ``scan_in`` (release 3.2's lengths beside them)
   :header-rows: 1
   :widths: 10 62 12 16

   * - Chain
     - Segments
     - Registers
     - Release 3.2
   * - 0, 2, 4
     - Element e's chain 3 (18 falling-edge and 58 rising-edge ``lane_clk`` registers, a lockup
       latch, 714 ``core_clk`` registers) and its chain 0 (789), then 416 of the top's ``core_clk``
       registers; e is half the chain's number
     - 1,995
     - 1,931
   * - 6
     - Element 3's chains 3 and 0, then 404 top ``core_clk`` registers, a lockup latch and the
       top's 13 ``lane_clk`` registers
     - 1,996
     - 1,931
   * - 1, 3
     - Element e's chains 1 and 2 (789 each), then 416 top ``core_clk`` registers
     - 1,994
     - 1,930
   * - 5
     - Element 2's chains 1 and 2, then 417 top ``core_clk`` registers
     - 1,995
     - 1,930
   * - 7
     - Element 3's chains 1 and 2, then 275 top ``core_clk`` registers, a lockup latch and the
       top's 142 ``cfg_clk`` registers
     - 1,995
     - 1,931

A pattern takes 1,996 shift cycles, against 1,931 in release 3.2 and 3,081 in release 3.1. The four
lockup latches in the partitions and two at the top (``sg13g2_dllrq_1``, open while their clock is
low) add no cycle.

In a ``core_clk`` capture the tester must mask the registers beside each SRAM, which capture the
macro's unknown output: 96 in each partition and 128 at the top. The plan lists what capture does
not observe (Test): the SRAM arrays and their clock gates, which the functional tests cover, the
reset paths, the scan path itself and delay faults.

Views
-----

``make handoff`` writes the views of release 3.3 into ``build/handoff/`` from the final databases,
and ``make handoff-read`` reads them back in a fresh timing session with the kit's libraries alone.
The views of an earlier release are built from its own commit, for release 3.2 with ``make
release-build RELEASE_COMMIT=80c18d5`` and then ``build/release-80c18d5/build/handoff/``, and in the
same way for release 2.0 with ``24eb112`` and for release 1.1 with ``e7576db``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Use
   * - ``aoa_emulator.gds``
     - Chip assembly and DRC and LVS at the chip. The partitions and the kit's cells and SRAMs
       are merged in.
   * - ``aoa_emulator.lef``
     - Chip floorplan and routing: outline, pins and obstructions.
   * - ``aoa_emulator_{slow,typ,fast}.lib``
     - Chip timing with the block as one cell, one file per corner.
   * - ``aoa_emulator.v``, ``aoa_element.lef``, ``aoa_element_{slow,typ,fast}.lib``
     - The block's netlist, with the partition's views that it instantiates, for timing or
       simulation of the block's gates in the chip.
   * - ``aoa_emulator_{slow,typ,fast}.spef``
     - Extracted parasitics of the block's own nets, per corner, with the netlist.
   * - ``aoa_emulator.{func,shift,capture}.{slow,typ,fast}.sdc``
     - The block's constraints per mode and corner, with the port budgets written as numbers.

Known limits of the views:

- The kit's extraction rules hold one process corner, so the three SPEF files carry the same
  resistance and capacitance. Corners differ through the cell libraries alone.
- The port budgets count from the clock tree's latency, which changes by more than a nanosecond
  from the slow to the fast corner. Each SDC holds only at its own corner and only with propagated
  clocks after the chip's tree.
- The Liberty views model each lane path as one arc from ``lane_clk``. Their sense to the
  forwarded clocks is set in the SDC on the partitions' ``fwd_clk`` pins, which a flat netlist
  lacks.

Metal-only changes
------------------

Release 3.0, as 2.0, holds spare cells at both levels, so a later change can be made on metal and
via masks alone. The plan's spare-cell section gives the cluster and its rules. The layout flow places the
spares in a stage of its own, between detailed routing and the final database
(``flow/common/spares.tcl`` with the level's ``flow/LEVEL/spares.tcl``, ``make spares-LEVEL``).
They take free sites of the routed layout in place of fill, and no other cell moves.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
   * - ``aoa_element``
     - on a 3 x 3 grid over the core, less the points with no free rows near them (over the SRAMs),
       and one each by the host port, the projector, the stream reader and the accumulator's
       control
   * - ``aoa_emulator``
     - on a 5 x 2 grid over the rows above the partitions, less the points with no free rows near
       them, and one each by the AXI4-Lite slave, the bridge, the sequencer and the tracker

Clusters are numbered from ``spare_c0``, grid points first, and every spare input is on a tie net
``spare_cN_low_K``. The gates and ties carry ``dont_touch``. The stage's log
(``build/LEVEL/spares.log``) gives each cluster's place and cells, and the spares of a level can be
listed with ``[get_cells spare_c*]`` in a timing session, or from the final DEF.

The scripts and files for a metal-only change are not part of the flow since 2.0. They stay at
release 1.1's commit, ``e7576db``, and a change on 3.0 takes them from there (for example
``git show e7576db:flow/eco/patch.tcl``):

- the patch script ``flow/eco/patch.tcl``, which maps a gate-level patch onto spares and routes the
  changed nets again, and the make rules that run it (``eco.mk``),
- ECO 2's gate list ``eco/eco2/gates.txt``, the example of the patch format, with its RTL, model
  and bench patches beside it,
- the frozen sign-off configurations ``signoff/aoa_element.eco1.toml``,
  ``signoff/aoa_emulator.eco1.toml`` and ``signoff/aoa_emulator.eco2.toml``, with
  ``designs/aoa_emulator.eco2.json``,
- the mask report ``scripts/mask_changes.py``, which compares each layer of the changed GDS with
  the release's and must find the base layers unchanged.

Their paths name 1.1's layouts (``build/LEVEL/eco1/`` and ``build/aoa_emulator/eco2/``), so they
must be pointed at 3.0's final databases and DEF first. A change is then made in four steps:

1. The RTL change, and any model or bench change, is written as patches to a copy of the sources.
   The copy is synthesized as the release was, and that netlist is what the changed layout must
   equal.
2. The gate-level patch is written by hand in the gate-list format. Each line names a gate and its
   cell with its pins' nets, or moves an existing pin to another net. A net can be named by the
   pin that holds it in the start database (``@INSTANCE/PIN``), and new nets start with the
   change's name.
3. The patch script maps each gate onto the nearest unused spare of its cell, moves the pins,
   deletes the wiring of every net that gained or lost a pin and routes those nets again, with the
   rest of the routing kept. It stops on a patch that leaves a spare input open, a net with no
   driver or no load, or an antenna fault.
4. The change gets its own sign-off configuration with the same limits. Its ``[frozen]`` table
   starts from the release's final DEF and keeps ``base_layers``, ``pins``, ``pin_order`` and
   ``outline``, so that no cell, fill included, is added, removed or moved. ``layers`` names the
   wiring layers that must stay as they are. Its goals hold ``cells_added``, ``cells_removed``,
   ``cells_moved`` and ``cells_resized`` at 0. ``files.synth`` is the patched copy's netlist, so
   the ``equiv`` and ``rtl`` checks prove the layout against the changed RTL.

ECO 2 changed Metal1 to Metal5 and Via1 to Via4 on release 1.1, and kept TopMetal1, TopMetal2 and
their vias, which carry the supply straps (run 07). The router keeps no other layer fixed: the
patch's nets took Metal5 wherever the detailed router chose it.
