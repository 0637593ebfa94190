// Fills the register file from the closed track buffer and issues every pair inside the z0 window.
module dvf_enumerator
  import dvf_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   event_written,
  input  logic [6:0]             handoff_address [KEPT_TRACKS],
  input  logic [5:0]             handoff_count,
  input  logic                   handoff_buffer,
  input  logic [10:0]            handoff_z0_window,

  output logic                   read,
  output logic                   read_select,
  output logic [6:0]             read_address,
  output logic [1:0]             buffer_done,

  output logic                   rf_write,
  output logic [4:0]             rf_write_index,
  output logic [KEPT_TRACKS-1:0] anchor_select,     // one-hot
  output logic [KEPT_TRACKS-1:0] partner_select,    // one-hot
  input  logic signed [10:0]     z0_column      [KEPT_TRACKS],
  input  logic [RECORD_BITS-1:0] anchor_record,
  input  logic [RECORD_BITS-1:0] partner_record [LANES],

  output logic                   slot_push,
  output logic                   slot_eoe,
  output logic                   slot_valid     [LANES],
  output logic                   slot_first     [LANES],
  output logic [4:0]             slot_index     [LANES],
  output logic [RECORD_BITS-1:0] slot_partner   [LANES],
  output logic [RECORD_BITS-1:0] anchor_out,

  output logic                   ev_start
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,     // first record on its way from the track buffer
    LEAD,     // limit of the first anchor
    PROBE,
    CLOSE
  } state_t;

  state_t state;

  // FILL
  // The next event's fill may start while the end-of-event slot is issued, because the
  // last probe has already read its records.
  logic       ready;       // hand-off complete, fill not started
  logic       filling;
  logic       start;
  logic       fill_last;
  logic [4:0] fill_index;
  logic [5:0] written;     // register file entries written for this event

  assign start        = ready && !filling && (state == IDLE || state == CLOSE);
  assign read         = (start && handoff_count != 6'd0) || filling;
  assign read_select  = handoff_buffer;
  assign read_address = handoff_address[fill_index];
  assign fill_last    = read && fill_index == 5'(handoff_count - 6'd1);
  assign buffer_done  = ((start && handoff_count == 6'd0) || fill_last) ? 2'b01 << handoff_buffer : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      filling    <= 1'b0;
      fill_index <= '0;
      rf_write   <= 1'b0;
      written    <= '0;
      ev_start   <= 1'b0;
    end else begin
      ready      <= (ready && !start) || event_written;
      filling    <= read && !fill_last;
      fill_index <= (read && !fill_last) ? fill_index + 5'd1 : 5'd0;
      rf_write   <= read;
      written    <= start ? 6'd0 : written + 6'(rf_write);
      ev_start   <= start;
    end
  end

  always_ff @(posedge clk) begin
    rf_write_index <= fill_index;
  end

  // The sorter loads the hand-off only for a legal event, and legal events close far
  // enough apart that the previous fill has finished.
  handoff_free : assert property (@(posedge clk) disable iff (!rst_n)
    !(event_written && (ready || filling)));

  // EVENT REGISTERS
  logic       event_clk;
  logic [5:0] count;
  logic [10:0] window;

  dvf_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    count  <= handoff_count;
    window <= handoff_z0_window;
  end

  // PROBE
  // The loop from the probe position through the window test back to the position sets
  // the clock, so the position is also kept one-hot and the anchor's window limit,
  // z0 plus Z0_WINDOW, is registered. The limit is always read at the next anchor, and
  // the lead cycle reads the first anchor as the next one. A probe waits until its
  // partners are in the register file, which with one lane never happens.
  logic [4:0]              anchor;
  logic [4:0]              partner;
  logic [KEPT_TRACKS-1:0]  anchor_onehot;
  logic [KEPT_TRACKS-1:0]  partner_onehot;
  logic [KEPT_TRACKS-1:0]  limit_onehot;
  logic                    first;
  logic                    probing;
  logic signed [12:0]      limit;
  logic signed [10:0]      limit_z0;
  logic [LANES-1:0]        pair;
  logic                    advance;
  logic                    done;

  assign anchor_select  = anchor_onehot;
  assign partner_select = partner_onehot;
  assign probing        = state == PROBE
                       && (written == count || 6'(partner) + 6'(LANES - 1) < written);
  assign limit_onehot   = {anchor_onehot[KEPT_TRACKS-2:0], state == LEAD};

  always_comb begin
    limit_z0 = '0;
    for (int k = 0; k < KEPT_TRACKS; k++) begin
      limit_z0 |= z0_column[k] & {11{limit_onehot[k]}};
    end
  end

  // Every entry is compared with the limit, so the loop only selects a compare result.
  logic [KEPT_TRACKS-1:0] in_limit;

  always_comb begin
    for (int k = 0; k < KEPT_TRACKS; k++) begin
      in_limit[k] = 13'(z0_column[k]) <= limit;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic in_window;

    assign in_window = 6'(partner) + 6'(lane) < count && |(in_limit & (partner_onehot << lane));

    if (lane == 0) begin : g_head
      assign pair[lane] = probing && in_window;
    end else begin : g_tail
      assign pair[lane] = pair[lane-1] && in_window;
    end
  end

  assign advance = pair[LANES-1] && 6'(partner) + 6'(LANES) < count;
  assign done    = 6'(anchor) + 6'd2 >= count;

  always_ff @(posedge clk) begin
    if (state == LEAD || (probing && !advance)) begin
      limit <= 13'(limit_z0) + 13'(window);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      anchor         <= '0;
      partner        <= '0;
      anchor_onehot  <= '0;
      partner_onehot <= '0;
      first          <= 1'b0;
    end else if (start) begin
      state         <= handoff_count < 6'd2 ? CLOSE : WAIT;
      anchor_onehot <= '0;
    end else if (state == CLOSE) begin
      state <= IDLE;
    end else if (state == WAIT) begin
      state <= LEAD;
    end else if (state == LEAD) begin
      state          <= PROBE;
      anchor         <= 5'd0;
      partner        <= 5'd1;
      anchor_onehot  <= KEPT_TRACKS'(1);
      partner_onehot <= KEPT_TRACKS'(2);
      first          <= 1'b1;
    end else if (probing) begin
      if (advance) begin
        partner        <= partner + 5'(LANES);
        partner_onehot <= partner_onehot << LANES;
        first          <= 1'b0;
      end else begin
        anchor         <= anchor + 5'd1;
        partner        <= anchor + 5'd2;
        anchor_onehot  <= anchor_onehot << 1;
        partner_onehot <= anchor_onehot << 2;
        first          <= 1'b1;
        if (done) begin
          state <= CLOSE;
        end
      end
    end
  end

  // SLOT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_push <= 1'b0;
      slot_eoe  <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_valid[lane]  <= 1'b0;
        slot_first[lane]  <= 1'b0;
      end
    end else begin
      slot_push <= pair[0] || state == CLOSE;
      slot_eoe  <= state == CLOSE;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_valid[lane]  <= pair[lane] || state == CLOSE;
        slot_first[lane]  <= pair[lane] && first;
      end
    end
  end

  always_ff @(posedge clk) begin
    anchor_out <= anchor_record;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_index[lane]   <= partner + 5'(lane);
      slot_partner[lane] <= partner_record[lane];
    end
  end

endmodule
