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
    bit           after_arming;                         // at latest, between the arming and frame_start
    int           response_lane_cycle;
    bit           check_latency;
  } change_t;

  class bench_world;
    aoa_model model;
    int       next_change;
    bit       hold_scan;                              // the next arming comes before the scanner settles
    int       commit_frame [int];

    function new();
      model = new();
      next_change = 0;
      hold_scan = 0;
    endfunction

    function bench_world copy();
      bench_world twin;

      twin = new();
      twin.model = model.copy();
      twin.next_change = next_change;
      twin.hold_scan = hold_scan;
      twin.commit_frame = commit_frame;
      return twin;
    endfunction
  endclass

  bench_world worlds [$];
  change_t    changes [$];
  int         commit_latency [int];
  int         skip_allowance = 0;
  bit         sequencer_running = 0;
  int         restart_frame = -1;                    // last frame of a run that restarts unseen by stop_run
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
    change.after_arming = 0;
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

  // Pins a change to the gap between the arming and the frame_start of one frame, where the probes
  // saw it land. A world that has already placed it cannot be corrected, so that is a failure.
  function automatic void place_after_arming(int id, int frame);
    foreach (worlds[i])
      if (worlds[i].next_change > id || worlds[i].model.built > frame)
        fail($sformatf("change %0d was placed before the probes saw it land in frame %0d", id, frame));
    changes[id].earliest = frame;
    changes[id].latest = frame;
    changes[id].after_arming = 1;
  endfunction

  // Window start for a change that begins now: the first frame not yet checked.
  function automatic int change_window_start();
    return lowest_built();
  endfunction

  // A change that follows one placed at the arming, with the scanner still moving, falls after the
  // arming too, so it moves nothing before it and the arming does not see a count. Otherwise the
  // scan of a later commit would arm the earlier one and count its latency a frame late.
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
        if (busy) begin
          if (!world.hold_scan)
            void'(world.model.scan());
          world.hold_scan = 1;
        end
        world.model.commit = change.data[9:0];
        world.commit_frame[id] = busy ? frame + 1 : frame;
      end
      CHANGE_COUNT:
        if (world.hold_scan)
          world.model.late_count = int'(change.data);
        else
          world.model.write_count(int'(change.data), busy);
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
          apply_change(current, id, changes[id].after_arming);
          continue;
        end

        other = current.copy();
        other.model.build_frame(!other.hold_scan);
        other.hold_scan = 0;
        out.push_back(other);

        if (changes[id].kind == CHANGE_COMMIT) begin
          other = current.copy();
          apply_change(other, id, 1);
          work.push_back(other);
        end

        // A count written after the arming reaches only the frame_start. A lower count can also
        // release a stopped scanner, whose entries then move after the arming.
        if (changes[id].kind == CHANGE_COUNT) begin
          other = current.copy();
          apply_change(other, id, 1);
          work.push_back(other);
          if (int'(changes[id].data) < current.model.path_count) begin
            other = current.copy();
            apply_change(other, id, 0);
            other.hold_scan = 1;
            work.push_back(other);
          end
        end
        apply_change(current, id, 0);
      end

      // The scanner's speed is not specified, so a long backlog may still be moving when the frame arms.
      other = current.copy();
      if (!current.hold_scan && current.model.scan() > SCAN_BACKLOG) begin
        other.model.build_frame(0);
        out.push_back(other);
      end
      current.model.build_frame(!current.hold_scan);
      current.hold_scan = 0;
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
          fail($sformatf("commit %0d reached the lanes %0d lane cycles after it was taken", id, latency));
      end
    end

    if (restart_frame >= 0 && worlds[0].model.frame_number == 16'(restart_frame + 1)) begin
      foreach (worlds[i])
        worlds[i].model.start_run();
      restart_frame = -1;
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

  // DESIGN PROBES
  // The commit latency, PATH_COUNT and restart runs time their writes against the tracker's arming
  // and the sequencer's sampling of run, which no pin shows. The probes module of the extra bench
  // (tb/aoa_emulator_probes.sv) is bound in here and fills these from inside the design, so this
  // file keeps to the pins. Without it the runs that need them fail at their start.
  bit     probes_bound = 0;
  longint arming_cycle = -1;
  longint frame_start_cycle = -1;
  longint arming_offset = -1;                         // core cycles from frame_start to the next arming
  bit     arming_settled = 0;                         // scanner settled in the arming cycle
  bit [15:0] frame_start_number = '0;                 // tracker's frame number at the last frame_start
  longint commit_cycle = -1;
  int     commit_lane_cycle = 0;
  longint count_cycle = -1;
  longint run_cycle = -1;
  longint clear_sampled_cycle = -1;
  longint idle_cycle = -1;
  bit [15:0] clear_sampled_frame = '0;
  bit [PATHS-1:0] probed_armed = '0;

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

    task write_entries(bit [63:0] entries [$]);
      foreach (entries[i]) begin
        write_queue_entry(queue_tail, entries[i]);
        queue_tail++;
      end
    endtask

    task commit_segments(bit [63:0] entries [$], bit check_latency);
      write_entries(entries);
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
      if (!sequencer_running)
        foreach (worlds[i])
          worlds[i].model.start_run();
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
      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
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
        read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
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
      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
      read_expect(FRAME_COUNT, 32'h0, 32'hFFFF);
      ready_delay = 0;

      write_path_count(PATHS, PATHS);
      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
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

    // FRAME NUMBER ACROSS RUNS
    // FRAME_COUNT is read once at every FRAME. The tracker starts frame f + 1 before frame f reaches the
    // lanes, and frame f + 2 at the start of frame f + 1's last slot, so a read just after FRAME sees
    // f + 1. The run's last frame is the exception: no frame
    // follows it, so the read sees f. The reads are judged after the stop, once the model shows which
    // frame was last.
    bit [15:0] frames_read [$];
    bit [15:0] counts_read [$];

    // Waits for the next FRAME for at most the given lane cycles.
    task wait_next_frame(int limit_cycles, output bit seen);
      int count;

      count = frames_seen;
      for (int c = 0; c < limit_cycles && frames_seen == count; c++)
        @(posedge lane_clk);
      seen = frames_seen != count;
      if (frames_seen > count + 1)
        fail($sformatf("%0d frames passed while one was awaited", frames_seen - count));
    endtask

    task read_frame_count();
      bit [31:0] data;

      frames_read.push_back(next_frame_number());
      read_register(FRAME_COUNT, data);
      counts_read.push_back(data[15:0]);
    endtask

    task follow_frames(int frames);
      bit seen;

      repeat (frames) begin
        wait_next_frame(4 * FRAME_LANE_CYCLES, seen);
        if (!seen) begin
          fail("no FRAME while running");
          return;
        end
        read_frame_count();
      end
    endtask

    // Clears run, reads FRAME_COUNT at each frame until the lanes stop, and judges the run's reads.
    task stop_following(output bit [15:0] last);
      bit seen;
      bit [15:0] expected;

      arm_continuous = 0;
      expect_continuous = 0;
      write_expect(CONTROL, 32'h0, OKAY);
      forever begin
        wait_next_frame(FRAME_LANE_CYCLES + 40, seen);
        if (!seen)
          break;
        read_frame_count();
      end
      stop_run();

      last = next_frame_number() - 16'd1;
      if (frames_read.size() != int'(last) + 1)
        fail($sformatf("FRAME_COUNT read at %0d frames of a run of %0d", frames_read.size(), int'(last) + 1));
      foreach (frames_read[i]) begin
        expected = frames_read[i] == last ? last : frames_read[i] + 16'd1;
        if (frames_read[i] != 16'(i))
          fail($sformatf("read %0d of the run made at frame %0d", i, frames_read[i]));
        if (counts_read[i] != expected)
          fail($sformatf("FRAME_COUNT %0d at FRAME of frame %0d, expected %0d (last frame %0d)", counts_read[i],
                         frames_read[i], expected, last));
      end
      note($sformatf("run of %0d frames, FRAME_COUNT read at each", int'(last) + 1));
      frames_read = {};
      counts_read = {};
      read_expect(FRAME_COUNT, 32'(last), 32'hFFFF);
    endtask

    task test_frame_restart();
      bit [63:0] entries [$];
      bit [15:0] last;

      power_up();
      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
      load_setup();

      // run cleared and set again well before the sequencer samples it, so the run goes on
      start_run();
      follow_frames(3);
      write_expect(CONTROL, 32'h0, OKAY);
      write_expect(CONTROL, 32'h1, OKAY);
      follow_frames(3);
      stop_following(last);

      // the count holds while idle
      wait_lane_cycles(2 * FRAME_LANE_CYCLES);
      read_expect(FRAME_COUNT, 32'(last), 32'hFFFF);
      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});

      // segments due at frames 2 and 3 of the next run, which a count carried on would apply at once
      entries = {gain_segment(1, 16'd2, 1, 16'd15000, 16'h4000), gain_segment(4, 16'd3, 1, 16'd18000, 16'hC000)};
      commit_segments(entries, 0);

      start_run();
      follow_frames(5);
      stop_following(last);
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

    // PROBES CHECK
    function bit probes_missing();
      if (!probes_bound)
        fail($sformatf("test %s reads the design's arming and run sampling, and this build has no probes module",
                       test_name));
      return !probes_bound;
    endfunction

    // WRITES TIMED AGAINST THE ARMING
    // Waits for the next frame_start, then until advance core cycles before that frame's arming.
    task wait_before_arming(int advance, output longint frame_start);
      longint previous;

      previous = frame_start_cycle;
      wait (frame_start_cycle != previous);
      frame_start = frame_start_cycle;
      wait (core_cycle >= frame_start + arming_offset - advance);
    endtask

    task expect_head(bit [9:0] expected, string when);
      bit [31:0] head;

      read_register(QUEUE_HEAD, head);
      if (head[9:0] != expected)
        fail($sformatf("QUEUE_HEAD %0d %s, expected %0d", head[9:0], when, expected));
    endtask

    function bit [15:0] random_gain();
      return 16'($urandom_range(19896, 3000));
    endfunction

    // COMMIT LATENCY AT EVERY COUNT
    // The latency is counted from the commit write, and the response's delay is returned apart.
    task commit_before_arming(int advance, bit [9:0] tail, output longint frame_start, output int id,
                              output int response_delay);
      wait_before_arming(advance, frame_start);
      commit_queue(tail, 1);
      id = changes.size() - 1;
      response_delay = changes[id].response_lane_cycle - commit_lane_cycle;
      changes[id].response_lane_cycle = commit_lane_cycle;
    endtask

    // One commit of gain segments, due now, for some of the active paths. The advance is moved after
    // each try so that the next commit lands one cycle after the arming.
    task commit_after_arming(int count, ref int advance, output int offset, output int latency, output int response_delay);
      bit [63:0] entries [$];
      int paths [$];
      longint frame_start;
      int id;

      for (int p = 0; p < count; p++)
        if (count < 4 || $urandom_range(2) != 0)
          paths.push_back(p);
      paths.shuffle();
      foreach (paths[i])
        entries.push_back(gain_segment(paths[i], next_frame_number() - 16'($urandom_range(2)), 1, random_gain(),
                                       16'($urandom)));
      write_entries(entries);
      commit_before_arming(advance, queue_tail, frame_start, id, response_delay);
      wait (arming_cycle > frame_start);
      offset = int'(commit_cycle - arming_cycle);
      advance += offset - 1;

      wait_placed();
      wait_checks(3);
      latency = commit_latency.exists(id) ? commit_latency[id] : -1;
    endtask

    task test_commit_latency_low_count();
      int counts [4] = '{1, 2, 3, PATHS};
      int advance;
      int offset;
      int latency;
      int response_delay;
      int worst;
      int worst_response;
      int hits;
      bit [15:0] last;

      power_up();
      if (probes_missing())
        return;
      load_setup();
      advance = 12;
      foreach (counts[c]) begin
        write_path_count(counts[c], counts[c]);

        // FRAME_COUNT at every FRAME of a short run
        start_run();
        follow_frames(3);
        stop_following(last);

        start_run();
        wait_checks(2);
        worst = -1;
        worst_response = -1;
        hits = 0;
        for (int attempt = 0; attempt < 10 && hits < 3; attempt++) begin
          commit_after_arming(counts[c], advance, offset, latency, response_delay);
          if (offset != 1)
            continue;
          hits++;
          if (latency < 0)
            fail($sformatf("commit one cycle after the arming at %0d paths not seen on the lanes", counts[c]));
          if (latency > worst)
            worst = latency;
          if (latency - response_delay > worst_response)
            worst_response = latency - response_delay;
        end
        if (hits == 0)
          fail($sformatf("no commit landed one cycle after an arming at %0d paths", counts[c]));
        else
          $display("commit latency at PATH_COUNT %0d: %0d lane_clk cycles from the commit write, %0d from its response, to FRAME (worst of %0d commits one cycle after the arming)",
                   counts[c], worst, worst_response, hits);
        if (worst > COMMIT_LIMIT_LANE_CYCLES)
          fail($sformatf("commit latency %0d lane cycles at %0d paths", worst, counts[c]));
        stop_run();
      end
    endtask

    // SECOND COMMIT AT THE NEXT ARMING
    // Commit A lands one cycle after an arming, and the scanner is kept busy at the next arming by
    // a second commit (kind 1), by a lower count that releases a run of entries for removed paths
    // behind a stop (kind 2), or by a commit of entries for paths at or above the count (kind 3).
    localparam int DROP_RUN = 64;

    function string busy_name(int kind, int lower);
      case (kind)
        1:       return "second commit at the next arming";
        2:       return $sformatf("lowered to %0d at the next arming", lower);
        default: return $sformatf("%0d dropped entries at the next arming", DROP_RUN);
      endcase
    endfunction

    task busy_arming(int count, int lower, int kind, ref int advance, ref int lead, output bit hit,
                     output int latency, output int response_delay);
      bit [63:0] first [$];
      bit [63:0] second [$];
      int paths [$];
      int active;
      int stopper;
      int target;
      int first_id;
      int second_id;
      int offset;
      int busy_offset;
      bit [9:0] first_tail;
      longint frame_start;
      longint first_commit;
      longint busy_cycle;

      // stopper's slot held by a segment due far ahead
      active = kind == 2 ? lower : count;
      stopper = lower + $urandom_range(count - lower - 1);
      if (kind == 2) begin
        commit_segments({gain_segment(stopper, next_frame_number() + 16'd300, 1, random_gain(), 16'($urandom))}, 0);
        wait_placed();
        wait_checks(1);
      end

      // commit A, then what follows it in the queue
      for (int p = 0; p < active; p++)
        if (active < 4 || $urandom_range(2) != 0)
          paths.push_back(p);
      if (paths.size() == 0)
        paths.push_back(0);
      paths.shuffle();
      foreach (paths[i])
        first.push_back(gain_segment(paths[i], next_frame_number() - 16'($urandom_range(2)), 1, random_gain(),
                                     16'($urandom)));
      case (kind)
        1: begin
          paths = {};
          for (int p = 0; p < count; p++)
            if (count < 4 || $urandom_range(1) != 0)
              paths.push_back(p);
          paths.shuffle();
          foreach (paths[i])
            second.push_back(random_segment(paths[i], next_frame_number()));
          target = -2;
        end
        2: begin
          second.push_back(gain_segment(stopper, next_frame_number(), 1, random_gain(), 16'($urandom)));
          repeat (DROP_RUN)
            second.push_back(random_segment($urandom_range(31, lower), next_frame_number()));
          target = -DROP_RUN / 3;
        end
        default: begin
          repeat (DROP_RUN)
            second.push_back(random_segment($urandom_range(31, count), next_frame_number()));
          target = -DROP_RUN / 3;
        end
      endcase
      write_entries(first);
      first_tail = queue_tail;
      write_entries(second);

      // A one cycle after the arming
      commit_before_arming(advance, first_tail, frame_start, first_id, response_delay);
      first_commit = commit_cycle;
      wait (arming_cycle > frame_start);
      offset = int'(first_commit - arming_cycle);
      advance += offset - 1;
      if (kind == 2)
        commit_queue(queue_tail, 0);

      // scanner busy at the next arming
      wait_before_arming(lead, frame_start);
      if (kind == 2) begin
        write_path_count(lower, lower);
        busy_cycle = count_cycle;
      end else begin
        commit_queue(queue_tail, 0);
        busy_cycle = commit_cycle;
      end
      second_id = changes.size() - 1;
      wait (arming_cycle > frame_start);
      busy_offset = int'(busy_cycle - arming_cycle);
      lead += busy_offset - target;
      hit = offset == 1 && !arming_settled;
      note($sformatf("%0d paths, %s: A %0d core cycles from the first arming, %0d from the next, scanner %s at it",
                     count, busy_name(kind, lower), offset, busy_offset, arming_settled ? "settled" : "busy"));

      wait_placed();
      wait_checks(3);
      latency = commit_latency.exists(first_id) ? commit_latency[first_id] : -1;
      expect_head(queue_tail, $sformatf("after the %s", busy_name(kind, lower)));

      // B armed exactly one arming after A
      if (hit && kind == 1)
        foreach (worlds[i])
          if (!worlds[i].commit_frame.exists(second_id)
              || worlds[i].commit_frame[second_id] != worlds[i].commit_frame[first_id] + 1)
            fail($sformatf("commit B placed in frame %0d, commit A in frame %0d",
                           worlds[i].commit_frame.exists(second_id) ? worlds[i].commit_frame[second_id] : -1,
                           worlds[i].commit_frame[first_id]));

      if (kind == 2) begin
        write_path_count(count, count);
        wait_placed();
        wait_checks(2);
      end
    endtask

    task test_second_commit_at_arming();
      int counts [4] = '{1, 2, 3, PATHS};
      int advance;
      int lead;
      int lower;
      int latency;
      int response_delay;
      int worst;
      int worst_response;
      int hits;
      bit hit;

      power_up();
      if (probes_missing())
        return;
      load_setup();
      advance = 12;
      foreach (counts[c]) begin
        write_path_count(counts[c], counts[c]);
        start_run();
        wait_checks(2);
        lower = counts[c] == PATHS ? PATHS / 2 : counts[c] - 1;
        for (int kind = 1; kind <= 3; kind++) begin
          if (kind == 2 && lower == 0)
            continue;
          lead = kind == 1 ? 14 : 12 + DROP_RUN / 3;
          worst = -1;
          worst_response = -1;
          hits = 0;
          // A lands on a cfg_clk edge, two core cycles apart, so about one try in three hits
          for (int attempt = 0; attempt < 20 && hits < 3; attempt++) begin
            busy_arming(counts[c], lower, kind, advance, lead, hit, latency, response_delay);
            if (!hit)
              continue;
            hits++;
            if (latency < 0)
              fail($sformatf("commit A at %0d paths, %s, not seen on the lanes", counts[c], busy_name(kind, lower)));
            if (latency > worst)
              worst = latency;
            if (latency - response_delay > worst_response)
              worst_response = latency - response_delay;
          end
          if (hits == 0)
            fail($sformatf("no try at %0d paths, %s, had A one cycle after an arming and the scanner busy at the next",
                           counts[c], busy_name(kind, lower)));
          else
            $display("commit latency at PATH_COUNT %0d, %s: %0d lane_clk cycles from the commit write, %0d from its response, to FRAME (worst of %0d)",
                     counts[c], busy_name(kind, lower), worst, worst_response, hits);
          if (worst > COMMIT_LIMIT_LANE_CYCLES)
            fail($sformatf("commit latency %0d lane cycles at %0d paths, %s", worst, counts[c], busy_name(kind, lower)));
        end
        stop_run();
      end
    endtask

    // COMMITS BEHIND A BUSY SCAN
    // Commit B lands lead core cycles before an arming, and in the split case commit C1 for the
    // other active paths follows it. Each of them holds P entries, gain segments due 0 for its paths
    // and motion entries for paths at or above the count. A last commit of dropped entries keeps the
    // scanner busy across the arming. Each commit reaches the scanner before the scanner can have
    // taken the last entry of the one before, so it is never settled from B's commit to the arming.
    // B and C1 must still be armed there.
    localparam int BUSY_RUN = 480;
    localparam int LEAD_WINDOW = 8;
    localparam int QUEUE_READ_CYCLES = 3;            // queue read ahead of a commit's first entry

    int commit_write_delay = 12;                      // core cycles from a commit write's start to the scanner

    function bit [63:0] dropped_motion(int count);
      return motion_segment($urandom_range(31, count), next_frame_number(), 18'($urandom), 12'($urandom),
                            12'($urandom));
    endfunction

    function bit applied_everywhere(int first, int last);
      foreach (worlds[i])
        for (int p = first; p < last; p++)
          if (!worlds[i].model.applied[p])
            return 0;
      return 1;
    endfunction

    task busy_scan_case(int count, bit split, int lead);
      bit [63:0] entries [$];
      bit [9:0]  ends [$];
      int        sizes [$];
      int        ids [$];
      int        response_delays [$];
      longint    cycles [$];
      int        first_path [2];
      int        last_path [2];
      int        latency [2];
      int        worst [2];
      int        worst_write [2];
      bit        seen [2];
      int        groups;
      int        measured;
      int        lowest_lead;
      int        highest_lead;
      int        frame;
      int        hits;
      int        failed;
      bit        landed;
      bit [15:0] number;
      longint    previous;
      longint    arming;
      longint    start;
      string     name;
      string     spacing;

      groups = split ? 2 : 1;
      for (int g = 0; g < groups; g++) begin
        first_path[g] = g * count / groups;
        last_path[g] = (g + 1) * count / groups;
        worst[g] = -1;
        worst_write[g] = -1;
      end
      name = split ? $sformatf("B for paths 0 to %0d and C1 for paths %0d to %0d ahead of %0d dropped entries",
                               last_path[0] - 1, first_path[1], last_path[1] - 1, BUSY_RUN - PATHS)
                   : $sformatf("B for paths 0 to %0d ahead of %0d dropped entries", count - 1, BUSY_RUN);
      lowest_lead = lead + LEAD_WINDOW;
      highest_lead = lead - LEAD_WINDOW;
      hits = 0;

      for (int attempt = 0; attempt < 8 && hits < 3; attempt++) begin
        // B, C1 and the busy run
        ends = {};
        sizes = {};
        for (int g = 0; g < groups; g++) begin
          entries = {};
          for (int p = first_path[g]; p < last_path[g]; p++)
            entries.push_back(gain_segment(p, 16'd0, 1, random_gain(), 16'($urandom)));
          while (entries.size() < PATHS)
            entries.push_back(dropped_motion(count));
          write_entries(entries);
          ends.push_back(queue_tail);
          sizes.push_back(entries.size());
        end
        entries = {};
        repeat (BUSY_RUN - (groups - 1) * PATHS)
          entries.push_back(dropped_motion(count));
        write_entries(entries);
        ends.push_back(queue_tail);
        sizes.push_back(entries.size());

        // commits timed against the arming after next
        previous = arming_cycle;
        wait (arming_cycle != previous);
        previous = arming_cycle;
        wait (arming_cycle != previous);
        arming = 2 * arming_cycle - previous;
        wait (core_cycle >= arming - lead - commit_write_delay);
        start = core_cycle;
        ids = {};
        cycles = {};
        response_delays = {};
        foreach (ends[g]) begin
          commit_queue(ends[g], g == 0);
          ids.push_back(changes.size() - 1);
          cycles.push_back(commit_cycle);
          response_delays.push_back(changes[changes.size() - 1].response_lane_cycle - commit_lane_cycle);
        end
        commit_write_delay = int'(cycles[0] - start);
        wait (arming_cycle > cycles[0]);
        measured = int'(arming_cycle - cycles[0]);
        number = frame_start_number + 16'd1;
        frame = worlds[0].model.built + int'($signed(16'(number - worlds[0].model.frame_number)));

        // The scanner takes the first entry of a commit QUEUE_READ_CYCLES + 1 cycles after the
        // commit at the earliest, then one a cycle, so each later commit must land by the cycle in
        // which the last entry of the one before can first be taken.
        landed = measured >= lead - LEAD_WINDOW && measured <= lead + LEAD_WINDOW && cycles[groups] < arming_cycle;
        for (int g = 1; g <= groups; g++)
          if (cycles[g] - cycles[g - 1] > sizes[g - 1] + QUEUE_READ_CYCLES)
            landed = 0;
        spacing = "";
        for (int g = 1; g <= groups; g++)
          spacing = {spacing, $sformatf(" %0d", cycles[g] - cycles[g - 1])};
        note($sformatf("%0d paths, %s: B %0d core cycles before the arming, commits%s cycles apart, scanner %s at the arming",
                       count, name, measured, spacing, arming_settled ? "settled" : "busy"));
        if (landed && arming_settled)
          fail($sformatf("scanner settled at the arming %0d core cycles after B's commit, with %0d entries committed behind B",
                         measured, BUSY_RUN));
        landed &= !arming_settled;

        // B and C1 in the first frame built after the arming
        failed = failures;
        for (int g = 0; g < groups; g++) begin
          seen[g] = 0;
          latency[g] = -1;
        end
        if (worlds[0].model.built > frame)
          fail($sformatf("frame %0d, the first built after the arming, was checked before the arming", number));
        for (int f = 0; f < 4 && !(seen[0] && seen[groups - 1]); f++) begin
          while (worlds[0].model.built <= frame + f)
            wait_checks(1);
          for (int g = 0; g < groups; g++)
            if (!seen[g] && applied_everywhere(first_path[g], last_path[g])) begin
              seen[g] = 1;
              latency[g] = current_frame_lane_cycle - changes[ids[g]].response_lane_cycle;
              if (landed && f != 0)
                fail($sformatf("%s first applied in frame %0d, %0d after frame %0d, the first built after the arming",
                               g == 0 ? "B" : "C1", number + 16'(f), f, number));
            end
        end
        for (int g = 0; g < groups; g++)
          if (landed && !seen[g])
            fail($sformatf("%s not applied within 4 frames of the arming before frame %0d", g == 0 ? "B" : "C1", number));
        if (landed && latency[0] > COMMIT_LIMIT_LANE_CYCLES)
          fail($sformatf("B reached the lanes %0d lane cycles after its commit's write response", latency[0]));
        wait_placed();
        wait_checks(2);
        expect_head(queue_tail, $sformatf("after %s", name));

        if (!landed)
          continue;
        hits++;
        if (measured < lowest_lead)
          lowest_lead = measured;
        if (measured > highest_lead)
          highest_lead = measured;
        for (int g = 0; g < groups; g++) begin
          if (latency[g] > worst[g])
            worst[g] = latency[g];
          if (latency[g] >= 0 && latency[g] + response_delays[g] > worst_write[g])
            worst_write[g] = latency[g] + response_delays[g];
        end
        if (failures > failed)
          break;
      end

      if (hits == 0)
        fail($sformatf("no try at %0d paths, %s, had B %0d core cycles before an arming with the scanner busy at it",
                       count, name, lead));
      else if (split)
        $display("commit latency at PATH_COUNT %0d, %s: B %0d and C1 %0d lane_clk cycles from the write responses, %0d and %0d from the writes, to FRAME (worst of %0d, B %0d to %0d core cycles before the arming)",
                 count, name, worst[0], worst[1], worst_write[0], worst_write[1], hits, lowest_lead, highest_lead);
      else
        $display("commit latency at PATH_COUNT %0d, %s: %0d lane_clk cycles from the write response, %0d from the write, to FRAME (worst of %0d, B %0d to %0d core cycles before the arming)",
                 count, name, worst[0], worst_write[0], hits, lowest_lead, highest_lead);
    endtask

    // At 4 paths B leads the arming by enough that one frame more would take it past 768 lane cycles.
    task test_commit_behind_busy_scan();
      int counts [2] = '{4, PATHS};
      int leads [2] = '{155, 70};

      power_up();
      if (probes_missing())
        return;
      load_setup();
      foreach (counts[c]) begin
        write_path_count(counts[c], counts[c]);
        start_run();
        wait_checks(2);
        busy_scan_case(counts[c], 0, leads[c]);
        busy_scan_case(counts[c], 1, leads[c]);
        stop_run();
      end
    endtask

    // PATH_COUNT LOWERED WITH SEGMENTS PENDING
    int count_latency = 0;                            // core cycles from a PATH_COUNT write's start to the register
    int count_offsets [int];

    // Path 12's segment is armed, due now, and the count falls before the frame that armed it starts.
    task lower_after_arming(int removed, int half);
      bit [63:0] word;
      bit [15:0] gain;
      longint armed;
      longint frame_start;

      // committed early in a frame, so that its arming falls later in the same frame
      gain = random_gain();
      wait_before_arming(400, frame_start);
      commit_segments({gain_segment(removed, next_frame_number(), 1, gain, 16'h1234),
                       gain_segment(2, next_frame_number(), 1, random_gain(), 16'h4321)}, 0);
      wait (probed_armed[removed]);
      armed = arming_cycle;
      frame_start = frame_start_cycle;
      write_path_count(half, half);
      wait (frame_start_cycle != frame_start);
      if (count_cycle < armed || count_cycle >= frame_start_cycle)
        fail($sformatf("PATH_COUNT write at core cycle %0d, not between the arming at %0d and frame_start at %0d",
                       count_cycle, armed, frame_start_cycle));
      else
        note($sformatf("PATH_COUNT lowered %0d core cycles after path %0d's slot was armed, %0d before frame_start",
                       count_cycle - armed, removed, frame_start_cycle - count_cycle));
      wait_placed();
      wait_checks(3);
      write_path_count(PATHS, PATHS);
      wait_placed();
      wait_checks(3);
      read_state(3 * removed + 2, word);
      if (word[63:48] == gain)
        fail($sformatf("path %0d took a segment armed in the frame whose count removed it", removed));
    endtask

    // A PATH_COUNT write landing step core cycles from the arming, with the scanner stopped at a
    // second entry for a removed path and an entry for an active path behind it.
    task lower_at_arming(int removed, int half, int step);
      longint frame_start;
      int offset;

      commit_segments({gain_segment(removed, next_frame_number() + 16'd300, 1, random_gain(), 16'($urandom))}, 0);
      wait_placed();
      wait_checks(1);
      commit_segments({gain_segment(removed, next_frame_number(), 1, random_gain(), 16'($urandom)),
                       gain_segment(3, next_frame_number(), 1, random_gain(), 16'($urandom))}, 0);
      wait_placed();
      wait_checks(2);
      expect_head(queue_tail - 10'd2, "with the scanner stopped at a second entry of a path");

      wait_before_arming(count_latency - step, frame_start);
      write_path_count(half, half);
      wait (arming_cycle > frame_start);
      offset = int'(count_cycle - arming_cycle);
      count_offsets[offset] = 1;
      note($sformatf("PATH_COUNT changed %0d core cycles from the arming", offset));
      wait_placed();
      wait_checks(3);
      expect_head(queue_tail, "after PATH_COUNT was lowered at the arming");
      write_path_count(PATHS, PATHS);
      wait_placed();
      wait_checks(2);
    endtask

    task test_path_count_lowered_pending();
      bit [63:0] entries [$];
      bit [63:0] earlier;
      bit [63:0] later;
      bit [15:0] now;
      longint start;
      int half;
      int stopper;

      half = PATHS / 2;
      stopper = half + 1;
      power_up();
      if (probes_missing())
        return;
      load_setup();
      start_run();
      wait_checks(2);

      // slots of the upper half held by dues far ahead, the scanner stopped at a second entry
      now = next_frame_number();
      for (int p = half; p < PATHS; p++)
        entries.push_back(gain_segment(p, now + 16'd300, 1, random_gain(), 16'($urandom)));
      commit_segments(entries, 0);
      wait_placed();
      wait_checks(2);
      now = next_frame_number();
      entries = {gain_segment(stopper, now, 1, random_gain(), 16'($urandom)),
                 gain_segment(2, now, 1, random_gain(), 16'($urandom)),
                 motion_segment(5, now, 18'h0_0800, 12'h0A0, 12'hF60),
                 gain_segment(PATHS - 4, now, 1, random_gain(), 16'($urandom)),
                 gain_segment(0, now, 1, random_gain(), 16'($urandom)),
                 gain_segment(half - 1, now, 0, random_gain(), 16'($urandom))};
      commit_segments(entries, 0);
      wait_placed();
      wait_checks(3);
      expect_head(queue_tail - 10'd6, "with the scanner stopped at a second entry of a path");

      // lowered: the active paths take their entries, the removed paths' are dropped
      @(posedge cfg_clk);
      start = core_cycle;
      write_path_count(half, half);
      count_latency = int'(count_cycle - start);
      wait_placed();
      wait_checks(3);
      expect_head(queue_tail, "after PATH_COUNT was lowered");

      // a removed path's words keep their last pass, and its entries are dropped
      read_state(3 * (PATHS - 2), earlier);
      now = next_frame_number();
      commit_segments({gain_segment(PATHS - 6, now, 1, random_gain(), 16'($urandom)),
                       gain_segment(3, now, 1, random_gain(), 16'($urandom)),
                       gain_segment(PATHS - 2, now, 1, random_gain(), 16'($urandom)),
                       motion_segment(6, now, 18'h3_F800, 12'hF10, 12'h0E0)}, 0);
      wait_placed();
      wait_checks(3);
      expect_head(queue_tail, "after entries for removed paths");
      read_state(3 * (PATHS - 2), later);
      if (later != earlier)
        fail($sformatf("state word %0d of a removed path moved from %016h to %016h", 3 * (PATHS - 2), earlier, later));

      // raised again: tracked from the first frame with the higher count, taking new entries
      write_path_count(PATHS, PATHS);
      wait_placed();
      wait_checks(2);
      now = next_frame_number();
      entries = {};
      for (int p = PATHS - 1; p >= half; p--)
        entries.push_back(gain_segment(p, now, 1, random_gain(), 16'($urandom)));
      commit_segments(entries, 0);
      wait_placed();
      wait_checks(3);
      expect_head(queue_tail, "after the count was raised");

      lower_after_arming(PATHS - 4, half);
      for (int step = -3; step <= 3; step++)
        lower_at_arming(PATHS - 4, half, step);
      // A write reaches the core on a cfg_clk edge, two core cycles apart, so the arming cycle itself
      // may take a few more tries at other frame phases.
      for (int attempt = 0; attempt < 12 && !count_offsets.exists(0); attempt++)
        lower_at_arming(PATHS - 4, half, attempt % 3 - 1);
      if (!count_offsets.exists(0))
        fail("no PATH_COUNT write landed in the arming cycle");
      stop_run();
    endtask

    // PATH_COUNT CHANGED WITHIN A FRAME
    // Path 3's slot around counts of 3 or less. A count lowered and raised again between two
    // frame_starts leaves the slot as it was. An entry moved after the count is raised in a frame of
    // 3 or fewer paths waits in its slot for the first frame with the higher count.
    localparam int WATCHED_PATH = 3;

    task expect_gain(int path, bit [15:0] gain, string when);
      bit [63:0] word;

      read_state(3 * path + 2, word);
      if (word[63:48] != gain)
        fail($sformatf("path %0d gain %0d %s, expected %0d from its segment", path, $signed(word[63:48]), when,
                       $signed(gain)));
    endtask

    task wait_frame_number(bit [15:0] number);
      longint previous;

      for (int f = 0; f < 12 && frame_start_number != number; f++) begin
        previous = frame_start_cycle;
        wait (frame_start_cycle != previous);
      end
      if (frame_start_number != number)
        fail($sformatf("frame %0d never started, frame %0d did", number, frame_start_number));
    endtask

    // With path 3's segment armed and due ahead
    task lower_and_raise(int low);
      bit [15:0] gain;
      bit [15:0] due;
      longint previous;
      longint frame_start;
      longint lowered;

      gain = random_gain();
      due = frame_start_number + 16'd5;
      commit_segments({gain_segment(WATCHED_PATH, due, 1, gain, 16'h2345)}, 0);
      wait_frame_number(due - 16'd2);
      previous = frame_start_cycle;
      wait (frame_start_cycle != previous);
      frame_start = frame_start_cycle;
      write_path_count(low, low);
      lowered = count_cycle;
      write_path_count(PATHS, PATHS);
      if (lowered < frame_start || frame_start_cycle != frame_start)
        fail($sformatf("PATH_COUNT lowered to %0d at core cycle %0d and raised at %0d, not within the frame from %0d",
                       low, lowered, count_cycle, frame_start));
      else
        note($sformatf("PATH_COUNT lowered to %0d and raised %0d and %0d core cycles after frame_start of frame %0d",
                       low, lowered - frame_start, count_cycle - frame_start, frame_start_number));
      while (next_frame_number() <= due)
        wait_checks(1);
      wait_placed();
      wait_checks(1);
      expect_gain(WATCHED_PATH, gain, $sformatf("after the count went to %0d and back within a frame", low));
    endtask

    // The scanner stops at a second entry for path 0, with path 3's entry behind it. Path 0's first
    // entry is applied at the arming of frame due - 1, which releases the scanner after the count
    // has been raised in that frame.
    task raise_in_low_frame(int low);
      bit [15:0] gain;
      bit [15:0] due;
      longint frame_start;

      write_path_count(low, low);
      wait_placed();
      wait_checks(2);
      gain = random_gain();
      due = frame_start_number + 16'd4;
      commit_segments({gain_segment(0, due, 1, random_gain(), 16'($urandom)),
                       gain_segment(0, due, 1, random_gain(), 16'($urandom)),
                       gain_segment(WATCHED_PATH, due, 1, gain, 16'h5432)}, 0);
      wait_frame_number(due - 16'd1);
      frame_start = frame_start_cycle;
      write_path_count(PATHS, PATHS);
      if (count_cycle <= frame_start || count_cycle >= frame_start + arming_offset)
        fail($sformatf("PATH_COUNT raised at core cycle %0d, not between frame_start at %0d and the arming at %0d",
                       count_cycle, frame_start, frame_start + arming_offset));
      else
        note($sformatf("PATH_COUNT raised from %0d %0d core cycles after frame_start of frame %0d, %0d before its arming",
                       low, count_cycle - frame_start, frame_start_number, frame_start + arming_offset - count_cycle));
      while (next_frame_number() <= due + 16'd1)
        wait_checks(1);
      wait_placed();
      wait_checks(1);
      expect_head(queue_tail, "after path 0's entries were applied");
      expect_gain(WATCHED_PATH, gain, $sformatf("after its entry moved in a frame of %0d paths", low));
    endtask

    task test_path_count_changed_in_frame();
      power_up();
      if (probes_missing())
        return;
      load_setup();
      start_run();
      wait_checks(2);
      for (int low = 3; low >= 1; low--)
        lower_and_raise(low);
      for (int low = 3; low >= 1; low--)
        raise_in_low_frame(low);
      stop_run();
    endtask

    // COUNT WRITTEN, THEN A COMMIT, BOTH AFTER THE ARMING
    // The count is written a few cycles after an arming and a commit follows it before the next
    // frame_start. The scanner judges the committed entries by the new count. Raised from 3, 2 or 1
    // to 16, path 5's entry is moved into slot 5 and armed at the next arming. Lowered from 16 to
    // 8, path 12's entry is dropped though its slot is full, and path 2's entry behind it is moved.
    localparam int ADDED_PATH = 5;
    localparam int KEPT_PATH = 2;
    localparam int REMOVED_PATH = PATHS - 4;

    // Places both writes in the gap when the probes see them land there.
    task count_then_commit(int count, output bit hit);
      int count_id;
      int commit_id;
      int frame;
      longint armed;
      longint frame_start;

      wait_before_arming(-2, frame_start);
      wait (arming_cycle > frame_start);
      armed = arming_cycle;
      write_path_count(count, count);
      count_id = changes.size() - 1;
      commit_queue(queue_tail, 0);
      commit_id = changes.size() - 1;
      wait (frame_start_cycle != frame_start);
      hit = count_cycle > armed && commit_cycle > count_cycle && commit_cycle < frame_start_cycle;
      note($sformatf("PATH_COUNT set to %0d %0d core cycles after the arming, commit %0d after it, frame_start %0d after that",
                     count, count_cycle - armed, commit_cycle - count_cycle, frame_start_cycle - commit_cycle));

      if (hit) begin
        frame = worlds[0].model.built + int'(16'(frame_start_number - worlds[0].model.frame_number));
        place_after_arming(count_id, frame);
        place_after_arming(commit_id, frame);
      end
      wait_placed();
      wait_checks(3);
      expect_head(queue_tail, $sformatf("after a commit behind PATH_COUNT %0d", count));
    endtask

    task raise_then_commit(int low, output bit hit);
      bit [15:0] gain;

      write_path_count(low, low);
      wait_placed();
      wait_checks(2);
      gain = random_gain();
      write_entries({gain_segment(ADDED_PATH, next_frame_number(), 1, gain, 16'h6543)});
      count_then_commit(PATHS, hit);
      expect_gain(ADDED_PATH, gain, $sformatf("after its entry was committed behind a count raised from %0d", low));
    endtask

    // Path 12's slot is held by a segment due far ahead.
    task lower_then_commit(output bit hit);
      bit [15:0] gain;

      write_path_count(PATHS, PATHS);
      wait_placed();
      wait_checks(2);
      commit_segments({gain_segment(REMOVED_PATH, next_frame_number() + 16'd300, 1, random_gain(), 16'($urandom))}, 0);
      wait_placed();
      wait_checks(2);
      gain = random_gain();
      write_entries({gain_segment(REMOVED_PATH, next_frame_number(), 1, random_gain(), 16'($urandom)),
                     gain_segment(KEPT_PATH, next_frame_number(), 1, gain, 16'h3456)});
      count_then_commit(PATHS / 2, hit);
      expect_gain(KEPT_PATH, gain, $sformatf("after its entry was committed behind one for path %0d", REMOVED_PATH));
    endtask

    task test_count_write_then_commit();
      int hits;
      bit hit;

      power_up();
      if (probes_missing())
        return;
      load_setup();
      start_run();
      wait_checks(2);

      // Raised from 3, 2 and 1, then lowered from 16 as step 0. A write reaches the core on a
      // cfg_clk edge, so a try can land outside the gap.
      for (int low = 3; low >= 0; low--) begin
        hits = 0;
        for (int attempt = 0; attempt < 8 && hits < 2; attempt++) begin
          if (low > 0)
            raise_then_commit(low, hit);
          else
            lower_then_commit(hit);
          hits += hit;
        end
        if (hits < 2)
          fail($sformatf("count and commit landed after the arming in %0d tries, %s, 2 needed", hits,
                         low > 0 ? $sformatf("raised from %0d", low) : $sformatf("lowered to %0d", PATHS / 2)));
      end
      stop_run();
    endtask

    // RUN SET AGAIN BEFORE IDLE
    int run_latency = 0;                              // core cycles from a CONTROL write's start to run

    // Clears run, sets it again position core cycles after the sequencer has sampled the clear, and
    // reads FRAME_COUNT at the first frames of the run that must follow.
    task restart_at(int position);
      longint previous_clear;
      longint previous_idle;
      bit seen;
      bit [31:0] data;

      arm_continuous = 0;
      expect_continuous = 0;
      previous_clear = clear_sampled_cycle;
      write_expect(CONTROL, 32'h0, OKAY);
      wait (clear_sampled_cycle != previous_clear);
      restart_frame = int'(clear_sampled_frame);
      previous_idle = idle_cycle;
      wait (core_cycle >= clear_sampled_cycle + position - run_latency);
      write_expect(CONTROL, 32'h1, OKAY);
      for (int c = 0; c < 8 * FRAME_LANE_CYCLES && idle_cycle == previous_idle; c++)
        @(posedge lane_clk);
      if (idle_cycle == previous_idle) begin
        fail($sformatf("run cleared and set %0d core cycles after the sampled clear: no idle", run_cycle - clear_sampled_cycle));
        return;
      end
      note($sformatf("run set %0d core cycles after the sampled clear, %0d from idle", run_cycle - clear_sampled_cycle,
                     run_cycle - idle_cycle));
      arm_continuous = 1;
      for (int f = 0; f < 3; f++) begin
        wait_next_frame(4 * FRAME_LANE_CYCLES, seen);
        if (!seen) begin
          fail($sformatf("no new run after run was set %0d core cycles after the sampled clear", position));
          return;
        end
        if (next_frame_number() != 16'(f))
          fail($sformatf("frame %0d of the run after a restart is numbered %0d", f, next_frame_number()));
        read_register(FRAME_COUNT, data);
        if (data[15:0] != 16'(f + 1))
          fail($sformatf("FRAME_COUNT %0d at FRAME of frame %0d after a restart", data[15:0], f));
      end
    endtask

    task test_run_restart_window();
      bit [15:0] last;
      longint start;
      int window;

      power_up();
      if (probes_missing())
        return;
      load_setup();

      // window from the sampled clear to idle, in a plain stop
      @(posedge cfg_clk);
      start = core_cycle;
      start_run();
      run_latency = int'(run_cycle - start);
      follow_frames(3);
      stop_following(last);
      window = int'(idle_cycle - clear_sampled_cycle);
      note($sformatf("idle %0d core cycles after the sampled clear, run set %0d cycles after its write starts", window,
                     run_latency));

      start_run();
      wait_checks(2);
      for (int step = 0; step < 8; step++)
        restart_at(step * window / 8);
      for (int step = -8; step <= 6; step += 2)
        restart_at(window + step);
      stop_run();
    endtask

    // SEGMENT PENDING ACROSS RUNS
    task test_segment_across_runs();
      bit [15:0] due;
      bit [15:0] last;

      power_up();
      load_setup();

      // armed in the first run, due after its last frame, with a second entry of its path behind
      start_run();
      wait_checks(1);
      due = next_frame_number() + 16'd12;
      commit_segments({gain_segment(5, due, 1, random_gain(), 16'h3000),
                       gain_segment(5, 16'd0, 1, random_gain(), 16'h9000),
                       gain_segment(9, 16'd0, 1, random_gain(), 16'h1000)}, 0);
      stop_run();
      last = next_frame_number() - 16'd1;
      if (last >= due)
        fail($sformatf("first run reached frame %0d, the due %0d", last, due));
      expect_head(queue_tail - 10'd2, "after the first run");

      // committed while idle: due above 32,768 ahead and due 0 apply at once, a small due waits
      commit_segments({gain_segment(11, 16'hFFF0, 1, random_gain(), 16'h5000),
                       gain_segment(13, 16'd0, 0, random_gain(), 16'h7000),
                       gain_segment(14, due + 16'd3, 1, random_gain(), 16'hB000)}, 0);
      start_run();
      while (next_frame_number() + 16'd2 < due)
        wait_checks(1);
      expect_head(queue_tail - 10'd5, "before frame due of the second run");
      while (next_frame_number() < due + 16'd5)
        wait_checks(1);
      wait_placed();
      expect_head(queue_tail, "after the held entries were applied");
      stop_run();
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
      "frame_restart": tests.test_frame_restart();
      "reset_min_core": tests.test_reset_minimum(CORE_RESET);
      "reset_min_cfg":  tests.test_reset_minimum(CFG_RESET);
      "reset_min_lane": tests.test_reset_minimum(LANE_RESET);
      "reset_min_all":  tests.test_reset_minimum(CORE_RESET | CFG_RESET | LANE_RESET);
      "reset_min_list": tests.test_reset_minimum_list();
      "commit_latency_low_count":   tests.test_commit_latency_low_count();
      "path_count_lowered_pending": tests.test_path_count_lowered_pending();
      "second_commit_at_arming":    tests.test_second_commit_at_arming();
      "commit_behind_busy_scan":    tests.test_commit_behind_busy_scan();
      "path_count_changed_in_frame": tests.test_path_count_changed_in_frame();
      "count_write_then_commit":     tests.test_count_write_then_commit();
      "run_restart_window":         tests.test_run_restart_window();
      "segment_across_runs":        tests.test_segment_across_runs();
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
