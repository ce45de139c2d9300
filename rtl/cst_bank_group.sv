// Bank group partition

module cst_bank_group
  import cst_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // operations from the request crossbar
  input  logic         req_valid,
  input  logic         req_first,
  input  logic [1:0]   req_opcode,
  input  logic         req_hold,
  input  logic [1:0]   req_slot,
  input  logic [31:0]  req_mask,
  input  logic [1:0]   req_port,
  input  logic [7:0]   req_limit,
  input  logic [2:0]   req_refuse,
  input  logic [215:0] req_beat,
  output logic         req_credit,

  // descriptors to the response strips
  output logic         rsp_valid,
  output logic [1:0]   rsp_port,
  output logic [95:0]  rsp_desc,
  input  logic [1:0]   rsp_credit,
  output logic         release_done,
  output logic [1:0]   release_slot,

  // ECC counts and injection
  output logic [2:0]   ecc_corrected,
  output logic [2:0]   ecc_uncorrected,
  input  logic [1:0]   ecc_inject,
  output logic         ecc_inject_done
);

  localparam int ENTRY_BITS = 2;
  localparam int OUTPUT_INDEX_BITS = 2;
  localparam int OUTPUT_DEPTH = 1 << OUTPUT_INDEX_BITS;

  logic reset_release;
  logic reset;

  logic         in_valid;
  logic         in_first;
  logic [1:0]   in_opcode;
  logic         in_hold;
  logic [1:0]   in_slot;
  logic [31:0]  in_mask;
  logic [1:0]   in_port;
  logic [7:0]   in_limit;
  logic [2:0]   in_refuse;
  logic [215:0] in_beat;
  logic [1:0]   credit_return;
  logic [1:0]   inject_type;

  logic [1:0]       pointer_read_slot;
  logic [31:0][3:0] pointer_read;
  logic             pointer_clear;
  logic [1:0]       pointer_clear_slot;
  logic             pointer_push;
  logic [1:0]       pointer_push_slot;
  logic [2:0]       pointer_push_quad;
  logic [3:0]       pointer_push_lanes;
  logic             pointer_pop;
  logic [1:0]       pointer_pop_slot;
  logic [31:0]      pointer_pop_lanes;

  logic return_start;
  logic return_buffer;
  logic fill_ready;

  logic [ENTRY_BITS:0]   order_count;
  logic [ENTRY_BITS-1:0] order_write_index;
  logic                  order_push;
  logic                  order_return;
  logic [2:0]            order_kind;
  logic [2:0]            order_cause;
  logic [1:0]            order_slot;
  logic [1:0]            order_port;
  logic                  order_hold;
  logic [31:0]           order_mask;
  logic [31:0]           order_pc;

  logic                  head_valid;
  logic                  head_return;
  logic [2:0]            head_kind;
  logic [2:0]            head_cause;
  logic [1:0]            head_slot;
  logic [1:0]            head_port;
  logic                  head_hold;
  logic [31:0]           head_mask;
  logic [31:0]           head_pc;
  logic                  head_pop;

  logic                  access_valid;
  logic                  access_write;
  logic [3:0]            access_enable;
  logic [31:0]           access_address;
  logic [215:0]          access_frames;
  logic [7:0]            access_flip;
  logic [2:0]            access_quad;
  logic                  access_buffer;
  logic [ENTRY_BITS-1:0] access_entry;

  logic                  decoded_valid;
  logic [2:0]            decoded_quad;
  logic                  decoded_buffer;
  logic [ENTRY_BITS-1:0] decoded_entry;
  logic [215:0]          decoded_frames;
  logic [3:0]            decoded_lanes;
  logic [3:0]            decoded_uncorrectable;
  logic [2:0]            corrected_count;
  logic [2:0]            uncorrected_count;

  logic        credit;
  logic        inject_done;
  logic        inject_written;

  logic        issue_ready;
  logic        item_valid;
  logic        item_group;
  logic [2:0]  item_kind;
  logic [2:0]  item_cause;
  logic [1:0]  item_slot;
  logic [1:0]  item_port;
  logic        item_hold;
  logic [31:0] item_mask;
  logic [31:0] item_pc;
  logic [7:0]  item_depth;
  logic [13:0] item_record;

  logic        stage_valid;
  logic        desc_valid;
  logic [1:0]  desc_port;
  logic [95:0] desc;
  logic [OUTPUT_INDEX_BITS:0] fifo_count;

  // apply the synchronized reset after one more register
  always_ff @(posedge core_clk) begin
    reset_release <= rst_n;
  end

  assign reset = ~reset_release;

  // input registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      credit_return <= '0;
      inject_type <= INJECT_NONE;
    end else begin
      in_valid <= req_valid;
      credit_return <= rsp_credit;
      inject_type <= ecc_inject;
    end
  end

  always_ff @(posedge core_clk) begin
    in_first <= req_first;
    in_opcode <= req_opcode;
    in_hold <= req_hold;
    in_slot <= req_slot;
    in_mask <= req_mask;
    in_port <= req_port;
    in_limit <= req_limit;
    in_refuse <= req_refuse;
    in_beat <= req_beat;
  end

  // operation control
  cst_bg_op_control #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_op_control (
    .clk                (core_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_opcode          (in_opcode),
    .in_hold            (in_hold),
    .in_slot            (in_slot),
    .in_mask            (in_mask),
    .in_port            (in_port),
    .in_limit           (in_limit),
    .in_refuse          (in_refuse),
    .in_beat            (in_beat),
    .inject_type        (inject_type),
    .pointer_read_slot  (pointer_read_slot),
    .pointer_read       (pointer_read),
    .pointer_clear      (pointer_clear),
    .pointer_clear_slot (pointer_clear_slot),
    .pointer_push       (pointer_push),
    .pointer_push_slot  (pointer_push_slot),
    .pointer_push_quad  (pointer_push_quad),
    .pointer_push_lanes (pointer_push_lanes),
    .pointer_pop        (pointer_pop),
    .pointer_pop_slot   (pointer_pop_slot),
    .pointer_pop_lanes  (pointer_pop_lanes),
    .return_start       (return_start),
    .return_buffer      (return_buffer),
    .fill_ready         (fill_ready),
    .order_count        (order_count),
    .order_write_index  (order_write_index),
    .order_push         (order_push),
    .order_return       (order_return),
    .order_kind         (order_kind),
    .order_cause        (order_cause),
    .order_slot         (order_slot),
    .order_port         (order_port),
    .order_hold         (order_hold),
    .order_mask         (order_mask),
    .order_pc           (order_pc),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_enable      (access_enable),
    .access_address     (access_address),
    .access_frames      (access_frames),
    .access_flip        (access_flip),
    .access_quad        (access_quad),
    .access_buffer      (access_buffer),
    .access_entry       (access_entry),
    .credit             (credit),
    .inject_done        (inject_done)
  );

  // stack pointers
  cst_bg_stack_pointers u_stack_pointers (
    .clk           (core_clk),
    .reset         (reset),
    .read_slot     (pointer_read_slot),
    .read_pointers (pointer_read),
    .clear_enable  (pointer_clear),
    .clear_slot    (pointer_clear_slot),
    .push_enable   (pointer_push),
    .push_slot     (pointer_push_slot),
    .push_quad     (pointer_push_quad),
    .push_lanes    (pointer_push_lanes),
    .pop_enable    (pointer_pop),
    .pop_slot      (pointer_pop_slot),
    .pop_lanes     (pointer_pop_lanes)
  );

  // frame banks
  cst_bg_banks #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_banks (
    .clk                   (core_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_enable         (access_enable),
    .access_address        (access_address),
    .access_frames         (access_frames),
    .access_flip           (access_flip),
    .access_quad           (access_quad),
    .access_buffer         (access_buffer),
    .access_entry          (access_entry),
    .decoded_valid         (decoded_valid),
    .decoded_quad          (decoded_quad),
    .decoded_buffer        (decoded_buffer),
    .decoded_entry         (decoded_entry),
    .decoded_frames        (decoded_frames),
    .decoded_lanes         (decoded_lanes),
    .decoded_uncorrectable (decoded_uncorrectable),
    .corrected_count       (corrected_count),
    .uncorrected_count     (uncorrected_count)
  );

  // operation order
  cst_bg_order_queue #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_order_queue (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (order_push),
    .push_return (order_return),
    .push_kind   (order_kind),
    .push_cause  (order_cause),
    .push_slot   (order_slot),
    .push_port   (order_port),
    .push_hold   (order_hold),
    .push_mask   (order_mask),
    .push_pc     (order_pc),
    .write_index (order_write_index),
    .count       (order_count),
    .mark_valid  (decoded_valid),
    .mark_entry  (decoded_entry),
    .mark_quad   (decoded_quad),
    .mark_lanes  (decoded_uncorrectable),
    .head_valid  (head_valid),
    .head_return (head_return),
    .head_kind   (head_kind),
    .head_cause  (head_cause),
    .head_slot   (head_slot),
    .head_port   (head_port),
    .head_hold   (head_hold),
    .head_mask   (head_mask),
    .head_pc     (head_pc),
    .pop         (head_pop)
  );

  // reserve room in the output FIFO for every item in flight
  assign issue_ready = ({2'b00, item_valid} + {2'b00, stage_valid} + {2'b00, desc_valid} + fifo_count) < (OUTPUT_INDEX_BITS + 1)'(OUTPUT_DEPTH);

  // splitter
  cst_bg_splitter u_splitter (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .return_start   (return_start),
    .return_buffer  (return_buffer),
    .fill_ready     (fill_ready),
    .decoded_valid  (decoded_valid),
    .decoded_quad   (decoded_quad),
    .decoded_buffer (decoded_buffer),
    .decoded_frames (decoded_frames),
    .decoded_lanes  (decoded_lanes),
    .head_valid     (head_valid),
    .head_return    (head_return),
    .head_kind      (head_kind),
    .head_cause     (head_cause),
    .head_slot      (head_slot),
    .head_port      (head_port),
    .head_hold      (head_hold),
    .head_mask      (head_mask),
    .head_pc        (head_pc),
    .pop            (head_pop),
    .issue_ready    (issue_ready),
    .item_valid     (item_valid),
    .item_group     (item_group),
    .item_kind      (item_kind),
    .item_cause     (item_cause),
    .item_slot      (item_slot),
    .item_port      (item_port),
    .item_hold      (item_hold),
    .item_mask      (item_mask),
    .item_pc        (item_pc),
    .item_depth     (item_depth),
    .item_record    (item_record)
  );

  // reconvergence table
  cst_bg_reconv_table u_reconv_table (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .item_valid  (item_valid),
    .item_group  (item_group),
    .item_kind   (item_kind),
    .item_cause  (item_cause),
    .item_slot   (item_slot),
    .item_port   (item_port),
    .item_hold   (item_hold),
    .item_mask   (item_mask),
    .item_pc     (item_pc),
    .item_depth  (item_depth),
    .item_record (item_record),
    .stage_valid (stage_valid),
    .desc_valid  (desc_valid),
    .desc_port   (desc_port),
    .desc        (desc)
  );

  // output sequencer
  cst_bg_output #(
    .INDEX_BITS (OUTPUT_INDEX_BITS)
  ) u_output (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_port     (desc_port),
    .desc          (desc),
    .fifo_count    (fifo_count),
    .credit_return (credit_return),
    .rsp_valid     (rsp_valid),
    .rsp_port      (rsp_port),
    .rsp_desc      (rsp_desc),
    .release_done  (release_done),
    .release_slot  (release_slot)
  );

  // output registers; the injection is reported once its codeword is in the bank
  always_ff @(posedge core_clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      ecc_corrected <= '0;
      ecc_uncorrected <= '0;
      inject_written <= 1'b0;
      ecc_inject_done <= 1'b0;
    end else begin
      req_credit <= credit;
      ecc_corrected <= corrected_count;
      ecc_uncorrected <= uncorrected_count;
      inject_written <= inject_done;
      ecc_inject_done <= inject_written;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
