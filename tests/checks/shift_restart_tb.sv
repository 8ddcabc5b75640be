`timescale 1ns / 1ps

module shift_restart_tb;

  import sbc_tb_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam int  BLOCK_BEATS = 3072;
  localparam int  PORTS = 8;
  localparam int  PACKET_WORDS = 17;
  localparam logic [31:0] DATA_SEED = 32'h5EED_0425;
  localparam int  DATA_SHIFT = 2;

  // spine registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] APPLY = 16'h0002;
  localparam logic [15:0] REL_FIRST = 16'h0003;
  localparam logic [15:0] REL_DELAY = 16'h0004;

  // the block streamed before the shift and the one after the restart
  localparam int unsigned SLOT_BEFORE = 96 * 10;
  localparam int unsigned SLOT_AFTER = 96 * 23;

  real   period_ns = 0.7407;
  string run_name = "shift";
  int    lanes_wanted = 4;
  int    first_shift = 50;
  int    second_shift = 650;
  int    sync_delay = 4;
  int    stop_cycle = 0;
  real   restart_phase = 0.5;
  int    beats_before = 400;
  int    scan_seed = 1;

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

  logic [7:0]   ing_valid = '0;
  logic [7:0]   ing_sop = '0;
  logic [255:0] ing_data [PORTS];
  logic [7:0]   ing_credit;

  logic [127:0] egr_tdata;
  logic         egr_tvalid;
  logic         egr_tlast;
  logic [7:0]   egr_tuser;

  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [143:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) ing_data[p] = '0;
  end

  // clocks stop low when their enables fall
  // clk_dsp rises dsp_first_ns after it is enabled again, so the restart can fall anywhere in its cycle
  bit  dsp_running = 1'b1;
  bit  cfg_running = 1'b1;
  bit  scan_running = 1'b0;
  real dsp_first_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!dsp_running) begin
        wait (dsp_running);
        #(dsp_first_ns);
      end
      clk_dsp = 1'b1;
      #(period_ns / 2.0);
      clk_dsp = 1'b0;
    end
  end

  always begin
    #5.0;
    if (!cfg_running) begin
      wait (cfg_running);
      #5.0;
    end
    clk_cfg = 1'b1;
    #5.0;
    clk_cfg = 1'b0;
  end

  always begin
    #5.0;
    if (!scan_running) begin
      wait (scan_running);
      #5.0;
    end
    scan_clk = 1'b1;
    #5.0;
    scan_clk = 1'b0;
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
    .ing0_valid  (ing_valid[0]),
    .ing0_sop    (ing_sop[0]),
    .ing0_data   (ing_data[0]),
    .ing0_credit (ing_credit[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_sop    (ing_sop[1]),
    .ing1_data   (ing_data[1]),
    .ing1_credit (ing_credit[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_sop    (ing_sop[2]),
    .ing2_data   (ing_data[2]),
    .ing2_credit (ing_credit[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_sop    (ing_sop[3]),
    .ing3_data   (ing_data[3]),
    .ing3_credit (ing_credit[3]),
    .ing4_valid  (ing_valid[4]),
    .ing4_sop    (ing_sop[4]),
    .ing4_data   (ing_data[4]),
    .ing4_credit (ing_credit[4]),
    .ing5_valid  (ing_valid[5]),
    .ing5_sop    (ing_sop[5]),
    .ing5_data   (ing_data[5]),
    .ing5_credit (ing_credit[5]),
    .ing6_valid  (ing_valid[6]),
    .ing6_sop    (ing_sop[6]),
    .ing6_data   (ing_data[6]),
    .ing6_credit (ing_credit[6]),
    .ing7_valid  (ing_valid[7]),
    .ing7_sop    (ing_sop[7]),
    .ing7_data   (ing_data[7]),
    .ing7_credit (ing_credit[7]),
    .egr_tdata   (egr_tdata),
    .egr_tvalid  (egr_tvalid),
    .egr_tlast   (egr_tlast),
    .egr_tuser   (egr_tuser),
    .egr_tready  (1'b1),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $error("%s at %0.3f ns", message, $realtime);
    end
  endfunction

  // divided clock edges, counted from the last clk_dsp edge n that sampled div_sync high
  // clk_lnk rises on edges n+3, n+5 and on, clk_egr on n+5, n+9 and on. the count also holds across
  // the shift, because clk_dsp is stopped and the dividers hold in scan mode
  int  since_sync = -1;
  bit  restart_reset = 1'b0;
  int  reset_egr_edges = 0;

  function automatic bit lnk_rose();
    return since_sync >= 3 && since_sync % 2 == 1;
  endfunction

  function automatic bit egr_rose();
    return since_sync >= 5 && since_sync % 4 == 1;
  endfunction

  function automatic bit egr_rises_next();
    return since_sync >= 4 && since_sync % 4 == 0;
  endfunction

  always @(posedge clk_dsp) begin
    if (div_sync) begin
      since_sync = 0;
    end else if (since_sync >= 0) begin
      since_sync++;
    end
    if (restart_reset && egr_rose()) reset_egr_edges++;
  end

  // link senders, tile 4p of each port, one packet every release period
  int           release_period = 68;
  bit           senders_on = 1'b0;
  longint       lnk_cycle = 0;
  longint       next_start = 0;
  int unsigned  next_slot = 0;
  int           packets_sent = 0;
  int           credits [PORTS];
  bit           sending [PORTS];
  int           word_index [PORTS];
  logic [255:0] words [PORTS][PACKET_WORDS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      sending[p] = 1'b0;
      word_index[p] = 0;
    end
  end

  function automatic void load_packet(int port, int unsigned slot);
    logic [31:0]  crc;
    logic [255:0] header;
    int           tile;
    tile = 4 * port;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < 16; w++) begin
      words[port][w + 1] = payload_word(DATA_SEED, DATA_SHIFT, tile, slot, w);
      crc = crc32_word(crc, words[port][w + 1]);
    end
    header = '0;
    header[31:0] = slot;
    header[39:32] = 8'(tile);
    header[47:40] = 8'((slot / 6) % 2);
    header[55:48] = 8'(slot % 6);
    header[95:64] = ~crc;
    words[port][0] = header;
    word_index[port] = 0;
    sending[port] = 1'b1;
  endfunction

  // inputs change and credits are counted half a clk_dsp cycle after each clk_lnk edge
  always @(negedge clk_dsp) begin
    if (lnk_rose()) begin
      lnk_cycle++;
      if (!rst_lnk_n) begin
        for (int p = 0; p < PORTS; p++) begin
          credits[p] = 0;
          sending[p] = 1'b0;
        end
      end

      if (senders_on && lnk_cycle >= next_start) begin
        for (int p = 0; p < PORTS; p++) begin
          if (sending[p]) fail($sformatf("port %0d still sends the packet before slot %0d", p, next_slot));
          load_packet(p, next_slot);
        end
        packets_sent += PORTS;
        next_slot++;
        next_start += release_period;
      end

      for (int p = 0; p < PORTS; p++) begin
        ing_valid[p] = 1'b0;
        ing_sop[p] = 1'b0;
        if (sending[p] && credits[p] > 0) begin
          credits[p]--;
          ing_valid[p] = 1'b1;
          ing_sop[p] = word_index[p] == 0;
          ing_data[p] = words[p][word_index[p]];
          word_index[p]++;
          if (word_index[p] == PACKET_WORDS) sending[p] = 1'b0;
        end
        if (rst_lnk_n && ing_credit[p] === 1'b1) credits[p]++;
      end
    end
  end

  // egress beats, sampled before each clk_egr edge with egr_tready high
  bit          beats_on = 1'b0;
  int          beats = 0;
  int          blocks = 0;
  int          beat_index = 0;
  int unsigned expected_stamp = 0;
  logic [31:0] stamp;
  logic        gap;
  realtime     block_start;

  always @(negedge clk_dsp) begin
    if (beats_on && egr_rises_next() && egr_tvalid === 1'b1) begin
      if (beat_index == 0) begin
        if (egr_tuser[0] !== 1'b1) fail($sformatf("beat %0d of the egress has no block start", beats));
        gap = egr_tuser[1];
        stamp = '0;
        block_start = $realtime;
      end else if (egr_tuser[0] !== 1'b0) begin
        fail($sformatf("block start on beat %0d of a block", beat_index));
      end
      if (beat_index < 8) stamp[4 * beat_index +: 4] = egr_tuser[7:4];
      beat_index++;
      beats++;

      if (beat_index == 8) begin
        $display("block with timestamp %0d and gap bit %b from %0.3f ns", stamp, gap, block_start);
        if (stamp !== expected_stamp) fail($sformatf("block timestamp %0d, expected %0d", stamp, expected_stamp));
        if (gap !== 1'b0) fail($sformatf("gap bit on the block with timestamp %0d", stamp));
      end

      if (egr_tlast === 1'b1 || beat_index == BLOCK_BEATS) begin
        if (egr_tlast !== 1'b1 || beat_index != BLOCK_BEATS) begin
          fail($sformatf("tlast %b on beat %0d of a block", egr_tlast, beat_index - 1));
        end
        blocks++;
        expected_stamp += 96;
        beat_index = 0;
      end
    end
  end

  // control outputs
  logic [18:0] control;
  assign control = {ing_credit, egr_tvalid, egr_tlast, egr_tuser, cfg_ack};

  function automatic string unknown_names(logic [18:0] value);
    string names;
    names = "";
    for (int p = 0; p < PORTS; p++) begin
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

  // watches of the control outputs
  bit watching = 1'b0;
  int unknown_count = 0;
  int valid_count = 0;

  always @(control or watching) begin
    if (watching && $isunknown(control)) begin
      unknown_count++;
      if (unknown_count <= 5) fail($sformatf("unknown control output:%s", unknown_names(control)));
    end
  end

  // the egress reset may take two clk_egr edges to reach egr_tvalid
  always @(negedge clk_dsp or egr_tvalid) begin
    if (restart_reset && reset_egr_edges >= 3 && egr_tvalid !== 1'b0) begin
      valid_count++;
      if (valid_count <= 5) fail($sformatf("egr_tvalid %b on clk_egr edge %0d of the reset", egr_tvalid, reset_egr_edges));
    end
  end

  // register port
  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    read_data = '0;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    do @(negedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  // every port's tile 0 enabled, the release armed on a block's first slot and the senders started
  task automatic start_traffic(int unsigned first_slot);
    logic [31:0] id;
    int          lanes;
    cfg_read(ID, id);
    lanes = int'(id[3:0]);
    if (id[31:4] != 28'h5BC0000 || lanes != lanes_wanted) fail($sformatf("ID reads %08h for LANES = %0d", id, lanes_wanted));
    release_period = 68 * 4 / lanes_wanted;

    for (int p = 0; p < PORTS; p++) cfg_write(16'h1005 + 16'(p) * 16'h0100, 32'd1);
    cfg_write(APPLY, 32'd1);
    cfg_write(REL_FIRST, first_slot);
    cfg_write(REL_DELAY, 32'(2 * release_period));
    cfg_write(CTRL, 32'd1);

    next_slot = first_slot;
    next_start = lnk_cycle + 2;
    expected_stamp = first_slot;
    beat_index = 0;
    senders_on = 1'b1;
    beats_on = 1'b1;
    $display("traffic from slot %0d at %0.3f ns, one packet a port every %0d clk_lnk cycles", first_slot, $realtime,
             release_period);
  endtask

  // shift cycles, with scan_in changed a quarter cycle after each scan_clk edge
  task automatic scan_cycles(int count);
    repeat (count) begin
      @(posedge scan_clk);
      #2.5;
      for (int i = 0; i < 144; i += 32) scan_in[i +: 32] = $urandom;
    end
  endtask

  real watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    $display("SHIFT RESTART CHECK FAIL");
    $finish;
  end

  realtime scan_start;
  realtime restart_time;
  realtime sync_time;
  real     limit_ns;
  int      beats_seen;

  initial begin
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("lanes=%d", lanes_wanted));
    void'($value$plusargs("first_shift=%d", first_shift));
    void'($value$plusargs("second_shift=%d", second_shift));
    void'($value$plusargs("sync_delay=%d", sync_delay));
    void'($value$plusargs("stop_cycle=%d", stop_cycle));
    void'($value$plusargs("restart_phase=%f", restart_phase));
    void'($value$plusargs("beats_before=%d", beats_before));
    void'($value$plusargs("scan_seed=%d", scan_seed));
    void'($urandom(scan_seed));
    fill_crc_table();
    $display("run %s with LANES = %0d", run_name, lanes_wanted);

    // power-up
    fork
      begin
        #RESET_NS;
        rst_dsp_n = 1'b1;
        rst_lnk_n = 1'b1;
        rst_egr_n = 1'b1;
        rst_cfg_n = 1'b1;
        watching = 1'b1;
        $display("resets released at %0.3f ns after power-up", $realtime);
      end
      begin
        repeat (4) @(posedge clk_dsp);
        #(period_ns / 4.0) div_sync = 1'b1;
        @(posedge clk_dsp);
        #(period_ns / 4.0) div_sync = 1'b0;
      end
    join

    // a block leaving the egress
    start_traffic(SLOT_BEFORE);
    limit_ns = (2 * 96 * release_period + 4 * beats_before) * 2 * period_ns;
    fork
      wait (beats >= beats_before);
      #(limit_ns);
    join_any
    disable fork;
    if (beats < beats_before) fail($sformatf("%0d of %0d beats before the shift within %0.1f ns", beats, beats_before,
                                             limit_ns));

    // clk_dsp stopped low after its edge in clk_dsp cycle stop_cycle of clk_egr (cycle 0 starts with a
    // clk_egr edge), and clk_cfg after its next falling edge
    do @(negedge clk_dsp); while (!(since_sync >= 5 && (since_sync - 1) % 4 == stop_cycle));
    dsp_running = 1'b0;
    cfg_running = 1'b0;
    senders_on = 1'b0;
    watching = 1'b0;
    beats_on = 1'b0;
    beats_seen = beats;
    $display("clocks stopped at %0.3f ns in clk_dsp cycle %0d of clk_egr, beat %0d of block %0d next, %0d packets sent",
             $realtime, stop_cycle, beat_index, blocks, packets_sent);
    #10.0;
    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p] = 1'b0;
      ing_sop[p] = 1'b0;
    end

    // shift, one capture, shift again
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_start = $realtime;
    #10.0;
    scan_running = 1'b1;
    scan_cycles(first_shift);
    scan_en = 1'b0;
    scan_cycles(1);
    scan_en = 1'b1;
    scan_cycles(second_shift);
    scan_running = 1'b0;
    #10.0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $display("shift of %0d scan_clk cycles, capture, shift of %0d", first_shift, second_shift);
    $display("scan mode from %0.3f ns to %0.3f ns", scan_start, $realtime);
    #10.0;

    // clk_dsp and clk_cfg start again as every reset is asserted
    restart_time = $realtime;
    dsp_first_ns = restart_phase * period_ns;
    rst_dsp_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_egr_n = 1'b0;
    rst_cfg_n = 1'b0;
    restart_reset = 1'b1;
    reset_egr_edges = 0;
    dsp_running = 1'b1;
    cfg_running = 1'b1;
    fork
      begin
        #RESET_NS;
        rst_dsp_n = 1'b1;
        rst_lnk_n = 1'b1;
        rst_egr_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
      begin
        repeat (sync_delay) @(posedge clk_dsp);
        #(period_ns / 4.0) div_sync = 1'b1;
        sync_time = $realtime;
        @(posedge clk_dsp);
        #(period_ns / 4.0) div_sync = 1'b0;
      end
    join
    restart_reset = 1'b0;
    watching = 1'b1;
    $display("restart at %0.3f ns, first clk_dsp edge %0.3f ns later, div_sync after %0d cycles at %0.3f ns",
             restart_time, dsp_first_ns, sync_delay, sync_time);
    $display("restart resets released at %0.3f ns, egr_tvalid judged from clk_egr edge 3 of %0d", $realtime,
             reset_egr_edges);
    if (reset_egr_edges < 3) fail($sformatf("only %0d clk_egr edges in the reset", reset_egr_edges));

    // a whole block after the restart
    blocks = 0;
    start_traffic(SLOT_AFTER);
    limit_ns = (2 * 96 * release_period + 4 * BLOCK_BEATS) * 2 * period_ns;
    fork
      wait (blocks >= 1);
      #(limit_ns);
    join_any
    disable fork;
    if (blocks < 1) fail($sformatf("no whole block after the restart within %0.1f ns, %0d beats", limit_ns,
                                   beats - beats_seen));

    $display("egress: %0d beats before the stop, %0d blocks and %0d beats after the restart", beats_seen, blocks,
             beats - beats_seen);
    $display("checked with %0d errors, %0d unknown control outputs and %0d faults of egr_tvalid in the reset",
             error_count, unknown_count, valid_count);
    if (error_count == 0) begin
      $display("SHIFT RESTART CHECK PASS");
    end else begin
      $display("SHIFT RESTART CHECK FAIL");
    end
    $finish;
  end

endmodule
