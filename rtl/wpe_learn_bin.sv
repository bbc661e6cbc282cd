// Learner property bin
module wpe_learn_bin (
  input  logic [3:0]         prop,
  input  logic signed [23:0] value,
  output logic [3:0]         bin
);

  logic [14:0] above;

  // Compare against every bound
  for (genvar k = 0; k < 15; k++) begin : g_bound
    logic signed [23:0] bound;

    wpe_learn_bound u_bound (
      .prop  (prop),
      .index (4'(k)),
      .bound (bound)
    );

    assign above[k] = value > bound;
  end

  // Count the bounds below the value
  always_comb begin
    bin = 4'd0;
    for (int k = 0; k < 15; k++) begin
      bin = bin + {3'd0, above[k]};
    end
  end

endmodule
