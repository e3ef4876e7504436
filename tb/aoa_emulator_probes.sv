bind aoa_emulator_tb aoa_emulator_probes u_probes ();

module aoa_emulator_probes;

  timeunit 1ns;
  timeprecision 1ps;

  import aoa_model_pkg::*;

  initial aoa_emulator_tb.probes_bound = 1;

  // ARMING, COUNT AND RUN
  // A signal high in core cycle N is the one that the edge opening cycle N + 1 acts on.
  bit [4:0] count = '0;
  bit       run = 0;
  bit       continuing = 0;
  bit       running = 0;

  always @(negedge aoa_emulator_tb.core_clk) begin
    if (aoa_emulator_tb.dut.frame_start) begin
      aoa_emulator_tb.frame_start_cycle = aoa_emulator_tb.core_cycle;
      aoa_emulator_tb.frame_start_number = aoa_emulator_tb.dut.u_tracker.frame_number;
    end
    if (aoa_emulator_tb.dut.u_tracker.new_frame) begin
      aoa_emulator_tb.arming_cycle = aoa_emulator_tb.core_cycle;
      aoa_emulator_tb.arming_settled = aoa_emulator_tb.dut.u_tracker.scanner_settled;
      if (aoa_emulator_tb.frame_start_cycle >= 0)
        aoa_emulator_tb.arming_offset = aoa_emulator_tb.core_cycle - aoa_emulator_tb.frame_start_cycle;
    end
    if (aoa_emulator_tb.dut.u_tracker.commit_write) begin
      aoa_emulator_tb.commit_cycle = aoa_emulator_tb.core_cycle;
      aoa_emulator_tb.commit_lane_cycle = aoa_emulator_tb.lane_cycle;
    end
    if (aoa_emulator_tb.dut.path_count != count) begin
      aoa_emulator_tb.count_cycle = aoa_emulator_tb.core_cycle;
      count = aoa_emulator_tb.dut.path_count;
    end
    if (aoa_emulator_tb.dut.run != run) begin
      aoa_emulator_tb.run_cycle = aoa_emulator_tb.core_cycle;
      run = aoa_emulator_tb.dut.run;
    end
    if (continuing && !aoa_emulator_tb.dut.u_sequencer.continuing) begin
      aoa_emulator_tb.clear_sampled_cycle = aoa_emulator_tb.core_cycle;
      aoa_emulator_tb.clear_sampled_frame = aoa_emulator_tb.dut.u_tracker.frame_number;
    end
    continuing = aoa_emulator_tb.dut.u_sequencer.continuing;
    if (running && !aoa_emulator_tb.dut.u_sequencer.status_running)
      aoa_emulator_tb.idle_cycle = aoa_emulator_tb.core_cycle;
    running = aoa_emulator_tb.dut.u_sequencer.status_running;
    aoa_emulator_tb.probed_armed = aoa_emulator_tb.dut.u_tracker.slot_armed;
  end

  // INTERNAL ASSERTIONS
  // Checked between core_clk edges once the first reset has acted. A path cache bank's clock gate
  // opens only in the cycle that writes it, the projection and tracker valid bits follow their
  // strobe cycle by cycle and clear in reset, and no SRAM is read in a cycle that writes it.
  wire [PATHS-1:0] cache_gates [ELEMENTS];

  for (genvar i = 0; i < PATHS; i++) begin : g_cache_gate
    assign cache_gates[0][i] = aoa_emulator_tb.dut.u_element0.u_path_cache.g_entry[i].u_clock_gate.u_cell.GATE
                               | aoa_emulator_tb.dut.u_element0.u_path_cache.g_entry[i].u_clock_gate.u_cell.SCE;
    assign cache_gates[1][i] = aoa_emulator_tb.dut.u_element1.u_path_cache.g_entry[i].u_clock_gate.u_cell.GATE
                               | aoa_emulator_tb.dut.u_element1.u_path_cache.g_entry[i].u_clock_gate.u_cell.SCE;
    assign cache_gates[2][i] = aoa_emulator_tb.dut.u_element2.u_path_cache.g_entry[i].u_clock_gate.u_cell.GATE
                               | aoa_emulator_tb.dut.u_element2.u_path_cache.g_entry[i].u_clock_gate.u_cell.SCE;
    assign cache_gates[3][i] = aoa_emulator_tb.dut.u_element3.u_path_cache.g_entry[i].u_clock_gate.u_cell.GATE
                               | aoa_emulator_tb.dut.u_element3.u_path_cache.g_entry[i].u_clock_gate.u_cell.SCE;
  end

  bit [10:0] projection_valid [ELEMENTS];              // CORDIC valid bits, delay and offset stages
  bit        projection_strobe [ELEMENTS];
  bit        projection_reset [ELEMENTS];
  bit [8:0]  tracker_valid [2];
  bit        tracker_strobe;
  bit        tracker_reset;
  bit        sram_read_write [6];
  string     sram_names [6] = '{"state table", "queue", "element 0 template", "element 1 template",
                                "element 2 template", "element 3 template"};

  assign projection_valid[0] = {aoa_emulator_tb.dut.u_element0.u_path_projector.u_cordic.valid,
                                aoa_emulator_tb.dut.u_element0.u_path_projector.delay_valid,
                                aoa_emulator_tb.dut.u_element0.u_path_projector.offset_valid};
  assign projection_valid[1] = {aoa_emulator_tb.dut.u_element1.u_path_projector.u_cordic.valid,
                                aoa_emulator_tb.dut.u_element1.u_path_projector.delay_valid,
                                aoa_emulator_tb.dut.u_element1.u_path_projector.offset_valid};
  assign projection_valid[2] = {aoa_emulator_tb.dut.u_element2.u_path_projector.u_cordic.valid,
                                aoa_emulator_tb.dut.u_element2.u_path_projector.delay_valid,
                                aoa_emulator_tb.dut.u_element2.u_path_projector.offset_valid};
  assign projection_valid[3] = {aoa_emulator_tb.dut.u_element3.u_path_projector.u_cordic.valid,
                                aoa_emulator_tb.dut.u_element3.u_path_projector.delay_valid,
                                aoa_emulator_tb.dut.u_element3.u_path_projector.offset_valid};
  assign projection_strobe[0] = aoa_emulator_tb.dut.u_element0.u_path_projector.broadcast_valid;
  assign projection_strobe[1] = aoa_emulator_tb.dut.u_element1.u_path_projector.broadcast_valid;
  assign projection_strobe[2] = aoa_emulator_tb.dut.u_element2.u_path_projector.broadcast_valid;
  assign projection_strobe[3] = aoa_emulator_tb.dut.u_element3.u_path_projector.broadcast_valid;
  assign projection_reset[0] = !aoa_emulator_tb.dut.u_element0.u_path_projector.rst_n;
  assign projection_reset[1] = !aoa_emulator_tb.dut.u_element1.u_path_projector.rst_n;
  assign projection_reset[2] = !aoa_emulator_tb.dut.u_element2.u_path_projector.rst_n;
  assign projection_reset[3] = !aoa_emulator_tb.dut.u_element3.u_path_projector.rst_n;
  assign tracker_valid[0] = aoa_emulator_tb.dut.u_tracker.u_cordic_sum.valid;
  assign tracker_valid[1] = aoa_emulator_tb.dut.u_tracker.u_cordic_difference.valid;
  assign tracker_strobe = aoa_emulator_tb.dut.u_tracker.pass_stage[4];
  assign tracker_reset = !aoa_emulator_tb.dut.u_tracker.rst_n;
  assign sram_read_write[0] = aoa_emulator_tb.dut.u_tracker.u_state_table.u_macro.A_WEN
                              && aoa_emulator_tb.dut.u_tracker.u_state_table.u_macro.A_REN;
  assign sram_read_write[1] = aoa_emulator_tb.dut.u_tracker.u_scanner.u_queue.u_macro.A_WEN
                              && aoa_emulator_tb.dut.u_tracker.u_scanner.u_queue.u_macro.A_REN;
  assign sram_read_write[2] = aoa_emulator_tb.dut.u_element0.u_template_port.u_sram.u_macro.A_WEN
                              && aoa_emulator_tb.dut.u_element0.u_template_port.u_sram.u_macro.A_REN;
  assign sram_read_write[3] = aoa_emulator_tb.dut.u_element1.u_template_port.u_sram.u_macro.A_WEN
                              && aoa_emulator_tb.dut.u_element1.u_template_port.u_sram.u_macro.A_REN;
  assign sram_read_write[4] = aoa_emulator_tb.dut.u_element2.u_template_port.u_sram.u_macro.A_WEN
                              && aoa_emulator_tb.dut.u_element2.u_template_port.u_sram.u_macro.A_REN;
  assign sram_read_write[5] = aoa_emulator_tb.dut.u_element3.u_template_port.u_sram.u_macro.A_WEN
                              && aoa_emulator_tb.dut.u_element3.u_template_port.u_sram.u_macro.A_REN;

  wire [4:0] cache_index [ELEMENTS];
  wire       cache_write [ELEMENTS];

  assign cache_index[0] = aoa_emulator_tb.dut.u_element0.u_path_cache.write_index;
  assign cache_index[1] = aoa_emulator_tb.dut.u_element1.u_path_cache.write_index;
  assign cache_index[2] = aoa_emulator_tb.dut.u_element2.u_path_cache.write_index;
  assign cache_index[3] = aoa_emulator_tb.dut.u_element3.u_path_cache.write_index;
  assign cache_write[0] = aoa_emulator_tb.dut.u_element0.u_path_cache.write_enable;
  assign cache_write[1] = aoa_emulator_tb.dut.u_element1.u_path_cache.write_enable;
  assign cache_write[2] = aoa_emulator_tb.dut.u_element2.u_path_cache.write_enable;
  assign cache_write[3] = aoa_emulator_tb.dut.u_element3.u_path_cache.write_enable;

  bit [11:0] projection_history [ELEMENTS];
  bit [9:0]  tracker_history [2];

  always @(negedge aoa_emulator_tb.core_clk) begin
    bit [PATHS-1:0] written;

    if (aoa_emulator_tb.reset_seen) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        written = cache_write[e] ? PATHS'(1) << cache_index[e] : '0;
        if (cache_gates[e] != written)
          aoa_emulator_tb.fail($sformatf("element %0d path cache gates open %h in a cycle that writes %h", e,
                                         cache_gates[e], written));
        if (projection_reset[e] ? projection_valid[e] != 0 : projection_valid[e] != projection_history[e][10:0])
          aoa_emulator_tb.fail($sformatf("element %0d projection valid bits %b, expected %b%s", e, projection_valid[e],
                                         projection_reset[e] ? 11'b0 : projection_history[e][10:0],
                                         projection_reset[e] ? " in reset" : ""));
      end
      for (int c = 0; c < 2; c++)
        if (tracker_reset ? tracker_valid[c] != 0 : tracker_valid[c] != tracker_history[c][8:0])
          aoa_emulator_tb.fail($sformatf("tracker CORDIC %0d valid bits %b, expected %b", c, tracker_valid[c],
                                         tracker_reset ? 9'b0 : tracker_history[c][8:0]));
      foreach (sram_read_write[m])
        if (sram_read_write[m])
          aoa_emulator_tb.fail($sformatf("%s SRAM read enable high in a write cycle", sram_names[m]));
    end
    for (int e = 0; e < ELEMENTS; e++)
      projection_history[e] = {projection_valid[e], projection_strobe[e]};
    for (int c = 0; c < 2; c++)
      tracker_history[c] = {tracker_valid[c], tracker_strobe};
  end

endmodule
