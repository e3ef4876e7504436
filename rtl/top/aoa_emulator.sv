// Top level of the four-element channel emulator.
// The number of paths that each frame can hold: 16 by default. AOA_PATH_COUNT overrides it at
// compile time (12 rebuilds release 2.0's count for the pin-trace comparison).
`ifndef AOA_PATH_COUNT
`define AOA_PATH_COUNT 16
`endif
module aoa_emulator #(
  parameter int PATH_COUNT = `AOA_PATH_COUNT
) (
  output logic [15:0] lane0_data,
  output logic        lane0_frame,
  output logic        fwd_clk0,
  output logic [15:0] lane1_data,
  output logic        lane1_frame,
  output logic        fwd_clk1,
  output logic [15:0] lane2_data,
  output logic        lane2_frame,
  output logic        fwd_clk2,
  output logic [15:0] lane3_data,
  output logic        lane3_frame,
  output logic        fwd_clk3,

  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        lane_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        lane_rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_exchange_reset_n;
  logic bridge_reset_n;
  logic stream_reset_n;
  logic lane_reset_n;

  reset_controller u_reset (
    .core_clk             (core_clk),
    .cfg_clk              (cfg_clk),
    .lane_clk             (lane_clk),
    .core_rst_n           (core_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .lane_rst_n           (lane_rst_n),
    .test_mode            (test_mode),
    .core_reset_n         (core_reset_n),
    .cfg_reset_n          (cfg_reset_n),
    .cfg_exchange_reset_n (cfg_exchange_reset_n),
    .bridge_reset_n       (bridge_reset_n),
    .stream_reset_n       (stream_reset_n),
    .lane_reset_n         (lane_reset_n)
  );

  // HOST PORT
  logic        run;
  logic [4:0]  path_count;
  logic        bridge_request;
  logic        bridge_write;
  logic [15:2] bridge_address;
  logic [31:0] bridge_write_data;
  logic [1:0]  bridge_strobe;
  logic        bridge_response;
  logic        bridge_error;
  logic [31:0] bridge_read_data;

  axi_lite_slave #(
    .PATH_COUNT (PATH_COUNT)
  ) u_axi (
    .clk               (cfg_clk),
    .rst_n             (cfg_reset_n),
    .exchange_rst_n    (cfg_exchange_reset_n),
    .s_axi_awaddr      (s_axi_awaddr[15:2]),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr[15:2]),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .run               (run),
    .path_count        (path_count),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_strobe     (bridge_strobe),
    .bridge_response   (bridge_response),
    .bridge_error      (bridge_error),
    .bridge_read_data  (bridge_read_data)
  );

  // CONFIGURATION BRIDGE
  logic        status_running;
  logic        status_idle;
  logic        status_lanes_running;
  logic        status_underflow;
  logic [15:0] frame_number;
  logic [9:0]  queue_head;
  logic [9:0]  queue_commit;
  logic        commit_write;
  logic [9:0]  commit_value;
  logic        underflow_clear;
  logic        state_host_request;
  logic        state_host_write;
  logic [5:0]  state_host_address;
  logic [63:0] state_host_write_data;
  logic        state_host_done;
  logic [63:0] state_host_read_data;
  logic        queue_host_request;
  logic        queue_host_write;
  logic [8:0]  queue_host_address;
  logic [63:0] queue_host_write_data;
  logic        queue_host_done;
  logic [63:0] queue_host_read_data;
  logic [3:0]  host_valid;
  logic        host_tag;
  logic        host_write;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  logic [3:0]  host_ack;
  logic [3:0]  host_ack_tag;
  logic [31:0] host_rdata [4];

  config_bridge u_bridge (
    .cfg_clk               (cfg_clk),
    .cfg_rst_n             (cfg_reset_n),
    .cfg_exchange_rst_n    (cfg_exchange_reset_n),
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .bridge_rst_n          (bridge_reset_n),
    .request_valid         (bridge_request),
    .request_write         (bridge_write),
    .request_address       (bridge_address),
    .request_write_data    (bridge_write_data),
    .request_strobe        (bridge_strobe),
    .response_valid        (bridge_response),
    .response_error        (bridge_error),
    .response_read_data    (bridge_read_data),
    .status_running        (status_running),
    .status_idle           (status_idle),
    .status_lanes_running  (status_lanes_running),
    .status_underflow      (status_underflow),
    .frame_number          (frame_number),
    .queue_head            (queue_head),
    .queue_commit          (queue_commit),
    .commit_write          (commit_write),
    .commit_value          (commit_value),
    .underflow_clear       (underflow_clear),
    .state_host_request    (state_host_request),
    .state_host_write      (state_host_write),
    .state_host_address    (state_host_address),
    .state_host_write_data (state_host_write_data),
    .state_host_done       (state_host_done),
    .state_host_read_data  (state_host_read_data),
    .queue_host_request    (queue_host_request),
    .queue_host_write      (queue_host_write),
    .queue_host_address    (queue_host_address),
    .queue_host_write_data (queue_host_write_data),
    .queue_host_done       (queue_host_done),
    .queue_host_read_data  (queue_host_read_data),
    .host_valid            (host_valid),
    .host_tag              (host_tag),
    .host_write            (host_write),
    .host_addr             (host_addr),
    .host_wdata            (host_wdata),
    .host_ack              (host_ack),
    .host_ack_tag          (host_ack_tag),
    .host_rdata            (host_rdata)
  );

  // SEQUENCER
  logic       frame_start;
  logic       frame_accumulate;
  logic       frame_stream;
  logic [4:0] frame_path_count;
  logic [3:0] frame_acc_done;
  logic [3:0] frame_stream_done;
  logic       track_request;
  logic [4:0] track_path;
  logic       lane_request;
  logic       lane_run;
  logic [3:0] lane_ready;
  logic [3:0] lane_error;

  frame_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .run                  (run),
    .path_count           (path_count),
    .underflow_clear      (underflow_clear),
    .frame_acc_done       (frame_acc_done),
    .frame_stream_done    (frame_stream_done),
    .lane_error           (lane_error),
    .lane_running         (lane_run),
    .frame_start          (frame_start),
    .frame_accumulate     (frame_accumulate),
    .frame_stream         (frame_stream),
    .frame_path_count     (frame_path_count),
    .track_request        (track_request),
    .track_path           (track_path),
    .lane_request         (lane_request),
    .status_running       (status_running),
    .status_idle          (status_idle),
    .status_lanes_running (status_lanes_running),
    .status_underflow     (status_underflow)
  );

  // TRACKER
  logic        bcast_valid;
  logic [4:0]  bcast_path;
  logic        bcast_enable;
  logic [23:0] bcast_delay;
  logic [15:0] bcast_gain;
  logic [15:0] bcast_phase;
  logic [15:0] bcast_dir_u;
  logic [15:0] bcast_dir_v;

  path_tracker #(
    .PATH_COUNT (PATH_COUNT)
  ) u_tracker (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .track_request         (track_request),
    .track_path            (track_path),
    .sequence_running      (status_running),
    .path_count            (path_count),
    .frame_start           (frame_start),
    .frame_path_count      (frame_path_count),
    .state_host_request    (state_host_request),
    .state_host_write      (state_host_write),
    .state_host_address    (state_host_address),
    .state_host_write_data (state_host_write_data),
    .state_host_done       (state_host_done),
    .state_host_read_data  (state_host_read_data),
    .queue_host_request    (queue_host_request),
    .queue_host_write      (queue_host_write),
    .queue_host_address    (queue_host_address),
    .queue_host_write_data (queue_host_write_data),
    .queue_host_done       (queue_host_done),
    .queue_host_read_data  (queue_host_read_data),
    .commit_write          (commit_write),
    .commit_value          (commit_value),
    .queue_head            (queue_head),
    .queue_commit          (queue_commit),
    .frame_number          (frame_number),
    .bcast_valid           (bcast_valid),
    .bcast_path            (bcast_path),
    .bcast_enable          (bcast_enable),
    .bcast_delay           (bcast_delay),
    .bcast_gain            (bcast_gain),
    .bcast_phase           (bcast_phase),
    .bcast_dir_u           (bcast_dir_u),
    .bcast_dir_v           (bcast_dir_v)
  );

  // LANES
  lane_controller u_lanes (
    .lane_clk     (lane_clk),
    .rst_n        (lane_reset_n),
    .lane_request (lane_request),
    .lane_ready   (lane_ready),
    .lane_run     (lane_run)
  );

  // SCAN CHAINS
  // Two of the top's eight chains pass through each element k: chain 2k through the element's
  // chains 3 and 0, chain 2k+1 through its chains 1 and 2. The top's own flops are stitched in
  // layout, between each chain's element and its scan_out pin. Nothing in an element reads its
  // test_mode pin, so the pin is tied low here rather than wired across the die.
  logic [3:0] element_chain_even;
  logic [3:0] element_chain_odd;

  // ELEMENTS
  aoa_element u_element0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .stream_rst_n      (stream_reset_n),
    .bcast_valid       (bcast_valid),
    .bcast_path        (bcast_path),
    .bcast_enable      (bcast_enable),
    .bcast_delay       (bcast_delay),
    .bcast_gain        (bcast_gain),
    .bcast_phase       (bcast_phase),
    .bcast_dir_u       (bcast_dir_u),
    .bcast_dir_v       (bcast_dir_v),
    .frame_start       (frame_start),
    .frame_accumulate  (frame_accumulate),
    .frame_stream      (frame_stream),
    .frame_path_count  (frame_path_count),
    .frame_acc_done    (frame_acc_done[0]),
    .frame_stream_done (frame_stream_done[0]),
    .host_valid        (host_valid[0]),
    .host_tag          (host_tag),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack[0]),
    .host_ack_tag      (host_ack_tag[0]),
    .host_rdata        (host_rdata[0]),
    .element_id        (2'd0),
    .scan_en           (scan_en),
    .test_mode         (1'b0),
    .scan_in           ({scan_in[0], element_chain_odd[0], scan_in[1], element_chain_even[0]}),
    .scan_out          ({element_chain_even[0], scan_out[1], element_chain_odd[0], scan_out[0]}),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_reset_n),
    .lane_run          (lane_run),
    .lane_ready        (lane_ready[0]),
    .lane_error        (lane_error[0]),
    .lane_data         (lane0_data),
    .lane_frame        (lane0_frame),
    .fwd_clk           (fwd_clk0)
  );

  aoa_element u_element1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .stream_rst_n      (stream_reset_n),
    .bcast_valid       (bcast_valid),
    .bcast_path        (bcast_path),
    .bcast_enable      (bcast_enable),
    .bcast_delay       (bcast_delay),
    .bcast_gain        (bcast_gain),
    .bcast_phase       (bcast_phase),
    .bcast_dir_u       (bcast_dir_u),
    .bcast_dir_v       (bcast_dir_v),
    .frame_start       (frame_start),
    .frame_accumulate  (frame_accumulate),
    .frame_stream      (frame_stream),
    .frame_path_count  (frame_path_count),
    .frame_acc_done    (frame_acc_done[1]),
    .frame_stream_done (frame_stream_done[1]),
    .host_valid        (host_valid[1]),
    .host_tag          (host_tag),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack[1]),
    .host_ack_tag      (host_ack_tag[1]),
    .host_rdata        (host_rdata[1]),
    .element_id        (2'd1),
    .scan_en           (scan_en),
    .test_mode         (1'b0),
    .scan_in           ({scan_in[2], element_chain_odd[1], scan_in[3], element_chain_even[1]}),
    .scan_out          ({element_chain_even[1], scan_out[3], element_chain_odd[1], scan_out[2]}),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_reset_n),
    .lane_run          (lane_run),
    .lane_ready        (lane_ready[1]),
    .lane_error        (lane_error[1]),
    .lane_data         (lane1_data),
    .lane_frame        (lane1_frame),
    .fwd_clk           (fwd_clk1)
  );

  aoa_element u_element2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .stream_rst_n      (stream_reset_n),
    .bcast_valid       (bcast_valid),
    .bcast_path        (bcast_path),
    .bcast_enable      (bcast_enable),
    .bcast_delay       (bcast_delay),
    .bcast_gain        (bcast_gain),
    .bcast_phase       (bcast_phase),
    .bcast_dir_u       (bcast_dir_u),
    .bcast_dir_v       (bcast_dir_v),
    .frame_start       (frame_start),
    .frame_accumulate  (frame_accumulate),
    .frame_stream      (frame_stream),
    .frame_path_count  (frame_path_count),
    .frame_acc_done    (frame_acc_done[2]),
    .frame_stream_done (frame_stream_done[2]),
    .host_valid        (host_valid[2]),
    .host_tag          (host_tag),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack[2]),
    .host_ack_tag      (host_ack_tag[2]),
    .host_rdata        (host_rdata[2]),
    .element_id        (2'd2),
    .scan_en           (scan_en),
    .test_mode         (1'b0),
    .scan_in           ({scan_in[4], element_chain_odd[2], scan_in[5], element_chain_even[2]}),
    .scan_out          ({element_chain_even[2], scan_out[5], element_chain_odd[2], scan_out[4]}),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_reset_n),
    .lane_run          (lane_run),
    .lane_ready        (lane_ready[2]),
    .lane_error        (lane_error[2]),
    .lane_data         (lane2_data),
    .lane_frame        (lane2_frame),
    .fwd_clk           (fwd_clk2)
  );

  aoa_element u_element3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .stream_rst_n      (stream_reset_n),
    .bcast_valid       (bcast_valid),
    .bcast_path        (bcast_path),
    .bcast_enable      (bcast_enable),
    .bcast_delay       (bcast_delay),
    .bcast_gain        (bcast_gain),
    .bcast_phase       (bcast_phase),
    .bcast_dir_u       (bcast_dir_u),
    .bcast_dir_v       (bcast_dir_v),
    .frame_start       (frame_start),
    .frame_accumulate  (frame_accumulate),
    .frame_stream      (frame_stream),
    .frame_path_count  (frame_path_count),
    .frame_acc_done    (frame_acc_done[3]),
    .frame_stream_done (frame_stream_done[3]),
    .host_valid        (host_valid[3]),
    .host_tag          (host_tag),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack[3]),
    .host_ack_tag      (host_ack_tag[3]),
    .host_rdata        (host_rdata[3]),
    .element_id        (2'd3),
    .scan_en           (scan_en),
    .test_mode         (1'b0),
    .scan_in           ({scan_in[6], element_chain_odd[3], scan_in[7], element_chain_even[3]}),
    .scan_out          ({element_chain_even[3], scan_out[7], element_chain_odd[3], scan_out[6]}),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_reset_n),
    .lane_run          (lane_run),
    .lane_ready        (lane_ready[3]),
    .lane_error        (lane_error[3]),
    .lane_data         (lane3_data),
    .lane_frame        (lane3_frame),
    .fwd_clk           (fwd_clk3)
  );

endmodule
