// Register file and context trees
module wpe_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic         write,
  input  logic [9:0]   address,
  input  logic [27:0]  write_data,
  output logic [31:0]  read_data,

  input  logic         ready,
  input  logic         closing,
  input  logic         learning,
  input  logic [5:0]   counter_step,
  input  logic         token_step,

  input  logic         update,
  input  logic [167:0] learned_thr,
  output logic [27:0]  tree_prop,
  output logic [167:0] tree_thr
);

  localparam int NODES = 7;
  localparam int COUNTERS = 6;
  localparam logic [31:0] BLOCK_ID = 32'h5750_4531;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_FRAME = 10'h004;
  localparam logic [9:0] ADDR_COUNTER = 10'h005;
  localparam logic [9:0] ADDR_TOKEN_BEATS = 10'h00C;
  localparam logic [9:0] ADDR_STAGED = 10'h040;
  localparam logic [9:0] ADDR_ACTIVE = 10'h080;

  // Default tree
  localparam logic [27:0] DEFAULT_PROP = {4'd10, 4'd10, 4'd10, 4'd10, 4'd6, 4'd6, 4'd15};
  localparam logic [167:0] DEFAULT_THR = {
    24'd0, 24'd0, 24'd0, 24'd0, 24'd8191, 24'd8191, 24'd0
  };

  logic write_access;
  logic learn_enable;
  logic pending;
  logic rejected;
  logic staged_hit;
  logic commit_request;

  assign write_access = access && write;
  assign staged_hit = address >= ADDR_STAGED && address < ADDR_STAGED + 10'(NODES);
  assign commit_request = write_access && address == ADDR_CTRL && write_data[1];

  // Control and status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_enable <= 1'b0;
      pending <= 1'b0;
      rejected <= 1'b0;
    end else begin
      if (write_access && address == ADDR_CTRL) begin
        learn_enable <= write_data[0];
      end

      // A commit request in the update cycle stays pending for the next boundary
      if (commit_request) begin
        pending <= 1'b1;
      end else if (update) begin
        pending <= 1'b0;
      end

      if (write_access && staged_hit && pending) begin
        rejected <= 1'b1;
      end else if (write_access && address == ADDR_STATUS && write_data[4]) begin
        rejected <= 1'b0;
      end
    end
  end

  // Every gate below is held open during reset. A simulator that starts with the reset
  // already low sees no reset edge, and the gated banks would otherwise miss their reset values.

  // Event counters
  logic [COUNTERS*32-1:0] counters;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] value;

    assign clear = write_access && address == ADDR_COUNTER + 10'(index);

    wpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || counter_step[index] || !rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    // Let a clearing write win over a step, and hold at the top
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else if (!(&value)) begin
        value <= value + 32'd1;
      end
    end

    assign counters[32*index +: 32] = value;
  end

  // Token beat counter
  logic        token_clear;
  logic        token_clk;
  logic [31:0] token_beats;

  assign token_clear = write_access && address == ADDR_TOKEN_BEATS;

  wpe_clock_gate u_token_gate (
    .clk     (clk),
    .enable  (token_clear || token_step || !rst_n),
    .scan_en (scan_en),
    .gclk    (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_beats <= '0;
    end else if (token_clear) begin
      token_beats <= '0;
    end else if (!(&token_beats)) begin
      token_beats <= token_beats + 32'd1;
    end
  end

  // Staged tree
  logic [NODES*4-1:0]  staged_prop;
  logic [NODES*24-1:0] staged_thr;

  for (genvar node = 0; node < NODES; node++) begin : g_staged
    logic        load;
    logic        staged_clk;
    logic [3:0]  prop;
    logic [23:0] thr;

    assign load = write_access && !pending && address == ADDR_STAGED + 10'(node);

    wpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (load || !rst_n),
      .scan_en (scan_en),
      .gclk    (staged_clk)
    );

    always_ff @(posedge staged_clk or negedge rst_n) begin
      if (!rst_n) begin
        prop <= DEFAULT_PROP[4*node +: 4];
        thr <= DEFAULT_THR[24*node +: 24];
      end else begin
        prop <= write_data[27:24];
        thr <= write_data[23:0];
      end
    end

    assign staged_prop[4*node +: 4] = prop;
    assign staged_thr[24*node +: 24] = thr;
  end

  // Active tree and frame counter, changed together at the boundary
  logic        tree_load;
  logic        tree_clk;
  logic        frame_clk;
  logic [31:0] frame;

  assign tree_load = update && (pending || learn_enable);

  wpe_clock_gate u_tree_gate (
    .clk     (clk),
    .enable  (tree_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (tree_clk)
  );

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_prop <= DEFAULT_PROP;
      tree_thr <= DEFAULT_THR;
    end else if (pending) begin
      tree_prop <= staged_prop;
      tree_thr <= staged_thr;
    end else begin
      tree_thr <= learned_thr;
    end
  end

  wpe_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (update || !rst_n),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= frame + 32'd1;
    end
  end

  // Read mux
  always_comb begin
    read_data = '0;
    case (address)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_CONFIG: read_data = 32'(LANES);
      ADDR_CTRL: read_data = {30'd0, pending, learn_enable};
      ADDR_STATUS: read_data = {27'd0, rejected, pending, learning, closing, ready};
      ADDR_FRAME: read_data = frame;
      ADDR_TOKEN_BEATS: read_data = token_beats;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (address == ADDR_COUNTER + 10'(index)) begin
            read_data = counters[32*index +: 32];
          end
        end
        for (int node = 0; node < NODES; node++) begin
          if (address == ADDR_STAGED + 10'(node)) begin
            read_data = {4'd0, staged_prop[4*node +: 4], staged_thr[24*node +: 24]};
          end
          if (address == ADDR_ACTIVE + 10'(node)) begin
            read_data = {4'd0, tree_prop[4*node +: 4], tree_thr[24*node +: 24]};
          end
        end
      end
    endcase
  end

endmodule
