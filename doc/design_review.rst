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
