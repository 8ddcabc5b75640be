module slot_mod12 (
  input  logic [31:0] slot,
  output logic [3:0]  mod12
);

  logic [15:0][1:0] digit;
  logic [7:0][1:0]  level1;
  logic [3:0][1:0]  level2;
  logic [1:0][1:0]  level3;
  logic [1:0]       mod3;

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // base-4 digits, each weighing 1 mod 3
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      digit[i] = (slot[2*i +: 2] == 2'd3) ? 2'd0 : slot[2*i +: 2];
    end
    for (int i = 0; i < 8; i++) begin
      level1[i] = add_mod3(digit[2*i], digit[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = add_mod3(level1[2*i], level1[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = add_mod3(level2[2*i], level2[2*i+1]);
    end
    mod3 = add_mod3(level3[0], level3[1]);
  end

  // residues mod 4 and mod 3 joined
  always_comb begin
    case ({slot[1:0], mod3})
      4'b00_00: mod12 = 4'd0;
      4'b00_01: mod12 = 4'd4;
      4'b00_10: mod12 = 4'd8;
      4'b01_00: mod12 = 4'd9;
      4'b01_01: mod12 = 4'd1;
      4'b01_10: mod12 = 4'd5;
      4'b10_00: mod12 = 4'd6;
      4'b10_01: mod12 = 4'd10;
      4'b10_10: mod12 = 4'd2;
      4'b11_00: mod12 = 4'd3;
      4'b11_01: mod12 = 4'd7;
      4'b11_10: mod12 = 4'd11;
      default: mod12 = 4'd0;
    endcase
  end

endmodule
