// Control port unit test: a core reset that asserts at a cfg_clk edge, taken by each register of
// the cfg side on either side of that edge on its own
//
// Three copies of the control path run in step: copy a sees core_rst_n fall 0.1 ns before edge E,
// copy b 0.1 ns after it. Copy c is copy a, except that one register of its cfg side takes copy b's
// value on edge E, as it would if the reset reached that register later than the others. The
// register is the request register, cfg_ack, the command word or the read word. The reset falls
// on each edge from two cycles before a request to several after its acknowledge, for a write of
// CTRL and a read of STAGED[0], each after a write of STAGED[0]. Three pairs of clock periods
// run side by side. Every copy must give one outcome of the specification's table of control
// accesses across resets (Interface, Control access across resets).
//
// The same sweep then runs with a cfg reset of 4 cfg_clk cycles in place of the core reset, with
// no register taken from copy b. That is the cfg_clk part of the reset's minimum length; at the
// slow core pair it is shorter than the 3 core_clk cycles that the minimum also asks. Throughout,
// neither reset's assertion may raise the command word's or the read word's load, the core's read
// word load or the request to the core.
//
// Built with PORT_TB_BEFORE, the test names the registers of the control port as it stood before
// its request register became the only reader of core_up at the start of an access, so that it
// can be run on that design.

// One control path as in the top: reset synchronisers, both sides of the port and the registers
module port_path (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        core_rst_sync_n,
  output logic        access,
  output logic        write,
  output logic [9:0]  address,
  output logic [27:0] write_data
);

  logic        cfg_rst_sync_n;
  logic        request;
  logic        acknowledge;
  logic        command_write;
  logic [9:0]  command_address;
  logic [27:0] command_data;
  logic [31:0] read_word;
  logic [31:0] read_data;
  logic [27:0] tree_prop;
  logic [167:0] tree_thr;

  wpe_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_sync_n)
  );

  wpe_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (cfg_rst_sync_n)
  );

  wpe_cfg_port u_port (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_sync_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .acknowledge     (acknowledge),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .read_word       (read_word)
  );

  wpe_cfg_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (1'b0),
    .request         (request),
    .acknowledge     (acknowledge),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .read_word       (read_word),
    .access          (access),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .read_data       (read_data)
  );

  wpe_regs #(
    .LANES (2)
  ) u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (1'b0),
    .access       (access),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .ready        (1'b1),
    .closing      (1'b0),
    .learning     (1'b0),
    .counter_step (6'd0),
    .token_step   (1'b0),
    .update       (1'b0),
    .learned_thr  ('0),
    .tree_prop    (tree_prop),
    .tree_thr     (tree_thr)
  );

  logic unused;
  assign unused = ^{tree_prop, tree_thr};

endmodule

// The sweep at one pair of clock periods
module port_sweep #(
  parameter string NAME = "rated",
  parameter real CFG_PERIOD = 20.0,
  parameter real CORE_PERIOD = 6.4,
  parameter real CORE_DELAY = 0.0
) (
  output int   errors,
  output int   cases,
  output int   splits,
  output logic finished
);

  localparam real SKEW = 0.1;
  localparam real CORE_RESET_LENGTH = 4.0 * CORE_PERIOD + 0.05;
  localparam real CFG_RESET_LENGTH = 4.0 * CFG_PERIOD + 0.05;
  localparam int LAST_EDGE = 26;
  localparam int MIXES = 4;
  localparam int TIMEOUT = 400;

  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STAGED0 = 12'h100;
  localparam logic [31:0] STAGED_VALUE = 32'h0a00_0123;
  localparam logic [31:0] STAGED_DEFAULT = 32'h0f00_0000;

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;

  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  initial begin
    #(CORE_DELAY);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Per copy: 0 resets early, 1 late, 2 early with one register taken from copy 1
  logic        core_rst_n [3];
  logic        cfg_rst_n [3];
  logic        cfg_req [3];
  logic        cfg_we [3];
  logic [11:0] cfg_addr [3];
  logic [31:0] cfg_wdata [3];
  logic        cfg_ack [3];
  logic [31:0] cfg_rdata [3];
  logic        core_rst_sync_n [3];
  logic        access [3];
  logic        write [3];
  logic [9:0]  address [3];
  logic [27:0] write_data [3];

  // What each copy did in the case that runs
  realtime reset_fall [3];
  realtime reset_rise [3];
  realtime ack_time [3];
  realtime ack_times [3][$];
  int      test_acks [3];
  logic    in_test [3];
  int      bad_acks [3];
  int      async_rises [3];
  int      high_in_reset [3];
  int      runs_before [3];
  int      runs_after [3];
  int      wrong_runs [3];
  logic    test_write;
  logic    counting [3];
  logic    split_ack;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    port_path u_path (
      .core_clk        (core_clk),
      .cfg_clk         (cfg_clk),
      .core_rst_n      (core_rst_n[k]),
      .cfg_rst_n       (cfg_rst_n[k]),
      .cfg_req         (cfg_req[k]),
      .cfg_we          (cfg_we[k]),
      .cfg_addr        (cfg_addr[k]),
      .cfg_wdata       (cfg_wdata[k]),
      .cfg_ack         (cfg_ack[k]),
      .cfg_rdata       (cfg_rdata[k]),
      .core_rst_sync_n (core_rst_sync_n[k]),
      .access          (access[k]),
      .write           (write[k]),
      .address         (address[k]),
      .write_data      (write_data[k])
    );

    // An acknowledge may rise only with the cfg reset high and the request up; its times are
    // judged against the core reset after the case
    always @(posedge cfg_ack[k]) begin
      ack_times[k].push_back($realtime);
      if (!cfg_rst_n[k] || !cfg_req[k]) bad_acks[k]++;
      if (in_test[k]) begin
        test_acks[k]++;
        if (test_acks[k] == 1) ack_time[k] = $realtime;
      end
    end

    // Loads and the request rise only out of reset, so never on a reset's assertion
    always @(posedge u_path.u_port.u_command_gate.enable or posedge u_path.u_port.u_rdata_gate.enable or
             posedge u_path.request) begin
      if (!u_path.u_port.rst_n) async_rises[k]++;
    end

    always @(posedge u_path.u_core.u_read_gate.enable) begin
      if (!u_path.core_rst_sync_n) async_rises[k]++;
    end

    // Accesses that the core carries out out of reset, from the request under test on
    always @(posedge core_clk) begin
      if (counting[k] && core_rst_sync_n[k] && access[k]) begin
        if (write[k] !== test_write ||
            address[k] !== (test_write ? CTRL[11:2] : STAGED0[11:2]) ||
            (test_write && write_data[k] !== 28'h3)) begin
          wrong_runs[k]++;
        end else if ($realtime < reset_fall[k]) begin
          runs_before[k]++;
        end else begin
          runs_after[k]++;
        end
      end
    end
  end

  // One access on copy k; gives up after TIMEOUT edges, or at once when the cfg reset asserts
  task automatic cfg_access(int k, logic we, logic [11:0] addr, logic [31:0] data,
                            output logic [31:0] rdata, output logic done);
    int waited;
    done = 1'b0;
    rdata = 'x;
    #1;
    cfg_req[k] = 1'b1;
    cfg_we[k] = we;
    cfg_addr[k] = addr;
    cfg_wdata[k] = data;
    waited = 0;
    while (!done && waited < TIMEOUT) begin
      if (!cfg_rst_n[k]) begin
        if (cfg_ack[k]) high_in_reset[k]++;
        cfg_req[k] = 1'b0;
        return;
      end
      @(posedge cfg_clk);
      #1;
      waited++;
      if (cfg_ack[k] && cfg_rst_n[k]) done = 1'b1;
    end
    if (done) rdata = cfg_rdata[k];
    cfg_req[k] = 1'b0;
    waited = 0;
    while (cfg_ack[k] && waited < TIMEOUT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
  endtask

  event    reference;
  logic    reset_over;
  logic [31:0] test_rdata [3];
  logic [31:0] staged_after [3];
  logic [31:0] ctrl_after [3];
  logic        test_done [3];
  logic        follow_done [3];

  // The master of copy k: a write of STAGED[0], two idle edges, the access under test, then
  // reads of STAGED[0] and CTRL once the reset is over
  task automatic master(int k, logic we);
    logic [31:0] unused;
    logic        done;
    cfg_access(k, 1'b1, STAGED0, STAGED_VALUE, unused, done);
    @(posedge cfg_clk);
    counting[k] = 1'b1;
    if (k == 0) -> reference;
    repeat (2) @(posedge cfg_clk);
    in_test[k] = 1'b1;
    cfg_access(k, we, we ? CTRL : STAGED0, 32'h3, test_rdata[k], test_done[k]);
    in_test[k] = 1'b0;
    wait (reset_over);
    #(12.0 * CORE_PERIOD + 8.0 * CFG_PERIOD);
    counting[k] = 1'b0;
    cfg_access(k, 1'b0, STAGED0, '0, staged_after[k], done);
    cfg_access(k, 1'b0, CTRL, '0, ctrl_after[k], follow_done[k]);
    follow_done[k] = follow_done[k] && done;
  endtask

  // The core or cfg reset of copy k, falling SKEW before (early) or after edge E
  task automatic reset_pulse(int k, int edge_index, logic late, logic cfg);
    @(reference);
    repeat (edge_index - 1) @(posedge cfg_clk);
    #(late ? CFG_PERIOD + SKEW : CFG_PERIOD - SKEW);
    if (cfg) cfg_rst_n[k] = 1'b0;
    else core_rst_n[k] = 1'b0;
    reset_fall[k] = $realtime;
    #(cfg ? CFG_RESET_LENGTH : CORE_RESET_LENGTH);
    if (cfg) cfg_rst_n[k] = 1'b1;
    else core_rst_n[k] = 1'b1;
    reset_rise[k] = $realtime;
  endtask

  // Copy c's register takes copy b's value on edge E, from static copies that a force can hold
  logic        bit_value;
  logic        command_write;
  logic [9:0]  command_address;
  logic [27:0] command_data;
  logic [31:0] rdata;

  task automatic mix_in(int edge_index, int mix);
    @(reference);
    repeat (edge_index) @(posedge cfg_clk);
    #0.01;
    case (mix)
      -1: ;
      0: begin
`ifdef PORT_TB_BEFORE
        bit_value = g_copy[1].u_path.u_port.request;
        if (bit_value !== g_copy[2].u_path.u_port.request) splits++;
        force g_copy[2].u_path.u_port.request = bit_value;
        @(negedge cfg_clk);
        release g_copy[2].u_path.u_port.request;
`else
        bit_value = g_copy[1].u_path.u_port.pending;
        if (bit_value !== g_copy[2].u_path.u_port.pending) splits++;
        force g_copy[2].u_path.u_port.pending = bit_value;
        @(negedge cfg_clk);
        release g_copy[2].u_path.u_port.pending;
`endif
      end
      1: begin
        bit_value = g_copy[1].u_path.u_port.cfg_ack;
        if (bit_value !== g_copy[2].u_path.u_port.cfg_ack) begin
          splits++;
          split_ack = 1'b1;
        end
        force g_copy[2].u_path.u_port.cfg_ack = bit_value;
        @(negedge cfg_clk);
        release g_copy[2].u_path.u_port.cfg_ack;
      end
      2: begin
        command_write = g_copy[1].u_path.u_port.command_write;
        command_address = g_copy[1].u_path.u_port.command_address;
        command_data = g_copy[1].u_path.u_port.command_data;
        if ({command_write, command_address, command_data} !==
            {g_copy[2].u_path.u_port.command_write, g_copy[2].u_path.u_port.command_address,
             g_copy[2].u_path.u_port.command_data}) splits++;
        force g_copy[2].u_path.u_port.command_write = command_write;
        force g_copy[2].u_path.u_port.command_address = command_address;
        force g_copy[2].u_path.u_port.command_data = command_data;
        @(negedge cfg_clk);
        release g_copy[2].u_path.u_port.command_write;
        release g_copy[2].u_path.u_port.command_address;
        release g_copy[2].u_path.u_port.command_data;
      end
      default: begin
        rdata = g_copy[1].u_path.u_port.cfg_rdata;
        if (rdata !== g_copy[2].u_path.u_port.cfg_rdata) splits++;
        force g_copy[2].u_path.u_port.cfg_rdata = rdata;
        @(negedge cfg_clk);
        release g_copy[2].u_path.u_port.cfg_rdata;
      end
    endcase
  endtask

  string mix_name [MIXES] = '{"request register", "cfg_ack", "command word", "read word"};

  // Judge copy k against the table. Where copy c's cfg_ack took copy b's value, cfg_ack saw the
  // reset after the edge, and the reset counts from there for the acknowledge.
  function automatic void judge(int k, int edge_index, int mix, logic we);
    logic        acked_before;
    realtime     fall;
    int          during;
    string       where;
    logic [31:0] expected;
    fall = reset_fall[k] + ((k == 2 && split_ack) ? 2.0 * SKEW : 0.0);
    during = 0;
    for (int i = 0; i < ack_times[k].size(); i++) begin
      if (ack_times[k][i] > fall && ack_times[k][i] < reset_rise[k]) during++;
    end
    where = $sformatf("%s: %s with the %s reset at edge %0d, copy %0d (%s)", NAME,
                      we ? "write of CTRL" : "read of STAGED[0]", mix < 0 ? "cfg" : "core", edge_index, k,
                      k == 0 ? "early" : k == 1 ? "late" : mix < 0 ? "early" : mix_name[mix]);
    if (async_rises[k] != 0) begin
      $display("ERROR %s: a load or the request rose %0d times during a reset", where, async_rises[k]);
      errors++;
    end
    if (mix < 0) begin
      judge_cfg(k, where, we);
      return;
    end
    acked_before = test_done[k] && ack_time[k] < fall;
    if (!test_done[k] || !follow_done[k]) begin
      $display("ERROR %s: an access was not acknowledged", where);
      errors++;
      return;
    end
    if (during != 0) begin
      $display("ERROR %s: cfg_ack rose %0d times while core_rst_n was low", where, during);
      errors++;
    end
    if (bad_acks[k] != 0) begin
      $display("ERROR %s: cfg_ack rose %0d times with cfg_rst_n or cfg_req low", where, bad_acks[k]);
      errors++;
    end
    if (test_acks[k] != 1) begin
      $display("ERROR %s: cfg_ack rose %0d times for one request", where, test_acks[k]);
      errors++;
    end
    if (wrong_runs[k] != 0) begin
      $display("ERROR %s: the core carried out %0d accesses that were not the one requested", where,
             wrong_runs[k]);
      errors++;
    end
    if (acked_before && runs_after[k] != 0) begin
      $display("ERROR %s: acknowledged before the reset, then carried out %0d times after it", where,
             runs_after[k]);
      errors++;
    end
    if (!acked_before && runs_after[k] != 1) begin
      $display("ERROR %s: acknowledged after the reset, but carried out %0d times after it", where,
             runs_after[k]);
      errors++;
    end
    if (acked_before && runs_before[k] != 1) begin
      $display("ERROR %s: acknowledged before the reset, but carried out %0d times before it", where,
             runs_before[k]);
      errors++;
    end
    if (!we) begin
      expected = acked_before ? STAGED_VALUE : STAGED_DEFAULT;
      if (test_rdata[k] !== expected) begin
        $display("ERROR %s: read %h, expected %h", where, test_rdata[k], expected);
        errors++;
      end
    end
    if (staged_after[k] !== STAGED_DEFAULT) begin
      $display("ERROR %s: STAGED[0] reads %h after the reset", where, staged_after[k]);
      errors++;
    end
    expected = (we && !acked_before) ? 32'h3 : 32'h0;
    if (ctrl_after[k] !== expected) begin
      $display("ERROR %s: CTRL reads %h after the reset, expected %h", where, ctrl_after[k], expected);
      errors++;
    end
  endfunction

  // After a cfg reset: abandoned at the port, carried out completely or not at all, and never
  // another command in its place
  function automatic void judge_cfg(int k, string where, logic we);
    int          runs;
    logic [31:0] expected;
    runs = runs_before[k] + runs_after[k];
    if (!follow_done[k]) begin
      $display("ERROR %s: an access after the reset was not acknowledged", where);
      errors++;
      return;
    end
    if (bad_acks[k] != 0 || high_in_reset[k] != 0) begin
      $display("ERROR %s: cfg_ack rose %0d times with cfg_rst_n or cfg_req low, and was high %0d times in the reset",
               where, bad_acks[k], high_in_reset[k]);
      errors++;
    end
    if (test_acks[k] > 1) begin
      $display("ERROR %s: cfg_ack rose %0d times for one request", where, test_acks[k]);
      errors++;
    end
    if (wrong_runs[k] != 0) begin
      $display("ERROR %s: the core carried out %0d accesses that were not the one requested", where,
               wrong_runs[k]);
      errors++;
    end
    if (runs > 1 || (test_done[k] && runs != 1)) begin
      $display("ERROR %s: carried out %0d times, acknowledged %0d", where, runs, test_done[k]);
      errors++;
    end
    if (!we && test_done[k] && test_rdata[k] !== STAGED_VALUE) begin
      $display("ERROR %s: read %h, expected %h", where, test_rdata[k], STAGED_VALUE);
      errors++;
    end
    if (staged_after[k] !== STAGED_VALUE) begin
      $display("ERROR %s: STAGED[0] reads %h after the reset", where, staged_after[k]);
      errors++;
    end
    expected = (we && runs == 1) ? 32'h3 : 32'h0;
    if (ctrl_after[k] !== expected) begin
      $display("ERROR %s: CTRL reads %h after the reset, expected %h", where, ctrl_after[k], expected);
      errors++;
    end
  endfunction

  task automatic run_case(int edge_index, int mix, logic we);
    for (int k = 0; k < 3; k++) begin
      cfg_rst_n[k] = 1'b0;
      core_rst_n[k] = 1'b0;
      cfg_req[k] = 1'b0;
      cfg_we[k] = 1'b0;
      cfg_addr[k] = '0;
      cfg_wdata[k] = '0;
      in_test[k] = 1'b0;
      counting[k] = 1'b0;
      test_acks[k] = 0;
      bad_acks[k] = 0;
      async_rises[k] = 0;
      high_in_reset[k] = 0;
      runs_before[k] = 0;
      runs_after[k] = 0;
      wrong_runs[k] = 0;
      reset_fall[k] = 1.0e12;
      reset_rise[k] = 1.0e12;
      ack_times[k].delete();
      ack_time[k] = 0.0;
      test_done[k] = 1'b0;
      follow_done[k] = 1'b0;
    end
    test_write = we;
    split_ack = 1'b0;
    reset_over = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #(CFG_PERIOD / 4.0);
    for (int k = 0; k < 3; k++) begin
      cfg_rst_n[k] = 1'b1;
      core_rst_n[k] = 1'b1;
    end
    fork
      master(0, we);
      master(1, we);
      master(2, we);
      begin
        fork
          reset_pulse(0, edge_index, 1'b0, mix < 0);
          reset_pulse(1, edge_index, 1'b1, mix < 0);
          reset_pulse(2, edge_index, 1'b0, mix < 0);
          mix_in(edge_index, mix);
        join
        repeat (2) @(posedge cfg_clk);
        reset_over = 1'b1;
      end
    join
    for (int k = 0; k < 3; k++) judge(k, edge_index, mix, we);
    cases++;
  endtask

  initial begin
    errors = 0;
    cases = 0;
    splits = 0;
    finished = 1'b0;
    for (int op = 0; op < 2; op++) begin
      for (int mix = -1; mix < MIXES; mix++) begin
        for (int edge_index = 1; edge_index <= LAST_EDGE; edge_index++) begin
          run_case(edge_index, mix, op == 0);
        end
      end
    end
    finished = 1'b1;
  end

endmodule

module port_tb;

  int   errors [3];
  int   cases [3];
  int   splits [3];
  logic finished [3];

  // Rated clocks, core_clk at a third of cfg_clk, and cfg_clk at a fifth of its rate
  port_sweep #(.NAME("rated"), .CFG_PERIOD(20.0), .CORE_PERIOD(6.4), .CORE_DELAY(0.0)) u_rated (
    .errors (errors[0]), .cases (cases[0]), .splits (splits[0]), .finished (finished[0]));
  port_sweep #(.NAME("slow core"), .CFG_PERIOD(20.0), .CORE_PERIOD(60.0), .CORE_DELAY(5.0)) u_slow_core (
    .errors (errors[1]), .cases (cases[1]), .splits (splits[1]), .finished (finished[1]));
  port_sweep #(.NAME("slow cfg"), .CFG_PERIOD(100.0), .CORE_PERIOD(6.4), .CORE_DELAY(0.0)) u_slow_cfg (
    .errors (errors[2]), .cases (cases[2]), .splits (splits[2]), .finished (finished[2]));

  initial begin
    int total;
    wait (finished[0] === 1'b1 && finished[1] === 1'b1 && finished[2] === 1'b1);
    total = 0;
    for (int s = 0; s < 3; s++) begin
      $display("- clock pair %0d: %0d cases, %0d with a register that differs across the edge, %0d errors",
               s, cases[s], splits[s], errors[s]);
      total += errors[s];
    end
    if (total == 0) $display("PASS");
    else $display("FAIL: %0d errors", total);
    if (total != 0) $fatal(1, "control port split test failed");
    $finish;
  end

endmodule
