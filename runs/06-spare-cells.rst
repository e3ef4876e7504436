Run 06: spare cells by ECO (ECO 1)
==================================

Release 1.0 had no spare cells, so no change to it could be made without new base masks. ECO 1
adds them to 1.0's routed databases at both levels with ``flow/eco/spares.tcl`` and the settings in
``flow/LEVEL/spares.tcl`` (``make eco1``). The cluster, the spread and the rules are in the plan's
spare-cell section. ECO 1's databases are the base layers of release 1.1.

The script reads 1.0's final database, finds the runs of abutting fill in each row, cuts out the
keep-outs (the lane group and fixed cells with 20 um, a site beside each cell that drives a clock
net), and places each spare at the free site nearest its cluster's centre, widest cells first. The
fill under a spare is removed and the sites left beside it are filled again. No cell is moved, and
no placer runs. The tie nets are then routed incrementally: the detailed router took 0.9 s in the
partition and 3.5 s at the top.

One run failed before this one. The tie cells and their nets had the same names
(``spare_c0_tie_0``), which the netlist reader of the sign-off command refused::

   ERROR: Cannot add cell `\spare_c0_tie_0' because a signal with the same name was already created

The nets are now named ``spare_cN_low_K``.

Results
-------

Whole sign-off runs of ``signoff/aoa_element.eco1.toml`` and then ``signoff/aoa_emulator.eco1.toml``
give ``SIGNOFF PASS`` (30 and 31 checks passed), with the frozen table keeping ``placement``,
``pins``, ``pin_order`` and ``outline`` against 1.0's DEF, and with goals that hold moved, removed
and resized cells at 0 and the added cells between 1% and 2% of 1.0's::

   PASS  frozen       4 of 4 items passed
   figures: cells_added=324 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=232   (partition)
   figures: cells_added=351 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=144   (top)

The rerouted nets are the tie nets (72 and 78) and neighbours that the router moved to make room.
Fill does not count in the frozen check, so no name had to be excepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (1.0)
     - Run 06 (ECO 1)
   * - Partition cells placed, utilization
     - 19,864 (fill aside), 51.4%
     - 20,185, 51.7% (limit 52%)
   * - Top cells placed, utilization
     - 22,419, 49.3%
     - 22,764, 49.3% (limit 50%)
   * - Partition func setup, slow / typ / fast (ns)
     - +0.030 / +0.082 / +0.122
     - +0.030 / +0.082 / +0.122
   * - Partition func hold, slow / typ / fast
     - +0.028 / +0.086 / +0.101
     - +0.028 / +0.086 / +0.101
   * - Partition shift setup and hold, slow / typ / fast
     - +2.859 / +2.942 / +3.123 and +0.314 / +0.101 / +0.052
     - the same
   * - Top func setup, slow / typ / fast
     - +0.021 / +0.084 / +0.122
     - +0.021 / +0.084 / +0.122
   * - Top func hold, slow / typ / fast
     - +0.026 / +0.083 / +0.012
     - +0.026 / +0.083 / +0.012
   * - Top shift setup and hold, slow / typ / fast
     - +2.673 / +2.955 / +3.135 and +0.171 / +0.077 / +0.012
     - the same
   * - Lane window at the top, setup / hold, slow and fast
     - +0.021 / +0.026, +0.122 / +0.126
     - the same (``make lane-report``: pins -9 to +15 ps slow, -6 to +11 ps fast)
   * - fwd_clk0..3 spread, slow / fast
     - 424 / 195 ps
     - 424 / 195 ps
   * - Power on the workload, partition / top
     - 19.39 / 92.44 mW
     - 19.39 / 92.45 mW
   * - IR drop, top VDD
     - 0.060%
     - 0.060%

The spares' inputs are tied and their outputs open, so they add no timing path; the router's moves
of neighbouring wires changed no reported slack by a picosecond.

The project's checks (``make checks``) pass on ECO 1's partition under ECO 2's top (release 1.1):
flat timing, lane skew, utilization (51.7% and 49.3%), scan (4 and 8 chains, no spare in any), the
four-state reset run and the pin order.

Not done: a spare register has its clock tied low, so it is not timed, and no run has yet built a
clock connection to one.
