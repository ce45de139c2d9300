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
  output logic [PORTS-1:0]                  flit_take,

  output logic [PORTS-1:0]                  op_valid,
  output logic [PORTS-1:0]                  op_first,
  output logic [PORTS-1:0]                  op_last,
  output logic [PORTS-1:0][1:0]             op_opcode,
  output logic [PORTS-1:0]                  op_hold,
  output logic [PORTS-1:0][3:0]             op_slot,
  output logic [PORTS-1:0][LANES-1:0]       op_mask,
  output logic [PORTS-1:0][2:0]             op_refuse,
  output logic [PORTS-1:0][BEAT_BITS-1:0]   op_beat,
  input  logic [PORTS-1:0]                  op_taken,

  input  logic [GROUPS-1:0]                 release_done,
  input  logic [GROUPS-1:0][1:0]            release_slot
);

  localparam int OP_BITS = 2 + 2 + 1 + 4 + LANES + 3 + BEAT_BITS;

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

  // Check each header against the table once, as it enters
  logic [PORTS-1:0][2:0] cause;
  logic [PORTS-1:0]      claim_ahead;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      claim_ahead[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (check[q] && in_opcode[q] == OP_CLAIM && in_slot[q] == in_slot[p]) begin
          claim_ahead[p] = 1'b1;
        end
      end
      if (entry_releasing[in_slot[p]]) begin
        cause[p] = CAUSE_RELEASING;
      end else if (in_opcode[p] == OP_CLAIM) begin
        cause[p] = (entry_valid[in_slot[p]] || claim_ahead[p]) ? CAUSE_OWNED : CAUSE_NONE;
      end else if (!entry_valid[in_slot[p]] || entry_owner[in_slot[p]] != 2'(p)) begin
        cause[p] = CAUSE_NOT_OWNER;
      end else begin
        cause[p] = CAUSE_NONE;
      end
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
        if (release_done[g]) begin
          entry_valid[{release_slot[g], 2'(g)}] <= 1'b0;
          entry_releasing[{release_slot[g], 2'(g)}] <= 1'b0;
        end
      end
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (check[p] && cause[p] == CAUSE_NONE && in_opcode[p] == OP_CLAIM) begin
          entry_valid[in_slot[p]] <= 1'b1;
          entry_owner[in_slot[p]] <= 2'(p);
        end
        if (check[p] && cause[p] == CAUSE_NONE && in_opcode[p] == OP_RELEASE) begin
          entry_releasing[in_slot[p]] <= 1'b1;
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
    logic [OP_BITS-1:0] op_data;

    cst_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[p]),
      .scan_en   (scan_en),
      .reset     (~rst_n),
      .gated_clk (op_clk)
    );

    assign op_next = {flit_first[p], flit_last[p], in_opcode[p], flit_hdr[p][HDR_HOLD], in_slot[p],
                      flit_hdr[p][HDR_MASK +: LANES], cause[p], flit_beat[p]};

    always_ff @(posedge op_clk) begin
      op_data <= op_next;
    end

    assign {op_first[p], op_last[p], op_opcode[p], op_hold[p], op_slot[p], op_mask[p], op_refuse[p],
            op_beat[p]} = op_data;
  end

endmodule
