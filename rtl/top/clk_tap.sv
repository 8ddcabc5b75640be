module clk_tap (
  input  logic dsp_clk,
  input  logic scan_mode,
  input  logic lnk_next,
  output logic port_dsp_clk,
  output logic port_lnk_clk,
  output logic credit_clk
);

  logic dsp_on;
  logic lnk_en;

  // enables
  // dsp_on is 1 from the first edge on. the partition's clk_dsp then passes a gate of the same
  // cell as its clk_lnk, so the two differ at the pins by nothing but the enable
  // lnk_en holds in scan mode with the dividers, or it would step ahead of lnk_div there and give
  // clk_lnk a short cycle after the shift
  always_ff @(posedge dsp_clk) begin
    dsp_on <= 1'b1;
    if (!scan_mode) begin
      lnk_en <= lnk_next;
    end
  end

  // gates
  clk_gate u_dsp_gate (
    .clk         (dsp_clk),
    .enable      (dsp_on),
    .test_enable (scan_mode),
    .gclk        (port_dsp_clk)
  );

  clk_gate u_lnk_gate (
    .clk         (dsp_clk),
    .enable      (lnk_en),
    .test_enable (scan_mode),
    .gclk        (port_lnk_clk)
  );

  clk_gate u_credit_gate (
    .clk         (dsp_clk),
    .enable      (lnk_en),
    .test_enable (scan_mode),
    .gclk        (credit_clk)
  );

endmodule
