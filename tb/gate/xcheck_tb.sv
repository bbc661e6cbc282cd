// Four-state reset check of the netlist
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 6.45ns;
  localparam realtime CFG_PERIOD = 20ns;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 270;
  localparam int ACK_TIMEOUT = 40;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0001;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;

  wire          s_px_tready;
  wire  [255:0] m_tok_tdata;
  wire          m_tok_tvalid;
  wire  [2:0]   m_tok_tid;
  wire  [15:0]  m_tok_tuser;
  wire          m_tok_tlast;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [16:0]  scan_out;

  wpe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_px_tdata   (128'd0),
    .s_px_tvalid  (1'b0),
    .s_px_tready  (s_px_tready),
    .s_px_tid     (3'd0),
    .s_px_tuser   (16'd0),
    .s_px_tlast   (1'b0),
    .m_tok_tdata  (m_tok_tdata),
    .m_tok_tvalid (m_tok_tvalid),
    .m_tok_tready (1'b1),
    .m_tok_tid    (m_tok_tid),
    .m_tok_tuser  (m_tok_tuser),
    .m_tok_tlast  (m_tok_tlast),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  int errors = 0;
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  bit request_open = 1'b0;
  int core_cycles = 0;
  int tready_rise = -1;

  task automatic error(string message);
    if (errors < 10) $display("xcheck: ERROR at %.2f ns: %s", $realtime, message);
    errors++;
  endtask

  // Check the core_clk handshake outputs in the middle of every cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(s_px_tready)) error($sformatf("s_px_tready is %b", s_px_tready));
      if ($isunknown(m_tok_tvalid)) error($sformatf("m_tok_tvalid is %b", m_tok_tvalid));
      else if (m_tok_tvalid) error("m_tok_tvalid rose with no input");
      if ($isunknown(m_tok_tlast)) error($sformatf("m_tok_tlast is %b", m_tok_tlast));
      if (!core_rst_n && s_px_tready === 1'b1) error("s_px_tready is high in reset");
      if (core_rst_n && tready_rise < 0 && s_px_tready === 1'b1) tready_rise = core_cycles;
    end
  end

  always @(posedge core_clk) if (core_rst_n) core_cycles++;

  // Check the acknowledge in the middle of every cfg_clk cycle
  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      if ($isunknown(cfg_ack)) error($sformatf("cfg_ack is %b", cfg_ack));
      else if (cfg_ack && !request_open) error("cfg_ack is high with no request");
    end
  end

  // Apply both resets for their minimum length, clocks running, and check from the first edge
  initial begin
    fork
      begin
        @(posedge core_clk);
        core_checking = 1'b1;
        repeat (RESET_CYCLES - 1) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("xcheck: core_rst_n released at %.2f ns", $realtime);
      end
      begin
        @(posedge cfg_clk);
        cfg_checking = 1'b1;
        repeat (RESET_CYCLES - 1) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        $display("xcheck: cfg_rst_n released at %.2f ns", $realtime);
      end
    join
  end

  initial begin
    int wait_cycles;

    // Make sure the run starts from X, or the check would prove nothing
    #1;
    if (!$isunknown(cfg_rdata) || !$isunknown(m_tok_tdata))
      error("the read data and token registers are known before any clock edge");

    // Idle until the histogram clear must have ended
    wait (core_rst_n && cfg_rst_n);
    wait (core_cycles >= CLEAR_CYCLES);
    $display("xcheck: %0d core cycles after reset, s_px_tready rose after %0d", core_cycles, tready_rise);

    // Read STATUS over the control port
    @(negedge cfg_clk);
    cfg_addr = STATUS_ADDRESS;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    request_open = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (cfg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) error($sformatf("no cfg_ack within %0d cfg_clk cycles", ACK_TIMEOUT));
    else begin
      $display("xcheck: STATUS read gives %h after %0d cfg_clk cycles", cfg_rdata, wait_cycles);
      if ($isunknown(cfg_rdata)) error($sformatf("cfg_rdata is %b", cfg_rdata));
      else if (cfg_rdata !== STATUS_AFTER_RESET)
        error($sformatf("STATUS is %h, expected %h", cfg_rdata, STATUS_AFTER_RESET));
    end

    // Close the handshake and idle a little longer
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (cfg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0) error("cfg_ack stays high after cfg_req fell");
    request_open = 1'b0;
    repeat (20) @(negedge cfg_clk);

    // Report the data outputs, which carry no reset
    $display("xcheck: m_tok_tdata %s, m_tok_tid %s, m_tok_tuser %s, scan_out %s",
             $isunknown(m_tok_tdata) ? "has X" : "known", $isunknown(m_tok_tid) ? "has X" : "known",
             $isunknown(m_tok_tuser) ? "has X" : "known", $isunknown(scan_out) ? "has X" : "known");
    if (errors != 0) begin
      $error("xcheck: FAIL, %0d errors", errors);
      $finish;
    end
    $display("xcheck: PASS, control outputs known from reset on and STATUS read as %h", STATUS_AFTER_RESET);
    $finish;
  end

endmodule
