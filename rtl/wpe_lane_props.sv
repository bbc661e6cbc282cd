// Lane property unit
module wpe_lane_props (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid,
  input  logic [1:0]         channel,
  input  logic [11:0]        group,
  input  logic [6:0]         x,
  input  logic [6:0]         y,
  input  logic [3:0]         slot,
  input  logic [13:0]        n,
  input  logic [13:0]        w,
  input  logic [13:0]        ne,
  input  logic [13:0]        nw,
  input  logic [13:0]        nn,
  input  logic [13:0]        ww,
  input  logic signed [21:0] te_w,
  input  logic signed [21:0] te_n,
  input  logic signed [21:0] te_nw,
  input  logic signed [21:0] te_ne,
  output logic [383:0]       props
);

  localparam int SLOTS = 10;

  logic signed [16:0] gradient;
  logic signed [16:0] gradient_west;
  logic signed [16:0] gradient_change;
  logic signed [16:0] saved_gradient [SLOTS];
  logic signed [21:0] max_error;
  logic [21:0]        magnitude [4];
  logic signed [21:0] errors [4];
  logic [3:0]         winner;
  logic               gclk;

  // Local gradient, kept per slot for the next sample of the row
  assign gradient = 17'(w) + 17'(n) - 17'(nw);

  // Take the gradient of W, zero at the start of the row
  always_comb begin
    gradient_west = 17'sd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (x != 7'd0 && slot == 4'(k)) begin
        gradient_west = saved_gradient[k];
      end
    end
  end

  assign gradient_change = 17'(w) - gradient_west;

  for (genvar k = 0; k < SLOTS; k++) begin : g_saved
    wpe_lane_word #(.WIDTH(17)) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (valid && (slot == 4'(k))),
      .d       (gradient),
      .q       (saved_gradient[k])
    );
  end

  // Pick the first true error of largest magnitude in W, N, NW, NE order
  assign errors[0] = te_w;
  assign errors[1] = te_n;
  assign errors[2] = te_nw;
  assign errors[3] = te_ne;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = errors[i][21] ? 22'(-errors[i]) : errors[i];
    end

    // Win over every earlier error strictly and lose to no later one
    for (int i = 0; i < 4; i++) begin
      winner[i] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k < i && magnitude[i] <= magnitude[k]) begin
          winner[i] = 1'b0;
        end
        if (k > i && magnitude[k] > magnitude[i]) begin
          winner[i] = 1'b0;
        end
      end
    end

    max_error = '0;
    for (int i = 0; i < 4; i++) begin
      max_error = max_error | ({22{winner[i]}} & errors[i]);
    end
  end

  // Register the property values
  typedef struct packed {
    logic [1:0]         channel;
    logic [11:0]        group;
    logic [6:0]         y;
    logic [6:0]         x;
    logic [13:0]        n;
    logic [13:0]        w;
    logic signed [16:0] gradient_change;
    logic signed [16:0] gradient;
    logic signed [14:0] w_minus_nw;
    logic signed [14:0] nw_minus_n;
    logic signed [14:0] n_minus_ne;
    logic signed [14:0] n_minus_nn;
    logic signed [14:0] w_minus_ww;
    logic signed [21:0] max_error;
  } values_t;

  values_t values_d;
  values_t values_q;

  assign values_d.channel = channel;
  assign values_d.group = group;
  assign values_d.y = y;
  assign values_d.x = x;
  assign values_d.n = n;
  assign values_d.w = w;
  assign values_d.gradient_change = gradient_change;
  assign values_d.gradient = gradient;
  assign values_d.w_minus_nw = 15'(w) - 15'(nw);
  assign values_d.nw_minus_n = 15'(nw) - 15'(n);
  assign values_d.n_minus_ne = 15'(n) - 15'(ne);
  assign values_d.n_minus_nn = 15'(n) - 15'(nn);
  assign values_d.w_minus_ww = 15'(w) - 15'(ww);
  assign values_d.max_error = max_error;

  wpe_clock_gate u_gate (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    values_q <= values_d;
  end

  // Widen every property to 24-bit signed
  assign props[0*24 +: 24] = 24'(values_q.channel);
  assign props[1*24 +: 24] = 24'(values_q.group);
  assign props[2*24 +: 24] = 24'(values_q.y);
  assign props[3*24 +: 24] = 24'(values_q.x);
  assign props[4*24 +: 24] = 24'(values_q.n);
  assign props[5*24 +: 24] = 24'(values_q.w);
  assign props[6*24 +: 24] = 24'(values_q.n);
  assign props[7*24 +: 24] = 24'(values_q.w);
  assign props[8*24 +: 24] = {{7{values_q.gradient_change[16]}}, values_q.gradient_change};
  assign props[9*24 +: 24] = {{7{values_q.gradient[16]}}, values_q.gradient};
  assign props[10*24 +: 24] = {{9{values_q.w_minus_nw[14]}}, values_q.w_minus_nw};
  assign props[11*24 +: 24] = {{9{values_q.nw_minus_n[14]}}, values_q.nw_minus_n};
  assign props[12*24 +: 24] = {{9{values_q.n_minus_ne[14]}}, values_q.n_minus_ne};
  assign props[13*24 +: 24] = {{9{values_q.n_minus_nn[14]}}, values_q.n_minus_nn};
  assign props[14*24 +: 24] = {{9{values_q.w_minus_ww[14]}}, values_q.w_minus_ww};
  assign props[15*24 +: 24] = {{2{values_q.max_error[21]}}, values_q.max_error};

endmodule
