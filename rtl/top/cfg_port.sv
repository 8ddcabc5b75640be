module cfg_port (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             dsp_clk,
  input  logic             dsp_rst_n,
  input  logic             scan_en,
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [15:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  output logic             reg_valid,
  output logic             reg_we,
  output logic [15:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  output logic [1:0]       reg_residue,
  input  logic [7:0][31:0] port_rdata,
  input  logic [31:0]      spine_rdata
);

  logic             request;
  logic             capture_clk;
  logic             held_we;
  logic [15:0]      held_addr;
  logic [31:0]      held_wdata;
  logic [1:0]       held_residue;
  logic             request_seen;
  logic             ack_dsp;
  logic             ack_seen;
  logic             ack_q;
  logic [31:0]      rdata_q;
  logic             wait_1;
  logic             wait_2;
  logic             wait_3;
  logic             start;
  logic             bus_clk;
  logic             hold_clk;
  logic [7:0][31:0] port_q;
  logic [31:0]      port_any;
  logic [31:0]      read_hold;

  // remainder by 3, as a sum of base-4 digits
  function automatic logic [1:0] mod3 (input logic [27:0] value);
    logic [5:0] sum;
    sum = '0;
    for (int i = 0; i < 28; i += 2) begin
      sum = sum + 6'(value[i +: 2]);
    end
    return 2'(sum % 6'd3);
  endfunction

  // cfg side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      request <= cfg_req;
      ack_q   <= ack_seen;
      rdata_q <= ack_seen ? read_hold : '0;
    end
  end

  sync_2ff u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_dsp),
    .q   (ack_seen)
  );

  // the access is held on clk_cfg from the request's first cycle until it is acknowledged
  clk_gate u_capture_gate (
    .clk         (cfg_clk),
    .enable      (cfg_req && !request),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // the remainder by 3 of bits 31:5 is taken on clk_cfg while the data wait for the handshake,
  // so that the release sequencer needs no one-cycle clk_dsp path through it from reg_wdata
  always_ff @(posedge capture_clk) begin
    held_we      <= cfg_we;
    held_addr    <= cfg_addr;
    held_wdata   <= cfg_wdata;
    held_residue <= mod3({1'b0, cfg_wdata[31:5]});
  end

  assign cfg_ack   = ack_q && cfg_rst_n;
  assign cfg_rdata = cfg_ack ? rdata_q : '0;

  // dsp side
  sync_2ff u_request_sync (
    .clk (dsp_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign start = request_seen && !ack_dsp && !reg_valid && !wait_1 && !wait_2 && !wait_3;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      reg_valid <= 1'b0;
      wait_1    <= 1'b0;
      wait_2    <= 1'b0;
      wait_3    <= 1'b0;
      ack_dsp   <= 1'b0;
    end else begin
      reg_valid <= start;
      wait_1    <= reg_valid;
      wait_2    <= wait_1;
      wait_3    <= wait_2;

      if (wait_3) begin
        ack_dsp <= 1'b1;
      end else if (!request_seen) begin
        ack_dsp <= 1'b0;
      end
    end
  end

  clk_gate u_bus_gate (
    .clk         (dsp_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    reg_we      <= held_we;
    reg_addr    <= held_addr;
    reg_wdata   <= held_wdata;
    reg_residue <= held_residue;
  end

  // read data, a fixed three cycles after reg_valid
  always_ff @(posedge dsp_clk) begin
    port_q <= port_rdata;
  end

  always_comb begin
    port_any = '0;
    for (int p = 0; p < 8; p++) begin
      port_any = port_any | port_q[p];
    end
  end

  clk_gate u_hold_gate (
    .clk         (dsp_clk),
    .enable      (wait_3),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= port_any | spine_rdata;
  end

endmodule
