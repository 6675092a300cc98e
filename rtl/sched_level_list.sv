// One active-list macro with its row packer and read port

module sched_level_list (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            fill_start,
  input  logic [3:0]      append_valid,
  input  logic [3:0][15:0] append_entry,
  input  logic            flush,
  output logic            idle,
  output logic [10:0]     entry_count,
  input  logic            read_enable,
  input  logic [7:0]      read_row,
  output logic [63:0]     read_data
);

  // Entries are packed four to a row in arrival order, entry k of a row in bits 16k+15:16k. Appends arrive
  // in any lanes, so one register stage compacts them. Compacted lane k then belongs in row slot
  // (pending_count + k) mod 4, where it completes the current row or starts the next one, so one rotation
  // serves both the row write and the partial row that stays behind.

  logic [2:0] lane_rank [4];
  logic [3:0][15:0] compact_next;
  logic [2:0] compact_count_next;

  logic compact_busy;
  logic compact_flush;
  logic [2:0] compact_count;
  logic [3:0][15:0] compact_entry;

  logic [1:0] pending_count;
  logic [2:0][15:0] pending_entry;
  logic [7:0] write_row;

  logic [3:0] merged_total;
  logic row_full;
  logic [3:0][1:0] lane_of_slot;
  logic [3:0][15:0] rotated;
  logic [3:0] rotated_valid;
  logic [3:0][15:0] row_data;
  logic write_now;

  // Lane compaction
  always_comb begin
    lane_rank[0] = 3'd0;
    for (int lane = 1; lane < 4; lane++) begin
      lane_rank[lane] = lane_rank[lane - 1] + 3'(append_valid[lane - 1]);
    end
    compact_count_next = lane_rank[3] + 3'(append_valid[3]);
    compact_next = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (append_valid[lane] && lane_rank[lane] == 3'(slot)) begin
          compact_next[slot] = append_entry[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compact_busy <= 1'b0;
      compact_flush <= 1'b0;
      compact_count <= '0;
    end
    else begin
      compact_busy <= (|append_valid) || flush;
      compact_flush <= flush;
      compact_count <= compact_count_next;
    end
  end

  always_ff @(posedge clk) begin
    compact_entry <= compact_next;
  end

  // Merge with the partial row
  always_comb begin
    merged_total = 4'(pending_count) + 4'(compact_count);
    row_full = merged_total >= 4'd4;
    for (int slot = 0; slot < 4; slot++) begin
      lane_of_slot[slot] = 2'(slot) - pending_count;
      rotated[slot] = compact_entry[lane_of_slot[slot]];
      rotated_valid[slot] = {1'b0, lane_of_slot[slot]} < compact_count;
      row_data[slot] = (2'(slot) < pending_count && slot < 3) ? pending_entry[slot] : rotated[slot];
    end
    write_now = compact_busy && (row_full || (compact_flush && pending_count != 2'd0));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_count <= '0;
      write_row <= '0;
      entry_count <= '0;
    end
    else if (fill_start) begin
      pending_count <= '0;
      write_row <= '0;
      entry_count <= '0;
    end
    else if (compact_busy) begin
      entry_count <= entry_count + 11'(compact_count);
      if (write_now) begin
        write_row <= write_row + 1'b1;
      end
      if (compact_flush) begin
        pending_count <= '0;
      end
      else begin
        pending_count <= 2'(merged_total);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (compact_busy && rotated_valid[slot]) begin
        pending_entry[slot] <= rotated[slot];
      end
    end
  end

  assign idle = !compact_busy;

  // List macro
  sram_256x64 #(
    .DEPTH (256)
  ) u_list (
    .clk        (clk),
    .enable     (write_now || read_enable),
    .write      (write_now),
    .address    (write_now ? write_row : read_row),
    .write_data (row_data),
    .read_data  (read_data)
  );

  no_read_during_write: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(write_now && read_enable));
  flush_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) flush |-> append_valid == 4'b0000);
  list_not_overfilled: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) entry_count <= 11'd1024);

endmodule
