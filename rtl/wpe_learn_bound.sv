// Learner bin bound
module wpe_learn_bound (
  input  logic [3:0]         prop,
  input  logic [3:0]         index,
  output logic signed [23:0] bound
);

  logic signed [23:0] step;

  // List the bounds of the difference properties
  always_comb begin
    case (index)
      4'd0:    step = -24'sd1023;
      4'd1:    step = -24'sd255;
      4'd2:    step = -24'sd63;
      4'd3:    step = -24'sd15;
      4'd4:    step = -24'sd7;
      4'd5:    step = -24'sd3;
      4'd6:    step = -24'sd1;
      4'd7:    step = 24'sd0;
      4'd8:    step = 24'sd1;
      4'd9:    step = 24'sd3;
      4'd10:   step = 24'sd7;
      4'd11:   step = 24'sd15;
      4'd12:   step = 24'sd63;
      4'd13:   step = 24'sd255;
      default: step = 24'sd1023;
    endcase
  end

  // Select the table of the property
  always_comb begin
    case (prop)
      4'd0:                      bound = {20'd0, index};
      4'd1:                      bound = {12'd0, index, 8'hff};
      4'd2, 4'd3:                bound = {17'd0, index, 3'b111};
      4'd4, 4'd5, 4'd6, 4'd7:    bound = {10'd0, index, 10'h3ff};
      4'd15:                     bound = step <<< 3;
      default:                   bound = step;
    endcase
  end

endmodule
