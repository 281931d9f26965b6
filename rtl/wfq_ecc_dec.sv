// (64,57) extended Hamming decoder, single error corrected, double error flagged.
module wfq_ecc_dec (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        err_corr,
  output logic        err_uncorr
);

  logic [5:0]  syndrome;
  logic        parity;
  logic [63:0] flip;
  logic [63:0] corrected;

  // syndrome is the XOR of the positions that hold a one
  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 64; position++) begin
      syndrome = syndrome ^ ({6{code[position]}} & 6'(position));
    end
  end

  assign parity = ^code;

  // An odd word has one error at the syndrome's position, and a syndrome of 0 points at the
  // overall parity bit. An even word with a syndrome has two errors and is passed through.
  assign flip = parity ? (64'd1 << syndrome) : 64'd0;
  assign corrected = code ^ flip;

  assign err_corr = parity;
  assign err_uncorr = !parity && (syndrome != 6'd0);

  // data positions
  assign data = {corrected[63:33], corrected[31:17], corrected[15:9], corrected[7:5], corrected[3]};

endmodule
