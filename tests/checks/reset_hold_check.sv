`timescale 1ns / 1ps

module reset_hold_check #(
  parameter string TERM = "",
  parameter string RESET = "",
  parameter string CLOCK = ""
) (
  input logic clk,
  input logic reset_n,
  input logic term,
  input logic shown
);

  realtime edge_time = -1.0;
  realtime fall_time = -1.0;
  bit fall_pending = 1'b0;
  int changes = 0;
  int falls_between = 0;

  // a fall of the raw reset counts as between edges only when no edge of clk shares its time
  // step, whichever of the two this process sees first
  always @(posedge clk) begin
    if (fall_pending && fall_time != $realtime) falls_between++;
    fall_pending = 1'b0;
    edge_time = $realtime;
  end

  always @(negedge reset_n) begin
    if (edge_time >= 0.0 && $realtime != edge_time) begin
      fall_time = $realtime;
      fall_pending = 1'b1;
    end
  end

  // the term feeds registers that keep their value through the reset, so it may change only in
  // the time step of an edge of their clock. judged from the first edge, since the start state
  // holds any value
  always @(term) begin
    if (edge_time >= 0.0) begin
      changes++;
      if ($realtime != edge_time)
        $error("%m: %s changed to %b at %0.3f ns, off a %s edge (last at %0.3f ns)", TERM, term, $realtime,
               CLOCK, edge_time);
    end
  end

  final if (shown)
    $display("reset hold %s: %0d changes judged, %s asserted %0d times between %s edges", TERM, changes, RESET,
             falls_between, CLOCK);

endmodule

// each term is bound beside the raw reset whose copy it is and the clock of the registers it holds
// the credit counts take each credit as counted, from ing_credit, which the credit hold stops at once
bind sbc_port reset_hold_check #(.TERM("credit_taken"), .RESET("rst_dsp_n"), .CLOCK("clk_lnk")) u_credit_taken_check (
  .clk     (clk_lnk),
  .reset_n (rst_dsp_n),
  .term    (u_lnk_rx.counted),
  .shown   (port_index == 3'd0)
);

bind sbc_port reset_hold_check #(.TERM("last_slot_hold"), .RESET("rst_dsp_n"), .CLOCK("clk_lnk")) u_last_slot_hold_check (
  .clk     (clk_lnk),
  .reset_n (rst_dsp_n),
  .term    (u_lnk_rx.dsp_hold),
  .shown   (port_index == 3'd0)
);

bind sbc_port reset_hold_check #(.TERM("last_slot_clear"), .RESET("rst_lnk_n"), .CLOCK("clk_lnk")) u_last_slot_check (
  .clk     (clk_lnk),
  .reset_n (rst_lnk_n),
  .term    (u_lnk_rx.lnk_hold),
  .shown   (port_index == 3'd0)
);

bind sbc_port reset_hold_check #(.TERM("counter_hold"), .RESET("rst_dsp_n"), .CLOCK("clk_dsp")) u_counter_hold_check (
  .clk     (clk_dsp),
  .reset_n (rst_dsp_n),
  .term    (u_coef_regs.dsp_hold),
  .shown   (port_index == 3'd0)
);

bind sbc_port reset_hold_check #(.TERM("counter_clear"), .RESET("rst_lnk_n"), .CLOCK("clk_dsp")) u_counter_clear_check (
  .clk     (clk_dsp),
  .reset_n (rst_lnk_n),
  .term    (u_coef_regs.lnk_hold),
  .shown   (port_index == 3'd0)
);

bind sbc_top reset_hold_check #(.TERM("reader_hold"), .RESET("rst_egr_n"), .CLOCK("clk_dsp")) u_reader_hold_check (
  .clk     (dsp_clk),
  .reset_n (rst_egr_n),
  .term    (u_ctb.egress_hold_n),
  .shown   (1'b1)
);

bind sbc_top reset_hold_check #(.TERM("read_hold"), .RESET("rst_egr_n"), .CLOCK("clk_egr")) u_read_hold_check (
  .clk     (egr_clk),
  .reset_n (rst_egr_n),
  .term    (u_egr_axis.egr_hold_n),
  .shown   (1'b1)
);
