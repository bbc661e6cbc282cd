// Learner sequencer
module wpe_learn_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       ready,
  output logic       busy,
  output logic       done,
  output logic [2:0] node,
  output logic       node_done,
  output logic [7:0] hist_addr,
  output logic       clear_write,
  output logic       sweep_read,
  output logic       sweep_second,
  output logic       term_valid,
  output logic       term_right,
  output logic       term_class,
  output logic       term_last
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    TOTAL,
    BIN,
    SETTLE,
    TERMS,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] waiting;
  logic [3:0] term_index;

  // Step through the clear, then both passes and the split terms of each node in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= CLEAR;
      node       <= 3'd0;
      hist_addr  <= 8'd0;
      waiting    <= 2'd0;
      term_right <= 1'b0;
      term_class <= 1'b0;
      term_index <= 4'd0;
      ready      <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= state == FINISH;

      case (state)
        CLEAR: begin
          hist_addr <= hist_addr + 8'd1;
          if (hist_addr == 8'd255) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end

        IDLE: begin
          node <= 3'd0;
          if (start) begin
            state <= TOTAL;
          end
        end

        TOTAL: begin
          hist_addr <= hist_addr + 8'd1;
          if (hist_addr == 8'd255) begin
            state <= BIN;
          end
        end

        // Go on to the next node after the last bin, whose clearing writes are still in flight
        BIN: begin
          hist_addr <= hist_addr + 8'd1;
          waiting   <= 2'd0;
          if (hist_addr == 8'd255) begin
            node  <= node + 3'd1;
            state <= node == 3'd6 ? FINISH : TOTAL;
          end else if (hist_addr[3:0] == 4'd15) begin
            state <= SETTLE;
          end
        end

        // Wait three cycles for the last word of the bin to reach the class banks
        SETTLE: begin
          waiting    <= waiting + 2'd1;
          term_right <= 1'b0;
          term_class <= 1'b0;
          term_index <= 4'd0;
          if (waiting == 2'd2) begin
            state <= TERMS;
          end
        end

        // Issue the sum and class terms of the left side, then the right side
        TERMS: begin
          if (!term_class) begin
            term_class <= 1'b1;
            term_index <= 4'd0;
          end else if (term_index != 4'd15) begin
            term_index <= term_index + 4'd1;
          end else if (!term_right) begin
            term_right <= 1'b1;
            term_class <= 1'b0;
          end else begin
            state <= BIN;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Decode the strobes
  assign clear_write  = state == CLEAR;
  assign sweep_read   = state == TOTAL || state == BIN;
  assign sweep_second = state == BIN;
  assign node_done    = state == BIN && hist_addr == 8'd255;
  assign term_valid   = state == TERMS;
  assign term_last    = term_right && term_class && term_index == 4'd15;
  assign busy         = state != CLEAR && state != IDLE;

  a_start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> state == IDLE)
    else $error("learner start outside idle");

endmodule
