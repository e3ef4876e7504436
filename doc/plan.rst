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
the following frame. The frame number starts at 0 after a core reset and goes up by one each
time the tracker starts path 0 of a new frame.

Direction terms. With ``a1 = azimuth + elevation`` and ``a2 = azimuth - elevation`` (16 bits),
two CORDIC rotations of the vector (9949, 0) give ``(x1, y1)`` and ``(x2, y2)``, and

- ``u = (y1 + y2) >>> 1``, ``v = (x1 + x2) >>> 1``, both 16 bits.

So ``u`` is about 16384 cos(elevation) sin(azimuth) and ``v`` about 16384 cos(elevation)
cos(azimuth), in Q1.14.

CORDIC
~~~~~~

``rotate(x0, angle)`` is the same in the tracker and the projector. Internal ``x`` and ``y`` are
20 bits, ``z`` is 18 bits.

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
     - At 12 paths
     - At 18 paths
   * - Prologue (cache read, S0)
     - 4
     - 4
     - 4
   * - Paths, 32 cycles each
     - 32 count
     - 384
     - 576
   * - Pipeline drain and done flag
     - 10
     - 10
     - 10
   * - Swap: done flags to the sequencer, ``frame_start`` back
     - 10
     - 10
     - 10
   * - Total against 614.4
     - 
     - 408
     - 600

The table is a bound. The design takes 32 count + 11 cycles from one ``frame_start`` to the next
when the lanes do not hold it back (395 at 12 paths), and the bench checks the period in that case.

The stream reader and the FIFO hide the swap from the lanes: the reader finishes pushing a frame
while the 16-word FIFO still holds 38 core cycles of taps, and the next frame's first word
reaches the FIFO 14 cycles after the swap.

Tracking runs one path ahead. The sequencer starts the tracker on path ``p + 1`` when the
accumulator starts path ``p``, and on path 0 of the next frame when the accumulator starts the
frame's last path, so tracking latency never falls between a swap and the first template read.
The tracker, the broadcast register, the element's input register, the projector and the cache
write take 28 cycles, within the 32 of one path. Path 0 of the first frame after ``run`` is
tracked before the first ``frame_start``.

Partition timing. Cycles below count from ``T``, the cycle in which the sequencer's
``frame_start`` register is high; the element's input register holds it in ``T + 1``.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Tracker request for path ``p + 1`` (path 0 of the next frame when ``p`` is the last)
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
start of a frame's last path, path 0 of the next frame is not tracked, the next ``frame_start``
has stream only, and after that frame has left the FIFOs the lanes stop and the sequencer is idle
again. Since the streaming buffer is cleared behind the reader, both buffers are then clear, the
FIFOs are empty, and every path has been advanced the same number of times.

Commit latency. The tracker arms committed segments when it starts path 0 of the next frame, at
the start of the current frame's last path: 0.58 of a frame into the accumulation at 12 paths
(0.94 at 18). The frame built with them is accumulated during the next frame period and leaves the
lanes in the one after, so from arming to its FRAME is about 1.4 frames, and a commit written just
after an arming waits one more frame: about 2.4 frames (620 ``lane_clk`` cycles) in all at 12
paths, against the limit of three frames (768 cycles). Fewer paths arm earlier and so wait longer.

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
     - State table and segment queue, scanner and pending slots, advance, two CORDICs, broadcast
       register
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
     - Three words per path, room for 18 paths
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
writes whole words. The frame buffers' and the path cache entries' clocks go through clock-gate
wrappers with a test enable.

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

The modes are ``func`` and ``shift``, with every clock at 25 MHz from the tester in shift. Scan is
full, with chains split by clock domain and edge.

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
uncertainty). We hold ``A`` to 1.0 ns, ``M`` to 60 ps and ``S`` to 40 ps.

Each lane pin of the top has its own buffer in the first row above it, a ``buf_8``, and its delay
counts into the window with the partition's arc. Of the buffers and inverter pairs of the kit, it
is the one whose rising and falling delays into the 60 fF pin load match best at both corners
(``make lane-cells``). The partition's ``M`` is over its share (113 ps at its own 60 fF load), since
the register's rising and falling outputs and the XNOR's two input senses differ by about 65 ps
with either of the kit's exclusive-or gates. The window is met all the same, because the buffer
adds little mismatch of its own.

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
     - ``0.1 A + M + S`` at most 200 ps, ``A`` at most 1.0 ns, ``M`` at most 60 ps, ``S`` at most
       40 ps
   * - Static IR drop
     - 1.5% in the partition and 1.5% at the top, 3% per rail in all
   * - SRAM inputs
     - Hold repaired at the slow and the fast corner (about 1.0 and 0.4 ns of macro hold)

Floorplan
---------

Partition. Macros take 272,250 um2 and standard cells about 420,000 um2 after tree and repair
(including 250 to 450 hold delay cells on the SRAM inputs), so a core of about 1,160 x 1,160 um
would give 51.4%. The first routing trial at that size left a 40 um channel between the frame
buffers and the template SRAM at about 200% congestion, so the core is 1,220 x 1,160 um, with a
100 um channel. At 12 paths the routed partition holds 358,000 um2 of cells, 44.7% of the core.

- Frame buffer 0 sits in the north-west corner with its pins facing south, frame buffer 1 below
  it, mirrored so that its pins face north, and the accumulator in the channel between them.
- The template SRAM sits east of that channel with its pins toward the multiplier.
- The north edge east of frame buffer 0 takes the broadcast, frame, host and test pins.
- The south half holds the projector, path cache, stream reader and FIFO; the DDR stage sits at
  the south edge beside the lane pins and the ``lane_clk`` pin.
- Macros keep the orientations R0 and MX, flush with the core edge, with halos of 20 to 40 um.

Top. The first placement put 0.357 mm2 of the top's own cells beside four partitions and two
SRAMs (200,600 um2), 51.1% of a 4,900 x 2,450 um core. With the partition at 1,240 um including
its margins, the core is 5,200 x 2,600 um: the row takes 4 x 1,240 + 3 x 40 = 5,080 um, which
leaves an east column of 120 um for the 120 or so pins at the east end, and the routed top is at
47.5%.

- The partitions stand in a row along the south edge, element 0 at the west end, 40 um apart.
- A strip of rows under them carries the ``lane_clk`` spine and the lane pins' stubs.
- The east column carries the AXI, clock, reset and test pins and their routes north.
- The tracker, state table and segment queue sit in the north half over the middle of the row,
  and the broadcast registers along the partitions' north edges.

Power
-----

Partitions use Metal1 rails, Metal5 straps (also across the SRAMs' Metal4 supply pins) and
TopMetal1 straps, which are their supply pins. Signals stay on Metal1 to Metal5. The top adds
TopMetal2 straps, joined to each partition's TopMetal1 and to its own lower grid.

Size
----

The estimates were about 16,000 cells per partition and 12,000 of the top's own, about 76,000 in
all, with ``PATH_COUNT`` (12 to 18 accepted) as the main lever. The first synthesis at the slow
corner, with registers kept as written, gave:

.. list-table::
   :header-rows: 1

   * - ``PATH_COUNT``
     - Partition
     - Top's own cells
     - Total, four partitions and the top
   * - 16
     - 16,528
     - 16,924
     - 83,036
   * - 12
     - 16,168
     - 16,400
     - 81,072

``PATH_COUNT`` is set to 12, the value nearest the estimate. The design stays about 5,000 cells
(7%) above it at every allowed value, because the three 16-iteration CORDICs (one in each partition
and two at the top) take about 5,300 cells each, against about 2,000 in the estimate. The size is
not padded or cut to meet the figure.
