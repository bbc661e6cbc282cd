// Frame boundary sequencer
module wpe_frame (
  input  logic clk,
  input  logic rst_n,

  input  logic closing,
  input  logic group_open,
  input  logic dispatch_idle,
  input  logic lanes_idle,
  input  logic queues_empty,

  output logic learn_start,
  input  logic learn_done,
  output logic update
);

  logic quiet;
  logic quiet_before;
  logic running;

  // Wait for the closing frame to drain
  assign quiet = closing && !group_open && dispatch_idle && lanes_idle && queues_empty;

  // Ask for two quiet cycles in a row, so that a sample offered in the cycle a lane
  // turns idle has reached the learner's queues before they are judged empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_before <= 1'b0;
      learn_start <= 1'b0;
      running <= 1'b0;
    end else begin
      quiet_before <= quiet;
      learn_start <= quiet && quiet_before && !running;
      if (quiet && quiet_before && !running) begin
        running <= 1'b1;
      end else if (learn_done) begin
        running <= 1'b0;
      end
    end
  end

  // Update the trees in the cycle of done
  assign update = running && learn_done;

endmodule
