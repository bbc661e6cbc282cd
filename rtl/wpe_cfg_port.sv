// Control port, cfg side
module wpe_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  input  logic        acknowledge,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [27:0] command_data,
  input  logic [31:0] read_word
);

  logic core_up;
  logic ack_sync;
  logic live;
  logic pending;
  logic pending_rst_n;
  logic ack_rst_n;
  logic idle_request;
  logic command_clk;
  logic rdata_clk;

  // Track the core reset, asserting at once
  wpe_reset_sync u_core_state (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_up)
  );

  // Bring the acknowledge into cfg_clk
  wpe_sync2 u_ack_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  // Out of the cfg reset from the first edge after the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // core_up falls at any instant, so in each state only one register reads it: pending
  // while the port is idle, to start an access, and cfg_ack while it is pending, to finish
  // it. No clock edge can then start or finish an access in one register and not another.
  assign idle_request = cfg_req && live && !pending && !cfg_ack && !ack_sync;

  // Pending from the start until cfg_ack has risen
  always_ff @(posedge clk or negedge pending_rst_n) begin
    if (!pending_rst_n) begin
      pending <= 1'b0;
    end else if (cfg_ack) begin
      pending <= 1'b0;
    end else if (idle_request && core_up) begin
      pending <= 1'b1;
    end
  end

  // Finish on the synchronised acknowledge with the core out of reset. An acknowledge caught
  // in the synchroniser when the core reset hits has flushed out before core_up rises, two
  // edges after the release, so the access stays pending and the core carries it out again.
  // cfg_ack falls once the master lowers cfg_req and pending has cleared.
  always_ff @(posedge clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      cfg_ack <= 1'b0;
    end else if (pending && ack_sync && core_up) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req && !pending) begin
      cfg_ack <= 1'b0;
    end
  end

  // A cfg reset clears live, then pending, then cfg_ack, so that its assertion never raises the
  // command word's load or the request below
  assign pending_rst_n = rst_n || live;
  assign ack_rst_n = rst_n || pending;

  // The request to the core falls on the edge on which cfg_ack rises. Only one of its two
  // terms changes on any edge, and pending clears before cfg_ack in a reset, so it has no
  // glitch.
  assign request = pending && !cfg_ack;

  // Command word, held without reset, loaded while the port is idle and the master requests
  wpe_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (idle_request),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= cfg_we;
    command_address <= cfg_addr[11:2];
    command_data <= cfg_wdata[27:0];
  end

  // Byte lanes and reserved bits are never stored
  logic unused_command;
  assign unused_command = ^{cfg_addr[1:0], cfg_wdata[31:28]};

  // Capture the core read data while the synchronised acknowledge is seen and cfg_ack is low,
  // so on the edge on which cfg_ack rises as well
  wpe_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (request && ack_sync),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= read_word;
  end

endmodule
