`timescale 1ns/1ps
module xprop_bench;
  localparam real CORE_HALF = 4.1665;
  localparam real LANE_HALF = 10.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int CORE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;

  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire [15:0] lane_data [4];
  wire [3:0]  lane_frame;
  wire [3:0]  fwd_clk;
  wire [7:0]  scan_out;

  aoa_emulator dut (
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
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .lane_clk      (lane_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // cfg_clk is core_clk divided by two with rising edges aligned; lane_clk runs apart from both.
  initial begin
    forever begin
      #CORE_HALF core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #CORE_HALF core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #LANE_HALF lane_clk = ~lane_clk;
  end

  // CONTROL OUTPUTS
  typedef struct {
    string name;
    int unknown;
    realtime first;
  } watch_t;

  watch_t watched [$];
  bit checking = 1'b0;
  int samples = 0;

  function automatic void watch(int index, string name, logic [31:0] value, int width);
    if (watched.size() <= index) watched.push_back('{name, 0, 0.0});
    if (!checking) return;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        if (watched[index].unknown == 0) watched[index].first = $realtime;
        watched[index].unknown++;
        return;
      end
    end
  endfunction

  // Every output is looked at each nanosecond once the resets have been held for their 100 ns
  always #1 begin
    automatic int index = 0;
    watch(index++, "s_axi_awready", s_axi_awready, 1);
    watch(index++, "s_axi_wready", s_axi_wready, 1);
    watch(index++, "s_axi_bvalid", s_axi_bvalid, 1);
    watch(index++, "s_axi_bresp", s_axi_bresp, 2);
    watch(index++, "s_axi_arready", s_axi_arready, 1);
    watch(index++, "s_axi_rvalid", s_axi_rvalid, 1);
    watch(index++, "s_axi_rresp", s_axi_rresp, 2);
    for (int lane = 0; lane < 4; lane++) begin
      watch(index++, $sformatf("lane%0d_data", lane), lane_data[lane], 16);
      watch(index++, $sformatf("lane%0d_frame", lane), lane_frame[lane], 1);
      watch(index++, $sformatf("fwd_clk%0d", lane), fwd_clk[lane], 1);
    end
    watch(index++, "scan_out", scan_out, 8);
    samples += checking;
  end

  // HOST ACCESSES
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(posedge cfg_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (!s_axi_wready);
        s_axi_wvalid <= 1'b0;
      end
    join
    do @(posedge cfg_clk); while (!s_axi_bvalid);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address);
    @(posedge cfg_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    do @(posedge cfg_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge cfg_clk); while (!s_axi_rvalid);
    s_axi_rready <= 1'b0;
  endtask

  // SEQUENCE
  // The resets are released one after another, the lane reset last and off the other clocks' edges.
  initial begin
    #100 checking = 1'b1;
    #(RESET_LENGTH - 100.0) cfg_rst_n = 1'b1;
    #25 core_rst_n = 1'b1;
    #31.3 lane_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    axi_write(16'h0008, 32'd12);
    axi_read(16'h0008);
    axi_read(16'h0004);
    axi_read(16'h6000);
    axi_write(16'h0018, 32'd1);
    while (samples < CORE_CYCLES * 8.333) @(posedge core_clk);
    report();
    $finish;
  end

  task automatic report();
    int failing = 0;
    foreach (watched[i]) begin
      if (watched[i].unknown) begin
        $display("  %-14s X or Z in %0d of %0d samples, first at %0.1f ns", watched[i].name, watched[i].unknown, samples, watched[i].first);
        failing++;
      end
    end
    if (failing) begin
      $display("xprop aoa_emulator: FAIL: %0d of %0d outputs X or Z after reset, %0d samples", failing, watched.size(), samples);
      $error("xprop failed");
    end else begin
      $display("xprop aoa_emulator: PASS: %0d outputs known in all %0d samples from 100 ns into reset", watched.size(), samples);
    end
  endtask
endmodule
