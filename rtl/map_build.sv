// The final pass hands us every Alloc-ID's frame grant in index order. Each non-zero grant reads its
// ONU's burst profile, is placed in the frame by a one-cycle loop on the running time, gets its HEC in
// a stage of its own and is written to the buffer of the map number's low bit. A finished map streams
// from its buffer through two skid entries behind the pin registers, so map_ready steers only those.

module map_build #(
  parameter int FRAME_START_DELAY = 2
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      frame_start,
  input  logic                      final_start,
  input  logic [2:0]                final_map_number,
  input  logic [15:0]               final_frame_length,
  input  logic                      final_valid,
  input  logic [9:0]                final_index,
  input  flexen_pkg::final_result_t final_result,
  input  logic                      final_done,
  output logic [1:0]                buffer_busy,
  input  logic [13:0]               alloc_base,

  input  logic                      lookup_valid,
  input  logic [7:0]                lookup_onu,
  output logic                      lookup_ready,
  output logic [11:0]               lookup_overhead,

  input  logic                      profile_access_valid,
  input  logic                      profile_access_write,
  input  logic [7:0]                profile_access_index,
  input  logic [31:0]               profile_access_write_data,
  output logic                      profile_access_done,
  output logic [31:0]               profile_access_read_data,

  output logic                      map_valid,
  output logic [63:0]               map_data,
  output logic                      map_sof,
  output logic                      map_eof,
  output logic [2:0]                map_number,
  input  logic                      map_ready,

  output logic [31:0]               map_cycles,
  output logic [31:0]               map_structures,
  output logic [31:0]               map_overrun_count,
  output logic                      map_overrun_flag,
  input  logic                      map_overrun_clear
);

  import flexen_pkg::*;

  // Final pass stage 1
  logic        s1_valid;
  logic        s1_done;
  logic [9:0]  s1_index;
  logic [15:0] s1_grant;
  logic [7:0]  s1_onu;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_done <= 1'b0;
    end
    else begin
      s1_valid <= final_valid && (final_result.frame_grant != 16'd0);
      s1_done <= final_done;
    end
  end

  // Datapath registers load only while their stage takes a structure or an access, so each group runs on a
  // clock gated with that condition. Nothing reads them without the stage's valid bit.
  logic s1_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_index <= final_index;
    s1_grant <= final_result.frame_grant;
    s1_onu <= final_result.onu;
  end

  // Profile access from the configuration bridge
  logic        access_start;
  logic        access_request_last;
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_index;
  logic [31:0] access_write_data;
  logic        access_go;
  logic        access_go_last;
  logic        access_read_last;
  logic [31:0] profile_read_data;

  // A request starts on a rising edge of profile_access_valid, so the bridge may pulse it or hold it
  assign access_start = profile_access_valid && !access_request_last;
  assign access_go = access_pending && !s1_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_request_last <= 1'b0;
      access_pending <= 1'b0;
      access_go_last <= 1'b0;
      access_read_last <= 1'b0;
      profile_access_done <= 1'b0;
    end
    else begin
      access_request_last <= profile_access_valid;
      if (access_start) begin
        access_pending <= 1'b1;
      end
      else if (access_go) begin
        access_pending <= 1'b0;
      end
      access_go_last <= access_go;
      access_read_last <= access_go && !access_write;
      profile_access_done <= access_go_last;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= profile_access_write;
    end
  end

  logic access_clk;
  logic reply_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_index <= profile_access_index;
    access_write_data <= profile_access_write_data;
  end

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (access_read_last),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    profile_access_read_data <= profile_read_data;
  end

  // Profile memory: final pass first, then the bridge, then the scheduler's lookup
  logic       profile_enable;
  logic       profile_write;
  logic [7:0] profile_address;

  assign profile_enable = s1_valid || access_pending || lookup_valid;
  assign profile_write = !s1_valid && access_pending && access_write;
  assign profile_address = s1_valid ? s1_onu : (access_pending ? access_index : lookup_onu);
  assign lookup_ready = !s1_valid && !access_pending;
  assign lookup_overhead = profile_read_data[11:0];

  sram_256x32 #(
    .DEPTH (256)
  ) u_profile (
    .clk        (clk),
    .enable     (profile_enable),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (access_write_data),
    .read_data  (profile_read_data)
  );

  // Final pass stage 2
  logic         s2_valid;
  logic         s2_done;
  logic [13:0]  s2_alloc_id;
  logic [15:0]  s2_grant;
  logic [7:0]   s2_onu;
  profile_row_t s2_profile;

  assign s2_profile = profile_row_t'(profile_read_data);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_done <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      s2_done <= s1_done;
    end
  end

  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_alloc_id <= 14'(s1_index) + alloc_base;
    s2_grant <= s1_grant;
    s2_onu <= s1_onu;
  end

  // Final pass stage 3
  logic        s3_valid;
  logic        s3_done;
  logic [13:0] s3_alloc_id;
  logic [15:0] s3_grant;
  logic [7:0]  s3_onu;
  logic [11:0] s3_overhead;
  logic [16:0] s3_burst_increment;
  logic        s3_fwi;
  logic        s3_ploam;
  logic [1:0]  s3_profile;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_done <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
      s3_done <= s2_done;
    end
  end

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // The burst increment is added here, off the running-time loop
  always_ff @(posedge s3_clk) begin
    s3_alloc_id <= s2_alloc_id;
    s3_grant <= s2_grant;
    s3_onu <= s2_onu;
    s3_overhead <= s2_profile.overhead;
    s3_burst_increment <= 17'(s2_grant) + 17'(s2_profile.overhead);
    s3_fwi <= s2_profile.fwi;
    s3_ploam <= s2_profile.ploam;
    s3_profile <= s2_profile.profile;
  end

  // Placement in the frame
  logic        build_buffer;
  logic [15:0] running_time;
  logic [15:0] remaining_time;
  logic [9:0]  structure_count;
  logic [7:0]  last_onu;
  logic        burst_start;
  logic [16:0] increment;
  logic [17:0] slack;
  logic        overrun;
  logic        keep;
  logic [15:0] start_time;
  logic [15:0] end_time;

  // A structure left out leaves no trace, so the next one compares with the last structure kept
  assign burst_start = (structure_count == 10'd0) || (s3_onu != last_onu);
  assign increment = burst_start ? s3_burst_increment : {1'b0, s3_grant};
  assign slack = {2'b00, remaining_time} - {1'b0, increment};
  assign overrun = slack[17:16] != 2'b00;
  assign keep = s3_valid && !overrun;
  assign start_time = running_time + (burst_start ? {4'd0, s3_overhead} : 16'd0);
  assign end_time = running_time + increment[15:0];

  always_ff @(posedge clk) begin
    if (final_start) begin
      build_buffer <= final_map_number[0];
      structure_count <= 10'd0;
    end
    else if (keep) begin
      structure_count <= structure_count + 10'd1;
    end
  end

  // The running time and stage 4 share a gate, opened by the structure in stage 3 or a new map
  logic place_load;
  logic place_clk;

  assign place_load = s3_valid || final_start;

  clock_gate u_place_gate (
    .clk         (clk),
    .enable      (place_load),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    if (final_start) begin
      running_time <= 16'd0;
      remaining_time <= final_frame_length;
    end
    else if (keep) begin
      running_time <= end_time;
      remaining_time <= slack[15:0];
      last_onu <= s3_onu;
    end
  end

  // Final pass stage 4: HEC, buffer write
  logic        s4_valid;
  logic        s4_done;
  logic [50:0] s4_header;
  logic [8:0]  s4_slot;
  logic [12:0] s4_hec;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_done <= 1'b0;
    end
    else begin
      s4_valid <= keep;
      s4_done <= s3_done;
    end
  end

  always_ff @(posedge place_clk) begin
    s4_header <= {s3_alloc_id, 1'b1, burst_start && s3_ploam, start_time, s3_grant,
                  burst_start && s3_fwi, s3_profile};
    s4_slot <= structure_count[8:0];
  end

  map_hec u_hec (
    .header (s4_header),
    .hec    (s4_hec)
  );

  // Stream reads
  logic [1:0]  map_pending;
  logic [9:0]  buffer_structures [2];
  logic [2:0]  buffer_number [2];
  logic [31:0] buffer_cycles [2];
  logic        streaming;
  logic        stream_start;
  logic        start_buffer;
  logic        stream_buffer;
  logic [9:0]  read_pointer;
  logic [9:0]  read_next;
  logic        read_issue;
  logic [1:0]  outstanding;
  logic        map_pop;
  logic        last_accepted;

  // At most three structures between the read and the pins, which the pin register and two skid entries hold
  assign read_next = read_pointer + 10'd1;
  assign read_issue = streaming && (read_pointer != buffer_structures[stream_buffer]) && (outstanding != 2'd3);
  assign stream_start = !streaming && (map_pending != 2'b00);
  assign start_buffer = !map_pending[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streaming <= 1'b0;
      outstanding <= 2'd0;
      last_accepted <= 1'b0;
      map_number <= 3'd0;
    end
    else begin
      if (stream_start) begin
        streaming <= 1'b1;
        map_number <= buffer_number[start_buffer];
      end
      else if (last_accepted) begin
        streaming <= 1'b0;
      end
      outstanding <= outstanding + 2'(read_issue) - 2'(map_pop);
      last_accepted <= map_pop && map_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_buffer <= start_buffer;
      read_pointer <= 10'd0;
    end
    else if (read_issue) begin
      read_pointer <= read_next;
    end
  end

  // Map buffer: macro 2 * buffer + slot[8], row slot[7:0]
  logic [63:0] buffer_read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_buffer
    localparam logic BUFFER = 1'(m / 2);
    localparam logic HALF = 1'(m % 2);

    logic write_here;
    logic read_here;

    assign write_here = s4_valid && (build_buffer == BUFFER) && (s4_slot[8] == HALF);
    assign read_here = read_issue && (stream_buffer == BUFFER) && (read_pointer[8] == HALF);

    sram_256x64 #(
      .DEPTH (256)
    ) u_buffer (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (write_here ? s4_slot[7:0] : read_pointer[7:0]),
      .write_data ({s4_header, s4_hec}),
      .read_data  (buffer_read_data[m])
    );
  end

  // Read data arrives
  logic        arrive;
  logic [1:0]  arrive_select;
  logic        arrive_sof;
  logic        arrive_eof;
  logic [65:0] arrive_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrive <= 1'b0;
    end
    else begin
      arrive <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    arrive_select <= {stream_buffer, read_pointer[8]};
    arrive_sof <= read_pointer == 10'd0;
    arrive_eof <= read_next == buffer_structures[stream_buffer];
  end

  assign arrive_word = {buffer_read_data[arrive_select], arrive_sof, arrive_eof};

  // Pin registers and skid entries
  logic [65:0] skid_word [2];
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;
  logic        skid_empty;
  logic        out_load;
  logic        out_fill;
  logic        skid_push;
  logic        skid_pop;
  logic [65:0] next_word;

  assign skid_empty = skid_count == 2'd0;
  assign map_pop = map_valid && map_ready;
  assign out_load = !map_valid || map_ready;
  assign out_fill = out_load && (arrive || !skid_empty);
  assign skid_push = arrive && !(out_load && skid_empty);
  assign skid_pop = out_load && !skid_empty;
  assign next_word = skid_empty ? arrive_word : skid_word[skid_read];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_valid <= 1'b0;
      map_sof <= 1'b0;
      map_eof <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end
    else begin
      if (out_load) begin
        map_valid <= arrive || !skid_empty;
      end
      if (out_fill) begin
        map_sof <= next_word[1];
        map_eof <= next_word[0];
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // The pin register's load depends on map_ready, which arrives late, so the gate takes the wider condition
  logic stream_load;
  logic stream_clk;

  assign stream_load = arrive || !skid_empty;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_load),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (arrive) begin
      skid_word[skid_write] <= arrive_word;
    end
    if (out_fill) begin
      map_data <= next_word[65:2];
    end
  end

  // Frame and map cycle counts
  logic [31:0] frame_cycles;

  // Each count holds the cycles since the frame_sync pin, a map's one less, so it is exact when latched a cycle late
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_cycles <= 32'(FRAME_START_DELAY + 1);
    end
    else begin
      frame_cycles <= frame_cycles + 32'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_map_state
    always_ff @(posedge clk) begin
      if (final_start && (final_map_number[0] == 1'(b))) begin
        buffer_number[b] <= final_map_number;
        buffer_cycles[b] <= frame_cycles;
      end
      else if (buffer_busy[b]) begin
        buffer_cycles[b] <= buffer_cycles[b] + 32'd1;
      end
      if (s4_done && (build_buffer == 1'(b))) begin
        buffer_structures[b] <= structure_count;
      end
    end
  end

  // Buffer state and counters
  logic [9:0] last_structures;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_busy <= 2'b00;
      map_pending <= 2'b00;
      map_cycles <= 32'd0;
      last_structures <= 10'd0;
      map_overrun_count <= 32'd0;
      map_overrun_flag <= 1'b0;
    end
    else begin
      if (final_start) begin
        buffer_busy[final_map_number[0]] <= 1'b1;
      end

      if (last_accepted) begin
        buffer_busy[stream_buffer] <= 1'b0;
        map_pending[stream_buffer] <= 1'b0;
        map_cycles <= buffer_cycles[stream_buffer];
      end

      // An empty map is finished at once and reads as zero cycles
      if (s4_done) begin
        last_structures <= structure_count;
        if (structure_count == 10'd0) begin
          buffer_busy[build_buffer] <= 1'b0;
          map_cycles <= 32'd0;
        end
        else begin
          map_pending[build_buffer] <= 1'b1;
        end
      end

      if (s3_valid && overrun) begin
        map_overrun_count <= map_overrun_count + 32'd1;
        map_overrun_flag <= 1'b1;
      end
      else if (map_overrun_clear) begin
        map_overrun_flag <= 1'b0;
      end
    end
  end

  assign map_structures = {22'd0, last_structures};

  // Design rules
  a_buffer_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    final_start |-> !buffer_busy[final_map_number[0]]);
  a_map_size: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    keep |-> (structure_count < 10'(MAX_STRUCTURES)));
  a_one_access: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    access_start |-> !access_pending);
  a_skid_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    skid_count != 2'd3);

endmodule
