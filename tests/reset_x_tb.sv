// Four-state reset driver

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 4.34;
  localparam real RING_HALF_NS = 25.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 1500;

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

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int core_cycles = 0;
  bit tx_ready_seen = 1'b0;

  // Report one unknown output
  function automatic void judge(string name, logic [7:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $display("reset-x: %s is %0b at %0t ps", name, value, $time);
    end
  endfunction

  // Sample the core outputs between edges
  always @(negedge core_clk) begin
    if (checking) begin
      judge("tx_ready", tx_ready);
      judge("err_ready", err_ready);
      judge("est_valid", est_valid);
      judge("est_first", est_first);
      judge("scan_out", scan_out);
      if (tx_ready === 1'b1) tx_ready_seen = 1'b1;
    end
  end

  // Sample the ring outputs between edges
  always @(negedge ring_clk) begin
    if (checking) begin
      judge("ring_in_ready", ring_in_ready);
      judge("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    $display("reset-x: asserting core_rst_n and ring_rst_n");
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Judge from the first edge after the asynchronous assertion
    #1;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    repeat (2) @(posedge ring_clk);

    $display("reset-x: releasing both resets at %0t ps", $time);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    for (core_cycles = 0; core_cycles < RUN_CYCLES; core_cycles++) begin
      @(posedge core_clk);
      if (core_cycles % 500 == 499) $display("reset-x: %0d cycles after release, %0d unknown samples", core_cycles + 1, unknown);
    end

    if (tx_ready_seen) $display("reset-x: tx_ready rose within %0d cycles of release", RUN_CYCLES);
    else $display("reset-x: tx_ready stayed low for %0d cycles after release", RUN_CYCLES);
    if (unknown == 0 && samples > 0) begin
      $display("reset-x: PASS, 0 unknown of %0d samples of the control outputs", samples);
    end else begin
      $display("reset-x: FAIL, %0d unknown of %0d samples of the control outputs", unknown, samples);
    end
    $finish;
  end

endmodule
