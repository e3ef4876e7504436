// Frame starts, tracker requests and the run and stop rules.
module frame_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       run,
  input  logic [4:0] path_count,
  input  logic       underflow_clear,

  input  logic [3:0] frame_acc_done,
  input  logic [3:0] frame_stream_done,
  input  logic [3:0] lane_error,
  input  logic       lane_running,

  output logic       frame_start,
  output logic       frame_accumulate,
  output logic       frame_stream,
  output logic [4:0] frame_path_count,
  output logic       track_request,
  output logic [4:0] track_path,
  output logic       lane_request,

  output logic       status_running,
  output logic       status_idle,
  output logic       status_lanes_running,
  output logic       status_underflow
);

  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_PRIME,
    SEQUENCE_PATHS,
    SEQUENCE_WAIT,
    SEQUENCE_LAST_STREAM,
    SEQUENCE_DRAIN
  } sequence_state_t;

  sequence_state_t state;

  // ELEMENT AND LANE STATUS
  logic [3:0] acc_done;
  logic [3:0] stream_done;
  logic [3:0] lane_error_seen;
  logic       lanes_running;
  logic       all_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= '0;
      stream_done <= '0;
    end else begin
      acc_done <= frame_acc_done;
      stream_done <= frame_stream_done;
    end
  end

  synchronizer #(.WIDTH(4)) u_lane_error (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_error),
    .q     (lane_error_seen)
  );

  synchronizer u_lane_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_running),
    .q     (lanes_running)
  );

  assign all_done = &acc_done && &stream_done;

  // FRAME SCHEDULE
  // Path p of a frame owns cycles 32p to 32p + 31 after frame_start; the request for the next
  // path is registered on the edge that opens each slot. A frame has at least MINIMUM_SLOTS
  // slots, because path 0 of the next frame, and with it the arming of committed segments, must
  // fall late enough in the frame for a commit to reach the pins within three frame periods.
  localparam logic [4:0] MINIMUM_SLOTS = 5'd4;

  logic [4:0] cycle;
  logic [4:0] path_index;
  logic [4:0] frame_slots;
  logic       continuing;
  logic       last_slot;
  logic       next_is_last;

  assign last_slot = cycle == 5'd31;
  assign next_is_last = path_index + 5'd2 == frame_slots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQUENCE_IDLE;
      cycle <= '0;
      path_index <= '0;
      continuing <= 1'b0;
      frame_start <= 1'b0;
      frame_accumulate <= 1'b0;
      frame_stream <= 1'b0;
      frame_path_count <= 5'd1;
      frame_slots <= MINIMUM_SLOTS;
      track_request <= 1'b0;
      track_path <= '0;
      lane_request <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      track_request <= 1'b0;
      case (state)
        SEQUENCE_IDLE: begin
          if (run && all_done && !lanes_running) begin
            request(5'd0);
            cycle <= '0;
            state <= SEQUENCE_PRIME;
          end
        end
        SEQUENCE_PRIME: begin
          cycle <= cycle + 5'd1;
          if (last_slot) begin
            start(1'b1, 1'b0);
          end
        end
        SEQUENCE_PATHS: begin
          cycle <= cycle + 5'd1;
          if (last_slot) begin
            if (path_index + 5'd1 == frame_slots) begin
              state <= SEQUENCE_WAIT;
            end else begin
              path_index <= path_index + 5'd1;
              if (!next_is_last) begin
                if (path_index + 5'd2 < frame_path_count) begin
                  request(path_index + 5'd2);
                end
              end else begin
                continuing <= run;
                if (run) begin
                  request(5'd0);
                end
              end
            end
          end
        end
        SEQUENCE_WAIT: begin
          if (all_done) begin
            start(continuing, 1'b1);
          end
        end
        SEQUENCE_LAST_STREAM: begin
          if (!last_slot) begin
            cycle <= cycle + 5'd1;
          end else if (all_done) begin
            lane_request <= 1'b0;
            state <= SEQUENCE_DRAIN;
          end
        end
        SEQUENCE_DRAIN: begin
          if (!lanes_running) begin
            state <= SEQUENCE_IDLE;
          end
        end
        default: begin
          state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  task automatic request(input logic [4:0] path);
    track_request <= 1'b1;
    track_path <= path;
  endtask

  // The first slot's request is made here too. Path 0 of the next frame never falls in it.
  task automatic start(input logic accumulate, input logic stream);
    frame_start <= 1'b1;
    frame_accumulate <= accumulate;
    frame_stream <= stream;
    frame_path_count <= path_count;
    frame_slots <= path_count > MINIMUM_SLOTS ? path_count : MINIMUM_SLOTS;
    cycle <= '0;
    path_index <= '0;
    if (stream) begin
      lane_request <= 1'b1;
    end
    if (!accumulate) begin
      state <= SEQUENCE_LAST_STREAM;
    end else begin
      state <= SEQUENCE_PATHS;
      if (path_count != 5'd1) begin
        request(5'd1);
      end
    end
  endtask

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_underflow <= 1'b0;
    end else if (|lane_error_seen) begin
      status_underflow <= 1'b1;
    end else if (underflow_clear) begin
      status_underflow <= 1'b0;
    end
  end

  assign status_running = state != SEQUENCE_IDLE;
  assign status_idle = state == SEQUENCE_IDLE && !lanes_running && all_done;
  assign status_lanes_running = lanes_running;

endmodule
