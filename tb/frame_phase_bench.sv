// FRAME alignment of the four lanes with lane_clk at each phase to core_clk, and drifting.
module frame_phase_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CORE_HIGH_PS = 4166;
  localparam int CORE_LOW_PS = 4167;
  localparam int CORE_PERIOD_PS = CORE_HIGH_PS + CORE_LOW_PS;
  localparam int FRAME_TAPS = 256;
  localparam int STEP_FRAMES = 2;
  localparam int AXI_TIMEOUT_CYCLES = 2000;
  localparam int FRAME_TIMEOUT_CYCLES = 2000;

  localparam bit [15:0] CONTROL    = 16'h0000;
  localparam bit [15:0] PATH_COUNT = 16'h0008;
  localparam bit [15:0] STATE_BASE = 16'h1000;

  // CLOCKS
  logic    core_clk = 1'b0;
  logic    cfg_clk = 1'b0;
  logic    lane_clk = 1'b0;
  realtime core_rise = 0;
  bit      lane_hold = 1'b1;
  bit      lane_parked = 1'b1;
  int      lane_high_ps = 10000;
  int      lane_low_ps = 10000;
  int      lane_cycle = 0;

  initial
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_rise = $realtime;
      #(CORE_HIGH_PS * 1ps);
      core_clk = 1'b0;
      #(CORE_LOW_PS * 1ps);
    end

  // lane_clk stays low while held, and starts with a rising edge when released
  initial
    forever begin
      lane_parked = 1'b1;
      wait (!lane_hold);
      lane_parked = 1'b0;
      while (!lane_hold) begin
        lane_clk = 1'b1;
        #(lane_high_ps * 1ps);
        lane_clk = 1'b0;
        #(lane_low_ps * 1ps);
      end
    end

  always @(posedge lane_clk)
    lane_cycle++;

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  wire  [15:0] lane_data [LANES];
  wire         lane_frame [LANES];
  wire         fwd_clk [LANES];
  wire  [7:0]  scan_out;

  aoa_emulator dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .lane_clk      (lane_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .lane_rst_n    (lane_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .lane0_data    (lane_data[0]),
    .lane0_frame   (lane_frame[0]),
    .fwd_clk0      (fwd_clk[0]),
    .lane1_data    (lane_data[1]),
    .lane1_frame   (lane_frame[1]),
    .fwd_clk1      (fwd_clk[1]),
    .lane2_data    (lane_data[2]),
    .lane2_frame   (lane_frame[2]),
    .fwd_clk2      (fwd_clk[2]),
    .lane3_data    (lane_data[3]),
    .lane3_frame   (lane_frame[3]),
    .fwd_clk3      (fwd_clk[3]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("frame phase: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // FRAME MONITOR
  // Each lane's FRAME pin is sampled in the middle of lane_clk's high half, and the lane_clk cycle
  // of every tap 0 is kept per lane.
  bit watching = 1'b0;
  int frame_cycles [LANES][$];
  int frame_phases [$];
  int lane_phase_ps;
  int pattern_phase_ps = -1;
  int drift_ps = 0;

  // 20 ns is 2.4 core_clk periods, so the edges' phases repeat every five lane_clk cycles while
  // the clocks keep their nominal periods. Drift is what every fifth edge's phase has moved, from
  // the first FRAME on.
  always @(posedge lane_clk) begin
    int moved;

    lane_phase_ps = int'(($realtime - core_rise) * 1000.0 + 0.5) % CORE_PERIOD_PS;
    if (lane_cycle % 5 == 0) begin
      if (watching && frame_cycles[0].size() > 0 && pattern_phase_ps >= 0) begin
        moved = (lane_phase_ps - pattern_phase_ps + CORE_PERIOD_PS) % CORE_PERIOD_PS;
        drift_ps += moved > CORE_PERIOD_PS / 2 ? moved - CORE_PERIOD_PS : moved;
      end
      pattern_phase_ps = lane_phase_ps;
    end
    #((lane_high_ps / 2) * 1ps);
    if (watching)
      for (int n = 0; n < LANES; n++)
        if (lane_frame[n] === 1'b1) begin
          frame_cycles[n].push_back(lane_cycle);
          if (n == 0)
            frame_phases.push_back(lane_phase_ps);
        end else if (lane_frame[n] !== 1'b0) begin
          fail($sformatf("lane %0d FRAME is %b", n, lane_frame[n]));
        end
  end

  // AXI MASTER
  // Inputs change 1 ps after a cfg_clk edge, never on it.
  task automatic axi_write(bit [15:0] address, bit [31:0] data);
    int cycles;
    bit address_done;
    bit data_done;

    address_done = 0;
    data_done = 0;
    cycles = 0;
    #(1ps);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      cycles++;
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      if (s_axi_bvalid) begin
        #(1ps);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write of %08h to %04h answered %b", data, address, s_axi_bresp));
        return;
      end
      #(1ps);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write to %04h not answered", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_word(bit [15:0] address, bit [63:0] data);
    axi_write(address, data[31:0]);
    axi_write(address + 16'd4, data[63:32]);
  endtask

  // START AT A PHASE
  // All three resets are asserted and lane_clk is stopped, then lane_clk restarts phase_ps after a
  // core_clk rising edge. The resets are held for 200 ns and released apart from every clock edge.
  task automatic restart(int phase_ps);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    watching = 1'b0;
    lane_hold = 1'b1;
    wait (lane_parked);
    @(posedge core_clk);
    #(phase_ps * 1ps);
    lane_cycle = 0;
    foreach (frame_cycles[n])
      frame_cycles[n] = {};
    frame_phases = {};
    lane_hold = 1'b0;
    #(200ns);
    @(posedge cfg_clk);
    #(1ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
  endtask

  // Starts the sequencer and waits until every lane has sent the given number of frames.
  task automatic stream(int frames);
    int waited;
    bit done;

    axi_write(PATH_COUNT, 32'd1);
    watching = 1'b1;
    axi_write(CONTROL, 32'd1);
    waited = 0;
    forever begin
      @(posedge lane_clk);
      waited++;
      done = 1;
      foreach (frame_cycles[n])
        done &= frame_cycles[n].size() >= frames;
      if (done)
        break;
      if (waited > FRAME_TIMEOUT_CYCLES + frames * FRAME_TAPS) begin
        fail($sformatf("fewer than %0d frames on some lane after %0d lane_clk cycles", frames, waited));
        break;
      end
    end
    #(lane_high_ps * 1ps);
  endtask

  // Lane n's k-th tap 0 must fall on lane 0's cycle, and frames must follow each other without a gap.
  function automatic string judge(int frames, output bit good);
    string line;

    good = 1;
    line = "";
    for (int k = 0; k < frames; k++) begin
      line = {line, $sformatf("  frame %0d:", k + 1)};
      for (int n = 0; n < LANES; n++) begin
        if (frame_cycles[n].size() <= k) begin
          line = {line, "      -"};
          good = 0;
          continue;
        end
        line = {line, $sformatf(" %6d", frame_cycles[n][k])};
        if (frame_cycles[0].size() <= k || frame_cycles[n][k] != frame_cycles[0][k])
          good = 0;
      end
      if (k > 0 && frame_cycles[0].size() > k && frame_cycles[0][k] - frame_cycles[0][k - 1] != FRAME_TAPS)
        good = 0;
    end
    return line;
  endfunction

  // PHASE SWEEP
  task automatic sweep(int steps);
    int phase_ps;
    bit good;
    string line;

    $display("frame phase: lane_clk rising edge after core_clk, lane_clk cycle of tap 0 in lanes 0 1 2 3");
    for (int step = 0; step < steps; step++) begin
      phase_ps = (step * CORE_PERIOD_PS) / steps;
      restart(phase_ps);
      if (step == 0) begin
        write_word(STATE_BASE, 64'h0);
        write_word(STATE_BASE + 16'd8, 64'h0);
        write_word(STATE_BASE + 16'd16, 64'h0);
      end
      stream(STEP_FRAMES);
      line = judge(STEP_FRAMES, good);
      $display("phase %5d ps%s  %s", phase_ps, line, good ? "same" : "DIFFERENT");
      if (!good)
        fail($sformatf("tap 0 not on the same lane_clk cycle in every lane at phase %0d ps", phase_ps));
    end
  endtask

  // DRIFT
  // lane_clk runs a few ps slow, so its edges move against core_clk by about 6 ps a cycle; the run
  // lasts until they have moved a whole core_clk period.
  task automatic drift(int frames);
    bit good;
    string line;

    lane_high_ps = 10002;
    lane_low_ps = 10003;
    restart(0);
    drift_ps = 0;
    stream(frames);
    $display("drift: lane_clk period %0d ps, lane_clk cycle of tap 0 in lanes 0 1 2 3, and the edge's phase",
             lane_high_ps + lane_low_ps);
    for (int k = 0; k < frames; k++) begin
      good = 1;
      line = $sformatf("drift frame %2d:", k + 1);
      for (int n = 0; n < LANES; n++) begin
        if (frame_cycles[n].size() <= k) begin
          good = 0;
          line = {line, "      -"};
          continue;
        end
        line = {line, $sformatf(" %6d", frame_cycles[n][k])};
        if (frame_cycles[n][k] != frame_cycles[0][k])
          good = 0;
      end
      if (k > 0 && frame_cycles[0].size() > k && frame_cycles[0][k] - frame_cycles[0][k - 1] != FRAME_TAPS)
        good = 0;
      if (frame_phases.size() > k)
        line = {line, $sformatf("  phase %4d ps", frame_phases[k])};
      $display("%s  %s", line, good ? "same" : "DIFFERENT");
      if (!good)
        fail($sformatf("tap 0 not on the same lane_clk cycle in every lane in drift frame %0d", k + 1));
    end
    $display("drift: lane_clk moved %0d ps against core_clk from the first to the last FRAME", drift_ps);
    if (drift_ps < CORE_PERIOD_PS)
      fail($sformatf("drift covered %0d ps, less than a core_clk period", drift_ps));
  endtask

  // MAIN
  initial begin
    int steps;
    int drift_frames;

    if (!$value$plusargs("phase_steps=%d", steps))
      steps = 17;
    if (!$value$plusargs("drift_frames=%d", drift_frames))
      drift_frames = 9;
    if (CORE_PERIOD_PS / steps > 520)
      fail($sformatf("%0d phase steps leave more than 520 ps between phases", steps));
    sweep(steps);
    drift(drift_frames);
    if (failures == 0)
      $display("frame phase: PASS");
    else
      $display("frame phase: FAIL, %0d failures", failures);
    $finish;
  end

  initial begin
    #(5ms);
    fail("watchdog expired");
    $display("frame phase: FAIL, watchdog");
    $finish;
  end

endmodule
