// Response receive FIFO

module cst_rsp_fifo
  import cst_pkg::*;
#(
  parameter int WIDTH = 95
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(RSP_CREDITS);

  // Pointers carry a wrap bit, so that full and empty differ
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head_valid = (write_pointer != read_pointer);

  // Entries, each on its own gated clock
  logic [RSP_CREDITS-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < RSP_CREDITS; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    cst_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e)),
      .scan_en   (scan_en),
      .reset     (~rst_n),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  assign head_data = entry[read_pointer[POINTER_BITS-1:0]];

endmodule
