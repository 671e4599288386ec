// Shared sizes and record formats of eg_finder
package eg_pkg;

  // Speed grade
  // EG_CROSSING_CYCLES gives the core cycles a bunch crossing, 27 at 1.08 GHz
  // and 30 at 1.20 GHz. Every frame and slot constant follows from it.
`ifdef EG_CROSSING_CYCLES
  localparam int CROSSING_CYCLES = `EG_CROSSING_CYCLES;
`else
  localparam int CROSSING_CYCLES = 27;
`endif
  localparam bit FAST_GRADE = CROSSING_CYCLES > 27;

  // Tower banks
  // EG_TOWER_BANKS=8 selects the eight-bank derivative, eight 128-word banks
  // interleaved by phi mod 8. Unset, the block has sixteen 64-word banks
  // interleaved by eta-pair parity and phi mod 8.
`ifdef EG_TOWER_BANKS
  localparam int TOWER_BANKS = `EG_TOWER_BANKS;
`else
  localparam int TOWER_BANKS = 16;
`endif
  localparam bit EIGHT_BANKS     = TOWER_BANKS == 8;
  localparam int BANK_ADDR_BITS  = EIGHT_BANKS ? 7 : 6;
  localparam int BANK_REQUESTERS = EIGHT_BANKS ? 2 : 1;

  // Frame and slot timing
  localparam int FRAME_CYCLES  = 6 * CROSSING_CYCLES;
  localparam int WRITE_DEPTH   = 3;
  localparam int SLOT_REQ_LAST = FRAME_CYCLES - 12;
  localparam int OUT_FIRST     = FRAME_CYCLES + 46;
  localparam int WALK_START    = FRAME_CYCLES + 8;
  localparam int MAX_TRACKS    = 32;

  // Track handed to an engine
  typedef struct packed {
    logic [4:0]  index;
    logic [3:0]  quality;
    logic        charge;
    logic [4:0]  phi;
    logic [4:0]  eta;
    logic [13:0] pt;
  } track_t;

  // Working thresholds
  typedef struct packed {
    logic [16:0] et_min;
    logic [7:0]  ep_min;
    logic [7:0]  ep_max;
    logic [7:0]  shape_min;
    logic [3:0]  qual_min;
  } cfg_t;

  // Threshold reset values, as in the register map
  localparam cfg_t CFG_RESET = '{
    et_min:    17'h00028,
    ep_min:    8'h08,
    ep_max:    8'h30,
    shape_min: 8'h80,
    qual_min:  4'h1
  };

  // One track's result at the duplicate table input
  typedef struct packed {
    logic        pass;
    logic [4:0]  index;
    logic [4:0]  eta;
    logic [4:0]  phi;
    logic        charge;
    logic [15:0] et;
    logic [11:0] closeness;
    logic [13:0] pt;
  } result_t;

endpackage
