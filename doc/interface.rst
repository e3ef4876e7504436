Interface
=========

This note gives what is seen at the pins of ``aoa_emulator`` and ``aoa_element``, the host's
register and memory map, and the outcome wherever two requests can meet on one address or
resource. The arithmetic behind the values is in the plan (section "Function"). ``P`` below is
the RTL parameter ``PATH_COUNT``, set to 16 from release 3.0 (12 in releases 1.0 to 2.0; see the
plan, section "Size").

Top-level pins
--------------

All pins are on the south edge. From west to east: lane 0, lane 1, lane 2, lane 3, the AXI4-Lite
port, clocks and resets, test pins.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Clock
     - Description
   * - ``laneN_data[15:0]`` (N = 0..3)
     - out
     - ``fwd_clkN``
     - Tap I while ``fwd_clkN`` is high, tap Q while it is low. Low while lane logic is in reset
       or stopped.
   * - ``laneN_frame``
     - out
     - ``fwd_clkN``
     - High for both halves of tap 0 of every frame.
   * - ``fwd_clkN``
     - out
     - from ``lane_clk``
     - 50 MHz forwarded clock, edge aligned with the data. Low while lane logic is in reset.
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - 
     - ``cfg_clk``
     - Write address channel. ``awprot`` is ignored.
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - 
     - ``cfg_clk``
     - Write data channel. See "Byte strobes" below.
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - 
     - ``cfg_clk``
     - Write response, OKAY (0) or SLVERR (2).
   * - ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - 
     - ``cfg_clk``
     - Read address channel.
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - 
     - ``cfg_clk``
     - Read data channel.
   * - ``core_clk``
     - in
     - 
     - 120 MHz (8.333 ns).
   * - ``cfg_clk``
     - in
     - 
     - 60 MHz, the clock block's divide-by-two of ``core_clk``, rising edges aligned.
   * - ``lane_clk``
     - in
     - 
     - 50 MHz from the playback FPGA, asynchronous to the other two.
   * - ``core_rst_n``, ``cfg_rst_n``, ``lane_rst_n``
     - in
     - async
     - Active-low resets, asserted and released at any time. Minimum length 100 ns each.
   * - ``scan_en``, ``test_mode``
     - in
     - test clocks
     - Low in functional mode. ``scan_en`` selects the scan inputs and opens every clock gate;
       ``test_mode`` bypasses the reset synchronizers. See "Test modes".
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - test clocks
     - Scan chains, see "Scan chains".

AXI4-Lite port
--------------

The slave takes one transaction at a time. When it is free it takes a write whose address and data
are both valid, and otherwise a valid read, so a write address that waits for its data does not hold
back a read. Ready signals are low while cfg logic is in reset. Every access is a 32-bit word, and
address bits [1:0] are ignored, so an unaligned address reaches the word that holds it. A write with
``wstrb`` other than ``4'hF`` to a memory window is ignored and answered SLVERR. Register writes
honour byte strobes. An address that is not in the map is answered SLVERR with read data zero.

Transfers that reach core-side state (everything except ``CONTROL``, ``PATH_COUNT`` and
``INFO``) go through the bridge into ``core_clk``. While ``core_clk`` logic is in reset the
bridge answers each such transfer at once with SLVERR and read data zero. A transfer that was
waiting in the bridge when the core reset began is answered the same way, and such a write may or
may not have been made.

Register map
~~~~~~~~~~~~

Byte addresses; all registers are 32 bits. Writes to ``STATUS``, ``FRAME_COUNT``, ``QUEUE_HEAD``,
``INFO`` and ``ELEMENT_STATUS`` are answered OKAY and ignored, a read of ``UNDERFLOW_CLEAR``
returns 0, and every bit that the table does not name reads 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CONTROL``
     - RW
     - [0] ``run``. Set to start the frame sequencer, clear to stop after the current frame. The
       bit is a level: a run starts in any cycle in which the sequencer is idle with its buffers
       clear and ``run`` is 1. The sequencer samples ``run`` on the edge on which it requests path
       0 of the next frame, at the start of each frame's last slot (see "Segment queue"). A clear
       seen there makes the current frame the run's last to be accumulated: path 0 of the next
       frame is not tracked and nothing is armed. A clear that the sequencer has seen always ends
       in idle, and if ``run`` is 1 again by then, a new run starts from there. Bits [31:1] read
       0.
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] ``running`` (sequencer out of idle), [1] ``idle`` (stopped, buffers clear, lanes
       stopped), [2] ``lanes_running``, [3] ``underflow`` (sticky, any element), [4]
       ``queue_empty`` (head equals commit). Bits [31:5] read 0.
   * - 0x0008
     - ``PATH_COUNT``
     - RW
     - [4:0] active paths per frame, 1 to P. Reset value P (cfg reset). A value
       of 0 reads back as 1 and a value above P as P. Sampled by the sequencer at each frame
       start, and used by the segment scanner from the cycle after the write (see "Segment
       queue"). Bits [31:5] read 0.
   * - 0x000C
     - ``FRAME_COUNT``
     - RO
     - [15:0] number of the frame the tracker works on. Read at the FRAME of frame ``f`` on the
       lanes it gives ``f + 1``, or ``f`` in a run's last frame, at every ``PATH_COUNT``.
       Cleared by core reset, and 0 again when the tracker takes path 0 of the first frame of each
       run (a run starts from idle, see ``CONTROL``). It keeps the last frame's
       number while the core is idle, and from ``STATUS.running`` rising until that first path 0.
       Frames are counted as built: a frame that a lane reset drops still counts. The count wraps
       at 65,536 frames, which ``STATUS`` tells apart from a restart. Release 1.0 counted on across
       runs and cleared only at core reset. Bits [31:16] read 0.
   * - 0x0010
     - ``QUEUE_HEAD``
     - RO
     - [9:0] next queue entry the tracker takes (bit 9 is the wrap bit). Bits [31:10] read 0.
   * - 0x0014
     - ``QUEUE_COMMIT``
     - RW
     - [9:0] commit pointer. Entries from the head up to, not including, the commit pointer are
       committed. Bits [31:10] read 0. See "Segment queue".
   * - 0x0018
     - ``UNDERFLOW_CLEAR``
     - WO
     - Writing 1 to [0] clears ``STATUS.underflow``. Reads return 0.
   * - 0x001C
     - ``INFO``
     - RO
     - [7:0] P (16 from release 3.0, 12 before), [15:8] 0x07, the design revision of release 3.3
       (0x06 in release 3.2, 0x05 in 3.1, 0x04 in 3.0, 0x03 in 2.0, 0x02 in 1.1, 0x01 in 1.0).
       Bits [31:16] read 0.
   * - 0x1000 to 0x11FF
     - ``STATE[0..63]``
     - RW
     - State table, 64-bit words at 8-byte steps, low half at +0, high half at +4.
   * - 0x2000 to 0x2FFF
     - ``QUEUE[0..511]``
     - RW
     - Segment queue, 64-bit words as above.
   * - 0x4000 to 0x5FFF
     - ``TEMPLATE[e][0..511]``
     - RW
     - Template SRAM of element ``e`` at 0x4000 + 0x800 e, 32-bit words.
   * - 0x6000 to 0x600C
     - ``ELEMENT_STATUS[e]``
     - RO
     - Element ``e`` at 0x6000 + 4 e: [0] accumulate done, [1] stream done, [2] ``lane_error`` as synchronized into ``core_clk``,
       [5:4] ``element_id``, [15:8] frames accumulated, modulo 256. This count clears only at core
       reset, not at the start of a run. Bits [0] and [1] read 0 from a core reset until the
       frame buffers are clear, then 1 while idle. Bits [3], [7:6] and [31:16] read 0.

64-bit words
~~~~~~~~~~~~

State and queue words are 64 bits in a 32-bit map. A write of the low half goes into the
bridge's write holding register; a write of the high half writes the whole word (high half from
the bus, low half from the holding register) in one SRAM cycle. A read of the low half reads the
whole word and keeps it in a read holding register; a read of the high half returns the high half
of that register without an SRAM access. There is one write and one read holding register for
both the state table and the queue, and a core reset or a cfg reset clears both to zero, so a
high-half read with no low-half read since either reset returns zero.

Word layouts
~~~~~~~~~~~~

State table, path ``p`` in words ``3p`` to ``3p+2`` (``p`` below P):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 3p
     - [63:40], [39:16], [15:0]
     - ``delay`` (unsigned Q8.16 taps), ``delay_rate`` (signed Q8.16 taps per frame), unused
   * - 3p+1
     - [63:48], [47:32], [31:16], [15:0]
     - ``azimuth``, ``azimuth_rate``, ``elevation``, ``elevation_rate`` (angles in 1/65536 turn,
       rates signed)
   * - 3p+2
     - [63:48], [47:32], [31:16], [15:1], [0]
     - ``gain`` (signed, 0 to 19,896 is the useful range), ``phase`` (1/65536 turn),
       ``phase_rate`` (signed), unused, ``enable``

Unused bits are written back as read. Words ``3P`` to 63 (48 to 63 at 16 paths) are not used by
the tracker.

Segment queue entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63]
     - ``kind``: 0 motion, 1 gain
   * - [62:58]
     - ``path``
   * - [57:42]
     - ``due``: the first frame number in which the segment may be applied
   * - [41:0], motion
     - ``delay_rate`` [41:24] (signed Q2.16, sign-extended to 24 bits), ``azimuth_rate`` [23:12]
       and ``elevation_rate`` [11:0] (signed, sign-extended to 16 bits)
   * - [41:0], gain
     - [32] ``enable``, [31:16] ``gain``, [15:0] ``phase``

Template word ``32 f + k`` (fractional-delay phase ``f``, tap ``k``): [31:16] I, [15:0] Q, both
signed Q1.15.

Segment queue
~~~~~~~~~~~~~

The queue is a ring of 512 entries with 10-bit head and commit pointers (bit 9 is the wrap bit).
The host writes entries at the tail, which it keeps itself, and then writes ``QUEUE_COMMIT``.

- A ``QUEUE_COMMIT`` write with value ``c`` is taken when ``(c - head) mod 1024`` is at most 512
  and ``(c - commit) mod 1024`` is at most ``(c - head) mod 1024``. Otherwise it is answered
  SLVERR and the pointer keeps its value.
- A write of either half to a committed entry (from the head up to, not including, the commit
  pointer) is answered SLVERR and does not change it, and a refused low half does not load the
  write holding register. Other entries can be written at any time.
- Queue empty is ``head == commit``; the queue is full when ``commit - head`` is 512.
- The tracker's scanner moves committed entries in order into one pending slot per path, one
  entry a cycle in the state table's free cycles. An entry whose ``path`` is at or above
  ``PATH_COUNT`` (the value it reads back) when the scanner reaches it is dropped, and the head
  moves on. The scanner stops at an entry whose path's slot is still full, and moves it once that
  slot has been applied, or drops it once ``PATH_COUNT`` is written to the entry's path or below.
  ``QUEUE_HEAD`` follows the scanner.
- A frame has ``max(count, 4)`` slots of 32 core cycles, where ``count`` is the ``PATH_COUNT``
  sampled at its ``frame_start``. Path ``p`` is accumulated in slot ``p``, and at 1 to 3 paths the
  last slots carry no path.
- At the start of each frame's last slot the tracker takes path 0 of the next frame and arms
  every finished slot. A filled slot is finished once, since it was filled, the scanner has moved
  or dropped the last entry of the slot's commit (the entry just below the value of the
  ``QUEUE_COMMIT`` write that committed it), or has stopped at an entry whose slot is full. So the
  entries of one commit are armed in the same frame unless the scanner stops inside the commit,
  and however many commits are written while the scanner is busy, a commit or a run of dropped
  entries that it is still moving at the arming holds back only its own entries. A slot is
  applied when its path is tracked in a frame whose number is at or after ``due`` (16-bit serial
  comparison), and it is then emptied.
- At each ``frame_start``, the slots of the paths at or above that frame's count are emptied,
  armed or not, and their segments are not applied.
- So each path takes at most one segment per frame, and a second entry for a path waits in the
  queue, with every entry behind it, until the first has been applied.
- Commit latency is counted from the write response of ``QUEUE_COMMIT`` to the FRAME of the first
  frame built with the commit's segments. A commit of at most P entries with at most one entry per
  active path reaches the pins within three frame periods (768 ``lane_clk`` cycles) at every
  ``PATH_COUNT``, when no earlier entry for the same paths is still pending, no entry committed
  before it still waits in the queue, and every ``due`` in it is reached by the frame after the
  commit. Other commits and count writes do not delay it. The worst case is about 741 cycles at 1
  to 4 paths and falls by about 13 cycles a path above 4, to about 581 at 16, where the count is
  that of the frame whose arming the commit just missed.
- Lowering ``PATH_COUNT`` in mid-run drops every segment pending for the removed paths: the
  entries that the scanner reaches while the count is below their path, and the slots at the first
  ``frame_start`` with the lower count. The active paths keep taking their entries. A removed
  path is not tracked, so its state-table words keep the values of its last pass. Once the count
  is raised again, the path takes the next entries that the scanner reaches for it, and is tracked
  from the first frame with the higher count. If the count is lowered and raised again before any
  ``frame_start`` has sampled it, the removed paths' slots keep their segments. ``QUEUE_HEAD``
  moves over dropped entries as over taken ones, so the host cannot tell which were dropped, and
  commits a removed path's segments again after raising the count.
- Frame numbers start again at 0 with each run, and ``due`` follows that numbering. A slot armed
  in frame ``f`` is applied when ``(f - due) mod 65536`` is below 32,768. A segment left pending
  from an earlier run, or committed while idle with a ``due`` from the old ``FRAME_COUNT``,
  therefore applies at once if its ``due`` is 0 or above 32,768, and otherwise waits for frame
  ``due`` of the new run, holding back every later entry of the queue behind it. The host must
  leave no segment with a ``due`` beyond the last frame of a run when it clears ``run``, and must
  write the next run's dues from 0.

Host access to the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Outcome when requests meet
   * - State table
     - The tracker has the port first; the host takes free cycles. The three words of path
       ``p`` are closed to the host from the tracker's first read of path ``p`` to its last
       write-back, so a host write is never lost and is either before the tracker's read (and
       advanced with the path) or after the write-back (and seen next frame). A host read sees
       the words either before or after the pass, never a mix within one word.
   * - Segment queue
     - The scanner has the port first; the host takes free cycles.
   * - Template SRAM
     - Open to the host while the sequencer is idle. While running, a host access waits in the
       element until the frame's accumulation ends and is carried out before the element
       reports accumulate done, so it is never left waiting past the swap.
   * - Frame buffers
     - No host access.
   * - Registers
     - ``CONTROL.run`` is sampled at the start of each frame's last slot and ``PATH_COUNT`` at
       each frame start, so a write takes effect for the frames from there; the segment scanner
       uses ``PATH_COUNT`` from the cycle after the write.

Resets
------

Each reset input is asserted asynchronously and may be held for any length of at least 100 ns
(five ``lane_clk`` periods, the slowest clock, so every synchronizer sees it).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What it does
   * - ``core_rst_n``
     - Clears the tracker, sequencer, bridge core side and every element's core logic. Both
       frame buffers of each element are cleared afterwards (256 cycles), and the sequencer is
       idle until it finds ``CONTROL.run`` set. Core reset does not clear ``CONTROL``, so with
       ``run`` still 1 a new run starts once the buffers are clear. The lane side of every element and the lane controller
       are reset too, synchronously in ``lane_clk``, so the lane FIFOs start empty. The AXI port
       keeps running and answers core-bound transfers with SLVERR. ``QUEUE_HEAD`` and
       ``QUEUE_COMMIT`` return to 0 and every pending slot is emptied, so pending segments are
       lost. Memory contents, the queue's included, are kept.
   * - ``cfg_rst_n``
     - Clears the AXI slave and register file (``CONTROL.run`` is cleared, so the sequencer stops
       after the current frame, and ``PATH_COUNT`` returns to P, which the scanner uses at once
       and the next ``frame_start`` samples) and the bridge's core side, synchronously in
       ``core_clk``. A
       request still outstanding in an element is let finish and its answer dropped before the
       bridge starts a new one. Queue pointers and memories are kept.
   * - ``lane_rst_n``
     - Clears the lane controller, each element's DDR stage and FIFO, and (synchronously in
       ``core_clk``) each stream reader. The frame being streamed is lost. The stream reader
       then clears its whole buffer before it reports stream done, and streaming resumes with the
       next frame, on the same ``lane_clk`` cycle in all four lanes.

No port takes a transfer while the logic behind it is in reset: AXI ready signals are low while
cfg logic is in reset, and lane data, FRAME and the forwarded clocks are low while lane logic is
in reset.

Scan chains
-----------

Every flip-flop but the spare cells' is on one of eight chains of 1,994 to 1,996 registers. Chain
``2e`` runs from ``scan_in[2e]`` through element ``e``'s chains 3 and 0 and then through top
registers to ``scan_out[2e]``; chain ``2e+1`` runs through element ``e``'s chains 1 and 2 and then
through top registers. Each chain starts on the clock edge that its input is timed against: the even
chains on falling-edge ``lane_clk`` registers, the odd chains on ``core_clk`` registers. Where a
chain passes to another clock, a lockup latch holds each bit through the high half of the cycle, so
a chain shifts exactly one register per cycle and its length in cycles is its register count. The
plan gives each chain's segments (Test).

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - As above.
   * - shift
     - 1
     - 1
     - ``core_clk``, ``cfg_clk`` and ``lane_clk`` from the tester at 25 MHz, rising together.
   * - capture
     - 1
     - falls after the last shift pulse, rises after the capture pulse, while the clocks are low
     - One pulse of ``core_clk`` and ``cfg_clk`` together, or one pulse of ``lane_clk`` alone.

Each clock pulse is high for the first 20 ns of the 40 ns tester cycle, and the clocks rest low
between pulses. The even chains take ``scan_in`` on the falling edge, the odd chains on the rising
edge, and ``scan_out`` is valid 16 ns after the rising edge. ``scan_en`` changes 0.5 to 8 ns after
a falling edge. These times count from each clock's mean arrival at its registers, which the
integration notes give. The resets are held high through shift and capture, and only the tester
may drive them while ``test_mode`` is high. With ``test_mode`` high they reach the registers
without their synchronizers, so a reset pin that falls during a shift clears the chain.
``scan_en`` opens every clock gate, so in shift every register takes its chain input on every edge
of its clock. In capture a gated register loads only when its functional enable is high, as in
functional mode.

Partition pins (``aoa_element``)
--------------------------------

Every input is registered inside the partition before use, except clocks, resets and the test
pins. ``core_rst_n`` and ``stream_rst_n`` are synchronized resets from the top (``core_clk``);
``lane_rst_n`` is synchronized in ``lane_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Edge
     - Description
   * - ``core_clk``, ``core_rst_n``, ``stream_rst_n``
     - in
     - north
     - Core clock, core reset, stream-reader and FIFO write-side reset.
   * - ``bcast_valid``, ``bcast_path[4:0]``
     - in
     - north
     - One-cycle strobe with the path index.
   * - ``bcast_enable``
     - in
     - north
     - Path enable.
   * - ``bcast_delay[23:0]``
     - in
     - north
     - Path delay, unsigned Q8.16 taps.
   * - ``bcast_gain[15:0]``, ``bcast_phase[15:0]``
     - in
     - north
     - Gain magnitude and phase.
   * - ``bcast_dir_u[15:0]``, ``bcast_dir_v[15:0]``
     - in
     - north
     - Direction terms, signed Q1.14.
   * - ``frame_start``
     - in
     - north
     - One-cycle strobe: swap the buffers and start the jobs below.
   * - ``frame_accumulate``, ``frame_stream``, ``frame_path_count[4:0]``
     - in
     - north
     - With ``frame_start``: accumulate a frame, stream the other buffer, paths this frame.
   * - ``frame_acc_done``, ``frame_stream_done``
     - out
     - north
     - Levels, cleared by ``frame_start`` and set when the job (or no job) is finished.
   * - ``host_valid``, ``host_tag``, ``host_write``, ``host_addr[9:0]``, ``host_wdata[31:0]``
     - in
     - north
     - One-cycle request. ``host_addr[9]`` selects status (1) or template (0).
   * - ``host_ack``, ``host_ack_tag``, ``host_rdata[31:0]``
     - out
     - north
     - One-cycle acknowledge with the request's tag and read data.
   * - ``element_id[1:0]``
     - in
     - north
     - Position in the array: bit 0 is x, bit 1 is y.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - north
     - Test pins. From release 3.2 nothing in the partition reads ``test_mode``.
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - south
     - Lane clock and lane reset.
   * - ``lane_run``
     - in
     - south
     - From the lane controller: take one FIFO word per ``lane_clk`` cycle.
   * - ``lane_ready``, ``lane_error``
     - out
     - south
     - FIFO not empty; underflow seen while running (held until ``lane_run`` falls).
   * - ``lane_data[15:0]``, ``lane_frame``, ``fwd_clk``
     - out
     - south
     - Lane pins.
