// Weighted predictor encoder
module wpe #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [127:0] s_px_tdata,
  input  logic         s_px_tvalid,
  output logic         s_px_tready,
  input  logic [2:0]   s_px_tid,
  input  logic [15:0]  s_px_tuser,
  input  logic         s_px_tlast,

  output logic [255:0] m_tok_tdata,
  output logic         m_tok_tvalid,
  input  logic         m_tok_tready,
  output logic [2:0]   m_tok_tid,
  output logic [15:0]  m_tok_tuser,
  output logic         m_tok_tlast,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Reset synchronisers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  wpe_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  wpe_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_sync_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // Shared state
  logic [27:0]  tree_prop;
  logic [167:0] tree_thr;
  logic         closing;
  logic         group_open;
  logic         dispatch_idle;
  logic         boundary_end;
  logic [5:0]   counter_step;
  logic         token_beat;

  logic         learn_ready;
  logic         learn_busy;
  logic         learn_start;
  logic         learn_done;
  logic [167:0] learned_thr;
  logic         queues_empty;

  // Dispatcher
  logic [LANES-1:0]     beat_valid;
  logic [LANES-1:0]     beat_ready;
  logic [LANES*128-1:0] beat_data;
  logic [LANES-1:0]     beat_first;
  logic [LANES*16-1:0]  beat_header;

  wpe_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .enable       (learn_ready),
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
    .idle         (dispatch_idle),
    .boundary_end (boundary_end),
    .counter_step (counter_step)
  );

  // Lanes
  logic [LANES-1:0]     out_valid;
  logic [LANES-1:0]     out_take;
  logic [LANES*240-1:0] out_tokens;
  logic [LANES*3-1:0]   out_count;
  logic [LANES*16-1:0]  out_header;
  logic [LANES-1:0]     out_last;
  logic [LANES-1:0]     smp_valid;
  logic [LANES*4-1:0]   smp_class;
  logic [LANES*3-1:0]   smp_context;
  logic [LANES*72-1:0]  smp_props;
  logic [LANES-1:0]     lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wpe_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .beat_valid  (beat_valid[lane]),
      .beat_ready  (beat_ready[lane]),
      .beat_data   (beat_data[lane*128 +: 128]),
      .beat_first  (beat_first[lane]),
      .beat_header (beat_header[lane*16 +: 16]),
      .tree_prop   (tree_prop),
      .tree_thr    (tree_thr),
      .out_valid   (out_valid[lane]),
      .out_take    (out_take[lane]),
      .out_tokens  (out_tokens[lane*240 +: 240]),
      .out_count   (out_count[lane*3 +: 3]),
      .out_header  (out_header[lane*16 +: 16]),
      .out_last    (out_last[lane]),
      .smp_valid   (smp_valid[lane]),
      .smp_class   (smp_class[lane*4 +: 4]),
      .smp_context (smp_context[lane*3 +: 3]),
      .smp_props   (smp_props[lane*72 +: 72]),
      .idle        (lane_idle[lane])
    );
  end

  // Token packer
  wpe_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_take     (out_take),
    .out_tokens   (out_tokens),
    .out_count    (out_count),
    .out_header   (out_header),
    .out_last     (out_last),
    .m_tok_tdata  (m_tok_tdata),
    .m_tok_tvalid (m_tok_tvalid),
    .m_tok_tready (m_tok_tready),
    .m_tok_tid    (m_tok_tid),
    .m_tok_tuser  (m_tok_tuser),
    .m_tok_tlast  (m_tok_tlast),
    .token_beat   (token_beat)
  );

  // Tree learner
  wpe_learner #(
    .LANES (LANES)
  ) u_learner (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_class    (smp_class),
    .smp_context  (smp_context),
    .smp_props    (smp_props),
    .tree_prop    (tree_prop),
    .tree_thr     (tree_thr),
    .start        (learn_start),
    .busy         (learn_busy),
    .done         (learn_done),
    .learned_thr  (learned_thr),
    .queues_empty (queues_empty),
    .ready        (learn_ready)
  );

  // Frame boundary
  wpe_frame u_frame (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .closing       (closing),
    .group_open    (group_open),
    .dispatch_idle (dispatch_idle),
    .lanes_idle    (&lane_idle),
    .queues_empty  (queues_empty),
    .learn_start   (learn_start),
    .learn_done    (learn_done),
    .update        (boundary_end)
  );

  // Control port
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

  wpe_cfg_port u_cfg_port (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_sync_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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
    .scan_en         (scan_en),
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
    .scan_en      (scan_en),
    .access       (access),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .ready        (learn_ready),
    .closing      (closing),
    .learning     (learn_busy),
    .counter_step (counter_step),
    .token_step   (token_beat),
    .update       (boundary_end),
    .learned_thr  (learned_thr),
    .tree_prop    (tree_prop),
    .tree_thr     (tree_thr)
  );

endmodule
