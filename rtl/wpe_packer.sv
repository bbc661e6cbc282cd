// Token packer
module wpe_packer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     out_valid,
  output logic [LANES-1:0]     out_take,
  input  logic [LANES*240-1:0] out_tokens,
  input  logic [LANES*3-1:0]   out_count,
  input  logic [LANES*16-1:0]  out_header,
  input  logic [LANES-1:0]     out_last,

  output logic [255:0]         m_tok_tdata,
  output logic                 m_tok_tvalid,
  input  logic                 m_tok_tready,
  output logic [2:0]           m_tok_tid,
  output logic [15:0]          m_tok_tuser,
  output logic                 m_tok_tlast,

  output logic                 token_beat
);

  localparam int BEAT_BITS = 256 + 3 + 16 + 1;

  logic                 room;
  logic [2:0]           previous;
  logic [LANES-1:0]     later;
  logic [LANES-1:0]     grant;
  logic                 any_valid;
  logic [2:0]           chosen;
  logic [BEAT_BITS-1:0] beat;

  // Prefer lanes after the one served last
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      later[lane] = 3'(lane) > previous;
    end
  end

  always_comb begin
    logic found;
    grant = '0;
    chosen = '0;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && out_valid[lane] && later[lane]) begin
        grant[lane] = 1'b1;
        chosen = 3'(lane);
        found = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && out_valid[lane]) begin
        grant[lane] = 1'b1;
        chosen = 3'(lane);
        found = 1'b1;
      end
    end
  end

  assign any_valid = |out_valid;
  assign out_take = room ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 3'(LANES - 1);
    end else if (room && any_valid) begin
      previous <= chosen;
    end
  end

  // Select the granted lane's beat
  always_comb begin
    logic [239:0] tokens;
    logic [2:0]   count;
    logic [15:0]  header;
    logic         last;
    tokens = '0;
    count = '0;
    header = '0;
    last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        tokens = tokens | out_tokens[lane*240 +: 240];
        count = count | out_count[lane*3 +: 3];
        header = header | out_header[lane*16 +: 16];
        last = last | out_last[lane];
      end
    end
    beat = {13'd0, count, tokens, chosen, header, last};
  end

  // Output skid buffer
  logic [BEAT_BITS-1:0] held;

  wpe_skid #(
    .WIDTH (BEAT_BITS)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (any_valid),
    .in_ready  (room),
    .in_data   (beat),
    .out_valid (m_tok_tvalid),
    .out_ready (m_tok_tready),
    .out_data  (held)
  );

  logic held_last;

  assign {m_tok_tdata, m_tok_tid, m_tok_tuser, held_last} = held;

  // Hold tlast low with no beat offered
  // The held beat has no reset, and a known tlast from reset on keeps the sink's framing logic
  // out of X.
  assign m_tok_tlast = held_last && m_tok_tvalid;

  // Register each beat taken at the port for the beat counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_beat <= 1'b0;
    end else begin
      token_beat <= m_tok_tvalid && m_tok_tready;
    end
  end

endmodule
