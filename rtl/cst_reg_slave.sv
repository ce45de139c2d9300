// AHB-Lite register slave

module cst_reg_slave
  import cst_pkg::*;
(
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        core_reset_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [7:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [3:0] LAST_INDEX = REG_ECC_INJECT[5:2];
  localparam logic [3:0] INDEX_RECONV_CTRL = REG_RECONV_CTRL[5:2];

  logic acknowledge_seen;

  cst_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Address phase
  logic       address_valid;
  logic       register_address;

  assign address_valid = hsel & htrans[1] & hready;
  assign register_address = (haddr[11:6] == 6'd0)
                          & ((haddr[5:2] <= LAST_INDEX) | (haddr[5:2] == INDEX_RECONV_CTRL));

  // Data phase of a register access: waiting to request, then waiting for the acknowledge
  logic       pending;
  logic       waiting;
  logic       error_first;
  logic       data_write;
  logic [3:0] data_index;
  logic       accept;
  logic       start;
  logic [1:0] settle;
  logic [7:0] write_data;

  // Take an address phase during the synchronizer's reset tail too: the master may start in the
  // first cycle after hresetn rises, and an idle data phase must not be stretched
  assign accept = address_valid & register_address & (~hreset_n | (~pending & ~waiting & ~error_first));

  // The master is reset at the pin and the slave only through its synchronizer. The write data is
  // therefore taken at the first data-phase edge, and the request waits until the synchronized
  // reset shows the edge after it, so a write whose master was reset before its data was taken
  // never starts, even when the synchronizer takes its extra edge on a fall close to that edge.
  assign start = pending & (settle == 2'd0) & core_reset_n & ~acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      pending <= accept;
      waiting <= 1'b0;
      error_first <= 1'b0;
      request <= 1'b0;
      hreadyout <= ~accept;
      hresp <= 1'b0;
      hrdata <= '0;
    end else if (pending || waiting) begin
      if (!core_reset_n) begin
        pending <= 1'b0;
        waiting <= 1'b0;
        request <= 1'b0;
        error_first <= 1'b1;
        hresp <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
        waiting <= 1'b1;
        request <= 1'b1;
      end else if (waiting && acknowledge_seen) begin
        waiting <= 1'b0;
        request <= 1'b0;
        hreadyout <= 1'b1;
        hrdata <= data_write ? 32'd0 : read_data;
      end
    end else if (error_first) begin
      error_first <= 1'b0;
      hreadyout <= 1'b1;
    end else begin
      hresp <= 1'b0;
      hrdata <= '0;
      if (accept) begin
        hreadyout <= 1'b0;
        if (!core_reset_n) begin
          error_first <= 1'b1;
          hresp <= 1'b1;
        end else begin
          pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      data_write <= hwrite;
      data_index <= haddr[5:2];
    end
  end

  // Count the edges from the address phase to the synchronized reset's view of the data phase
  always_ff @(posedge hclk) begin
    if (accept) begin
      settle <= 2'd3;
    end else if (!hreset_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // Take the write data at the first data-phase edge
  always_ff @(posedge hclk) begin
    if (settle == 2'd3) begin
      write_data <= hwdata[7:0];
    end
  end

  // Handshake payload, never reset and held until the acknowledge is seen low again
  always_ff @(posedge hclk) begin
    if (start) begin
      request_index <= data_index;
      request_write <= data_write;
      request_data <= write_data;
    end
  end

endmodule
