// Scan shift driver

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 100;
  localparam real SCAN_HALF_NS = 20.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic tx_ready;
  logic err_ready;
  logic est_valid;
  logic est_first;
  logic [127:0] est_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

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
    .tx_valid(1'b0),
    .tx_first(1'b0),
    .tx_data(96'd0),
    .tx_ready(tx_ready),
    .err_valid(1'b0),
    .err_first(1'b0),
    .err_data(96'd0),
    .err_ready(err_ready),
    .est_valid(est_valid),
    .est_first(est_first),
    .est_data(est_data),
    .est_ready(1'b0),
    .mute(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(1'b0)
  );

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  bit pattern [];
  int cycles;
  int failures;

  // Read the chain table that the trace wrote
  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan-shift: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "scan-shift: cannot open %s", path);
    while ($fscanf(handle, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) $fatal(1, "scan-shift: bad line for chain %0d in %s", chain, path);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      listed[chain] = 1'b1;
    end
    $fclose(handle);
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) $fatal(1, "scan-shift: chain %0d missing from %s", index, path);
    end
  endtask

  // Fill each chain's pattern from its own shift register
  task automatic make_patterns();
    int longest;
    logic [31:0] state;
    longest = 0;
    for (int index = 0; index < CHAINS; index++) longest = length[index] > longest ? length[index] : longest;
    cycles = longest + EXTRA_CYCLES;
    pattern = new[CHAINS * (cycles + 1)];
    for (int index = 0; index < CHAINS; index++) begin
      state = 32'h1234_5677 + 32'h0101_0101 * index;
      for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[index * (cycles + 1) + bit_index] = state[0];
      end
    end
  endtask

  initial begin
    read_chains();
    make_patterns();
    $display("scan-shift: shifting %0d cycles of scan_clk with test_mode and scan_en high", cycles);
    for (int index = 0; index < CHAINS; index++) scan_in[index] = pattern[index * (cycles + 1)];

    // Shift, then compare each scan_out with the bit that entered its chain length edges before
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (edge_index >= length[index] - 1) begin
          checked[index]++;
          if (scan_out[index] !== (pattern[index * (cycles + 1) + edge_index - length[index] + 1] ^ inverted[index])) begin
            wrong[index]++;
            if (wrong[index] <= 3)
              $display("scan-shift: chain %0d gave %b at edge %0d", index, scan_out[index], edge_index);
          end
        end
        scan_in[index] = pattern[index * (cycles + 1) + edge_index + 1];
      end
      if (edge_index % 200 == 199) $display("scan-shift: %0d edges shifted", edge_index + 1);
    end

    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan-shift: chain %0d, length %0d, %0d bits checked, %0d wrong", index, length[index], checked[index], wrong[index]);
      if (wrong[index] > 0 || checked[index] < EXTRA_CYCLES) failures++;
    end
    if (failures == 0) $display("scan-shift: PASS, %0d chains shift their exact lengths", CHAINS);
    else $display("scan-shift: FAIL, %0d of %0d chains do not shift their traced lengths", failures, CHAINS);
    $finish;
  end

endmodule
