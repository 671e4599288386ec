// Reference model of the eg_finder candidate packet and slot figure
package eg_model_pkg;

  // Thresholds as software writes them
  typedef struct packed {
    logic [16:0] et_min;
    logic [7:0]  ep_min;
    logic [7:0]  ep_max;
    logic [7:0]  shape_min;
    logic [3:0]  qual_min;
  } thresholds_t;

  localparam thresholds_t RESET_THRESHOLDS = '{
    et_min:    17'h00028,
    ep_min:    8'h08,
    ep_max:    8'h30,
    shape_min: 8'h80,
    qual_min:  4'h1
  };

  // Speed grade
  // The grade's design file sets the define for the bench as it does for the RTL. Every frame
  // and slot constant below follows from the frame length F, six crossings.
`ifdef EG_CROSSING_CYCLES
  localparam int CROSSING_CYCLES = `EG_CROSSING_CYCLES;
`else
  localparam int CROSSING_CYCLES = 27;
`endif
  localparam int BASE_CROSSING_CYCLES = 27;
  localparam int FAST_CROSSING_CYCLES = 30;
  localparam real CROSSING_NS = 25.0;
  localparam logic [3:0] SPEED_GRADE = (CROSSING_CYCLES == FAST_CROSSING_CYCLES) ? 4'h1 : 4'h0;
  localparam logic [7:0] REVISION = 8'h02;

  // Tower banks
  // Sixteen 64-word banks unless the derivative's design file sets eight 128-word ones. The
  // bank organisation goes into ID bits 15:12 beside the speed grade.
`ifdef EG_TOWER_BANKS
  localparam int TOWER_BANKS = `EG_TOWER_BANKS;
`else
  localparam int TOWER_BANKS = 16;
`endif
  localparam logic [3:0] BANK_ORGANISATION = (TOWER_BANKS == 8) ? 4'h1 : 4'h0;
  localparam logic [31:0] BLOCK_ID = {16'h4547, BANK_ORGANISATION, SPEED_GRADE, REVISION};

  // Frame and slot cycles
  localparam int FRAME_CYCLES = 6 * CROSSING_CYCLES;
  localparam int BASE_FRAME_CYCLES = 6 * BASE_CROSSING_CYCLES;
  localparam int SLOT_OFFSET = FRAME_CYCLES + 3;
  localparam int REQUEST_LAST = FRAME_CYCLES - 12;
  localparam int RESULT_LAST = FRAME_CYCLES - 2;
  localparam int CLEAR_FROM_SLOT = FRAME_CYCLES - 1;
  localparam int WALK_FROM_SLOT = FRAME_CYCLES + 8;
  localparam int PACKET_FROM_SLOT = FRAME_CYCLES + 46;
  localparam int PACKET_OFFSET = 2 * FRAME_CYCLES + 49;

  localparam int REGION_SIZE = 32;
  localparam int MAX_TRACKS = 32;
  localparam int PACKET_WORDS = 16;
  localparam int CLOSENESS_LIMIT = 4095;
  localparam int ET_LIMIT = 65535;
  localparam int TRUNCATED_BIT = 63;

  typedef logic [11:0] ecal_grid_t [REGION_SIZE][REGION_SIZE];
  typedef logic [63:0] track_list_t [MAX_TRACKS];
  typedef logic [63:0] packet_t [PACKET_WORDS];
  typedef logic [MAX_TRACKS-1:0] track_mask_t;

  // Counts behind one packet
  typedef struct {
    int passing;
    int survivors;
    bit truncated;
  } packet_counts_t;

  // Track word fields
  function automatic int track_pt(input logic [63:0] word);
    return int'(word[13:0]);
  endfunction

  function automatic int track_eta(input logic [63:0] word);
    return int'(word[18:14]);
  endfunction

  function automatic int track_phi(input logic [63:0] word);
    return int'(word[23:19]);
  endfunction

  function automatic int track_charge(input logic [63:0] word);
    return int'(word[24]);
  endfunction

  function automatic int track_quality(input logic [63:0] word);
    return int'(word[28:25]);
  endfunction

  function automatic bit track_present(input logic [63:0] word);
    return word[31];
  endfunction

  function automatic logic [63:0] make_track(input int pt, input int eta, input int phi,
                                             input int charge, input int quality);
    logic [63:0] word;
    word = '0;
    word[13:0] = pt[13:0];
    word[18:14] = eta[4:0];
    word[23:19] = phi[4:0];
    word[24] = charge[0];
    word[28:25] = quality[3:0];
    word[31] = 1'b1;
    return word;
  endfunction

  // Window rows of a seed
  function automatic int first_row(input int phi, input int charge);
    return (charge == 0) ? phi - 2 : phi - 4;
  endfunction

  function automatic int tower_energy(const ref ecal_grid_t ecal, input int eta, input int phi);
    if (eta < 0 || eta >= REGION_SIZE || phi < 0 || phi >= REGION_SIZE) begin
      return 0;
    end
    return int'(ecal[eta][phi]);
  endfunction

  function automatic int window_sum(const ref ecal_grid_t ecal, input int eta, input int phi,
                                    input int charge);
    int sum;
    int row;
    sum = 0;
    row = first_row(phi, charge);
    for (int dphi = 0; dphi < 7; dphi++) begin
      for (int deta = -1; deta <= 1; deta++) begin
        sum += tower_energy(ecal, eta + deta, row + dphi);
      end
    end
    return sum;
  endfunction

  function automatic int core_sum(const ref ecal_grid_t ecal, input int eta, input int phi);
    int sum;
    sum = 0;
    for (int dphi = -1; dphi <= 1; dphi++) begin
      for (int deta = -1; deta <= 1; deta++) begin
        sum += tower_energy(ecal, eta + deta, phi + dphi);
      end
    end
    return sum;
  endfunction

  // Five tests of one track
  function automatic bit track_passes(input int window, input int core, input int pt,
                                      input int quality, input thresholds_t thresholds);
    longint energy;
    longint momentum;
    energy = longint'(window);
    momentum = longint'(pt);
    if (quality < int'(thresholds.qual_min)) begin
      return 0;
    end
    if (energy < longint'(thresholds.et_min)) begin
      return 0;
    end
    if (16 * energy < momentum * longint'(thresholds.ep_min)) begin
      return 0;
    end
    if (16 * energy > momentum * longint'(thresholds.ep_max)) begin
      return 0;
    end
    if (256 * longint'(core) < energy * longint'(thresholds.shape_min)) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic int closeness(input int window, input int pt);
    longint difference;
    longint ratio;
    if (pt == 0) begin
      return CLOSENESS_LIMIT;
    end
    difference = (window > pt) ? longint'(window) - longint'(pt) : longint'(pt) - longint'(window);
    ratio = (256 * difference) / longint'(pt);
    return (ratio > longint'(CLOSENESS_LIMIT)) ? CLOSENESS_LIMIT : int'(ratio);
  endfunction

  function automatic logic [63:0] candidate_word(input logic [63:0] track, input int index,
                                                 input int window);
    logic [63:0] word;
    int et;
    int close;
    et = (window > ET_LIMIT) ? ET_LIMIT : window;
    close = closeness(window, track_pt(track));
    word = '0;
    word[15:0] = et[15:0];
    word[20:16] = track[18:14];
    word[25:21] = track[23:19];
    word[26] = track[24];
    word[31:27] = index[4:0];
    word[43:32] = close[11:0];
    word[57:44] = track[13:0];
    return word;
  endfunction

  // Packet of one event
  // Tracks are the present words of the event in arrival order, so list position is the
  // track index. A track outside completed never reached the duplicate table: it neither
  // survives nor drops another.
  function automatic void predict_packet(const ref ecal_grid_t ecal, const ref track_list_t tracks,
                                         input int track_count, input thresholds_t thresholds,
                                         input track_mask_t completed, output packet_t packet,
                                         output packet_counts_t counts);
    bit passed [MAX_TRACKS];
    bit survives [MAX_TRACKS];
    int window [MAX_TRACKS];
    int close [MAX_TRACKS];
    int et [MAX_TRACKS];
    int order [$];
    int count;

    // Window sums and tests
    for (int index = 0; index < MAX_TRACKS; index++) begin
      passed[index] = 0;
      survives[index] = 0;
      window[index] = 0;
      close[index] = 0;
      et[index] = 0;
    end
    count = (track_count > MAX_TRACKS) ? MAX_TRACKS : track_count;
    for (int index = 0; index < count; index++) begin
      int eta;
      int phi;
      int charge;
      int core;
      eta = track_eta(tracks[index]);
      phi = track_phi(tracks[index]);
      charge = track_charge(tracks[index]);
      window[index] = window_sum(ecal, eta, phi, charge);
      core = core_sum(ecal, eta, phi);
      passed[index] = completed[index] && track_passes(window[index], core, track_pt(tracks[index]),
                                                       track_quality(tracks[index]), thresholds);
      close[index] = closeness(window[index], track_pt(tracks[index]));
      et[index] = (window[index] > ET_LIMIT) ? ET_LIMIT : window[index];
    end

    // Duplicate removal
    for (int index = 0; index < count; index++) begin
      survives[index] = passed[index];
      for (int other = 0; other < count; other++) begin
        int eta_step;
        int phi_step;
        if (other == index || !passed[index] || !passed[other]) begin
          continue;
        end
        eta_step = track_eta(tracks[index]) - track_eta(tracks[other]);
        phi_step = track_phi(tracks[index]) - track_phi(tracks[other]);
        if (eta_step < -2 || eta_step > 2 || phi_step < -2 || phi_step > 2) begin
          continue;
        end
        if (close[other] < close[index] || (close[other] == close[index] && other < index)) begin
          survives[index] = 0;
        end
      end
    end

    // Sort by et, lower index first on a tie
    for (int index = 0; index < count; index++) begin
      int place;
      if (!survives[index]) begin
        continue;
      end
      place = order.size();
      for (int position = 0; position < order.size(); position++) begin
        if (et[index] > et[order[position]]) begin
          place = position;
          break;
        end
      end
      order.insert(place, index);
    end

    // Survivor counts
    counts.passing = 0;
    for (int index = 0; index < count; index++) begin
      if (passed[index]) begin
        counts.passing++;
      end
    end
    counts.survivors = order.size();
    counts.truncated = (order.size() > PACKET_WORDS);

    // Top 16 and zero fill, with the truncated flag in every word
    for (int word = 0; word < PACKET_WORDS; word++) begin
      if (word < order.size()) begin
        packet[word] = candidate_word(tracks[order[word]], order[word], window[order[word]]);
      end else begin
        packet[word] = '0;
      end
      packet[word][TRUNCATED_BIT] = counts.truncated;
    end
  endfunction

  // Slot timing of one event
  // Cycle model of the read path: tracks go in index order to the lowest-numbered free engine,
  // each engine port asks for its rows in its own order and repeats a lost request, and every
  // bank arbiter grants by its round-robin rule. Requests and grants are kept per port, since at
  // eight banks both ports of an engine can ask one bank in a cycle. The arbiters' masks carry
  // from slot to slot.
  localparam int ENGINES = 6;
  localparam int BANKS = TOWER_BANKS;
  localparam int MAX_BANKS = 16;
  localparam int REQUESTERS = 2 * ENGINES;
  localparam int FIRST_REQUEST_DELAY = 2;
  localparam int RESULT_DELAY = 12;
  localparam int OVERRUN_FIGURE = 255;

  typedef logic [REQUESTERS-1:0] arbiter_masks_t [MAX_BANKS];

  function automatic void reset_arbiters(output arbiter_masks_t masks);
    for (int bank = 0; bank < MAX_BANKS; bank++) begin
      masks[bank] = '1;
    end
  endfunction

  // Round-robin pick: the lowest requester above the last winner, else the lowest
  function automatic int arbiter_pick(input logic [REQUESTERS-1:0] requests,
                                      input logic [REQUESTERS-1:0] mask);
    logic [REQUESTERS-1:0] preferred;
    preferred = requests & mask;
    if (preferred == 0) begin
      preferred = requests;
    end
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (preferred[requester]) begin
        return requester;
      end
    end
    return -1;
  endfunction

  // Requester and bank of an engine port
  // At sixteen banks port p asks only the banks of eta-pair parity p, so the engine number is
  // the requester. At eight banks both ports share every bank, and port p of engine e is 2e + p.
  function automatic int requester_of(input int banks, input int engine, input int port);
    return (banks == 8) ? 2 * engine + port : engine;
  endfunction

  function automatic int bank_of(input int banks, input int port, input int phi);
    return (banks == 8) ? phi % 8 : 8 * port + phi % 8;
  endfunction

  // Eta pair read by port 0 (even pairs) or port 1 (odd pairs), -1 outside the region
  function automatic int port_pair(input int eta, input int port);
    int seed_pair;
    int side_pair;
    seed_pair = eta / 2;
    side_pair = (eta % 2 == 1) ? seed_pair + 1 : seed_pair - 1;
    if (seed_pair % 2 == port) begin
      return seed_pair;
    end
    return (side_pair < 0 || side_pair > 15) ? -1 : side_pair;
  endfunction

  // Eta pair of a port at eight banks: port 0 reads the window's lower pair and port 1 the
  // upper one, -1 outside the region
  function automatic int window_pair(input int eta, input int port);
    int lower;
    lower = (eta % 2 == 1) ? eta / 2 : eta / 2 - 1;
    return (lower + port < 0 || lower + port > 15) ? -1 : lower + port;
  endfunction

  function automatic bit port_reads(input int banks, input int eta, input int port);
    return ((banks == 8) ? window_pair(eta, port) : port_pair(eta, port)) >= 0;
  endfunction

  // At eight banks port 1 starts floor(n/2) rows in, counted over the n rows inside the region
  function automatic int port_rotation(input int banks, input int port, input int rows);
    return (banks == 8 && port == 1) ? rows / 2 : 0;
  endfunction

  // Slot figure: the slot cycle of the last result at the duplicate table, 0 without tracks,
  // 255 when a track is left incomplete. completed marks the tracks whose result reached the
  // table in time, and meetings counts the cycles in which both ports of one engine asked one
  // bank. The bank count is the build's unless the caller gives another.
  function automatic int predict_slot_figure(const ref track_list_t tracks, input int track_count,
                                             ref arbiter_masks_t masks, output track_mask_t completed,
                                             output int meetings, input int banks = TOWER_BANKS);
    bit free [ENGINES];
    int request_from [ENGINES];
    bit busy [ENGINES][2];
    int row_first [ENGINES];
    int rows [ENGINES];
    int rotation [ENGINES][2];
    int step [ENGINES][2];
    int holding [ENGINES];
    int next_track;
    int finished_tracks;
    int last_result;
    int count;

    count = (track_count > MAX_TRACKS) ? MAX_TRACKS : track_count;
    for (int engine = 0; engine < ENGINES; engine++) begin
      free[engine] = 1;
      busy[engine][0] = 0;
      busy[engine][1] = 0;
      request_from[engine] = 0;
      holding[engine] = 0;
    end
    next_track = 0;
    finished_tracks = 0;
    last_result = 0;
    completed = '0;
    meetings = 0;

    for (int cycle = 0; cycle <= REQUEST_LAST; cycle++) begin
      logic [REQUESTERS-1:0] requests [MAX_BANKS];
      int winner [MAX_BANKS];
      int asked [ENGINES][2];
      int taker;

      // Requests of this cycle
      for (int bank = 0; bank < MAX_BANKS; bank++) begin
        requests[bank] = '0;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        asked[engine][0] = -1;
        asked[engine][1] = -1;
        if (free[engine] || cycle < request_from[engine]) begin
          continue;
        end
        for (int port = 0; port < 2; port++) begin
          if (busy[engine][port]) begin
            int phi;
            phi = row_first[engine] + (rotation[engine][port] + step[engine][port]) % rows[engine];
            asked[engine][port] = bank_of(banks, port, phi);
            requests[asked[engine][port]][requester_of(banks, engine, port)] = 1'b1;
          end
        end
        if (asked[engine][0] >= 0 && asked[engine][0] == asked[engine][1]) begin
          meetings++;
        end
      end

      // Grants, and the mask moves in every cycle with a request
      for (int bank = 0; bank < MAX_BANKS; bank++) begin
        winner[bank] = -1;
        if (requests[bank] != 0) begin
          winner[bank] = arbiter_pick(requests[bank], masks[bank]);
          for (int requester = 0; requester < REQUESTERS; requester++) begin
            masks[bank][requester] = (requester > winner[bank]);
          end
        end
      end

      // Take by the lowest-numbered engine free at the start of the cycle
      taker = -1;
      if (next_track < count) begin
        for (int engine = ENGINES - 1; engine >= 0; engine--) begin
          if (free[engine]) begin
            taker = engine;
          end
        end
      end

      // Ports advance on their own grant, and an engine is free after its last grant
      for (int engine = 0; engine < ENGINES; engine++) begin
        bit any_busy;
        bit finished;
        if (free[engine] || cycle < request_from[engine]) begin
          continue;
        end
        any_busy = 0;
        finished = 1;
        for (int port = 0; port < 2; port++) begin
          if (!busy[engine][port]) begin
            continue;
          end
          any_busy = 1;
          if (winner[asked[engine][port]] == requester_of(banks, engine, port)) begin
            if (step[engine][port] == rows[engine] - 1) begin
              busy[engine][port] = 0;
            end else begin
              step[engine][port]++;
              finished = 0;
            end
          end else begin
            finished = 0;
          end
        end
        if (any_busy && finished) begin
          free[engine] = 1;
          if (cycle + RESULT_DELAY <= RESULT_LAST) begin
            finished_tracks++;
            completed[holding[engine]] = 1'b1;
            last_result = cycle + RESULT_DELAY;
          end
        end
      end

      // The taken track's rows, from the first row inside the region to the last
      if (taker >= 0) begin
        int eta;
        int first;
        int last;
        eta = track_eta(tracks[next_track]);
        first = first_row(track_phi(tracks[next_track]), track_charge(tracks[next_track]));
        last = (first + 6 > REGION_SIZE - 1) ? REGION_SIZE - 1 : first + 6;
        row_first[taker] = (first < 0) ? 0 : first;
        rows[taker] = last - row_first[taker] + 1;
        for (int port = 0; port < 2; port++) begin
          busy[taker][port] = port_reads(banks, eta, port);
          rotation[taker][port] = port_rotation(banks, port, rows[taker]);
          step[taker][port] = 0;
        end
        free[taker] = 0;
        request_from[taker] = cycle + FIRST_REQUEST_DELAY;
        holding[taker] = next_track;
        next_track++;
      end
    end

    if (finished_tracks < count) begin
      return OVERRUN_FIGURE;
    end
    return last_result;
  endfunction

endpackage
