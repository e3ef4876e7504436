Integration notes
=================

These notes are for the chip team that places ``aoa_emulator`` in the instrument ASIC. The pins,
registers and reset behaviour are in the interface note; the budgets are in the plan.

Placement and pins
------------------

The block is a rectangle twice as wide as tall, with every pin on its south edge in the pad order
of the previous instrument: lanes 0 to 3 from west to east (each lane's 16 data pins and FRAME
around its forwarded clock), then the AXI4-Lite port, the clocks and resets, and the test pins at
the east end. Signals use Metal1 to TopMetal1 inside the block; the block's supply pins are its
TopMetal2 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - What the chip must provide
   * - ``core_clk``
     - 120 MHz from the chip clock pad
   * - ``cfg_clk``
     - The clock block's divide-by-two of ``core_clk``, rising edges aligned at the block pins.
       The paths between the two clocks are timed, so the two pins must be balanced by the chip's
       clock network as the block's constraints assume (``cfg_clk`` is a generated clock of
       ``core_clk`` in every mode)
   * - ``lane_clk``
     - 50 MHz from the playback FPGA, asynchronous to the other two
   * - ``fwd_clk0..3``
     - Outputs, generated in the block from ``lane_clk``, edge aligned with their lane's data

In shift mode every clock pin runs at 25 MHz from the tester, with ``test_mode`` and ``scan_en``
high.

Resets
------

The three resets are asynchronous and active low, and each must be held for at least 100 ns. They
can be asserted in any order and at any time; the interface note says what each does alone.

Constraints and views
---------------------

The block's constraints are ``constraints/aoa_emulator.func.sdc`` and
``constraints/aoa_emulator.shift.sdc``. The AXI4-Lite port is budgeted at 7.5 ns of input and
output delay against ``cfg_clk``. The lane pins are constrained against their forwarded clocks at
both edges with a window of +/-250 ps, which the FPGA centres itself. The hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF and these SDC files) are built by the Makefile from a clean
checkout.
