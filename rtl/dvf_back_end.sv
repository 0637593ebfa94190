// Back end of the core: clusterer, selection, trees, trigger output and status.
module dvf_back_end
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
  input  logic [LANES-1:0][VERTEX_COPIES-1:0][12:0] v_x_copy,
  input  logic [LANES-1:0][VERTEX_COPIES-1:0][12:0] v_y_copy,
  input  logic [LANES-1:0][VERTEX_COPIES-1:0][12:0] v_z_copy,

  // EVENT CONFIGURATION
  input  logic                           ev_start,
  input  logic [11:0]                    ev_vertex_dz,
  input  logic [11:0]                    ev_cluster_xy,
  input  logic [11:0]                    ev_cluster_z,
  input  logic [20:0]                    ev_score_threshold,
  input  logic [5:0]                     ev_tracks,

  // INGRESS
  input  logic                           evt_close,
  input  logic                           evt_error,
  input  logic                           evt_legal,
  input  logic                           evt_breach,
  input  logic                           running,
  input  logic                           event_open,

  // LANE MONITOR
  input  logic [31:0]                    pair_count,
  input  logic [7:0]                     lat_min,
  input  logic [7:0]                     lat_max,

  // REGISTER PORT
  input  logic                           cfg_clear,
  input  logic                           tm_req,
  input  logic                           tm_we,
  input  logic [1:0]                     tm_bank,
  input  logic [7:0][1:0]                tm_bank_copy,
  input  logic [7:0]                     tm_addr,
  input  logic [31:0]                    tm_wdata,
  output logic [31:0]                    tm_rdata,

  // TRIGGER WORD
  output logic                           trig_valid,
  output logic [63:0]                    trig_data,
  output logic [1:0]                     timer_count,

  // STATUS
  output logic                           st_running,
  output logic                           st_drained,
  output logic                           st_breach,
  output logic                           st_overflow,
  output logic [31:0]                    cnt_events,
  output logic [31:0]                    cnt_errors,
  output logic [31:0]                    cnt_pairs,
  output logic [7:0]                     st_lat_min,
  output logic [7:0]                     st_lat_max
);

  // CLUSTERER
  logic                          handoff_release;
  logic                          handoff_valid;
  logic [3:0][CLUSTERS-1:0]      handoff_open;
  logic [CLUSTERS-1:0][12:0]     handoff_x;
  logic [CLUSTERS-1:0][12:0]     handoff_y;
  logic [CLUSTERS-1:0][12:0]     handoff_z;
  logic [CLUSTERS-1:0][12:0]     handoff_r;
  logic [1:0][CLUSTERS-1:0][8:0] handoff_count;
  logic [CLUSTERS-1:0][14:0]     handoff_dzsum;
  logic [8:0]                    handoff_vertices;
  logic [5:0]                    handoff_tracks;
  logic                          handoff_overflow;
  logic [20:0]                   handoff_threshold;
  logic                          overflow_seen;

  dvf_clusterer #(
    .LANES (LANES)
  ) u_clusterer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .v_valid            (v_valid),
    .v_eoe              (v_eoe),
    .v_d2_nonzero       (v_d2_nonzero),
    .v_x                (v_x),
    .v_y                (v_y),
    .v_z                (v_z),
    .v_r                (v_r),
    .v_dz               (v_dz),
    .v_x_copy           (v_x_copy),
    .v_y_copy           (v_y_copy),
    .v_z_copy           (v_z_copy),
    .ev_start           (ev_start),
    .ev_vertex_dz       (ev_vertex_dz),
    .ev_cluster_xy      (ev_cluster_xy),
    .ev_cluster_z       (ev_cluster_z),
    .ev_score_threshold (ev_score_threshold),
    .ev_tracks          (ev_tracks),
    .handoff_release    (handoff_release),
    .handoff_valid      (handoff_valid),
    .handoff_open       (handoff_open),
    .handoff_x          (handoff_x),
    .handoff_y          (handoff_y),
    .handoff_z          (handoff_z),
    .handoff_r          (handoff_r),
    .handoff_count      (handoff_count),
    .handoff_dzsum      (handoff_dzsum),
    .handoff_vertices   (handoff_vertices),
    .handoff_tracks     (handoff_tracks),
    .handoff_overflow   (handoff_overflow),
    .handoff_threshold  (handoff_threshold),
    .overflow_seen      (overflow_seen)
  );

  // SELECTION
  logic                   trees_free;
  logic                   trees_start;
  logic [12:0]            trees_start_copy;
  logic [SLOTS-1:0][12:0] slot_x;
  logic [SLOTS-1:0][12:0] slot_y;
  logic [SLOTS-1:0][12:0] slot_z;
  logic [SLOTS-1:0][12:0] slot_r;
  logic [SLOTS-1:0][8:0]  slot_count;
  logic [SLOTS-1:0][14:0] slot_dzsum;
  logic [4:0]             event_clusters;
  logic [8:0]             event_vertices;
  logic [5:0]             event_tracks;
  logic                   event_overflow;
  logic [20:0]            event_threshold;

  dvf_cluster_select u_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .handoff_valid     (handoff_valid),
    .handoff_open      (handoff_open),
    .handoff_x         (handoff_x),
    .handoff_y         (handoff_y),
    .handoff_z         (handoff_z),
    .handoff_r         (handoff_r),
    .handoff_count     (handoff_count),
    .handoff_dzsum     (handoff_dzsum),
    .handoff_vertices  (handoff_vertices),
    .handoff_tracks    (handoff_tracks),
    .handoff_overflow  (handoff_overflow),
    .handoff_threshold (handoff_threshold),
    .handoff_release   (handoff_release),
    .trees_free        (trees_free),
    .trees_start       (trees_start),
    .trees_start_copy  (trees_start_copy),
    .slot_x            (slot_x),
    .slot_y            (slot_y),
    .slot_z            (slot_z),
    .slot_r            (slot_r),
    .slot_count        (slot_count),
    .slot_dzsum        (slot_dzsum),
    .event_clusters    (event_clusters),
    .event_vertices    (event_vertices),
    .event_tracks      (event_tracks),
    .event_overflow    (event_overflow),
    .event_threshold   (event_threshold)
  );

  // TREES
  logic        result_valid;
  logic [47:0] result_word;
  logic        result_taken;

  dvf_bdt u_bdt (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .trees_start      (trees_start),
    .trees_start_copy (trees_start_copy),
    .trees_free       (trees_free),
    .slot_x           (slot_x),
    .slot_y           (slot_y),
    .slot_z           (slot_z),
    .slot_r           (slot_r),
    .slot_count       (slot_count),
    .slot_dzsum       (slot_dzsum),
    .event_clusters   (event_clusters),
    .event_vertices   (event_vertices),
    .event_tracks     (event_tracks),
    .event_overflow   (event_overflow),
    .event_threshold  (event_threshold),
    .result_valid     (result_valid),
    .result_word      (result_word),
    .result_taken     (result_taken),
    .tm_req           (tm_req),
    .tm_we            (tm_we),
    .tm_bank          (tm_bank),
    .tm_bank_copy     (tm_bank_copy),
    .tm_addr          (tm_addr),
    .tm_wdata         (tm_wdata),
    .tm_rdata         (tm_rdata)
  );

  // TRIGGER OUTPUT
  dvf_trigger_out u_trigger_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .evt_close    (evt_close),
    .evt_error    (evt_error),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_taken (result_taken),
    .trig_valid   (trig_valid),
    .trig_data    (trig_data),
    .timer_count  (timer_count)
  );

  // STATUS
  dvf_status u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .running       (running),
    .event_open    (event_open),
    .timer_count   (timer_count),
    .evt_close     (evt_close),
    .evt_error     (evt_error),
    .evt_legal     (evt_legal),
    .evt_breach    (evt_breach),
    .overflow_seen (overflow_seen),
    .cfg_clear     (cfg_clear),
    .st_drained    (st_drained),
    .st_breach     (st_breach),
    .st_overflow   (st_overflow),
    .cnt_events    (cnt_events),
    .cnt_errors    (cnt_errors)
  );

  assign st_running = running;
  assign cnt_pairs  = pair_count;
  assign st_lat_min = lat_min;
  assign st_lat_max = lat_max;

endmodule
