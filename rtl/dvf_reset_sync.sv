// Reset synchronizer that asserts and releases on the clock edge, with a scan bypass.
module dvf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic released;     // stage 1, high once the reset is released
  logic held;         // stage 2, high while the reset is asserted
  logic held_retimed;
  logic held_final;

  // ASYNCHRONOUS STAGES
  // The kit flops have only QN, so the two stages alternate polarity: the first is
  // cleared by SETN and the second preset by RESETN, and no gate sits between them.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (async_rst_n),
    .RESETN (1'b1),
    .QN     (released)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (released),
    .SETN   (1'b1),
    .RESETN (async_rst_n),
    .QN     (held)
  );

  // SYNCHRONOUS STAGES
  // Two plain flops retime the assertion too, so synchronous resets and clock-gate
  // enables never see an edge that is not aligned to clk.
  always_ff @(posedge clk) begin
    held_retimed <= held;
    held_final   <= held_retimed;
  end

  // SCAN BYPASS
  assign rst_n = scan_mode ? async_rst_n : !held_final;

endmodule
