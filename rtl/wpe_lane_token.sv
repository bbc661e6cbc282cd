// Residual tokenizer
module wpe_lane_token (
  input  logic signed [21:0] residual,
  output logic [7:0]         token,
  output logic [4:0]         nbits,
  output logic [23:0]        bits,
  output logic [3:0]         class_id
);

  logic [21:0] packed_value;
  logic [4:0]  msb;
  logic [21:0] mask;
  logic [1:0]  top_bits;

  // Fold the sign into the low bit
  assign packed_value = {residual[20:0], 1'b0} ^ {22{residual[21]}};

  // Find the leading one
  always_comb begin
    msb = 5'd0;
    for (int i = 1; i < 22; i++) begin
      if (packed_value[i]) begin
        msb = 5'(i);
      end
    end
  end

  // Split into token and raw bits, hybrid-uint (4, 2, 0)
  assign top_bits = 2'(packed_value >> (msb - 5'd2));
  assign mask = (22'd1 << (msb - 5'd2)) - 22'd1;

  always_comb begin
    if (packed_value < 22'd16) begin
      token = {3'd0, packed_value[4:0]};
      nbits = 5'd0;
      bits = 24'd0;
    end else begin
      token = 8'd16 + {1'b0, msb - 5'd4, 2'b00} + {6'd0, top_bits};
      nbits = msb - 5'd2;
      bits = {2'd0, packed_value & mask};
    end
  end

  // Learner class
  always_comb begin
    if (packed_value == 22'd0) begin
      class_id = 4'd0;
    end else if (msb >= 5'd14) begin
      class_id = 4'd15;
    end else begin
      class_id = 4'(msb + 5'd1);
    end
  end

endmodule
