// Random numbers, ray descriptors and configuration packets for the Rhea-ESS testbench.
package rhea_stim_pkg;

  import rhea_pkg::*;

  // RANDOM NUMBERS

  // A small xorshift generator of the bench's own, so that a run repeats exactly from its
  // seed whatever the simulator does with $urandom.
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[63:32] % 32'(high - low + 1));
    endfunction

    function logic chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // RAY DESCRIPTORS

  function automatic logic [127:0] ray_packet(logic [15:0] tag, logic [2:0] sign, logic [2:0] parallel,
                                              logic [15:0] z_t1, logic [15:0] z_t0,
                                              logic [15:0] y_t1, logic [15:0] y_t0,
                                              logic [15:0] x_t1, logic [15:0] x_t0);
    return {PKT_RAY, tag, sign, parallel, 7'd0, z_t1, z_t0, y_t1, y_t0, x_t1, x_t0};
  endfunction

  // A ray through the voxel point (x, y, z) at parameter hit_t. Every choice of near-plane
  // parameter and span per axis is a straight line, since each axis has its own origin and
  // direction component.
  function automatic logic [127:0] ray_through(random_source random, logic [15:0] tag,
                                               int x, int y, int z, int hit_t, logic [2:0] sign,
                                               int span_low, int span_high);
    int          point [3];
    int          span;
    int          fraction;
    logic [15:0] t0 [3];
    logic [15:0] t1 [3];
    point[0] = x;
    point[1] = y;
    point[2] = z;
    for (int a = 0; a < 3; a++) begin
      span     = random.range(span_low, span_high);
      fraction = sign[a] ? 256 - point[a] : point[a];
      t0[a] = 16'(hit_t - (span * fraction) / 256);
      t1[a] = 16'(hit_t - (span * fraction) / 256 + span);
    end
    return ray_packet(tag, sign, 3'b000, t1[2], t0[2], t1[1], t0[1], t1[0], t0[0]);
  endfunction

  function automatic logic [127:0] random_ray(random_source random, logic [15:0] tag);
    return ray_through(random, tag, random.range(0, 255), random.range(0, 255), random.range(0, 255),
                       random.range(-1500, 9000), 3'(random.range(0, 7)), 400, 12000);
  endfunction

  // Parallel axes get the position (bit 15 for outside) in t0 and 0 in t1. The crossed
  // axes run from hit_t - span / 2 to hit_t + span / 2.
  function automatic logic [127:0] axis_ray(random_source random, logic [15:0] tag, logic [2:0] sign,
                                            logic [2:0] parallel, int x, int y, int z, logic outside);
    int          position [3];
    int          span;
    int          hit_t;
    logic [15:0] t0 [3];
    logic [15:0] t1 [3];
    position[0] = x;
    position[1] = y;
    position[2] = z;
    hit_t = random.range(-200, 4000);
    for (int a = 0; a < 3; a++) begin
      if (parallel[a]) begin
        t0[a] = {outside, 7'(random.range(0, 127)), 8'(position[a])};
        t1[a] = 16'd0;
      end else begin
        span  = random.range(1000, 9000);
        t0[a] = 16'(hit_t - span / 2);
        t1[a] = 16'(hit_t - span / 2 + span);
      end
    end
    return ray_packet(tag, sign, parallel, t1[2], t0[2], t1[1], t0[1], t1[0], t0[0]);
  endfunction

  // CONFIGURATION PACKETS

  function automatic logic [127:0] interval_packet(int index, logic enable, logic [7:0] high, logic [7:0] low);
    return {PKT_INTERVAL, 3'(index), 105'd0, enable, high, low};
  endfunction

  function automatic logic [127:0] lane_packet(logic [2:0] mask);
    return {PKT_LANE, 122'd0, mask};
  endfunction

  function automatic logic [127:0] swap_packet();
    return {PKT_SWAP, 125'd0};
  endfunction

  function automatic logic [127:0] fence_packet(logic [15:0] marker);
    return {PKT_FENCE, 109'd0, marker};
  endfunction

endpackage
