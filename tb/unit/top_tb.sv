// Top-level integration test
module top_tb;

  parameter int LANES = 4;
  parameter int FRAMES = 2;
  parameter int READY_PERCENT = 90;

  localparam real CORE_PERIOD = 6.45;
  localparam real CFG_PERIOD = 20.0;
  localparam int GROUP_BEATS = 2048;
  localparam int GROUP_TOKENS = 16384;
  localparam int GROUP_TOKEN_BEATS = 2731;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  logic [127:0] s_px_tdata = '0;
  logic         s_px_tvalid = 1'b0;
  logic         s_px_tready;
  logic [2:0]   s_px_tid = '0;
  logic [15:0]  s_px_tuser = '0;
  logic         s_px_tlast = 1'b0;
  logic [255:0] m_tok_tdata;
  logic         m_tok_tvalid;
  logic         m_tok_tready = 1'b0;
  logic [2:0]   m_tok_tid;
  logic [15:0]  m_tok_tuser;
  logic         m_tok_tlast;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [16:0]  scan_out;

  wpe #(
    .LANES (LANES)
  ) u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_px_tdata   (s_px_tdata),
    .s_px_tvalid  (s_px_tvalid),
    .s_px_tready  (s_px_tready),
    .s_px_tid     (s_px_tid),
    .s_px_tuser   (s_px_tuser),
    .s_px_tlast   (s_px_tlast),
    .m_tok_tdata  (m_tok_tdata),
    .m_tok_tvalid (m_tok_tvalid),
    .m_tok_tready (m_tok_tready),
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
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  // Control accesses
  task automatic cfg_access(input logic we, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (!cfg_ack && waited < 1000);
    if (!cfg_ack) begin
      $error("no acknowledge for address %h", addr);
      errors++;
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (cfg_ack);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] want, string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) begin
      $error("%s read %h, expected %h", name, data, want);
      errors++;
    end
  endtask

  // Pixel stream driver
  typedef struct {
    logic [127:0] data;
    logic [2:0]   tid;
    logic [15:0]  user;
    logic         last;
  } pixel_t;

  pixel_t send_queue[$];
  int     sent = 0;

  always @(posedge core_clk) begin
    if (s_px_tvalid && s_px_tready) begin
      void'(send_queue.pop_front());
      sent++;
    end
    if (send_queue.size() > 0) begin
      s_px_tvalid <= 1'b1;
      s_px_tdata <= send_queue[0].data;
      s_px_tid <= send_queue[0].tid;
      s_px_tuser <= send_queue[0].user;
      s_px_tlast <= send_queue[0].last;
    end else begin
      s_px_tvalid <= 1'b0;
    end
  end

  // Token stream checker, one open group a lane
  int          lane_tokens[LANES];
  int          lane_beats[LANES];
  int          groups_done = 0;
  logic [15:0] lane_header[LANES];
  longint      first_take = -1;
  longint      last_take = 0;
  longint      cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (m_tok_tvalid && m_tok_tready) begin
      int          lane;
      int          count;
      logic [15:0] header;
      lane = int'(m_tok_tid);
      count = int'(m_tok_tdata[242:240]);
      if (first_take < 0) first_take = cycle;
      last_take = cycle;
      if (lane >= LANES) begin
        $error("token beat from lane %0d", lane);
        errors++;
      end else begin
        if (lane_beats[lane] == 0) lane_header[lane] = m_tok_tuser | 16'h0001;
        header = lane_beats[lane] == 0 ? lane_header[lane] : (lane_header[lane] & 16'hfffe);
        if (m_tok_tuser !== header) begin
          $error("lane %0d beat %0d: header %h, expected %h", lane, lane_beats[lane], m_tok_tuser, header);
          errors++;
        end
        if (m_tok_tdata[255:243] !== '0) begin
          $error("lane %0d: reserved bits set", lane);
          errors++;
        end
        for (int slot = 0; slot < 6; slot++) begin
          if (slot >= count && m_tok_tdata[40*slot +: 40] !== '0) begin
            $error("lane %0d: slot %0d above count %0d is not zero", lane, slot, count);
            errors++;
          end
        end
        lane_beats[lane]++;
        lane_tokens[lane] += count;
        if (m_tok_tlast) begin
          if (lane_tokens[lane] != GROUP_TOKENS || lane_beats[lane] != GROUP_TOKEN_BEATS) begin
            $error("lane %0d: group ended after %0d tokens in %0d beats", lane, lane_tokens[lane],
                   lane_beats[lane]);
            errors++;
          end
          lane_tokens[lane] = 0;
          lane_beats[lane] = 0;
          groups_done++;
        end else if (count != 6) begin
          $error("lane %0d: %0d tokens in a beat before the last", lane, count);
          errors++;
        end
      end
    end
    m_tok_tready <= $urandom_range(99) < READY_PERCENT;
  end

  // Queue one set of groups in upstream order
  task automatic queue_set(int frame);
    for (int beat = 0; beat < GROUP_BEATS; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pixel_t pixel;
        for (int sample = 0; sample < 8; sample++) begin
          pixel.data[16*sample +: 16] = {2'b00, 14'($urandom())};
        end
        pixel.tid = 3'(lane);
        pixel.user = {12'(frame * LANES + lane), 2'(lane % 3), lane == LANES - 1, beat == 0};
        pixel.last = beat == GROUP_BEATS - 1;
        send_queue.push_back(pixel);
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    int          waited;

    $display("top-level test, %0d lanes", LANES);
    #0.5;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Wait for the histogram clear
    $display("[%0t] waiting for ready", $time);
    waited = 0;
    while (!s_px_tready && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    $display("[%0t] s_px_tready after %0d core cycles", $time, waited);
    if (waited > 272) begin
      $error("s_px_tready rose %0d cycles after reset", waited);
      errors++;
    end
    expect_reg(12'h000, 32'h5750_4531, "ID");
    expect_reg(12'h004, 32'(LANES), "CONFIG");
    expect_reg(12'h00c, 32'h0000_0001, "STATUS");

    // Code whole frames
    for (int frame = 0; frame < FRAMES; frame++) begin
      $display("[%0t] frame %0d: %0d groups", $time, frame, LANES);
      queue_set(frame);
      waited = 0;
      while (groups_done < (frame + 1) * LANES && waited < 200000) begin
        @(posedge core_clk);
        waited++;
      end
      if (groups_done < (frame + 1) * LANES) begin
        $error("frame %0d: %0d groups done", frame, groups_done);
        errors++;
      end
      $display("[%0t] frame %0d: %0d beats sent, %0d groups done", $time, frame, sent, groups_done);
    end

    // Wait for the last boundary
    // The learner alone takes 7,471 core cycles of it, far more than 200 register reads.
    waited = 0;
    do begin
      read_reg(12'h010, data);
      waited++;
    end while (data != FRAMES && waited < 2000);
    expect_reg(12'h010, 32'(FRAMES), "FRAME");
    for (int index = 0; index < 6; index++) expect_reg(12'h014 + 12'(4 * index), '0, "counter");
    $display("[%0t] %0d tokens a lane in %0d cycles, %0.1f samples a lane per kcycle", $time,
             FRAMES * GROUP_TOKENS, last_take - first_take + 1,
             1000.0 * FRAMES * GROUP_TOKENS / real'(last_take - first_take + 1));

    if (errors == 0) begin
      $display("PASS: top-level test, %0d groups", groups_done);
    end else begin
      $error("FAIL: top-level test, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("FAIL: timeout");
    $finish;
  end

endmodule
