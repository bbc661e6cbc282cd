// Control port, core side
module wpe_cfg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  output logic        acknowledge,
  input  logic        command_write,
  input  logic [9:0]  command_address,
  input  logic [27:0] command_data,
  output logic [31:0] read_word,

  output logic        access,
  output logic        write,
  output logic [9:0]  address,
  output logic [27:0] write_data,
  input  logic [31:0] read_data
);

  logic request_sync;
  logic request_seen;
  logic seen_rst_n;
  logic running;
  logic read_clk;

  // Bring the request into core_clk
  wpe_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Out of reset from the first edge after the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Run one access on the rising request, or on a request still up after a reset, from the
  // second edge after the release
  always_ff @(posedge clk or negedge seen_rst_n) begin
    if (!seen_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync && running;
    end
  end

  // A reset clears running before request_seen, so that its assertion never raises the access,
  // which opens the read word's clock gate
  assign seen_rst_n = rst_n || running;

  assign access = request_sync && !request_seen && running;

  // The command word is held by the cfg side until the acknowledge falls
  assign write = command_write;
  assign address = command_address;
  assign write_data = command_data;

  // Hold the read data for the cfg side
  wpe_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
