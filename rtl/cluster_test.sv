// Cluster tests and closeness to E/p = 1 for one engine's window sums.
// The first stage forms the three products and |E - p|, and the second makes
// the threshold compares and the saturation test |E - p| >= 16p. Six radix-4
// restoring divider stages of two quotient bits each then give
// floor(256 |E - p| / p). The pipeline never stalls, so every track gives one
// result eight cycles after its sums, passed or failed. The 1.20 GHz grade
// takes the products' thresholds from local copies and carries 3p beside each
// track, so that every divider step makes three two-operand subtractions.
module cluster_test
  import eg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  cfg_t        cfg,

  input  logic        in_valid,
  input  logic [16:0] in_energy,
  input  logic [15:0] in_core,
  input  track_t      in_track,
  input  logic        in_uncontended,
  input  logic [7:0]  in_age,

  output logic        res_valid,
  output result_t     res
);

  localparam int DIVIDE_STAGES = 6;
  localparam int LATENCY_BOUND = 22;

  // Fields carried to the result
  typedef struct packed {
    logic [4:0]  index;
    logic [4:0]  eta;
    logic [4:0]  phi;
    logic        charge;
    logic [13:0] pt;
  } seed_t;

  // One radix-4 restoring step, quotient digit on top
  // The three trial subtractions run side by side, so a stage has one carry
  // chain and a select, and the largest multiple of p not above 4r + bits wins.
  function automatic logic [15:0] divide_step(
    input logic [13:0] remainder,
    input logic [1:0]  dividend_bits,
    input logic [13:0] divisor
  );
    logic [15:0] shifted;
    // Bits 15 and 14 of a taken difference are zero, because the remainder stays below p.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] less_one;
    logic [16:0] less_two;
    logic [16:0] less_three;
    /* verilator lint_on UNUSEDSIGNAL */

    shifted = {remainder, dividend_bits};
    less_one = {1'b0, shifted} - {3'b0, divisor};
    less_two = {1'b0, shifted} - {2'b0, divisor, 1'b0};
    less_three = {1'b0, shifted} - {3'b0, divisor} - {2'b0, divisor, 1'b0};
    if (!less_three[16]) begin
      return {2'd3, less_three[13:0]};
    end
    if (!less_two[16]) begin
      return {2'd2, less_two[13:0]};
    end
    if (!less_one[16]) begin
      return {2'd1, less_one[13:0]};
    end
    return {2'd0, shifted[13:0]};
  endfunction

  // The same step with 3p carried in, for the 1.20 GHz grade
  // Each trial is a compare and a 14-bit subtraction, because only the low 14
  // bits of a difference are kept. The compares are ordered (3p >= 2p >= p), so
  // the select is one-hot without a priority chain.
  function automatic logic [15:0] divide_step_triple(
    input logic [13:0] remainder,
    input logic [1:0]  dividend_bits,
    input logic [13:0] divisor,
    input logic [15:0] triple
  );
    logic [15:0] shifted;
    logic        at_least_one;
    logic        at_least_two;
    logic        at_least_three;
    logic [13:0] less_one;
    logic [13:0] less_two;
    logic [13:0] less_three;
    logic [1:0]  digit;
    logic [13:0] rest;

    shifted = {remainder, dividend_bits};
    at_least_one = shifted >= {2'b0, divisor};
    at_least_two = shifted >= {1'b0, divisor, 1'b0};
    at_least_three = shifted >= triple;
    less_one = shifted[13:0] - divisor;
    less_two = shifted[13:0] - {divisor[12:0], 1'b0};
    less_three = shifted[13:0] - triple[13:0];

    digit = {at_least_two, at_least_three || (at_least_one && !at_least_two)};
    rest = ({14{at_least_three}} & less_three)
         | ({14{at_least_two && !at_least_three}} & less_two)
         | ({14{at_least_one && !at_least_two}} & less_one)
         | ({14{!at_least_one}} & shifted[13:0]);
    return {digit, rest};
  endfunction

  // Thresholds of the products
  // The 1.20 GHz grade reads copies one cycle behind cfg. The thresholds change
  // only between slots or at a slot start, and a track reaches this test at
  // least eight cycles after its take, so the copies cost no latency and no
  // visible change.
  logic [7:0] product_ep_min;
  logic [7:0] product_ep_max;
  logic [7:0] product_shape_min;

  if (FAST_GRADE) begin : g_threshold_copy
    always_ff @(posedge clk) begin
      product_ep_min <= cfg.ep_min;
      product_ep_max <= cfg.ep_max;
      product_shape_min <= cfg.shape_min;
    end
  end else begin : g_threshold_direct
    assign product_ep_min = cfg.ep_min;
    assign product_ep_max = cfg.ep_max;
    assign product_shape_min = cfg.shape_min;
  end

  // Products and difference
  logic        s1_valid;
  seed_t       s1_seed;
  logic [16:0] s1_energy;
  logic [15:0] s1_core;
  logic [21:0] s1_ep_low;
  logic [21:0] s1_ep_high;
  logic [24:0] s1_shape;
  logic [16:0] s1_difference;
  logic        s1_et_pass;
  logic        s1_quality_pass;

  always_ff @(posedge clk) begin
    s1_seed <= '{
      index: in_track.index,
      eta: in_track.eta,
      phi: in_track.phi,
      charge: in_track.charge,
      pt: in_track.pt
    };
    s1_energy <= in_energy;
    s1_core <= in_core;
    s1_ep_low <= in_track.pt * product_ep_min;
    s1_ep_high <= in_track.pt * product_ep_max;
    s1_shape <= in_energy * product_shape_min;
    if (in_energy >= {3'b0, in_track.pt}) begin
      s1_difference <= in_energy - {3'b0, in_track.pt};
    end else begin
      s1_difference <= {3'b0, in_track.pt} - in_energy;
    end
    s1_et_pass <= in_energy >= cfg.et_min;
    s1_quality_pass <= in_track.quality >= cfg.qual_min;

    if (rst || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // Compares and saturation
  logic        s2_valid;
  seed_t       s2_seed;
  logic [15:0] s2_et;
  logic        s2_pass;
  logic        s2_saturated;
  logic [13:0] s2_remainder;
  logic [3:0]  s2_dividend;

  always_ff @(posedge clk) begin
    s2_seed <= s1_seed;
    s2_et <= s1_energy[16] ? 16'hFFFF : s1_energy[15:0];
    s2_pass <= s1_quality_pass
             && s1_et_pass
             && {1'b0, s1_energy, 4'b0} >= s1_ep_low
             && {1'b0, s1_energy, 4'b0} <= s1_ep_high
             && {1'b0, s1_core, 8'b0} >= s1_shape;
    s2_saturated <= {1'b0, s1_difference} >= {s1_seed.pt, 4'b0};
    s2_remainder <= {1'b0, s1_difference[16:4]};
    s2_dividend <= s1_difference[3:0];

    if (rst || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Divisor triple
  // Bit 0 of 3p is bit 0 of p, so we store only bits 15:1, which are p + p / 2.
  // The triple and its stage copies exist only in the 1.20 GHz grade.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:1] s2_triple;
  /* verilator lint_on UNUSEDSIGNAL */

  if (FAST_GRADE) begin : g_triple
    always_ff @(posedge clk) begin
      s2_triple <= {1'b0, s1_seed.pt} + {2'b0, s1_seed.pt[13:1]};
    end
  end

  // Divider stages
  // Stage k makes quotient bits 11-2k and 10-2k. The dividend is 256 |E - p|,
  // so the low four bits of |E - p| shift in over the first two stages and
  // zeros after them. With |E - p| < 16p the first remainder |E - p| / 16 is
  // below p, and a saturated result ignores the quotient.
  //
  // The one-bit stage arrays count down. Readers that flatten an array to a
  // vector then give stage k bit k, which is how the netlist names the flops.
  // Counting up, bit 0 would be stage 5 and names would pair the wrong stages.
  logic        stage_valid     [DIVIDE_STAGES-1:0];
  seed_t       stage_seed      [DIVIDE_STAGES];
  logic [15:0] stage_et        [DIVIDE_STAGES];
  logic        stage_pass      [DIVIDE_STAGES-1:0];
  logic        stage_saturated [DIVIDE_STAGES-1:0];
  logic [13:0] stage_remainder [DIVIDE_STAGES];
  logic [3:0]  stage_dividend  [DIVIDE_STAGES];
  logic [11:0] stage_quotient  [DIVIDE_STAGES];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:1] stage_triple    [DIVIDE_STAGES];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    stage_valid[0] = s2_valid;
    stage_seed[0] = s2_seed;
    stage_et[0] = s2_et;
    stage_pass[0] = s2_pass;
    stage_saturated[0] = s2_saturated;
    stage_remainder[0] = s2_remainder;
    stage_dividend[0] = s2_dividend;
    stage_quotient[0] = '0;
  end

  if (FAST_GRADE) begin : g_triple_seed
    assign stage_triple[0] = s2_triple;
  end

  logic [15:0] step [DIVIDE_STAGES];

  for (genvar k = 0; k < DIVIDE_STAGES; k++) begin : g_divide
    // From stage 2 on only zeros shift in, so the 1.20 GHz grade takes them as
    // constants and leaves the low two bits out of the carry chains.
    if (FAST_GRADE) begin : g_triple_step
      assign step[k] = divide_step_triple(stage_remainder[k], k < 2 ? stage_dividend[k][3:2] : 2'b00,
                                          stage_seed[k].pt, {stage_triple[k], stage_seed[k].pt[0]});
    end else begin : g_plain_step
      assign step[k] = divide_step(stage_remainder[k], stage_dividend[k][3:2], stage_seed[k].pt);
    end

    if (FAST_GRADE && k < DIVIDE_STAGES - 1) begin : g_triple_register
      always_ff @(posedge clk) begin
        stage_triple[k+1] <= stage_triple[k];
      end
    end

    if (k < DIVIDE_STAGES - 1) begin : g_register
      always_ff @(posedge clk) begin
        stage_seed[k+1] <= stage_seed[k];
        stage_et[k+1] <= stage_et[k];
        stage_pass[k+1] <= stage_pass[k];
        stage_saturated[k+1] <= stage_saturated[k];
        stage_remainder[k+1] <= step[k][13:0];
        stage_dividend[k+1] <= {stage_dividend[k][1:0], 2'b00};
        stage_quotient[k+1] <= {stage_quotient[k][9:0], step[k][15:14]};

        if (rst || flush) begin
          stage_valid[k+1] <= 1'b0;
        end else begin
          stage_valid[k+1] <= stage_valid[k];
        end
      end
    end
  end

  // Result register
  localparam int LAST = DIVIDE_STAGES - 1;

  always_ff @(posedge clk) begin
    res.pass <= stage_pass[LAST];
    res.index <= stage_seed[LAST].index;
    res.eta <= stage_seed[LAST].eta;
    res.phi <= stage_seed[LAST].phi;
    res.charge <= stage_seed[LAST].charge;
    res.et <= stage_et[LAST];
    res.pt <= stage_seed[LAST].pt;
    if (stage_saturated[LAST]) begin
      res.closeness <= 12'hFFF;
    end else begin
      res.closeness <= {stage_quotient[LAST][9:0], step[LAST][15:14]};
    end

    if (rst || flush) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid[LAST];
    end
  end

  // Latency without contention
  // The age rides beside the pipeline only for this check. Eight bits cannot
  // wrap, because a flush ends every track within WALK_START cycles of its
  // take (170 at 1.08 GHz, 188 at 1.20 GHz).
  localparam int STAGES = DIVIDE_STAGES + 2;

  logic [STAGES-1:0]      age_uncontended;
  logic [STAGES-1:0][7:0] age_count;

  always_ff @(posedge clk) begin
    age_uncontended[0] <= in_valid && in_uncontended;
    age_count[0] <= in_age + 8'd1;
    for (int s = 1; s < STAGES; s++) begin
      age_uncontended[s] <= age_uncontended[s-1];
      age_count[s] <= age_count[s-1] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      result_in_time: assert (!(res_valid && age_uncontended[STAGES-1]) || age_count[STAGES-1] <= 8'(LATENCY_BOUND));
    end
  end

endmodule
