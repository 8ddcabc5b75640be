package sbc_pkg;

`ifndef SBC_LANES
  localparam int LANES = 4;
`else
  localparam int LANES = `SBC_LANES;
`endif

  localparam int TILES = 4;
  localparam int BANKS = 8;

  // a refused LANES value is built as 4, so that its only error is the refusal in sbc_port
  localparam int LANE_COUNT = (LANES == 2) ? 2 : 4;
  localparam int TILES_PER_LANE = TILES / LANE_COUNT;

  // lane slots of one release, each one tile sample, X then Y in two clk_dsp cycles
  localparam int LANE_SLOTS = 64 * TILES_PER_LANE;

  // clk_dsp cycles from the port's rel_start register to the first psum sample
  localparam int PSUM_DELAY = (LANE_COUNT == 2) ? 17 : 15;

endpackage
