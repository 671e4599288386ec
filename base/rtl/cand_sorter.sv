// Insertion sorter and candidate output.
//
// From walk_start we read the frozen half in track-index order, one entry a
// cycle, and insert every kept candidate into a list of the 16 highest et. A
// new candidate goes behind the entries of equal et, so ties keep the lower
// index first. The list then leaves as 16 words, and each word's fields are
// read again from the tables by the index that the list holds.
module cand_sorter
  import eg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        walk_start,
  input  logic        walk_half,

  // Table reads
  output logic        read_half,
  output logic [4:0]  read_index,
  input  logic        read_keep,
  input  logic [4:0]  read_eta,
  input  logic [4:0]  read_phi,
  input  logic [11:0] read_closeness,
  input  logic [15:0] read_et,
  input  logic        read_charge,
  input  logic [13:0] read_pt,

  // Candidate output
  output logic        cand_valid,
  output logic        cand_last,
  output logic [63:0] cand_data
);

  // Walk_start comes in slot cycle WALK_START and the walk count is 0 in the
  // cycle after it. The last insertion ends in count 32.
  localparam int SEND_FIRST = OUT_FIRST - WALK_START - 2;
  localparam int SEND_LAST  = SEND_FIRST + 15;

  // Walk sequence
  logic       busy;
  logic [5:0] walk_count;
  logic       walk_half_q;
  logic       fetching;
  logic       sending;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (walk_start) begin
      busy <= 1'b1;
    end else if (busy && (walk_count == 6'(SEND_LAST))) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_count  <= '0;
      walk_half_q <= walk_half;
    end else if (busy) begin
      walk_count <= walk_count + 6'd1;
    end
  end

  assign fetching = busy && (walk_count < 6'd32);
  assign sending  = busy && (walk_count >= 6'(SEND_FIRST));

  // List of the 16 highest, highest first
  logic [15:0]       list_valid;
  logic [15:0][15:0] list_et;
  logic [15:0][4:0]  list_index;

  assign read_half  = walk_half_q;
  assign read_index = sending ? list_index[0] : walk_count[4:0];

  // Fetch stage
  logic        fetch_valid;
  logic [15:0] fetch_et;
  logic [4:0]  fetch_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetching && read_keep;
    end
  end

  always_ff @(posedge clk) begin
    fetch_et    <= read_et;
    fetch_index <= walk_count[4:0];
  end

  // Insertion
  logic [15:0]       at_least;
  logic [15:0]       at_least_before;
  logic [15:0]       shifted_valid;
  logic [15:0][15:0] shifted_et;
  logic [15:0][4:0]  shifted_index;
  logic              list_clk;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      at_least[k] = list_valid[k] && (list_et[k] >= fetch_et);
    end
    at_least_before = {at_least[14:0], 1'b1};
    shifted_valid   = {list_valid[14:0], 1'b0};
    shifted_et      = {list_et[14:0], 16'd0};
    shifted_index   = {list_index[14:0], 5'd0};
  end

  clock_gate u_list_gate (
    .clk     (clk),
    .en      (walk_start || fetch_valid || sending),
    .rst     (1'b0),
    .test_en (scan_en),
    .gclk    (list_clk)
  );

  // The gate opens only for these three cases, so no hold term is needed
  always_ff @(posedge list_clk) begin
    if (walk_start) begin
      list_valid <= '0;
    end else if (sending) begin
      list_valid <= {1'b0, list_valid[15:1]};
      list_et    <= {16'd0, list_et[15:1]};
      list_index <= {5'd0, list_index[15:1]};
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (!at_least[k]) begin
          if (at_least_before[k]) begin
            list_valid[k] <= 1'b1;
            list_et[k]    <= fetch_et;
            list_index[k] <= fetch_index;
          end else begin
            list_valid[k] <= shifted_valid[k];
            list_et[k]    <= shifted_et[k];
            list_index[k] <= shifted_index[k];
          end
        end
      end
    end
  end

  // Output registers
  logic        valid_q;
  logic        last_q;
  logic [63:0] data_q;
  logic [63:0] word;

  assign word = {6'd0, read_pt, read_closeness, list_index[0], read_charge, read_phi, read_eta, read_et};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
      data_q  <= '0;
    end else begin
      valid_q <= sending;
      last_q  <= sending && (walk_count == 6'(SEND_LAST));
      data_q  <= (sending && list_valid[0]) ? word : '0;
    end
  end

  // Outputs straight from registers
  assign cand_valid = valid_q;
  assign cand_last  = last_q;
  assign cand_data  = data_q;

endmodule
