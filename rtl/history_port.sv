// Transmit history port

module history_port #(
  parameter int LANES = 4
) (
  input  logic             clock,

  input  logic             reset_n,
  input  logic             slot_active,
  input  logic [4:0]       slot_cycle,
  input  logic [5:0]       slot_bin,
  input  logic [1:0]       slot_block,
  input  logic [5:0]       expected_bin,
  input  logic [1:0]       next_block,
  input  logic [95:0]      transmit_samples,

  input  logic             init_active,
  input  logic [7:0]       init_address,

  // Read samples for the gains, and X(n-1) of the next bin for partition 1
  output logic [95:0]      history_samples,
  output logic [95:0]      partition_samples,

  // Macro pins, antennas 0-1 and 2-3
  output logic             memory_enable,
  output logic             memory_write,
  output logic [7:0]       memory_address,
  output logic [1:0][47:0] memory_write_data,
  input  logic [1:0][47:0] memory_read_data
);

  import schedule_pkg::*;

  localparam int WRITE_CYCLE = history_write_cycle(3'(LANES));
  localparam int GAIN_0_CYCLE = history_gain_0_cycle(3'(LANES));
  localparam int GAIN_1_CYCLE = history_gain_1_cycle(3'(LANES));
  localparam int PARTITION_CYCLE = history_partition_cycle(3'(LANES));

  logic       write_issue;
  logic       read_issue;
  logic [1:0] read_block;

  // Write X(n,k) and read the next bin's X(n'-3), X(n'-4) and X(n'-1)
  always_comb begin
    write_issue = slot_active && slot_cycle == 5'(WRITE_CYCLE);
    read_issue = slot_active;
    case (slot_cycle)
      5'(GAIN_0_CYCLE): read_block = next_block - 2'd3;
      5'(GAIN_1_CYCLE): read_block = next_block;
      5'(PARTITION_CYCLE): read_block = next_block - 2'd1;
      default: begin
        read_block = '0;
        read_issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= init_active || write_issue || read_issue;
      memory_write <= init_active || write_issue;
    end
  end

  always_ff @(posedge clock) begin
    if (init_active) begin
      memory_address <= init_address;
      memory_write_data <= '0;
    end else if (write_issue) begin
      memory_address <= {slot_block, slot_bin};
      memory_write_data <= transmit_samples;
    end else begin
      memory_address <= {read_block, expected_bin};
      memory_write_data <= '0;
    end
  end

  // Register the read data with no logic in front
  always_ff @(posedge clock) begin
    history_samples <= memory_read_data;
  end

  // Keep X(n'-1) for the partition 1 products
  always_ff @(posedge clock) begin
    if (slot_active && slot_cycle == 5'(PARTITION_CYCLE + 3)) begin
      partition_samples <= history_samples;
    end
  end

endmodule
