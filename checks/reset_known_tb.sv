// Control outputs known after reset

`timescale 1ns/1ps

module reset_known_tb;
  import cst_pkg::*;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real FABRIC_PERIOD_NS = 2.229;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CYCLES_AFTER = 100;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'bx;
  logic hresetn = 1'bx;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2) hclk = ~hclk;

  // Top level, idle at every port
  logic sc0_req_valid = 1'b0, sc1_req_valid = 1'b0, sc2_req_valid = 1'b0, sc3_req_valid = 1'b0;
  logic sc0_rsp_ready = 1'b1, sc1_rsp_ready = 1'b1, sc2_rsp_ready = 1'b1, sc3_rsp_ready = 1'b1;
  logic [HDR_BITS-1:0] sc0_req_hdr = '0, sc1_req_hdr = '0, sc2_req_hdr = '0, sc3_req_hdr = '0;
  logic [255:0] sc0_req_data = '0, sc1_req_data = '0, sc2_req_data = '0, sc3_req_data = '0;
  wire sc0_req_ready, sc1_req_ready, sc2_req_ready, sc3_req_ready;
  wire sc0_rsp_valid, sc1_rsp_valid, sc2_rsp_valid, sc3_rsp_valid;
  wire [DESC_BITS-1:0] sc0_rsp_desc, sc1_rsp_desc, sc2_rsp_desc, sc3_rsp_desc;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout, ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  cst_top dut_top (.*);

  // Bank group partition alone, idle, with its reset from the same pin
  wire partition_req_credit, partition_rsp_valid, partition_release_done, partition_ecc_inject_done;
  wire [2:0] partition_ecc_corrected, partition_ecc_uncorrected;
  wire [3:0] partition_scan_out;

  cst_bank_group dut_partition (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (partition_scan_out),
    .req_valid       (1'b0),
    .req_first       (1'b0),
    .req_opcode      (2'b0),
    .req_hold        (1'b0),
    .req_slot        (2'b0),
    .req_mask        (32'b0),
    .req_port        (2'b0),
    .req_limit       (8'b0),
    .req_refuse      (3'b0),
    .req_beat        (216'b0),
    .req_credit      (partition_req_credit),
    .rsp_valid       (partition_rsp_valid),
    .rsp_port        (),
    .rsp_desc        (),
    .rsp_credit      (2'b0),
    .release_done    (partition_release_done),
    .release_slot    (),
    .ecc_corrected   (partition_ecc_corrected),
    .ecc_uncorrected (partition_ecc_uncorrected),
    .ecc_inject      (2'b0),
    .ecc_inject_done (partition_ecc_inject_done)
  );

  // One-bit controls, and the partition's per-cycle ECC counts, which the
  // top adds up whether or not a descriptor is valid
  localparam int CONTROLS = 20;
  wire [CONTROLS-1:0] controls = {
    sc0_req_ready, sc1_req_ready, sc2_req_ready, sc3_req_ready,
    sc0_rsp_valid, sc1_rsp_valid, sc2_rsp_valid, sc3_rsp_valid,
    ahb_hreadyout, ahb_hresp,
    partition_req_credit, partition_rsp_valid, partition_release_done, partition_ecc_inject_done,
    partition_ecc_corrected, partition_ecc_uncorrected};
  string names [CONTROLS] = '{
    "sc0_req_ready", "sc1_req_ready", "sc2_req_ready", "sc3_req_ready",
    "sc0_rsp_valid", "sc1_rsp_valid", "sc2_rsp_valid", "sc3_rsp_valid",
    "ahb_hreadyout", "ahb_hresp",
    "partition req_credit", "partition rsp_valid", "partition release_done", "partition ecc_inject_done",
    "partition ecc_corrected[2]", "partition ecc_corrected[1]", "partition ecc_corrected[0]",
    "partition ecc_uncorrected[2]", "partition ecc_uncorrected[1]", "partition ecc_uncorrected[0]"};

  bit checking = 1'b0;
  bit [CONTROLS-1:0] reported = '0;
  int samples = 0;
  int unknown = 0;
  string phase = "in reset";

  // Sample every control halfway through each core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS - 1 - index])) begin
          unknown++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("FAIL %s is %b at %0.3f ns, %s", names[index], controls[CONTROLS - 1 - index], $realtime, phase);
          end
        end
      end
    end
  end

  initial begin
    $display("four-state: both levels start unknown, inputs idle, resets unknown for 3 core cycles");
    repeat (3) @(posedge core_clk);

    // Assert both resets for their minimum lengths
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    $display("four-state: resets asserted at %0.3f ns", $realtime);
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    join

    // Outputs must be known from the end of the minimum length on
    @(posedge core_clk);
    checking = 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    phase = "after reset";
    $display("four-state: resets released at %0.3f ns", $realtime);
    repeat (CYCLES_AFTER) @(posedge core_clk);
    checking = 1'b0;

    if (unknown == 0) begin
      $display("FOUR-STATE PASS: %0d control outputs known in each of %0d samples", CONTROLS, samples);
    end else begin
      $error("FOUR-STATE FAIL: %0d of %0d control outputs unknown in %0d samples", $countones(reported), CONTROLS, unknown);
    end
    $finish;
  end

endmodule
