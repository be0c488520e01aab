// Crossing and clock-gate rules, checked inside the design

// Publish spacing of the held-word senders
module crossing_checks (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic core_clk,
  input logic core_rst_n,
  input logic config_publish,
  input logic status_publish
);

  // A publish loads the held word on the next edge, so a publish in the
  // following cycle would change the word while its toggle is still crossing.
  config_publish_spaced: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
      config_publish |=> !config_publish)
    else begin
      $display("BENCH FAIL: configuration published in two successive ring_clk cycles (time %0t)", $realtime);
      $error("configuration published in two successive ring_clk cycles");
    end

  status_publish_spaced: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      status_publish |=> !status_publish)
    else begin
      $display("BENCH FAIL: status published in two successive core_clk cycles (time %0t)", $realtime);
      $error("status published in two successive core_clk cycles");
    end

endmodule

// Test enable of a clock gate
module clock_gate_checks (
  input logic clock,
  input logic test_enable,
  input logic scan_en
);

  test_enable_is_scan_en: assert property (@(posedge clock) test_enable == scan_en)
    else begin
      $display("BENCH FAIL: %m: SCE is %0d while scan_en is %0d (time %0t)", test_enable, scan_en, $realtime);
      $error("clock gate test enable differs from scan_en");
    end

endmodule

bind ring_node crossing_checks u_crossing_checks (
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .config_publish (config_publish),
  .status_publish (status_publish)
);

// The mutants check simulates the design flattened with its nets renamed, and
// only kit cells and macros keep their instances there. The gate check
// therefore sits on the kit cell and takes scan_en from the design's port.
bind sg13g2_slgcp_1 clock_gate_checks u_clock_gate_checks (
  .clock       (CLK),
  .test_enable (SCE),
  .scan_en     (otfs_demod_tb.dut.scan_en)
);
