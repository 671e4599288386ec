// APB3 register file on pclk.
//
// Every access takes no wait state outside reset. Read data and the error
// response are registered while the access waits for its access phase, so
// they are valid there. A write to a threshold updates the register at once
// and asks the configuration crossing to send the whole set again.
module apb_regs
  import eg_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Configuration crossing
  output cfg_t        cfg_regs,
  output logic        cfg_write,
  input  logic        cfg_pending,

  // Status copies
  input  logic [15:0] status_frame_errors,
  input  logic [15:0] status_overruns,
  input  logic [7:0]  status_slot_cycles_max,
  input  logic [7:0]  status_slot_cycles_last,
  input  logic [15:0] status_events,
  input  logic        status_grid_running,
  input  logic        status_cfg_received
);

  // Bits 15:12 name the bank organisation, bits 11:8 the speed grade and bits
  // 7:0 the function's revision.
  localparam logic [31:0] ID_VALUE = EIGHT_BANKS ? 32'h4547_1002 : FAST_GRADE ? 32'h4547_0102 : 32'h4547_0002;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CFG_STATE    = 12'h004;
  localparam logic [11:0] ADDR_ET_MIN       = 12'h010;
  localparam logic [11:0] ADDR_EP_MIN       = 12'h014;
  localparam logic [11:0] ADDR_EP_MAX       = 12'h018;
  localparam logic [11:0] ADDR_SHAPE_MIN    = 12'h01C;
  localparam logic [11:0] ADDR_QUAL_MIN     = 12'h020;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h040;
  localparam logic [11:0] ADDR_OVERRUNS     = 12'h044;
  localparam logic [11:0] ADDR_SLOT_CYCLES  = 12'h048;
  localparam logic [11:0] ADDR_EVENTS       = 12'h04C;
  localparam logic [11:0] ADDR_CORE_STATE   = 12'h050;

  // Address decode
  logic [11:0] address;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        error;

  assign address = {paddr[11:2], 2'b00};

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CFG_STATE: begin
        read_value[0] = cfg_pending;
      end
      ADDR_ET_MIN: begin
        read_value[16:0] = cfg_regs.et_min;
        writable         = 1'b1;
      end
      ADDR_EP_MIN: begin
        read_value[7:0] = cfg_regs.ep_min;
        writable        = 1'b1;
      end
      ADDR_EP_MAX: begin
        read_value[7:0] = cfg_regs.ep_max;
        writable        = 1'b1;
      end
      ADDR_SHAPE_MIN: begin
        read_value[7:0] = cfg_regs.shape_min;
        writable        = 1'b1;
      end
      ADDR_QUAL_MIN: begin
        read_value[3:0] = cfg_regs.qual_min;
        writable        = 1'b1;
      end
      ADDR_FRAME_ERRORS: begin
        read_value[15:0] = status_frame_errors;
      end
      ADDR_OVERRUNS: begin
        read_value[15:0] = status_overruns;
      end
      ADDR_SLOT_CYCLES: begin
        read_value[15:0] = {status_slot_cycles_last, status_slot_cycles_max};
      end
      ADDR_EVENTS: begin
        read_value[15:0] = status_events;
      end
      ADDR_CORE_STATE: begin
        read_value[1:0] = {status_cfg_received, status_grid_running};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
    error = !mapped || (pwrite && !writable);
  end

  // Response registers
  logic        ready_q;
  logic [31:0] read_q;
  logic        error_q;
  logic        waiting;
  logic        access;

  assign waiting = psel && !(penable && ready_q);
  assign access  = psel && penable && ready_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      ready_q <= 1'b0;
      read_q  <= '0;
      error_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      read_q  <= (waiting && !pwrite && !error) ? read_value : '0;
      error_q <= waiting && error;
    end
  end

  // The reset is asserted asynchronously, so the responses are masked with
  // it at once. Otherwise a transfer could complete at the first edge of the
  // reset and be lost.
  assign pready  = ready_q && !prst;
  assign prdata  = prst ? '0 : read_q;
  assign pslverr = error_q && !prst;

  // Threshold registers
  // The reset stays out of the write enable, because cfg_sync's dirty flag
  // takes it and is set only by prst_any, which follows on pclk. The
  // registers themselves take the reset first.
  assign cfg_write = access && pwrite && writable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      cfg_regs <= CFG_RESET;
    end else if (cfg_write) begin
      case (address)
        ADDR_ET_MIN: begin
          cfg_regs.et_min <= pwdata[16:0];
        end
        ADDR_EP_MIN: begin
          cfg_regs.ep_min <= pwdata[7:0];
        end
        ADDR_EP_MAX: begin
          cfg_regs.ep_max <= pwdata[7:0];
        end
        ADDR_SHAPE_MIN: begin
          cfg_regs.shape_min <= pwdata[7:0];
        end
        // QUAL_MIN, the last writable address
        default: begin
          cfg_regs.qual_min <= pwdata[3:0];
        end
      endcase
    end
  end

endmodule
