module sbc_port
  import sbc_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         clk_lnk,
  input  logic         rst_dsp_n,
  input  logic         rst_lnk_n,
  input  logic [2:0]   port_index,

  input  logic         ing_valid,
  input  logic         ing_sop,
  input  logic [255:0] ing_data,
  output logic         ing_credit,

  input  logic         rel_start,
  input  logic [31:0]  rel_slot,
  input  logic         rel_apply,

  output logic         psum_valid,
  output logic         psum_first,
  output logic [19:0]  psum_i,
  output logic [19:0]  psum_q,
  output logic [3:0]   psum_mask,
  output logic [3:0]   psum_late,
  output logic         psum_hit,

  input  logic         reg_valid,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan_in is joined when the chains are stitched
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  if (LANES != 2 && LANES != 4) begin : g_lanes
    sbc_lanes_must_be_2_or_4 u_refused ();
  end

  logic                          dsp_rst_n;
  logic                          lnk_rst_n;
  logic                          lnk_dsp_rst_n;
  logic                          lnk_clear;
  logic                          lnk_dsp_hold_n;
  logic                          lnk_hold_n;
  logic                          dsp_hold_n;
  logic                          dsp_lnk_hold_n;

  logic [2:0]                    port_index_q;
  logic                          rel_start_q;
  logic [31:0]                   rel_slot_q;
  logic                          rel_apply_q;
  logic                          lnk_release;
  logic [31:0]                   lnk_slot;
  logic                          flush;
  logic                          reg_valid_q;
  logic                          reg_we_q;
  logic [15:0]                   reg_addr_q;
  logic [15:0]                   reg_wdata_q;

  logic                          wr_valid;
  logic                          wr_upper;
  logic [7:0]                    wr_row;
  logic [255:0]                  wr_data;
  logic [TILES-1:0][7:0]         committed;
  logic [TILES-1:0][7:0]         tag;
  logic [31:0]                   last_slot;
  logic                          drop_event;
  logic                          crc_event;
  logic                          late_event;
  logic                          overflow_event;
  logic                          framing_event;
  logic                          slot_hit;
  logic                          first_half;

  logic [BANKS-1:0]              rd_ce;
  logic [BANKS-1:0][7:0]         rd_addr;
  logic [BANKS-1:0]              bank_ce;
  logic [BANKS-1:0]              bank_we;
  logic [BANKS-1:0][7:0]         bank_addr;
  logic [BANKS-1:0][63:0]        bank_wdata;
  logic [BANKS-1:0][63:0]        bank_rdata;

  logic [TILES-1:0][15:0]        slope0;
  logic [TILES-1:0][15:0]        phase0;
  logic [TILES-1:0][15:0]        slope1;
  logic [TILES-1:0][15:0]        phase1;
  logic [TILES-1:0][6:0]         offset;
  logic [TILES-1:0]              enable;
  logic [TILES-1:0][1:0]         lag;

  logic [TILES-1:0][63:0]        sample;
  logic [TILES-1:0]              rel_mask;
  logic [TILES-1:0]              rel_late;
  logic                          rel_beam;
  logic [2:0]                    rel_chblk;
  logic                          lane_go;
  logic                          lane_first;
  logic                          lane_odd;
  logic                          free_valid;
  logic [3:0]                    free_slot;
  logic [TILES-1:0]              free_current;

  logic                          lookup_load;
  logic                          lookup_cos;
  logic                          sin_load;
  logic                          phasor_load;
  logic                          lookup_odd;
  logic                          operand_y;
  logic                          operand_odd;
  logic                          lane_x;
  logic                          lane_y;
  logic                          lane_out_first;
  logic                          lane_out_odd;
  logic [LANE_COUNT-1:0][17:0]   lane_i;
  logic [LANE_COUNT-1:0][17:0]   lane_q;

  // resets
  rst_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (dsp_rst_n)
  );

  rst_sync u_rst_lnk (
    .clk       (clk_lnk),
    .rst_in_n  (rst_lnk_n),
    .rst_out_n (lnk_rst_n)
  );

  // rst_dsp_n is synchronized to clk_lnk as well, for the receiver's credit hold, so that no clk_dsp
  // register has to reach clk_lnk for it
  rst_sync u_rst_dsp_lnk (
    .clk       (clk_lnk),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (lnk_dsp_rst_n)
  );

  // copies for the registers that keep their value through a reset alone: LAST_SLOT, the link
  // counters and LINK_STATUS. these copies are asserted on an edge of the registers' own clock, so
  // that no such register samples a reset that falls inside its setup window. they end on the same
  // edge as the rst_sync outputs
  sync_2ff u_dsp_hold_lnk (
    .clk (clk_lnk),
    .d   (rst_dsp_n),
    .q   (lnk_dsp_hold_n)
  );

  sync_2ff u_lnk_hold (
    .clk (clk_lnk),
    .d   (rst_lnk_n),
    .q   (lnk_hold_n)
  );

  sync_2ff u_dsp_hold (
    .clk (clk_dsp),
    .d   (rst_dsp_n),
    .q   (dsp_hold_n)
  );

  sync_2ff u_lnk_hold_dsp (
    .clk (clk_dsp),
    .d   (rst_lnk_n),
    .q   (dsp_lnk_hold_n)
  );

  assign lnk_clear = !lnk_rst_n;

  // input registers
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      rel_start_q <= 1'b0;
      rel_apply_q <= 1'b0;
      reg_valid_q <= 1'b0;
    end else begin
      rel_start_q <= rel_start;
      rel_apply_q <= rel_apply;
      reg_valid_q <= reg_valid;
    end
  end

  // port_index is a tie, registered so that the header check has a whole clk_dsp period behind it
  always_ff @(posedge clk_dsp) begin
    port_index_q <= port_index;
    rel_slot_q <= rel_slot;
    reg_we_q <= reg_we;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // release, slot and window flush for clk_lnk
  // these change only at the odd clk_dsp edge, so that a clk_lnk edge never meets a change and a
  // zero-delay simulation gives one result whichever clock it takes first. while the clk_lnk logic is
  // in reset the phase is unknown, and they follow every edge. rel_slot steps by one after a release,
  // and any other change clears the window, so that claims for the old slots can't alias the new ones
  always_ff @(posedge clk_dsp) begin
    if (first_half || lnk_clear) begin
      lnk_release <= rel_start && dsp_rst_n;
      lnk_slot <= rel_slot_q;
      flush <= !dsp_rst_n || (rel_slot_q != lnk_slot && !lnk_release);
    end
  end

  // ingress
  lnk_rx u_lnk_rx (
    .clk_lnk        (clk_lnk),
    .clear          (lnk_clear),
    .credit_hold    (!lnk_dsp_rst_n),
    .dsp_hold       (!lnk_dsp_hold_n),
    .lnk_hold       (!lnk_hold_n),
    .scan_en        (scan_en),
    .port_index     (port_index_q),
    .ing_valid      (ing_valid),
    .ing_sop        (ing_sop),
    .ing_data       (ing_data),
    .ing_credit     (ing_credit),
    .rel_slot       (lnk_slot),
    .rel_start      (lnk_release),
    .flush          (flush),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .free_current   (free_current),
    .wr_valid       (wr_valid),
    .wr_upper       (wr_upper),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .committed      (committed),
    .tag            (tag),
    .last_slot      (last_slot),
    .drop_event     (drop_event),
    .crc_event      (crc_event),
    .late_event     (late_event),
    .overflow_event (overflow_event),
    .framing_event  (framing_event),
    .slot_hit       (slot_hit)
  );

  win_wr u_win_wr (
    .clk_lnk    (clk_lnk),
    .clk_dsp    (clk_dsp),
    .clear      (lnk_clear),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_upper   (wr_upper),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_ce      (rd_ce),
    .rd_addr    (rd_addr),
    .first_half (first_half),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata)
  );

  // alignment window
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk   (clk_dsp),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  win_rd u_win_rd (
    .clk_dsp      (clk_dsp),
    .rst_n        (dsp_rst_n),
    .scan_en      (scan_en),
    .rel_start    (rel_start_q),
    .rel_slot     (rel_slot_q),
    .offset       (offset),
    .lag          (lag),
    .enable       (enable),
    .committed    (committed),
    .tag          (tag),
    .rd_ce        (rd_ce),
    .rd_addr      (rd_addr),
    .bank_rdata   (bank_rdata),
    .sample       (sample),
    .rel_mask     (rel_mask),
    .rel_late     (rel_late),
    .rel_beam     (rel_beam),
    .rel_chblk    (rel_chblk),
    .lane_go      (lane_go),
    .lane_first   (lane_first),
    .lane_odd     (lane_odd),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .free_current (free_current)
  );

  // registers
  coef_regs u_coef_regs (
    .clk_dsp        (clk_dsp),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .port_index     (port_index_q),
    .reg_valid      (reg_valid_q),
    .reg_we         (reg_we_q),
    .reg_addr       (reg_addr_q),
    .reg_wdata      (reg_wdata_q),
    .reg_rdata      (reg_rdata),
    .apply          (rel_apply_q),
    .dsp_hold       (!dsp_hold_n),
    .lnk_hold       (!dsp_lnk_hold_n),
    .first_half     (first_half),
    .drop_event     (drop_event),
    .crc_event      (crc_event),
    .late_event     (late_event),
    .overflow_event (overflow_event),
    .framing_event  (framing_event),
    .last_slot      (last_slot),
    .slope0         (slope0),
    .phase0         (phase0),
    .slope1         (slope1),
    .phase1         (phase1),
    .offset         (offset),
    .enable         (enable),
    .lag            (lag)
  );

  // rotation, lane n serving tiles n * TILES_PER_LANE onwards
  lane_timing u_lane_timing (
    .clk_dsp     (clk_dsp),
    .rst_n       (dsp_rst_n),
    .go          (lane_go),
    .first       (lane_first),
    .odd         (lane_odd),
    .lookup_load (lookup_load),
    .lookup_cos  (lookup_cos),
    .sin_load    (sin_load),
    .phasor_load (phasor_load),
    .lookup_odd  (lookup_odd),
    .operand_y   (operand_y),
    .operand_odd (operand_odd),
    .out_x       (lane_x),
    .out_y       (lane_y),
    .out_first   (lane_out_first),
    .out_odd     (lane_out_odd)
  );

  for (genvar n = 0; n < LANE_COUNT; n++) begin : g_lane
    rot_lane u_lane (
      .clk_dsp     (clk_dsp),
      .scan_en     (scan_en),
      .go          (lane_go),
      .first       (lane_first),
      .odd         (lane_odd),
      .lookup_load (lookup_load),
      .lookup_cos  (lookup_cos),
      .sin_load    (sin_load),
      .phasor_load (phasor_load),
      .lookup_odd  (lookup_odd),
      .operand_y   (operand_y),
      .operand_odd (operand_odd),
      .beam        (rel_beam),
      .chblk       (rel_chblk),
      .slope0      (slope0[n * TILES_PER_LANE +: TILES_PER_LANE]),
      .phase0      (phase0[n * TILES_PER_LANE +: TILES_PER_LANE]),
      .slope1      (slope1[n * TILES_PER_LANE +: TILES_PER_LANE]),
      .phase1      (phase1[n * TILES_PER_LANE +: TILES_PER_LANE]),
      .sample      (sample[n * TILES_PER_LANE +: TILES_PER_LANE]),
      .out_i       (lane_i[n]),
      .out_q       (lane_q[n])
    );
  end

  tile_sum u_tile_sum (
    .clk_dsp    (clk_dsp),
    .rst_n      (dsp_rst_n),
    .capture    (lane_go && lane_first && !lane_odd),
    .rel_mask   (rel_mask),
    .rel_late   (rel_late),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .lane_x     (lane_x),
    .lane_y     (lane_y),
    .lane_first (lane_out_first),
    .lane_odd   (lane_out_odd),
    .psum_valid (psum_valid),
    .psum_first (psum_first),
    .psum_i     (psum_i),
    .psum_q     (psum_q),
    .psum_mask  (psum_mask),
    .psum_late  (psum_late)
  );

  // the next slot to release is committed in some tile
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      psum_hit <= 1'b0;
    end else begin
      psum_hit <= slot_hit;
    end
  end

  assign scan_out = '0;

`ifndef SYNTHESIS
  // checks
  // they start once each reset has been seen after power-up or a shift, since a random start state
  // or scan_clk on every clock means nothing
  logic dsp_reset_seen = 1'b0;
  logic lnk_reset_seen = 1'b0;
  logic dsp_checks_off;
  logic lnk_checks_off;

  always_ff @(posedge clk_dsp) begin
    if (scan_en) begin
      dsp_reset_seen <= 1'b0;
      lnk_reset_seen <= 1'b0;
    end else begin
      if (!dsp_rst_n) begin
        dsp_reset_seen <= 1'b1;
      end
      if (lnk_clear) begin
        lnk_reset_seen <= 1'b1;
      end
    end
  end

  assign dsp_checks_off = !dsp_rst_n || !dsp_reset_seen || scan_en;
  assign lnk_checks_off = lnk_clear || !lnk_reset_seen || scan_en;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk_dsp) disable iff (dsp_checks_off) !(rd_ce[b] && bank_we[b]))
      else $error("bank %0d read and written in one cycle", b);
  end

  assert property (@(posedge clk_dsp) disable iff (dsp_checks_off) rel_start_q |-> !first_half)
    else $error("rel_start not in the clk_dsp cycle that starts with a clk_lnk edge");

  assert property (@(posedge clk_dsp) disable iff (lnk_checks_off) first_half |-> $stable({lnk_release, lnk_slot, flush}))
    else $error("release, slot or flush for clk_lnk changed at a clk_lnk edge");

  assert property (@(posedge clk_dsp) disable iff (dsp_checks_off) first_half |-> $stable(free_valid))
    else $error("window free request changed at a clk_lnk edge");

  assert property (@(posedge clk_dsp) disable iff (dsp_checks_off) first_half && free_valid |-> $stable({free_slot, free_current}))
    else $error("window free slot changed at a clk_lnk edge");

  // the samples of a release run on past the start of the next one, so two releases are followed
  int unsigned release_age [2];
  int          sample_index [2];
  logic [1:0]  expect_valid;
  logic [1:0]  expect_first;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      release_age <= '{32'hFFFF, 32'hFFFF};
    end else if (rel_start_q) begin
      release_age <= '{0, release_age[0] + 1};
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (release_age[r] != 32'hFFFF) begin
          release_age[r] <= release_age[r] + 1;
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sample_index[r] = int'(release_age[r]) - (PSUM_DELAY - 1);
      expect_valid[r] = sample_index[r] >= 0
                     && sample_index[r] < 2 * LANE_SLOTS
                     && (LANE_COUNT == 4 || sample_index[r] % 4 < 2);
      expect_first[r] = sample_index[r] == 0;
    end
  end

  assert property (@(posedge clk_dsp) disable iff (dsp_checks_off) psum_valid == |expect_valid)
    else $error("psum_valid off its fixed latency after rel_start");

  assert property (@(posedge clk_dsp) disable iff (dsp_checks_off) psum_first == |expect_first)
    else $error("psum_first off its fixed latency after rel_start");
`endif

endmodule
