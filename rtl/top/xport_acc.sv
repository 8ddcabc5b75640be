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
  logic [31:0]             mask_all;
  logic [5:0]              ones;
  logic                    valid_a;
  logic                    first_a;
  logic signed [21:0]      half_i [2];
  logic signed [21:0]      half_q [2];
  logic [5:0]              count_q;
  logic                    flag_q;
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
  assign mask_all      = mask_q;

  always_comb begin
    ones = '0;
    for (int t = 0; t < 32; t++) begin
      ones = ones + 6'(mask_all[t]);
    end
  end

  // cross-port sum, first half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    first_a <= first_q[0];
    for (int h = 0; h < 2; h++) begin
      half_i[h] <= 22'($signed(in_i[4*h])) + 22'($signed(in_i[4*h+1])) + 22'($signed(in_i[4*h+2])) + 22'($signed(in_i[4*h+3]));
      half_q[h] <= 22'($signed(in_q[4*h])) + 22'($signed(in_q[4*h+1])) + 22'($signed(in_q[4*h+2])) + 22'($signed(in_q[4*h+3]));
    end
  end

  // contributing tiles and slot flag, held for the release
  always_ff @(posedge clk) begin
    if (release_first) begin
      count_q <= ones;
      flag_q  <= |late_q;
    end
  end

  // cross-port sum, second half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    first_b <= first_a;
    sum_i   <= 23'(half_i[0]) + 23'(half_i[1]);
    sum_q   <= 23'(half_q[0]) + 23'(half_q[1]);
    scale_q <= SCALE[count_q];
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
    sample_flag  <= flag_q;
    sample_i     <= rescale(part_i);
    sample_q     <= rescale(part_q);
  end

`ifndef SYNTHESIS
  // the eight ports run in lockstep
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (valid_q == '0 || valid_q == '1)
        else $error("psum_valid differs between ports: %b", valid_q);
      assert (!valid_q[0] || first_q == '0 || first_q == '1)
        else $error("psum_first differs between ports: %b", first_q);
    end
  end
`endif

endmodule
