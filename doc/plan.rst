Bagworm-AOAE core: plan
=======================

The core emulates the radio channel between up to P moving propagation paths and a 2x2 UWB
antenna array. Every frame it advances each path's delay, azimuth, elevation and gain, projects
the path onto each of the four antenna elements, and builds one 256-tap complex impulse
response per element. Element ``n``'s response leaves the core on DDR lane ``n`` to the playback
FPGA, one tap per ``lane_clk`` cycle. The pins, registers and the outcome of colliding requests
are in the interface note. This document is the specification: the reference model
(``model/aoa_model_pkg.sv``) and the testbench are written from it.

The design is in IHP SG13G2 and runs at 120 MHz. It has two levels: the top ``aoa_emulator``
and the partition ``aoa_element``, which is hardened once and placed four times.

Function
--------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``[a:b]`` takes bits, and every sum wraps at its stated width unless it saturates.
Angles are 16-bit fractions of a turn (65536 is one turn).

Tracking
~~~~~~~~

The tracker visits paths 0 to ``count - 1`` once per frame, where ``count`` is ``PATH_COUNT``
sampled at the frame's start. For path ``p`` in frame ``f`` it:

1. reads the path's three state words;
2. if the path's pending segment slot is armed and ``(f - due)[15]`` is 0, applies it and empties
   the slot. A motion segment replaces ``delay_rate``, ``azimuth_rate`` and ``elevation_rate``
   (sign-extended); a gain segment replaces ``gain``, ``phase`` and ``enable``;
3. broadcasts ``delay``, ``gain``, ``phase``, ``enable`` and the direction terms ``u`` and ``v``
   computed from ``azimuth`` and ``elevation`` (below), all as they are after step 2;
4. writes back the state with ``delay += delay_rate`` (24 bits), ``azimuth += azimuth_rate``,
   ``elevation += elevation_rate`` and ``phase += phase_rate`` (16 bits each).

A frame therefore shows the geometry as loaded or as last advanced, and rates take effect from
the following frame. The frame number goes up by one each time the tracker starts path 0 of a
new frame. It is 0 for the first frame after a core reset and, from release 1.1, for the first
frame of each run that ``CONTROL.run`` starts from idle (see Changes).

Direction terms. With ``a1 = azimuth + elevation`` and ``a2 = azimuth - elevation`` (16 bits),
two CORDIC rotations of the vector (9949, 0) give ``(x1, y1)`` and ``(x2, y2)``, and

- ``u = (y1 + y2) >>> 1``, ``v = (x1 + x2) >>> 1``, both 16 bits.

So ``u`` is about 16384 cos(elevation) sin(azimuth) and ``v`` about 16384 cos(elevation)
cos(azimuth), in Q1.14.

CORDIC
~~~~~~

``rotate(x0, angle)`` is the same in the tracker and the projector. Internal ``x`` and ``y`` are
20 bits, ``z`` is 18 bits. (From release 3.0 the registers between iterations hold only the bits of
``z`` that can differ from its sign; see Size.)

1. If ``angle[15] ^ angle[14]`` is 1, start from ``x = -x0``, ``y = 0`` and
   ``z = angle - 32768``; otherwise from ``x = x0``, ``y = 0`` and ``z = angle``, with ``z``
   taken as a signed 16-bit value in both cases.
2. For ``i`` = 0 to 15: if ``z >= 0`` then ``x, y, z = x - (y >>> i), y + (x >>> i), z - t[i]``,
   else ``x, y, z = x + (y >>> i), y - (x >>> i), z + t[i]``, all computed from the old values.
3. The result is ``(x, y)``.

The angle table ``t`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0,
the rounded values of atan(2^-i) in 1/65536 turn. The rotation gains the factor 1.64676, which
the tracker's start value 9949 takes out and the host allows for in ``gain``.

Projection
~~~~~~~~~~

Element ``e`` lies at ``x = e[0]``, ``y = e[1]`` in units of half a carrier wavelength. For each
broadcast path it computes:

- ``o = (x ? u : 0) + (y ? v : 0)``, 17 bits signed;
- ``d = delay + ((o * 205) >>> 14)``, 24 bits, the element's delay in Q8.16 taps. 205 is the
  half-wavelength spacing, 1/320 of a tap at the 8 GHz carrier, in Q0.16;
- ``q = phase - (d[15:0] * 160)[15:0]``, 16 bits, the carrier phase. One tap is 160 carrier
  cycles, so only the fraction of a tap turns the phase;
- ``(gi, gq) = rotate(gain, q)``, each saturated to 16 bits signed;
- the cache entry {``enable``, ``tap = d[23:16]``, ``fraction = d[15:12]``, ``gi``, ``gq``}.

Accumulation
~~~~~~~~~~~~

Every frame starts from a clear buffer. For each path ``p`` in order, and for ``k`` = 0 to 31,
with ``n = tap + k``: if ``enable`` is 1 and ``n`` is at most 255,

- ``(ti, tq)`` = template word ``32 fraction + k`` ([31:16], [15:0]);
- ``re = (gi ti - gq tq) >>> 15``, ``im = (gi tq + gq ti) >>> 15``;
- buffer word ``n`` = {``sat16(bi + re)``, ``sat16(bq + im)``} from its old value {``bi``, ``bq``}.

``sat16`` clips to -32768 and 32767. Paths are added in order, so saturation makes the result
depend on that order, and the model follows it.

Streaming
~~~~~~~~~

Tap ``n`` of element ``e``'s frame is sent on lane ``e`` in one ``lane_clk`` cycle: I while
``fwd_clkN`` is high, Q while it is low, and FRAME high for tap 0. The four lanes send tap 0 of
each frame on the same ``lane_clk`` cycle. Frames follow each other with no gap while ``run``
stays set.

Frame timing
------------

A frame is 256 taps, so 5.12 us or 614.4 ``core_clk`` cycles, and the lanes set the rate. Each
element has two frame buffers: while one is streamed into the lane FIFO, the other accumulates
the next frame. The sequencer swaps them with ``frame_start`` when every element has finished
both jobs.

Schedule in ``core_clk`` cycles, from the element's registered ``frame_start``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - At 12 paths (to 2.0)
     - At 16 paths (3.0)
     - At 18 paths
   * - Prologue (cache read, S0)
     - 4
     - 4
     - 4
     - 4
   * - Paths, 32 cycles each
     - 32 count
     - 384
     - 512
     - 576
   * - Pipeline drain and done flag
     - 10
     - 10
     - 10
     - 10
   * - Swap: done flags to the sequencer, ``frame_start`` back
     - 10
     - 10
     - 10
     - 10
   * - Total against 614.4
     - 
     - 408
     - 536
     - 600

The table is a bound. The sequencer gives a frame ``max(count, 4)`` slots of 32 cycles, and path
``p`` is accumulated in slot ``p``, so at 1 to 3 paths the last slots carry no path. When the lanes
do not hold it back, the sequencer starts the next frame as soon as the slots have ended and every
element is done. That takes 129 cycles from one ``frame_start`` to the next at 1 to 3 paths, where
the accumulation ends before the fourth slot does, and ``32 count + 11`` from 4 paths (139 at 4, 395
at 12, 523 at 16). The bench checks the period in that case. At 16 paths a frame leaves 78 cycles of
the 614.4 to spare by the table and 91 by the design's own count. The event bounds below put the
done flag at most at ``T + 534`` and the next ``frame_start`` at ``T + 544``, so 70 cycles is the
spare to rely on, and a host access that waits for the template (Memories) takes from it.

The stream reader and the FIFO hide the swap from the lanes: the reader finishes pushing a frame
while the 16-word FIFO still holds 38 core cycles of taps, and the next frame's first word
reaches the FIFO 14 cycles after the swap.

Tracking runs one path ahead. The sequencer starts the tracker on path ``p + 1`` when the
accumulator starts path ``p``, and on path 0 of the next frame at the start of the frame's last
slot, so tracking latency never falls between a swap and the first template read. The minimum of
four slots holds path 0 of the next frame back to 96 cycles after ``frame_start`` at 1 to 3 paths,
for the commit latency below, and leaves path 0's cache entry alone until its last tap has left S0.
The tracker, the broadcast register, the element's input register, the projector and the cache
write take 28 cycles, within the 32 of one path. Path 0 of the first frame after ``run`` is
tracked before the first ``frame_start``.

Partition timing. Cycles below count from ``T``, the cycle in which the sequencer's
``frame_start`` register is high; the element's input register holds it in ``T + 1``.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Tracker request for path ``p + 1``, or for path 0 of the next frame in slot
       ``max(count, 4) - 1``
     - ``T + 32 p``
   * - Broadcast register holds path ``p + 1``
     - at most 16 cycles after its request
   * - Cache entry ``p + 1`` written in every element
     - at most 13 cycles after the broadcast register
   * - S0 of tap ``k`` of path ``p``
     - ``T + 2 + 32 p + k``
   * - ``frame_acc_done`` set
     - at most ``T + 22 + 32 count``, later only by a waiting host access
   * - First tracker request after ``run`` is set
     - 32 cycles before the first ``frame_start``

Start and stop. After a core reset the sequencer is idle until ``run`` is set, and every memory is
open to the host. On ``run`` it tracks path 0, then issues the first ``frame_start`` with
accumulate only. Each later ``frame_start`` has both jobs. When ``run`` is found clear at the
start of a frame's last slot, path 0 of the next frame is not tracked, the next ``frame_start``
has stream only, and after that frame has left the FIFOs the lanes stop and the sequencer is idle
again. Since the streaming buffer is cleared behind the reader, both buffers are then clear, the
FIFOs are empty, and every path has been advanced the same number of times. After a core reset both
frame buffers are cleared through port A (256 cycles) before the first accumulation, and a frame
that a lane reset cut off is still cleared behind the reader before its buffer is accumulated
again.

Commit latency. The tracker arms committed segments when it is requested for path 0 of the next
frame, at the start of the current frame's last slot, ``32 (max(count, 4) - 1)`` cycles after
``frame_start``: 96 cycles at 1 to 4 paths, 0.57 of a frame at 12 paths and 0.78 at 16. It arms each
filled slot that is finished (interface, "Segment queue"): since the slot was filled, the scanner
has moved or dropped the last entry of the slot's commit, or has stopped at a full slot. The segment
scanner keeps a mark on the last entry of every commit, set by the ``QUEUE_COMMIT`` write and
cleared when the scanner takes the entry, so it knows where each commit ends however many are
written while it is busy. A commit's entries are therefore armed together unless the scanner stops
inside the commit at a full slot, and a later commit or a run of dropped entries still being moved
at the arming holds back only its own entries. The frame
built with them is accumulated during the next frame period and leaves the lanes in the one after,
and a commit written just after an arming waits one more frame. From ``frame_start`` to FRAME at the
pins takes a further 13 ``lane_clk`` cycles (the swap, the first word's way through the FIFO behind
the older taps, the DDR register). When the FIFO is empty and the lanes start, in the first frame of
a run and the first frame after a lane reset, FRAME comes on the eighth or ninth ``lane_clk`` edge
after the ``frame_start`` that starts streaming the frame (150 to 170 ns): the first word is in the
FIFO 6 core cycles after it, and the lanes start 6 ``lane_clk`` edges later, through the FIFO's
synchronizer, the lane controller's start and the DDR register. A run streams its first frame from
its second ``frame_start``. With a frame of 614.4 core cycles, the worst case for a commit whose
dues have been reached, with at most one entry per active path, no earlier entry pending for them
and no entry committed before it still waiting in the queue, is

    ``(3 x 614.4 - 32 (max(count, 4) - 1)) / 2.4 + 13`` ``lane_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - ``PATH_COUNT`` of the frame whose arming the commit missed
     - Arming (cycles after ``frame_start``)
     - Worst latency (``lane_clk``)
     - Margin to 768
   * - 0 (acts as 1) to 4
     - 96
     - 741
     - 27
   * - 8
     - 224
     - 688
     - 80
   * - 12
     - 352
     - 634
     - 134
   * - 16 to 31 (act as 16)
     - 480
     - 581
     - 187

Releases 1.0 to 3.0 armed at the start of the last path, so 1 and 2 paths armed 0 and 32 cycles
after ``frame_start`` and reached about 781 and 768 cycles, and they armed nothing while the scanner
was busy, so a second commit just before an arming held the first back a whole frame. A commit
whose entries reach the core in the few cycles before an arming misses it, which adds at most about
3 ``lane_clk`` cycles to these figures. The bench's ``commit_latency_low_count`` run measures the
latency at 1, 2, 3 and 16 paths with a commit one cycle after the arming, and its workload measured
571 cycles at 16 paths (run 10), whose commits do not fall just after an arming. Its
``commit_behind_busy_scan`` run keeps the scanner busy across the arming with a later commit, at 4
and 16 paths.

Frame number. The frame number changes when the tracker starts path 0, at least 96 cycles after
``frame_start``, and FRAME reaches the pins about 31 core cycles (13 ``lane_clk`` cycles) after it,
so ``FRAME_COUNT`` read at FRAME gives the streamed frame's number plus one at every count, as long
as the read reaches the core within about 65 cycles of FRAME.

Path count changes. ``PATH_COUNT`` takes effect for the tracker and the elements at the next
``frame_start``, and for the scanner at once: an entry for a path at or above the count is dropped
when the scanner reaches it, and a scanner stopped at such an entry drops it as soon as the count is
written. Each ``frame_start`` empties the slots of the paths at or above its count. So no entry for
a removed path can hold the queue, and the active paths keep taking their entries. A slot that was
armed before a lowered count takes effect is emptied at that ``frame_start``, unapplied.

Occupancy at 16 paths
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 sets ``PATH_COUNT`` to 16. The path index is four bits inside the design, and at 16
paths every one of its values is a path:

- Path cache: 16 entries, one for each path index, all in use. Entry ``p + 1`` is written while the
  accumulator reads entry ``p``, and entry 0 of the next frame while it reads entry 15, by which
  time entry 0 of this frame was read 15 paths before. The element writes an entry only for a
  broadcast index below P, so the broadcast's fifth index bit selects no entry.
- State table: three words a path, words 0 to 47. Words 48 to 63 are read and written only by the
  host; the tracker never addresses them.
- Pending segment slots: 16, one for each path index. A queue entry's path field has five bits: an
  entry for paths 16 to 31 is dropped by the scanner (interface, "Segment queue"), as one for paths
  12 to 31 was at 12 paths.
- ``PATH_COUNT`` (register) holds five bits: 0 reads back and acts as 1, and 17 to 31 as 16. The
  sequencer samples it once, at ``frame_start``, and that count governs both its own tracker
  requests and the elements, so a write in mid-run takes effect at the next frame. Path 0 of a
  frame is requested before that frame's count is taken, which needs no count, since every count
  has a path 0. Lowering the count while segments are pending for the paths it removes is
  subject to the interface's host rule ("Segment queue").
- The accumulator captures a path's cache entry into its path register at the path's start. At
  one path, entry 0 is written for the next frame while the current path's last taps are issued,
  and those taps use the captured entry.
- Lane FIFO, frame buffers, template and segment queue: as in release 2.0, since the path count does
  not size them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Clock
     - Job
   * - ``axi_lite_slave``
     - cfg_clk
     - AXI4-Lite port, one transaction at a time, ``CONTROL`` and ``PATH_COUNT``
   * - ``config_bridge``
     - cfg / core
     - Toggle handshake into ``core_clk``, 64-bit holding registers, queue pointers' host side,
       arbitration of host access to the SRAMs and element requests
   * - ``path_tracker``
     - core_clk
     - State table and segment queue, scanner with its commit-end marks and pending slots, advance,
       two CORDICs, broadcast register
   * - ``frame_sequencer``
     - core_clk
     - Run and stop, frame start, swap, frame counter, element status
   * - ``lane_controller``
     - lane_clk
     - Starts and stops all four lanes on one ``lane_clk`` edge
   * - ``reset_controller``
     - all
     - One synchronizer per domain, cross-domain reset rules
   * - ``path_projector``
     - core_clk
     - Element delay and carrier phase, gain rotation by CORDIC
   * - ``path_cache``
     - core_clk
     - P entries of projected path parameters, one clock gate per entry
   * - ``tap_accumulator``
     - core_clk
     - Template read, complex multiply, read-modify-write into the frame buffer with forwarding
   * - ``stream_reader``
     - core_clk
     - Reads the streaming buffer into the lane FIFO and clears it behind itself
   * - ``lane_fifo``
     - core / lane
     - 16 words of 32 data bits and FRAME, Gray pointers, two-flop synchronizers
   * - ``ddr_output``
     - lane_clk
     - DDR data, FRAME and forwarded clock, straight to the pins
   * - ``host_port``
     - core_clk
     - Host access to the template SRAM and element status

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

One tap per core cycle. Every SRAM input comes from a register and every SRAM output is captured
by a register beside the macro, because the slow-corner access times (5.3 ns for the 2P 256x32,
6.4 ns for the 512x32 and 512x64) leave little else in the 8.33 ns cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Cache read, template and frame-buffer addresses
   * - S1
     - Template read, frame-buffer read on port B
   * - S2
     - Capture registers at both macros
   * - S3, S4
     - Complex multiply
   * - S5
     - Add to the buffer word, saturate
   * - S6
     - Frame-buffer write on port A

A read in S1 can miss the writes of the five taps ahead of it (S2 to S6). When consecutive paths
start 27 to 31 taps apart, the later path reads a shared tap 5 to 1 cycles after the earlier one.
The accumulator keeps the last five sums with their tap addresses, compares addresses in S1 to
S4, and gives S5 the youngest match in place of the read data. Distance 1 is the one-cycle loop
from the S5 register back into S5. A port B read that would meet the port A write of the same
address on the same edge (distance 5) is not issued, because the macro does not define that case
and the forwarded sum replaces the data anyway.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Instance
     - Macro
     - Level
     - Use
   * - State table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - top
     - Three words per path: 48 of the 64 words at 16 paths, room for 21
   * - Segment queue
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - top
     - Ring of motion segments
   * - Template
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - element
     - 16 fractional-delay phases of 32 complex taps
   * - Frame buffer 0, 1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - element
     - 256 taps of 16-bit I and Q, port A writes, port B reads

That is two at the top and three in each element, 14 in all. Each macro sits behind a wrapper that
holds the BIST inputs off, ties ``A_DLY`` and ``B_DLY`` high as the macro's datasheet requires, and
writes whole words. In release 2.0 every macro's clock goes through a clock-gate wrapper with a
test enable (Power), as the frame buffers' did from 1.0.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 8.333 ns
     - Top pin
   * - ``cfg_clk``
     - 16.667 ns
     - Top pin, generated divide-by-two of ``core_clk``, rising edges aligned
   * - ``lane_clk``
     - 20 ns
     - Top pin, asynchronous to both
   * - ``fwd_clk0`` to ``fwd_clk3``
     - 20 ns
     - Generated from ``lane_clk`` at each lane's output pin (``fwd_clk`` on the partition)

The modes are ``func``, ``shift`` and ``capture``, with every clock at 25 MHz from the tester in
both test modes (Test). There ``cfg_clk`` is a clock of its own, driven in phase with ``core_clk``,
since the clock block does not divide then.

At the top, ``core_clk``'s tree reaches into the partitions, so it arrives at the top's registers
about 3.0 ns after the pin (slow corner, release 3.1), while ``cfg_clk``'s own tree takes
under 1 ns. A chain of buffers in front of ``cfg_clk``'s tree brings its mean arrival to within 80 ps of
``core_clk``'s, so that the timed 2:1 paths need no large hold repair.

Crossings. ``cfg_clk`` and ``core_clk`` exchange data over timed paths. A request from cfg to
core is a toggle that the core side sees on one of its two edges per cfg cycle; the answer is a
toggle held until the next request, so every signal on these paths is held for at least one cfg
period. The asynchronous crossings are each ``lane_fifo`` (words qualified by Gray pointers
through two-flop synchronizers), the run request from ``core_clk`` to the lane controller and the
lane status back (two-flop synchronizers on levels, at the top), ``lane_error`` into each
element's status, and the raw reset inputs.

Resets. Each domain has one synchronizer with asynchronous assertion and synchronous release.
A reset that comes from another domain is asserted and released synchronously in the domain that
receives it, so a running domain never sees state change between its clock edges. The same holds
for the registers that launch onto the timed cfg-core paths: they are reset through their data
inputs by a synchronously asserted copy of their own domain's reset, so an asynchronous assertion
never reaches the other clock's registers inside its cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset signal
     - Made from
   * - core logic, ``core_clk``
     - ``core_rst_n``: asynchronous assertion, release through two flops
   * - cfg logic, ``cfg_clk``
     - ``cfg_rst_n``, likewise
   * - bridge core side, ``core_clk``
     - ``core_rst_n`` or ``cfg_rst_n``, both asserted synchronously; the outstanding-request flag
       takes the core reset only
   * - ``stream_rst_n``, ``core_clk``
     - core reset, or ``lane_rst_n`` synchronized into ``core_clk``
   * - element lane logic, ``lane_clk``
     - ``lane_rst_n`` (asynchronous assertion), or the core reset synchronized into ``lane_clk``
   * - lane controller, ``lane_clk``
     - as the element's lane logic

With 100 ns as the minimum length of a reset input, every synchronizer, even at ``lane_clk``, sees
at least four edges of the reset, and both sides of each FIFO are reset together after a core or
lane reset.

DDR stage and forwarded clocks
------------------------------

Each data and FRAME pin is the exclusive-or of a rising-edge register ``r`` and a falling-edge
register ``f`` (a rising-edge cell on the inverted clock). At the rising edge ``r <= I ^ f``, and
at the falling edge ``f <= Q ^ r``, so the pin shows I in the high half and Q in the low half. The
forwarded clock uses the same cells with I = 1 and Q = 0. No clock reaches a mux select or a gate
input on its way to a pin, because a clock used as data gets no common-path credit. Every pin is
driven by the same two kit cells behind the ``ddr_pin`` wrapper, an XNOR and an inverter, so that
synthesis cannot give data and forwarded clock different gates. The lane's registers sit at a fixed
pitch beside their pins and are clocked from the partition's ``lane_clk`` pin through a short
dedicated branch of three leaf buffers for each clock edge, since the kit's fanout limit of 8 rules
out a single leaf net.

The forwarded clock rises on ``lane_clk``'s rising edge and falls on its falling edge. Its
exclusive-or arcs are non-unate, so the top constrains the sense of each partition's ``fwd_clk``
pin; without it the timer derives a rising forwarded edge from a falling ``lane_clk`` edge and the
shared ``lane_clk`` spine gets no common-path credit.

Lane window budget. At the top the partition is timed by its Liberty view, where each path from
the ``lane_clk`` pin to a lane pin is one arc, derated 5% as a whole. With ``A`` the longest arc,
``M`` the rise and fall mismatch of the output path and ``S`` the mismatch between a lane's arcs
and top-level stubs, the window needs ``0.1 A + M + S`` within 200 ps (250 ps less 50 ps of
uncertainty). The first shares (``A`` 1.0 ns, ``M`` 60 ps, ``S`` 40 ps, at the partition's own
60 fF pin load) were set before the cells were known.

The shares are now derived from the cell study (``make lane-cells``) at the load that the top
presents. Each partition lane pin drives a 4 fF stub and the top's lane buffer, 14 fF in all at
the slow corner (the top's extraction, run 05), so the partition's figures are taken at 20 fF:

- ``A``: the ``lane_clk`` pin and its leaf take about 0.2 ns, the scan register 0.35 ns, the XNOR
  0.17 ns and the inverter 0.12 ns into 20 fF, so ``A`` is held to 0.9 ns, 90 ps of the window.
- ``M``: the register's two output edges and the XNOR's two input senses differ by about 65 ps
  with either of the kit's exclusive-or gates, and the inverter adds about 15 ps at 20 fF, so
  ``M`` is held to 80 ps.
- The top's buffer takes about 20 ps: a tenth of its 0.15 ns into the 60 fF pin, and 4 ps between
  its rising and falling delays (run 05, slow corner).
- ``S`` takes the remaining 10 ps, which the fixed places of the lane cells allow.

Measured on the routed partition at 20 fF (run 05, slow corner) ``A`` is 0.894 ns, ``M`` 100 ps
and ``S`` 8 ps, so ``M`` is 20 ps over its share and the sum is 197 ps against 180 ps. Two other
changes were tried and undone: leaves of ``buf_16`` and ``inv_4`` load the ``lane_clk`` pin more
(``A`` 1.06 ns, ``M`` 118 ps), and ``sdfrbpq_1`` registers give ``M`` 116 ps. Of the kit's cells
the chosen ones leave the widest window at the top, so the remaining 20 ps stand as an open item,
and the top's window, which the budget protects, is met at both corners.

Each lane pin of the top has its own buffer in the first row above it, a ``buf_8``, and its delay
counts into the window with the partition's arc. Of the buffers and inverter pairs of the kit, it
is the one whose rising and falling delays into the 60 fF pin load match best at both corners
(``make lane-cells``).

The forwarded clocks carry 50 ps of setup and hold uncertainty, not ``lane_clk``'s 400 ps, because
data and forwarded clock leave on the same ``lane_clk`` edge and share its jitter, so the +/-250 ps
is a skew at the pins.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup uncertainty
     - ``core_clk`` 250 ps, ``cfg_clk`` 500 ps, ``lane_clk`` 400 ps, forwarded clocks 50 ps; hold
       50 ps everywhere
   * - AXI4-Lite
     - Input and output delay 7.5 ns against ``cfg_clk``, so 9.17 ns inside
   * - Lane pins
     - Data and FRAME within +/-250 ps of ``fwd_clkN`` at both edges
   * - Forwarded clocks
     - ``fwd_clk0..3`` within 0.8 ns of one another at the pins
   * - ``core_clk``
     - Insertion at most 5.1 ns from the top pin, skew at most 0.7 ns over all levels
   * - ``lane_clk``
     - Insertion at most 4.6 ns
   * - Broadcast
     - One core cycle from the tracker's register to each partition's input register
   * - Utilization
     - 52% in the partition, 50% at the top, on the routed database
   * - Lane arc at the top
     - ``0.1 A + M + S`` at most 180 ps at the partition's pin under 20 fF, ``A`` at most 0.9 ns,
       ``M`` at most 80 ps, ``S`` at most 10 ps, and 20 ps for the top's lane buffer
   * - Static IR drop
     - 1.5% in the partition and 1.5% at the top, 3% per rail in all
   * - SRAM inputs
     - Hold repaired at the slow and the fast corner (about 1.0 and 0.4 ns of macro hold)

Power
-----

Release 1.1 draws 92.5 mW on the workload at the typical corner: 19.4 mW in each partition and
14.9 mW in the top's own cells (run 08). Nearly all of it is the clock. A register costs 4.2 to
6 uW at ``core_clk`` whatever its data does (about 2.3 uW at ``cfg_clk``), and the registers take
61% of a partition and 58% of the top's own power, the clock tree another 24% and 33%. Most of
those registers belong to banks that hold their value for most of a frame: pipelines that carry
one path every 40 or so cycles, the FIFO entries, input registers that load on a valid bit. The
plan for release 2.0 stops the clock of such a bank while it has nothing to load, and builds a
cheaper tree. The function does not change.

Clock gating
~~~~~~~~~~~~

Each bank gets one clock-gate wrapper (``clock_gate``, the kit's latch-based gate with a test
enable), placed at the centre of its registers. The gate's enable is the bank's existing load
enable: a write strobe, a valid bit or an issue signal that the bank's ``if`` already used, or,
for a pipeline stage that loaded every cycle, the valid bit of the stage before it. Every enable
is a register output or a few gates from registers of the same clock, and the element's input
gates take the top's valid registers through the partition's pins. No enable comes from a register
behind its own gate, so a closed gate can always open again, and the valid and control registers
themselves stay on the free clock. No register with a reset through its data input sits behind a
gate: those of the bridge and the AXI4-Lite slave, which take the other domain's synchronized
reset so, stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Bank
     - Registers
     - Enable
     - Today
   * - Element input, broadcast
     - ``bcast_*_q`` (94)
     - ``bcast_valid`` pin
     - every cycle
   * - Element input, host
     - ``host_*_q`` (44)
     - ``host_valid`` pin
     - every cycle
   * - Projector offset, delay
     - two stages (79, 62)
     - ``broadcast_valid``, ``offset_valid``
     - every cycle
   * - CORDIC stage k, k = 0 to 8
     - ``x``, ``y``, ``z`` of stage k (58), in the projector with the entry fields beside it (18)
     - ``in_valid`` (k = 0), else ``valid[k-1]``
     - every cycle
   * - Lane FIFO entry n, n = 0 to 15
     - ``memory[n]`` (33)
     - ``write_enable`` and ``write_pointer[3:0] == n``
     - ``write_enable`` mux
   * - Accumulator pipeline
     - S1 to S6 addresses, products, old words, sums, sum history (about 420)
     - ``running`` or any ``sN_busy``
     - every cycle
   * - Accumulator path and gain
     - path register (44), gain register (32)
     - ``load_path``, ``s2_first``
     - mux
   * - Host port request and answer
     - 44, 33
     - ``request_valid``; status access or ``flight[3]``
     - mux
   * - Template inputs
     - address and write data (41)
     - accumulator or host select
     - every cycle
   * - Tracker CORDIC stages, two CORDICs
     - 9 banks each, as in the projector
     - as in the projector
     - every cycle
   * - Tracker fields
     - path, payload, pass delay, pass fields, broadcast register (about 210)
     - ``track_request``, ``pass_stage[1]``, ``pass_stage[3]``, ``pass_stage[5]``,
       ``directions_valid``
     - mux
   * - State table and queue inputs, scanner fill
     - addresses and write data (70, 73), fill (68: stall path, fill path, segment)
     - tracker turn or host issue, scan or host issue, ``entry_valid`` (the scanner's stage-2
       valid, a free register)
     - mux or every cycle
   * - Path cache entries, segment slots
     - P of 45, P of 59 (16 each from 3.0)
     - one-hot write
     - gated in 1.0

The SRAMs follow the frame buffers, whose clocks were gated in 1.0. Each macro's clock goes through
a gate opened by its own registered select, so that a macro sees a clock edge only when it reads
or writes, and a read is issued only when its data is used: the template for a tap that is written
or a host access, the state table for a tracker turn or a host access, the queue for a scan step
or a host access.

Left free, with their reasons:

- The DDR output registers, the FIFO pointers and synchronizers, the resets and every valid and
  state register: the lane window and the crossings are timed on the free clock, and a gate in
  front of a synchronizer would hide a change.
- The capture registers behind the SRAMs (template, frame buffers, state table, queue). Their
  enable would be the select of the cycle before, a register that does not exist. They hold 96
  bits in each partition and 128 at the top.
- The lane side of the FIFO and every other register at ``lane_clk``, and banks under about 16
  bits.

Why the function holds. A bank that had a load enable loads on the same edges as before, so its
registers hold the same values in every cycle. A bank that loaded every cycle now holds its value
while its valid bit is low. No reader uses such a value then: each consumer takes the data only
with its valid bit (the cache write, the broadcast register, the accumulator's write and its
forwarding, which matches only stages whose write bit is set), so the outputs and every register
that a reader sees are the same in every cycle. The sum history and the address shift registers
move on every cycle of a frame's accumulation, so each forwarded sum is still the sum of the tap
that many cycles before. Equivalence of the RTL to each netlist shows only that synthesis and
layout kept the gated RTL. That gating changes nothing at the pins is shown by a trace comparison:
every run of the held testbench on 2.0's RTL and on 1.1's (with 2.0's revision), with every port of
the top compared at each change.

Test. From release 3.2 the gate's test enable is ``scan_en``, so a gate is open in shift and
follows its functional enable in capture (Test). Releases 2.0 to 3.1 took ``test_mode``, which kept
every gate open in capture too, so capture never observed a functional enable. In ``func`` the test
enable is held at 0 by case analysis.

Resets. Every register with a reset keeps its asynchronous reset, which acts whatever the gate does.
A reset sets the valid and strobe registers to 0, so each gate closes within half a cycle of the
clock's return. Registers without a reset hold unknown values until their first load, as before for
the banks with a load enable. For the banks that loaded every cycle this is new, and the four-state
check shows that no control output is unknown after reset.

Timing. The gate's latch takes the enable while the clock is low, so the enable must settle before
the clock rises at the gate: the clock-gating check. A gate sits above its bank's own subtree. A
bank of up to 8 registers hangs on the gate directly, one of up to 64 a buffer level lower, and the
larger banks (the accumulator pipeline, the tracker fields, the element inputs) two levels lower, so
the gate sees the edge 0.1 to 0.8 ns before the registers that launch its enable, which shortens
that path by as much. The enables come from one register and at most a comparator or an OR of
seven bits, so they stay under 2 ns against 8.3. The element's input gates take their enable from
the ``bcast_valid`` and ``host_valid`` pins, so the broadcast's budget of one core cycle now ends
at those gates: the partition times the pin to the gate against its input budget, and its timing
view carries the check to the top. The registers behind a gate see the edge later by the gate's
delay unless the tree balances it, so paths from free into gated registers need more hold and paths
the other way more setup. The tree builder balances each gated branch against the free leaves, the
flow repairs hold, and sign-off judges both at every corner.

Clock tree
~~~~~~~~~~

The library's fanout limit of 8 binds the tree's leaves too, so each leaf drives up to 8 sinks, and
a gate with more registers than that has its own subtree. Gates are nodes of the tree: the builder
balances the branch below each gate against the free leaves, to the same skew bound as the rest of
the clock. At the top, the buffers in front of ``cfg_clk``'s tree are inserted until its mean
arrival matches ``core_clk``'s, so the chain follows 2.0's tree rather than 1.1's. In 1.1's tree
the leaves carried 7.5 registers on average and 297 of the partition's 399 leaves were full, so the
fanout limit already bound. Shorter buffer lists and bounds on the cluster diameter gave no cheaper
tree (at most 6% of its area, and the top's lane registers then missed hold), so 2.0 keeps 1.1's
settings: leaves of 8, every buffer and inverter size, and no diameter bound (each level's setup).
The saving in the tree comes from the gates, below which the tree runs only when its bank loads.

Budget
~~~~~~

The specification's goal for release 2.0 is a power on the workload 35% below release 1.1: at most
12.5 mW a partition and 60.0 mW for the top with its four partitions, with 1.1's settings (``func``
mode, the same workload window, typical corner). The figures are estimates, since the activity
comes from a simulation without delays and the SRAMs' power from the kit's typical Liberty.

Each unit's 2.0 budget below started from its 1.1 figure (run 08) and scaled the gated banks'
register and tree power by their enable duty on the workload: about 1% for the CORDICs, projector
stages, element inputs and tracker fields, 1.4% for each FIFO entry, 34% for the accumulator's
pipeline. Units with no new gate kept their 1.1 figure. The rest was held as reserve for the gates'
own power, the subtrees below them and hold repair.

Release 3.0 keeps 2.0's goals, 12.5 mW and 60.0 mW, and its ``[power]`` settings. Its estimate
starts from run 09's figures of 2.0 and scales each gated bank's register and SRAM power by its
enable duty at 16 paths over its duty at 12, both from ``make enable-duty`` on the workload: 1.05%
to 1.36% for the per-path banks (CORDIC and projector stages, element inputs, tracker fields),
34.0% to 43.9% for the accumulator's pipeline, 27.1% to 37.4% for the template, 36% to 41% for the
frame buffers' clocks and 6.4% to 8.3% for the state table. The projector's, the accumulator's and
the template's logic scale by the same ratios, and the four new cache entries and pending slots add
their banks at an entry's power. Free-running registers and the tree above the gates keep their
figures. The narrower CORDIC registers are not counted, so the estimate leans high.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.1
     - 2.0 budget
     - 2.0 (run 09)
     - 3.0 estimate
     - 3.0 budget
   * - Projector with its CORDIC
     - 4.45
     - 1.0
     - 0.31
     - 0.38
     - 0.5
   * - Accumulator
     - 4.05
     - 2.6
     - 2.54
     - 3.11
     - 3.3
   * - Lane FIFO
     - 3.46
     - 1.0
     - 0.62
     - 0.62
     - 0.7
   * - Template port and SRAM
     - 1.79
     - 1.4
     - 0.74
     - 0.91
     - 1.0
   * - Frame buffers
     - 1.43
     - 1.43
     - 1.57
     - 1.63
     - 1.7
   * - Element inputs and host port
     - 1.12
     - 0.25
     - 0.12
     - 0.12
     - 0.2
   * - DDR output, stream reader, cache, synchronizer
     - 0.45
     - 0.45
     - 0.47
     - 0.48
     - 0.5
   * - Shared tree and logic
     - 2.64
     - 2.1
     - 1.10
     - 1.12
     - 1.3
   * - Reserve
     -
     - 2.27
     -
     -
     - 3.3
   * - Partition
     - 19.39
     - 12.5
     - 7.49
     - 8.37
     - 12.5
   * - Tracker's two CORDICs
     - 5.67
     - 0.8
     - 0.40
     - 0.45
     - 0.6
   * - Tracker, without CORDICs and scanner
     - 2.42
     - 1.4
     - 0.94
     - 1.05
     - 1.2
   * - Scanner and queue
     - 1.41
     - 0.7
     - 0.72
     - 0.72
     - 0.8
   * - Bridge, AXI4-Lite slave, sequencer, lanes, resets, ports
     - 1.86
     - 1.86
     - 1.85
     - 1.88
     - 1.9
   * - Shared tree and logic, tree stubs at the partitions
     - 3.52
     - 2.97
     - 2.31
     - 2.31
     - 2.5
   * - Reserve
     -
     - 2.27
     -
     -
     - 3.0
   * - Top's own cells
     - 14.88
     - 10.0
     - 6.23
     - 6.41
     - 10.0
   * - Top with four partitions
     - 92.45
     - 60.0
     - 36.17
     - 39.9
     - 60.0

Test
----

Scan is full: every flip-flop but the spare cells' is a mux-scan flop (``sg13g2_sdfrbpq``,
``sg13g2_sdfrbp``) whose scan input ``SCD`` is selected by ``scan_en``. The tester drives
``core_clk``, ``cfg_clk`` and ``lane_clk`` at 25 MHz in both test modes.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional clocks.
   * - ``shift``
     - 1
     - 1
     - All three test clocks pulse in every cycle.
   * - ``capture``
     - 1
     - Falls after the last shift pulse, rises after the capture pulse, each time while the clocks
       are low
     - One pulse of ``core_clk`` and ``cfg_clk`` together, or one pulse of ``lane_clk`` alone.

What the test pins control:

- ``scan_en`` selects ``SCD`` at every scan flop and is the test enable of every clock gate, 54 in
  each partition and 62 at the top (278 in all, counted in the synthesized netlists). A gate is open
  in shift, so every register shifts on every clock edge, and in capture it passes the capture pulse
  only when its functional enable is high. The gate cell, ``sg13g2_slgcp_1``, adds the test enable
  to the functional enable ahead of its latch, which is open while the clock is low.
- ``test_mode`` bypasses the top's reset synchronizers. The core, cfg and lane resets, and the
  stream and element lane resets that the reset table derives from them, then follow their pins
  directly (``core_rst_n`` for the core and stream resets, ``lane_rst_n`` for the lane resets), so
  the tester sets and releases reset on its own clock. It selects no clock and touches no SRAM
  control, and nothing in the partition reads it.
- The resets are held high through shift and capture, and only the tester may drive them while
  ``test_mode`` is high. A reset pin that falls during shift clears every register of its resets'
  domains and so the chains' contents. The resets are timed as inputs in both test modes (recovery
  and removal against the test clocks).

Releases 2.0 to 3.1 took ``test_mode`` as every gate's test enable, and the plan asked for gates
that are transparent in capture as well. We withdraw that rule. Capture then clocked every
register whatever its gate's enable, so no capture observed an enable: a gate whose enable is stuck
at 0 (FIFO entry 5's, or any of the 262) passed scan test (design review, PR-1), and so did one
stuck at 1. With ``scan_en``, a gated bank loads in capture exactly when its enable is high, so
either fault shows in the unloaded bank once a pattern sets the enable the other way and the bank's
inputs differ from its contents. The cost is timing: ``scan_en`` now reaches every gate as well as
every flop, and a gate's enable must settle before the capture edge, as in function. The
``capture`` mode times both.

Test procedure
~~~~~~~~~~~~~~

The tester cycle is 40 ns. Each clock pulse is high for the first 20 ns and the clocks rest low
between pulses. Budgets count from each clock's mean arrival at its registers, which lies about
3.0 ns after the pin for ``core_clk`` and ``cfg_clk`` and 2.0 ns for ``lane_clk`` at the slow
corner (flat).

#. Load: ``test_mode`` 1, resets high, ``scan_en`` 1, and 1,996 cycles with all three clocks. The
   odd chains take ``scan_in`` on the rising edge and the even chains on the falling edge, since
   they start with falling-edge registers. ``scan_out`` is valid 16 ns after the rising edge and is
   strobed before the next one. The unload of one pattern runs with the load of the next.
#. After the falling edge of the last shift pulse, within 0.5 to 8 ns, ``scan_en`` falls.
#. Capture: one pulse of ``core_clk`` and ``cfg_clk`` together, or one pulse of ``lane_clk`` alone.
   The falling-edge registers capture on the falling edge of a ``lane_clk`` pulse.
#. After the falling edge of the capture pulse, within 0.5 to 8 ns, ``scan_en`` rises, and the next
   load begins.

Since ``scan_en`` moves only while the clocks are low, the falling-edge registers take their last
scan bit on the last shift pulse and capture on the capture pulse, and no gate sees it change
while its clock is high. In a ``core_clk`` capture the registers beside each SRAM are masked at
unload (below); in a ``lane_clk`` capture the ``core_clk`` and ``cfg_clk`` registers keep their
loaded bits. The tester drives every input of the block in test. In the chip the clock block must
pass the tester's clock to ``cfg_clk`` undivided while ``test_mode`` is high, its rising edges
aligned with ``core_clk``'s at the block pins as in function, and the AXI4-Lite inputs must hold
values that the chip's patterns know.

Chains
~~~~~~

The top has eight chains on its eight scan pin pairs, and each partition four on its own. Each top
chain runs through two chains of one partition, joined in the top's RTL, and then through an eighth
of the top's own registers, which the layout flow inserts between the partition's last chain and the
``scan_out`` pin. The partition's chains and the top's registers are split by register count, and
where they don't divide evenly the last chains take one more, since the even top chains carry the
longer partition chain. Every top chain holds 1,994 to 1,996 registers against a mean of 1,994.9.

.. csv-table:: Scan chains in order, from each chain's ``scan_in`` pin (registers counted in the
   layout of release 3.3; the chain check holds the built chains to this table)
   :file: scan_chains.csv
   :header-rows: 1

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 3.1
     - Release 3.2
     - Release 3.3
   * - Top chains (registers)
     - 2,662, 142, 245, 72 and four of 3,081
     - 1,931, 1,930, 1,931, 1,930, 1,931, 1,930, 1,931, 1,931
     - 1,995, 1,994, 1,995, 1,994, 1,995, 1,995, 1,996, 1,995
   * - Partition chains
     - 1,541, 1,540, 58, 18
     - 789, 789, 789, 790
     - 789, 789, 789, 790
   * - Shift cycles per pattern
     - 3,081
     - 1,931
     - 1,996
   * - Lockup latches
     - none
     - one in each partition, two at the top
     - one in each partition, two at the top

Rules for the order:

- Every register of one chain segment has the same clock and edge. Where a chain passes to another
  clock, a lockup latch follows the last register of the segment: an ``sg13g2_dllrq_1`` on that
  register's clock (``GATE_N``), open while the clock is low, with its reset tied high. The
  latch holds the bit that the register had before the rising edge for the high half of the cycle,
  so the next register, whatever its tree's arrival, takes that bit with half a period of hold. It
  adds no shift cycle. The latches are inserted at placement, before the clock tree is built, so
  the tree builder hangs each on a leaf like any sink, and the step from the register to its latch
  is timed in shift like any other.
- Hold needs the latch in the partition's chain 3, where it passes from ``lane_clk`` to
  ``core_clk``. There ``lane_clk``'s tree arrives about 0.6 ns after the pin and ``core_clk``'s about
  1.4 ns (slow corner; at the top, flat, 2.0 and 3.0 ns), so a direct step would lose its bit to the
  next register by about the difference less one clock-to-output. At the top, chain 6 passes from
  ``core_clk`` to ``lane_clk``, whose registers take the bit earlier, so hold is met without a latch.
  Chain 7 passes from ``core_clk`` to ``cfg_clk``, whose tree is matched to ``core_clk``'s only to
  within 80 ps, so a given pair can capture later than the launch. The latch gives both steps half
  a period whatever skew the tester or the trees put between the clocks.
- A falling-edge segment comes first. The partition's 18 falling-edge ``lane_clk`` registers head
  its chain 3, right after its ``scan_in[3]`` pin, and so head the even top chains. A rising-edge
  register after a falling one takes the bit half a period after it was launched, so each register
  shifts once per cycle. A falling-edge register after a rising one would take the bit that the
  rising register took half a period before, and the rising register's old bit would be lost: the
  chain would be one short. A latch does not mend it, since it opens on the very edge at which the
  falling-edge register samples. The flow stops on such a step and the chain check fails it.
- No segment that ends at a latch or a pin ends on a synchronizer's first stage or on one of the
  partition's lane pin registers, so no latch joins the lane pins' clock branch and the pin nets
  keep their loads (DDR stage and forwarded clocks).
- Segments follow placement. In the partition each clock's registers are taken in serpentine order
  over rows of 40 um and split in that order, so chain 3's ``core_clk`` part ends in the north rows
  beside the scan pins. At the top the ``core_clk`` registers are taken over columns of 60 um from
  west to east and split in chain order, so the chains through the western partitions take the
  western part of the tracker's registers. The lane
  controller's registers end chain 6 and the AXI4-Lite slave's ``cfg_clk`` registers, at the east
  end, end chain 7.

Timing in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~

``shift`` holds ``test_mode`` and ``scan_en`` at 1 and times the three test clocks as one clock
family. Every step of every chain, through the lockup latches and across the partition pins, is
timed for setup and hold. The paths from ``lane_clk`` registers and ``lane_rst_n`` into ``D``
inputs of ``core_clk`` and ``cfg_clk`` registers, whose trees arrive later, carry no hold check in
this mode, and are still timed for setup. The exception rests on the cell: a scan flop's next
state is ``SCD`` whenever ``SCE`` is 1 (the kit's Liberty function of ``sg13g2_sdfrbpq`` and
``sg13g2_sdfrbp``), every scan flop's ``SCE`` is ``scan_en`` (the flow connects it at the swap,
and the shift simulation moves a pattern through every flop with ``scan_en`` at 1), and ``shift``
holds ``scan_en`` at 1. So in
shift no value on ``D`` reaches any register, and a hold miss there changes nothing.

``capture`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, with an input delay of 0.5 to
8 ns after each test clock's falling edge. It times:

- ``scan_en`` to every flop's ``SCE`` and every gate's test enable, on both transitions: falling
  before the capture pulse (setup) and rising after it (hold);
- every gate's enable check, functional enable and test enable together;
- every capture path within ``core_clk`` and ``cfg_clk`` (one phase, as in shift) and within
  ``lane_clk``.

A capture pulses ``core_clk`` and ``cfg_clk``, or ``lane_clk``, never both. A path between
``lane_clk`` and the other two is therefore launched at the last shift edge and taken at the other
clock's capture pulse at least one tester cycle later. It has no hold race, so ``capture`` drops
hold between these clocks and bounds their paths to the 40 ns cycle, the one exception that the
procedure needs.

``scan_en``'s tree is built by the layout flow to reach every load within 4 ns of its pin at each
level, so a change reaches the partitions' registers well inside the 12 ns left before the next
rising edge.

What capture does not observe:

- The SRAM arrays, and the registers beside each SRAM that capture its output, 96 bits in each
  partition and 128 at the top: the macros' contents are unknown, so those bits are masked at
  unload. The paths into the SRAMs' inputs end in the macros, and the 14 SRAMs' clock gates are
  not observed either. The macros' own test is functional: the host writes and reads the template,
  state table and queue, and the frame buffers' sums reach the lane pins. A macro gate with its
  enable stuck at 0 fails those tests (a planted fault at each level must fail the bench); one
  stuck at 1 changes no function and only costs power.
- In shift every macro is clocked on every cycle with shifted controls, so it reads and writes at
  random, and a two-port macro can see a read and a write of one address on one edge. The data is
  lost and the outputs are masked.
- The reset paths: no pattern asserts a reset, so a reset pin, net or multiplexer stuck inactive,
  and the synchronizers' functional paths that ``test_mode`` bypasses, are not tested by scan.
- The lockup latches and the scan path itself, which the shift test covers.
- The output pins, unless the tester strobes them after a capture.
- Delay faults: capture runs at 25 MHz and tests for stuck-at faults only.

Floorplan
---------

The outlines are sized to the specification's utilization, which is the figure an outline is
sized to and not only a ceiling. Run 04 put the partition's cells and SRAMs at 630,500 um2 after
tree, repair and scan (358,250 um2 of cells and 272,250 um2 of SRAMs), and the top's own at
564,600 um2 (364,000 um2 of cells and 200,600 um2 of SRAMs).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Utilization from run 04's areas
     - Goal on die area (um2)
   * - ``aoa_element``
     - 1,120 x 1,120
     - 1,254,400
     - 1,110 x 1,110
     - 51.2% (limit 52%)
     - 1,270,000
   * - ``aoa_emulator``
     - 4,780 x 2,390
     - 11,424,200
     - 4,770 x 2,380
     - 49.2% (limit 50%), the partitions counted at their outline
     - 11,450,000

Both cores have a 5 um margin, which holds the pins and their access. The top stays twice as wide
as tall. Its row takes 4 x 1,120 + 3 x 40 = 4,600 um, which leaves 170 um of the core at the east
end.

Partition
~~~~~~~~~

The frame buffers (702.83 x 136.97 um) and the template SRAM (416.64 x 191.34 um) together are
1,119.5 um wide, more than the 1,110 um core, so they cannot share a band. The SRAMs' pins are all
on one long edge, and their obstructions cover Metal1 to Metal4, so a signal can cross an SRAM
only east to west on Metal5 and can turn north or south only beside it. The arrangement follows
the data flow from the north edge down, with every SRAM against the west edge, so that the east
column beside them is one free passage from the south part to the north edge:

- The template SRAM sits in the north-west corner with its pins facing south. Its 77 connected
  pins and four shared tie nets (81 nets) run east in the 40 um gap above frame buffer 0 (95
  tracks each on Metal3 and Metal5) to the template port beside the host port. Frame buffer 0
  has no pins on its north edge, so its halo there is only 2 um, and three rows in the gap hold
  the template's drivers and capture registers by its pins.
- The north edge east of the template (about 670 um) takes the broadcast, frame, host and test
  ports, straight over the east column, so that no port's wire has to pass an SRAM.
- Frame buffer 0 sits under the template with its pins facing south. Frame buffer 1 sits 170 um
  below it, mirrored so that its pins face north. The accumulator, the buffers' own input and
  capture registers and the stream reader fill the channel between them, about 60,000 um2 in the
  84,000 um2 of rows left after the halos. The channel opens east into the east column, where the
  path cache and the projector feed the multiplier.
- The south part (about 410 um of rows, the whole width) holds the lane FIFO and the rest of the
  projector and path cache. The DDR stage sits at the south edge beside the lane pins, from 35% of
  the width, with the ``lane_clk`` pin among them.
- Macros keep the orientations R0 and MX, flush with the west edge, with 25 um halos except on
  frame buffer 0's north edge.

A first trial with the template in the north-east corner left the north pins over a band that
reached the rest of the partition only through the gap where the template and frame buffer 0
overlap by 10 um in x, about 200 nets through 118 tracks. At global route the projector's
pipeline filled that band and the gap overflowed. With the template in the north-west corner and
the rows under it, the router reported 2 gcell edges over their adjusted capacity by 2 tracks, all
with free tracks, against 56 edges and 62 tracks in run 04 (run 05).

Area at 16 paths
~~~~~~~~~~~~~~~~

Release 3.0 keeps 2.0's outline, so the four more paths must fit under the 52% of the partition's
core. The utilization check takes the core as the box round the placed rows, 1,109 x 1,104 um or
1,224,379 um2 (the 1,110 um core less the rows' snapping to the site grid), so the limit is
636,677 um2. Placed area of each unit on the routed database (``make
area-report``; SRAMs counted with their unit, fill left out as the utilization check leaves it):

.. list-table::
   :header-rows: 1

   * - Unit (um2)
     - 2.0 (run 09)
     - 3.0, 2.0's CORDIC
     - 3.0 as built
     - 3.0 budget
   * - Frame buffers with their two SRAMs
     - 212,989
     - 212,755
     - 212,796
     - 213,500
   * - Template port with its SRAM
     - 87,685
     - 88,188
     - 87,986
     - 88,500
   * - Projector with its CORDIC
     - 109,775
     - 109,552
     - 93,962
     - 95,500
   * - Accumulator
     - 87,975
     - 89,336
     - 89,521
     - 90,500
   * - Path cache
     - 38,739
     - 51,611
     - 51,565
     - 52,000
   * - Lane FIFO
     - 42,078
     - 41,918
     - 42,780
     - 43,000
   * - DDR output
     - 9,888
     - 9,852
     - 9,896
     - 10,000
   * - Element inputs, host port, stream reader, synchronizer
     - 19,594
     - 19,676
     - 19,526
     - 20,000
   * - Shared tree and logic, port buffers, antenna cells
     - 13,004
     - 12,539
     - 12,592
     - 13,000
   * - Spare cells (12 clusters)
     - 3,810
     - 3,810
     - 3,810
     - 3,810
   * - Reserve
     -
     -
     -
     - 6,867
   * - Partition
     - 625,537 (51.1%)
     - 639,237 (52.2%)
     - 624,434 (51.0%)
     - 636,677 (52.0%)

The middle column is the first route at 16 paths with nothing else changed: the four cache entries
(180 scan registers, 11,520 um2) and their enables and tree took the partition 1.1 points over
2.0 and 0.2 over the limit. Registers are 49 um2 before scan and 64 um2 after it, and a register
costs about 71 um2 once its share of tree and enable buffers is counted, so the area had to come
out of registers. The CORDIC's registers that its function never needs (Size) give back 15,600 um2
at the projector. The tree, repair and hold buffers were left as they are: the hold buffers all
drive SRAM inputs, which need about 1 ns of hold at the slow corner (Budgets), and the tree's
settings are 2.0's (Power, "Clock tree"). The columns come from trial routes before run 10; run 10
gives the figures of the signed-off layout.

Top
~~~

- The partitions stand in a row along the south edge, element 0 at the west end, 40 um apart
  (39.7 um once the origins are on the routing grid).
- A 50 um strip of rows under them carries the ``lane_clk`` spine and the lane pins' stubs. The
  spine runs from the ``lane_clk`` pin at the east end to the middle of the row, where it forks
  west and east, so that ``fwd_clk0..3`` stay within 0.8 ns of one another (424 ps at the slow
  corner, run 05). The top's own ``lane_clk`` registers hang from the fork.
- Every pin is on the south edge, placed from the pin-order file
  ``flow/aoa_emulator/pin_order.csv``. Each lane's pins stand under its partition's lane pins,
  and the AXI4-Lite, clock, reset and test pins follow east of lane 3 in that order, in the
  170 um east end and under element 3's east part.
- The segment queue and the state table sit 180 um over the row with their pins facing south,
  the state table centred over the partitions' north pins, which the broadcast reaches, and the
  segment queue over element 3, toward the AXI pins. The tracker, the broadcast registers and
  the AXI slave and bridge are placed between the two SRAMs and over the partitions' north
  edges, and the tracker reaches about 900 um over the row. The north half is left for routing.
- Run 04 put the SRAMs at the north edge, which pulled the tracker 1,000 um away from both the
  partitions' pins and the AXI pins.

Spare cells
~~~~~~~~~~~

A change after the base layers are frozen is built from spare cells that the base already holds.
Release 1.1 added them to release 1.0's routed layouts at both levels (ECO 1); release 2.0 places
the same clusters in a stage of its flow between detailed routing and the final database. In both,
no other cell moves: the spares take free sites, in place of fill.

- A cluster holds 21 cells for small logic changes and their tie cells: three ``inv_1``, one
  ``buf_1``, two each of ``nand2_1``, ``nor2_1``, ``and2_1``, ``nor2b_1`` and ``mux2_1``, one each
  of ``or2_1``, ``nand2b_1``, ``a21oi_1``, ``o21ai_1`` and ``xor2_1``, and two ``dfrbpq_1``, the
  register that the RTL maps to before scan. The two-input gates come first, because gating,
  clearing and enabling a register bus are the commonest changes. A cluster covers 318 um2.
- Every input is tied low through ``tielo`` cells, eight pins to a tie at most (the library's
  fanout limit), so a cluster has six ties. Outputs are left open. A register tied so sits in
  reset with its clock held low.
- The gates and ties are held by ``dont_touch``. The registers are left free, because a
  ``dont_touch`` register stops the clock tree builder in a later round. No spare joins a scan
  chain.
- Clusters stand on an even grid over the standard-cell area, and one more sits at the centre of
  the registers of each unit that changes most often: in the partition the host port, the
  projector, the stream reader and the accumulator's control, at the top the AXI4-Lite slave, the
  bridge, the sequencer and the tracker's control. A grid point with no free row within 60 um,
  over an SRAM or a partition, is left out.
- Spares keep 20 um from the lane group and every fixed cell, and a site from each clock tree
  cell.
- Names run ``spare_cN_CELL_K`` for cluster ``N``, with tie cells ``spare_cN_tie_K`` and tie nets
  ``spare_cN_low_K``, so that a query by name finds them.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Cells with ties
     - Share of 1.0's cells
     - Area (um2)
   * - ``aoa_element``
     - 3 x 3, 8 points kept
     - 12
     - 324
     - 1.6% of 19,864
     - 3,810
   * - ``aoa_emulator``
     - 5 x 2 over the rows above the partitions, 9 kept
     - 13
     - 351
     - 1.6% of 22,419
     - 4,128

The partition had about 7,300 um2 left under its 52% limit and the top about 79,000 um2 under its
50%, so both limits hold (run 06). A metal-only change maps each gate of a gate-level patch onto the
nearest unused spare of its cell, so the patch is written in the cells that the nearest clusters
hold. A cluster can clear at most about ten register bits (six with one gate each, the rest with a
gate and an inverter), so ECO 2's 16-bit clear took two clusters with a clear net each. The clusters
hold no tie-high: a constant 1 costs an inverter on a tie-low net. A spare register needs a clock
leaf with fanout to spare and a hold check, and once used it is a register outside the scan
chains.

Supply grid
-----------

Partitions use Metal1 rails, Metal5 straps (also across the SRAMs' Metal4 supply pins) and
TopMetal1 straps, which are their supply pins. Signals stay on Metal1 to Metal5. The top adds
TopMetal2 straps, joined to each partition's TopMetal1 and to its own lower grid.

Size
----

The estimates were about 16,000 cells per partition and 12,000 of the top's own, about 76,000 in
all, with ``PATH_COUNT`` (12 to 18 accepted) as the main lever. Releases 1.0 to 2.0 hold 12 paths,
the value whose first synthesis came nearest the estimate (run 02). Release 3.0 holds the 16 paths
that the specification plans: it is the derivative built for that count, in release 2.0's outline
and pins, and the count is set by that purpose, not by the size. The size follows from it and is
neither padded nor cut to meet the estimate.

First synthesis at the slow corner with registers kept as written (cells; the partition counted
once, the top's own cells without its partitions; units by instance name, with unnamed cells given
to the unit that their outputs reach, as ``make area-report`` gives them):

.. list-table::
   :header-rows: 1

   * - Level and unit
     - 2.0, 12 paths
     - 3.0, 16 paths, first synthesis
     - 3.0 as built (residual angle narrowed)
   * - ``aoa_element``
     - 15,031 (3,070 registers)
     - 15,343 (3,250)
     - 14,304 (3,157)
   * - of it ``u_path_projector``
     - 5,974
     - 5,994
     - 5,005
   * - of it ``u_tap_accumulator``
     - 5,681
     - 5,781
     - 5,751
   * - of it ``u_path_cache``
     - 617
     - 807
     - 805
   * - of it ``u_lane_fifo``, ``u_frame_buffers``, ``u_ddr_output``
     - 717, 369, 659
     - 712, 363, 673
     - 719, 361, 659
   * - of it the rest
     - 1,014
     - 1,013
     - 1,004
   * - ``aoa_emulator``'s own cells
     - 15,518 (2,738 registers)
     - 15,996 (2,982)
     - 14,055 (2,796)
   * - of it ``u_tracker`` without CORDICs and scanner
     - 2,855
     - 3,344
     - 3,345
   * - of it the two CORDICs
     - 5,107 and 5,093
     - 5,085 and 5,086
     - 4,124 and 4,109
   * - of it the scanner, bridge, AXI slave, sequencer
     - 440, 1,195, 433, 194
     - 443, 1,214, 435, 190
     - 448, 1,199, 438, 195
   * - Total, four partitions and the top
     - 75,642
     - 77,368
     - 71,271

Release 3.3 adds the segment scanner's 512 commit-end marks with two flags and 16 clock gates, so
the top's own cells are 16,874 synthesized (sign-off's count), 3,331 of them registers, and the
total is 74,078. Four more paths add 180 registers to the partition (four cache entries of 45) and
244 to the top (four pending slots of 59 bits with their full and armed flags). The partition's first layout at 16 paths came out at 52.2% of its core
on the routed database, over the 52% limit (Floorplan, "Area at 16 paths"). The area was taken back
where the design holds registers that its function never needs: the CORDIC stored ``y = 0`` in 20
registers at its first stage, and carried the residual angle ``z`` in 18 bits through every stage,
although after two iterations it lies within -4,836 to 4,835 and after fourteen within -2 to 1
(CORDIC). Each stage now keeps only the bits of ``z`` that can differ from its sign (15, 14, 12,
10, 8, 6, 4 and 2 after 0 to 14 iterations), and rebuilds the sign bits for the arithmetic, which
stays at 18 bits. This takes 93 registers and 960 to 990 cells out of each of the three CORDICs. The
rotation's result is the same for every input: ``make cordic-compare`` runs the rotator beside
release 2.0's for all 65,536 angles, and ``make trace-compare`` shows the whole core's pins equal
to 2.0's at 12 paths, once the reference is given 3.0's revision (the one value that ``INFO``
reads differently at the same count).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.1
     - ``FRAME_COUNT`` restarts from 0 at the first frame of each run, a run being one that
       ``CONTROL.run`` starts while the sequencer is idle. Release 1.0 counted on across runs and
       cleared the count only at a core reset. Segment due frames follow the same numbering.
     - The host relates ``FRAME_COUNT`` to the frames on the lanes, which start again with each
       run.
   * - 1.1
     - ``INFO[15:8]``, the design revision, reads 0x02 (0x01 in release 1.0).
     - The host can tell the releases apart.
   * - 2.0
     - ``INFO[15:8]`` reads 0x03. Release 1.1's change is part of the RTL, and clock gates stop the
       clocks of idle register banks and SRAMs (Power). Nothing else that the pins or registers
       show changes.
     - The host can tell the releases apart. 2.0 is a new base-layer release, built from its own
       sources, whose power on the workload is a third below 1.1's.
   * - 3.0
     - ``PATH_COUNT`` is 16, so ``INFO[7:0]`` reads 16 and a frame holds up to 16 paths;
       ``INFO[15:8]`` reads 0x04. The host also sees: ``PATH_COUNT`` resets to 16, so state words
       36 to 47 must be written before a run at the reset count; queue entries for paths 12 to 15
       are kept, no longer dropped; at the reset count the arming falls at 0.79 of the frame (0.58
       at 12), which shortens the commit latency. At any count up to 12 the pins are 2.0's (the
       trace comparison). The CORDICs keep fewer bits of the residual angle (Size), which changes
       no result. Outline, pins, SRAM placement, lane group and spare-cell plan are 2.0's.
     - The specification plans 16 active paths a frame; 3.0 is the derivative at that count that
       takes 2.0's place on the chip. The revision lets the host tell it from 2.0, whose
       ``INFO[7:0]`` reads 12.
   * - 3.1
     - ``INFO[15:8]`` reads 0x05. The host sees: a frame has at least four slots, so at 1 to 3
       paths path 0 of the next frame is tracked, the committed segments are armed and ``run`` is
       sampled 96 cycles after ``frame_start`` rather than at 0, 32 or 64, and the shortest frame
       is 129 cycles; ``FRAME_COUNT`` keeps its relation to FRAME at 1 and 2 paths; queue entries
       for paths at or above ``PATH_COUNT`` are dropped when the scanner reaches them, a scanner
       stopped at such an entry drops it when the count is written, and each ``frame_start``
       empties the slots of the paths at or above its count; an arming takes every slot whose
       commit has been moved whole, even while a later commit is being moved. The host rule on lowering ``PATH_COUNT``
       is withdrawn. At 4 paths and more, with no entry for a path above the count, the pins are
       3.0's (the trace comparison). Outline, pins, SRAM placement, lane group and the partition
       are 3.0's; the top's spare clusters gain a tie-high.
     - The specification's requirements ask every committed geometry at the pins within three
       frame periods, which 3.0 missed at 1 and 2 paths (design review, R3-1), and a lowered count
       stopped the queue for every path (R3-3).
   * - 3.2
     - ``INFO[15:8]`` reads 0x06. Every clock gate's test enable is ``scan_en`` rather than
       ``test_mode``, the chains are eight of 1,930 and 1,931 registers with lockup latches where
       they change clock, and a third mode, ``capture``, is timed (Test). Nothing that the pins show
       in functional mode changes (the trace comparison). Outline, pins, SRAM placement and spare
       cells are 3.1's.
     - Scan capture observed no gate's functional enable (PR-1), every pattern took 3,081 shift
       cycles against a mean chain of 1,931, and ``scan_en`` and the capture paths were timed in no
       mode.
   * - 3.3
     - ``INFO[15:8]`` reads 0x07. An arming takes every slot whose commit the scanner has moved
       whole, also while later commits keep it busy: the scanner marks the last entry of each
       commit. ``scan_out`` is timed against the documented 16 ns in ``shift`` and ``capture``. The
       top's chains grow by the 512 marks to 1,994 to 1,996 registers. Outline, pins, SRAM
       placement, spare cells and the partition are 3.2's.
     - A commit moved whole before an arming waited a frame when the scanner was still busy with a
       later commit, and missed three frame periods (R33-1). Sign-off checked ``scan_out`` at
       23.5 ns where the documents promise 16 (R33-2).

In release 1.1, ECO 1 was the base-layer change: it added the spare cells to 1.0's layouts. ECO 2
made both changes from those spares with metal and via masks alone, and the mask report showed every
base layer of ECO 2 equal to ECO 1's, with 1.0's RTL kept as it was and the change as a patch to it.
In release 2.0 the RTL holds the change directly, and the spare cells are a stage of the layout
flow. The interface states how dues behave across runs, since a segment left pending from one run
meets the next run's numbering.

Release 3.1 closes the two open points of 3.0's plan: the commit latency at 1 and 2 paths
(Frame timing) and the queue stopped by a lowered ``PATH_COUNT`` (design review, R3-1 and R3-3).
