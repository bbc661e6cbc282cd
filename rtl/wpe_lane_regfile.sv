// Lane register file
module wpe_lane_regfile (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [9:0]   read_slot,
  input  logic [4:0]   read_base,
  output logic [103:0] n_entry,
  output logic [103:0] ne_entry,
  output logic [103:0] nw_entry,
  output logic [35:0]  w_head,
  output logic [13:0]  ww_sample,
  output logic [13:0]  nn_sample,
  input  logic         write_valid,
  input  logic [9:0]   write_slot,
  input  logic [4:0]   write_base,
  input  logic [35:0]  write_head,
  input  logic [67:0]  write_errors,
  input  logic         accumulate,
  input  logic [67:0]  accumulate_errors,
  output logic [13:0]  row8_sample,
  input  logic         load_valid,
  input  logic [4:0]   load_select,
  input  logic [35:0]  load_head,
  input  logic [67:0]  load_errors,
  input  logic [13:0]  load_row8
);

  localparam int WINDOWS = 9;
  localparam int POSITIONS = 5;

  // Windows 0 to 8 hold whole entries. Window 9 keeps only the sample and
  // true error, because row 9 reaches the next band through the row buffer.
  logic [35:0]  window_head   [WINDOWS+1][POSITIONS];
  logic [67:0]  window_errors [WINDOWS][POSITIONS];
  logic [35:0]  band_head     [POSITIONS];
  logic [67:0]  band_errors   [POSITIONS];
  logic [13:0]  row8          [POSITIONS];

  logic [103:0] above         [POSITIONS];
  logic [35:0]  own           [POSITIONS];
  logic [13:0]  above2        [POSITIONS];
  logic [35:0]  head_d        [WINDOWS+1];
  logic [4:0]   accumulate_base;
  logic [4:0]   read_east;
  logic [4:0]   read_west;
  logic [4:0]   read_west2;

  // Rotate the one-hot base for the neighbouring positions
  assign accumulate_base = {write_base[3:0], write_base[4]};
  assign read_east = {read_base[3:0], read_base[4]};
  assign read_west = {read_base[0], read_base[4:1]};
  assign read_west2 = {read_base[1:0], read_base[4:2]};

  // Hold each window's write data at zero unless the window is written
  // The write buses reach every entry, and a word's data pins draw power on
  // each toggle whether or not its clock runs. A word's data input is used
  // only in a cycle that writes it, so the zero is never captured.
  for (genvar k = 0; k <= WINDOWS; k++) begin : g_head_data
    assign head_d[k] = {36{write_valid && write_slot[k]}} & write_head;
  end

  // Slot windows
  for (genvar k = 0; k < WINDOWS; k++) begin : g_window
    logic [67:0] errors_d;

    // Take the new entry's errors in its own slot and the accumulation in the next
    assign errors_d = ({68{write_valid && write_slot[k]}} & write_errors) | ({68{accumulate && write_slot[k+1]}} & accumulate_errors);

    for (genvar p = 0; p < POSITIONS; p++) begin : g_entry
      logic write_entry;
      logic write_accumulation;

      assign write_entry = write_valid && write_slot[k] && write_base[p];
      assign write_accumulation = accumulate && write_slot[k+1] && accumulate_base[p];

      wpe_lane_word #(.WIDTH(36)) u_head (
        .clk     (clk),
        .scan_en (scan_en),
        .write   (write_entry),
        .d       (head_d[k]),
        .q       (window_head[k][p])
      );

      wpe_lane_word #(.WIDTH(68)) u_errors (
        .clk     (clk),
        .scan_en (scan_en),
        .write   (write_entry || write_accumulation),
        .d       (errors_d),
        .q       (window_errors[k][p])
      );
    end
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : g_last_window
    wpe_lane_word #(.WIDTH(36)) u_head (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (write_valid && write_slot[9] && write_base[p]),
      .d       (head_d[9]),
      .q       (window_head[9][p])
    );
  end

  // Band window and row-8 samples
  for (genvar p = 0; p < POSITIONS; p++) begin : g_band
    logic        write_load;
    logic        write_accumulation;
    logic [67:0] errors_d;

    assign write_load = load_valid && load_select[p];
    assign write_accumulation = accumulate && write_slot[0] && accumulate_base[p];
    assign errors_d = write_load ? load_errors : {68{write_accumulation}} & accumulate_errors;

    wpe_lane_word #(.WIDTH(36)) u_head (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (write_load),
      .d       (load_head),
      .q       (band_head[p])
    );

    wpe_lane_word #(.WIDTH(68)) u_errors (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (write_load || write_accumulation),
      .d       (errors_d),
      .q       (band_errors[p])
    );

    wpe_lane_word #(.WIDTH(14)) u_row8 (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (write_load),
      .d       (load_row8),
      .q       (row8[p])
    );
  end

  // Select the window per position, then the position. Reads see the
  // flops before this cycle's writes. That is safe both ways: the sample
  // at stage 1 is at most nine issue slots behind the one writing at stage
  // 10, while its nearest neighbour (W) is ten behind, and the entry that a
  // write replaces is five rounds old with its last reader a round back.
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      // Row above, from the band window for slot 0
      above[p] = {104{read_slot[0]}} & {band_errors[p], band_head[p]};
      for (int k = 1; k <= WINDOWS; k++) begin
        above[p] = above[p] | ({104{read_slot[k]}} & {window_errors[k-1][p], window_head[k-1][p]});
      end

      // Own row
      own[p] = '0;
      for (int k = 0; k <= WINDOWS; k++) begin
        own[p] = own[p] | ({36{read_slot[k]}} & window_head[k][p]);
      end

      // Two rows above. Slot 1 reads row 9 of the previous band from the
      // band window, whose entry is replaced only by the fetch of the next
      // slot-0 issue, which comes after slot 1 in the round.
      above2[p] = ({14{read_slot[0]}} & row8[p]) | ({14{read_slot[1]}} & band_head[p][13:0]);
      for (int k = 2; k <= WINDOWS; k++) begin
        above2[p] = above2[p] | ({14{read_slot[k]}} & window_head[k-2][p][13:0]);
      end
    end
  end

  always_comb begin
    n_entry = '0;
    ne_entry = '0;
    nw_entry = '0;
    w_head = '0;
    ww_sample = '0;
    nn_sample = '0;
    row8_sample = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      n_entry = n_entry | ({104{read_base[p]}} & above[p]);
      ne_entry = ne_entry | ({104{read_east[p]}} & above[p]);
      nw_entry = nw_entry | ({104{read_west[p]}} & above[p]);
      w_head = w_head | ({36{read_west[p]}} & own[p]);
      ww_sample = ww_sample | ({14{read_west2[p]}} & own[p][13:0]);
      nn_sample = nn_sample | ({14{read_base[p]}} & above2[p]);

      // Row 8 at the same x shares the position of the row-9 sample
      row8_sample = row8_sample | ({14{write_base[p]}} & window_head[8][p][13:0]);
    end
  end

  // Check that at most one slot writes in a cycle
  assert property (@(posedge clk) $onehot0(write_slot));

  // Check that a load and an accumulation never meet in one band entry
  assert property (@(posedge clk) !(load_valid && accumulate && write_slot[0] && ((load_select & accumulate_base) != 5'd0)));

endmodule
