Run 01: first placement of both levels
======================================

The first synthesis of the full RTL (``PATH_COUNT`` 16) went through floorplan, scan swap,
global placement, stitching, detailed placement and the clock tree at both levels, with the
element's views from its clock-tree database standing in for the partitions at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Scan chains
   * - aoa_element
     - 16,528
     - 3,250
     - 1,587 and 1,587 on core_clk, 58 on lane_clk rising, 18 on lane_clk falling
   * - aoa_emulator (own cells)
     - 16,924
     - 2,982
     - 2,827 on core_clk, 142 on cfg_clk, 13 on lane_clk rising

Findings
--------

- core_clk closes at both levels with margin after placement (+0.39 and +0.32 ns), so no RTL
  path needs work for the 5% target of this stage.
- The top is at 51.1% after placement against the 50% limit. Its own cells take 0.357 mm2 against
  the 0.32 mm2 of the first estimate, and the plan's own figures already gave 50.7%. The top core
  is to be resized from this synthesis, keeping the 2:1 rectangle.
- The lane window fails after the clock tree (fwd_clk -0.071 ns setup, -0.125 ns hold at the
  element). Synthesis built the data pins as XNOR and inverter but the forwarded clock as a bare
  XNOR, so the rise and fall mismatch between data and clock exceeds the 60 ps budget, and the
  lane_clk-to-pin arc is about 1.3 ns against the 1.0 ns budget. An ECO step that rebuilds all 18
  pins alike took hold from -0.42 to -0.125 ns. The lasting fix is to fix the pin structure in the
  RTL behind a wrapper of kit cells, so synthesis cannot restructure it.
- The top's core_clk skew is 1.27 ns against 0.7 ns, with the partitions' modelled insertion.
  The top tree has to be balanced to the partitions' clock pins.

Not run: routing, extraction, the fast corner at the top, and the flat checks.
