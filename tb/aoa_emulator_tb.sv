// Self-checking bench of aoa_emulator against the reference model.
interface bench_inputs;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  event        changed;
endinterface

module aoa_emulator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aoa_model_pkg::*;

  // REGISTER MAP
  localparam bit [15:0] CONTROL         = 16'h0000;
  localparam bit [15:0] STATUS          = 16'h0004;
  localparam bit [15:0] PATH_COUNT      = 16'h0008;
  localparam bit [15:0] FRAME_COUNT     = 16'h000C;
  localparam bit [15:0] QUEUE_HEAD      = 16'h0010;
  localparam bit [15:0] QUEUE_COMMIT    = 16'h0014;
  localparam bit [15:0] UNDERFLOW_CLEAR = 16'h0018;
  localparam bit [15:0] INFO            = 16'h001C;
  localparam bit [15:0] STATE_BASE      = 16'h1000;
  localparam bit [15:0] QUEUE_BASE      = 16'h2000;
  localparam bit [15:0] TEMPLATE_BASE   = 16'h4000;
  localparam bit [15:0] ELEMENT_STATUS  = 16'h6000;

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  localparam int AXI_TIMEOUT_CYCLES = 4000;
  localparam int FRAME_LANE_CYCLES  = 256;
  localparam int COMMIT_LIMIT_LANE_CYCLES = 768;
  localparam int RESET_PS = 100000;
  localparam int MAXIMUM_WORLDS = 256;
  localparam int SCAN_BACKLOG = 16;
  localparam int CORE_RESET = 1;
  localparam int CFG_RESET = 2;
  localparam int LANE_RESET = 4;
  localparam int START_WINDOW = 36;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic lane_clk = 1'b0;
  real  core_period_ns;
  int   core_high_ps;
  int   core_low_ps;
  int   lane_start_ps;
  int   lane_high_ps = 10000;
  int   lane_low_ps = 10000;
  int   lane_stretch_ps = 0;
  longint core_cycle = 0;
  int   lane_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    core_high_ps = $rtoi(core_period_ns * 500.0);
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;

    // cfg_clk toggles in the same step as core_clk rises, so both edges land before any register updates
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
      #(core_low_ps * 1ps);
    end
  end

  function automatic int lane_offset_ps(string name);
    case (name)
      "lane_phase":  return 11900;
      "reset_core":  return 5300;
      "reset_cfg":   return 17700;
      "reset_lane":  return 9100;
      "host_state":  return 1500;
      "host_access": return 14300;
      "review":      return 7700;
      default:       return 3100;
    endcase
  endfunction

  initial begin
    string name;

    if (!$value$plusargs("test=%s", name))
      name = "workload";
    lane_start_ps = lane_offset_ps(name);
    #(lane_start_ps * 1ps);
    forever begin
      lane_clk = 1'b1;
      #(lane_high_ps * 1ps);
      lane_clk = 1'b0;
      #((lane_low_ps + lane_stretch_ps) * 1ps);
      lane_stretch_ps = 0;
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge lane_clk)
    lane_cycle++;

  // DESIGN
  // The host sequences set the inputs in a virtual interface and raise its event, and this process
  // copies them to the pins: logic fed only by a class method's writes is not re-evaluated in the
  // simulator's C++ build.
  bench_inputs inputs ();

  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;

  always @(inputs.changed) begin
    core_rst_n = inputs.core_rst_n;
    cfg_rst_n = inputs.cfg_rst_n;
    lane_rst_n = inputs.lane_rst_n;
    s_axi_awaddr = inputs.s_axi_awaddr;
    s_axi_awvalid = inputs.s_axi_awvalid;
    s_axi_wdata = inputs.s_axi_wdata;
    s_axi_wstrb = inputs.s_axi_wstrb;
    s_axi_wvalid = inputs.s_axi_wvalid;
    s_axi_bready = inputs.s_axi_bready;
    s_axi_araddr = inputs.s_axi_araddr;
    s_axi_arvalid = inputs.s_axi_arvalid;
    s_axi_rready = inputs.s_axi_rready;
  end

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  wire  [15:0] lane_data [ELEMENTS];
  wire         lane_frame [ELEMENTS];
  wire         fwd_clk [ELEMENTS];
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
    .s_axi_wstrb   (s_axi_wstrb),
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

  // FAILURES AND WATCHDOG
  int failures = 0;
  string test_name;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  initial begin
    longint limit_ns;

    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 8_000_000;
    #(limit_ns * 1ns);
    fail("watchdog expired");
    $finish;
  end

  // REFERENCE WORLDS
  // Host changes that land at an uncertain frame are kept as a list; each world is one consistent
  // placement of them, and every received frame keeps only the worlds that predict it.
  typedef enum int {CHANGE_STATE, CHANGE_TEMPLATE, CHANGE_COMMIT, CHANGE_COUNT} change_kind_t;

  typedef struct {
    change_kind_t kind;
    int           index;
    bit [63:0]    data;
    int           earliest;
    int           latest;                               // -1: it may never land
    int           response_lane_cycle;
    bit           check_latency;
  } change_t;

  class bench_world;
    aoa_model model;
    int       next_change;
    bit       skip_arm;
    int       commit_frame [int];

    function new();
      model = new();
      next_change = 0;
      skip_arm = 0;
    endfunction

    function bench_world copy();
      bench_world twin;

      twin = new();
      twin.model = model.copy();
      twin.next_change = next_change;
      twin.skip_arm = skip_arm;
      twin.commit_frame = commit_frame;
      return twin;
    endfunction
  endclass

  bench_world worlds [$];
  change_t    changes [$];
  int         commit_latency [int];
  int         skip_allowance = 0;
  bit         sequencer_running = 0;
  int         frames_checked = 0;

  bit [31:0] template_image [ELEMENTS][TEMPLATE_WORDS];
  bit [63:0] queue_image [QUEUE_WORDS];
  bit [9:0]  queue_tail = '0;
  int        worst_commit_lane_cycles = 0;

  function automatic int lowest_built();
    int lowest;

    lowest = worlds[0].model.built;
    foreach (worlds[i])
      if (worlds[i].model.built < lowest)
        lowest = worlds[i].model.built;
    return lowest;
  endfunction

  function automatic void add_change(change_kind_t kind, int index, bit [63:0] data, int earliest,
                                     bit check_latency = 0);
    change_t change;

    change.kind = kind;
    change.index = index;
    change.data = data;
    change.check_latency = check_latency;
    change.response_lane_cycle = lane_cycle;
    if (sequencer_running) begin
      change.earliest = earliest;
      change.latest = earliest + 4;
    end else begin
      change.earliest = lowest_built();
      change.latest = change.earliest;
    end
    changes.push_back(change);
  endfunction

  // Window start for a change that begins now: the first frame not yet checked.
  function automatic int change_window_start();
    return lowest_built();
  endfunction

  function automatic void apply_change(bench_world world, int id, bit busy);
    change_t change;
    int frame;

    change = changes[id];
    frame = world.model.built;
    case (change.kind)
      CHANGE_STATE:
        world.model.state[change.index] = change.data;
      CHANGE_TEMPLATE:
        world.model.templates[change.index / TEMPLATE_WORDS][change.index % TEMPLATE_WORDS] = change.data[31:0];
      CHANGE_COMMIT: begin
        world.model.commit = change.data[9:0];
        if (busy)
          world.skip_arm = 1;
        world.commit_frame[id] = busy ? frame + 1 : frame;
      end
      CHANGE_COUNT:
        world.model.path_count = int'(change.data);
    endcase
    world.next_change = id + 1;
  endfunction

  // Builds the next frame of a world in every placement of the changes that may land in it.
  function automatic void expand(bench_world world, ref bench_world out [$]);
    bench_world work [$];
    bench_world current;
    bench_world other;
    int frame;
    int id;

    work.push_back(world);
    while (work.size() > 0) begin
      current = work.pop_front();
      frame = current.model.built;
      while (current.next_change < changes.size()) begin
        id = current.next_change;
        if (frame < changes[id].earliest)
          break;
        if (changes[id].latest >= 0 && frame >= changes[id].latest) begin
          apply_change(current, id, 0);
          continue;
        end

        other = current.copy();
        other.model.build_frame(!other.skip_arm);
        other.skip_arm = 0;
        out.push_back(other);

        if (changes[id].kind == CHANGE_COMMIT) begin
          other = current.copy();
          apply_change(other, id, 1);
          work.push_back(other);
        end
        apply_change(current, id, 0);
      end

      // The scanner's speed is not specified, so a long backlog may still be moving when the frame arms.
      if (!current.skip_arm && current.model.scan() > SCAN_BACKLOG) begin
        other = current.copy();
        other.skip_arm = 1;
        other.model.build_frame(0);
        other.skip_arm = 0;
        out.push_back(other);
      end
      current.model.build_frame(!current.skip_arm);
      current.skip_arm = 0;
      out.push_back(current);
    end
  endfunction

  function automatic bit same_frame(bench_world world, const ref bit [31:0] received [ELEMENTS][TAPS]);
    foreach (received[e, t])
      if (world.model.taps[e][t] != received[e][t])
        return 0;
    return 1;
  endfunction

  function automatic void report_mismatch(bench_world world, const ref bit [31:0] received [ELEMENTS][TAPS]);
    cache_entry_t entry;
    int shown;

    for (int p = 0; p < world.model.path_count; p++) begin
      entry = project(0, world.model.broadcasts[p]);
      $display("  path %2d: enable %b, element 0 tap %3d fraction %2d, gain %6d %6d, segment applied %b", p,
               entry.enable, entry.tap, entry.fraction, $signed(entry.gi), $signed(entry.gq),
               world.model.applied[p]);
    end
    shown = 0;
    foreach (received[e, t]) begin
      if (world.model.taps[e][t] != received[e][t] && shown < 8) begin
        $display("  element %0d tap %3d: got I %6d Q %6d, model I %6d Q %6d", e, t,
                 $signed(received[e][t][31:16]), $signed(received[e][t][15:0]),
                 $signed(world.model.taps[e][t][31:16]), $signed(world.model.taps[e][t][15:0]));
        shown++;
      end
    end
  endfunction

  // Keeps one of each set of identical worlds, with the latest commit frames among them.
  function automatic void merge_worlds(bench_world candidates [$]);
    bench_world kept [$];
    bit duplicate;

    foreach (candidates[i]) begin
      duplicate = 0;
      foreach (kept[j])
        if (!duplicate && kept[j].next_change == candidates[i].next_change
            && kept[j].model.same_as(candidates[i].model)) begin
          duplicate = 1;
          foreach (candidates[i].commit_frame[id])
            if (!kept[j].commit_frame.exists(id) || kept[j].commit_frame[id] < candidates[i].commit_frame[id])
              kept[j].commit_frame[id] = candidates[i].commit_frame[id];
        end
      if (!duplicate)
        kept.push_back(candidates[i]);
    end
    if (kept.size() > MAXIMUM_WORLDS)
      fail($sformatf("%0d placements of host changes remain open", kept.size()));
    worlds = kept;
  endfunction

  function automatic void check_frame(const ref bit [31:0] received [ELEMENTS][TAPS], input int frame_lane_cycle);
    bench_world stage [$];
    bench_world candidates [$];
    bench_world matched [$];
    int frame;
    int latency;

    stage = worlds;
    for (int s = 0; s <= skip_allowance; s++) begin
      candidates = {};
      foreach (stage[i])
        expand(stage[i], candidates);
      stage = {};
      foreach (candidates[i]) begin
        if (same_frame(candidates[i], received))
          matched.push_back(candidates[i]);
        else
          stage.push_back(candidates[i]);
      end
    end
    skip_allowance = 0;

    if (matched.size() == 0) begin
      fail($sformatf("frame %0d (frame number %0d) differs from the model in all %0d placements",
                     candidates[0].model.built - 1, candidates[0].model.frame_number - 16'd1,
                     candidates.size()));
      report_mismatch(candidates[0], received);
      worlds = {candidates[0]};
      return;
    end

    merge_worlds(matched);

    // Commit latency, from the write response to FRAME of the first frame built with it
    foreach (worlds[i]) begin
      frame = worlds[i].model.built - 1;
      foreach (worlds[i].commit_frame[id]) begin
        if (worlds[i].commit_frame[id] != frame || !changes[id].check_latency)
          continue;
        latency = frame_lane_cycle - changes[id].response_lane_cycle;
        if (!commit_latency.exists(id) || commit_latency[id] < latency)
          commit_latency[id] = latency;
        if (latency > worst_commit_lane_cycles)
          worst_commit_lane_cycles = latency;
        if (latency > COMMIT_LIMIT_LANE_CYCLES)
          fail($sformatf("commit %0d reached the lanes %0d lane cycles after its response", id, latency));
      end
    end
    frames_checked++;
  endfunction

  function automatic void reset_worlds(bit [63:0] state [STATE_WORDS], bit [9:0] head, bit [9:0] commit, int count);
    bench_world world;

    world = new();
    world.model.state = state;
    world.model.templates = template_image;
    world.model.queue = queue_image;
    world.model.head = head;
    world.model.commit = commit;
    world.model.path_count = count;
    worlds = {world};
    changes = {};
    commit_latency.delete();
  endfunction

  // Keeps the worlds whose state word equals what the host read back.
  function automatic void keep_worlds_with_state(int word, bit [63:0] value);
    bench_world kept [$];

    foreach (worlds[i])
      if (worlds[i].model.state[word] == value)
        kept.push_back(worlds[i]);
    if (kept.size() == 0) begin
      fail($sformatf("state word %0d reads %016h, the model has %016h", word, value, worlds[0].model.state[word]));
      return;
    end
    worlds = kept;
  endfunction

  function automatic void settle_world(bench_world world);
    while (world.next_change < changes.size())
      apply_change(world, world.next_change, 0);
  endfunction

  // Once the sequencer is idle every answered change has landed; only a change cut by a reset may not have.
  function automatic void settle_after_stop();
    bench_world work [$];
    bench_world settled [$];
    bench_world current;
    bench_world other;

    work = worlds;
    while (work.size() > 0) begin
      current = work.pop_front();
      while (current.next_change < changes.size()) begin
        if (changes[current.next_change].latest < 0) begin
          other = current.copy();
          other.next_change++;
          work.push_back(other);
        end
        apply_change(current, current.next_change, 0);
      end
      settled.push_back(current);
    end
    merge_worlds(settled);
  endfunction

  function automatic bit all_placed();
    foreach (worlds[i])
      if (worlds[i].next_change < changes.size())
        return 0;
    return 1;
  endfunction

  // LANE CAPTURE
  bit        allow_lane_reset = 0;
  bit        reset_seen = 0;                          // lane pins judged once the first reset has acted
  bit        reset_window = 0;
  bit        expect_continuous = 0;
  bit        arm_continuous = 0;
  int        position = 0;
  bit [31:0] received_frame [ELEMENTS][TAPS];
  bit [15:0] sample_i [ELEMENTS];
  bit        sample_frame_i [ELEMENTS];
  bit        sample_fwd_high [ELEMENTS];
  int        last_frame_lane_cycle = -1;
  int        current_frame_lane_cycle = 0;
  int        longest_frame_interval = 0;
  bit        measure_interval = 0;
  int        frames_seen = 0;
  int        checks_done = 0;
  bit        record_frames = 0;
  realtime   frame_times [$];                       // FRAME samples while record_frames is set

  always @(posedge lane_clk) begin
    #((lane_high_ps / 2) * 1ps);
    foreach (sample_i[n]) begin
      sample_i[n] = lane_data[n];
      sample_frame_i[n] = lane_frame[n];
      sample_fwd_high[n] = fwd_clk[n];
    end
  end

  always @(negedge lane_clk) begin
    #((lane_low_ps / 2) * 1ps);
    take_tap();
  end

  task automatic take_tap();
    bit active;
    bit idle;
    bit frame;
    bit [15:0] q [ELEMENTS];
    bit nonzero;

    if (!reset_seen)
      return;

    active = 1;
    idle = 1;
    nonzero = 0;
    for (int n = 0; n < ELEMENTS; n++) begin
      q[n] = lane_data[n];
      active &= sample_fwd_high[n] && !fwd_clk[n];
      idle &= !sample_fwd_high[n] && !fwd_clk[n];
      nonzero |= (sample_i[n] != 0) || (q[n] != 0);
    end

    if (idle) begin
      if (!allow_lane_reset)
        fail("forwarded clocks stopped outside a reset");
      if (nonzero || sample_frame_i[0] || lane_frame[0])
        fail("lane pins not low while the lane logic is in reset");
      position = 0;
      reset_window = 0;
      last_frame_lane_cycle = -1;
      return;
    end
    if (!active) begin
      fail("forwarded clocks out of step with lane_clk or with one another");
      return;
    end

    frame = sample_frame_i[0];
    for (int n = 0; n < ELEMENTS; n++)
      if (sample_frame_i[n] != frame || lane_frame[n] != frame) begin
        if (!reset_window)
          fail($sformatf("FRAME differs between lanes or halves (lane %0d: %b %b, lane 0: %b)",
                         n, sample_frame_i[n], lane_frame[n], frame));
        return;
      end

    if (frame) begin
      if (record_frames)
        frame_times.push_back($realtime);
      if (position != 0 && position != TAPS && !reset_window)
        fail($sformatf("FRAME after %0d taps", position));
      expect_continuous = arm_continuous;
      current_frame_lane_cycle = lane_cycle;
      if (last_frame_lane_cycle >= 0 && measure_interval && lane_cycle - last_frame_lane_cycle > longest_frame_interval)
        longest_frame_interval = lane_cycle - last_frame_lane_cycle;
      last_frame_lane_cycle = lane_cycle;
      for (int n = 0; n < ELEMENTS; n++)
        received_frame[n][0] = {sample_i[n], q[n]};
      position = 1;
      frames_seen++;
      return;
    end

    if (position > 0 && position < TAPS) begin
      for (int n = 0; n < ELEMENTS; n++)
        received_frame[n][position] = {sample_i[n], q[n]};
      position++;
      if (position == TAPS && !reset_window) begin
        check_frame(received_frame, current_frame_lane_cycle);
        checks_done++;
      end
      return;
    end

    if (position == TAPS && expect_continuous && !reset_window)
      fail("gap after a frame while running");
    position = 0;
    last_frame_lane_cycle = -1;
    if (nonzero && !reset_window)
      fail("lane data outside a frame");
  endtask

  // AXI PORT IN RESET
  always @(posedge cfg_clk)
    if ($realtime > 50.0 && !cfg_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready high while the cfg reset is asserted");

  // HOST SEQUENCES
  // The timed sequences are class methods, so each is built once and called rather than expanded
  // into every caller.
  class bench_host;
    virtual bench_inputs pins;
    bit axi_aborted;
    int axi_wait_cycles;
    int ready_delay = 0;                              // cfg cycles a response waits for its ready

    // WAITS
    // Counters rather than named events: a class method's wait on a module event can return at once
    // in the simulator's C++ build.
    task wait_frames(int count);
      int target;

      target = frames_seen + count;
      wait (frames_seen >= target);
    endtask

    task wait_checks(int count);
      int target;

      target = checks_done + count;
      wait (checks_done >= target);
    endtask

    // AXI MASTER
    // Inputs change 1 ps after a cfg_clk edge, never on it, and outputs are judged as they stood before it.
    task axi_drop();
      #(1ps);
      pins.s_axi_awvalid = 1'b0;
      pins.s_axi_wvalid = 1'b0;
      pins.s_axi_bready = 1'b0;
      pins.s_axi_arvalid = 1'b0;
      pins.s_axi_rready = 1'b0;
      ->pins.changed;
      axi_aborted = 1;
    endtask

    task axi_write_strobe(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                          output bit [1:0] response);
      bit address_taken;
      bit data_taken;
      bit take_address;
      bit take_data;
      bit answered;
      bit offered;
      bit [1:0] offered_response;
      int held;

      address_taken = 0;
      offered = 0;
      held = 0;
      data_taken = 0;
      axi_aborted = 0;
      axi_wait_cycles = 0;
      response = SLVERR;
      #(1ps);
      pins.s_axi_awaddr = address;
      pins.s_axi_awvalid = 1'b1;
      pins.s_axi_wdata = data;
      pins.s_axi_wstrb = strobe;
      pins.s_axi_wvalid = 1'b1;
      pins.s_axi_bready = ready_delay == 0;
      ->pins.changed;
      forever begin
        @(posedge cfg_clk);
        axi_wait_cycles++;
        if (!pins.cfg_rst_n) begin
          axi_drop();
          return;
        end
        take_address = pins.s_axi_awvalid && s_axi_awready;
        take_data = pins.s_axi_wvalid && s_axi_wready;
        answered = s_axi_bvalid && pins.s_axi_bready;
        if (answered)
          response = s_axi_bresp;
        if (offered && (!s_axi_bvalid || s_axi_bresp != offered_response))
          fail($sformatf("write response to %04h changed before it was taken", address));
        offered = s_axi_bvalid && !pins.s_axi_bready;
        offered_response = s_axi_bresp;
        held += offered;
        #(1ps);

        // Fields are inverted once taken, so that a late sample in the slave is seen
        if (take_address) begin
          pins.s_axi_awvalid = 1'b0;
          pins.s_axi_awaddr = ~address;
          address_taken = 1;
        end
        if (take_data) begin
          pins.s_axi_wvalid = 1'b0;
          pins.s_axi_wdata = ~data;
          pins.s_axi_wstrb = ~strobe;
          data_taken = 1;
        end
        pins.s_axi_bready = !answered && (pins.s_axi_bready || held >= ready_delay);
        ->pins.changed;
        if (answered) begin
          if (!address_taken || !data_taken)
            fail($sformatf("write response to %04h before its address and data were taken", address));
          return;
        end
        if (axi_wait_cycles > AXI_TIMEOUT_CYCLES) begin
          fail($sformatf("write to %04h not answered", address));
          axi_drop();
          return;
        end
      end
    endtask

    task axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response);
      axi_write_strobe(address, data, 4'hF, response);
    endtask

    task axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
      bit take_address;
      bit answered;
      bit offered;
      bit [33:0] offered_response;
      int held;

      offered = 0;
      held = 0;
      axi_aborted = 0;
      axi_wait_cycles = 0;
      response = SLVERR;
      data = '0;
      #(1ps);
      pins.s_axi_araddr = address;
      pins.s_axi_arvalid = 1'b1;
      pins.s_axi_rready = ready_delay == 0;
      ->pins.changed;
      forever begin
        @(posedge cfg_clk);
        axi_wait_cycles++;
        if (!pins.cfg_rst_n) begin
          axi_drop();
          return;
        end
        take_address = pins.s_axi_arvalid && s_axi_arready;
        answered = s_axi_rvalid && pins.s_axi_rready;
        if (answered) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
        end
        if (offered && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != offered_response))
          fail($sformatf("read response from %04h changed before it was taken", address));
        offered = s_axi_rvalid && !pins.s_axi_rready;
        offered_response = {s_axi_rresp, s_axi_rdata};
        held += offered;
        #(1ps);
        if (take_address) begin
          pins.s_axi_arvalid = 1'b0;
          pins.s_axi_araddr = ~address;
        end
        pins.s_axi_rready = !answered && (pins.s_axi_rready || held >= ready_delay);
        ->pins.changed;
        if (answered) begin
          if (response == SLVERR && data != 0)
            fail($sformatf("SLVERR read of %04h with data %08h", address, data));
          return;
        end
        if (axi_wait_cycles > AXI_TIMEOUT_CYCLES) begin
          fail($sformatf("read of %04h not answered", address));
          axi_drop();
          return;
        end
      end
    endtask

    task write_expect(bit [15:0] address, bit [31:0] data, bit [1:0] expected);
      bit [1:0] response;

      axi_write(address, data, response);
      if (response != expected)
        fail($sformatf("write of %08h to %04h answered %0d, expected %0d", data, address, response, expected));
    endtask

    task read_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF,
                     bit [1:0] expected_response = OKAY);
      bit [31:0] data;
      bit [1:0] response;

      axi_read(address, data, response);
      if (response != expected_response || (data & mask) != (expected & mask))
        fail($sformatf("read of %04h gave %08h (%0d), expected %08h under mask %08h (%0d)", address, data,
                       response, expected, mask, expected_response));
    endtask

    task read_register(bit [15:0] address, output bit [31:0] data);
      bit [1:0] response;

      axi_read(address, data, response);
      if (response != OKAY)
        fail($sformatf("read of %04h answered %0d", address, response));
    endtask

    task write_word(bit [15:0] address, bit [63:0] data, output bit [1:0] response);
      axi_write(address, data[31:0], response);
      if (response != OKAY)
        return;
      axi_write(address + 16'd4, data[63:32], response);
    endtask

    task read_word(bit [15:0] address, output bit [63:0] data, output bit [1:0] response);
      bit [31:0] half;

      axi_read(address, half, response);
      data[31:0] = half;
      if (response != OKAY)
        return;
      axi_read(address + 16'd4, half, response);
      data[63:32] = half;
    endtask

    // HOST OPERATIONS
    task write_state(int word, bit [63:0] data);
      bit [1:0] response;
      int earliest;

      earliest = change_window_start();
      write_word(STATE_BASE + 16'(8 * word), data, response);
      if (response != OKAY)
        fail($sformatf("state word %0d write answered %0d", word, response));
      else
        add_change(CHANGE_STATE, word, data, earliest);
    endtask

    task read_state(int word, output bit [63:0] data);
      bit [1:0] response;

      read_word(STATE_BASE + 16'(8 * word), data, response);
      if (response != OKAY)
        fail($sformatf("state word %0d read answered %0d", word, response));
    endtask

    task write_template(int element, int word, bit [31:0] data);
      bit [1:0] response;
      int earliest;

      earliest = change_window_start();
      axi_write(TEMPLATE_BASE + 16'(12'h800 * element + 4 * word), data, response);
      if (response != OKAY) begin
        fail($sformatf("template %0d word %0d write answered %0d", element, word, response));
        return;
      end
      template_image[element][word] = data;
      add_change(CHANGE_TEMPLATE, element * TEMPLATE_WORDS + word, {32'h0, data}, earliest);
    endtask

    task write_queue_entry(bit [9:0] position, bit [63:0] entry);
      bit [1:0] response;

      write_word(QUEUE_BASE + 16'(8 * position[8:0]), entry, response);
      if (response != OKAY) begin
        fail($sformatf("queue entry %0d write answered %0d", position, response));
        return;
      end
      queue_image[position[8:0]] = entry;
      foreach (worlds[i])
        worlds[i].model.queue[position[8:0]] = entry;
    endtask

    task commit_queue(bit [9:0] value, bit check_latency);
      bit [1:0] response;
      int earliest;

      earliest = change_window_start();
      axi_write(QUEUE_COMMIT, {22'h0, value}, response);
      if (response != OKAY) begin
        fail($sformatf("commit of %0d answered %0d", value, response));
        return;
      end
      add_change(CHANGE_COMMIT, 0, {54'h0, value}, earliest, check_latency);
    endtask

    task commit_segments(bit [63:0] entries [$], bit check_latency);
      foreach (entries[i]) begin
        write_queue_entry(queue_tail, entries[i]);
        queue_tail++;
      end
      commit_queue(queue_tail, check_latency);
    endtask

    task write_path_count(int value, int expected);
      bit [1:0] response;
      int earliest;

      earliest = change_window_start();
      axi_write(PATH_COUNT, value, response);
      if (response != OKAY)
        fail($sformatf("PATH_COUNT write answered %0d", response));
      read_expect(PATH_COUNT, expected, 32'h1F);
      add_change(CHANGE_COUNT, 0, 64'(expected), earliest);
    endtask

    task wait_cfg(int cycles);
      repeat (cycles)
        @(posedge cfg_clk);
    endtask

    // Polls STATUS until the sequencer is idle, taking SLVERR while the core is in reset.
    task wait_idle(int limit_cycles = 40000);
      bit [31:0] data;
      bit [1:0] response;
      int waited;

      waited = 0;
      forever begin
        axi_read(STATUS, data, response);
        waited += axi_wait_cycles;
        if (response == OKAY && data[1])
          break;
        if (waited > limit_cycles) begin
          fail($sformatf("sequencer not idle, STATUS %08h", data));
          break;
        end
        wait_cfg(50);
        waited += 50;
      end
      if (data[0] || data[2])
        fail($sformatf("STATUS %08h: running or lanes running while idle", data));
    endtask

    task start_run();
      sequencer_running = 1;
      arm_continuous = 1;
      write_expect(CONTROL, 32'h1, OKAY);
    endtask

    // Clears run, waits for the lanes to drain and checks that every path was advanced equally.
    task stop_run();
      bit [63:0] word;
      bit [31:0] data;

      arm_continuous = 0;
      expect_continuous = 0;
      write_expect(CONTROL, 32'h0, OKAY);
      wait_idle();
      sequencer_running = 0;
      wait_lane_cycles(8);
      if (position != 0 && position != TAPS)
        fail($sformatf("lanes stopped after %0d taps of a frame", position));
      read_register(STATUS, data);
      if (data[2:0] != 3'b010)
        fail($sformatf("STATUS %08h after stop", data));
      if (data[3])
        fail("underflow flagged by a stop");
      settle_after_stop();
      for (int w = 0; w < 3 * PATHS; w++) begin
        read_state(w, word);
        keep_worlds_with_state(w, word);
      end
    endtask

    task wait_lane_cycles(int cycles);
      repeat (cycles)
        @(posedge lane_clk);
    endtask

    // STIMULUS
    function bit [31:0] random_template_word(int big_percent);
      bit signed [15:0] i;
      bit signed [15:0] q;

      if ($urandom_range(99) < big_percent) begin
        i = 16'($urandom);
        q = 16'($urandom);
      end else begin
        i = 16'($signed($urandom_range(24000)) - 12000);
        q = 16'($signed($urandom_range(24000)) - 12000);
      end
      return {i, q};
    endfunction

    task load_templates(int big_percent = 10);
      for (int e = 0; e < ELEMENTS; e++)
        for (int w = 0; w < TEMPLATE_WORDS; w++)
          write_template(e, w, random_template_word(big_percent));
    endtask

    function bit [63:0] delay_word(bit [23:0] delay, bit [23:0] rate);
      return {delay, rate, 16'($urandom)};
    endfunction

    function bit [63:0] angle_word(bit [15:0] azimuth, bit [15:0] azimuth_rate, bit [15:0] elevation,
                                   bit [15:0] elevation_rate);
      return {azimuth, azimuth_rate, elevation, elevation_rate};
    endfunction

    function bit [63:0] gain_word(bit [15:0] gain, bit [15:0] phase, bit [15:0] phase_rate, bit enable);
      return {gain, phase, phase_rate, 15'($urandom), enable};
    endfunction

    function bit [15:0] small_rate(int limit);
      return 16'($signed($urandom_range(2 * limit)) - limit);
    endfunction

    task load_path(int path, bit [23:0] delay, bit [23:0] delay_rate, bit moving, bit [15:0] gain,
                   bit enable = 1);
      write_state(3 * path, delay_word(delay, delay_rate));
      write_state(3 * path + 1, angle_word(16'($urandom), moving ? small_rate(900) : 16'h0,
                                           16'($urandom_range(12000)), moving ? small_rate(300) : 16'h0));
      write_state(3 * path + 2, gain_word(gain, 16'($urandom), moving ? small_rate(3000) : 16'h0, enable));
    endtask

    task load_random_paths();
      for (int p = 0; p < PATHS; p++)
        load_path(p, 24'($urandom_range(24'hF0_0000)), 24'($signed($urandom_range(2048)) - 1024), 1,
                  16'($urandom_range(19896, 2000)), $urandom_range(9) != 0);
    endtask

    function bit [63:0] motion_segment(int path, bit [15:0] due, bit [17:0] delay_rate,
                                       bit [11:0] azimuth_rate, bit [11:0] elevation_rate);
      return {1'b0, 5'(path), due, delay_rate, azimuth_rate, elevation_rate};
    endfunction

    function bit [63:0] gain_segment(int path, bit [15:0] due, bit enable, bit [15:0] gain,
                                     bit [15:0] phase);
      return {1'b1, 5'(path), due, 9'($urandom), enable, gain, phase};
    endfunction

    function bit [63:0] random_segment(int path, bit [15:0] due);
      if ($urandom_range(1) != 0)
        return gain_segment(path, due, $urandom_range(7) != 0, 16'($urandom_range(19896)), 16'($urandom));
      return motion_segment(path, due, 18'($signed($urandom_range(4096)) - 2048), 12'($urandom),
                            12'($urandom));
    endfunction

    // Frame number of the next frame the lanes will show.
    function bit [15:0] next_frame_number();
      return worlds[0].model.frame_number;
    endfunction

    task wait_placed(int frames_limit = 8);
      int waited;

      waited = 0;
      while (!all_placed() && waited < frames_limit) begin
        wait_checks(1);
        waited++;
      end
      if (!all_placed())
        fail("host changes still open after several frames");
    endtask

    // Reads the state table back after a core reset and starts the model from it. A reset can fall
    // between the write-backs of one path, so each word is checked alone against the values it held.
    task resynchronize(bit check_kept);
      bit [63:0] state [STATE_WORDS];
      bit [63:0] word;
      bit [31:0] head;
      bit [31:0] commit;
      bit [31:0] count;
      bit [63:0] history [3 * PATHS][$];
      bench_world probe;
      bit found;

      if (check_kept)
        foreach (worlds[i]) begin
          probe = worlds[i].copy();
          settle_world(probe);
          for (int step = 0; step < 5; step++) begin
            for (int w = 0; w < 3 * PATHS; w++)
              history[w].push_back(probe.model.state[w]);
            probe.model.build_frame(1);
          end
        end

      wait_idle();
      arm_continuous = 0;
      expect_continuous = 0;
      sequencer_running = 0;
      read_expect(FRAME_COUNT, 32'h0, 32'hFFFF);
      read_register(QUEUE_HEAD, head);
      read_register(QUEUE_COMMIT, commit);
      if (head[9:0] != commit[9:0])
        fail($sformatf("queue not empty after a core reset: head %0d, commit %0d", head[9:0], commit[9:0]));
      queue_tail = commit[9:0];
      read_register(PATH_COUNT, count);
      state = worlds[0].model.state;
      for (int w = 0; w < 3 * PATHS; w++) begin
        read_state(w, word);
        state[w] = word;
        if (check_kept) begin
          found = 0;
          for (int i = 0; i < history[w].size(); i++)
            if (history[w][i] == word)
              found = 1;
          if (!found)
            fail($sformatf("state word %0d reads %016h after a core reset, not a value it held", w, word));
        end
      end
      reset_worlds(state, head[9:0], commit[9:0], int'(count[4:0]));
    endtask

    task power_up();
      pins.core_rst_n = 1'b0;
      pins.cfg_rst_n = 1'b0;
      pins.lane_rst_n = 1'b0;
      ->pins.changed;
      allow_lane_reset = 1;
      #(200ns);
      reset_seen = 1;
      fork
        begin
          pins.cfg_rst_n = 1'b1;
          ->pins.changed;
        end
        begin
          #(37ns);
          pins.lane_rst_n = 1'b1;
          ->pins.changed;
        end
        begin
          #(61ns);
          pins.core_rst_n = 1'b1;
          ->pins.changed;
        end
      join
      wait_cfg(4);
      read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
      read_expect(PATH_COUNT, PATHS, 32'h1F);
      read_expect(CONTROL, 32'h0, 32'h1);
      read_expect(STATE_BASE + 16'h4, 32'h0);
      wait_idle();
      read_expect(FRAME_COUNT, 32'h0, 32'hFFFF);
      for (int e = 0; e < ELEMENTS; e++)
        read_expect(ELEMENT_STATUS + 16'(4 * e), 32'(e) << 4, 32'h30);
      resynchronize(0);
      allow_lane_reset = 0;
    endtask

    task load_setup();
      load_templates();
      load_random_paths();
    endtask
  endclass

  class bench_tests extends bench_host;
    // TESTS
    task test_workload();
      bit [63:0] entries [$];
      int paths [$];
      int offset_lane_cycles;
      bit [31:0] data;

      power_up();
      load_setup();
      start_run();
      wait_frames(2);
      measure_interval = 1;

      for (int c = 0; c < 12; c++) begin
        entries = {};
        paths = {};
        for (int p = 0; p < PATHS; p++)
          if ($urandom_range(2) != 0)
            paths.push_back(p);
        paths.shuffle();
        foreach (paths[i])
          entries.push_back(random_segment(paths[i], next_frame_number() - 16'($urandom_range(3))));
        foreach (entries[i]) begin
          write_queue_entry(queue_tail, entries[i]);
          queue_tail++;
        end
        wait_frames(1);
        offset_lane_cycles = (c * FRAME_LANE_CYCLES) / 12;
        wait_lane_cycles(offset_lane_cycles);
        commit_queue(queue_tail, 1);
        read_register(FRAME_COUNT, data);
        if (16'(data[15:0] - next_frame_number()) > 16'd4)
          fail($sformatf("FRAME_COUNT %0d while frame %0d is next on the lanes", data[15:0], next_frame_number()));
        wait_placed();
        wait_checks(3);
      end

      read_register(STATUS, data);
      if (data[4:0] != 5'b10101)
        fail($sformatf("STATUS %08h while running with an empty queue", data));
      measure_interval = 0;
      stop_run();

      $display("FIGURE frame_lane_cycles %0d", longest_frame_interval);
      $display("FIGURE commit_lane_cycles %0d", worst_commit_lane_cycles);
      if (longest_frame_interval != FRAME_LANE_CYCLES)
        fail($sformatf("longest interval between frames %0d lane cycles", longest_frame_interval));
      if (commit_latency.size() != 12)
        fail($sformatf("%0d of 12 commits measured", commit_latency.size()));
    endtask

    // The lanes outrun the core here, so frames start as fast as the accumulation allows. The last
    // tap's S0 is 32 count + 1 cycles after frame_start and its S6 write six later; the done flag, the
    // sequencer's copy of it and the next frame_start then follow a cycle apart once the pipeline is
    // empty. The plan's schedule gives the upper bound. The first FRAME also waits for the lanes to
    // start, so it is left out, and one cycle is allowed for sampling on lane_clk.
    task check_accumulation_period(int count);
      int first;
      int intervals;
      real cycles;

      first = 1;
      intervals = frame_times.size() - first - 1;
      if (intervals < 3) begin
        fail($sformatf("%0d frames while the lanes outran the core", frame_times.size()));
        return;
      end
      cycles = (frame_times[$] - frame_times[first]) / (intervals * core_period_ns);
      note($sformatf("frames %0.2f core cycles apart while the lanes outran the core", cycles));
      if (cycles < 32 * count + 10 || cycles > 32 * count + 25)
        fail($sformatf("frames %0.2f core cycles apart at %0d paths, expected %0d to %0d", cycles, count,
                       32 * count + 11, 32 * count + 24));
    endtask

    task test_lane_phase();
      int periods [4] = '{10000, 10009, 9991, 10004};
      bit [1:0] response;

      power_up();
      load_setup();
      for (int phase = 0; phase < 4; phase++) begin
        lane_stretch_ps = 3700 * phase + 1100;
        lane_high_ps = periods[phase];
        lane_low_ps = periods[phase];
        wait_lane_cycles(4);
        note($sformatf("lane half period %0d ps, stretched by %0d ps", periods[phase], 3700 * phase + 1100));
        start_run();
        wait_checks(5);
        if (phase == 2) begin
          lane_high_ps = 10013;
          lane_low_ps = 10013;
          wait_checks(3);
        end
        stop_run();
      end

      // lanes faster than the core fills them: underflow, held until cleared
      lane_high_ps = 5000;
      lane_low_ps = 5000;
      reset_window = 1;
      frame_times = {};
      record_frames = 1;
      write_expect(CONTROL, 32'h1, OKAY);
      wait_lane_cycles(2700);
      record_frames = 0;
      check_accumulation_period(worlds[0].model.path_count);
      read_expect(STATUS, 32'h8, 32'h8);
      for (int e = 0; e < ELEMENTS; e++)
        read_expect(ELEMENT_STATUS + 16'(4 * e), 32'h4, 32'h4);
      write_expect(CONTROL, 32'h0, OKAY);
      wait_idle();
      for (int e = 0; e < ELEMENTS; e++)
        read_expect(ELEMENT_STATUS + 16'(4 * e), 32'h0, 32'h4);
      axi_write_strobe(UNDERFLOW_CLEAR, 32'h1, 4'b1110, response);
      read_expect(STATUS, 32'h8, 32'h8);
      write_expect(UNDERFLOW_CLEAR, 32'h1, OKAY);
      read_expect(STATUS, 32'h0, 32'h8);

      // The frames built during the underflow were not checked, so the model is read back after a core reset
      lane_high_ps = 10000;
      lane_low_ps = 10000;
      allow_lane_reset = 1;
      pins.core_rst_n = 1'b0;
      ->pins.changed;
      #(RESET_PS * 1ps);
      pins.core_rst_n = 1'b1;
      ->pins.changed;
      resynchronize(0);
      allow_lane_reset = 0;
      start_run();
      wait_checks(3);
      stop_run();
    endtask

    // Core reset while frames stream. The bench clears run around every core reset, so that the
    // sequencer stays idle until the model has been read back, whichever way a held run is taken.
    task core_reset_running(int offset_ps, bit probe_interface);
      bit [63:0] original;
      bit [63:0] later;
      bit [31:0] data;
      bit [1:0] response;

      read_state(62, original);
      allow_lane_reset = 1;
      arm_continuous = 0;
      expect_continuous = 0;
      if (!probe_interface)
        write_expect(CONTROL, 32'h0, OKAY);
      @(posedge lane_clk);
      #(offset_ps * 1ps);
      reset_window = 1;
      pins.core_rst_n = 1'b0;
      ->pins.changed;
      if (probe_interface) begin
        read_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, SLVERR);
        write_expect(STATE_BASE + 16'h1F0, ~original[31:0], SLVERR);
        write_expect(STATE_BASE + 16'h1F4, ~original[63:32], SLVERR);
        write_expect(QUEUE_COMMIT, 32'(queue_tail), SLVERR);
        read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
        write_expect(CONTROL, 32'h0, OKAY);
      end else begin
        #(RESET_PS * 1ps);
      end
      pins.core_rst_n = 1'b1;
      ->pins.changed;

      // first cycle after release
      axi_read(FRAME_COUNT, data, response);
      if (data[15:0] != 0)
        fail($sformatf("FRAME_COUNT %0d right after a core reset", data[15:0]));

      resynchronize(1);
      read_state(62, later);
      if (later != original)
        fail("state write answered SLVERR during a core reset changed the table");
      allow_lane_reset = 0;
    endtask

    task test_reset_core();
      bit [31:0] data;
      bit [1:0] response;

      power_up();
      load_setup();

      // alone in mid-traffic, FIFOs empty afterwards
      start_run();
      wait_frames(3);
      core_reset_running(1700, 1);
      start_run();
      wait_checks(3);

      // in the middle of a waiting template read, then of a waiting write
      for (int kind = 0; kind < 2; kind++) begin
        wait_frames(1);
        write_expect(CONTROL, 32'h0, OKAY);
        arm_continuous = 0;
        expect_continuous = 0;
        allow_lane_reset = 1;
        data = '0;
        fork
          begin
            if (kind == 0)
              axi_read(TEMPLATE_BASE + 16'h10, data, response);
            else
              axi_write(TEMPLATE_BASE + 16'h10, 32'h0BAD_0BAD, response);
            if (response != SLVERR || data != 0)
              fail($sformatf("template access cut by a core reset answered %0d", response));
          end
          begin
            wait_cfg(40);
            reset_window = 1;
            pins.core_rst_n = 1'b0;
            ->pins.changed;
            #(RESET_PS * 1ps);
            pins.core_rst_n = 1'b1;
            ->pins.changed;
          end
        join

        // first cycle after release
        axi_read(TEMPLATE_BASE + 16'h10, data, response);
        if (response == OKAY && data != template_image[0][4])
          fail($sformatf("template word read right after a core reset gave %08h", data));
        resynchronize(1);
        read_expect(TEMPLATE_BASE + 16'h10, template_image[0][4]);
        allow_lane_reset = 0;
        start_run();
        wait_checks(2);
      end

      // at each point of a FIFO transfer
      for (int j = 0; j < 8; j++) begin
        core_reset_running(2500 * j + 300, 0);
        start_run();
        wait_checks(2);
      end
      stop_run();
    endtask

    // A host write to an unused state word, cut by a reset at a given cycle of its crossing.
    task cut_write(bit core, int delay_cycles, int word);
      bit [63:0] old_value;
      bit [63:0] new_value;
      bit [63:0] value;
      bit [1:0] response;

      read_state(word, old_value);
      new_value = {$urandom, $urandom};
      write_expect(STATE_BASE + 16'(8 * word), new_value[31:0], OKAY);
      allow_lane_reset = 1;
      fork
        axi_write(STATE_BASE + 16'(8 * word) + 16'h4, new_value[63:32], response);
        begin
          wait_cfg(delay_cycles);
          #(1ns);
          if (core)
            pins.core_rst_n = 1'b0;
          else
            pins.cfg_rst_n = 1'b0;
          ->pins.changed;
          #(RESET_PS * 1ps);
          pins.core_rst_n = 1'b1;
          pins.cfg_rst_n = 1'b1;
          ->pins.changed;
        end
      join
      if (core && axi_aborted)
        fail("core reset ended an AXI write");
      if (!core && !axi_aborted && response != OKAY)
        fail($sformatf("state write before a cfg reset answered %0d", response));

      // first cycle after release
      if (core)
        read_expect(CONTROL, 32'h0, 32'hFFFF_FFFF);
      else
        read_expect(PATH_COUNT, PATHS, 32'hFFFF_FFFF);

      wait_idle();
      read_state(word, value);
      if (value != old_value && value != new_value)
        fail($sformatf("state word %0d holds %016h after a cut write of %016h over %016h", word, value, new_value,
                       old_value));
      if (response == OKAY && value != new_value)
        fail($sformatf("state write answered OKAY across a %s reset %0d cycles in is lost", core ? "core" : "cfg",
                       delay_cycles));
      if (core)
        resynchronize(0);
      allow_lane_reset = 0;
    endtask

    task test_reset_cfg();
      bit [63:0] entries [$];
      bit [31:0] head;
      bit [31:0] commit;
      bit [31:0] data;
      bit [1:0] response;

      power_up();
      load_setup();
      start_run();
      wait_frames(2);

      // alone in mid-traffic, just after a commit
      for (int p = PATHS - 1; p >= 0; p -= 3)
        entries.push_back(random_segment(p, next_frame_number()));
      commit_segments(entries, 0);
      read_register(QUEUE_COMMIT, commit);
      arm_continuous = 0;
      expect_continuous = 0;
      wait_cfg(3);
      pins.cfg_rst_n = 1'b0;
      ->pins.changed;
      #(RESET_PS * 1ps);
      pins.cfg_rst_n = 1'b1;
      ->pins.changed;

      // first cycle after release
      read_expect(CONTROL, 32'h0, 32'hFFFF_FFFF);
      read_expect(PATH_COUNT, PATHS, 32'h1F);
      read_expect(QUEUE_COMMIT, commit, 32'h3FF);
      wait_idle();
      stop_run();
      read_register(QUEUE_HEAD, head);
      if (head[9:0] != commit[9:0])
        fail("queue not drained after the cfg reset");

      // during a waiting template read
      start_run();
      wait_checks(2);
      wait_frames(1);
      arm_continuous = 0;
      expect_continuous = 0;
      fork
        axi_read(TEMPLATE_BASE + 16'h800 + 16'h20, data, response);
        begin
          wait_cfg(30);
          pins.cfg_rst_n = 1'b0;
          ->pins.changed;
          #(RESET_PS * 1ps);
          pins.cfg_rst_n = 1'b1;
          ->pins.changed;
        end
      join
      if (!axi_aborted)
        fail($sformatf("template read across a cfg reset answered %0d", response));

      // first cycle after release, a different word than the one dropped
      read_expect(TEMPLATE_BASE + 16'h800 + 16'h44, template_image[1][17]);
      read_expect(TEMPLATE_BASE + 16'h800 + 16'h20, template_image[1][8]);
      wait_idle();
      stop_run();

      // at each cycle of a host write's crossing
      for (int k = 0; k < 10; k++)
        cut_write(0, k, 60);
      for (int k = 0; k < 10; k++)
        cut_write(1, k, 61);

      start_run();
      wait_checks(3);
      stop_run();
    endtask

    task test_reset_lane();
      power_up();
      load_setup();
      start_run();
      wait_frames(2);

      // alone in mid-traffic, at points across a FIFO transfer
      for (int j = 0; j < 9; j++) begin
        @(posedge lane_clk);
        allow_lane_reset = 1;
        reset_window = 1;
        expect_continuous = 0;
        #((2300 * j + 500) * 1ps);
        pins.lane_rst_n = 1'b0;
        ->pins.changed;
        #(RESET_PS * 1ps);
        pins.lane_rst_n = 1'b1;
        ->pins.changed;
        skip_allowance = 3;
        wait_frames(1);
        allow_lane_reset = 0;
        wait_checks(2);
      end

      // all together
      allow_lane_reset = 1;
      reset_window = 1;
      arm_continuous = 0;
      expect_continuous = 0;
      pins.core_rst_n = 1'b0;
      pins.cfg_rst_n = 1'b0;
      pins.lane_rst_n = 1'b0;
      ->pins.changed;
      #(RESET_PS * 1ps);
      pins.core_rst_n = 1'b1;
      pins.cfg_rst_n = 1'b1;
      pins.lane_rst_n = 1'b1;
      ->pins.changed;
      read_expect(CONTROL, 32'h0, 32'hFFFF_FFFF);
      resynchronize(1);
      allow_lane_reset = 0;
      start_run();
      wait_checks(3);

      // core and lane together, released apart
      allow_lane_reset = 1;
      reset_window = 1;
      arm_continuous = 0;
      expect_continuous = 0;
      pins.lane_rst_n = 1'b0;
      pins.core_rst_n = 1'b0;
      ->pins.changed;
      fork
        write_expect(CONTROL, 32'h0, OKAY);
        #(RESET_PS * 1ps);
      join
      pins.core_rst_n = 1'b1;
      ->pins.changed;
      #(30ns);
      pins.lane_rst_n = 1'b1;
      ->pins.changed;
      resynchronize(1);
      allow_lane_reset = 0;
      start_run();
      wait_checks(3);
      stop_run();
    endtask

    // Host writes to one path's state words swept across the tracker's pass of that path.
    task test_host_state();
      int path;
      int centre;
      int longest;
      int offset;
      int start_cycle;
      int word;
      bit [63:0] value;
      bit [63:0] advanced;
      bit [63:0] readback;
      bit [1:0] response;
      bit [31:0] data;
      longint frame_core_cycle;

      power_up();
      load_setup();
      path = 6;
      start_run();
      wait_checks(2);

      // The pass closes the path's words to the host, so the longest read marks where it falls.
      longest = 0;
      centre = 0;
      wait_frames(1);
      frame_core_cycle = core_cycle;
      while (core_cycle - frame_core_cycle < 1100) begin
        start_cycle = int'(core_cycle - frame_core_cycle);
        axi_read(STATE_BASE + 16'(8 * 3 * path), data, response);
        if (axi_wait_cycles > longest) begin
          longest = axi_wait_cycles;
          centre = start_cycle / 2;
        end
      end
      note($sformatf("longest state read %0d cfg cycles, %0d cfg cycles after FRAME", longest, centre));
      centre = centre % 307;

      for (int sweep = 0; sweep < 3 * 36; sweep++) begin
        word = 3 * path + sweep % 3;
        offset = centre - 18 + sweep / 3;
        case (sweep % 3)
          0: value = delay_word(24'($urandom_range(24'hE0_0000)), 24'($signed($urandom_range(2048)) - 1024));
          1: value = angle_word(16'($urandom), small_rate(900) | 16'h1, 16'($urandom), small_rate(300) | 16'h1);
          default: value = gain_word(16'($urandom_range(19896, 2000)), 16'($urandom), small_rate(3000) | 16'h1, 1'b1);
        endcase
        advanced = value;
        case (sweep % 3)
          0: advanced[63:40] = value[63:40] + value[39:16];
          1: begin
            advanced[63:48] = value[63:48] + value[47:32];
            advanced[31:16] = value[31:16] + value[15:0];
          end
          default: advanced[47:32] = value[47:32] + value[31:16];
        endcase

        write_expect(STATE_BASE + 16'(8 * word), value[31:0], OKAY);
        wait_frames(1);
        wait_cfg(offset < 0 ? offset + 307 : offset);
        begin
          int earliest;

          earliest = change_window_start();
          axi_write(STATE_BASE + 16'(8 * word) + 16'h4, value[63:32], response);
          if (response != OKAY)
            fail($sformatf("state write answered %0d", response));
          add_change(CHANGE_STATE, word, value, earliest);
        end
        read_word(STATE_BASE + 16'(8 * word), readback, response);
        if (response != OKAY || (readback != value && readback != advanced))
          fail($sformatf("state word %0d read %016h after writing %016h (advanced %016h)", word, readback, value,
                         advanced));
      end
      wait_placed();
      stop_run();
    endtask

    task test_host_access();
      bit [31:0] data;
      bit [31:0] head;
      bit [1:0] response;
      bit [1:0] write_response;
      bit [63:0] word;
      bit [63:0] entries [$];
      int order;
      int waited;
      int start;

      power_up();

      // register map, clamps and byte strobes
      write_path_count(0, 1);
      write_path_count(31, PATHS);
      write_path_count(12, 12);
      axi_write_strobe(PATH_COUNT, 32'h0000_0003, 4'b1110, response);
      read_expect(PATH_COUNT, 12, 32'h1F);
      axi_write_strobe(CONTROL, 32'h0000_0001, 4'b0000, response);
      read_expect(CONTROL, 32'h0, 32'h1);

      // responses held until a late ready
      ready_delay = 3;
      write_path_count(9, 9);
      read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
      read_expect(FRAME_COUNT, 32'h0, 32'hFFFF);
      ready_delay = 0;

      write_path_count(PATHS, PATHS);
      read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
      write_expect(UNDERFLOW_CLEAR, 32'h1, OKAY);
      begin
        bit [15:0] unmapped [8] = '{16'h0020, 16'h0FFC, 16'h1200, 16'h1FFC, 16'h3000, 16'h6010, 16'h7000, 16'hFFFC};

        foreach (unmapped[i]) begin
          read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
          write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
        end
      end

      // writes to read-only registers change nothing, and the write-only one reads as zero
      begin
        bit [15:0] read_only [8] = '{STATUS, FRAME_COUNT, QUEUE_HEAD, INFO, ELEMENT_STATUS, ELEMENT_STATUS + 16'h4,
                                     ELEMENT_STATUS + 16'h8, ELEMENT_STATUS + 16'hC};

        foreach (read_only[i]) begin
          read_register(read_only[i], data);
          axi_write(read_only[i], ~data, response);
          read_expect(read_only[i], data);
        end
        read_expect(UNDERFLOW_CLEAR, 32'h0);
      end

      load_setup();

      // partial strobes into memory windows are ignored
      read_state(7, word);
      axi_write_strobe(STATE_BASE + 16'd56, 32'hFFFF_FFFF, 4'b0111, response);
      if (response != SLVERR)
        fail("partial-strobe state write not answered SLVERR");
      axi_write_strobe(STATE_BASE + 16'd60, 32'hFFFF_FFFF, 4'b1011, response);
      if (response != SLVERR)
        fail("partial-strobe state write not answered SLVERR");
      begin
        bit [63:0] after;

        read_state(7, after);
        if (after != word)
          fail("partial-strobe state write changed the word");
      end
      axi_write_strobe(TEMPLATE_BASE + 16'h4, 32'h7FFF_7FFF, 4'b0011, response);
      if (response != SLVERR)
        fail("partial-strobe template write not answered SLVERR");
      read_expect(TEMPLATE_BASE + 16'h4, template_image[0][1]);

      // high half comes from the last low-half read
      settle_after_stop();
      read_expect(STATE_BASE + 16'd40, worlds[0].model.state[5][31:0]);
      read_expect(STATE_BASE + 16'd76, worlds[0].model.state[5][63:32]);

      // read and write together: the write goes first
      for (int k = 0; k < 2; k++) begin
        bit [15:0] address;
        bit [31:0] value;

        address = k == 0 ? PATH_COUNT : TEMPLATE_BASE + 16'h1804;
        value = k == 0 ? 32'(PATHS - 2) : random_template_word(50);
        order = 0;
        fork
          begin
            axi_write(address, value, write_response);
            if (order == 0)
              order = 1;
          end
          begin
            #(1ps);
            axi_read(address, data, response);
            if (order == 0)
              order = 2;
          end
        join
        if (order != 1 || write_response != OKAY || response != OKAY
            || (data & (k == 0 ? 32'h1F : 32'hFFFF_FFFF)) != value)
          fail($sformatf("read and write together: order %0d, read %08h of %08h", order, data, value));
        if (k == 0) begin
          add_change(CHANGE_COUNT, 0, 64'(PATHS - 2), change_window_start());
        end else begin
          template_image[3][1] = value;
          add_change(CHANGE_TEMPLATE, 3 * TEMPLATE_WORDS + 1, {32'h0, value}, change_window_start());
        end
      end
      write_path_count(PATHS, PATHS);

      // queue empty and full, commit rules
      read_register(QUEUE_HEAD, head);
      if (head[9:0] != queue_tail)
        fail("queue head differs from the tail after reset");
      entries = {gain_segment(0, next_frame_number(), 1, 16'd12000, 16'd0)};
      commit_segments(entries, 0);
      wait_cfg(20);
      read_expect(QUEUE_HEAD, 32'(queue_tail), 32'h3FF);

      // the entry has left the queue, and its place is written again below
      settle_after_stop();
      foreach (worlds[i])
        void'(worlds[i].model.scan());
      read_expect(STATUS, 32'h10, 32'h10);
      write_queue_entry(queue_tail, gain_segment(0, next_frame_number(), 1, 16'd9000, 16'd1000));
      write_expect(QUEUE_BASE + 16'(8 * 9'(queue_tail[8:0] + 9'd1)), 32'h0, OKAY);
      for (int i = 1; i < 512; i++) begin
        bit [9:0] position;

        position = queue_tail + 10'(i);
        queue_image[position[8:0]] = {1'b0, 5'd31, 26'($urandom), 32'h0};
        write_expect(QUEUE_BASE + 16'(8 * position[8:0]) + 16'h4, queue_image[position[8:0]][63:32], OKAY);
        foreach (worlds[w])
          worlds[w].model.queue[position[8:0]] = queue_image[position[8:0]];
      end
      write_expect(QUEUE_COMMIT, 32'(queue_tail + 10'd513), SLVERR);
      read_expect(QUEUE_COMMIT, 32'(queue_tail), 32'h3FF);
      queue_tail += 10'd512;
      commit_queue(queue_tail, 0);
      read_expect(STATUS, 32'h0, 32'h10);
      write_expect(QUEUE_COMMIT, 32'(queue_tail), OKAY);
      write_expect(QUEUE_COMMIT, 32'(queue_tail - 10'd100), SLVERR);
      write_expect(QUEUE_BASE + 16'(8 * 9'(queue_tail[8:0] + 9'd5)), 32'h5555_5555, SLVERR);
      read_expect(QUEUE_BASE + 16'(8 * 9'(queue_tail[8:0] + 9'd5)), queue_image[9'(queue_tail[8:0] + 9'd5)][31:0]);

      // template access while running waits for the end of accumulation
      start_run();
      wait_checks(3);
      read_expect(STATUS, 32'h10, 32'h10);
      for (int k = 0; k < 6; k++) begin
        int element;
        int address;
        bit [31:0] value;

        element = k % ELEMENTS;
        address = $urandom_range(511);
        value = random_template_word(30);
        wait_frames(1);
        wait_cfg(40 * k);
        start = int'(core_cycle);
        write_template(element, address, value);
        waited = int'(core_cycle) - start;
        if (waited > 700)
          fail($sformatf("template write waited %0d core cycles", waited));
        read_expect(TEMPLATE_BASE + 16'(12'h800 * element + 4 * address), value);
        wait_placed();
      end

      // segments of one path in a row, a slot held by a later due frame, an entry for no path
      queue_in_order();

      // path count while running, down to a single path, which is kept through the stop
      write_path_count(12, 12);
      wait_placed();
      wait_checks(2);
      write_path_count(PATHS, PATHS);
      wait_placed();
      wait_checks(2);
      write_path_count(1, 1);
      wait_placed();
      wait_checks(2);

      read_register(STATUS, data);
      if (data[3])
        fail("underflow seen");
      for (int e = 0; e < ELEMENTS; e++)
        read_expect(ELEMENT_STATUS + 16'(4 * e), 32'(e) << 4, 32'h34);
      stop_run();
      write_path_count(PATHS, PATHS);
    endtask

    // The scanner must leave the second segment of a path in the queue until the first has been
    // applied, and keep every later entry behind it.
    task queue_in_order();
      bit [63:0] entries [$];
      bit [63:0] no_path;
      bit [15:0] now;
      bit [31:0] head;

      now = next_frame_number();
      no_path = motion_segment(0, now, 18'h1_0000, 12'h800, 12'h800);
      no_path[62:58] = 5'(PATHS + 4);
      entries = {gain_segment(3, now - 16'd2, 1, 16'd17000, 16'h2000),
                 motion_segment(3, now, 18'h0_0400, 12'h0C0, 12'hF40),
                 gain_segment(3, now, 1, 16'd5000, 16'hA000),
                 gain_segment(9, now + 16'd4, 0, 16'd12000, 16'h0000),
                 motion_segment(9, now, 18'h3_FC00, 12'hF00, 12'h100),
                 no_path,
                 gain_segment(5, now, 1, 16'd19000, 16'h6000),
                 gain_segment(3, now, 1, 16'd9000, 16'h1000)};
      commit_segments(entries, 0);
      wait_placed();
      wait_checks(10);

      read_register(QUEUE_HEAD, head);
      if (head[9:0] != queue_tail)
        fail($sformatf("queue head %0d, tail %0d, after the segments were applied", head[9:0], queue_tail));
      read_expect(STATUS, 32'h10, 32'h10);
    endtask

    task test_review();
      bit [63:0] entries [$];
      int tap;
      int distances [] = '{27, 28, 29, 30, 31, 0, 1, 32, 26, 5};

      power_up();
      load_templates(40);

      // consecutive paths 27 to 31 taps apart, one ending at tap 255
      tap = 0;
      for (int p = 0; p < PATHS; p++) begin
        bit [23:0] delay;

        if (p == PATHS - 1)
          tap = 224;
        else if (p == PATHS - 2)
          tap = 250;
        delay = {8'(tap), 16'h7800 + 16'($urandom_range(16'h0F00))};
        load_path(p, delay, 24'h0, 0, p % 4 == 0 ? 16'd19896 : 16'($urandom_range(19896, 9000)), 1);
        tap = (tap + distances[p % distances.size()]) % 200;
      end
      start_run();
      wait_checks(4);

      // sixteen segments all due now, path 15 down to path 0
      for (int p = PATHS - 1; p >= 0; p--)
        entries.push_back(gain_segment(p, next_frame_number() - 16'd1, 1, 16'($urandom_range(19896, 4000)),
                                       16'($urandom)));
      wait_frames(1);
      wait_lane_cycles(200);
      commit_segments(entries, 1);
      wait_placed();
      wait_checks(3);
      if (commit_latency.size() != 1)
        fail("sixteen-segment commit not measured");

      // stop, edit a template, restart without reset
      stop_run();
      for (int w = 0; w < 64; w++)
        write_template(w % ELEMENTS, $urandom_range(511), random_template_word(40));
      start_run();
      wait_checks(4);

      // core reset alone while streaming: no stale taps before FRAME
      core_reset_running(5300, 0);
      write_expect(CONTROL, 32'h0, OKAY);
      start_run();
      wait_checks(3);
      stop_run();
    endtask

    // RESETS AT MINIMUM LENGTH
    // Each step asserts the chosen resets for exactly 100 ns with the asserting edge in one core_clk
    // cycle of a crossing, at a random point of that cycle, and makes a host access in the first
    // cfg_clk cycle after the release.
    int start_lead = 0;                               // core cycles from run's response to the first FRAME

    function string reset_names(int kinds);
      string names;

      names = "";
      if (kinds & CORE_RESET)
        names = {names, " core"};
      if (kinds & CFG_RESET)
        names = {names, " cfg"};
      if (kinds & LANE_RESET)
        names = {names, " lane"};
      return names;
    endfunction

    task wait_core_cycle(longint target);
      wait (core_cycle >= target);
    endtask

    // Waits for the given core cycle, then for a random point of it.
    task land_in_cycle(longint target);
      wait_core_cycle(target);
      #(($urandom_range(core_high_ps + core_low_ps - 400, 200)) * 1ps);
    endtask

    task pulse_resets(int kinds);
      if (kinds & (CORE_RESET | LANE_RESET)) begin
        allow_lane_reset = 1;
        reset_window = 1;
      end
      arm_continuous = 0;
      expect_continuous = 0;
      if (kinds & CORE_RESET)
        pins.core_rst_n = 1'b0;
      if (kinds & CFG_RESET)
        pins.cfg_rst_n = 1'b0;
      if (kinds & LANE_RESET)
        pins.lane_rst_n = 1'b0;
      ->pins.changed;
      #(RESET_PS * 1ps);
      pins.core_rst_n = 1'b1;
      pins.cfg_rst_n = 1'b1;
      pins.lane_rst_n = 1'b1;
      ->pins.changed;
      if ((kinds & CFG_RESET) && !(kinds & CORE_RESET))
        add_change(CHANGE_COUNT, 0, 64'(PATHS), change_window_start());
    endtask

    // First cfg_clk cycle after the release. After a core reset without a cfg reset, run is cleared
    // here, before the buffers' clearing ends, so that the sequencer stays idle while the model is
    // read back.
    task access_after(int kinds);
      bit [31:0] data;
      bit [1:0] response;

      if (kinds & CFG_RESET) begin
        read_expect(CONTROL, 32'h0, 32'hFFFF_FFFF);
      end else if (kinds & CORE_RESET) begin
        write_expect(CONTROL, 32'h0, OKAY);
        axi_read(STATUS, data, response);
        if (response == OKAY && data[2])
          fail($sformatf("STATUS %08h: lanes running right after a core reset", data));
      end else begin
        axi_read(STATUS, data, response);
        if (response != OKAY || data[2])
          fail($sformatf("STATUS %08h (%0d) right after a lane reset", data, response));
      end
    endtask

    // Back to a stopped sequencer and a model that matches the design.
    task recover(int kinds);
      if (kinds & CORE_RESET) begin
        resynchronize(1);
        allow_lane_reset = 0;
      end else if ((kinds & CFG_RESET) && (kinds & LANE_RESET)) begin
        // The frame on the lanes is lost and run is cleared, so the lost frame may be the last one.
        skip_allowance = 3;
        wait_idle();
        allow_lane_reset = 0;
        skip_allowance = 0;
        allow_lost_frame();
        stop_run();
      end else if (kinds & CFG_RESET) begin
        wait_idle();
        allow_lane_reset = 0;
        stop_run();
      end else begin
        skip_allowance = 3;
        if (sequencer_running) begin
          wait_frames(1);
          allow_lane_reset = 0;
          wait_checks(1);
          stop_run();
        end
        allow_lane_reset = 0;
      end
    endtask

    // Run start: the run request into lane_clk and the lane status back fall in the cycles before
    // the first FRAME. The lead is measured once without a reset.
    task measure_start_lead();
      longint response_cycle;

      start_run();
      response_cycle = core_cycle;
      wait_frames(1);
      start_lead = int'(core_cycle - response_cycle);
      wait_checks(1);
      stop_run();
      note($sformatf("first FRAME %0d core cycles after run's response", start_lead));
    endtask

    int resets_before_frame = 0;

    task reset_in_start(int kinds, int step);
      longint response_cycle;
      int seen;

      start_run();
      response_cycle = core_cycle;
      seen = frames_seen;
      land_in_cycle(response_cycle + start_lead - START_WINDOW + step);
      resets_before_frame += frames_seen == seen;
      pulse_resets(kinds);
      access_after(kinds);
      recover(kinds);
    endtask

    // Bridge crossing: a state write's high half, with the resets in each core cycle of its request
    // and acknowledge, while the sequencer is stopped.
    task reset_in_bridge(int kinds, int step, int word);
      bit [63:0] old_value;
      bit [63:0] new_value;
      bit [63:0] value;
      bit [1:0] response;
      longint start_cycle;

      read_state(word, old_value);
      new_value = {$urandom, $urandom};
      write_expect(STATE_BASE + 16'(8 * word), new_value[31:0], OKAY);
      response = SLVERR;
      fork
        axi_write(STATE_BASE + 16'(8 * word) + 16'h4, new_value[63:32], response);
        begin
          start_cycle = core_cycle;
          land_in_cycle(start_cycle + step);
          pulse_resets(kinds);
        end
      join
      if (!(kinds & CFG_RESET) && axi_aborted)
        fail("core reset ended an AXI write");
      access_after(kinds);
      wait_idle();
      read_state(word, value);
      if (value != old_value && value != new_value)
        fail($sformatf("state word %0d holds %016h after a cut write of %016h over %016h", word, value, new_value,
                       old_value));
      if (!axi_aborted && response == OKAY && value != new_value)
        fail($sformatf("state write answered OKAY across a%s reset %0d core cycles in is lost", reset_names(kinds),
                       step));
      if (kinds & CORE_RESET)
        resynchronize(0);
      allow_lane_reset = 0;
    endtask

    // FIFO crossing: while frames stream, at points 2.5 ns apart over one lane_clk cycle.
    task reset_in_fifo(int kinds, int step);
      start_run();
      wait_checks(1);
      wait_frames(1);
      wait_lane_cycles($urandom_range(200, 20));
      @(posedge lane_clk);
      #((2500 * step + $urandom_range(2000, 100)) * 1ps);
      pulse_resets(kinds);
      access_after(kinds);
      recover(kinds);
    endtask

    // A random start: path count, paths, templates, lane_clk phase and some frames of traffic.
    task random_start();
      int count;
      int shift_ps;

      power_up();
      shift_ps = $urandom_range(19000);
      lane_stretch_ps = shift_ps;
      load_setup();
      count = $urandom_range(PATHS, 4);
      write_path_count(count, count);
      start_run();
      wait_checks($urandom_range(3, 1));
      stop_run();
      note($sformatf("random start: %0d paths, lane_clk shifted by %0d ps", count, shift_ps));
    endtask

    task test_reset_minimum(int kinds);
      random_start();
      note($sformatf("resets of 100 ns:%s", reset_names(kinds)));

      if (kinds != LANE_RESET)
        for (int step = 0; step < 20; step++)
          reset_in_bridge(kinds, step, 58 + step % 4);

      measure_start_lead();
      for (int step = 0; step < START_WINDOW + 4; step++)
        reset_in_start(kinds, step);
      note($sformatf("run start: %0d of %0d resets before the first FRAME", resets_before_frame, START_WINDOW + 4));

      if (kinds != CFG_RESET)
        for (int step = 0; step < 8; step++)
          reset_in_fifo(kinds, step);

      start_run();
      wait_checks(2);
      stop_run();
    endtask

    // RESETS AT A STOP
    // The host clears run just after a FRAME, so the frame after it is the last. Its last tap is
    // timed once without a reset, and each step then asserts the resets for exactly 100 ns in one
    // core_clk cycle of the window around it: the run request's fall, its synchronizer in lane_clk,
    // the lanes' stop and the lane status back into core_clk.
    localparam int STOP_BEFORE = 36;                  // core cycles of the window before the last tap
    localparam int STOP_AFTER = 4;

    int stop_lead = 0;                                // core cycles from the last FRAME to its last tap
    int resets_before_end = 0;

    // Returns at the last frame's FRAME, with the number of frames seen up to it.
    task clear_run_at_frame(output longint frame_cycle, output int last_frame);
      start_run();
      wait_checks(1);
      wait_frames(1);
      arm_continuous = 0;
      write_expect(CONTROL, 32'h0, OKAY);
      wait_frames(1);
      frame_cycle = core_cycle;
      last_frame = frames_seen;
    endtask

    task measure_stop_lead();
      longint frame_cycle;
      int last_frame;

      clear_run_at_frame(frame_cycle, last_frame);
      wait_checks(1);
      stop_lead = int'(core_cycle - frame_cycle);
      stop_run();
      if (frames_seen != last_frame)
        fail($sformatf("%0d frames after the one that should end the run", frames_seen - last_frame));
      note($sformatf("last tap %0d core cycles after the last FRAME", stop_lead));
    endtask

    // A lane reset can cut the last frame, which the design has built and the bench has not seen,
    // so the worlds one frame on are kept too until the state table is read back.
    function void allow_lost_frame();
      bench_world candidates [$];

      foreach (worlds[i]) begin
        candidates.push_back(worlds[i]);
        expand(worlds[i].copy(), candidates);
      end
      merge_worlds(candidates);
    endfunction

    task reset_in_stop(int kinds, int step);
      longint frame_cycle;
      int last_frame;
      int seen;

      clear_run_at_frame(frame_cycle, last_frame);
      seen = checks_done;
      land_in_cycle(frame_cycle + stop_lead - STOP_BEFORE + step);
      resets_before_end += checks_done == seen;
      pulse_resets(kinds);
      access_after(kinds);
      if (kinds & CORE_RESET) begin
        resynchronize(1);
      end else begin
        wait_idle();
        if (kinds & LANE_RESET)
          allow_lost_frame();
        stop_run();
      end
      allow_lane_reset = 0;
      if (frames_seen != last_frame)
        fail($sformatf("FRAME after the last frame of a stop, with a%s reset %0d cycles into the window",
                       reset_names(kinds), step));
    endtask

    task test_reset_stop(int kinds);
      note($sformatf("resets of 100 ns at a stop:%s", reset_names(kinds)));
      measure_stop_lead();
      resets_before_end = 0;
      for (int step = 0; step < STOP_BEFORE + STOP_AFTER; step++)
        reset_in_stop(kinds, step);
      note($sformatf("stop: %0d of %0d resets before the last tap", resets_before_end, STOP_BEFORE + STOP_AFTER));
      start_run();
      wait_checks(2);
      stop_run();
    endtask

    // Reset masks from a plusarg such as +masks=1,3 (core 1, cfg 2, lane 4).
    function void parse_masks(string text, ref int masks [$]);
      int value;

      value = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if (value < 1 || value > 7)
            fail($sformatf("reset mask %0d in %s", value, text));
          else
            masks.push_back(value);
          value = 0;
        end else if (text[i] >= "0" && text[i] <= "9") begin
          value = 10 * value + int'(text[i] - "0");
        end else begin
          value = -100;
        end
      end
    endfunction

    // Each mask of +masks from a random start of its own, then the stop sweep for each of +stop_masks.
    task test_reset_minimum_list();
      string text;
      int masks [$];
      int stop_masks [$];

      if ($value$plusargs("masks=%s", text))
        parse_masks(text, masks);
      if ($value$plusargs("stop_masks=%s", text))
        parse_masks(text, stop_masks);
      if (masks.size() == 0)
        fail("no reset masks given");
      foreach (masks[i]) begin
        resets_before_frame = 0;
        test_reset_minimum(masks[i]);
      end
      foreach (stop_masks[i])
        test_reset_stop(stop_masks[i]);
    endtask
  endclass

  // MAIN
  initial begin
    bench_world first;
    bench_tests tests;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    first = new();
    worlds.push_back(first);
    tests = new();
    tests.pins = inputs;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, core period %0d ps, lane start %0d ps", test_name, core_high_ps + core_low_ps,
                   lane_offset_ps(test_name)));

    case (test_name)
      "workload":    tests.test_workload();
      "lane_phase":  tests.test_lane_phase();
      "reset_core":  tests.test_reset_core();
      "reset_cfg":   tests.test_reset_cfg();
      "reset_lane":  tests.test_reset_lane();
      "host_state":  tests.test_host_state();
      "host_access": tests.test_host_access();
      "review":      tests.test_review();
      "reset_min_core": tests.test_reset_minimum(CORE_RESET);
      "reset_min_cfg":  tests.test_reset_minimum(CFG_RESET);
      "reset_min_lane": tests.test_reset_minimum(LANE_RESET);
      "reset_min_all":  tests.test_reset_minimum(CORE_RESET | CFG_RESET | LANE_RESET);
      "reset_min_list": tests.test_reset_minimum_list();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d frames checked, %0d core cycles", frames_checked, core_cycle));
    if (frames_checked == 0)
      fail("no frame checked");
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
