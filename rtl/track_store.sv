// Track input, its framing, the track store and the handoff of tracks to engines.
// Present track words of a framed event are written straight from the input
// register to {half, index}, so the last track of a frame can be read three
// cycles later. Two cycles before a slot opens we start reading the slot's half in
// index order into a four-entry queue, and from slot cycle 0 the queue head goes
// to the lowest-numbered free engine, one track a cycle.
module track_store
  import eg_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // ports
  input  logic                 track_valid,
  input  logic                 track_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          track_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // frame grid
  input  logic                 frame_start,
  input  logic                 frame_end,
  input  logic                 in_frame,
  input  logic                 frame_half,
  input  logic                 disarm,
  output logic                 armed,
  output logic                 frame_error,

  // slot
  input  logic                 prefetch,
  input  logic                 prefetch_half,
  input  logic                 prefetch_null,
  input  logic                 take_en,
  output logic [5:0]           slot_tracks,

  // engines
  input  logic [N_ENGINES-1:0] eng_ready,
  output logic [N_ENGINES-1:0] eng_start,
  output track_t               eng_track
);

  localparam int QUEUE_DEPTH = 4;

  // Words presented before this is set are dropped at the input register
  logic accepting;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  // Input register, bits 30:29 and 63:32 are not used
  logic        word_valid;
  logic        word_last;
  logic        word_present;
  logic [28:0] word_fields;
  logic        input_clk;

  // No register behind this gate is reset, so the reset does not open it
  clock_gate u_input_gate (
    .clk     (clk),
    .en      (track_valid),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= track_valid && accepting;
    end
    word_last <= track_last;
  end

  // Apart from scan shift, the gate opens only on a valid word. At 1.20 GHz
  // the register takes every gated edge, which keeps track_valid out of its D
  // path. A word taken in reset is never written, as word_valid is low.
  if (FAST_GRADE) begin : g_input_gated
    always_ff @(posedge input_clk) begin
      word_present <= track_data[31];
      word_fields <= track_data[28:0];
    end
  end else begin : g_input_enabled
    always_ff @(posedge input_clk) begin
      if (track_valid) begin
        word_present <= track_data[31];
        word_fields <= track_data[28:0];
      end
    end
  end

  // Framing
  logic       framed;
  logic       last_seen;
  logic [5:0] count;
  logic       active;
  logic       seen;
  logic [5:0] index;
  logic       write;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (disarm) begin
      armed <= 1'b0;
    end else if (word_valid && word_last) begin
      armed <= 1'b1;
    end
  end

  assign active = in_frame && (frame_start ? armed : framed);
  assign seen   = frame_start ? 1'b0 : last_seen;
  assign index  = frame_start ? 6'd0 : count;
  assign write  = active && word_valid && word_present && !seen && index < 6'(MAX_TRACKS);

  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= 1'b0;
      last_seen <= 1'b0;
      count <= 6'd0;
    end else begin
      if (frame_start) begin
        framed <= armed;
      end
      last_seen <= seen || (active && word_valid && word_last);
      if (write) begin
        count <= index + 6'd1;
      end else if (frame_start) begin
        count <= 6'd0;
      end
    end
  end

  always_comb begin
    frame_error = 1'b0;
    if (active && word_valid && seen) begin
      frame_error = 1'b1;
    end
    if (active && word_valid && word_present && !seen && index == 6'(MAX_TRACKS)) begin
      frame_error = 1'b1;
    end
    if (active && frame_end && !seen && !(word_valid && word_last)) begin
      frame_error = 1'b1;
    end
  end

  // Track count of each half
  logic [1:0][5:0] half_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_count <= '0;
    end else if (frame_end) begin
      half_count[frame_half] <= index + 6'(write);
    end
  end

  // Store
  logic [5:0]  write_addr;
  logic        read_enable;
  logic [5:0]  read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_addr = {frame_half, index[4:0]};

  sram_1r1w_64x64 u_sram (
    .clk     (clk),
    .test_en (test_en),
    .wen     (write),
    .waddr   (write_addr),
    .wdata   ({35'd0, word_fields}),
    .ren     (read_enable),
    .raddr   (read_addr),
    .rdata   (read_data)
  );

  // Reads for the slot
  logic       reading;
  logic       read_half;
  logic [5:0] next_read;
  logic [5:0] total;
  logic       in_flight;
  logic [4:0] flight_index;
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       take;

  track_t [QUEUE_DEPTH-1:0] queue;

  always_comb begin
    if (prefetch) begin
      read_enable = !prefetch_null && half_count[prefetch_half] != 6'd0;
      read_addr = {prefetch_half, 5'd0};
    end else begin
      read_enable = reading && next_read < total && (queue_count + 3'(in_flight)) < 3'(QUEUE_DEPTH);
      read_addr = {read_half, next_read[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      next_read <= 6'd0;
      total <= 6'd0;
    end else if (prefetch) begin
      reading <= 1'b1;
      read_half <= prefetch_half;
      next_read <= 6'(read_enable);
      total <= prefetch_null ? 6'd0 : half_count[prefetch_half];
    end else if (read_enable) begin
      next_read <= next_read + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_enable;
    end
    flight_index <= read_addr[4:0];
  end

  // Queue
  assign take = take_en && queue_count != 3'd0 && (|eng_ready);

  always_ff @(posedge clk) begin
    if (rst || prefetch) begin
      queue_count <= 3'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_count <= queue_count + 3'(in_flight) - 3'(take);
      if (in_flight) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (take) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      queue[queue_tail] <= {flight_index, read_data[28:0]};
    end
  end

  // Handoff to the lowest-numbered free engine
  always_comb begin
    eng_start = '0;
    for (int e = N_ENGINES - 1; e >= 0; e--) begin
      if (take && eng_ready[e]) begin
        eng_start = '0;
        eng_start[e] = 1'b1;
      end
    end
  end

  assign eng_track   = queue[queue_head];
  assign slot_tracks = total;

  // A write into the half of the open slot before its last take would change its tracks
  write_outside_slot_half: assert property (@(posedge clk) disable iff (rst)
    !(write && take_en && write_addr[5] == read_half));

endmodule
