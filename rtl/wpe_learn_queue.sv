// Learner sample queue
module wpe_learn_queue #(
  parameter int WIDTH = 78
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             filled,
  output logic [WIDTH-1:0] head
);

  logic [1:0]       count;
  logic             write_slot;
  logic             read_slot;

  // Move the pointers and the fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  logic             first_clk;
  logic             second_clk;
  logic [WIDTH-1:0] first_entry;
  logic [WIDTH-1:0] second_entry;

  // Clock each entry only when it is written
  wpe_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (push && !write_slot),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  wpe_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (push && write_slot),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_entry <= push_data;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= push_data;
  end

  assign filled = count != 2'd0;
  assign head   = read_slot ? second_entry : first_entry;

  // Check the lane pacing
  // A lane offers at most once every LANES cycles and is served within LANES cycles, so a push into a
  // full queue is a design error.
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 2'd2 && !pop))
    else $error("learner sample queue overflow");

  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 2'd0))
    else $error("learner sample queue popped while empty");

endmodule
