// Tower input streams, their framing and the write ports of the banks.
// Each stream has its own input register and checks its words against the frame
// grid. Word k of stream s goes to bank {k[0], s, k[4]} at address
// {half, k[3:1], k[6:5]} through one write register a stream, so a word presented
// in cycle c drives the macro pins in cycle c+2 and can be read from cycle c+3.
// With eight banks the word goes to bank {s, k[4]} at address {half, k[3:0], k[6:5]}.
module tower_loader
  import eg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // ports
  input  logic [3:0]            tower_valid,
  input  logic [3:0]            tower_last,
  input  logic [255:0]          tower_data,

  // frame grid
  input  logic                  frame_start,
  input  logic                  frame_end,
  input  logic                  in_frame,
  input  logic                  frame_half,
  input  logic                  disarm,
  output logic [3:0]            word_valid,
  output logic [3:0]            armed,
  output logic                  frame_error,

  // bank write ports
  output logic [TOWER_BANKS-1:0]                     bank_wen,
  output logic [TOWER_BANKS-1:0][BANK_ADDR_BITS-1:0] bank_waddr,
  output logic [TOWER_BANKS-1:0][63:0]               bank_wdata
);

  localparam int WORDS = 128;

  // Words presented before this is set are dropped at the input register
  logic accepting;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  logic [3:0]       word_last;
  logic [3:0][63:0] word_data;
  logic [3:0][7:0]  count;
  logic [3:0][7:0]  word_number;
  logic [3:0]       write;
  logic [3:0]       stream_error;
  logic [3:0][BANK_ADDR_BITS-1:0] write_addr;
  logic [3:0][63:0] write_data;
  logic [TOWER_BANKS-1:0] write_enable;

  for (genvar s = 0; s < 4; s++) begin : g_stream

    // Input register
    logic input_clk;

    // No register behind this gate is reset, so the reset does not open it
    clock_gate u_input_gate (
      .clk     (clk),
      .en      (tower_valid[s]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (input_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        word_valid[s] <= 1'b0;
      end else begin
        word_valid[s] <= tower_valid[s] && accepting;
      end
      word_last[s] <= tower_last[s];
    end

    always_ff @(posedge input_clk) begin
      if (tower_valid[s]) begin
        word_data[s] <= tower_data[64*s +: 64];
      end
    end

    // Framing
    always_ff @(posedge clk) begin
      if (rst) begin
        armed[s] <= 1'b0;
      end else if (disarm) begin
        armed[s] <= 1'b0;
      end else if (word_valid[s] && word_last[s]) begin
        armed[s] <= 1'b1;
      end
    end

    assign word_number[s] = frame_start ? 8'd0 : count[s];
    assign write[s] = in_frame && word_valid[s] && word_number[s] < 8'(WORDS);

    always_ff @(posedge clk) begin
      if (rst) begin
        count[s] <= 8'd0;
      end else if (write[s]) begin
        count[s] <= word_number[s] + 8'd1;
      end else if (frame_start) begin
        count[s] <= 8'd0;
      end
    end

    always_comb begin
      stream_error[s] = 1'b0;
      if (frame_start && !word_valid[s]) begin
        stream_error[s] = 1'b1;
      end
      if (in_frame && word_valid[s]) begin
        if (word_number[s] == 8'(WORDS)) begin
          stream_error[s] = 1'b1;
        end
        if (word_last[s] != (word_number[s] == 8'(WORDS - 1))) begin
          stream_error[s] = 1'b1;
        end
      end
      if (frame_end && (word_number[s] + 8'(write[s])) != 8'(WORDS)) begin
        stream_error[s] = 1'b1;
      end
    end

    // Write register
    logic write_clk;

    // No register behind this gate is reset, so the reset does not open it
    clock_gate u_write_gate (
      .clk     (clk),
      .en      (write[s]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (write_clk)
    );

`ifdef EG_TOWER_BANKS
    always_ff @(posedge write_clk) begin
      if (write[s]) begin
        write_addr[s] <= {frame_half, word_number[s][3:0], word_number[s][6:5]};
        write_data[s] <= word_data[s];
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_bank
      localparam int BANK = 2 * s + j;

      always_ff @(posedge clk) begin
        if (rst) begin
          write_enable[BANK] <= 1'b0;
        end else begin
          write_enable[BANK] <= write[s] && word_number[s][4] == 1'(j);
        end
      end

      assign bank_waddr[BANK] = write_addr[s];
      assign bank_wdata[BANK] = write_data[s];
    end
`else
    always_ff @(posedge write_clk) begin
      if (write[s]) begin
        write_addr[s] <= {frame_half, word_number[s][3:1], word_number[s][6:5]};
        write_data[s] <= word_data[s];
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_bank
      localparam int BANK = 8 * (j / 2) + 2 * s + (j % 2);

      always_ff @(posedge clk) begin
        if (rst) begin
          write_enable[BANK] <= 1'b0;
        end else begin
          write_enable[BANK] <= write[s] && word_number[s][0] == 1'(j / 2) && word_number[s][4] == 1'(j % 2);
        end
      end

      assign bank_waddr[BANK] = write_addr[s];
      assign bank_wdata[BANK] = write_data[s];
    end
`endif
  end

  assign frame_error = |stream_error;
  assign bank_wen    = write_enable;

endmodule
