`timescale 1ns / 1ps

module dvf_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM   = 12;     // clk edges into the reset, once it has reached every output
  localparam int WORD_TIMEOUT = 1100;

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

  dvf dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .s_axis_trk_tvalid (s_axis_trk_tvalid),
    .s_axis_trk_tready (s_axis_trk_tready),
    .s_axis_trk_tdata  (s_axis_trk_tdata),
    .s_axis_trk_tlast  (s_axis_trk_tlast),
    .trig_valid        (trig_valid),
    .trig_data         (trig_data),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCKS
  int edge_count = 0;

  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #0.446;
      clk        = 1'b1;
      axil_clk   = !axil_clk;
      edge_count = edge_count + 1;
      #0.445;
      clk = 1'b0;
    end
  end

  // Outputs are read a little after a clk edge, so a ready seen high there is taken
  // at the next edge, and the valid is held across it.
  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  task automatic axil_step();
    step();
    while (!axil_clk) step();
  endtask

  // CHECKS
  int failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    $display("XCHECK FAIL: %s (clk edge %0d)", message, edge_count);
  endtask

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // Every control output, in every cycle from the point the reset has acted.
  initial begin
    forever begin
      step();
      if (edge_count >= CHECK_FROM) begin
        if (unknown(s_axis_trk_tready)) fail($sformatf("s_axis_trk_tready is %b", s_axis_trk_tready));
        if (unknown(trig_valid)) fail($sformatf("trig_valid is %b", trig_valid));
        if (unknown(s_axil_awready)) fail($sformatf("s_axil_awready is %b", s_axil_awready));
        if (unknown(s_axil_wready)) fail($sformatf("s_axil_wready is %b", s_axil_wready));
        if (unknown(s_axil_bvalid)) fail($sformatf("s_axil_bvalid is %b", s_axil_bvalid));
        if (unknown(s_axil_arready)) fail($sformatf("s_axil_arready is %b", s_axil_arready));
        if (unknown(s_axil_rvalid)) fail($sformatf("s_axil_rvalid is %b", s_axil_rvalid));
        if (failures > 20) begin
          $display("XCHECK FAIL: stopped after %0d failures", failures);
          $finish;
        end
      end
    end
  end

  // AXI4-LITE
  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    int waited;
    axil_step();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    waited = 0;
    do begin
      axil_step();
      waited = waited + 1;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < 100);
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    while (s_axil_bvalid !== 1'b1 && waited < 100) begin
      axil_step();
      waited = waited + 1;
    end
    if (waited >= 100) fail($sformatf("write to %03h did not complete", address));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    int waited;
    axil_step();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      axil_step();
      waited = waited + 1;
    end while (s_axil_arready !== 1'b1 && waited < 100);
    axil_step();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < 100) begin
      axil_step();
      waited = waited + 1;
    end
    data = s_axil_rdata;
    if (waited >= 100) fail($sformatf("read of %03h did not complete", address));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    int          waited;

    rst_n             = 1'b0;
    axil_rst_n        = 1'b0;
    s_axis_trk_tvalid = 1'b0;
    s_axis_trk_tdata  = '0;
    s_axis_trk_tlast  = 1'b0;
    s_axil_awvalid    = 1'b0;
    s_axil_awaddr     = '0;
    s_axil_wvalid     = 1'b0;
    s_axil_wdata      = '0;
    s_axil_wstrb      = 4'hF;
    s_axil_bready     = 1'b1;
    s_axil_arvalid    = 1'b0;
    s_axil_araddr     = '0;
    s_axil_rready     = 1'b1;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = '0;

    // A self-test of the checker: +inject_x drives scan_mode unknown, which reaches
    // every reset synchronizer output, and +hold_reset never releases the resets.
    if ($test$plusargs("inject_x")) scan_mode = 1'bx;

    repeat (RESET_CYCLES) step();
    while (!axil_clk) step();
    if (!$test$plusargs("hold_reset")) begin
      rst_n      = 1'b1;
      axil_rst_n = 1'b1;
    end

    // start the engine
    write_register(13'h000, 32'd1);
    read_register(13'h004, status);
    if ($isunknown(status)) fail($sformatf("STATUS reads %b", status));
    waited = 0;
    while (s_axis_trk_tready !== 1'b1 && waited < 200) begin
      step();
      waited = waited + 1;
    end
    if (waited >= 200) fail("s_axis_trk_tready did not rise");

    // one empty event, answered with the resynchronization word
    s_axis_trk_tvalid = 1'b1;
    s_axis_trk_tlast  = 1'b1;
    waited = 0;
    do begin
      step();
      waited = waited + 1;
    end while (s_axis_trk_tready !== 1'b1 && waited < 200);
    step();
    s_axis_trk_tvalid = 1'b0;
    s_axis_trk_tlast  = 1'b0;
    waited = 0;
    while (trig_valid !== 1'b1 && waited < WORD_TIMEOUT) begin
      step();
      waited = waited + 1;
    end
    if (waited >= WORD_TIMEOUT) fail("no trigger word");
    else if ($isunknown(trig_data)) fail($sformatf("trig_data is %h", trig_data));

    repeat (20) step();
    $display("xcheck: %0d clk edges, control outputs checked from edge %0d", edge_count, CHECK_FROM);
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
