// Frame buffers and return splitter

module cst_bg_splitter
  import cst_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // RETURN being read
  input  logic         return_start,
  input  logic         return_buffer,
  output logic         fill_ready,

  // decoded quads
  input  logic         decoded_valid,
  input  logic [2:0]   decoded_quad,
  input  logic         decoded_buffer,
  input  logic [215:0] decoded_frames,
  input  logic [3:0]   decoded_lanes,

  // operation order queue head
  input  logic         head_valid,
  input  logic         head_return,
  input  logic [2:0]   head_kind,
  input  logic [2:0]   head_cause,
  input  logic [1:0]   head_slot,
  input  logic [1:0]   head_port,
  input  logic         head_hold,
  input  logic [31:0]  head_mask,
  input  logic [31:0]  head_pc,
  output logic         pop,

  // room for one more item downstream
  input  logic         issue_ready,

  // item register, a group or a single descriptor
  output logic         item_valid,
  output logic         item_group,
  output logic [2:0]   item_kind,
  output logic [2:0]   item_cause,
  output logic [1:0]   item_slot,
  output logic [1:0]   item_port,
  output logic         item_hold,
  output logic [31:0]  item_mask,
  output logic [31:0]  item_pc,
  output logic [7:0]   item_depth,
  output logic [13:0]  item_record
);

  logic [1:0][31:0][53:0] frame;
  logic [1:0][31:0]       have;
  logic [1:0]             complete;
  logic [1:0]             busy;
  logic [1:0][53:0]       first_key;

  logic [2:0][3:0][53:0]  landing_frame;
  logic [2:0][3:0]        landing_lanes;
  logic [2:0]             landing_valid;

  logic                   fill_buffer;
  logic                   fill_pending;
  logic                   fill_assigned;
  logic                   fill_assign;
  logic                   direct;
  logic [2:0]             copy;

  logic [3:0][53:0]       decoded_frame;
  logic [53:0]            quad_key;
  logic [53:0]            stream_key;
  logic                   stream_found;
  logic                   prior_found;

  logic                   split_buffer;
  logic [7:0]             split_buffer_copy;
  logic                   split_first;
  logic [53:0]            leader_key;
  logic [31:0][53:0]      lane_frame;
  logic [31:0]            lane_have;
  logic [53:0]            key;
  logic [31:0]            match;
  logic [31:0]            have_next;
  logic [53:0]            next_key;
  logic                   last;

  logic                   head_error;
  logic                   error_pending;
  logic                   token_go;
  logic                   error_go;
  logic                   split_go;
  logic                   group_go;
  logic                   finish;
  logic                   finish_error_now;
  logic                   issue;
  logic                   stream_clk;
  logic                   leader_clk;
  logic                   item_clk;

  assign decoded_frame = decoded_frames;

  // assign the frame buffer to the RETURN being read once it is free
  assign fill_assign = fill_pending & ~busy[fill_buffer];
  assign fill_ready = fill_assigned | fill_assign;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
      fill_assigned <= 1'b0;
      fill_buffer <= 1'b0;
    end else if (return_start) begin
      fill_pending <= 1'b1;
      fill_assigned <= 1'b0;
      fill_buffer <= return_buffer;
    end else if (fill_assign) begin
      fill_pending <= 1'b0;
      fill_assigned <= 1'b1;
    end
  end

  // land early quads until the buffer is assigned, then copy them in
  assign direct = decoded_valid & ((decoded_quad >= 3'd3) | fill_ready);

  always_comb begin
    for (int quad = 0; quad < 3; quad++) begin
      copy[quad] = fill_assigned & landing_valid[quad];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing_valid <= '0;
    end else begin
      for (int quad = 0; quad < 3; quad++) begin
        if (decoded_valid & ~direct & (decoded_quad == 3'(quad))) begin
          landing_valid[quad] <= 1'b1;
        end else if (copy[quad]) begin
          landing_valid[quad] <= 1'b0;
        end
      end
    end
  end

  for (genvar quad = 0; quad < 3; quad++) begin : g_landing
    logic             landing_clk;
    logic [3:0][53:0] quad_frame;
    logic [3:0]       quad_lanes;

    cst_clock_gate u_gate (
      .clk       (clk),
      .enable    (decoded_valid & ~direct & (decoded_quad == 3'(quad))),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      quad_frame <= decoded_frame;
      quad_lanes <= decoded_lanes;
    end

    assign landing_frame[quad] = quad_frame;
    assign landing_lanes[quad] = quad_lanes;
  end

  // find the first leader while the quads are decoded
  always_comb begin
    quad_key = decoded_frame[3];
    for (int lane = 2; lane >= 0; lane--) begin
      if (decoded_lanes[lane]) begin
        quad_key = decoded_frame[lane];
      end
    end
  end

  assign prior_found = stream_found & (decoded_quad != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_found <= 1'b0;
    end else if (decoded_valid) begin
      stream_found <= prior_found | (|decoded_lanes);
    end
  end

  cst_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (decoded_valid & ~prior_found),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_key <= quad_key;
  end

  // write the buffers, one gate a quad
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar quad = 0; quad < 8; quad++) begin : g_quad
      logic             from_decoder;
      logic             from_landing;
      logic             quad_clk;
      logic [3:0][53:0] quad_frame;

      assign from_decoder = direct & (decoded_buffer == 1'(buffer)) & (decoded_quad == 3'(quad));

      if (quad < 3) begin : g_copy
        assign from_landing = copy[quad] & (fill_buffer == 1'(buffer));
      end else begin : g_no_copy
        assign from_landing = 1'b0;
      end

      cst_clock_gate u_gate (
        .clk       (clk),
        .enable    (from_decoder | from_landing),
        .scan_en   (scan_en),
        .reset     (reset),
        .gated_clk (quad_clk)
      );

      if (quad < 3) begin : g_copy_data
        always_ff @(posedge quad_clk) begin
          quad_frame <= from_landing ? landing_frame[quad] : decoded_frame;
        end
      end else begin : g_direct_data
        always_ff @(posedge quad_clk) begin
          quad_frame <= decoded_frame;
        end
      end

      assign frame[buffer][4 * quad +: 4] = quad_frame;
    end

    // keep the first leader with the buffer
    logic        first_clk;
    logic [53:0] buffer_first_key;

    cst_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (direct & (decoded_buffer == 1'(buffer)) & (decoded_quad == 3'd7)),
      .scan_en   (scan_en),
      .reset     (reset),
      .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
      buffer_first_key <= prior_found ? stream_key : quad_key;
    end

    assign first_key[buffer] = buffer_first_key;
  end

  // split the current buffer, one group a cycle; each quad has its own copy of the buffer select
  // to keep its fan-out off the compare path
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_frame[lane] = frame[split_buffer_copy[lane / 4]][lane];
      lane_have[lane] = have[split_buffer_copy[lane / 4]][lane];
    end
  end

  assign key = split_first ? first_key[split_buffer] : leader_key;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      match[lane] = lane_have[lane]
                  & (lane_frame[lane][FRAME_PC +: 32] == key[FRAME_PC +: 32])
                  & (lane_frame[lane][FRAME_DEPTH +: 8] == key[FRAME_DEPTH +: 8]);
    end
  end

  assign have_next = lane_have & ~match;
  assign last = ~(|have_next);

  cst_bg_leader_select u_leader (
    .candidates (have_next),
    .frames     (lane_frame),
    .leader     (next_key)
  );

  // walk the operations in order
  assign head_error = (|head_mask) | (|head_pc);
  assign token_go = head_valid & ~head_return & issue_ready;
  assign error_go = head_valid & head_return & error_pending & issue_ready;
  assign split_go = head_valid & head_return & ~error_pending & complete[split_buffer] & issue_ready;
  assign group_go = split_go & (|lane_have);
  assign finish = split_go & (~(|lane_have) | last);
  assign finish_error_now = finish & head_error & ~group_go;
  assign issue = token_go | error_go | group_go | finish_error_now;
  assign pop = token_go | error_go | (finish & ~(head_error & group_go));

  always_ff @(posedge clk) begin
    if (reset) begin
      split_buffer <= 1'b0;
      split_buffer_copy <= '0;
      split_first <= 1'b1;
      error_pending <= 1'b0;
    end else begin
      if (finish) begin
        split_buffer <= ~split_buffer;
        split_buffer_copy <= ~split_buffer_copy;
        split_first <= 1'b1;
      end else if (group_go) begin
        split_first <= 1'b0;
      end
      if (finish & head_error & group_go) begin
        error_pending <= 1'b1;
      end else if (error_go) begin
        error_pending <= 1'b0;
      end
    end
  end

  cst_clock_gate u_leader_gate (
    .clk       (clk),
    .enable    (group_go),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (leader_clk)
  );

  always_ff @(posedge leader_clk) begin
    leader_key <= next_key;
  end

  // track buffer state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      complete <= '0;
      have <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic [31:0] lanes_written;
        lanes_written = '0;
        for (int quad = 0; quad < 8; quad++) begin
          if (direct && decoded_buffer == 1'(buffer) && decoded_quad == 3'(quad)) begin
            lanes_written[4 * quad +: 4] = decoded_lanes;
          end else if (quad < 3 && copy[quad % 3] && fill_buffer == 1'(buffer)) begin
            lanes_written[4 * quad +: 4] = landing_lanes[quad % 3];
          end
        end
        if (fill_assign && fill_buffer == 1'(buffer)) begin
          busy[buffer] <= 1'b1;
          complete[buffer] <= 1'b0;
          have[buffer] <= lanes_written;
        end else if (finish && split_buffer == 1'(buffer)) begin
          busy[buffer] <= 1'b0;
          complete[buffer] <= 1'b0;
          have[buffer] <= '0;
        end else begin
          if (direct && decoded_buffer == 1'(buffer) && decoded_quad == 3'd7) begin
            complete[buffer] <= 1'b1;
          end
          if (group_go && split_buffer == 1'(buffer)) begin
            have[buffer] <= have_next;
          end else begin
            have[buffer] <= have[buffer] | lanes_written;
          end
        end
      end
    end
  end

  // issue a group, a queued descriptor or a RETURN's error
  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= issue;
    end
  end

  cst_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (group_go) begin
      item_group <= 1'b1;
      item_kind <= KIND_RESUME;
      item_cause <= CAUSE_NONE;
      item_mask <= match;
      item_pc <= key[FRAME_PC +: 32];
      item_depth <= key[FRAME_DEPTH +: 8];
      item_record <= key[FRAME_RECORD +: 14];
    end else begin
      item_group <= 1'b0;
      item_kind <= head_kind;
      item_cause <= head_cause;
      item_mask <= head_mask;
      item_pc <= head_pc;
      item_depth <= '0;
      item_record <= '0;
    end
    item_slot <= head_slot;
    item_port <= head_port;
    item_hold <= head_hold;
  end

endmodule
