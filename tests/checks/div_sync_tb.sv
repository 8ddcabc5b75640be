`timescale 1ns / 1ps

module div_sync_tb;

  localparam int PORTS = 8;
  localparam int PROBES = PORTS + 1;
  localparam int EDGES = 4096;

  real period_ns = 0.7407;
  int  power_up_offset = -1;

  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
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

  // clk_dsp and scan_clk stop low when their enables fall
  bit dsp_running = 1'b1;
  bit scan_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("power_up_offset=%d", power_up_offset));
    forever begin
      #(period_ns / 2.0);
      if (dsp_running || clk_dsp) clk_dsp = ~clk_dsp;
    end
  end

  always #5.0 clk_cfg = ~clk_cfg;

  always begin
    #5.0;
    if (scan_running || scan_clk) scan_clk = ~scan_clk;
  end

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
    .scan_en     (1'b0),
    .scan_in     (144'h0),
    .scan_out    (scan_out)
  );

  // clock pins of the partitions and the egress unit
  // a netlist has no egress hierarchy, so its probes name a register's clock pin
`ifdef NETLIST_PROBES
`include "div_sync_probes.svh"
`else
`define EGR_DSP_PIN dut.u_egr_axis.dsp_clk
`define EGR_CLK_PIN dut.u_egr_axis.egr_clk
`endif

  logic [PROBES-1:0] dsp_pin;
  logic [PROBES-1:0] divided_pin;
  string             probe_name[PROBES];
  int                probe_period[PROBES];

  assign dsp_pin[0] = dut.u_port0.clk_dsp;
  assign dsp_pin[1] = dut.u_port1.clk_dsp;
  assign dsp_pin[2] = dut.u_port2.clk_dsp;
  assign dsp_pin[3] = dut.u_port3.clk_dsp;
  assign dsp_pin[4] = dut.u_port4.clk_dsp;
  assign dsp_pin[5] = dut.u_port5.clk_dsp;
  assign dsp_pin[6] = dut.u_port6.clk_dsp;
  assign dsp_pin[7] = dut.u_port7.clk_dsp;
  assign dsp_pin[8] = `EGR_DSP_PIN;

  assign divided_pin[0] = dut.u_port0.clk_lnk;
  assign divided_pin[1] = dut.u_port1.clk_lnk;
  assign divided_pin[2] = dut.u_port2.clk_lnk;
  assign divided_pin[3] = dut.u_port3.clk_lnk;
  assign divided_pin[4] = dut.u_port4.clk_lnk;
  assign divided_pin[5] = dut.u_port5.clk_lnk;
  assign divided_pin[6] = dut.u_port6.clk_lnk;
  assign divided_pin[7] = dut.u_port7.clk_lnk;
  assign divided_pin[8] = `EGR_CLK_PIN;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      probe_name[port] = $sformatf("u_port%0d clk_lnk", port);
      probe_period[port] = 2;
    end
    probe_name[PORTS] = "u_egr_axis egr_clk";
    probe_period[PORTS] = 4;
  end

  // clk_dsp edges at the source, counted from 1, and div_sync as each samples it
  int      dsp_edge = 0;
  realtime dsp_rise[EDGES];
  bit      sync_high[EDGES];
  int      error_count = 0;
  int      checked = 0;
  int      rises = 0;

  always @(posedge clk_dsp) begin
    dsp_edge++;
    dsp_rise[dsp_edge] = $realtime;
    sync_high[dsp_edge] = div_sync;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $error("%s at %0.3f ns", message, $realtime);
    end
  endfunction

  // the last edge before edge_number that sampled div_sync high, or 0
  function automatic int last_sync(int edge_number);
    for (int sample = edge_number - 1; sample > 0; sample--) begin
      if (sync_high[sample]) return sample;
    end
    return 0;
  endfunction

  // events at each pin, judged edge by edge once the next clk_dsp edge has passed
  // pin events in scan mode come from scan_clk and are not judged
  for (genvar probe = 0; probe < PROBES; probe++) begin : g_probe
    realtime dsp_events[$];
    realtime divided_rises[$];
    realtime unknown_events[$];
    bit      rose[EDGES];
    bit      unknown[EDGES];

    always @(dsp_pin[probe]) begin
      if (dsp_pin[probe] !== 1'b0 && scan_mode !== 1'b1) dsp_events.push_back($realtime);
    end

    always @(divided_pin[probe]) begin
      if (scan_mode === 1'b1) begin
      end else if (divided_pin[probe] === 1'b1) begin
        divided_rises.push_back($realtime);
      end else if (divided_pin[probe] !== 1'b0) begin
        unknown_events.push_back($realtime);
      end
    end

    always @(negedge clk_dsp) begin
      if ($isunknown(divided_pin[probe])) unknown_events.push_back($realtime);
      if (dsp_edge >= 2) judge(dsp_edge - 1);
    end

    function automatic void judge(int edge_number);
      realtime start = dsp_rise[edge_number];
      realtime stop = dsp_rise[edge_number + 1];
      int      sync_edge = last_sync(edge_number);
      int      distance = edge_number - sync_edge;
      int      period = probe_period[probe];
      int      expected;
      bit      stray = 0;
      string   where;

      // clk_dsp at the pin rises with the source and only then
      while (dsp_events.size() > 0 && dsp_events[0] < stop) begin
        if (dsp_events[0] != start && edge_number > 1) begin
          fail($sformatf("%s: clk_dsp at the pin is unknown or apart from the source near edge %0d",
                         probe_name[probe], edge_number));
        end
        void'(dsp_events.pop_front());
      end

      rose[edge_number] = 0;
      while (divided_rises.size() > 0 && divided_rises[0] < stop) begin
        if (divided_rises[0] == start) rose[edge_number] = 1;
        else stray = 1;
        void'(divided_rises.pop_front());
      end
      unknown[edge_number] = 0;
      while (unknown_events.size() > 0 && unknown_events[0] < stop) begin
        unknown[edge_number] = 1;
        void'(unknown_events.pop_front());
      end
      if (rose[edge_number]) rises++;
      if (sync_edge == 0) return;

      checked++;
      where = $sformatf("%s on clk_dsp edge %0d (n+%0d, n = %0d)", probe_name[probe], edge_number, distance,
                        sync_edge);
      if (stray) fail($sformatf("%s: rose between clk_dsp edges", where));

      // n+1 follows the running phase, n+2 never rises, and from n+3 on the divided rate holds
      if (distance == 1) begin
        if (sync_high[sync_edge - 1]) expected = 0;
        else if (in_phase(sync_edge)) expected = 1;
        else expected = -1;
      end else if (distance == 2) begin
        expected = 0;
      end else begin
        expected = (distance % period) == 1;
      end
      if (distance >= 2 && unknown[edge_number]) begin
        fail($sformatf("%s: unknown", where));
      end else if (expected == 1 && !rose[edge_number]) begin
        fail($sformatf("%s: did not rise", where));
      end else if (expected == 0 && rose[edge_number]) begin
        fail($sformatf("%s: rose", where));
      end
    endfunction

    // in phase when the running clock would rise on n+1 anyway
    function automatic bit in_phase(int sync_edge);
      int last = sync_edge + 1 - probe_period[probe];
      if (last < 1) return 0;
      for (int edge_number = last; edge_number <= sync_edge; edge_number++) begin
        if (unknown[edge_number] || rose[edge_number] != (edge_number == last)) return 0;
      end
      return 1;
    endfunction
  end

  // edges that a div_sync sampled on sample_edge lies off the running clk_egr phase (0 in phase, -1 unknown)
  function automatic int egr_offset(int sample_edge);
    for (int edge_number = dsp_edge - 1; edge_number > 0 && edge_number > dsp_edge - 9; edge_number--) begin
      if (g_probe[PORTS].unknown[edge_number]) return -1;
      if (g_probe[PORTS].rose[edge_number]) return (sample_edge + 1 - edge_number) % 4;
    end
    return -1;
  endfunction

  // div_sync high for length cycles, sampled last on clk_dsp edge sample_edge
  task automatic pulse(int sample_edge, int length, string label);
    int offset;
    wait (dsp_edge == sample_edge - length);
    @(negedge clk_dsp);
    offset = egr_offset(sample_edge - length + 1);
    div_sync = 1'b1;
    repeat (length) @(negedge clk_dsp);
    div_sync = 1'b0;
    if (offset < 0) begin
      $display("%s: div_sync on edge %0d, running phase unknown", label, sample_edge);
    end else begin
      $display("%s: div_sync on edge %0d for %0d cycles, %0d edges off the running clk_egr phase", label,
               sample_edge, length, offset);
    end
  endtask

  // the sample edge, at least 8 edges ahead, that lies offset edges off the running clk_egr phase
  function automatic int edge_at_offset(int offset);
    int ahead = dsp_edge + 8;
    int current = egr_offset(ahead);
    if (current < 0) return ahead;
    return ahead + (offset - current + 4) % 4;
  endfunction

  // clk_dsp stopped low after its rising edge in clk_dsp cycle cycle of clk_egr, scan_clk stopped
  // around each change of scan_mode, then clk_dsp started again with no div_sync. cycle 0 starts
  // with a clk_egr rising edge
  task automatic shift_exit(int cycle, int scan_cycles);
    int last;
    last = edge_at_offset((cycle + 1) % 4);
    wait (dsp_edge == last);
    @(negedge clk_dsp);
    dsp_running = 1'b0;
    scan_running = 1'b0;
    #(10.0);
    scan_mode = 1'b1;
    #(5.0);
    scan_running = 1'b1;
    repeat (scan_cycles) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_running = 1'b0;
    #(5.0);
    scan_mode = 1'b0;
    #(5.0);
    scan_running = 1'b1;
    dsp_running = 1'b1;
    $display("shift exit: clk_dsp stopped after edge %0d in clk_dsp cycle %0d of clk_egr, %0d scan_clk cycles in scan mode",
             last, cycle, scan_cycles);
  endtask

  task automatic hold_divided_resets(logic asserted);
    rst_lnk_n = !asserted;
    rst_egr_n = !asserted;
  endtask

  int out_of_phase[6] = '{1, 2, 3, 2, 1, 3};

  initial begin

    rst_dsp_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_egr_n = 1'b0;
    rst_cfg_n = 1'b0;

    // power-up, dividers unknown or random
    repeat (12) @(negedge clk_dsp);
    $display("before div_sync: clk_lnk %b clk_egr %b, %0d divided rises seen", divided_pin[0], divided_pin[PORTS],
             rises);

    // first restart, in the asked phase where the clocks already run
    if (power_up_offset >= 0) pulse(edge_at_offset(power_up_offset), 1, "power-up");
    else pulse(16, 1, "power-up");
    repeat (12) @(negedge clk_dsp);

    // in phase, resets released
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    hold_divided_resets(1'b0);
    repeat (8) @(negedge clk_dsp);
    pulse(edge_at_offset(0), 1, "in phase");
    repeat (12) @(negedge clk_dsp);

    // out of phase, each offset twice, under the lnk and egr resets
    foreach (out_of_phase[index]) begin
      hold_divided_resets(1'b1);
      repeat (4) @(negedge clk_dsp);
      pulse(edge_at_offset(out_of_phase[index]), 1, "out of phase");
      repeat (12) @(negedge clk_dsp);
      hold_divided_resets(1'b0);
      repeat (8) @(negedge clk_dsp);
      pulse(edge_at_offset(0), 1, "in phase");
      repeat (12) @(negedge clk_dsp);
    end

    // div_sync held for three cycles, out of phase and in phase
    hold_divided_resets(1'b1);
    pulse(edge_at_offset(2), 3, "held");
    repeat (12) @(negedge clk_dsp);
    pulse(edge_at_offset(0), 3, "held");
    repeat (12) @(negedge clk_dsp);
    hold_divided_resets(1'b0);
    repeat (4) @(negedge clk_dsp);

    // shift mode entered and left in each clk_dsp cycle of clk_egr, and the running phase kept
    // rst_lnk_n and rst_egr_n are held, because the egress's own phase count runs on scan_clk
    hold_divided_resets(1'b1);
    for (int cycle = 0; cycle < 4; cycle++) begin
      shift_exit(cycle, 3 + cycle);
      repeat (12) @(negedge clk_dsp);
    end
    hold_divided_resets(1'b0);
    repeat (4) @(negedge clk_dsp);

    $display("divided clocks checked on %0d pin edges, %0d rises at %0d pins, %0d errors", checked, rises, PROBES,
             error_count);
    if (error_count == 0 && checked > 0) begin
      $display("DIV SYNC CHECK PASS");
    end else begin
      $display("DIV SYNC CHECK FAIL");
    end
    $finish;
  end

endmodule
