// Frame SEC-DED decoder

module cst_secded54_dec (
  input  logic [61:0] codeword,
  output logic [53:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same check rows as the encoder
  localparam logic [7:0][53:0] ROWS = {
    54'h3b5a46910d2210,
    54'h36b525488a9108,
    54'h2d8c9324464884,
    54'h1c6388e221c442,
    54'h03e0781e103c21,
    54'h001ff801f003e0,
    54'h000007fff0001f,
    54'h000000000fffff
  };

  logic [7:0]  syndrome;
  logic [53:0] flip;
  logic [3:0]  weight;
  logic        single;

  // form the syndrome
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = codeword[54 + row] ^ (^(codeword[53:0] & ROWS[row]));
    end
  end

  // locate a single data bit error
  always_comb begin
    for (int bit_index = 0; bit_index < 54; bit_index++) begin
      logic [7:0] column;
      for (int row = 0; row < 8; row++) begin
        column[row] = ROWS[row][bit_index];
      end
      flip[bit_index] = (syndrome == column);
    end
  end

  // classify by weight: one for a check bit, three for a data bit, but for the two unused columns
  always_comb begin
    weight = '0;
    for (int row = 0; row < 8; row++) begin
      weight = weight + {3'd0, syndrome[row]};
    end
  end

  assign single = (weight == 4'd1) | ((weight == 4'd3) & (syndrome != 8'h07) & (syndrome != 8'h38));

  assign data = codeword[53:0] ^ flip;
  assign corrected = single;
  assign uncorrectable = (|syndrome) & ~single;

endmodule
