// Error stage

module error_stage #(
  parameter int LANES = 4
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             err_valid,
  input  logic             err_first,
  input  logic [95:0]      err_data,
  output logic             err_ready,

  input  logic             accept_enable,
  input  logic             padding,
  input  logic             block_zero_sent,
  input  logic             init_active,
  input  logic [7:0]       init_address,

  // Slot in progress and the next one
  input  logic             slot_start,
  input  logic             slot_active,
  input  logic [4:0]       slot_cycle,
  input  logic [5:0]       slot_bin,
  input  logic [15:0]      slot_block,
  input  logic             any_slot,
  input  logic [5:0]       expected_bin,
  input  logic [15:0]      next_block,
  input  logic             next_mature,

  output logic             next_present,
  output logic [95:0]      error_samples,

  // Macro pins
  output logic             memory_enable,
  output logic             memory_write,
  output logic [7:0]       memory_address,
  output logic [31:0]      memory_write_data,
  input  logic [31:0]      memory_read_data,

  output logic [15:0]      framing_count,
  output logic [15:0]      late_count
);

  import schedule_pkg::*;

  localparam int WRITE_CYCLE = error_write_cycle(3'(LANES));
  localparam int PRESENCE_CYCLE = error_presence_cycle(3'(LANES));
  localparam int READ_CYCLE = error_read_cycle(3'(LANES));

  // Deadline of error bin k of block m: the slot of bin k-1 of block m+3
  localparam logic [21:0] DEADLINE_OFFSET = 22'd191;

  // Opening of error bin k of block m: the slot of bin k of block m-1, the last
  // slot whose tag compare could take block m for block m-4
  localparam logic [21:0] OPENING_OFFSET = 22'd64;

  logic             discarding;
  logic             started;
  logic [5:0]       bin;
  logic [15:0]      block;
  logic [15:0]      first_block;
  logic [21:0]      last_slot;
  logic             late_next;
  logic             late_first;
  logic             entry_free;
  logic             opened_next;
  logic             opened_first;

  // Deadline and entry judgements of the next cycle, one for each way that the
  // slot and the error position can move
  logic [21:0]      coming_slot;
  logic             coming_any_slot;
  logic [21:0]      next_target;
  logic [21:0]      step_target;
  logic [21:0]      first_target;
  logic [21:0]      first_step_target;
  logic [21:0]      restart_target;
  logic [21:0]      next_opening;
  logic [21:0]      step_opening;
  logic [21:0]      first_opening;
  logic [21:0]      first_step_opening;
  logic [21:0]      restart_opening;
  logic [5:0]       step_bin;
  logic             entry_retired;
  logic             late_next_d;
  logic             late_first_d;
  logic             entry_free_d;
  logic             opened_next_d;
  logic             opened_first_d;

  logic             accept;
  logic             taken;
  logic             late;
  logic             dropped;
  logic             keep;
  logic             framing_event;

  logic [63:0]      entry_valid;
  logic [1:0]       entry_tag [64];

  logic             pending_full;
  logic [5:0]       pending_bin;
  logic [1:0]       pending_tag;
  logic [95:0]      pending_samples;
  logic             write_start;
  logic             writing;
  logic             write_issue;
  logic [1:0]       write_receive;
  logic             read_issue;
  logic [1:0]       read_receive;
  logic [23:0]      read_data;

  // Discard error bins until the estimate of bin 63 of block 0 has left
  assign discarding = !block_zero_sent;

  // Accept while the entry of the expected bin is free and opened
  // Error bins wait while zero bins are inserted, because the inserted slots
  // start at times that the ports do not show. A bin with err_first can start
  // the next error block at any time, so its opening is waited for as well
  // unless entry 0 is busy, which makes that bin a dropped framing event.
  assign err_ready = accept_enable
                  && !init_active
                  && !padding
                  && (discarding || (!pending_full
                                     && entry_free
                                     && opened_next
                                     && (opened_first || entry_valid[0])));
  assign accept = err_valid && err_ready && !discarding;

  // Judge the deadlines a cycle ahead of the accept
  // A bin at position {block, bin} is late once the last slot started has
  // reached {block, bin} + DEADLINE_OFFSET (the sign of the 22-bit difference).
  // The judgement for the next cycle is made now for each way that the state
  // can move: a slot starts or not, and the position stays, steps to the next
  // bin (a taken bin with err_first low) or restarts at bin 1 of first_block
  // (err_first high). The cycle's slot start, taken and err_first only select
  // among the results, so the accept path holds no compare. late_next,
  // late_first and entry_free equal the direct judgements of the same cycle;
  // the testbench asserts it on every cycle.
  function automatic logic reached(input logic [21:0] slot, input logic [21:0] target);
    logic [21:0] margin;
    margin = slot - target;
    return !margin[21];
  endfunction

  function automatic logic entry_free_after(input logic [5:0] index, input logic retired,
                                            input logic written);
    return !((written && pending_bin == index)
          || (entry_valid[index] && !(retired && expected_bin == index)));
  endfunction

  assign first_block = started ? block + 16'd1 : 16'd0;
  assign last_slot = {slot_block, slot_bin};
  assign coming_slot = {next_block, expected_bin};
  assign coming_any_slot = any_slot || slot_start;
  assign step_bin = bin + 6'd1;
  assign next_target = {block, bin} + DEADLINE_OFFSET;
  assign step_target = {block, step_bin} + DEADLINE_OFFSET;
  assign first_target = {first_block, 6'd0} + DEADLINE_OFFSET;
  assign first_step_target = {first_block, 6'd1} + DEADLINE_OFFSET;
  assign restart_target = {16'(first_block + 16'd1), 6'd0} + DEADLINE_OFFSET;
  assign next_opening = {block, bin} - OPENING_OFFSET;
  assign step_opening = {block, step_bin} - OPENING_OFFSET;
  assign first_opening = {first_block, 6'd0} - OPENING_OFFSET;
  assign first_step_opening = {first_block, 6'd1} - OPENING_OFFSET;
  assign restart_opening = {16'(first_block + 16'd1), 6'd0} - OPENING_OFFSET;
  assign entry_retired = slot_start && next_mature && entry_tag[expected_bin] == 2'(next_block - 16'd3);

  // Each compare is made against the slot held and the slot coming; slot_start,
  // taken and err_first, which follow the ports, select last.
  always_comb begin
    if (taken && err_first) begin
      late_next_d = slot_start ? reached(coming_slot, first_step_target) : reached(last_slot, first_step_target);
      late_first_d = slot_start ? reached(coming_slot, restart_target) : reached(last_slot, restart_target);
      entry_free_d = entry_free_after(6'd1, entry_retired, write_start);
      opened_next_d = slot_start ? reached(coming_slot, first_step_opening) : reached(last_slot, first_step_opening);
      opened_first_d = slot_start ? reached(coming_slot, restart_opening) : reached(last_slot, restart_opening);
    end else if (taken) begin
      late_next_d = slot_start ? reached(coming_slot, step_target) : reached(last_slot, step_target);
      late_first_d = slot_start ? reached(coming_slot, first_target) : reached(last_slot, first_target);
      entry_free_d = entry_free_after(step_bin, entry_retired, write_start);
      opened_next_d = slot_start ? reached(coming_slot, step_opening) : reached(last_slot, step_opening);
      opened_first_d = slot_start ? reached(coming_slot, first_opening) : reached(last_slot, first_opening);
    end else begin
      late_next_d = slot_start ? reached(coming_slot, next_target) : reached(last_slot, next_target);
      late_first_d = slot_start ? reached(coming_slot, first_target) : reached(last_slot, first_target);
      entry_free_d = entry_free_after(bin, entry_retired, write_start);
      opened_next_d = slot_start ? reached(coming_slot, next_opening) : reached(last_slot, next_opening);
      opened_first_d = slot_start ? reached(coming_slot, first_opening) : reached(last_slot, first_opening);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late_next <= 1'b0;
      late_first <= 1'b0;
      entry_free <= 1'b1;
      opened_next <= 1'b0;
      opened_first <= 1'b0;
    end else begin
      late_next <= coming_any_slot && late_next_d;
      late_first <= coming_any_slot && late_first_d;
      entry_free <= entry_free_d;
      opened_next <= coming_any_slot && opened_next_d;
      opened_first <= coming_any_slot && opened_first_d;
    end
  end

  assign taken = accept && (err_first || (started && bin != 6'd0));
  assign late = err_first ? late_first : late_next;

  // Drop bin 0 of a block that follows a short one while the old entry waits
  assign dropped = err_first && started && bin != 6'd0 && entry_valid[0];
  assign keep = taken && !late && !dropped;
  assign framing_event = accept && (err_first ? started && bin != 6'd0 : !started || bin == 6'd0);

  // Place the bin in its error block
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      bin <= '0;
      block <= '0;
    end else if (taken) begin
      started <= 1'b1;
      bin <= err_first ? 6'd1 : bin + 6'd1;
      if (err_first) begin
        block <= first_block;
      end
    end
  end

  // Hold an on-time bin until the next slot writes it
  always_ff @(posedge clock) begin
    if (keep) begin
      pending_bin <= err_first ? 6'd0 : bin;
      pending_tag <= err_first ? first_block[1:0] : block[1:0];
      pending_samples <= err_data;
    end
  end

  // Write the pending bin at the start of a slot, once its entry is free
  assign write_start = slot_active
                    && slot_cycle == 5'(WRITE_CYCLE)
                    && pending_full
                    && !entry_valid[pending_bin];
  assign write_issue = write_start || (writing && slot_cycle != 5'(WRITE_CYCLE));
  assign write_receive = 2'(slot_cycle - 5'(WRITE_CYCLE));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_full <= 1'b0;
      writing <= 1'b0;
    end else begin
      if (keep) begin
        pending_full <= 1'b1;
      end else if (writing && write_receive == 2'd3) begin
        pending_full <= 1'b0;
      end
      if (write_start) begin
        writing <= 1'b1;
      end else if (write_receive == 2'd3) begin
        writing <= 1'b0;
      end
    end
  end

  // Mark entries written, and retire them as their slot starts whether used or not
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      if (slot_start && next_mature && entry_tag[expected_bin] == 2'(next_block - 16'd3)) begin
        entry_valid[expected_bin] <= 1'b0;
      end
      if (write_start) begin
        entry_valid[pending_bin] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (write_start) begin
      entry_tag[pending_bin] <= pending_tag;
    end
  end

  // Tell the sequencer whether the next slot has its error bin
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_present <= 1'b0;
    end else if (slot_active && slot_cycle == 5'(PRESENCE_CYCLE)) begin
      next_present <= next_mature
                   && entry_valid[expected_bin]
                   && entry_tag[expected_bin] == 2'(next_block - 16'd3);
    end
  end

  // Fetch the next bin's error words
  assign read_issue = slot_active
                   && 5'(slot_cycle - 5'(READ_CYCLE)) < 5'd4;
  assign read_receive = 2'(slot_cycle - 5'(READ_CYCLE));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= init_active || (slot_active && (write_issue || read_issue));
      memory_write <= init_active || (slot_active && write_issue);
    end
  end

  always_ff @(posedge clock) begin
    if (init_active) begin
      memory_address <= init_address;
      memory_write_data <= '0;
    end else if (write_issue) begin
      memory_address <= {pending_bin, write_receive};
      memory_write_data <= {8'd0, pending_samples[24 * write_receive +: 24]};
    end else begin
      memory_address <= {expected_bin, read_receive};
      memory_write_data <= '0;
    end
  end

  always_ff @(posedge clock) begin
    read_data <= memory_read_data[23:0];
  end

  always_ff @(posedge clock) begin
    for (int receive = 0; receive < 4; receive++) begin
      if (slot_active && slot_cycle == 5'(READ_CYCLE + receive + 3)) begin
        error_samples[24 * receive +: 24] <= read_data;
      end
    end
  end

  // Count framing events and late bins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      framing_count <= '0;
      late_count <= '0;
    end else begin
      if (framing_event && framing_count != 16'hffff) begin
        framing_count <= framing_count + 16'd1;
      end
      if (taken && late && late_count != 16'hffff) begin
        late_count <= late_count + 16'd1;
      end
    end
  end

endmodule
