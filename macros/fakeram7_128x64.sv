// Overwrite model of the kit SRAM fakeram7_128x64 (128 words of 64 bits).
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) memory[addr_in] <= wd_in;
    end
  end

  // ACCESS CHECK
  // A track buffer reads a record once at most after ingress writes it, when the fill
  // copies it to the register file. So a read of a word that has not been written since it was
  // last read is an enable outside the specified cycles, as from a chip enable held high
  // while idle. The check starts 16 edges after time zero, when a power-on reset has
  // settled the enables from any start state.
  localparam int START_EDGES = 16;

  int   edges = 0;
  logic unread [128];

  always_ff @(posedge clk) begin
    if (edges < START_EDGES) begin
      edges <= edges + 1;
      for (int w = 0; w < 128; w++) unread[w] <= 1'b0;
    end else if (ce_in && we_in) begin
      unread[addr_in] <= 1'b1;
    end else if (ce_in) begin
      read_once : assert (unread[addr_in])
        else $error("%m: word %0d read with no write since its last read", addr_in);
      unread[addr_in] <= 1'b0;
    end
  end

endmodule
