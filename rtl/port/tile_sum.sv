module tile_sum
  import sbc_pkg::*;
(
  input  logic                               clk_dsp,
  input  logic                               rst_n,

  input  logic                               capture,
  input  logic [TILES-1:0]                   rel_mask,
  input  logic [TILES-1:0]                   rel_late,

  input  logic [LANE_COUNT-1:0][17:0]        lane_i,
  input  logic [LANE_COUNT-1:0][17:0]        lane_q,
  input  logic                               lane_x,
  input  logic                               lane_y,
  input  logic                               lane_first,
  input  logic                               lane_odd,

  output logic                               psum_valid,
  output logic                               psum_first,
  output logic [19:0]                        psum_i,
  output logic [19:0]                        psum_q,
  output logic [TILES-1:0]                   psum_mask,
  output logic [TILES-1:0]                   psum_late
);

  localparam int PAIRS = LANE_COUNT / 2;

  logic [TILES-1:0]                  sum_mask;
  logic [TILES-1:0]                  sum_late;
  logic [LANE_COUNT-1:0][18:0]       masked_i;
  logic [LANE_COUNT-1:0][18:0]       masked_q;
  logic [PAIRS-1:0][18:0]            pair_i;
  logic [PAIRS-1:0][18:0]            pair_q;
  logic                              pair_valid;
  logic                              pair_first;
  logic [19:0]                       total_i;
  logic [19:0]                       total_q;
  logic                              total_valid;

  // mask of the release in the lanes, taken before its first sample
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      sum_mask <= '0;
      sum_late <= '0;
    end else if (capture) begin
      sum_mask <= rel_mask;
      sum_late <= rel_late;
    end
  end

  // contributing tiles
  always_comb begin
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (sum_mask[(LANE_COUNT == 2) ? 2 * n + 32'(lane_odd) : n]) begin
        masked_i[n] = {lane_i[n][17], lane_i[n]};
        masked_q[n] = {lane_q[n][17], lane_q[n]};
      end else begin
        masked_i[n] = '0;
        masked_q[n] = '0;
      end
    end
  end

  // pairs
  always_ff @(posedge clk_dsp) begin
    for (int h = 0; h < PAIRS; h++) begin
      pair_i[h] <= masked_i[2*h] + masked_i[2*h+1];
      pair_q[h] <= masked_q[2*h] + masked_q[2*h+1];
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      pair_valid <= lane_x || lane_y;
      pair_first <= lane_x && lane_first && (LANE_COUNT == 4 || lane_odd);
    end
  end

  // pairs added side by side with four lanes, and over two lane slots with two
  if (LANE_COUNT == 4) begin : g_four
    assign total_i = {pair_i[0][18], pair_i[0]} + {pair_i[1][18], pair_i[1]};
    assign total_q = {pair_q[0][18], pair_q[0]} + {pair_q[1][18], pair_q[1]};
    assign total_valid = pair_valid;
  end else begin : g_two
    logic [1:0][18:0] earlier_i;
    logic [1:0][18:0] earlier_q;
    logic             pair_odd;

    always_ff @(posedge clk_dsp) begin
      earlier_i <= {earlier_i[0], pair_i[0]};
      earlier_q <= {earlier_q[0], pair_q[0]};
      pair_odd <= lane_odd;
    end

    assign total_i = {pair_i[0][18], pair_i[0]} + {earlier_i[1][18], earlier_i[1]};
    assign total_q = {pair_q[0][18], pair_q[0]} + {earlier_q[1][18], earlier_q[1]};
    assign total_valid = pair_valid && pair_odd;
  end

  // output registers
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_first <= 1'b0;
      psum_i <= '0;
      psum_q <= '0;
      psum_mask <= '0;
      psum_late <= '0;
    end else begin
      psum_valid <= total_valid;
      psum_first <= pair_first;
      psum_i <= total_valid ? total_i : '0;
      psum_q <= total_valid ? total_q : '0;
      if (pair_first) begin
        psum_mask <= sum_mask;
        psum_late <= sum_late;
      end
    end
  end

endmodule
