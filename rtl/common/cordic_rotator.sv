// Rotation-mode CORDIC, sixteen iterations at two per pipeline stage.
module cordic_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [19:0] in_x,
  input  logic        [15:0] in_angle,
  output logic               out_valid,
  output logic signed [19:0] out_x,
  output logic signed [19:0] out_y
);

  localparam int STAGES = 8;

  // ANGLE TABLE
  function automatic logic signed [17:0] arctangent(input int index);
    case (index)
      0:       return 18'sd8192;
      1:       return 18'sd4836;
      2:       return 18'sd2555;
      3:       return 18'sd1297;
      4:       return 18'sd651;
      5:       return 18'sd326;
      6:       return 18'sd163;
      7:       return 18'sd81;
      8:       return 18'sd41;
      9:       return 18'sd20;
      10:      return 18'sd10;
      11:      return 18'sd5;
      12:      return 18'sd3;
      13:      return 18'sd1;
      14:      return 18'sd1;
      default: return 18'sd0;
    endcase
  endfunction

  // Stage k of the pipeline is index k of each array. The arrays run from STAGES down to 0, and the
  // valid bits form a vector, so that every reader of the RTL gives stage k's register the same name.
  logic [STAGES:0]    valid;
  logic signed [19:0] x     [STAGES:0];
  logic signed [19:0] y     [STAGES:0];
  logic signed [17:0] z     [STAGES:0];

  // QUADRANT PRE-ROTATION
  logic               flip;
  logic        [15:0] folded_angle;

  assign flip = in_angle[15] ^ in_angle[14];
  assign folded_angle = flip ? in_angle - 16'd32768 : in_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    x[0] <= flip ? -in_x : in_x;
    y[0] <= '0;
    z[0] <= {{2{folded_angle[15]}}, folded_angle};
  end

  // ITERATION STAGES
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [19:0] mid_x;
    logic signed [19:0] mid_y;
    logic signed [17:0] mid_z;

    always_comb begin
      if (!z[stage][17]) begin
        mid_x = x[stage] - (y[stage] >>> FIRST);
        mid_y = y[stage] + (x[stage] >>> FIRST);
        mid_z = z[stage] - arctangent(FIRST);
      end else begin
        mid_x = x[stage] + (y[stage] >>> FIRST);
        mid_y = y[stage] - (x[stage] >>> FIRST);
        mid_z = z[stage] + arctangent(FIRST);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage+1] <= 1'b0;
      end else begin
        valid[stage+1] <= valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      if (!mid_z[17]) begin
        x[stage+1] <= mid_x - (mid_y >>> SECOND);
        y[stage+1] <= mid_y + (mid_x >>> SECOND);
        z[stage+1] <= mid_z - arctangent(SECOND);
      end else begin
        x[stage+1] <= mid_x + (mid_y >>> SECOND);
        y[stage+1] <= mid_y - (mid_x >>> SECOND);
        z[stage+1] <= mid_z + arctangent(SECOND);
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_x = x[STAGES];
  assign out_y = y[STAGES];

endmodule
