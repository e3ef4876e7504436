// Bit-exact reference model of the emulator core, frame by frame.
package aoa_model_pkg;

  // Paths per frame: 16, or AOA_PATH_COUNT where the RTL is built with another count.
`ifdef AOA_PATH_COUNT
  localparam int PATHS          = `AOA_PATH_COUNT;
`else
  localparam int PATHS          = 16;
`endif
  localparam bit [7:0] REVISION = 8'h07;
  localparam int ELEMENTS       = 4;
  localparam int TAPS           = 256;
  localparam int TEMPLATE_WORDS = 512;
  localparam int STATE_WORDS    = 64;
  localparam int QUEUE_WORDS    = 512;
  localparam longint TRACKER_START = 9949;

  typedef struct {
    bit        enable;
    bit [23:0] delay;
    bit [15:0] gain;
    bit [15:0] phase;
    bit [15:0] u;
    bit [15:0] v;
  } broadcast_t;

  typedef struct {
    bit        enable;
    bit [7:0]  tap;
    bit [3:0]  fraction;
    bit [15:0] gi;
    bit [15:0] gq;
  } cache_entry_t;

  // ARITHMETIC

  function automatic longint wrap(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint arctangent(int index);
    case (index)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      13:      return 1;
      14:      return 1;
      default: return 0;
    endcase
  endfunction

  // CORDIC

  function automatic void rotate(input longint x0, input bit [15:0] angle,
                                 output longint x_out, output longint y_out);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;

    if (angle[15] ^ angle[14]) begin
      x = wrap(-x0, 20);
      z = wrap(longint'(angle) - 32768, 16);
    end else begin
      x = wrap(x0, 20);
      z = wrap(longint'(angle), 16);
    end
    y = 0;

    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = wrap(x - (y >>> i), 20);
        y_next = wrap(y + (x >>> i), 20);
        z = wrap(z - arctangent(i), 18);
      end else begin
        x_next = wrap(x + (y >>> i), 20);
        y_next = wrap(y - (x >>> i), 20);
        z = wrap(z + arctangent(i), 18);
      end
      x = x_next;
      y = y_next;
    end

    x_out = x;
    y_out = y;
  endfunction

  function automatic void direction_terms(input bit [15:0] azimuth, input bit [15:0] elevation,
                                          output bit [15:0] u, output bit [15:0] v);
    bit [15:0] sum_angle;
    bit [15:0] difference_angle;
    longint x1;
    longint y1;
    longint x2;
    longint y2;

    sum_angle = azimuth + elevation;
    difference_angle = azimuth - elevation;
    rotate(TRACKER_START, sum_angle, x1, y1);
    rotate(TRACKER_START, difference_angle, x2, y2);
    u = 16'((y1 + y2) >>> 1);
    v = 16'((x1 + x2) >>> 1);
  endfunction

  // PROJECTION

  function automatic cache_entry_t project(int element, broadcast_t path);
    cache_entry_t entry;
    longint offset;
    bit [23:0] delay;
    bit [15:0] turn;
    bit [15:0] carrier;
    longint gi;
    longint gq;

    offset = 0;
    if (element[0])
      offset += wrap(longint'(path.u), 16);
    if (element[1])
      offset += wrap(longint'(path.v), 16);
    offset = wrap(offset, 17);

    delay = 24'(longint'(path.delay) + ((offset * 205) >>> 14));
    turn = 16'(longint'(delay[15:0]) * 160);
    carrier = path.phase - turn;
    rotate(wrap(longint'(path.gain), 16), carrier, gi, gq);

    entry.enable = path.enable;
    entry.tap = delay[23:16];
    entry.fraction = delay[15:12];
    entry.gi = 16'(sat16(gi));
    entry.gq = 16'(sat16(gq));
    return entry;
  endfunction

  // ACCUMULATION

  function automatic bit [31:0] add_tap(bit [31:0] word, cache_entry_t entry, bit [31:0] template_word);
    longint gi;
    longint gq;
    longint ti;
    longint tq;
    longint re;
    longint im;
    longint bi;
    longint bq;

    gi = wrap(longint'(entry.gi), 16);
    gq = wrap(longint'(entry.gq), 16);
    ti = wrap(longint'(template_word[31:16]), 16);
    tq = wrap(longint'(template_word[15:0]), 16);
    re = (gi * ti - gq * tq) >>> 15;
    im = (gi * tq + gq * ti) >>> 15;
    bi = wrap(longint'(word[31:16]), 16);
    bq = wrap(longint'(word[15:0]), 16);
    return {16'(sat16(bi + re)), 16'(sat16(bq + im))};
  endfunction

  // FRAME MODEL

  class aoa_model;
    bit [63:0] state [STATE_WORDS];
    bit [63:0] queue [QUEUE_WORDS];
    bit [31:0] templates [ELEMENTS][TEMPLATE_WORDS];
    bit [9:0]  head;
    bit [9:0]  commit;
    bit        slot_full [PATHS];
    bit        slot_armed [PATHS];
    bit [63:0] slot_entry [PATHS];
    bit [15:0] frame_number;
    int        path_count;                              // PATH_COUNT as read back, which the scanner sees
    int        late_count;                              // -1, or a count written after the next arming
    int        built;                                   // frames built since the core reset
    bit [31:0] taps [ELEMENTS][TAPS];
    bit        applied [PATHS];                         // segment applied in the last frame
    broadcast_t broadcasts [PATHS];                     // paths as broadcast in the last frame

    function new();
      head = '0;
      commit = '0;
      frame_number = '0;
      path_count = PATHS;
      late_count = -1;
      built = 0;
      foreach (slot_full[p]) begin
        slot_full[p] = 0;
        slot_armed[p] = 0;
        slot_entry[p] = '0;
      end
    endfunction

    function aoa_model copy();
      aoa_model twin;

      twin = new this;
      return twin;
    endfunction

    // Loops rather than whole-array compares, which the simulator's C++ build expands element by element
    function bit same_as(aoa_model other);
      if (head != other.head || commit != other.commit || frame_number != other.frame_number
          || path_count != other.path_count || late_count != other.late_count || built != other.built)
        return 0;
      foreach (slot_full[p])
        if (slot_full[p] != other.slot_full[p] || slot_armed[p] != other.slot_armed[p]
            || slot_entry[p] != other.slot_entry[p])
          return 0;
      foreach (state[w])
        if (state[w] != other.state[w])
          return 0;
      foreach (queue[w])
        if (queue[w] != other.queue[w])
          return 0;
      foreach (templates[e, w])
        if (templates[e][w] != other.templates[e][w])
          return 0;
      return 1;
    endfunction

    // A run started from idle numbers its frames from 0 again, whatever the count reached before.
    function void start_run();
      frame_number = '0;
    endfunction

    // Moves committed entries into free slots, in order, as the scanner does, and counts the
    // entries it moved or dropped. An entry for a path at or above the count is dropped even when
    // its slot is full.
    function int scan();
      bit [63:0] entry;
      int path;
      int count;

      count = 0;
      while (head != commit) begin
        entry = queue[head[8:0]];
        path = int'(entry[62:58]);
        if (path >= path_count) begin
          head++;
        end else if (slot_full[path]) begin
          break;
        end else begin
          slot_full[path] = 1;
          slot_armed[path] = 0;
          slot_entry[path] = entry;
          head++;
        end
        count++;
      end
      return count;
    endfunction

    // A PATH_COUNT write. The scanner has judged the entries it reached before the write by the
    // old count. A write that falls between the arming and the frame_start of the next frame is
    // taken by that frame and by the scans after the arming, but not by the arming.
    function void write_count(int count, bit after_arming);
      void'(scan());
      if (after_arming)
        late_count = count;
      else
        path_count = count;
    endfunction

    function void remove_paths();
      for (int p = path_count; p < PATHS; p++) begin
        slot_full[p] = 0;
        slot_armed[p] = 0;
      end
    endfunction

    function void arm();
      foreach (slot_full[p])
        if (slot_full[p])
          slot_armed[p] = 1;
    endfunction

    // Steps 1 to 4 of tracking for one path.
    function broadcast_t track(int path);
      bit [63:0] delay_word;
      bit [63:0] angle_word;
      bit [63:0] gain_word;
      bit [63:0] entry;
      bit [15:0] due;
      bit [15:0] age;
      broadcast_t out;

      delay_word = state[3 * path];
      angle_word = state[3 * path + 1];
      gain_word = state[3 * path + 2];

      applied[path] = 0;
      entry = slot_entry[path];
      due = entry[57:42];
      age = frame_number - due;
      if (slot_armed[path] && !age[15]) begin
        if (entry[63]) begin
          gain_word[0] = entry[32];
          gain_word[63:48] = entry[31:16];
          gain_word[47:32] = entry[15:0];
        end else begin
          delay_word[39:16] = {{6{entry[41]}}, entry[41:24]};
          angle_word[47:32] = {{4{entry[23]}}, entry[23:12]};
          angle_word[15:0] = {{4{entry[11]}}, entry[11:0]};
        end
        slot_full[path] = 0;
        slot_armed[path] = 0;
        applied[path] = 1;
      end

      out.delay = delay_word[63:40];
      out.gain = gain_word[63:48];
      out.phase = gain_word[47:32];
      out.enable = gain_word[0];
      direction_terms(angle_word[63:48], angle_word[31:16], out.u, out.v);

      delay_word[63:40] = delay_word[63:40] + delay_word[39:16];
      angle_word[63:48] = angle_word[63:48] + angle_word[47:32];
      angle_word[31:16] = angle_word[31:16] + angle_word[15:0];
      gain_word[47:32] = gain_word[47:32] + gain_word[31:16];

      state[3 * path] = delay_word;
      state[3 * path + 1] = angle_word;
      state[3 * path + 2] = gain_word;
      return out;
    endfunction

    // One whole frame: arming, the count sampled at frame_start with the removed paths' slots
    // emptied, then tracking, projection and accumulation in path order. Without scan_first the
    // arming takes only the slots filled before, as when the scanner is still moving entries.
    function void build_frame(bit scan_first);
      broadcast_t path;
      cache_entry_t entry;
      bit [31:0] template_word;
      int n;

      if (scan_first)
        void'(scan());
      arm();

      // Set the late count before the scan, because the scanner reads the register from the write on.
      if (late_count >= 0) begin
        path_count = late_count;
        late_count = -1;
        void'(scan());
      end
      remove_paths();

      foreach (taps[e, t])
        taps[e][t] = '0;

      for (int p = 0; p < path_count; p++) begin
        path = track(p);
        broadcasts[p] = path;
        for (int e = 0; e < ELEMENTS; e++) begin
          entry = project(e, path);
          if (!entry.enable)
            continue;
          for (int k = 0; k < 32; k++) begin
            n = int'(entry.tap) + k;
            if (n > TAPS - 1)
              break;
            template_word = templates[e][32 * int'(entry.fraction) + k];
            taps[e][n] = add_tap(taps[e][n], entry, template_word);
          end
        end
      end
      for (int p = path_count; p < PATHS; p++)
        applied[p] = 0;

      frame_number++;
      built++;
    endfunction
  endclass

endpackage
