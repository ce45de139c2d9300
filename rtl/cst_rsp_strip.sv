// Response strip of one die edge

module cst_rsp_strip
  import cst_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [GROUPS-1:0]                 bank_rsp_valid,
  input  logic [GROUPS-1:0][1:0]            bank_rsp_port,
  input  logic [GROUPS-1:0][DESC_BITS-1:0]  bank_rsp_desc,
  output logic [GROUPS-1:0]                 bank_rsp_credit,

  output logic [1:0]                        rsp_valid,
  input  logic [1:0]                        rsp_ready,
  output logic [1:0][DESC_BITS-1:0]         rsp_desc,

  input  logic [1:0]                        ecc_inject,
  output logic                              ecc_inject_done,
  output logic                              ecc_corrected,
  output logic                              ecc_uncorrected
);

  localparam int ENTRY_BITS = DESC_BITS - 1;
  localparam int HALF_BITS = DESC_BITS / 2;

  // Receive FIFOs, one per bank group
  logic [GROUPS-1:0]                 head_valid;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] head_data;
  logic [GROUPS-1:0]                 head_port;
  logic [GROUPS-1:0][DESC_BITS-1:0]  head_desc;
  logic [GROUPS-1:0]                 pop;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic push;
    logic [ENTRY_BITS-1:0] push_data;

    // Keep the port's low bit and drop slot[1:0], which the strip fills in
    assign push = bank_rsp_valid[g] & (bank_rsp_port[g][1] == 1'(SIDE));
    assign push_data = {bank_rsp_port[g][0], bank_rsp_desc[g][DESC_BITS-1:DESC_SLOT+2],
                        bank_rsp_desc[g][DESC_SLOT-1:0]};

    cst_rsp_fifo #(
      .WIDTH (ENTRY_BITS)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push),
      .push_data  (push_data),
      .head_valid (head_valid[g]),
      .head_data  (head_data[g]),
      .pop        (pop[g])
    );

    assign head_port[g] = head_data[g][ENTRY_BITS-1];
    assign head_desc[g] = {head_data[g][ENTRY_BITS-2:DESC_SLOT], 2'(g), head_data[g][DESC_SLOT-1:0]};
  end

  // Port state
  logic [1:0]                 out_ready;
  logic [1:0]                 stalled;
  logic [1:0]                 queue_busy;
  logic [1:0]                 bypass;
  logic [1:0]                 low_lands;
  logic [1:0]                 high_lands;
  logic [1:0]                 stage_valid;
  logic [1:0][DESC_BITS-1:0]  stage_desc;
  logic [1:0]                 stage_leave;
  logic [1:0]                 stage_take;
  logic [1:0][GROUPS-1:0]     pick;
  logic [1:0][4:0]            used;
  logic [1:0][3:0]            write_pointer;
  logic [1:0][3:0]            read_pointer;
  logic [1:0]                 read_inflight;

  // Queue write and read state of the side
  logic       write_active;
  logic       write_port;
  logic       write_last;
  logic       write_start;
  logic       start_port;
  logic [1:0] write_request;
  logic       read_second;
  logic       read_port;
  logic       read_last;
  logic       read_start;
  logic       issue_port;
  logic [1:0] read_request;
  logic       low_arrives;
  logic       high_arrives;

  // Decode the word that arrives from the queue
  logic [63:0]          read_data;
  logic [HALF_BITS-1:0] decoded;
  logic                 corrected;
  logic                 uncorrectable;

  cst_secded48_dec u_decoder (
    .codeword      (read_data[54:0]),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      ecc_corrected <= (low_arrives | high_arrives) & corrected;
      ecc_uncorrected <= (low_arrives | high_arrives) & uncorrectable;
    end
  end

  assign out_ready = ~rsp_valid | rsp_ready;

  // Decide queue writes on the stall seen in the last cycle, to keep rsp_ready off the write data path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 2'b00;
    end else begin
      stalled <= rsp_valid & ~rsp_ready;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_port
    logic [1:0]        last_group;
    logic [1:0]        candidate;
    logic [GROUPS-1:0] want;
    logic              stage_clk;
    logic              out_low_clk;
    logic              out_high_clk;
    logic [DESC_BITS-1:0] stage_value;
    logic [HALF_BITS-1:0] out_low;
    logic [HALF_BITS-1:0] out_high;

    // Queue busy until the queue and its read stages are empty
    assign queue_busy[i] = (used[i] != 5'd0) | (write_active & (write_port == 1'(i))) | read_inflight[i];

    // Round-robin over the FIFO heads addressed to this port
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        want[g] = head_valid[g] & (head_port[g] == 1'(i));
      end
      pick[i] = '0;
      for (int offset = GROUPS; offset >= 1; offset--) begin
        candidate = last_group + 2'(offset);
        if (want[candidate]) begin
          pick[i] = '0;
          pick[i][candidate] = 1'b1;
        end
      end
    end

    assign stage_leave[i] = bypass[i] | (write_active & (write_port == 1'(i)));
    assign stage_take[i] = (|want) & (~stage_valid[i] | stage_leave[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_group <= 2'(GROUPS - 1);
      end else if (stage_take[i]) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (pick[i][g]) begin
            last_group <= 2'(g);
          end
        end
      end
    end

    // Arbiter stage register
    logic [DESC_BITS-1:0] picked_desc;

    always_comb begin
      picked_desc = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (pick[i][g]) begin
          picked_desc = head_desc[g];
        end
      end
    end

    cst_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_take[i]),
      .scan_en   (scan_en),
      .reset     (~rst_n),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_value <= picked_desc;
    end

    assign stage_desc[i] = stage_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[i] <= 1'b0;
      end else begin
        stage_valid[i] <= stage_take[i] | (stage_valid[i] & ~stage_leave[i]);
      end
    end

    // Port output register, fed by the bypass or by the queue one word at a time
    assign bypass[i] = out_ready[i] & ~queue_busy[i] & stage_valid[i] & ~write_request[i];
    assign low_lands[i] = low_arrives & (read_port == 1'(i));
    assign high_lands[i] = high_arrives & (read_port == 1'(i));

    cst_clock_gate u_out_low_gate (
      .clk       (clk),
      .enable    (bypass[i] | low_lands[i]),
      .scan_en   (scan_en),
      .reset     (~rst_n),
      .gated_clk (out_low_clk)
    );

    cst_clock_gate u_out_high_gate (
      .clk       (clk),
      .enable    (bypass[i] | high_lands[i]),
      .scan_en   (scan_en),
      .reset     (~rst_n),
      .gated_clk (out_high_clk)
    );

    always_ff @(posedge out_low_clk) begin
      out_low <= low_lands[i] ? decoded : stage_desc[i][HALF_BITS-1:0];
    end

    always_ff @(posedge out_high_clk) begin
      out_high <= high_lands[i] ? decoded : stage_desc[i][DESC_BITS-1:HALF_BITS];
    end

    assign rsp_desc[i] = {out_high, out_low};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[i] <= 1'b0;
      end else begin
        rsp_valid[i] <= ~out_ready[i] | high_lands[i] | bypass[i];
      end
    end

    // Queue pointers and count
    logic written;
    logic read_out;

    assign written = write_active & (write_port == 1'(i));
    assign read_out = read_second & (read_port == 1'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[i] <= 5'd0;
        write_pointer[i] <= 4'd0;
        read_pointer[i] <= 4'd0;
      end else begin
        used[i] <= used[i] + 5'(written) - 5'(read_out);
        if (written) begin
          write_pointer[i] <= write_pointer[i] + 4'd1;
        end
        if (read_out) begin
          read_pointer[i] <= read_pointer[i] + 4'd1;
        end
      end
    end

    assign write_request[i] = stage_valid[i] & stalled[i] & rsp_valid[i] & ~write_active
                              & (used[i] != 5'(QUEUE_DEPTH));
    // Read only into an empty output register. The bypass waits while the read is in flight, so
    // the register stays free until both words have landed.
    assign read_request[i] = (used[i] != 5'd0) & ~rsp_valid[i] & ~read_inflight[i] & ~read_second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_inflight[i] <= 1'b0;
      end else if (read_start && issue_port == 1'(i)) begin
        read_inflight[i] <= 1'b1;
      end else if (high_lands[i]) begin
        read_inflight[i] <= 1'b0;
      end
    end
  end

  // A descriptor leaves its receive slot as it enters a port's arbiter stage. The credit goes back
  // from a register, because its wire to the far bank groups is long; 4 credits still cover the loop.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pop[g] = (stage_take[0] & pick[0][g]) | (stage_take[1] & pick[1][g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rsp_credit <= '0;
    end else begin
      bank_rsp_credit <= pop;
    end
  end

  // Queue writes: one word a cycle, the two words of a descriptor back to back
  assign write_start = |write_request;
  assign start_port = (write_request == 2'b11) ? ~write_last : write_request[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_port <= 1'b0;
      write_last <= 1'b1;
    end else begin
      write_active <= write_start;
      if (write_start) begin
        write_port <= start_port;
        write_last <= start_port;
      end
    end
  end

  logic [HALF_BITS-1:0] write_word;
  logic [54:0]          write_codeword;
  logic [54:0]          inject_flip;
  logic [5:0]           write_address;
  logic                 write_enable;

  assign write_word = write_active ? stage_desc[write_port][DESC_BITS-1:HALF_BITS]
                                   : stage_desc[start_port][HALF_BITS-1:0];

  cst_secded48_enc u_encoder (
    .data     (write_word),
    .codeword (write_codeword)
  );

  // Flip bit 0, or bits 0 and 1, of the first word of an injected descriptor
  assign inject_flip = (write_start && ecc_inject == INJECT_SINGLE) ? 55'b01
                     : (write_start && ecc_inject == INJECT_DOUBLE) ? 55'b11 : 55'b0;
  assign ecc_inject_done = write_start & (ecc_inject == INJECT_SINGLE || ecc_inject == INJECT_DOUBLE);

  // Register the macro's write inputs, so that the encoder ends at a flop. Each word of a row is
  // still written a cycle before its first possible read.
  logic [54:0] queue_write_data;
  logic        write_input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_start | write_active;
    end
  end

  cst_clock_gate u_write_input_gate (
    .clk       (clk),
    .enable    (write_start | write_active),
    .scan_en   (scan_en),
    .reset     (~rst_n),
    .gated_clk (write_input_clk)
  );

  always_ff @(posedge write_input_clk) begin
    write_address <= write_active ? {write_port, write_pointer[write_port], 1'b1}
                                  : {start_port, write_pointer[start_port], 1'b0};
    queue_write_data <= write_codeword ^ inject_flip;
  end

  // Queue reads, issued the same way
  assign read_start = |read_request;
  assign issue_port = (read_request == 2'b11) ? ~read_last : read_request[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      read_port <= 1'b0;
      read_last <= 1'b1;
      low_arrives <= 1'b0;
      high_arrives <= 1'b0;
    end else begin
      read_second <= read_start;
      if (read_start) begin
        read_port <= issue_port;
        read_last <= issue_port;
      end
      low_arrives <= read_start;
      high_arrives <= read_second;
    end
  end

  logic       read_enable;
  logic [5:0] read_address;

  assign read_enable = read_start | read_second;
  assign read_address = read_second ? {read_port, read_pointer[read_port], 1'b1}
                                    : {issue_port, read_pointer[issue_port], 1'b0};

  // Queue macro on gated clocks
  logic        write_clk;
  logic        read_clk;

  cst_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .reset     (~rst_n),
    .gated_clk (write_clk)
  );

  cst_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .reset     (~rst_n),
    .gated_clk (read_clk)
  );

  cst_rf_64x64 u_queue (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({9'b0, queue_write_data}),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
