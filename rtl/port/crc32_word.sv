module crc32_word (
  input  logic [31:0]  crc_in,
  input  logic [255:0] data,
  output logic [31:0]  crc_out
);

  // reflected crc-32 over one word, bit 0 first
  // the serial update is folded at elaboration into one parity row per output bit, over the
  // state and the data, so that each output is a balanced xor tree and not a 256-step chain
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [31:0][287:0] parity_rows();
    logic [31:0][287:0] state;
    logic [287:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 288'(1) << i;
    end
    for (int b = 0; b < 256; b++) begin
      feedback = state[0] ^ (288'(1) << (32 + b));
      for (int i = 0; i < 31; i++) begin
        state[i] = state[i + 1] ^ (POLYNOMIAL[i] ? feedback : '0);
      end
      state[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][287:0] ROWS = parity_rows();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_out[i] = ^({data, crc_in} & ROWS[i]);
    end
  end

endmodule
