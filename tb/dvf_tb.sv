`timescale 1ns / 1ps

module dvf_tb;

  // TIMING
  localparam int TRIGGER_LATENCY = 960;
  localparam int LANE_CYCLES     = 38;
  localparam int MAX_PAIRS       = 496;
  localparam int WORD_SLACK      = 64;
  localparam int AXIL_TIMEOUT    = 200;    // axil_clk cycles
  localparam int STALL_LIMIT     = 4000;   // clk cycles a beat may wait for tready

  // Both resets assert through the synchronizer's two plain stages, so the registered
  // outputs may still move for a few edges after a reset pin falls. These are the
  // edges, counted from the first edge that sees the pin low, after which every
  // output of that domain must show the reset.
  localparam int CORE_GRACE = 3;
  localparam int AXIL_GRACE = 8;

  localparam int RELEASE_AXIL_EDGES = 6;   // rising axil_clk edges from a reset release to the first transfer taken

  // CASE FILES
  localparam int BEAT_CAPACITY   = 8192;
  localparam int WORD_CAPACITY   = 1024;
  localparam int CONFIG_CAPACITY = 256;
  localparam int TREE_WORDS      = 1024;

  // REGISTER MAP
  localparam logic [12:0] CONTROL         = 13'h000;
  localparam logic [12:0] STATUS          = 13'h004;
  localparam logic [12:0] TRACK_CUT       = 13'h008;
  localparam logic [12:0] Z0_WINDOW       = 13'h00C;
  localparam logic [12:0] VERTEX_DZ       = 13'h010;
  localparam logic [12:0] CLUSTER_WINDOW  = 13'h014;
  localparam logic [12:0] SCORE_THRESHOLD = 13'h018;
  localparam logic [12:0] EVENT_COUNT     = 13'h020;
  localparam logic [12:0] ERROR_COUNT     = 13'h024;
  localparam logic [12:0] PAIR_COUNT      = 13'h028;
  localparam logic [12:0] LANE_LATENCY    = 13'h02C;
  localparam logic [12:0] TREE_BASE       = 13'h1000;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int RUNNING  = 0;
  localparam int DRAINED  = 1;
  localparam int BREACH   = 2;
  localparam int OVERFLOW = 3;

  localparam logic [12:0] CONFIG_REGISTERS [5] = '{TRACK_CUT, Z0_WINDOW, VERTEX_DZ, CLUSTER_WINDOW, SCORE_THRESHOLD};
  localparam logic [12:0] CORE_REGISTERS [4]   = '{EVENT_COUNT, ERROR_COUNT, PAIR_COUNT, LANE_LATENCY};

  function automatic logic [31:0] reset_value(logic [12:0] address);
    case (address)
      TRACK_CUT:      return 32'h4000_00F0;
      Z0_WINDOW:      return 32'd64;
      VERTEX_DZ:      return 32'd4095;
      CLUSTER_WINDOW: return 32'h0020_0040;
      LANE_LATENCY:   return 32'h0000_00FF;
      default:        return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(logic [12:0] address);
    case (address)
      CONTROL:         return 32'h0000_0001;
      TRACK_CUT:       return 32'h7FFF_00F7;
      Z0_WINDOW:       return 32'h0000_07FF;
      VERTEX_DZ:       return 32'h0000_0FFF;
      CLUSTER_WINDOW:  return 32'h0FFF_0FFF;
      SCORE_THRESHOLD: return 32'h001F_FFFF;
      default:         return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // DUT
  logic        clk;
  logic        rst_n;
  logic        axil_clk;
  logic        axil_rst_n;
  logic        s_axis_trk_tvalid;
  logic        s_axis_trk_tready;
  logic [95:0] s_axis_trk_tdata;
  logic        s_axis_trk_tlast;
  logic        trig_valid;
  logic [63:0] trig_data;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [12:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [12:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dvf dut (.*);

  // RESULTS
  string test_name;
  string case_name;
  int    failures;
  int    max_failures;
  int    seed;
  bit    verbose;

  function automatic void miss(string message);
    failures++;
    $display("BENCH FAIL %s: %s (clk edge %0d)", test_name, message, edge_count);
    if (failures >= max_failures) begin
      $display("BENCH FAIL test %s stopped after %0d failed checks", test_name, failures);
      $finish;
    end
  endfunction

  function automatic string word_fields(logic [63:0] word);
    return $sformatf("event %0d error %0d overflow %0d accept %0d tracks %0d vertices %0d clusters %0d slot %0d score %0d",
                     word[63:48], word[45], word[46], word[44], word[43:38], word[37:29], word[28:24],
                     word[23:21], $signed(word[20:0]));
  endfunction

  // CLOCKS
  real     period_ns;
  realtime high_time;
  realtime low_time;
  realtime drive_delay;
  realtime sample_delay;
  realtime edge_time;
  int      edge_count;

  // axil_clk is clk divided by two and rises with every second clk edge.
  initial begin
    int period_ps;
    period_ns = 0.891;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    high_time    = (period_ps / 2) / 1000.0;
    low_time     = (period_ps - period_ps / 2) / 1000.0;
    drive_delay  = (period_ps / 4) / 1000.0;
    sample_delay = drive_delay + 0.010;
    clk        = 1'b0;
    axil_clk   = 1'b0;
    edge_count = 0;
    edge_time  = 0.0;
    forever begin
      #(low_time);
      clk        = 1'b1;
      axil_clk   = !axil_clk;
      edge_count = edge_count + 1;
      edge_time  = $realtime;
      #(high_time);
      clk = 1'b0;
    end
  end

  // Inputs change a quarter period after a clk edge and are sampled just after that,
  // so every handshake is decided from settled values whatever the design's clock tree.
  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic axil_step();
    do step(); while (!axil_clk);
  endtask

  task automatic axil_steps(int count);
    repeat (count) axil_step();
  endtask

  function automatic bit at_axil_drive_point();
    realtime since;
    since = $realtime - edge_time;
    return axil_clk && since > drive_delay - 0.005 && since < drive_delay + 0.005;
  endfunction

  task automatic axil_align();
    if (!at_axil_drive_point()) axil_step();
  endtask

  // PORT SAMPLES
  // Each holds the value present before the next clk edge.
  logic        seen_rst_n;
  logic        seen_axil_rst_n;
  logic        seen_tvalid;
  logic        seen_tready;
  logic        seen_tlast;
  logic        seen_trig_valid;
  logic [63:0] seen_trig_data;
  logic        seen_awvalid;
  logic        seen_awready;
  logic        seen_wvalid;
  logic        seen_wready;
  logic        seen_bvalid;
  logic        seen_bready;
  logic [1:0]  seen_bresp;
  logic        seen_arvalid;
  logic        seen_arready;
  logic        seen_rvalid;
  logic        seen_rready;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  task automatic take_samples();
    seen_rst_n      = rst_n;
    seen_axil_rst_n = axil_rst_n;
    seen_tvalid     = s_axis_trk_tvalid;
    seen_tready     = s_axis_trk_tready;
    seen_tlast      = s_axis_trk_tlast;
    seen_trig_valid = trig_valid;
    seen_trig_data  = trig_data;
    seen_awvalid    = s_axil_awvalid;
    seen_awready    = s_axil_awready;
    seen_wvalid     = s_axil_wvalid;
    seen_wready     = s_axil_wready;
    seen_bvalid     = s_axil_bvalid;
    seen_bready     = s_axil_bready;
    seen_bresp      = s_axil_bresp;
    seen_arvalid    = s_axil_arvalid;
    seen_arready    = s_axil_arready;
    seen_rvalid     = s_axil_rvalid;
    seen_rready     = s_axil_rready;
    seen_rdata      = s_axil_rdata;
    seen_rresp      = s_axil_rresp;
  endtask

  // MONITOR STATE
  bit          checking;
  bit          tready_required;
  bit          open_event;
  int          core_low_since;
  int          axil_low_since;
  int          last_axil_reset_edge;
  int          pending_accepts [$];     // edges that accepted a tlast, word still to come
  logic [63:0] expected_words [$];
  int          expected_index [$];      // position of the word in the case's list
  int          optional_words;          // leading words that a reset may have cut off
  bit          first_word_after_reset;
  bit          have_event_number;
  logic [15:0] last_event_number;
  int          words_seen;
  int          latency_min;
  int          latency_max;
  int          write_outstanding;
  int          read_outstanding;
  int          last_write_take;
  int          last_read_take;
  int          last_full_edge;          // last edge with three words pending

  // LATENCY RECORD
  // Every word's trigger latency and the core's lane latency range are compared with
  // these. +latency_offset=N moves both, so that a run shows the checks failing.
  localparam int ALL_WORDS    = 0;
  localparam int FULL_EVENTS  = 1;    // legal events with 496 pairs
  localparam int BREACH_WORDS = 2;
  localparam int RESYNC_WORDS = 3;
  localparam int BREACH_EVENT = -1;   // in place of a pair count
  localparam int RESYNC_EVENT = -2;

  int trigger_expected;
  int lane_expected;
  int event_pairs_of [WORD_CAPACITY];
  int trigger_count [4];
  int trigger_low [4];
  int trigger_high [4];
  int lane_pairs;
  int lane_low;
  int lane_high;

  function automatic void record_trigger(int kind, int latency);
    if (trigger_count[kind] == 0 || latency < trigger_low[kind]) trigger_low[kind] = latency;
    if (trigger_count[kind] == 0 || latency > trigger_high[kind]) trigger_high[kind] = latency;
    trigger_count[kind]++;
  endfunction

  function automatic string latency_range(int count, int low, int high);
    if (count == 0) return "none";
    return $sformatf("%0d to %0d cycles", low, high);
  endfunction

  task automatic core_reset_started(int low_since);
    int keep;
    core_low_since = low_since;
    keep = 0;
    while (keep < pending_accepts.size() && pending_accepts[keep] + TRIGGER_LATENCY < low_since + CORE_GRACE)
      keep++;
    while (pending_accepts.size() > keep) void'(pending_accepts.pop_back());
    while (expected_words.size() > keep) begin
      void'(expected_words.pop_back());
      void'(expected_index.pop_back());
    end
    optional_words         = keep;
    open_event             = 1'b0;
    first_word_after_reset = 1'b1;
  endtask

  task automatic drop_front_word();
    void'(pending_accepts.pop_front());
    if (expected_words.size() > 0) begin
      void'(expected_words.pop_front());
      void'(expected_index.pop_front());
    end
  endtask

  task automatic take_word(int now_edge);
    int          accept;
    int          latency;
    int          index;
    bit          optional;
    logic [63:0] expected;
    logic [15:0] number;

    number   = seen_trig_data[63:48];
    optional = optional_words > 0;
    if (pending_accepts.size() == 0) begin
      miss($sformatf("%s: word %016h with no accepted tlast waiting for it (%s)", case_name, seen_trig_data,
                     word_fields(seen_trig_data)));
    end else begin
      accept  = pending_accepts.pop_front();
      latency = now_edge - accept;
      if (optional) optional_words--;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (expected_words.size() == 0) begin
        miss($sformatf("%s: word %016h beyond the expected list", case_name, seen_trig_data));
      end else begin
        expected = expected_words.pop_front();
        index    = expected_index.pop_front();
        if (latency != trigger_expected)
          miss($sformatf("%s event %0d: trigger latency %0d cycles, expected %0d (tlast accepted at edge %0d)",
                         case_name, index, latency, trigger_expected, accept));
        record_trigger(ALL_WORDS, latency);
        case (event_pairs_of[index])
          MAX_PAIRS:    record_trigger(FULL_EVENTS, latency);
          BREACH_EVENT: record_trigger(BREACH_WORDS, latency);
          RESYNC_EVENT: record_trigger(RESYNC_WORDS, latency);
          default:      ;
        endcase
        if (verbose)
          $display("word at edge %0d, latency %0d: %016h %s", now_edge, latency, seen_trig_data,
                   word_fields(seen_trig_data));
        if (seen_trig_data !== expected)
          miss($sformatf("%s event %0d: expected %016h seen %016h\n    expected %s\n    seen     %s",
                         case_name, index, expected, seen_trig_data, word_fields(expected),
                         word_fields(seen_trig_data)));
      end
    end

    // event order
    if (first_word_after_reset && !optional) begin
      if (number != 0) miss($sformatf("%s: first word after a core reset has event %0d", case_name, number));
      first_word_after_reset = 1'b0;
    end else if (have_event_number && number != last_event_number + 16'd1) begin
      miss($sformatf("%s: word for event %0d follows event %0d", case_name, number, last_event_number));
    end
    last_event_number = number;
    have_event_number = 1'b1;
    words_seen++;
  endtask

  task automatic check_trigger(int now_edge);
    int due;
    if (seen_trig_valid) begin
      take_word(now_edge);
    end else if (pending_accepts.size() > 0) begin
      due = pending_accepts[0] + TRIGGER_LATENCY;
      if (optional_words > 0 && now_edge > due) begin
        drop_front_word();
        optional_words--;
      end else if (now_edge > due + WORD_SLACK) begin
        miss($sformatf("%s event %0d: no word within %0d cycles of edge %0d (tlast accepted at edge %0d)", case_name,
                       expected_index.size() > 0 ? expected_index[0] : -1, WORD_SLACK, due, pending_accepts[0]));
        drop_front_word();
      end
    end
    if (!seen_trig_valid && seen_trig_data != 64'd0)
      miss($sformatf("trig_data %016h while trig_valid is low", seen_trig_data));
  endtask

  task automatic axil_handshakes(int now_edge);
    bit write_take;
    bit read_take;
    write_take = seen_awvalid && seen_awready && seen_wvalid && seen_wready;
    read_take  = seen_arvalid && seen_arready;
    if (seen_bvalid && seen_bready && write_outstanding > 0) write_outstanding--;
    if (seen_rvalid && seen_rready && read_outstanding > 0) read_outstanding--;
    if (write_take && read_take) miss("write and read taken in the same cycle");
    if ((write_take || read_take) && write_outstanding + read_outstanding > 0)
      miss("AXI4-Lite transfer taken while another is in progress");
    if (write_take) begin
      write_outstanding++;
      last_write_take = now_edge;
    end
    if (read_take) begin
      read_outstanding++;
      last_read_take = now_edge;
    end
  endtask

  task automatic monitor_edge();
    int          now_edge;
    bit          axil_edge;
    bit          core_low;
    bit          axil_low;
    bit          quiet_ready;
    bit          quiet_response;
    bit          bvalid_waiting;
    bit          rvalid_waiting;
    logic [1:0]  bresp_before;
    logic [1:0]  rresp_before;
    logic [31:0] rdata_before;
    logic        tready_before;

    now_edge       = edge_count;
    axil_edge      = axil_clk;
    core_low       = !seen_rst_n;
    axil_low       = !seen_axil_rst_n;
    bvalid_waiting = seen_bvalid && !seen_bready;
    rvalid_waiting = seen_rvalid && !seen_rready;
    bresp_before   = seen_bresp;
    rresp_before   = seen_rresp;
    rdata_before   = seen_rdata;
    tready_before  = seen_tready;
    if (axil_low) last_axil_reset_edge = now_edge;

    // HANDSHAKES AT THIS EDGE
    if (checking && !core_low && seen_tvalid && seen_tready) begin
      if (seen_tlast) begin
        pending_accepts.push_back(now_edge);
        open_event = 1'b0;
      end else begin
        open_event = 1'b1;
      end
    end
    if (checking && axil_edge) axil_handshakes(now_edge);

    take_samples();
    if (verbose && seen_tready !== tready_before)
      $display("s_axis_trk_tready %b after edge %0d", seen_tready, now_edge);

    // RESET PINS FOR THE NEXT EDGE
    if (!core_low && !seen_rst_n) core_reset_started(now_edge + 1);
    if (!axil_low && !seen_axil_rst_n) axil_low_since = now_edge + 1;

    if (checking) begin
      // RESETS
      if (core_low && now_edge >= core_low_since + CORE_GRACE) begin
        if (seen_tready) miss("s_axis_trk_tready high during core reset");
        if (seen_trig_valid) miss("trig_valid high during core reset");
      end
      // A transfer taken before rst_n alone keeps its response through the reset, and the
      // response checks below cover it. axil_rst_n drops the transfer.
      quiet_ready    = (core_low && now_edge >= core_low_since + AXIL_GRACE)
                    || (axil_low && now_edge >= axil_low_since + AXIL_GRACE);
      quiet_response = axil_low && now_edge >= axil_low_since + AXIL_GRACE;
      if (quiet_ready && (seen_awready || seen_wready || seen_arready))
        miss($sformatf("AXI4-Lite ready during reset (awready %b wready %b arready %b)", seen_awready, seen_wready,
                       seen_arready));
      if (quiet_response && (seen_bvalid || seen_rvalid))
        miss($sformatf("AXI4-Lite response during axil_rst_n (bvalid %b rvalid %b)", seen_bvalid, seen_rvalid));
      if (axil_low && now_edge >= axil_low_since + AXIL_GRACE) begin
        write_outstanding = 0;
        read_outstanding  = 0;
      end

      // TRACK STREAM AND TRIGGER
      check_trigger(now_edge);
      if (open_event && !seen_tready && !core_low)
        miss("s_axis_trk_tready fell during an open event");
      // Legal traffic can hold three words for a few cycles, and tready is then low
      // between events until a word leaves. Any other low tready is a miss.
      if (pending_accepts.size() >= 3) last_full_edge = now_edge;
      if (tready_required && !seen_tready && (open_event || now_edge > last_full_edge + 2))
        miss($sformatf("s_axis_trk_tready fell under legal traffic with %0d words pending", pending_accepts.size()));

      // AXI4-LITE RESPONSES
      if (axil_edge && now_edge - last_axil_reset_edge > 2 * AXIL_GRACE) begin
        if (seen_awready != seen_wready) miss("awready and wready differ");
        if (bvalid_waiting && (!seen_bvalid || seen_bresp != bresp_before))
          miss("write response changed before bready");
        if (rvalid_waiting && (!seen_rvalid || seen_rresp != rresp_before || seen_rdata != rdata_before))
          miss("read response changed before rready");
        if (seen_bvalid && write_outstanding == 0) miss("bvalid with no write in progress");
        if (seen_rvalid && read_outstanding == 0) miss("rvalid with no read in progress");
        if (seen_bvalid && seen_bresp != OKAY && seen_bresp != SLVERR) miss($sformatf("bresp %0d", seen_bresp));
        if (seen_rvalid && seen_rresp != OKAY && seen_rresp != SLVERR) miss($sformatf("rresp %0d", seen_rresp));
      end
    end
  endtask

  initial begin
    checking               = 1'b0;
    tready_required        = 1'b0;
    open_event             = 1'b0;
    core_low_since         = 0;
    axil_low_since         = 0;
    last_axil_reset_edge   = 0;
    optional_words         = 0;
    first_word_after_reset = 1'b1;
    have_event_number      = 1'b0;
    last_event_number      = '0;
    words_seen             = 0;
    latency_min            = 1 << 30;
    latency_max            = 0;
    write_outstanding      = 0;
    read_outstanding       = 0;
    last_write_take        = 0;
    last_read_take         = 0;
    last_full_edge         = -10;
    take_samples();
    forever begin
      @(posedge clk);
      #(sample_delay);
      monitor_edge();
    end
  end

  // AXI4-LITE MASTER
  bit axil_master_reset;   // the master is held in reset with axil_rst_n and drops its transfer

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_rready  = 1'b1;
    s_axil_awaddr  = 13'($urandom);
    s_axil_araddr  = 13'($urandom);
    s_axil_wdata   = $urandom;
    s_axil_wstrb   = 4'($urandom);
  endtask

  // One process serves each channel, so that the transfer code exists once.
  int          write_request = 0;
  int          write_served = 0;
  logic [12:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_delay;
  bit          write_ignore_reset;
  logic [1:0]  write_response;
  bit          write_completed;
  int          read_request = 0;
  int          read_served = 0;
  logic [12:0] read_address;
  logic [31:0] read_data;
  int          read_delay;
  bit          read_ignore_reset;
  logic [1:0]  read_response;
  bit          read_completed;

  task automatic serve_write();
    int waited;
    int held;
    write_completed = 1'b0;
    write_response  = 2'b11;
    axil_align();
    s_axil_awaddr  = write_address;
    s_axil_wdata   = write_data;
    s_axil_wstrb   = write_strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = write_delay == 0;

    // address and data
    waited = 0;
    forever begin
      axil_step();
      if (axil_master_reset && !write_ignore_reset) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b1;
        return;
      end
      if (seen_awready && seen_wready) break;
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        miss($sformatf("write to %03h not taken within %0d axil_clk cycles", write_address, AXIL_TIMEOUT));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b1;
        return;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_awaddr  = 13'($urandom);
    s_axil_wdata   = $urandom;

    // response
    waited = 0;
    held   = 0;
    forever begin
      axil_step();
      if (axil_master_reset && !write_ignore_reset) begin
        s_axil_bready = 1'b1;
        return;
      end
      if (seen_bvalid && seen_bready) break;
      if (seen_bvalid) begin
        held++;
        if (held >= write_delay) s_axil_bready = 1'b1;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        miss($sformatf("no response to the write to %03h within %0d axil_clk cycles", write_address, AXIL_TIMEOUT));
        s_axil_bready = 1'b1;
        return;
      end
    end
    write_response  = seen_bresp;
    write_completed = 1'b1;
    s_axil_bready = 1'b1;
  endtask

  task automatic serve_read();
    int waited;
    int held;
    read_completed = 1'b0;
    read_response  = 2'b11;
    read_data      = '0;
    axil_align();
    s_axil_araddr  = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = read_delay == 0;

    // address
    waited = 0;
    forever begin
      axil_step();
      if (axil_master_reset && !read_ignore_reset) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b1;
        return;
      end
      if (seen_arready) break;
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        miss($sformatf("read of %03h not taken within %0d axil_clk cycles", read_address, AXIL_TIMEOUT));
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b1;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 13'($urandom);

    // data
    waited = 0;
    held   = 0;
    forever begin
      axil_step();
      if (axil_master_reset && !read_ignore_reset) begin
        s_axil_rready = 1'b1;
        return;
      end
      if (seen_rvalid && seen_rready) break;
      if (seen_rvalid) begin
        held++;
        if (held >= read_delay) s_axil_rready = 1'b1;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        miss($sformatf("no data for the read of %03h within %0d axil_clk cycles", read_address, AXIL_TIMEOUT));
        s_axil_rready = 1'b1;
        return;
      end
    end
    read_data      = seen_rdata;
    read_response  = seen_rresp;
    read_completed = 1'b1;
    s_axil_rready = 1'b1;
  endtask

  initial begin
    forever begin
      wait (write_request != write_served);
      serve_write();
      write_served = write_request;
    end
  end

  initial begin
    forever begin
      wait (read_request != read_served);
      serve_read();
      read_served = read_request;
    end
  end

  task automatic axil_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit completed,
                            input int bready_delay = 0, input bit ignore_reset = 0);
    int request;
    wait (write_request == write_served);
    write_address      = address;
    write_data         = data;
    write_strobe       = strobe;
    write_delay        = bready_delay;
    write_ignore_reset = ignore_reset;
    request            = write_request + 1;
    write_request      = request;
    wait (write_served == request);
    response  = write_response;
    completed = write_completed;
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed, input int rready_delay = 0, input bit ignore_reset = 0);
    int request;
    wait (read_request == read_served);
    read_address      = address;
    read_delay        = rready_delay;
    read_ignore_reset = ignore_reset;
    request           = read_request + 1;
    read_request      = request;
    wait (read_served == request);
    data      = read_data;
    response  = read_response;
    completed = read_completed;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data,
                                input logic [1:0] expect_response = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         completed;
    axil_write(address, data, strobe, response, completed);
    if (completed && response != expect_response)
      miss($sformatf("write of %08h to %03h (strobe %h): response %0d, expected %0d", data, address, strobe,
                     response, expect_response));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data,
                               input logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    bit         completed;
    axil_read(address, data, response, completed);
    if (completed && response != expect_response)
      miss($sformatf("read of %03h: response %0d, expected %0d", address, response, expect_response));
  endtask

  task automatic expect_register(input logic [12:0] address, input logic [31:0] value, input string what,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      miss($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, value, mask));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_cycles, input string what);
    logic [31:0] data;
    int          deadline;
    deadline = edge_count + limit_cycles;
    forever begin
      read_register(STATUS, data);
      if (data[bit_index] === value) return;
      if (edge_count > deadline) begin
        miss($sformatf("%s: STATUS %08h after %0d cycles", what, data, limit_cycles));
        return;
      end
    end
  endtask

  // CASE FILES
  logic [131:0] beat_file   [BEAT_CAPACITY + 1];
  logic [63:0]  word_file   [WORD_CAPACITY + 1];
  logic [79:0]  config_file [CONFIG_CAPACITY + 1];
  logic [31:0]  tree_file   [TREE_WORDS + 1];
  int           beat_count;
  int           word_count;
  int           config_count;
  int           event_first [$];
  int           event_last [$];

  function automatic int beat_offer(int beat);
    return int'(beat_file[beat][131:100]);
  endfunction

  function automatic bit beat_tlast(int beat);
    return beat_file[beat][99:96] != 4'd0;
  endfunction

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case(string name);
    string stem;
    int    start;
    stem      = {"tests/cases/", name};
    case_name = name;
    foreach (beat_file[i]) beat_file[i] = '1;
    foreach (word_file[i]) word_file[i] = '1;
    foreach (config_file[i]) config_file[i] = '1;
    foreach (tree_file[i]) tree_file[i] = '1;
    if (!file_present({stem, ".beats"}) || !file_present({stem, ".words"}) || !file_present({stem, ".config"})
        || !file_present({stem, ".trees"})) begin
      miss($sformatf("case files of %s are missing under tests/cases", name));
      $finish;
    end
    $readmemh({stem, ".beats"}, beat_file);
    $readmemh({stem, ".words"}, word_file);
    $readmemh({stem, ".config"}, config_file);
    $readmemh({stem, ".trees"}, tree_file);

    // every file ends with a line of all ones
    beat_count = 0;
    while (beat_count < BEAT_CAPACITY && beat_file[beat_count] !== '1) beat_count++;
    word_count = 0;
    while (word_count < WORD_CAPACITY && word_file[word_count] !== '1) word_count++;
    config_count = 0;
    while (config_count < CONFIG_CAPACITY && config_file[config_count] !== '1) config_count++;
    if (beat_count == BEAT_CAPACITY || word_count == WORD_CAPACITY || config_count == CONFIG_CAPACITY
        || tree_file[TREE_WORDS] !== '1)
      miss($sformatf("case %s: a file is longer than the bench holds or has no terminator line", name));

    event_first.delete();
    event_last.delete();
    start = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (beat_tlast(beat)) begin
        event_first.push_back(start);
        event_last.push_back(beat);
        start = beat + 1;
      end
    end
    if (start != beat_count) miss($sformatf("case %s: beats after the last tlast", name));
    if (event_first.size() != word_count)
      miss($sformatf("case %s: %0d events but %0d words", name, event_first.size(), word_count));
    $display("case %s: %0d beats, %0d events, %0d configuration writes", name, beat_count, word_count, config_count);
  endtask

  function automatic int config_cycle(int entry);
    return int'(config_file[entry][79:48]);
  endfunction

  function automatic logic [12:0] config_address(int entry);
    return config_file[entry][44:32];
  endfunction

  // REFERENCE PAIR COUNT
  // The number of pairs depends only on the cuts, the radius ranking and the z0 window,
  // so it is derived here from the beats and cross-checked with each word's track count.
  function automatic logic [31:0] config_for_event(int event_number, logic [12:0] address);
    logic [31:0] value;
    value = reset_value(address);
    for (int entry = 0; entry < config_count; entry++)
      if (config_address(entry) == address
          && (config_cycle(entry) == 0 || config_cycle(entry) < beat_offer(event_first[event_number])))
        value = config_file[entry][31:0];
    return value;
  endfunction

  function automatic int event_pairs(int event_number, output int tracks);
    int          radius [$];
    int          z0 [$];
    logic [31:0] cut;
    logic [31:0] window;
    logic [95:0] track;
    int          rinv;
    int          magnitude;
    int          drop;
    int          pairs;
    cut    = config_for_event(event_number, TRACK_CUT);
    window = config_for_event(event_number, Z0_WINDOW);
    for (int beat = event_first[event_number]; beat <= event_last[event_number]; beat++) begin
      track     = beat_file[beat][95:0];
      rinv      = int'($signed(track[15:1]));
      magnitude = rinv < 0 ? -rinv : rinv;
      if (track[0] && track[79:77] >= cut[2:0] && track[72:69] <= cut[7:4] && track[76:73] <= cut[7:4]
          && magnitude <= int'(cut[30:16])) begin
        radius.push_back(magnitude <= 256 ? 4095 : (1 << 20) / magnitude);
        z0.push_back(int'($signed(track[55:44])) >>> 1);
      end
    end

    // keep the 32 largest radii, the earlier of equal ones
    while (radius.size() > 32) begin
      drop = 0;
      for (int i = 1; i < radius.size(); i++)
        if (radius[i] <= radius[drop]) drop = i;
      radius.delete(drop);
      z0.delete(drop);
    end
    tracks = radius.size();

    pairs = 0;
    for (int i = 0; i < z0.size(); i++)
      for (int j = i + 1; j < z0.size(); j++)
        if ((z0[i] > z0[j] ? z0[i] - z0[j] : z0[j] - z0[i]) <= int'(window[10:0])) pairs++;
    return pairs;
  endfunction

  // EXPECTED TOTALS SINCE THE LAST CORE RESET
  int total_legal;
  int total_errors;
  int total_pairs;
  bit total_breach;
  bit total_overflow;
  bit pairs_exact;

  task automatic clear_totals();
    total_legal    = 0;
    total_errors   = 0;
    total_pairs    = 0;
    total_breach   = 1'b0;
    total_overflow = 1'b0;
  endtask

  // Queue the word of case event index and count it. A resynchronization word sets no breach.
  // An event sent again out of its case order gives its event number as number.
  task automatic expect_word(int index, bit resync, int number = -1);
    logic [63:0] word;
    int          tracks;
    int          pairs;
    word = word_file[index];
    if (number >= 0) word[63:48] = 16'(number);
    expected_words.push_back(word);
    expected_index.push_back(index);
    if (word[45]) begin
      total_errors++;
      event_pairs_of[index] = RESYNC_EVENT;
      if (!resync && word[63:48] != 16'd0) begin
        total_breach          = 1'b1;
        event_pairs_of[index] = BREACH_EVENT;
      end
    end else begin
      total_legal++;
      pairs = event_pairs(index, tracks);
      total_pairs += pairs;
      event_pairs_of[index] = pairs;
      if (tracks != int'(word[43:38])) begin
        if (pairs_exact)
          $display("note: case %s event %0d has %0d tracks in its word and %0d in the bench's ranking, so PAIR_COUNT is only checked to be non-zero",
                   case_name, index, word[43:38], tracks);
        pairs_exact = 1'b0;
      end
      if (int'(word[37:29]) > pairs) begin
        if (pairs_exact)
          $display("note: case %s event %0d has more vertices than the bench's pair count", case_name, index);
        pairs_exact = 1'b0;
      end
    end
    if (word[46]) total_overflow = 1'b1;
  endtask

  task automatic check_totals(string what);
    logic [31:0] data;
    int          pairs;
    expect_register(EVENT_COUNT, total_legal, {what, " EVENT_COUNT"});
    expect_register(ERROR_COUNT, total_errors, {what, " ERROR_COUNT"});
    read_register(PAIR_COUNT, data);
    if (pairs_exact && data != total_pairs)
      miss($sformatf("%s PAIR_COUNT %0d, expected %0d", what, data, total_pairs));
    if (!pairs_exact && total_pairs > 0 && data == 0) miss($sformatf("%s PAIR_COUNT is zero", what));
    if (!pairs_exact) $display("note: %s PAIR_COUNT %0d checked only to be non-zero", what, data);
    pairs = data;

    // The core stamps every pair at the queue output register and keeps the shortest
    // and longest latency to its vertex, so both fields equal only if every pair does.
    read_register(LANE_LATENCY, data);
    if (total_pairs > 0 && (data[7:0] != lane_expected || data[15:8] != lane_expected || data[31:16] != 0))
      miss($sformatf("%s lane latency shortest %0d longest %0d over %0d pairs, expected %0d", what, data[7:0],
                     data[15:8], pairs, lane_expected));
    if (total_pairs == 0 && data !== 32'h00FF)
      miss($sformatf("%s LANE_LATENCY %08h with no pair, expected 000000FF", what, data));
    if (pairs > 0) begin
      if (lane_pairs == 0 || data[7:0] < lane_low) lane_low = data[7:0];
      if (lane_pairs == 0 || data[15:8] > lane_high) lane_high = data[15:8];
      lane_pairs += pairs;
    end
    read_register(STATUS, data);
    if (data[BREACH] !== total_breach || data[OVERFLOW] !== total_overflow)
      miss($sformatf("%s STATUS %08h, expected breach %0d overflow %0d", what, data, total_breach, total_overflow));
  endtask

  // TRACK STREAM
  int sched_beat [$];     // case beat offered
  int sched_edge [$];     // edge after which it is offered
  int sched_accept [$];   // edge that accepted it
  int sched_position;
  int stream_shift;
  int late_beats;
  string first_late;
  bit stream_stop;
  bit stream_running;
  bit stream_elastic;     // a late beat delays every later beat by as much

  task automatic stream_idle();
    s_axis_trk_tvalid = 1'b0;
    s_axis_trk_tlast  = 1'($urandom);
    s_axis_trk_tdata  = {$urandom, $urandom, $urandom};
  endtask

  task automatic clear_schedule();
    sched_beat.delete();
    sched_edge.delete();
    sched_accept.delete();
    sched_position = 0;
    stream_shift   = 0;
    late_beats     = 0;
  endtask

  // Offer beats first..last with their case spacing, the first after edge start.
  task automatic schedule_beats(int first, int last, int start);
    for (int beat = first; beat <= last; beat++) begin
      sched_beat.push_back(beat);
      sched_edge.push_back(start + beat_offer(beat) - beat_offer(first));
    end
  endtask

  task automatic drive_stream();
    bit offering;
    int offered_at;
    int late;
    offering       = 1'b0;
    offered_at     = 0;
    stream_running = 1'b1;
    forever begin
      step();
      if (offering && seen_tready) begin
        sched_accept.push_back(edge_count);
        late = edge_count - (sched_edge[sched_position] + stream_shift + 1);
        if (late > 0) begin
          if (stream_elastic) begin
            stream_shift += late;
          end else begin
            if (late_beats == 0)
              first_late = $sformatf("beat %0d offered at edge %0d was accepted at edge %0d", sched_beat[sched_position],
                                     sched_edge[sched_position], edge_count);
            late_beats++;
          end
        end
        sched_position++;
        offering = 1'b0;
      end
      if (stream_stop || sched_position >= sched_beat.size()) break;
      if (offering && edge_count - offered_at > STALL_LIMIT) begin
        miss($sformatf("%s: beat %0d waited %0d cycles for s_axis_trk_tready", case_name, sched_beat[sched_position],
                       STALL_LIMIT));
        break;
      end
      if (edge_count >= sched_edge[sched_position] + stream_shift) begin
        if (!offering) offered_at = edge_count;
        offering          = 1'b1;
        s_axis_trk_tvalid = 1'b1;
        s_axis_trk_tdata  = beat_file[sched_beat[sched_position]][95:0];
        s_axis_trk_tlast  = beat_tlast(sched_beat[sched_position]);
      end else begin
        stream_idle();
      end
    end
    stream_idle();
    stream_running = 1'b0;
  endtask

  // The flag is raised here, so that a wait right after the fork cannot miss the process.
  task automatic start_stream();
    stream_running = 1'b1;
    fork
      drive_stream();
    join_none
  endtask

  task automatic wait_stream();
    while (stream_running) step();
  endtask

  task automatic wait_words(input int limit_cycles);
    int deadline;
    deadline = edge_count + limit_cycles;
    while ((pending_accepts.size() > 0 || expected_words.size() > 0) && edge_count < deadline) step();
    if (pending_accepts.size() > 0) miss($sformatf("%s: %0d words never came", case_name, pending_accepts.size()));
    if (expected_words.size() > pending_accepts.size())
      miss($sformatf("%s: %0d expected words have no accepted event", case_name,
                     expected_words.size() - pending_accepts.size()));
    pending_accepts.delete();
    expected_words.delete();
    expected_index.delete();
  endtask

  task automatic wait_tready(string what);
    int deadline;
    deadline = edge_count + 400;
    while (!seen_tready && edge_count < deadline) step();
    if (!seen_tready) miss($sformatf("%s: s_axis_trk_tready did not rise", what));
  endtask

  // SETUP
  task automatic pulse_reset(input bit core, input bit axil, input int cycles, input int phase);
    axil_align();
    if (phase != 0) step();
    if (core) rst_n = 1'b0;
    if (axil) begin
      axil_rst_n        = 1'b0;
      axil_master_reset = 1'b1;
    end
    steps(cycles);
    rst_n             = 1'b1;
    axil_rst_n        = 1'b1;
    axil_master_reset = 1'b0;
  endtask

  task automatic write_defaults();
    foreach (CONFIG_REGISTERS[i]) write_register(CONFIG_REGISTERS[i], reset_value(CONFIG_REGISTERS[i]));
  endtask

  task automatic write_case_config();
    for (int entry = 0; entry < config_count; entry++)
      if (config_cycle(entry) == 0) write_register(config_address(entry), config_file[entry][31:0]);
  endtask

  task automatic load_trees();
    for (int word = 0; word < TREE_WORDS; word++)
      write_register(TREE_BASE + 13'(word * 4), tree_file[word]);
  endtask

  task automatic stop_engine(string what);
    write_register(CONTROL, 32'd0);
    wait_status(DRAINED, 1'b1, 3000, {what, ": engine did not drain after the stop"});
  endtask

  // Load a case into a stopped engine and start it right after a core reset.
  task automatic prepare_case(string name);
    read_case(name);
    stop_engine(name);
    write_defaults();
    write_case_config();
    load_trees();
    pulse_reset(1'b1, 1'b0, 8 + $urandom_range(4), 0);
    clear_totals();
    pairs_exact = 1'b1;
    write_register(CONTROL, 32'd1);
    wait_tready(name);
  endtask

  task automatic write_timed_config(int base);
    for (int entry = 0; entry < config_count; entry++) begin
      if (config_cycle(entry) == 0) continue;
      while (edge_count < base + config_cycle(entry)) step();
      write_register(config_address(entry), config_file[entry][31:0]);
    end
  endtask

  // Send the whole case at its offer cycles and check every word.
  task automatic run_case_traffic();
    int base;
    clear_schedule();
    stream_elastic = 1'b0;
    stream_stop    = 1'b0;
    step();
    base = edge_count + 1;   // the driver offers from the next edge on
    schedule_beats(0, beat_count - 1, base + beat_offer(0));
    for (int index = 0; index < word_count; index++) expect_word(index, index == 0);
    $display("case %s: traffic cycle 0 is clk edge %0d", case_name, base);
    fork
      drive_stream();
      write_timed_config(base);
    join
    wait_words(TRIGGER_LATENCY + 4 * WORD_SLACK);
  endtask

  task automatic finish_case(string what);
    check_totals(what);
    stop_engine(what);
  endtask

  // TESTS
  task automatic test_case(string name);
    prepare_case(name);
    run_case_traffic();
    finish_case(name);
  endtask

  task automatic test_workload();
    int          interval;
    int          first_accept;
    logic [31:0] lanes;
    prepare_case("workload");
    tready_required = 1'b1;
    run_case_traffic();
    tready_required = 1'b0;
    if (late_beats != 0)
      miss($sformatf("workload: %0d beats were not accepted at their offer cycle, first %s", late_beats, first_late));

    // first beat to first beat
    interval     = 1 << 30;
    first_accept = -1;
    for (int position = 0; position < sched_accept.size(); position++) begin
      if (position == 0 || beat_tlast(sched_beat[position - 1])) begin
        if (first_accept >= 0 && sched_accept[position] - first_accept < interval)
          interval = sched_accept[position] - first_accept;
        first_accept = sched_accept[position];
      end
    end

    check_totals("workload");
    read_register(LANE_LATENCY, lanes);
    if (lanes[7:0] != lane_expected || lanes[15:8] != lane_expected)
      miss($sformatf("workload: lane latency shortest %0d longest %0d, expected %0d", lanes[7:0], lanes[15:8],
                     lane_expected));
    if (latency_min != latency_max) miss($sformatf("workload: trigger latency ranges from %0d to %0d", latency_min,
                                                   latency_max));
    if (trigger_count[ALL_WORDS] != word_count)
      miss($sformatf("workload: %0d of %0d words had their latency checked", trigger_count[ALL_WORDS], word_count));
    if (trigger_count[FULL_EVENTS] == 0) miss("workload: no event with 496 pairs was checked");
    if (lane_pairs == 0) miss("workload: no pair had its lane latency checked");
    $display("FIGURE event_interval_cycles %0d", interval);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    $display("FIGURE lane_latency_cycles %0d", lanes[15:8]);
    stop_engine("workload");
  endtask

  task automatic test_breach();
    logic [31:0] data;
    test_case("breach");
    if (!total_breach) miss("breach: the case has no breach event");
    expect_register(STATUS, 32'h4, "breach: STATUS.breach after the case", 32'h4);

    // CONTROL.clear
    write_register(CONTROL, 32'h2);
    axil_steps(8);
    foreach (CORE_REGISTERS[i]) expect_register(CORE_REGISTERS[i], reset_value(CORE_REGISTERS[i]), "after CONTROL.clear");
    expect_register(STATUS, 32'h2, "STATUS after CONTROL.clear");
    expect_register(CONTROL, 32'h0, "CONTROL.clear reads 0");
  endtask

  task automatic test_clusters();
    test_case("clusters");
    if (total_overflow) begin
      write_register(CONTROL, 32'h2);
      axil_steps(8);
      expect_register(STATUS, 32'h2, "STATUS after CONTROL.clear");
    end
  endtask

  // Tree access while the engine runs: refused and harmless to the words in flight.
  task automatic probe_trees_while_running(ref int probed [$]);
    logic [31:0] data;
    int          word;
    steps(300);
    repeat (4) begin
      word = $urandom_range(TREE_WORDS - 1);
      probed.push_back(word);
      write_register(TREE_BASE + 13'(word * 4), ~tree_file[word], SLVERR);
      read_register(TREE_BASE + 13'(word * 4), data, SLVERR);
      steps($urandom_range(400));
    end
  endtask

  task automatic test_wrap_reload();
    int          probed [$];
    logic [31:0] data;
    test_case("wrap");

    // reload: the same traffic on two tree memories
    prepare_case("reload_a");
    fork
      run_case_traffic();
      probe_trees_while_running(probed);
    join
    finish_case("reload_a");
    foreach (probed[i]) begin
      read_register(TREE_BASE + 13'(probed[i] * 4), data);
      if (data !== tree_file[probed[i]])
        miss($sformatf("tree word %0d changed by a refused write: %08h, expected %08h", probed[i], data,
                       tree_file[probed[i]]));
    end
    test_case("reload_b");
  endtask

  // RESET TESTS
  localparam int RESET_EVENTS = 6;
  string reset_case;

  // After a core reset the beats left of the cut event, or the case's own first event,
  // form the resynchronization event, and the case's later events follow it.
  task automatic schedule_after_reset(int tail_first, int tail_last);
    int start;
    clear_schedule();
    step();
    if (tail_first > tail_last) begin
      schedule_beats(event_first[0], event_last[RESET_EVENTS - 1], edge_count);
    end else begin
      schedule_beats(tail_first, tail_last, edge_count);
      start = sched_edge[sched_edge.size() - 1] + beat_offer(event_first[1]) - beat_offer(event_last[0]);
      schedule_beats(event_first[1], event_last[RESET_EVENTS - 1], start);
    end
    expect_word(0, 1'b1);
    for (int index = 1; index < RESET_EVENTS; index++) expect_word(index, 1'b0);
  endtask

  task automatic write_run_config();
    write_case_config();
    write_register(CONTROL, 32'd1);
  endtask

  task automatic check_trees_kept(string what);
    logic [31:0] data;
    int          word;
    repeat (6) begin
      word = $urandom_range(TREE_WORDS - 1);
      read_register(TREE_BASE + 13'(word * 4), data);
      if (data !== tree_file[word])
        miss($sformatf("%s: tree word %0d reads %08h, expected %08h", what, word, data, tree_file[word]));
    end
  endtask

  // rst_n alone or with axil_rst_n, twice in mid-traffic from a random point.
  task automatic test_reset(bit with_axil);
    int          reset_edge;
    int          tail_first;
    int          tail_last;
    int          position;
    int          length;
    int          phase;
    string       pins;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;

    prepare_case(reset_case);
    if (word_count < RESET_EVENTS) begin
      miss($sformatf("case %s has %0d events, the reset tests need %0d", reset_case, word_count, RESET_EVENTS));
      return;
    end
    clear_schedule();
    stream_elastic = 1'b1;
    stream_stop    = 1'b0;
    step();
    schedule_beats(event_first[0], event_last[RESET_EVENTS - 1], edge_count);
    for (int index = 0; index < RESET_EVENTS; index++) expect_word(index, index == 0);
    start_stream();

    for (int round = 0; round < 2; round++) begin
      // random point after the second event of this round has started
      reset_edge = sched_edge[sched_beat.size() - (event_last[RESET_EVENTS - 1] - event_first[2] + 1)];
      reset_edge = $urandom_range(sched_edge[sched_edge.size() - 1], reset_edge) + stream_shift;
      while (edge_count < reset_edge) step();
      length = round == 0 ? 8 + $urandom_range(32) : 8;
      phase  = (seed + round) % 2;
      pins = with_axil ? "rst_n and axil_rst_n" : "rst_n";
      $display("reset %0d: %s low for %0d cycles at edge %0d, phase %0d, beat %0d of the schedule", round, pins,
               length, edge_count, phase, sched_position);

      axil_align();
      if (phase != 0) step();
      rst_n             = 1'b0;
      axil_rst_n        = !with_axil;
      axil_master_reset = with_axil;
      stream_stop       = 1'b1;
      steps(length);
      wait_stream();

      // the rest of a cut event opens the next round
      tail_first = 1;
      tail_last  = 0;
      if (sched_position > 0 && sched_position < sched_beat.size() && !beat_tlast(sched_beat[sched_position - 1])) begin
        position = sched_position;
        while (!beat_tlast(sched_beat[position])) position++;
        tail_first = sched_beat[sched_position];
        tail_last  = sched_beat[position];
      end

      // release, with an access offered in the same cycle
      rst_n             = 1'b1;
      axil_rst_n        = 1'b1;
      axil_master_reset = 1'b0;
      axil_read(with_axil ? Z0_WINDOW : EVENT_COUNT, data, response, completed);
      if (!completed || response != OKAY || data != (with_axil ? 32'd64 : 32'd0))
        miss($sformatf("access in the first cycle after the reset: %0d %0d %08h", completed, response, data));

      clear_totals();
      foreach (CORE_REGISTERS[i]) expect_register(CORE_REGISTERS[i], reset_value(CORE_REGISTERS[i]), "after rst_n");
      if (with_axil) begin
        foreach (CONFIG_REGISTERS[i])
          expect_register(CONFIG_REGISTERS[i], reset_value(CONFIG_REGISTERS[i]), "after axil_rst_n");
        expect_register(CONTROL, 32'd0, "CONTROL after axil_rst_n");
        check_trees_kept("after both resets");
      end

      stream_stop = 1'b0;
      schedule_after_reset(tail_first, tail_last);
      start_stream();
      if (with_axil) write_run_config();
    end

    wait_stream();
    wait_words(TRIGGER_LATENCY + 4 * WORD_SLACK);
    check_totals(test_name);
    stop_engine(test_name);
  endtask

  // axil_rst_n alone: once inside an event, once between events.
  task automatic test_reset_axil();
    int          target;
    int          first_position;
    int          last_position;
    int          length;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;

    prepare_case(reset_case);
    if (word_count < RESET_EVENTS) begin
      miss($sformatf("case %s has %0d events, the reset tests need %0d", reset_case, word_count, RESET_EVENTS));
      return;
    end
    clear_schedule();
    stream_elastic = 1'b1;
    stream_stop    = 1'b0;
    step();
    schedule_beats(event_first[0], event_last[RESET_EVENTS - 1], edge_count);
    for (int index = 0; index < RESET_EVENTS; index++) expect_word(index, index == 0);
    start_stream();

    for (int round = 0; round < 2; round++) begin
      // pick the longest of events 1 to 3 for the cut inside an event, event 4 for the other
      target = 1;
      for (int index = 2; index <= 3; index++)
        if (event_last[index] - event_first[index] > event_last[target] - event_first[target]) target = index;
      if (round == 1) target = 4;
      first_position = event_first[target] - event_first[0];
      last_position  = event_last[target] - event_first[0];

      if (round == 0) begin
        while (sched_position <= first_position) step();
        steps($urandom_range((last_position - first_position) / 2));
      end else begin
        while (sched_position <= last_position) step();
        steps(100 + $urandom_range(100));
      end
      length = round == 0 ? 8 : 8 + 2 * $urandom_range(8);
      $display("reset %0d: axil_rst_n low for %0d cycles at edge %0d, phase %0d, event %0d", round, length,
               edge_count, round, target);
      pulse_reset(1'b0, 1'b1, length, round);
      axil_read(CONTROL, data, response, completed);
      if (!completed || response != OKAY || data != 32'd0)
        miss($sformatf("access in the first cycle after axil_rst_n: %0d %0d %08h", completed, response, data));
      foreach (CONFIG_REGISTERS[i])
        expect_register(CONFIG_REGISTERS[i], reset_value(CONFIG_REGISTERS[i]), "after axil_rst_n");

      // the open event completes and the engine stops at its end
      while (sched_position <= last_position) step();
      wait_status(DRAINED, 1'b1, 3000, "engine did not drain after axil_rst_n");
      expect_register(STATUS, 32'h0, "STATUS after axil_rst_n", 32'h1);
      if (seen_tready) miss("s_axis_trk_tready high while the engine is stopped");
      if (sched_position != last_position + 1)
        miss($sformatf("a beat was accepted while the engine was stopped (position %0d)", sched_position));
      steps(50);
      if (sched_position != last_position + 1) miss("a first beat was accepted while the engine was stopped");
      write_run_config();
    end

    wait_stream();
    wait_words(TRIGGER_LATENCY + 4 * WORD_SLACK);
    check_totals("reset_axil");
    stop_engine("reset_axil");
  endtask

  // AXI4-LITE TESTS
  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] model [13'h020];
    logic [12:0] address;
    logic [3:0]  strobe;
    logic [1:0]  response;
    bit          completed;
    logic [12:0] unused [$];

    // reset values
    expect_register(CONTROL, 32'd0, "reset value of CONTROL");
    expect_register(STATUS, 32'h2, "reset value of STATUS");
    foreach (CONFIG_REGISTERS[i]) expect_register(CONFIG_REGISTERS[i], reset_value(CONFIG_REGISTERS[i]), "reset value");
    foreach (CORE_REGISTERS[i]) expect_register(CORE_REGISTERS[i], reset_value(CORE_REGISTERS[i]), "reset value");

    // unused addresses
    unused = '{13'h01C, 13'h030, 13'h034, 13'h03C, 13'h040, 13'h100, 13'h400, 13'h7FC, 13'hFFC};
    repeat (4) unused.push_back(13'h030 + 13'(4 * $urandom_range(1003)));
    foreach (unused[i]) begin
      write_register(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 32'd0, "unused address");
    end
    foreach (CONFIG_REGISTERS[i])
      expect_register(CONFIG_REGISTERS[i], reset_value(CONFIG_REGISTERS[i]), "after writes to unused addresses");
    expect_register(CONTROL, 32'd0, "CONTROL after writes to unused addresses");

    // address bits 1:0
    write_register(Z0_WINDOW | 13'h3, 32'h123);
    expect_register(Z0_WINDOW | 13'h1, 32'h123, "address bits 1:0 ignored");

    // field masks
    foreach (CONFIG_REGISTERS[i]) begin
      write_register(CONFIG_REGISTERS[i], 32'hFFFF_FFFF);
      expect_register(CONFIG_REGISTERS[i], field_mask(CONFIG_REGISTERS[i]), "field mask");
      write_register(CONFIG_REGISTERS[i], 32'd0);
      expect_register(CONFIG_REGISTERS[i], 32'd0, "cleared register");
      model[CONFIG_REGISTERS[i]] = 32'd0;
    end

    // byte strobes
    repeat (30) begin
      address = CONFIG_REGISTERS[$urandom_range(4)];
      value   = $urandom;
      strobe  = 4'($urandom);
      write_register(address, value, OKAY, strobe);
      model[address] = ((model[address] & ~byte_mask(strobe)) | (value & byte_mask(strobe))) & field_mask(address);
      expect_register(address, model[address], $sformatf("write with strobe %h", strobe));
    end
    foreach (CONFIG_REGISTERS[i]) expect_register(CONFIG_REGISTERS[i], model[CONFIG_REGISTERS[i]], "strobe model");
    write_defaults();

    // read-only registers
    write_register(STATUS, 32'hFFFF_FFFF);
    foreach (CORE_REGISTERS[i]) begin
      axil_write(CORE_REGISTERS[i], 32'hFFFF_FFFF, 4'hF, response, completed);
      expect_register(CORE_REGISTERS[i], reset_value(CORE_REGISTERS[i]), "write to a read-only register");
    end
    expect_register(STATUS, 32'h2, "write to STATUS");

    // CONTROL
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'd0, "CONTROL with run clear");
    write_register(CONTROL, 32'h3);
    expect_register(CONTROL, 32'h1, "CONTROL.clear reads 0");
    wait_status(RUNNING, 1'b1, 100, "STATUS.running after CONTROL.run");
    expect_register(STATUS, 32'h1, "STATUS while running without traffic");
    write_register(CONTROL, 32'h0, OKAY, 4'hE);
    expect_register(CONTROL, 32'h1, "CONTROL byte 0 not strobed");
    write_register(CONTROL, 32'h0);
    wait_status(DRAINED, 1'b1, 100, "STATUS.drained after the stop");
  endtask

  task automatic check_tree_memory();
    logic [31:0] data;
    int          word;
    int          refused [$];

    // full pattern
    foreach (tree_file[i]) tree_file[i] = i < TREE_WORDS ? $urandom : '1;
    load_trees();
    for (int i = 0; i < TREE_WORDS; i++) begin
      read_register(TREE_BASE + 13'(i * 4), data);
      if (data !== tree_file[i]) miss($sformatf("tree word %0d reads %08h, expected %08h", i, data, tree_file[i]));
    end

    // partial strobes
    repeat (6) begin
      word = $urandom_range(TREE_WORDS - 1);
      write_register(TREE_BASE + 13'(word * 4), ~tree_file[word], SLVERR, 4'($urandom_range(14)));
      refused.push_back(word);
    end

    // not drained
    write_register(CONTROL, 32'd1);
    wait_status(DRAINED, 1'b0, 100, "STATUS.drained with run set");
    repeat (6) begin
      word = $urandom_range(TREE_WORDS - 1);
      write_register(TREE_BASE + 13'(word * 4), ~tree_file[word], SLVERR);
      read_register(TREE_BASE + 13'(word * 4), data, SLVERR);
      refused.push_back(word);
    end
    write_register(CONTROL, 32'd0);
    wait_status(DRAINED, 1'b1, 100, "STATUS.drained after the stop");
    foreach (refused[i]) begin
      read_register(TREE_BASE + 13'(refused[i] * 4), data);
      if (data !== tree_file[refused[i]])
        miss($sformatf("tree word %0d changed by a refused write: %08h, expected %08h", refused[i], data,
                       tree_file[refused[i]]));
    end
  endtask

  // A write and a read offered in the same cycle: the write is taken first.
  task automatic check_write_before_read();
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_done;
    bit          read_done;
    repeat (6) begin
      address = CONFIG_REGISTERS[$urandom_range(4)];
      value   = $urandom & field_mask(address);
      axil_align();
      fork
        axil_write(address, value, 4'hF, write_response, write_done, $urandom_range(2));
        axil_read(address, data, read_response, read_done, $urandom_range(2));
      join
      if (!write_done || !read_done || write_response != OKAY || read_response != OKAY)
        miss("write and read offered together did not both complete");
      if (last_write_take >= last_read_take)
        miss($sformatf("read taken at edge %0d, write at edge %0d", last_read_take, last_write_take));
      if (data !== value) miss($sformatf("read beside a write of %03h returned %08h, expected %08h", address, data, value));
    end
    write_defaults();
  endtask

  // A reset in each cycle of a transfer, in both clk phases.
  task automatic reset_during_transfer(bit core, bit axil, bit write, int offset, int phase);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    value = 32'(1 + $urandom_range(2046));
    axil_align();
    fork
      begin
        if (write) axil_write(Z0_WINDOW, value, 4'hF, response, completed, 2);
        else axil_read(Z0_WINDOW, data, response, completed, 2);
      end
      begin
        steps(2 * offset + phase);
        if (core) rst_n = 1'b0;
        if (axil) begin
          axil_rst_n        = 1'b0;
          axil_master_reset = 1'b1;
        end
        steps(8);
        if (axil) begin
          // the dropped transfer must not answer after the release either
          rst_n             = 1'b1;
          axil_rst_n        = 1'b1;
          axil_master_reset = 1'b0;
          axil_read(Z0_WINDOW, data, response, completed);
          if (!completed || response != OKAY || data != 32'd64)
            miss($sformatf("first access after axil_rst_n in transfer cycle %0d phase %0d: %0d %0d %08h", offset,
                           phase, completed, response, data));
        end else begin
          rst_n = 1'b1;
        end
      end
    join
    if (!axil) begin
      // a transfer under rst_n alone completes once, taken before or after the reset
      if (!completed || response != OKAY)
        miss($sformatf("%s under rst_n in transfer cycle %0d phase %0d did not complete", write ? "write" : "read",
                       offset, phase));
      expect_register(Z0_WINDOW, write ? value : 32'd64, "transfer under rst_n");
    end
    write_register(Z0_WINDOW, 32'd64);
  endtask

  // Clk edges from a reset release to the edge that takes a waiting transfer. The release
  // comes a quarter period after a clk edge, and axil_clk rose on that edge when phase is 0.
  function automatic int release_edges(int phase);
    return 2 * RELEASE_AXIL_EDGES - (phase == 0 ? 0 : 1);
  endfunction

  // A transfer offered while a reset is held waits for the release.
  task automatic access_across_reset(bit core, bit axil, int phase);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    int          released;
    value = 32'(1 + $urandom_range(2046));
    axil_align();
    if (phase != 0) step();
    if (core) rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    steps(2);
    fork
      axil_write(Z0_WINDOW, value, 4'hF, response, completed, 0, 1'b1);
      begin
        steps(30);
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        released   = edge_count;
      end
    join
    if (!completed || response != OKAY) miss("write held across a reset did not complete");
    else if (last_write_take <= released) miss("write taken while a reset was active");
    else if (last_write_take - released != release_edges(phase))
      miss($sformatf("write held across a reset taken %0d clk edges after the release, expected %0d (rst_n %0d axil_rst_n %0d phase %0d)",
                     last_write_take - released, release_edges(phase), core, axil, phase));
    expect_register(Z0_WINDOW, value, "write held across a reset");
    write_register(Z0_WINDOW, 32'd64);
  endtask

  // With scan_mode set both resets bypass their synchronizers. The AXI4-Lite port and the
  // registered tready must then be held from the second clk edge after a reset pin falls.
  task automatic scan_reset(bit core, bit axil);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    int          released;
    write_register(CONTROL, 32'd1);
    wait_status(RUNNING, 1'b1, 100, "STATUS.running before a reset in scan mode");
    axil_align();
    scan_mode = 1'b1;
    steps(4);
    if (!seen_tready) miss("s_axis_trk_tready low in scan mode with the engine running");
    if (core) rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    fork
      axil_read(Z0_WINDOW, data, response, completed, 0, 1'b1);
      begin
        for (int count = 0; count < 24; count++) begin
          step();
          if (count > 0 && core && seen_tready) miss("s_axis_trk_tready high during rst_n in scan mode");
          if (count > 0 && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid))
            miss($sformatf("AXI4-Lite active %0d edges into a reset in scan mode (rst_n %b axil_rst_n %b)", count + 1,
                           rst_n, axil_rst_n));
        end
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        released   = edge_count;
      end
    join
    if (!completed || response != OKAY || data != 32'd64)
      miss($sformatf("read held across a reset in scan mode: %0d %0d %08h", completed, response, data));
    else if (last_read_take <= released)
      miss("read taken while a reset was active in scan mode");
    if (core) begin
      if (!axil) wait_tready("release of rst_n in scan mode");
      clear_totals();
      foreach (CORE_REGISTERS[i]) expect_register(CORE_REGISTERS[i], reset_value(CORE_REGISTERS[i]), "after rst_n in scan mode");
    end
    steps(8);
    scan_mode = 1'b0;
    if (axil) expect_register(CONTROL, 32'd0, "CONTROL after axil_rst_n in scan mode");
    write_register(CONTROL, 32'd0);
    wait_status(DRAINED, 1'b1, 100, "STATUS.drained after a reset in scan mode");
  endtask

  // A response held with ready low through a pulse of rst_n alone stays valid, with its
  // payload, until its handshake.
  localparam int HOLD_AXIL_CYCLES = 40;

  task automatic response_through_core_reset(bit write, int start, int phase);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] data_held;
    logic [1:0]  response;
    logic [1:0]  response_held;
    bit          completed;
    bit          valid;
    bit          ready;
    int          length;
    int          waited;
    int          handshakes;
    int          fell_at;
    int          changed_at;
    string       channel;
    string       what;

    value   = $urandom & field_mask(SCORE_THRESHOLD);
    length  = 8 + $urandom_range(4);
    channel = write ? "write" : "read";
    what    = $sformatf("%s response with rst_n low for %0d cycles from axil cycle %0d, phase %0d", channel, length,
                        start, phase);
    if (!write) write_register(SCORE_THRESHOLD, value);
    handshakes = 0;
    fell_at    = -1;
    changed_at = -1;
    axil_align();
    fork
      begin
        if (write) axil_write(SCORE_THRESHOLD, value, 4'hF, response, completed, HOLD_AXIL_CYCLES);
        else axil_read(SCORE_THRESHOLD, data, response, completed, HOLD_AXIL_CYCLES);
      end
      begin
        // first axil_clk edge that sees valid
        waited = 0;
        do begin
          axil_step();
          waited++;
        end while (!(write ? seen_bvalid : seen_rvalid) && waited < AXIL_TIMEOUT);
        response_held = write ? seen_bresp : seen_rresp;
        data_held     = seen_rdata;

        fork
          begin
            axil_steps(start - 1);
            if (phase != 0) step();
            rst_n = 1'b0;
            steps(length);
            rst_n = 1'b1;
          end
          begin
            // every axil_clk edge up to the handshake, then no further response
            forever begin
              valid = write ? seen_bvalid : seen_rvalid;
              ready = write ? seen_bready : seen_rready;
              if (!valid && fell_at < 0) fell_at = edge_count;
              if (valid && changed_at < 0
                  && ((write ? seen_bresp : seen_rresp) != response_held || (!write && seen_rdata != data_held)))
                changed_at = edge_count;
              if (valid && ready) break;
              if (waited++ > AXIL_TIMEOUT) break;
              axil_step();
            end
            handshakes = valid && ready;
            repeat (8) begin
              axil_step();
              if (write ? seen_bvalid : seen_rvalid) handshakes++;
            end
          end
        join
      end
    join

    if (fell_at >= 0) miss($sformatf("%s: valid fell before its handshake at edge %0d", what, fell_at));
    if (changed_at >= 0) miss($sformatf("%s: payload changed before its handshake at edge %0d", what, changed_at));
    if (handshakes != 1) miss($sformatf("%s: %0d handshakes or responses, expected exactly one", what, handshakes));
    if (!completed || response != OKAY || response_held != OKAY)
      miss($sformatf("%s: completed %0d response %0d, expected OKAY", what, completed, response));
    else if (!write && data != value)
      miss($sformatf("%s: data %08h, expected %08h", what, data, value));
    expect_register(SCORE_THRESHOLD, value, what);
  endtask

  // TREE ACCESS AROUND A TLAST
  // Workload event 5 has 35 beats over 57 cycles, and inverting the root of tree 0 in any
  // bank changes its word.
  localparam int PROBE_EVENT = 5;

  function automatic bit axil_edge_at(int edge_number);
    return axil_clk == ((edge_number - edge_count) % 2 == 0);
  endfunction

  // Clear run inside the probe event, by a CONTROL write or a pulse of axil_rst_n, and take
  // one tree write or STATUS read at clk edge offset from the edge that accepts its tlast.
  task automatic probe_tlast(int offset, bit status_read, bit axil_reset, int number);
    int          first;
    int          last;
    int          start;
    int          tlast_edge;
    int          take_edge;
    int          word;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    string       access;
    string       stop;
    string       sign;
    string       what;

    first  = event_first[PROBE_EVENT];
    last   = event_last[PROBE_EVENT];
    word   = 256 * ((offset + 1) % 4);
    access = status_read ? "STATUS read" : "tree write";
    stop   = axil_reset ? "axil_rst_n" : "CONTROL";
    sign   = offset < 0 ? "" : "+";
    what   = $sformatf("%s at tlast edge %s%0d with run cleared by %s", access, sign, offset, stop);
    write_run_config();
    wait_tready(what);

    // tlast on the clk edge that puts the access on an axil_clk edge
    clear_schedule();
    stream_elastic = 1'b0;
    stream_stop    = 1'b0;
    step();
    start      = edge_count + 1;
    tlast_edge = start + beat_offer(last) - beat_offer(first) + 1;
    if (!axil_edge_at(tlast_edge + offset)) begin
      start++;
      tlast_edge++;
    end
    take_edge = tlast_edge + offset;
    schedule_beats(first, last, start);
    expect_word(PROBE_EVENT, 1'b0, number);
    start_stream();

    // stop inside the event
    while (sched_accept.size() == 0) step();
    if (axil_reset) pulse_reset(1'b0, 1'b1, 8, 0);
    else write_register(CONTROL, 32'd0);

    // An access offered at an axil_clk edge is taken two axil_clk edges later.
    if (edge_count > take_edge - 4) miss($sformatf("%s: the stop ended at edge %0d, too late for edge %0d", what,
                                                   edge_count, take_edge));
    while (edge_count < take_edge - 4) step();
    if (status_read) begin
      axil_read(STATUS, data, response, completed);
      if (!completed || response != OKAY || data[DRAINED] !== 1'b0)
        miss($sformatf("%s: completed %0d response %0d STATUS %08h, expected drained 0", what, completed, response,
                       data));
      if (last_read_take != take_edge)
        miss($sformatf("%s: taken at edge %0d, expected %0d", what, last_read_take, take_edge));
    end else begin
      axil_write(TREE_BASE + 13'(4 * word), ~tree_file[word], 4'hF, response, completed);
      if (!completed || response != SLVERR)
        miss($sformatf("%s: completed %0d response %0d, expected SLVERR", what, completed, response));
      if (last_write_take != take_edge)
        miss($sformatf("%s: taken at edge %0d, expected %0d", what, last_write_take, take_edge));
    end
    wait_stream();
    if (sched_accept[sched_accept.size() - 1] != tlast_edge)
      miss($sformatf("%s: tlast accepted at edge %0d, expected %0d", what, sched_accept[sched_accept.size() - 1],
                     tlast_edge));

    // drained only once the word has left
    forever begin
      read_register(STATUS, data);
      if (data[DRAINED]) begin
        if (last_read_take <= tlast_edge + TRIGGER_LATENCY)
          miss($sformatf("%s: STATUS.drained read 1 at edge %0d, before the word due at edge %0d", what,
                         last_read_take, tlast_edge + TRIGGER_LATENCY));
        break;
      end
      if (edge_count > tlast_edge + TRIGGER_LATENCY + WORD_SLACK) begin
        miss($sformatf("%s: STATUS.drained still 0 at edge %0d", what, edge_count));
        break;
      end
    end
    if (pending_accepts.size() > 0 || expected_words.size() > 0)
      miss($sformatf("%s: the event's word was not checked", what));
    if (!status_read) begin
      read_register(TREE_BASE + 13'(4 * word), data);
      if (data !== tree_file[word]) begin
        miss($sformatf("%s: tree word %0d reads %08h, expected %08h", what, word, data, tree_file[word]));
        write_register(TREE_BASE + 13'(4 * word), tree_file[word]);
      end
    end
  endtask

  // Each access is taken from one clk edge before the tlast to six after it, with no older
  // word pending, so the event's word alone keeps the engine from draining.
  task automatic tree_access_at_tlast();
    int number;
    prepare_case("workload");

    // resynchronization event
    clear_schedule();
    stream_elastic = 1'b0;
    stream_stop    = 1'b0;
    step();
    schedule_beats(event_first[0], event_last[0], edge_count);
    expect_word(0, 1'b1);
    start_stream();
    wait_stream();
    stop_engine("tlast probes");

    number = 1;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -1; offset <= 6; offset++) begin
        probe_tlast(offset, kind, 1'b0, number);
        number++;
      end
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset <= 3; offset++) begin
        probe_tlast(offset, kind, 1'b1, number);
        number++;
      end
    check_totals("tlast probes");
    write_defaults();
  endtask

  task automatic test_axil();
    logic [31:0] data;
    check_register_map();
    check_tree_memory();
    check_write_before_read();
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = 0; offset < 7; offset++) begin
          reset_during_transfer(kind != 1, kind != 0, 1'b1, offset, phase);
          reset_during_transfer(kind != 1, kind != 0, 1'b0, offset, phase);
        end
        access_across_reset(kind != 1, kind != 0, phase);
      end
    scan_reset(1'b1, 1'b0);
    scan_reset(1'b0, 1'b1);
    scan_reset(1'b1, 1'b1);
    check_trees_kept("after the resets");
    for (int write = 0; write < 2; write++)
      for (int start = 1; start <= 4; start++)
        for (int phase = 0; phase < 2; phase++) response_through_core_reset(write, start, phase);
    write_defaults();
    tree_access_at_tlast();
    foreach (CONFIG_REGISTERS[i]) expect_register(CONFIG_REGISTERS[i], reset_value(CONFIG_REGISTERS[i]), "at the end");
  endtask

  // TEST PROCESSES
  // Each test runs in its own process. The simulator inlines every task into its caller,
  // and one process for all tests made a single function that took minutes to compile.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "worstcase") begin
      test_case("worstcase");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "breach") begin
      test_breach();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sorter") begin
      test_case("sorter");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      test_case("config");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "clusters") begin
      test_clusters();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "wrap_reload") begin
      test_wrap_reload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "vertices") begin
      test_case("handoff");
      test_case("selection");
      test_case("vertices");
      test_case("limits");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset(1'b0);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset(1'b1);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_axil") begin
      test_reset_axil();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axil") begin
      test_axil();
      test_finished = 1'b1;
    end
  end

  // MAIN
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    int          limit;
    int          offset;

    failures     = 0;
    max_failures = 5;
    seed         = 1;
    test_name    = "workload";
    case_name    = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    offset = 0;
    void'($value$plusargs("latency_offset=%d", offset));
    trigger_expected = TRIGGER_LATENCY + offset;
    lane_expected    = LANE_CYCLES + offset;
    foreach (trigger_count[kind]) trigger_count[kind] = 0;
    lane_pairs = 0;
    verbose = $test$plusargs("verbose");
    reset_case = "workload";
    void'($value$plusargs("reset_case=%s", reset_case));
    void'($urandom(seed));
    limit = 300000;
    void'($value$plusargs("max_cycles=%d", limit));

    rst_n             = 1'b0;
    axil_rst_n        = 1'b0;
    axil_master_reset = 1'b0;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = '0;
    stream_stop       = 1'b0;
    stream_running    = 1'b0;
    stream_elastic    = 1'b0;
    pairs_exact       = 1'b1;
    clear_schedule();
    clear_totals();
    stream_idle();
    axil_idle();

    fork
      begin
        repeat (limit) @(posedge clk);
        miss($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        $finish;
      end
    join_none

    // power-on reset, with the first access offered as the resets release
    steps(12);
    checking = 1'b1;
    steps(4);
    axil_align();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    axil_read(STATUS, data, response, completed);
    if (!completed || response != OKAY || data != 32'h2)
      miss($sformatf("STATUS in the first cycle after the resets: completed %0d response %0d data %08h", completed,
                     response, data));

    if (!(test_name inside {"workload", "worstcase", "breach", "sorter", "config", "clusters", "wrap_reload",
                            "vertices", "reset_core", "reset_both", "reset_axil", "axil"}))
      miss($sformatf("unknown test %s", test_name));
    else begin
      test_started = 1'b1;
      wait (test_finished);
    end

    steps(20);
    $display("test %s: %0d words checked, trigger latency %0d to %0d, %0d cycles", test_name, words_seen,
             words_seen > 0 ? latency_min : 0, latency_max, edge_count);
    $display("LATENCY trigger, expected %0d: %0d words, %s", trigger_expected, trigger_count[ALL_WORDS],
             latency_range(trigger_count[ALL_WORDS], trigger_low[ALL_WORDS], trigger_high[ALL_WORDS]));
    $display("LATENCY trigger, events with %0d pairs: %0d, %s", MAX_PAIRS, trigger_count[FULL_EVENTS],
             latency_range(trigger_count[FULL_EVENTS], trigger_low[FULL_EVENTS], trigger_high[FULL_EVENTS]));
    $display("LATENCY trigger, breach words: %0d, %s", trigger_count[BREACH_WORDS],
             latency_range(trigger_count[BREACH_WORDS], trigger_low[BREACH_WORDS], trigger_high[BREACH_WORDS]));
    $display("LATENCY trigger, resynchronization words: %0d, %s", trigger_count[RESYNC_WORDS],
             latency_range(trigger_count[RESYNC_WORDS], trigger_low[RESYNC_WORDS], trigger_high[RESYNC_WORDS]));
    $display("LATENCY lane, expected %0d: %0d pairs, %s", lane_expected, lane_pairs,
             latency_range(lane_pairs, lane_low, lane_high));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test %s: %0d failed checks", test_name, failures);
    $finish;
  end

endmodule
