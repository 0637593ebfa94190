// Boosted decision trees: four banks walked in step, leaf sums, best slot and result word.
module dvf_bdt
  import dvf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // TREE INPUT REGISTER
  input  logic                           trees_start,
  output logic                           trees_free,
  input  logic [SLOTS-1:0][12:0]         slot_x,
  input  logic [SLOTS-1:0][12:0]         slot_y,
  input  logic [SLOTS-1:0][12:0]         slot_z,
  input  logic [SLOTS-1:0][12:0]         slot_r,
  input  logic [SLOTS-1:0][8:0]          slot_count,
  input  logic [SLOTS-1:0][14:0]         slot_dzsum,
  input  logic [4:0]                     event_clusters,
  input  logic [8:0]                     event_vertices,
  input  logic [5:0]                     event_tracks,
  input  logic                           event_overflow,
  input  logic [20:0]                    event_threshold,

  // RESULT
  output logic                           result_valid,
  output logic [47:0]                    result_word,
  input  logic                           result_taken,

  // TREE MEMORY PORT
  input  logic                           tm_req,
  input  logic                           tm_we,
  input  logic [1:0]                     tm_bank,
  input  logic [7:0]                     tm_addr,
  input  logic [31:0]                    tm_wdata,
  output logic [31:0]                    tm_rdata
);

  // WALK SEQUENCE
  // Slot outer, tree inner, five reads a walk. The banks share the sequence and
  // differ only in the path through their own trees.
  logic       walking;     // rdata holds a word of the walk
  logic [2:0] level;
  logic [2:0] tree;
  logic [2:0] slot;
  logic       leaf_read;
  logic       last_walk;
  logic       walk_read;
  logic       descend;
  logic [2:0] walk_tree;

  assign leaf_read = walking & (level == 3'd4);
  assign last_walk = (slot == 3'(SLOTS - 1)) & (tree == 3'(BANK_TREES - 1));
  assign walk_read = trees_start | (walking & !(leaf_read & last_walk));
  assign descend   = walking & (level != 3'd4);

  always_comb begin
    if (trees_start) begin
      walk_tree = 3'd0;
    end else if (descend) begin
      walk_tree = tree;
    end else begin
      walk_tree = tree + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (trees_start) begin
      walking <= 1'b1;
    end else if (leaf_read && last_walk) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trees_start) begin
      level <= 3'd0;
      tree  <= 3'd0;
      slot  <= 3'd0;
    end else if (leaf_read) begin
      level <= 3'd0;
      tree  <= tree + 3'd1;
      if (tree == 3'(BANK_TREES - 1)) begin
        slot <= slot + 3'd1;
      end
    end else if (descend) begin
      level <= level + 3'd1;
    end
  end

  // FEATURES
  // The walked slot's features are registered ahead of its first walk, so the
  // slot mux stays out of the walk loop.
  logic [2:0]                next_slot;
  logic                      features_load;
  logic                      features_clk;
  logic [5:0][15:0]          slot_features;
  logic [FEATURES-1:0][15:0] features;

  assign next_slot     = trees_start ? 3'd0 : slot + 3'd1;
  assign features_load = trees_start | (leaf_read & (tree == 3'(BANK_TREES - 1)) & !last_walk);

  dvf_clock_gate u_features_gate (
    .clk         (clk),
    .enable      (features_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (features_clk)
  );

  always_ff @(posedge features_clk) begin
    slot_features[0] <= 16'($signed(slot_x[next_slot]));
    slot_features[1] <= 16'($signed(slot_y[next_slot]));
    slot_features[2] <= 16'($signed(slot_z[next_slot]));
    slot_features[3] <= 16'(slot_r[next_slot]);
    slot_features[4] <= 16'(slot_count[next_slot]);
    slot_features[5] <= 16'(slot_dzsum[next_slot]);
  end

  assign features = {32'd0, slot_features};

  // BANKS
  logic [BANKS-1:0][31:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dvf_bdt_bank u_bank (
      .clk       (clk),
      .features  (features),
      .walk_read (walk_read),
      .descend   (descend),
      .walk_tree (walk_tree),
      .tm_select (tm_req && tm_bank == 2'(b)),
      .tm_we     (tm_we),
      .tm_addr   (tm_addr),
      .tm_wdata  (tm_wdata),
      .rdata     (bank_rdata[b])
    );
  end

  assign tm_rdata = bank_rdata[tm_bank];

  // LEAF SUM
  logic signed [16:0] pair_low;
  logic signed [16:0] pair_high;
  logic signed [17:0] leaf_total;
  logic signed [20:0] slot_score;
  logic               pair_valid;
  logic               total_valid;
  logic               score_valid;
  logic               pair_first;
  logic               total_first;
  logic               pair_last;
  logic               total_last;
  logic [2:0]         pair_slot;
  logic [2:0]         total_slot;
  logic [2:0]         score_slot;

  always_ff @(posedge clk) begin
    pair_low    <= $signed(bank_rdata[0][15:0]) + $signed(bank_rdata[1][15:0]);
    pair_high   <= $signed(bank_rdata[2][15:0]) + $signed(bank_rdata[3][15:0]);
    pair_first  <= tree == 3'd0;
    pair_last   <= tree == 3'(BANK_TREES - 1);
    pair_slot   <= slot;
    leaf_total  <= pair_low + pair_high;
    total_first <= pair_first;
    total_last  <= pair_last;
    total_slot  <= pair_slot;
    score_slot  <= total_slot;
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      slot_score <= (total_first ? 21'sd0 : slot_score) + 21'(leaf_total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      total_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      pair_valid  <= leaf_read;
      total_valid <= pair_valid;
      score_valid <= total_valid & total_last;
    end
  end

  // BEST SLOT
  // Slot 0 seeds the search, and a later slot must be valid and strictly higher.
  logic signed [20:0] best_score;
  logic [2:0]         best_slot;
  logic               scored;
  logic               word_write;

  always_ff @(posedge clk) begin
    if (score_valid) begin
      if (score_slot == 3'd0 || (5'(score_slot) < event_clusters && slot_score > best_score)) begin
        best_score <= slot_score;
        best_slot  <= score_slot;
      end
    end
  end

  // RESULT WORD
  logic        found;
  logic        accept;
  logic [47:0] word;

  assign found      = event_clusters != 5'd0;
  assign accept     = found & (best_score >= $signed(event_threshold));
  assign word_write = scored & (!result_valid | result_taken);

  always_comb begin
    word        = '0;
    word[20:0]  = found ? best_score : 21'd0;
    word[23:21] = found ? best_slot : 3'd7;
    word[28:24] = event_clusters;
    word[37:29] = event_vertices;
    word[43:38] = event_tracks;
    word[44]    = accept;
    word[46]    = event_overflow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scored       <= 1'b0;
      trees_free   <= 1'b1;
      result_valid <= 1'b0;
    end else begin
      scored       <= (score_valid & (score_slot == 3'(SLOTS - 1))) | (scored & !word_write);
      trees_free   <= word_write | (trees_free & !trees_start);
      result_valid <= word_write | (result_valid & !result_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      result_word <= word;
    end
  end

  // CHECKS
  walk_overlap : assert property (@(posedge clk) disable iff (!rst_n)
    !(trees_start && walking));

endmodule
