`timescale 1ns / 1ps

module reset_x_tb;

  localparam real RESET_NS = 40.0;

  real period_ns = 0.7407;
  real watch_ns = 600.0;
  int  sync_cycle = 4;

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

  // watched outputs
  logic [18:0] control;
  assign control = {ing_credit, egr_tvalid, egr_tlast, egr_tuser, cfg_ack};

  function automatic string unknown_names(logic [18:0] value);
    string names;
    names = "";
    for (int p = 0; p < 8; p++) begin
      if ($isunknown(value[11 + p])) names = {names, $sformatf(" ing%0d_credit", p)};
    end
    if ($isunknown(value[10])) names = {names, " egr_tvalid"};
    if ($isunknown(value[9])) names = {names, " egr_tlast"};
    for (int b = 0; b < 8; b++) begin
      if ($isunknown(value[1 + b])) names = {names, $sformatf(" egr_tuser[%0d]", b)};
    end
    if ($isunknown(value[0])) names = {names, " cfg_ack"};
    return names;
  endfunction

  bit watching = 1'b0;
  int unknown_count = 0;

  always @(control or watching) begin
    if (watching && $isunknown(control)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("unknown control output at %0.3f ns:%s", $realtime, unknown_names(control));
      end
    end
  end

  // power-up, div_sync and the shortest reset
  initial begin
    void'($value$plusargs("watch_ns=%f", watch_ns));
    void'($value$plusargs("sync_cycle=%d", sync_cycle));

    rst_dsp_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_egr_n = 1'b0;
    rst_cfg_n = 1'b0;

    fork
      begin
        #RESET_NS;
        rst_dsp_n = 1'b1;
        rst_lnk_n = 1'b1;
        rst_egr_n = 1'b1;
        rst_cfg_n = 1'b1;
        watching = 1'b1;
        $display("resets released at %0.3f ns after %0.1f ns", $realtime, RESET_NS);
      end
      begin
        if (!$test$plusargs("skip_div_sync")) begin
          repeat (sync_cycle) @(posedge clk_dsp);
          #(period_ns / 4.0) div_sync = 1'b1;
          @(posedge clk_dsp);
          #(period_ns / 4.0) div_sync = 1'b0;
          $display("div_sync pulsed at %0.3f ns", $realtime);
        end
      end
    join

    #watch_ns;
    $display("control outputs watched for %0.1f ns, %0d unknown events", watch_ns, unknown_count);
    if (unknown_count == 0 && !$isunknown(control)) begin
      $display("RESET X CHECK PASS");
    end else begin
      $error("control outputs unknown after reset:%s", unknown_names(control));
      $display("RESET X CHECK FAIL");
    end
    $finish;
  end

endmodule
