// Host access to the template SRAM and the element status word.
module host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_tag,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,

  input  logic        template_busy,
  output logic        template_select,
  output logic        template_write,
  output logic [8:0]  template_address,
  output logic [31:0] template_write_data,
  input  logic [31:0] template_read_data,

  input  logic [31:0] status,
  output logic        host_busy,

  output logic        ack,
  output logic        ack_tag,
  output logic [31:0] read_data
);

  // PENDING REQUEST
  logic        pending;
  logic        tag;
  logic        write;
  logic [9:0]  address;
  logic [31:0] data;
  logic        status_access;
  logic        template_access;

  assign status_access = pending && address[9];
  assign template_access = pending && !address[9];
  assign template_select = template_access && !template_busy;
  assign template_write = write;
  assign template_address = address[8:0];
  assign template_write_data = data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request_valid) begin
      pending <= 1'b1;
    end else if (status_access || template_select) begin
      pending <= 1'b0;
    end
  end

  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tag <= request_tag;
    write <= request_write;
    address <= request_address;
    data <= request_data;
  end

  // TEMPLATE ACCESS IN FLIGHT
  // SRAM inputs, macro read, capture register
  logic [3:1] flight;
  logic       flight_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
      flight_write <= 1'b0;
    end else begin
      flight <= {flight[2:1], template_select};
      if (template_select) begin
        flight_write <= write;
      end
    end
  end

  assign host_busy = template_access || flight != 3'd0;

  // ACKNOWLEDGE
  logic        answer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= status_access || flight[3];
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (status_access || flight[3]),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_tag <= 1'b0;
      read_data <= '0;
    end else begin
      ack_tag <= tag;
      if (status_access) begin
        read_data <= status;
      end else begin
        read_data <= flight_write ? 32'd0 : template_read_data;
      end
    end
  end

endmodule
