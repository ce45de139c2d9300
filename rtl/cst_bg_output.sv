// Bank group output sequencer

module cst_bg_output
  import cst_pkg::*;
#(
  parameter int INDEX_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // descriptors in operation order
  input  logic                  desc_valid,
  input  logic [1:0]            desc_port,
  input  logic [95:0]           desc,
  output logic [INDEX_BITS:0]   fifo_count,

  // response credits returned by the strips, registered at the pins
  input  logic [1:0]            credit_return,

  // output registers
  output logic                  rsp_valid,
  output logic [1:0]            rsp_port,
  output logic [95:0]           rsp_desc,
  output logic                  release_done,
  output logic [1:0]            release_slot
);

  localparam int OUTPUT_DEPTH = 1 << INDEX_BITS;

  logic [OUTPUT_DEPTH-1:0][1:0]  fifo_port;
  logic [OUTPUT_DEPTH-1:0][95:0] fifo_desc;
  logic [INDEX_BITS-1:0]         read_index;
  logic [INDEX_BITS-1:0]         write_index;

  logic            output_clk;
  logic [1:0][2:0] side_credits;
  logic [1:0]      credit_available;
  logic            head_valid;
  logic [1:0]      head_port;
  logic [95:0]     head_desc;
  logic            head_side;
  logic            send;
  logic            push;
  logic            pop;

  // take the FIFO head, or the descriptor register while the FIFO is empty
  assign head_valid = (fifo_count != '0) | desc_valid;
  assign head_port = (fifo_count != '0) ? fifo_port[read_index] : desc_port;
  assign head_desc = (fifo_count != '0) ? fifo_desc[read_index] : desc;
  assign head_side = head_port[1];

  // send only with a credit for the port's side
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      credit_available[side] = (side_credits[side] != 3'd0) | credit_return[side];
    end
  end

  assign send = head_valid & credit_available[head_side];
  assign pop = send & (fifo_count != '0);
  assign push = desc_valid & ~(send & (fifo_count == '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      side_credits <= {3'(RSP_CREDITS), 3'(RSP_CREDITS)};
    end else begin
      for (int side = 0; side < 2; side++) begin
        side_credits[side] <= side_credits[side] + {2'b00, credit_return[side]} - {2'b00, send & (head_side == 1'(side))};
      end
    end
  end

  // descriptor FIFO
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      fifo_count <= fifo_count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  held_port;
    logic [95:0] held_desc;

    cst_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_index == INDEX_BITS'(entry))),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_port <= desc_port;
      held_desc <= desc;
    end

    assign fifo_port[entry] = held_port;
    assign fifo_desc[entry] = held_desc;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      release_done <= 1'b0;
    end else begin
      rsp_valid <= send;
      release_done <= send & (head_desc[DESC_KIND +: 3] == KIND_RELEASED);
    end
  end

  cst_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      rsp_port <= '0;
      rsp_desc <= '0;
      release_slot <= '0;
    end else begin
      rsp_port <= head_port;
      rsp_desc <= head_desc;
      release_slot <= head_desc[DESC_SLOT + 2 +: 2];
    end
  end

endmodule
