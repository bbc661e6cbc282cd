// Learner node histogram
module wpe_learn_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        inc_valid,
  input  logic [7:0]  inc_addr,
  input  logic        sweep_read,
  input  logic        sweep_clear,
  input  logic [7:0]  hist_addr,
  input  logic        clear_write,
  output logic [31:0] rdata,
  output logic        idle
);

  logic        read;
  logic [7:0]  read_addr;
  logic        write;
  logic [7:0]  write_addr;
  logic [31:0] wdata;

  // Read on port A, write on port B
  assign read      = inc_valid || sweep_read;
  assign read_addr = sweep_read ? hist_addr : inc_addr;

  wpe_sram_2p u_hist (
    .clk        (clk),
    .read       (read),
    .read_addr  (read_addr),
    .rdata      (rdata),
    .write      (write),
    .write_addr (write_addr),
    .wdata      (wdata)
  );

  logic s1_valid;
  logic s2_valid;
  logic s1_inc;
  logic s2_inc;
  logic s1_writes;
  logic s2_writes;

  // Track each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s1_inc    <= 1'b0;
      s2_inc    <= 1'b0;
      s1_writes <= 1'b0;
      s2_writes <= 1'b0;
    end else begin
      s1_valid  <= read;
      s2_valid  <= s1_valid;
      s1_inc    <= inc_valid && !sweep_read;
      s2_inc    <= s1_inc;
      s1_writes <= inc_valid || sweep_clear;
      s2_writes <= s1_writes;
    end
  end

  assign idle = !s1_valid && !s2_valid;

  logic        track_clk;
  logic [7:0]  s1_addr;
  logic [7:0]  s2_addr;
  logic        s1_near;
  logic        s1_far;
  logic        s2_near;
  logic        s2_far;
  logic [31:0] written_last;
  logic [31:0] written_before;

  wpe_clock_gate u_track_gate (
    .clk     (clk),
    .enable  (read || s1_valid || s2_valid),
    .scan_en (scan_en),
    .gclk    (track_clk)
  );

  // Flag repeats of a word still being written
  always_ff @(posedge track_clk) begin
    s1_addr        <= read_addr;
    s1_near        <= s1_writes && s1_addr == read_addr;
    s1_far         <= s2_writes && s2_addr == read_addr;
    s2_addr        <= s1_addr;
    s2_near        <= s1_near;
    s2_far         <= s1_far;
    written_last   <= wdata;
    written_before <= written_last;
  end

  logic [31:0] count;
  logic [31:0] bumped;

  // Forward the newer of two pending writes over the read data
  always_comb begin
    if (s2_near) begin
      count = written_last;
    end else if (s2_far) begin
      count = written_before;
    end else begin
      count = rdata;
    end
  end

  assign bumped = &count ? count : count + 32'd1;

  // Write back increments, sweep clears and the reset clear
  assign write      = clear_write || s2_writes;
  assign write_addr = clear_write ? hist_addr : s2_addr;
  assign wdata      = s2_inc ? bumped : 32'd0;

endmodule
