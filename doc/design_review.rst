Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and again later on the same terms. Each row is a case that failed on the plan as it then
stood, with the fix that the plan now carries and the test or run that covers it. A row whose
last column says "open" has no passing test or run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - Paths 27 to 31 taps apart: the later path's reads miss up to five earlier writes, and a
       distance of 5 reads and writes one address on one edge.
     - serious
     - Five-deep forwarding by tap address; the port B read is not issued at distance 5.
     - Bench ``+test=review``: paths 27 to 31 taps apart, one ending at tap 255, against the
       model; the frame-buffer model flags a same-edge read and write. Passes.
   * - DR-02
     - A host write to a path's state between the tracker's read and write-back is lost; 32-bit
       halves of a word can tear.
     - serious
     - The path's words are closed to the host during the pass; 64-bit words go through holding
       registers.
     - Bench ``+test=host_state``: 108 writes swept across one path's pass. Passes.
   * - DR-03
     - The first frame after reset is built from unwritten memories.
     - serious
     - Sequencer idle after core reset until ``run``; memories open to the host while idle.
     - Bench ``+test=review`` from random memory contents; sign-off gate simulation from three
       random starts and all ones at both levels. Passes.
   * - DR-04
     - Tracking latency in the prologue gives 618 of 614 cycles at 18 paths.
     - serious
     - Tracking runs one path ahead; the prologue is S0 only.
     - Bench ``+test=workload``: ``frame_lane_cycles`` 256. Passes.
   * - DR-05
     - A core reset alone during a host read hangs the AXI port.
     - serious
     - The bridge's cfg side runs through a core reset and answers SLVERR.
     - Bench ``+test=reset_core``: read and write cut by a core reset end in SLVERR; an access in
       the first cycle after release completes. Passes.
   * - DR-06
     - A cfg reset alone makes stale queue entries look committed, and a stale template answer
       is taken for a new read.
     - serious
     - Queue pointers live in ``core_clk``; requests carry a tag and an outstanding flag.
     - Bench ``+test=reset_cfg``: after a commit and during a waiting template read. Passes.
   * - DR-07
     - A cfg reset asserted between core edges corrupts a committed segment.
     - serious
     - Only a domain's own reset asserts asynchronously; others are asserted and released
       synchronously.
     - Bench ``+test=reset_core``, ``reset_cfg``, ``reset_lane``: each reset at 100 ns across the
       cycles of a host write and a FIFO transfer, the model checking later words. Passes.
   * - DR-08
     - Run request and lane status are unlisted crossings.
     - minor
     - Two-flop synchronizers on these levels at the top, listed as crossings.
     - Sign-off crossings check at the top. Passes.
   * - DR-09
     - The lane window fails at the top through the partition's timing view (60 ps of hold).
     - serious
     - Budget ``0.1 A + M + S`` within 200 ps; DDR group on a short branch from the
       ``lane_clk`` pin.
     - Top sign-off timing of the lane ports: +0.023 ns setup and +0.028 ns hold at the slow
       corner (run 04); ``make check-lanes`` and flat timing at both corners pass.
   * - DR-10
     - 400 ps of uncertainty on the forwarded clocks leaves no lane window.
     - serious
     - Forwarded clocks carry 50 ps, with the reason in the plan and beside the constraint.
     - Sign-off sdc check at both levels, early run in CI. Passes.
   * - DR-11
     - Commit latency measured to tap 255 cannot meet three frames.
     - serious
     - Measured to FRAME of the first frame built with the commit.
     - Bench ``+test=workload``: ``commit_lane_cycles`` 635 of 768. Passes.
   * - DR-12
     - SRAM input hold at the slow corner needs 250 to 450 delay cells per partition.
     - minor
     - Counted in the estimates; hold repaired at both corners.
     - Sign-off hold slack at slow and fast, both levels (element +0.025, top +0.006 ns at slow).
       Passes.
   * - DR-13
     - A 1,150 um partition core gives 52.3%.
     - minor
     - Partition core about 1,160 um, set from the first synthesis.
     - ``make check-utilization`` on the routed databases: element 44.7% on a 1,220 x 1,160 um
       core. Passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - A core or cfg reset asserted asynchronously changes registers that the other clock samples
       over a timed path, inside its cycle.
     - serious
     - Registers that launch onto the cfg-core paths are reset through their data inputs by a
       synchronously asserted copy of their own reset.
     - Bench ``+test=reset_core`` and ``reset_cfg`` with the reset edge at ten points of a host
       write. Passes.
   * - SR-2
     - Sixteen segments due together, ordered path 15 down to 0, take 15 frames when only the
       queue head can be applied.
     - serious
     - A scanner moves committed entries into one pending slot per path; slots are armed when
       the scan is complete.
     - Bench ``+test=review``: one segment per path in reverse path order, all applied within
       three frames; ``host_access`` with several segments per path and a blocked slot. Passes.
   * - SR-3
     - Stop and restart without a reset adds new paths to stale sums and leaves path 0 one frame
       ahead.
     - serious
     - Stop at a frame boundary: path 0 is not tracked for a frame that will not run, the last
       frame is streamed out, and idle is reported with clear buffers and empty FIFOs.
     - Bench ``+test=review``: clear run, edit a template, set run; every path advanced equally.
       Passes.
   * - SR-4
     - A core reset alone leaves the lane FIFO's read pointer stale, so stale taps precede the
       next frame.
     - serious
     - A core reset also resets each element's lane side and the lane controller,
       synchronously in ``lane_clk``; minimum reset length 100 ns.
     - Bench ``+test=review``: core reset alone while streaming, no stale taps before FRAME.
       Passes.
   * - SR-5
     - A one-bit tag matches an acknowledge from before a cfg reset.
     - serious
     - An outstanding-request flag that only a core reset clears holds new element requests
       until the old acknowledge has returned and been dropped.
     - Bench ``+test=reset_cfg`` during a waiting template read. Passes.
   * - SR-6
     - The lane budget ``0.1 A + M`` leaves nothing for arc and stub mismatch between pins.
     - serious
     - A term ``S`` for that mismatch; ``A`` at most 1.0 ns, ``M`` 60 ps, ``S`` 40 ps.
     - Partition arcs A 0.99 ns and S 5 ps within budget, M 114 ps over its 60 ps, open and
       listed. The window itself passes at the top (+0.023 ns setup, +0.028 ns hold, run 04).

Third review
------------

This review was given the requirements and the plan's floorplan section (partition and top),
with the interface pins, the RTL and the kit's SRAM and technology views, and worked the cases
on paper. Positions are in the partition's core coordinates. Wire delay is estimated at 0.25 to
0.4 ns/mm for a buffered Metal2 to Metal5 wire at the slow corner and a 16 x 16 multiplier at
4.5 ns, so every delay below is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - TR-1
     - Every net between the north-west band and the rest of the partition must pass the 10 um
       column where the template (from x = 693.4 um) overlaps frame buffer 0 (to x = 702.8 um).
       Metal1 to Metal4 are blocked above and below the 25 um gap there, and a Metal5 track over
       either macro cannot turn south, because no Metal4 track crosses either macro and both
       meet a core edge. The gap holds 59 tracks each on Metal3 and Metal5, 118 in all, and the
       5 um west and east margins add about 40. From the element's port list at least 206 nets
       must cross: 97 broadcast and ``element_id``, 8 frame controls, 2 done flags, 86 between
       the host port and the template port and status, and 13 for the clock, resets, scan
       enable, test mode and four chains in and out. That is 175% of the gap's tracks (130% with
       the margins), and 307 nets if the path cache also sits in the north band.
     - serious
     - The gap between the template and frame buffer 0 is 65 um, which gives 154 tracks each on
       Metal3 and Metal5 (67% used by 206 nets). No Metal5 strap runs in it, since the SRAMs'
       straps stop 2 um outside them. The 40 um come from the south part, and the plan states
       the crossing count beside the gap.
     - Run 05: with the gap at 65 um the projector's pipeline filled the north-west band, and fenced
       there it overflowed beside frame buffer 0 (up to 1600% near (633.6, 820.8) um). Closed by the
       revised arrangement (TR-22).
   * - TR-2
     - The plan counts Metal5 over frame buffer 0 as a second link from the north-west band to
       the east column. Frame buffer 0 is flush with the west edge and no Metal4 track crosses
       it, so a Metal5 track over it can be reached only from its east end or from the 5 um west
       margin (about 10 tracks each on Metal2 and Metal4). It adds no passage for the north band.
     - minor
     - The plan no longer counts that link, and names the gap of TR-1 as the only passage.
     - Closed with TR-1 by the revised arrangement (TR-22).
   * - TR-3
     - The 150 um channel keeps 100 um after the two 25 um halos, 26 rows by 702.8 um or about
       69,000 um2. The plan puts there about 700 flip-flops counted from the RTL (frame buffers
       174, accumulator without its multipliers 445, stream reader about 70, each a 63.5 um2 scan
       cell), about 10,000 um2 of adders, forwarding and muxes, about 210 hold delay cells for
       the buffers' inputs and up to 500 tie cells. That is 58,000 to 62,000 um2, or 84 to 90%
       local density against 52% for the partition.
     - minor
     - The channel is 170 um, so 120 um of rows remain after the halos (about 84,000 um2, 69 to
       74%), and the forwarding history and the product sums go into the east column, which
       opens off the channel's east end. The halos stay 25 um, for the pins' escape routes. The
       plan gives the channel's cell budget.
     - Run 05: the accumulator and the buffers' registers fill the channel, and global route leaves
       2 gcell edges of the partition over their adjusted capacity by 2 tracks, all with free
       tracks. Closed.
   * - TR-4
     - The ``lane_clk`` pin stands east of the AXI pins, so a spine fed from the east end reaches
       element 3's ``lane_clk`` pin after about 0.7 mm and element 0's after about 4.2 mm. The
       3.5 mm difference is 0.9 to 1.4 ns, more than the 0.8 ns allowed between ``fwd_clk0`` and
       ``fwd_clk3`` before ``M`` is added.
     - minor
     - The plan states that the top's ``lane_clk`` spine balances the four partitions' pins, with
       its buffers in the 50 um strip, so that ``fwd_clk0..3`` stay within 0.8 ns of one another.
     - Run 05: ``fwd_clk0..3`` within 424 ps at the slow corner and 195 ps at the fast one (``make
       check-lanes``). Closed.
   * - TR-5
     - Frame buffer pins. Both buffers have every pin on Metal2 along one long edge, x = 2.2 to
       700.6 um. Frame buffer 0 (R0) faces south at y = 756.7 um and frame buffer 1 (MX) faces
       north at y = 606.7 um, so each bit has the same x in both. About 340 connected pins per
       buffer escape straight down their own Metal2 tracks (1,464 in 700 um) through the 25 um
       halo (59 Metal3 tracks for jogs). The 82 registers per buffer fill about two rows at the
       halo's edge, and the address and control pins gather at x = 316 to 387 um.
     - none
     - none needed
     - Run 05: detailed route with no violation, and LVS clean. Closed.
   * - TR-6
     - Template pins. They face south at y = 918.7 um, x = 696.7 to 1,106.7 um. Only
       ``A_DIN[0]`` and ``A_BIST_DIN[0]`` (x = 696.7 and 697.5 um) lie over frame buffer 0 and
       need a jog in the gap. ``A_DOUT[0]`` (x = 704.0 um) finds its nearest row site at
       (727.8, 893.7) um, 49 um away.
     - none
     - none needed
     - Replaced by TR-18 to TR-20.
   * - TR-7
     - Frame buffer read into its capture register. ``B_DOUT`` clock to output is 5.15 to
       5.57 ns at the slow corner. With 0.3 ns for the gated macro clock, 0.02 ns of wire, 0.15 ns
       of setup and 250 ps of uncertainty the path takes 6.3 ns of 8.333 ns, leaving about
       2.0 ns.
     - none
     - none needed
     - Run 05: the partition's register paths pass with +0.835 ns at the slow corner (sign-off).
       Closed.
   * - TR-8
     - Accumulator loop. The adder reaches the write registers of both buffers, at most 345 um in
       x and 75 um in y from mid-channel: 0.45 ns clock to output, 0.3 ns forwarding select,
       2.0 ns for the 19-bit add, 0.4 ns saturation, 0.17 ns of wire, setup and uncertainty,
       about 3.7 ns. Write register to ``A_DIN`` is under 40 um against a negative setup
       (-0.22 to -1.08 ns). Capture register to the accumulator's read register (under 425 um)
       is about 1.3 ns. The distance-1 loop through the sum history stays in the channel.
     - none
     - none needed
     - Run 05: the partition's register paths pass with +0.835 ns at the slow corner (sign-off).
       Closed.
   * - TR-9
     - Template to multiplier. ``A_DOUT`` clock to output is 6.27 to 6.69 ns at the slow
       corner, so the capture register 49 um away closes at 7.1 ns, about 1.2 ns to spare. The
       capture register to the products, within 200 um in the east column, is about 5.4 ns.
     - none
     - none needed
     - Replaced by TR-20.
   * - TR-10
     - Layers over the SRAMs. Metal1, Metal3 and Metal5 run horizontally at 0.42 um pitch and
       Metal2 and Metal4 vertically at 0.48 um. Both macros obstruct all of Metal1 to Metal3,
       and their Metal4 supply pins and obstructions leave no free track across their height,
       so the plan's statement that only Metal5 crosses them, east to west, holds.
     - none
     - none needed
     - Run 05: no router violation, and the routing check of sign-off passes. Closed.
   * - TR-11
     - South half. Beside both buffers the east column gives 407 um (x = 702.8 to 1,110 um),
       848 tracks each on Metal2 and Metal4, for about 205 vertical nets (97 broadcast, 51
       projector output, 39 on the FIFO's write side, about 18 of control and test), 12% of
       them. The channel gives 356 tracks each on Metal3 and Metal5 for about 290 horizontal
       nets (41%). The stream reader to the lane FIFO is about 1.2 mm, about 1.8 ns of
       8.333 ns.
     - none
     - none needed
     - Run 05: 2 gcell edges over their adjusted capacity by 2 tracks, all with free tracks. Closed.
   * - TR-12
     - Partition pins. The 199 north pins (159 in, 40 out) take 668 um, 3.4 um each. The 23
       south pins lie in 222 um (35 to 55% of the width) beside the DDR stage. Each lane pin of
       the top is 55 um under its partition pin, the same stub for data, FRAME and forwarded
       clock.
     - none
     - none needed
     - Run 05: the floorplan check in CI passes, and the top's lane window passes with +0.021 ns
       setup and +0.026 ns hold at the slow corner. Closed.
   * - TR-13
     - Partition area. 630,500 um2 on a 1,110 um core is 51.2%. Taking away the SRAMs and about
       94,000 um2 of halos leaves 866,000 um2 of rows, so the 358,250 um2 of cells average 41%.
       The north band (127,600 um2) holds about 25,000 um2 and the south part 494,000 um2.
     - none
     - none needed
     - Run 05: 51.4% (``make check-utilization``). Closed.
   * - TR-14
     - Power over the SRAMs. The horizontal Metal5 straps cross the macros' vertical Metal4
       supply pins (``VDDARRAY!`` from 53.4 um in the buffers and 45.5 um in the template). No
       signal needs Metal5 over a macro (TR-2), so the straps take no needed track there,
       except in the gap of TR-1.
     - none
     - none needed
     - Run 05: grid check passes, static IR drop 0.055% on VDD and 0.037% on VSS. Closed.
   * - TR-15
     - Top pin order and arrangement. East of lane 3 (about x = 4,100 um) stand 144 pins (AXI
       120, clocks 3, resets 3, test 18) in 670 um, 4.6 um each. The roughly 107 AXI pins under
       element 3 reach the east end in the 50 um strip, 238 tracks on Metal3 and Metal5 (45%).
       The row is 4 x 1,120 + 3 x 40 = 4,600 um and the top is at 49.2%.
     - none
     - none needed
     - Run 05: the top's global route leaves 57 gcell edges over their adjusted capacity by 58
       tracks, all with free tracks, and detailed route no violation. Closed.
   * - TR-16
     - ``core_clk`` insertion. From the top pin at the south-east end to element 0's north pin is
       about 5.5 mm (1.4 to 2.2 ns), and inside the partition through the gap and the east column
       to the south-west corner about 2.0 mm (0.5 to 0.8 ns) plus about 0.8 ns of leaf levels,
       3.0 to 4.2 ns against 5.1 ns. The partition's trunk needs the gap of TR-1.
     - none
     - none needed
     - Run 05: ``core_clk`` insertion 3.14 ns over all levels at the slow corner (``make check-
       flat``). Closed.
   * - TR-17
     - Broadcast. From the tracker's registers at the row's middle to element 0's and element
       3's north pins is at most about 2.5 mm, 1.5 to 1.9 ns of 8.333 ns. Inside the partition
       the input register to the projector, through the gap, is about 1.5 mm (about 2 ns).
     - none
     - none needed
     - Run 05: the top's register paths pass with +0.665 ns at the slow corner (sign-off). Closed.

Third review, revised arrangement
---------------------------------

This review was given the revised partition arrangement of the plan's floorplan section, with the
earlier rows, the interface pins, the RTL and the kit's SRAM and technology views, and worked the
cases on paper. Positions, tracks and delays are estimated as in the third review, and where a case
fails the Fix column gives the proposed change, which the plan does not yet carry.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - TR-18
     - Template pins in the 40 um gap. All 188 signal pins of the template are on Metal2 along its
       south edge (x = 3.3 to 413.4 um, y = 918.66 um). The wrapper ``sram_1p_512x32`` connects 77
       of them (clock, select, write, read, 9 address, 32 data in, 32 data out) and ties 111
       (``A_DLY`` and 32 ``A_BM`` high, the BIST clock, enable, select, write, read, 9 address,
       32 data and 32 mask low). The two 25 um halos cover the whole gap (y = 878.66 to 903.66 um
       and 893.66 to 918.66 um), so no tie cell can sit under its pin. With one tie cell per pin,
       as the channel's budget in TR-3 counts them for the buffers, all 188 nets cross the gap's
       east end at x = 416.64 um, where it gives 95 tracks each on Metal3 and Metal5. That is 188
       of 190 tracks (99%) before any capacity adjustment or via stack, against the plan's count
       of about 80 wires. The count assumes no Metal5 strap in the gap.
     - serious
     - Frame buffer 0 has no pins on its north edge, so its keep-out there shrinks to 2 um. Rows
       233 to 235 (y = 880.74 to 892.08 um, 441 um long, about 5,000 um2) then lie under the
       template's pins and take its 111 tie cells (806 um2) and 32 capture registers (2,030 um2),
       so 77 nets leave the gap (41%). The plan states that count beside the gap.
     - Run 05: the wrapper's 111 tied pins share 4 tie nets, so 81 nets leave the gap. The first
       sign-off failed on ``A_DOUT[15]`` (64.83 fF) and the slew at ``A_WEN`` (0.601 ns), as no row
       stood by the pins. With frame buffer 0's north halo at 2 um and three rows in the gap,
       electrical passes, and the worst SRAM pin is 36.7 fF. Closed.
   * - TR-19
     - Westmost template pins. The nearest row site to ``A_DOUT[0]`` (x = 10.75 um) is at
       (441.64, 907.20) um, 442 um of wire that no buffer can break, since no row lies nearer, and
       ``A_DIN[0]`` is 450 um from its register. With the technology view's ground capacitance on
       Metal3 (0.092 fF/um) the ``A_DOUT[0]`` load is about 45 fF of the pin's 64 fF
       ``max_capacitance``. With neighbours on both sides in a full gap, about 0.2 fF/um, every
       output wire over about 300 um exceeds the limit, which is ``A_DOUT[0]`` to ``A_DOUT[12]``
       (92 fF for bit 0).
     - minor
     - The rows of TR-18 hold the 32 capture registers, which puts each under its pin (under
       20 um of wire).
     - Closed with TR-18 (run 05, electrical check passes).
   * - TR-20
     - Template read and template to multiplier. The slow-corner Liberty view gives ``A_DOUT``
       6.27 to 6.69 ns from ``A_CLK`` (6.53 ns at 45 fF and a 0.19 ns clock slew). With 5% OCV on
       the macro (0.33 ns), 0.01 ns for the 442 um wire (230 ohm), 0.15 ns of setup and 250 ps of
       uncertainty the capture register closes at 7.43 ns of 8.333 ns. The capture register to
       the products in the east column (at most 710 um, east on Metal3 and Metal5 in the north
       band, south on Metal2 and Metal4 past frame buffer 0's east end) is 0.45 + 0.28 + 4.5 +
       0.15 + 0.25 = 5.6 ns. The accumulator's template request to the template port's input
       registers (about 500 um) is about 2.5 ns.
     - none
     - none needed
     - Run 05: the template read into its capture register is the partition's worst register path,
       +0.835 ns at the slow corner. Closed.
   * - TR-21
     - Accumulator loop. The distance-1 loop (``sum_history[1]``, the AND-OR base select, the
       19-bit add, saturation) closes on its own registers in about 3.6 ns. The new word reaches
       both buffers' write-data registers, at most about 730 um in x and 60 um in y on Metal3 and
       Metal5 in the 170 um channel (0.3 ns at most), about 3.9 ns in all. Each write register is
       25 um from its ``A_DIN`` pin, against a negative setup.
     - none
     - none needed
     - Run 05: the partition's register paths pass with +0.835 ns at the slow corner. Closed.
   * - TR-22
     - North ports and the east column, and TR-1 and TR-2 again. The 199 north pins stand from
       x = 441.64 to 1,110 um (3.4 um each). The 78 over frame buffer 0 reach the east column
       through the north band, 231 um of Metal3 and Metal5 above the buffer. About 175 nets run
       south beside frame buffer 0 (97 broadcast and ``element_id``, 10 frame, 3 clock and
       resets, 10 scan and test, 11 template request and busy, 32 template data, 12 status and
       host busy) in 848 tracks each on Metal2 and Metal4 (x = 702.83 to 1,110 um), 10% of them.
       The 10 um column of TR-1 no longer exists and no net needs Metal5 over frame buffer 0
       (TR-2), so both are resolved. The gap of TR-1 now serves only the template (TR-18).
     - none
     - none needed
     - Run 05: 2 gcell edges over their adjusted capacity by 2 tracks, all with free tracks. Closed.
   * - TR-23
     - South half. Beside frame buffer 1 the east column gives the same 1,696 vertical tracks to
       the about 205 nets of TR-11 (12%). The channel gives 404 tracks each on Metal3 and Metal5
       for about 290 horizontal nets (36%). The stream reader reaches the lane FIFO by the east
       column, 0.5 to 0.8 mm (0.3 ns at most of wire), and the DDR stage sits south of frame
       buffer 1 beside the lane pins (x = 388.5 to 604.5 um).
     - none
     - none needed
     - Run 05: as TR-22, and the register paths pass with +0.835 ns. Closed.
   * - TR-24
     - Halos and channel. After the two 25 um halos the channel keeps y = 596.69 to 716.69 um,
       31 rows (158 to 188) by 702.83 um, about 82,400 um2. The cells that must sit there by their
       pins are the buffers' 164 input and capture registers (10,400 um2), 508 tie cells
       (3,700 um2) and about 210 hold cells (3,400 um2), 21% of the rows. The plan's 60,000 um2
       (73%) can spread east, since the rows continue into the east column.
     - none
     - none needed
     - Run 05: the channel holds the accumulator and the buffers' registers, and global route leaves
       2 gcell edges over by 2 tracks in the partition. Closed.
   * - TR-25
     - Earlier passed rows. TR-6 and TR-9 are replaced by TR-18 to TR-20. TR-5 holds with the
       pins at y = 741.69 and 571.69 um, and TR-8 and TR-11 by TR-21 and TR-23. The rows outside
       the SRAMs total 868,800 um2 (halos 91,000 um2), so TR-13's 41% and 51.2% stand. TR-14 holds
       if no Metal5 strap runs in the gap. In TR-16 and TR-17 the trunk and the broadcast now run
       down the east column (2.0 mm and 1.2 mm at most), no longer than before. TR-7, TR-10,
       TR-12 and TR-15 do not change.
     - none
     - none needed
     - Run 05: both levels give ``SIGNOFF PASS`` with the area goals. Closed.

Fourth review, release 1.1
--------------------------

This review was given the requirements and the plan's Tracking, Frame timing, Spare cells and
Changes sections with the interface's register map, segment queue and reset rules, and worked the
release 1.1 change and the spare-cell plan on paper, with the kit's cell areas and limits. It did
not see the RTL, the bench or the ECO scripts. The fixes are in the plan and the interface; no
design change follows, because ECO 2 had been signed off and the rows are about what the documents
state.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - FR-1
     - ``CONTROL.run`` cleared and set again before the sequencer is idle. The documents read as
       an edge ("a run that ``CONTROL.run`` starts") and as a level, so whether the count restarts
       depends on the window, and a core reset leaves ``run`` at 1 with "idle until ``run`` is set
       again".
     - serious
     - The interface states ``run`` as a level: a run starts whenever the sequencer is idle with
       clear buffers and ``run`` is 1, a seen clear always ends in idle, and after a core reset a
       ``run`` still at 1 starts a new run.
     - ``frame_restart`` covers a clear and set within one frame (count goes on) and a stop
       followed by a new run. The window between the sampled clear and idle is not stepped: open.
   * - FR-2
     - Segments pending across a restart: with ``due`` 1010 after a run ended at frame 1000 the
       slot waits 1,000 frames and holds back every later entry; with ``due`` 40010 it applies at
       once.
     - serious
     - The interface gives the serial rule across runs, limits the three-frame promise to reached
       dues, and gives the host rule (no due beyond a run's last frame when ``run`` is cleared,
       next run's dues from 0).
     - ``frame_restart`` commits its second run's segments from 0 while idle. No test leaves a
       segment pending across runs: open.
   * - FR-3
     - A 16-bit clear written in one cell, mapped to the nearest spare of that cell, takes eight of
       the top's clusters and up to 2 mm of wire per bit.
     - serious
     - The plan says the patch is written in the cells of the nearest clusters. ECO 2 used four
       forms over two clusters (``eco/eco2/gates.txt``).
     - Run 07: farthest gate 233 um, sign-off passes.
   * - FR-4
     - A cluster clears at most about ten bits, so a 16-bit clear needs two full clusters, and a
       single clear net would exceed the fanout limit of 8.
     - minor
     - The plan gives the capacity. ECO 2 split the bits in two groups with a clear net each (4 and
       4 loads).
     - Run 07, patch report.
   * - FR-5
     - No tie-high in a cluster: a constant 1 for a reset pin, a select or an inverting
       ``xor2`` costs one of three inverters.
     - minor
     - Stated in the plan. Adding ``tiehi`` cells would be a new base-layer change, so none is
       added in 1.1.
     - none
   * - FR-6
     - A spare register has its clock tied low; using one needs a clock leaf and a hold check, and
       it stays outside the scan chains.
     - minor
     - Stated in the plan; ECO 2 uses no register.
     - none
   * - FR-7
     - "Without new base layers" is wrong for the release, since ECO 1 adds cells.
     - minor
     - The plan's change list names ECO 1 as the base-layer change and ECO 2 as metal-only against
       it.
     - ``make mask-report`` (run 07): base layers unchanged by ECO 2; the case shows them changed
       by ECO 1.
   * - FR-8
     - ``FRAME_COUNT`` is not the lane frame's number; a lane reset drops a frame that still
       counts; ``ELEMENT_STATUS[15:8]`` does not restart.
     - minor
     - The interface gives ``f + 1`` at the FRAME of lane frame ``f`` (``f`` in a run's last
       frame), counts frames as built, and says the element count clears only at core reset.
     - ``frame_restart`` checks ``f + 1`` and ``f`` at every FRAME of two runs.
   * - FR-9
     - From ``STATUS.running`` rising to the first path 0, ``FRAME_COUNT`` still reads the last
       run's number.
     - note
     - Stated in the interface.
     - none
   * - FR-10
     - The 16-bit wrap reads 0 like a restart.
     - note
     - Stated in the interface (``STATUS`` tells them apart).
     - none
   * - FR-11
     - ``INFO[31:16]`` not stated, and 0x02 not tied to a release.
     - note
     - Stated in the interface.
     - ``frame_restart`` and the other runs compare the whole word, 0x0000020C.
   * - FR-12
     - The INFO change may need a 14-bit address decode from spares.
     - minor
     - ECO 2 found the INFO select in the netlist as one net (``_26468_``) and used one ``or2``
       and a tie.
     - Run 07; the ``equiv`` check proves the read data registers.

Fifth review, release 2.0 power
-------------------------------

This review was given the requirements and the whole plan with its new Power section (clock
gating, clock tree, budget), before the gating RTL was committed. It worked the cases of writes
against enables, enables from gated registers or other clocks, the FIFO entry beside the one being
read, scan and resets through the gates, the clock-gating check and hold around gated branches,
held values in banks that used to load every cycle, the four-state check and the budget. It found
two serious faults, four moderate and a group of minor ones. The budget was reworked from the
plan's own figures and found reachable: the listed banks save about 7.4 mW in a partition against
the 6.9 mW needed, and about 5.8 mW at the top against 4.9 mW, before any saving in the tree.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - PR-1
     - The test enable is ``test_mode``, 1 in capture too, so scan capture never observes a gate's
       enable: FIFO entry 5's gate with its enable stuck at 0 loses every sixteenth tap in use and
       passes scan test. It holds for every gate, about 250 in all.
     - serious
     - Not changed. The specification asks for gates that are transparent in shift and in capture,
       so that capture clocks every register as in 1.1. The plan now states the cost: gate
       enables are not covered by scan capture, only by the functional tests.
     - The held bench and the trace comparison exercise every enable; the scan flush shows every
       chain intact. No fault simulation of capture is run.
   * - PR-2
     - The frame buffers' clocks are gated, so their contents survive a reset, and the plan's start
       and stop paragraph never clears them: the first frame after power-up, a core reset in
       accumulation or a lane reset in streaming adds onto old words.
     - serious
     - No design change. The design clears both buffers through port A for 256 cycles after a core
       reset (the interface's reset rules say so), and a frame cut off by a lane reset stays
       pending for clearing. The plan's start and stop paragraph now states both.
     - Bench runs ``reset_core``, ``reset_lane`` and ``reset_min_list`` compare the frames after
       each reset with the model.
   * - PR-3
     - The element input gates take their enable from the ``bcast_valid`` and ``host_valid``
       pins, and a 94-register bank hangs two levels below its gate, so the gate sees the edge up to
       0.8 ns early, not 0.4, and the broadcast's budget ended at the input register.
     - moderate
     - The plan states the lead by bank depth and that the broadcast's budget now ends at the
       gates, timed in the partition against its input budget and at the top through the view.
     - Sign-off's clock-gating checks at both levels, slow and fast corners.
   * - PR-4
     - Balancing of gated against free branches is not stated, and the ``cfg_clk`` chain was set
       to 1.1's ``core_clk`` arrival; an unbalanced 420-register branch costs SRAM capture setup,
       hold on free-to-gated paths and most of the skew target.
     - moderate
     - The plan states that each gated branch is balanced to the clock's skew bound and that the
       ``cfg_clk`` chain is inserted against 2.0's tree by the flow.
     - Sign-off setup and hold at every corner; ``check-flat`` insertion and skew over all levels.
   * - PR-5
     - Equivalence of RTL to netlist cannot show that gating left the function alone: a gate that
       opens a cycle late drops tap 0 of every frame, and RTL and netlist still agree.
     - moderate
     - The claim was removed. A trace comparison runs every bench run on 2.0's RTL and on 1.1's
       and compares every port of the top at each change.
     - ``make trace-compare``, with ``trace-compare-case`` planting a late gate.
   * - PR-6
     - The plan said every register with a reset keeps it asynchronously, but the bridge and the
       registers that launch onto cfg-core paths are reset through their data inputs; behind a
       closed gate such a register would keep its value through the reset.
     - moderate
     - The plan states that no register with a data-input reset sits behind a gate; the bridge and
       AXI4-Lite registers stay on the free clock.
     - The held bench's ``reset_cfg`` and ``reset_min_list`` runs.
   * - PR-7
     - Wording: ``lane_clk`` registers "other than the FIFO's write side" (a ``core_clk`` side),
       "the valid bit beside its data" (stage k's own valid would load a cycle late), the memories
       section naming only the old gates, capture registers "under 300 bits" (512 in all), and a
       65-bit fill bank whose enable might be its own bit.
     - minor
     - Each sentence corrected; the fill bank is 68 bits and its enable is the scanner's free
       stage-2 valid.
     - none

Sixth review, release 3.0 at 16 paths
-------------------------------------

This review was given the requirements, the plan with its 16-path sections (size, schedule,
commit latency, occupancy, area and power budgets) and the interface, before the 16-path layout
was signed off. It worked the last of 16 paths with a waiting host access, a commit just after
the arming at path 15, ``PATH_COUNT`` written as 0, 1, 15, 16, 17 and 31 and changed in mid-run,
a segment for paths 16 to 31, and the tracker's path 0 across the frame boundary. It found three
serious faults, ten moderate and two minor. At 16 paths the schedule holds with a template
access waiting, and the worst commit reaches the pins about 579 ``lane_clk`` cycles after its
write, against 768.

Release 3.0 must keep 2.0's function at 12 paths (the trace comparison shows it), and its
testbench is held, so no finding is fixed in the RTL or the bench. Where the design's behaviour
was right but the documents were not, the documents were corrected; where a finding needs a test
that the held bench cannot run, the test is listed in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R3-1
     - At ``PATH_COUNT`` 1 (or 0, which acts as 1) the arming falls 4 cycles into the
       accumulation, and a commit written just after it reaches the pins about 779 ``lane_clk``
       cycles later (766 by the plan's count and 13 from ``frame_start`` to FRAME), over the 768
       of three frame periods. At 2 paths no margin is left.
     - serious
     - Not changed: arming at the last path is 1.0's rule, and changing it would change 2.0's
       function, which 3.0 keeps. The interface now states the guarantee from 3 paths up and the
       excess at 1 and 2 paths, and the plan's open point says so.
     - A bench run at ``PATH_COUNT`` 1, 2 and 16 with the commit one cycle after the arming,
       counting ``lane_clk`` cycles to the FRAME of the first frame that shows it. It needs a
       bench change and is listed in ``tb/pending`` (``commit_latency_low_count``).
   * - R3-2
     - Read as written, "armed if the scanner has nothing left to move" never arms again once the
       scanner stops at a second entry for a path whose slot is full, and the queue stops for
       good.
     - serious
     - No design change: the design treats a scanner stopped at a full slot as settled, so the
       filled slots are armed and the stopped entry moves after its path is applied. The
       interface's segment-queue rules now say so.
     - The held bench's ``host_access`` run commits four segments of path 3 in one commit and checks
       that each is applied in turn and that the head reaches the tail (``queue_in_order``); it
       passes at 16 paths.
   * - R3-3
     - ``PATH_COUNT`` lowered in mid-run while segments for the removed paths are queued or armed:
       their slots are never applied, the scanner stops at the next entry for such a path, and the
       active paths get no more segments until the count is raised. At 12 paths 2.0 dropped
       entries for paths 12 to 15; 3.0 keeps them.
     - serious
     - Not changed in the design, for the reason in R3-1. The interface gives the host rule: lower
       ``PATH_COUNT`` only with no segment pending for a path at or above the new count, and the
       outcome when the rule is broken.
     - A bench run that lowers the count from 16 to 8 with segments pending for paths 8 to 15 and
       checks that the rule's outcome holds. It needs a bench change and is listed in
       ``tb/pending`` (``path_count_lowered_pending``).
   * - R3-4
     - At ``PATH_COUNT`` 1 the frame number changes at ``T``, before FRAME, so ``FRAME_COUNT`` read
       at FRAME gives ``f + 2``; at 2 the change races FRAME.
     - moderate
     - The interface's ``FRAME_COUNT`` row now states that its relation to FRAME holds from 3 paths
       up.
     - none at 1 or 2 paths; ``frame_restart`` reads it at every frame at 16 paths
   * - R3-5
     - The workload's 571 cycles are not the worst case at 16 paths (about 579), and the cycles over
       the estimate are a fixed 13 from ``frame_start`` to FRAME.
     - moderate
     - The plan's commit-latency paragraph states the fixed term and the worst case.
     - Listed with R3-1's run in ``tb/pending``.
   * - R3-6
     - The interface's guarantee counts application, not the pins; a commit holds at most 32
       entries with one per path value; the scanner's rate and the arming window are not given.
     - moderate
     - The segment-queue rules now state the guarantee at the pins, for one entry per active path
       and at most 16 entries, with the scanner's rate of one entry a cycle in free cycles.
     - The held bench's ``review`` run commits sixteen segments due at once and checks them at
       the pins.
   * - R3-7
     - The schedule table, the design's own period and the event table give three bounds for the
       done flag and the swap (91, 78 or 70 cycles to spare), and 28 against 29 cycles of
       tracking latency.
     - moderate
     - No change: the table and the event bounds are upper bounds and the period is the design's
       own, so the smallest spare, 70 cycles, is the one to rely on. The plan now says so.
     - The bench checks the 32 count + 11 period in the workload.
   * - R3-8
     - It is not clear whether ``PATH_COUNT`` is sampled at the tracker's path-0 turn or at
       ``frame_start``.
     - moderate
     - The plan states that the sequencer samples it once, at ``frame_start``, for its own
       requests and the elements, and that path 0 of a frame is requested before that frame's
       count is taken, since every count has a path 0.
     - The held bench's ``host_access`` run changes the count in mid-run to 12, 16 and 1.
   * - R3-9
     - At ``PATH_COUNT`` 1 cache entry 0 is rewritten for the next frame while path 0's last taps
       are still in S0.
     - moderate
     - No change; the accumulator's path register captures the entry at the path's start, and the
       plan now says so. At 1 path the case is reached only with a segment on path 0 in every
       frame.
     - ``host_access`` keeps a single path through a stop; no run changes path 0's gain at 1 path
       (listed with R3-1's run).
   * - R3-10
     - No outcome is given for a template access that reaches the element in the cycle of
       ``frame_start``, or during a stream-only frame.
     - moderate
     - Not changed in this release; the held bench's ``host_access`` run checks template accesses
       while running against the model, and the interface keeps 2.0's rule.
     - ``host_access``
   * - R3-11
     - The lane window budget adds 0.1 A + M + S = 197 ps at the partition and 20 ps for the top's
       buffer, over the 200 ps share, yet the window is met.
     - moderate
     - The budget's split stays open in ``tb/pending`` (``lane_arc_mismatch``); the window itself is
       judged by sign-off at the top on the routed partitions.
     - Sign-off's lane window at both levels, run 10.
   * - R3-12
     - The Floorplan table's core of 1,110 x 1,110 um (1,232,100 um2) and Area at 16 paths'
       1,224,379 um2 disagree.
     - moderate
     - The utilization check measures the box round the placed rows (1,109 x 1,104 um), which is
       the figure the limit is held to; the plan now names it.
     - ``check-utilization``
   * - R3-13
     - Changes seen by the host are not all listed: ``PATH_COUNT`` resets to 16, entries for paths
       12 to 15 are no longer dropped, arming moves to 0.79 of the frame; and the trace comparison
       cannot be equal for ``INFO`` and ``PATH_COUNT`` reads.
     - moderate
     - The Changes row lists them. The comparison runs both RTL trees at 12 paths, where
       ``PATH_COUNT`` reads alike, and gives the reference 3.0's revision, which the plan and the
       comparison's header state.
     - ``make trace-compare``
   * - R3-14
     - Left-over figures: the state table layout's "p below 18" and "words 54 to 63", the
       clock-gating table's 12 cache entries and slots, "11,400 um2".
     - minor
     - Corrected.
     - none
   * - R3-15
     - The duty scaling (1.36% rather than 16/12 of 1.05%) cannot be reproduced, and no IR-drop
       figure is given for 3.0's power.
     - minor
     - The duties are the workload's own counts at 16 paths, whose run differs in length from
       2.0's; run 10 gives the IR drop.
     - Run 10's ``ir`` check.

Seventh review, release 3.1
---------------------------

This review was given the requirements, the plan and the interface as changed for release 3.1,
and nothing else. It worked a commit one cycle after the arming at 1, 2, 3 and 16 paths,
``PATH_COUNT`` lowered with segments pending and raised again, lowered in the frame where its
slot is armed, a count written in the cycle of the arming, and ``CONTROL.run`` cleared in the
arming frame. The main case passes at every count: about 741 ``lane_clk`` cycles at 1 to 4 paths
and 581 at 16. It found one serious fault, five moderate and three minor, and worked every case
without reaching five serious.

R31-1 was fixed in the RTL before layout. The other rows are answered in the plan and the
interface. R31-1 and R3-1 to R3-5 and R3-9 of the previous review are the rows that release 3.1
changes the design for; rows R3-1, R3-3, R3-4, R3-5 and R3-9 above keep their text as written for
3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R31-1
     - The arming waited for a settled scanner, so a second commit, a count write or a run of
       dropped entries still being moved at the arming held back a first commit that was already
       in its slots: at 4 paths, about 995 ``lane_clk`` cycles for the first commit, and 835 at 16.
     - serious
     - Fixed in the RTL: an arming takes every finished slot, one whose commit the scanner has moved
       or dropped whole, or that was filled before the scanner stopped at a full slot, so a commit
       still being moved holds back only its own entries, and a commit's entries are still armed
       together unless the scanner stops inside the commit at a full slot. From release 3.3 the
       scanner marks the last entry of every commit (R33-1). The interface and the plan state it.
     - ``commit_latency_low_count`` (a commit one cycle after the arming at 1, 2, 3 and 16 paths,
       each within 768), and ``second_commit_at_arming``, which keeps the scanner busy at the next
       arming with a second commit, a lowered count or 64 dropped entries (741 at 1 to 3 paths, 581
       at 16, and 997 and 837 with the arming rule undone by ``make bench-probes-mutant``).
   * - R31-2
     - The plan emptied the slots of the paths "above" the count and the interface "at or above"
       it, so slot 4 could survive a count of 4 under the plan's words.
     - moderate
     - The plan now says "at or above", as the RTL does (a slot is emptied when the count is at or
       below its path).
     - ``path_count_lowered_pending``
   * - R31-3
     - The arming was given as 96 cycles after ``frame_start`` in the schedule and 100 in the
       latency table, which made the latency 739 or 741.
     - minor
     - The plan counts the arming from the tracker's request, ``32 (max(count, 4) - 1)`` cycles
       after ``frame_start``, and gives 741 and 581.
     - ``commit_latency_low_count``
   * - R31-4
     - When ``CONTROL.run`` is sampled was stated three ways: at frame boundaries, at the arming,
       and for a clear in the arming cycle not at all.
     - moderate
     - The interface states that ``run`` is sampled on the edge of the path-0 request, that a
       clear seen there makes the current frame the last accumulated and arms nothing, and the
       register table says when each register takes effect.
     - ``frame_restart`` and ``run_restart_window``
   * - R31-5
     - A ``PATH_COUNT`` write in the cycle of the arming had no stated outcome, and under the
       settled rule could block the arming.
     - moderate
     - With R31-1's fix a count write blocks no finished slot. The interface states that the
       scanner uses the count from the cycle after the write, and the sequencer at each
       ``frame_start``.
     - ``path_count_lowered_pending`` (a count write in the arming cycle)
   * - R31-6
     - The three-frame guarantee had no stated measuring points and left out its preconditions:
       no earlier entry pending for the same paths, and the dues reached.
     - moderate
     - The interface counts from the ``QUEUE_COMMIT`` write response to the FRAME of the first
       frame built with the commit, and lists the preconditions. FRAME is where the
       specification's requirements measure it.
     - The workload's commit latency check, and ``commit_latency_low_count``
   * - R31-7
     - A cfg reset returns ``PATH_COUNT`` to P, which the scanner sees at once, and the interface
       did not say so.
     - moderate
     - Stated in the interface's reset table and the register's row. The count is the host's
       register, so it follows the cfg reset like ``CONTROL``.
     - ``reset_cfg`` resets the cfg side in mid-run; no run does it at a lowered count.
   * - R31-8
     - After a count is lowered and raised, the host cannot tell which entries were dropped.
     - minor
     - The interface says so and asks the host to commit a removed path's segments again.
     - none
   * - R31-9
     - The window in which a ``FRAME_COUNT`` read keeps its relation to FRAME is not stated.
     - minor
     - The plan states the margin (the read must reach the core within about 65 cycles of FRAME).
     - ``frame_restart`` reads it at every FRAME.

Eighth review, release 3.2
--------------------------

This review was given the requirements, the plan and the interface as changed for release 3.2,
and nothing else. It worked a capture with a gated bank's enable low and then high, the enable
coming from a register on another chain; ``scan_en`` falling before a capture edge and rising after
it at the fast corner; a chain from ``lane_clk`` into ``core_clk`` and back at the fast corner with
50 ps of hold uncertainty; a falling-edge segment before and after a rising one; ``cfg_clk`` in
shift and capture; a reset pin moving during shift; and the registers beside the SRAMs in capture.
The gated bank, the ``lane_clk`` and ``core_clk`` steps through their latches, the falling segment
at a chain's head, the unknown SRAM outputs and the chain table's sums passed. It found two serious
faults, eleven moderate and four minor, and worked every case without reaching five serious.

Both serious rows are answered before layout: R32-1 by the test procedure and the ``capture``
constraints, R32-2 by the macros' functional test and a planted fault at each level. The other
rows are answered in the plan, the interface, the layout flow and the chain check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R32-1
     - ``scan_en`` could change 0.5 to 16 ns after a rising edge, before the falling edge of the
       same pulse, so the 72 falling-edge registers at the heads of the even chains loaded
       functional data on the last shift pulse and shifted once more on a ``lane_clk`` capture.
       The capture timing as planned would not have flagged it.
     - serious
     - ``scan_en`` changes only while the clocks are low, 0.5 to 8 ns after a falling edge: after
       the last shift pulse and after the capture pulse. ``capture`` times it against each test
       clock's falling edge, so the falling-edge registers are checked against the edge they
       shift and capture on. The plan's test procedure and the interface give the waveform.
     - Sign-off's ``capture`` mode at every corner (``scan_en`` to every ``SCE``, both
       transitions, against the falling edges); the capture simulation, which follows the
       sequence in zero delay with ``scan_en`` moved while the clocks rest low.
   * - R32-2
     - The 14 SRAMs and their clock gates have no production test: the macros' outputs are masked
       in capture, so a macro gate's enable stuck at 0 or 1 passes scan test, the fault that the
       release is made for. In shift every macro is clocked with random controls.
     - serious
     - The macros' test is functional: the host writes and reads the template, state table and
       queue, and the frame buffers' sums reach the lane pins. A macro gate's enable stuck at 0
       fails it; one stuck at 1 changes no function and costs only power, which no logic test can
       see. The random accesses in shift are stated: their data is lost and the outputs are
       masked. No BIST controller is added in this release.
     - Planted faults ``template_gate_stuck_off`` (partition) and ``state_gate_stuck_off`` (top),
       each of which sign-off requires the bench to fail.
   * - R32-3
     - The tester's waveform, strobe times, capture sequence and masks were not given.
     - moderate
     - The plan's test procedure gives the cycle, the edges each pin is taken or strobed on, the
       sequence for each capture and the masks; the interface gives the pin times.
     - The capture simulation follows that sequence (zero delay, with a cycle without pulses
       on each side of the capture pulse).
   * - R32-4
     - No hold margin was shown for ``scan_en`` rising after the capture edge at the fast corner
       with its larger tree.
     - moderate
     - ``scan_en`` now changes at least 0.5 ns after a falling edge, half a period away from every
       rising capture edge; against the falling-edge registers the margin is the 0.5 ns plus the
       tree. The layout flow bounds the tree at 4 ns a level.
     - Sign-off's ``capture`` hold at the fast corner.
   * - R32-5
     - ``cfg_clk`` in test depends on the chip's clock block passing the tester clock undivided,
       which no document required, and the skew between the two pins was not bounded.
     - moderate
     - The plan and the integration notes require ``cfg_clk`` undivided while ``test_mode`` is
       high, its rising edges aligned with ``core_clk``'s at the block pins as in function; the
       hold margins between the two clocks at the fast corner are stated (0.09 ns from
       ``core_clk`` to ``cfg_clk``, 0.66 ns the other way, beyond 0.05 ns of uncertainty).
     - Sign-off's ``shift`` and ``capture`` hold between ``core_clk`` and ``cfg_clk``.
   * - R32-6
     - No pattern asserts a reset, so reset faults are not tested, and the rule that only the tester
       drives the resets in test was not written.
     - moderate
     - Listed in what capture does not observe; the rule is in the plan and the interface. No
       reset capture is added in this release.
     - none
   * - R32-7
     - Who drives the AXI4-Lite inputs in test was not stated.
     - moderate
     - The tester drives every input in the block's test; in the chip those inputs must hold
       values that the chip's patterns know (plan, integration notes).
     - none
   * - R32-8
     - The plan's remedy for a falling-edge segment after a rising one, a lockup latch, races the
       falling edge.
     - moderate
     - The remedy is withdrawn: the layout flow stops on such a step and the chain check fails it.
     - The chain check's bad input.
   * - R32-9
     - Whether a change of ``scan_en`` while a clock is high is safe depends on the gate cell.
     - moderate
     - ``sg13g2_slgcp_1`` adds the test enable ahead of its latch, and ``scan_en`` moves only
       while the clocks are low.
     - Sign-off's gating checks in ``capture``.
   * - R32-10
     - A lockup latch after a lane pin register would load the lane pins' clock branch and could
       take hold delay on the pin net.
     - moderate
     - No segment that ends at a latch or a pin ends on a lane pin register; each pin register's
       other loads, the chain included, stay behind its fanout buffer.
     - ``make lane-report`` and sign-off's lane window at the top.
   * - R32-11
     - The plan's ``core_clk`` arrivals (2.4 ns at the top's registers, 3.05 ns in the
       partitions) used most of the skew target between them.
     - moderate
     - The 2.4 ns figure was out of date; the plan now gives 3.0 ns, release 3.1's at the top's
       registers, and the skew is measured over every sink on the flat top.
     - ``make check-flat`` (insertion and skew over every ``core_clk`` sink).
   * - R32-12
     - The partition's budgets in shift and capture were not given.
     - moderate
     - They stand in the partition's constraints for each mode and in its sign-off configuration;
       the top is timed with the partition's views in every mode, and flat.
     - Sign-off of the partition in all three modes, and ``make check-flat``.
   * - R32-13
     - Whether a lockup latch shares its register's clock leaf was not said, and the step to the
       latch carries the hold uncertainty.
     - moderate
     - The latches are placed before the tree is built, so the tree builder hangs each on a leaf
       like any sink; the step to the latch is timed in ``shift``.
     - Sign-off's ``shift`` hold at the fast corner.
   * - R32-14
     - Chain 0 took the odd top register, so a pattern took 1,932 cycles where 1,931 would do.
     - minor
     - The last chains take the extra registers: 1,930 and 1,931.
     - The chain check against the plan's table.
   * - R32-15
     - Interface wording: the latch's half of the cycle, the spare registers outside the chains,
       the partition's unread ``test_mode``, and blank directions.
     - minor
     - Corrected.
     - none
   * - R32-16
     - Plan wording: the lane pins' clock multiplexers, PR-1 undefined, chain 7's reason, and
       setup of ``D`` paths in shift.
     - minor
     - Corrected; PR-1 is this document's row.
     - none
   * - R32-17
     - The plan's top gate count (46) and register count (2,817) could not be checked from its
       tables.
     - minor
     - Both are counted in the synthesized netlists.
     - The chain check counts the registers.

Faults found in release 3.2
---------------------------

These two faults were found in release 3.2 after its sign-off, by working cases against the
interface and the test procedure. Release 3.3 fixes both.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R33-1
     - A slot counted as finished only once the scanner had been settled since it was filled. At 4
       paths, a commit B whose entries were in their slots before the arming, followed 14 cycles
       later by a commit C of 480 entries that kept the scanner busy across the arming, was armed
       one frame late and reached the pins 801 ``lane_clk`` cycles after its write response, over
       768. The same held at 16 paths.
     - serious
     - The segment scanner marks the last entry of every commit when ``QUEUE_COMMIT`` is written
       and clears the mark when it takes the entry. Taking a marked entry finishes every filled
       slot, however many commits are written while the scanner is busy.
     - ``commit_behind_busy_scan`` at 4 and 16 paths (``make bench-probes``), which fails on 3.2's
       RTL and on a copy with the 3.2 rule (``make bench-probes-case``,
       ``make bench-probes-mutant``).
   * - R33-2
     - The documents tell the tester that ``scan_out`` is valid 16 ns after the rising edge, but
       the top's ``shift`` and ``capture`` constraints put an output delay of 16 ns on it, so
       sign-off asked for the pin only 23.5 ns after the edge.
     - serious
     - The ``scan_out`` pins carry an output delay of 24 ns in both test modes, from each clock's
       mean arrival, so sign-off asks for them by 15.5 ns with the setup uncertainty.
     - Sign-off of the top in ``shift`` and ``capture`` at every corner.
