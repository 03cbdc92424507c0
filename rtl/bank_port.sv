// Coefficient bank port

module bank_port #(
  parameter int LANES = 4,
  parameter int BANK = 0
) (
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  slot_active,
  input  logic [4:0]            slot_cycle,
  input  logic [5:0]            slot_bin,
  input  logic                  slot_apply,
  input  logic                  hold,

  input  logic                  init_active,
  input  logic [8:0]            init_address,

  // Updated coefficients from the lanes
  input  logic [LANES-1:0]      result_valid,
  input  logic [2*LANES-1:0]   result_bank,
  input  logic [LANES-1:0]      result_tail,
  input  logic [2*LANES-1:0]   result_index,
  input  logic [64*LANES-1:0]  result_data,

  // Macro pins
  output logic                  memory_enable,
  output logic                  memory_write,
  output logic [8:0]            memory_address,
  output logic [63:0]           memory_write_data,
  input  logic [63:0]           memory_read_data,

  output logic [63:0]           read_data
);

  import schedule_pkg::*;

  localparam logic TAIL = bank_tail(3'(LANES), 2'(BANK));

  bank_command_t command;
  logic [1:0]    index;
  logic [5:0]    bin;
  logic          access;
  logic [63:0]   direct_data;
  logic [63:0]   tail_data;
  logic [3:0]    tail_filled;

  // Decode this window's command
  assign command = bank_plan(3'(LANES), 2'(BANK), slot_cycle[4:2]);
  assign index = slot_cycle[1:0];

  always_comb begin
    if (command.tail) begin
      bin = slot_bin - 6'd1;
    end else if (command.next_bin) begin
      bin = slot_bin + 6'd1;
    end else begin
      bin = slot_bin;
    end
  end

  // Skip update work in a slot without an update or with this bank held, and empty tails
  always_comb begin
    access = slot_active && command.access;
    if (command.tail) begin
      access = access && tail_filled[index];
    end else if (command.update) begin
      access = access && slot_apply && !hold;
    end
  end

  // Take the lane result meant for this bank
  always_comb begin
    direct_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] && result_bank[2 * lane +: 2] == 2'(BANK) && !result_tail[lane]) begin
        direct_data = result_data[64 * lane +: 64];
      end
    end
  end

  // Hold the write-backs that trail into the next slot
  if (TAIL) begin : pending
    logic [63:0] held [4];

    always_ff @(posedge clock) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane] && result_bank[2 * lane +: 2] == 2'(BANK) && result_tail[lane]) begin
          held[result_index[2 * lane +: 2]] <= result_data[64 * lane +: 64];
        end
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        tail_filled <= '0;
      end else begin
        if (access && command.tail) begin
          tail_filled[index] <= 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_valid[lane] && result_bank[2 * lane +: 2] == 2'(BANK) && result_tail[lane]) begin
            tail_filled[result_index[2 * lane +: 2]] <= 1'b1;
          end
        end
      end
    end

    assign tail_data = held[index];
  end else begin : direct
    assign tail_filled = '0;
    assign tail_data = '0;
  end

  // Register the macro inputs at the bank
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= init_active || access;
      memory_write <= init_active || (access && command.write);
    end
  end

  always_ff @(posedge clock) begin
    if (init_active) begin
      memory_address <= init_address;
      memory_write_data <= '0;
    end else begin
      memory_address <= {command.partition, bin, index};
      memory_write_data <= command.tail ? tail_data : direct_data;
    end
  end

  // Register the read data with no logic in front
  always_ff @(posedge clock) begin
    read_data <= memory_read_data;
  end

endmodule
