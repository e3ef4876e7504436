module aoa_element (core_clk, core_rst_n, stream_rst_n, bcast_valid, bcast_path, bcast_enable, bcast_delay,
  bcast_gain, bcast_phase, bcast_dir_u, bcast_dir_v, frame_start, frame_accumulate, frame_stream,
  frame_path_count, frame_acc_done, frame_stream_done, host_valid, host_tag, host_write, host_addr,
  host_wdata, host_ack, host_ack_tag, host_rdata, element_id, scan_en, test_mode, scan_in, scan_out,
  lane_clk, lane_rst_n, lane_run, lane_ready, lane_error, lane_data, lane_frame, fwd_clk);
  input core_clk;
  input core_rst_n;
  input stream_rst_n;
  input bcast_valid;
  input [4:0] bcast_path;
  input bcast_enable;
  input [23:0] bcast_delay;
  input [15:0] bcast_gain;
  input [15:0] bcast_phase;
  input [15:0] bcast_dir_u;
  input [15:0] bcast_dir_v;
  input frame_start;
  input frame_accumulate;
  input frame_stream;
  input [4:0] frame_path_count;
  output frame_acc_done;
  output frame_stream_done;
  input host_valid;
  input host_tag;
  input host_write;
  input [9:0] host_addr;
  input [31:0] host_wdata;
  output host_ack;
  output host_ack_tag;
  output [31:0] host_rdata;
  input [1:0] element_id;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input lane_clk;
  input lane_rst_n;
  input lane_run;
  output lane_ready;
  output lane_error;
  output [15:0] lane_data;
  output lane_frame;
  output fwd_clk;

  wire core_a;
  wire core_b;
  wire core_latched;
  wire link_a;
  wire link_inverted;
  wire lane_clk_n;
  wire lane_a;
  wire mixed_fall;
  wire mixed_rise;
  wire mixed_latched;
  wire latch_high;
  wire stray;
  wire plain;

  // CHAIN 0: A LATCH BETWEEN TWO CORE REGISTERS
  sg13g2_sdfrbpq_1 chain0_a (.Q(core_a), .CLK(core_clk), .D(core_a), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_b (.Q(core_b), .CLK(core_clk), .D(core_b), .RESET_B(core_rst_n), .SCD(core_a), .SCE(scan_en));
  sg13g2_dllrq_1 chain0_latch (.Q(core_latched), .D(core_b), .GATE_N(core_clk), .RESET_B(latch_high));
  sg13g2_sdfrbpq_1 chain0_c (.Q(scan_out[0]), .CLK(core_clk), .D(scan_out[0]), .RESET_B(core_rst_n), .SCD(core_latched), .SCE(scan_en));

  // CHAIN 1: AN INVERTING LINK
  sg13g2_sdfrbpq_1 chain1_a (.Q(link_a), .CLK(core_clk), .D(link_a), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_inv_1 chain1_link (.Y(link_inverted), .A(link_a));
  sg13g2_sdfrbpq_1 chain1_b (.Q(scan_out[1]), .CLK(core_clk), .D(scan_out[1]), .RESET_B(core_rst_n), .SCD(link_inverted), .SCE(scan_en));

  // CHAIN 2: RISING TO FALLING EDGE OF LANE_CLK WITHOUT A LATCH
  sg13g2_inv_1 lane_clock_inverter (.Y(lane_clk_n), .A(lane_clk));
  sg13g2_sdfrbpq_1 chain2_a (.Q(lane_a), .CLK(lane_clk), .D(lane_a), .RESET_B(lane_rst_n), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain2_b (.Q(scan_out[2]), .CLK(lane_clk_n), .D(scan_out[2]), .RESET_B(lane_rst_n), .SCD(lane_a), .SCE(scan_en));

  // CHAIN 3: FALLING AND RISING LANE_CLK, A LOCKUP LATCH, THEN CORE_CLK, AS PLANNED
  sg13g2_sdfrbpq_1 chain3_a (.Q(mixed_fall), .CLK(lane_clk_n), .D(mixed_fall), .RESET_B(lane_rst_n), .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain3_b (.Q(mixed_rise), .CLK(lane_clk), .D(mixed_rise), .RESET_B(lane_rst_n), .SCD(mixed_fall), .SCE(scan_en));
  sg13g2_dllrq_1 chain3_latch (.Q(mixed_latched), .D(mixed_rise), .GATE_N(lane_clk), .RESET_B(latch_high));
  sg13g2_sdfrbpq_1 chain3_c (.Q(scan_out[3]), .CLK(core_clk), .D(scan_out[3]), .RESET_B(core_rst_n), .SCD(mixed_latched), .SCE(scan_en));
  sg13g2_tiehi latch_tie (.L_HI(latch_high));

  // REGISTERS ON NO CHAIN
  sg13g2_sdfrbpq_1 stray_register (.Q(stray), .CLK(core_clk), .D(stray), .RESET_B(core_rst_n), .SCD(stray), .SCE(scan_en));
  sg13g2_dfrbpq_1 plain_register (.Q(plain), .CLK(core_clk), .D(plain), .RESET_B(core_rst_n));
endmodule
