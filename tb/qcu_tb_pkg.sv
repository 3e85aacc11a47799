package qcu_tb_pkg;

  typedef struct packed {
    logic [15:0] coverage;
    logic [3:0]  qx;
    logic [3:0]  qy;
    logic [7:0]  prim;
    logic [15:0] shader;
    logic        derivative;
    logic        sample_rate;
    logic [6:0]  slot;
    logic [63:0] sent;
  } quad_t;

  // field packing

  function automatic logic [56:0] slice_word(quad_t quad);
    return {quad.slot, quad.sample_rate, quad.derivative, quad.shader, quad.prim,
            quad.qy, quad.qx, quad.coverage};
  endfunction

  function automatic quad_t from_slice_word(logic [56:0] word);
    quad_t quad;
    quad.coverage = word[15:0];
    quad.qx = word[19:16];
    quad.qy = word[23:20];
    quad.prim = word[31:24];
    quad.shader = word[47:32];
    quad.derivative = word[48];
    quad.sample_rate = word[49];
    quad.slot = word[56:50];
    quad.sent = 0;
    return quad;
  endfunction

  function automatic logic [63:0] header_word(quad_t quad, logic [7:0] state, logic [15:0] seq);
    logic [63:0] word;
    word = '0;
    word[15:0] = quad.coverage;
    word[19:16] = quad.qx;
    word[23:20] = quad.qy;
    word[31:24] = quad.prim;
    word[39:32] = state;
    word[55:40] = seq;
    word[56] = quad.sample_rate;
    return word;
  endfunction

  function automatic logic [63:0] record_word(logic [7:0] prim, logic [15:0] shader,
                                              logic derivative, logic [38:0] junk);
    return {junk, derivative, shader, prim};
  endfunction

  // compaction rules

  function automatic logic pixel_covered(logic [15:0] coverage, int pixel);
    return coverage[4*pixel +: 4] != 4'd0;
  endfunction

  function automatic logic [3:0] lane_request(quad_t quad);
    logic [3:0] mask;
    for (int p = 0; p < 4; p++)
      mask[p] = quad.derivative | pixel_covered(quad.coverage, p);
    return mask;
  endfunction

  function automatic int request_count(quad_t quad);
    logic [3:0] mask;
    mask = lane_request(quad);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic logic [23:0] lane_field(quad_t quad, int pixel);
    logic [23:0] lane;
    lane[1:0] = 2'(pixel);
    lane[5:2] = quad.coverage[4*pixel +: 4];
    lane[6] = !pixel_covered(quad.coverage, pixel);
    lane[7] = quad.sample_rate;
    lane[11:8] = quad.qx;
    lane[15:12] = quad.qy;
    lane[23:16] = quad.prim;
    return lane;
  endfunction

  // core colour function, a multiplicative hash of the shader and the lane field

  function automatic logic [63:0] colour(logic [15:0] shader, logic [23:0] lane);
    logic [63:0] value;
    value = {24'd0, shader, lane} * 64'h9E37_79B9_7F4A_7C15;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [279:0] output_quad(quad_t quad);
    logic [279:0] word;
    word = '0;
    for (int p = 0; p < 4; p++)
      if (pixel_covered(quad.coverage, p))
        word[64*p +: 64] = colour(quad.shader, lane_field(quad, p));
    word[259:256] = quad.qx;
    word[263:260] = quad.qy;
    word[279:264] = quad.coverage;
    return word;
  endfunction

  function automatic logic [431:0] expected_descriptor(quad_t quads[$], int first, int count,
                                                      logic [5:0] warp);
    logic [431:0] word;
    int lanes;
    word = '0;
    lanes = 0;
    for (int q = first; q < first + count; q++)
      for (int p = 0; p < 4; p++)
        if (lane_request(quads[q])[p]) begin
          if (lanes < 16)
            word[48 + 24*lanes +: 24] = lane_field(quads[q], p);
          lanes++;
        end
    word[5:0] = warp;
    word[10:6] = 5'(lanes);
    word[14:11] = 4'(count);
    word[30:15] = quads[first].shader;
    return word;
  endfunction

  // core return data for a descriptor; lanes at and above lane_count carry filler

  function automatic logic [1023:0] core_result(logic [431:0] descriptor, logic [63:0] filler);
    logic [1023:0] data;
    for (int l = 0; l < 16; l++)
      if (l < int'(descriptor[10:6]))
        data[64*l +: 64] = colour(descriptor[30:15], descriptor[48 + 24*l +: 24]);
      else
        data[64*l +: 64] = filler ^ 64'(l);
    return data;
  endfunction

endpackage
