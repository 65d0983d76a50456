`timescale 1ns/1ps

package rule_report;

  task automatic violation(input string path, input string rule, input string text);
    $display("BENCH FAIL %s: %s in %s at %0.3f ns", rule, text, path, $realtime);
    $error("%s: %s in %s", rule, text, path);
    $finish;
  endtask

endpackage

module clock_gate_rules (
  input wire clock,
  input wire enable,
  input wire gated_clock
);

  localparam int DOMAIN_UNKNOWN = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_BUS = 2;

  // last edges of the bench clocks and resets
  realtime core_rise = -1.0;
  realtime core_fall = 0.0;
  realtime bus_rise = -1.0;
  realtime bus_fall = 0.0;
  realtime core_reset_fall = -1.0;
  realtime core_reset_rise = 0.0;
  realtime bus_reset_fall = -1.0;
  realtime bus_reset_rise = 0.0;

  always @(posedge sls_engine_tb.clk_core) core_rise = $realtime;
  always @(negedge sls_engine_tb.clk_core) core_fall = $realtime;
  always @(posedge sls_engine_tb.hclk) bus_rise = $realtime;
  always @(negedge sls_engine_tb.hclk) bus_fall = $realtime;
  always @(negedge sls_engine_tb.rst_core_n) core_reset_fall = $realtime;
  always @(posedge sls_engine_tb.rst_core_n) core_reset_rise = $realtime;
  always @(negedge sls_engine_tb.hresetn) bus_reset_fall = $realtime;
  always @(posedge sls_engine_tb.hresetn) bus_reset_rise = $realtime;

  // An edge in this time step may not be recorded yet, so a high clock whose
  // last recorded edge is a fall has risen now.
  function automatic bit rose_now(input logic level, input realtime rise, input realtime fall);
    return level && (rise == $realtime || fall > rise);
  endfunction

  // A reset asserted in this time step does not count, because it races the clock edge.
  function automatic bit held_low(input logic level, input realtime fall, input realtime rise);
    return !level && fall > rise && fall < $realtime;
  endfunction

  string path;

  initial path = $sformatf("%m");

  // enable as the cell latches it while the clock is low
  logic latched_enable;

  always_latch begin
    if (!clock) latched_enable = enable;
  end

  int domain = DOMAIN_UNKNOWN;

  // The main bench ties scan_en low, so every gated edge needs the latched enable.
  always @(posedge gated_clock) begin
    bit core_now;
    bit bus_now;

    if (!latched_enable) rule_report::violation(path, "clock gating", "gated clock rose with its enable low");

    core_now = rose_now(sls_engine_tb.clk_core, core_rise, core_fall);
    bus_now = rose_now(sls_engine_tb.hclk, bus_rise, bus_fall);
    if (domain == DOMAIN_UNKNOWN && core_now != bus_now) domain = core_now ? DOMAIN_CORE : DOMAIN_BUS;

    if (domain == DOMAIN_CORE && held_low(sls_engine_tb.rst_core_n, core_reset_fall, core_reset_rise))
      rule_report::violation(path, "reset", "clk_core gate opened while rst_core_n is asserted");
    if (domain == DOMAIN_BUS && held_low(sls_engine_tb.hresetn, bus_reset_fall, bus_reset_rise))
      rule_report::violation(path, "reset", "hclk gate opened while hresetn is asserted");
  end

endmodule

module sram_port_rules (
  input wire clock,
  input wire memory_enable,
  input wire write_enable,
  input wire read_enable
);

  string path;

  initial path = $sformatf("%m");

  // The write ports of the clause-state, list and break banks hold their write
  // enable high and choose the cycle by the memory enable alone, which the macro
  // allows, so a write enable without the memory enable is not checked.
  always @(posedge clock) begin
    if (read_enable && !memory_enable) rule_report::violation(path, "SRAM enables", "read enable without memory enable");
    if (read_enable && write_enable) rule_report::violation(path, "SRAM enables", "read enable with write enable");
    if (sls_engine_tb.scan_mode && (memory_enable || write_enable || read_enable))
      rule_report::violation(path, "SRAM enables", "enable asserted in scan_mode");
  end

endmodule

// clock gates
bind sg13g2_slgcp_1 clock_gate_rules u_rules (
  .clock       (CLK),
  .enable      (GATE),
  .gated_clock (GCLK)
);

// single-port macros
bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_port_rules u_port_a_rules (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_port_rules u_port_a_rules (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

// two-port macros
bind RM_IHPSG13_2P_1024x32_c2_bm_bist sram_port_rules u_port_a_rules (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_2P_1024x32_c2_bm_bist sram_port_rules u_port_b_rules (
  .clock         (B_CLK),
  .memory_enable (B_MEN),
  .write_enable  (B_WEN),
  .read_enable   (B_REN)
);

bind RM_IHPSG13_2P_256x16_c2_bm_bist sram_port_rules u_port_a_rules (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_2P_256x16_c2_bm_bist sram_port_rules u_port_b_rules (
  .clock         (B_CLK),
  .memory_enable (B_MEN),
  .write_enable  (B_WEN),
  .read_enable   (B_REN)
);
