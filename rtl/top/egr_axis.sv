module egr_axis (
  input  logic         dsp_clk,
  input  logic         egress_hold_n,
  input  logic         egr_clk,
  input  logic         egr_hold_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_first,
  input  logic         word_gap,
  input  logic         word_flag,
  input  logic         word_last,
  input  logic [7:0]   word_stamp,
  output logic [4:0]   fifo_read,
  output logic         egress_valid,
  output logic [127:0] egr_tdata,
  output logic         egr_tvalid,
  output logic         egr_tlast,
  output logic [7:0]   egr_tuser,
  input  logic         egr_tready
);

  logic [4:0]   fifo_write;
  logic [1:0]   egr_phase;
  logic [4:0]   fifo_written;

  // a pair holds the two time samples of one channel pair, as read
  logic [127:0] even_data  [8];
  logic         even_first [8];
  logic         even_gap   [8];
  logic         even_flag  [8];
  logic [7:0]   even_stamp [8];
  logic [127:0] odd_data   [8];
  logic         odd_flag   [8];
  logic         odd_last   [8];

  logic [4:0]   ready_beats;
  logic         take;
  logic [2:0]   pair;
  logic         later;
  logic         egr_clear_n;
  logic         beat_clk;

  // FIFO write, on dsp_clk
  always_ff @(posedge dsp_clk) begin
    if (!egress_hold_n) begin
      fifo_write <= '0;
    end else if (word_valid) begin
      fifo_write <= fifo_write + 5'd1;
    end
  end

  // egr_clk phase on dsp_clk
  // egress_hold_n is released two dsp_clk edges after an egr_clk edge, so egr_phase is 3 in the
  // dsp_clk cycle that ends at an egr_clk edge
  always_ff @(posedge dsp_clk) begin
    if (!egress_hold_n) begin
      egr_phase <= 2'd2;
    end else begin
      egr_phase <= egr_phase + 2'd1;
    end
  end

  // write count for the egr_clk side
  // it follows fifo_write one edge late and never moves at an edge shared with egr_clk, so the
  // reader sees a pair only once its words have settled, whichever way a zero-delay simulation
  // orders that edge
  always_ff @(posedge dsp_clk) begin
    if (!egress_hold_n) begin
      fifo_written <= '0;
    end else if (egr_phase != 2'd3) begin
      fifo_written <= fifo_write;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_pair
    logic         even_clk;
    logic         odd_clk;
    logic [127:0] even_word;
    logic         first;
    logic         gap;
    logic         flag_earlier;
    logic [7:0]   stamp;
    logic [127:0] odd_word;
    logic         flag_later;
    logic         last;

    clk_gate u_even_gate (
      .clk         (dsp_clk),
      .enable      (word_valid && egress_hold_n && fifo_write[3:0] == 4'(2 * k)),
      .test_enable (scan_en),
      .gclk        (even_clk)
    );

    clk_gate u_odd_gate (
      .clk         (dsp_clk),
      .enable      (word_valid && egress_hold_n && fifo_write[3:0] == 4'(2 * k + 1)),
      .test_enable (scan_en),
      .gclk        (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_word    <= word_data;
      first        <= word_first;
      gap          <= word_gap;
      flag_earlier <= word_flag;
      stamp        <= word_stamp;
    end

    always_ff @(posedge odd_clk) begin
      odd_word   <= word_data;
      flag_later <= word_flag;
      last       <= word_last;
    end

    assign even_data[k]  = even_word;
    assign even_first[k] = first;
    assign even_gap[k]   = gap;
    assign even_flag[k]  = flag_earlier;
    assign even_stamp[k] = stamp;
    assign odd_data[k]   = odd_word;
    assign odd_flag[k]   = flag_later;
    assign odd_last[k]   = last;
  end

  // FIFO read, on egr_clk
  // a pair is visible once its odd word is written. the read side, egr_tvalid included, takes the
  // egress reset from its clk_egr copy, so a beat counts as taken exactly when egr_tvalid and
  // egr_tready were both high at an edge. both sides of the FIFO are cleared only once the
  // corner-turn's reader has seen the reset, so that the reader judges a block in flight from
  // counts that have stopped but are not yet cleared
  assign ready_beats = {fifo_written[4:1], 1'b0} - fifo_read;
  assign take        = ready_beats != 5'd0 && (!egress_valid || (egr_tready && egr_hold_n));
  assign pair        = fifo_read[3:1];
  assign later       = fifo_read[0];
  assign egr_clear_n = egr_hold_n || egress_hold_n;

  always_ff @(posedge egr_clk) begin
    if (!egr_clear_n) begin
      fifo_read    <= '0;
      egress_valid <= 1'b0;
    end else begin
      if (take) begin
        fifo_read <= fifo_read + 5'd1;
      end

      if (take) begin
        egress_valid <= 1'b1;
      end else if (egr_tready && egr_hold_n) begin
        egress_valid <= 1'b0;
      end
    end
  end

  clk_gate u_beat_gate (
    .clk         (egr_clk),
    .enable      (take || !egr_clear_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  // the earlier word gives the low half of each beat
  // tuser and tlast are cleared in reset, so no control output is unknown after it
  always_ff @(posedge beat_clk) begin
    if (!egr_clear_n) begin
      egr_tuser <= '0;
      egr_tlast <= 1'b0;
    end else if (later) begin
      egr_tdata <= {odd_data[pair][127:64], even_data[pair][127:64]};
      egr_tuser <= {even_stamp[pair][7:4], odd_flag[pair], even_flag[pair], 2'b00};
      egr_tlast <= odd_last[pair];
    end else begin
      egr_tdata <= {odd_data[pair][63:0], even_data[pair][63:0]};
      egr_tuser <= {even_stamp[pair][3:0], odd_flag[pair], even_flag[pair], even_gap[pair], even_first[pair]};
      egr_tlast <= 1'b0;
    end
  end

  // valid falls at the edge that asserts the copy
  assign egr_tvalid = egress_valid && egr_hold_n;

`ifndef SYNTHESIS
  // checks
  // they hold from the first egress reset after power-up or after a shift, because the phase and
  // the write count are arbitrary before it. they are off from the raw reset's assertion, since
  // div_sync may move clk_egr before the two-flop copies take the reset, and off in scan mode,
  // where scan_clk drives dsp_clk and egr_clk alike. scan_mode and the raw resets are read from
  // sbc_top by upward references because they are no ports of this module
  logic reset_seen = 1'b0;
  logic checks_off;

  assign checks_off = !egress_hold_n || !reset_seen || sbc_top.scan_mode || !sbc_top.rst_egr_n || !sbc_top.rst_dsp_n;

  always_ff @(posedge dsp_clk) begin
    if (sbc_top.scan_mode) begin
      reset_seen <= 1'b0;
    end else if (!egress_hold_n) begin
      reset_seen <= 1'b1;
    end
  end

  // egr_toggle changes in exactly the dsp_clk cycles that start with an egr_clk edge. the write
  // count is checked against it and not against egr_phase, so that a wrong phase shows in both
  logic egr_toggle = 1'b0;

  always_ff @(posedge egr_clk) begin
    egr_toggle <= !egr_toggle;
  end

  assert property (@(posedge dsp_clk) disable iff (checks_off) $changed(egr_toggle) |-> $stable(fifo_written))
    else $error("write count changed at an egr_clk edge");

  // egr_phase is 0 in exactly those cycles
  assert property (@(posedge dsp_clk) disable iff (checks_off) $changed(egr_toggle) == (egr_phase == 2'd0))
    else $error("egr_phase off the egr_clk edges");
`endif

endmodule
