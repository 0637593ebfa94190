// Lane latency and pair count, measured with a FIFO of issue stamps.
module dvf_lane_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_clear,
  input  logic        slot_pair,     // a pair slot in the queue output register
  input  logic        vertex_valid,  // its vertex in the vertex register
  output logic [31:0] pair_count,
  output logic [7:0]  lat_min,
  output logic [7:0]  lat_max
);

  // The FIFO covers the 40-cycle latency limit, so a lane that runs long still
  // measures correctly.
  localparam int DEPTH = 40;

  logic [7:0]            now;
  logic [5:0]            write_index;
  logic [5:0]            read_index;
  logic [DEPTH-1:0][7:0] stamp;
  logic [7:0]            latency;
  logic                  clear;

  assign clear = !rst_n || cfg_clear;

  // CYCLE COUNTER AND POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now         <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      now <= now + 8'd1;
      if (slot_pair) begin
        write_index <= write_index == 6'(DEPTH - 1) ? '0 : write_index + 6'd1;
      end
      if (vertex_valid) begin
        read_index <= read_index == 6'(DEPTH - 1) ? '0 : read_index + 6'd1;
      end
    end
  end

  // STAMPS
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] held;

    dvf_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_pair && write_index == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= now;
    end

    assign stamp[i] = held;
  end

  // PAIR COUNT
  logic count_clk;

  dvf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (slot_pair || clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      pair_count <= '0;
    end else begin
      pair_count <= pair_count + 32'd1;
    end
  end

  // LATENCY RANGE
  logic range_clk;

  assign latency = now - stamp[read_index];

  dvf_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (vertex_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (clear) begin
      lat_min <= 8'd255;
      lat_max <= 8'd0;
    end else begin
      if (latency < lat_min) begin
        lat_min <= latency;
      end
      if (latency > lat_max) begin
        lat_max <= latency;
      end
    end
  end

endmodule
