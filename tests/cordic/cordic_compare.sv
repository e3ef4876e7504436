// The CORDIC rotator against the reference RTL's, for every one of the 65536 input angles.
//
// Both rotators take the same input on every cycle: each angle once, in order, with a random start
// value x0 (the seed is +seed=N, 1 by default), then the same angles again with x0 at the ends of
// its range. The residual angle z, and so every add-or-subtract decision, depends on the angle
// alone, so equal outputs for every angle show that the registers of z keep every bit that the
// decisions read. Outputs are compared on every cycle in which either rotator gives one.
`timescale 1ns/1ps
module cordic_compare;
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [19:0] in_x = '0;
  logic        [15:0] in_angle = '0;
  logic               out_valid, reference_valid;
  logic signed [19:0] out_x, out_y, reference_x, reference_y;
  logic [8:0]         stage_clk, reference_stage_clk;
  int                 compared = 0;
  int                 errors = 0;
  int                 seed = 1;

  always #4 clk = !clk;

  cordic_rotator u_candidate (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .in_valid (in_valid), .in_x (in_x),
    .in_angle (in_angle), .out_valid (out_valid), .out_x (out_x), .out_y (out_y), .stage_clk (stage_clk)
  );

  cordic_rotator_reference u_reference (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .in_valid (in_valid), .in_x (in_x),
    .in_angle (in_angle), .out_valid (reference_valid), .out_x (reference_x), .out_y (reference_y),
    .stage_clk (reference_stage_clk)
  );

  always @(negedge clk) begin
    if (rst_n && (out_valid || reference_valid)) begin
      compared++;
      if (out_valid !== reference_valid || out_x !== reference_x || out_y !== reference_y) begin
        errors++;
        if (errors <= 10)
          $display("cordic compare: mismatch at %0t: valid %b/%b, x %0d/%0d, y %0d/%0d", $time, out_valid,
                   reference_valid, out_x, reference_x, out_y, reference_y);
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int pass = 0; pass < 3; pass++) begin
      for (int angle = 0; angle < 65536; angle++) begin
        in_valid <= 1'b1;
        in_angle <= 16'(angle);
        case (pass)
          0:       in_x <= 20'($urandom);
          1:       in_x <= 20'sd524287;
          default: in_x <= -20'sd524288;
        endcase
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;
    repeat (20) @(posedge clk);
    $display("cordic compare: %0d outputs compared over 3 x 65536 angles, %0d differ", compared, errors);
    if (errors != 0 || compared != 3 * 65536)
      $display("cordic compare: FAIL");
    else
      $display("cordic compare: PASS");
    $finish;
  end
endmodule
