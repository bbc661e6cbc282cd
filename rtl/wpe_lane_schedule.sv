// Lane issue scheduler
module wpe_lane_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        credit_ok,
  input  logic        credit_ok_last,
  output logic        issue,
  output logic [6:0]  x,
  output logic [6:0]  y,
  output logic [13:0] index,
  output logic        last,
  output logic [3:0]  slot,
  output logic [2:0]  base,
  output logic [9:0]  slot_select,
  output logic [4:0]  base_select,
  output logic        x_first,
  output logic        x_early,
  output logic        x_last,
  output logic        y_first,
  output logic        y_early,
  output logic        load,
  output logic [6:0]  load_entry,
  output logic [4:0]  load_select
);

  localparam logic [10:0] LAST_ROUND = 11'd1677;

  typedef struct packed {
    logic       exists;
    logic [6:0] x;
    logic [6:0] y;
    logic       last;
    logic [2:0] base;
    logic [9:0] slot_select;
    logic [4:0] base_select;
    logic       x_first;
    logic       x_early;
    logic       x_last;
    logic       y_first;
    logic       y_early;
    logic       load;
    logic [6:0] load_entry;
    logic [4:0] load_select;
  } position_t;

  // Modulo-5 helpers
  function automatic logic [2:0] add_mod5(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  function automatic logic [4:0] one_hot5(input logic [2:0] value);
    return 5'b00001 << value;
  endfunction

  // Decode one (round, slot) of the wavefront
  function automatic position_t locate(input logic [10:0] round_in, input logic [3:0] slot_in,
                                       input logic [2:0] phase_in);
    position_t  position;
    logic [11:0] offset;
    logic [3:0]  band;
    logic [7:0]  row;
    logic [2:0]  slot_mod5;
    logic [2:0]  skew;
    logic [2:0]  base_value;

    offset = {1'b0, round_in} - {7'd0, slot_in, 1'b0};
    band = offset[10:7];
    row = {band, 3'd0} + {3'd0, band, 1'b0} + {4'd0, slot_in};

    // Place a sample at (round - 2 slot) mod 5, which is (128 b + x) mod 5
    // and runs on across a band change. Plain x mod 5 would put x = 1 of the
    // next band on top of x = 126 while the slot below still needs it as NW.
    // The value is kept as (phase + 3 slot) mod 5.
    slot_mod5 = (slot_in >= 4'd5) ? 3'(slot_in - 4'd5) : slot_in[2:0];
    case (slot_mod5)
      3'd0: skew = 3'd0;
      3'd1: skew = 3'd3;
      3'd2: skew = 3'd1;
      3'd3: skew = 3'd4;
      default: skew = 3'd2;
    endcase
    base_value = add_mod5(phase_in, skew);

    position.exists = !offset[11] && !row[7];
    position.x = offset[6:0];
    position.y = row[6:0];
    position.last = (offset[6:0] == 7'd127) && (row == 8'd127);
    position.base = base_value;
    position.slot_select = 10'b1 << slot_in;
    position.base_select = one_hot5(base_value);
    position.x_first = (offset[6:0] == 7'd0);
    position.x_early = (offset[6:1] == 6'd0);
    position.x_last = (offset[6:0] == 7'd127);
    position.y_first = (row == 8'd0);
    position.y_early = (row[7:1] == 7'd0);

    // Slot 0 fetches band-window entry x + 2 of bands 1 to 12
    position.load = (slot_in == 4'd0) && (round_in >= 11'd126) && (round_in <= 11'd1661);
    position.load_entry = offset[6:0] + 7'd2;
    position.load_select = one_hot5(add_mod5(base_value, 3'd2));
    return position;
  endfunction

  logic [10:0] round;
  logic [3:0]  slot_count;
  logic [2:0]  phase;
  logic [10:0] next_round;
  logic [3:0]  next_slot;
  logic [2:0]  next_phase;
  logic        advance;
  position_t   current;
  position_t   upcoming;

  // Issue when the slot holds a sample, the input has it and its token fits
  assign issue = current.exists && sample_valid && (current.last ? credit_ok_last : credit_ok);
  assign advance = issue || !current.exists;

  // Step to the next slot, round and group
  always_comb begin
    next_round = round;
    next_slot = slot_count + 4'd1;
    next_phase = phase;
    if (slot_count == 4'd9) begin
      next_slot = 4'd0;

      // Start the next group while the last rows of this one are still in
      // the pipeline. Edge substitution keeps the new group off every entry
      // that the old one wrote (row 0 reads the zero row, x = 0 has no W,
      // rows 0 and 1 have no NN), and each sample carries its own header and
      // last flag to the output FIFO.
      if (round == LAST_ROUND) begin
        next_round = 11'd0;
        next_phase = 3'd0;
      end else begin
        next_round = round + 11'd1;
        next_phase = add_mod5(phase, 3'd1);
      end
    end
  end

  assign upcoming = locate(next_round, next_slot, next_phase);

  // Schedule state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= 11'd0;
      slot_count <= 4'd0;
      phase <= 3'd0;
      index <= 14'd0;
      current <= locate(11'd0, 4'd0, 3'd0);
    end else begin
      if (advance) begin
        round <= next_round;
        slot_count <= next_slot;
        phase <= next_phase;
        current <= upcoming;
      end
      if (issue) begin
        index <= index + 14'd1;
      end
    end
  end

  assign x = current.x;
  assign y = current.y;
  assign last = current.last;
  assign slot = slot_count;
  assign base = current.base;
  assign slot_select = current.slot_select;
  assign base_select = current.base_select;
  assign x_first = current.x_first;
  assign x_early = current.x_early;
  assign x_last = current.x_last;
  assign y_first = current.y_first;
  assign y_early = current.y_early;
  assign load = current.load;
  assign load_entry = current.load_entry;
  assign load_select = current.load_select;

endmodule
