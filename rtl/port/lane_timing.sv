module lane_timing (
  input  logic clk_dsp,
  input  logic rst_n,

  input  logic go,
  input  logic first,
  input  logic odd,

  output logic lookup_load,
  output logic lookup_cos,
  output logic sin_load,
  output logic phasor_load,
  output logic lookup_odd,
  output logic operand_y,
  output logic operand_odd,

  output logic out_x,
  output logic out_y,
  output logic out_first,
  output logic out_odd
);

  logic [9:1] stage;
  logic [9:1] odd_pipe;
  logic [8:1] first_pipe;

  // lane slot steps after go, one clk_dsp cycle each
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[8:1], go};
    end
  end

  always_ff @(posedge clk_dsp) begin
    odd_pipe <= {odd_pipe[8:1], odd};
    first_pipe <= {first_pipe[7:1], first};
  end

  assign lookup_load = stage[1];
  assign lookup_cos = stage[2];
  assign sin_load = stage[3];
  assign phasor_load = stage[4];
  assign lookup_odd = odd_pipe[1];
  assign operand_y = stage[6];
  assign operand_odd = stage[6] ? odd_pipe[6] : odd_pipe[5];

  assign out_x = stage[8];
  assign out_y = stage[9];
  assign out_first = first_pipe[8];
  assign out_odd = stage[9] ? odd_pipe[9] : odd_pipe[8];

endmodule
