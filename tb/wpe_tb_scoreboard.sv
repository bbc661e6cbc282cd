// Token stream scoreboard
class wpe_tb_scoreboard;

  typedef struct packed {
    bit [255:0] data;
    bit [15:0] user;
    bit last;
  } beat_t;

  wpe_model_pkg::wpe_model model;
  int lanes;
  beat_t expected[8][$];
  beat_t observed[8][$];
  int beat_in_group[8];
  int group_count[8];
  longint tokens;
  longint groups;
  longint beats_in;
  int errors;
  int dropped_at_reset;
  real now_ns;

  function new(int lanes);
    this.lanes = lanes;
    model = new(lanes);
    tokens = 0;
    groups = 0;
    beats_in = 0;
    errors = 0;
    dropped_at_reset = 0;
    now_ns = 0.0;
    for (int lane = 0; lane < 8; lane++) begin
      beat_in_group[lane] = 0;
      group_count[lane] = 0;
    end
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.2f ns: %s", now_ns, message);
  endfunction

  // Feed one accepted pixel beat to the model
  function void put(int tid, bit [15:0] user, bit last, bit [127:0] data);
    beats_in++;
    model.put_beat(tid, user, last, data);
    pull();
  endfunction

  // Collect every beat the model has made ready
  function void pull();
    for (int lane = 0; lane < lanes; lane++) begin
      bit [255:0] data;
      bit [15:0] user;
      bit last;
      while (model.get_beat(lane, data, user, last)) begin
        expected[lane].push_back({data, user, last});
      end
      compare(lane);
    end
  endfunction

  // Take one token beat seen on the output
  function void got(int lane, bit [255:0] data, bit [15:0] user, bit last);
    model.take_token_beat();
    if (lane >= lanes) begin
      fail($sformatf("token beat on m_tok_tid %0d, but the block has %0d lanes", lane, lanes));
      return;
    end
    observed[lane].push_back({data, user, last});
    compare(lane);
  endfunction

  static function string token_text(bit [39:0] token);
    return $sformatf("%0d/c%0d/n%0d/b%0h", token[7:0], token[10:8], token[15:11], token[39:16]);
  endfunction

  static function string beat_text(beat_t beat);
    string text;
    text = $sformatf("count %0d user %04h last %0d tokens", beat.data[242:240], beat.user, beat.last);
    for (int i = 0; i < 6; i++) text = {text, " ", token_text(beat.data[40 * i +: 40])};
    if (beat.data[255:243] != 0) text = {text, $sformatf(" reserved %0h", beat.data[255:243])};
    return text;
  endfunction

  // Match the heads of both queues of a lane
  function void compare(int lane);
    while (expected[lane].size() > 0 && observed[lane].size() > 0) begin
      beat_t want;
      beat_t seen;
      want = expected[lane].pop_front();
      seen = observed[lane].pop_front();
      if (want != seen) begin
        string where;
        where = $sformatf("lane %0d group %0d beat %0d", lane, group_count[lane], beat_in_group[lane]);
        for (int i = 0; i < 6; i++) begin
          if (want.data[40 * i +: 40] != seen.data[40 * i +: 40]) begin
            where = {where, $sformatf(" (first difference in token %0d, sample %0d of the group)",
                                      i, 6 * beat_in_group[lane] + i)};
            break;
          end
        end
        fail($sformatf("%s\n      expected %s\n      got      %s", where, beat_text(want), beat_text(seen)));
      end
      tokens += seen.data[242:240];
      beat_in_group[lane]++;
      if (want.last) begin
        beat_in_group[lane] = 0;
        group_count[lane]++;
        groups++;
      end
    end
  endfunction

  // Core reset: forget both sides and restart the model
  function void reset();
    pull();
    for (int lane = 0; lane < 8; lane++) begin
      dropped_at_reset += expected[lane].size() + observed[lane].size();
      expected[lane].delete();
      observed[lane].delete();
      beat_in_group[lane] = 0;
    end
    model.reset();
  endfunction

  function void flush();
    model.flush();
    pull();
  endfunction

  function bit idle();
    for (int lane = 0; lane < lanes; lane++) begin
      if (expected[lane].size() > 0 || observed[lane].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function string queue_text();
    string text;
    text = "";
    for (int lane = 0; lane < lanes; lane++) begin
      text = {text, $sformatf(" lane %0d: %0d expected, %0d seen;", lane,
                              expected[lane].size(), observed[lane].size())};
    end
    return text;
  endfunction

endclass
