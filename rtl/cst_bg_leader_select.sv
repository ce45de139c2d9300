// Lowest-lane frame select

module cst_bg_leader_select (
  input  logic [31:0]       candidates,
  input  logic [31:0][53:0] frames,
  output logic [53:0]       leader
);

  // A tree of 2:1 muxes, each taking its lower half whenever that half holds a candidate,
  // keeps the select five muxes deep instead of a priority encoder followed by a 32:1 mux.
  logic [15:0]       any_16;
  logic [15:0][53:0] frame_16;
  logic [7:0]        any_8;
  logic [7:0][53:0]  frame_8;
  logic [3:0]        any_4;
  logic [3:0][53:0]  frame_4;
  logic              any_low;
  logic [1:0][53:0]  frame_2;

  always_comb begin
    for (int node = 0; node < 16; node++) begin
      any_16[node] = candidates[2 * node] | candidates[2 * node + 1];
      frame_16[node] = candidates[2 * node] ? frames[2 * node] : frames[2 * node + 1];
    end
    for (int node = 0; node < 8; node++) begin
      any_8[node] = any_16[2 * node] | any_16[2 * node + 1];
      frame_8[node] = any_16[2 * node] ? frame_16[2 * node] : frame_16[2 * node + 1];
    end
    for (int node = 0; node < 4; node++) begin
      any_4[node] = any_8[2 * node] | any_8[2 * node + 1];
      frame_4[node] = any_8[2 * node] ? frame_8[2 * node] : frame_8[2 * node + 1];
    end
    for (int node = 0; node < 2; node++) begin
      frame_2[node] = any_4[2 * node] ? frame_4[2 * node] : frame_4[2 * node + 1];
    end
    any_low = any_4[0] | any_4[1];
    leader = any_low ? frame_2[0] : frame_2[1];
  end

endmodule
