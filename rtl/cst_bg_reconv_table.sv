// Reconvergence table

module cst_bg_reconv_table
  import cst_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // item from the splitter
  input  logic        item_valid,
  input  logic        item_group,
  input  logic [2:0]  item_kind,
  input  logic [2:0]  item_cause,
  input  logic [1:0]  item_slot,
  input  logic [1:0]  item_port,
  input  logic        item_hold,
  input  logic [31:0] item_mask,
  input  logic [31:0] item_pc,
  input  logic [7:0]  item_depth,
  input  logic [13:0] item_record,

  // merge stage occupancy
  output logic        stage_valid,

  // descriptor register
  output logic        desc_valid,
  output logic [1:0]  desc_port,
  output logic [95:0] desc
);

  localparam int ENTRIES = RECONV_ENTRIES;

  logic [3:0][ENTRIES-1:0]       tag_valid;
  logic [3:0][ENTRIES-1:0][39:0] tag_key;

  logic [ENTRIES-1:0]       slot_valid;
  logic [ENTRIES-1:0][39:0] slot_key;
  logic [39:0]              item_key;
  logic [ENTRIES-1:0]       hit;
  logic                     hit_any;
  logic [2:0]               hit_index;
  logic                     slot_full;
  logic [2:0]               free_index;
  logic                     group;
  logic                     claim;
  logic                     allocate;
  logic                     park_hit;
  logic                     resume_hit;
  logic                     entry_write;
  logic [4:0]               read_address;
  logic [4:0]               entry_address;
  logic                     read_enable;
  logic [2:0]               group_kind;

  logic        stage_clk;
  logic        write_clk;
  logic        desc_clk;
  logic        stage_uses_entry;
  logic        stage_write;
  logic [4:0]  stage_write_address;
  logic        stage_forward_last;
  logic        stage_forward_earlier;
  logic [2:0]  stage_kind;
  logic [2:0]  stage_cause;
  logic [1:0]  stage_slot;
  logic [1:0]  stage_port;
  logic [31:0] stage_mask;
  logic [31:0] stage_pc;
  logic [7:0]  stage_depth;
  logic [13:0] stage_record;

  logic [45:0] read_data;
  logic [45:0] entry_word;
  logic [31:0] merged_mask;
  logic [13:0] merged_record;

  logic        write_valid;
  logic [4:0]  write_address;
  logic [45:0] write_word;
  logic [45:0] write_word_earlier;

  // match the group against its slot's tags
  assign group = item_valid & item_group;
  assign claim = item_valid & ~item_group & (item_kind == KIND_CLAIMED);
  assign item_key = {item_depth, item_pc};
  assign slot_valid = tag_valid[item_slot];
  assign slot_key = tag_key[item_slot];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = slot_valid[entry] & (slot_key[entry] == item_key);
    end
  end

  assign hit_any = |hit;
  assign slot_full = &slot_valid;

  always_comb begin
    hit_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (hit[entry]) begin
        hit_index = hit_index | 3'(entry);
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (~slot_valid[entry]) begin
        free_index = 3'(entry);
      end
    end
  end

  // decide the merge
  assign park_hit = group & item_hold & hit_any;
  assign allocate = group & item_hold & ~hit_any & ~slot_full;
  assign resume_hit = group & ~item_hold & hit_any;
  assign entry_write = park_hit | allocate;
  assign group_kind = (park_hit | allocate) ? KIND_PARKED : KIND_RESUME;

  assign read_enable = group & hit_any;
  assign read_address = {item_slot, hit_index};
  assign entry_address = {item_slot, hit_any ? hit_index : free_index};

  // update the tags at once, so the next group sees them
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (claim) begin
          tag_valid[item_slot][entry] <= 1'b0;
        end else if (allocate && free_index == 3'(entry)) begin
          tag_valid[item_slot][entry] <= 1'b1;
        end else if (resume_hit && hit_index == 3'(entry)) begin
          tag_valid[item_slot][entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic        tag_clk;
      logic [39:0] entry_key;

      cst_clock_gate u_gate (
        .clk       (clk),
        .enable    (allocate & (item_slot == 2'(slot)) & (free_index == 3'(entry))),
        .scan_en   (scan_en),
        .reset     (reset),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        entry_key <= item_key;
      end

      assign tag_key[slot][entry] = entry_key;
    end
  end

  // masks and record indices
  cst_rf_32x46 u_entries (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word),
    .write_mask    ({46{1'b1}}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // register the decision; the two writes still ahead of this read are forwarded
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_valid <= item_valid;
      stage_write <= entry_write;
    end
  end

  cst_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (item_valid),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_uses_entry <= group & hit_any;
    stage_write_address <= entry_address;
    stage_forward_last <= stage_write & (stage_write_address == read_address);
    stage_forward_earlier <= write_valid & (write_address == read_address);
    stage_kind <= item_group ? group_kind : item_kind;
    stage_cause <= item_cause;
    stage_slot <= item_slot;
    stage_port <= item_port;
    stage_mask <= item_mask;
    stage_pc <= item_pc;
    stage_depth <= item_depth;
    stage_record <= item_record;
  end

  // merge with the entry
  always_comb begin
    if (stage_forward_last) begin
      entry_word = write_word;
    end else if (stage_forward_earlier) begin
      entry_word = write_word_earlier;
    end else begin
      entry_word = read_data;
    end
  end

  assign merged_mask = stage_uses_entry ? (entry_word[31:0] | stage_mask) : stage_mask;
  assign merged_record = stage_uses_entry ? entry_word[45:32] : stage_record;

  // write the entry back a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid & stage_write;
    end
  end

  cst_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage_valid & stage_write),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= stage_write_address;
    write_word <= {merged_record, merged_mask};
  end

  // keep the word that was in the write register a cycle ago
  always_ff @(posedge clk) begin
    write_word_earlier <= write_word;
  end

  // descriptor register
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= stage_valid;
    end
  end

  cst_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_port <= stage_port;
    desc[DESC_MASK +: 32] <= merged_mask;
    desc[DESC_PC +: 32] <= stage_pc;
    desc[DESC_RECORD +: 14] <= merged_record;
    desc[DESC_DEPTH +: 8] <= stage_depth;
    desc[DESC_SLOT +: 4] <= {stage_slot, 2'b00};
    desc[DESC_KIND +: 3] <= stage_kind;
    desc[DESC_CAUSE +: 3] <= stage_cause;
  end

endmodule
