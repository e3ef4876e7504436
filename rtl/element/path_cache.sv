// Projected path parameters, one clock-gated register set per path.
module path_cache #(
  parameter int PATH_COUNT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic        write_path_enable,
  input  logic [7:0]  write_tap,
  input  logic [3:0]  write_fraction,
  input  logic [15:0] write_gain_i,
  input  logic [15:0] write_gain_q,

  input  logic [4:0]  read_index,
  output logic        read_path_enable,
  output logic [7:0]  read_tap,
  output logic [3:0]  read_fraction,
  output logic [15:0] read_gain_i,
  output logic [15:0] read_gain_q
);

  logic [PATH_COUNT-1:0] entry_enable;
  logic [7:0]            entry_tap      [PATH_COUNT];
  logic [3:0]            entry_fraction [PATH_COUNT];
  logic [15:0]           entry_gain_i   [PATH_COUNT];
  logic [15:0]           entry_gain_q   [PATH_COUNT];

  // ENTRIES
  for (genvar i = 0; i < PATH_COUNT; i++) begin : g_entry
    logic        gated_clk;
    logic        enable;
    logic [7:0]  tap;
    logic [3:0]  fraction;
    logic [15:0] gain_i;
    logic [15:0] gain_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= write_path_enable;
      end
    end

    always_ff @(posedge gated_clk) begin
      tap <= write_tap;
      fraction <= write_fraction;
      gain_i <= write_gain_i;
      gain_q <= write_gain_q;
    end

    assign entry_enable[i] = enable;
    assign entry_tap[i] = tap;
    assign entry_fraction[i] = fraction;
    assign entry_gain_i[i] = gain_i;
    assign entry_gain_q[i] = gain_q;
  end

  // READ
  always_comb begin
    read_path_enable = 1'b0;
    read_tap = '0;
    read_fraction = '0;
    read_gain_i = '0;
    read_gain_q = '0;
    for (int i = 0; i < PATH_COUNT; i++) begin
      if (read_index == 5'(i)) begin
        read_path_enable = entry_enable[i];
        read_tap = entry_tap[i];
        read_fraction = entry_fraction[i];
        read_gain_i = entry_gain_i[i];
        read_gain_q = entry_gain_q[i];
      end
    end
  end

endmodule
