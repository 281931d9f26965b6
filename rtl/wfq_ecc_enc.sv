// (64,57) extended Hamming encoder, check bits at the power-of-two positions.
// The code is the one chosen in "Kodér a dekodér samoopravného kódu pro programovatelné paměti
// typu ROM", section 3.4.
module wfq_ecc_enc (
  input  logic [56:0] data,
  output logic [63:0] code
);

  logic [63:0] spread;
  logic [5:0]  check;

  // data at the remaining positions, data bit 0 at position 3
  always_comb begin
    spread = '0;
    spread[3] = data[0];
    spread[7:5] = data[3:1];
    spread[15:9] = data[10:4];
    spread[31:17] = data[25:11];
    spread[63:33] = data[56:26];
  end

  // check bit k covers the positions with bit k set
  always_comb begin
    check = '0;
    for (int position = 1; position < 64; position++) begin
      check = check ^ ({6{spread[position]}} & 6'(position));
    end
  end

  // check bits and overall parity
  always_comb begin
    code = spread;
    code[1] = check[0];
    code[2] = check[1];
    code[4] = check[2];
    code[8] = check[3];
    code[16] = check[4];
    code[32] = check[5];
    code[0] = ^code[63:1];
  end

endmodule
