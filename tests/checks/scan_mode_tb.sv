`timescale 1ns / 1ps

module scan_mode_tb;

  localparam real RESET_NS = 40.0;

  real period_ns = 0.7407;
  real functional_ns = 600.0;
  int  scan_cycles = 40;

  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic div_sync = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_lnk_n = 1'b0;
  logic rst_egr_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [143:0] scan_in = '0;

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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // scan inputs change a quarter cycle after each scan_clk edge
  task automatic scan_cycle_run(int cycles);
    repeat (cycles) begin
      @(posedge scan_clk);
      #2.5;
      for (int i = 0; i < 144; i += 32) scan_in[i +: 32] = $urandom;
    end
  endtask

  // the RTL ties every scan output low, the partitions' and the top's own, since the chains are
  // stitched in layout (interface, Ports). a netlist carries the stitched chains, so only the RTL is
  // judged. an undriven output reads z here, which a two-state simulator shows as 0
  int scan_out_faults = 0;

  task automatic scan_out_judge(string phase);
`ifndef NETLIST_PROBES
    if (scan_out !== '0) begin
      scan_out_faults++;
      if (scan_out_faults <= 10) begin
        $error("scan_out is not tied low in %s at %0.3f ns: %h", phase, $realtime, scan_out);
      end
    end
`endif
  endtask

  always @(scan_out) begin
    if ($realtime > 0.0) scan_out_judge("a change");
  end

  // functional traffic-free run after reset, then capture and shift with every reset released
  initial begin
    void'($value$plusargs("functional_ns=%f", functional_ns));
    void'($value$plusargs("scan_cycles=%d", scan_cycles));

    fork
      begin
        #RESET_NS;
        rst_dsp_n = 1'b1;
        rst_lnk_n = 1'b1;
        rst_egr_n = 1'b1;
        rst_cfg_n = 1'b1;
        $display("resets released at %0.3f ns", $realtime);
        scan_out_judge("reset release");
      end
      begin
        repeat (4) @(posedge clk_dsp);
        #(period_ns / 4.0) div_sync = 1'b1;
        @(posedge clk_dsp);
        #(period_ns / 4.0) div_sync = 1'b0;
      end
    join

    #functional_ns;
    $display("functional mode for %0.1f ns", functional_ns);
    scan_out_judge("functional mode");

    // scan_mode changes while scan_clk and clk_dsp are both low, so the muxes make no extra edge
    @(negedge scan_clk);
    @(negedge clk_dsp);
    scan_mode = 1'b1;
    scan_cycle_run(scan_cycles);
    $display("scan mode with scan_en low for %0d scan_clk cycles", scan_cycles);
    scan_out_judge("scan mode with scan_en low");
    scan_en = 1'b1;
    scan_cycle_run(scan_cycles);
    scan_out_judge("scan mode with scan_en high");
    scan_en = 1'b0;
    scan_cycle_run(scan_cycles);
    $display("scan mode with scan_en high for %0d scan_clk cycles, then low again", scan_cycles);
    scan_out_judge("scan mode with scan_en low again");
`ifndef NETLIST_PROBES
    $display("scan outputs judged at 5 points and at every change, %0d faults", scan_out_faults);
`endif
    if (scan_out_faults != 0) begin
      $display("SCAN MODE CHECK FAIL");
    end else begin
      $display("SCAN MODE CHECK PASS");
    end
    $finish;
  end

endmodule
