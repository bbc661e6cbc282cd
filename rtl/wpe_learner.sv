// Tree learner
module wpe_learner #(parameter int LANES = 4) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     smp_valid,
  input  logic [LANES*4-1:0]   smp_class,
  input  logic [LANES*3-1:0]   smp_context,
  input  logic [LANES*72-1:0]  smp_props,
  input  logic [27:0]          tree_prop,
  input  logic [167:0]         tree_thr,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic [167:0]         learned_thr,
  output logic                 queues_empty,
  output logic                 ready
);

  localparam int VALUE = 15;
  localparam int WIDTH = 3 * VALUE + 6;

  // Clamp a property value to 15 bits
  // Every bound lies within -16384 to 16382, so the clamp never moves a value across one.
  function automatic logic [VALUE-1:0] clamp(input logic [23:0] value);
    if (value[23:VALUE-1] == {(25 - VALUE){value[23]}}) begin
      clamp = value[VALUE-1:0];
    end else begin
      clamp = {value[23], {(VALUE - 1){!value[23]}}};
    end
  endfunction

  logic [LANES-1:0] filled;
  logic [LANES-1:0] grant;
  logic [WIDTH-1:0] heads [LANES];
  logic             serve;

  // Queue each lane's offers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WIDTH-1:0] push_data;

    assign push_data = {
      clamp(smp_props[72 * lane + 48 +: 24]),
      clamp(smp_props[72 * lane + 24 +: 24]),
      clamp(smp_props[72 * lane +: 24]),
      smp_context[3 * lane + 1 +: 2],
      smp_class[4 * lane +: 4]
    };

    wpe_learn_queue #(.WIDTH(WIDTH)) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (smp_valid[lane]),
      .push_data (push_data),
      .pop       (grant[lane]),
      .filled    (filled[lane]),
      .head      (heads[lane])
    );
  end

  logic [$clog2(LANES)-1:0] last_lane;
  logic [$clog2(LANES)-1:0] next_lane;
  logic                     any_grant;

  // Serve the first filled queue after the last one served
  assign serve = ready && !busy;

  always_comb begin
    grant     = '0;
    next_lane = last_lane;
    any_grant = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      logic [$clog2(LANES)-1:0] lane;
      lane = $clog2(LANES)'((int'(last_lane) + step) % LANES);
      if (serve && filled[lane]) begin
        grant       = '0;
        grant[lane] = 1'b1;
        next_lane   = lane;
        any_grant   = 1'b1;
      end
    end
  end

  logic             a_valid;
  logic             b_valid;
  logic [WIDTH-1:0] a_next;
  logic [WIDTH-1:0] a_sample;
  logic [3:0]       a_props [3];
  logic             a_clk;
  logic             b_clk;

  // Advance the round robin and the sample stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
      a_valid   <= 1'b0;
      b_valid   <= 1'b0;
    end else begin
      last_lane <= next_lane;
      a_valid   <= any_grant;
      b_valid   <= a_valid;
    end
  end

  wpe_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (any_grant),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  // Take the granted sample
  always_comb begin
    a_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      a_next = a_next | (heads[lane] & {WIDTH{grant[lane]}});
    end
  end

  // Take the property of each path node with the sample
  // The tree is static within a frame, so reading it here keeps the tree wires out of the bin logic.
  always_ff @(posedge a_clk) begin
    a_sample   <= a_next;
    a_props[0] <= tree_prop[3:0];
    a_props[1] <= tree_prop[4 * (1 + a_next[5]) +: 4];
    a_props[2] <= tree_prop[4 * (3 + a_next[5:4]) +: 4];
  end

  logic [3:0] a_class;
  logic [1:0] a_branch;
  logic [3:0] a_bins [3];

  assign a_class  = a_sample[3:0];
  assign a_branch = a_sample[5:4];

  // Bin the value of each level
  for (genvar level = 0; level < 3; level++) begin : g_bin
    wpe_learn_bin u_bin (
      .prop  (a_props[level]),
      .value (a_sample[6 + VALUE * level +: VALUE]),
      .bin   (a_bins[level])
    );
  end

  logic [1:0] b_branch;
  logic [7:0] b_addr [3];

  wpe_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (a_valid),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  // Form the histogram address of each level
  always_ff @(posedge b_clk) begin
    b_branch <= a_branch;
    for (int level = 0; level < 3; level++) begin
      b_addr[level] <= {a_bins[level], a_class};
    end
  end

  logic       hist_clear;
  logic [7:0] hist_addr;
  logic       sweep_read;
  logic       sweep_second;
  logic       term_valid;
  logic       term_right;
  logic       term_class;
  logic       term_last;
  logic [2:0] node;
  logic       node_done;

  wpe_learn_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .ready        (ready),
    .busy         (busy),
    .done         (done),
    .node         (node),
    .node_done    (node_done),
    .hist_addr    (hist_addr),
    .clear_write  (hist_clear),
    .sweep_read   (sweep_read),
    .sweep_second (sweep_second),
    .term_valid   (term_valid),
    .term_right   (term_right),
    .term_class   (term_class),
    .term_last    (term_last)
  );

  logic [6:0]   on_path;
  logic [6:0]   node_idle;
  logic [223:0] rdata;

  // Root, then node 1 + c[2], then node 3 + 2 c[2] + c[1]
  assign on_path[0]   = 1'b1;
  assign on_path[2:1] = b_branch[1] ? 2'b10 : 2'b01;
  assign on_path[6:3] = 4'b0001 << b_branch;

  // Count each sample in the histograms of its path
  for (genvar n = 0; n < 7; n++) begin : g_node
    localparam int LEVEL = n == 0 ? 0 : (n < 3 ? 1 : 2);

    wpe_learn_node u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .inc_valid   (b_valid && on_path[n]),
      .inc_addr    (b_addr[LEVEL]),
      .sweep_read  (sweep_read && node == 3'(n)),
      .sweep_clear (sweep_second && node == 3'(n)),
      .hist_addr   (hist_addr),
      .clear_write (hist_clear),
      .rdata       (rdata[32 * n +: 32]),
      .idle        (node_idle[n])
    );
  end

  logic [3:0]         node_prop;
  logic signed [23:0] node_current;
  logic signed [23:0] threshold;

  // Select the swept node's entry of the active tree
  always_comb begin
    node_prop    = tree_prop[3:0];
    node_current = tree_thr[23:0];
    for (int n = 1; n < 7; n++) begin
      if (node == 3'(n)) begin
        node_prop    = tree_prop[4 * n +: 4];
        node_current = tree_thr[24 * n +: 24];
      end
    end
  end

  wpe_learn_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .busy         (busy),
    .rdata        (rdata),
    .node         (node),
    .hist_addr    (hist_addr),
    .sweep_read   (sweep_read),
    .sweep_second (sweep_second),
    .term_valid   (term_valid),
    .term_right   (term_right),
    .term_class   (term_class),
    .term_last    (term_last),
    .prop         (node_prop),
    .current      (node_current),
    .threshold    (threshold)
  );

  logic result_clk;

  wpe_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (node_done),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // Shift in each node's threshold as its sweep ends, so node 0 lands in the lowest place
  always_ff @(posedge result_clk) begin
    learned_thr <= {threshold, learned_thr[167:24]};
  end

  // Count an offer in this cycle as a sample in flight
  assign queues_empty = !(|smp_valid) && !(|filled) && !a_valid && !b_valid && &node_idle;

  a_start_when_empty: assert property (@(posedge clk) disable iff (!rst_n) start |-> queues_empty && ready)
    else $error("learner start with samples in flight");

endmodule
