// Read crossbar from the 16 bank registers to the engine read ports.
// Port 0 of every engine reads the parity-0 banks (0 to 7) and port 1 the
// parity-1 banks (8 to 15). The grant of each bank is delayed two cycles to
// become a one-hot select for the cycle in which the bank register holds the
// word, and the selected word is registered at the engine port.
module read_crossbar #(
  parameter int N_ENGINES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              flush,
  input  logic [15:0][N_ENGINES-1:0]        bank_grant,
  input  logic [15:0][63:0]                 bank_rdata,
  output logic [N_ENGINES-1:0][1:0]         port_valid,
  output logic [N_ENGINES-1:0][1:0][63:0]   port_data
);

  logic [15:0][N_ENGINES-1:0] select_read;
  logic [15:0][N_ENGINES-1:0] select_cross;

  // Select pipeline
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      select_read <= '0;
      select_cross <= '0;
    end else begin
      select_read <= bank_grant;
      select_cross <= select_read;
    end
  end

  // One-hot select and port register
  always_ff @(posedge clk) begin
    for (int e = 0; e < N_ENGINES; e++) begin
      for (int p = 0; p < 2; p++) begin
        logic        hit;
        logic [63:0] word;

        hit = 1'b0;
        word = '0;
        for (int m = 0; m < 8; m++) begin
          hit = hit | select_cross[8*p+m][e];
          word = word | ({64{select_cross[8*p+m][e]}} & bank_rdata[8*p+m]);
        end

        port_data[e][p] <= word;
        if (rst || flush) begin
          port_valid[e][p] <= 1'b0;
        end else begin
          port_valid[e][p] <= hit;
        end
      end
    end
  end

  // Three-cycle read check
  // The grant history exists only for the checks below.
  logic [2:0][N_ENGINES-1:0][1:0] granted_history;

  always_ff @(posedge clk) begin
    for (int e = 0; e < N_ENGINES; e++) begin
      for (int p = 0; p < 2; p++) begin
        logic granted;

        granted = 1'b0;
        for (int m = 0; m < 8; m++) begin
          granted = granted | bank_grant[8*p+m][e];
        end

        if (rst || flush) begin
          granted_history[0][e][p] <= 1'b0;
        end else begin
          granted_history[0][e][p] <= granted;
        end
      end
    end

    if (rst || flush) begin
      granted_history[2:1] <= '0;
    end else begin
      granted_history[2:1] <= granted_history[1:0];
    end
  end

  logic [N_ENGINES-1:0][1:0] granted_twice;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      for (int p = 0; p < 2; p++) begin
        logic [7:0] row_grants;

        for (int m = 0; m < 8; m++) begin
          row_grants[m] = bank_grant[8*p+m][e];
        end
        granted_twice[e][p] = (row_grants & (row_grants - 8'd1)) != 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      one_bank_a_port: assert (granted_twice == '0);
      three_cycle_read: assert (port_valid == granted_history[2]);
    end
  end

endmodule
