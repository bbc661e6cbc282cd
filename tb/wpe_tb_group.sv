// Pixel group source
class wpe_tb_group;

  static int order_x[16384];
  static int order_y[16384];
  static bit order_ready = 1'b0;

  int tid;
  bit [15:0] header;
  int pattern;
  int unsigned seed;
  int beats;
  int last_beat;

  function new(int tid, bit [15:0] header, int pattern, int unsigned seed);
    this.tid = tid;
    this.header = header & 16'hFFFE;
    this.pattern = pattern;
    this.seed = seed;
    this.beats = 2048;
    this.last_beat = 2047;
    if (!order_ready) build_order();
  endfunction

  // Build the wavefront issue order
  static function void build_order();
    int j;
    j = 0;
    for (int round = 0; round < 1678; round++) begin
      for (int slot = 0; slot < 10; slot++) begin
        int x;
        int band;
        if (round < 2 * slot) continue;
        band = (round - 2 * slot) / 128;
        x = round - 2 * slot - 128 * band;
        if (10 * band + slot > 127) continue;
        order_x[j] = x;
        order_y[j] = 10 * band + slot;
        j++;
      end
    end
    if (j != 16384) $display("ERROR issue order holds %0d samples", j);
    order_ready = 1'b1;
  endfunction

  static function int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function int unsigned noise(int x, int y, int salt);
    return mix(seed ^ mix(x * 131 + y * 65537 + salt * 977 + 12345));
  endfunction

  static function int clamp14(int value);
    if (value < 0) return 0;
    if (value > 16383) return 16383;
    return value;
  endfunction

  // Sample value of one pattern
  function int sample(int x, int y);
    int unsigned a;
    int unsigned b;
    int value;
    a = mix(seed);
    b = mix(a);
    case (pattern)
      0: begin
        value = int'(a % 12000) + (int'(b % 81) - 40) * x + (int'((b >> 8) % 81) - 40) * y;
        value = value + int'(noise(x, y, 0) % (2 * (a % 24) + 1)) - int'(a % 24);
        return clamp14(value);
      end
      1: return int'(noise(x, y, 1) & 16'h3FFF);
      2: begin
        if (noise(x, y, 2) % 61 == 0) return int'(noise(x, y, 3) & 16'h3FFF);
        value = ((x * int'(a % 7 + 1) + y * int'(b % 5 + 1)) % int'(a % 50 + 14)) * int'(b % 200 + 20);
        return clamp14(value + 2000 + int'(noise(x, y, 4) % 9));
      end
      3: begin
        if ((((x >> (a % 3 + 1)) ^ (y >> (b % 3))) & 1) == 1) return 16383;
        return (noise(x, y, 5) % 4 == 0) ? int'(noise(x, y, 6) & 16'h3FFF) : 0;
      end

      // Columns that rise by 8 to 15 a row, each column its own slope
      5: return int'(a % 2000) + (8 + int'(noise(x, 0, 11) % 8)) * y;

      // Rows that rise by 36, so that W - NW is 36 away from the edges
      6: return int'(a % 8000) + 36 * y;
      default: return int'(a % 16384 + noise(x, y, 7) % 3) % 16384;
    endcase
  endfunction

  // Beat k of the stream, with the ignored top bits of each sample set at random
  function bit [127:0] beat_data(int k);
    bit [127:0] data;
    for (int i = 0; i < 8; i++) begin
      int j;
      j = 8 * k + i;
      if (k >= 2048) begin
        data[16 * i +: 16] = noise(k, i, 8);
      end else begin
        data[16 * i +: 14] = sample(order_x[j], order_y[j]);
        data[16 * i + 14 +: 2] = noise(k, i, 9);
      end
    end
    return data;
  endfunction

  // Header on the first beat, junk with bit 0 low elsewhere
  function bit [15:0] user(int k);
    if (k == 0) return header | 16'h0001;
    return noise(k, 0, 10) & 16'hFFFE;
  endfunction

endclass
