// Sixteen-word asynchronous FIFO from core_clk to lane_clk with Gray-coded pointers.
module lane_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [32:0] write_data,
  output logic [4:0]  write_count,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [32:0] read_data,
  output logic        read_empty
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [32:0] memory [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_synchronized;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_synchronized;

  // WRITE SIDE

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= to_gray(write_pointer + 5'd1);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_pointer[3:0] == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [32:0] word;

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign memory[entry] = word;
  end

  synchronizer #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synchronized)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_synchronized);
    end
  end

  assign write_count = write_pointer - read_pointer_seen;

  // READ SIDE
  synchronizer #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synchronized)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray <= to_gray(read_pointer + 5'd1);
    end
  end

  assign read_empty = write_gray_synchronized == read_gray;
  assign read_data = memory[read_pointer[3:0]];

endmodule
