// Per-lane stack pointers

module cst_bg_stack_pointers (
  input  logic             clk,
  input  logic             reset,

  // pointers of one slot
  input  logic [1:0]       read_slot,
  output logic [31:0][3:0] read_pointers,

  // CLAIM empties a slot
  input  logic             clear_enable,
  input  logic [1:0]       clear_slot,

  // CALL pushes the lanes of one quad that are within the depth limit and not full
  input  logic             push_enable,
  input  logic [1:0]       push_slot,
  input  logic [2:0]       push_quad,
  input  logic [3:0]       push_lanes,

  // RETURN pops every lane at once
  input  logic             pop_enable,
  input  logic [1:0]       pop_slot,
  input  logic [31:0]      pop_lanes
);

  logic [3:0][31:0][3:0] pointer;

  assign read_pointers = pointer[read_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int lane = 0; lane < 32; lane++) begin
          if (clear_enable && clear_slot == 2'(slot)) begin
            pointer[slot][lane] <= 4'd0;
          end else if (push_enable && push_slot == 2'(slot) && push_quad == 3'(lane / 4) && push_lanes[lane % 4] && !pointer[slot][lane][3]) begin
            pointer[slot][lane] <= pointer[slot][lane] + 4'd1;
          end else if (pop_enable && pop_slot == 2'(slot) && pop_lanes[lane]) begin
            pointer[slot][lane] <= pointer[slot][lane] - 4'd1;
          end
        end
      end
    end
  end

endmodule
