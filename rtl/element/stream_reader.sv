// Reads the streaming buffer into the lane FIFO in tap order and clears it behind itself.
module stream_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        frame_start,
  input  logic        frame_stream,
  input  logic        clear_done,
  output logic        frame_stream_done,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        clear_enable,
  output logic [7:0]  clear_address,

  input  logic [4:0]  fifo_count,
  output logic        fifo_write,
  output logic [32:0] fifo_data
);

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    CLEAR
  } mode_t;

  // PASS CONTROL
  mode_t      mode;
  mode_t      next_mode;
  logic [8:0] address;
  logic       issue;
  logic       pass_complete;
  logic       pending;
  logic       next_pending;
  logic       stream_start;

  // at the SRAM port, in the macro, in the capture register
  logic       port_busy;
  logic       port_read;
  logic [7:0] port_address;
  logic       macro_read;
  logic       macro_first;
  logic       capture_read;
  logic       capture_first;
  logic [5:0] queued;

  assign stream_start = frame_start && frame_stream;

  // Reads still in flight count against the 16 FIFO words, so the FIFO never overflows.
  assign queued = {1'b0, fifo_count} + 6'(port_read) + 6'(macro_read) + 6'(capture_read);

  always_comb begin
    issue = 1'b0;
    if (!address[8]) begin
      if (mode == STREAM) begin
        issue = queued < 6'd16;
      end else if (mode == CLEAR) begin
        issue = 1'b1;
      end
    end
  end

  assign pass_complete = mode != IDLE && address[8] && !port_busy && !macro_read && !capture_read;

  always_comb begin
    next_mode = mode;
    if (stream_start) begin
      next_mode = STREAM;
    end else if (pass_complete) begin
      next_mode = IDLE;
    end else if (mode == IDLE && pending) begin
      next_mode = CLEAR;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      address <= '0;
    end else begin
      mode <= next_mode;
      if (next_mode != mode || stream_start) begin
        address <= '0;
      end else if (issue) begin
        address <= address + 9'd1;
      end
    end
  end

  // CLEAR PENDING
  // Held through a stream reset, so a frame cut off by a lane reset is still cleared
  // before the buffer is accumulated again.
  assign next_pending = stream_start || (pending && !pass_complete);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= next_pending;
    end
  end

  // READ PIPELINE
  assign read_enable = issue && mode == STREAM;
  assign read_address = address[7:0];
  assign clear_enable = port_busy;
  assign clear_address = port_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_busy <= 1'b0;
      port_read <= 1'b0;
      macro_read <= 1'b0;
      macro_first <= 1'b0;
      capture_read <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      port_busy <= issue;
      port_read <= read_enable;
      macro_read <= port_read;
      macro_first <= port_read && port_address == 8'd0;
      capture_read <= macro_read;
      capture_first <= macro_first;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= address[7:0];
  end

  assign fifo_write = capture_read;
  assign fifo_data = {capture_first, read_data};

  // DONE FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stream_done <= 1'b0;
    end else begin
      frame_stream_done <= clear_done && next_mode == IDLE && !next_pending;
    end
  end

endmodule
