`timescale 1ns / 1ps

module cfg_hold_check (
  input logic        dsp_clk,
  input logic        dsp_rst_n,
  input logic        start,
  input logic        held_we,
  input logic [15:0] held_addr,
  input logic [31:0] held_wdata,
  input logic [1:0]  held_residue
);

  logic [50:0] held;
  logic [50:0] held_before;
  bit reset_seen = 1'b0;
  bit judged = 1'b0;
  bit captured_before = 1'b0;
  int captures = 0;

  assign held = {held_we, held_addr, held_wdata, held_residue};

  // the bus registers take the held words at each clk_dsp edge that follows a cycle with start high.
  // the words must keep their value from the edge before that capture to the edge after it, because
  // the path from clk_cfg is bounded and its hold is not timed. judged from the first clk_dsp reset,
  // since start means nothing before it
  always @(posedge dsp_clk) begin
    if (judged && (start === 1'b1 || captured_before) && held !== held_before)
      $error("held words of the register port changed from %h to %h at a capture (start %b)", held_before, held,
             start);
    if (judged && start === 1'b1) captures++;
    if (dsp_rst_n === 1'b0) reset_seen = 1'b1;
    judged = reset_seen;
    captured_before = judged && start === 1'b1;
    held_before = held;
  end

  final $display("register port held words checked at %0d captures", captures);

endmodule

bind cfg_port cfg_hold_check u_cfg_hold_check (
  .dsp_clk      (dsp_clk),
  .dsp_rst_n    (dsp_rst_n),
  .start        (start),
  .held_we      (held_we),
  .held_addr    (held_addr),
  .held_wdata   (held_wdata),
  .held_residue (held_residue)
);
