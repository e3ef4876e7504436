Run 04: lane window and register check closed, RTL freeze
==========================================================

Run 03 left the top with two sign-off misses, the lane window at the slow corner and the register
check, and the project's flat timing failing on the forwarded clocks. All three are closed here.
Both levels were rebuilt from the committed scripts (``make final-aoa_emulator``, 2 min 23 s on
eight threads) and signed off in whole runs with ``--record``.

Register check
--------------

The top's register check reported 113 of the tracker's broadcast registers as different from the
RTL, while every output was proved equal (364 s to fail). The cause is a naming mismatch, not a
design fault. The sign-off command reads a one-bit unpacked array declared ``[0:STAGES]`` as a
vector whose bit 0 is the last element, while synthesis names each register by its declared index.
The CORDIC's valid bits were therefore paired in reverse, and every broadcast register behind them
differed. The element had needed a ``[[retimed]]`` entry for the same reason.

The pipeline arrays now run from ``STAGES`` down to 0, and the one-bit ones are vectors, in the
CORDIC rotator, the path projector and the path cache. The function is unchanged: the bench passes
as before, and the equivalence check of the placed element still proves it.

.. list-table::
   :header-rows: 1

   * - Register check
     - Run 03
     - Run 04
   * - Top
     - fail, 113 registers, 364 s
     - pass, 34 s (``--only rtl``)
   * - Element
     - pass with ``[[retimed]]`` on two units
     - pass with no entry; 119 of 10,040 points rest on the random runs

Lane window
-----------

At the top each lane path is the partition's Liberty arc followed by the top's own pin buffer,
and the window is consumed by the 5% derate on both and by their rise and fall mismatch. Run 03's
worst path shows the top's ``buf_4`` adding 37 ps of mismatch on its own::

   u_element3/lane_data[0] (aoa_element)       0.7880   12.5506 ^
   lane_pin_buffer_lane3_data_0/X (sg13g2_buf_4) 0.2156   12.7661 ^
   u_element3/fwd_clk (aoa_element)            0.6347   12.2232 v
   lane_pin_buffer_fwd_clk3/X (sg13g2_buf_4)   0.1593   12.3825 v
   slack (VIOLATED)                                       -0.0099

We wrote a small study (``make lane-cells``) that times every choice of DDR register, gate,
partition pin driver and top pin buffer from the kit's Liberty, and judges the window the way the
top's sign-off does. The margin left on the worse side, over both corners and both ``lane_clk``
edges, for the partition's present cells (scan register, XNOR, ``inv_2``):

.. list-table::
   :header-rows: 1

   * - Top pin buffer
     - Margin (ns)
   * - ``buf_8``
     - 0.042
   * - ``buf_16``
     - 0.030
   * - ``buf_2``
     - 0.027
   * - ``inv_2`` and ``inv_4``
     - 0.026
   * - none (partition drives the pin)
     - 0.021
   * - ``buf_4`` (run 03)
     - 0.011

The best variant with a scan register leaves 0.044 ns and needs a change to the partition's pin
driver, so we changed only the top's buffer to ``buf_8``. A non-scan register would add about 7 ps
more; we kept the DDR registers on the scan chains. Two other ideas were tried in full builds and
not kept. Stronger falling-edge leaf inverters in the partition (``inv_4``, ``inv_8``) loaded the
``lane_clk`` pin and made the flat lane window 6 ps and 19 ps worse, and with ``inv_8`` flat
core_clk setup failed by 0.114 ns. A 16 fF partition pin load, which is what the top hangs there,
left the top's lane slack within 5 ps of the 60 fF build in the flow's report.

.. list-table::
   :header-rows: 1

   * - Lane window at the top, slow corner
     - Run 03
     - Run 04
   * - Setup (output_setup)
     - -0.010 ns, 68 of 117 endpoints
     - +0.023 ns
   * - Hold (output_hold)
     - +0.006 ns
     - +0.028 ns

The partition's ``M`` stays over its 60 ps share (114 ps at its own 60 fF load, flow report), and is
listed in ``signoff/pending``. The register's rising and falling outputs and the XNOR's two input
senses alone differ by about 65 ps with either of the kit's exclusive-or gates.

Flat timing and lane skew
-------------------------

Flat, the timer derived each forwarded clock edge from both ``lane_clk`` edges through the pin's
exclusive-or, and gave the clock's latency no common-path credit against its data (reconvergence
pessimism 0.000 ns). The top's sense constraint on the partition pin has no flat counterpart. Flat
timing now sets each forwarded clock's source latency from the ``lane_clk`` edge that makes it,
taken at the driver of its pin, and adds the spread between the latest and the earliest arrival at
the spine's last pin before the partition as the credit. The lane skew report takes the forwarded
clock's edges the same way. Both read extracted parasitics now, which the final stage writes beside
its database, where run 03 used placement estimates.

::

   fwd_clk0 from its own lane_clk edges (early:late): rise 2.192:2.537 ns, credit 0.179 ns; fall 2.249:2.596 ns, credit 0.180 ns
   forwarded clocks: worst setup -0.213 ns and hold -0.216 ns before sense and credit
   flat timing aoa_emulator, func mode, slow corner: PASS: worst setup 0.008 ns, worst hold 0.013 ns

A new bad case, one lane pin of the top under 1 pF behind 1.2 kohm, fails flat timing
(``setup on fwd_clk2 -0.560 ns``). The lane skew case's load was on a net that the top's pin buffer
now separates from the partition, and it passed at +248 ps; it now sits behind the buffer and fails.

Layout fixes
------------

The first rebuild with these changes failed two sign-off checks that run 03 had passed.

::

   FAIL  antenna   fail nets: 252 nets break an antenna rule: s_axi_wdata[10] on Metal3 at input37/A
                   (ratio 231.56, at most 200.00), s_axi_wdata[16] on Metal5 at rebuffer4115/A (ratio 832.24, ...)
   FAIL  electrical fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                   u_tracker.u_state_table.u_macro/A_DOUT[63] 75.51 fF (at most 64)

Global routing had found 25 antenna violations and detailed routing left 254, which the flow did
not repair. The detailed route stage now repairs the routed nets (310 bridges on 295 nets in one
round) and routes again, for up to three rounds. Repair at global route keeps 20% of each
capacitance limit in hand. Both checks pass after the rebuild, at both levels.

Bench
-----

The ``lane_phase`` run now checks the frame period while the lanes outrun the core, between the
accumulation's own bound (32 count + 11 core cycles) and the schedule's (32 count + 24). It kills
the accumulator's ``s4_busy`` stuck at 0, which had survived: frames came 392 cycles apart against
395. The element's control mutants rose from 16 of 20 to 17 of 20. The survivors left are listed in
the README with the reason that no output shows them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Element, whole run, ``SIGNOFF PASS``
     - slow
     - typical
     - fast
   * - func setup / hold (ns)
     - +0.024 / +0.024
     - +0.078 / +0.084
     - +0.120 / +0.051
   * - shift setup / hold (ns)
     - +2.823 / +0.210
     - +3.077 / +0.155
     - +3.082 / +0.051

TNS is 0 in every mode and corner. DRC 0, LVS clean, router violations 0, IR drop 0.066%, power
19.35 mW on the workload, utilization 44.7%.

.. list-table::
   :header-rows: 1

   * - Top, whole run, ``SIGNOFF PASS``
     - slow
     - typical
     - fast
   * - func setup / hold (ns)
     - +0.023 / +0.028
     - +0.085 / +0.085
     - +0.123 / +0.030
   * - func setup / hold, register paths only (ns)
     - +0.715 / +0.254
     - +2.277 / +0.120
     - +2.917 / +0.030
   * - shift setup / hold (ns)
     - +1.860 / +0.254
     - +2.385 / +0.120
     - +2.692 / +0.030

In the first row the slow and typical figures are the lane window's. TNS is 0 in every mode and corner. DRC 0
(without the kit's extra rules), LVS clean with the element signed off first, router violations 0,
IR drop 0.041%, power 92.3 mW, utilization 47.5% with 39.7 um channels. The whole top run took
16.5 minutes; the element's 9.5. Coverage at the top is 99.4% of lines and 97.9% of branches, and
19 of its 20 control mutants are caught.

The project's own checks on the same databases (``make checks``) all pass: flat timing in both
modes at both corners (func slow +0.008 ns setup and +0.013 ns hold; shift fast hold +0.007 ns),
core_clk insertion 2.64 ns and skew 0.274 ns over all levels, lane_clk insertion 2.07 ns, lane
skew -7 to +14 ps with the forwarded clocks spread over 439 ps (slow) and -4 to +9 ps and 206 ps
(fast), utilization 44.7% and 47.5%, a 256-bit pattern through every scan chain, and no control
output unknown after reset.

Reproduction
------------

The GDS merge now writes no date into the header, so the same database streams a byte-identical
file and a partition's sign-off record stays valid for its GDS across rebuilds. Both whole runs were
repeated on the GDS files of that commit, element first, and gave ``SIGNOFF PASS`` with the same
figures (9.1 and 18.9 minutes, this while a probe run of the top's DRC with the kit's extra rules
shared the machine). The excerpts in ``runs/excerpts/`` are from these runs. ``make signoff`` on a
fresh clone of commit ``238ba6d`` then passed again at both levels and in every check, in 30
minutes 32 seconds, with both GDS files byte-identical to the working build's.

``make signoff`` on a fresh clone of the commit that carries this record's figures (eight threads)
rebuilt both levels to GDS, wrote the hand-off views, gave ``SIGNOFF PASS`` at both levels and
passed every one of the project's checks, in 28 minutes 22 seconds. Its final DEFs are
byte-identical to those of the working build.

The same target on a fresh clone of commit ``7d6d593``, on a second machine with 15 cores and eight
threads, passed at both levels and in every check in 33 minutes 7 seconds. Every slack, power and
IR figure in both sign-off reports matches run 04's to the report's last digit, and so does each line
of ``make checks``.

Probes
------

Two runs outside the sign-off configuration looked at what the top's DRC leaves out. Both read the
GDS of that last rebuild.

- The top's DRC with the kit's extra rules (``--only drc`` with ``extra_rules = true`` in a copy of
  the configuration) passed. The command ran 862 rules and counted no violation, in 135 minutes
  while other runs shared the machine. The front-end deck took 63 minutes and the latch-up deck
  131. One deck left a marker that the command does not count, since it lies inside a partition,
  which the top checks as a black box: ``M2.d`` (Metal2 area under 0.144 um2) on a 0.2 x 0.52 um
  wire in ``u_element2``. In the GDS that wire merges with the Metal2 of a Via1 and a Via2 on the
  same spot, and the polygon measures 0.1449 um2. The copy of the GDS that the command checks
  holds a partition's shapes only near the top's own wiring, and there it kept the wire but not
  the two vias (0.104 um2). The element's own sign-off, which runs the extra rules, passes the whole
  polygon.
- Antennas across the partitions' edges. The kit's antenna deck counts a diode on a net even where
  only a metal above the gate's wire joins it. We ran a stricter copy, made at run time, which
  counts a diode only on the layers that join it to the gate, on the top's GDS. It found no marker
  in 17 minutes 31 seconds. A small case with one gate under a 400 um Metal1 wire gave seven
  markers (Ant.b, on the cumulative ratio of each layer).

RTL freeze
----------

The RTL is frozen at commit ``334d117`` ("RTL: pipeline arrays run down to 0, one-bit ones as
vectors"), the last change that these runs called for. After it, an RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

Not checked
-----------

- DRC at the top runs without the kit's extra rules (``[decks] extra_rules = false``), as at a
  release. The probe above ran them once, outside the sign-off configuration.
- The sign-off DRC reports that density was not checked.
- The element's register check rests on 20,000 random cycles for 119 of its 10,040 points.
