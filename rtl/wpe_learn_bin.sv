// Learner property bin
module wpe_learn_bin (
  input  logic [3:0]         prop,
  input  logic signed [14:0] value,
  output logic [3:0]         bin
);

  localparam logic signed [14:0] STEPS [15] = '{
    -15'sd1023, -15'sd255, -15'sd63, -15'sd15, -15'sd7, -15'sd3, -15'sd1, 15'sd0,
    15'sd1, 15'sd3, 15'sd7, 15'sd15, 15'sd63, 15'sd255, 15'sd1023
  };

  // Count the leading ones of a thermometer code
  function automatic logic [3:0] ones(input logic [14:0] t);
    ones[3] = t[7];
    ones[2] = t[11] | (t[3] & !t[7]);
    ones[1] = t[13] | (t[9] & !t[11]) | (t[5] & !t[7]) | (t[1] & !t[3]);
    ones[0] = t[14] | (t[12] & !t[13]) | (t[10] & !t[11]) | (t[8] & !t[9]) | (t[6] & !t[7]) | (t[4] & !t[5])
            | (t[2] & !t[3]) | (t[0] & !t[1]);
  endfunction

  logic [13:0] shifted;
  logic [3:0]  linear;

  // Shift the linear properties to their bin step
  // Bounds of the form s k + s - 1 make the bin the quotient by s, clamped to 0 to 15.
  always_comb begin
    case (prop)
      4'd0:       shifted = value[13:0];
      4'd1:       shifted = {8'd0, value[13:8]};
      4'd2, 4'd3: shifted = {3'd0, value[13:3]};
      default:    shifted = {10'd0, value[13:10]};
    endcase
  end

  always_comb begin
    if (value[14]) begin
      linear = 4'd0;
    end else if (|shifted[13:4]) begin
      linear = 4'd15;
    end else begin
      linear = shifted[3:0];
    end
  end

  logic signed [17:0] scaled;
  logic [14:0]        above;

  // Compare in eighths
  // Scaling the difference properties by 8 puts them on the table of property 15, so one set of
  // comparators serves both without rounding.
  assign scaled = prop == 4'd15 ? 18'(value) : $signed({value, 3'd0});

  for (genvar k = 0; k < 15; k++) begin : g_step
    assign above[k] = scaled > 18'(STEPS[k]) * 18'sd8;
  end

  assign bin = prop[3] ? ones(above) : linear;

endmodule
