// Core-side registers

module cst_reg_core
  import cst_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         request,
  input  logic [3:0]                   request_index,
  input  logic                         request_write,
  input  logic [7:0]                   request_data,
  output logic                         acknowledge,
  output logic [31:0]                  read_data,

  output logic [PORTS-1:0][7:0]        depth_limit,
  output logic                         hold_off,

  input  logic [GROUPS-1:0][2:0]       bank_corrected,
  input  logic [GROUPS-1:0][2:0]       bank_uncorrected,
  input  logic [1:0]                   queue_corrected,
  input  logic [1:0]                   queue_uncorrected,

  output logic [GROUPS-1:0][1:0]       bank_inject,
  input  logic [GROUPS-1:0]            bank_inject_done,
  output logic [1:0][1:0]              queue_inject,
  input  logic [1:0]                   queue_inject_done
);

  localparam logic [3:0] INDEX_DEPTH_LIMIT = REG_DEPTH_LIMIT[5:2];
  localparam logic [3:0] INDEX_BANK_ECC = REG_BANK_ECC[5:2];
  localparam logic [3:0] INDEX_QUEUE_ECC = REG_QUEUE_ECC[5:2];
  localparam logic [3:0] INDEX_ECC_INJECT = REG_ECC_INJECT[5:2];
  localparam logic [3:0] INDEX_RECONV_CTRL = REG_RECONV_CTRL[5:2];
  localparam int COUNTERS = 2 * (GROUPS + 2);

  // Handshake: act once per request, and only after the request was seen low
  logic request_seen;
  logic armed;
  logic capture;
  logic access;

  cst_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = armed & request_seen & ~acknowledge & ~access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      access <= capture;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Take the payload into this domain one cycle before acting on it
  logic [3:0] access_index;
  logic       access_write;
  logic [7:0] access_data;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_index <= request_index;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  logic write_access;

  assign write_access = access & access_write;

  // Depth limits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_limit <= {PORTS{DEPTH_LIMIT_RESET}};
    end else if (write_access) begin
      for (int p = 0; p < PORTS; p++) begin
        if (access_index == INDEX_DEPTH_LIMIT + 4'(p)) begin
          depth_limit[p] <= access_data[7:0];
        end
      end
    end
  end

  // Decode RECONV_CTRL from index bits 3 and 2 alone, to keep the spare-cell change small. The
  // slave passes no other index from 12 up.
  logic reconv_ctrl_index;

  assign reconv_ctrl_index = (access_index[3:2] == INDEX_RECONV_CTRL[3:2]);

  // Reconvergence control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_off <= 1'b0;
    end else if (write_access && reconv_ctrl_index) begin
      hold_off <= access_data[0];
    end
  end

  // Register the error counts of the bank groups; the strips register their own
  logic [2*GROUPS-1:0][2:0] bank_increment;
  logic [COUNTERS-1:0][2:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_increment <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        bank_increment[2*g] <= bank_corrected[g];
        bank_increment[2*g+1] <= bank_uncorrected[g];
      end
    end
  end

  always_comb begin
    increment[2*GROUPS-1:0] = bank_increment;
    for (int s = 0; s < 2; s++) begin
      increment[2*GROUPS+2*s] = 3'(queue_corrected[s]);
      increment[2*GROUPS+2*s+1] = 3'(queue_uncorrected[s]);
    end
  end

  // Saturating counts: corrected in even, uncorrectable in odd entries
  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS/2-1:0]     count_clear;

  always_comb begin
    for (int c = 0; c < COUNTERS / 2; c++) begin
      if (c < GROUPS) begin
        count_clear[c] = write_access & (access_index == INDEX_BANK_ECC + 4'(c));
      end else begin
        count_clear[c] = write_access & (access_index == INDEX_QUEUE_ECC + 4'(c - GROUPS));
      end
    end
  end

  // Saturate only from the top four values, which an increment of at most 4 can pass, so that the
  // choice does not wait for the adder's carry out
  logic [COUNTERS-1:0]      near_top;
  logic [COUNTERS-1:0][2:0] top_sum;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      near_top[c] = &count[c][15:2];
      top_sum[c] = {1'b0, count[c][1:0]} + increment[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (count_clear[c/2]) begin
          count[c] <= 16'(increment[c]);
        end else if (near_top[c]) begin
          count[c] <= top_sum[c][2] ? 16'hffff : {14'h3fff, top_sum[c][1:0]};
        end else begin
          count[c] <= count[c] + 16'(increment[c]);
        end
      end
    end
  end

  // Error injection
  logic [1:0] inject_type;
  logic [2:0] inject_target;
  logic       inject_done;

  // Register the bank groups' done pulses where they arrive
  logic [GROUPS-1:0] bank_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_done <= '0;
    end else begin
      bank_done <= bank_inject_done;
    end
  end

  assign inject_done = (inject_target < 3'(GROUPS)) ? bank_done[inject_target[1:0]]
                     : queue_inject_done[inject_target[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_type <= INJECT_NONE;
      inject_target <= 3'd0;
    end else if (write_access && access_index == INDEX_ECC_INJECT) begin
      inject_target <= access_data[4:2];
      if (access_data[1:0] == 2'd3 || access_data[4:2] > 3'(GROUPS + 1)) begin
        inject_type <= INJECT_NONE;
      end else begin
        inject_type <= access_data[1:0];
      end
    end else if (inject_done) begin
      inject_type <= INJECT_NONE;
    end
  end

  // Drive the bank groups from registers, as their wires are long
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_inject <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        bank_inject[g] <= (inject_target == 3'(g)) ? inject_type : INJECT_NONE;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      queue_inject[s] = (inject_target == 3'(GROUPS + s)) ? inject_type : INJECT_NONE;
    end
  end

  // Read data, held for the fabric side until the next access
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (access_index == INDEX_DEPTH_LIMIT + 4'(p)) begin
        read_value = {24'd0, depth_limit[p]};
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (access_index == INDEX_BANK_ECC + 4'(g)) begin
        read_value = {count[2*g+1], count[2*g]};
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (access_index == INDEX_QUEUE_ECC + 4'(s)) begin
        read_value = {count[2*GROUPS+2*s+1], count[2*GROUPS+2*s]};
      end
    end
    if (access_index == INDEX_ECC_INJECT) begin
      read_value = {27'd0, inject_target, inject_type};
    end
    if (reconv_ctrl_index) begin
      read_value = {31'd0, hold_off};
    end
  end

  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
