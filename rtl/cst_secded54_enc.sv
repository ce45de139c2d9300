// Frame SEC-DED encoder

module cst_secded54_enc (
  input  logic [53:0] data,
  output logic [61:0] codeword
);

  // Each data bit lies in exactly three check rows and no two columns are equal, so a single
  // error gives an odd syndrome that names its bit and a double error an even one.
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

  logic [7:0] check;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROWS[row]);
    end
  end

  assign codeword = {check, data};

endmodule
