// Model of the 32x46 register file

module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [45:0] rdata_out;
  input [4:0] raddr_in;
  input ren_in;
  input [45:0] wdata_in;
  input [4:0] waddr_in;
  input wen_in;
  input [45:0] wmask_in;
  input rclk;
  input wclk;

  reg [45:0] memory [0:31];
  integer word;

  // write the bits under the mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (word = 0; word < 32; word = word + 1) begin
        memory[word] <= {46{1'bx}};
      end
    end
  end

  // read registered, unknown after a cycle without a read
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
