module clk_ctrl (
  input  logic clk_dsp,
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic div_sync,
  input  logic rst_dsp_n,
  input  logic rst_egr_n,
  input  logic rst_cfg_n,
  output logic dsp_clk,
  output logic lnk_next,
  output logic egr_clk,
  output logic cfg_clk,
  output logic dsp_rst_n,
  output logic egr_hold_n,
  output logic egress_hold_n,
  output logic cfg_rst_n,
  output logic even_next
);

  logic       sync_q;
  logic       sync_phase;
  logic       lnk_div;
  logic [1:0] egr_div;
  logic       egr_en;
  logic       lnk_phase;
  logic       egress_in_n;
  logic       egr_rst_n;
  logic       cfg_in_n;

  // root clocks
  clk_mux u_dsp_mux (
    .clk0    (clk_dsp),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (dsp_clk)
  );

  clk_mux u_cfg_mux (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  // dividers
  // ordinary clk_dsp registers. the divided clocks are gated from dsp_clk, clk_lnk at each
  // partition's clock pins by clk_tap and clk_egr here, and a gate passes an edge when its enable
  // was 1 in the cycle before. lnk_next and egr_en are therefore the dividers' next states, taken
  // as "the next edge is a rising edge of the divided clock"
  always_ff @(posedge dsp_clk) begin
    sync_q     <= div_sync;
    sync_phase <= div_sync;
  end

  always_ff @(posedge dsp_clk) begin
    if (!scan_mode) begin
      lnk_div <= sync_q | ~lnk_div;
      egr_div <= sync_q ? 2'b11 : {egr_div[0], ~egr_div[1]};
      egr_en  <= ~sync_q & (egr_div == 2'b00);
    end
  end

  assign lnk_next = ~sync_q & lnk_div;

  // copy of lnk_div that the dsp logic may read
  always_ff @(posedge dsp_clk) begin
    if (!scan_mode) begin
      lnk_phase <= sync_phase | ~lnk_phase;
    end
  end

  assign even_next = sync_phase | ~lnk_phase;

  // divided clock of the egress
  clk_gate u_egr_gate (
    .clk         (dsp_clk),
    .enable      (egr_en),
    .test_enable (scan_mode),
    .gclk        (egr_clk)
  );

  // reset synchronizers
  // a dsp reset also clears the egress and the register port. The dsp side of the egress FIFO
  // leaves reset two clk_dsp edges after the egr side, so it never writes into a FIFO held empty.
  assign egress_in_n = rst_egr_n & rst_dsp_n;
  assign cfg_in_n    = rst_cfg_n & rst_dsp_n;

  rst_sync u_dsp_rst (
    .clk       (dsp_clk),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (dsp_rst_n)
  );

  rst_sync u_egr_rst (
    .clk       (egr_clk),
    .rst_in_n  (egress_in_n),
    .rst_out_n (egr_rst_n)
  );

  // the egress unit keeps its FIFO counts past the reset's assertion, so its read side and
  // egr_tvalid take a copy that is asserted on a clk_egr edge
  sync_2ff u_egr_hold (
    .clk (egr_clk),
    .d   (egr_rst_n),
    .q   (egr_hold_n)
  );

  // the same on dsp_clk, for the corner-turn's reader, which keeps its position and the pending
  // gap bit through the egress reset, and for the FIFO's write side. it follows the clk_egr copy,
  // so the reader judges a block in flight from read counts that no longer move, and the FIFO is
  // cleared only after that
  sync_2ff u_egress_hold (
    .clk (dsp_clk),
    .d   (egr_hold_n),
    .q   (egress_hold_n)
  );

  rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_in_n),
    .rst_out_n (cfg_rst_n)
  );

endmodule
