// Lane input FIFO
module wpe_lane_in_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_first,
  input  logic [15:0]  beat_header,
  input  logic         pop,
  output logic         sample_valid,
  output logic [13:0]  sample,
  output logic [15:0]  header,
  output logic         first,
  output logic         empty
);

  localparam int DEPTH = 4;
  localparam int WORD_BITS = 145;

  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic [2:0]           sample_index;
  logic                 push;
  logic                 beat_done;
  logic [15:0]          group_header;
  logic [15:0]          push_header;
  logic [WORD_BITS-1:0] push_word;
  logic [WORD_BITS-1:0] words [DEPTH];
  logic [WORD_BITS-1:0] head;

  assign beat_ready = (count != 3'd4);
  assign push = beat_valid && beat_ready;
  assign sample_valid = (count != 3'd0);
  assign empty = (count == 3'd0);
  assign beat_done = pop && (sample_index == 3'd7);

  // Give every beat its group header
  assign push_header = beat_first ? beat_header : group_header;
  assign push_word = {beat_first, push_header, beat_data};

  always_ff @(posedge clk) begin
    if (push && beat_first) begin
      group_header <= beat_header;
    end
  end

  // Beat storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    wpe_lane_word #(.WIDTH(WORD_BITS)) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (push && (write_pointer == 2'(i))),
      .d       (push_word),
      .q       (words[i])
    );
  end

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      sample_index <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        sample_index <= sample_index + 3'd1;
      end
      if (beat_done) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, beat_done};
    end
  end

  // Unpack the head beat
  assign head = words[read_pointer];
  assign sample = head[16*sample_index +: 14];
  assign header = head[143:128];
  assign first = head[144] && (sample_index == 3'd0);

endmodule
