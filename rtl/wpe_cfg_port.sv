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
  logic start;
  logic finish;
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

  // Register a request only with both sides out of reset and idle
  assign start = cfg_req && !cfg_ack && !request && !ack_sync && core_up;

  // An acknowledge caught in the synchroniser when the core reset hits has flushed out
  // before core_up rises, two edges after the release, so it never finishes the repeated access
  assign finish = request && ack_sync && core_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Acknowledge the master until it lowers the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (finish) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // Command word, held without reset
  wpe_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (start),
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

  // Capture the core read data on the acknowledge
  wpe_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= read_word;
  end

endmodule
