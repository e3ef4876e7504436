// Projects each broadcast path onto this element: delay, carrier phase and rotated gain.
module path_projector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        element_x,
  input  logic        element_y,

  input  logic        broadcast_valid,
  input  logic [4:0]  broadcast_path,
  input  logic        broadcast_enable,
  input  logic [23:0] broadcast_delay,
  input  logic [15:0] broadcast_gain,
  input  logic [15:0] broadcast_phase,
  input  logic [15:0] broadcast_u,
  input  logic [15:0] broadcast_v,

  output logic        entry_write,
  output logic [4:0]  entry_index,
  output logic        entry_enable,
  output logic [7:0]  entry_tap,
  output logic [3:0]  entry_fraction,
  output logic [15:0] entry_gain_i,
  output logic [15:0] entry_gain_q
);

  localparam int CORDIC_LATENCY = 9;

  // STAGE 1 OFFSET
  logic signed [16:0] offset;
  logic               offset_valid;
  logic signed [16:0] offset_value;
  logic        [4:0]  offset_path;
  logic               offset_enable;
  logic        [23:0] offset_delay;
  logic        [15:0] offset_gain;
  logic        [15:0] offset_phase;

  assign offset = (element_x ? 17'($signed(broadcast_u)) : 17'sd0)
                + (element_y ? 17'($signed(broadcast_v)) : 17'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= broadcast_valid;
    end
  end

  logic               offset_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (broadcast_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_value <= offset;
    offset_path <= broadcast_path;
    offset_enable <= broadcast_enable;
    offset_delay <= broadcast_delay;
    offset_gain <= broadcast_gain;
    offset_phase <= broadcast_phase;
  end

  // STAGE 2 DELAY
  // 205 is half a carrier wavelength in Q0.16 taps
  logic signed [11:0] delay_step;
  logic        [23:0] delay;
  logic               delay_valid;
  logic        [4:0]  delay_path;
  logic               delay_enable;
  logic        [23:0] delay_value;
  logic        [15:0] delay_gain;
  logic        [15:0] delay_phase;

  assign delay_step = 12'((26'(offset_value) * 26'sd205) >>> 14);
  assign delay = offset_delay + 24'(delay_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= offset_valid;
    end
  end

  logic               delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_value <= delay;
    delay_path <= offset_path;
    delay_enable <= offset_enable;
    delay_gain <= offset_gain;
    delay_phase <= offset_phase;
  end

  // STAGE 3 PHASE AND ROTATION
  // one tap is 160 carrier cycles, 128 + 32
  logic [15:0]        phase_turn;
  logic [15:0]        carrier_phase;
  logic               rotated_valid;
  logic signed [19:0] rotated_i;
  logic signed [19:0] rotated_q;
  logic [8:0]         stage_clk;

  assign phase_turn = (delay_value[15:0] << 7) + (delay_value[15:0] << 5);
  assign carrier_phase = delay_phase - phase_turn;

  cordic_rotator u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (delay_valid),
    .in_x      (20'($signed(delay_gain))),
    .in_angle  (carrier_phase),
    .out_valid (rotated_valid),
    .out_x     (rotated_i),
    .out_y     (rotated_q),
    .stage_clk (stage_clk)
  );

  // ENTRY FIELDS ALONGSIDE THE ROTATION
  // Index i is the field i + 1 cycles after it entered, clocked with the rotation's stage i.
  logic [CORDIC_LATENCY-1:0] side_enable;
  logic [4:0]                side_path     [CORDIC_LATENCY-1:0];
  logic [7:0]                side_tap      [CORDIC_LATENCY-1:0];
  logic [3:0]                side_fraction [CORDIC_LATENCY-1:0];

  for (genvar i = 0; i < CORDIC_LATENCY; i++) begin : g_side
    logic       field_enable;
    logic [4:0] field_path;
    logic [7:0] field_tap;
    logic [3:0] field_fraction;

    if (i == 0) begin : g_first
      always_ff @(posedge stage_clk[0]) begin
        field_path <= delay_path;
        field_enable <= delay_enable;
        field_tap <= delay_value[23:16];
        field_fraction <= delay_value[15:12];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[i]) begin
        field_path <= side_path[i-1];
        field_enable <= side_enable[i-1];
        field_tap <= side_tap[i-1];
        field_fraction <= side_fraction[i-1];
      end
    end

    assign side_enable[i] = field_enable;
    assign side_path[i] = field_path;
    assign side_tap[i] = field_tap;
    assign side_fraction[i] = field_fraction;
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign entry_write = rotated_valid;
  assign entry_index = side_path[CORDIC_LATENCY-1];
  assign entry_enable = side_enable[CORDIC_LATENCY-1];
  assign entry_tap = side_tap[CORDIC_LATENCY-1];
  assign entry_fraction = side_fraction[CORDIC_LATENCY-1];
  assign entry_gain_i = saturate(rotated_i);
  assign entry_gain_q = saturate(rotated_q);

endmodule
