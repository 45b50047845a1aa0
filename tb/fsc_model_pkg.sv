`timescale 1ns/1ps

package fsc_model_pkg;

  // register offsets
  localparam bit [11:0] A_COMMIT      = 12'h000;
  localparam bit [11:0] A_STATUS      = 12'h004;
  localparam bit [11:0] A_IRQ_STATUS  = 12'h008;
  localparam bit [11:0] A_IRQ_ENABLE  = 12'h00C;
  localparam bit [11:0] A_CONFIG      = 12'h010;
  localparam bit [11:0] A_R00         = 12'h020;
  localparam bit [11:0] A_T0          = 12'h044;
  localparam bit [11:0] A_FX          = 12'h050;
  localparam bit [11:0] A_FY          = 12'h054;
  localparam bit [11:0] A_CX          = 12'h058;
  localparam bit [11:0] A_CY          = 12'h05C;
  localparam bit [11:0] A_VOXEL_SIZE  = 12'h060;
  localparam bit [11:0] A_MARGIN      = 12'h064;
  localparam bit [11:0] A_THRESHOLD   = 12'h068;
  localparam bit [11:0] A_LIST_ADDR   = 12'h06C;
  localparam bit [11:0] A_SCROLL      = 12'h070;
  localparam bit [11:0] A_EVICT_ADDR  = 12'h074;
  localparam bit [11:0] A_FILL_ADDR   = 12'h078;
  localparam bit [11:0] A_ORIGIN      = 12'h080;
  localparam bit [11:0] A_LIST_COUNT  = 12'h084;
  localparam bit [11:0] A_FRAME_COUNT = 12'h088;
  localparam bit [11:0] A_DROP_COUNT  = 12'h08C;
  localparam bit [11:0] A_PERF_CARVE  = 12'h090;
  localparam bit [11:0] A_PERF_DONE   = 12'h094;
  localparam bit [11:0] A_AXI_ERRORS  = 12'h098;

  // snapshot words, index = (offset - 0x020) / 4
  localparam int SNAP_WORDS  = 23;
  localparam int S_T0        = 9;
  localparam int S_FX        = 12;
  localparam int S_FY        = 13;
  localparam int S_CX        = 14;
  localparam int S_CY        = 15;
  localparam int S_VOXEL     = 16;
  localparam int S_MARGIN    = 17;
  localparam int S_THRESHOLD = 18;
  localparam int S_LIST      = 19;
  localparam int S_SCROLL    = 20;
  localparam int S_EVICT     = 21;
  localparam int S_FILL      = 22;

  typedef bit [31:0]  snap_t [SNAP_WORDS];
  typedef bit [15:0]  depth_t [4096];
  typedef bit [127:0] tile_t [64];

  localparam int EV_NONE = 0;
  localparam int EV_MISS = 1;
  localparam int EV_HIT  = 2;

  localparam int LIST_MAX = 1024;

  // register file
  typedef enum int { K_NONE, K_W, K_R, K_RW, K_W1C } reg_kind_t;

  function automatic reg_kind_t reg_kind(bit [11:0] addr);
    if (addr == A_COMMIT) return K_W;
    if (addr == A_STATUS || addr == A_CONFIG) return K_R;
    if (addr == A_IRQ_STATUS) return K_W1C;
    if (addr == A_IRQ_ENABLE) return K_RW;
    if (addr >= A_R00 && addr <= A_FILL_ADDR) return K_RW;
    if (addr >= A_ORIGIN && addr <= A_AXI_ERRORS) return K_R;
    return K_NONE;
  endfunction

  function automatic bit [31:0] reg_mask(bit [11:0] addr);
    if (addr >= A_R00 && addr < A_T0) return 32'h0000_FFFF;
    if (addr >= A_T0 && addr < A_FX) return 32'h00FF_FFFF;
    if (addr >= A_FX && addr <= A_CY) return 32'h0000_FFFF;
    case (addr)
      A_IRQ_STATUS, A_IRQ_ENABLE: return 32'h0000_000F;
      A_VOXEL_SIZE:  return 32'h0000_00FF;
      A_MARGIN:      return 32'h0000_FFFF;
      A_THRESHOLD:   return 32'h0000_0777;
      A_LIST_ADDR, A_EVICT_ADDR: return 32'hFFFF_FFF0;
      A_FILL_ADDR:   return 32'hFFFF_FF00;
      A_SCROLL:      return 32'h0000_000F;
      A_STATUS:      return 32'h0000_001F;
      A_ORIGIN:      return 32'h0000_3F3F;
      A_LIST_COUNT:  return 32'h0000_07FF;
      A_FRAME_COUNT, A_DROP_COUNT, A_PERF_CARVE, A_PERF_DONE, A_AXI_ERRORS:
        return 32'h0000_FFFF;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit [31:0] reg_reset(bit [11:0] addr);
    if (addr == A_THRESHOLD) return 32'h0000_0432;
    return 32'h0;
  endfunction

  function automatic int snap_index(bit [11:0] addr);
    return (int'(addr) - int'(A_R00)) >> 2;
  endfunction

  function automatic bit [11:0] snap_addr(int index);
    return A_R00 + 12'(4 * index);
  endfunction

  function automatic void snap_clear(ref snap_t s);
    for (int i = 0; i < SNAP_WORDS; i++) s[i] = reg_reset(snap_addr(i));
  endfunction

  function automatic bit [15:0] voxel_index(int xw, int yw, int z);
    return {6'(xw), 6'(yw), 4'(z)};
  endfunction

  // reciprocal table and projection
  function automatic int unsigned recip(int k);
    longint unsigned numerator = 64'd1 << 31;
    return int'(numerator / longint'(32768 + 256 * k + 128));
  endfunction

  class fsc_frame_cfg;
    int m [3][4];
    longint c [3][4];
    bit pairing;
    int margin;
    int ts, tc, td;
    int origin_x, origin_y;
    longint edge_offset;

    function void setup(snap_t s, int ox, int oy);
      longint a [3][3];
      longint size;
      longint fx, fy, cx, cy;
      size = longint'(s[S_VOXEL][7:0]);
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          a[i][j] = longint'($signed(s[3 * i + j][15:0])) * size;
          c[i][j] = a[i][j] >>> 6;
        end
        c[i][3] = ((a[i][0] + a[i][1] + a[i][2]) >>> 7)
                  + 256 * longint'($signed(s[S_T0 + i][23:0]));
      end
      fx = longint'(s[S_FX][15:0]);
      fy = longint'(s[S_FY][15:0]);
      cx = longint'(s[S_CX][15:0]);
      cy = longint'(s[S_CY][15:0]);
      for (int j = 0; j < 4; j++) begin
        m[2][j] = int'(c[2][j]);
        m[0][j] = int'((fx * c[0][j] + cx * c[2][j]) >>> 6);
        m[1][j] = int'((fy * c[1][j] + cy * c[2][j]) >>> 6);
      end
      pairing  = labs(c[1][1]) > labs(c[1][0]);
      margin   = int'(s[S_MARGIN][15:0]);
      ts       = int'(s[S_THRESHOLD][2:0]);
      tc       = int'(s[S_THRESHOLD][6:4]);
      td       = int'(s[S_THRESHOLD][10:8]);
      origin_x = ox;
      origin_y = oy;
    endfunction

    static function longint labs(longint value);
      return value < 0 ? -value : value;
    endfunction

    // returns 1 when the voxel projects onto pixel (u, v); edge_offset is then the distance
    // of U y from the nearest multiple of 2^(16 + e), negative below it
    function bit project(int xw, int yw, int z, output int u, output int v, output int w);
      int su, sv, sw;
      int e;
      longint wn, t, q, y, pitch;
      su = m[0][0] * xw + m[0][1] * yw + m[0][2] * z + m[0][3];
      sv = m[1][0] * xw + m[1][1] * yw + m[1][2] * z + m[1][3];
      sw = m[2][0] * xw + m[2][1] * yw + m[2][2] * z + m[2][3];
      w = sw;
      u = 0;
      v = 0;
      edge_offset = 64'sd1 <<< 40;
      if (sw < 16384 || sw >= 4194304 || su < 0 || sv < 0) return 0;
      if (su >= 64 * sw || sv >= 64 * sw) return 0;
      e = 21;
      while (sw[e] == 1'b0) e--;
      wn = (2 * longint'(sw)) >> (e - 14);
      t  = longint'(recip(int'((wn >> 8) & 127)));
      q  = ((64'sd1 <<< 32) - wn * t) >> 15;
      y  = (t * q) >> 16;
      u  = int'((longint'(su) * y) >> (16 + e));
      v  = int'((longint'(sv) * y) >> (16 + e));
      if (u > 63 || v > 63) return 0;
      pitch = 64'sd1 <<< (16 + e);
      edge_offset = (longint'(su) * y) & (pitch - 1);
      if (edge_offset >= pitch / 2) edge_offset -= pitch;
      return 1;
    endfunction

    function int event_of(bit in_view, int w, int d);
      longint dd, gg;
      if (!in_view || d == 0) return EV_NONE;
      dd = 256 * longint'(d);
      gg = 256 * longint'(margin);
      if (longint'(w) < dd - gg) return EV_MISS;
      if (longint'(w) <= dd + gg) return EV_HIT;
      return EV_NONE;
    endfunction
  endclass

  // voxel rule, with rose set when the dynamic flag goes from 0 to 1
  function automatic bit [7:0] voxel_rule(bit [7:0] state, int ev, int ts, int tc, int td,
                                          output bit rose);
    int h, m;
    bit occupied, dynamic;
    h = int'(state[2:0]);
    m = int'(state[5:3]);
    occupied = state[6];
    dynamic = state[7];
    rose = 0;
    if (ev == EV_HIT) begin
      h = (h < 7) ? h + 1 : 7;
      m = 0;
      dynamic = 0;
      if (!occupied && h >= ts) occupied = 1;
    end else if (ev == EV_MISS) begin
      m = (m < 7) ? m + 1 : 7;
      if (!occupied) begin
        h = (h > 0) ? h - 1 : 0;
      end else if (m >= tc) begin
        occupied = 0;
        if (h < td) begin
          rose = !dynamic;
          dynamic = 1;
        end
        h = 0;
        m = 0;
      end
    end
    return {dynamic, occupied, 3'(m), 3'(h)};
  endfunction

  // window model
  class fsc_model;
    bit [7:0] vox [65536];
    int origin_x, origin_y;
    fsc_frame_cfg cfg;
    snap_t applied;
    bit has_applied;
    snap_t pending;
    bit has_pending;

    int stat_outside, stat_miss, stat_hit, stat_occupied, stat_rose;
    int total_miss, total_hit, total_rose;

    function new();
      cfg = new();
      total_miss = 0;
      total_hit = 0;
      total_rose = 0;
      reset();
    endfunction

    // rst_n clears the banks, the origin and the configuration
    function void reset();
      for (int i = 0; i < 65536; i++) vox[i] = 8'h00;
      origin_x = 0;
      origin_y = 0;
      snap_clear(applied);
      has_applied = 0;
      has_pending = 0;
    endfunction

    function void commit(snap_t s);
      pending = s;
      has_pending = 1;
    endfunction

    function bit [127:0] column(int p, int y);
      bit [127:0] word;
      for (int z = 0; z < 16; z++) word[8 * z +: 8] = vox[(p * 64 + y) * 16 + z];
      return word;
    endfunction

    function void set_column(int p, int y, bit [127:0] word);
      for (int z = 0; z < 16; z++) vox[(p * 64 + y) * 16 + z] = word[8 * z +: 8];
    endfunction

    function bit [127:0] window_column(int xw, int yw);
      return column((xw + origin_x) & 63, (yw + origin_y) & 63);
    endfunction

    function bit pending_scroll();
      return has_pending && pending[S_SCROLL][0];
    endfunction

    // the pending snapshot, scroll first
    function void apply(input tile_t fill, output tile_t evicted, output bit scrolled);
      scrolled = 0;
      foreach (evicted[i]) evicted[i] = '0;
      if (!has_pending) return;
      if (pending[S_SCROLL][0]) begin
        scroll(pending[S_SCROLL][1], pending[S_SCROLL][2], pending[S_SCROLL][3], fill, evicted);
        scrolled = 1;
      end
      applied = pending;
      has_applied = 1;
      has_pending = 0;
    endfunction

    function void leaving(bit axis, bit minus, output tile_t words);
      int plane;
      if (axis == 1'b0) begin
        plane = minus ? (origin_x - 1) & 63 : origin_x;
        for (int i = 0; i < 64; i++) words[i] = column(plane, (i + origin_y) & 63);
      end else begin
        plane = minus ? (origin_y - 1) & 63 : origin_y;
        for (int i = 0; i < 64; i++) words[i] = column((i + origin_x) & 63, plane);
      end
    endfunction

    function void scroll(bit axis, bit minus, bit zero_fill, input tile_t fill,
                         output tile_t evicted);
      int plane;
      if (axis == 1'b0) begin
        plane = minus ? (origin_x - 1) & 63 : origin_x;
        for (int i = 0; i < 64; i++) begin
          evicted[i] = column(plane, (i + origin_y) & 63);
          set_column(plane, (i + origin_y) & 63, zero_fill ? 128'h0 : fill[i]);
        end
        origin_x = minus ? (origin_x - 1) & 63 : (origin_x + 1) & 63;
      end else begin
        plane = minus ? (origin_y - 1) & 63 : origin_y;
        for (int i = 0; i < 64; i++) begin
          evicted[i] = column((i + origin_x) & 63, plane);
          set_column((i + origin_x) & 63, plane, zero_fill ? 128'h0 : fill[i]);
        end
        origin_y = minus ? (origin_y - 1) & 63 : (origin_y + 1) & 63;
      end
    endfunction

    // one carved frame, listing the voxels of a column in ascending z
    function void carve(input depth_t depth, ref bit [15:0] list [$]);
      int u, v, w, ev, xw, yw, p, y, z;
      bit in_view, rose;
      bit [7:0] next;
      list.delete();
      cfg.setup(applied, origin_x, origin_y);
      stat_outside = 0;
      stat_miss = 0;
      stat_hit = 0;
      stat_rose = 0;
      stat_occupied = 0;
      for (int i = 0; i < 65536; i++) begin
        p = i / 1024;
        y = (i / 16) % 64;
        z = i % 16;
        xw = (p - origin_x) & 63;
        yw = (y - origin_y) & 63;
        in_view = cfg.project(xw, yw, z, u, v, w);
        ev = cfg.event_of(in_view, w, in_view ? int'(depth[64 * v + u]) : 0);
        if (!in_view) stat_outside++;
        if (ev == EV_MISS) stat_miss++;
        if (ev == EV_HIT) stat_hit++;
        next = voxel_rule(vox[i], ev, cfg.ts, cfg.tc, cfg.td, rose);
        vox[i] = next;
        if (next[6]) stat_occupied++;
        if (rose) begin
          stat_rose++;
          list.push_back(voxel_index(xw, yw, z));
        end
      end
      total_miss += stat_miss;
      total_hit += stat_hit;
      total_rose += stat_rose;
    endfunction

    function int count_occupied();
      int n = 0;
      for (int i = 0; i < 65536; i++) if (vox[i][6]) n++;
      return n;
    endfunction
  endclass

  // framing of the ingress
  localparam int IN_DISCARD = 0;
  localparam int IN_TAKEN   = 1;
  localparam int IN_CARVED  = 2;

  class fsc_ingress_model;
    bit open;
    int count;
    depth_t frame;

    function new();
      reset();
    endfunction

    function void reset();
      open = 0;
      count = 0;
    endfunction

    // drops counts the frames that this beat drops
    function int beat(bit [63:0] data, bit user, bit last, output int drops);
      drops = 0;
      if (user) begin
        if (open) drops++;
        open = 1;
        count = 0;
      end
      if (!open) return IN_DISCARD;
      for (int k = 0; k < 4; k++) frame[4 * count + k] = data[16 * k +: 16];
      if (last) begin
        open = 0;
        if (count == 1023) return IN_CARVED;
        drops++;
        return IN_TAKEN;
      end
      if (count == 1023) begin
        open = 0;
        drops++;
        return IN_TAKEN;
      end
      count++;
      return IN_TAKEN;
    endfunction
  endclass

endpackage
