module win_wr
  import sbc_pkg::*;
(
  input  logic                   clk_lnk,
  input  logic                   clk_dsp,
  input  logic                   clear,
  input  logic                   scan_en,

  input  logic                   wr_valid,
  input  logic                   wr_upper,
  input  logic [7:0]             wr_row,
  input  logic [255:0]           wr_data,

  input  logic [BANKS-1:0]       rd_ce,
  input  logic [BANKS-1:0][7:0]  rd_addr,

  output logic                   first_half,
  output logic [BANKS-1:0]       bank_ce,
  output logic [BANKS-1:0]       bank_we,
  output logic [BANKS-1:0][7:0]  bank_addr,
  output logic [BANKS-1:0][63:0] bank_wdata
);

  logic [BANKS-1:0] write_bank;
  logic [7:0]       write_row;
  logic [255:0]     write_data;
  logic             data_gclk;
  logic             lnk_toggle;
  logic             toggle_seen;
  logic             toggle_seen_d;
  logic [BANKS-1:0] bank_half;
  logic [BANKS-1:0] write_now;

  // write request, launched on clk_lnk
  always_ff @(posedge clk_lnk) begin
    if (clear) begin
      write_bank <= '0;
    end else begin
      write_bank <= {{4{wr_valid && wr_upper}}, {4{wr_valid && !wr_upper}}};
    end
  end

  always_ff @(posedge clk_lnk) begin
    write_row <= wr_row;
  end

  clk_gate u_data_gate (
    .clk         (clk_lnk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    write_data <= wr_data;
  end

  // clk_lnk phase seen from clk_dsp
  // first_half is 1 in the clk_dsp cycle that starts with a clk_lnk edge, and it stays 0 while
  // the clk_lnk logic is held in reset
  always_ff @(posedge clk_lnk) begin
    if (clear) begin
      lnk_toggle <= 1'b0;
    end else begin
      lnk_toggle <= !lnk_toggle;
    end
  end

  always_ff @(posedge clk_dsp) begin
    toggle_seen <= lnk_toggle;
    toggle_seen_d <= toggle_seen;
    first_half <= toggle_seen ^ toggle_seen_d;
  end

  // one copy for each bank keeps its select at two gates with no buffer tree behind them
  always_ff @(posedge clk_dsp) begin
    bank_half <= {BANKS{toggle_seen ^ toggle_seen_d}};
  end

  // bank select
  // a write is captured at the odd clk_dsp edge, two gates from the clk_lnk registers, and reads
  // own the even edges
  assign write_now = write_bank & bank_half;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = rd_ce[b] || write_now[b];
      bank_we[b] = write_now[b];
      bank_addr[b] = write_now[b] ? write_row : rd_addr[b];
      bank_wdata[b] = write_data[64 * (b % 4) +: 64];
    end
  end

endmodule
