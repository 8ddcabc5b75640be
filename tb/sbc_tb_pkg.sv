package sbc_tb_pkg;

  localparam int unsigned BOGUS_KEY = 32'hA5A5_A5A5;

  // loop bounds held in variables, so that the simulator compiles the loops instead of unrolling them
  int four = 4;
  int eight = 8;
  int sixteen = 16;
  int thirty_two = 32;
  logic [31:0] crc_table [256];

  typedef struct {
    longint start;
    int unsigned slot;
    int data_tile;
    int header_tile;
    int flags;
    int words;
  } packet_t;

  // packet flags
  localparam int BOGUS = 1;
  localparam int BAD_CRC = 2;
  localparam int WRONG_BEAM = 4;
  localparam int STRAY = 8;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] sample_word(input logic [31:0] seed, input int tile, input longint ssn, input int pol);
    logic [31:0] h;
    h = mix32(seed ^ 32'((tile << 1) | pol));
    h = mix32(h ^ ssn[31:0]);
    h = mix32(h ^ {26'd0, ssn[37:32]});
    return h;
  endfunction

  function automatic logic [15:0] scaled(input logic [15:0] value, input int shift);
    return 16'($signed(value) >>> shift);
  endfunction

  function automatic logic [63:0] tile_sample(input logic [31:0] seed, input int shift, input int tile, input longint ssn);
    logic [31:0] x;
    logic [31:0] y;
    x = sample_word(seed, tile, ssn, 0);
    y = sample_word(seed, tile, ssn, 1);
    return {scaled(y[31:16], shift), scaled(y[15:0], shift), scaled(x[31:16], shift), scaled(x[15:0], shift)};
  endfunction

  function automatic logic [255:0] payload_word(input logic [31:0] seed, input int shift, input int tile,
                                                input int unsigned slot, input int index);
    logic [255:0] word;
    longint ssn;
    for (int k = 0; k < four; k++) begin
      ssn = 64 * longint'(slot) + 4 * index + k;
      word[64*k +: 64] = tile_sample(seed, shift, tile, ssn);
    end
    return word;
  endfunction

  // reflected CRC-32 of IEEE 802.3, one byte at a time from bits 7:0
  function automatic void fill_crc_table();
    logic [31:0] c;
    for (int value = 0; value < 256; value++) begin
      c = 32'(value);
      for (int bit_index = 0; bit_index < eight; bit_index++) begin
        c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
      end
      crc_table[value] = c;
    end
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [255:0] word);
    logic [31:0] c;
    c = crc;
    for (int b = 0; b < thirty_two; b++) begin
      c = crc_table[c[7:0] ^ word[8*b +: 8]] ^ (c >> 8);
    end
    return c;
  endfunction

endpackage
