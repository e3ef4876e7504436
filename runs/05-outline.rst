Run 05: closure at the specification's outline
===============================================

Run 04 signed off both levels on outlines that gave area away: the partition's die was 1,240 x
1,180 um at 44.7% and the top's 5,220 x 2,620 um at 47.5%. The limits now carry the outlines as
goals on ``die_area_um2`` (1,270,000 um2 and 11,450,000 um2). Here the partition is 1,120 um
square at 51.4% and the top 4,780 x 2,390 um at 49.3%, and both levels give ``SIGNOFF PASS`` with
the goals in. The floorplans are in the plan's Floorplan section, and the two reviews of the
partition's arrangement are in the design review (third review).

Partition
---------

The frame buffers (702.83 um) and the template (416.64 um) no longer fit side by side in a
1,110 um core. The first arrangement put the template in the north-east corner, over the north end
of an east column, with the north pins west of it. The review by cases found that every net from
the north pins had to pass a 25 um gap where the template and frame buffer 0 overlap by 10 um
(206 nets, 118 tracks). Global route agreed: with that gap opened to 65 um the projector's
pipeline filled the north-west band, and fenced into that band it piled up against frame
buffer 0::

   [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 1600%
   near (633.6, 820.8) um.

The template moved to the north-west corner over frame buffer 0, so the east column runs from
the south part to the north edge and the north pins stand over it. Global route then left 20
gcell edges over their adjusted capacity by 20 tracks, all with free tracks, against 56 edges and
62 tracks in run 04, and core_clk at +0.385 ns.

The first whole sign-off of that layout failed on the template's output wires, which ran up to
440 um across the 40 um gap to the first row::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_template_port.u_sram.u_macro/A_DOUT[15] 64.83 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_template_port.u_sram.u_macro/A_WEN 0.601 ns (at most 0.5952)

Frame buffer 0 has no pins on its north edge, so its halo there shrank to 2 um and three rows came
back under the template for its drivers and capture registers. The worst SRAM pin is now 36.7 fF
(a frame buffer's), and global route leaves 2 gcell edges over by 2 tracks.

The lane clock's three falling-edge leaves drove groups of six registers, but the middle group
spanned seven columns, since the ``lane_clk`` pin stood among them. Its leaf carried 3 fF more and
its arcs came 12 ps later (``S`` 17 ps against 8 ps), which cost the top's lane window 12 ps of
hold. The ``lane_clk`` pin now stands between ``lane_data[9]`` and ``[10]``, at a group boundary,
and ``S`` is 8 ps again.

Top
---

The row of four 1,120 um partitions leaves a 170 um east end. Every pin is placed from the pin-order
file ``flow/aoa_emulator/pin_order.csv``. Both SRAMs face south 180 um over the partitions' north
pins, the state table over the middle of those pins and the segment queue over element 3, so the
tracker sits between them and the partitions.

The first route of this floorplan missed one cfg-to-core path::

   u_axi.bridge_write_data[1]$_DFFE_PP_ (cfg_clk, 0.83 ns)  ->  u_bridge.answer_error$_SDFFE_PP0P_ (core_clk, 2.22 ns)
   hold12433 ... hold12112 ... (6 delay cells, 4.0 ns)
   -0.052   slack (VIOLATED)

``core_clk``'s tree is balanced to the partitions' insertion and reached the top's registers
1.4 ns after ``cfg_clk``'s, so hold repair put up to 4 ns of delay cells on the 2:1 paths and
setup ran out. Buffers in front of ``cfg_clk``'s tree now bring its mean arrival to
``core_clk``'s (17 buffers, 2.450 against 2.456 ns). Delay cells fell from 645 to 242 and the
path passed at +0.7 ns.

The project's flat timing then failed one hold at the fast corner, ``scan_out[2]`` by -0.023 ns.
The top's own ``lane_clk`` registers hung from the pin at 0.24 ns while the partitions' mean was
0.75 ns. Their root buffer now hangs from the spine's fork, and flat hold at the fast corner is
+0.094 ns.

Closure by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Class
     - Partition (run 04, run 05)
     - Top (run 04, run 05)
   * - Die area (um2)
     - 1,463,200, 1,254,400 (goal 1,270,000)
     - 13,676,400, 11,424,200 (goal 11,450,000)
   * - Utilization
     - 44.7%, 51.4% (limit 52%)
     - 47.5%, 49.3% (limit 50%), channels 39.7 um
   * - Setup WNS, func, slow / typ / fast (ns)
     - +0.024 / +0.078 / +0.120, +0.030 / +0.082 / +0.122 (lane window)
     - +0.023 / +0.085 / +0.123, +0.021 / +0.084 / +0.122 (lane window)
   * - Setup WNS on register paths, func, slow (ns)
     - +0.793, +0.835
     - +0.715, +0.665
   * - Hold WNS, func, slow / typ / fast (ns)
     - +0.024 / +0.084 / +0.051, +0.028 / +0.086 / +0.101
     - +0.028 / +0.085 / +0.030, +0.026 / +0.083 / +0.012
   * - Setup WNS, shift, slow / typ / fast (ns)
     - +2.823 / +3.077 / +3.082, +2.859 / +2.942 / +3.123
     - +1.860 / +2.385 / +2.692, +2.673 / +2.955 / +3.135
   * - Hold WNS, shift, slow / typ / fast (ns)
     - +0.210 / +0.155 / +0.051, +0.314 / +0.101 / +0.052
     - +0.254 / +0.120 / +0.030, +0.171 / +0.077 / +0.012
   * - TNS, every mode and corner
     - 0, 0
     - 0, 0
   * - Lane window, setup and hold, slow / fast (ns)
     - +0.024 and +0.024 / not recorded apart, +0.030 and +0.028 / +0.122 and +0.126
     - +0.023 and +0.028 / not recorded apart, +0.021 and +0.026 / +0.122 and +0.126
   * - Lane skew, slow / fast (ps, ``check-lanes``)
     - n/a
     - -7 to +14 / -4 to +9, -9 to +15 / -6 to +11
   * - Forwarded-clock spread, slow / fast (limit 0.8 ns)
     - n/a
     - 439 / 206 ps, 424 / 195 ps
   * - core_clk insertion and skew over all levels, slow / fast (ns)
     - n/a
     - 2.64 and 0.274 / 1.21 and 0.167, 3.14 and 0.429 / 1.36 and 0.152
   * - lane_clk insertion, slow (ns)
     - n/a
     - 2.07, 1.95
   * - Slew, capacitance, fanout
     - clean, clean (after the rows under the template)
     - clean, clean
   * - Antennas (sign-off)
     - 0, 0
     - 0, 0
   * - Static IR drop, VDD and VSS
     - 0.066%, 0.055% and 0.037%
     - 0.041%, 0.060% and 0.041%
   * - DRC, LVS
     - 0 and clean, 0 and clean (862 rules)
     - 0 and clean, 0 and clean (590 rules, without the kit's extra rules)
   * - Global route, gcell edges over the adjusted capacity
     - 56 by 62 tracks, 2 by 2 tracks (all with free tracks)
     - 15 by 17 tracks, 57 by 58 tracks (all with free tracks)
   * - Router violations after detailed route
     - 0, 0
     - 0, 0
   * - Layout run time, eight threads (``make final-LEVEL``)
     - 2 min 23 s for both levels together, 53 s
     - (run 04 with the partition), 61 s
   * - Whole sign-off run time
     - 7 min 38 s (run 05)
     - 12 min 2 s (run 05)

The shift-mode setup at the top improved by 0.8 ns because the ``lane_rst_n`` recovery path is
shorter on the smaller row. Fast-corner hold at the top is +0.012 ns, on the state table's data
input (``u_tracker.state_write_data[17]`` to ``A_DIN[17]``), where the flow's repair kept its 0.1 ns
margin against its own parasitics but sign-off's extraction and derates took most of it.

No violation was left after detailed routing at either level, so no ECO stage was needed on the
routed databases. Each miss above was fixed at its cause in the floorplan or clock scripts and the
level rebuilt from them.

Lane budget
-----------

The partition's lane budget was re-derived from the lane cell study at the load that the top
presents (plan, DDR stage and forwarded clocks). Three attempts left ``M`` over its share:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``A``
     - ``M``
     - ``S``
     - Kept
   * - Shares from the cell study, at 20 fF
     - 0.894 ns (share 0.9)
     - 100 ps (share 80)
     - 8 ps (share 10)
     - yes
   * - ``buf_16`` and ``inv_4`` leaves
     - 1.060 ns
     - 118 ps
     - 8 ps
     - no
   * - ``sdfrbpq_1`` lane registers
     - 0.978 ns
     - 116 ps
     - 12 ps
     - no

At the partition's own 60 fF ``A`` is 0.988 ns, ``M`` 113 ps and ``S`` 8 ps. The item stays in
``signoff/pending``, and the top's window passes at both corners and both edges.

Hand-off read
-------------

``make handoff-read`` reads the hand-off set (netlist, SPEF and SDC per mode and corner, and the
partition's LEF and Liberty) with the kit's libraries alone. Every object of the SDC and the SPEF
matched in 2 modes x 3 corners. The worst slack it reports, over all clocks, beside sign-off's
(ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off read
     - Setup, sign-off
     - Hold, hand-off read
     - Hold, sign-off
   * - func, slow
     - +0.017
     - +0.021
     - +0.021
     - +0.026
   * - func, typ
     - +0.080
     - +0.084
     - +0.075
     - +0.083
   * - func, fast
     - +0.118
     - +0.122
     - +0.033
     - +0.012
   * - shift, slow
     - +2.678
     - +2.673
     - +0.118
     - +0.171
   * - shift, typ
     - +2.971
     - +2.955
     - +0.075
     - +0.077
   * - shift, fast
     - +3.158
     - +3.135
     - +0.033
     - +0.012

The two differ in how they set the lane window (the hand-off SDC as written by the timer, sign-off
against the pin with its own budget) and in extraction and derates. The read session is 4 to 5 ps
tighter on the lane window and 21 ps looser on the worst hold at the fast corner, so a chip
team that times the block with these views must keep the block's own sign-off margin in mind.

Checks and runs
---------------

- Sign-off: ``signoff run`` at each level, element first, passed every check but the record
  until ``runs/signoff.csv`` took the new figures (commit ``5afed43``). ``make signoff`` from a
  fresh clone of that commit then exited 0 in 20 min 20 s on eight threads: ``SIGNOFF PASS`` for
  ``aoa_element`` (29 passed) and ``aoa_emulator`` (30 passed), the lock not applicable in a
  clone, every check of ``make checks`` passing, and GDS and DEF files byte-identical to the
  working build's. ``signoff lock`` in the working tree gives ``LOCK PASS``. After the release note, ``signoff run --release``
  gave ``SIGNOFF PASS`` at both levels (30 and 31 checks passed), and ``make signoff`` from a fresh
  clone of ``v1.0`` (``eaad41a``) exited 0 in 21 min 11 s with the same figures and byte-identical
  GDS and DEF files.
- ``make checks`` on the same databases: flat timing passes in both modes at both corners (func
  slow +0.018 ns setup and +0.022 ns hold, shift fast hold +0.013 ns), lane skew and spread as in
  the table, utilization, scan (8 chains at the top, 256 bits through each), four-state reset and
  pin order all pass.
- ``make handoff-read``: every object of the hand-off SDC and SPEF matched in 2 modes x 3 corners
  (``runs/excerpts/handoff_read.txt``).
- The floorplan check in CI now keeps the partition's 2 um margin over frame buffer 0's pinless
  north edge. Cells put on that edge and under its pin edge still fail it.

Not checked: DRC at the top with the kit's extra rules (run 04's probe passed), and density.
