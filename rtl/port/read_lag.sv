module read_lag
  import sbc_pkg::*;
(
  input  logic [TILES-1:0][2:0] offset_mod8,
  output logic [TILES-1:0][1:0] lag
);

  // banks that a tile reads, as seen by the other tiles
  // with two lanes a tile reads only in its own lane slots, one clk_lnk cycle in two, so the key
  // holds the parity of its read cycles and its bank at the even ones
  function automatic logic [3:0] read_key(input int tile, input logic [2:0] tile_offset, input logic [1:0] delay);
    logic [2:0] cycles;
    if (TILES_PER_LANE == 1) begin
      return {1'b0, tile_offset - {1'b0, delay}};
    end
    cycles = 3'(tile % 2) + {1'b0, delay};
    return {cycles[0], tile_offset - {1'b0, cycles[2:1]}};
  endfunction

  // tile 0 reads first, each later tile takes the smallest lag whose key is still free
  function automatic logic [TILES-1:0][1:0] greedy(input logic [TILES-1:0][2:0] offsets);
    logic [3:0]            key [TILES];
    logic [TILES-1:0][1:0] lags;
    logic                  free;
    lags = '0;
    key[0] = read_key(0, offsets[0], 2'd0);
    for (int t = 1; t < TILES; t++) begin
      lags[t] = 2'd3;
      for (int d = 3; d >= 0; d--) begin
        free = 1'b1;
        for (int u = 0; u < t; u++) begin
          if (read_key(t, offsets[t], 2'(d)) == key[u]) begin
            free = 1'b0;
          end
        end
        if (free) begin
          lags[t] = 2'(d);
        end
      end
      key[t] = read_key(t, offsets[t], lags[t]);
    end
    return lags;
  endfunction

  // the keys shift with the offsets, so the lags depend only on the offsets relative to tile 0,
  // and they are tabulated at elaboration to keep the greedy search out of the logic
  function automatic logic [511:0][TILES-1:0][1:0] lag_table();
    logic [511:0][TILES-1:0][1:0] table_rows;
    for (int i = 0; i < 512; i++) begin
      table_rows[i] = greedy({3'(i >> 6), 3'(i >> 3), 3'(i), 3'd0});
    end
    return table_rows;
  endfunction

  localparam logic [511:0][TILES-1:0][1:0] LAGS = lag_table();

  logic [TILES-1:1][2:0] relative;

  always_comb begin
    for (int t = 1; t < TILES; t++) begin
      relative[t] = offset_mod8[t] - offset_mod8[0];
    end
  end

  // lag t depends on tiles 0 to t alone
  assign lag[0] = 2'd0;
  assign lag[1] = LAGS[{6'd0, relative[1]}][1];
  assign lag[2] = LAGS[{3'd0, relative[2], relative[1]}][2];
  assign lag[3] = LAGS[{relative[3], relative[2], relative[1]}][3];

endmodule
