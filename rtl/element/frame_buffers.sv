// Two frame buffers that swap between accumulation and streaming at each frame start.
module frame_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,

  input  logic        accumulate_read_enable,
  input  logic [7:0]  accumulate_read_address,
  output logic [31:0] accumulate_read_data,
  input  logic        accumulate_write_enable,
  input  logic [7:0]  accumulate_write_address,
  input  logic [31:0] accumulate_write_data,

  input  logic        stream_read_enable,
  input  logic [7:0]  stream_read_address,
  output logic [31:0] stream_read_data,
  input  logic        stream_clear_enable,
  input  logic [7:0]  stream_clear_address,

  output logic        clear_done
);

  // ACTIVE BUFFER
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= !active;
    end
  end

  // CLEAR AFTER RESET
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // BUFFERS
  logic [31:0] captured [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        accumulating;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic        read_enable;
    logic [7:0]  read_address;
    logic        gated_clk;
    logic [31:0] macro_read_data;

    assign accumulating = active == 1'(b);

    // port A: accumulator sums, or zeros behind the reader and after reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        write_enable <= clearing || (accumulating ? accumulate_write_enable : stream_clear_enable);
        read_enable <= accumulating ? accumulate_read_enable : stream_read_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (clearing) begin
        write_address <= clear_address;
      end else if (accumulating) begin
        write_address <= accumulate_write_address;
      end else begin
        write_address <= stream_clear_address;
      end
      write_data <= (accumulating && !clearing) ? accumulate_write_data : 32'd0;
      read_address <= accumulating ? accumulate_read_address : stream_read_address;
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable || read_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    sram_2p_256x32 u_sram (
      .clk           (gated_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_read_data)
    );

    always_ff @(posedge clk) begin
      captured[b] <= macro_read_data;
    end
  end

  // READ DATA
  assign accumulate_read_data = active ? captured[1] : captured[0];
  assign stream_read_data = active ? captured[0] : captured[1];

endmodule
