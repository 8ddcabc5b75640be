module late_cnt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        release_first,
  input  logic [31:0] late,
  input  logic [31:0] clear,
  input  logic [4:0]  read_index,
  output logic [15:0] read_count
);

  logic [15:0] count [32];

  for (genvar t = 0; t < 32; t++) begin : g_tile
    logic        step;
    logic        gclk;
    logic [15:0] value;

    assign step = clear[t] || !rst_n || (release_first && late[t] && value != 16'hffff);

    clk_gate u_gate (
      .clk         (clk),
      .enable      (step),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // a clear wins over an increment in the same cycle
    always_ff @(posedge gclk) begin
      if (!rst_n || clear[t]) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count[t] = value;
  end

  assign read_count = count[read_index];

endmodule
