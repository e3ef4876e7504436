// Adds each cached path's 32 weighted template taps into the accumulating frame buffer.
module tap_accumulator #(
  parameter int PATH_COUNT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic        frame_accumulate,
  input  logic [4:0]  frame_path_count,
  output logic        frame_acc_done,
  output logic [7:0]  frames_accumulated,

  output logic [4:0]  cache_read_index,
  input  logic        cache_enable,
  input  logic [7:0]  cache_tap,
  input  logic [3:0]  cache_fraction,
  input  logic [15:0] cache_gain_i,
  input  logic [15:0] cache_gain_q,

  output logic        template_select,
  output logic [8:0]  template_address,
  input  logic [31:0] template_read_data,
  output logic        template_busy,

  output logic        buffer_read_enable,
  output logic [7:0]  buffer_read_address,
  input  logic [31:0] buffer_read_data,
  output logic        buffer_write_enable,
  output logic [7:0]  buffer_write_address,
  output logic [31:0] buffer_write_data,

  input  logic        clear_done,
  input  logic        host_busy
);

  // PATH SEQUENCER
  logic [4:0] requested_count;
  logic       start;
  logic       running;
  logic [4:0] path_index;
  logic [4:0] path_total;
  logic [4:0] tap_offset;
  logic       last_tap;
  logic       load_path;

  assign requested_count = (frame_path_count > 5'(PATH_COUNT)) ? 5'(PATH_COUNT) : frame_path_count;
  assign start = frame_start && frame_accumulate;
  assign last_tap = tap_offset == 5'd31;
  assign load_path = start || (running && last_tap);
  assign cache_read_index = start ? 5'd0 : path_index + 5'd1;
  assign template_busy = start || running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      path_index <= '0;
      path_total <= '0;
      tap_offset <= '0;
    end else if (start) begin
      running <= requested_count != 5'd0;
      path_index <= '0;
      path_total <= requested_count;
      tap_offset <= '0;
    end else if (running) begin
      tap_offset <= tap_offset + 5'd1;
      if (last_tap) begin
        path_index <= path_index + 5'd1;
        if (path_index + 5'd1 == path_total) begin
          running <= 1'b0;
        end
      end
    end
  end

  // PATH REGISTER
  logic        path_enable;
  logic [7:0]  path_tap;
  logic [3:0]  path_fraction;
  logic [15:0] path_gain_i;
  logic [15:0] path_gain_q;

  logic        path_clk;

  clock_gate u_path_gate (
    .clk         (clk),
    .enable      (load_path),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_enable <= 1'b0;
    end else begin
      path_enable <= cache_enable;
    end
  end

  always_ff @(posedge path_clk) begin
    path_tap <= cache_tap;
    path_fraction <= cache_fraction;
    path_gain_i <= cache_gain_i;
    path_gain_q <= cache_gain_q;
  end

  // PIPELINE CLOCK
  // The data stages move on every cycle of an accumulation and hold between frames, when no stage
  // has its write bit set, so no match or write can take a held value.
  logic pipeline_busy;
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // S0 ADDRESSES
  logic [8:0] s0_sum;
  logic       s0_write;
  logic [7:0] s0_address;

  logic       s1_busy;
  logic       s1_write;
  logic [7:0] s1_address;
  logic       s1_first;
  logic       s2_busy;
  logic       s2_write;
  logic [7:0] s2_address;
  logic       s2_first;
  logic [4:0] s2_forward;
  logic       s3_busy;
  logic       s3_write;
  logic [7:0] s3_address;
  logic [4:0] s3_forward;
  logic       s4_busy;
  logic       s4_write;
  logic [7:0] s4_address;
  logic [4:0] s4_forward;
  logic       s5_busy;
  logic       s5_write;
  logic [7:0] s5_address;
  logic [4:0] s5_forward;
  logic       s6_busy;
  logic       s6_write;
  logic [7:0] s6_address;

  assign s0_sum = {1'b0, path_tap} + {4'd0, tap_offset};
  assign s0_write = running && path_enable && !s0_sum[8];
  assign s0_address = s0_sum[7:0];

  assign template_select = s0_write;
  assign template_address = {path_fraction, tap_offset};

  // The tap in S5 writes port A on the same edge as this read; the macro leaves that undefined,
  // so skip the read and let the forwarded sum stand in.
  assign buffer_read_enable = s0_write && !(s5_write && s5_address == s0_address);
  assign buffer_read_address = s0_address;

  // S1 FORWARD MATCH
  logic [5:1] match;
  logic [4:0] forward;

  assign match[1] = s2_write && s2_address == s1_address;
  assign match[2] = s3_write && s3_address == s1_address;
  assign match[3] = s4_write && s4_address == s1_address;
  assign match[4] = s5_write && s5_address == s1_address;
  assign match[5] = s6_write && s6_address == s1_address;

  // youngest match wins
  assign forward[0] = match[1];
  assign forward[1] = match[2] && !match[1];
  assign forward[2] = match[3] && !match[2] && !match[1];
  assign forward[3] = match[4] && !match[3] && !match[2] && !match[1];
  assign forward[4] = match[5] && !match[4] && !match[3] && !match[2] && !match[1];

  // STAGE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_busy <= 1'b0;
      s1_write <= 1'b0;
      s1_first <= 1'b0;
      s2_busy <= 1'b0;
      s2_write <= 1'b0;
      s2_first <= 1'b0;
      s2_forward <= '0;
      s3_busy <= 1'b0;
      s3_write <= 1'b0;
      s3_forward <= '0;
      s4_busy <= 1'b0;
      s4_write <= 1'b0;
      s4_forward <= '0;
      s5_busy <= 1'b0;
      s5_write <= 1'b0;
      s5_forward <= '0;
      s6_busy <= 1'b0;
      s6_write <= 1'b0;
    end else begin
      s1_busy <= running;
      s1_write <= s0_write;
      s1_first <= running && tap_offset == 5'd0;
      s2_busy <= s1_busy;
      s2_write <= s1_write;
      s2_first <= s1_first;
      s2_forward <= s1_write ? forward : 5'd0;
      s3_busy <= s2_busy;
      s3_write <= s2_write;
      s3_forward <= s2_forward;
      s4_busy <= s3_busy;
      s4_write <= s3_write;
      s4_forward <= s3_forward;
      s5_busy <= s4_busy;
      s5_write <= s4_write;
      s5_forward <= s4_forward;
      s6_busy <= s5_busy;
      s6_write <= s5_write;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s1_address <= s0_address;
    s2_address <= s1_address;
    s3_address <= s2_address;
    s4_address <= s3_address;
    s5_address <= s4_address;
    s6_address <= s5_address;
  end

  // S2 GAIN REGISTER
  // The path register still holds the path of the tap in S2, so its gains are taken once per path.
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  logic               gain_clk;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (s2_first),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_i <= path_gain_i;
    gain_q <= path_gain_q;
  end

  // S3 PRODUCTS
  logic signed [15:0] template_i;
  logic signed [15:0] template_q;
  logic signed [31:0] s4_product_ii;
  logic signed [31:0] s4_product_qq;
  logic signed [31:0] s4_product_iq;
  logic signed [31:0] s4_product_qi;
  logic        [31:0] s4_old;

  assign template_i = template_read_data[31:16];
  assign template_q = template_read_data[15:0];

  always_ff @(posedge pipeline_clk) begin
    s4_product_ii <= 32'(gain_i) * 32'(template_i);
    s4_product_qq <= 32'(gain_q) * 32'(template_q);
    s4_product_iq <= 32'(gain_i) * 32'(template_q);
    s4_product_qi <= 32'(gain_q) * 32'(template_i);
    s4_old <= buffer_read_data;
  end

  // S4 SUMS
  logic signed [17:0] s5_real;
  logic signed [17:0] s5_imaginary;
  logic        [31:0] s5_old;

  always_ff @(posedge pipeline_clk) begin
    s5_real <= 18'((33'(s4_product_ii) - 33'(s4_product_qq)) >>> 15);
    s5_imaginary <= 18'((33'(s4_product_iq) + 33'(s4_product_qi)) >>> 15);
    s5_old <= s4_old;
  end

  // S5 ADD AND SATURATE
  logic        [31:0] sum_history [1:5];
  logic        [31:0] base;
  logic signed [18:0] new_i;
  logic signed [18:0] new_q;
  logic        [31:0] new_word;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // One AND-OR level before the adder keeps the distance-1 loop through sum_history[1] short.
  always_comb begin
    base = {32{s5_forward == 5'd0}} & s5_old;
    for (int age = 1; age <= 5; age++) begin
      base = base | ({32{s5_forward[age-1]}} & sum_history[age]);
    end
  end

  assign new_i = 19'($signed(base[31:16])) + 19'(s5_real);
  assign new_q = 19'($signed(base[15:0])) + 19'(s5_imaginary);
  assign new_word = {saturate(new_i), saturate(new_q)};

  assign buffer_write_enable = s5_write;
  assign buffer_write_address = s5_address;
  assign buffer_write_data = new_word;

  always_ff @(posedge pipeline_clk) begin
    sum_history[1] <= new_word;
    for (int age = 2; age <= 5; age++) begin
      sum_history[age] <= sum_history[age-1];
    end
  end

  // DONE FLAG
  logic job;

  assign pipeline_busy = running || s1_busy || s2_busy || s3_busy || s4_busy || s5_busy || s6_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_acc_done <= 1'b0;
      frames_accumulated <= '0;
      job <= 1'b0;
    end else if (frame_start) begin
      frame_acc_done <= 1'b0;
      job <= frame_accumulate;
    end else if (!frame_acc_done && clear_done && !pipeline_busy && !host_busy) begin
      frame_acc_done <= 1'b1;
      job <= 1'b0;
      if (job) begin
        frames_accumulated <= frames_accumulated + 8'd1;
      end
    end
  end

endmodule
