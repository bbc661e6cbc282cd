// Lane output FIFO and beat former
module wpe_lane_out_fifo #(
  parameter int ROWS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue,
  input  logic         issue_last,
  output logic         credit_ok,
  output logic         credit_ok_last,
  input  logic         push,
  input  logic [39:0]  token_word,
  input  logic [15:1]  header,
  input  logic         first,
  input  logic         last,
  output logic         out_valid,
  input  logic         out_take,
  output logic [239:0] out_tokens,
  output logic [2:0]   out_count,
  output logic [15:0]  out_header,
  output logic         out_last,
  output logic         empty
);

  localparam int SLOTS = 6;
  localparam int CAPACITY = ROWS * SLOTS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);

  // A group of 16,384 tokens ends with a beat of four, so its last token
  // also takes the two slots that its beat leaves empty.
  localparam int LAST_COST = 3;

  logic [ROW_BITS-1:0]    write_row;
  logic [ROW_BITS-1:0]    read_row;
  logic [2:0]             write_slot;
  logic [ROWS-1:0]        complete;
  logic [CREDIT_BITS-1:0] credits;
  logic                   close;
  logic [39:0]            slots [ROWS][SLOTS];
  logic [15:0]            opening [ROWS];
  logic [3:0]             closing [ROWS];
  logic                   head_valid;
  logic [15:0]            head_opening;
  logic [3:0]             head_closing;
  logic [239:0]           head_tokens;
  logic [39:0]            slot_d [SLOTS];

  assign close = push && (last || (write_slot == 3'(SLOTS - 1)));

  // Hold each slot column's write data at zero unless the column is written
  // The token word reaches every slot, and a word's data pins draw power on
  // each toggle whether or not its clock runs.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_data
    assign slot_d[s] = {40{push && (write_slot == 3'(s))}} & token_word;
  end

  // Token storage
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      wpe_lane_word #(.WIDTH(40)) u_token (
        .clk     (clk),
        .scan_en (scan_en),
        .write   (push && (write_row == ROW_BITS'(r)) && (write_slot == 3'(s))),
        .d       (slot_d[s]),
        .q       (slots[r][s])
      );
    end

    // Record the header on the first token and the count on the last
    wpe_lane_word #(.WIDTH(16)) u_opening (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (push && (write_row == ROW_BITS'(r)) && (write_slot == 3'd0)),
      .d       ({first, header[15:1]}),
      .q       (opening[r])
    );

    wpe_lane_word #(.WIDTH(4)) u_closing (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (close && (write_row == ROW_BITS'(r))),
      .d       ({last, write_slot + 3'd1}),
      .q       (closing[r])
    );
  end

  // Row pointers, beat flags and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row <= '0;
      write_slot <= 3'd0;
      complete <= '0;
      credits <= CREDIT_BITS'(CAPACITY);
    end else begin
      if (push) begin
        write_slot <= close ? 3'd0 : write_slot + 3'd1;
      end
      if (close) begin
        write_row <= (write_row == ROW_BITS'(ROWS - 1)) ? '0 : write_row + 1'b1;
      end
      if (out_take) begin
        read_row <= (read_row == ROW_BITS'(ROWS - 1)) ? '0 : read_row + 1'b1;
      end
      for (int r = 0; r < ROWS; r++) begin
        if (close && (write_row == ROW_BITS'(r))) begin
          complete[r] <= 1'b1;
        end else if (out_take && (read_row == ROW_BITS'(r))) begin
          complete[r] <= 1'b0;
        end
      end
      credits <= credits
               - (issue ? (issue_last ? CREDIT_BITS'(LAST_COST) : CREDIT_BITS'(1)) : '0)
               + (out_take ? CREDIT_BITS'(SLOTS) : '0);
    end
  end

  assign credit_ok = (credits != '0);
  assign credit_ok_last = (credits >= CREDIT_BITS'(LAST_COST));
  assign empty = (complete == '0) && (write_slot == 3'd0);

  // Head beat, with the slots above the count cleared
  always_comb begin
    head_valid = 1'b0;
    head_opening = '0;
    head_closing = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (read_row == ROW_BITS'(r)) begin
        head_valid = complete[r];
        head_opening = opening[r];
        head_closing = closing[r];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      head_tokens[40*s +: 40] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (read_row == ROW_BITS'(r) && 3'(s) < closing[r][2:0]) begin
          head_tokens[40*s +: 40] = slots[r][s];
        end
      end
    end
  end

  assign out_valid = head_valid;
  assign out_tokens = head_tokens;
  assign out_count = head_closing[2:0];
  assign out_header = {head_opening[14:0], head_opening[15]};
  assign out_last = head_closing[3];

  // Check that credits keep a push out of a full row
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !complete[write_row]);

endmodule
