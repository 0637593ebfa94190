// Trigger output: release timers, error words and the event number.
module dvf_trigger_out
  import dvf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // EVENT ENDS
  input  logic        evt_close,
  input  logic        evt_error,

  // RESULT
  input  logic        result_valid,
  input  logic [47:0] result_word,
  output logic        result_taken,

  // TRIGGER WORD
  output logic        trig_valid,
  output logic [63:0] trig_data,
  output logic [1:0]  timer_count
);

  // A timer is loaded at the edge after the tlast edge and fires at the edge
  // after it reaches zero, so it starts two short of the latency.
  localparam logic [9:0] TIMER_START = 10'(TRIGGER_LATENCY - 2);

  // RELEASE TIMERS
  logic [RELEASE_TIMERS-1:0]       busy;
  logic [RELEASE_TIMERS-1:0]       error;
  logic [RELEASE_TIMERS-1:0][9:0]  remaining;
  logic [RELEASE_TIMERS-1:0]       fire;
  logic [1:0]                      next_timer;
  logic                            release_word;
  logic                            release_error;

  always_comb begin
    for (int t = 0; t < RELEASE_TIMERS; t++) begin
      fire[t] = busy[t] & (remaining[t] == '0);
    end
  end

  assign release_word  = |fire;
  assign release_error = |(fire & error);
  assign result_taken  = release_word & !release_error;

  for (genvar t = 0; t < RELEASE_TIMERS; t++) begin : g_timer
    logic load;

    assign load = evt_close & (next_timer == 2'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[t] <= 1'b0;
      end else begin
        busy[t] <= load | (busy[t] & !fire[t]);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        remaining[t] <= TIMER_START;
        error[t]     <= evt_error;
      end else if (busy[t]) begin
        remaining[t] <= remaining[t] - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_timer  <= '0;
      timer_count <= '0;
    end else begin
      if (evt_close) begin
        next_timer <= (next_timer == 2'(RELEASE_TIMERS - 1)) ? 2'd0 : next_timer + 2'd1;
      end
      timer_count <= timer_count + 2'(evt_close) - 2'(release_word);
    end
  end

  // OUTPUT REGISTER
  logic [15:0] event_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_valid   <= 1'b0;
      trig_data    <= '0;
      event_number <= '0;
    end else begin
      trig_valid <= release_word;
      if (!release_word) begin
        trig_data <= '0;
      end else if (release_error) begin
        trig_data <= {event_number, 2'b00, 1'b1, 45'd0};
      end else begin
        trig_data <= {event_number, result_word};
      end
      if (release_word) begin
        event_number <= event_number + 16'd1;
      end
    end
  end

  // CHECKS
  result_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !result_taken || result_valid);

  timer_free : assert property (@(posedge clk) disable iff (!rst_n)
    !evt_close || !busy[next_timer] || fire[next_timer]);

endmodule
