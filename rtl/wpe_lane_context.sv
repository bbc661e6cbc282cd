// Context tree lookup
module wpe_lane_context (
  input  logic [383:0] props,
  input  logic [27:0]  tree_prop,
  input  logic [167:0] tree_thr,
  output logic [2:0]   context_id,
  output logic [71:0]  path_props
);

  localparam int NODES = 7;

  logic signed [23:0] value [NODES];
  logic signed [23:0] threshold [NODES];
  logic [NODES-1:0]   decision;
  logic               d0;
  logic               d1;
  logic               d2;
  logic [1:0]         level2;

  // Compare every node at once
  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      value[node] = props[24*tree_prop[4*node +: 4] +: 24];
      threshold[node] = tree_thr[24*node +: 24];
      decision[node] = value[node] > threshold[node];
    end
  end

  // Follow the path from the root
  assign d0 = decision[0];
  assign d1 = d0 ? decision[2] : decision[1];
  assign level2 = {d0, d1};
  assign d2 = decision[3 + level2];
  assign context_id = {d0, d1, d2};

  assign path_props[23:0] = value[0];
  assign path_props[47:24] = d0 ? value[2] : value[1];
  assign path_props[71:48] = value[3 + level2];

endmodule
