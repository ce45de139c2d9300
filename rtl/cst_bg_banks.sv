// Frame banks with SEC-DED

module cst_bg_banks #(
  parameter int ENTRY_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // access request, registered at the macro inputs
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [3:0]            access_enable,
  input  logic [31:0]           access_address,
  input  logic [215:0]          access_frames,
  input  logic [7:0]            access_flip,
  input  logic [2:0]            access_quad,
  input  logic                  access_buffer,
  input  logic [ENTRY_BITS-1:0] access_entry,

  // decoded read data
  output logic                  decoded_valid,
  output logic [2:0]            decoded_quad,
  output logic                  decoded_buffer,
  output logic [ENTRY_BITS-1:0] decoded_entry,
  output logic [215:0]          decoded_frames,
  output logic [3:0]            decoded_lanes,
  output logic [3:0]            decoded_uncorrectable,

  // frames corrected and uncorrectable in this cycle
  output logic [2:0]            corrected_count,
  output logic [2:0]            uncorrected_count
);

  logic             access_clk;
  logic             write_clk;
  logic             read_clk;
  logic [3:0][61:0] codeword;
  logic [3:0]       bank_enable;
  logic             bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;

  logic                  macro_valid;
  logic [2:0]            macro_quad;
  logic                  macro_buffer;
  logic [ENTRY_BITS-1:0] macro_entry;
  logic [3:0]            macro_pop;
  logic                  issue_valid;
  logic [2:0]            issue_quad;
  logic                  issue_buffer;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [3:0]            issue_pop;

  logic [3:0][61:0] read_register;
  logic [3:0]       read_pop;
  logic [3:0]       lane_corrected;
  logic [3:0]       lane_uncorrectable;

  // encode write frames
  for (genvar bank = 0; bank < 4; bank++) begin : g_encode
    cst_secded54_enc u_encode (
      .data     (access_frames[54 * bank +: 54]),
      .codeword (codeword[bank])
    );
  end

  // register the access at the macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      issue_valid <= 1'b0;
    end else begin
      bank_enable <= access_valid ? access_enable : 4'b0000;
      issue_valid <= access_valid & ~access_write;
    end
  end

  cst_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    bank_write <= access_write;
    bank_address <= access_address;
    issue_quad <= access_quad;
    issue_buffer <= access_buffer;
    issue_entry <= access_entry;
    issue_pop <= access_enable;
  end

  // flip the injected bits after encoding
  cst_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (access_valid & access_write),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_data[bank] <= {2'b00, codeword[bank][61:2], codeword[bank][1:0] ^ access_flip[2 * bank +: 2]};
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cst_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // follow the read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      decoded_valid <= 1'b0;
    end else begin
      macro_valid <= issue_valid;
      decoded_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      macro_quad <= issue_quad;
      macro_buffer <= issue_buffer;
      macro_entry <= issue_entry;
      macro_pop <= issue_pop;
    end
  end

  // register the read data
  cst_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (macro_valid),
    .scan_en   (scan_en),
    .reset     (reset),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    decoded_quad <= macro_quad;
    decoded_buffer <= macro_buffer;
    decoded_entry <= macro_entry;
    read_pop <= macro_pop;
    for (int bank = 0; bank < 4; bank++) begin
      read_register[bank] <= bank_read_data[bank][61:0];
    end
  end

  // decode and correct
  for (genvar bank = 0; bank < 4; bank++) begin : g_decode
    cst_secded54_dec u_decode (
      .codeword      (read_register[bank]),
      .data          (decoded_frames[54 * bank +: 54]),
      .corrected     (lane_corrected[bank]),
      .uncorrectable (lane_uncorrectable[bank])
    );
  end

  // only frames popped by active, non-empty lanes count
  assign decoded_lanes = read_pop & ~lane_uncorrectable;
  assign decoded_uncorrectable = read_pop & lane_uncorrectable;

  always_comb begin
    corrected_count = '0;
    uncorrected_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      corrected_count = corrected_count + {2'b00, decoded_valid & read_pop[bank] & lane_corrected[bank]};
      uncorrected_count = uncorrected_count + {2'b00, decoded_valid & read_pop[bank] & lane_uncorrectable[bank]};
    end
  end

endmodule
