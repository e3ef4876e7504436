// Two-port 256x32 SRAM macro model with random start contents and a same-edge collision check.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [256];
  realtime     a_write_time = -1.0;
  logic [7:0]  a_write_address;
  realtime     b_read_time = -1.0;
  logic [7:0]  b_read_address;

  initial begin
    foreach (memory[i])
      memory[i] = $urandom;
    A_DOUT = $urandom;
    B_DOUT = $urandom;
  end

  // PORT A
  always @(posedge A_CLK) begin
    if (A_MEN && (A_BIST_EN || !A_DLY))
      $error("%m: port A used with BIST_EN %b, DLY %b", A_BIST_EN, A_DLY);
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      a_write_time = $realtime;
      a_write_address = A_ADDR;
      if (b_read_time == $realtime && b_read_address == A_ADDR) begin
        $error("%m: port A write and port B read of address %0d on one edge", A_ADDR);
        B_DOUT <= $urandom;
      end
    end
    if (A_MEN && A_REN && !A_WEN)
      A_DOUT <= memory[A_ADDR];
  end

  // PORT B
  always @(posedge B_CLK) begin
    if (B_MEN && (B_BIST_EN || !B_DLY))
      $error("%m: port B used with BIST_EN %b, DLY %b", B_BIST_EN, B_DLY);
    if (B_MEN && B_WEN)
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    if (B_MEN && B_REN && !B_WEN) begin
      b_read_time = $realtime;
      b_read_address = B_ADDR;
      if (a_write_time == $realtime && a_write_address == B_ADDR) begin
        $error("%m: port A write and port B read of address %0d on one edge", B_ADDR);
        B_DOUT <= $urandom;
      end else begin
        B_DOUT <= memory[B_ADDR];
      end
    end
  end

endmodule
