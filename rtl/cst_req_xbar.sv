// Request crossbar of one bank group

module cst_req_xbar
  import cst_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [PORTS-1:0]                  op_valid,
  input  logic [PORTS-1:0]                  op_first,
  input  logic [PORTS-1:0]                  op_last,
  input  logic [PORTS-1:0][1:0]             op_opcode,
  input  logic [PORTS-1:0]                  op_hold,
  input  logic [PORTS-1:0][3:0]             op_slot,
  input  logic [PORTS-1:0][GROUPS-1:0]      op_target,
  input  logic [PORTS-1:0][LANES-1:0]       op_mask,
  input  logic [PORTS-1:0][2:0]             op_refuse,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]   op_beat,
  output logic [PORTS-1:0]                  grant,

  input  logic [PORTS-1:0][7:0]             depth_limit,

  output logic                              req_valid,
  output logic                              req_first,
  output logic [1:0]                        req_opcode,
  output logic                              req_hold,
  output logic [1:0]                        req_slot,
  output logic [LANES-1:0]                  req_mask,
  output logic [1:0]                        req_port,
  output logic [7:0]                        req_limit,
  output logic [2:0]                        req_refuse,
  output logic [BEAT_BITS-1:0]              req_beat,
  input  logic                              req_credit
);

  localparam int REQ_BITS = 1 + 2 + 1 + 2 + LANES + 2 + 8 + 3 + BEAT_BITS;

  logic       credit;
  logic       locked;
  logic [1:0] lock_port;
  logic [1:0] last_port;

  // Requests: headers for this bank group, and beats of the call that holds the lock
  logic [PORTS-1:0] header_request;
  logic [PORTS-1:0] beat_request;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      header_request[p] = op_valid[p] & op_target[p][GROUP];
      beat_request[p] = op_valid[p] & ~op_first[p] & (lock_port == 2'(p));
    end
  end

  // Round-robin over headers, or the locked port's beats: a port after the last one served goes first
  logic [PORTS-1:0] header_grant;
  logic [1:0]       grant_port;
  logic [PORTS-1:0][1:0]       rank;
  logic [PORTS-1:0][PORTS-1:0] ahead;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rank[p] = 2'(p) - last_port - 2'd1;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead[p][q] = (rank[q] < rank[p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      header_grant[p] = ~locked & credit & header_request[p] & ~|(header_request & ahead[p]);
    end
  end

  assign grant = header_grant | (locked ? beat_request : '0);

  always_comb begin
    grant_port = 2'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        grant_port = 2'(p);
      end
    end
  end

  // Credit, lock and arbiter state
  logic start_call;
  logic end_call;

  assign start_call = |header_grant && op_opcode[grant_port] == OP_CALL
                      && op_refuse[grant_port] == CAUSE_NONE;
  assign end_call = locked && |grant && op_last[grant_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
      locked <= 1'b0;
      lock_port <= 2'd0;
      last_port <= 2'(PORTS - 1);
    end else begin
      credit <= (credit & ~|header_grant) | req_credit;
      if (|header_grant) begin
        last_port <= grant_port;
      end
      if (start_call) begin
        locked <= 1'b1;
        lock_port <= grant_port;
      end else if (end_call) begin
        locked <= 1'b0;
      end
    end
  end

  // Output register at the partition's pin field
  logic [REQ_BITS-1:0] req_next;
  logic [REQ_BITS-1:0] req_data;
  logic                req_clk;

  always_comb begin
    req_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        req_next = {op_first[p], op_opcode[p], op_hold[p], op_slot[p][3:2], op_mask[p], 2'(p),
                    depth_limit[p], op_refuse[p], op_beat[p]};
      end
    end
  end

  cst_clock_gate u_gate (
    .clk       (clk),
    .enable    (|grant),
    .scan_en   (scan_en),
    .reset     (~rst_n),
    .gated_clk (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_data <= req_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= |grant;
    end
  end

  assign {req_first, req_opcode, req_hold, req_slot, req_mask, req_port, req_limit, req_refuse,
          req_beat} = req_data;

endmodule
