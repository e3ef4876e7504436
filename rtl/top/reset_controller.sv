// Reset synchronizers for the three clock domains.
module reset_controller (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic lane_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic lane_rst_n,
  input  logic test_mode,

  output logic core_reset_n,
  output logic cfg_reset_n,
  output logic cfg_exchange_reset_n,
  output logic bridge_reset_n,
  output logic stream_reset_n,
  output logic lane_reset_n
);

  // DOMAIN RESETS
  logic core_synchronized;
  logic cfg_synchronized;

  synchronizer u_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_synchronized)
  );

  synchronizer u_cfg (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (1'b1),
    .q     (cfg_synchronized)
  );

  assign core_reset_n = test_mode ? core_rst_n : core_synchronized;
  assign cfg_reset_n = test_mode ? cfg_rst_n : cfg_synchronized;

  // EXCHANGE REGISTER RESETS
  // Asserted and released on clock edges only; these reach data inputs, never reset pins, so
  // scan needs no bypass for them.
  synchronizer u_cfg_exchange (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_exchange_reset_n)
  );

  synchronizer u_bridge (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n & cfg_rst_n),
    .q     (bridge_reset_n)
  );

  // STREAM RESET
  // A core reset asserts at once; a lane reset is asserted and released on core_clk edges.
  logic stream_synchronized;

  synchronizer u_stream (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_rst_n),
    .q     (stream_synchronized)
  );

  assign stream_reset_n = test_mode ? core_rst_n : stream_synchronized;

  // LANE RESET
  logic lane_synchronized;

  synchronizer u_lane (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (core_rst_n),
    .q     (lane_synchronized)
  );

  assign lane_reset_n = test_mode ? lane_rst_n : lane_synchronized;

endmodule
