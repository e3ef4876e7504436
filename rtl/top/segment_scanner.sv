// Segment queue, its pointers and the scanner that fills the pending slots.
module segment_scanner #(
  parameter int PATH_COUNT   = 16,
  parameter int SEGMENT_BITS = 59
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    commit_write,
  input  logic [9:0]              commit_value,
  input  logic [4:0]              path_count,
  output logic [9:0]              queue_head,
  output logic [9:0]              queue_commit,

  input  logic                    queue_host_request,
  input  logic                    queue_host_write,
  input  logic [8:0]              queue_host_address,
  input  logic [63:0]             queue_host_write_data,
  output logic                    queue_host_done,
  output logic [63:0]             queue_host_read_data,

  input  logic [PATH_COUNT-1:0]   slot_full,
  output logic                    fill_valid,
  output logic [4:0]              fill_path,
  output logic [SEGMENT_BITS-1:0] fill_data,
  output logic                    settled,
  output logic                    commit_moved
);

  logic [4:0]  entry_path;
  logic        entry_valid;
  logic        entry_dropped;
  logic        entry_blocked;
  logic        entry_taken;
  logic        entry_stalls;
  logic [63:0] queue_word;

  // SCANNER
  // Reads are issued one per cycle from the head up to the commit pointer and decided in order
  // as they return. A blocked entry cancels the reads behind it and is read again once its slot
  // empties, so the capture register is never held for the scanner.
  logic [9:0]                    scan_address;
  logic [2:0]                    scan_stage;
  logic                          scan_issue;
  logic                          scan_stall;
  logic [$clog2(PATH_COUNT)-1:0] stall_path;

  logic                          stall_released;

  assign scan_issue = !scan_stall && scan_address != queue_commit;
  assign entry_valid = scan_stage[2];
  assign entry_path = queue_word[62:58];
  assign entry_dropped = entry_path >= path_count;
  assign stall_released = !slot_full[stall_path] || 5'(stall_path) >= path_count;

  // A fill still on its way to the slot blocks the next entry of the same path
  assign entry_blocked = slot_full[entry_path[$clog2(PATH_COUNT)-1:0]]
                         || (fill_valid && fill_path == entry_path);
  assign entry_taken = entry_valid && (entry_dropped || !entry_blocked);
  assign entry_stalls = entry_valid && !entry_dropped && entry_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_address <= '0;
      scan_stage <= '0;
      scan_stall <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= entry_valid && !entry_dropped && !entry_blocked;
      if (entry_stalls) begin
        scan_stall <= 1'b1;
        scan_stage <= '0;
        scan_address <= queue_head;
      end else begin
        scan_stage <= {scan_stage[1:0], scan_issue};
        if (scan_issue) begin
          scan_address <= scan_address + 10'd1;
        end
        if (scan_stall && stall_released) begin
          scan_stall <= 1'b0;
        end
      end
    end
  end

  logic fill_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    stall_path <= entry_path[$clog2(PATH_COUNT)-1:0];
    fill_path <= entry_path;
    fill_data <= {queue_word[63], queue_word[57:0]};
  end

  assign settled = !fill_valid && (scan_stall || queue_head == queue_commit);

  // COMMIT ENDS
  // One mark per entry, set on the last entry of each commit and cleared when the scanner takes that
  // entry, so the scanner knows where every commit ends however many are written while it is busy.
  // commit_moved is high in the cycle after the last entry's fill has reached its slot, when every
  // full slot holds an entry of a commit that has been moved whole.
  localparam int END_BANKS = 16;
  localparam int BANK_SIZE = 512 / END_BANKS;

  logic [8:0] end_address;
  logic       end_write;
  logic       end_clear;
  logic       end_at_head;
  logic       end_taken;

  assign end_address = commit_value[8:0] - 9'd1;
  assign end_write = commit_write && commit_value != queue_commit;
  assign end_clear = entry_taken;

  for (genvar b = 0; b < END_BANKS; b++) begin : g_end_bank
    logic                 bank_clk;
    logic                 bank_write;
    logic                 bank_clear;
    logic [BANK_SIZE-1:0] marks;

    assign bank_write = end_write && end_address[8:5] == 4'(b);
    assign bank_clear = end_clear && queue_head[8:5] == 4'(b);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write || bank_clear),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    for (genvar i = 0; i < BANK_SIZE; i++) begin : g_mark
      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          marks[i] <= 1'b0;
        end else if (bank_write && end_address[4:0] == 5'(i)) begin
          marks[i] <= 1'b1;
        end else if (bank_clear && queue_head[4:0] == 5'(i)) begin
          marks[i] <= 1'b0;
        end
      end
    end
  end

  logic [511:0] commit_end;

  for (genvar b = 0; b < END_BANKS; b++) begin : g_end_word
    assign commit_end[b * BANK_SIZE +: BANK_SIZE] = g_end_bank[b].marks;
  end

  assign end_at_head = commit_end[queue_head[8:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_taken <= 1'b0;
      commit_moved <= 1'b0;
    end else begin
      end_taken <= entry_taken && end_at_head;
      commit_moved <= end_taken;
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_commit <= '0;
    end else if (commit_write) begin
      queue_commit <= commit_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else if (entry_taken) begin
      queue_head <= queue_head + 10'd1;
    end
  end

  // QUEUE PORT
  logic        queue_select;
  logic        queue_write;
  logic [8:0]  queue_address;
  logic [63:0] queue_write_data;
  logic [63:0] queue_read_data;
  logic        host_issue;
  logic        host_pending;
  logic [2:0]  host_stage;

  assign host_issue = queue_host_request && !host_pending && !scan_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_select <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_select <= scan_issue || host_issue;
      queue_write <= host_issue && queue_host_write;
    end
  end

  logic        address_clk;
  logic        write_data_clk;
  logic        macro_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (scan_issue || host_issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (scan_issue) begin
      queue_address <= scan_address[8:0];
    end else begin
      queue_address <= queue_host_address;
    end
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (host_issue),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    queue_write_data <= queue_host_write_data;
  end

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (queue_select),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  sram_1p_512x64 u_queue (
    .clk        (macro_clk),
    .select     (queue_select),
    .write      (queue_write),
    .address    (queue_address),
    .write_data (queue_write_data),
    .read_data  (queue_read_data)
  );

  always_ff @(posedge clk) begin
    queue_word <= queue_read_data;
  end

  // HOST TURNS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_issue};
      if (host_issue) begin
        host_pending <= 1'b1;
      end else if (host_stage[2]) begin
        host_pending <= 1'b0;
      end
    end
  end

  assign queue_host_done = host_stage[2];
  assign queue_host_read_data = queue_word;

endmodule
