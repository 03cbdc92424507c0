// Ring snapshot stability check

`timescale 1ns / 1ps

// The ring node copies the snapshot without a synchronizer, one ring cycle after its synchronized
// acknowledge rises. The core end must therefore leave the snapshot alone from then until the handshake
// is idle. A load in that window gives a mixed word only with real delays, which is why this check
// looks inside the design.
module ring_snapshot_check (
  input logic        ring_clock,
  input logic        ring_reset_n,
  input logic [15:0] snapshot,
  input logic        acknowledge_synced,
  input logic        transaction_done,
  input logic        serving_flit,
  input logic [1:0]  flit_kind
);

  localparam logic [1:0] READ_RESPONSE = 2'd2;

  logic   copying;
  logic   releasing;
  logic   in_window;
  longint windows;
  longint changes;
  longint failures;

  // Open the window when the node is about to copy the snapshot into a read response
  assign copying = transaction_done && serving_flit && flit_kind == READ_RESPONSE;
  assign in_window = copying || releasing;

  // Keep it open until the node sees the acknowledge low and goes idle
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      releasing <= 1'b0;
    end else if (copying) begin
      releasing <= 1'b1;
    end else if (!acknowledge_synced) begin
      releasing <= 1'b0;
    end
  end

  initial begin
    windows = 0;
    changes = 0;
    failures = 0;
  end

  always @(posedge ring_clock) begin
    if (ring_reset_n && copying) windows++;
  end

  always @(snapshot) begin
    changes++;
    if (in_window) begin
      failures++;
      $display("BENCH FAIL: ring snapshot changed to 0x%04h at %0t while the ring node copies it (acknowledge synchronized %0b, copy pending %0b)",
               snapshot, $time, acknowledge_synced, copying);
      $error("core end reloaded the snapshot while the ring node takes it");
    end
  end

  final $display("ring snapshot check: %m saw %0d snapshot copies by the node and %0d snapshot changes, %0d of them while the node copies",
                 windows, changes, failures);

endmodule

bind register_ring ring_snapshot_check u_ring_snapshot_check (
  .ring_clock        (ring_clock),
  .ring_reset_n      (ring_reset_n),
  .snapshot          (core_end.snapshot),
  .acknowledge_synced(node.acknowledge_synced),
  .transaction_done  (node.transaction_done),
  .serving_flit      (node.serving_flit),
  .flit_kind         (node.flit[31:30])
);
