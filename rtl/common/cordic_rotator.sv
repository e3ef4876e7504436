// Rotation-mode CORDIC, sixteen iterations at two per pipeline stage.
module cordic_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [19:0] in_x,
  input  logic        [15:0] in_angle,
  output logic               out_valid,
  output logic signed [19:0] out_x,
  output logic signed [19:0] out_y,
  output logic [8:0]         stage_clk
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

  // RESIDUAL ANGLE WIDTHS
  // z is 18 bits in the arithmetic. The residue shrinks with each iteration: from a start within
  // -16384 to 16383 it stays within -4836 to 4835 after two iterations, -1297 to 1296 after four,
  // and so on, so the register after 2k iterations keeps only z_width(k) bits and the bits above
  // them, copies of its sign, are rebuilt on the way out. The widths follow from the angle table and
  // hold for every one of the 65536 input angles (make cordic-compare).
  function automatic int z_width(input int stage);
    case (stage)
      0:       return 15;
      1:       return 14;
      2:       return 12;
      3:       return 10;
      4:       return 8;
      5:       return 6;
      6:       return 4;
      7:       return 2;
      default: return 1;
    endcase
  endfunction

  // Stage k of the pipeline is index k of each array. The arrays run from STAGES down to 0, and the
  // valid bits form a vector. Each stage's registers sit in its own block, since each stage has its
  // own gated clock.
  logic [STAGES:0]    valid;
  logic signed [19:0] x     [STAGES:0];
  logic signed [19:0] y     [STAGES:0];
  logic signed [17:0] z     [STAGES:0];

  // STAGE CLOCKS
  // Stage k loads only when the stage before it holds a valid rotation; the valid bits stay on the
  // free clock.
  logic [STAGES:0] stage_load;

  assign stage_load = {valid[STAGES-1:0], in_valid};

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage_clock
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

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

  // The rotation starts from y = 0, which needs no register. The folded angle's top two bits are
  // equal, so its low 15 bits hold it.
  logic signed [19:0]           first_x;
  logic signed [z_width(0)-1:0] first_z;

  always_ff @(posedge stage_clk[0]) begin
    first_x <= flip ? -in_x : in_x;
    first_z <= folded_angle[z_width(0)-1:0];
  end

  assign x[0] = first_x;
  assign y[0] = '0;
  assign z[0] = {{(18 - z_width(0)){first_z[z_width(0)-1]}}, first_z};

  // ITERATION STAGES
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;
    localparam int Z_BITS = z_width(stage + 1);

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

    logic signed [19:0]       stage_x;
    logic signed [19:0]       stage_y;
    logic signed [17:0]       next_z;
    logic signed [Z_BITS-1:0] stage_z;

    assign next_z = mid_z[17] ? mid_z + arctangent(SECOND) : mid_z - arctangent(SECOND);

    always_ff @(posedge stage_clk[stage+1]) begin
      if (!mid_z[17]) begin
        stage_x <= mid_x - (mid_y >>> SECOND);
        stage_y <= mid_y + (mid_x >>> SECOND);
      end else begin
        stage_x <= mid_x + (mid_y >>> SECOND);
        stage_y <= mid_y - (mid_x >>> SECOND);
      end
      stage_z <= next_z[Z_BITS-1:0];
    end

    assign x[stage+1] = stage_x;
    assign y[stage+1] = stage_y;
    assign z[stage+1] = {{(18 - Z_BITS){stage_z[Z_BITS-1]}}, stage_z};
  end

  assign out_valid = valid[STAGES];
  assign out_x = x[STAGES];
  assign out_y = y[STAGES];

endmodule
