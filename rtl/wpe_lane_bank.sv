// Pipeline register bank
module wpe_lane_bank #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Load the data only behind a valid sample
  wpe_lane_word #(.WIDTH(WIDTH)) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (in_valid),
    .d       (in_data),
    .q       (out_data)
  );

endmodule
