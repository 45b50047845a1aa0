`timescale 1ns/1ps

package fsc_bench_pkg;

  import fsc_model_pkg::*;

  typedef struct {
    int          id;
    bit [31:0]   addr;
    bit [127:0]  data;
    bit [1:0]    resp;
    longint      cycle;
  } axi_write_t;

  typedef struct {
    int          id;
    bit [31:0]   addr;
    int          len;
    longint      cycle;
  } axi_read_t;

  typedef struct {
    bit [63:0]   data;
    bit          user;
    bit          last;
    int          gap;
  } depth_beat_t;

  typedef struct {
    bit          write;
    bit [11:0]   addr;
    bit [31:0]   wdata;
    bit [2:0]    size;
  } ahb_op_t;

  typedef struct {
    bit [31:0]   rdata;
    bit          error;
    bit          error_first;
    int          waits;
    bit          aborted;
  } ahb_result_t;

  localparam real PI = 3.14159265358979;

  // resets change this long after the rising edge
  localparam realtime RESET_DELAY = 0.05;

  function automatic int round_real(real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  class fsc_frame_rec;
    depth_t  depth;
    longint  last_cycle;
    realtime last_time;

    function bit [63:0] beat(int n);
      bit [63:0] data;
      for (int k = 0; k < 4; k++) data[16 * k +: 16] = depth[4 * n + k];
      return data;
    endfunction

    // some pixels without a measurement
    function void random_fill(int near_mm, int far_mm, int zero_pct);
      for (int pixel = 0; pixel < 4096; pixel++)
        depth[pixel] = ($urandom_range(99) < zero_pct) ? 16'd0 : 16'($urandom_range(far_mm, near_mm));
    endfunction

    function void flat_fill(int depth_mm);
      for (int pixel = 0; pixel < 4096; pixel++) depth[pixel] = 16'(depth_mm);
    endfunction
  endclass

  class fsc_scroll_rec;
    snap_t   snap;
    tile_t   evicted;
  endclass

  // list and tile checks against the model
  class fsc_checker;
    int        errors;
    int        lists, entries, tiles;

    function new();
      errors = 0;
      lists = 0;
      entries = 0;
      tiles = 0;
    endfunction

    function void fail(string msg);
      $display("ERROR: %s at %0.3f ns", msg, $realtime);
      errors++;
    endfunction

    function void check_scrolls(fsc_scroll_rec scrolls [$], axi_write_t writes [$], axi_read_t reads [$],
                                string what);
      bit [31:0] evict, fill, addr;
      bit seen [64];
      int index, count, beats;
      foreach (scrolls[k]) begin
        evict = scrolls[k].snap[S_EVICT] & 32'hFFFF_FFF0;
        fill = scrolls[k].snap[S_FILL] & 32'hFFFF_FFF0;
        foreach (seen[i]) seen[i] = 0;
        count = 0;
        for (int i = writes.size() - 1; i >= 0; i--) begin
          if (writes[i].addr >= evict && writes[i].addr < evict + 32'd1024) begin
            index = int'((writes[i].addr - evict) / 16);
            if (seen[index]) fail($sformatf("%s: tile word %0d evicted twice", what, index));
            seen[index] = 1;
            count++;
            if (writes[i].data !== scrolls[k].evicted[index])
              fail($sformatf("%s: evicted word %0d is %h, model %h", what, index, writes[i].data,
                             scrolls[k].evicted[index]));
            writes.delete(i);
          end
        end
        if (count != 64) fail($sformatf("%s: %0d of 64 tile words evicted to 0x%08h", what, count, evict));
        tiles++;
        if (!scrolls[k].snap[S_SCROLL][3]) begin
          for (int b = 0; b < 4; b++) begin
            addr = fill + 32'(256 * b);
            beats = 0;
            // pieces of a burst split at a 4 KB line
            while (beats < 16) begin
              index = -1;
              foreach (reads[i]) if (index < 0 && reads[i].addr == addr) index = i;
              if (index < 0) break;
              beats += reads[index].len + 1;
              addr += 32'(16 * (reads[index].len + 1));
              reads.delete(index);
              if (addr[11:0] != 0) break;
            end
            if (beats == 0) fail($sformatf("%s: fill burst %0d at 0x%08h not read", what, b, fill + 32'(256 * b)));
            else if (beats != 16)
              fail($sformatf("%s: fill burst %0d at 0x%08h read as %0d beats", what, b, fill + 32'(256 * b), beats));
          end
        end
      end
      if (writes.size() != 0) fail($sformatf("%s: %0d eviction writes outside the expected tiles (first at 0x%08h)",
                                             what, writes.size(), writes[0].addr));
      if (reads.size() != 0) fail($sformatf("%s: %0d unexpected fill reads (first at 0x%08h)", what,
                                            reads.size(), reads[0].addr));
    endfunction

    // list beats of one frame against the model's set
    function void check_list(bit [31:0] base, bit [15:0] expected [$], axi_write_t writes [$], string what);
      bit expect_set [bit [15:0]];
      bit listed_set [bit [15:0]];
      int last_z [bit [11:0]];
      bit [127:0] beats [int];
      bit [15:0] index;
      int n, beat_count, position;
      foreach (expected[i]) expect_set[expected[i]] = 1;
      n = expected.size() > LIST_MAX ? LIST_MAX : expected.size();
      beat_count = (n + 7) / 8;
      foreach (writes[i]) begin
        if (writes[i].addr < base || writes[i].addr >= base + 32'(16 * beat_count)) begin
          fail($sformatf("%s: list write at 0x%08h outside the %0d beats at 0x%08h", what,
                         writes[i].addr, beat_count, base));
        end else begin
          position = int'((writes[i].addr - base) / 16);
          if (beats.exists(position)) fail($sformatf("%s: list beat %0d written twice", what, position));
          beats[position] = writes[i].data;
        end
      end
      if (beats.num() != beat_count)
        fail($sformatf("%s: %0d list beats written, expected %0d for %0d dynamic voxels", what, beats.num(),
                       beat_count, expected.size()));
      for (int j = 0; j < beat_count; j++) begin
        if (!beats.exists(j)) continue;
        for (int k = 0; k < 8; k++) begin
          index = beats[j][16 * k +: 16];
          if (8 * j + k >= n) begin
            if (index != 16'hFFFF) fail($sformatf("%s: unused list entry %0d reads 0x%04h", what, 8 * j + k, index));
            continue;
          end
          if (!expect_set.exists(index)) begin
            fail($sformatf("%s: listed voxel x %0d y %0d z %0d is not dynamic in the model", what,
                           index[15:10], index[9:4], index[3:0]));
          end else if (listed_set.exists(index)) begin
            fail($sformatf("%s: voxel 0x%04h listed twice", what, index));
          end
          listed_set[index] = 1;
          if (last_z.exists(index[15:4]) && last_z[index[15:4]] >= int'(index[3:0]))
            fail($sformatf("%s: column x %0d y %0d listed out of z order", what, index[15:10], index[9:4]));
          last_z[index[15:4]] = int'(index[3:0]);
        end
      end
      if (listed_set.num() != n)
        fail($sformatf("%s: %0d distinct voxels listed, expected %0d", what, listed_set.num(), n));
      lists++;
      entries += listed_set.num();
    endfunction
  endclass

  // camera in window voxel units, angles in degrees
  class fsc_pose;
    real pos [3];
    real yaw, pitch, roll;
    real focal;
    real ppx, ppy;
    int  voxel_mm;
    real rot [3][3];

    function new();
      pos = '{32.0, 32.0, 8.0};
      yaw = 0.0;
      pitch = 0.0;
      roll = 0.0;
      focal = 40.0;
      ppx = 32.0;
      ppy = 32.0;
      voxel_mm = 40;
      build();
    endfunction

    function void set(real x, real y, real z, real yaw_deg, real pitch_deg, real roll_deg,
                      real focal_px, int size_mm);
      pos = '{x, y, z};
      yaw = yaw_deg;
      pitch = pitch_deg;
      roll = roll_deg;
      focal = focal_px;
      voxel_mm = size_mm;
      build();
    endfunction

    // rows of rot are right, down and forward in window axes
    function void build();
      real cy, sy, cp, sp, cr, sr;
      real fwd [3], right0 [3], down0 [3];
      cy = $cos(yaw * PI / 180.0);
      sy = $sin(yaw * PI / 180.0);
      cp = $cos(pitch * PI / 180.0);
      sp = $sin(pitch * PI / 180.0);
      cr = $cos(roll * PI / 180.0);
      sr = $sin(roll * PI / 180.0);
      fwd = '{cp * cy, cp * sy, sp};
      right0 = '{sy, -cy, 0.0};
      down0[0] = fwd[1] * right0[2] - fwd[2] * right0[1];
      down0[1] = fwd[2] * right0[0] - fwd[0] * right0[2];
      down0[2] = fwd[0] * right0[1] - fwd[1] * right0[0];
      for (int i = 0; i < 3; i++) begin
        rot[0][i] = cr * right0[i] + sr * down0[i];
        rot[1][i] = -sr * right0[i] + cr * down0[i];
        rot[2][i] = fwd[i];
      end
    endfunction

    function void fill_snapshot(ref snap_t s);
      real t;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) s[3 * i + j] = {16'h0, 16'(round_real(rot[i][j] * 16384.0))};
        t = 0.0;
        for (int j = 0; j < 3; j++) t -= rot[i][j] * pos[j] * voxel_mm;
        s[S_T0 + i] = {8'h0, 24'(round_real(t))};
      end
      s[S_FX] = 32'(round_real(focal * 64.0));
      s[S_FY] = 32'(round_real(focal * 64.0));
      s[S_CX] = 32'(round_real(ppx * 64.0));
      s[S_CY] = 32'(round_real(ppy * 64.0));
      s[S_VOXEL] = 32'(voxel_mm);
    endfunction
  endclass

  // boxes in global voxel units, which are window units plus the shift
  class fsc_scene;
    real lo [$][3];
    real hi [$][3];
    bit  floor_on;
    real max_range_mm;
    int  noise_mm;
    int  dropout_pct;

    function new();
      floor_on = 1;
      max_range_mm = 12000.0;
      noise_mm = 0;
      dropout_pct = 0;
    endfunction

    function void clear();
      lo.delete();
      hi.delete();
    endfunction

    function void add_box(real x0, real y0, real z0, real x1, real y1, real z1);
      lo.push_back('{x0, y0, z0});
      hi.push_back('{x1, y1, z1});
    endfunction

    function void render(fsc_pose pose, int shift_x, int shift_y, fsc_frame_rec frame);
      real dc [3], dw [3], org [3];
      real best, t0, t1, tn, tf, a, b, swap;
      real s;
      bit ok;
      int d, u, v;
      s = real'(pose.voxel_mm);
      for (int i = 0; i < 3; i++) org[i] = pose.pos[i] * s;
      for (int pixel = 0; pixel < 4096; pixel++) begin
        u = pixel % 64;
        v = pixel / 64;
        dc = '{(u + 0.5 - pose.ppx) / pose.focal, (v + 0.5 - pose.ppy) / pose.focal, 1.0};
        for (int i = 0; i < 3; i++)
          dw[i] = pose.rot[0][i] * dc[0] + pose.rot[1][i] * dc[1] + pose.rot[2][i] * dc[2];
        best = 1.0e9;
        if (floor_on && dw[2] < -1.0e-9) begin
          t0 = -org[2] / dw[2];
          if (t0 > 0.0) best = t0;
        end
        foreach (lo[k]) begin
          tn = -1.0e9;
          tf = 1.0e9;
          ok = 1;
          for (int i = 0; i < 3; i++) begin
            a = (lo[k][i] - (i == 0 ? shift_x : (i == 1 ? shift_y : 0))) * s;
            b = (hi[k][i] - (i == 0 ? shift_x : (i == 1 ? shift_y : 0))) * s;
            if (dw[i] > -1.0e-12 && dw[i] < 1.0e-12) begin
              if (org[i] < a || org[i] > b) ok = 0;
            end else begin
              t0 = (a - org[i]) / dw[i];
              t1 = (b - org[i]) / dw[i];
              if (t0 > t1) begin
                swap = t0;
                t0 = t1;
                t1 = swap;
              end
              if (t0 > tn) tn = t0;
              if (t1 < tf) tf = t1;
            end
          end
          if (ok && tn <= tf && tn > 0.0 && tn < best) best = tn;
        end
        if (best > max_range_mm) begin
          d = 0;
        end else begin
          d = round_real(best);
          if (noise_mm > 0) d += int'($urandom_range(2 * noise_mm)) - noise_mm;
          if (d < 1) d = 1;
          if (d > 65535) d = 65535;
          if (dropout_pct > 0 && $urandom_range(99) < dropout_pct) d = 0;
        end
        frame.depth[pixel] = 16'(d);
      end
    endfunction
  endclass

  // voxel state without the occupied and dynamic flags both set
  function automatic bit [7:0] random_voxel();
    bit [7:0] state = 8'($urandom);
    if (state[7] && state[6]) state[7] = 1'b0;
    return state;
  endfunction

endpackage
