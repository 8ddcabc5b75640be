module spine_regs
  import sbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  output logic [31:0] spine_rdata,
  output logic        write_ctrl,
  output logic        write_apply,
  output logic        write_first,
  output logic        write_delay,
  output logic        write_period,
  output logic        write_error,
  output logic        clear_overrun,
  output logic [31:0] clear_late,
  output logic [4:0]  late_index,
  input  logic        run,
  input  logic        apply_pending,
  input  logic [31:0] rel_first,
  input  logic [15:0] rel_delay,
  input  logic [11:0] period_shadow,
  input  logic [1:0]  state,
  input  logic [31:0] rel_slot,
  input  logic [15:0] overrun_count,
  input  logic        period_error,
  input  logic [15:0] late_count
);

  localparam logic [31:0] ID = {28'h5bc0000, 4'(LANES)};

  logic        selected;
  logic        write;
  logic        late_range;
  logic [31:0] value;

  // decode
  assign selected   = reg_valid && reg_addr[15:8] == 8'h00;
  assign write      = selected && reg_we;
  assign late_range = reg_addr[7:5] == 3'b001;
  assign late_index = reg_addr[4:0];

  assign write_ctrl    = write && reg_addr[7:0] == 8'h01;
  assign write_apply   = write && reg_addr[7:0] == 8'h02;
  assign write_first   = write && reg_addr[7:0] == 8'h03;
  assign write_delay   = write && reg_addr[7:0] == 8'h04;
  assign write_period  = write && reg_addr[7:0] == 8'h05;
  assign clear_overrun = write && reg_addr[7:0] == 8'h08;
  assign write_error   = write && reg_addr[7:0] == 8'h09;

  for (genvar t = 0; t < 32; t++) begin : g_late
    assign clear_late[t] = write && late_range && late_index == 5'(t);
  end

  // read
  always_comb begin
    value = '0;
    case (reg_addr[7:0])
      8'h00: value = ID;
      8'h01: value = {31'd0, run};
      8'h02: value = {31'd0, apply_pending};
      8'h03: value = rel_first;
      8'h04: value = {16'd0, rel_delay};
      8'h05: value = {20'd0, period_shadow};
      8'h06: value = {30'd0, state};
      8'h07: value = rel_slot;
      8'h08: value = {16'd0, overrun_count};
      8'h09: value = {31'd0, period_error};
      default: value = late_range ? {16'd0, late_count} : '0;
    endcase
  end

  // held until the next access, which cannot start before this one is collected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_rdata <= '0;
    end else if (reg_valid) begin
      spine_rdata <= (selected && !reg_we) ? value : '0;
    end
  end

endmodule
