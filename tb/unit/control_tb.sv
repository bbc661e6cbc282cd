// Control port and register file unit test
module control_tb;

  parameter int LANES = 4;

  localparam real CFG_PERIOD = 20.0;
  localparam real CORE_PERIOD = 6.45;
  localparam int NODES = 7;
  localparam int LEARN_CYCLES = 300;
  localparam logic [31:0] BLOCK_ID = 32'h5750_4531;

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] FRAME = 12'h010;
  localparam logic [11:0] COUNTER = 12'h014;
  localparam logic [11:0] TOKEN_BEATS = 12'h030;
  localparam logic [11:0] STAGED = 12'h100;
  localparam logic [11:0] ACTIVE = 12'h200;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Start the core clock at a phase set by the seed
  initial begin
    #(0.001 * $urandom_range(1, 6449));
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Master side
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Core inputs from the rest of the block
  logic         closing = 1'b0;
  logic [5:0]   counter_step = '0;
  logic         token_step = 1'b0;
  logic         learn_ready;
  logic         learn_busy;
  logic         learn_done;
  logic [167:0] learned_thr;
  logic         learn_start;
  logic         update;
  logic [27:0]  tree_prop;
  logic [167:0] tree_thr;

  // Units wired as in the top
  logic        core_rst_sync_n;
  logic        cfg_rst_sync_n;
  logic        request;
  logic        acknowledge;
  logic        command_write;
  logic [9:0]  command_address;
  logic [27:0] command_data;
  logic [31:0] read_word;
  logic        access;
  logic        write;
  logic [9:0]  address;
  logic [27:0] write_data;
  logic [31:0] read_data;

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

  wpe_cfg_port u_cfg_port (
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

  wpe_cfg_core u_cfg_core (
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
    .LANES (LANES)
  ) u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (1'b0),
    .access       (access),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .ready        (learn_ready),
    .closing      (closing),
    .learning     (learn_busy),
    .counter_step (counter_step),
    .token_step   (token_step),
    .update       (update),
    .learned_thr  (learned_thr),
    .tree_prop    (tree_prop),
    .tree_thr     (tree_thr)
  );

  wpe_frame u_frame (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .closing       (closing),
    .group_open    (1'b0),
    .dispatch_idle (1'b1),
    .lanes_idle    (1'b1),
    .queues_empty  (1'b1),
    .learn_start   (learn_start),
    .learn_done    (learn_done),
    .update        (update)
  );

  // Stand in for the learner
  int learn_count = 0;
  int ready_count = 0;
  int starts = 0;

  assign learn_ready = ready_count >= 270;
  assign learn_busy = learn_count > 0;

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ready_count <= 0;
      learn_count <= 0;
      learn_done <= 1'b0;
    end else begin
      if (ready_count < 270) ready_count <= ready_count + 1;
      learn_done <= learn_count == 1;
      if (learn_start) begin
        learn_count <= LEARN_CYCLES;
        starts <= starts + 1;
      end else if (learn_count > 0) begin
        learn_count <= learn_count - 1;
      end
    end
  end

  // Let the boundary end the closing frame
  always @(posedge core_clk) begin
    if (update) closing <= 1'b0;
  end

  // Check the acknowledge against both resets
  int    errors = 0;
  realtime ack_time = 0.0;
  int    acks = 0;

  always @(posedge cfg_ack) begin
    ack_time = $realtime;
    acks++;
    if (!core_rst_n || !cfg_rst_n) begin
      $error("cfg_ack rose during a reset");
      errors++;
    end
  end

  // Register a request only with the core seen out of reset
  always @(posedge request) begin
    if (!u_cfg_port.core_up) begin
      $error("request registered while the core is in reset");
      errors++;
    end
  end

  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge cfg_clk) begin
    if (ack_before && cfg_ack && cfg_rdata !== rdata_before) begin
      $error("cfg_rdata changed while cfg_ack was high");
      errors++;
    end
    ack_before <= cfg_ack;
    rdata_before <= cfg_rdata;
  end

  // Expected register contents
  logic [31:0] default_node [NODES] = '{32'h0f00_0000, 32'h0600_1fff, 32'h0600_1fff, 32'h0a00_0000,
                                        32'h0a00_0000, 32'h0a00_0000, 32'h0a00_0000};
  logic [31:0] staged [NODES];
  logic [31:0] active [NODES];
  logic [31:0] counter [6];
  logic [31:0] token_beats;
  logic        learn_enable;
  logic        pending;
  logic        rejected;
  logic [31:0] frame;

  function automatic void expect_reset();
    staged = default_node;
    active = default_node;
    counter = '{default: '0};
    token_beats = '0;
    learn_enable = 1'b0;
    pending = 1'b0;
    rejected = 1'b0;
    frame = '0;
  endfunction

  function automatic logic [31:0] expect_read(logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    case (word)
      10'h000: return BLOCK_ID;
      10'h001: return 32'(LANES);
      10'h002: return {30'd0, pending, learn_enable};
      10'h004: return frame;
      10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a: return counter[3'(word - 10'h005)];
      10'h00c: return token_beats;
      10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045, 10'h046: return staged[3'(word - 10'h040)];
      10'h080, 10'h081, 10'h082, 10'h083, 10'h084, 10'h085, 10'h086: return active[3'(word - 10'h080)];
      default: return '0;
    endcase
  endfunction

  function automatic void expect_write(logic [11:0] addr, logic [31:0] data);
    logic [9:0] word;
    word = addr[11:2];
    case (word)
      10'h002: begin
        learn_enable = data[0];
        if (data[1]) pending = 1'b1;
      end
      10'h003: if (data[4]) rejected = 1'b0;
      10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a: counter[3'(word - 10'h005)] = '0;
      10'h00c: token_beats = '0;
      10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045, 10'h046: begin
        if (pending) rejected = 1'b1;
        else staged[3'(word - 10'h040)] = data & 32'h0fff_ffff;
      end
      default: ;
    endcase
  endfunction

  // One access; gives up when the cfg reset asserts
  task automatic cfg_access(input logic we, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic done);
    int waited;
    done = 1'b0;
    rdata = 'x;
    #1;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    waited = 0;
    while (!done && waited < 2000) begin
      @(posedge cfg_clk);
      #1;
      waited++;
      if (!cfg_rst_n) begin
        if (cfg_ack) begin
          $error("cfg_ack high during the cfg reset");
          errors++;
        end
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack) done = 1'b1;
    end
    if (!done) begin
      $error("no acknowledge for address %h", addr);
      errors++;
      cfg_req = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (cfg_ack && cfg_rst_n);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic        done;
    cfg_access(1'b1, addr, data, unused, done);
    if (done) expect_write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic done;
    cfg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic check_reg(logic [11:0] addr, string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expect_read(addr)) begin
      $error("%s (%h) read %h, expected %h", name, addr, data, expect_read(addr));
      errors++;
    end
  endtask

  task automatic check_all(string name);
    check_reg(ID, {name, ": ID"});
    check_reg(CONFIG, {name, ": CONFIG"});
    check_reg(CTRL, {name, ": CTRL"});
    check_reg(FRAME, {name, ": FRAME"});
    for (int index = 0; index < 6; index++) check_reg(COUNTER + 12'(4 * index), {name, ": counter"});
    check_reg(TOKEN_BEATS, {name, ": TOKEN_BEATS"});
    for (int node = 0; node < NODES; node++) begin
      check_reg(STAGED + 12'(4 * node), {name, ": STAGED"});
      check_reg(ACTIVE + 12'(4 * node), {name, ": ACTIVE"});
    end
    check_status({name, ": STATUS"});

    // Compare the tree sent to the lanes with ACTIVE
    for (int node = 0; node < NODES; node++) begin
      if ({4'd0, tree_prop[4*node +: 4], tree_thr[24*node +: 24]} !== active[node]) begin
        $error("%s: tree node %0d is %h, expected %h", name, node,
               {4'd0, tree_prop[4*node +: 4], tree_thr[24*node +: 24]}, active[node]);
        errors++;
      end
    end
  endtask

  task automatic check_status(string name);
    logic [31:0] data;
    logic [31:0] want;
    read_reg(STATUS, data);
    want = {27'd0, rejected, pending, learn_busy, closing, learn_ready};
    if (data !== want) begin
      $error("%s read %h, expected %h", name, data, want);
      errors++;
    end
  endtask

  // Step a counter from the core side
  task automatic step_counter(int index, int count);
    repeat (count) begin
      @(posedge core_clk);
      #0.5;
      counter_step[index] = 1'b1;
      @(posedge core_clk);
      #0.5;
      counter_step[index] = 1'b0;
      if (counter[index] != 32'hffff_ffff) counter[index]++;
    end
  endtask

  // Step the token beat counter, as the packer's registered beat strobe does
  task automatic step_token(int count);
    repeat (count) begin
      @(posedge core_clk);
      #0.5;
      token_step = 1'b1;
      @(posedge core_clk);
      #0.5;
      token_step = 1'b0;
      if (token_beats != 32'hffff_ffff) token_beats++;
    end
  endtask

  // Run a frame boundary and wait for it to finish
  task automatic boundary(logic [167:0] learned);
    int waited;
    learned_thr = learned;
    @(posedge core_clk);
    #0.5;
    closing = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!update && waited < 5000);
    if (!update) begin
      $error("no boundary update");
      errors++;
    end
    for (int node = 0; node < NODES; node++) begin
      if (pending) begin
        active[node] = staged[node];
      end else if (learn_enable) begin
        active[node][23:0] = learned[24*node +: 24];
      end
    end
    pending = 1'b0;
    frame++;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!learn_ready && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (2) @(posedge cfg_clk);
  endtask

  // Hold a reset low for its minimum length after a given cfg cycle
  realtime reset_time;

  task automatic pulse_core_reset(int cycles, real offset);
    repeat (cycles) @(posedge cfg_clk);
    #(offset);
    core_rst_n = 1'b0;
    reset_time = $realtime;
    #(4 * CORE_PERIOD + 0.1);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles, real offset);
    repeat (cycles) @(posedge cfg_clk);
    #(offset);
    cfg_rst_n = 1'b0;
    reset_time = $realtime;
    #(4 * CFG_PERIOD + 0.1);
    cfg_rst_n = 1'b1;
  endtask

  // Token beat counter (ECO 1): count, reads and other writes leave it, clear, clear against a beat,
  // saturation and core reset
  task automatic test_token_beats();
    logic [31:0] data;
    $display("[%0t] token beat counter", $time);
    step_token(9);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS counted");
    check_reg(TOKEN_BEATS, "TOKEN_BEATS read again");
    step_token(4);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS counted after reads");
    for (int index = 0; index < 6; index++) write_reg(COUNTER + 12'(4 * index), 32'h0);
    write_reg(12'h02c, 32'hffff_ffff);
    for (int bit_index = 2; bit_index < 12; bit_index++) write_reg(TOKEN_BEATS ^ 12'(1 << bit_index), 32'hffff_ffff);
    write_reg(STATUS, 32'hffff_ffff);
    check_all("TOKEN_BEATS after writes to other words");
    write_reg(TOKEN_BEATS, 32'h0000_0001);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS cleared");
    step_token(3);
    write_reg(TOKEN_BEATS + 12'd3, 32'hffff_ffff);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS cleared with the byte offset set");

    // Reads while it counts in every cycle leave the count whole
    begin
      int steps;
      bit counting;
      logic [31:0] previous;
      steps = 0;
      counting = 1'b1;
      previous = '0;
      fork
        begin
          @(posedge core_clk);
          #0.5;
          token_step = 1'b1;
          while (counting) begin
            @(posedge core_clk);
            steps++;
          end
          #0.5;
          token_step = 1'b0;
        end
        begin
          for (int index = 0; index < 6; index++) begin
            read_reg(TOKEN_BEATS, data);
            if (data < previous || data > 32'(steps)) begin
              $error("TOKEN_BEATS read %0d while counting, after %0d and with %0d steps taken", data, previous, steps);
              errors++;
            end
            previous = data;
          end
          counting = 1'b0;
        end
      join
      token_beats = 32'(steps);
      check_reg(TOKEN_BEATS, "TOKEN_BEATS after reads while it counted");
    end

    // Let a clearing write win over a beat in the same cycle
    begin
      int after;
      bit cleared;
      after = 0;
      cleared = 1'b0;
      fork
        begin
          write_reg(TOKEN_BEATS, 32'h0);
        end
        begin
          @(posedge core_clk);
          #0.5;
          token_step = 1'b1;
          while (!cleared || after < 5) begin
            @(posedge core_clk);
            if (access && write && address == 10'h00c) begin
              cleared = 1'b1;
            end else if (cleared) begin
              after++;
            end
          end
          #0.5;
          token_step = 1'b0;
        end
      join
      token_beats = 32'(after);
      check_reg(TOKEN_BEATS, "TOKEN_BEATS stepped across its clear");
    end

    // Hold at the top, then clear from there
    @(posedge core_clk);
    force u_regs.token_beats = 32'hffff_fffd;
    @(posedge core_clk);
    release u_regs.token_beats;
    token_beats = 32'hffff_fffd;
    step_token(5);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS saturated");
    check_reg(TOKEN_BEATS, "TOKEN_BEATS saturated, read again");
    write_reg(TOKEN_BEATS, 32'h0);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS cleared from the top");

    // A core reset clears it
    step_token(6);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS before a core reset");
    pulse_core_reset(1, 3.0);
    expect_reset();
    wait_ready();
    check_all("TOKEN_BEATS after a core reset");
    step_token(2);
    check_reg(TOKEN_BEATS, "TOKEN_BEATS counting after a core reset");
  endtask

  // The token beat tests run in a process of their own, which the scenarios start and wait for.
  // Inlined into the scenarios, they grow that process past the size at which Verilator 5.046 splits
  // it into functions that lose a fork's join variable.
  event token_start;
  event token_done;

  initial begin
    @(token_start);
    test_token_beats();
    -> token_done;
  end

  // Scenarios
  initial begin
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic        done;
    logic [167:0] learned;
    int           access_cycles;
    int           outcome[4];

    $display("control port test, %0d lanes", LANES);
    learned_thr = '0;
    expect_reset();
    #0.5;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    #7;
    cfg_rst_n = 1'b1;

    // Read every register after reset
    $display("[%0t] reset values", $time);
    wait_ready();
    check_all("reset");
    begin
      logic [11:0] unmapped[$];
      unmapped = {12'h02c, 12'h034, 12'h0fc, 12'h11c, 12'h1fc, 12'h21c, 12'h3fc, 12'h800, 12'hffc};
      foreach (unmapped[index]) check_reg(unmapped[index], "unmapped");
      for (int offset = 1; offset < 4; offset++) check_reg(ID + 12'(offset), "ID byte offset");
    end

    // Write every register and read everything back
    $display("[%0t] writes", $time);
    for (int node = 0; node < NODES; node++) write_reg(STAGED + 12'(4 * node), {4'hf, 4'(node + 3), 24'($urandom())});
    write_reg(ID, 32'hffff_ffff);
    write_reg(CONFIG, 32'hffff_ffff);
    write_reg(FRAME, 32'h1234_5678);
    write_reg(STATUS, 32'hffff_ffef);
    for (int node = 0; node < NODES; node++) write_reg(ACTIVE + 12'(4 * node), 32'h0123_4567);
    write_reg(12'h02c, 32'hffff_ffff);
    write_reg(12'h21c, 32'hffff_ffff);
    write_reg(CTRL, 32'h0000_0001);
    check_all("writes");
    write_reg(CTRL, 32'h0000_0000);
    check_reg(CTRL, "CTRL cleared");

    // Count, clear and saturate
    $display("[%0t] counters", $time);
    for (int index = 0; index < 6; index++) step_counter(index, index + 3);
    check_all("counted");
    for (int index = 0; index < 6; index += 2) write_reg(COUNTER + 12'(4 * index), 32'h0);
    check_all("cleared");
    @(posedge core_clk);
    force u_regs.g_counter[3].value = 32'hffff_fffd;
    @(posedge core_clk);
    release u_regs.g_counter[3].value;
    counter[3] = 32'hffff_fffd;
    step_counter(3, 5);
    check_reg(COUNTER + 12'd12, "saturated counter");

    // Let a clearing write win over a step in the same cycle
    $display("[%0t] clear against step", $time);
    begin
      int after;
      bit cleared;
      after = 0;
      cleared = 1'b0;
      fork
        begin
          write_reg(COUNTER + 12'd16, 32'h0);
        end
        begin
          @(posedge core_clk);
          #0.5;
          counter_step[4] = 1'b1;
          while (!cleared || after < 5) begin
            @(posedge core_clk);
            if (access && write && address == 10'h009) begin
              cleared = 1'b1;
            end else if (cleared) begin
              after++;
            end
          end
          #0.5;
          counter_step[4] = 1'b0;
        end
      join
      counter[4] = 32'(after);
      check_reg(COUNTER + 12'd16, "counter stepped across its clear");
    end

    -> token_start;
    @(token_done);

    // Commit a staged tree, reject staged writes while pending
    $display("[%0t] commit and rejection", $time);
    for (int node = 0; node < NODES; node++) write_reg(STAGED + 12'(4 * node), {4'h0, 4'(node * 2), 24'($urandom())});
    write_reg(CTRL, 32'h0000_0002);
    check_reg(CTRL, "CTRL pending");
    check_status("STATUS pending");
    write_reg(STAGED + 12'd12, 32'h0abc_def0);
    check_status("STATUS rejected");
    check_reg(STAGED + 12'd12, "STAGED after a rejected write");
    write_reg(STATUS, 32'h0000_000f);
    check_status("STATUS rejected kept");
    write_reg(STATUS, 32'h0000_0010);
    check_status("STATUS rejected cleared");
    learned = {7{24'h55aa33}};
    boundary(learned);
    check_all("committed");

    // Learn thresholds only when enabled
    $display("[%0t] learned thresholds", $time);
    write_reg(CTRL, 32'h0000_0001);
    learned = {24'h000101, 24'hfffffe, 24'h000303, 24'h7fffff, 24'h800000, 24'h000606, 24'h000707};
    fork
      boundary(learned);
      begin
        repeat (60) @(posedge cfg_clk);
        check_status("STATUS learning");
      end
    join
    check_all("learned");
    write_reg(CTRL, 32'h0000_0000);
    learned = {7{24'h123456}};
    boundary(learned);
    check_all("learn disabled");
    if (starts != 3) begin
      $error("learner started %0d times, expected 3", starts);
      errors++;
    end

    // Measure one access
    begin
      realtime start;
      start = $realtime;
      read_reg(ID, data);
      access_cycles = int'(($realtime - start) / CFG_PERIOD);
      $display("[%0t] one access takes %0d cfg_clk cycles", $time, access_cycles);
    end

    // Assert the core reset in every cycle of a write and of a read
    first_value = 32'h0555_5555;
    second_value = 32'h0aaa_aaaa;
    $display("[%0t] core reset during accesses", $time);
    outcome = '{default: 0};
    for (int cycle = 0; cycle <= access_cycles + 2; cycle++) begin
      for (int phase = 0; phase < 2; phase++) begin
        real offset;
        offset = (phase == 0 ? 1.0 : 11.0) + 0.001 * $urandom_range(0, 7000);

        // Write under reset
        write_reg(STAGED + 12'd8, first_value);
        fork
          cfg_access(1'b1, STAGED + 12'd8, second_value, data, done);
          pulse_core_reset(cycle, offset);
        join
        if (!done) begin
          $error("write not acknowledged after the core reset");
          errors++;
        end
        expect_reset();
        if (ack_time < reset_time) begin
          outcome[0]++;
        end else begin
          outcome[1]++;
          staged[2] = second_value;
        end
        wait_ready();
        check_all($sformatf("write, core reset in cycle %0d", cycle));

        // Read under reset
        write_reg(CTRL, 32'h0000_0001);
        fork
          cfg_access(1'b0, CTRL, '0, data, done);
          pulse_core_reset(cycle, offset);
        join
        if (!done) begin
          $error("read not acknowledged after the core reset");
          errors++;
        end else if (data !== (ack_time < reset_time ? 32'h1 : 32'h0)) begin
          $error("read under core reset in cycle %0d gave %h", cycle, data);
          errors++;
        end
        outcome[ack_time < reset_time ? 2 : 3]++;
        expect_reset();
        wait_ready();
      end
    end
    $display("[%0t] core reset: writes cleared %0d, redone %0d; reads before %0d, after %0d", $time,
             outcome[0], outcome[1], outcome[2], outcome[3]);
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0 || outcome[3] == 0) begin
      $error("core reset sweep missed an outcome");
      errors++;
    end

    // Raise a request while the core is held in reset
    $display("[%0t] request during a long core reset", $time);
    write_reg(CTRL, 32'h0000_0001);
    fork
      begin
        core_rst_n = 1'b0;
        #(30 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        #(3 * CORE_PERIOD);
        read_reg(CTRL, data);
      end
    join
    expect_reset();
    if (data !== 32'h0) begin
      $error("read across a long core reset gave %h", data);
      errors++;
    end
    wait_ready();
    check_all("long core reset");

    // Assert the cfg reset in every cycle of a write and of a read
    $display("[%0t] cfg reset during accesses", $time);
    outcome = '{default: 0};
    for (int cycle = 0; cycle <= access_cycles + 2; cycle++) begin
      for (int phase = 0; phase < 2; phase++) begin
        real offset;
        offset = (phase == 0 ? 1.0 : 11.0) + 0.001 * $urandom_range(0, 7000);

        // Write under reset, then a read in the first cycle after it
        write_reg(STAGED + 12'd8, first_value);
        fork
          cfg_access(1'b1, STAGED + 12'd8, second_value, data, done);
          pulse_cfg_reset(cycle, offset);
        join
        if (cfg_rst_n == 1'b0) @(posedge cfg_rst_n);
        if (ack_time > reset_time) begin
          $error("cfg_ack rose after the cfg reset without a new request");
          errors++;
        end
        #1;
        read_reg(STAGED + 12'd8, data);
        if (done && data !== second_value) begin
          $error("acknowledged write lost, read %h", data);
          errors++;
        end else if (data === first_value) begin
          outcome[0]++;
        end else if (data === second_value) begin
          outcome[1]++;
        end else begin
          $error("write partly carried out under cfg reset, read %h", data);
          errors++;
        end
        staged[2] = data;

        // Read under reset, then a write in the first cycle after it
        fork
          cfg_access(1'b0, CTRL, '0, data, done);
          pulse_cfg_reset(cycle, offset);
        join
        if (cfg_rst_n == 1'b0) @(posedge cfg_rst_n);
        #1;
        write_reg(CTRL, 32'(cycle & 1));
        check_reg(CTRL, "CTRL after cfg reset");
        outcome[done ? 3 : 2]++;
      end
    end
    $display("[%0t] cfg reset: writes dropped %0d, done %0d; reads abandoned %0d, finished %0d",
             $time, outcome[0], outcome[1], outcome[2], outcome[3]);
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0 || outcome[3] == 0) begin
      $error("cfg reset sweep missed an outcome");
      errors++;
    end

    // Overlap both resets
    $display("[%0t] both resets together", $time);
    fork
      cfg_access(1'b1, STAGED, 32'h0123_4567, data, done);
      pulse_core_reset(2, 5.0);
      pulse_cfg_reset(3, 1.0);
    join
    if (cfg_rst_n == 1'b0) @(posedge cfg_rst_n);
    expect_reset();
    wait_ready();
    read_reg(STAGED, data);
    if (data !== 32'h0123_4567 && data !== staged[0]) begin
      $error("STAGED[0] read %h after both resets", data);
      errors++;
    end
    staged[0] = data;
    check_all("both resets");

    $display("[%0t] %0d acknowledges seen", $time, acks);
    if (errors == 0) begin
      $display("PASS: control port test");
    end else begin
      $error("FAIL: control port test, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("FAIL: timeout");
    $finish;
  end

endmodule
