// Queue word SEC-DED decoder

module cst_secded48_dec (
  input  logic [54:0] codeword,
  output logic [47:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic int weight_of(int value);
    weight_of = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      weight_of += (value >> bit_index) & 1;
    end
  endfunction

  function automatic logic [47:0][6:0] columns();
    int count;
    count = 0;
    columns = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 128; value++) begin
        if (weight_of(value) == weight && count < 48) begin
          columns[count] = 7'(value);
          count++;
        end
      end
    end
  endfunction

  localparam logic [47:0][6:0] COLUMNS = columns();

  // Compute the syndrome
  logic [6:0] syndrome;

  always_comb begin
    syndrome = codeword[54:48];
    for (int i = 0; i < 48; i++) begin
      if (codeword[i]) begin
        syndrome = syndrome ^ COLUMNS[i];
      end
    end
  end

  // Flip the data bit whose column matches
  logic [47:0] flip;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      flip[i] = (syndrome == COLUMNS[i]);
    end
  end

  // Classify by syndrome weight: every column is odd, so odd is a single error and even a double.
  // The weight's parity is the parity of the whole codeword, which is one level shallower.
  logic odd;

  assign odd = ^codeword;
  assign corrected = odd;
  assign uncorrectable = (syndrome != '0) & ~odd;

  // An even syndrome matches no column, so an uncorrectable word passes as read
  assign data = codeword[47:0] ^ flip;

endmodule
