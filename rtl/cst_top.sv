// Call-stack unit top level

module cst_top
  import cst_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

  input  logic                 sc0_req_valid,
  output logic                 sc0_req_ready,
  input  logic [HDR_BITS-1:0]  sc0_req_hdr,
  input  logic [255:0]         sc0_req_data,
  output logic                 sc0_rsp_valid,
  input  logic                 sc0_rsp_ready,
  output logic [DESC_BITS-1:0] sc0_rsp_desc,

  input  logic                 sc1_req_valid,
  output logic                 sc1_req_ready,
  input  logic [HDR_BITS-1:0]  sc1_req_hdr,
  input  logic [255:0]         sc1_req_data,
  output logic                 sc1_rsp_valid,
  input  logic                 sc1_rsp_ready,
  output logic [DESC_BITS-1:0] sc1_rsp_desc,

  input  logic                 sc2_req_valid,
  output logic                 sc2_req_ready,
  input  logic [HDR_BITS-1:0]  sc2_req_hdr,
  input  logic [255:0]         sc2_req_data,
  output logic                 sc2_rsp_valid,
  input  logic                 sc2_rsp_ready,
  output logic [DESC_BITS-1:0] sc2_rsp_desc,

  input  logic                 sc3_req_valid,
  output logic                 sc3_req_ready,
  input  logic [HDR_BITS-1:0]  sc3_req_hdr,
  input  logic [255:0]         sc3_req_data,
  output logic                 sc3_rsp_valid,
  input  logic                 sc3_rsp_ready,
  output logic [DESC_BITS-1:0] sc3_rsp_desc,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [5:0]           scan_in,
  output logic [5:0]           scan_out
);

  // Resets: the core reset reaches hclk through the core domain's own synchronizer
  logic core_reset_n;
  logic core_reset_hclk_n;
  logic fabric_reset_n;

  cst_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  cst_reset_sync u_core_reset_hclk_sync (
    .clk         (hclk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (core_reset_hclk_n)
  );

  cst_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .reset_n_out (fabric_reset_n)
  );

  // Sub-core ports as arrays
  logic [PORTS-1:0]                 port_req_valid;
  logic [PORTS-1:0]                 port_req_ready;
  logic [PORTS-1:0][HDR_BITS-1:0]   port_req_hdr;
  logic [PORTS-1:0][255:0]          port_req_data;
  logic [PORTS-1:0]                 port_rsp_valid;
  logic [PORTS-1:0]                 port_rsp_ready;
  logic [PORTS-1:0][DESC_BITS-1:0]  port_rsp_desc;

  assign port_req_valid[0] = sc0_req_valid;
  assign port_req_hdr[0] = sc0_req_hdr;
  assign port_req_data[0] = sc0_req_data;
  assign sc0_req_ready = port_req_ready[0];
  assign sc0_rsp_valid = port_rsp_valid[0];
  assign sc0_rsp_desc = port_rsp_desc[0];
  assign port_rsp_ready[0] = sc0_rsp_ready;

  assign port_req_valid[1] = sc1_req_valid;
  assign port_req_hdr[1] = sc1_req_hdr;
  assign port_req_data[1] = sc1_req_data;
  assign sc1_req_ready = port_req_ready[1];
  assign sc1_rsp_valid = port_rsp_valid[1];
  assign sc1_rsp_desc = port_rsp_desc[1];
  assign port_rsp_ready[1] = sc1_rsp_ready;

  assign port_req_valid[2] = sc2_req_valid;
  assign port_req_hdr[2] = sc2_req_hdr;
  assign port_req_data[2] = sc2_req_data;
  assign sc2_req_ready = port_req_ready[2];
  assign sc2_rsp_valid = port_rsp_valid[2];
  assign sc2_rsp_desc = port_rsp_desc[2];
  assign port_rsp_ready[2] = sc2_rsp_ready;

  assign port_req_valid[3] = sc3_req_valid;
  assign port_req_hdr[3] = sc3_req_hdr;
  assign port_req_data[3] = sc3_req_data;
  assign sc3_req_ready = port_req_ready[3];
  assign sc3_rsp_valid = port_rsp_valid[3];
  assign sc3_rsp_desc = port_rsp_desc[3];
  assign port_rsp_ready[3] = sc3_rsp_ready;

  // Port ingress
  logic [PORTS-1:0]                 flit_valid;
  logic [PORTS-1:0]                 flit_first;
  logic [PORTS-1:0]                 flit_last;
  logic [PORTS-1:0][HDR_BITS-1:0]   flit_hdr;
  logic [PORTS-1:0][BEAT_BITS-1:0]  flit_beat;
  logic [PORTS-1:0][SLOTS-1:0]      flit_slot_select;
  logic [PORTS-1:0]                 flit_take;

  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    cst_port_ingress u_ingress (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .req_valid        (port_req_valid[p]),
      .req_ready        (port_req_ready[p]),
      .req_hdr          (port_req_hdr[p]),
      .req_data         (port_req_data[p]),
      .flit_valid       (flit_valid[p]),
      .flit_first       (flit_first[p]),
      .flit_last        (flit_last[p]),
      .flit_hdr         (flit_hdr[p]),
      .flit_beat        (flit_beat[p]),
      .flit_slot_select (flit_slot_select[p]),
      .flit_take        (flit_take[p])
    );
  end

  // Ownership stage
  logic [PORTS-1:0]                 op_valid;
  logic [PORTS-1:0]                 op_first;
  logic [PORTS-1:0]                 op_last;
  logic [PORTS-1:0][1:0]            op_opcode;
  logic [PORTS-1:0]                 op_hold;
  logic [PORTS-1:0][3:0]            op_slot;
  logic [PORTS-1:0][GROUPS-1:0]     op_target;
  logic [PORTS-1:0][LANES-1:0]      op_mask;
  logic [PORTS-1:0][2:0]            op_refuse;
  logic [PORTS-1:0][BEAT_BITS-1:0]  op_beat;
  logic [PORTS-1:0]                 op_taken;
  logic [GROUPS-1:0]                release_done;
  logic [GROUPS-1:0][1:0]           release_slot;
  logic                             hold_off;

  cst_ownership u_ownership (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .flit_valid       (flit_valid),
    .flit_first       (flit_first),
    .flit_last        (flit_last),
    .flit_hdr         (flit_hdr),
    .flit_beat        (flit_beat),
    .flit_slot_select (flit_slot_select),
    .flit_take        (flit_take),
    .op_valid         (op_valid),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_opcode        (op_opcode),
    .op_hold          (op_hold),
    .op_slot          (op_slot),
    .op_target        (op_target),
    .op_mask          (op_mask),
    .op_refuse        (op_refuse),
    .op_beat          (op_beat),
    .op_taken         (op_taken),
    .release_done     (release_done),
    .release_slot     (release_slot),
    .hold_off         (hold_off)
  );

  // Request crossbars, one at each partition's pin field
  logic [PORTS-1:0][7:0]            depth_limit;
  logic [GROUPS-1:0][PORTS-1:0]     grant;
  logic [GROUPS-1:0]                bank_req_valid;
  logic [GROUPS-1:0]                bank_req_first;
  logic [GROUPS-1:0][1:0]           bank_req_opcode;
  logic [GROUPS-1:0]                bank_req_hold;
  logic [GROUPS-1:0][1:0]           bank_req_slot;
  logic [GROUPS-1:0][LANES-1:0]     bank_req_mask;
  logic [GROUPS-1:0][1:0]           bank_req_port;
  logic [GROUPS-1:0][7:0]           bank_req_limit;
  logic [GROUPS-1:0][2:0]           bank_req_refuse;
  logic [GROUPS-1:0][BEAT_BITS-1:0] bank_req_beat;
  logic [GROUPS-1:0]                bank_req_credit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_xbar
    cst_req_xbar #(
      .GROUP (g)
    ) u_xbar (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .op_valid    (op_valid),
      .op_first    (op_first),
      .op_last     (op_last),
      .op_opcode   (op_opcode),
      .op_hold     (op_hold),
      .op_slot     (op_slot),
      .op_target   (op_target),
      .op_mask     (op_mask),
      .op_refuse   (op_refuse),
      .op_beat     (op_beat),
      .grant       (grant[g]),
      .depth_limit (depth_limit),
      .req_valid   (bank_req_valid[g]),
      .req_first   (bank_req_first[g]),
      .req_opcode  (bank_req_opcode[g]),
      .req_hold    (bank_req_hold[g]),
      .req_slot    (bank_req_slot[g]),
      .req_mask    (bank_req_mask[g]),
      .req_port    (bank_req_port[g]),
      .req_limit   (bank_req_limit[g]),
      .req_refuse  (bank_req_refuse[g]),
      .req_beat    (bank_req_beat[g]),
      .req_credit  (bank_req_credit[g])
    );
  end

  always_comb begin
    op_taken = '0;
    for (int g = 0; g < GROUPS; g++) begin
      op_taken = op_taken | grant[g];
    end
  end

  // Bank groups; chain g runs through the four chains of bank group g in series
  logic [GROUPS-1:0]                bank_rsp_valid;
  logic [GROUPS-1:0][1:0]           bank_rsp_port;
  logic [GROUPS-1:0][DESC_BITS-1:0] bank_rsp_desc;
  logic [GROUPS-1:0][1:0]           bank_rsp_credit;
  logic [GROUPS-1:0][2:0]           bank_corrected;
  logic [GROUPS-1:0][2:0]           bank_uncorrected;
  logic [GROUPS-1:0][1:0]           bank_inject;
  logic [GROUPS-1:0]                bank_inject_done;
  logic [GROUPS-1:0][3:0]           bank_scan_out;

  cst_bank_group u_bank_group0 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_out[0][2:0], scan_in[0]}),
    .scan_out        (bank_scan_out[0]),
    .req_valid       (bank_req_valid[0]),
    .req_first       (bank_req_first[0]),
    .req_opcode      (bank_req_opcode[0]),
    .req_hold        (bank_req_hold[0]),
    .req_slot        (bank_req_slot[0]),
    .req_mask        (bank_req_mask[0]),
    .req_port        (bank_req_port[0]),
    .req_limit       (bank_req_limit[0]),
    .req_refuse      (bank_req_refuse[0]),
    .req_beat        (bank_req_beat[0]),
    .req_credit      (bank_req_credit[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_port        (bank_rsp_port[0]),
    .rsp_desc        (bank_rsp_desc[0]),
    .rsp_credit      (bank_rsp_credit[0]),
    .release_done    (release_done[0]),
    .release_slot    (release_slot[0]),
    .ecc_corrected   (bank_corrected[0]),
    .ecc_uncorrected (bank_uncorrected[0]),
    .ecc_inject      (bank_inject[0]),
    .ecc_inject_done (bank_inject_done[0])
  );

  cst_bank_group u_bank_group1 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_out[1][2:0], scan_in[1]}),
    .scan_out        (bank_scan_out[1]),
    .req_valid       (bank_req_valid[1]),
    .req_first       (bank_req_first[1]),
    .req_opcode      (bank_req_opcode[1]),
    .req_hold        (bank_req_hold[1]),
    .req_slot        (bank_req_slot[1]),
    .req_mask        (bank_req_mask[1]),
    .req_port        (bank_req_port[1]),
    .req_limit       (bank_req_limit[1]),
    .req_refuse      (bank_req_refuse[1]),
    .req_beat        (bank_req_beat[1]),
    .req_credit      (bank_req_credit[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_port        (bank_rsp_port[1]),
    .rsp_desc        (bank_rsp_desc[1]),
    .rsp_credit      (bank_rsp_credit[1]),
    .release_done    (release_done[1]),
    .release_slot    (release_slot[1]),
    .ecc_corrected   (bank_corrected[1]),
    .ecc_uncorrected (bank_uncorrected[1]),
    .ecc_inject      (bank_inject[1]),
    .ecc_inject_done (bank_inject_done[1])
  );

  cst_bank_group u_bank_group2 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_out[2][2:0], scan_in[2]}),
    .scan_out        (bank_scan_out[2]),
    .req_valid       (bank_req_valid[2]),
    .req_first       (bank_req_first[2]),
    .req_opcode      (bank_req_opcode[2]),
    .req_hold        (bank_req_hold[2]),
    .req_slot        (bank_req_slot[2]),
    .req_mask        (bank_req_mask[2]),
    .req_port        (bank_req_port[2]),
    .req_limit       (bank_req_limit[2]),
    .req_refuse      (bank_req_refuse[2]),
    .req_beat        (bank_req_beat[2]),
    .req_credit      (bank_req_credit[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_port        (bank_rsp_port[2]),
    .rsp_desc        (bank_rsp_desc[2]),
    .rsp_credit      (bank_rsp_credit[2]),
    .release_done    (release_done[2]),
    .release_slot    (release_slot[2]),
    .ecc_corrected   (bank_corrected[2]),
    .ecc_uncorrected (bank_uncorrected[2]),
    .ecc_inject      (bank_inject[2]),
    .ecc_inject_done (bank_inject_done[2])
  );

  cst_bank_group u_bank_group3 (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({bank_scan_out[3][2:0], scan_in[3]}),
    .scan_out        (bank_scan_out[3]),
    .req_valid       (bank_req_valid[3]),
    .req_first       (bank_req_first[3]),
    .req_opcode      (bank_req_opcode[3]),
    .req_hold        (bank_req_hold[3]),
    .req_slot        (bank_req_slot[3]),
    .req_mask        (bank_req_mask[3]),
    .req_port        (bank_req_port[3]),
    .req_limit       (bank_req_limit[3]),
    .req_refuse      (bank_req_refuse[3]),
    .req_beat        (bank_req_beat[3]),
    .req_credit      (bank_req_credit[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_port        (bank_rsp_port[3]),
    .rsp_desc        (bank_rsp_desc[3]),
    .rsp_credit      (bank_rsp_credit[3]),
    .release_done    (release_done[3]),
    .release_slot    (release_slot[3]),
    .ecc_corrected   (bank_corrected[3]),
    .ecc_uncorrected (bank_uncorrected[3]),
    .ecc_inject      (bank_inject[3]),
    .ecc_inject_done (bank_inject_done[3])
  );

  // Response strips, west for ports 0 and 1, east for ports 2 and 3
  logic [1:0][GROUPS-1:0]           strip_credit;
  logic [1:0]                       queue_corrected;
  logic [1:0]                       queue_uncorrected;
  logic [1:0][1:0]                  queue_inject;
  logic [1:0]                       queue_inject_done;

  for (genvar s = 0; s < 2; s++) begin : g_strip
    cst_rsp_strip #(
      .SIDE (s)
    ) u_strip (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .bank_rsp_valid  (bank_rsp_valid),
      .bank_rsp_port   (bank_rsp_port),
      .bank_rsp_desc   (bank_rsp_desc),
      .bank_rsp_credit (strip_credit[s]),
      .rsp_valid       (port_rsp_valid[2*s +: 2]),
      .rsp_ready       (port_rsp_ready[2*s +: 2]),
      .rsp_desc        (port_rsp_desc[2*s +: 2]),
      .ecc_inject      (queue_inject[s]),
      .ecc_inject_done (queue_inject_done[s]),
      .ecc_corrected   (queue_corrected[s]),
      .ecc_uncorrected (queue_uncorrected[s])
    );
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      bank_rsp_credit[g] = {strip_credit[1][g], strip_credit[0][g]};
    end
  end

  // Registers: AHB-Lite on hclk, values in the core domain
  logic        request;
  logic [3:0]  request_index;
  logic        request_write;
  logic [7:0]  request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  cst_reg_slave u_reg_slave (
    .hclk          (hclk),
    .hreset_n      (fabric_reset_n),
    .core_reset_n  (core_reset_hclk_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  cst_reg_core u_reg_core (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request           (request),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .depth_limit       (depth_limit),
    .hold_off          (hold_off),
    .bank_corrected    (bank_corrected),
    .bank_uncorrected  (bank_uncorrected),
    .queue_corrected   (queue_corrected),
    .queue_uncorrected (queue_uncorrected),
    .bank_inject       (bank_inject),
    .bank_inject_done  (bank_inject_done),
    .queue_inject      (queue_inject),
    .queue_inject_done (queue_inject_done)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
