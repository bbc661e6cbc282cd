// Two-entry skid buffer
module wpe_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             pop;
  logic             main_from_input;
  logic             main_from_spare;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             main_clk;
  logic             spare_clk;

  // Handshakes
  assign accept = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // Pick what each entry loads
  assign main_from_spare = pop && spare_valid;
  assign main_from_input = accept && (!out_valid || pop);
  assign main_load = main_from_spare || main_from_input;
  assign spare_load = accept && out_valid && !pop;
  assign spare_valid_next = spare_load || (spare_valid && !pop);

  // Valid flags and the registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= main_load || (out_valid && !pop);
      spare_valid <= spare_valid_next;
      in_ready <= enable && !spare_valid_next;
    end
  end

  // Data banks
  wpe_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  wpe_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= main_from_spare ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
