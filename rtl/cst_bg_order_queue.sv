// Operation order queue

module cst_bg_order_queue #(
  parameter int ENTRY_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // push in operation order
  input  logic                  push,
  input  logic                  push_return,
  input  logic [2:0]            push_kind,
  input  logic [2:0]            push_cause,
  input  logic [1:0]            push_slot,
  input  logic [1:0]            push_port,
  input  logic                  push_hold,
  input  logic [31:0]           push_mask,
  input  logic [31:0]           push_pc,
  output logic [ENTRY_BITS-1:0] write_index,
  output logic [ENTRY_BITS:0]   count,

  // uncorrectable lanes of a RETURN's quad
  input  logic                  mark_valid,
  input  logic [ENTRY_BITS-1:0] mark_entry,
  input  logic [2:0]            mark_quad,
  input  logic [3:0]            mark_lanes,

  // head
  output logic                  head_valid,
  output logic                  head_return,
  output logic [2:0]            head_kind,
  output logic [2:0]            head_cause,
  output logic [1:0]            head_slot,
  output logic [1:0]            head_port,
  output logic                  head_hold,
  output logic [31:0]           head_mask,
  output logic [31:0]           head_pc,
  input  logic                  pop
);

  localparam int ORDER_DEPTH = 1 << ENTRY_BITS;

  logic [ORDER_DEPTH-1:0]        entry_return;
  logic [ORDER_DEPTH-1:0][2:0]   entry_kind;
  logic [ORDER_DEPTH-1:0][2:0]   entry_cause;
  logic [ORDER_DEPTH-1:0][1:0]   entry_slot;
  logic [ORDER_DEPTH-1:0][1:0]   entry_port;
  logic [ORDER_DEPTH-1:0]        entry_hold;
  logic [ORDER_DEPTH-1:0][31:0]  entry_mask;
  logic [ORDER_DEPTH-1:0][31:0]  entry_pc;
  logic [ENTRY_BITS-1:0]         read_index;

  // write and mark entries
  for (genvar entry = 0; entry < ORDER_DEPTH; entry++) begin : g_entry
    logic        write;
    logic        mark;
    logic        write_clk;
    logic        pc_clk;
    logic        held_return;
    logic [2:0]  held_kind;
    logic [2:0]  held_cause;
    logic [1:0]  held_slot;
    logic [1:0]  held_port;
    logic        held_hold;
    logic [31:0] held_mask;
    logic [31:0] held_pc;
    logic [31:0] mark_bits;

    assign write = push & (write_index == ENTRY_BITS'(entry));
    assign mark = mark_valid & (mark_entry == ENTRY_BITS'(entry));
    assign mark_bits = {28'd0, mark_lanes} << (4 * mark_quad);

    cst_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      held_return <= push_return;
      held_kind <= push_kind;
      held_cause <= push_cause;
      held_slot <= push_slot;
      held_port <= push_port;
      held_hold <= push_hold;
      held_mask <= push_mask;
    end

    cst_clock_gate u_pc_gate (
      .clk       (clk),
      .enable    (write | mark),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (pc_clk)
    );

    always_ff @(posedge pc_clk) begin
      held_pc <= write ? push_pc : (held_pc | mark_bits);
    end

    assign entry_return[entry] = held_return;
    assign entry_kind[entry] = held_kind;
    assign entry_cause[entry] = held_cause;
    assign entry_slot[entry] = held_slot;
    assign entry_port[entry] = held_port;
    assign entry_hold[entry] = held_hold;
    assign entry_mask[entry] = held_mask;
    assign entry_pc[entry] = held_pc;
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{ENTRY_BITS{1'b0}}, push} - {{ENTRY_BITS{1'b0}}, pop};
    end
  end

  assign head_valid = (count != '0);
  assign head_return = entry_return[read_index];
  assign head_kind = entry_kind[read_index];
  assign head_cause = entry_cause[read_index];
  assign head_slot = entry_slot[read_index];
  assign head_port = entry_port[read_index];
  assign head_hold = entry_hold[read_index];
  assign head_mask = entry_mask[read_index];
  assign head_pc = entry_pc[read_index];

endmodule
