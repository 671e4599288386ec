// Worst-case slot search over the events at the ports, on the slot model alone
`timescale 1ns/1ps

module slot_search;
  import eg_model_pkg::*;

  // Budget
  // The seed and the counts are pinned, so every run searches the same events and prints the
  // same figures. A restart ends after STEPS changes or once STALL_STEPS changes in a row have
  // gained nothing. Both bank counts take about 90 s with the C++ built at -O2.
  localparam logic [63:0] SEED = 64'h5a17_c0de_0008_0016;
  localparam int RESTARTS = 300;
  localparam int STEPS = 20000;
  localparam int STALL_STEPS = 4000;

  // One searched event: seed positions in track order, and the arbiters' masks at the slot start
  typedef struct {
    int count;
    int eta [MAX_TRACKS];
    int phi [MAX_TRACKS];
    int charge [MAX_TRACKS];
    int last_winner [MAX_BANKS];
  } search_event_t;

  logic [63:0] state = SEED;
  int restarts = RESTARTS;
  int steps = STEPS;
  int stall_steps = STALL_STEPS;

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  function automatic int requesters_at(input int banks);
    return (banks == 8) ? REQUESTERS : ENGINES;
  endfunction

  // A mask is all ones after reset, or holds the requesters above the last winner, so each
  // bank starts in one of these states. The search takes any of them, which covers every
  // state that an earlier slot can leave.
  function automatic void masks_of(input search_event_t event_value, output arbiter_masks_t masks);
    reset_arbiters(masks);
    for (int bank = 0; bank < MAX_BANKS; bank++) begin
      if (event_value.last_winner[bank] >= 0) begin
        for (int requester = 0; requester < REQUESTERS; requester++) begin
          masks[bank][requester] = (requester > event_value.last_winner[bank]);
        end
      end
    end
  endfunction

  function automatic int figure_of(input int banks, input search_event_t event_value);
    track_list_t tracks;
    arbiter_masks_t masks;
    track_mask_t completed;
    int meetings;
    for (int index = 0; index < MAX_TRACKS; index++) begin
      tracks[index] = make_track(0, event_value.eta[index], event_value.phi[index],
                                 event_value.charge[index], 0);
    end
    masks_of(event_value, masks);
    return predict_slot_figure(tracks, event_value.count, masks, completed, meetings, banks);
  endfunction

  // Starts: tracks spread over the region, gathered on a few clusters, or on the phi edges
  function automatic void start_event(input int banks, input int kind, output search_event_t event_value);
    int centre_eta [6];
    int centre_phi [6];
    int clusters;
    event_value.count = MAX_TRACKS;
    clusters = pick(1, 6);
    for (int cluster = 0; cluster < clusters; cluster++) begin
      centre_eta[cluster] = pick(0, 31);
      centre_phi[cluster] = pick(0, 31);
    end
    for (int index = 0; index < MAX_TRACKS; index++) begin
      int cluster;
      cluster = pick(0, clusters - 1);
      event_value.charge[index] = pick(0, 1);
      case (kind)
        0: begin
          event_value.eta[index] = pick(0, 31);
          event_value.phi[index] = pick(0, 31);
        end
        1: begin
          event_value.eta[index] = clamp(centre_eta[cluster] + pick(-2, 2), 0, 31);
          event_value.phi[index] = clamp(centre_phi[cluster] + pick(-2, 2), 0, 31);
        end
        default: begin
          event_value.eta[index] = pick(0, 31);
          event_value.phi[index] = (pick(0, 1) == 0) ? pick(0, 3) : pick(28, 31);
        end
      endcase
    end
    for (int bank = 0; bank < MAX_BANKS; bank++) begin
      event_value.last_winner[bank] = pick(-1, requesters_at(banks) - 1);
    end
  endfunction

  // One small change of the event
  function automatic void mutate(input int banks, inout search_event_t event_value);
    int index;
    int other;
    index = pick(0, MAX_TRACKS - 1);
    other = pick(0, MAX_TRACKS - 1);
    case (pick(0, 7))
      0: begin
        event_value.eta[index] = pick(0, 31);
        event_value.phi[index] = pick(0, 31);
        event_value.charge[index] = pick(0, 1);
      end
      1: event_value.eta[index] = clamp(event_value.eta[index] + pick(-2, 2), 0, 31);
      2: event_value.phi[index] = clamp(event_value.phi[index] + pick(-2, 2), 0, 31);
      3: event_value.charge[index] = 1 - event_value.charge[index];
      4: begin
        int eta;
        int phi;
        int charge;
        eta = event_value.eta[index];
        phi = event_value.phi[index];
        charge = event_value.charge[index];
        event_value.eta[index] = event_value.eta[other];
        event_value.phi[index] = event_value.phi[other];
        event_value.charge[index] = event_value.charge[other];
        event_value.eta[other] = eta;
        event_value.phi[other] = phi;
        event_value.charge[other] = charge;
      end
      5: begin
        event_value.eta[index] = clamp(event_value.eta[other] + pick(-1, 1), 0, 31);
        event_value.phi[index] = clamp(event_value.phi[other] + pick(-1, 1), 0, 31);
        event_value.charge[index] = event_value.charge[other];
      end
      6: event_value.count = clamp(event_value.count + pick(-1, 1), 1, MAX_TRACKS);
      default: event_value.last_winner[pick(0, banks - 1)] = pick(-1, requesters_at(banks) - 1);
    endcase
  endfunction

  function automatic string event_text(input search_event_t event_value);
    string text;
    text = "";
    for (int index = 0; index < event_value.count; index++) begin
      text = {text, $sformatf(" %0d/%0d/%0d", event_value.eta[index], event_value.phi[index],
                              event_value.charge[index])};
    end
    return text;
  endfunction

  function automatic string mask_text(input int banks, input search_event_t event_value);
    string text;
    text = "";
    for (int bank = 0; bank < banks; bank++) begin
      text = {text, $sformatf(" %0d", event_value.last_winner[bank])};
    end
    return text;
  endfunction

  // Random restarts, each climbed while it gains
  function automatic int search(input int banks, output search_event_t worst, output int evaluations);
    int worst_figure;
    worst_figure = -1;
    evaluations = 0;
    for (int restart = 0; restart < restarts; restart++) begin
      search_event_t current;
      int figure;
      int stall;
      start_event(banks, restart % 3, current);
      figure = figure_of(banks, current);
      evaluations++;
      stall = 0;
      for (int step = 0; step < steps && stall < stall_steps; step++) begin
        search_event_t trial;
        int trial_figure;
        trial = current;
        mutate(banks, trial);
        if (pick(0, 3) == 0) begin
          mutate(banks, trial);
        end
        trial_figure = figure_of(banks, trial);
        evaluations++;
        stall = (trial_figure > figure) ? 0 : stall + 1;
        if (trial_figure >= figure) begin
          current = trial;
          figure = trial_figure;
        end
        if (figure == OVERRUN_FIGURE) begin
          break;
        end
      end
      if (figure > worst_figure) begin
        worst_figure = figure;
        worst = current;
      end
      if (worst_figure == OVERRUN_FIGURE) begin
        break;
      end
    end
    return worst_figure;
  endfunction

  initial begin
    search_event_t worst;
    int figure;
    int reference;
    int evaluations;
    int failures;
    longint seed_value;
    int window;
    failures = 0;
    window = REQUEST_LAST;

    // Another draw or budget for a review; the figures of record come from the defaults
    if ($value$plusargs("seed=%d", seed_value)) begin
      state = SEED ^ 64'(seed_value);
    end
    void'($value$plusargs("restarts=%d", restarts));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("stall=%d", stall_steps));
    // A shorter window makes the search fail, for the test of its own check
    void'($value$plusargs("window=%d", window));

    // Eight banks are built at 27 cycles a crossing only
    if (CROSSING_CYCLES != BASE_CROSSING_CYCLES) begin
      $display("ERROR the eight-bank search runs at %0d cycles a crossing, not %0d", BASE_CROSSING_CYCLES,
               CROSSING_CYCLES);
      $error("SEARCH FAIL");
      $finish;
    end

    reference = search(16, worst, evaluations);
    $display("NOTE sixteen banks: worst slot figure %0d after %0d events", reference, evaluations);
    $display("NOTE sixteen banks: event (eta/phi/charge in track order)%s", event_text(worst));
    $display("NOTE sixteen banks: last winner of each bank at the slot start (-1 reset)%s", mask_text(16, worst));
    if (reference == OVERRUN_FIGURE || reference > window) begin
      $display("ERROR sixteen banks: slot figure %0d, beyond the %0d-cycle request window", reference,
               window);
      failures++;
    end

    figure = search(8, worst, evaluations);
    $display("NOTE eight banks: worst slot figure %0d after %0d events", figure, evaluations);
    $display("NOTE eight banks: event (eta/phi/charge in track order)%s", event_text(worst));
    $display("NOTE eight banks: last winner of each bank at the slot start (-1 reset)%s", mask_text(8, worst));
    $display("FIGURE worst_slot_cycles %0d", figure);
    if (figure == OVERRUN_FIGURE || figure > window) begin
      $display("ERROR eight banks: slot figure %0d, beyond the %0d-cycle request window", figure, window);
      failures++;
    end

    if (failures == 0) begin
      $display("SEARCH PASS");
    end else begin
      $error("SEARCH FAIL");
    end
    $finish;
  end

endmodule
