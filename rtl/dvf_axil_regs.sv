// AXI4-Lite register port: configuration, status, counters and the tree memory window.
module dvf_axil_regs (
  input  logic        axil_clk,
  input  logic        rst_axil_n,
  input  logic        rst_core_axil_n,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [12:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // STATUS
  input  logic        st_running,
  input  logic        st_drained,
  input  logic        st_breach,
  input  logic        st_overflow,
  input  logic [31:0] cnt_events,
  input  logic [31:0] cnt_errors,
  input  logic [31:0] cnt_pairs,
  input  logic [7:0]  lat_min,
  input  logic [7:0]  lat_max,

  // CONFIGURATION
  output logic        cfg_run,
  output logic        cfg_clear,
  output logic [2:0]  cfg_quality_min,
  output logic [3:0]  cfg_chi2_max,
  output logic [14:0] cfg_rinv_max,
  output logic [10:0] cfg_z0_window,
  output logic [11:0] cfg_vertex_dz,
  output logic [11:0] cfg_cluster_xy,
  output logic [11:0] cfg_cluster_z,
  output logic [20:0] cfg_score_threshold,

  // TREE MEMORY
  output logic        tm_req,
  output logic        tm_we,
  output logic [1:0]  tm_bank,
  output logic [7:0][1:0] tm_bank_copy,  // one for each nibble of tm_rdata
  output logic [7:0]  tm_addr,
  output logic [31:0] tm_wdata,
  input  logic [31:0] tm_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // REGISTER MAP
  localparam logic [9:0] CONTROL         = 10'h000;
  localparam logic [9:0] STATUS          = 10'h001;
  localparam logic [9:0] TRACK_CUT       = 10'h002;
  localparam logic [9:0] Z0_WINDOW       = 10'h003;
  localparam logic [9:0] VERTEX_DZ       = 10'h004;
  localparam logic [9:0] CLUSTER_WINDOW  = 10'h005;
  localparam logic [9:0] SCORE_THRESHOLD = 10'h006;
  localparam logic [9:0] EVENT_COUNT     = 10'h008;
  localparam logic [9:0] ERROR_COUNT     = 10'h009;
  localparam logic [9:0] PAIR_COUNT      = 10'h00A;
  localparam logic [9:0] LANE_LATENCY    = 10'h00B;

  // BYTE MERGE
  function automatic logic [31:0] merge_bytes(input logic [31:0] current,
                                              input logic [31:0] data,
                                              input logic [3:0]  strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
  endfunction

  // TRANSFER STATE
  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    READ_READY,
    TREE_ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   write_ready [2]; // in WRITE_READY, one for each half of tm_wdata
  logic   tree_reply [4];  // in TREE_ACCESS, one for each byte of the read data
  logic   released;        // both synchronized resets are high
  logic   drained;
  logic   write_taken;
  logic   read_taken;
  logic   write_tree;
  logic   read_tree;

  assign released    = rst_axil_n & rst_core_axil_n;
  assign drained     = st_drained & !cfg_run;
  assign write_taken = (state == WRITE_READY) & released & s_axil_awvalid & s_axil_wvalid;
  assign read_taken  = (state == READ_READY) & released & s_axil_arvalid;
  assign write_tree  = s_axil_awaddr[12];
  assign read_tree   = s_axil_araddr[12];

  assign s_axil_awready = (state == WRITE_READY) & released;
  assign s_axil_wready  = (state == WRITE_READY) & released;
  assign s_axil_arready = (state == READ_READY) & released;
  assign s_axil_bvalid  = (state == WRITE_RESPONSE);
  assign s_axil_rvalid  = (state == READ_RESPONSE);

  // A core reset alone lets a taken transfer finish, so a response stays valid
  // until its handshake. An axil reset drops the transfer.
  // WRITE_READY and TREE_ACCESS are copied because of fanout. write_ready loads
  // tm_wdata by halves, and tree_reply loads the read data by bytes. Each copy is
  // set on the transition into its state and cleared otherwise, which matches the
  // state because neither state lasts more than one cycle. The copies are
  // unpacked so that synthesis keeps every one.
  always_ff @(posedge axil_clk) begin
    if (!rst_axil_n) begin
      state  <= IDLE;
      tm_req <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        write_ready[h] <= 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        tree_reply[q] <= 1'b0;
      end
    end else begin
      tm_req <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        write_ready[h] <= 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        tree_reply[q] <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (released && s_axil_awvalid && s_axil_wvalid) begin
            state <= WRITE_READY;
            for (int h = 0; h < 2; h++) begin
              write_ready[h] <= 1'b1;
            end
          end else if (released && s_axil_arvalid) begin
            state <= READ_READY;
          end
        end

        WRITE_READY: begin
          if (write_taken && write_tree && drained && s_axil_wstrb == 4'hF) begin
            state  <= TREE_ACCESS;
            tm_req <= 1'b1;
            for (int q = 0; q < 4; q++) begin
              tree_reply[q] <= 1'b1;
            end
          end else if (write_taken) begin
            state <= WRITE_RESPONSE;
          end else begin
            state <= IDLE;
          end
        end

        READ_READY: begin
          if (read_taken && read_tree && drained) begin
            state  <= TREE_ACCESS;
            tm_req <= 1'b1;
            for (int q = 0; q < 4; q++) begin
              tree_reply[q] <= 1'b1;
            end
          end else if (read_taken) begin
            state <= READ_RESPONSE;
          end else begin
            state <= IDLE;
          end
        end

        TREE_ACCESS: begin
          state <= tm_we ? WRITE_RESPONSE : READ_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REGISTER VALUES
  logic [31:0] control_value;
  logic [31:0] track_cut_value;
  logic [31:0] z0_window_value;
  logic [31:0] vertex_dz_value;
  logic [31:0] cluster_window_value;
  logic [31:0] score_threshold_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign control_value         = {31'd0, cfg_run};
  assign status_value          = {28'd0, st_overflow, st_breach, drained, st_running};
  assign track_cut_value       = {1'b0, cfg_rinv_max, 8'd0, cfg_chi2_max, 1'b0, cfg_quality_min};
  assign z0_window_value       = {21'd0, cfg_z0_window};
  assign vertex_dz_value       = {20'd0, cfg_vertex_dz};
  assign cluster_window_value  = {4'd0, cfg_cluster_z, 4'd0, cfg_cluster_xy};
  assign score_threshold_value = {11'd0, cfg_score_threshold};

  always_comb begin
    case (s_axil_araddr[11:2])
      CONTROL:         read_value = control_value;
      STATUS:          read_value = status_value;
      TRACK_CUT:       read_value = track_cut_value;
      Z0_WINDOW:       read_value = z0_window_value;
      VERTEX_DZ:       read_value = vertex_dz_value;
      CLUSTER_WINDOW:  read_value = cluster_window_value;
      SCORE_THRESHOLD: read_value = score_threshold_value;
      EVENT_COUNT:     read_value = cnt_events;
      ERROR_COUNT:     read_value = cnt_errors;
      PAIR_COUNT:      read_value = cnt_pairs;
      LANE_LATENCY:    read_value = {16'd0, lat_max, lat_min};
      default:         read_value = '0;
    endcase
  end

  // RESPONSES
  always_ff @(posedge axil_clk) begin
    if (write_taken) begin
      s_axil_bresp <= (write_tree && !(drained && s_axil_wstrb == 4'hF)) ? SLVERR : OKAY;
    end
    if (read_taken) begin
      if (!read_tree) begin
        s_axil_rdata <= read_value;
        s_axil_rresp <= OKAY;
      end else if (!drained) begin
        s_axil_rdata <= '0;
        s_axil_rresp <= SLVERR;
      end
    end
    if (state == TREE_ACCESS) begin
      s_axil_rresp <= OKAY;
    end
    for (int q = 0; q < 4; q++) begin
      if (tree_reply[q]) begin
        s_axil_rdata[8 * q +: 8] <= tm_rdata[8 * q +: 8];
      end
    end
  end

  // TREE MEMORY REQUEST
  // tm_bank is copied once for each nibble of the trees' read mux, because of
  // fanout.
  always_ff @(posedge axil_clk) begin
    if (write_taken) begin
      tm_we        <= 1'b1;
      tm_bank      <= s_axil_awaddr[11:10];
      tm_bank_copy <= {8{s_axil_awaddr[11:10]}};
      tm_addr      <= s_axil_awaddr[9:2];
    end else if (read_taken) begin
      tm_we        <= 1'b0;
      tm_bank      <= s_axil_araddr[11:10];
      tm_bank_copy <= {8{s_axil_araddr[11:10]}};
      tm_addr      <= s_axil_araddr[9:2];
    end
  end

  // Each half of the write data is loaded on write_taken, decoded from its own
  // copy of WRITE_READY.
  always_ff @(posedge axil_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (write_ready[h] && released && s_axil_awvalid && s_axil_wvalid) begin
        tm_wdata[16 * h +: 16] <= s_axil_wdata[16 * h +: 16];
      end
    end
  end

  // CONFIGURATION
  logic [31:0] write_current;
  logic [31:0] merged;
  logic        config_write;
  logic        config_clk;

  always_comb begin
    case (s_axil_awaddr[11:2])
      CONTROL:         write_current = control_value;
      TRACK_CUT:       write_current = track_cut_value;
      Z0_WINDOW:       write_current = z0_window_value;
      VERTEX_DZ:       write_current = vertex_dz_value;
      CLUSTER_WINDOW:  write_current = cluster_window_value;
      SCORE_THRESHOLD: write_current = score_threshold_value;
      default:         write_current = '0;
    endcase
  end

  assign merged       = merge_bytes(write_current, s_axil_wdata, s_axil_wstrb);
  assign config_write = write_taken & !write_tree & (s_axil_awaddr[11:2] <= SCORE_THRESHOLD)
                      & (s_axil_awaddr[11:2] != STATUS);

  dvf_clock_gate u_config_gate (
    .clk         (axil_clk),
    .enable      (config_write | !rst_axil_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_axil_n) begin
      cfg_run             <= 1'b0;
      cfg_quality_min     <= 3'd0;
      cfg_chi2_max        <= 4'd15;
      cfg_rinv_max        <= 15'd16384;
      cfg_z0_window       <= 11'd64;
      cfg_vertex_dz       <= 12'd4095;
      cfg_cluster_xy      <= 12'd64;
      cfg_cluster_z       <= 12'd32;
      cfg_score_threshold <= 21'd0;
    end else begin
      case (s_axil_awaddr[11:2])
        CONTROL: begin
          cfg_run <= merged[0];
        end
        TRACK_CUT: begin
          cfg_quality_min <= merged[2:0];
          cfg_chi2_max    <= merged[7:4];
          cfg_rinv_max    <= merged[30:16];
        end
        Z0_WINDOW: begin
          cfg_z0_window <= merged[10:0];
        end
        VERTEX_DZ: begin
          cfg_vertex_dz <= merged[11:0];
        end
        CLUSTER_WINDOW: begin
          cfg_cluster_xy <= merged[11:0];
          cfg_cluster_z  <= merged[27:16];
        end
        SCORE_THRESHOLD: begin
          cfg_score_threshold <= merged[20:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The clear bit is a pulse of one axil_clk cycle, which the core sees for two clk cycles.
  always_ff @(posedge axil_clk) begin
    if (!rst_axil_n) begin
      cfg_clear <= 1'b0;
    end else begin
      cfg_clear <= write_taken & !write_tree & (s_axil_awaddr[11:2] == CONTROL)
                 & s_axil_wstrb[0] & s_axil_wdata[1];
    end
  end

endmodule
