Runs
====

One row per run that reached a stage worth recording. Run 02 was synthesis only and is recorded
in its own note. Slack in ns at the slow corner with 5% OCV
and the specification's uncertainties; hold at the slow corner unless marked. Area is the placed
standard-cell and macro utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - core_clk WNS / TNS
     - Other clocks WNS
     - Hold WNS
     - Overflow
     - DRC
     - Utilization
   * - 01
     - aoa_element
     - placement
     - +0.391 / 0
     - lane_clk +0.871, fwd_clk -0.641 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - 47.1%
   * - 01
     - aoa_element
     - clock tree
     - +0.657 / 0
     - lane_clk +1.021, fwd_clk -0.071
     - +0.100 core, +0.172 lane, -0.125 fwd_clk
     - n/a
     - n/a
     - 42.7% (placer)
   * - 01
     - aoa_emulator
     - placement
     - +0.322 / 0
     - cfg_clk +4.715, lane_clk +5.825, fwd_clk0..3 -1.13 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - 51.1%
   * - 01
     - aoa_emulator
     - clock tree
     - +0.683 / 0
     - fwd_clk0..3 -0.27
     - +0.100 core, -0.33 fwd_clk
     - n/a
     - n/a
     - 51.5%
   * - 03
     - aoa_element
     - sign-off (routed)
     - +0.027 / 0
     - shift +2.818
     - +0.025 slow, +0.079 fast
     - 0
     - 0
     - 44.7%
   * - 03
     - aoa_emulator
     - detailed route
     - +0.723 / 0
     - cfg_clk +3.746, lane_clk +5.629, fwd_clk0..3 -0.012
     - +0.070 core, +0.004 fwd_clk
     - 0
     - 0
     - 47.5%
   * - 04
     - aoa_element
     - sign-off (routed)
     - +0.793 / 0
     - lane window +0.024, shift +2.823
     - +0.024 slow, +0.051 fast
     - 0
     - 0
     - 44.7%
   * - 04
     - aoa_emulator
     - sign-off (routed)
     - +0.715 / 0
     - lane window +0.023, shift +1.860
     - +0.028 slow, +0.030 fast
     - 0
     - 0
     - 47.5%
   * - 05
     - aoa_element
     - global route, first arrangement
     - n/a
     - n/a
     - n/a
     - up to 1600% beside frame buffer 0
     - n/a
     - 51%
   * - 05
     - aoa_element
     - sign-off (routed)
     - +0.835 / 0
     - lane window +0.030, shift +2.859
     - +0.028 slow, +0.101 fast
     - 2 edges by 2 tracks
     - 0
     - 51.4%
   * - 05
     - aoa_emulator
     - sign-off (routed)
     - +0.665 / 0
     - lane window +0.021, shift +2.673
     - +0.026 slow, +0.012 fast
     - 57 edges by 58 tracks
     - 0
     - 49.3%
   * - 06
     - aoa_element
     - ECO 1 sign-off (spares)
     - +0.835 / 0
     - lane window +0.030, shift +2.859
     - +0.028 slow, +0.101 fast
     - n/a (incremental)
     - 0
     - 51.7%
   * - 06
     - aoa_emulator
     - ECO 1 sign-off (spares)
     - +0.665 / 0
     - lane window +0.021, shift +2.673
     - +0.026 slow, +0.012 fast
     - n/a (incremental)
     - 0
     - 49.3%
   * - 07
     - aoa_emulator
     - ECO 2 sign-off (metal-only)
     - +0.666 / 0
     - lane window +0.021, shift +2.673
     - +0.026 slow, +0.016 fast
     - n/a (incremental)
     - 0
     - 49.3%
   * - 08
     - both
     - power baseline of release 1.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 09
     - aoa_element
     - sign-off (routed, clock gates)
     - +0.749 / 0
     - lane window +0.026, shift +2.860
     - +0.026 slow, +0.087 fast
     - 3 edges by 3 tracks
     - 0
     - 51.1%
   * - 09
     - aoa_emulator
     - sign-off (routed, clock gates)
     - +0.561 / 0
     - lane window +0.025, shift +2.738
     - +0.027 slow, +0.037 fast
     - 35 edges by 35 tracks
     - 0
     - 49.3%
   * - 10
     - aoa_element
     - first route at 16 paths, 2.0's CORDIC
     - +0.689 / 0 (flow)
     - n/a
     - +0.071 (flow)
     - not recorded
     - 0
     - 52.2% (over 52%)
   * - 10
     - aoa_element
     - sign-off (routed, 16 paths)
     - +0.682 / 0
     - lane window +0.030, shift +2.841
     - +0.029 slow, +0.089 fast
     - 1 edge by 1 track
     - 0
     - 51.0%
   * - 10
     - aoa_emulator
     - detailed route, before the via band
     - n/a
     - n/a
     - n/a
     - 15 edges by 15 tracks
     - 8 shorts at the partitions' north pins
     - 49.2%
   * - 10
     - aoa_emulator
     - sign-off (routed, 16 paths)
     - +0.707 / 0
     - lane window +0.018, shift +2.387
     - +0.025 slow, +0.051 fast (shift fast +0.015)
     - 15 edges by 15 tracks
     - 0
     - 49.2%
   * - 11
     - aoa_emulator
     - global route (3.1 RTL)
     - +0.720 / 0 (flow)
     - fwd_clk +0.013, lane_clk +5.594 (flow)
     - +0.101 (flow)
     - 58 left after its passes
     - n/a
     - 49.4%
   * - 11
     - aoa_emulator
     - detailed route (3.1 RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped: no access point for 12 partition pins
     - n/a
   * - 11
     - aoa_emulator
     - global route, Metal3 at 0.4
     - +0.667 / 0 (flow)
     - fwd_clk +0.013 (flow)
     - +0.100 (flow)
     - 19 left after its passes
     - n/a
     - 49.3%
   * - 11
     - aoa_element
     - sign-off (3.0's layout, byte-identical)
     - +0.682 / 0
     - lane window +0.030
     - +0.029 slow, +0.089 fast
     - as run 10
     - 0
     - 51.0%
   * - 11
     - aoa_emulator
     - sign-off (routed, 3.1)
     - +0.0175 / 0 (worst, func)
     - shift setup +2.588
     - +0.025 slow, +0.106 fast (shift fast +0.055)
     - 19 after repair
     - 0
     - 49.3%
   * - 12
     - aoa_element
     - sign-off (3.2, three modes)
     - +0.562 / 0 (register path)
     - lane window +0.027, capture +2.479, scan_en +9.467
     - +0.024 slow, +0.095 fast (shift and capture fast +0.045)
     - n/a
     - 0
     - 51.4%
   * - 12
     - aoa_emulator
     - global route (3.2, test_mode tied at the partitions)
     - +0.730 / 0 (flow, earlier build)
     - n/a
     - n/a
     - 98 edges by 101 tracks
     - n/a
     - 49.2%
   * - 12
     - aoa_emulator
     - detailed route (Metal3 at 0.4)
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped: no access point for 12 partition pins
     - n/a
   * - 12
     - aoa_emulator
     - sign-off (3.2, Metal3 at 0.3, three modes)
     - +0.686 / 0 (register path)
     - lane window +0.025, capture +2.607, scan_en +7.138
     - +0.023 slow, +0.093 fast (shift and capture fast +0.055)
     - 1 edge by 1 track
     - 0
     - 49.2%
   * - 13
     - aoa_emulator
     - sign-off (3.3, lane_clk registers left above the partitions)
     - +0.656 / 0 (register path)
     - lane window +0.024
     - +0.023 slow; shift and capture -0.212 slow, -0.168 fast (lane outputs)
     - n/a
     - n/a
     - 49.7%
   * - 13
     - aoa_emulator
     - sign-off (3.3, lane_clk registers fixed in the lane strip)
     - +0.686 / 0 (register path)
     - lane window +0.024, capture +2.586, ``scan_out`` +13.39
     - +0.023 slow, +0.089 fast (shift and capture fast +0.079)
     - 2 edges by 2 tracks
     - 0
     - 49.7%
