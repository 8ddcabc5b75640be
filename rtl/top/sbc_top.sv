module sbc_top
  import sbc_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         div_sync,
  input  logic         rst_dsp_n,
  input  logic         rst_lnk_n,
  input  logic         rst_egr_n,
  input  logic         rst_cfg_n,
  input  logic         ing0_valid,
  input  logic         ing0_sop,
  input  logic [255:0] ing0_data,
  output logic         ing0_credit,
  input  logic         ing1_valid,
  input  logic         ing1_sop,
  input  logic [255:0] ing1_data,
  output logic         ing1_credit,
  input  logic         ing2_valid,
  input  logic         ing2_sop,
  input  logic [255:0] ing2_data,
  output logic         ing2_credit,
  input  logic         ing3_valid,
  input  logic         ing3_sop,
  input  logic [255:0] ing3_data,
  output logic         ing3_credit,
  input  logic         ing4_valid,
  input  logic         ing4_sop,
  input  logic [255:0] ing4_data,
  output logic         ing4_credit,
  input  logic         ing5_valid,
  input  logic         ing5_sop,
  input  logic [255:0] ing5_data,
  output logic         ing5_credit,
  input  logic         ing6_valid,
  input  logic         ing6_sop,
  input  logic [255:0] ing6_data,
  output logic         ing6_credit,
  input  logic         ing7_valid,
  input  logic         ing7_sop,
  input  logic [255:0] ing7_data,
  output logic         ing7_credit,
  output logic [127:0] egr_tdata,
  output logic         egr_tvalid,
  output logic         egr_tlast,
  output logic [7:0]   egr_tuser,
  input  logic         egr_tready,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [143:0] scan_in,
  output logic [143:0] scan_out
);

  logic             dsp_clk;
  logic             lnk_next;
  logic [7:0]       port_dsp_clk;
  logic [7:0]       port_lnk_clk;
  logic [7:0]       credit_clk;
  logic             egr_clk;
  logic             cfg_clk;
  logic             dsp_rst_n;
  logic             egr_hold_n;
  logic             egress_hold_n;
  logic             cfg_rst_n;
  logic             even_next;
  logic [7:0]       port_credit;
  logic [7:0]       credit_q;

  logic             rel_start;
  logic [31:0]      rel_slot;
  logic [7:0]       port_start;
  logic [7:0][31:0] port_slot;
  logic [7:0]       port_apply;
  logic [31:0]      stamp;
  logic             stamp_block_start;
  logic             stamp_follows;

  logic [7:0]       psum_valid;
  logic [7:0]       psum_first;
  logic [7:0][19:0] psum_i;
  logic [7:0][19:0] psum_q;
  logic [7:0][3:0]  psum_mask;
  logic [7:0][3:0]  psum_late;
  logic [7:0]       psum_hit;

  logic             reg_valid;
  logic             reg_we;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [1:0]       reg_residue;
  logic [7:0][31:0] port_rdata;
  logic [31:0]      spine_rdata;

  logic             write_ctrl;
  logic             write_apply;
  logic             write_first;
  logic             write_delay;
  logic             write_period;
  logic             write_error;
  logic             clear_overrun;
  logic [31:0]      clear_late;
  logic [4:0]       late_index;
  logic             run;
  logic             apply_pending;
  logic [31:0]      rel_first;
  logic [15:0]      rel_delay;
  logic [11:0]      period_shadow;
  logic [1:0]       state;
  logic             period_error;
  logic [15:0]      overrun_count;
  logic [15:0]      late_count;

  logic             hit;
  logic             release_first;
  logic [31:0]      late;
  logic             sample_valid;
  logic             sample_first;
  logic             sample_flag;
  logic [15:0]      sample_i;
  logic [15:0]      sample_q;

  logic             word_valid;
  logic [127:0]     word_data;
  logic             word_first;
  logic             word_gap;
  logic             word_flag;
  logic             word_last;
  logic [7:0]       word_stamp;
  logic [4:0]       fifo_read;
  logic             egress_valid;

  // clocks and resets
  clk_ctrl u_clk_ctrl (
    .clk_dsp      (clk_dsp),
    .clk_cfg      (clk_cfg),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .div_sync     (div_sync),
    .rst_dsp_n    (rst_dsp_n),
    .rst_egr_n    (rst_egr_n),
    .rst_cfg_n    (rst_cfg_n),
    .dsp_clk      (dsp_clk),
    .lnk_next     (lnk_next),
    .egr_clk      (egr_clk),
    .cfg_clk      (cfg_clk),
    .dsp_rst_n    (dsp_rst_n),
    .egr_hold_n   (egr_hold_n),
    .egress_hold_n (egress_hold_n),
    .cfg_rst_n    (cfg_rst_n),
    .even_next    (even_next)
  );

  // partition clocks
  // clk_dsp and clk_lnk are gated from dsp_clk at each partition's clock pins
  clk_tap u_tap0 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[0]),
    .port_lnk_clk (port_lnk_clk[0]),
    .credit_clk   (credit_clk[0])
  );

  clk_tap u_tap1 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[1]),
    .port_lnk_clk (port_lnk_clk[1]),
    .credit_clk   (credit_clk[1])
  );

  clk_tap u_tap2 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[2]),
    .port_lnk_clk (port_lnk_clk[2]),
    .credit_clk   (credit_clk[2])
  );

  clk_tap u_tap3 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[3]),
    .port_lnk_clk (port_lnk_clk[3]),
    .credit_clk   (credit_clk[3])
  );

  clk_tap u_tap4 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[4]),
    .port_lnk_clk (port_lnk_clk[4]),
    .credit_clk   (credit_clk[4])
  );

  clk_tap u_tap5 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[5]),
    .port_lnk_clk (port_lnk_clk[5]),
    .credit_clk   (credit_clk[5])
  );

  clk_tap u_tap6 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[6]),
    .port_lnk_clk (port_lnk_clk[6]),
    .credit_clk   (credit_clk[6])
  );

  clk_tap u_tap7 (
    .dsp_clk      (dsp_clk),
    .scan_mode    (scan_mode),
    .lnk_next     (lnk_next),
    .port_dsp_clk (port_dsp_clk[7]),
    .port_lnk_clk (port_lnk_clk[7]),
    .credit_clk   (credit_clk[7])
  );

  // ingress credits
  // each credit is registered at the top's ingress edge, so that the ingress budgets count from
  // clk_lnk registers of the top's own tree and not from the ideal edge
  always_ff @(posedge credit_clk[0]) begin
    credit_q[0] <= port_credit[0];
  end

  always_ff @(posedge credit_clk[1]) begin
    credit_q[1] <= port_credit[1];
  end

  always_ff @(posedge credit_clk[2]) begin
    credit_q[2] <= port_credit[2];
  end

  always_ff @(posedge credit_clk[3]) begin
    credit_q[3] <= port_credit[3];
  end

  always_ff @(posedge credit_clk[4]) begin
    credit_q[4] <= port_credit[4];
  end

  always_ff @(posedge credit_clk[5]) begin
    credit_q[5] <= port_credit[5];
  end

  always_ff @(posedge credit_clk[6]) begin
    credit_q[6] <= port_credit[6];
  end

  always_ff @(posedge credit_clk[7]) begin
    credit_q[7] <= port_credit[7];
  end

  assign ing0_credit = credit_q[0];
  assign ing1_credit = credit_q[1];
  assign ing2_credit = credit_q[2];
  assign ing3_credit = credit_q[3];
  assign ing4_credit = credit_q[4];
  assign ing5_credit = credit_q[5];
  assign ing6_credit = credit_q[6];
  assign ing7_credit = credit_q[7];

  // port partitions
  sbc_port u_port0 (
    .clk_dsp    (port_dsp_clk[0]),
    .clk_lnk    (port_lnk_clk[0]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd0),
    .ing_valid  (ing0_valid),
    .ing_sop    (ing0_sop),
    .ing_data   (ing0_data),
    .ing_credit (port_credit[0]),
    .rel_start  (port_start[0]),
    .rel_slot   (port_slot[0]),
    .rel_apply  (port_apply[0]),
    .psum_valid (psum_valid[0]),
    .psum_first (psum_first[0]),
    .psum_i     (psum_i[0]),
    .psum_q     (psum_q[0]),
    .psum_mask  (psum_mask[0]),
    .psum_late  (psum_late[0]),
    .psum_hit   (psum_hit[0]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_out[15:0])
  );

  sbc_port u_port1 (
    .clk_dsp    (port_dsp_clk[1]),
    .clk_lnk    (port_lnk_clk[1]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd1),
    .ing_valid  (ing1_valid),
    .ing_sop    (ing1_sop),
    .ing_data   (ing1_data),
    .ing_credit (port_credit[1]),
    .rel_start  (port_start[1]),
    .rel_slot   (port_slot[1]),
    .rel_apply  (port_apply[1]),
    .psum_valid (psum_valid[1]),
    .psum_first (psum_first[1]),
    .psum_i     (psum_i[1]),
    .psum_q     (psum_q[1]),
    .psum_mask  (psum_mask[1]),
    .psum_late  (psum_late[1]),
    .psum_hit   (psum_hit[1]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:16]),
    .scan_out   (scan_out[31:16])
  );

  sbc_port u_port2 (
    .clk_dsp    (port_dsp_clk[2]),
    .clk_lnk    (port_lnk_clk[2]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd2),
    .ing_valid  (ing2_valid),
    .ing_sop    (ing2_sop),
    .ing_data   (ing2_data),
    .ing_credit (port_credit[2]),
    .rel_start  (port_start[2]),
    .rel_slot   (port_slot[2]),
    .rel_apply  (port_apply[2]),
    .psum_valid (psum_valid[2]),
    .psum_first (psum_first[2]),
    .psum_i     (psum_i[2]),
    .psum_q     (psum_q[2]),
    .psum_mask  (psum_mask[2]),
    .psum_late  (psum_late[2]),
    .psum_hit   (psum_hit[2]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:32]),
    .scan_out   (scan_out[47:32])
  );

  sbc_port u_port3 (
    .clk_dsp    (port_dsp_clk[3]),
    .clk_lnk    (port_lnk_clk[3]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd3),
    .ing_valid  (ing3_valid),
    .ing_sop    (ing3_sop),
    .ing_data   (ing3_data),
    .ing_credit (port_credit[3]),
    .rel_start  (port_start[3]),
    .rel_slot   (port_slot[3]),
    .rel_apply  (port_apply[3]),
    .psum_valid (psum_valid[3]),
    .psum_first (psum_first[3]),
    .psum_i     (psum_i[3]),
    .psum_q     (psum_q[3]),
    .psum_mask  (psum_mask[3]),
    .psum_late  (psum_late[3]),
    .psum_hit   (psum_hit[3]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:48]),
    .scan_out   (scan_out[63:48])
  );

  sbc_port u_port4 (
    .clk_dsp    (port_dsp_clk[4]),
    .clk_lnk    (port_lnk_clk[4]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd4),
    .ing_valid  (ing4_valid),
    .ing_sop    (ing4_sop),
    .ing_data   (ing4_data),
    .ing_credit (port_credit[4]),
    .rel_start  (port_start[4]),
    .rel_slot   (port_slot[4]),
    .rel_apply  (port_apply[4]),
    .psum_valid (psum_valid[4]),
    .psum_first (psum_first[4]),
    .psum_i     (psum_i[4]),
    .psum_q     (psum_q[4]),
    .psum_mask  (psum_mask[4]),
    .psum_late  (psum_late[4]),
    .psum_hit   (psum_hit[4]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[79:64]),
    .scan_out   (scan_out[79:64])
  );

  sbc_port u_port5 (
    .clk_dsp    (port_dsp_clk[5]),
    .clk_lnk    (port_lnk_clk[5]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd5),
    .ing_valid  (ing5_valid),
    .ing_sop    (ing5_sop),
    .ing_data   (ing5_data),
    .ing_credit (port_credit[5]),
    .rel_start  (port_start[5]),
    .rel_slot   (port_slot[5]),
    .rel_apply  (port_apply[5]),
    .psum_valid (psum_valid[5]),
    .psum_first (psum_first[5]),
    .psum_i     (psum_i[5]),
    .psum_q     (psum_q[5]),
    .psum_mask  (psum_mask[5]),
    .psum_late  (psum_late[5]),
    .psum_hit   (psum_hit[5]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[95:80]),
    .scan_out   (scan_out[95:80])
  );

  sbc_port u_port6 (
    .clk_dsp    (port_dsp_clk[6]),
    .clk_lnk    (port_lnk_clk[6]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd6),
    .ing_valid  (ing6_valid),
    .ing_sop    (ing6_sop),
    .ing_data   (ing6_data),
    .ing_credit (port_credit[6]),
    .rel_start  (port_start[6]),
    .rel_slot   (port_slot[6]),
    .rel_apply  (port_apply[6]),
    .psum_valid (psum_valid[6]),
    .psum_first (psum_first[6]),
    .psum_i     (psum_i[6]),
    .psum_q     (psum_q[6]),
    .psum_mask  (psum_mask[6]),
    .psum_late  (psum_late[6]),
    .psum_hit   (psum_hit[6]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[111:96]),
    .scan_out   (scan_out[111:96])
  );

  sbc_port u_port7 (
    .clk_dsp    (port_dsp_clk[7]),
    .clk_lnk    (port_lnk_clk[7]),
    .rst_dsp_n  (rst_dsp_n),
    .rst_lnk_n  (rst_lnk_n),
    .port_index (3'd7),
    .ing_valid  (ing7_valid),
    .ing_sop    (ing7_sop),
    .ing_data   (ing7_data),
    .ing_credit (port_credit[7]),
    .rel_start  (port_start[7]),
    .rel_slot   (port_slot[7]),
    .rel_apply  (port_apply[7]),
    .psum_valid (psum_valid[7]),
    .psum_first (psum_first[7]),
    .psum_i     (psum_i[7]),
    .psum_q     (psum_q[7]),
    .psum_mask  (psum_mask[7]),
    .psum_late  (psum_late[7]),
    .psum_hit   (psum_hit[7]),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_rdata  (port_rdata[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[127:112]),
    .scan_out   (scan_out[127:112])
  );

  // the top's own chains are stitched in layout
  assign scan_out[143:128] = '0;

  // register port
  cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_rst_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .reg_valid   (reg_valid),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_residue (reg_residue),
    .port_rdata  (port_rdata),
    .spine_rdata (spine_rdata)
  );

  spine_regs u_spine_regs (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_n),
    .reg_valid     (reg_valid),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .spine_rdata   (spine_rdata),
    .write_ctrl    (write_ctrl),
    .write_apply   (write_apply),
    .write_first   (write_first),
    .write_delay   (write_delay),
    .write_period  (write_period),
    .write_error   (write_error),
    .clear_overrun (clear_overrun),
    .clear_late    (clear_late),
    .late_index    (late_index),
    .run           (run),
    .apply_pending (apply_pending),
    .rel_first     (rel_first),
    .rel_delay     (rel_delay),
    .period_shadow (period_shadow),
    .state         (state),
    .rel_slot      (rel_slot),
    .overrun_count (overrun_count),
    .period_error  (period_error),
    .late_count    (late_count)
  );

  // release
  rel_seq u_rel_seq (
    .clk               (dsp_clk),
    .rst_n             (dsp_rst_n),
    .even_next         (even_next),
    .hit               (hit),
    .write_ctrl        (write_ctrl),
    .write_apply       (write_apply),
    .write_first       (write_first),
    .write_delay       (write_delay),
    .write_period      (write_period),
    .write_error       (write_error),
    .wdata             (reg_wdata),
    .wdata_residue     (reg_residue),
    .rel_start         (rel_start),
    .rel_slot          (rel_slot),
    .port_start        (port_start),
    .port_slot         (port_slot),
    .port_apply        (port_apply),
    .stamp             (stamp),
    .stamp_block_start (stamp_block_start),
    .stamp_follows     (stamp_follows),
    .run               (run),
    .apply_pending     (apply_pending),
    .rel_first         (rel_first),
    .rel_delay         (rel_delay),
    .period_shadow     (period_shadow),
    .state             (state),
    .period_error      (period_error)
  );

  // cross-port sum
  xport_acc u_xport_acc (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_n),
    .psum_valid    (psum_valid),
    .psum_first    (psum_first),
    .psum_i        (psum_i),
    .psum_q        (psum_q),
    .psum_mask     (psum_mask),
    .psum_late     (psum_late),
    .psum_hit      (psum_hit),
    .hit           (hit),
    .release_first (release_first),
    .late          (late),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_flag   (sample_flag),
    .sample_i      (sample_i),
    .sample_q      (sample_q)
  );

  late_cnt u_late_cnt (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .release_first (release_first),
    .late          (late),
    .clear         (clear_late),
    .read_index    (late_index),
    .read_count    (late_count)
  );

  // corner-turn
  ctb u_ctb (
    .clk               (dsp_clk),
    .rst_n             (dsp_rst_n),
    .egress_hold_n     (egress_hold_n),
    .scan_en           (scan_en),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_flag       (sample_flag),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .stamp             (stamp),
    .stamp_block_start (stamp_block_start),
    .stamp_follows     (stamp_follows),
    .fifo_read         (fifo_read),
    .egress_valid      (egress_valid),
    .clear_overrun     (clear_overrun),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_first        (word_first),
    .word_gap          (word_gap),
    .word_flag         (word_flag),
    .word_last         (word_last),
    .word_stamp        (word_stamp),
    .overrun_count     (overrun_count)
  );

  // egress
  egr_axis u_egr_axis (
    .dsp_clk      (dsp_clk),
    .egress_hold_n (egress_hold_n),
    .egr_clk      (egr_clk),
    .egr_hold_n   (egr_hold_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_first   (word_first),
    .word_gap     (word_gap),
    .word_flag    (word_flag),
    .word_last    (word_last),
    .word_stamp   (word_stamp),
    .fifo_read    (fifo_read),
    .egress_valid (egress_valid),
    .egr_tdata    (egr_tdata),
    .egr_tvalid   (egr_tvalid),
    .egr_tlast    (egr_tlast),
    .egr_tuser    (egr_tuser),
    .egr_tready   (egr_tready)
  );

`ifndef SYNTHESIS
  // release latency: X of SSN k in the rescale register 21 + 2k cycles after rel_start
  // (23 + 4k with two lanes), Y one cycle later, and nothing else
  localparam int FIRST_SAMPLE = (LANES == 4) ? 21 : 23;
  localparam int SSN_STEP     = (LANES == 4) ? 2 : 4;
  localparam int LAST_SAMPLE  = FIRST_SAMPLE + 63 * SSN_STEP + 1;

  function automatic logic [LAST_SAMPLE:1] sample_mask ();
    logic [LAST_SAMPLE:1] mask;
    mask = '0;
    for (int k = 0; k < 64; k++) begin
      mask[FIRST_SAMPLE + SSN_STEP * k]     = 1'b1;
      mask[FIRST_SAMPLE + SSN_STEP * k + 1] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [LAST_SAMPLE:1] SAMPLE_CYCLES = sample_mask();

  logic [LAST_SAMPLE:1] release_history;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[LAST_SAMPLE-1:1], rel_start};
    end
  end

  // checks start once the reset has been seen after power-up or a shift, since a random start state
  // or scan_clk on every clock means nothing
  logic reset_seen = 1'b0;

  always_ff @(posedge dsp_clk) begin
    if (scan_mode) begin
      reset_seen <= 1'b0;
    end else if (!dsp_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst_n && reset_seen && !scan_mode) begin
      assert (sample_valid == |(release_history & SAMPLE_CYCLES))
        else $error("station sample valid %b outside the release latency", sample_valid);
      assert (!sample_valid || sample_first == release_history[FIRST_SAMPLE])
        else $error("first station sample of a release not %0d cycles after rel_start", FIRST_SAMPLE);
    end
  end
`endif

endmodule
