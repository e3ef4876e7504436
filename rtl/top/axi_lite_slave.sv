// AXI4-Lite slave with the cfg_clk registers and the address map.
module axi_lite_slave #(
  parameter int PATH_COUNT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        exchange_rst_n,

  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        run,
  output logic [4:0]  path_count,

  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:2] bridge_address,
  output logic [31:0] bridge_write_data,
  output logic [1:0]  bridge_strobe,
  input  logic        bridge_response,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [7:0]  REVISION = 8'h07;
  localparam logic [4:0]  MAXIMUM_COUNT = 5'(PATH_COUNT);

  localparam logic [13:0] CONTROL_WORD    = 14'h0000;
  localparam logic [13:0] PATH_COUNT_WORD = 14'h0002;
  localparam logic [13:0] INFO_WORD       = 14'h0007;

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_WRITE_ACCEPT,
    AXI_READ_ACCEPT,
    AXI_DECODE,
    AXI_BRIDGE,
    AXI_RESPOND
  } axi_state_t;

  axi_state_t state;

  // ADDRESS MAP
  logic [13:0] word;
  logic        register_window;
  logic        memory_window;
  logic        element_status_window;
  logic        local_register;
  logic        mapped;

  assign word = bridge_address;
  assign register_window = bridge_address[15:5] == '0;
  assign memory_window = bridge_address[15:9] == 7'h08
                         || bridge_address[15:12] == 4'h2
                         || bridge_address[15:13] == 3'b010;
  assign element_status_window = bridge_address[15:4] == 12'h600;
  assign local_register = word == CONTROL_WORD || word == PATH_COUNT_WORD || word == INFO_WORD;
  assign mapped = register_window || memory_window || element_status_window;

  // REQUEST REGISTERS
  logic [3:0] write_strobe;

  assign bridge_strobe = write_strobe[1:0];

  // These registers also feed the bridge's core side, so they take the synchronous reset
  always_ff @(posedge clk) begin
    if (!exchange_rst_n) begin
      bridge_write <= 1'b0;
      bridge_address <= '0;
      bridge_write_data <= '0;
      write_strobe <= '0;
    end else if (state == AXI_WRITE_ACCEPT) begin
      bridge_write <= 1'b1;
      bridge_address <= s_axi_awaddr;
      bridge_write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end else if (state == AXI_READ_ACCEPT) begin
      bridge_write <= 1'b0;
      bridge_address <= s_axi_araddr;
    end
  end

  // CONTROL AND PATH_COUNT
  logic [4:0] count_written;
  logic       register_update;

  assign count_written = bridge_write_data[4:0];
  assign register_update = state == AXI_DECODE && bridge_write && bridge_strobe[0];

  always_ff @(posedge clk) begin
    if (!exchange_rst_n) begin
      run <= 1'b0;
      path_count <= MAXIMUM_COUNT;
    end else if (register_update && word == CONTROL_WORD) begin
      run <= bridge_write_data[0];
    end else if (register_update && word == PATH_COUNT_WORD) begin
      if (count_written == 5'd0) begin
        path_count <= 5'd1;
      end else if (count_written > MAXIMUM_COUNT) begin
        path_count <= MAXIMUM_COUNT;
      end else begin
        path_count <= count_written;
      end
    end
  end

  // TRANSACTIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= AXI_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      bridge_request <= 1'b0;
    end else begin
      bridge_request <= 1'b0;
      case (state)
        AXI_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= AXI_WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= AXI_READ_ACCEPT;
          end
        end
        AXI_WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          state <= AXI_DECODE;
        end
        AXI_READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          state <= AXI_DECODE;
        end
        AXI_DECODE: begin
          if (!mapped || (bridge_write && memory_window && write_strobe != 4'hF)) begin
            finish(SLVERR, '0);
          end else if (local_register) begin
            case (word)
              CONTROL_WORD:    finish(OKAY, {31'd0, run});
              PATH_COUNT_WORD: finish(OKAY, {27'd0, path_count});
              default:         finish(OKAY, {16'd0, REVISION, 8'(PATH_COUNT)});
            endcase
          end else begin
            bridge_request <= 1'b1;
            state <= AXI_BRIDGE;
          end
        end
        AXI_BRIDGE: begin
          if (bridge_response) begin
            finish(bridge_error ? SLVERR : OKAY, bridge_read_data);
          end
        end
        AXI_RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= AXI_IDLE;
          end
        end
        default: begin
          state <= AXI_IDLE;
        end
      endcase
    end
  end

  // The write response carries no data, and an unmapped or refused read returns zero
  task automatic finish(input logic [1:0] response, input logic [31:0] read_data);
    if (bridge_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= response;
    end else begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= response;
      s_axi_rdata <= response == OKAY ? read_data : 32'd0;
    end
    state <= AXI_RESPOND;
  endtask

endmodule
