// Path state advance, pending segments and the broadcast register.
module path_tracker #(
  parameter int PATH_COUNT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        track_request,
  input  logic [4:0]  track_path,
  input  logic        sequence_running,
  input  logic [4:0]  path_count,
  input  logic        frame_start,
  input  logic [4:0]  frame_path_count,

  input  logic        state_host_request,
  input  logic        state_host_write,
  input  logic [5:0]  state_host_address,
  input  logic [63:0] state_host_write_data,
  output logic        state_host_done,
  output logic [63:0] state_host_read_data,

  input  logic        queue_host_request,
  input  logic        queue_host_write,
  input  logic [8:0]  queue_host_address,
  input  logic [63:0] queue_host_write_data,
  output logic        queue_host_done,
  output logic [63:0] queue_host_read_data,

  input  logic        commit_write,
  input  logic [9:0]  commit_value,
  output logic [9:0]  queue_head,
  output logic [9:0]  queue_commit,

  output logic [15:0] frame_number,

  output logic        bcast_valid,
  output logic [4:0]  bcast_path,
  output logic        bcast_enable,
  output logic [23:0] bcast_delay,
  output logic [15:0] bcast_gain,
  output logic [15:0] bcast_phase,
  output logic [15:0] bcast_dir_u,
  output logic [15:0] bcast_dir_v
);

  localparam logic signed [19:0] CORDIC_START = 20'sd9949;

  // SEGMENT FIELDS
  localparam int SEGMENT_BITS = 59;        // kind, due, payload; the path is the slot index
  localparam int KIND_BIT     = 58;

  // PASS SCHEDULE
  // Reads of words 3p..3p+2 are issued in the request cycle and the two after it; each word
  // reaches the capture register three cycles after its read, and is written back in that cycle.
  logic [5:1] pass_stage;
  logic [4:0] path;
  logic [5:0] path_base;
  logic [5:0] request_base;
  logic       tracker_port;

  assign tracker_port = track_request | (|pass_stage);
  assign request_base = {track_path, 1'b0} + {1'b0, track_path};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_stage <= '0;
    end else begin
      pass_stage <= {pass_stage[4:1], track_request};
    end
  end

  logic       request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (track_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    path <= track_path;
    path_base <= request_base;
  end

  // FRAME NUMBER
  // A run that starts from idle numbers its frames from 0 again.
  logic frame_started;
  logic new_frame;

  assign new_frame = track_request && track_path == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame_number <= '0;
    end else if (new_frame) begin
      frame_started <= 1'b1;
      if (frame_started) begin
        frame_number <= frame_number + 16'd1;
      end else begin
        frame_number <= '0;
      end
    end else if (!sequence_running) begin
      frame_started <= 1'b0;
    end
  end

  // SEGMENT SCANNER
  logic                    fill_valid;
  logic [4:0]              fill_path;
  logic [SEGMENT_BITS-1:0] fill_data;
  logic [PATH_COUNT-1:0]   slot_full;
  logic                    scanner_settled;
  logic                    commit_moved;

  segment_scanner #(
    .PATH_COUNT   (PATH_COUNT),
    .SEGMENT_BITS (SEGMENT_BITS)
  ) u_scanner (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .commit_write          (commit_write),
    .commit_value          (commit_value),
    .path_count            (path_count),
    .queue_head            (queue_head),
    .queue_commit          (queue_commit),
    .queue_host_request    (queue_host_request),
    .queue_host_write      (queue_host_write),
    .queue_host_address    (queue_host_address),
    .queue_host_write_data (queue_host_write_data),
    .queue_host_done       (queue_host_done),
    .queue_host_read_data  (queue_host_read_data),
    .slot_full             (slot_full),
    .fill_valid            (fill_valid),
    .fill_path             (fill_path),
    .fill_data             (fill_data),
    .settled               (scanner_settled),
    .commit_moved          (commit_moved)
  );

  // PENDING SLOTS
  // A slot is finished once, since it was filled, the scanner has moved or dropped the last entry of
  // the slot's commit (commit_moved), or has been settled: at the commit pointer, or stopped at an
  // entry whose slot is full. An arming takes every finished slot, so a commit that is still being
  // moved holds back only its own entries, however many commits are written behind the earlier ones.
  logic [PATH_COUNT-1:0]   slot_armed;
  logic [PATH_COUNT-1:0]   slot_complete;
  logic [SEGMENT_BITS-1:0] slot_data [PATH_COUNT];
  logic [SEGMENT_BITS-1:0] selected_segment;
  logic signed [15:0]      due_distance;
  logic                    apply_next;
  logic                    slots_finished;

  assign slots_finished = scanner_settled || commit_moved;

  assign selected_segment = slot_data[path[$clog2(PATH_COUNT)-1:0]];
  assign due_distance = frame_number - selected_segment[57:42];
  assign apply_next = slot_armed[path[$clog2(PATH_COUNT)-1:0]] && due_distance >= 0;

  // A frame that starts with fewer paths empties the slots of the paths it leaves out, so that
  // the scanner never waits on a path that is no longer tracked.
  for (genvar p = 0; p < PATH_COUNT; p++) begin : g_slot
    logic                    slot_clk;
    logic                    slot_load;
    logic                    slot_apply;
    logic                    slot_removed;
    logic [SEGMENT_BITS-1:0] segment;

    assign slot_load = fill_valid && fill_path == p;
    assign slot_apply = pass_stage[1] && path == p && apply_next;
    assign slot_removed = frame_start && frame_path_count <= 5'(p);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      segment <= fill_data;
    end

    assign slot_data[p] = segment;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[p] <= 1'b0;
        slot_armed[p] <= 1'b0;
        slot_complete[p] <= 1'b0;
      end else if (slot_removed) begin
        slot_full[p] <= 1'b0;
        slot_armed[p] <= 1'b0;
        slot_complete[p] <= 1'b0;
      end else if (slot_load) begin
        slot_full[p] <= 1'b1;
        slot_armed[p] <= 1'b0;
        slot_complete[p] <= 1'b0;
      end else if (slot_apply) begin
        slot_full[p] <= 1'b0;
        slot_armed[p] <= 1'b0;
        slot_complete[p] <= 1'b0;
      end else begin
        if (new_frame) begin
          slot_armed[p] <= slot_full[p] && (slot_complete[p] || slots_finished);
        end
        if (slots_finished) begin
          slot_complete[p] <= slot_full[p];
        end
      end
    end
  end

  // SEGMENT OF THIS PASS
  logic        apply;
  logic        apply_kind;
  logic        apply_motion;
  logic        apply_gain;
  logic [41:0] payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else if (pass_stage[1]) begin
      apply <= apply_next;
    end
  end

  logic        payload_clk;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (pass_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    apply_kind <= selected_segment[KIND_BIT];
    payload <= selected_segment[41:0];
  end

  assign apply_motion = apply && !apply_kind;
  assign apply_gain = apply && apply_kind;

  // STATE TABLE PORT
  logic        state_select;
  logic        state_write;
  logic [5:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;
  logic [63:0] state_word;
  logic [63:0] next_word;
  logic        host_issue;
  logic        host_pending;
  logic [2:0]  host_stage;

  assign host_issue = state_host_request && !host_pending && !tracker_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_select <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_select <= tracker_port || host_issue;
      state_write <= (|pass_stage[5:3]) || (host_issue && state_host_write);
    end
  end

  logic        address_clk;
  logic        write_data_clk;
  logic        state_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (tracker_port || host_issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (track_request) begin
      state_address <= request_base;
    end else if (pass_stage[1] || pass_stage[4]) begin
      state_address <= path_base + 6'd1;
    end else if (pass_stage[2] || pass_stage[5]) begin
      state_address <= path_base + 6'd2;
    end else if (pass_stage[3]) begin
      state_address <= path_base;
    end else begin
      state_address <= state_host_address;
    end
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      ((|pass_stage[5:3]) || host_issue),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (|pass_stage[5:3]) begin
      state_write_data <= next_word;
    end else begin
      state_write_data <= state_host_write_data;
    end
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_select),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  sram_1p_64x64 u_state_table (
    .clk        (state_clk),
    .select     (state_select),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  always_ff @(posedge clk) begin
    state_word <= state_read_data;
  end

  // HOST TURNS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_issue};
      if (host_issue) begin
        host_pending <= 1'b1;
      end else if (host_stage[2]) begin
        host_pending <= 1'b0;
      end
    end
  end

  assign state_host_done = host_stage[2];
  assign state_host_read_data = state_word;

  // ADVANCE
  logic [23:0] delay_rate;
  logic [15:0] azimuth;
  logic [15:0] elevation;
  logic [15:0] azimuth_rate;
  logic [15:0] elevation_rate;
  logic [15:0] gain;
  logic [15:0] phase;
  logic        enable;

  assign delay_rate = apply_motion ? {{6{payload[41]}}, payload[41:24]} : state_word[39:16];
  assign azimuth = state_word[63:48];
  assign elevation = state_word[31:16];
  assign azimuth_rate = apply_motion ? {{4{payload[23]}}, payload[23:12]} : state_word[47:32];
  assign elevation_rate = apply_motion ? {{4{payload[11]}}, payload[11:0]} : state_word[15:0];
  assign gain = apply_gain ? payload[31:16] : state_word[63:48];
  assign phase = apply_gain ? payload[15:0] : state_word[47:32];
  assign enable = apply_gain ? payload[32] : state_word[0];

  always_comb begin
    if (pass_stage[3]) begin
      next_word = {state_word[63:40] + delay_rate, delay_rate, state_word[15:0]};
    end else if (pass_stage[4]) begin
      next_word = {azimuth + azimuth_rate, azimuth_rate, elevation + elevation_rate, elevation_rate};
    end else begin
      next_word = {gain, phase + state_word[31:16], state_word[31:16], state_word[15:1], enable};
    end
  end

  // BROADCAST FIELDS
  logic [23:0] pass_delay;
  logic [15:0] pass_gain;
  logic [15:0] pass_phase;
  logic        pass_enable;

  logic        delay_clk;
  logic        fields_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (pass_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    pass_delay <= state_word[63:40];
  end

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (pass_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    pass_gain <= gain;
    pass_phase <= phase;
    pass_enable <= enable;
  end

  // DIRECTION TERMS
  logic               sum_valid;
  logic               difference_valid;
  logic               directions_valid;
  logic signed [19:0] sum_x;
  logic signed [19:0] sum_y;
  logic signed [19:0] difference_x;
  logic signed [19:0] difference_y;

  cordic_rotator u_cordic_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pass_stage[4]),
    .in_x      (CORDIC_START),
    .in_angle  (azimuth + elevation),
    .out_valid (sum_valid),
    .out_x     (sum_x),
    .out_y     (sum_y),
    .stage_clk ()
  );

  cordic_rotator u_cordic_difference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pass_stage[4]),
    .in_x      (CORDIC_START),
    .in_angle  (azimuth - elevation),
    .out_valid (difference_valid),
    .out_x     (difference_x),
    .out_y     (difference_y),
    .stage_clk ()
  );

  assign directions_valid = sum_valid && difference_valid;

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= directions_valid;
    end
  end

  logic bcast_clk;

  clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (directions_valid),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_path <= path;
    bcast_enable <= pass_enable;
    bcast_delay <= pass_delay;
    bcast_gain <= pass_gain;
    bcast_phase <= pass_phase;
    bcast_dir_u <= 16'((sum_y + difference_y) >>> 1);
    bcast_dir_v <= 16'((sum_x + difference_x) >>> 1);
  end

endmodule
