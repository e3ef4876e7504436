// DDR lane output: one FIFO word per lane_clk cycle, I in the high half and Q in the low half.
module ddr_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        fifo_empty,
  input  logic [32:0] fifo_data,
  output logic        fifo_read,

  output logic        lane_ready,
  output logic        lane_error,
  output logic [15:0] lane_data,
  output logic        lane_frame,
  output logic        fwd_clk
);

  // WORD SELECT
  logic [15:0] next_i;
  logic [15:0] next_q;
  logic        next_frame;

  assign fifo_read = run && !fifo_empty;
  assign next_i = fifo_read ? fifo_data[31:16] : 16'd0;
  assign next_q = fifo_read ? fifo_data[15:0] : 16'd0;
  assign next_frame = fifo_read && fifo_data[32];

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      lane_ready <= !fifo_empty;
      lane_error <= run && (lane_error || fifo_empty);
    end
  end

  // RISING-EDGE REGISTERS
  logic [15:0] data_rise;
  logic [15:0] data_hold;
  logic        frame_rise;
  logic        frame_hold;
  logic        clock_rise;
  logic [15:0] data_fall;
  logic        frame_fall;
  logic        clock_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_rise <= '0;
      data_hold <= '0;
      frame_rise <= 1'b0;
      frame_hold <= 1'b0;
      clock_rise <= 1'b0;
    end else begin
      data_rise <= next_i ^ data_fall;
      data_hold <= next_q;
      frame_rise <= next_frame ^ frame_fall;
      frame_hold <= next_frame;
      clock_rise <= !clock_fall;
    end
  end

  // FALLING-EDGE REGISTERS
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fall <= '0;
      frame_fall <= 1'b0;
      clock_fall <= 1'b0;
    end else begin
      data_fall <= data_hold ^ data_rise;
      frame_fall <= frame_hold ^ frame_rise;
      clock_fall <= clock_rise;
    end
  end

  // PINS
  // Each pin is the XOR of one rising-edge and one falling-edge register, so the clock
  // reaches the pins only through register clock inputs.
  for (genvar i = 0; i < 16; i++) begin : g_data
    ddr_pin u_pin (
      .rise (data_rise[i]),
      .fall (data_fall[i]),
      .pin  (lane_data[i])
    );
  end

  ddr_pin u_frame_pin (
    .rise (frame_rise),
    .fall (frame_fall),
    .pin  (lane_frame)
  );

  ddr_pin u_clock_pin (
    .rise (clock_rise),
    .fall (clock_fall),
    .pin  (fwd_clk)
  );

endmodule
