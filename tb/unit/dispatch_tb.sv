// Dispatcher unit test

module dispatch_tb;

  parameter int LANES = 4;
  parameter int RANDOM_GROUPS = 40;

  localparam int IDS = 8;
  localparam int GROUP_BEATS = 2048;
  localparam real PERIOD = 6.45;

  // Counter steps in register order
  localparam int UNBOUND = 0;
  localparam int REBIND = 1;
  localparam int NOLANE = 2;
  localparam int EARLY = 3;
  localparam int LONG = 4;
  localparam int SHORT = 5;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 enable = 1'b0;
  logic [127:0]         s_px_tdata = '0;
  logic                 s_px_tvalid = 1'b0;
  logic                 s_px_tready;
  logic [2:0]           s_px_tid = '0;
  logic [15:0]          s_px_tuser = '0;
  logic                 s_px_tlast = 1'b0;
  logic [LANES-1:0]     beat_valid;
  logic [LANES-1:0]     beat_ready = '0;
  logic [LANES*128-1:0] beat_data;
  logic [LANES-1:0]     beat_first;
  logic [LANES*16-1:0]  beat_header;
  logic                 closing;
  logic                 group_open;
  logic                 idle;
  logic                 boundary_end = 1'b0;
  logic [5:0]           counter_step;

  always #(PERIOD / 2) clk = ~clk;

  wpe_dispatch #(
    .LANES (LANES)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .enable       (enable),
    .s_px_tdata   (s_px_tdata),
    .s_px_tvalid  (s_px_tvalid),
    .s_px_tready  (s_px_tready),
    .s_px_tid     (s_px_tid),
    .s_px_tuser   (s_px_tuser),
    .s_px_tlast   (s_px_tlast),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_header  (beat_header),
    .closing      (closing),
    .group_open   (group_open),
    .idle         (idle),
    .boundary_end (boundary_end),
    .counter_step (counter_step)
  );

  typedef struct {
    logic [127:0] data;
    logic [2:0]   tid;
    logic [15:0]  user;
    logic         last;
  } pixel_t;

  typedef struct {
    logic [127:0] data;
    logic         first;
    logic [15:0]  header;
    int           boundaries;
  } lane_beat_t;

  // Test state
  pixel_t     send_queue[$];
  lane_beat_t expected[LANES][$];
  int         errors = 0;
  int         boundaries = 0;
  int         steps_seen[6];
  int         lane_beats[LANES];
  int         ready_percent = 100;
  int         gap_percent = 0;
  int         boundary_wait = 8;
  int         accepted = 0;
  int         serial = 0;

  // Reference rules
  bit          model_bound[IDS];
  int          model_lane[IDS];
  bit          model_busy[LANES];
  bit          model_long[LANES];
  int          model_count[LANES];
  bit          model_closing = 1'b0;
  int          model_boundaries = 0;
  int          model_steps[6];

  function automatic bit model_open();
    for (int id = 0; id < IDS; id++) begin
      if (model_bound[id]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void model_push(int lane, logic [127:0] data, logic first, logic [15:0] header);
    lane_beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.header = header;
    beat.boundaries = model_boundaries;
    expected[lane].push_back(beat);
  endfunction

  function automatic void model_deliver(int lane, pixel_t pixel, logic first);
    model_push(lane, pixel.data, first, pixel.user);
    model_count[lane]++;
    if (pixel.last) begin
      if (model_count[lane] < GROUP_BEATS) begin
        model_steps[SHORT]++;
        while (model_count[lane] < GROUP_BEATS) begin
          model_push(lane, '0, 1'b0, '0);
          model_count[lane]++;
        end
      end
      model_busy[lane] = 1'b0;
      model_count[lane] = 0;
      model_bound[pixel.tid] = 1'b0;
    end else if (model_count[lane] == GROUP_BEATS) begin
      model_long[lane] = 1'b1;
      model_count[lane] = 0;
    end
  endfunction

  function automatic void model_beat(pixel_t pixel);
    logic first;
    int   lane;
    first = pixel.user[0];

    // A held first beat runs after the boundary
    if (first && !model_bound[pixel.tid] && model_closing && !model_open()) begin
      model_closing = 1'b0;
      model_boundaries++;
    end

    if (first) begin
      if (model_bound[pixel.tid]) begin
        model_steps[REBIND]++;
      end else if (model_closing) begin
        model_steps[EARLY]++;
      end else begin
        lane = -1;
        for (int index = LANES - 1; index >= 0; index--) begin
          if (!model_busy[index]) lane = index;
        end
        if (lane < 0) begin
          model_steps[NOLANE]++;
        end else begin
          model_bound[pixel.tid] = 1'b1;
          model_lane[pixel.tid] = lane;
          model_busy[lane] = 1'b1;
          model_count[lane] = 0;
          if (pixel.user[1]) model_closing = 1'b1;
          model_deliver(lane, pixel, 1'b1);
        end
      end
    end else if (!model_bound[pixel.tid]) begin
      model_steps[UNBOUND]++;
    end else begin
      lane = model_lane[pixel.tid];
      if (model_long[lane]) begin
        model_steps[LONG]++;
        if (pixel.last) begin
          model_long[lane] = 1'b0;
          model_busy[lane] = 1'b0;
          model_bound[pixel.tid] = 1'b0;
        end
      end else begin
        model_deliver(lane, pixel, 1'b0);
      end
    end
  endfunction

  // Drive the pixel stream
  always @(posedge clk) begin
    if (s_px_tvalid && s_px_tready) begin
      model_beat(send_queue.pop_front());
      accepted++;
    end
    if (send_queue.size() > 0 && ($urandom_range(99) >= gap_percent || s_px_tvalid && !s_px_tready)) begin
      s_px_tvalid <= 1'b1;
      s_px_tdata <= send_queue[0].data;
      s_px_tid <= send_queue[0].tid;
      s_px_tuser <= send_queue[0].user;
      s_px_tlast <= send_queue[0].last;
    end else begin
      s_px_tvalid <= 1'b0;
    end
  end

  // Check the lanes
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (beat_valid[lane] && beat_ready[lane]) begin
        lane_beats[lane]++;
        if (expected[lane].size() == 0) begin
          $error("lane %0d: unexpected beat %h", lane, beat_data[lane*128 +: 128]);
          errors++;
        end else begin
          lane_beat_t want;
          want = expected[lane].pop_front();
          if (beat_data[lane*128 +: 128] !== want.data || beat_first[lane] !== want.first ||
              (want.first && beat_header[lane*16 +: 16] !== want.header)) begin
            $error("lane %0d: got %h first %b header %h, expected %h first %b header %h", lane,
                   beat_data[lane*128 +: 128], beat_first[lane], beat_header[lane*16 +: 16],
                   want.data, want.first, want.header);
            errors++;
          end
          if (boundaries < want.boundaries) begin
            $error("lane %0d: beat of the next frame delivered before the boundary", lane);
            errors++;
          end
        end
      end
      beat_ready[lane] <= $urandom_range(99) < ready_percent;
    end
  end

  // Count the counter steps
  always @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (counter_step[index]) steps_seen[index]++;
    end
  end

  // Stand in for the frame sequencer
  int quiet_cycles = 0;

  always @(posedge clk) begin
    boundary_end <= 1'b0;
    if (closing && !group_open && idle && !boundary_end) begin
      quiet_cycles++;
      if (quiet_cycles >= boundary_wait) begin
        boundary_end <= 1'b1;
        boundaries++;
        quiet_cycles = 0;
      end
    end else begin
      quiet_cycles = 0;
    end
  end

  // Let at most one beat in behind a stalled head
  int stall_accepts = 0;

  always @(posedge clk) begin
    if (u_dut.head_valid && !u_dut.take) begin
      if (s_px_tvalid && s_px_tready) stall_accepts++;
    end else begin
      stall_accepts = 0;
    end
    if (stall_accepts > 1) begin
      $error("%0d beats taken behind a stalled head", stall_accepts);
      errors++;
    end
  end

  // Take the held beat in the cycle after the update
  logic released = 1'b0;

  always @(posedge clk) begin
    if (released && !u_dut.take) begin
      $error("held beat not taken in the cycle after the boundary");
      errors++;
    end
    released <= boundary_end && u_dut.head_valid && u_dut.head_first && !u_dut.bound;
  end

  // Stream helpers
  function automatic logic [127:0] beat_data_for(int tid, int beat);
    serial++;
    return {$urandom(), $urandom(), 16'(serial), 8'(tid), 8'(beat), 32'($urandom())};
  endfunction

  function automatic void push_beat(int tid, logic [15:0] user, logic last);
    pixel_t pixel;
    pixel.data = beat_data_for(tid, serial);
    pixel.tid = 3'(tid);
    pixel.user = user;
    pixel.last = last;
    send_queue.push_back(pixel);
  endfunction

  // One group: a stream id, a header and the beat where tlast is set
  class Group;
    int          tid;
    logic [15:0] header;
    int          length;
    int          sent;

    function new(int tid, logic [15:0] header, int length);
      this.tid = tid;
      this.header = header;
      this.length = length;
      this.sent = 0;
    endfunction

    function bit done();
      return sent >= length;
    endfunction

    function void push();
      logic [15:0] user;
      user = sent == 0 ? (header | 16'h0001) : (header & 16'hfffe);
      push_beat(tid, user, sent == length - 1);
      sent++;
    endfunction
  endclass

  // Send one beat of each unfinished group in turn
  task automatic rounds(Group groups[$], int count);
    for (int round = 0; round < count; round++) begin
      foreach (groups[index]) begin
        if (!groups[index].done()) groups[index].push();
      end
    end
  endtask

  task automatic finish(Group groups[$]);
    bit busy;
    do begin
      busy = 1'b0;
      foreach (groups[index]) begin
        if (!groups[index].done()) begin
          groups[index].push();
          busy = 1'b1;
        end
      end
    end while (busy);
  endtask

  function automatic bit lanes_drained();
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[lane].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait for the stream to drain and compare the counters
  task automatic settle(string name);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || !lanes_drained() || !idle || s_px_tvalid) && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    repeat (boundary_wait + 10) @(posedge clk);
    if (waited >= 400000) begin
      $error("%s: stream did not drain", name);
      errors++;
    end
    for (int index = 0; index < 6; index++) begin
      if (steps_seen[index] != model_steps[index]) begin
        $error("%s: counter %0d stepped %0d times, expected %0d", name, index, steps_seen[index],
               model_steps[index]);
        errors++;
      end
    end
    if (group_open !== model_open()) begin
      $error("%s: group_open %b, expected %b", name, group_open, model_open());
      errors++;
    end
    $display("[%0t] %s: %0d beats accepted, steps %0d %0d %0d %0d %0d %0d, %0d boundaries",
             $time, name, accepted, steps_seen[UNBOUND], steps_seen[REBIND], steps_seen[NOLANE],
             steps_seen[EARLY], steps_seen[LONG], steps_seen[SHORT], boundaries);
  endtask

  function automatic Group make(int tid, int length, logic [15:0] header = 16'h0010);
    Group group;
    group = new(tid, header, length);
    return group;
  endfunction

  // Directed and random scenarios
  initial begin
    Group groups[$];
    Group extra;
    int   stalls;

    $display("dispatcher test, %0d lanes", LANES);

    // Keep the input closed until enabled
    #0.5;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) begin
      @(posedge clk);
      if (s_px_tready) begin
        $error("s_px_tready high before enable");
        errors++;
      end
    end
    @(negedge clk);
    enable = 1'b1;
    repeat (3) @(posedge clk);
    if (!s_px_tready) begin
      $error("s_px_tready low after enable");
      errors++;
    end

    // Bind ids to the lowest free lanes at full rate
    $display("[%0t] full groups at full rate", $time);
    groups = {};
    for (int lane = 0; lane < LANES; lane++) groups.push_back(make((lane * 3 + 2) % IDS, GROUP_BEATS, 16'(lane << 4)));
    rounds(groups, 1);
    stalls = 0;
    fork
      begin
        finish(groups);
      end
      begin
        repeat (200) @(posedge clk);
        while (send_queue.size() > 0) begin
          @(posedge clk);
          if (s_px_tvalid && !s_px_tready) stalls++;
        end
      end
    join
    settle("full groups");
    if (stalls != 0) begin
      $error("input stalled %0d cycles at full rate", stalls);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_beats[lane] != GROUP_BEATS) begin
        $error("lane %0d took %0d beats", lane, lane_beats[lane]);
        errors++;
      end
    end

    // Drop beats of unbound ids, rebinds and groups without a lane
    $display("[%0t] unbound, rebind and no-lane drops", $time);
    ready_percent = 70;
    gap_percent = 20;
    push_beat(1, 16'h0000, 1'b0);
    push_beat(6, 16'h0000, 1'b1);
    groups = {};
    for (int lane = 0; lane < LANES; lane++) groups.push_back(make(lane, GROUP_BEATS));
    rounds(groups, 5);
    push_beat(2, 16'h0011, 1'b0);
    push_beat(LANES, 16'h0021, 1'b0);
    push_beat(LANES, 16'h0020, 1'b0);
    push_beat(LANES, 16'h0020, 1'b1);
    rounds(groups, 5);
    push_beat(0, 16'h0031, 1'b1);
    finish(groups);
    settle("drops");

    // Rebind freed lanes lowest first
    $display("[%0t] lowest free lane", $time);
    groups = {};
    for (int lane = 0; lane < LANES; lane++) groups.push_back(make(7 - lane, GROUP_BEATS));
    rounds(groups, 100);
    groups[LANES - 1].length = 150;
    groups[1].length = 120;
    rounds(groups, 60);
    extra = make(2, GROUP_BEATS, 16'h0040);
    groups.push_back(extra);
    extra = make(3, 500, 16'h0050);
    groups.push_back(extra);
    finish(groups);
    settle("lowest free lane");

    // End a group at beat 2048 and drop the rest up to tlast
    $display("[%0t] long groups", $time);
    groups = {};
    groups.push_back(make(5, GROUP_BEATS + 3));
    groups.push_back(make(6, GROUP_BEATS + 40));
    for (int lane = 2; lane < LANES; lane++) groups.push_back(make(lane - 2, GROUP_BEATS));
    rounds(groups, GROUP_BEATS - 8);
    push_beat(7, 16'h0001, 1'b0);
    rounds(groups, 9);
    push_beat(5, 16'h0001, 1'b0);
    groups.push_back(make(7, GROUP_BEATS));
    finish(groups);
    settle("long groups");

    // Pad short groups with zero beats
    $display("[%0t] short groups", $time);
    groups = {};
    groups.push_back(make(0, 1));
    groups.push_back(make(1, 100));
    groups.push_back(make(2, GROUP_BEATS - 1));
    groups.push_back(make(3, 2));
    finish(groups);
    settle("short groups");

    // Close a frame, drop early first beats and hold the next frame
    $display("[%0t] frame closing", $time);
    boundary_wait = 40;
    groups = {};
    groups.push_back(make(4, GROUP_BEATS));
    groups.push_back(make(2, 300, 16'h0002));
    rounds(groups, 50);
    push_beat(3, 16'h0001, 1'b0);
    push_beat(2, 16'h0001, 1'b0);
    finish(groups);
    push_beat(6, 16'h0000, 1'b0);
    groups = {};
    groups.push_back(make(1, GROUP_BEATS, 16'h0100));
    groups.push_back(make(0, GROUP_BEATS, 16'h0102));
    rounds(groups, 10);
    push_beat(5, 16'h0003, 1'b1);
    finish(groups);
    push_beat(3, 16'h0003, 1'b1);
    settle("frame closing");
    if (boundaries != 3 || model_boundaries != 2) begin
      $error("%0d boundaries (%0d with a held beat), expected 3 (2)", boundaries, model_boundaries);
      errors++;
    end

    // Random traffic over every rule
    $display("[%0t] random traffic, %0d groups", $time, RANDOM_GROUPS);
    boundary_wait = 4;
    begin
      Group active[$];
      int   opened;
      bit   last_opened;
      opened = 0;
      last_opened = 1'b0;
      while (opened < RANDOM_GROUPS || active.size() > 0) begin
        int choice;
        int tid;
        choice = $urandom_range(999);
        ready_percent = 40 + 15 * ((opened / 5) % 5);
        tid = $urandom_range(IDS - 1);
        foreach (active[index]) begin
          if (active[index].tid == tid) tid = -1;
        end

        // Open a group, mostly keeping to the upstream order
        if (choice < 8 && tid >= 0 && active.size() < LANES + 1 && opened < RANDOM_GROUPS &&
            (!last_opened || active.size() == 0 || $urandom_range(299) == 0)) begin
          int length;
          int kind;
          logic [15:0] header;
          kind = $urandom_range(9);
          length = kind < 6 ? GROUP_BEATS : kind < 8 ? $urandom_range(1, GROUP_BEATS - 1) :
                   $urandom_range(GROUP_BEATS + 1, GROUP_BEATS + 30);
          header = 16'($urandom()) & 16'hfffc;
          if ($urandom_range(7) == 0) header[1] = 1'b1;
          last_opened = header[1] || (last_opened && active.size() != 0);
          active.push_back(make(tid, length, header));
          opened++;

        // Send a stray beat now and then
        end else if (choice < 10 && tid >= 0) begin
          push_beat(tid, {15'($urandom()), 1'b0}, 1'($urandom()));
        end else if (choice < 11) begin
          push_beat($urandom_range(IDS - 1), 16'h0001, 1'b1);

        // Continue an open group
        end else if (active.size() > 0) begin
          int pick;
          pick = $urandom_range(active.size() - 1);
          active[pick].push();
          if (active[pick].done()) active.delete(pick);
        end
        while (send_queue.size() > 64) begin
          @(posedge clk);
        end
      end
    end
    settle("random traffic");

    if (errors == 0) begin
      $display("PASS: dispatcher test, %0d beats accepted", accepted);
    end else begin
      $error("FAIL: dispatcher test, %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 6000000);
    $error("FAIL: timeout");
    $finish;
  end

endmodule
