// Normalization pipeline depths

package normalization_pkg;

  localparam int POWER_LATENCY = 3;
  localparam int STEP_LATENCY = 7;
  localparam int GAIN_LATENCY = 1;

endpackage
