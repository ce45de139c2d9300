// Queue word SEC-DED encoder

module cst_secded48_enc (
  input  logic [47:0] data,
  output logic [54:0] codeword
);

  // Hsiao (55,48) code, columns of weight 3 then weight 5 in ascending order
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

  // Form the check bits
  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 48; i++) begin
      if (data[i]) begin
        check = check ^ COLUMNS[i];
      end
    end
  end

  assign codeword = {check, data};

endmodule
