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
  always_comb begin
    logic [3:0] key [TILES];
    logic       free;
    key[0] = read_key(0, offset_mod8[0], 2'd0);
    lag[0] = 2'd0;
    for (int t = 1; t < TILES; t++) begin
      lag[t] = 2'd3;
      for (int d = 3; d >= 0; d--) begin
        free = 1'b1;
        for (int u = 0; u < t; u++) begin
          if (read_key(t, offset_mod8[t], 2'(d)) == key[u]) begin
            free = 1'b0;
          end
        end
        if (free) begin
          lag[t] = 2'(d);
        end
      end
      key[t] = read_key(t, offset_mod8[t], lag[t]);
    end
  end

endmodule
