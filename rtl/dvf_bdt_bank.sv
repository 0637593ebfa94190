// One tree bank: eight trees in a 256 x 32 SRAM, walked one node a cycle.
module dvf_bdt_bank
  import dvf_pkg::*;
(
  input  logic                           clk,

  // WALK
  input  logic [FEATURES-1:0][15:0]      features,    // slot being walked
  input  logic                           walk_read,
  input  logic                           descend,     // rdata holds an internal node
  input  logic [2:0]                     walk_tree,

  // TREE MEMORY PORT
  input  logic                           tm_select,
  input  logic                           tm_we,
  input  logic [7:0]                     tm_addr,
  input  logic [31:0]                    tm_wdata,

  output logic [31:0]                    rdata
);

  logic [3:0]          node;         // low bits of the node being read
  logic [4:0]          left_child;
  logic [4:0]          right_child;
  logic [7:0]          left_addr;
  logic [7:0]          right_addr;
  logic [FEATURES-1:0] not_above;    // feature <= threshold, for every feature
  logic                go_left;
  logic [7:0]          addr;

  // ADDRESS CANDIDATES
  // Both candidates come from registers. The compare only steers the last mux,
  // so hold buffers on the candidates stay out of the walk loop.
  assign left_child  = {node, 1'b1};
  assign right_child = left_child + 5'd1;

  always_comb begin
    if (tm_select) begin
      left_addr  = tm_addr;
      right_addr = tm_addr;
    end else if (descend) begin
      left_addr  = {walk_tree, left_child};
      right_addr = {walk_tree, right_child};
    end else begin
      left_addr  = {walk_tree, 5'd0};
      right_addr = {walk_tree, 5'd0};
    end
  end

  // WALK LOOP
  // Every feature is compared with the threshold and the node's feature index
  // picks one result, so the select is a single bit after the compares instead
  // of a 16-bit mux in front of one.
  always_comb begin
    for (int f = 0; f < FEATURES; f++) begin
      not_above[f] = $signed(features[f]) <= $signed(rdata[15:0]);
    end
  end

  assign go_left = not_above[rdata[18:16]];
  assign addr    = go_left ? left_addr : right_addr;

  always_ff @(posedge clk) begin
    node <= addr[3:0];
  end

  dvf_sram_256x32 u_memory (
    .clk   (clk),
    .ce    (walk_read | tm_select),
    .we    (tm_select & tm_we),
    .addr  (addr),
    .wdata (tm_wdata),
    .rdata (rdata)
  );

endmodule
