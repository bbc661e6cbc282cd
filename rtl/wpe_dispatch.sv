// Pixel stream dispatcher
module wpe_dispatch #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic [127:0]         s_px_tdata,
  input  logic                 s_px_tvalid,
  output logic                 s_px_tready,
  input  logic [2:0]           s_px_tid,
  input  logic [15:0]          s_px_tuser,
  input  logic                 s_px_tlast,

  output logic [LANES-1:0]     beat_valid,
  input  logic [LANES-1:0]     beat_ready,
  output logic [LANES*128-1:0] beat_data,
  output logic [LANES-1:0]     beat_first,
  output logic [LANES*16-1:0]  beat_header,

  output logic                 closing,
  output logic                 group_open,
  output logic                 idle,
  input  logic                 boundary_end,
  output logic [5:0]           counter_step
);

  localparam int IDS = 8;
  localparam int HEAD_BITS = 128 + 3 + 16 + 1;
  localparam logic [10:0] LAST_BEAT = 11'd2047;

  // Counter steps in register order
  localparam int STEP_UNBOUND = 0;
  localparam int STEP_REBIND = 1;
  localparam int STEP_NOLANE = 2;
  localparam int STEP_EARLY = 3;
  localparam int STEP_LONG = 4;
  localparam int STEP_SHORT = 5;

  // Input skid buffer
  logic                 head_valid;
  logic                 take;
  logic [HEAD_BITS-1:0] head;
  logic [127:0]         head_data;
  logic [2:0]           head_id;
  logic [15:0]          head_user;
  logic                 head_last;
  logic                 head_first;
  logic                 head_frame_last;

  wpe_skid #(
    .WIDTH (HEAD_BITS)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable),
    .in_valid  (s_px_tvalid),
    .in_ready  (s_px_tready),
    .in_data   ({s_px_tdata, s_px_tid, s_px_tuser, s_px_tlast}),
    .out_valid (head_valid),
    .out_ready (take),
    .out_data  (head)
  );

  assign {head_data, head_id, head_user, head_last} = head;
  assign head_first = head_user[0];
  assign head_frame_last = head_user[1];

  // Binding state
  logic [IDS-1:0]   id_bound;
  logic [2:0]       id_lane [IDS];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_long;
  logic [LANES-1:0] lane_final;
  logic [10:0]      lane_count [LANES];
  logic             pad_active;
  logic [2:0]       pad_lane;

  // Lane output registers
  logic [LANES-1:0] slot_valid;
  logic [LANES-1:0] slot_first;
  logic [127:0]     slot_data [LANES];
  logic [15:0]      slot_header [LANES];
  logic [LANES-1:0] slot_open;

  // Look up the head beat
  logic           bound;
  logic [2:0]     bound_lane;
  logic           bound_long;
  logic           bound_final;
  logic [IDS-1:0] id_long;
  logic [IDS-1:0] id_final;
  logic           any_free;
  logic [2:0]     free_lane;

  // Fetch each id's lane flags ahead of the head id, to keep the lookup short
  always_comb begin
    for (int id = 0; id < IDS; id++) begin
      id_long[id] = 1'b0;
      id_final[id] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (id_lane[id] == 3'(lane)) begin
          id_long[id] = lane_long[lane];
          id_final[id] = lane_final[lane];
        end
      end
    end
  end

  assign bound = id_bound[head_id];
  assign bound_lane = id_lane[head_id];
  assign bound_long = id_long[head_id];
  assign bound_final = id_final[head_id];
  assign group_open = |id_bound;

  // Find the lowest free lane
  always_comb begin
    any_free = 1'b0;
    free_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!lane_busy[lane]) begin
        any_free = 1'b1;
        free_lane = 3'(lane);
      end
    end
  end

  // Decide the head beat
  logic       act_bind;
  logic       act_forward;
  logic       act_rebind;
  logic       act_early;
  logic       act_nolane;
  logic       act_unbound;
  logic       act_long;
  logic       deliver;
  logic       drop;
  logic [2:0] target;
  logic       target_open;
  logic       group_full;
  logic       group_short;

  // While the frame closes, a first beat on an unbound id is dropped or held, never bound
  assign act_rebind = head_first && bound;
  assign act_early = head_first && !bound && closing && group_open;
  assign act_bind = head_first && !bound && !closing && any_free;
  assign act_nolane = head_first && !bound && !closing && !any_free;
  assign act_unbound = !head_first && !bound;
  assign act_long = !head_first && bound && bound_long;
  assign act_forward = !head_first && bound && !bound_long;

  assign deliver = act_bind || act_forward;
  assign drop = act_rebind || act_early || act_nolane || act_unbound || act_long;
  assign target = act_bind ? free_lane : bound_lane;

  always_comb begin
    target_open = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (target == 3'(lane)) begin
        target_open = slot_open[lane];
      end
    end
  end

  // Take the head unless it is held for the boundary or a pad run is under way
  assign take = head_valid && !pad_active && (drop || (deliver && target_open));

  assign group_full = act_forward && bound_final;
  assign group_short = deliver && head_last && !group_full;

  // Bind ids and close the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_bound <= '0;
      for (int id = 0; id < IDS; id++) begin
        id_lane[id] <= '0;
      end
      closing <= 1'b0;
    end else begin
      if (take && act_bind) begin
        id_bound[head_id] <= 1'b1;
        id_lane[head_id] <= free_lane;
      end
      if (take && head_last && (deliver || act_long)) begin
        id_bound[head_id] <= 1'b0;
      end

      if (boundary_end) begin
        closing <= 1'b0;
      end else if (take && act_bind && head_frame_last) begin
        closing <= 1'b1;
      end
    end
  end

  // Count beats per lane and pad short groups
  logic pad_step;
  logic pad_done;

  always_comb begin
    pad_step = 1'b0;
    pad_done = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pad_lane == 3'(lane)) begin
        pad_step = pad_active && slot_open[lane];
        pad_done = lane_final[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= '0;
      lane_long <= '0;
      lane_final <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_count[lane] <= '0;
      end
      pad_active <= 1'b0;
      pad_lane <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (take && deliver && target == 3'(lane)) begin
          if (act_bind) begin
            lane_busy[lane] <= 1'b1;
          end
          if (group_full) begin
            lane_count[lane] <= '0;
            lane_final[lane] <= 1'b0;
            if (head_last) begin
              lane_busy[lane] <= 1'b0;
            end else begin
              lane_long[lane] <= 1'b1;
            end
          end else if (act_bind) begin
            lane_count[lane] <= 11'd1;
            lane_final[lane] <= 1'b0;
          end else begin
            lane_count[lane] <= lane_count[lane] + 11'd1;
            lane_final[lane] <= lane_count[lane] == LAST_BEAT - 11'd1;
          end
        end

        if (take && act_long && head_last && bound_lane == 3'(lane)) begin
          lane_busy[lane] <= 1'b0;
          lane_long[lane] <= 1'b0;
        end

        if (pad_step && pad_lane == 3'(lane)) begin
          if (pad_done) begin
            lane_count[lane] <= '0;
            lane_final[lane] <= 1'b0;
            lane_busy[lane] <= 1'b0;
          end else begin
            lane_count[lane] <= lane_count[lane] + 11'd1;
            lane_final[lane] <= lane_count[lane] == LAST_BEAT - 11'd1;
          end
        end
      end

      if (take && group_short) begin
        pad_active <= 1'b1;
        pad_lane <= target;
      end else if (pad_step && pad_done) begin
        pad_active <= 1'b0;
      end
    end
  end

  // Load the lane output registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic load;

    assign slot_open[lane] = !slot_valid[lane] || beat_ready[lane];
    assign load = (take && deliver && target == 3'(lane)) || (pad_step && pad_lane == 3'(lane));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[lane] <= 1'b0;
        slot_first[lane] <= 1'b0;
      end else if (slot_open[lane]) begin
        slot_valid[lane] <= load;
        slot_first[lane] <= load && act_bind && !pad_active;
      end
    end

    // Data follows every free slot and matters only with the valid flag
    always_ff @(posedge clk) begin
      if (slot_open[lane]) begin
        slot_data[lane] <= pad_active ? '0 : head_data;
        slot_header[lane] <= pad_active ? '0 : head_user;
      end
    end

    assign beat_valid[lane] = slot_valid[lane];
    assign beat_first[lane] = slot_first[lane];
    assign beat_data[lane*128 +: 128] = slot_data[lane];
    assign beat_header[lane*16 +: 16] = slot_header[lane];
  end

  assign idle = !pad_active && !(|slot_valid);

  // Register the counter steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_step <= '0;
    end else begin
      counter_step[STEP_UNBOUND] <= take && act_unbound;
      counter_step[STEP_REBIND] <= take && act_rebind;
      counter_step[STEP_NOLANE] <= take && act_nolane;
      counter_step[STEP_EARLY] <= take && act_early;
      counter_step[STEP_LONG] <= take && act_long;
      counter_step[STEP_SHORT] <= take && group_short;
    end
  end

endmodule
