// Template SRAM with registered inputs shared by the accumulator and the host.
module template_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accumulate_select,
  input  logic [8:0]  accumulate_address,

  input  logic        host_select,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_write_data,

  output logic [31:0] read_data
);

  // INPUT REGISTERS
  logic        select;
  logic        write;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
      write <= 1'b0;
    end else begin
      select <= accumulate_select || host_select;
      write <= !accumulate_select && host_select && host_write;
    end
  end

  logic        input_clk;
  logic        macro_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accumulate_select || host_select),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address <= accumulate_select ? accumulate_address : host_address;
    write_data <= host_write_data;
  end

  // MACRO
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  sram_1p_512x32 u_sram (
    .clk        (macro_clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_read_data)
  );

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
