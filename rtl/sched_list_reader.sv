// Reads one pass over an active list as a stream of entries

module sched_list_reader (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [10:0] count,
  input  logic [9:0]  start_position,
  input  logic        halt,
  output logic        read_enable,
  output logic [7:0]  read_row,
  input  logic [63:0] read_data,
  output logic        entry_valid,
  output logic [15:0] entry,
  input  logic        entry_pop,
  output logic        exhausted
);

  // A pass visits count entries from start_position on and wraps at count, so it reads two segments: from
  // start_position to the end of the list, then from 0 to start_position. Rows are read ahead into two row
  // slots so that one entry can leave every cycle, a partial first or last row included.

  logic active;
  logic [9:0] position;
  logic [10:0] segment_left;
  logic [9:0] second_segment;

  logic [2:0] to_row_end;
  logic [2:0] take;
  logic segment_end;

  logic inflight;
  logic [1:0] inflight_first;
  logic [1:0] inflight_last;

  logic [1:0][63:0] slot_data;
  logic [1:0][1:0] slot_word;
  logic [1:0][1:0] slot_last;
  logic head_slot;
  logic tail_slot;
  logic [1:0] slot_count;

  logic slot_push;
  logic slot_pop;

  // Next row to read
  always_comb begin
    to_row_end = 3'd4 - 3'(position[1:0]);
    segment_end = segment_left <= 11'(to_row_end);
    take = segment_end ? 3'(segment_left) : to_row_end;
    read_enable = active && (2'(inflight) + slot_count) < 2'd2;
    read_row = position[9:2];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || halt) begin
      active <= 1'b0;
      inflight <= 1'b0;
    end
    else if (start) begin
      active <= count != '0;
      inflight <= 1'b0;
    end
    else begin
      inflight <= read_enable;
      if (read_enable && segment_end && second_segment == '0) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= start_position;
      segment_left <= count - 11'(start_position);
      second_segment <= start_position;
    end
    else if (read_enable) begin
      inflight_first <= position[1:0];
      inflight_last <= 2'(position[1:0] + 2'(take - 3'd1));
      if (segment_end) begin
        position <= '0;
        segment_left <= 11'(second_segment);
        second_segment <= '0;
      end
      else begin
        position <= position + 10'(take);
        segment_left <= segment_left - 11'(take);
      end
    end
  end

  // Row slots
  assign slot_push = inflight;
  assign entry_valid = slot_count != 2'd0;
  assign entry = slot_data[head_slot][16 * slot_word[head_slot] +: 16];
  assign slot_pop = entry_pop && slot_word[head_slot] == slot_last[head_slot];

  always_ff @(posedge clk) begin
    if (!reset_n || halt || start) begin
      slot_count <= '0;
      head_slot <= 1'b0;
    end
    else begin
      slot_count <= slot_count + 2'(slot_push) - 2'(slot_pop);
      if (slot_pop) begin
        head_slot <= !head_slot;
      end
    end
  end

  // A row arrives with at most one slot taken, so it goes into the slot after the head
  assign tail_slot = head_slot ^ slot_count[0];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_push && 1'(slot) == tail_slot) begin
        slot_data[slot] <= read_data;
        slot_word[slot] <= inflight_first;
        slot_last[slot] <= inflight_last;
      end
      else if (entry_pop && 1'(slot) == head_slot) begin
        slot_word[slot] <= slot_word[slot] + 1'b1;
      end
    end
  end

  assign exhausted = !active && !inflight && slot_count == 2'd0;

  push_has_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) slot_push |-> slot_count != 2'd2);
  pop_has_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) entry_pop |-> entry_valid);

endmodule
