`timescale 1ns / 1ps

module div_sync_tb;

  real period_ns = 0.7407;

  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic div_sync = 1'b0;
  logic rst_dsp_n;
  logic rst_lnk_n;
  logic rst_egr_n;
  logic rst_cfg_n;

  logic [7:0]       ing_credit;
  logic [127:0]     egr_tdata;
  logic             egr_tvalid;
  logic             egr_tlast;
  logic [7:0]       egr_tuser;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic [143:0]     scan_out;

  logic [255:0] idle_data = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
  end

  always #5.0 clk_cfg = ~clk_cfg;
  always #5.0 scan_clk = ~scan_clk;

  sbc_top dut (
    .clk_dsp     (clk_dsp),
    .clk_cfg     (clk_cfg),
    .scan_clk    (scan_clk),
    .div_sync    (div_sync),
    .rst_dsp_n   (rst_dsp_n),
    .rst_lnk_n   (rst_lnk_n),
    .rst_egr_n   (rst_egr_n),
    .rst_cfg_n   (rst_cfg_n),
    .ing0_valid  (1'b0),
    .ing0_sop    (1'b0),
    .ing0_data   (idle_data),
    .ing0_credit (ing_credit[0]),
    .ing1_valid  (1'b0),
    .ing1_sop    (1'b0),
    .ing1_data   (idle_data),
    .ing1_credit (ing_credit[1]),
    .ing2_valid  (1'b0),
    .ing2_sop    (1'b0),
    .ing2_data   (idle_data),
    .ing2_credit (ing_credit[2]),
    .ing3_valid  (1'b0),
    .ing3_sop    (1'b0),
    .ing3_data   (idle_data),
    .ing3_credit (ing_credit[3]),
    .ing4_valid  (1'b0),
    .ing4_sop    (1'b0),
    .ing4_data   (idle_data),
    .ing4_credit (ing_credit[4]),
    .ing5_valid  (1'b0),
    .ing5_sop    (1'b0),
    .ing5_data   (idle_data),
    .ing5_credit (ing_credit[5]),
    .ing6_valid  (1'b0),
    .ing6_sop    (1'b0),
    .ing6_data   (idle_data),
    .ing6_credit (ing_credit[6]),
    .ing7_valid  (1'b0),
    .ing7_sop    (1'b0),
    .ing7_data   (idle_data),
    .ing7_credit (ing_credit[7]),
    .egr_tdata   (egr_tdata),
    .egr_tvalid  (egr_tvalid),
    .egr_tlast   (egr_tlast),
    .egr_tuser   (egr_tuser),
    .egr_tready  (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (16'h0000),
    .cfg_wdata   (32'h0000_0000),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (144'h0),
    .scan_out    (scan_out)
  );

  // divided clocks at the clock mux outputs
  logic lnk_clk;
  logic egr_clk;
  assign lnk_clk = dut.u_clk_ctrl.u_lnk_mux.clk_out;
  assign egr_clk = dut.u_clk_ctrl.u_egr_mux.clk_out;

  // clk_dsp edges, counted from 1
  int  dsp_edge = 0;
  real dsp_rise_ns = -1.0;
  int  phase_edge = -1;
  int  pending_phase = -1;
  int  error_count = 0;
  int  checked = 0;

  always @(posedge clk_dsp) begin
    dsp_edge++;
    dsp_rise_ns = $realtime;
    if (pending_phase == dsp_edge) begin
      phase_edge = pending_phase;
      pending_phase = -1;
    end
  end

  function automatic logic expected_lnk(int edge_number);
    return ((edge_number - phase_edge) % 2) == 0;
  endfunction

  function automatic logic expected_egr(int edge_number);
    return ((edge_number - phase_edge) % 4) < 2;
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $error("%s at %0.3f ns, clk_dsp edge %0d", message, $realtime, dsp_edge);
    end
  endtask

  // levels in the middle of each clk_dsp cycle
  always @(negedge clk_dsp) begin
    if (phase_edge > 0) begin
      checked++;
      if ($isunknown({lnk_clk, egr_clk})) begin
        fail($sformatf("divided clock unknown: clk_lnk %b clk_egr %b", lnk_clk, egr_clk));
      end else begin
        if (lnk_clk !== expected_lnk(dsp_edge)) fail($sformatf("clk_lnk is %b", lnk_clk));
        if (egr_clk !== expected_egr(dsp_edge)) fail($sformatf("clk_egr is %b", egr_clk));
      end
    end
  end

  // every rise on a clk_dsp rise of the set phase
  always @(posedge lnk_clk) begin
    if (phase_edge > 0) begin
      if ($realtime != dsp_rise_ns) fail("clk_lnk rose between clk_dsp edges");
      else if (!expected_lnk(dsp_edge)) fail("clk_lnk rose on the wrong clk_dsp edge");
    end
  end

  always @(posedge egr_clk) begin
    if (phase_edge > 0) begin
      if ($realtime != dsp_rise_ns) fail("clk_egr rose between clk_dsp edges");
      else if ((dsp_edge - phase_edge) % 4 != 0) fail("clk_egr rose on the wrong clk_dsp edge");
    end
  end

  // div_sync high for one cycle, sampled on clk_dsp edge sample_edge
  task automatic pulse(int sample_edge, string label);
    int offset;
    wait (dsp_edge == sample_edge - 1);
    @(negedge clk_dsp);
    div_sync = 1'b1;
    @(negedge clk_dsp);
    div_sync = 1'b0;
    if (phase_edge > 0) begin
      offset = (sample_edge + 1 - phase_edge) % 4;
      $display("%s: div_sync on edge %0d, %0d edges off the running phase", label, sample_edge, offset);
    end else begin
      $display("%s: div_sync on edge %0d", label, sample_edge);
    end
    pending_phase = sample_edge + 1;
  endtask

  task automatic hold_divided_resets(logic asserted);
    rst_lnk_n = !asserted;
    rst_egr_n = !asserted;
  endtask

  initial begin
    int sample_edge;

    rst_dsp_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_egr_n = 1'b0;
    rst_cfg_n = 1'b0;

    // power-up, dividers unknown
    repeat (6) @(negedge clk_dsp);
    $display("before div_sync: clk_lnk %b clk_egr %b", lnk_clk, egr_clk);
    if (!$isunknown({lnk_clk, egr_clk})) begin
      $display("note: the divided clocks are known before div_sync");
    end

    // first restart, out of unknown state
    pulse(8, "power-up");
    repeat (12) @(negedge clk_dsp);

    // in phase, resets released
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    hold_divided_resets(1'b0);
    repeat (40) @(negedge clk_dsp);
    sample_edge = dsp_edge + 8 - ((dsp_edge + 8 + 1 - phase_edge) % 4);
    pulse(sample_edge, "in phase");
    repeat (16) @(negedge clk_dsp);

    // out of phase by one, two and three clk_dsp cycles, under the lnk and egr resets
    for (int offset = 1; offset < 4; offset++) begin
      hold_divided_resets(1'b1);
      repeat (4) @(negedge clk_dsp);
      sample_edge = dsp_edge + 8 - ((dsp_edge + 8 + 1 - phase_edge) % 4) + offset;
      pulse(sample_edge, "out of phase");
      repeat (16) @(negedge clk_dsp);
      hold_divided_resets(1'b0);
      repeat (40) @(negedge clk_dsp);
    end

    // in phase again
    sample_edge = dsp_edge + 8 - ((dsp_edge + 8 + 1 - phase_edge) % 4);
    pulse(sample_edge, "in phase");
    repeat (16) @(negedge clk_dsp);

    $display("divided clocks checked in %0d clk_dsp cycles, %0d errors", checked, error_count);
    if (error_count == 0 && checked > 0) begin
      $display("DIV SYNC CHECK PASS");
    end else begin
      $display("DIV SYNC CHECK FAIL");
    end
    $finish;
  end

endmodule
