// Reference model of the eg_finder candidate packet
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

  localparam int REGION_SIZE = 32;
  localparam int MAX_TRACKS = 32;
  localparam int PACKET_WORDS = 16;
  localparam int CLOSENESS_LIMIT = 4095;
  localparam int ET_LIMIT = 65535;

  typedef logic [11:0] ecal_grid_t [REGION_SIZE][REGION_SIZE];
  typedef logic [63:0] track_list_t [MAX_TRACKS];
  typedef logic [63:0] packet_t [PACKET_WORDS];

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
  // track index.
  function automatic void predict_packet(const ref ecal_grid_t ecal, const ref track_list_t tracks,
                                         input int track_count, input thresholds_t thresholds,
                                         output packet_t packet);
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
      passed[index] = track_passes(window[index], core, track_pt(tracks[index]),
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

    // Top 16 and zero fill
    for (int word = 0; word < PACKET_WORDS; word++) begin
      if (word < order.size()) begin
        packet[word] = candidate_word(tracks[order[word]], order[word], window[order[word]]);
      end else begin
        packet[word] = '0;
      end
    end
  endfunction

endpackage
