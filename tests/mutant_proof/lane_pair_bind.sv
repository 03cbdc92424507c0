// Lane pairing check in the block

bind tralee_ics lane_pair_check #(
  .LANES(LANES)
) u_lane_pair_check (
  .estimate_valid  (estimate_valid),
  .estimate_receive(estimate_receive)
);
