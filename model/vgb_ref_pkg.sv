// ============================================================================
// vgb_ref_pkg.sv : reference model of the voxel-grid binner
// ============================================================================

package vgb_ref_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int GRID_COLS   = 640;
  localparam int GRID_ROWS   = 360;
  localparam int TILE_COLS   = 40;
  localparam int TILE_ROWS   = 23;
  localparam int PARTS       = 8;
  localparam int STRIPE_COLS = 80;
  localparam int STRIPE_TILES = 5;
  localparam int SLOTS       = 16;
  localparam int TILE_BEATS  = 32;

  localparam longint TIME_MASK = 64'h3_FFFF_FFFF;
  localparam longint TIME_HALF = 64'h2_0000_0000;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int REG_ID            = 'h000;
  localparam int REG_CTRL          = 'h004;
  localparam int REG_STATUS        = 'h008;
  localparam int REG_CROP_X        = 'h010;
  localparam int REG_CROP_Y        = 'h014;
  localparam int REG_SCALE         = 'h018;
  localparam int REG_WINDOW_US     = 'h01C;
  localparam int REG_ACTIVE_WINDOW = 'h020;
  localparam int REG_EVENTS        = 'h040;
  localparam int REG_TIME_WORDS    = 'h044;
  localparam int REG_OTHER_WORDS   = 'h048;
  localparam int REG_NO_TIME       = 'h04C;
  localparam int REG_OFF_GRID      = 'h050;
  localparam int REG_DROPPED       = 'h054;
  localparam int REG_WINDOWS       = 'h058;
  localparam int REG_TILES         = 'h05C;

  localparam logic [31:0] ID_VALUE = 32'h5647_4201;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;

  // counter indices, in register order from EVENTS
  localparam int CNT_EVENTS      = 0;
  localparam int CNT_TIME_WORDS  = 1;
  localparam int CNT_OTHER_WORDS = 2;
  localparam int CNT_NO_TIME     = 3;
  localparam int CNT_OFF_GRID    = 4;
  localparam int CNT_DROPPED     = 5;
  localparam int CNT_WINDOWS     = 6;
  localparam int CNT_TILES       = 7;
  localparam int COUNTERS        = 8;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  typedef struct {
    int     crop_x;
    int     crop_y;
    int     scale;
    int     window_us;
    longint ratio;
  } cfg_t;

  function automatic longint bin_ratio(int window_us);
    return (longint'(48) << 20) / window_us;
  endfunction

  function automatic int clamp_window(logic [31:0] value);
    if (value < 100)
      return 100;
    if (value > 10000)
      return 10000;
    return int'(value);
  endfunction

  function automatic cfg_t reset_cfg();
    cfg_t cfg;
    cfg.crop_x    = 0;
    cfg.crop_y    = 0;
    cfg.scale     = 128;
    cfg.window_us = 1000;
    cfg.ratio     = bin_ratio(1000);
    return cfg;
  endfunction

  // ==========================================================================
  // Event words
  // ==========================================================================

  function automatic logic [31:0] event_word(bit positive, int time_low, int x, int y);
    logic [31:0] word;
    word[31:28] = positive ? 4'h1 : 4'h0;
    word[27:22] = 6'(time_low);
    word[21:11] = 11'(x);
    word[10:0]  = 11'(y);
    return word;
  endfunction

  function automatic logic [31:0] time_word(longint sensor_time);
    return {4'h8, 28'(sensor_time >> 6)};
  endfunction

  localparam logic [31:0] PAD_WORD = 32'hF000_0000;

  // ==========================================================================
  // Arithmetic of the spec
  // ==========================================================================

  function automatic longint time_diff(longint later, longint earlier);
    return (later - earlier) & TIME_MASK;
  endfunction

  function automatic bit time_passed(longint t, longint window_end);
    return time_diff(t, window_end) < TIME_HALF;
  endfunction

  function automatic int sat_add(int value, int delta);
    int sum;
    sum = value + delta;
    if (sum > 127)
      return 127;
    if (sum < -128)
      return -128;
    return sum;
  endfunction

  typedef struct {
    bit on_grid;
    int cx;
    int cy;
    int fx;
    int fy;
  } grid_pos_t;

  function automatic grid_pos_t crop_scale(int x, int y, cfg_t cfg);
    grid_pos_t pos;
    longint px;
    longint py;
    px = ((longint'(x) - cfg.crop_x) * cfg.scale) >>> 4;
    py = ((longint'(y) - cfg.crop_y) * cfg.scale) >>> 4;
    pos.cx = int'(px >>> 4);
    pos.cy = int'(py >>> 4);
    pos.fx = int'(px & 15);
    pos.fy = int'(py & 15);
    pos.on_grid = (x >= cfg.crop_x) && (y >= cfg.crop_y) && (pos.cx <= 639) && (pos.cy <= 359);
    return pos;
  endfunction

  function automatic int split_high(int weight, int fraction);
    return (weight * fraction + 8) >> 4;
  endfunction

  // weight[k][i][j] goes to bin tb + k, column cx + i, row cy + j
  typedef int weights_t [2][2][2];

  function automatic weights_t footprint_weights(int ft, int fx, int fy);
    weights_t weight;
    int t_part [2];
    int a_part [2];
    t_part[1] = split_high(8, ft);
    t_part[0] = 8 - t_part[1];
    for (int k = 0; k < 2; k++) begin
      a_part[1] = split_high(t_part[k], fx);
      a_part[0] = t_part[k] - a_part[1];
      for (int i = 0; i < 2; i++) begin
        weight[k][i][1] = split_high(a_part[i], fy);
        weight[k][i][0] = a_part[i] - weight[k][i][1];
      end
    end
    return weight;
  endfunction

  function automatic int tile_key(int tx, int ty);
    return ty * 64 + tx;
  endfunction

  // ==========================================================================
  // Tiles and windows
  // ==========================================================================

  class vgb_tile;
    int  tx;
    int  ty;
    int  value [16][16][4];
    bit  received;

    function new(int tile_x, int tile_y);
      tx = tile_x;
      ty = tile_y;
      received = 0;
      foreach (value[r, c, b])
        value[r][c][b] = 0;
    endfunction

    function logic [255:0] beat(int k);
      logic [255:0] data;
      int row;
      int col;
      row = k >> 1;
      data = '0;
      for (int i = 0; i < 8; i++) begin
        col = 8 * (k & 1) + i;
        for (int b = 0; b < 4; b++)
          data[32 * i + 8 * b +: 8] = 8'(value[row][col][b]);
      end
      return data;
    endfunction
  endclass

  class vgb_window;
    int      number;
    bit      bound;
    vgb_tile tiles [int];
    int      slots_used [PARTS];
    int      last_key [PARTS];
    int      expected;
    int      received;

    function new(int window_number, bit bound_mode);
      number = window_number;
      bound = bound_mode;
      expected = 0;
      received = 0;
      for (int p = 0; p < PARTS; p++) begin
        slots_used[p] = 0;
        last_key[p] = -1;
      end
    endfunction
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class vgb_model;

    // register side
    cfg_t   staged;
    cfg_t   committed;
    bit     commit_pending;
    bit     spill;

    // core side
    cfg_t   active;
    bit     time_valid;
    longint time_high;
    longint window_start;
    longint window_end;
    int     window_number;
    bit     first_start;
    vgb_window current;
    vgb_window closed [$];
    longint counter [COUNTERS];

    // bench controls
    bit     bound_mode;
    int     held_window;
    bit [PARTS-1:0] held_parts;
    int     errors;
    int     last_tile_window;
    int     last_end_window;
    longint bound_drop_limit;
    string  last_error;

    function new();
      errors = 0;
      bound_mode = 0;
      csr_reset();
      active = committed;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      time_valid = 0;
      time_high = 0;
      window_start = 0;
      window_end = 0;
      window_number = 0;
      first_start = 1;
      last_tile_window = -1;
      last_end_window = -1;
      bound_drop_limit = 0;
      held_window = -1;
      held_parts = '0;
      current = null;
      closed.delete();
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
    endfunction

    function void csr_reset();
      staged = reset_cfg();
      committed = reset_cfg();
      commit_pending = 0;
      spill = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    function int csr_write(int addr, logic [31:0] data, logic [3:0] strb);
      int offset;
      offset = addr & 'hFFC;
      if (strb != 4'hF)
        return RESP_SLVERR;
      case (offset)
        REG_CTRL: begin
          spill = data[0];
          if (data[8]) begin
            committed = staged;
            committed.ratio = bin_ratio(staged.window_us);
            commit_pending = 1;
          end
        end
        REG_CROP_X:    staged.crop_x = int'(data[10:0]);
        REG_CROP_Y:    staged.crop_y = int'(data[10:0]);
        REG_SCALE:     staged.scale = int'(data[8:0]);
        REG_WINDOW_US: staged.window_us = clamp_window(data);
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // expected read value; care is cleared for bits the spec leaves open
    function logic [31:0] csr_expect(int addr, output logic [31:0] care);
      int offset;
      offset = addr & 'hFFC;
      care = 32'hFFFF_FFFF;
      case (offset)
        REG_ID:            return ID_VALUE;
        REG_CTRL: begin
          care = 32'h0000_0001;
          return {31'b0, spill};
        end
        REG_STATUS: begin
          care = 32'h0000_0003;
          return {30'b0, time_valid, commit_pending};
        end
        REG_CROP_X:        return staged.crop_x;
        REG_CROP_Y:        return staged.crop_y;
        REG_SCALE:         return staged.scale;
        REG_WINDOW_US:     return staged.window_us;
        REG_ACTIVE_WINDOW: return active.window_us;
        REG_EVENTS:        return 32'(counter[CNT_EVENTS]);
        REG_TIME_WORDS:    return 32'(counter[CNT_TIME_WORDS]);
        REG_OTHER_WORDS:   return 32'(counter[CNT_OTHER_WORDS]);
        REG_NO_TIME:       return 32'(counter[CNT_NO_TIME]);
        REG_OFF_GRID:      return 32'(counter[CNT_OFF_GRID]);
        REG_DROPPED:       return 32'(counter[CNT_DROPPED]);
        REG_WINDOWS:       return 32'(counter[CNT_WINDOWS]);
        REG_TILES:         return 32'(counter[CNT_TILES]);
        default:           return 32'h0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Window timer
    // ------------------------------------------------------------------------

    // Takes the committed set at a window start when a commit is pending, and
    // always at the first start after a core reset.
    function void start_window(longint start);
      if (first_start || commit_pending) begin
        active = committed;
        active.ratio = bin_ratio(committed.window_us);
        commit_pending = 0;
        first_start = 0;
      end
      window_start = start & TIME_MASK;
      window_end = (start + active.window_us) & TIME_MASK;
      current = new(window_number, bound_mode);
    endfunction

    function void close_window(longint t);
      longint past_end;
      longint old_end;
      current.expected = current.tiles.num();
      closed.push_back(current);
      counter[CNT_WINDOWS]++;
      window_number++;
      old_end = window_end;
      past_end = time_diff(t, old_end);
      // next start depends on the length the new window will use
      if (commit_pending)
        start_window((past_end < committed.window_us) ? old_end : t);
      else
        start_window((past_end < active.window_us) ? old_end : t);
    endfunction

    // Number of window closes that a beat would cause, without changing state.
    function int closes_in_beat(logic [63:0] data);
      bit     valid;
      longint high;
      longint wend;
      int     wlen;
      bit     pending;
      int     closes;
      logic [31:0] word;
      longint t;
      bit     timed;
      valid = time_valid;
      high = time_high;
      wend = window_end;
      wlen = active.window_us;
      pending = commit_pending || first_start;
      closes = 0;
      for (int lane = 0; lane < 2; lane++) begin
        word = data[32 * lane +: 32];
        timed = 0;
        if (word[31:28] == 4'h8) begin
          t = longint'(word[27:0]) << 6;
          high = word[27:0];
          if (!valid) begin
            valid = 1;
            if (pending)
              wlen = committed.window_us;
            pending = 0;
            wend = (t + wlen) & TIME_MASK;
          end else
            timed = 1;
        end else if (word[31:28] <= 4'h1 && valid) begin
          t = (high << 6) | longint'(word[27:22]);
          timed = 1;
        end
        if (timed && time_passed(t, wend)) begin
          closes++;
          if (pending)
            wlen = committed.window_us;
          pending = 0;
          wend = ((time_diff(t, wend) < wlen) ? wend + wlen : t + wlen) & TIME_MASK;
        end
      end
      return closes;
    endfunction

    // ------------------------------------------------------------------------
    // Footprint
    // ------------------------------------------------------------------------

    static function bit contains(ref int keys [$], input int key);
      foreach (keys[i])
        if (keys[i] == key)
          return 1;
      return 0;
    endfunction

    // tiles touched by an on-grid event, as tile keys
    function void event_tiles(int cx, int cy, ref int keys [$]);
      int key;
      keys.delete();
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++)
          if (cx + i < GRID_COLS && cy + j < GRID_ROWS) begin
            key = tile_key((cx + i) >> 4, (cy + j) >> 4);
            if (!contains(keys, key))
              keys.push_back(key);
          end
    endfunction

    function void splat(bit positive, grid_pos_t pos, int tb, int ft);
      weights_t weight;
      int       col;
      int       row;
      int       tx;
      int       ty;
      int       key;
      int       part;
      bit       dropped [PARTS];
      bit       touched [PARTS];
      vgb_tile  tile;
      weight = footprint_weights(ft, pos.fx, pos.fy);
      for (int p = 0; p < PARTS; p++) begin
        dropped[p] = 0;
        touched[p] = 0;
      end
      for (int j = 0; j < 2; j++)
        for (int i = 0; i < 2; i++) begin
          col = pos.cx + i;
          row = pos.cy + j;
          if (col >= GRID_COLS || row >= GRID_ROWS)
            continue;
          tx = col >> 4;
          ty = row >> 4;
          key = tile_key(tx, ty);
          part = tx / STRIPE_TILES;
          touched[part] = 1;
          if (!current.tiles.exists(key)) begin
            // two older windows still hold slots in this stripe
            if (current.number == held_window && held_parts[part]) begin
              dropped[part] = 1;
              continue;
            end
            if (!current.bound && current.slots_used[part] >= (spill ? SLOTS : SLOTS / 2)) begin
              dropped[part] = 1;
              continue;
            end
            current.tiles[key] = new(tx, ty);
            current.slots_used[part]++;
          end
          tile = current.tiles[key];
          for (int k = 0; k < 2; k++)
            tile.value[row & 15][col & 15][tb + k] =
              sat_add(tile.value[row & 15][col & 15][tb + k], positive ? weight[k][i][j] : -weight[k][i][j]);
        end
      for (int p = 0; p < PARTS; p++)
        if (dropped[p])
          counter[CNT_DROPPED]++;
      if (current.bound)
        foreach (touched[p])
          if (touched[p])
            bound_drop_limit++;
    endfunction

    // ------------------------------------------------------------------------
    // Accepted words
    // ------------------------------------------------------------------------

    function void accept_word(logic [31:0] word);
      longint    t;
      longint    trel;
      int        position;
      grid_pos_t pos;
      case (word[31:28])
        4'h8: begin
          counter[CNT_TIME_WORDS]++;
          time_high = word[27:0];
          t = longint'(word[27:0]) << 6;
          if (!time_valid) begin
            time_valid = 1;
            start_window(t);
          end else if (time_passed(t, window_end))
            close_window(t);
        end
        4'h0, 4'h1: begin
          counter[CNT_EVENTS]++;
          if (!time_valid) begin
            counter[CNT_NO_TIME]++;
            return;
          end
          t = (time_high << 6) | longint'(word[27:22]);
          if (time_passed(t, window_end))
            close_window(t);
          pos = crop_scale(int'(word[21:11]), int'(word[10:0]), active);
          if (!pos.on_grid) begin
            counter[CNT_OFF_GRID]++;
            return;
          end
          trel = time_diff(t, window_start);
          if (trel >= TIME_HALF)
            trel = 0;
          position = int'((trel * active.ratio) >> 20);
          if (position > 47) begin
            errors++;
            last_error = $sformatf("model: time-bin position %0d out of range", position);
            position = 47;
          end
          splat(word[28], pos, position >> 4, position & 15);
        end
        default:
          counter[CNT_OTHER_WORDS]++;
      endcase
    endfunction

    function void accept_beat(logic [63:0] data);
      accept_word(data[31:0]);
      accept_word(data[63:32]);
    endfunction

    // ------------------------------------------------------------------------
    // Output side
    // ------------------------------------------------------------------------

    function int outstanding_tiles();
      int count;
      count = 0;
      foreach (closed[i])
        if (!closed[i].bound)
          count += closed[i].expected - closed[i].received;
      return count;
    endfunction

    // every closed window still owes its end mark
    function int outstanding_ends();
      return closed.size();
    endfunction

    // Compares one received tile. Returns an empty string when it matches.
    function string check_tile(logic [23:0] user, logic [255:0] data [TILE_BEATS]);
      int        tx;
      int        ty;
      int        key;
      int        part;
      int        sent;
      int        model_value;
      vgb_window window;
      vgb_tile   tile;
      logic [255:0] expect_beat;
      tx = int'(user[5:0]);
      ty = int'(user[10:6]);
      if (user[15:11] != 0 || tx >= TILE_COLS || ty >= TILE_ROWS)
        return $sformatf("bad tile position in tuser 0x%06h", user);
      key = tile_key(tx, ty);
      part = tx / STRIPE_TILES;

      // only the oldest window without its end mark may send tiles
      if (closed.size() == 0)
        return $sformatf("tile (%0d,%0d) of window %0d (mod 256) while no window is closed", tx, ty, user[23:16]);
      window = closed[0];
      if (window.number % 256 != int'(user[23:16]))
        return $sformatf("tile (%0d,%0d) of window %0d (mod 256) before the end mark of window %0d",
                         tx, ty, user[23:16], window.number);

      if (!window.tiles.exists(key))
        return $sformatf("tile (%0d,%0d) sent for window %0d, which never touched it", tx, ty, window.number);
      tile = window.tiles[key];
      if (tile.received)
        return $sformatf("tile (%0d,%0d) of window %0d sent twice", tx, ty, window.number);
      if (key <= window.last_key[part])
        return $sformatf("tile (%0d,%0d) of window %0d out of raster order in stripe %0d", tx, ty, window.number, part);
      tile.received = 1;
      last_tile_window = window.number;
      window.last_key[part] = key;
      window.received++;

      for (int k = 0; k < TILE_BEATS; k++) begin
        expect_beat = tile.beat(k);
        if (!window.bound) begin
          if (data[k] !== expect_beat)
            return $sformatf("tile (%0d,%0d) window %0d beat %0d: got %h expected %h",
                             tx, ty, window.number, k, data[k], expect_beat);
        end else
          for (int c = 0; c < 32; c++) begin
            sent = int'($signed(data[k][8 * c +: 8]));
            model_value = int'($signed(expect_beat[8 * c +: 8]));
            if ((model_value >= 0 && (sent < 0 || sent > model_value)) ||
                (model_value < 0 && (sent > 0 || sent < model_value)))
              return $sformatf("tile (%0d,%0d) window %0d beat %0d bin %0d: got %0d beyond the model's %0d",
                               tx, ty, window.number, k, c, sent, model_value);
          end
      end
      return "";
    endfunction

    // Compares one end mark. A bound window may have sent fewer tiles.
    function string check_end(logic [23:0] user);
      vgb_window window;
      if (user[14:0] != 0)
        return $sformatf("end mark with tuser 0x%06h", user);
      if (closed.size() == 0)
        return $sformatf("end mark of window %0d (mod 256) while no window is closed", user[23:16]);
      window = closed[0];
      if (window.number % 256 != int'(user[23:16]))
        return $sformatf("end mark of window %0d (mod 256) where window %0d ends next", user[23:16], window.number);
      if (!window.bound && window.received != window.expected)
        return $sformatf("end mark of window %0d after %0d of its %0d tiles", window.number, window.received,
                         window.expected);
      void'(closed.pop_front());
      last_end_window = window.number;
      return "";
    endfunction

  endclass

endpackage
