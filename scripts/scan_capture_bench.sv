`timescale 1ns/10ps
module scan_capture_bench;
`ifdef TOP_LEVEL
  localparam int CHAINS = 8;
  localparam int INPUTS = 79;
  localparam string LEVEL = "aoa_emulator";
`else
  localparam int CHAINS = 4;
  localparam int INPUTS = 151;
  localparam string LEVEL = "aoa_element";
`endif

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] inputs = '0;  // functional inputs, random and held

`ifdef TOP_LEVEL
  aoa_emulator dut (
    .s_axi_awaddr  (inputs[15:0]),
    .s_axi_awprot  (inputs[18:16]),
    .s_axi_awvalid (inputs[19]),
    .s_axi_wdata   (inputs[51:20]),
    .s_axi_wstrb   (inputs[55:52]),
    .s_axi_wvalid  (inputs[56]),
    .s_axi_bready  (inputs[57]),
    .s_axi_araddr  (inputs[73:58]),
    .s_axi_arprot  (inputs[76:74]),
    .s_axi_arvalid (inputs[77]),
    .s_axi_rready  (inputs[78]),
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .lane_clk      (lane_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .lane_rst_n    (1'b1),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  aoa_element dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .stream_rst_n     (1'b1),
    .bcast_valid      (inputs[0]),
    .bcast_path       (inputs[5:1]),
    .bcast_enable     (inputs[6]),
    .bcast_delay      (inputs[30:7]),
    .bcast_gain       (inputs[46:31]),
    .bcast_phase      (inputs[62:47]),
    .bcast_dir_u      (inputs[78:63]),
    .bcast_dir_v      (inputs[94:79]),
    .frame_start      (inputs[95]),
    .frame_accumulate (inputs[96]),
    .frame_stream     (inputs[97]),
    .frame_path_count (inputs[102:98]),
    .host_valid       (inputs[103]),
    .host_tag         (inputs[104]),
    .host_write       (inputs[105]),
    .host_addr        (inputs[115:106]),
    .host_wdata       (inputs[147:116]),
    .element_id       (inputs[149:148]),
    .scan_en          (scan_en),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lane_clk         (lane_clk),
    .lane_rst_n       (1'b1),
    .lane_run         (inputs[150])
  );
`endif

  scan_capture_probes probes ();

  int length [CHAINS];
  int longest = 0;
  int dump;
  int seed = 1;
  string dump_name;

  // SHIFT
  // All clocks rise at the start of each 40 ns cycle. The output is read at 29 ns and the next input
  // set at 30 ns, so the dump's line for a cycle holds the input taken at its edges.
  task automatic shift(int cycles);
    for (int k = 0; k < cycles; k++) begin
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      lane_clk = 1'b1;
      #20;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      lane_clk = 1'b0;
      #9;
      $fwrite(dump, "shift %b %b\n", scan_in, scan_out);
      #1;
      for (int i = 0; i < CHAINS; i++) scan_in[i] = $urandom_range(1);
      #10;
    end
  endtask

  // CAPTURE
  // scan_en falls in a cycle without a pulse, the capture cycle pulses the given clocks once, and
  // scan_en rises in another cycle without a pulse. Values are sampled just before the rising and
  // the falling edge of the pulse.
  task automatic capture(bit core, bit lane);
    string clocks = core ? "core_clk,cfg_clk" : "lane_clk";
    $fwrite(dump, "capture %s\n", clocks);
    scan_en = 1'b0;
    #39;
    $fwrite(dump, "sample before\n");
    probes.sample(dump);
    #1;
    core_clk = core;
    cfg_clk = core;
    lane_clk = lane;
    #19;
    $fwrite(dump, "sample middle\n");
    probes.sample(dump);
    #1;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    lane_clk = 1'b0;
    #20;
    scan_en = 1'b1;
    #39;
    $fwrite(dump, "unload %b\n", scan_out);
    #1;
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) $fatal(1, "no +length%0d", i);
      longest = length[i] > longest ? length[i] : longest;
    end
    if (!$value$plusargs("dump=%s", dump_name)) $fatal(1, "no +dump");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    dump = $fopen(dump_name, "w");
    if (!dump) $fatal(1, "can't write %s", dump_name);

    for (int i = 0; i < INPUTS; i++) inputs[i] = $urandom_range(1);
    for (int i = 0; i < CHAINS; i++) scan_in[i] = $urandom_range(1);
    #1;
    shift(longest);
    capture(1'b1, 1'b0);
    shift(longest);
    capture(1'b0, 1'b1);
    shift(longest);
    $fwrite(dump, "done\n");
    $fclose(dump);
    $display("scan capture bench %s: PASS: 2 captures, %0d shift cycles each way, seed %0d", LEVEL, longest, seed);
    $finish;
  end
endmodule
