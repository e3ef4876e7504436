Run 03: both levels routed, element signed off
==============================================

Both levels went through clock tree, global and detailed route, antenna repair, fill and the GDS
merge at ``PATH_COUNT`` 12, from the committed scripts (``make final-aoa_emulator``, under two
minutes a level on eight threads). Then the whole sign-off ran on the element with ``--record``.

Element
-------

The whole sign-off of ``aoa_element`` gives ``SIGNOFF PASS`` (28 checks passed; frozen, rebuilt,
levels, goals, faults and record not applicable). From its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.027 / +0.080 / +0.121 ns
   * - Hold slack, func, slow / typical / fast
     - +0.025 / +0.085 / +0.079 ns
   * - Setup and hold slack, shift, slow
     - +2.818 / +0.205 ns
   * - core_clk latency and skew
     - 0.991 ns, 0.389 ns
   * - Utilization, placed cells
     - 44.7%, 20,142
   * - Router violations, DRC markers
     - 0, 0
   * - Static IR drop
     - 0.056% (limit 1.5%)
   * - Power on the workload
     - 19.45 mW

Three changes took the element from the first routed run to this one:

- The element core went from 1,160 to 1,220 um wide. At 1,160 the channel between the frame
  buffers and the template SRAM was 40 um and ran at about 200% congestion at global route; 100 um
  routes clean.
- Every lane pin is the same XNOR and inverter, instantiated by name behind ``ddr_pin``, with the
  registers at a fixed 12 um pitch beside the pins and three leaf buffers per lane_clk edge taken
  straight from the pin. The fanout limit of 8 rules out one leaf net for the whole lane. The arcs
  are now A 0.895 ns and S 10 ps, within budget, and M 101 ps, over the 60 ps budget: the register
  output's rise and fall and the XNOR's two input senses differ by about 65 ps. XOR and buffer gave
  about 160 ps.
- Crossings were listed (Gray pointers, the underflow flag, FIFO words), and the register check
  takes the path cache's and projector's registers on its random runs, because it reports their
  next states as different while the equivalence check proves the placed netlist equal to the RTL.

Top
---

The first top run read a falling lane_clk edge into each rising forwarded-clock edge: the
partition's arcs to ``fwd_clk`` are an exclusive-or's, so they are non-unate, and the timer then gave
the shared lane_clk spine no common-path credit.

::

   u_element0/lane_clk (aoa_element)      1.7322 v
   u_element0/fwd_clk (aoa_element)       2.6661 ^
   clock reconvergence pessimism          0.0000
   slack (VIOLATED)                      -0.2109

A ``set_sense -positive`` on each partition's ``fwd_clk`` pin, justified by the bench's check that
every forwarded clock is high in lane_clk's high half, gave the spine its credit (0.171 ns) and
moved the top's lane slack from -0.25 to -0.012 ns (setup) and from -0.25 to +0.004 ns (hold) in
the flow's own report after detailed route.

.. list-table::
   :header-rows: 1

   * - Top, after detailed route (flow report, slow corner)
     - Setup WNS
     - Hold WNS
   * - core_clk
     - +0.723
     - +0.070
   * - cfg_clk
     - +3.746
     - +0.171
   * - lane_clk
     - +5.629
     - +0.171
   * - fwd_clk0..3
     - -0.010 to -0.012
     - +0.004 to +0.006

The project's own checks on the routed databases, with parasitics from placement estimates
(``make checks``):

- utilization 44.7% (element) and 47.5% (top), channels 39.7 um: pass;
- core_clk insertion 3.02 ns and skew 0.139 ns over all levels, lane_clk insertion 2.24 ns: within
  limits;
- lane skew, slow corner: data and FRAME -85 to +67 ps from their forwarded clocks, forwarded
  clocks spread 465 ps; fast corner -42 to +28 ps and 242 ps: pass;
- scan: every chain shifts a pattern through at its length (element 1,497, 1,497, 58, 18; top
  2,583, 142, 245, 72 and 2,994 for each element chain pair): pass;
- four-state run: no control output unknown after reset: pass;
- flat timing: fails on the forwarded clocks (-0.283 ns setup, -0.285 ns hold at slow), because
  the flat read has no equivalent of the top's sense constraint; an attempt to put it on the
  partition's internal pin driver made it worse (-2.6 ns) and was not kept. Shift mode fails on a
  recovery check from ``lane_rst_n`` to the falling-edge lane registers (-1.18 ns at slow), where
  the 16 ns input budget meets a half-cycle check.
