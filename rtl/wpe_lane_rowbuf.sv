// Lane row buffer control
module wpe_lane_rowbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         store,
  input  logic [6:0]   store_x,
  input  logic [103:0] store_entry,
  input  logic [13:0]  store_row8,
  input  logic         fetch,
  input  logic [6:0]   fetch_entry,
  input  logic [4:0]   fetch_select,
  output logic         load_valid,
  output logic [4:0]   load_select,
  output logic [35:0]  load_head,
  output logic [67:0]  load_errors,
  output logic [13:0]  load_row8,
  output logic         fetching,
  output logic         busy
);

  logic        store_low;
  logic        store_high;
  logic [6:0]  store_x_q;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic        fetch_low;
  logic        fetch_high;
  logic [6:0]  fetch_entry_q;
  logic [4:0]  fetch_select_q;
  logic        read_low;
  logic        read_high;
  logic [1:0]  return_low;
  logic [1:0]  return_high;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] wdata;
  logic [63:0] rdata;
  logic [63:0] staged_low;

  // Split row 9's entry and the row-8 sample over two words. Row 9 of the
  // previous band still runs for the first 18 rounds of a band, at x + 110
  // while slot 0 fetches x + 2, so the two never share an address. Row 9
  // itself reads only window 9, never the band window.
  wpe_lane_word #(.WIDTH(135)) u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (store),
    .d       ({store_x, store_entry[63:0], 10'd0, store_row8, store_entry[103:64]}),
    .q       ({store_x_q, low_word, high_word})
  );

  // Remember the band-window entry to fetch
  wpe_lane_word #(.WIDTH(12)) u_fetch (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (fetch),
    .d       ({fetch_entry, fetch_select}),
    .q       ({fetch_entry_q, fetch_select_q})
  );

  // Give the writes of row 9 the port first, because the pipeline that
  // feeds them cannot wait. A fetch waits at most two cycles and still
  // lands seven cycles after its slot-0 issue, ahead of the next one.
  assign read_low = fetch_low && !store_low && !store_high;
  assign read_high = fetch_high && !fetch_low && !store_low && !store_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_low <= 1'b0;
      store_high <= 1'b0;
      fetch_low <= 1'b0;
      fetch_high <= 1'b0;
      return_low <= 2'b00;
      return_high <= 2'b00;
    end else begin
      store_low <= store;
      store_high <= store_low;
      fetch_low <= fetch || (fetch_low && !read_low);
      fetch_high <= fetch || (fetch_high && !read_high);
      return_low <= {return_low[0], read_low};
      return_high <= {return_high[0], read_high};
    end
  end

  // Memory port
  assign enable = store_low || store_high || read_low || read_high;
  assign write = store_low || store_high;

  always_comb begin
    if (store_low) begin
      address = {store_x_q, 1'b0};
      wdata = low_word;
    end else if (store_high) begin
      address = {store_x_q, 1'b1};
      wdata = high_word;
    end else begin
      address = {fetch_entry_q, read_high};
      wdata = high_word;
    end
  end

  wpe_sram_1p u_sram (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (address),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  // Hold the low word until the high word returns
  wpe_lane_word #(.WIDTH(64)) u_staged (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (return_low[1]),
    .d       (rdata),
    .q       (staged_low)
  );

  assign load_valid = return_high[1];
  assign load_select = fetch_select_q;
  assign load_head = staged_low[35:0];
  assign load_errors = {rdata[39:0], staged_low[63:36]};
  assign load_row8 = rdata[53:40];
  assign fetching = fetch_low || fetch_high || (return_low != 2'b00) || (return_high != 2'b00);
  assign busy = fetching || store_low || store_high;

endmodule
