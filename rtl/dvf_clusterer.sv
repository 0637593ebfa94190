// Vertex clusterer with its event FIFO and the hand-off copy of the table.
module dvf_clusterer
  import dvf_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // VERTICES
  input  logic [LANES-1:0]               v_valid,
  input  logic [LANES-1:0]               v_eoe,
  input  logic [LANES-1:0]               v_d2_nonzero,
  input  logic [LANES-1:0][12:0]         v_x,
  input  logic [LANES-1:0][12:0]         v_y,
  input  logic [LANES-1:0][12:0]         v_z,
  input  logic [LANES-1:0][12:0]         v_r,
  input  logic [LANES-1:0][11:0]         v_dz,
  input  logic [LANES-1:0][VERTEX_COPIES-1:0][12:0] v_x_copy,   // one for each entry
  input  logic [LANES-1:0][VERTEX_COPIES-1:0][12:0] v_y_copy,
  input  logic [LANES-1:0][VERTEX_COPIES-1:0][12:0] v_z_copy,

  // EVENT CONFIGURATION
  input  logic                           ev_start,
  input  logic [11:0]                    ev_vertex_dz,
  input  logic [11:0]                    ev_cluster_xy,
  input  logic [11:0]                    ev_cluster_z,
  input  logic [20:0]                    ev_score_threshold,
  input  logic [5:0]                     ev_tracks,

  // HAND-OFF COPY
  input  logic                           handoff_release,
  output logic                           handoff_valid,
  output logic [3:0][CLUSTERS-1:0]       handoff_open,      // one copy for each quarter of the table
  output logic [CLUSTERS-1:0][12:0]      handoff_x,
  output logic [CLUSTERS-1:0][12:0]      handoff_y,
  output logic [CLUSTERS-1:0][12:0]      handoff_z,
  output logic [CLUSTERS-1:0][12:0]      handoff_r,
  output logic [1:0][CLUSTERS-1:0][8:0]  handoff_count,     // one copy for each half of the table
  output logic [CLUSTERS-1:0][14:0]      handoff_dzsum,
  output logic [8:0]                     handoff_vertices,
  output logic [5:0]                     handoff_tracks,
  output logic                           handoff_overflow,
  output logic [20:0]                    handoff_threshold,

  output logic                           overflow_seen     // one cycle per dropped vertex
);

  // WINDOW TEST
  function automatic logic near(input logic [12:0] a, input logic [12:0] b, input logic [11:0] window);
    logic signed [13:0] difference;
    logic signed [13:0] limit;
    difference = $signed({a[12], a}) - $signed({b[12], b});
    limit = $signed({2'b00, window});
    return (difference <= limit) && (-difference <= limit);
  endfunction

  // EVENT FIFO
  logic        head_valid;
  logic [11:0] head_vertex_dz;
  logic [11:0] head_cluster_xy;
  logic [11:0] head_cluster_z;
  logic [20:0] head_threshold;
  logic [5:0]  head_tracks;
  logic        tail_valid;
  logic [11:0] tail_vertex_dz;
  logic [11:0] tail_cluster_xy;
  logic [11:0] tail_cluster_z;
  logic [20:0] tail_threshold;
  logic [5:0]  tail_tracks;
  logic        close;
  logic        head_from_tail;
  logic        head_from_start;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign head_from_tail  = close & tail_valid;
  assign head_from_start = ev_start & (close ? !tail_valid : !head_valid);
  assign tail_load       = ev_start & head_valid & (!close | tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= ev_start | tail_valid | (head_valid & !close);
      tail_valid <= tail_load | (tail_valid & !close);
    end
  end

  dvf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_tail | head_from_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_tail) begin
      head_vertex_dz  <= tail_vertex_dz;
      head_cluster_xy <= tail_cluster_xy;
      head_cluster_z  <= tail_cluster_z;
      head_threshold  <= tail_threshold;
      head_tracks     <= tail_tracks;
    end else begin
      head_vertex_dz  <= ev_vertex_dz;
      head_cluster_xy <= ev_cluster_xy;
      head_cluster_z  <= ev_cluster_z;
      head_threshold  <= ev_score_threshold;
      head_tracks     <= ev_tracks;
    end
  end

  dvf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_vertex_dz  <= ev_vertex_dz;
    tail_cluster_xy <= ev_cluster_xy;
    tail_cluster_z  <= ev_cluster_z;
    tail_threshold  <= ev_score_threshold;
    tail_tracks     <= ev_tracks;
  end

  // CLUSTER TABLE
  logic [CLUSTERS-1:0]       open_entries;   // always a prefix of the table
  logic [CLUSTERS-1:0][12:0] entry_x;
  logic [CLUSTERS-1:0][12:0] entry_y;
  logic [CLUSTERS-1:0][12:0] entry_z;
  logic [CLUSTERS-1:0][12:0] entry_r;
  logic [CLUSTERS-1:0][8:0]  entry_count;
  logic [CLUSTERS-1:0][14:0] entry_dzsum;
  logic [8:0]                vertices;
  logic                      overflow;
  logic                      closed;         // event ended, waiting for the hand-off copy
  logic                      end_of_event;
  logic                      update_eoe;

  // COMPARE STAGE
  // The windows are compared a cycle ahead of the update against the table as
  // registered. An entry opened by the vertex one step ahead is not in that
  // table yet, so each vertex is also compared with the vertices in the update
  // stage and with the earlier lanes of its own cycle.
  localparam int ENTRY_GROUP = CLUSTERS / VERTEX_COPIES;   // entries that share a vertex copy

  logic [LANES-1:0]                compare_accepted;
  logic [LANES-1:0][CLUSTERS-1:0]  compare_table;
  logic [LANES-1:0][LANES-1:0]     compare_ahead;
  logic [LANES-1:0][LANES-1:0]     compare_lane;

  logic [LANES-1:0]                update_accepted;
  logic [LANES-1:0][12:0]          update_x;
  logic [LANES-1:0][12:0]          update_y;
  logic [LANES-1:0][12:0]          update_z;
  logic [LANES-1:0][12:0]          update_r;
  logic [LANES-1:0][11:0]          update_dz;
  logic [LANES-1:0][CLUSTERS-1:0]  table_near;
  logic [LANES-1:0][LANES-1:0]     ahead_near;   // [lane][lane of the vertex ahead]
  logic [LANES-1:0][LANES-1:0]     lane_near;    // [lane][earlier lane]

  // A vertex right behind an end-of-event slot belongs to the next event, whose
  // configuration still waits in the FIFO tail until that slot closes the table.
  logic        next_event;
  logic [11:0] vertex_dz;
  logic [11:0] cluster_xy;
  logic [11:0] cluster_z;

  assign next_event = update_eoe | end_of_event | closed;
  assign vertex_dz  = next_event ? tail_vertex_dz : head_vertex_dz;
  assign cluster_xy = next_event ? tail_cluster_xy : head_cluster_xy;
  assign cluster_z  = next_event ? tail_cluster_z : head_cluster_z;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      compare_accepted[lane] = v_valid[lane] & !v_eoe[lane] & v_d2_nonzero[lane]
                             & (v_dz[lane] <= vertex_dz);

      // Each entry reads its own copy of the vertex, because of fanout.
      for (int i = 0; i < CLUSTERS; i++) begin
        compare_table[lane][i] = near(v_x_copy[lane][i / ENTRY_GROUP], entry_x[i], cluster_xy)
                               & near(v_y_copy[lane][i / ENTRY_GROUP], entry_y[i], cluster_xy)
                               & near(v_z_copy[lane][i / ENTRY_GROUP], entry_z[i], cluster_z);
      end

      for (int other = 0; other < LANES; other++) begin
        compare_ahead[lane][other] = near(v_x[lane], update_x[other], cluster_xy)
                                   & near(v_y[lane], update_y[other], cluster_xy)
                                   & near(v_z[lane], update_z[other], cluster_z);
      end

      compare_lane[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        compare_lane[lane][earlier] = near(v_x[lane], v_x[earlier], cluster_xy)
                                    & near(v_y[lane], v_y[earlier], cluster_xy)
                                    & near(v_z[lane], v_z[earlier], cluster_z);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_accepted <= '0;
      update_eoe      <= 1'b0;
    end else begin
      update_accepted <= compare_accepted;
      update_eoe      <= v_eoe[0];
    end
  end

  always_ff @(posedge clk) begin
    update_x   <= v_x;
    update_y   <= v_y;
    update_z   <= v_z;
    update_r   <= v_r;
    update_dz  <= v_dz;
    table_near <= compare_table;
    ahead_near <= compare_ahead;
    lane_near  <= compare_lane;
  end

  // UPDATE STAGE
  // Lanes are taken in enumeration order, so a later lane also sees the entries that
  // an earlier lane opens in the same cycle.
  logic [LANES-1:0][CLUSTERS-1:0]  match;
  logic [LANES-1:0][CLUSTERS-1:0]  merge;
  logic [LANES-1:0][CLUSTERS-1:0]  claim;
  logic [LANES-1:0][CLUSTERS-1:0]  fresh;        // entries opened by the vertices ahead
  logic [CLUSTERS-1:0]             fresh_any;
  logic [LANES-1:0]                dropped;
  logic [CLUSTERS-1:0]             live;         // open entries of the current event
  logic [CLUSTERS-1:0]             occupied;
  logic [CLUSTERS-1:0]             below;

  // An ended table leaves at the end of this cycle, so a vertex right behind the
  // end-of-event slot starts the next table from empty.
  assign live = (end_of_event | closed) ? '0 : open_entries;

  always_comb begin
    fresh_any = '0;
    for (int other = 0; other < LANES; other++) begin
      fresh_any = fresh_any | fresh[other];
    end
  end

  always_comb begin
    claim    = '0;
    occupied = live;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        match[lane][i] = live[i] & !fresh_any[i] & table_near[lane][i];
        for (int other = 0; other < LANES; other++) begin
          match[lane][i] = match[lane][i] | (fresh[other][i] & ahead_near[lane][other]);
        end
        for (int earlier = 0; earlier < lane; earlier++) begin
          match[lane][i] = match[lane][i] | (claim[earlier][i] & lane_near[lane][earlier]);
        end
      end
      match[lane] = match[lane] & {CLUSTERS{update_accepted[lane]}};

      below = '0;
      for (int i = 1; i < CLUSTERS; i++) begin
        below[i] = below[i-1] | match[lane][i-1];
      end
      merge[lane] = match[lane] & ~below;

      if (update_accepted[lane] && match[lane] == '0) begin
        claim[lane] = ~occupied & {occupied[CLUSTERS-2:0], 1'b1};
      end else begin
        claim[lane] = '0;
      end
      dropped[lane] = update_accepted[lane] & (match[lane] == '0) & (&occupied);
      occupied = occupied | claim[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      fresh <= claim;
    end
  end

  // ENTRY UPDATE
  // The update stage's x, y and z are registered again for the table entries,
  // so that update_x, update_y and update_z serve only the compares ahead,
  // because of fanout.
  logic [CLUSTERS-1:0]       opened;
  logic [CLUSTERS-1:0][12:0] new_x;
  logic [CLUSTERS-1:0][12:0] new_y;
  logic [CLUSTERS-1:0][12:0] new_z;
  logic [CLUSTERS-1:0][12:0] new_r;
  logic [LANES-1:0][12:0]    update_x_entry;
  logic [LANES-1:0][12:0]    update_y_entry;
  logic [LANES-1:0][12:0]    update_z_entry;

  always_ff @(posedge clk) begin
    update_x_entry <= v_x;
    update_y_entry <= v_y;
    update_z_entry <= v_z;
  end

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      opened[i] = 1'b0;
      new_x[i]  = update_x_entry[0];
      new_y[i]  = update_y_entry[0];
      new_z[i]  = update_z_entry[0];
      new_r[i]  = update_r[0];
      for (int lane = 0; lane < LANES; lane++) begin
        opened[i] = opened[i] | claim[lane][i];
        if (lane > 0 && claim[lane][i]) begin
          new_x[i] = update_x_entry[lane];
          new_y[i] = update_y_entry[lane];
          new_z[i] = update_z_entry[lane];
          new_r[i] = update_r[lane];
        end
      end
    end
  end

  // TOTALS STAGE
  // Counts and dz sums feed only the hand-off copy, so they are added a cycle
  // after the decision. This keeps the adders out of the update loop, and the
  // event closes one cycle later to match.
  // The dz sums read their own copies of the hit and opened bits, one for the
  // low and one for the high byte, and a copy of total_dz for every two
  // entries, because of fanout.
  logic [LANES-1:0][CLUSTERS-1:0]      total_hit;
  logic [CLUSTERS-1:0]                 total_opened;
  logic [1:0][LANES-1:0][CLUSTERS-1:0] total_hit_dz;      // [byte of the dz sum]
  logic [1:0][CLUSTERS-1:0]            total_opened_dz;   // [byte of the dz sum]
  logic [7:0][LANES-1:0][11:0]         total_dz;          // [entry / 2]
  logic                                total_eoe;
  logic [CLUSTERS-1:0]                 touched;
  logic [CLUSTERS-1:0][8:0]            new_count;
  logic [CLUSTERS-1:0][14:0]           new_dzsum;
  logic [9:0]                          count_sum;
  logic [15:0]                         dzsum_sum;
  logic [15:0]                         dzsum_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_hit       <= '0;
      total_opened    <= '0;
      total_hit_dz    <= '0;
      total_opened_dz <= '0;
      total_eoe       <= 1'b0;
    end else begin
      total_hit       <= claim | merge;
      total_opened    <= opened;
      total_hit_dz    <= {2{claim | merge}};
      total_opened_dz <= {2{opened}};
      total_eoe       <= update_eoe;
    end
  end

  always_ff @(posedge clk) begin
    total_dz <= {8{update_dz}};
  end

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      touched[i]      = 1'b0;
      count_sum       = total_opened[i] ? 10'd0 : 10'(entry_count[i]);
      dzsum_sum[7:0]  = total_opened_dz[0][i] ? 8'd0 : entry_dzsum[i][7:0];
      dzsum_sum[15:8] = total_opened_dz[1][i] ? 8'd0 : 8'(entry_dzsum[i][14:8]);
      for (int lane = 0; lane < LANES; lane++) begin
        touched[i] = touched[i] | total_hit[lane][i];
        if (total_hit[lane][i]) begin
          count_sum = count_sum + 10'd1;
        end
        dzsum_added     = dzsum_sum + 16'(total_dz[i / 2][lane]);
        dzsum_sum[7:0]  = total_hit_dz[0][lane][i] ? dzsum_added[7:0] : dzsum_sum[7:0];
        dzsum_sum[15:8] = total_hit_dz[1][lane][i] ? dzsum_added[15:8] : dzsum_sum[15:8];
      end

      new_count[i] = count_sum[9] ? 9'd511 : count_sum[8:0];
      new_dzsum[i] = dzsum_sum[15] ? 15'd32767 : dzsum_sum[14:0];
    end
  end

  // Each entry has one gate for its position, written when the entry opens, and
  // one for its count and dz sum.
  for (genvar i = 0; i < CLUSTERS; i++) begin : g_entry
    logic        position_clk;
    logic        totals_clk;
    logic [12:0] x;
    logic [12:0] y;
    logic [12:0] z;
    logic [12:0] r;
    logic [8:0]  count;
    logic [14:0] dzsum;

    dvf_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (opened[i] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    dvf_clock_gate u_totals_gate (
      .clk         (clk),
      .enable      (touched[i] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (totals_clk)
    );

    always_ff @(posedge position_clk) begin
      x <= new_x[i];
      y <= new_y[i];
      z <= new_z[i];
      r <= new_r[i];
    end

    always_ff @(posedge totals_clk) begin
      count <= new_count[i];
      dzsum <= new_dzsum[i];
    end

    assign entry_x[i]     = x;
    assign entry_y[i]     = y;
    assign entry_z[i]     = z;
    assign entry_r[i]     = r;
    assign entry_count[i] = count;
    assign entry_dzsum[i] = dzsum;
  end

  // EVENT STATE
  logic       handoff_free;
  logic [8:0] accepted_now;

  assign end_of_event = total_eoe;
  assign handoff_free = !handoff_valid | handoff_release;
  assign close        = (end_of_event | closed) & handoff_free;

  always_comb begin
    accepted_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_now = accepted_now + 9'(update_accepted[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_entries <= '0;
      vertices     <= '0;
      overflow     <= 1'b0;
    end else if (close) begin
      open_entries <= opened;
      vertices     <= accepted_now;
      overflow     <= |dropped;
    end else begin
      open_entries <= open_entries | opened;
      vertices     <= vertices + accepted_now;
      overflow     <= overflow | (|dropped);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed        <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      closed        <= (end_of_event | closed) & !handoff_free;
      overflow_seen <= |dropped;
    end
  end

  // HAND-OFF COPY
  // The open bits are registered four times, one copy for each quarter of the
  // selection's rank table, and the counts twice, one for each half, because of
  // fanout.
  logic handoff_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= close | (handoff_valid & !handoff_release);
    end
  end

  dvf_clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (close | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    handoff_open      <= {4{open_entries}};
    handoff_x         <= entry_x;
    handoff_y         <= entry_y;
    handoff_z         <= entry_z;
    handoff_r         <= entry_r;
    handoff_count     <= {2{entry_count}};
    handoff_dzsum     <= entry_dzsum;
    handoff_vertices  <= vertices;
    handoff_tracks    <= head_tracks;
    handoff_overflow  <= overflow;
    handoff_threshold <= head_threshold;
  end

  // CHECKS
  closed_table_met : assert property (@(posedge clk) disable iff (!rst_n)
    !((closed || end_of_event) && !handoff_free && (|update_accepted || update_eoe)));

  event_fifo_full : assert property (@(posedge clk) disable iff (!rst_n)
    !(ev_start && tail_valid && !close));

  lanes_end_together : assert property (@(posedge clk) disable iff (!rst_n)
    !v_eoe[0] || &v_eoe);

endmodule
