module rot_lane
  import sbc_pkg::*;
(
  input  logic                                clk_dsp,
  input  logic                                scan_en,

  input  logic                                go,
  input  logic                                first,
  input  logic                                odd,
  input  logic                                lookup_load,
  input  logic                                lookup_cos,
  input  logic                                sin_load,
  input  logic                                phasor_load,
  input  logic                                lookup_odd,
  input  logic                                operand_y,
  input  logic                                operand_odd,
  input  logic                                beam,
  input  logic [2:0]                          chblk,

  input  logic [TILES_PER_LANE-1:0][15:0]     slope0,
  input  logic [TILES_PER_LANE-1:0][15:0]     phase0,
  input  logic [TILES_PER_LANE-1:0][15:0]     slope1,
  input  logic [TILES_PER_LANE-1:0][15:0]     phase1,
  input  logic [TILES_PER_LANE-1:0][63:0]     sample,

  output logic signed [17:0]                  out_i,
  output logic signed [17:0]                  out_q
);

  logic [TILES_PER_LANE-1:0][15:0]   slope;
  logic [TILES_PER_LANE-1:0][12:0]   block_step;
  logic [TILES_PER_LANE-1:0][9:0]    block_step_q;
  logic [TILES_PER_LANE-1:0][15:0]   start_phase_q;
  logic [TILES_PER_LANE-1:0][15:0]   phase;
  logic [9:0]                        current_index;

  logic [9:0]                        lookup;
  logic [10:0]                       magnitude;
  logic                              negative;
  logic [10:0]                       rom_magnitude;
  logic                              rom_negative;
  logic signed [11:0]                phasor;
  logic signed [11:0]                sin_early;
  logic signed [11:0]                cos_value;
  logic signed [11:0]                sin_value;
  logic                              sin_gclk;
  logic                              phasor_gclk;

  logic [63:0]                       selected;
  logic signed [15:0]                op_i;
  logic signed [15:0]                op_q;
  logic signed [11:0]                op_c;
  logic signed [11:0]                op_s;
  logic [3:0][2:0][20:0]             piece;

  function automatic logic signed [29:0] weighted(input logic [2:0][20:0] pieces);
    return (30'($signed(pieces[2])) <<< 8) + (30'($signed(pieces[1])) <<< 4) + 30'($signed(pieces[0]));
  endfunction

  // phase by accumulation over the channels of the release
  for (genvar c = 0; c < TILES_PER_LANE; c++) begin : g_phase
    assign slope[c] = beam ? slope1[c] : slope0[c];
    assign block_step[c] = slope[c][9:0] * chblk;

    // the start phase is needed four cycles after the release context is loaded, so it is built
    // over two registers on the way
    always_ff @(posedge clk_dsp) begin
      block_step_q[c] <= block_step[c][9:0];
      start_phase_q[c] <= (beam ? phase1[c] : phase0[c]) + {block_step_q[c], 6'd0};
    end

    logic        phase_gclk;
    logic [15:0] accumulator;

    clk_gate u_phase_gate (
      .clk         (clk_dsp),
      .enable      (go && (TILES_PER_LANE == 1 || odd == 1'(c % 2))),
      .test_enable (scan_en),
      .gclk        (phase_gclk)
    );

    always_ff @(posedge phase_gclk) begin
      if (first) begin
        accumulator <= start_phase_q[c];
      end else begin
        accumulator <= accumulator + slope[c];
      end
    end

    assign phase[c] = accumulator;
  end

  assign current_index = phase[(TILES_PER_LANE == 2) ? 32'(lookup_odd) : 0][15:6];

  // phasor lookup, sin then cos from one table
  always_ff @(posedge clk_dsp) begin
    if (lookup_load) begin
      lookup <= current_index;
    end else if (lookup_cos) begin
      lookup[9:8] <= lookup[9:8] + 2'd1;
    end
  end

  phasor_rom u_rom (
    .index     (lookup),
    .magnitude (magnitude),
    .negative  (negative)
  );

  always_ff @(posedge clk_dsp) begin
    rom_magnitude <= magnitude;
    rom_negative <= negative;
  end

  assign phasor = rom_negative ? -$signed({1'b0, rom_magnitude}) : $signed({1'b0, rom_magnitude});

  clk_gate u_sin_gate (
    .clk         (clk_dsp),
    .enable      (sin_load),
    .test_enable (scan_en),
    .gclk        (sin_gclk)
  );

  always_ff @(posedge sin_gclk) begin
    sin_early <= phasor;
  end

  clk_gate u_phasor_gate (
    .clk         (clk_dsp),
    .enable      (phasor_load),
    .test_enable (scan_en),
    .gclk        (phasor_gclk)
  );

  always_ff @(posedge phasor_gclk) begin
    cos_value <= phasor;
    sin_value <= sin_early;
  end

  // operands, X pol in the first cycle of the lane slot and Y in the second
  assign selected = sample[(TILES_PER_LANE == 2) ? 32'(operand_odd) : 0];

  always_ff @(posedge clk_dsp) begin
    op_i <= operand_y ? selected[47:32] : selected[15:0];
    op_q <= operand_y ? selected[63:48] : selected[31:16];
    op_c <= cos_value;
    op_s <= sin_value;
  end

  // complex multiply
  // each product is taken in three pieces, one for each 4-bit digit of the phasor, so that every
  // piece is a short multiply, and the pieces are added in the next cycle
  always_ff @(posedge clk_dsp) begin
    piece[0][2] <= 21'(op_i * $signed(op_c[11:8]));
    piece[0][1] <= 21'(op_i * $signed({1'b0, op_c[7:4]}));
    piece[0][0] <= 21'(op_i * $signed({1'b0, op_c[3:0]}));
    piece[1][2] <= 21'(op_q * $signed(op_s[11:8]));
    piece[1][1] <= 21'(op_q * $signed({1'b0, op_s[7:4]}));
    piece[1][0] <= 21'(op_q * $signed({1'b0, op_s[3:0]}));
    piece[2][2] <= 21'(op_i * $signed(op_s[11:8]));
    piece[2][1] <= 21'(op_i * $signed({1'b0, op_s[7:4]}));
    piece[2][0] <= 21'(op_i * $signed({1'b0, op_s[3:0]}));
    piece[3][2] <= 21'(op_q * $signed(op_c[11:8]));
    piece[3][1] <= 21'(op_q * $signed({1'b0, op_c[7:4]}));
    piece[3][0] <= 21'(op_q * $signed({1'b0, op_c[3:0]}));
  end

  // round half up
  always_ff @(posedge clk_dsp) begin
    out_i <= 18'((weighted(piece[0]) - weighted(piece[1]) + 30'sd1024) >>> 11);
    out_q <= 18'((weighted(piece[2]) + weighted(piece[3]) + 30'sd1024) >>> 11);
  end

endmodule
