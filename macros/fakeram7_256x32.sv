// Overwrite model of the kit SRAM fakeram7_256x32 (256 words of 32 bits).
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) memory[addr_in] <= wd_in;
    end
  end

  // ACCESS CHECK
  // A bank is enabled for a walk and for tree memory accesses over AXI4-Lite, never both
  // at once. A walk reads on consecutive edges from the root of tree 0 (word 0), 240 reads
  // an event, and a core reset may cut it short. An access holds one address, and for a
  // write one word, for exactly two edges, one axil_clk cycle. Any other run of enabled
  // edges is an enable outside the specified cycles. The check starts 16 edges after time
  // zero, when a power-on reset has settled the enables from any start state.
  localparam int START_EDGES = 16;
  localparam int WALK_READS  = 240;

  int          edges = 0;
  int          run = 0;       // enabled edges so far in this run
  logic        walk;
  logic        run_we;
  logic [7:0]  run_addr;
  logic [31:0] run_wd;

  always_ff @(posedge clk) begin
    if (edges < START_EDGES) edges <= edges + 1;

    if (ce_in) begin
      run <= run + 1;
    end else begin
      run <= 0;
    end

    if (ce_in && run == 0) begin
      walk     <= !we_in && addr_in == 8'd0;
      run_we   <= we_in;
      run_addr <= addr_in;
      run_wd   <= wd_in;
    end

    if (edges >= START_EDGES && ce_in && run > 0 && walk) begin
      walk_length : assert (!we_in && run < WALK_READS)
        else $error("%m: a walk enabled for more than %0d edges or written", WALK_READS);
    end

    if (edges >= START_EDGES && ce_in && run > 0 && !walk) begin
      access_length : assert (run == 1 && we_in == run_we && addr_in == run_addr && (!we_in || wd_in == run_wd))
        else $error("%m: an access enabled for more than two edges or changed between them (word %0d)", addr_in);
    end

    if (edges >= START_EDGES && !ce_in && run == 1 && !walk) begin
      access_short : assert (0)
        else $error("%m: an access enabled for one edge (word %0d)", run_addr);
    end
  end

endmodule
