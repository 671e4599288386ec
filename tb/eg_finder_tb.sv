// Top-level testbench of eg_finder
`timescale 1ns/1ps

module eg_finder_tb;
  import eg_model_pkg::*;

  // Frame grid, from the speed grade's frame length in the model package
  localparam int STREAM_WORDS = 128;
  localparam int FIGURE_LIMIT = FRAME_CYCLES - 1;
  localparam int FIGURE_FROM_SLOT = CLEAR_FROM_SLOT;
  localparam int TRACK_LANE = 4;
  localparam int IGNORED_AFTER_RESET = 3;
  localparam int IGNORED_IN_TEST = 1;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CFG_STATE_ADDRESS = 12'h004;
  localparam logic [11:0] ET_MIN_ADDRESS = 12'h010;
  localparam logic [11:0] EP_MIN_ADDRESS = 12'h014;
  localparam logic [11:0] EP_MAX_ADDRESS = 12'h018;
  localparam logic [11:0] SHAPE_MIN_ADDRESS = 12'h01C;
  localparam logic [11:0] QUAL_MIN_ADDRESS = 12'h020;
  localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h040;
  localparam logic [11:0] OVERRUNS_ADDRESS = 12'h044;
  localparam logic [11:0] SLOT_CYCLES_ADDRESS = 12'h048;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h04C;
  localparam logic [11:0] CORE_STATE_ADDRESS = 12'h050;

  // Crossing bounds and the least reset length
  // The specification bounds the two crossings in time and gives no latency, so the bench
  // takes the bounds in cycles of the run's clock and keeps every slot start and frame start
  // that depends on them outside the window.
  // A set sent after a reset cannot reach the core within one pclk period of the release,
  // because the APB side of the crossing leaves reset through its own two-stage synchronizer.
  localparam real CONFIG_LATENCY_NS = 100.0;
  localparam real STATUS_LAG_NS = 250.0;
  localparam real RESET_LENGTH_NS = 40.5;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.1379;

  // Run report
  class Report;
    static int errors = 0;
    static bit over = 0;
    static int packets = 0;
    static int candidates = 0;
    static int full_packets = 0;
    static int truncated_packets = 0;
    static longint now = 0;
    static string test_name = "";

    static function void finish();
      if (over) begin
        return;
      end
      over = 1;
      $display("NOTE %0d packets predicted, %0d candidates, %0d packets of 16, %0d truncated", packets,
               candidates, full_packets, truncated_packets);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
        $error("BENCH FAIL");
      end
      $finish;
    endfunction

    static function void note(input string message);
      $display("NOTE cycle %0d: %s", now, message);
    endfunction

    static function void fail(input string message);
      if (over) begin
        return;
      end
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
      if (errors >= 12) begin
        finish();
      end
    endfunction
  endclass

  // Random numbers, xorshift so that every simulator gives the same run
  class Random;
    static logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

    static function void seed(input int number, input string name);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(number) << 20);
      foreach (name[index]) begin
        state = state * 64'd6364136223846793005 + 64'(name[index]);
      end
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    static function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function int range(input int low, input int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    static function logic [63:0] wide();
      return {word(), word()};
    endfunction
  endclass

  // Status values as the core holds them, with the window in which each change may land
  class TimedValue;
    typedef struct {
      longint earliest;
      longint latest;
      longint cleared;
      logic [31:0] value;
    } change_t;

    string name;
    change_t changes [$];
    int last_index;
    longint copies_cleared_at;

    function new(input string value_name);
      change_t first;
      name = value_name;
      first.earliest = -NEVER;
      first.latest = -NEVER;
      first.cleared = -NEVER;
      first.value = '0;
      changes.push_back(first);
      last_index = 0;
      copies_cleared_at = -NEVER;
    endfunction

    function void change(input longint earliest, input longint latest, input logic [31:0] value);
      change_t next;
      if (changes[changes.size() - 1].value == value) begin
        return;
      end
      next.earliest = earliest;
      next.latest = latest;
      next.cleared = latest;
      next.value = value;
      changes.push_back(next);
    endfunction

    // A reset clears the value at once, and the copy may show the old one until the reset ends.
    // The counter itself is 0 from two cycles into the reset, which is what a copy taken after
    // an APB reset must show.
    function void reset_begin(input longint now);
      change_t next;
      next.earliest = now;
      next.latest = NEVER;
      next.cleared = now + 2;
      next.value = '0;
      changes.push_back(next);
    endfunction

    function void reset_end(input longint now);
      foreach (changes[index]) begin
        if (changes[index].latest == NEVER) begin
          changes[index].latest = now + 2;
        end
      end
    endfunction

    function void copies_cleared(input longint now);
      last_index = 0;
      copies_cleared_at = now;
    endfunction

    // The copy read at cycle now was taken no earlier than cycle from. An old copy outlives a
    // core reset only while no APB reset has cleared the copies since the core reset began.
    function bit possible(input int index, input longint now, input longint from);
      longint ended;
      if (changes[index].earliest > now) begin
        return 0;
      end
      if (index + 1 < changes.size()) begin
        ended = changes[index + 1].latest;
        if (copies_cleared_at > changes[index + 1].earliest) begin
          ended = changes[index + 1].cleared;
        end
        if (ended <= from) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Copies arrive in order, so a read never shows an older value than the read before it
    function bit accepts(input longint now, input logic [31:0] value, input longint from,
                         input bit zero_allowed, output string allowed);
      allowed = "";
      if (zero_allowed && value == 0) begin
        return 1;
      end
      for (int index = last_index; index < changes.size(); index++) begin
        if (possible(index, now, from) && changes[index].value == value) begin
          last_index = index;
          return 1;
        end
      end
      for (int index = last_index; index < changes.size(); index++) begin
        if (possible(index, now, from)) begin
          allowed = {allowed, $sformatf(" %0d", changes[index].value)};
        end
      end
      return 0;
    endfunction
  endclass

  // Directed cases of the truncated flag
  // The stimulus states what it is built to give, and the slot start holds the model to it, so
  // that a case whose stimulus misses its count fails instead of passing on the wrong event.
  typedef struct {
    string name;
    int survivors;
    int passing;
    bit flag;
    bit framing_error;
    bit overrun;
    bit may_be_cut;
    bit meeting;
  } flag_intent_t;

  class FlagCases;
    static flag_intent_t planned [longint];
    static flag_intent_t started [$];
    static int words_checked [$];
    static int watch [longint];

    static function void plan(input longint frame, input flag_intent_t intent);
      if (planned.exists(frame)) begin
        Report::fail($sformatf("bench: two flag cases on the frame of cycle %0d", frame));
      end
      planned[frame] = intent;
    endfunction

    // The model's counts against the intent, then the literal flag on every output word
    static function void slot_started(input longint frame, input longint first_word, input bit error,
                                      input int figure, input int meetings, input packet_counts_t counts,
                                      input logic [63:0] first_data);
      flag_intent_t intent;
      string framing;
      if (!planned.exists(frame)) begin
        return;
      end
      intent = planned[frame];
      planned.delete(frame);
      framing = "";
      if (error) begin
        framing = ", framing error";
      end
      Report::note($sformatf("flag case '%s': %0d passing, %0d survivors, flag %0d, slot figure %0d%s",
                             intent.name, counts.passing, counts.survivors, counts.truncated, figure, framing));
      if (error != intent.framing_error) begin
        Report::fail($sformatf("flag case '%s': framing error %0d, built for %0d", intent.name, error,
                               intent.framing_error));
      end
      if (intent.meeting && meetings == 0) begin
        Report::fail($sformatf("flag case '%s': no engine's two ports met on a bank", intent.name));
      end
      if (intent.overrun && figure != OVERRUN_FIGURE) begin
        Report::fail($sformatf("flag case '%s': the stimulus gives no overrun, slot figure %0d",
                               intent.name, figure));
      end
      if (counts.survivors != intent.survivors) begin
        Report::fail($sformatf("flag case '%s': the model counts %0d survivors, built for %0d", intent.name,
                               counts.survivors, intent.survivors));
      end
      if (intent.passing >= 0 && counts.passing != intent.passing) begin
        Report::fail($sformatf("flag case '%s': the model counts %0d passing, built for %0d", intent.name,
                               counts.passing, intent.passing));
      end
      if (counts.truncated != intent.flag || first_data[TRUNCATED_BIT] != intent.flag) begin
        Report::fail($sformatf("flag case '%s': the model gives flag %0d, expected %0d", intent.name,
                               counts.truncated, intent.flag));
      end
      started.push_back(intent);
      words_checked.push_back(0);
      for (int word = 0; word < PACKET_WORDS; word++) begin
        watch[first_word + word] = started.size() - 1;
      end
    endfunction

    static function void output_seen(input longint now, input logic [63:0] data);
      int which;
      if (!watch.exists(now)) begin
        return;
      end
      which = watch[now];
      watch.delete(now);
      words_checked[which]++;
      if (data[TRUNCATED_BIT] !== started[which].flag || data[62:58] !== 5'd0) begin
        Report::fail($sformatf("flag case '%s': word with bits 63:58 %b, expected %0d00000", started[which].name,
                               data[63:58], started[which].flag));
      end
    endfunction

    static function void reset_at(input longint now);
      longint keys [$];
      foreach (watch[key]) begin
        if (key > now) begin
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        watch.delete(keys[index]);
      end
    endfunction

    static function void finish();
      foreach (planned[frame]) begin
        Report::fail($sformatf("flag case '%s' of the frame of cycle %0d never had a slot", planned[frame].name,
                               frame));
      end
      foreach (started[index]) begin
        if (words_checked[index] != PACKET_WORDS && !started[index].may_be_cut) begin
          Report::fail($sformatf("flag case '%s': %0d of 16 words checked", started[index].name,
                                 words_checked[index]));
        end
      end
    endfunction
  endclass

  // Stimulus of one event
  typedef struct {
    int offset;
    bit last;
    logic [63:0] data;
  } lane_beat_t;

  class LaneBeats;
    lane_beat_t beats [$];
  endclass

  class EventStimulus;
    logic [31:0] tower [REGION_SIZE][REGION_SIZE];
    logic [63:0] track_words [$];
    LaneBeats lanes [5];
    bit directed = 0;
    flag_intent_t intent;

    function new();
      for (int lane = 0; lane < 5; lane++) begin
        lanes[lane] = new;
      end
    endfunction
  endclass

  // Plan of input beats by cycle and lane
  typedef struct packed {
    logic valid;
    logic last;
    logic [63:0] data;
  } beat_t;

  class InputPlan;
    static beat_t beats [longint];

    static function longint key(input longint at_cycle, input int lane);
      return (at_cycle << 3) | longint'(lane);
    endfunction

    static function void add(input int lane, input longint at_cycle, input bit last,
                             input logic [63:0] data);
      if (at_cycle <= Report::now + 1) begin
        Report::fail($sformatf("bench: beat for cycle %0d planned too late", at_cycle));
        return;
      end
      if (beats.exists(key(at_cycle, lane))) begin
        Report::fail($sformatf("bench: two beats on lane %0d in cycle %0d", lane, at_cycle));
        return;
      end
      beats[key(at_cycle, lane)] = '{valid: 1'b1, last: last, data: data};
    endfunction

    static function void add_event(EventStimulus stimulus, input longint frame);
      if (stimulus.directed) begin
        FlagCases::plan(frame, stimulus.intent);
      end
      for (int lane = 0; lane < 5; lane++) begin
        LaneBeats source;
        source = stimulus.lanes[lane];
        foreach (source.beats[index]) begin
          add(lane, frame + longint'(source.beats[index].offset), source.beats[index].last,
              source.beats[index].data);
        end
      end
    endfunction

    // One beat with last on every input arms them all
    static function void add_priming(input longint at_cycle);
      for (int lane = 0; lane < 4; lane++) begin
        add(lane, at_cycle, 1'b1, Random::wide());
      end
      add(TRACK_LANE, at_cycle, 1'b1, Random::wide() & ~64'h8000_0000);
    endfunction

    static function longint last_cycle();
      longint last;
      last = 0;
      foreach (beats[key]) begin
        if ((key >> 3) > last) begin
          last = key >> 3;
        end
      end
      return last;
    endfunction

    // Idle lanes carry random data
    static function beat_t take(input longint at_cycle, input int lane);
      beat_t beat;
      if (beats.exists(key(at_cycle, lane))) begin
        beat = beats[key(at_cycle, lane)];
        beats.delete(key(at_cycle, lane));
      end else begin
        beat.valid = 1'b0;
        beat.last = 1'b0;
        beat.data = Random::wide();
      end
      return beat;
    endfunction
  endclass

  // Slot of an eligible frame, as the framing model closed it
  class SlotRecord;
    longint frame;
    longint start;
    bit error;
    int track_count;
    ecal_grid_t ecal;
    track_list_t tracks;
  endclass

  typedef struct {
    longint earliest;
    longint latest;
    thresholds_t value;
  } config_event_t;

  // Models of the configuration, the status copies, the input framing and the output
  class Scoreboard;
    static longint config_latency = 0;
    static longint status_lag = 0;
    static longint reset_crossing = 0;

    // Configuration
    static thresholds_t registers = RESET_THRESHOLDS;
    static config_event_t config_events [$];
    static bit core_reset_held = 0;
    static bit apb_reset_held = 0;
    static bit received_pending = 0;
    static longint config_quiet_from = 0;
    static longint apb_zero_until = 0;
    static longint apb_released = -NEVER;

    // Status
    static TimedValue events_value;
    static TimedValue frame_errors_value;
    static TimedValue grid_value;
    static TimedValue received_value;
    static TimedValue last_figure_value;
    static TimedValue largest_figure_value;
    static arbiter_masks_t arbiter_masks;
    static int port_meetings = 0;
    static int largest_figure = 0;
    static longint figure_due [$];
    static int figure_value [$];
    static int events_total = 0;
    static int frame_errors_total = 0;

    // Framing
    static bit armed [5];
    static bit arm_next [5];
    static bit grid_running = 0;
    static bit in_reset = 0;
    static longint frame_start = 0;
    static longint release_cycle = -100;
    static int ignored_after_release = IGNORED_AFTER_RESET;
    static bit frame_open = 0;
    static bit frame_eligible = 0;
    static bit frame_error = 0;
    static int word_count [4];
    static bit tower_last_seen [4];
    static int present_count = 0;
    static bit track_last_seen = 0;
    static ecal_grid_t frame_ecal;
    static track_list_t frame_tracks;
    static SlotRecord slots [$];
    static int error_frames_seen = 0;

    // Output, {last, data} by cycle
    static logic [64:0] expected_output [longint];
    static bit output_checks = 0;

    static function void init(input longint latency, input longint lag, input longint crossing);
      config_latency = latency;
      status_lag = lag;
      reset_crossing = crossing;
      events_value = new("EVENTS");
      frame_errors_value = new("FRAME_ERRORS");
      grid_value = new("grid running");
      received_value = new("configuration received");
      last_figure_value = new("last figure");
      largest_figure_value = new("largest figure");
      reset_arbiters(arbiter_masks);
      for (int lane = 0; lane < 5; lane++) begin
        armed[lane] = 0;
        arm_next[lane] = 0;
      end
    endfunction

    // The APB side sends its whole register set
    static function void send_registers(input longint now, input longint earliest);
      config_event_t next;
      next.earliest = earliest;
      next.latest = now + config_latency;
      next.value = registers;
      config_events.push_back(next);
      if (next.latest + config_latency > config_quiet_from) begin
        config_quiet_from = next.latest + config_latency;
      end
      if (received_pending) begin
        received_pending = 0;
        received_value.change(earliest, now + config_latency, 32'd1);
      end
    endfunction

    // What the core may hold at a cycle: the set of the last transfer surely in, and of any
    // later one that may be in
    static function void config_at(input longint now, output thresholds_t value,
                                   output bit received, output bit uncertain, output bit ambiguous);
      int certain;
      certain = -1;
      uncertain = 0;
      ambiguous = 0;
      foreach (config_events[index]) begin
        if (config_events[index].latest <= now) begin
          certain = index;
        end
      end
      value = (certain >= 0) ? config_events[certain].value : RESET_THRESHOLDS;
      received = (certain >= 0);
      for (int index = certain + 1; index < config_events.size(); index++) begin
        if (config_events[index].earliest <= now) begin
          if (certain < 0) begin
            uncertain = 1;
          end
          if (certain < 0 || config_events[index].value != value) begin
            ambiguous = 1;
          end
        end
      end
    endfunction

    // Reset hooks, called where the bench drives a reset
    static function void core_reset_begin(input longint now);
      core_reset_held = 1;
      config_events.delete();
      received_pending = 0;
      events_value.reset_begin(now);
      frame_errors_value.reset_begin(now);
      grid_value.reset_begin(now);
      received_value.reset_begin(now);
      last_figure_value.reset_begin(now);
      largest_figure_value.reset_begin(now);
      events_total = 0;
      frame_errors_total = 0;
    endfunction

    static function void core_reset_end(input longint now);
      core_reset_held = 0;
      events_value.reset_end(now);
      frame_errors_value.reset_end(now);
      grid_value.reset_end(now);
      received_value.reset_end(now);
      last_figure_value.reset_end(now);
      largest_figure_value.reset_end(now);
      config_events.delete();
      received_pending = 1;
      if (!apb_reset_held) begin
        send_registers(now, now + reset_crossing);
      end
    endfunction

    // A transfer cut by an APB reset may or may not arrive
    static function void apb_reset_begin(input longint now);
      apb_reset_held = 1;
      registers = RESET_THRESHOLDS;
      foreach (config_events[index]) begin
        if (config_events[index].latest > now) begin
          config_events[index].latest = NEVER;
        end
      end
      config_quiet_from = NEVER;
    endfunction

    static function void apb_reset_end(input longint now);
      apb_reset_held = 0;
      apb_zero_until = now + status_lag;
      apb_released = now;
      events_value.copies_cleared(now);
      frame_errors_value.copies_cleared(now);
      grid_value.copies_cleared(now);
      received_value.copies_cleared(now);
      last_figure_value.copies_cleared(now);
      largest_figure_value.copies_cleared(now);
      config_quiet_from = now + 2 * config_latency;
      if (!core_reset_held) begin
        send_registers(now, now + reset_crossing);
      end
    endfunction

    // Framing model, fed from the pins at every clk edge
    static function void framing_reset(input longint now);
      longint keys [$];
      for (int lane = 0; lane < 5; lane++) begin
        armed[lane] = 0;
        arm_next[lane] = 0;
      end
      grid_running = 0;
      frame_open = 0;
      slots.delete();
      reset_arbiters(arbiter_masks);
      largest_figure = 0;
      figure_due.delete();
      figure_value.delete();
      foreach (expected_output[key]) begin
        if (key > now) begin
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        expected_output.delete(keys[index]);
      end
      FlagCases::reset_at(now);
    endfunction

    static function void flag_frame_error(input longint now, input string reason);
      if (frame_error) begin
        return;
      end
      frame_error = 1;
      if (frame_eligible) begin
        Report::note($sformatf("framing error in the frame of cycle %0d: %s", frame_start, reason));
        frame_errors_total++;
        frame_errors_value.change(now, frame_start + SLOT_OFFSET + 3,
                                  (frame_errors_total > 65535) ? 32'd65535 : 32'(frame_errors_total));
      end
    endfunction

    static function void open_frame(input longint now);
      thresholds_t value;
      bit received;
      bit uncertain;
      bit ambiguous;
      frame_start = now;
      frame_open = 1;
      frame_error = 0;
      for (int stream = 0; stream < 4; stream++) begin
        word_count[stream] = 0;
        tower_last_seen[stream] = 0;
      end
      present_count = 0;
      track_last_seen = 0;
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          frame_ecal[eta][phi] = '0;
        end
      end
      for (int index = 0; index < MAX_TRACKS; index++) begin
        frame_tracks[index] = '0;
      end
      frame_eligible = 1;
      for (int lane = 0; lane < 5; lane++) begin
        if (!armed[lane]) begin
          frame_eligible = 0;
        end
      end
      if (frame_eligible) begin
        config_at(now, value, received, uncertain, ambiguous);
        if (uncertain) begin
          Report::fail($sformatf("bench: frame at cycle %0d opens while the first configuration may be in flight", now));
        end
        frame_eligible = received;
      end
    endfunction

    // Word k of stream s holds eta pair k[3:0] at phi {k[6:5], s, k[4]}
    static function void store_tower_word(input int stream, input int word, input logic [63:0] data);
      int pair;
      int phi;
      pair = word & 15;
      phi = (((word >> 5) & 3) << 3) | (stream << 1) | ((word >> 4) & 1);
      frame_ecal[2 * pair][phi] = data[11:0];
      frame_ecal[2 * pair + 1][phi] = data[43:32];
    endfunction

    static function void take_tower_beat(input longint now, input int stream, input bit last,
                                         input logic [63:0] data);
      if (!armed[stream]) begin
        if (last) begin
          arm_next[stream] = 1;
        end
        return;
      end
      if (!grid_running) begin
        Report::fail($sformatf("bench: word on armed stream %0d while no grid runs", stream));
        return;
      end
      if (!frame_eligible) begin
        return;
      end
      if (word_count[stream] == 0 && now != frame_start) begin
        flag_frame_error(now, $sformatf("stream %0d starts in frame cycle %0d", stream, now - frame_start));
      end
      if (tower_last_seen[stream]) begin
        flag_frame_error(now, $sformatf("stream %0d sends after its last", stream));
      end
      if (word_count[stream] < STREAM_WORDS) begin
        store_tower_word(stream, word_count[stream], data);
      end
      word_count[stream]++;
      if (last) begin
        if (word_count[stream] != STREAM_WORDS) begin
          flag_frame_error(now, $sformatf("stream %0d last on word %0d", stream, word_count[stream]));
        end
        tower_last_seen[stream] = 1;
      end
    endfunction

    static function void take_track_beat(input longint now, input bit last, input logic [63:0] data);
      if (!armed[TRACK_LANE]) begin
        if (last) begin
          arm_next[TRACK_LANE] = 1;
        end
        return;
      end
      if (!grid_running) begin
        Report::fail("bench: track word while no grid runs");
        return;
      end
      if (!frame_eligible) begin
        return;
      end
      if (track_last_seen) begin
        if (data[31]) begin
          flag_frame_error(now, "track word after track_last");
        end else begin
          Report::fail("bench: null track word after track_last");
        end
        return;
      end
      if (data[31]) begin
        if (present_count < MAX_TRACKS) begin
          frame_tracks[present_count] = data;
        end
        present_count++;
        if (present_count > MAX_TRACKS) begin
          flag_frame_error(now, "more than 32 tracks");
        end
      end
      if (last) begin
        track_last_seen = 1;
      end
    endfunction

    static function void close_frame(input longint now);
      SlotRecord slot;
      frame_open = 0;
      if (!frame_eligible) begin
        return;
      end
      for (int stream = 0; stream < 4; stream++) begin
        if (word_count[stream] != STREAM_WORDS || !tower_last_seen[stream]) begin
          flag_frame_error(now, $sformatf("stream %0d sent %0d words", stream, word_count[stream]));
        end
      end
      if (!track_last_seen) begin
        flag_frame_error(now, "no track_last in the frame");
      end
      slot = new;
      slot.frame = frame_start;
      slot.start = frame_start + SLOT_OFFSET;
      slot.error = frame_error;
      slot.track_count = present_count;
      slot.ecal = frame_ecal;
      slot.tracks = frame_tracks;
      slots.push_back(slot);
      if (frame_error) begin
        error_frames_seen++;
        for (int lane = 0; lane < 5; lane++) begin
          armed[lane] = 0;
        end
        grid_running = 0;
        grid_value.change(now, now + 4, 32'd0);
      end
    endfunction

    static function void start_slot(SlotRecord slot, input longint now);
      thresholds_t value;
      bit received;
      bit uncertain;
      bit ambiguous;
      packet_t packet;
      packet_counts_t counts;
      track_mask_t completed;
      int figure;
      int meetings;
      config_at(now, value, received, uncertain, ambiguous);
      figure = predict_slot_figure(slot.tracks, slot.error ? 0 : slot.track_count, arbiter_masks, completed,
                                   meetings);
      port_meetings += meetings;
      if (slot.error) begin
        for (int word = 0; word < PACKET_WORDS; word++) begin
          packet[word] = '0;
        end
        counts = '{passing: 0, survivors: 0, truncated: 0};
      end else begin
        if (ambiguous || !received) begin
          Report::fail($sformatf("bench: slot at cycle %0d starts while a configuration may be in flight", now));
        end
        predict_packet(slot.ecal, slot.tracks, slot.track_count, value, completed, packet, counts);
        Report::packets++;
        if (counts.truncated) begin
          Report::truncated_packets++;
        end
        foreach (packet[word]) begin
          if (packet[word] != 0) begin
            Report::candidates++;
          end
        end
        if (packet[PACKET_WORDS - 1] != 0) begin
          Report::full_packets++;
        end
        events_total++;
        events_value.change(now - 2, now + 3, 32'(events_total & 16'hffff));
      end
      for (int word = 0; word < PACKET_WORDS; word++) begin
        expected_output[now + PACKET_FROM_SLOT + word] = {(word == PACKET_WORDS - 1), packet[word]};
      end
      FlagCases::slot_started(slot.frame, now + PACKET_FROM_SLOT, slot.error, figure, meetings, counts, packet[0]);
      figure_due.push_back(now + FIGURE_FROM_SLOT);
      figure_value.push_back(figure);
    endfunction

    // The slot's figure enters SLOT_CYCLES at the end of its last cycle
    static function void end_slot(input longint now);
      int figure;
      figure = figure_value.pop_front();
      void'(figure_due.pop_front());
      if (figure > largest_figure) begin
        largest_figure = figure;
      end
      last_figure_value.change(now - 1, now + 2, 32'(figure));
      largest_figure_value.change(now - 1, now + 2, 32'(largest_figure));
    endfunction

    // With test_mode at 1 the reset synchronizers are bypassed, and only the cycle in which
    // rst_n rises is ignored
    static function void track_inputs(input longint now, input logic reset_n, input logic test_mode,
                                      input logic [3:0] valid, input logic [3:0] last,
                                      input logic [255:0] data, input logic track_valid,
                                      input logic track_last, input logic [63:0] track_data);
      if (reset_n !== 1'b1) begin
        if (!in_reset) begin
          framing_reset(now);
        end
        in_reset = 1;
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        release_cycle = now;
        ignored_after_release = (test_mode === 1'b1) ? IGNORED_IN_TEST : IGNORED_AFTER_RESET;
      end
      if (now < release_cycle + ignored_after_release) begin
        return;
      end

      // Frame boundary and grid start
      if (grid_running && now - frame_start == FRAME_CYCLES) begin
        open_frame(now);
      end
      if (!grid_running && armed[0] && armed[1] && armed[2] && armed[3] && valid != 4'b0000) begin
        grid_running = 1;
        grid_value.change(now, now + 3, 32'd1);
        open_frame(now);
      end

      // Words of this cycle
      for (int stream = 0; stream < 4; stream++) begin
        if (valid[stream] === 1'b1) begin
          take_tower_beat(now, stream, last[stream], data[64 * stream +: 64]);
        end
      end
      if (track_valid === 1'b1) begin
        take_track_beat(now, track_last, track_data);
      end
      for (int lane = 0; lane < 5; lane++) begin
        if (arm_next[lane]) begin
          armed[lane] = 1;
          arm_next[lane] = 0;
        end
      end

      // Frame end and slot starts
      if (grid_running && frame_open && now - frame_start == FRAME_CYCLES - 1) begin
        close_frame(now);
      end
      while (figure_due.size() > 0 && figure_due[0] <= now) begin
        end_slot(now);
      end
      while (slots.size() > 0 && slots[0].start <= now) begin
        SlotRecord slot;
        slot = slots.pop_front();
        if (slot.start != now) begin
          Report::fail("bench: slot start missed");
        end
        start_slot(slot, now);
      end
    endfunction

    // In the cycle in which rst_n falls the outputs may already be low
    static function void check_outputs(input longint now, input logic reset_n, input logic valid,
                                       input logic last, input logic [63:0] data);
      logic [64:0] expected;
      bit cleared;
      if (!output_checks) begin
        return;
      end
      cleared = (reset_n !== 1'b1 && !in_reset && valid === 1'b0 && last === 1'b0 && data === 64'd0);
      if (expected_output.exists(now)) begin
        expected = expected_output[now];
        expected_output.delete(now);
        if (cleared) begin
          return;
        end
        FlagCases::output_seen(now, data);
        if (valid !== 1'b1 || last !== expected[64] || data !== expected[63:0]) begin
          Report::fail($sformatf("output: expected valid 1 last %0d data %h, seen valid %b last %b data %h",
                                 expected[64], expected[63:0], valid, last, data));
        end
      end else if (valid !== 1'b0 || last !== 1'b0 || data !== 64'd0) begin
        Report::fail($sformatf("output: expected nothing, seen valid %b last %b data %h", valid, last, data));
      end
    endfunction

    // Last cycle on which anything is still expected
    static function longint busy_until();
      longint last;
      last = 0;
      foreach (expected_output[key]) begin
        if (key > last) begin
          last = key;
        end
      end
      foreach (slots[index]) begin
        if (slots[index].start + PACKET_FROM_SLOT + PACKET_WORDS > last) begin
          last = slots[index].start + PACKET_FROM_SLOT + PACKET_WORDS;
        end
      end
      if (frame_open && frame_eligible && frame_start + PACKET_OFFSET + PACKET_WORDS > last) begin
        last = frame_start + PACKET_OFFSET + PACKET_WORDS;
      end
      return last;
    endfunction

    // Register map
    static function bit writable(input logic [11:0] address);
      case ({address[11:2], 2'b00})
        ET_MIN_ADDRESS, EP_MIN_ADDRESS, EP_MAX_ADDRESS, SHAPE_MIN_ADDRESS, QUAL_MIN_ADDRESS: return 1;
        default: return 0;
      endcase
    endfunction

    static function bit listed(input logic [11:0] address);
      case ({address[11:2], 2'b00})
        ID_ADDRESS, CFG_STATE_ADDRESS, FRAME_ERRORS_ADDRESS, OVERRUNS_ADDRESS, SLOT_CYCLES_ADDRESS,
        EVENTS_ADDRESS, CORE_STATE_ADDRESS: return 1;
        default: return writable(address);
      endcase
    endfunction

    static function logic [31:0] register_value(input logic [11:0] address);
      case ({address[11:2], 2'b00})
        ET_MIN_ADDRESS: return 32'(registers.et_min);
        EP_MIN_ADDRESS: return 32'(registers.ep_min);
        EP_MAX_ADDRESS: return 32'(registers.ep_max);
        SHAPE_MIN_ADDRESS: return 32'(registers.shape_min);
        QUAL_MIN_ADDRESS: return 32'(registers.qual_min);
        default: return 32'd0;
      endcase
    endfunction

    // A write that completed
    static function void write_done(input logic [11:0] address, input logic [31:0] data,
                                    input logic error, input longint done);
      if (error !== !writable(address)) begin
        Report::fail($sformatf("apb: write to %h gave pslverr %b", address, error));
      end
      if (!writable(address)) begin
        return;
      end
      case ({address[11:2], 2'b00})
        ET_MIN_ADDRESS: registers.et_min = data[16:0];
        EP_MIN_ADDRESS: registers.ep_min = data[7:0];
        EP_MAX_ADDRESS: registers.ep_max = data[7:0];
        SHAPE_MIN_ADDRESS: registers.shape_min = data[7:0];
        default: registers.qual_min = data[3:0];
      endcase
      if (core_reset_held) begin
        config_quiet_from = NEVER;
      end else begin
        send_registers(done, done);
      end
    endfunction

    // Copies taken before an APB reset are gone once it ends
    static function void check_timed(input string name, TimedValue value, input logic [31:0] seen,
                                     input longint done);
      string allowed;
      longint from;
      from = done - status_lag;
      if (from < apb_released - 10) begin
        from = apb_released - 10;
      end
      if (!value.accepts(done, seen, from, done < apb_zero_until, allowed)) begin
        Report::fail($sformatf("apb: %s read %0d, allowed%s", name, seen, allowed));
      end
    endfunction

    static function void check_slot_cycles(input logic [31:0] seen, input longint done);
      int largest;
      int last;
      largest = int'(seen[7:0]);
      last = int'(seen[15:8]);
      if (seen[31:16] != 0) begin
        Report::fail($sformatf("apb: SLOT_CYCLES %h has bits above 15", seen));
      end
      if (largest > FIGURE_LIMIT) begin
        Report::fail($sformatf("apb: SLOT_CYCLES largest figure %0d, an overrun", largest));
      end
      if (last > largest) begin
        Report::fail($sformatf("apb: SLOT_CYCLES last figure %0d above the largest %0d", last, largest));
      end
      check_timed("SLOT_CYCLES largest figure", largest_figure_value, 32'(largest), done);
      check_timed("SLOT_CYCLES last figure", last_figure_value, 32'(last), done);
    endfunction

    // A read that completed
    static function void read_done(input logic [11:0] address, input logic [31:0] seen,
                                   input logic error, input longint done);
      if (!listed(address)) begin
        if (error !== 1'b1 || seen !== 32'd0) begin
          Report::fail($sformatf("apb: read of unlisted %h gave pslverr %b data %h", address, error, seen));
        end
        return;
      end
      if (error !== 1'b0) begin
        Report::fail($sformatf("apb: read of %h gave pslverr", address));
      end
      case ({address[11:2], 2'b00})
        ID_ADDRESS: begin
          if (seen !== BLOCK_ID) begin
            Report::fail($sformatf("apb: ID read %h", seen));
          end
        end
        CFG_STATE_ADDRESS: begin
          if (seen[31:1] !== 31'd0) begin
            Report::fail($sformatf("apb: CFG_STATE read %h", seen));
          end
          if (done > config_quiet_from && !core_reset_held && seen[0] !== 1'b0) begin
            Report::fail("apb: CFG_STATE shows a transfer pending long after the last one");
          end
        end
        FRAME_ERRORS_ADDRESS: check_timed("FRAME_ERRORS", frame_errors_value, seen, done);
        OVERRUNS_ADDRESS: begin
          if (seen !== 32'd0) begin
            Report::fail($sformatf("apb: OVERRUNS read %0d", seen));
          end
        end
        SLOT_CYCLES_ADDRESS: check_slot_cycles(seen, done);
        EVENTS_ADDRESS: check_timed("EVENTS", events_value, seen, done);
        CORE_STATE_ADDRESS: begin
          if (seen[31:2] !== 30'd0) begin
            Report::fail($sformatf("apb: CORE_STATE %h has bits above 1", seen));
          end
          check_timed("CORE_STATE grid bit", grid_value, 32'(seen[0]), done);
          check_timed("CORE_STATE configuration bit", received_value, 32'(seen[1]), done);
        end
        default: begin
          if (seen !== register_value(address)) begin
            Report::fail($sformatf("apb: register %h read %h, expected %h", address, seen,
                                   register_value(address)));
          end
        end
      endcase
    endfunction
  endclass

  // Event building
  localparam int LAYOUT_PACKED = 0;
  localparam int LAYOUT_IDLES_FIRST = 1;
  localparam int LAYOUT_RANDOM = 2;
  localparam int ISOLATED_PLACES = 44;
  localparam int ARRANGE_MIXED = 0;
  localparam int ARRANGE_LOWEST_LAST = 1;
  localparam int ARRANGE_HIGHEST_LAST = 2;
  localparam int ARRANGE_EQUAL_ET = 3;

  typedef struct {
    int window;
    int core;
    int pt;
    int quality;
  } track_plan_t;

  class Builder;
    static function EventStimulus new_event();
      EventStimulus stimulus;
      stimulus = new;
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          stimulus.tower[eta][phi] = {20'(Random::word()), 12'(Random::range(0, 12))};
        end
      end
      return stimulus;
    endfunction

    static function void set_energy(EventStimulus stimulus, input int eta, input int phi, input int energy);
      if (eta < 0 || eta >= REGION_SIZE || phi < 0 || phi >= REGION_SIZE) begin
        return;
      end
      stimulus.tower[eta][phi][11:0] = 12'((energy > 4095) ? 4095 : ((energy < 0) ? 0 : energy));
    endfunction

    static function int energy_at(EventStimulus stimulus, input int eta, input int phi);
      if (eta < 0 || eta >= REGION_SIZE || phi < 0 || phi >= REGION_SIZE) begin
        return 0;
      end
      return int'(stimulus.tower[eta][phi][11:0]);
    endfunction

    static function void add_cluster(EventStimulus stimulus, input int eta, input int phi, input int peak);
      for (int deta = -2; deta <= 2; deta++) begin
        for (int dphi = -2; dphi <= 2; dphi++) begin
          int share;
          int distance;
          distance = ((deta < 0) ? -deta : deta) + ((dphi < 0) ? -dphi : dphi);
          share = peak >> (2 * distance);
          set_energy(stimulus, eta + deta, phi + dphi, energy_at(stimulus, eta + deta, phi + dphi) + share);
        end
      end
    endfunction

    static function void grid_of(EventStimulus stimulus, output ecal_grid_t grid);
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          grid[eta][phi] = stimulus.tower[eta][phi][11:0];
        end
      end
    endfunction

    static function int window_of(EventStimulus stimulus, input int eta, input int phi, input int charge);
      ecal_grid_t grid;
      grid_of(stimulus, grid);
      return window_sum(grid, eta, phi, charge);
    endfunction

    // Track word with random bits in the ignored fields
    static function logic [63:0] track_word(input int pt, input int eta, input int phi,
                                               input int charge, input int quality);
      logic [63:0] word;
      word = make_track((pt > 16383) ? 16383 : ((pt < 0) ? 0 : pt), eta, phi, charge, quality);
      word[30:29] = 2'(Random::word());
      word[63:32] = Random::word();
      return word;
    endfunction

    static function logic [63:0] null_word();
      logic [63:0] word;
      word = Random::wide();
      word[31] = 1'b0;
      return word;
    endfunction

    // pT for a wanted E/p in sixteenths
    static function int pt_for_ratio(input int energy, input int ratio);
      if (ratio <= 0) begin
        return 16383;
      end
      return (16 * energy + ratio / 2) / ratio;
    endfunction

    static function logic [63:0] random_track_near(EventStimulus stimulus, input int eta, input int phi,
                                                      input thresholds_t thresholds, input int pass_percent);
      int charge;
      int energy;
      int pt;
      charge = Random::range(0, 1);
      energy = window_of(stimulus, eta, phi, charge);
      if (Random::range(1, 100) <= pass_percent) begin
        pt = pt_for_ratio(energy, Random::range(int'(thresholds.ep_min) + 1, int'(thresholds.ep_max) - 1));
      end else begin
        pt = Random::range(0, 4 * energy + 60);
      end
      return track_word(pt, eta, phi, charge, Random::range(0, 15));
    endfunction

    // Layouts of the four tower streams and the track stream inside the frame

    static function logic [63:0] tower_word(EventStimulus stimulus, input int stream, input int word);
      int pair;
      int phi;
      pair = word & 15;
      phi = (((word >> 5) & 3) << 3) | (stream << 1) | ((word >> 4) & 1);
      return {stimulus.tower[2 * pair + 1][phi], stimulus.tower[2 * pair][phi]};
    endfunction

    static function void layout_towers(EventStimulus stimulus, input int layout);
      for (int stream = 0; stream < 4; stream++) begin
        int offset;
        int spare;
        LaneBeats target;
        target = stimulus.lanes[stream];
        target.beats.delete();
        offset = 0;
        spare = FRAME_CYCLES - STREAM_WORDS;
        for (int word = 0; word < STREAM_WORDS; word++) begin
          lane_beat_t beat;
          if (word > 0) begin
            offset++;
            if (layout == LAYOUT_IDLES_FIRST && word == 1) begin
              offset += spare;
              spare = 0;
            end else if (layout == LAYOUT_RANDOM && spare > 0 && Random::range(0, 3) == 0) begin
              int gap;
              gap = Random::range(0, (spare < 3) ? spare : 3);
              offset += gap;
              spare -= gap;
            end
          end
          beat.offset = offset;
          beat.last = (word == STREAM_WORDS - 1);
          beat.data = tower_word(stimulus, stream, word);
          target.beats.push_back(beat);
        end
      end
    endfunction

    static function void layout_tracks(EventStimulus stimulus, input int layout);
      int count;
      int offset;
      int spare;
      LaneBeats target;
      count = stimulus.track_words.size();
      target = stimulus.lanes[TRACK_LANE];
      target.beats.delete();
      if (count == 0) begin
        return;
      end
      spare = FRAME_CYCLES - count;
      offset = (layout == LAYOUT_IDLES_FIRST) ? spare : ((layout == LAYOUT_RANDOM) ? Random::range(0, spare / 4) : 0);
      spare -= offset;
      for (int index = 0; index < count; index++) begin
        lane_beat_t beat;
        if (index > 0) begin
          offset++;
          if (layout == LAYOUT_RANDOM && spare > 0) begin
            int gap;
            gap = Random::range(0, (spare < 6) ? spare : 6);
            offset += gap;
            spare -= gap;
          end
        end
        beat.offset = offset;
        beat.last = (index == count - 1);
        beat.data = stimulus.track_words[index];
        target.beats.push_back(beat);
      end
    endfunction

    static function void layout_event(EventStimulus stimulus, input int layout);
      layout_towers(stimulus, layout);
      layout_tracks(stimulus, layout);
    endfunction

    static function void add_null_words(EventStimulus stimulus, input int count);
      for (int index = 0; index < count; index++) begin
        stimulus.track_words.insert(Random::range(0, stimulus.track_words.size()), null_word());
      end
    endfunction

    static function void make_empty(EventStimulus stimulus);
      stimulus.track_words.delete();
      stimulus.track_words.push_back(null_word());
    endfunction

    // Clustered event, tracks gathered on the clusters so that engines meet on banks
    static function EventStimulus workload_event(input int tracks, input thresholds_t thresholds);
      EventStimulus stimulus;
      int centre_eta [6];
      int centre_phi [6];
      int clusters;
      stimulus = new_event();
      clusters = Random::range(2, 6);
      for (int cluster = 0; cluster < clusters; cluster++) begin
        centre_eta[cluster] = Random::range(0, 31);
        centre_phi[cluster] = Random::range(0, 31);
        add_cluster(stimulus, centre_eta[cluster], centre_phi[cluster], Random::range(300, 2500));
      end
      for (int index = 0; index < tracks; index++) begin
        int eta;
        int phi;
        if (Random::range(0, 3) != 0) begin
          int cluster;
          cluster = Random::range(0, clusters - 1);
          eta = centre_eta[cluster] + Random::range(-2, 2);
          phi = centre_phi[cluster] + Random::range(-2, 2);
          eta = (eta < 0) ? 0 : ((eta > 31) ? 31 : eta);
          phi = (phi < 0) ? 0 : ((phi > 31) ? 31 : phi);
        end else begin
          eta = Random::range(0, 31);
          phi = Random::range(0, 31);
        end
        stimulus.track_words.push_back(random_track_near(stimulus, eta, phi, thresholds, 65));
      end
      if (tracks == 0) begin
        make_empty(stimulus);
      end
      return stimulus;
    endfunction

    // Isolated windows: eleven eta places by four phi places, none sharing a tower

    static function int isolated_eta(input int place);
      return 1 + 3 * (place % 11);
    endfunction

    static function int isolated_seed_phi(input int place, input int charge);
      return 8 * (place / 11) + ((charge == 0) ? 2 : 4);
    endfunction

    // Sets one isolated window to the wanted window and core sums
    static function void shape_window(EventStimulus stimulus, input int place, input int charge,
                                         input int window, input int core);
      int eta;
      int phi;
      int row;
      int core_towers;
      int strip_towers;
      int core_left;
      int strip_left;
      eta = isolated_eta(place);
      phi = isolated_seed_phi(place, charge);
      row = 8 * (place / 11);
      core_towers = 0;
      strip_towers = 0;
      for (int deta = -1; deta <= 1; deta++) begin
        for (int dphi = 0; dphi < 7; dphi++) begin
          if (eta + deta < REGION_SIZE) begin
            if (row + dphi >= phi - 1 && row + dphi <= phi + 1) begin
              core_towers++;
            end else begin
              strip_towers++;
            end
          end
        end
      end
      core_left = core;
      strip_left = window - core;
      if (core_left > 4095 * core_towers || strip_left < 0 || strip_left > 4095 * strip_towers) begin
        Report::fail($sformatf("bench: window %0d core %0d cannot be laid", window, core));
      end
      for (int deta = -1; deta <= 1; deta++) begin
        for (int dphi = 0; dphi < 7; dphi++) begin
          if (eta + deta < REGION_SIZE) begin
            int share;
            if (row + dphi >= phi - 1 && row + dphi <= phi + 1) begin
              share = (core_left + core_towers - 1) / core_towers;
              share = (share > core_left) ? core_left : share;
              core_left -= share;
              core_towers--;
            end else begin
              share = (strip_left + strip_towers - 1) / strip_towers;
              share = (share > strip_left) ? strip_left : share;
              strip_left -= share;
              strip_towers--;
            end
            set_energy(stimulus, eta + deta, row + dphi, share);
          end
        end
      end
    endfunction

    // pT that passes both E/p cuts of every configuration in the list
    static function int common_pt(input int energy, input thresholds_t configs [$]);
      int low_ratio;
      int high_ratio;
      int pt;
      low_ratio = 0;
      high_ratio = 255;
      foreach (configs[index]) begin
        if (int'(configs[index].ep_min) > low_ratio) begin
          low_ratio = int'(configs[index].ep_min);
        end
        if (int'(configs[index].ep_max) < high_ratio) begin
          high_ratio = int'(configs[index].ep_max);
        end
      end
      pt = pt_for_ratio(energy, (low_ratio + high_ratio) / 2);
      for (int step = 0; step < 64; step++) begin
        bit good;
        good = 1;
        foreach (configs[index]) begin
          if (16 * longint'(energy) < longint'(pt) * longint'(configs[index].ep_min)) begin
            good = 0;
          end
          if (16 * longint'(energy) > longint'(pt) * longint'(configs[index].ep_max)) begin
            good = 0;
          end
        end
        if (good && pt <= 16383) begin
          return pt;
        end
        pt = (step % 2 == 0) ? pt + step + 1 : pt - step - 1;
        pt = (pt < 1) ? 1 : pt;
      end
      Report::fail($sformatf("bench: no common pT for window %0d", energy));
      return pt;
    endfunction


    // Tracks on both sides of every cut of each configuration, every other cut met by all
    static function EventStimulus threshold_event(input thresholds_t configs [$]);
      EventStimulus stimulus;
      track_plan_t plans [$];
      int places [$];
      int comfortable;
      int highest_et;
      stimulus = new_event();
      highest_et = 0;
      foreach (configs[index]) begin
        if (int'(configs[index].et_min) > highest_et) begin
          highest_et = int'(configs[index].et_min);
        end
      end
      comfortable = highest_et + Random::range(50, 400);
      foreach (configs[index]) begin
        thresholds_t cut;
        track_plan_t plan;
        int energy;
        cut = configs[index];

        // Window ET
        if (cut.et_min > 0) begin
          for (int side = 0; side < 2; side++) begin
            plan.window = int'(cut.et_min) - side;
            plan.core = plan.window;
            plan.pt = common_pt(plan.window, configs);
            plan.quality = 15;
            plans.push_back(plan);
          end
        end

        // E/p floor
        if (cut.ep_min > 0) begin
          energy = ((comfortable + int'(cut.ep_min) - 1) / int'(cut.ep_min)) * int'(cut.ep_min);
          for (int side = 0; side < 2; side++) begin
            plan.window = energy;
            plan.core = energy;
            plan.pt = 16 * energy / int'(cut.ep_min) + side;
            plan.quality = 15;
            plans.push_back(plan);
          end
        end

        // E/p ceiling
        if (cut.ep_max > 0) begin
          energy = ((comfortable + int'(cut.ep_max) - 1) / int'(cut.ep_max)) * int'(cut.ep_max);
          for (int side = 0; side < 2; side++) begin
            plan.window = energy;
            plan.core = energy;
            plan.pt = 16 * energy / int'(cut.ep_max) - side;
            plan.quality = 15;
            plans.push_back(plan);
          end
        end

        // Shape
        energy = 256 * ((comfortable + 255) / 256);
        for (int side = 0; side < 2; side++) begin
          plan.window = energy;
          plan.core = (energy / 256) * int'(cut.shape_min) - side;
          plan.pt = common_pt(energy, configs);
          plan.quality = 15;
          if (plan.core >= 0) begin
            plans.push_back(plan);
          end
        end

        // Quality
        for (int side = 0; side < 2; side++) begin
          plan.window = comfortable + Random::range(0, 50);
          plan.core = plan.window;
          plan.pt = common_pt(plan.window, configs);
          plan.quality = int'(cut.qual_min) - side;
          if (plan.quality >= 0) begin
            plans.push_back(plan);
          end
        end
      end

      // Fill up with random isolated tracks
      while (plans.size() < MAX_TRACKS) begin
        track_plan_t plan;
        plan.window = Random::range(0, comfortable * 2);
        plan.core = Random::range(plan.window / 3, plan.window);
        plan.pt = Random::range(1, 3 * plan.window + 10);
        plan.quality = Random::range(0, 15);
        plans.push_back(plan);
      end
      while (plans.size() > MAX_TRACKS) begin
        void'(plans.pop_back());
      end

      // Random places and order
      for (int place = 0; place < ISOLATED_PLACES; place++) begin
        places.insert(Random::range(0, places.size()), place);
      end
      for (int index = 0; index < MAX_TRACKS; index++) begin
        int pick;
        int charge;
        pick = Random::range(0, plans.size() - 1);
        charge = Random::range(0, 1);
        shape_window(stimulus, places[index], charge, plans[pick].window, plans[pick].core);
        stimulus.track_words.push_back(track_word(plans[pick].pt, isolated_eta(places[index]),
                                                  isolated_seed_phi(places[index], charge), charge,
                                                  plans[pick].quality));
        plans.delete(pick);
      end
      return stimulus;
    endfunction

    // Isolated passing tracks, more than sixteen, with ties in et
    static function EventStimulus survivors_event(input int tracks, input int distinct_energies);
      EventStimulus stimulus;
      int places [$];
      stimulus = new_event();
      for (int place = 0; place < ISOLATED_PLACES; place++) begin
        places.insert(Random::range(0, places.size()), place);
      end
      for (int index = 0; index < tracks; index++) begin
        int charge;
        int energy;
        charge = Random::range(0, 1);
        energy = 500 + 37 * Random::range(0, distinct_energies - 1);
        shape_window(stimulus, places[index], charge, energy, energy - Random::range(0, energy / 3));
        stimulus.track_words.push_back(track_word(energy + Random::range(-energy / 4, energy / 4),
                                                  isolated_eta(places[index]),
                                                  isolated_seed_phi(places[index], charge), charge,
                                                  Random::range(1, 15)));
      end
      return stimulus;
    endfunction

    // Seeds on every edge and corner
    static function EventStimulus edge_event(input int variant);
      EventStimulus stimulus;
      int seeds_eta [$];
      int seeds_phi [$];
      stimulus = new_event();
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          if (eta < 2 || eta > 29 || phi < 4 || phi > 27) begin
            set_energy(stimulus, eta, phi, Random::range(0, 600));
          end
        end
      end
      seeds_eta = '{0, 0, 31, 31, 0, 31, 0, 31};
      seeds_phi = '{0, 31, 0, 31, 1, 30, 2, 29};
      for (int index = 0; index < 12; index++) begin
        seeds_eta.push_back((variant == 0) ? Random::range(0, 1) : Random::range(30, 31));
        seeds_phi.push_back(Random::range(0, 31));
      end
      for (int index = 0; index < 12; index++) begin
        seeds_eta.push_back(Random::range(0, 31));
        seeds_phi.push_back((index % 2 == 0) ? Random::range(0, 3) : Random::range(28, 31));
      end
      for (int index = 0; index < MAX_TRACKS; index++) begin
        int charge;
        int energy;
        charge = (index < 8) ? variant : Random::range(0, 1);
        energy = window_of(stimulus, seeds_eta[index], seeds_phi[index], charge);
        stimulus.track_words.push_back(track_word(energy + Random::range(-energy / 3, energy / 3),
                                                  seeds_eta[index], seeds_phi[index], charge,
                                                  Random::range(1, 15)));
      end
      return stimulus;
    endfunction


    // Full events of seeds on the phi edges in random order, so that under full load a window
    // cut by the top of the region is often followed by one cut by the bottom. The bottom seeds
    // stand on isolated eta places and pass with a high ET, so a row lost from their windows
    // shows in the packet. Variant v pairs top windows that keep v + 1 rows with bottom windows
    // that start v rows in.
    static function EventStimulus edge_load_event(input int variant);
      EventStimulus stimulus;
      int top_phi [$];
      int top_charge [$];
      int bottom_phi [$];
      int bottom_charge [$];
      int places [$];
      int bottoms;
      int offset;
      stimulus = new_event();
      case (variant)
        2: begin
          top_phi = '{31, 28};
          top_charge = '{0, 0};
          bottom_phi = '{0, 2};
          bottom_charge = '{0, 1};
        end
        3: begin
          top_phi = '{30, 30};
          top_charge = '{0, 1};
          bottom_phi = '{1, 1};
          bottom_charge = '{1, 0};
        end
        default: begin
          top_phi = '{29, 31};
          top_charge = '{0, 1};
          bottom_phi = '{0, 0};
          bottom_charge = '{1, 1};
        end
      endcase
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          if (phi < 3) begin
            set_energy(stimulus, eta, phi, Random::range(600, 1200));
          end else begin
            set_energy(stimulus, eta, phi, (phi < 8) ? Random::range(60, 300) : Random::range(0, 20));
          end
        end
      end
      offset = Random::range(0, 1);
      bottoms = Random::range(9, 11);
      for (int place = 0; place < bottoms; place++) begin
        places.insert(Random::range(0, places.size()), offset + 3 * place);
      end
      for (int index = 0; index < MAX_TRACKS; index++) begin
        int eta;
        int phi;
        int charge;
        int pick;
        int energy;
        int quality;
        if (places.size() > 0 && Random::range(1, MAX_TRACKS - index) <= places.size()) begin
          eta = places.pop_front();
          pick = (Random::range(0, 3) == 0) ? 1 : 0;
          phi = bottom_phi[pick];
          charge = bottom_charge[pick];
          quality = Random::range(1, 15);
        end else begin
          eta = Random::range(0, 31);
          pick = (Random::range(0, 3) == 0) ? 1 : 0;
          phi = top_phi[pick];
          charge = top_charge[pick];
          quality = (Random::range(0, 2) == 0) ? Random::range(1, 15) : 0;
        end
        energy = window_of(stimulus, eta, phi, charge);
        stimulus.track_words.push_back(track_word(energy + Random::range(-energy / 4, energy / 4),
                                                  eta, phi, charge, quality));
      end
      return stimulus;
    endfunction


    // Phi and eta edges at eight banks. Eight seeds stand at the bottom of the region and eight
    // at the top, one for each window that the edge cuts to 3 to 7 rows, on eta places three
    // apart that always take in both ends of the variant's eta range. Every tower near the phi
    // edges is lit, so a row or tower read twice or missed changes the window ET, and each seed
    // tower is bright enough that the sixteen tracks on the seeds pass and survive with
    // closeness 0. A loser with a worse closeness on each seed doubles the load on the banks.
    static function EventStimulus bank_edge_event(input int variant);
      EventStimulus stimulus;
      int bottom_phi [8];
      int top_phi [8];
      int places [$];
      int chosen [$];
      logic [63:0] words [$];
      bottom_phi = '{0, 0, 1, 1, 2, 2, 3, 3};
      top_phi = '{31, 31, 30, 30, 29, 29, 28, 28};
      stimulus = new_event();
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          if (phi < 8 || phi > 23) begin
            set_energy(stimulus, eta, phi, Random::range(16, 60));
          end
        end
      end
      for (int side = 0; side < 2; side++) begin
        int order [$];
        case (variant % 3)
          0: places = '{0, 3, 6, 9, 12, 15, 18, 21, 24, 27, 31};
          1: places = '{1, 4, 7, 10, 13, 16, 19, 22, 25, 28, 31};
          default: places = '{0, 3, 6, 9, 12, 15, 18, 21, 24, 27, 30};
        endcase
        chosen = '{places[0], places[places.size() - 1]};
        places.delete(places.size() - 1);
        places.delete(0);
        while (chosen.size() < 8) begin
          int pick;
          pick = Random::range(0, places.size() - 1);
          chosen.push_back(places[pick]);
          places.delete(pick);
        end
        for (int window = 0; window < 8; window++) begin
          order.insert(Random::range(0, order.size()), window);
        end
        for (int index = 0; index < 8; index++) begin
          int eta;
          int phi;
          int charge;
          int energy;
          eta = chosen[index];
          phi = (side == 0) ? bottom_phi[order[index]] : top_phi[order[index]];
          charge = order[index] % 2;
          set_energy(stimulus, eta, phi, Random::range(1300, 3000));
          energy = window_of(stimulus, eta, phi, charge);
          words.insert(Random::range(0, words.size()), track_word(energy, eta, phi, charge, Random::range(1, 15)));
          words.insert(Random::range(0, words.size()),
                       track_word((Random::range(0, 1) == 0) ? (3 * energy) / 4 : energy + energy / 8, eta, phi,
                                  charge, Random::range(1, 15)));
        end
      end
      stimulus.track_words = words;
      return stimulus;
    endfunction

    // Windows of three rows beside full windows three rows in, at eight banks: at the bottom
    // seeds at phi 0 with charge 1 (rows 0 to 2) and at phi 3 with charge 0 (rows 1 to 7), at
    // the top seeds at phi 31 with charge 0 (rows 29 to 31) and at phi 28 with charge 1 (rows 24
    // to 30). The short windows crowd three banks that the long ones cross in a rotated order,
    // so a port 1 loses while its port 0 wins, and port 0 then asks for port 1's row. Windows of
    // one kind alone pipeline without a meeting. Sixteen survivors stand on eta places three
    // apart inside eta 1 to 29, so both ports of every engine are busy, and each has a loser on
    // its own seed with a worse closeness.
    static function EventStimulus meeting_event(input int variant);
      EventStimulus stimulus;
      logic [63:0] words [$];
      int short_phi;
      int long_phi;
      stimulus = new_event();
      short_phi = (variant % 2 == 0) ? 0 : 31;
      long_phi = (variant % 2 == 0) ? 3 : 28;
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          if (phi < 8 || phi > 23) begin
            set_energy(stimulus, eta, phi, Random::range(16, 60));
          end
        end
      end
      for (int kind = 0; kind < 2; kind++) begin
        int places [$];
        int phi;
        int charge;
        phi = (kind == 0) ? short_phi : long_phi;
        charge = (kind == 0) ? 1 - variant % 2 : variant % 2;
        for (int place = 0; place < 10; place++) begin
          places.push_back(1 + kind + 3 * place);
        end
        for (int index = 0; index < 8; index++) begin
          int pick;
          int eta;
          int energy;
          logic [63:0] loser;
          pick = Random::range(0, places.size() - 1);
          eta = places[pick];
          places.delete(pick);
          set_energy(stimulus, eta, phi, Random::range(1300, 3000));
          energy = window_of(stimulus, eta, phi, charge);
          words.insert(Random::range(0, words.size()), track_word(energy, eta, phi, charge, Random::range(1, 15)));
          loser = track_word((Random::range(0, 1) == 0) ? (3 * energy) / 4 : energy + energy / 8, eta, phi, charge,
                             Random::range(1, 15));
          words.insert(Random::range(0, words.size()), loser);
        end
      end
      stimulus.track_words = words;
      return stimulus;
    endfunction

    // The event with the longest slot that the search of the slot model found at eight banks,
    // seeds as eta, phi and charge in track order, on random towers with each pT at its window ET
    static function EventStimulus searched_worst_event();
      EventStimulus stimulus;
      int seeds [$];
      stimulus = new_event();
      seeds = '{11, 19, 1, 16, 11, 1, 24, 12, 1, 4, 22, 1, 6, 29, 0, 23, 9, 1, 19, 11, 1, 11, 12, 1,
                14, 12, 1, 3, 16, 1, 22, 12, 1, 22, 22, 1, 1, 18, 1, 12, 10, 1, 1, 4, 0, 26, 26, 1,
                9, 0, 0, 29, 25, 1, 5, 22, 1, 18, 18, 1, 9, 11, 1, 15, 11, 1, 23, 4, 1, 1, 4, 0,
                25, 29, 0, 10, 4, 0, 18, 20, 0, 14, 9, 1, 30, 25, 1, 15, 9, 1, 29, 17, 1, 15, 12, 1};
      for (int index = 0; index + 2 < seeds.size(); index += 3) begin
        int eta;
        int phi;
        int charge;
        eta = seeds[index];
        phi = seeds[index + 1];
        charge = seeds[index + 2];
        stimulus.track_words.push_back(track_word(window_of(stimulus, eta, phi, charge), eta, phi, charge,
                                                  Random::range(1, 15)));
      end
      return stimulus;
    endfunction

    // Two events for one half, two frames apart. The first passes 20 isolated tracks with
    // closeness 0. The second has 8 tracks on the seeds of the first one's indices 12 to 19,
    // with a worse closeness, so only its own candidates may decide its packet.
    static function void stale_pair(output EventStimulus earlier, output EventStimulus later);
      int places [$];
      int charges [$];
      earlier = new_event();
      later = new_event();
      for (int place = 0; place < ISOLATED_PLACES; place++) begin
        places.insert(Random::range(0, places.size()), place);
      end
      for (int index = 0; index < 20; index++) begin
        int energy;
        charges.push_back(Random::range(0, 1));
        energy = Random::range(500, 3000);
        shape_window(earlier, places[index], charges[index], energy, energy - Random::range(0, energy / 4));
        earlier.track_words.push_back(track_word(energy, isolated_eta(places[index]),
                                                 isolated_seed_phi(places[index], charges[index]),
                                                 charges[index], 15));
      end
      for (int index = 0; index < 8; index++) begin
        int place;
        int energy;
        place = index + 12;
        energy = Random::range(500, 3000);
        shape_window(later, places[place], charges[place], energy, energy - Random::range(0, energy / 4));
        later.track_words.push_back(track_word(energy + energy / 8, isolated_eta(places[place]),
                                               isolated_seed_phi(places[place], charges[place]),
                                               charges[place], 15));
      end
    endfunction


    // Overlapping seeds with equal closeness, in a band uniform in eta
    static function EventStimulus tie_event();
      EventStimulus stimulus;
      int band_phi;
      int pt;
      stimulus = new_event();
      band_phi = Random::range(6, 24);
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          set_energy(stimulus, eta, phi, (phi >= band_phi - 1 && phi <= band_phi + 1) ? 200 : 10);
        end
      end
      pt = window_of(stimulus, 10, band_phi, 0) + 40;
      for (int index = 0; index < 24; index++) begin
        int eta;
        eta = 2 + 3 * (index / 3) + Random::range(0, 2);
        stimulus.track_words.push_back(track_word(pt, eta, band_phi, 0, 5));
      end
      for (int index = 0; index < 8; index++) begin
        stimulus.track_words.push_back(track_word(pt + Random::range(-3, 3), Random::range(1, 30),
                                                  band_phi + Random::range(-1, 1), 0, 5));
      end
      return stimulus;
    endfunction


    // Groups of consecutive track indices on overlapping seeds, every track with pT equal to
    // its window ET, so every overlap is a tie in closeness and only the lowest index of a group
    // survives. The first group holds offset tracks, so offsets 0 to 2 put every index pair
    // (i, i + 1) and (i, i + 2) into one group. Groups stand on three energy rows around four
    // phi bands and on eta places five apart, so no two groups overlap.
    static function EventStimulus tie_group_event(input int offset);
      EventStimulus stimulus;
      int places [$];
      int group_place;
      int group_left;
      stimulus = new_event();
      for (int eta = 0; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          set_energy(stimulus, eta, phi, (phi % 8 >= 1 && phi % 8 <= 3) ? Random::range(100, 190) : 0);
        end
      end
      for (int place = 0; place < 24; place++) begin
        places.insert(Random::range(0, places.size()), place);
      end
      group_left = (offset > 0) ? offset : 3;
      group_place = places.pop_front();
      for (int index = 0; index < MAX_TRACKS; index++) begin
        int eta;
        int phi;
        int charge;
        if (group_left == 0) begin
          group_left = 3;
          group_place = places.pop_front();
        end
        group_left--;
        eta = 5 * (group_place % 6) + Random::range(0, 2);
        phi = 8 * (group_place / 6) + 2 + Random::range(-1, 1);
        charge = Random::range(0, 1);
        stimulus.track_words.push_back(track_word(window_of(stimulus, eta, phi, charge), eta, phi,
                                                  charge, Random::range(1, 15)));
      end
      return stimulus;
    endfunction


    // Saturated window ET and a zero pT, for a configuration that lets them pass
    static function EventStimulus saturation_event();
      EventStimulus stimulus;
      stimulus = new_event();
      for (int eta = 0; eta < 12; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          set_energy(stimulus, eta, phi, 4095);
        end
      end
      for (int eta = 20; eta < REGION_SIZE; eta++) begin
        for (int phi = 0; phi < REGION_SIZE; phi++) begin
          set_energy(stimulus, eta, phi, 0);
        end
      end
      stimulus.track_words.push_back(track_word(8000, 5, 10, 0, 0));
      stimulus.track_words.push_back(track_word(6000, 9, 20, 1, 2));
      stimulus.track_words.push_back(track_word(16383, 2, 26, 0, 9));
      stimulus.track_words.push_back(track_word(0, 25, 10, 0, 0));
      stimulus.track_words.push_back(track_word(0, 29, 25, 1, 3));
      stimulus.track_words.push_back(track_word(0, 5, 2, 0, 0));
      for (int index = 0; index < 10; index++) begin
        stimulus.track_words.push_back(track_word(Random::range(0, 16383), Random::range(0, 31),
                                                  Random::range(0, 31), Random::range(0, 1),
                                                  Random::range(0, 15)));
      end
      return stimulus;
    endfunction


    // Survivor counts around the 16 places of a packet, on the reset thresholds. Every track
    // stands on an isolated place. A survivor has pT equal to its window ET, so closeness 0, and
    // each loser shares a survivor's seed with a worse closeness. Failing tracks have quality 0.
    static function EventStimulus flag_event(input int survivors, input int losers, input int failing,
                                             input int arrangement);
      EventStimulus stimulus;
      int places [$];
      int energies [$];
      logic [63:0] winners [$];
      logic [63:0] others [$];
      int lowest;
      int highest;
      stimulus = new_event();
      for (int place = 0; place < ISOLATED_PLACES; place++) begin
        places.insert(Random::range(0, places.size()), place);
      end
      if (survivors + failing > ISOLATED_PLACES || (losers > 0 && survivors == 0)) begin
        Report::fail($sformatf("bench: no room for %0d survivors and %0d failing tracks", survivors, failing));
      end
      for (int index = 0; index < survivors; index++) begin
        energies.insert(Random::range(0, energies.size()),
                        (arrangement == ARRANGE_EQUAL_ET) ? 1200 : 400 + 61 * index + Random::range(0, 30));
      end
      lowest = 0;
      highest = 0;
      for (int index = 0; index < survivors; index++) begin
        int charge;
        int place;
        charge = Random::range(0, 1);
        place = places[index];
        shape_window(stimulus, place, charge, energies[index], energies[index] - Random::range(0, energies[index] / 3));
        winners.push_back(track_word(energies[index], isolated_eta(place), isolated_seed_phi(place, charge),
                                     charge, Random::range(1, 15)));
        if (energies[index] < energies[lowest]) begin
          lowest = index;
        end
        if (energies[index] > energies[highest]) begin
          highest = index;
        end
      end
      for (int index = 0; index < losers; index++) begin
        logic [63:0] word;
        int energy;
        int winner;
        winner = index % survivors;
        energy = int'(winners[winner][13:0]);
        word = winners[winner];
        word[13:0] = 14'((Random::range(0, 1) == 0) ? (3 * energy) / 4 : energy + energy / 8);
        word[28:25] = 4'(Random::range(1, 15));
        others.insert(Random::range(0, others.size()), word);
      end
      for (int index = 0; index < failing; index++) begin
        int charge;
        int place;
        int energy;
        charge = Random::range(0, 1);
        place = places[survivors + index];
        energy = Random::range(400, 3000);
        shape_window(stimulus, place, charge, energy, energy - Random::range(0, energy / 3));
        others.insert(Random::range(0, others.size()),
                      track_word(energy, isolated_eta(place), isolated_seed_phi(place, charge), charge, 0));
      end

      // Track order: all mixed, or the others first and the lowest or highest ET survivor last
      if (arrangement == ARRANGE_LOWEST_LAST || arrangement == ARRANGE_HIGHEST_LAST) begin
        int last;
        last = (arrangement == ARRANGE_LOWEST_LAST) ? lowest : highest;
        stimulus.track_words = others;
        for (int index = 0; index < survivors; index++) begin
          if (index != last) begin
            stimulus.track_words.push_back(winners[index]);
          end
        end
        if (survivors > 0) begin
          stimulus.track_words.push_back(winners[last]);
        end
      end else begin
        stimulus.track_words = others;
        foreach (winners[index]) begin
          stimulus.track_words.insert(Random::range(0, stimulus.track_words.size()), winners[index]);
        end
      end
      if (stimulus.track_words.size() == 0) begin
        make_empty(stimulus);
      end
      return stimulus;
    endfunction

    // Survivors on places 0 up, then failing tracks on the seeds that gave the longest slot in a
    // search of the slot model around 16 and 17 such survivors (78 cycles at 27 a crossing)
    static function EventStimulus overrun_event(input int survivors);
      EventStimulus stimulus;
      int seeds [$];
      stimulus = new_event();
      for (int place = 0; place < survivors; place++) begin
        int energy;
        energy = 400 + 61 * place;
        shape_window(stimulus, place, 0, energy, energy - energy / 4);
        stimulus.track_words.push_back(track_word(energy, isolated_eta(place), isolated_seed_phi(place, 0), 0,
                                                  Random::range(1, 15)));
      end
      if (survivors == 16) begin
        seeds = '{3, 5, 0, 19, 6, 1, 2, 26, 1, 31, 23, 0, 15, 24, 0, 26, 26, 0, 7, 27, 1, 2, 28, 1,
                  19, 8, 1, 11, 7, 0, 11, 22, 0, 3, 9, 0, 30, 2, 0, 7, 29, 1, 10, 14, 1, 11, 10, 1};
      end else begin
        seeds = '{31, 11, 0, 13, 10, 1, 20, 26, 1, 14, 24, 0, 17, 25, 0, 13, 11, 1, 20, 29, 1, 26, 10, 1,
                  17, 25, 0, 17, 15, 0, 30, 28, 1, 3, 4, 1, 26, 11, 0, 11, 20, 0, 26, 8, 0};
      end
      for (int index = 0; index + 2 < seeds.size(); index += 3) begin
        int energy;
        energy = window_of(stimulus, seeds[index], seeds[index + 1], seeds[index + 2]);
        stimulus.track_words.push_back(track_word(energy, seeds[index], seeds[index + 1], seeds[index + 2], 0));
      end
      return stimulus;
    endfunction

    static function void intend(EventStimulus stimulus, input string name, input int survivors,
                                input int passing, input bit flag);
      stimulus.directed = 1;
      stimulus.intent = '{name: name, survivors: survivors, passing: passing, flag: flag, framing_error: 0,
                          overrun: 0, may_be_cut: 0, meeting: 0};
    endfunction

    static function EventStimulus flag_case(input string name, input int survivors, input int losers,
                                            input int failing, input int arrangement, input bit flag);
      EventStimulus stimulus;
      stimulus = flag_event(survivors, losers, failing, arrangement);
      intend(stimulus, name, survivors, survivors + losers, flag);
      return stimulus;
    endfunction

    // Random thresholds whose E/p windows always overlap
    static function thresholds_t random_thresholds();
      thresholds_t value;
      value.et_min = 17'(Random::range(0, 3000));
      value.ep_min = 8'(Random::range(4, 20));
      value.ep_max = 8'(Random::range(30, 160));
      value.shape_min = 8'(Random::range(0, 250));
      value.qual_min = 4'(Random::range(0, 10));
      return value;
    endfunction
  endclass

  // Run settings
  real period_ns;
  longint config_latency;
  longint status_lag;
  int reset_cycles;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CROSSING_NS / real'(CROSSING_CYCLES);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    Report::now = cycle + 1;
  end

  // Design under test
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [3:0] tower_valid = '0;
  logic [3:0] tower_last = '0;
  logic [255:0] tower_data = '0;
  logic track_valid = 1'b0;
  logic track_last = 1'b0;
  logic [63:0] track_data = '0;
  wire cand_valid;
  wire cand_last;
  wire [63:0] cand_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  eg_finder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tower_valid (tower_valid),
    .tower_last  (tower_last),
    .tower_data  (tower_data),
    .track_valid (track_valid),
    .track_last  (track_last),
    .track_data  (track_data),
    .cand_valid  (cand_valid),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Input driver
  always @(posedge clk) begin
    beat_t beat;
    for (int lane = 0; lane < 4; lane++) begin
      beat = InputPlan::take(cycle + 1, lane);
      tower_valid[lane] <= beat.valid;
      tower_last[lane] <= beat.last;
      tower_data[64 * lane +: 64] <= beat.data;
    end
    beat = InputPlan::take(cycle + 1, TRACK_LANE);
    track_valid <= beat.valid;
    track_last <= beat.last;
    track_data <= beat.data;
  end

  // Output check and framing model, on what the design saw in the cycle that just ended
  always @(posedge clk) begin
    Scoreboard::check_outputs(cycle, rst_n, cand_valid, cand_last, cand_data);
    Scoreboard::track_inputs(cycle, rst_n, test_mode, tower_valid, tower_last, tower_data, track_valid,
                             track_last, track_data);
  end

  // Packet ends seen at the pins once the first reset has acted, for the grid check
  longint packet_ends [$];

  always @(posedge clk) begin
    if (Scoreboard::output_checks && rst_n === 1'b1 && cand_valid === 1'b1 && cand_last === 1'b1) begin
      packet_ends.push_back(cycle);
    end
  end

  // Reset lengths, in rising edges of both clocks while each reset is low
  localparam int LEAST_RESET_PCLK = 4;
  localparam int LEAST_RESET_CLK = 8;

  bit core_reset_low = 0;
  bit apb_reset_low = 0;
  int core_reset_edges [2];
  int apb_reset_edges [2];
  int least_core_resets = 0;
  int least_apb_resets = 0;

  always @(posedge pclk) begin
    core_reset_edges[0] += int'(rst_n === 1'b0);
    apb_reset_edges[0] += int'(presetn === 1'b0);
  end

  always @(posedge clk) begin
    core_reset_edges[1] += int'(rst_n === 1'b0);
    apb_reset_edges[1] += int'(presetn === 1'b0);
  end

  function automatic void reset_length(input string name, input int edges [2], ref int least);
    if (edges[0] < LEAST_RESET_PCLK || edges[1] < LEAST_RESET_CLK) begin
      Report::fail($sformatf("bench: %s low over %0d pclk and %0d clk edges, the least length is %0d and %0d",
                             name, edges[0], edges[1], LEAST_RESET_PCLK, LEAST_RESET_CLK));
    end
    if (edges[0] == LEAST_RESET_PCLK) begin
      least++;
    end
  endfunction

  always @(negedge rst_n) begin
    core_reset_low = 1;
    core_reset_edges = '{0, 0};
  end

  always @(posedge rst_n) begin
    if (core_reset_low) begin
      reset_length("rst_n", core_reset_edges, least_core_resets);
    end
    core_reset_low = 0;
  end

  always @(negedge presetn) begin
    apb_reset_low = 1;
    apb_reset_edges = '{0, 0};
  end

  always @(posedge presetn) begin
    if (apb_reset_low) begin
      reset_length("presetn", apb_reset_edges, least_apb_resets);
    end
    apb_reset_low = 0;
  end

  // APB side checks at every pclk edge
  bit apb_checks = 0;
  int apb_high_edges = 0;
  int apb_low_edges = 0;
  realtime presetn_fell = 0.0;

  always @(negedge presetn) begin
    presetn_fell = $realtime;
  end

  always @(posedge pclk) begin
    if (apb_checks) begin
      if (presetn === 1'b0) begin
        if (pready !== 1'b0) begin
          Report::fail($sformatf("apb: pready high at the pclk edge %0.3f ns after presetn fell",
                                 $realtime - presetn_fell));
        end
        if (apb_low_edges >= 1 && (prdata !== 32'd0 || pslverr !== 1'b0)) begin
          Report::fail($sformatf("apb: prdata %h pslverr %b while presetn is asserted", prdata, pslverr));
        end
      end else if (apb_high_edges >= 5 && pready !== 1'b1) begin
        Report::fail("apb: pready low more than four pclk cycles after presetn rose");
      end else if (test_mode === 1'b1 && apb_high_edges >= 1 && pready !== 1'b1) begin
        Report::fail("apb: pready low after the first pclk edge since presetn rose, with test_mode at 1");
      end
    end
    if (presetn === 1'b1) begin
      apb_high_edges++;
      apb_low_edges = 0;
    end else begin
      apb_high_edges = 0;
      apb_low_edges++;
    end
  end

  // APB master
  realtime apb_free_time = -1.0;
  bit apb_busy = 0;
  longint apb_done_cycle = 0;
  int apb_waits = 0;

  // Signals change 1 ns after a pclk edge and are sampled 1 ns before one
  localparam real APB_SKEW_NS = 1.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int high_edges_before;
    if (apb_busy) begin
      Report::fail("bench: overlapping APB accesses");
    end
    apb_busy = 1;
    if ($realtime != apb_free_time) begin
      @(posedge pclk);
      #(APB_SKEW_NS);
    end
    high_edges_before = apb_high_edges;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(APB_SKEW_NS);
    penable = 1'b1;
    apb_waits = 0;
    forever begin
      #(PCLK_PERIOD_NS - 2.0 * APB_SKEW_NS);
      read_data = prdata;
      error = pslverr;
      if (pready === 1'b1) begin
        break;
      end
      @(posedge pclk);
      #(APB_SKEW_NS);
      apb_waits++;
      if (apb_waits > 40) begin
        Report::fail($sformatf("apb: access to %h never completed", address));
        break;
      end
    end
    @(posedge pclk);
    apb_done_cycle = cycle;
    #(APB_SKEW_NS);
    if (apb_waits > 0 && high_edges_before >= 6 && apb_high_edges >= high_edges_before + 2 + apb_waits) begin
      Report::fail($sformatf("apb: %0d wait states outside reset", apb_waits));
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(Random::word());
    pwdata = Random::word();
    apb_free_time = $realtime;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    Scoreboard::write_done(address, data, error, apb_done_cycle);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, Random::word(), read_data, error);
    Scoreboard::read_done(address, read_data, error, apb_done_cycle);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    logic [11:0] addresses [$];
    addresses = '{ID_ADDRESS, CFG_STATE_ADDRESS, ET_MIN_ADDRESS, EP_MIN_ADDRESS, EP_MAX_ADDRESS,
                  SHAPE_MIN_ADDRESS, QUAL_MIN_ADDRESS, FRAME_ERRORS_ADDRESS, OVERRUNS_ADDRESS,
                  SLOT_CYCLES_ADDRESS, EVENTS_ADDRESS, CORE_STATE_ADDRESS};
    foreach (addresses[index]) begin
      apb_read(addresses[index], value);
    end
  endtask

  task automatic write_thresholds(input thresholds_t value);
    logic [11:0] addresses [$];
    logic [31:0] fields [$];
    addresses = '{ET_MIN_ADDRESS, EP_MIN_ADDRESS, EP_MAX_ADDRESS, SHAPE_MIN_ADDRESS, QUAL_MIN_ADDRESS};
    fields = '{32'(value.et_min), 32'(value.ep_min), 32'(value.ep_max), 32'(value.shape_min),
               32'(value.qual_min)};
    foreach (addresses[index]) begin
      apb_write(addresses[index], fields[index]);
    end
  endtask

  // Time helpers
  function automatic longint cycles_for(input real nanoseconds);
    return longint'($ceil(nanoseconds / period_ns));
  endfunction

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(posedge clk);
      #(0.25 * period_ns);
    end
  endtask

  task automatic wait_cycles(input longint count);
    wait_until(cycle + count);
  endtask

  // Resets, asserted and released a quarter period after a clk edge
  task automatic core_reset_assert();
    rst_n = 1'b0;
    Scoreboard::core_reset_begin(cycle);
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    Scoreboard::core_reset_end(cycle);
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    Scoreboard::apb_reset_begin(cycle);
  endtask

  task automatic apb_reset_release();
    presetn = 1'b1;
    Scoreboard::apb_reset_end(cycle);
  endtask

  task automatic reset_pulse(input bit core, input bit apb, input int hold);
    @(posedge clk);
    #(0.25 * period_ns);
    if (core) begin
      core_reset_assert();
    end
    if (apb) begin
      apb_reset_assert();
    end
    repeat (hold) @(posedge clk);
    #(0.25 * period_ns);
    if (core) begin
      core_reset_release();
    end
    if (apb) begin
      apb_reset_release();
    end
  endtask

  // A reset of exactly the least length, low over four pclk edges and released a quarter
  // period after the next clk edge
  task automatic reset_least(input bit core, input bit apb);
    @(posedge pclk);
    @(posedge clk);
    #(0.25 * period_ns);
    if (core) begin
      core_reset_assert();
    end
    if (apb) begin
      apb_reset_assert();
    end
    repeat (LEAST_RESET_PCLK) @(posedge pclk);
    @(posedge clk);
    #(0.25 * period_ns);
    if (core) begin
      core_reset_release();
    end
    if (apb) begin
      apb_reset_release();
    end
  endtask

  task automatic least_resets_applied(input bit core, input bit apb);
    if (core && least_core_resets == 0) begin
      Report::fail("bench: no core reset of the least length in this run");
    end
    if (apb && least_apb_resets == 0) begin
      Report::fail("bench: no APB reset of the least length in this run");
    end
    Report::note($sformatf("%0d core and %0d APB resets of the least length", least_core_resets, least_apb_resets));
  endtask

  // Start of every run: both resets, then the first configuration
  task automatic bring_up();
    #(2.0);
    core_reset_assert();
    apb_reset_assert();
    repeat (3) @(posedge clk);
    Scoreboard::output_checks = 1;
    @(posedge pclk);
    apb_checks = 1;
    repeat (reset_cycles + 4) @(posedge clk);
    #(0.25 * period_ns);
    core_reset_release();
    apb_reset_release();
    wait_cycles(config_latency + 8);
  endtask

  // Run helpers
  task automatic wait_packets_done();
    longint horizon;
    forever begin
      horizon = Scoreboard::busy_until();
      if (InputPlan::last_cycle() > horizon) begin
        horizon = InputPlan::last_cycle();
      end
      if (horizon < cycle) begin
        break;
      end
      wait_until(horizon + 2);
    end
  endtask

  task automatic drain_and_finish();
    wait_packets_done();
    if (Scoreboard::expected_output.size() != 0) begin
      Report::fail($sformatf("bench: %0d expected words never checked", Scoreboard::expected_output.size()));
    end
    if (BANKS == 16 && Scoreboard::port_meetings != 0) begin
      Report::fail($sformatf("model: the two ports of an engine met on a bank %0d times at sixteen banks",
                             Scoreboard::port_meetings));
    end
    FlagCases::finish();
    Report::finish();
  endtask

  // Final status, after the copies have caught up
  task automatic final_status(input int events_wanted, input int frame_errors_wanted);
    logic [31:0] value;
    wait_cycles(status_lag + 20);
    read_all_registers();
    apb_read(EVENTS_ADDRESS, value);
    if (value !== 32'(events_wanted)) begin
      Report::fail($sformatf("apb: EVENTS %0d at the end, expected %0d", value, events_wanted));
    end
    apb_read(FRAME_ERRORS_ADDRESS, value);
    if (value !== 32'(frame_errors_wanted)) begin
      Report::fail($sformatf("apb: FRAME_ERRORS %0d at the end, expected %0d", value, frame_errors_wanted));
    end
  endtask

  // Back-to-back events after one priming beat
  task automatic run_traffic(EventStimulus stimuli [$], output longint first_frame);
    longint start;
    start = cycle + 8;
    InputPlan::add_priming(start);
    first_frame = start + 6;
    foreach (stimuli[index]) begin
      InputPlan::add_event(stimuli[index], first_frame + longint'(index) * FRAME_CYCLES);
    end
  endtask

  // Every frame of back-to-back traffic, and the empty one after it, ends its packet 2F + 64
  // cycles after its cycle 0, so packets leave exactly one frame apart
  task automatic check_grid(input longint first_frame, input int frames);
    if (packet_ends.size() != frames) begin
      Report::fail($sformatf("grid: %0d packets left, expected %0d", packet_ends.size(), frames));
    end
    foreach (packet_ends[index]) begin
      longint expected;
      expected = first_frame + longint'(index) * FRAME_CYCLES + PACKET_OFFSET + PACKET_WORDS - 1;
      if (packet_ends[index] != expected) begin
        Report::fail($sformatf("grid: packet %0d ended in cycle %0d, expected %0d with %0d-cycle frames", index,
                               packet_ends[index], expected, FRAME_CYCLES));
        break;
      end
    end
    Report::note($sformatf("grid: %0d packets, %0d cycles apart", packet_ends.size(), FRAME_CYCLES));
  endtask

  task automatic throughput_floor(input int wanted);
    logic [31:0] value;
    apb_read(SLOT_CYCLES_ADDRESS, value);
    if (int'(value[7:0]) < wanted) begin
      Report::fail($sformatf("apb: largest slot figure %0d, full events need at least %0d", value[7:0], wanted));
    end
  endtask

  // A read that completes just after the bound has passed since a count changed must show the
  // new count
  task automatic read_settled(input logic [11:0] address, input string name, input longint changed,
                              input longint bound, input logic [31:0] expected);
    logic [31:0] value;
    wait_until(changed + bound - cycles_for(2.0 * PCLK_PERIOD_NS) + 2);
    apb_read(address, value);
    if (apb_done_cycle < changed + bound || apb_done_cycle > changed + bound + cycles_for(PCLK_PERIOD_NS) + 3) begin
      Report::fail($sformatf("bench: read of %s done %0d cycles after it changed, for a bound of %0d", name,
                             apb_done_cycle - changed, bound));
    end
    if (value !== expected) begin
      Report::fail($sformatf("status: %s read %0.1f ns after it changed shows %0d, expected %0d", name,
                             real'(apb_done_cycle - changed) * period_ns, value, expected));
    end
  endtask

  // Status reader, back to back during traffic
  bit readers_on = 0;
  bit reader_running = 0;

  task automatic status_reader();
    logic [31:0] value;
    logic [11:0] addresses [$];
    addresses = '{EVENTS_ADDRESS, FRAME_ERRORS_ADDRESS, SLOT_CYCLES_ADDRESS, CORE_STATE_ADDRESS,
                  OVERRUNS_ADDRESS};
    reader_running = 1;
    while (readers_on) begin
      foreach (addresses[index]) begin
        apb_read(addresses[index], value);
      end
    end
    reader_running = 0;
  endtask

  task automatic start_reader();
    readers_on = 1;
    fork
      status_reader();
    join_none
  endtask

  task automatic stop_reader();
    readers_on = 0;
    wait (!reader_running);
  endtask

  // Status after every event of back-to-back traffic
  // The read of SLOT_CYCLES completes more than a status lag after the slot before ends, and
  // before the next slot ends, so the copy holds the figures of this slot or of the one before,
  // and the scoreboard accepts exactly these two values. An access takes two to three pclk
  // periods, so the read is called 1.25 periods before that window opens.
  task automatic read_after_events(input longint first_frame, input int events);
    logic [31:0] value;
    logic [11:0] addresses [$];
    longint read_from;
    longint read_call;
    addresses = '{EVENTS_ADDRESS, OVERRUNS_ADDRESS, FRAME_ERRORS_ADDRESS, CORE_STATE_ADDRESS};
    read_from = status_lag - FRAME_CYCLES + 2;
    read_call = read_from - cycles_for(1.25 * PCLK_PERIOD_NS);
    for (int index = 0; index < events; index++) begin
      longint slot_end;
      slot_end = first_frame + longint'(index) * FRAME_CYCLES + SLOT_OFFSET + FIGURE_FROM_SLOT;
      wait_until(slot_end + read_call);
      apb_read(SLOT_CYCLES_ADDRESS, value);
      if (apb_done_cycle < slot_end + read_from || apb_done_cycle >= slot_end + FRAME_CYCLES) begin
        Report::fail($sformatf("bench: SLOT_CYCLES read %0d cycles after the slot end", apb_done_cycle - slot_end));
      end
      if (index % 2 == 0) begin
        foreach (addresses[which]) begin
          apb_read(addresses[which], value);
        end
      end
    end
  endtask

  // The ports of an engine must meet in the event from any state of the arbiters, so the
  // meeting case does not rest on the masks that the slots before it leave
  localparam int MEETING_STATES = 48;

  function automatic void check_meeting_event(EventStimulus stimulus);
    track_list_t tracks;
    track_mask_t completed;
    int missed;
    missed = 0;
    foreach (stimulus.track_words[index]) begin
      tracks[index] = stimulus.track_words[index];
    end
    for (int trial = 0; trial < MEETING_STATES; trial++) begin
      arbiter_masks_t masks;
      int meetings;
      reset_arbiters(masks);
      if (trial > 0) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          int last_winner;
          last_winner = Random::range(-1, REQUESTERS - 1);
          for (int requester = 0; requester < REQUESTERS; requester++) begin
            masks[bank][requester] = (last_winner < 0) || (requester > last_winner);
          end
        end
      end
      void'(predict_slot_figure(tracks, stimulus.track_words.size(), masks, completed, meetings));
      if (meetings == 0) begin
        missed++;
      end
    end
    if (missed != 0) begin
      Report::fail($sformatf("bench: the ports never meet in the meeting event from %0d of %0d arbiter states", missed,
                             MEETING_STATES));
    end
  endfunction

  // Survivors of an event on the reset thresholds, every track complete
  function automatic int survivors_of(EventStimulus stimulus);
    ecal_grid_t grid;
    track_list_t tracks;
    packet_t packet;
    packet_counts_t counts;
    Builder::grid_of(stimulus, grid);
    foreach (stimulus.track_words[index]) begin
      tracks[index] = stimulus.track_words[index];
    end
    predict_packet(grid, tracks, stimulus.track_words.size(), RESET_THRESHOLDS, '1, packet, counts);
    return counts.survivors;
  endfunction

  // Tests
  localparam int FULL_EVENT_FLOOR = 40;

  task automatic test_workload();
    EventStimulus stimuli [$];
    longint first;
    logic [31:0] value;
    Report::note("32 events of 32 clustered tracks, back to back");
    for (int index = 0; index < 32; index++) begin
      EventStimulus stimulus;
      stimulus = Builder::workload_event(MAX_TRACKS, RESET_THRESHOLDS);
      if (index % 5 == 2) begin
        Builder::add_null_words(stimulus, Random::range(1, 3));
      end
      Builder::layout_event(stimulus, LAYOUT_RANDOM);
      stimuli.push_back(stimulus);
    end
    run_traffic(stimuli, first);
    read_after_events(first, 32);
    wait_packets_done();
    check_grid(first, 32 + 1);
    final_status(32, 1);
    throughput_floor(FULL_EVENT_FLOOR);
    apb_read(SLOT_CYCLES_ADDRESS, value);
    $display("FIGURE slot_cycles %0d", value[7:0]);
    drain_and_finish();
  endtask

  localparam int ONE_SEED_EVENTS = 10;
  localparam int TWO_SEED_EVENTS = 12;
  localparam int MEETING_EVENTS = 8;
  localparam int SEARCHED_WORST_FIGURE = 103;

  task automatic test_conflict();
    EventStimulus stimuli [$];
    longint first;
    Report::note("32 tracks on one seed tower, then on two seeds a few rows apart, in every event");
    for (int index = 0; index < ONE_SEED_EVENTS + TWO_SEED_EVENTS; index++) begin
      EventStimulus stimulus;
      int eta [2];
      int phi [2];
      stimulus = Builder::new_event();
      eta[0] = (index == 0) ? 0 : Random::range(0, 31);
      phi[0] = (index == 1) ? 31 : Random::range(0, 31);
      eta[1] = eta[0];
      phi[1] = phi[0];
      if (index >= ONE_SEED_EVENTS) begin
        eta[1] = eta[0] + Random::range(-2, 2);
        phi[1] = phi[0] + Random::range(1, 4);
        eta[1] = (eta[1] < 0) ? 0 : ((eta[1] > 31) ? 31 : eta[1]);
        phi[1] = (phi[1] > 31) ? 31 : phi[1];
      end
      Builder::add_cluster(stimulus, eta[0], phi[0], Random::range(800, 3000));
      for (int track = 0; track < MAX_TRACKS; track++) begin
        int seed;
        int charge;
        int energy;
        seed = (index >= ONE_SEED_EVENTS && Random::range(0, 1) == 1) ? 1 : 0;
        charge = (index % 3 == 2) ? 0 : ((index >= ONE_SEED_EVENTS) ? Random::range(0, 1) : track % 2);
        energy = Builder::window_of(stimulus, eta[seed], phi[seed], charge);
        stimulus.track_words.push_back(Builder::track_word(energy + Random::range(-energy / 3, energy / 3),
                                                  eta[seed], phi[seed], charge, Random::range(1, 15)));
      end
      Builder::layout_event(stimulus, (index % 2 == 0) ? LAYOUT_PACKED : LAYOUT_RANDOM);
      stimuli.push_back(stimulus);
    end
    run_traffic(stimuli, first);
    read_after_events(first, ONE_SEED_EVENTS + TWO_SEED_EVENTS);
    wait_packets_done();
    final_status(ONE_SEED_EVENTS + TWO_SEED_EVENTS, 1);
    throughput_floor(FULL_EVENT_FLOOR);

    if (BANKS == 8) begin
      EventStimulus worst;
      logic [31:0] value;
      Report::note("eight banks: short and full windows at the phi edges, where the ports of an engine meet");
      stimuli.delete();
      for (int index = 0; index < MEETING_EVENTS; index++) begin
        EventStimulus stimulus;
        stimulus = Builder::meeting_event(index);
        check_meeting_event(stimulus);
        Builder::intend(stimulus, $sformatf("ports meeting %0d", index), 16, 32, 1'b0);
        stimulus.intent.meeting = 1;
        Builder::layout_event(stimulus, (index % 2 == 0) ? LAYOUT_PACKED : LAYOUT_RANDOM);
        stimuli.push_back(stimulus);
      end
      run_traffic(stimuli, first);
      read_after_events(first, MEETING_EVENTS);
      wait_packets_done();
      final_status(ONE_SEED_EVENTS + TWO_SEED_EVENTS + MEETING_EVENTS, 2);
      Report::note($sformatf("eight banks: the ports of an engine met on a bank in %0d cycles of this run",
                             Scoreboard::port_meetings));

      // The search started its event from arbiters in their reset state, which a core reset gives
      Report::note("eight banks: the searched worst event after a core reset");
      reset_pulse(1, 0, reset_cycles);
      wait_cycles(config_latency + 4);
      stimuli.delete();
      worst = Builder::searched_worst_event();
      Builder::intend(worst, "searched worst event", survivors_of(worst), -1, 1'b0);
      worst.intent.flag = (worst.intent.survivors > PACKET_WORDS);
      Builder::layout_event(worst, LAYOUT_PACKED);
      stimuli.push_back(worst);
      run_traffic(stimuli, first);
      read_after_events(first, 1);
      wait_packets_done();
      final_status(1, 1);
      apb_read(SLOT_CYCLES_ADDRESS, value);
      if (int'(value[7:0]) != SEARCHED_WORST_FIGURE) begin
        Report::fail($sformatf("apb: largest slot figure %0d after the searched worst event, the search gives %0d",
                               value[7:0], SEARCHED_WORST_FIGURE));
      end
    end
    drain_and_finish();
  endtask

  task automatic test_idle_skew();
    EventStimulus stimuli [$];
    longint first;
    Report::note("full events alternating idles first and idles last");
    for (int index = 0; index < 12; index++) begin
      EventStimulus stimulus;
      stimulus = Builder::workload_event(MAX_TRACKS, RESET_THRESHOLDS);
      Builder::layout_event(stimulus, (index % 2 == 0) ? LAYOUT_IDLES_FIRST : LAYOUT_PACKED);
      stimuli.push_back(stimulus);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    final_status(12, 1);
    throughput_floor(FULL_EVENT_FLOOR);
    drain_and_finish();
  endtask

  // Mostly failing tracks, with the few passing ones early in the event
  task automatic test_failing();
    EventStimulus stimuli [$];
    longint first;
    Report::note("29 of 32 tracks failing E/p in every event");
    for (int index = 0; index < 10; index++) begin
      EventStimulus stimulus;
      int passing [$];
      stimulus = Builder::new_event();
      for (int cluster = 0; cluster < 4; cluster++) begin
        Builder::add_cluster(stimulus, 3 + 8 * cluster, 4 + 7 * cluster, 2000);
      end
      if (index == 9) begin
        passing = '{29, 30, 31};
      end else begin
        passing = '{0, 1, 2};
      end
      for (int track = 0; track < MAX_TRACKS; track++) begin
        int eta;
        int phi;
        int charge;
        int energy;
        int pt;
        charge = Random::range(0, 1);
        if (track == passing[0] || track == passing[1] || track == passing[2]) begin
          int cluster;
          cluster = (track % 4);
          eta = 3 + 8 * cluster;
          phi = 4 + 7 * cluster;
          energy = Builder::window_of(stimulus, eta, phi, charge);
          pt = energy;
        end else begin
          eta = Random::range(0, 31);
          phi = Random::range(0, 31);
          energy = Builder::window_of(stimulus, eta, phi, charge);
          pt = (Random::range(0, 1) == 0) ? 2 * energy + Random::range(1, 40) : energy / 4;
          if (pt == 0) begin
            pt = 100;
          end
        end
        stimulus.track_words.push_back(Builder::track_word(pt, eta, phi, charge, Random::range(1, 15)));
      end
      Builder::layout_event(stimulus, LAYOUT_RANDOM);
      stimuli.push_back(stimulus);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    final_status(10, 1);
    throughput_floor(FULL_EVENT_FLOOR);
    drain_and_finish();
  endtask

  localparam int EDGE_LOAD_EVENTS = 18;
  localparam int STALE_ROUNDS = 2;
  localparam int TIE_GROUP_EVENTS = 6;
  localparam int BANK_EDGE_EVENTS = 12;

  task automatic test_edges();
    EventStimulus stimuli [$];
    EventStimulus stimulus;
    thresholds_t configs [$];
    thresholds_t wide;
    longint first;

    Report::note("edge seeds, empty events, null words, survivors and ties on the reset thresholds");
    stimuli.push_back(Builder::edge_event(0));
    stimuli.push_back(Builder::edge_event(1));
    stimulus = Builder::new_event();
    Builder::make_empty(stimulus);
    stimuli.push_back(stimulus);
    stimulus = Builder::workload_event(16, RESET_THRESHOLDS);
    Builder::add_null_words(stimulus, 10);
    stimuli.push_back(stimulus);
    stimulus = Builder::workload_event(0, RESET_THRESHOLDS);
    stimulus.track_words.delete();
    Builder::add_null_words(stimulus, 5);
    stimuli.push_back(stimulus);
    stimuli.push_back(Builder::survivors_event(32, 1));
    stimuli.push_back(Builder::survivors_event(32, 3));
    stimuli.push_back(Builder::survivors_event(20, 2));
    stimuli.push_back(Builder::tie_event());
    stimuli.push_back(Builder::tie_event());
    for (int index = 0; index < TIE_GROUP_EVENTS; index++) begin
      stimuli.push_back(Builder::tie_group_event(index % 3));
    end
    configs = '{RESET_THRESHOLDS};
    stimuli.push_back(Builder::threshold_event(configs));
    stimuli.push_back(Builder::threshold_event(configs));
    stimulus = Builder::workload_event(MAX_TRACKS, RESET_THRESHOLDS);
    for (int index = 0; index < MAX_TRACKS; index++) begin
      stimulus.track_words[index][18:14] = 5'd12;
      stimulus.track_words[index][23:19] = 5'(12 + index % 3);
    end
    stimuli.push_back(stimulus);
    for (int index = 0; index < EDGE_LOAD_EVENTS; index++) begin
      stimuli.push_back(Builder::edge_load_event(2 + index % 3));
    end
    for (int round = 0; round < STALE_ROUNDS; round++) begin
      EventStimulus earlier [2];
      EventStimulus later [2];
      Builder::stale_pair(earlier[0], later[0]);
      Builder::stale_pair(earlier[1], later[1]);
      stimuli.push_back(earlier[0]);
      stimuli.push_back(earlier[1]);
      stimuli.push_back(later[0]);
      stimuli.push_back(later[1]);
    end
    foreach (stimuli[index]) begin
      Builder::layout_event(stimuli[index], (index % 3 == 0) ? LAYOUT_PACKED : LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    wait_packets_done();

    Report::note("saturated ET and zero pT under a wide configuration");
    wide = '{et_min: 17'd0, ep_min: 8'd0, ep_max: 8'd255, shape_min: 8'd100, qual_min: 4'd0};
    write_thresholds(wide);
    wait_cycles(config_latency + 10);
    stimuli.delete();
    stimuli.push_back(Builder::saturation_event());
    stimuli.push_back(Builder::saturation_event());
    configs = '{wide};
    stimuli.push_back(Builder::threshold_event(configs));
    stimuli.push_back(Builder::edge_event(0));
    stimuli.push_back(Builder::edge_event(1));
    foreach (stimuli[index]) begin
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    final_status(18 + EDGE_LOAD_EVENTS + 4 * STALE_ROUNDS + TIE_GROUP_EVENTS, 2);

    Report::note("survivor counts around 16 on the reset thresholds, back to back");
    write_thresholds(RESET_THRESHOLDS);
    wait_cycles(config_latency + 10);
    stimuli.delete();
    stimuli.push_back(Builder::flag_case("16 survivors", 16, 0, 16, ARRANGE_MIXED, 1'b0));
    stimuli.push_back(Builder::flag_case("17 survivors", 17, 0, 15, ARRANGE_MIXED, 1'b1));
    stimuli.push_back(Builder::flag_case("16 survivors after a truncated packet", 16, 0, 0, ARRANGE_MIXED, 1'b0));
    stimuli.push_back(Builder::flag_case("17 survivors, lowest ET last", 17, 0, 15, ARRANGE_LOWEST_LAST, 1'b1));
    stimuli.push_back(Builder::flag_case("17 survivors, highest ET last", 17, 0, 15, ARRANGE_HIGHEST_LAST, 1'b1));
    stimuli.push_back(Builder::flag_case("17 passing, 16 survivors", 16, 1, 15, ARRANGE_MIXED, 1'b0));
    stimuli.push_back(Builder::flag_case("32 survivors of equal ET", 32, 0, 0, ARRANGE_EQUAL_ET, 1'b1));
    stimulus = Builder::new_event();
    Builder::make_empty(stimulus);
    Builder::intend(stimulus, "no tracks after a truncated packet", 0, 0, 1'b0);
    stimuli.push_back(stimulus);
    stimuli.push_back(Builder::flag_case("32 passing, 16 survivors", 16, 16, 0, ARRANGE_MIXED, 1'b0));
    stimuli.push_back(Builder::flag_case("17 survivors of equal ET, 15 failing", 17, 0, 15, ARRANGE_EQUAL_ET, 1'b1));
    stimuli.push_back(Builder::flag_case("24 passing, 10 survivors", 10, 14, 8, ARRANGE_MIXED, 1'b0));
    foreach (stimuli[index]) begin
      Builder::layout_event(stimuli[index], (index % 2 == 0) ? LAYOUT_PACKED : LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    final_status(18 + EDGE_LOAD_EVENTS + 4 * STALE_ROUNDS + TIE_GROUP_EVENTS + 11, 3);

    if (BANKS == 8) begin
      Report::note("eight banks: windows cut by both phi edges, on both eta edges, back to back");
      stimuli.delete();
      for (int index = 0; index < BANK_EDGE_EVENTS; index++) begin
        stimulus = Builder::bank_edge_event(index);
        Builder::intend(stimulus, $sformatf("phi and eta edges %0d", index), 16, 32, 1'b0);
        Builder::layout_event(stimulus, (index % 2 == 0) ? LAYOUT_PACKED : LAYOUT_RANDOM);
        stimuli.push_back(stimulus);
      end
      run_traffic(stimuli, first);
      read_after_events(first, BANK_EDGE_EVENTS);
      wait_packets_done();
      final_status(18 + EDGE_LOAD_EVENTS + 4 * STALE_ROUNDS + TIE_GROUP_EVENTS + 11 + BANK_EDGE_EVENTS, 4);
    end
    drain_and_finish();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    thresholds_t program_a;
    thresholds_t old_set;
    thresholds_t middle_set;
    thresholds_t new_set;
    longint slot;
    longint latest;
    thresholds_t plan_sets [$];
    EventStimulus stimuli [$];
    longint first;
    logic [11:0] unlisted [$];
    logic [11:0] read_only [$];

    Report::note("identity and reset values");
    apb_read(ID_ADDRESS, value);
    if (value !== BLOCK_ID) begin
      Report::fail($sformatf("apb: ID %h, expected %h at %0d cycles a crossing", value, BLOCK_ID, CROSSING_CYCLES));
    end
    read_all_registers();

    Report::note("error responses");
    unlisted = '{12'h008, 12'h00C, 12'h024, 12'h03C, 12'h054, 12'h100, 12'h800, 12'hFFC, 12'h030};
    read_only = '{ID_ADDRESS, CFG_STATE_ADDRESS, FRAME_ERRORS_ADDRESS, OVERRUNS_ADDRESS,
                  SLOT_CYCLES_ADDRESS, EVENTS_ADDRESS, CORE_STATE_ADDRESS};
    foreach (unlisted[index]) begin
      apb_read(unlisted[index], value);
      apb_write(unlisted[index], Random::word());
    end
    foreach (read_only[index]) begin
      apb_write(read_only[index], Random::word());
      apb_write(read_only[index] | 12'h3, Random::word());
    end
    read_all_registers();

    Report::note("byte lanes ignored and bits not listed");
    apb_write(ET_MIN_ADDRESS | 12'h3, 32'hffff_ffff);
    apb_read(ET_MIN_ADDRESS | 12'h1, value);
    apb_write(EP_MIN_ADDRESS | 12'h2, 32'hffff_ffff);
    apb_write(EP_MAX_ADDRESS, 32'hffff_ff00);
    apb_write(SHAPE_MIN_ADDRESS | 12'h1, 32'h5a5a_5aa5);
    apb_write(QUAL_MIN_ADDRESS, 32'hffff_fff0);
    read_all_registers();
    wait_cycles(2 * config_latency);

    Report::note("back-to-back writes before any traffic, read back while the transfer is pending");
    program_a = '{et_min: 17'd300, ep_min: 8'd12, ep_max: 8'd40, shape_min: 8'd160, qual_min: 4'd3};
    write_thresholds(program_a);
    apb_read(CFG_STATE_ADDRESS, value);
    if (value !== 32'd1) begin
      Report::fail($sformatf("apb: CFG_STATE %h right after a write, expected a pending transfer", value));
    end
    apb_read(ET_MIN_ADDRESS, value);
    apb_read(QUAL_MIN_ADDRESS, value);
    wait_cycles(2 * config_latency);
    apb_read(CFG_STATE_ADDRESS, value);

    Report::note("traffic with one change a slot, each written just after a slot start");
    plan_sets.push_back(program_a);
    for (int index = 1; index < 9; index++) begin
      thresholds_t next;
      thresholds_t fresh;
      next = plan_sets[index - 1];
      fresh = Builder::random_thresholds();
      case (index % 5)
        0: next.et_min = fresh.et_min;
        1: next.ep_min = fresh.ep_min;
        2: next.ep_max = fresh.ep_max;
        3: next.shape_min = fresh.shape_min;
        default: next.qual_min = fresh.qual_min;
      endcase
      if (next.ep_max < next.ep_min + 4) begin
        next.ep_max = next.ep_min + 4;
      end
      plan_sets.push_back(next);
    end
    for (int index = 0; index < 9; index++) begin
      thresholds_t configs [$];
      configs.push_back(plan_sets[index]);
      if (index > 0) begin
        configs.push_back(plan_sets[index - 1]);
      end
      if (index < 8) begin
        configs.push_back(plan_sets[index + 1]);
      end
      stimuli.push_back(Builder::threshold_event(configs));
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    for (int index = 0; index < 8; index++) begin
      longint slot;
      thresholds_t next;
      slot = first + longint'(index) * FRAME_CYCLES + SLOT_OFFSET;
      next = plan_sets[index + 1];
      wait_until(slot - 20);
      case ((index + 1) % 5)
        0: apb_write(ET_MIN_ADDRESS, 32'(next.et_min));
        1: apb_write(EP_MIN_ADDRESS, 32'(next.ep_min));
        2: apb_write(EP_MAX_ADDRESS, 32'(next.ep_max));
        3: apb_write(SHAPE_MIN_ADDRESS, 32'(next.shape_min));
        default: apb_write(QUAL_MIN_ADDRESS, 32'(next.qual_min));
      endcase
      if (apb_done_cycle <= slot || apb_done_cycle > slot + 40) begin
        Report::fail($sformatf("bench: write landed at cycle %0d, slot at %0d", apb_done_cycle, slot));
      end
      apb_read(EP_MAX_ADDRESS, value);
      apb_read(EVENTS_ADDRESS, value);
      apb_read(CORE_STATE_ADDRESS, value);
    end
    wait_packets_done();
    final_status(9, 1);
    read_all_registers();

    // Two writes back to back make the second set wait for the first one's handshake, the
    // longest configuration transfer. The second write completes as late as the bound allows
    // for the next slot start, within one pclk period.
    Report::note("two writes back to back, the second one completing 100 ns before a slot start");
    old_set = Scoreboard::registers;
    middle_set = old_set;
    middle_set.ep_max = 8'(int'(old_set.ep_max) + Random::range(4, 12));
    new_set = middle_set;
    new_set.et_min = 17'(int'(old_set.et_min) + Random::range(100, 400));
    plan_sets = '{old_set, middle_set, new_set};
    stimuli.delete();
    for (int index = 0; index < 3; index++) begin
      stimuli.push_back(Builder::threshold_event(plan_sets));
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    slot = first + FRAME_CYCLES + SLOT_OFFSET;
    latest = slot - config_latency;
    wait_until(latest - cycles_for(8.0 * PCLK_PERIOD_NS));
    @(posedge pclk);
    while (cycle + cycles_for(6.0 * PCLK_PERIOD_NS) + 1 <= latest) begin
      @(posedge pclk);
    end
    apb_write(EP_MAX_ADDRESS, 32'(middle_set.ep_max));
    apb_write(ET_MIN_ADDRESS, 32'(new_set.et_min));
    if (apb_done_cycle > latest || apb_done_cycle + cycles_for(PCLK_PERIOD_NS) + 3 < latest) begin
      Report::fail($sformatf("bench: second write done in cycle %0d, %0d cycles before the slot start at %0d",
                             apb_done_cycle, slot - apb_done_cycle, slot));
    end
    Report::note($sformatf("second write done %0.1f ns before the slot start", real'(slot - apb_done_cycle) * period_ns));
    wait_packets_done();
    final_status(12, 2);
    drain_and_finish();
  endtask

  // Core reset alone
  task automatic test_reset_core();
    EventStimulus stimuli [$];
    thresholds_t program_a;
    thresholds_t configs [$];
    longint first;
    longint frame;
    logic [31:0] value;

    program_a = '{et_min: 17'd500, ep_min: 8'd10, ep_max: 8'd36, shape_min: 8'd150, qual_min: 4'd4};
    write_thresholds(program_a);
    wait_cycles(config_latency + 10);

    Report::note("core reset in mid-event and released in it, then the next event on the old grid");
    configs = '{program_a, RESET_THRESHOLDS};
    for (int index = 0; index < 5; index++) begin
      stimuli.push_back(Builder::threshold_event(configs));
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    Builder::layout_towers(stimuli[2], LAYOUT_PACKED);
    Builder::layout_tracks(stimuli[2], LAYOUT_IDLES_FIRST);
    run_traffic(stimuli, first);
    frame = first + 2 * FRAME_CYCLES;
    wait_until(frame + 3);
    core_reset_assert();
    fork
      begin
        apb_read(ET_MIN_ADDRESS, value);
        apb_read(CORE_STATE_ADDRESS, value);
      end
    join_none
    wait_cycles(reset_cycles);
    core_reset_release();
    wait_packets_done();
    wait_cycles(20);

    Report::note("a last in the first cycle after a core reset is ignored");
    core_reset_assert();
    InputPlan::add_priming(cycle + reset_cycles);
    wait_cycles(reset_cycles);
    core_reset_release();
    apb_free_time = $realtime;
    apb_read(CORE_STATE_ADDRESS, value);
    apb_read(ET_MIN_ADDRESS, value);
    stimuli.delete();
    stimuli.push_back(Builder::threshold_event(configs));
    stimuli.push_back(Builder::threshold_event(configs));
    foreach (stimuli[index]) begin
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    first = cycle + config_latency + 20;
    InputPlan::add_event(stimuli[0], first);
    InputPlan::add_event(stimuli[1], first + FRAME_CYCLES);
    wait_packets_done();
    wait_cycles(20);

    Report::note("a last in the fourth cycle after a core reset arms the inputs");
    reset_pulse(1, 0, reset_cycles);
    InputPlan::add_priming(cycle + IGNORED_AFTER_RESET);
    stimuli.delete();
    stimuli.push_back(Builder::threshold_event(configs));
    Builder::layout_event(stimuli[0], LAYOUT_PACKED);
    first = cycle + config_latency + 20;
    InputPlan::add_event(stimuli[0], first);
    wait_packets_done();

    // Scan capture, with the reset synchronizers bypassed
    Report::note("test_mode at 1: a last in the first cycle after a core reset is ignored, one in the second arms the inputs");
    test_mode = 1'b1;
    for (int round = 0; round < 2; round++) begin
      core_reset_assert();
      InputPlan::add_priming(cycle + reset_cycles + round);
      wait_cycles(reset_cycles);
      core_reset_release();
      stimuli.delete();
      stimuli.push_back(Builder::threshold_event(configs));
      stimuli.push_back(Builder::threshold_event(configs));
      foreach (stimuli[index]) begin
        Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
      end
      first = cycle + config_latency + 20;
      InputPlan::add_event(stimuli[0], first);
      InputPlan::add_event(stimuli[1], first + FRAME_CYCLES);
      wait_packets_done();
      wait_cycles(20);
    end
    test_mode = 1'b0;

    Report::note("a frame that opens right after a core reset is ignored, the next one is processed");
    reset_pulse(1, 0, reset_cycles);
    InputPlan::add_priming(cycle + IGNORED_AFTER_RESET + 1);
    configs = '{Scoreboard::registers};
    stimuli.delete();
    stimuli.push_back(Builder::threshold_event(configs));
    stimuli.push_back(Builder::threshold_event(configs));
    Builder::layout_event(stimuli[0], LAYOUT_PACKED);
    Builder::layout_event(stimuli[1], LAYOUT_RANDOM);
    first = cycle + IGNORED_AFTER_RESET + 5;
    InputPlan::add_event(stimuli[0], first);
    InputPlan::add_event(stimuli[1], first + FRAME_CYCLES);
    wait_packets_done();

    Report::note("core resets at random points of continuous traffic");
    stimuli.delete();
    for (int index = 0; index < 40; index++) begin
      stimuli.push_back(Builder::workload_event(Random::range(0, MAX_TRACKS), Scoreboard::registers));
      if (index % 3 == 0) begin
        Builder::layout_event(stimuli[index], LAYOUT_PACKED);
      end else begin
        Builder::layout_towers(stimuli[index], LAYOUT_PACKED);
        Builder::layout_tracks(stimuli[index], LAYOUT_IDLES_FIRST);
      end
    end
    run_traffic(stimuli, first);
    for (int round = 0; round < 13; round++) begin
      longint frame_of_reset;
      int offset;

      // Released before the event's first last, with time for the configuration before the
      // next frame, or released after the event's last words
      frame_of_reset = first + longint'(3 * round + 1) * FRAME_CYCLES;
      offset = (round % 2 == 0) ? Random::range(0, 8) : Random::range(FRAME_CYCLES - 32, FRAME_CYCLES - 2);
      wait_until(frame_of_reset + offset);
      core_reset_assert();
      wait_cycles(reset_cycles);
      core_reset_release();
    end
    wait_packets_done();

    Report::note("one, two and three writes, each followed by a core reset, then the read-back values in use");
    for (int writes = 1; writes <= 3; writes++) begin
      thresholds_t earlier;
      earlier = Scoreboard::registers;
      apb_write(ET_MIN_ADDRESS, 32'(Random::range(100, 2000)));
      if (writes >= 2) begin
        apb_write(SHAPE_MIN_ADDRESS, 32'(Random::range(60, 200)));
      end
      if (writes == 3) begin
        apb_write(QUAL_MIN_ADDRESS, 32'(Random::range(0, 8)));
        reset_pulse(1, 0, reset_cycles);
      end else begin
        wait_cycles(config_latency + 10);
        reset_pulse(1, 0, reset_cycles);
      end
      read_all_registers();
      configs = '{Scoreboard::registers, earlier, RESET_THRESHOLDS};
      stimuli.delete();
      stimuli.push_back(Builder::threshold_event(configs));
      stimuli.push_back(Builder::threshold_event(configs));
      foreach (stimuli[index]) begin
        Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
      end
      wait_cycles(config_latency);
      run_traffic(stimuli, first);
      wait_packets_done();
    end
    final_status(2, 1);

    Report::note("core reset of the least length in a packet, then two events");
    configs = '{Scoreboard::registers};
    stimuli.delete();
    stimuli.push_back(Builder::threshold_event(configs));
    Builder::layout_event(stimuli[0], LAYOUT_RANDOM);
    run_traffic(stimuli, first);
    wait_until(first + PACKET_OFFSET - 2);
    reset_least(1, 0);
    apb_free_time = $realtime;
    read_all_registers();
    wait_cycles(config_latency + 4);
    stimuli.delete();
    stimuli.push_back(Builder::threshold_event(configs));
    stimuli.push_back(Builder::threshold_event(configs));
    foreach (stimuli[index]) begin
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    final_status(2, 1);
    least_resets_applied(1, 0);
    drain_and_finish();
  endtask

  // APB reset alone
  task automatic test_reset_apb();
    EventStimulus stimuli [$];
    thresholds_t program_a;
    thresholds_t configs [$];
    longint first;
    logic [31:0] value;
    logic error;

    program_a = '{et_min: 17'd800, ep_min: 8'd6, ep_max: 8'd60, shape_min: 8'd90, qual_min: 4'd5};
    write_thresholds(program_a);
    wait_cycles(config_latency + 10);

    Report::note("one and then two writes in a slot, each followed by an APB reset once they have landed");
    configs = '{program_a, RESET_THRESHOLDS};
    for (int index = 0; index < 8; index++) begin
      stimuli.push_back(Builder::threshold_event(configs));
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    for (int round = 0; round < 2; round++) begin
      longint slot;
      slot = first + longint'(3 * round) * FRAME_CYCLES + SLOT_OFFSET;
      wait_until(slot - 20);
      apb_write(ET_MIN_ADDRESS, 32'(program_a.et_min));
      if (round == 1) begin
        apb_write(SHAPE_MIN_ADDRESS, 32'(program_a.shape_min));
      end
      wait_until(slot + FRAME_CYCLES - 17);
      reset_pulse(0, 1, reset_cycles);
      apb_read(ET_MIN_ADDRESS, value);
      apb_read(EVENTS_ADDRESS, value);
      apb_read(CORE_STATE_ADDRESS, value);
    end
    wait_packets_done();

    Report::note("APB reset in mid-transfer, the access completes once pready rises");
    fork
      begin
        apb_access(1'b1, ET_MIN_ADDRESS, 32'd1234, value, error);
        Scoreboard::write_done(ET_MIN_ADDRESS, 32'd1234, error, apb_done_cycle);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(3.0);
        apb_reset_assert();
        #(RESET_LENGTH_NS + 4.0);
        apb_reset_release();
      end
    join
    read_all_registers();

    Report::note("an access in the first pclk cycle after presetn rises");
    for (int round = 0; round < 2; round++) begin
      @(posedge pclk);
      #(2.0);
      apb_reset_assert();
      #(RESET_LENGTH_NS);
      apb_reset_release();
      apb_free_time = $realtime;
      if (round == 0) begin
        apb_read(ET_MIN_ADDRESS, value);
      end else begin
        apb_write(EP_MIN_ADDRESS, 32'd9);
      end
      read_all_registers();
    end
    Report::note("test_mode at 1: an access in the first pclk cycle after presetn rises has no wait state");
    test_mode = 1'b1;
    for (int round = 0; round < 2; round++) begin
      @(posedge pclk);
      #(2.0);
      apb_reset_assert();
      #(RESET_LENGTH_NS);
      apb_reset_release();
      apb_free_time = $realtime;
      if (round == 0) begin
        apb_read(EP_MIN_ADDRESS, value);
      end else begin
        apb_write(EP_MAX_ADDRESS, 32'd50);
      end
      if (apb_waits != 0) begin
        Report::fail($sformatf("apb: %0d wait states in the first access after presetn rose, with test_mode at 1", apb_waits));
      end
      read_all_registers();
    end
    test_mode = 1'b0;
    wait_cycles(config_latency + 10);

    Report::note("thresholds in use after the APB resets");
    configs = '{Scoreboard::registers, program_a, RESET_THRESHOLDS};
    stimuli.delete();
    for (int index = 0; index < 3; index++) begin
      stimuli.push_back(Builder::threshold_event(configs));
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    final_status(11, 2);
    least_resets_applied(0, 1);
    drain_and_finish();
  endtask

  // Each reset kind, swept over the cycles of a configuration transfer
  localparam int RESET_BOTH = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;

  task automatic test_reset_both();
    EventStimulus stimulus;
    thresholds_t configs [$];
    thresholds_t written;
    thresholds_t previous;
    longint frame;
    longint target;
    logic [31:0] value;
    int sweep;
    sweep = int'(cycles_for(5.0 * PCLK_PERIOD_NS));
    written = RESET_THRESHOLDS;
    Report::note($sformatf("resets in each of %0d cycles after a write, both, core alone and APB alone", sweep));
    for (int round = 0; round < 3 * sweep; round++) begin
      int kind;
      int offset;
      kind = round % 3;
      offset = round / 3;
      previous = written;
      written = Scoreboard::registers;
      written.et_min = 17'(Random::range(200, 3000));
      configs = '{RESET_THRESHOLDS, Scoreboard::registers, previous, written};
      stimulus = Builder::threshold_event(configs);
      Builder::layout_event(stimulus, LAYOUT_RANDOM);
      InputPlan::add_priming(cycle + 4);
      frame = cycle + 10;
      InputPlan::add_event(stimulus, frame);

      // The write lands after the slot start, so only the reset decides what the core keeps
      target = frame + SLOT_OFFSET + 8 + Random::range(0, PACKET_FROM_SLOT + 32);
      wait_until(target - 25);
      apb_write(ET_MIN_ADDRESS, 32'(written.et_min));
      wait_until(apb_done_cycle + offset);
      reset_pulse(kind != RESET_APB, kind != RESET_CORE, reset_cycles);
      apb_free_time = $realtime;
      apb_read(EVENTS_ADDRESS, value);
      apb_read(FRAME_ERRORS_ADDRESS, value);
      apb_read(CORE_STATE_ADDRESS, value);
      apb_read(SLOT_CYCLES_ADDRESS, value);
      apb_read(ET_MIN_ADDRESS, value);
      apb_read(CFG_STATE_ADDRESS, value);
      if (kind == RESET_APB) begin
        wait_packets_done();
      end
      wait_cycles(config_latency + 4);
    end

    Report::note("core out of reset while presetn is held: frames without a configuration are ignored");
    @(posedge clk);
    #(0.25 * period_ns);
    core_reset_assert();
    apb_reset_assert();
    wait_cycles(reset_cycles);
    core_reset_release();
    for (int index = 0; index < 3; index++) begin
      EventStimulus held;
      held = Builder::threshold_event(configs);
      Builder::layout_event(held, LAYOUT_RANDOM);
      if (index == 0) begin
        InputPlan::add_priming(cycle + 4);
      end
      InputPlan::add_event(held, cycle + 10);
      wait_cycles(FRAME_CYCLES + 10);
    end
    wait_cycles(PACKET_OFFSET);
    core_reset_assert();
    wait_cycles(reset_cycles);
    core_reset_release();
    wait_cycles(20);
    apb_reset_release();
    apb_free_time = $realtime;
    read_all_registers();
    wait_cycles(config_latency + 4);

    Report::note("both resets, then one event on the defaults");
    reset_pulse(1, 1, reset_cycles);
    wait_cycles(config_latency + 4);
    configs = '{RESET_THRESHOLDS, written};
    stimulus = Builder::threshold_event(configs);
    Builder::layout_event(stimulus, LAYOUT_RANDOM);
    InputPlan::add_priming(cycle + 4);
    InputPlan::add_event(stimulus, cycle + 10);
    read_all_registers();
    wait_packets_done();
    final_status(1, 1);

    Report::note("both resets of the least length in a truncated packet, then one event on the defaults");
    stimulus = Builder::flag_case("17 survivors cut by both resets", 17, 0, 15, ARRANGE_MIXED, 1'b1);
    stimulus.intent.may_be_cut = 1;
    Builder::layout_event(stimulus, LAYOUT_RANDOM);
    InputPlan::add_priming(cycle + 4);
    frame = cycle + 10;
    InputPlan::add_event(stimulus, frame);
    wait_until(frame + PACKET_OFFSET - 2);
    reset_least(1, 1);
    apb_free_time = $realtime;
    read_all_registers();
    wait_cycles(config_latency + 4);
    configs = '{RESET_THRESHOLDS};
    stimulus = Builder::threshold_event(configs);
    Builder::layout_event(stimulus, LAYOUT_RANDOM);
    InputPlan::add_priming(cycle + 4);
    InputPlan::add_event(stimulus, cycle + 10);
    wait_packets_done();
    final_status(1, 1);
    least_resets_applied(1, 1);
    drain_and_finish();
  endtask

  // Core reset at each word of a packet
  task automatic test_reset_output();
    EventStimulus stimulus;
    longint frame;
    int cut_points [$];
    Report::note("core reset at each word of a packet");
    for (int word = 0; word <= PACKET_WORDS; word++) begin
      stimulus = Builder::survivors_event(MAX_TRACKS, 4);
      Builder::layout_event(stimulus, LAYOUT_RANDOM);
      InputPlan::add_priming(cycle + 4);
      frame = cycle + 10;
      InputPlan::add_event(stimulus, frame);
      if (word < PACKET_WORDS) begin
        wait_until(frame + PACKET_OFFSET + word - 2);
        reset_pulse(1, 0, reset_cycles);
        wait_cycles(config_latency + 4);
      end
    end
    wait_packets_done();
    final_status(1, 1);

    Report::note("core reset in the walk of a truncated packet, before it and after it, then a packet of 16 survivors");
    cut_points = '{WALK_FROM_SLOT, WALK_FROM_SLOT + 1, WALK_FROM_SLOT + 15, WALK_FROM_SLOT + 30, PACKET_FROM_SLOT - 1,
                   PACKET_FROM_SLOT + 7, PACKET_FROM_SLOT + 22};
    foreach (cut_points[point]) begin
      EventStimulus truncated;
      EventStimulus next;
      truncated = Builder::flag_case($sformatf("17 survivors cut in slot cycle %0d", cut_points[point]), 17, 0, 15,
                                     ARRANGE_LOWEST_LAST, 1'b1);
      truncated.intent.may_be_cut = 1;
      Builder::layout_event(truncated, LAYOUT_RANDOM);
      InputPlan::add_priming(cycle + 4);
      frame = cycle + 10;
      InputPlan::add_event(truncated, frame);
      wait_until(frame + SLOT_OFFSET + cut_points[point] - 1);
      reset_pulse(1, 0, reset_cycles);
      wait_cycles(config_latency + 4);
      next = Builder::flag_case($sformatf("16 survivors after the cut in slot cycle %0d", cut_points[point]), 16,
                                Random::range(0, 4), 8, ARRANGE_MIXED, 1'b0);
      Builder::layout_event(next, LAYOUT_RANDOM);
      InputPlan::add_priming(cycle + 4);
      frame = cycle + 10;
      InputPlan::add_event(next, frame);
      wait_packets_done();
    end
    final_status(1, 1);
    drain_and_finish();
  endtask

  // Framing errors and the grid taken again
  localparam int CASE_DROPPED_WORD = 1;
  localparam int CASE_LATE_RELOCK = 2;
  localparam int CASE_EXTRA_TRACKS = 3;
  localparam int CASE_WORD_AFTER_TRACK_LAST = 4;
  localparam int CASE_NO_TRACK_LAST = 5;
  localparam int CASE_EARLY_LAST = 6;
  localparam int CASE_EXTRA_WORD = 7;
  localparam int CASE_EMPTY_FRAME = 8;
  localparam int CASE_NO_TRACK_WORDS = 9;

  task automatic test_framing();
    EventStimulus stimuli [$];
    int cases [$];
    longint first;
    longint start;
    int errors;
    bit long_frames;
    int events_added;
    int errors_added;
    Report::note("framing errors, each followed by a discarded and a processed event");
    cases = '{CASE_DROPPED_WORD, CASE_LATE_RELOCK, CASE_EXTRA_TRACKS, CASE_WORD_AFTER_TRACK_LAST,
              CASE_NO_TRACK_LAST, CASE_EARLY_LAST, CASE_EXTRA_WORD, CASE_EMPTY_FRAME, CASE_NO_TRACK_WORDS};
    stimuli.push_back(Builder::workload_event(12, RESET_THRESHOLDS));
    Builder::layout_event(stimuli[0], LAYOUT_RANDOM);
    foreach (cases[index]) begin
      EventStimulus broken;
      EventStimulus discarded;
      EventStimulus good;
      LaneBeats stream_0;
      LaneBeats stream_1;
      LaneBeats stream_2;
      LaneBeats stream_3;
      LaneBeats tracks;
      lane_beat_t beat;
      broken = Builder::workload_event(10, RESET_THRESHOLDS);
      Builder::layout_event(broken, LAYOUT_PACKED);
      stream_0 = broken.lanes[0];
      stream_1 = broken.lanes[1];
      stream_2 = broken.lanes[2];
      stream_3 = broken.lanes[3];
      tracks = broken.lanes[TRACK_LANE];
      case (cases[index])
        CASE_DROPPED_WORD: begin
          stream_2.beats.delete(50);
          for (int word = 50; word < stream_2.beats.size(); word++) begin
            stream_2.beats[word].offset--;
          end
        end
        CASE_LATE_RELOCK: begin
          for (int word = 0; word < stream_1.beats.size(); word++) begin
            stream_1.beats[word].offset++;
          end
        end
        CASE_EXTRA_TRACKS: begin
          broken.track_words.delete();
          for (int track = 0; track < MAX_TRACKS + 1; track++) begin
            broken.track_words.push_back(Builder::track_word(Random::range(10, 900), Random::range(0, 31),
                                                    Random::range(0, 31), 0, 5));
          end
          Builder::layout_tracks(broken, LAYOUT_RANDOM);
        end
        CASE_WORD_AFTER_TRACK_LAST: begin
          beat.offset = tracks.beats[tracks.beats.size() - 1].offset + 3;
          beat.last = 0;
          beat.data = Builder::track_word(100, 3, 3, 0, 5);
          tracks.beats.push_back(beat);
        end
        CASE_NO_TRACK_LAST: begin
          tracks.beats[tracks.beats.size() - 1].last = 0;
        end
        CASE_EARLY_LAST: begin
          stream_3.beats[60].last = 1;
        end
        CASE_EXTRA_WORD: begin
          beat.offset = 140;
          beat.last = 0;
          beat.data = Random::wide();
          stream_0.beats.push_back(beat);
        end
        CASE_EMPTY_FRAME: begin
          stream_0.beats.delete();
          stream_1.beats.delete();
          stream_2.beats.delete();
          stream_3.beats.delete();
          tracks.beats.delete();
        end
        default: begin
          tracks.beats.delete();
        end
      endcase
      discarded = Builder::workload_event(8, RESET_THRESHOLDS);
      Builder::layout_event(discarded, LAYOUT_RANDOM);
      good = Builder::workload_event(16, RESET_THRESHOLDS);
      Builder::layout_event(good, LAYOUT_RANDOM);
      stimuli.push_back(broken);
      stimuli.push_back(discarded);
      stimuli.push_back(good);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    errors = cases.size() + 1;
    final_status(1 + cases.size(), errors);
    if (Scoreboard::error_frames_seen != errors) begin
      Report::fail($sformatf("bench: the framing model saw %0d error frames, expected %0d", Scoreboard::error_frames_seen, errors));
    end

    // The broken events would be truncated if their tracks were processed
    Report::note("framing errors right after truncated packets");
    stimuli.delete();
    for (int round = 0; round < 2; round++) begin
      EventStimulus truncated;
      EventStimulus broken;
      EventStimulus discarded;
      LaneBeats stream_2;
      truncated = Builder::flag_case("17 survivors before a framing error", 17, 0, 15, ARRANGE_MIXED, 1'b1);
      Builder::layout_event(truncated, LAYOUT_RANDOM);
      if (round == 0) begin
        broken = Builder::flag_event(32, 0, 0, ARRANGE_MIXED);
        Builder::layout_event(broken, LAYOUT_PACKED);
        stream_2 = broken.lanes[2];
        stream_2.beats.delete(50);
        for (int word = 50; word < stream_2.beats.size(); word++) begin
          stream_2.beats[word].offset--;
        end
        Builder::intend(broken, "dropped tower word after a truncated packet", 0, 0, 1'b0);
      end else begin
        broken = Builder::flag_event(33, 0, 0, ARRANGE_MIXED);
        Builder::layout_event(broken, LAYOUT_RANDOM);
        Builder::intend(broken, "33 tracks after a truncated packet", 0, 0, 1'b0);
      end
      broken.intent.framing_error = 1;
      discarded = Builder::flag_event(20, 0, 0, ARRANGE_MIXED);
      Builder::layout_event(discarded, LAYOUT_RANDOM);
      stimuli.push_back(truncated);
      stimuli.push_back(broken);
      stimuli.push_back(discarded);
    end
    stimuli.push_back(Builder::flag_case("16 survivors after the grid is taken again", 16, 4, 12, ARRANGE_MIXED, 1'b0));
    Builder::layout_event(stimuli[stimuli.size() - 1], LAYOUT_RANDOM);
    run_traffic(stimuli, first);
    wait_packets_done();
    final_status(1 + cases.size() + 3, errors + 3);
    if (Scoreboard::error_frames_seen != errors + 3) begin
      Report::fail($sformatf("bench: the framing model saw %0d error frames, expected %0d", Scoreboard::error_frames_seen, errors + 3));
    end

    // At 27 cycles a crossing the second event starts the next frame. In a longer frame its
    // first words fall after the first event's last ones, so that frame has a framing error,
    // the third event finds the track input unarmed and only the fourth is processed.
    Report::note($sformatf("an event %0d cycles after the one before, in %0d-cycle frames", BASE_FRAME_CYCLES,
                           FRAME_CYCLES));
    long_frames = (FRAME_CYCLES > BASE_FRAME_CYCLES);
    stimuli.delete();
    stimuli.push_back(Builder::flag_case($sformatf("event before a word in frame cycle %0d", BASE_FRAME_CYCLES), 12,
                                         0, 8, ARRANGE_MIXED, 1'b0));
    stimuli.push_back(Builder::flag_case($sformatf("event %0d cycles after the one before", BASE_FRAME_CYCLES), 10, 2,
                                         4, ARRANGE_MIXED, 1'b0));
    stimuli.push_back(Builder::workload_event(8, RESET_THRESHOLDS));
    stimuli.push_back(Builder::flag_case("16 survivors after the early event", 16, 3, 10, ARRANGE_MIXED, 1'b0));
    if (long_frames) begin
      stimuli[0].intent.survivors = 0;
      stimuli[0].intent.passing = 0;
      stimuli[0].intent.framing_error = 1;
      stimuli[1].directed = 0;
    end
    foreach (stimuli[index]) begin
      Builder::layout_event(stimuli[index], (index < 2) ? LAYOUT_PACKED : LAYOUT_RANDOM);
    end
    start = cycle + 8;
    InputPlan::add_priming(start);
    first = start + 6;
    InputPlan::add_event(stimuli[0], first);
    for (int index = 1; index < 4; index++) begin
      InputPlan::add_event(stimuli[index], first + BASE_FRAME_CYCLES + longint'(index - 1) * FRAME_CYCLES);
    end
    wait_packets_done();
    events_added = long_frames ? 1 : 4;
    errors_added = long_frames ? 2 : 1;
    final_status(1 + cases.size() + 3 + events_added, errors + 3 + errors_added);
    if (Scoreboard::error_frames_seen != errors + 3 + errors_added) begin
      Report::fail($sformatf("bench: the framing model saw %0d error frames, expected %0d", Scoreboard::error_frames_seen,
                             errors + 3 + errors_added));
    end
    drain_and_finish();
  endtask

  // The survivors of an overrun, in the model alone: a track that never completed neither
  // survives nor drops another
  task automatic model_overrun_rule();
    EventStimulus stimulus;
    ecal_grid_t grid;
    track_list_t tracks;
    packet_t packet;
    packet_counts_t counts;
    track_mask_t completed;
    int winner;
    int loser;
    int dropped;

    stimulus = Builder::flag_event(17, 1, 0, ARRANGE_MIXED);
    Builder::grid_of(stimulus, grid);
    foreach (stimulus.track_words[index]) begin
      tracks[index] = stimulus.track_words[index];
    end
    winner = -1;
    loser = -1;
    for (int index = 0; index < 18; index++) begin
      for (int other = 0; other < 18; other++) begin
        if (other != index && tracks[index][24:14] == tracks[other][24:14] && tracks[index][13:0] != tracks[other][13:0]) begin
          if (int'(tracks[index][13:0]) == window_sum(grid, track_eta(tracks[index]), track_phi(tracks[index]),
                                                       track_charge(tracks[index]))) begin
            winner = index;
            loser = other;
          end
        end
      end
    end
    dropped = 0;
    while (dropped == winner || dropped == loser) begin
      dropped++;
    end

    completed = '1;
    predict_packet(grid, tracks, 18, RESET_THRESHOLDS, completed, packet, counts);
    if (winner < 0 || counts.survivors != 17 || counts.passing != 18 || !counts.truncated) begin
      Report::fail($sformatf("model: all complete gives %0d survivors of %0d passing, flag %0d, expected 17 of 18, flag 1",
                             counts.survivors, counts.passing, counts.truncated));
    end
    completed[dropped] = 1'b0;
    predict_packet(grid, tracks, 18, RESET_THRESHOLDS, completed, packet, counts);
    if (counts.survivors != 16 || counts.truncated || packet[0][63:58] != 6'd0) begin
      Report::fail($sformatf("model: one survivor incomplete gives %0d survivors, flag %0d, expected 16, flag 0",
                             counts.survivors, counts.truncated));
    end
    completed = '1;
    completed[winner] = 1'b0;
    predict_packet(grid, tracks, 18, RESET_THRESHOLDS, completed, packet, counts);
    if (counts.survivors != 17 || !counts.truncated || packet[15][63] != 1'b1) begin
      Report::fail($sformatf("model: the rival incomplete gives %0d survivors, flag %0d, expected 17, flag 1",
                             counts.survivors, counts.truncated));
    end
  endtask

  // Overruns with 16 and 17 completed survivors. At six engines the slot model gives no overrun
  // for any stimulus that we could build, so this run fails on the overrun intent and is kept out
  // of the sign-off runs.
  task automatic test_overrun();
    EventStimulus stimuli [$];
    longint first;
    Report::note("model: the survivors of an overrun count completed tracks only");
    model_overrun_rule();
    Report::note("overruns with 16 and 17 completed survivors");
    for (int round = 0; round < 2; round++) begin
      EventStimulus stimulus;
      stimulus = Builder::overrun_event(16 + round);
      Builder::intend(stimulus, $sformatf("overrun with %0d completed survivors", 16 + round), 16 + round, 16 + round,
                      round == 1);
      stimulus.intent.overrun = 1;
      Builder::layout_event(stimulus, LAYOUT_PACKED);
      stimuli.push_back(stimulus);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    drain_and_finish();
  endtask

  // Status copies across core resets
  task automatic test_status();
    EventStimulus stimuli [$];
    longint first;
    longint anchor;
    longint held_until;
    Report::note("core resets swept across a status copy while the status is read back to back");
    start_reader();
    for (int round = 0; round < 8; round++) begin
      stimuli.delete();
      for (int index = 0; index < 3; index++) begin
        stimuli.push_back(Builder::workload_event(4, RESET_THRESHOLDS));
        Builder::layout_event(stimuli[index], LAYOUT_PACKED);
      end
      run_traffic(stimuli, first);
      // Eight steps of 12 ns span a whole status round in either grade
      anchor = first + 4 * FRAME_CYCLES + PACKET_OFFSET + PACKET_WORDS + status_lag;
      wait_until(anchor + cycles_for(12.0) * round);
      reset_pulse(1, 0, reset_cycles);
      wait_cycles(config_latency + 4);
    end
    stop_reader();

    // The copies were cleared after the counters were, so only 0 may show until the core is out
    Report::note("an APB reset inside a long core reset, with the status read throughout");
    stimuli.delete();
    for (int index = 0; index < 2; index++) begin
      stimuli.push_back(Builder::workload_event(4, RESET_THRESHOLDS));
      Builder::layout_event(stimuli[index], LAYOUT_PACKED);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    wait_cycles(status_lag + 20);
    read_all_registers();
    @(posedge clk);
    #(0.25 * period_ns);
    core_reset_assert();
    wait_cycles(reset_cycles + 20);
    reset_pulse(0, 1, reset_cycles);
    apb_free_time = $realtime;
    held_until = cycle + 2 * status_lag;
    while (cycle < held_until) begin
      read_all_registers();
    end
    core_reset_release();
    wait_cycles(config_latency + 4);
    read_all_registers();
    start_reader();
    stimuli.delete();
    for (int index = 0; index < 3; index++) begin
      stimuli.push_back(Builder::workload_event(6, RESET_THRESHOLDS));
      Builder::layout_event(stimuli[index], LAYOUT_RANDOM);
    end
    run_traffic(stimuli, first);
    wait_packets_done();
    stop_reader();
    final_status(3, 1);

    // EVENTS counts a slot from its start, and FRAME_ERRORS the empty frame after the event by
    // the slot start that follows it
    Report::note("status reads completing just after 250 ns have passed since each count changed");
    stimuli.delete();
    stimuli.push_back(Builder::workload_event(6, RESET_THRESHOLDS));
    Builder::layout_event(stimuli[0], LAYOUT_PACKED);
    run_traffic(stimuli, first);
    read_settled(EVENTS_ADDRESS, "EVENTS", first + SLOT_OFFSET + 3, status_lag, 32'd4);
    read_settled(FRAME_ERRORS_ADDRESS, "FRAME_ERRORS", first + FRAME_CYCLES + SLOT_OFFSET + 3, status_lag, 32'd2);
    wait_packets_done();
    final_status(4, 2);
    drain_and_finish();
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = 300000.0;
    end
    #(limit_ns);
    Report::fail("watchdog: the run did not finish");
    Report::finish();
  end

  // Run selection
  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    Report::test_name = test_name;
    Random::seed(seed, test_name);
    #(0.001);

    // The grade's clock, since the crossing and reset bounds are in time
    if (CROSSING_CYCLES != BASE_CROSSING_CYCLES && CROSSING_CYCLES != FAST_CROSSING_CYCLES) begin
      Report::fail($sformatf("bench: no speed grade has %0d cycles a crossing", CROSSING_CYCLES));
    end
    if (period_ns * real'(CROSSING_CYCLES) > 1.01 * CROSSING_NS || period_ns * real'(CROSSING_CYCLES) < 0.99 * CROSSING_NS) begin
      Report::fail($sformatf("bench: clk period %0.4f ns is not the clock of %0d cycles a crossing, %0.4f ns", period_ns,
                             CROSSING_CYCLES, CROSSING_NS / real'(CROSSING_CYCLES)));
    end
    if (BANKS != 16 && (BANKS != 8 || CROSSING_CYCLES != BASE_CROSSING_CYCLES)) begin
      Report::fail($sformatf("bench: no level has %0d tower banks at %0d cycles a crossing", BANKS, CROSSING_CYCLES));
    end
    config_latency = cycles_for(CONFIG_LATENCY_NS);
    status_lag = cycles_for(STATUS_LAG_NS);
    reset_cycles = int'(cycles_for(RESET_LENGTH_NS));
    Scoreboard::init(config_latency, status_lag, cycles_for(PCLK_PERIOD_NS) - 2);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "idle_skew": test_idle_skew();
      "failing": test_failing();
      "edges": test_edges();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_output": test_reset_output();
      "framing": test_framing();
      "status": test_status();
      "overrun": test_overrun();
      default: begin
        Report::fail($sformatf("unknown test %s", test_name));
        Report::finish();
      end
    endcase
  end

endmodule
