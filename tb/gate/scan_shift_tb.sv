// Scan shift of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CFG_CHAIN = 16;
  localparam int TAIL = 128;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  wire          s_px_tready;
  wire  [255:0] m_tok_tdata;
  wire          m_tok_tvalid;
  wire  [2:0]   m_tok_tid;
  wire  [15:0]  m_tok_tuser;
  wire          m_tok_tlast;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  wpe dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .s_px_tdata   (128'd0),
    .s_px_tvalid  (1'b0),
    .s_px_tready  (s_px_tready),
    .s_px_tid     (3'd0),
    .s_px_tuser   (16'd0),
    .s_px_tlast   (1'b0),
    .m_tok_tdata  (m_tok_tdata),
    .m_tok_tvalid (m_tok_tvalid),
    .m_tok_tready (1'b0),
    .m_tok_tid    (m_tok_tid),
    .m_tok_tuser  (m_tok_tuser),
    .m_tok_tlast  (m_tok_tlast),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int first_known [CHAINS];
  int errors [CHAINS];
  bit [31:0] seed [CHAINS];

  // Step a chain's own pattern generator, a 32-bit Galois LFSR
  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // Shift every chain of one clock and compare each output with what went in
  task automatic shift_domain(string clock_name, bit on_core, int first, int last, realtime half_period);
    int edges = 0;
    int total = 0;
    bit [31:0] state [CHAINS];
    bit history [CHAINS][$];

    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] > total) total = length[chain];
      state[chain] = seed[chain];
    end
    total += TAIL;
    $display("scan_shift: %s, %0d edges over chains %0d to %0d", clock_name, total, first, last);

    for (int edge_index = 0; edge_index < total; edge_index++) begin
      // Drive the next bit half a cycle before the edge
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = state[chain][0];
        history[chain].push_back(state[chain][0]);
        state[chain] = lfsr_step(state[chain]);
      end
      #(half_period);
      if (on_core) core_clk = 1'b1; else cfg_clk = 1'b1;
      #(half_period);
      if (on_core) core_clk = 1'b0; else cfg_clk = 1'b0;
      edges++;

      // Check each chain once its first bit has had time to arrive
      for (int chain = first; chain <= last; chain++) begin
        logic out;
        out = scan_out[chain];
        if (!$isunknown(out) && first_known[chain] < 0) first_known[chain] = edges;
        if (edges >= length[chain]) begin
          bit expected;
          expected = history[chain][edges - length[chain]] ^ invert[chain];
          if (out !== expected) begin
            if (errors[chain] < 4)
              $display("scan_shift: ERROR chain %0d after edge %0d: scan_out is %b, expected %b",
                       chain, edges, out, expected);
            errors[chain]++;
          end
        end
      end
      if (edges % 500 == 0) $display("scan_shift: %s, %0d of %0d edges", clock_name, edges, total);
    end
  endtask

  initial begin
    int failed;

    // Take the traced lengths, none assumed
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: no traced length for chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value))
        $fatal(1, "scan_shift: no traced inversion for chain %0d", chain);
      invert[chain] = value != 0;
      first_known[chain] = -1;
      errors[chain] = 0;
      seed[chain] = 32'h1357_9bdf ^ (chain * 32'h0101_0101) ^ {chain[15:0], 16'h00a5};
    end

    // Settle the clock gate latches with both clocks low
    #10;

    fork
      shift_domain("core_clk", 1'b1, 0, CFG_CHAIN - 1, 5ns);
      shift_domain("cfg_clk", 1'b0, CFG_CHAIN, CFG_CHAIN, 10ns);
    join

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d length %4d first known output after edge %4d, %0d mismatches",
               chain, length[chain], first_known[chain], errors[chain]);
      // A chain that starts from X must show X until its own first bit arrives
      if (first_known[chain] != length[chain]) begin
        $display("scan_shift: ERROR chain %0d gave its first known output after edge %0d, not %0d",
                 chain, first_known[chain], length[chain]);
        errors[chain]++;
      end
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains do not shift as traced", failed, CHAINS);
      $finish;
    end
    $display("scan_shift: PASS, %0d chains shift as traced", CHAINS);
    $finish;
  end

endmodule
