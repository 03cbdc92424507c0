// Clock gate test-enable bench

`timescale 1ns / 1ps

// Open every gate with scan_en, then test_mode, while the block is muted
// The design's own bench must hold both low, since its gate-level runs see scan flip-flops. Gates are
// watched through a probe on the kit's gate cell, which the RTL and a flattened netlist both contain.
package gate_scan_pkg;

  localparam int MAX_GATES = 16;

  int gates = 0;
  int clock_edges[MAX_GATES];
  int gated_edges[MAX_GATES];
  int enabled_edges[MAX_GATES];
  string gate_names[MAX_GATES];

  bit input_probe = 1'b0;
  int input_edges = 0;
  int input_takes = 0;
  int input_holds = 0;
  logic tx_first_now = 1'b0;

  function automatic int add_gate(string name);
    gate_names[gates] = name;
    gates++;
    return gates - 1;
  endfunction

  function automatic void clear();
    for (int g = 0; g < MAX_GATES; g++) begin
      clock_edges[g] = 0;
      gated_edges[g] = 0;
      enabled_edges[g] = 0;
    end
    input_edges = 0;
    input_takes = 0;
    input_holds = 0;
  endfunction

endpackage

// Count the clock pulses that reach a gate, those that pass it, and those that found its enable high
module gate_cell_probe (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);
  int id;
  initial id = gate_scan_pkg::add_gate($sformatf("%m"));
  always @(posedge CLK) begin
    gate_scan_pkg::clock_edges[id]++;
    if (GATE) gate_scan_pkg::enabled_edges[id]++;
  end
  always @(posedge GCLK) gate_scan_pkg::gated_edges[id]++;
endmodule

bind sg13g2_slgcp_1 gate_cell_probe u_gate_cell_probe (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

// Count the input stage's clock edges, and whether offered_first took tx_first at each
module input_stage_probe (
  input logic clock,
  input logic tx_first,
  input logic offered_first
);
  logic want;
  initial gate_scan_pkg::input_probe = 1'b1;
  always @(posedge clock) begin
    gate_scan_pkg::input_edges++;
    want = tx_first;
    #1;
    if (offered_first === want) gate_scan_pkg::input_takes++;
  end
endmodule

bind input_stage input_stage_probe u_input_stage_probe (.clock(clock), .tx_first(tx_first), .offered_first(offered_first));

module tralee_ics_gate_tb;

  import gate_scan_pkg::*;

  localparam real CORE_HALF_NS = 4.34;
  localparam real RING_HALF_NS = 25.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int PHASE_CYCLES = 24;
  localparam int MUTE_GATES = 7;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic tx_valid = 1'b0;
  logic tx_first = 1'b0;
  logic [95:0] tx_data = '0;
  logic tx_ready;
  logic err_valid = 1'b0;
  logic err_first = 1'b0;
  logic [95:0] err_data = '0;
  logic err_ready;
  logic est_valid;
  logic est_first;
  logic [127:0] est_data;
  logic est_ready = 1'b1;
  logic mute = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic ring_out_ready = 1'b1;

  tralee_ics dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_valid(tx_valid),
    .tx_first(tx_first),
    .tx_data(tx_data),
    .tx_ready(tx_ready),
    .err_valid(err_valid),
    .err_first(err_first),
    .err_data(err_data),
    .err_ready(err_ready),
    .est_valid(est_valid),
    .est_first(est_first),
    .est_data(est_data),
    .est_ready(est_ready),
    .mute(mute),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready)
  );

  int errors = 0;
  string first_error = "";
  string phase_name = "reset";

  function automatic void report(string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("ERROR gate at %0t: %s: %s", $time, phase_name, text);
  endfunction

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  initial begin
    #2000000;
    $display("BENCH FAIL: gate: watchdog");
    $finish;
  end

  // Give the input stage a new tx_first on most cycles, with no bin offered, and count what each gate passes
  task automatic run_phase(string name, bit expect_open, bit on_scan_clock);
    int source_edges;
    phase_name = name;
    if (on_scan_clock) @(negedge scan_clk);
    else @(negedge core_clk);
    clear();
    source_edges = 0;
    for (int c = 0; c < PHASE_CYCLES; c++) begin
      tx_first = (c % 3) != 1;
      if (on_scan_clock) @(negedge scan_clk);
      else @(negedge core_clk);
      source_edges++;
      if (tx_ready || err_ready) report("tx_ready or err_ready high while muted");
    end
    for (int g = 0; g < gates; g++) begin
      if (clock_edges[g] != source_edges)
        report($sformatf("%s saw %0d clock edges in %0d cycles", gate_names[g], clock_edges[g], source_edges));
      if (enabled_edges[g] != 0)
        report($sformatf("%s had its enable high on %0d edges while muted", gate_names[g], enabled_edges[g]));
      if (expect_open && gated_edges[g] != clock_edges[g])
        report($sformatf("%s passed %0d of %0d clock edges", gate_names[g], gated_edges[g], clock_edges[g]));
      if (!expect_open && gated_edges[g] != 0)
        report($sformatf("%s passed %0d clock edges while shut", gate_names[g], gated_edges[g]));
    end
    if (input_probe) begin
      if (expect_open && (input_edges != source_edges || input_takes != input_edges))
        report($sformatf("the input stage took its D on %0d of %0d edges in %0d cycles", input_takes, input_edges,
                         source_edges));
      if (!expect_open && input_edges != 0) report($sformatf("the input stage was clocked %0d times", input_edges));
    end
    $display("gate: %s: %0d gates, %0d cycles, gate 0 passed %0d edges, the input stage took its D on %0d", name,
             gates, source_edges, gated_edges[0], input_takes);
  endtask

  initial begin
    $display("gate: scan_en and test_mode open every mute gate");

    // Reset both domains, then let the core zero its memories
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    repeat (1100) @(posedge core_clk);
    if (gates != MUTE_GATES) report($sformatf("%0d gate cells found, %0d mute gates planned", gates, MUTE_GATES));

    // Running, every gate opens with its enable
    phase_name = "running";
    clear();
    repeat (10) @(posedge core_clk);
    for (int g = 0; g < gates; g++)
      if (enabled_edges[g] == 0 || gated_edges[g] != clock_edges[g])
        report($sformatf("%s passed %0d of %0d edges while running", gate_names[g], gated_edges[g], clock_edges[g]));

    // Mute: with nothing in flight every enable falls and every gate shuts
    @(negedge core_clk);
    mute = 1'b1;
    repeat (40) @(posedge core_clk);
    run_phase("muted", 1'b0, 1'b0);

    // scan_en alone opens every gate
    @(negedge core_clk);
    scan_en = 1'b1;
    repeat (2) @(posedge core_clk);
    run_phase("scan_en", 1'b1, 1'b0);
    @(negedge core_clk);
    scan_en = 1'b0;
    repeat (2) @(posedge core_clk);
    run_phase("muted after scan_en", 1'b0, 1'b0);

    // test_mode alone opens every gate, on scan_clk; the reset synchronizers are then bypassed
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (2) @(posedge scan_clk);
    run_phase("test_mode", 1'b1, 1'b1);
    @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (2) @(posedge scan_clk);
    run_phase("test_mode and scan_en", 1'b1, 1'b1);
    @(negedge scan_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(posedge core_clk);
    run_phase("muted after test_mode", 1'b0, 1'b0);

    // Unmute: the gates open with their enables again
    @(negedge core_clk);
    mute = 1'b0;
    repeat (10) @(posedge core_clk);
    phase_name = "unmuted";
    clear();
    repeat (10) @(posedge core_clk);
    for (int g = 0; g < gates; g++)
      if (enabled_edges[g] == 0 || gated_edges[g] != clock_edges[g])
        report($sformatf("%s passed %0d of %0d edges after mute", gate_names[g], gated_edges[g], clock_edges[g]));

    if (errors > 0) $display("BENCH FAIL: gate: %0d errors, first: %s", errors, first_error);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
