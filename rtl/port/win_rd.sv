module win_rd
  import sbc_pkg::*;
(
  input  logic                   clk_dsp,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   rel_start,
  input  logic [31:0]            rel_slot,

  input  logic [TILES-1:0][6:0]  offset,
  input  logic [TILES-1:0][1:0]  lag,
  input  logic [TILES-1:0]       enable,
  input  logic [TILES-1:0][7:0]  committed,
  input  logic [TILES-1:0][7:0]  tag,

  output logic [BANKS-1:0]       rd_ce,
  output logic [BANKS-1:0][7:0]  rd_addr,
  input  logic [BANKS-1:0][63:0] bank_rdata,

  output logic [TILES-1:0][63:0] sample,
  output logic [TILES-1:0]       rel_mask,
  output logic [TILES-1:0]       rel_late,
  output logic                   rel_beam,
  output logic [2:0]             rel_chblk,
  output logic                   lane_go,
  output logic                   lane_first,
  output logic                   lane_odd,

  output logic                   free_valid,
  output logic [3:0]             free_slot,
  output logic [TILES-1:0]       free_current
);

  // the last read is at step LANE_SLOTS + 2, and its position is freed one step later
  localparam logic [7:0] LAST_STEP = 8'(LANE_SLOTS + 3);

  logic                            busy;
  logic                            step_phase;
  logic [7:0]                      step;
  logic [1:0]                      start_d;
  logic [3:0]                      slot_low;
  logic [3:0]                      slot_previous;
  logic [3:0]                      slot_next;
  logic [3:0]                      release_mod12;
  logic [TILES-1:0]                held_previous;
  logic [TILES-1:0]                held_current;
  logic [TILES-1:0]                held_next;
  logic [TILES-1:0]                complete;

  logic [TILES-1:0][2:0]           read_start;
  logic [TILES-1:0]                due;
  logic [TILES-1:0][8:0]           read_base;
  logic [TILES-1:0][8:0]           read_index;
  logic [TILES-1:0][8:0]           next_index;
  logic [TILES-1:0][6:0]           read_count;
  logic [TILES-1:0][2:0]           read_select;
  logic [BANKS-1:0][TILES-1:0]     bank_hit;
  logic [BANKS-1:0]                request_ce;
  logic [BANKS-1:0][7:0]           request_addr;
  logic [TILES-1:0][63:0]          crossbar;
  logic [1:0]                      free_hold;

  // release steps
  // step t covers two clk_dsp cycles, and step_phase marks the first, which starts at an even edge
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step_phase <= 1'b0;
      step <= '0;
      start_d <= '0;
    end else begin
      start_d <= {start_d[0], rel_start};
      if (rel_start) begin
        busy <= 1'b1;
        step_phase <= 1'b1;
        step <= '0;
      end else if (step_phase && step == LAST_STEP) begin
        busy <= 1'b0;
        step_phase <= 1'b0;
      end else if (busy) begin
        step_phase <= !step_phase;
        step <= step + 8'(!step_phase);
      end
    end
  end

  // release context
  slot_mod12 u_slot_mod12 (
    .slot  (rel_slot),
    .mod12 (release_mod12)
  );

  always_ff @(posedge clk_dsp) begin
    if (rel_start) begin
      slot_low <= rel_slot[3:0];
      rel_beam <= release_mod12 >= 4'd6;
      rel_chblk <= (release_mod12 >= 4'd6) ? 3'(release_mod12 - 4'd6) : release_mod12[2:0];
    end
  end

  // mask
  // the window takes rel_start one clk_lnk cycle late, so its commits are sampled at the edge
  // after that, and a commit refused for this release is the first one left out
  assign slot_previous = slot_low - 4'd1;
  assign slot_next = slot_low + 4'd1;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      held_previous[t] = committed[t][slot_previous[2:0]] && tag[t][slot_previous[2:0]] == slot_previous[3];
      held_current[t] = committed[t][slot_low[2:0]] && tag[t][slot_low[2:0]] == slot_low[3];
      held_next[t] = committed[t][slot_next[2:0]] && tag[t][slot_next[2:0]] == slot_next[3];
      complete[t] = held_current[t];
      if (offset[t][6]) begin
        complete[t] = held_current[t] && held_previous[t];
      end else if (offset[t][5:0] != '0) begin
        complete[t] = held_current[t] && held_next[t];
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      rel_mask <= '0;
      rel_late <= '0;
    end else if (start_d[1]) begin
      rel_mask <= enable & complete;
      rel_late <= enable & ~complete;
    end
  end

  // read schedule
  // tile t reads lane slot j at step j + lag, and with two lanes a tile owns every other lane slot
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      read_start[t] = {1'b0, lag[t]} + ((TILES_PER_LANE == 2) ? 3'(t % 2) : 3'd0);
      read_base[t] = {slot_low[2:0] + {3{offset[t][6]}}, offset[t][5:0]};
      read_index[t] = (read_count[t] == '0) ? read_base[t] : next_index[t];
      due[t] = step_phase
            && !read_count[t][6]
            && step >= {5'd0, read_start[t]}
            && (TILES_PER_LANE == 1 || step[0] == read_start[t][0]);
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int t = 0; t < TILES; t++) begin
      if (rel_start) begin
        read_count[t] <= '0;
      end else if (due[t]) begin
        read_count[t] <= read_count[t] + 7'd1;
        next_index[t] <= read_index[t] + 9'd1;
        read_select[t] <= read_index[t][2:0];
      end
    end
  end

  // bank requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_addr[b] = '0;
      for (int t = 0; t < TILES; t++) begin
        bank_hit[b][t] = due[t] && read_index[t][2:0] == 3'(b);
        if (bank_hit[b][t]) begin
          request_addr[b] = {2'(t), read_index[t][8:3]};
        end
      end
      request_ce[b] = |bank_hit[b];
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      rd_ce <= '0;
    end else begin
      rd_ce <= request_ce;
    end
  end

  always_ff @(posedge clk_dsp) begin
    rd_addr <= request_addr;
  end

`ifndef SYNTHESIS
  // the check starts once the reset has been seen after power-up or a shift, since a random start
  // state or scan_clk on every clock means nothing
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_dsp) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_read_check
    assert property (@(posedge clk_dsp) disable iff (!rst_n || !reset_seen || scan_en) $onehot0(bank_hit[b]))
      else $error("bank %0d read by two tiles in one cycle", b);
  end
`endif

  // crossbar and re-alignment to the lag of 3
  // the read data of lag l enters stage l, so every tile leaves stage 3 at the same step
  for (genvar t = 0; t < TILES; t++) begin : g_line
    logic             line_gclk;
    logic [3:0][63:0] line;

    assign crossbar[t] = bank_rdata[read_select[t]];

    clk_gate u_line_gate (
      .clk         (clk_dsp),
      .enable      (step_phase),
      .test_enable (scan_en),
      .gclk        (line_gclk)
    );

    always_ff @(posedge line_gclk) begin
      line[0] <= crossbar[t];
      for (int i = 1; i < 4; i++) begin
        if (i <= t && lag[t] == 2'(i)) begin
          line[i] <= crossbar[t];
        end else begin
          line[i] <= line[i-1];
        end
      end
    end

    assign sample[t] = line[3];
  end

  // lane slot j is handed to the lanes at step j + 2
  assign lane_go = step_phase && step >= 8'd2 && step <= 8'(LANE_SLOTS + 1);
  assign lane_first = step < 8'(2 + TILES_PER_LANE);
  assign lane_odd = step[0];

  // positions to free once the reads are done
  // the request spans the clk_lnk edge between its two cycles, so it is taken exactly once
  // whichever side of that edge the clk_lnk logic samples, which zero-delay simulation leaves open
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      free_hold <= '0;
    end else begin
      free_hold <= {free_hold[0], step_phase && step == LAST_STEP};
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (step_phase && step == LAST_STEP) begin
      free_slot <= slot_low;
      for (int t = 0; t < TILES; t++) begin
        free_current[t] <= !offset[t][6];
      end
    end
  end

  assign free_valid = |free_hold;

endmodule
