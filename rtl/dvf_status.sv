// Status bits and event counters of the core, read over the register port.
module dvf_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        running,
  input  logic        event_open,
  input  logic [1:0]  timer_count,
  input  logic        evt_close,
  input  logic        evt_error,
  input  logic        evt_legal,
  input  logic        evt_breach,
  input  logic        overflow_seen,
  input  logic        cfg_clear,     // held for two clk cycles

  output logic        st_drained,
  output logic        st_breach,
  output logic        st_overflow,
  output logic [31:0] cnt_events,
  output logic [31:0] cnt_errors
);

  // DRAINED
  // evt_close covers the cycle between a tlast and its timer load, when the
  // event is neither open nor counted in timer_count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_drained <= 1'b1;
    end else begin
      st_drained <= !running & !event_open & !evt_close & (timer_count == 2'd0);
    end
  end

  // STICKY BITS
  // A new breach or overflow wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_breach   <= 1'b0;
      st_overflow <= 1'b0;
    end else begin
      st_breach   <= evt_breach | (st_breach & !cfg_clear);
      st_overflow <= overflow_seen | (st_overflow & !cfg_clear);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear) begin
      cnt_events <= '0;
      cnt_errors <= '0;
    end else begin
      if (evt_legal) begin
        cnt_events <= cnt_events + 32'd1;
      end
      if (evt_close && evt_error) begin
        cnt_errors <= cnt_errors + 32'd1;
      end
    end
  end

endmodule
