// Antenna element partition: projection, tap accumulation, frame buffers and DDR lane.
// The number of paths that each frame can hold: 16 by default. AOA_PATH_COUNT overrides it at
// compile time (12 rebuilds release 2.0's count for the pin-trace comparison).
`ifndef AOA_PATH_COUNT
`define AOA_PATH_COUNT 16
`endif
module aoa_element #(
  parameter int PATH_COUNT = `AOA_PATH_COUNT
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        stream_rst_n,

  input  logic        bcast_valid,
  input  logic [4:0]  bcast_path,
  input  logic        bcast_enable,
  input  logic [23:0] bcast_delay,
  input  logic [15:0] bcast_gain,
  input  logic [15:0] bcast_phase,
  input  logic [15:0] bcast_dir_u,
  input  logic [15:0] bcast_dir_v,

  input  logic        frame_start,
  input  logic        frame_accumulate,
  input  logic        frame_stream,
  input  logic [4:0]  frame_path_count,
  output logic        frame_acc_done,
  output logic        frame_stream_done,

  input  logic        host_valid,
  input  logic        host_tag,
  input  logic        host_write,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_ack_tag,
  output logic [31:0] host_rdata,

  input  logic [1:0]  element_id,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_run,
  output logic        lane_ready,
  output logic        lane_error,
  output logic [15:0] lane_data,
  output logic        lane_frame,
  output logic        fwd_clk
);

  // INPUT REGISTERS
  logic        bcast_valid_q;
  logic [4:0]  bcast_path_q;
  logic        bcast_enable_q;
  logic [23:0] bcast_delay_q;
  logic [15:0] bcast_gain_q;
  logic [15:0] bcast_phase_q;
  logic [15:0] bcast_dir_u_q;
  logic [15:0] bcast_dir_v_q;
  logic        frame_start_q;
  logic        frame_accumulate_q;
  logic        frame_stream_q;
  logic [4:0]  frame_path_count_q;
  logic        host_valid_q;
  logic        host_tag_q;
  logic        host_write_q;
  logic [9:0]  host_addr_q;
  logic [31:0] host_wdata_q;
  logic [1:0]  element_id_q;
  logic        lane_run_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bcast_valid_q <= 1'b0;
      frame_start_q <= 1'b0;
      frame_accumulate_q <= 1'b0;
      frame_stream_q <= 1'b0;
      frame_path_count_q <= '0;
      host_valid_q <= 1'b0;
      element_id_q <= '0;
    end else begin
      bcast_valid_q <= bcast_valid;
      frame_start_q <= frame_start;
      frame_accumulate_q <= frame_accumulate;
      frame_stream_q <= frame_stream;
      frame_path_count_q <= frame_path_count;
      host_valid_q <= host_valid;
      element_id_q <= element_id;
    end
  end

  logic        bcast_clk;
  logic        host_clk;

  clock_gate u_bcast_gate (
    .clk         (core_clk),
    .enable      (bcast_valid),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_path_q <= bcast_path;
    bcast_enable_q <= bcast_enable;
    bcast_delay_q <= bcast_delay;
    bcast_gain_q <= bcast_gain;
    bcast_phase_q <= bcast_phase;
    bcast_dir_u_q <= bcast_dir_u;
    bcast_dir_v_q <= bcast_dir_v;
  end

  clock_gate u_host_gate (
    .clk         (core_clk),
    .enable      (host_valid),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_tag_q <= host_tag;
    host_write_q <= host_write;
    host_addr_q <= host_addr;
    host_wdata_q <= host_wdata;
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_run_q <= 1'b0;
    end else begin
      lane_run_q <= lane_run;
    end
  end

  // PROJECTION AND CACHE
  logic        entry_write;
  logic [4:0]  entry_index;
  logic        entry_enable;
  logic [7:0]  entry_tap;
  logic [3:0]  entry_fraction;
  logic [15:0] entry_gain_i;
  logic [15:0] entry_gain_q;
  logic        cache_write;
  logic [4:0]  cache_read_index;
  logic        cache_enable;
  logic [7:0]  cache_tap;
  logic [3:0]  cache_fraction;
  logic [15:0] cache_gain_i;
  logic [15:0] cache_gain_q;

  path_projector u_path_projector (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .element_x        (element_id_q[0]),
    .element_y        (element_id_q[1]),
    .broadcast_valid  (bcast_valid_q),
    .broadcast_path   (bcast_path_q),
    .broadcast_enable (bcast_enable_q),
    .broadcast_delay  (bcast_delay_q),
    .broadcast_gain   (bcast_gain_q),
    .broadcast_phase  (bcast_phase_q),
    .broadcast_u      (bcast_dir_u_q),
    .broadcast_v      (bcast_dir_v_q),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .entry_enable     (entry_enable),
    .entry_tap        (entry_tap),
    .entry_fraction   (entry_fraction),
    .entry_gain_i     (entry_gain_i),
    .entry_gain_q     (entry_gain_q)
  );

  assign cache_write = entry_write && entry_index < 5'(PATH_COUNT);

  path_cache #(
    .PATH_COUNT (PATH_COUNT)
  ) u_path_cache (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .write_enable      (cache_write),
    .write_index       (entry_index),
    .write_path_enable (entry_enable),
    .write_tap         (entry_tap),
    .write_fraction    (entry_fraction),
    .write_gain_i      (entry_gain_i),
    .write_gain_q      (entry_gain_q),
    .read_index        (cache_read_index),
    .read_path_enable  (cache_enable),
    .read_tap          (cache_tap),
    .read_fraction     (cache_fraction),
    .read_gain_i       (cache_gain_i),
    .read_gain_q       (cache_gain_q)
  );

  // ACCUMULATION
  logic [7:0]  frames_accumulated;
  logic        accumulate_template_select;
  logic [8:0]  accumulate_template_address;
  logic        template_busy;
  logic [31:0] template_read_data;
  logic        accumulate_read_enable;
  logic [7:0]  accumulate_read_address;
  logic [31:0] accumulate_read_data;
  logic        accumulate_write_enable;
  logic [7:0]  accumulate_write_address;
  logic [31:0] accumulate_write_data;
  logic        clear_done;
  logic        host_busy;

  tap_accumulator #(
    .PATH_COUNT (PATH_COUNT)
  ) u_tap_accumulator (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start_q),
    .frame_accumulate     (frame_accumulate_q),
    .frame_path_count     (frame_path_count_q),
    .frame_acc_done       (frame_acc_done),
    .frames_accumulated   (frames_accumulated),
    .cache_read_index     (cache_read_index),
    .cache_enable         (cache_enable),
    .cache_tap            (cache_tap),
    .cache_fraction       (cache_fraction),
    .cache_gain_i         (cache_gain_i),
    .cache_gain_q         (cache_gain_q),
    .template_select      (accumulate_template_select),
    .template_address     (accumulate_template_address),
    .template_read_data   (template_read_data),
    .template_busy        (template_busy),
    .buffer_read_enable   (accumulate_read_enable),
    .buffer_read_address  (accumulate_read_address),
    .buffer_read_data     (accumulate_read_data),
    .buffer_write_enable  (accumulate_write_enable),
    .buffer_write_address (accumulate_write_address),
    .buffer_write_data    (accumulate_write_data),
    .clear_done           (clear_done),
    .host_busy            (host_busy)
  );

  // TEMPLATE SRAM
  logic        host_template_select;
  logic        host_template_write;
  logic [8:0]  host_template_address;
  logic [31:0] host_template_write_data;

  template_port u_template_port (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .accumulate_select  (accumulate_template_select),
    .accumulate_address (accumulate_template_address),
    .host_select        (host_template_select),
    .host_write         (host_template_write),
    .host_address       (host_template_address),
    .host_write_data    (host_template_write_data),
    .read_data          (template_read_data)
  );

  // FRAME BUFFERS
  logic        stream_read_enable;
  logic [7:0]  stream_read_address;
  logic [31:0] stream_read_data;
  logic        stream_clear_enable;
  logic [7:0]  stream_clear_address;

  frame_buffers u_frame_buffers (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .frame_start              (frame_start_q),
    .accumulate_read_enable   (accumulate_read_enable),
    .accumulate_read_address  (accumulate_read_address),
    .accumulate_read_data     (accumulate_read_data),
    .accumulate_write_enable  (accumulate_write_enable),
    .accumulate_write_address (accumulate_write_address),
    .accumulate_write_data    (accumulate_write_data),
    .stream_read_enable       (stream_read_enable),
    .stream_read_address      (stream_read_address),
    .stream_read_data         (stream_read_data),
    .stream_clear_enable      (stream_clear_enable),
    .stream_clear_address     (stream_clear_address),
    .clear_done               (clear_done)
  );

  // STREAMING
  logic [4:0]  fifo_count;
  logic        fifo_write;
  logic [32:0] fifo_write_data;
  logic        fifo_read;
  logic [32:0] fifo_read_data;
  logic        fifo_empty;

  stream_reader u_stream_reader (
    .clk               (core_clk),
    .rst_n             (stream_rst_n),
    .core_rst_n        (core_rst_n),
    .frame_start       (frame_start_q),
    .frame_stream      (frame_stream_q),
    .clear_done        (clear_done),
    .frame_stream_done (frame_stream_done),
    .read_enable       (stream_read_enable),
    .read_address      (stream_read_address),
    .read_data         (stream_read_data),
    .clear_enable      (stream_clear_enable),
    .clear_address     (stream_clear_address),
    .fifo_count        (fifo_count),
    .fifo_write        (fifo_write),
    .fifo_data         (fifo_write_data)
  );

  lane_fifo u_lane_fifo (
    .write_clk    (core_clk),
    .write_rst_n  (stream_rst_n),
    .scan_en      (scan_en),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_count  (fifo_count),
    .read_clk     (lane_clk),
    .read_rst_n   (lane_rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_empty   (fifo_empty)
  );

  ddr_output u_ddr_output (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .run        (lane_run_q),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_read_data),
    .fifo_read  (fifo_read),
    .lane_ready (lane_ready),
    .lane_error (lane_error),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .fwd_clk    (fwd_clk)
  );

  // HOST ACCESS
  logic        lane_error_synchronized;
  logic [31:0] status;

  synchronizer u_lane_error_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_error),
    .q     (lane_error_synchronized)
  );

  assign status = {16'd0, frames_accumulated, 2'd0, element_id_q, 1'b0,
                   lane_error_synchronized, frame_stream_done, frame_acc_done};

  host_port u_host_port (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request_valid       (host_valid_q),
    .request_tag         (host_tag_q),
    .request_write       (host_write_q),
    .request_address     (host_addr_q),
    .request_data        (host_wdata_q),
    .template_busy       (template_busy),
    .template_select     (host_template_select),
    .template_write      (host_template_write),
    .template_address    (host_template_address),
    .template_write_data (host_template_write_data),
    .template_read_data  (template_read_data),
    .status              (status),
    .host_busy           (host_busy),
    .ack                 (host_ack),
    .ack_tag             (host_ack_tag),
    .read_data           (host_rdata)
  );

  // SCAN
  // Chains are stitched in the layout flow. The clock gates' test enables take scan_en, and the
  // resets come from the top's reset controller, so no logic here reads test_mode. The pin stays,
  // since the partition keeps release 2.0's pins.
  assign scan_out = '0;

endmodule
