// Top-six cluster selection from the hand-off copy into the tree input register.
module dvf_cluster_select
  import dvf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // HAND-OFF COPY
  input  logic                           handoff_valid,
  input  logic [3:0][CLUSTERS-1:0]       handoff_open,      // one copy for each quarter of the table
  input  logic [CLUSTERS-1:0][12:0]      handoff_x,
  input  logic [CLUSTERS-1:0][12:0]      handoff_y,
  input  logic [CLUSTERS-1:0][12:0]      handoff_z,
  input  logic [CLUSTERS-1:0][12:0]      handoff_r,
  input  logic [1:0][CLUSTERS-1:0][8:0]  handoff_count,     // one copy for each half of the table
  input  logic [CLUSTERS-1:0][14:0]      handoff_dzsum,
  input  logic [8:0]                     handoff_vertices,
  input  logic [5:0]                     handoff_tracks,
  input  logic                           handoff_overflow,
  input  logic [20:0]                    handoff_threshold,
  output logic                           handoff_release,

  // TREE INPUT REGISTER
  input  logic                           trees_free,
  output logic                           trees_start,
  output logic [12:0]                    trees_start_copy,  // one for each slice of the trees' slot mux
  output logic [SLOTS-1:0][12:0]         slot_x,
  output logic [SLOTS-1:0][12:0]         slot_y,
  output logic [SLOTS-1:0][12:0]         slot_z,
  output logic [SLOTS-1:0][12:0]         slot_r,
  output logic [SLOTS-1:0][8:0]          slot_count,
  output logic [SLOTS-1:0][14:0]         slot_dzsum,
  output logic [4:0]                     event_clusters,
  output logic [8:0]                     event_vertices,
  output logic [5:0]                     event_tracks,
  output logic                           event_overflow,
  output logic [20:0]                    event_threshold
);

  // RANK
  // An entry's rank is the number of open entries ahead of it: a higher count,
  // or an equal count at a lower index. Ranks 6 and up are stored as 7.
  // The counts arrive twice and the open bits four times. Copy h of an entry's
  // count serves its compares with the entries of table half h, and copy q of
  // its open bit those with quarter q, so each compare of two entries is still
  // made once.
  localparam int HALF    = CLUSTERS / 2;
  localparam int QUARTER = CLUSTERS / 4;

  logic [CLUSTERS-1:0][3:0] rank;
  logic [CLUSTERS-1:0][2:0] place;
  logic [4:0]               open_total;
  logic                     ahead;

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      rank[i] = '0;
      for (int j = 0; j < CLUSTERS; j++) begin
        if (j < i) begin
          ahead = handoff_open[i / QUARTER][j] & (handoff_count[i / HALF][j] >= handoff_count[j / HALF][i]);
        end else if (j > i) begin
          ahead = handoff_open[i / QUARTER][j] & (handoff_count[i / HALF][j] > handoff_count[j / HALF][i]);
        end else begin
          ahead = 1'b0;
        end
        rank[i] = rank[i] + 4'(ahead);
      end
    end
  end

  // The hand-off copy is static while it is valid, so the places follow it
  // with one cycle of delay and need no enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CLUSTERS; i++) begin
      if (handoff_open[i / QUARTER][i] && rank[i] < 4'(SLOTS)) begin
        place[i] <= rank[i][2:0];
      end else begin
        place[i] <= 3'd7;
      end
    end
  end

  always_comb begin
    open_total = '0;
    for (int i = 0; i < CLUSTERS; i++) begin
      open_total = open_total + 5'(handoff_open[i / QUARTER][i]);
    end
  end

  // CONTROL
  logic       ranked;      // places hold the current hand-off copy
  logic       loading;
  logic [2:0] load_slot;
  logic       load_first;

  assign load_first      = ranked & !loading & trees_free;
  assign handoff_release = loading & (load_slot == 3'(SLOTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranked      <= 1'b0;
      loading     <= 1'b0;
      trees_start <= 1'b0;
    end else begin
      ranked      <= handoff_valid & !handoff_release;
      loading     <= load_first | (loading & !handoff_release);
      trees_start <= load_first;
    end
  end

  // trees_start is copied once for each slice of the trees' slot mux, because
  // of fanout. Each copy has its own process, since synthesis trims a register
  // whose bits all take the same next state, even when it is kept.
  for (genvar k = 0; k < 13; k++) begin : g_start_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        trees_start_copy[k] <= 1'b0;
      end else begin
        trees_start_copy[k] <= load_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      load_slot <= 3'd1;
    end else if (loading) begin
      load_slot <= load_slot + 3'd1;
    end
  end

  // SLOT MUX
  logic [2:0]  target;
  logic [12:0] pick_x;
  logic [12:0] pick_y;
  logic [12:0] pick_z;
  logic [12:0] pick_r;
  logic [8:0]  pick_count;
  logic [14:0] pick_dzsum;

  assign target = loading ? load_slot : 3'd0;

  // A slot with no entry of its rank picks nothing and loads zero features.
  always_comb begin
    pick_x     = '0;
    pick_y     = '0;
    pick_z     = '0;
    pick_r     = '0;
    pick_count = '0;
    pick_dzsum = '0;
    for (int i = 0; i < CLUSTERS; i++) begin
      if (place[i] == target) begin
        pick_x     = pick_x | handoff_x[i];
        pick_y     = pick_y | handoff_y[i];
        pick_z     = pick_z | handoff_z[i];
        pick_r     = pick_r | handoff_r[i];
        pick_count = pick_count | handoff_count[i / HALF][i];
        pick_dzsum = pick_dzsum | handoff_dzsum[i];
      end
    end
  end

  // TREE INPUT REGISTER
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [12:0] x;
    logic [12:0] y;
    logic [12:0] z;
    logic [12:0] r;
    logic [8:0]  count;
    logic [14:0] dzsum;

    dvf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((target == 3'(s) && (load_first || loading)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      x     <= pick_x;
      y     <= pick_y;
      z     <= pick_z;
      r     <= pick_r;
      count <= pick_count;
      dzsum <= pick_dzsum;
    end

    assign slot_x[s]     = x;
    assign slot_y[s]     = y;
    assign slot_z[s]     = z;
    assign slot_r[s]     = r;
    assign slot_count[s] = count;
    assign slot_dzsum[s] = dzsum;

    // event fields travel with slot 0
    if (s == 0) begin : g_event
      always_ff @(posedge slot_clk) begin
        event_clusters  <= open_total;
        event_vertices  <= handoff_vertices;
        event_tracks    <= handoff_tracks;
        event_overflow  <= handoff_overflow;
        event_threshold <= handoff_threshold;
      end
    end
  end

endmodule
