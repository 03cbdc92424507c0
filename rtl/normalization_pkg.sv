// Normalization pipeline depths

package normalization_pkg;

  localparam int POWER_LATENCY = 4;
  localparam int STEP_LATENCY = 9;
  localparam int GAIN_LATENCY = 2;

endpackage
