// Frame grid, processing slots and the core's counters.
// The grid starts on the first valid tower word once all four tower inputs are
// armed, and counts frames of six crossings until a frame with a framing error ends.
// The frame signals are timed for the input registers, one cycle after the ports.
// An eligible frame gets a slot three cycles after it ends, and eight cycles after
// that slot closes its half is handed to the output side.
module slot_control
  import eg_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // input side
  input  logic [3:0]           tower_valid,
  input  logic [3:0]           tower_armed,
  input  logic                 tower_error,
  input  logic                 track_armed,
  input  logic                 track_error,
  input  logic [5:0]           track_count,

  // frame grid
  output logic                 frame_start,
  output logic                 frame_end,
  output logic                 in_frame,
  output logic                 frame_half,
  output logic                 disarm,

  // track store prefetch for the next slot
  output logic                 prefetch,
  output logic                 prefetch_half,
  output logic                 prefetch_null,

  // open slot
  output logic                 slot_start,
  output logic                 slot_half,
  output logic                 req_en,
  output logic                 flush,
  output cfg_t                 cfg,
  input  logic [N_ENGINES-1:0] res_valid,

  // output side
  output logic                 walk_start,
  output logic                 walk_half,

  // configuration
  input  cfg_t                 cfg_shadow,
  input  logic                 cfg_arrived,

  // status
  output logic [15:0]          frame_errors,
  output logic [15:0]          overruns,
  output logic [7:0]           slot_cycles_max,
  output logic [7:0]           slot_cycles_last,
  output logic [15:0]          events,
  output logic                 grid_running,
  output logic                 cfg_received
);

  localparam int FRAME_LAST = FRAME_CYCLES - 1;
  localparam int SLOT_LAST  = FRAME_CYCLES - 1;
  localparam int WALK_DELAY = WALK_START - FRAME_CYCLES;

  logic       running;
  logic [7:0] frame_cycle;
  logic       half;
  logic       frame_errored;
  logic       frame_eligible;
  logic       start_now;
  logic       frame_bad;

  // Frame grid
  assign start_now   = !running && (&tower_armed) && (|tower_valid);
  assign frame_start = running ? (frame_cycle == 8'd0) : start_now;
  assign frame_end   = running && (frame_cycle == 8'(FRAME_LAST));
  assign in_frame    = running || start_now;
  assign frame_half  = frame_start ? !half : half;
  assign frame_bad   = frame_end && (frame_errored || tower_error || track_error);
  assign disarm      = frame_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      frame_cycle <= 8'd0;
      half <= 1'b1;
    end else begin
      if (frame_bad) begin
        running <= 1'b0;
      end else if (start_now) begin
        running <= 1'b1;
      end
      if (start_now) begin
        frame_cycle <= 8'd1;
      end else if (frame_end) begin
        frame_cycle <= 8'd0;
      end else if (running) begin
        frame_cycle <= frame_cycle + 8'd1;
      end
      half <= frame_half;
    end
  end

  // Errors and eligibility of the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_errored <= 1'b0;
      frame_eligible <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_errored <= tower_error || track_error;
        frame_eligible <= (&tower_armed) && track_armed && cfg_received;
      end else if (in_frame) begin
        frame_errored <= frame_errored || tower_error || track_error;
      end
    end
  end

  // Slot scheduling, the prefetch leads the slot by the track store's read latency
  localparam int LEAD = WRITE_DEPTH - 1;

  logic [LEAD-1:0] pending;
  logic            slot_opening;
  logic            next_half;
  logic            next_null;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      next_half <= 1'b0;
      next_null <= 1'b0;
    end else begin
      pending <= {pending[LEAD-2:0], frame_end && frame_eligible};
      if (frame_end) begin
        next_half <= half;
        next_null <= frame_bad;
      end
    end
  end

  assign slot_opening  = pending[LEAD-1];
  assign prefetch      = pending[LEAD-2];
  assign prefetch_half = next_half;
  assign prefetch_null = next_null;

  // Slot counter
  logic       slot_open;
  logic [7:0] slot_cycle;
  logic       open_next;
  logic [7:0] cycle_next;

  always_comb begin
    open_next = slot_open;
    cycle_next = slot_cycle + 8'd1;
    if (slot_opening) begin
      open_next = 1'b1;
      cycle_next = 8'd0;
    end else if (slot_open && slot_cycle == 8'(SLOT_LAST)) begin
      open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= 1'b0;
      slot_cycle <= 8'd0;
      slot_start <= 1'b0;
      req_en <= 1'b0;
      flush <= 1'b0;
      slot_half <= 1'b0;
    end else begin
      slot_open <= open_next;
      if (open_next) begin
        slot_cycle <= cycle_next;
      end
      slot_start <= slot_opening;
      req_en <= open_next && cycle_next <= 8'(SLOT_REQ_LAST);
      flush <= open_next && cycle_next == 8'(SLOT_LAST);
      if (slot_opening) begin
        slot_half <= next_half;
      end
    end
  end

  // Track completion, results in the flush cycle are ignored like at the tables
  logic [5:0] slot_tracks;
  logic [5:0] done;
  logic [7:0] last_result;
  logic [2:0] arrivals;
  logic       overrun;
  logic [7:0] figure;

  always_comb begin
    arrivals = 3'd0;
    for (int e = 0; e < N_ENGINES; e++) begin
      arrivals = arrivals + 3'(res_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_tracks <= 6'd0;
      done <= 6'd0;
      last_result <= 8'd0;
    end else if (slot_opening) begin
      slot_tracks <= track_count;
      done <= 6'd0;
      last_result <= 8'd0;
    end else if (slot_open && !flush && arrivals != 3'd0) begin
      done <= done + 6'(arrivals);
      last_result <= slot_cycle;
    end
  end

  assign overrun = done < slot_tracks;
  assign figure  = overrun ? 8'd255 : last_result;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_errors <= 16'd0;
      overruns <= 16'd0;
      events <= 16'd0;
      slot_cycles_max <= 8'd0;
      slot_cycles_last <= 8'd0;
    end else begin
      if (frame_bad && frame_eligible && frame_errors != 16'hffff) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (slot_opening && !next_null) begin
        events <= events + 16'd1;
      end
      if (flush) begin
        slot_cycles_last <= figure;
        if (figure > slot_cycles_max) begin
          slot_cycles_max <= figure;
        end
        if (overrun && overruns != 16'hffff) begin
          overruns <= overruns + 16'd1;
        end
      end
    end
  end

  assign grid_running = running;

  // Walk of the closed slot's half
  logic       walk_pending;
  logic [3:0] walk_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pending <= 1'b0;
      walk_wait <= 4'd0;
      walk_start <= 1'b0;
      walk_half <= 1'b0;
    end else begin
      walk_start <= walk_pending && walk_wait == 4'd1;
      if (flush) begin
        walk_pending <= 1'b1;
        walk_wait <= 4'(WALK_DELAY);
        walk_half <= slot_half;
      end else if (walk_pending) begin
        walk_wait <= walk_wait - 4'd1;
        if (walk_wait == 4'd1) begin
          walk_pending <= 1'b0;
        end
      end
    end
  end

  // Working thresholds
  logic cfg_load;
  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_received <= 1'b0;
    end else if (cfg_arrived) begin
      cfg_received <= 1'b1;
    end
  end

  assign cfg_load = cfg_received && (slot_opening || !slot_open);

  clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg <= CFG_RESET;
    end else if (cfg_load) begin
      cfg <= cfg_shadow;
    end
  end

endmodule
