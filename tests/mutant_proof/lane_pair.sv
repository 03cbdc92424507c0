// Lane pairing at three lanes

package lane_pair_pkg;

  // Lane 1 finishes bank 1's partition 0 sum whenever lane 0 finishes bank 0's
  function automatic logic lanes_paired(logic [2:0] estimate_valid, logic [5:0] estimate_receive);
    return !estimate_valid[0] || (estimate_valid[1] && estimate_receive[3:2] == 2'd1);
  endfunction

endpackage

module lane_pair_check #(
  parameter int LANES = 3
) (
  input logic [LANES-1:0]   estimate_valid,
  input logic [2*LANES-1:0] estimate_receive
);

  // Hold the check to the three-lane build it was proved at
  if (LANES != 3) begin : other_schedule
    $error("lane_pair_check holds the three-lane schedule only");
  end

  always_comb begin
    assert (lane_pair_pkg::lanes_paired(estimate_valid, estimate_receive));
  end

endmodule
