// Starts and stops the four lanes together on one lane_clk edge.
module lane_controller (
  input  logic       lane_clk,
  input  logic       rst_n,
  input  logic       lane_request,
  input  logic [3:0] lane_ready,
  output logic       lane_run
);

  logic       request_seen;
  logic [7:0] tap_count;
  logic       frame_end;

  synchronizer u_request (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .d     (lane_request),
    .q     (request_seen)
  );

  // TAP COUNT
  // Each element takes one word in every cycle that its registered copy of lane_run is high, so
  // counting this register's high cycles counts the words taken, one cycle early.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= '0;
    end else if (lane_run) begin
      tap_count <= tap_count + 8'd1;
    end
  end

  assign frame_end = tap_count == 8'd255;

  // RUN
  // Lanes start when every FIFO holds a word, and stop after the last tap of the frame during
  // which the request fell, so no FIFO is read empty at a stop.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run <= 1'b0;
    end else if (!lane_run && request_seen && &lane_ready) begin
      lane_run <= 1'b1;
    end else if (lane_run && !request_seen && frame_end) begin
      lane_run <= 1'b0;
    end
  end

endmodule
