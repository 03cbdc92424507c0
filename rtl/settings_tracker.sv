// Settings tracker

module settings_tracker (
  input  logic clock,
  input  logic reset_n,
  input  logic settings_strobe,
  input  logic settings_apply,
  output logic settings_pending,
  output logic settings_seen
);

  logic waiting;

  // Note captured settings on the free branch, so a strobe while muted is kept
  // The ring's core end holds the values until the next strobe, and the
  // sequencer copies them when it applies them.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      settings_seen <= 1'b0;
    end else begin
      waiting <= settings_pending && !settings_apply;
      settings_seen <= settings_seen || settings_strobe;
    end
  end

  assign settings_pending = waiting || settings_strobe;

endmodule
