// Access log of every register file macro, bound into the design for a testbench run
`timescale 1ns/1ps

package register_file_log_pkg;

  longint cycle = 0;
  realtime cycle_time = -1.0;
  int log_file = 0;

  function automatic int file();
    string name;
    if (log_file == 0) begin
      if (!$value$plusargs("register_file_log=%s", name)) begin
        $fatal(1, "register file log: no +register_file_log=FILE");
      end
      log_file = $fopen(name, "w");
      if (log_file == 0) begin
        $fatal(1, "register file log: cannot open %s", name);
      end
      $fdisplay(log_file, "BEGIN");
    end
    return log_file;
  endfunction

  function automatic void count_edge();
    cycle++;
    cycle_time = $realtime;
  endfunction

  // An edge is on the grid when the core clock rose at the same time
  function automatic bit on_grid(input realtime edge_time);
    return cycle_time == edge_time;
  endfunction

endpackage

// Core clock cycles, counted from 1 at the first rising edge
module register_file_clock (
  input wire clk
);

  always @(posedge clk) begin
    register_file_log_pkg::count_edge();
  end

  // The loggers may still write after this, so the file stays open
  final begin
    $fdisplay(register_file_log_pkg::file(), "END %0d", register_file_log_pkg::cycle);
  end

endmodule

// Line kinds:
//   R, W       read or write: cycle, macro, address, data (and mask for a write)
//   RI, WI     clock edge with the port's enable low
//   RX, WX     clock edge with the port's enable unknown
//   RG, WG     clock edge at a time when the core clock did not rise
//   RP, WP     enabled edge with no falling edge before the end of the run
// The cycle and the read data are taken at the falling edge of the port clock,
// after the macro's nonblocking update and after the cycle count has moved,
// whichever process the simulator ran first at the rising edge.
module register_file_logger (
  input wire        rclk,
  input wire        wclk,
  input wire [5:0]  raddr_in,
  input wire        ren_in,
  input wire [63:0] rdata_out,
  input wire [5:0]  waddr_in,
  input wire        wen_in,
  input wire [63:0] wdata_in,
  input wire [63:0] wmask_in
);

  // Macro name, cut before this instance, since a simulator may add a level
  // for the block that holds the declaration
  string path;

  initial begin
    string name;
    int start;
    name = {$sformatf("%m"), "."};
    path = "";
    start = 0;
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == ".") begin
        if (name.substr(start, index - 1) == "register_file_logger" && path == "") begin
          path = name.substr(0, start - 2);
        end
        start = index + 1;
      end
    end
    if (path == "") begin
      $fatal(1, "register file log: no register_file_logger level in %s", name);
    end
    $fdisplay(register_file_log_pkg::file(), "M %s", path);
  end

  // Read port
  logic        read_pending = 1'b0;
  logic        read_enable;
  logic [5:0]  read_address;
  realtime     read_time;

  always @(posedge rclk) begin
    read_pending = 1'b1;
    read_enable = ren_in;
    read_address = raddr_in;
    read_time = $realtime;
    @(negedge rclk);
    read_pending = 1'b0;
    if (!register_file_log_pkg::on_grid(read_time)) begin
      $fdisplay(register_file_log_pkg::file(), "RG %0d %s", register_file_log_pkg::cycle, path);
    end else if (read_enable === 1'b1) begin
      $fdisplay(register_file_log_pkg::file(), "R %0d %s %h %h", register_file_log_pkg::cycle, path, read_address,
                rdata_out);
    end else if (read_enable === 1'b0) begin
      $fdisplay(register_file_log_pkg::file(), "RI %0d %s", register_file_log_pkg::cycle, path);
    end else begin
      $fdisplay(register_file_log_pkg::file(), "RX %0d %s", register_file_log_pkg::cycle, path);
    end
  end

  // Write port
  logic        write_pending = 1'b0;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  realtime     write_time;

  always @(posedge wclk) begin
    write_pending = 1'b1;
    write_enable = wen_in;
    write_address = waddr_in;
    write_data = wdata_in;
    write_mask = wmask_in;
    write_time = $realtime;
    @(negedge wclk);
    write_pending = 1'b0;
    if (!register_file_log_pkg::on_grid(write_time)) begin
      $fdisplay(register_file_log_pkg::file(), "WG %0d %s", register_file_log_pkg::cycle, path);
    end else if (write_enable === 1'b1) begin
      $fdisplay(register_file_log_pkg::file(), "W %0d %s %h %h %h", register_file_log_pkg::cycle, path, write_address,
                write_data, write_mask);
    end else if (write_enable === 1'b0) begin
      $fdisplay(register_file_log_pkg::file(), "WI %0d %s", register_file_log_pkg::cycle, path);
    end else begin
      $fdisplay(register_file_log_pkg::file(), "WX %0d %s", register_file_log_pkg::cycle, path);
    end
  end

  // The run ends at a rising edge of the core clock, where an idle edge is
  // counted as usual. The data of an enabled one may not have been taken yet.
  final begin
    if (read_pending && read_enable === 1'b0) begin
      $fdisplay(register_file_log_pkg::file(), "RI %0d %s", register_file_log_pkg::cycle, path);
    end else if (read_pending) begin
      $fdisplay(register_file_log_pkg::file(), "RP %0d %s", register_file_log_pkg::cycle, path);
    end
    if (write_pending && write_enable === 1'b0) begin
      $fdisplay(register_file_log_pkg::file(), "WI %0d %s", register_file_log_pkg::cycle, path);
    end else if (write_pending) begin
      $fdisplay(register_file_log_pkg::file(), "WP %0d %s", register_file_log_pkg::cycle, path);
    end
  end

endmodule

bind eg_finder register_file_clock register_file_clock (.clk(clk));
bind fakeregfile_64x64 register_file_logger register_file_logger (.*);
