// Wave slot ownership stage

module cst_ownership
  import cst_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [PORTS-1:0]                  flit_valid,
  input  logic [PORTS-1:0]                  flit_first,
  input  logic [PORTS-1:0]                  flit_last,
  input  logic [PORTS-1:0][HDR_BITS-1:0]    flit_hdr,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]   flit_beat,
  input  logic [PORTS-1:0][SLOTS-1:0]       flit_slot_select,
  output logic [PORTS-1:0]                  flit_take,

  output logic [PORTS-1:0]                  op_valid,
  output logic [PORTS-1:0]                  op_first,
  output logic [PORTS-1:0]                  op_last,
  output logic [PORTS-1:0][1:0]             op_opcode,
  output logic [PORTS-1:0]                  op_hold,
  output logic [PORTS-1:0][3:0]             op_slot,
  output logic [PORTS-1:0][GROUPS-1:0]      op_target,
  output logic [PORTS-1:0][LANES-1:0]       op_mask,
  output logic [PORTS-1:0][2:0]             op_refuse,
  output logic [PORTS-1:0][BEAT_BITS-1:0]   op_beat,
  input  logic [PORTS-1:0]                  op_taken,

  input  logic [GROUPS-1:0]                 release_done,
  input  logic [GROUPS-1:0][1:0]            release_slot,

  input  logic                              hold_off
);

  localparam int OP_BITS = 2 + 2 + 1 + 4 + GROUPS + LANES + 3 + BEAT_BITS;

  // Table of owner, valid and releasing per wave slot
  logic [SLOTS-1:0]      entry_valid;
  logic [SLOTS-1:0]      entry_releasing;
  logic [SLOTS-1:0][1:0] entry_owner;

  // Header fields as they enter
  logic [PORTS-1:0][1:0] in_opcode;
  logic [PORTS-1:0][3:0] in_slot;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      in_opcode[p] = flit_hdr[p][HDR_OPCODE +: 2];
      in_slot[p] = flit_hdr[p][HDR_SLOT +: 4];
    end
  end

  // Flow into the stage register; beats of a refused call are dropped here
  logic [PORTS-1:0] dropping;
  logic [PORTS-1:0] op_ready;
  logic [PORTS-1:0] drop;
  logic [PORTS-1:0] load;
  logic [PORTS-1:0] check;

  assign op_ready = ~op_valid | op_taken;
  assign drop = flit_valid & dropping;
  assign load = flit_valid & ~dropping & op_ready;
  assign check = load & flit_first;
  assign flit_take = drop | load;

  // Check each header against the table once, as it enters. The check leaves out whether the
  // headers enter at all, because that waits for the crossbars' grants.
  logic [PORTS-1:0]             present;
  logic [PORTS-1:0]             releasing;
  logic [PORTS-1:0]             claim_free;
  logic [PORTS-1:0]             release_own;
  logic [PORTS-1:0]             other_own;
  logic [PORTS-1:0][PORTS-1:0]  same_slot;
  logic [PORTS-1:0]             claim_ahead;
  logic [PORTS-1:0]             claim_won;
  logic [PORTS-1:0][2:0]        cause;

  assign present = flit_valid & ~dropping & flit_first;

  // Look the slots up through their one-hot selects
  logic [PORTS-1:0] slot_valid;
  logic [PORTS-1:0] slot_owned;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slot_valid[p] = 1'b0;
      slot_owned[p] = 1'b0;
      releasing[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[p] = slot_valid[p] | (flit_slot_select[p][s] & entry_valid[s]);
        slot_owned[p] = slot_owned[p] | (flit_slot_select[p][s] & (entry_owner[s] == 2'(p)));
        releasing[p] = releasing[p] | (flit_slot_select[p][s] & entry_releasing[s]);
      end
      claim_free[p] = (in_opcode[p] == OP_CLAIM) & ~slot_valid[p] & ~releasing[p];
      other_own[p] = slot_valid[p] & slot_owned[p] & ~releasing[p];
      release_own[p] = (in_opcode[p] == OP_RELEASE) & other_own[p];
      for (int q = 0; q < PORTS; q++) begin
        same_slot[p][q] = |(flit_slot_select[p] & flit_slot_select[q]);
      end
    end
  end

  // Claims of one free slot in the same cycle go to the lowest port. A lower port's claim counts
  // from the first cycle it is offered, even while its stage register is still full.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      claim_ahead[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        claim_ahead[p] = claim_ahead[p] | (present[q] & claim_free[q] & same_slot[p][q]);
      end
      claim_won[p] = claim_free[p] & ~claim_ahead[p];
      if (releasing[p]) begin
        cause[p] = CAUSE_RELEASING;
      end else if (in_opcode[p] == OP_CLAIM) begin
        cause[p] = claim_won[p] ? CAUSE_NONE : CAUSE_OWNED;
      end else if (!other_own[p]) begin
        cause[p] = CAUSE_NOT_OWNER;
      end else begin
        cause[p] = CAUSE_NONE;
      end
    end
  end

  // Register the drained reports where they arrive from the bank groups
  logic [GROUPS-1:0]      released;
  logic [GROUPS-1:0][1:0] released_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      released_slot <= '0;
    end else begin
      released <= release_done;
      released_slot <= release_slot;
    end
  end

  // Update the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_releasing <= '0;
      entry_owner <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (released[g]) begin
          entry_valid[{released_slot[g], 2'(g)}] <= 1'b0;
          entry_releasing[{released_slot[g], 2'(g)}] <= 1'b0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (check[p] && claim_won[p] && flit_slot_select[p][s]) begin
            entry_valid[s] <= 1'b1;
            entry_owner[s] <= 2'(p);
          end
          if (check[p] && release_own[p] && flit_slot_select[p][s]) begin
            entry_releasing[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Track the beats of refused calls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (check[p] && in_opcode[p] == OP_CALL && cause[p] != CAUSE_NONE) begin
          dropping[p] <= 1'b1;
        end else if (drop[p] && flit_last[p]) begin
          dropping[p] <= 1'b0;
        end
      end
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= ~op_ready | load;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic op_clk;
    logic [OP_BITS-1:0] op_next;
    logic [OP_BITS-1:0] op_inverted;
    logic [GROUPS-1:0]  target;

    // Decode the bank group of a header ahead, to keep the crossbar's request shallow
    always_comb begin
      target = '0;
      if (flit_first[p]) begin
        target[in_slot[p][1:0]] = 1'b1;
      end
    end

    cst_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[p]),
      .scan_en   (scan_en),
      .reset     (~rst_n),
      .gated_clk (op_clk)
    );

    // Mask the hold bit under HOLD_OFF
    logic hold;

    assign hold = flit_hdr[p][HDR_HOLD] & ~hold_off;

    assign op_next = {flit_first[p], flit_last[p], in_opcode[p], hold, in_slot[p],
                      target, flit_hdr[p][HDR_MASK +: LANES], cause[p], flit_beat[p]};

    // Hold the flit inverted. The kit's flops have an inverted output only, so the ingress register
    // then drives this one, and this one the crossbars, without an inverter on every bit.
    always_ff @(posedge op_clk) begin
      op_inverted <= ~op_next;
    end

    assign {op_first[p], op_last[p], op_opcode[p], op_hold[p], op_slot[p], op_target[p], op_mask[p],
            op_refuse[p], op_beat[p]} = ~op_inverted;
  end

endmodule
