// Sub-core request port ingress

module cst_port_ingress
  import cst_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [HDR_BITS-1:0]  req_hdr,
  input  logic [255:0]         req_data,

  output logic                 flit_valid,
  output logic                 flit_first,
  output logic                 flit_last,
  output logic [HDR_BITS-1:0]  flit_hdr,
  output logic [BEAT_BITS-1:0] flit_beat,
  output logic [SLOTS-1:0]     flit_slot_select,
  input  logic                 flit_take
);

  localparam int FLIT_BITS = 2 + HDR_BITS + BEAT_BITS;

  logic in_fire;
  logic in_first;
  logic in_last;
  logic [2:0] beat_count;
  logic [BEAT_BITS-1:0] in_beat;
  logic [FLIT_BITS-1:0] in_flit;

  assign in_fire = req_valid & req_ready;

  // Frame the flits of an operation
  assign in_first = (beat_count == 3'd0);
  assign in_last = in_first ? (req_hdr[HDR_OPCODE +: 2] != OP_CALL) : (beat_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (in_fire) begin
      if (in_last) begin
        beat_count <= 3'd0;
      end else begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // Drop the reserved lane bits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_beat[lane*FRAME_BITS +: FRAME_BITS] = req_data[lane*64 +: FRAME_BITS];
    end
  end

  assign in_flit = {in_first, in_last, req_hdr, in_beat};

  // Skid control
  logic main_valid;
  logic skid_valid;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_valid_next;

  assign main_free = ~main_valid | flit_take;
  assign main_load = main_free & (skid_valid | in_fire);
  assign skid_load = in_fire & ~main_free;
  assign skid_valid_next = ~main_free & (skid_valid | in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      main_valid <= ~main_free | skid_valid | in_fire;
      skid_valid <= skid_valid_next;
      req_ready <= ~skid_valid_next;
    end
  end

  // Gated flit registers
  logic main_clk;
  logic skid_clk;
  logic [FLIT_BITS-1:0] main_flit;
  logic [FLIT_BITS-1:0] skid_flit;

  cst_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .reset     (~rst_n),
    .gated_clk (main_clk)
  );

  cst_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .reset     (~rst_n),
    .gated_clk (skid_clk)
  );

  // Decode the slot as the flit enters the main register, so that the ownership check across
  // the band starts from a one-hot select
  logic [FLIT_BITS-1:0] main_next;
  logic [SLOTS-1:0]     main_select;
  logic [SLOTS-1:0]     select_next;

  assign main_next = skid_valid ? skid_flit : in_flit;

  always_comb begin
    select_next = '0;
    select_next[main_next[BEAT_BITS + HDR_SLOT +: 4]] = 1'b1;
  end

  always_ff @(posedge main_clk) begin
    main_flit <= main_next;
    main_select <= select_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_flit <= in_flit;
  end

  assign flit_valid = main_valid;
  assign {flit_first, flit_last, flit_hdr, flit_beat} = main_flit;
  assign flit_slot_select = main_select;

endmodule
