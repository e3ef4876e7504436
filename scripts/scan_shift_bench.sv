// Scan shift through every chain of a routed netlist, with or without back-annotated delays.
module scan_shift_bench;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef TOP_LEVEL
  localparam int CHAINS = 8;
  localparam string LEVEL = "aoa_emulator";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "aoa_element";
`endif
  localparam int PATTERN = 256;

  // TESTER
  // Every test clock is the same 25 MHz pin, so the clock trees alone set the skew between them.
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  aoa_emulator dut (
    .core_clk   (clock),
    .cfg_clk    (clock),
    .lane_clk   (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .lane_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  aoa_element dut (
    .core_clk     (clock),
    .lane_clk     (clock),
    .core_rst_n   (1'b1),
    .stream_rst_n (1'b1),
    .lane_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  int length [CHAINS];
  int cycles;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // EXPECTED LENGTHS
  initial begin
    automatic int longest = 0;
    automatic int chains = 0;
    if ($value$plusargs("chains=%d", chains) && chains != CHAINS) begin
      $fatal(1, "%s has %0d chains, the lengths give %0d", LEVEL, CHAINS, chains);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $fatal(1, "no +length%0d", i);
      end
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = longest + PATTERN;
  end

  // SHIFT
  // Inputs change 30 ns into each 40 ns cycle, 10 ns after the falling edge, and outputs are read
  // 1 ns before, so a chain that starts on either edge shows its input after as many cycles as it
  // has registers. The test pins are held for one cycle before the first edge, because the nets
  // are still settling from X at 1 ns and an edge there fails setup checks.
  initial begin
    #40ns;
    $display("scan shift %s: first edge at %0d ps, %0d cycles", LEVEL, $time / 1ps, cycles);
    for (int k = 0; k < cycles; k++) begin
      clock = 1'b1;
      #20ns clock = 1'b0;
      #9ns;
      for (int i = 0; i < CHAINS; i++) seen[i].push_back(scan_out[i]);
      #1ns;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = $urandom_range(1);
        sent[i].push_back(scan_in[i]);
      end
      #10ns;
    end
    report();
    $finish;
  end

  // Delay at which the output repeats the pattern, or -1
  function automatic int delay_of(int i);
    for (int d = 1; d + PATTERN <= cycles; d++) begin
      bit match = 1'b1;
      for (int k = 0; k < PATTERN && match; k++) match = seen[i][d + k] === sent[i][k];
      if (match) return d;
    end
    return -1;
  endfunction

  task automatic report();
    int failures = 0;
    string delays = "";
    for (int i = 0; i < CHAINS; i++) begin
      int wrong = 0;
      int delay = delay_of(i);
      string delay_text = delay < 0 ? "no" : $sformatf("%0d", delay);
      for (int k = 0; k < PATTERN; k++) wrong += seen[i][length[i] + k] !== sent[i][k];
      $display("chain %0d: %0d registers, pattern out after %s cycles, %0d of %0d bits wrong", i, length[i], delay_text,
               wrong, PATTERN);
      failures += wrong != 0;
      delays = {delays, i ? ", " : "", delay_text};
    end
    if (failures) begin
      $display("scan shift %s: FAIL: %0d of %0d chains lose the pattern; out after %s cycles", LEVEL, failures, CHAINS,
               delays);
      $error("scan shift failed");
    end else begin
      $display("scan shift %s: PASS: %0d bits through each of %0d chains, out after %s cycles", LEVEL, PATTERN, CHAINS,
               delays);
    end
  endtask
endmodule
