module xport_acc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       psum_valid,
  input  logic [7:0]       psum_first,
  input  logic [7:0][19:0] psum_i,
  input  logic [7:0][19:0] psum_q,
  input  logic [7:0][3:0]  psum_mask,
  input  logic [7:0][3:0]  psum_late,
  input  logic [7:0]       psum_hit,
  output logic             hit,
  output logic             release_first,
  output logic [31:0]      late,
  output logic             sample_valid,
  output logic             sample_first,
  output logic             sample_flag,
  output logic [15:0]      sample_i,
  output logic [15:0]      sample_q
);

  typedef logic [17:0] scale_t;

  // round(2^17 / n), half up, and 0 where no tile contributes
  function automatic scale_t [63:0] scale_table ();
    scale_t [63:0] table_value;
    table_value = '0;
    for (int n = 1; n <= 32; n++) begin
      table_value[n] = scale_t'(((1 << 18) / n + 1) / 2);
    end
    return table_value;
  endfunction

  localparam scale_t [63:0] SCALE = scale_table();

  logic [7:0]              valid_q;
  logic [7:0]              first_q;
  logic [7:0][19:0]        in_i;
  logic [7:0][19:0]        in_q;
  logic [7:0][3:0]         mask_q;
  logic [7:0][3:0]         late_q;
  logic [7:0]              hit_q;
  logic                    valid_a;
  logic                    first_a;
  logic signed [20:0]      pair_i [4];
  logic signed [20:0]      pair_q [4];
  logic [3:0][3:0]         pair_tiles;
  logic [3:0]              pair_late;
  logic [5:0]              tiles;
  logic                    valid_b;
  logic                    first_b;
  logic signed [22:0]      sum_i;
  logic signed [22:0]      sum_q;
  logic [17:0]             scale_q;
  logic                    valid_c;
  logic                    first_c;
  logic signed [28:0]      part_i [3];
  logic signed [28:0]      part_q [3];

  // spine input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      hit_q   <= '0;
    end else begin
      valid_q <= psum_valid;
      hit_q   <= psum_hit;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= psum_first;
    in_i    <= psum_i;
    in_q    <= psum_q;
    mask_q  <= psum_mask;
    late_q  <= psum_late;
  end

  assign hit           = |hit_q;
  assign release_first = valid_q[0] && first_q[0];
  assign late          = late_q;

  // cross-port sum, first step
  // ports c and c + 4 face each other across the spine, so each pair is added where they meet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    first_a <= first_q[0];
    for (int c = 0; c < 4; c++) begin
      pair_i[c] <= 21'($signed(in_i[c])) + 21'($signed(in_i[c+4]));
      pair_q[c] <= 21'($signed(in_q[c])) + 21'($signed(in_q[c+4]));
    end
  end

  function automatic logic [3:0] ones (input logic [7:0] mask);
    logic [3:0] count;
    count = '0;
    for (int t = 0; t < 8; t++) begin
      count = count + 4'(mask[t]);
    end
    return count;
  endfunction

  // contributing tiles and slot flag of each pair, held for the release
  // every pair takes the release from its own ports, which run in lockstep with port 0
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (valid_q[c] && first_q[c]) begin
        pair_tiles[c] <= ones({mask_q[c], mask_q[c+4]});
        pair_late[c]  <= |{late_q[c], late_q[c+4]};
      end
    end
  end

  assign tiles = 6'(pair_tiles[0]) + 6'(pair_tiles[1]) + 6'(pair_tiles[2]) + 6'(pair_tiles[3]);

  // cross-port sum, second step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    first_b <= first_a;
    sum_i   <= 23'(pair_i[0]) + 23'(pair_i[1]) + 23'(pair_i[2]) + 23'(pair_i[3]);
    sum_q   <= 23'(pair_q[0]) + 23'(pair_q[1]) + 23'(pair_q[2]) + 23'(pair_q[3]);
    scale_q <= SCALE[tiles];
  end

  // rescale, products with each six bits of the scale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    first_c <= first_b;
    for (int d = 0; d < 3; d++) begin
      part_i[d] <= sum_i * $signed({1'b0, scale_q[6*d +: 6]});
      part_q[d] <= sum_q * $signed({1'b0, scale_q[6*d +: 6]});
    end
  end

  // rescale, rounding and saturation
  function automatic logic [15:0] rescale (input logic signed [28:0] part [3]);
    logic signed [41:0] total;
    logic signed [24:0] shifted;
    total   = (42'(part[2]) <<< 12) + (42'(part[1]) <<< 6) + 42'(part[0]) + 42'sd65536;
    shifted = 25'(total >>> 17);
    if (shifted > 25'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -25'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= first_c;
    sample_flag  <= |pair_late;
    sample_i     <= rescale(part_i);
    sample_q     <= rescale(part_q);
  end

`ifndef SYNTHESIS
  // checks start once the reset has been seen after power-up or a shift, since a random start state
  // or scan_clk on every clock means nothing. scan_mode is read from sbc_top by an upward reference
  // because it is no port of this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (sbc_top.scan_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the eight ports run in lockstep
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !sbc_top.scan_mode) begin
      assert (valid_q == '0 || valid_q == '1)
        else $error("psum_valid differs between ports: %b", valid_q);
      assert (!valid_q[0] || first_q == '0 || first_q == '1)
        else $error("psum_first differs between ports: %b", first_q);
    end
  end
`endif

endmodule
