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
  logic [TILES_PER_LANE-1:0][15:0]   start_phase;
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
  logic signed [27:0]                product_ic;
  logic signed [27:0]                product_qs;
  logic signed [27:0]                product_is;
  logic signed [27:0]                product_qc;

  // phase by accumulation over the channels of the release
  for (genvar c = 0; c < TILES_PER_LANE; c++) begin : g_phase
    assign slope[c] = beam ? slope1[c] : slope0[c];
    assign block_step[c] = slope[c][9:0] * chblk;
    assign start_phase[c] = (beam ? phase1[c] : phase0[c]) + {block_step[c][9:0], 6'd0};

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
        accumulator <= start_phase[c];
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

  // complex multiply, then round half up
  always_ff @(posedge clk_dsp) begin
    product_ic <= op_i * op_c;
    product_qs <= op_q * op_s;
    product_is <= op_i * op_s;
    product_qc <= op_q * op_c;
  end

  always_ff @(posedge clk_dsp) begin
    out_i <= 18'((29'(product_ic) - 29'(product_qs) + 29'sd1024) >>> 11);
    out_q <= 18'((29'(product_is) + 29'(product_qc) + 29'sd1024) >>> 11);
  end

endmodule
