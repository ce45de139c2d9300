// Model of the 256x64 single-port SRAM

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    // read
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end
    // write, overwriting the whole word
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end
    // no access
    else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end
    // unknown enable or address may have written any word
    else begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
