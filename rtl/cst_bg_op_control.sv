// Bank group operation control

module cst_bg_op_control
  import cst_pkg::*;
#(
  parameter int ENTRY_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // partition input register
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic [1:0]            in_opcode,
  input  logic                  in_hold,
  input  logic [1:0]            in_slot,
  input  logic [31:0]           in_mask,
  input  logic [1:0]            in_port,
  input  logic [7:0]            in_limit,
  input  logic [2:0]            in_refuse,
  input  logic [215:0]          in_beat,
  input  logic [1:0]            inject_type,

  // stack pointers
  output logic [1:0]            pointer_read_slot,
  input  logic [31:0][3:0]      pointer_read,
  output logic                  pointer_clear,
  output logic [1:0]            pointer_clear_slot,
  output logic                  pointer_push,
  output logic [1:0]            pointer_push_slot,
  output logic [2:0]            pointer_push_quad,
  output logic [3:0]            pointer_push_lanes,
  output logic                  pointer_pop,
  output logic [1:0]            pointer_pop_slot,
  output logic [31:0]           pointer_pop_lanes,

  // frame buffer of the RETURN being read
  output logic                  return_start,
  output logic                  return_buffer,
  input  logic                  fill_ready,

  // operation order queue
  input  logic [ENTRY_BITS:0]   order_count,
  input  logic [ENTRY_BITS-1:0] order_write_index,
  output logic                  order_push,
  output logic                  order_return,
  output logic [2:0]            order_kind,
  output logic [2:0]            order_cause,
  output logic [1:0]            order_slot,
  output logic [1:0]            order_port,
  output logic                  order_hold,
  output logic [31:0]           order_mask,
  output logic [31:0]           order_pc,

  // bank access
  output logic                  access_valid,
  output logic                  access_write,
  output logic [3:0]            access_enable,
  output logic [31:0]           access_address,
  output logic [215:0]          access_frames,
  output logic [7:0]            access_flip,
  output logic [2:0]            access_quad,
  output logic                  access_buffer,
  output logic [ENTRY_BITS-1:0] access_entry,

  // operation credit and injection, registered at the pins
  output logic                  credit,
  output logic                  inject_done
);

  localparam int ORDER_DEPTH = 1 << ENTRY_BITS;

  logic call_clk;
  logic failed_clk;
  logic read_clk;
  logic order_clk;

  logic header;
  logic refused;
  logic is_claim;
  logic is_release;
  logic is_call;
  logic is_return;
  logic beat;

  logic       call_active;
  logic [2:0] call_quad_count;
  logic [1:0] call_slot_held;
  logic [1:0] call_port_held;
  logic [7:0] call_limit_held;
  logic [31:0] call_mask_held;
  logic        call_inject_held;
  logic [31:0] call_full_held;
  logic [31:0] call_over_held;

  logic        call_now;
  logic [1:0]  call_slot;
  logic [2:0]  call_quad;
  logic [7:0]  call_limit;
  logic [31:0] call_mask;
  logic        call_inject;
  logic [3:0][3:0] quad_pointer;
  logic [3:0]  lane_active;
  logic [3:0]  lane_full;
  logic [3:0]  lane_over;
  logic [3:0]  lane_push;
  logic [3:0]  lane_within;
  logic [3:0]  lane_first_push;
  logic [31:0] call_full_total;
  logic [31:0] call_over_total;
  logic        call_last;
  logic        call_error;

  logic        inject_armed;
  logic        inject_blocked;
  logic        inject_now;
  logic [1:0]  inject_pattern;

  logic [31:0]           return_popped;
  logic [31:0]           return_empty;
  logic [31:0][2:0]      return_level;
  logic [ENTRY_BITS-1:0] return_entry;
  logic                  next_buffer;

  logic                  read_active;
  logic [2:0]            read_quad;
  logic [1:0]            read_slot;
  logic [31:0][2:0]      read_level;
  logic [31:0]           read_popped;
  logic                  read_buffer;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  read_issue;

  logic                credit_owed;
  logic                credit_owed_now;
  logic                bank_ready;
  logic [ENTRY_BITS:0] reserved;
  logic                reserve_release;
  logic                order_room;

  // decode the flit
  assign header = in_valid & in_first;
  assign refused = header & (in_refuse != CAUSE_NONE);
  assign is_claim = header & ~refused & (in_opcode == OP_CLAIM);
  assign is_release = header & ~refused & (in_opcode == OP_RELEASE);
  assign is_call = header & ~refused & (in_opcode == OP_CALL);
  assign is_return = header & ~refused & (in_opcode == OP_RETURN);
  assign beat = in_valid & ~in_first & call_active;

  // read the pointers of the flit's slot
  assign pointer_read_slot = in_first ? in_slot : call_slot_held;

  // select the CALL fields for this beat
  assign call_now = is_call | beat;
  assign call_slot = is_call ? in_slot : call_slot_held;
  assign call_quad = is_call ? 3'd0 : call_quad_count;
  assign call_limit = is_call ? in_limit : call_limit_held;
  assign call_mask = is_call ? in_mask : call_mask_held;
  assign call_inject = is_call ? inject_armed : call_inject_held;
  assign call_last = beat & (call_quad_count == 3'd7);

  // check each lane of the quad
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      quad_pointer[bank] = pointer_read[4 * call_quad + bank];
      lane_active[bank] = call_now & call_mask[4 * call_quad + bank];
      lane_full[bank] = lane_active[bank] & quad_pointer[bank][3];
      lane_over[bank] = lane_active[bank] & ~quad_pointer[bank][3] & (in_beat[54 * bank + FRAME_DEPTH +: 8] > call_limit);
      lane_within[bank] = lane_active[bank] & (in_beat[54 * bank + FRAME_DEPTH +: 8] <= call_limit);
      lane_push[bank] = lane_within[bank] & ~quad_pointer[bank][3];
    end
  end

  // pick the lowest pushed lane for an injection
  always_comb begin
    lane_first_push = 4'b0000;
    for (int bank = 3; bank >= 0; bank--) begin
      if (lane_push[bank]) begin
        lane_first_push = 4'b0001 << bank;
      end
    end
  end

  assign inject_armed = ((inject_type == INJECT_SINGLE) | (inject_type == INJECT_DOUBLE)) & ~inject_blocked;
  assign inject_now = call_now & call_inject & (|lane_push);
  assign inject_pattern = (inject_type == INJECT_DOUBLE) ? 2'b11 : 2'b01;
  assign inject_done = inject_now;

  // collect the lanes that failed to push
  // Decode the quad in a loop rather than write a part-select at a variable offset, which
  // reaches the mutant bench as a negative-offset select that Verilator reads wrongly.
  always_comb begin
    call_full_total = call_full_held;
    call_over_total = call_over_held;
    for (int quad = 0; quad < 8; quad++) begin
      if (call_quad == 3'(quad)) begin
        call_full_total[4 * quad +: 4] = lane_full;
        call_over_total[4 * quad +: 4] = lane_over;
      end
    end
  end

  assign call_error = (|call_full_total) | (|call_over_total);

  // hold the CALL across its beats
  always_ff @(posedge clk) begin
    if (reset) begin
      call_active <= 1'b0;
      call_quad_count <= 3'd0;
      call_inject_held <= 1'b0;
    end else if (is_call) begin
      call_active <= 1'b1;
      call_quad_count <= 3'd1;
      call_inject_held <= call_inject & ~inject_now;
    end else if (beat) begin
      call_active <= ~call_last;
      call_quad_count <= call_quad_count + 3'd1;
      call_inject_held <= call_inject_held & ~inject_now;
    end
  end

  cst_clock_gate u_call_gate (
    .clk       (clk),
    .enable    (is_call),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (call_clk)
  );

  always_ff @(posedge call_clk) begin
    call_slot_held <= in_slot;
    call_port_held <= in_port;
    call_limit_held <= in_limit;
    call_mask_held <= in_mask;
  end

  cst_clock_gate u_failed_gate (
    .clk       (clk),
    .enable    (call_now),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (failed_clk)
  );

  always_ff @(posedge failed_clk) begin
    call_full_held <= is_call ? {28'd0, lane_full} : call_full_total;
    call_over_held <= is_call ? {28'd0, lane_over} : call_over_total;
  end

  // block a second injection until the armed type reads back as none
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_blocked <= 1'b0;
    end else if (inject_now) begin
      inject_blocked <= 1'b1;
    end else if (inject_type == INJECT_NONE) begin
      inject_blocked <= 1'b0;
    end
  end

  // pop every active lane with a frame
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      return_popped[lane] = in_mask[lane] & (pointer_read[lane] != 4'd0);
      return_empty[lane] = in_mask[lane] & (pointer_read[lane] == 4'd0);
      return_level[lane] = pointer_read[lane][2:0] - 3'd1;
    end
  end

  // the RETURN's order entry follows a push that is leaving now
  assign return_entry = order_write_index + {{(ENTRY_BITS - 1){1'b0}}, order_push};

  // issue the remaining reads, waiting for the frame buffer after the landing quads
  assign read_issue = read_active & ((read_quad < 3'd3) | fill_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_quad <= 3'd0;
      next_buffer <= 1'b0;
    end else if (is_return) begin
      read_active <= 1'b1;
      read_quad <= 3'd1;
      next_buffer <= ~next_buffer;
    end else if (read_issue) begin
      read_active <= (read_quad != 3'd7);
      read_quad <= read_quad + 3'd1;
    end
  end

  cst_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (is_return),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= in_slot;
    read_level <= return_level;
    read_popped <= return_popped;
    read_buffer <= next_buffer;
    read_entry <= return_entry;
  end

  assign return_start = is_return;
  assign return_buffer = next_buffer;

  // update the stack pointers
  assign pointer_clear = is_claim;
  assign pointer_clear_slot = in_slot;
  assign pointer_push = call_now;
  assign pointer_push_slot = call_slot;
  assign pointer_push_quad = call_quad;
  assign pointer_push_lanes = lane_within;
  assign pointer_pop = is_return;
  assign pointer_pop_slot = in_slot;
  assign pointer_pop_lanes = return_popped;

  // drive the bank access
  always_comb begin
    access_valid = call_now | is_return | read_issue;
    access_write = call_now;
    access_frames = in_beat;
    access_flip = '0;
    if (call_now) begin
      access_enable = lane_push;
      access_quad = call_quad;
      access_buffer = read_buffer;
      access_entry = read_entry;
      for (int bank = 0; bank < 4; bank++) begin
        access_address[8 * bank +: 8] = {call_slot, call_quad, quad_pointer[bank][2:0]};
        if (lane_first_push[bank] & call_inject) begin
          access_flip[2 * bank +: 2] = inject_pattern;
        end
      end
    end else if (is_return) begin
      access_enable = return_popped[3:0];
      access_quad = 3'd0;
      access_buffer = next_buffer;
      access_entry = return_entry;
      for (int bank = 0; bank < 4; bank++) begin
        access_address[8 * bank +: 8] = {in_slot, 3'd0, return_level[bank]};
      end
    end else begin
      access_enable = read_popped[4 * read_quad +: 4];
      access_quad = read_quad;
      access_buffer = read_buffer;
      access_entry = read_entry;
      for (int bank = 0; bank < 4; bank++) begin
        access_address[8 * bank +: 8] = {read_slot, read_quad, read_level[4 * read_quad + bank]};
      end
    end
  end

  // queue one order entry per operation, a CALL only on an error
  always_ff @(posedge clk) begin
    if (reset) begin
      order_push <= 1'b0;
    end else begin
      order_push <= refused | is_claim | is_release | is_return | (call_last & call_error);
    end
  end

  cst_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (call_last | header),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (call_last) begin
      order_return <= 1'b0;
      order_kind <= KIND_ERROR;
      order_cause <= CAUSE_CALL;
      order_slot <= call_slot_held;
      order_port <= call_port_held;
      order_hold <= 1'b0;
      order_mask <= call_full_total;
      order_pc <= call_over_total;
    end else begin
      order_return <= is_return;
      order_kind <= KIND_ERROR;
      order_cause <= in_refuse;
      order_slot <= in_slot;
      order_port <= in_port;
      order_hold <= in_hold;
      order_mask <= in_mask;
      order_pc <= '0;
      if (is_claim) begin
        order_kind <= KIND_CLAIMED;
        order_mask <= '0;
      end
      if (is_release) begin
        order_kind <= KIND_RELEASED;
        order_mask <= '0;
      end
      if (is_return) begin
        order_cause <= CAUSE_RETURN;
        order_mask <= return_empty;
      end
    end
  end

  // reserve an order entry for every accepted operation
  assign reserve_release = call_last & ~call_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {{ENTRY_BITS{1'b0}}, header} - {{ENTRY_BITS{1'b0}}, order_push} - {{ENTRY_BITS{1'b0}}, reserve_release};
    end
  end

  assign order_room = ({1'b0, order_count} + {1'b0, reserved} + {{(ENTRY_BITS + 1){1'b0}}, header}) < (ENTRY_BITS + 2)'(ORDER_DEPTH);

  // return the credit once the next operation cannot meet a busy bank
  assign bank_ready = (~call_active | (call_quad_count >= 3'd5) | (beat & (call_quad_count >= 3'd4)))
                    & ~is_call
                    & ~is_return
                    & (~read_active | (read_quad >= 3'd4));
  assign credit_owed_now = credit_owed | header;
  assign credit = credit_owed_now & bank_ready & order_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= 1'b0;
    end else begin
      credit_owed <= credit_owed_now & ~credit;
    end
  end

endmodule
