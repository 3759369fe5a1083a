// Encoding reference for the benches

package fbc_ref_pkg;

  // Functions here are kept as calls (no_inline_task) because Verilator
  // otherwise inlines and unrolls them at every call site and the set-up code
  // of a bench grows past what the C++ compiler can build.

  // channel order Y, Co, Cg, A
  localparam int CHANNEL_WIDTH [4] = '{8, 9, 9, 8};

  // pixel i of a subblock from quad q, pixel p
  function automatic int pixel_index(input int quad, input int pixel);
    return 8 * (quad >> 1) + 4 * (pixel >> 1) + 2 * (quad & 1) + (pixel & 1);
  endfunction

  // forward transform of one RGBA8 pixel, Co and Cg biased by 256
  function automatic void to_ycocg(input logic [31:0] rgba, output int channel [4]);
    /* verilator no_inline_task */
    int red;
    int green;
    int blue;
    int co;
    int t;
    int cg;
    red = int'(rgba[7:0]);
    green = int'(rgba[15:8]);
    blue = int'(rgba[23:16]);
    co = red - blue;
    t = blue + (co >>> 1);
    cg = green - t;
    channel[0] = t + (cg >>> 1);
    channel[1] = co + 256;
    channel[2] = cg + 256;
    channel[3] = int'(rgba[31:24]);
  endfunction

  // inverse transform, returns 0 when the colour lies outside RGB8
  function automatic bit from_ycocg(input int channel [4], output logic [31:0] rgba);
    /* verilator no_inline_task */
    int co;
    int cg;
    int t;
    int red;
    int green;
    int blue;
    co = channel[1] - 256;
    cg = channel[2] - 256;
    t = channel[0] - (cg >>> 1);
    green = cg + t;
    blue = t - (co >>> 1);
    red = blue + co;
    rgba = {channel[3][7:0], blue[7:0], green[7:0], red[7:0]};
    return red >= 0 && red < 256 && green >= 0 && green < 256 && blue >= 0 && blue < 256
           && channel[3] >= 0 && channel[3] < 256;
  endfunction

  // encode one subblock: size in words, word k in bits 16k+15:16k
  function automatic void encode_subblock(input logic [511:0] quads, output int size,
                                          output logic [511:0] words);
    /* verilator no_inline_task */
    int value [4][16];
    int pixel_channel [4];
    int minimum [4];
    logic [8:0] keep [4];
    logic [15:0] plane;
    logic [79:0] field;
    int count;

    // transform every pixel
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        to_ycocg(quads[128 * q + 32 * p +: 32], pixel_channel);
        for (int c = 0; c < 4; c++) begin
          value[c][pixel_index(q, p)] = pixel_channel[c];
        end
      end
    end

    // find minimums and keep masks
    for (int c = 0; c < 4; c++) begin
      minimum[c] = value[c][0];
      for (int i = 1; i < 16; i++) begin
        if (value[c][i] < minimum[c]) minimum[c] = value[c][i];
      end
      keep[c] = '0;
      for (int j = 0; j < CHANNEL_WIDTH[c]; j++) begin
        for (int i = 0; i < 16; i++) begin
          if (((value[c][i] - minimum[c]) >> j) & 1) keep[c][j] = 1'b1;
        end
      end
    end

    // assemble the coded words
    field = {12'b0, keep[3][7:0], keep[2][8:0], keep[1][8:0], keep[0][7:0],
             8'(minimum[3]), 9'(minimum[2]), 9'(minimum[1]), 8'(minimum[0])};
    words = '0;
    words[79:0] = field;
    count = 5;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < CHANNEL_WIDTH[c]; j++) begin
        if (keep[c][j]) begin
          for (int i = 0; i < 16; i++) begin
            plane[i] = 1'(((value[c][i] - minimum[c]) >> j) & 1);
          end
          if (count < 32) words[16 * count +: 16] = plane;
          count++;
        end
      end
    end

    // fall back to raw where coding saves nothing
    if (count >= 32) begin
      size = 32;
      for (int q = 0; q < 4; q++) begin
        for (int w = 0; w < 8; w++) begin
          words[16 * (8 * q + w) +: 16] = quads[128 * q + 16 * w +: 16];
        end
      end
    end else begin
      size = count;
    end
  endfunction

  // beats taken by a subblock of a given size
  function automatic int beat_count(input int size);
    return (size + 7) / 8;
  endfunction

  // beat k of a subblock, unused words zero
  function automatic void subblock_beat(input logic [511:0] words, input int size, input int beat,
                                        output logic [127:0] data, output logic [7:0] strobe);
    /* verilator no_inline_task */
    data = '0;
    strobe = '0;
    for (int w = 0; w < 8; w++) begin
      if (8 * beat + w < size) begin
        data[16 * w +: 16] = words[16 * (8 * beat + w) +: 16];
        strobe[w] = 1'b1;
      end
    end
  endfunction

  // tile header from the sixteen sizes
  function automatic logic [127:0] tile_header(input logic [23:0] tile, input logic [95:0] sizes);
    /* verilator no_inline_task */
    int length;
    length = 0;
    for (int s = 0; s < 16; s++) begin
      length += beat_count(int'(sizes[6 * s +: 6]));
    end
    return {tile, 1'b0, 7'(length), sizes};
  endfunction

  // quad q of subblock s as raster quad index {quad_y, quad_x}
  function automatic int raster_quad(input int subblock, input int quad);
    int quad_y;
    int quad_x;
    quad_y = 2 * (subblock >> 2) + (quad >> 1);
    quad_x = 2 * (subblock & 3) + (quad & 1);
    return 8 * quad_y + quad_x;
  endfunction

  // random subblock families
  typedef enum int {
    FAMILY_NOISE,
    FAMILY_FLAT,
    FAMILY_OPAQUE,
    FAMILY_CONSTANT_Y,
    FAMILY_PLANES,
    FAMILY_GREY,
    FAMILY_MIXED
  } family_t;

  // pack sixteen pixels into four quads in a random arrangement, which keeps the coded size
  function automatic logic [511:0] pack_pixels(input logic [31:0] pixel [16]);
    /* verilator no_inline_task */
    logic [511:0] quads;
    logic [31:0] swap;
    int other;
    for (int i = 15; i > 0; i--) begin
      other = $urandom_range(0, i);
      swap = pixel[i];
      pixel[i] = pixel[other];
      pixel[other] = swap;
    end
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        quads[128 * q + 32 * p +: 32] = pixel[pixel_index(q, p)];
      end
    end
    return quads;
  endfunction

  // random mask of at most five low planes
  function automatic logic [8:0] low_mask();
    return 9'($urandom_range(0, 31));
  endfunction

  // subblock with the given keep masks in low planes, built in the YCoCg domain
  function automatic logic [511:0] planes_subblock(input logic [8:0] keep [4]);
    /* verilator no_inline_task */
    logic [31:0] pixel [16];
    int channel [4];
    int minimum [4];
    int residual;
    minimum[0] = $urandom_range(64, 160);
    minimum[1] = $urandom_range(224, 256);
    minimum[2] = $urandom_range(224, 256);
    minimum[3] = $urandom_range(0, 224);
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 4; c++) begin
        residual = 0;
        if (i != 15) begin
          residual = int'($urandom_range(0, 511)) & int'(keep[c]);
          if (i < 9 && keep[c][i]) residual |= 1 << i;
        end
        channel[c] = minimum[c] + residual;
      end
      void'(from_ycocg(channel, pixel[i]));
    end
    return pack_pixels(pixel);
  endfunction

  // opaque colour noise: every plane of Y, Co and Cg, none of A
  function automatic logic [511:0] opaque_subblock();
    /* verilator no_inline_task */
    logic [31:0] pixel [16];
    logic [7:0] alpha;
    alpha = 8'($urandom);
    for (int i = 0; i < 16; i++) begin
      pixel[i] = {alpha, 24'($urandom)};
    end
    pixel[0][23:0] = 24'h0000ff;
    pixel[1][23:0] = 24'hff0000;
    pixel[2][23:0] = 24'h00ff00;
    pixel[3][23:0] = 24'hff00ff;
    pixel[4][23:0] = 24'h000000;
    pixel[5][23:0] = 24'hffffff;
    return pack_pixels(pixel);
  endfunction

  // constant Y with every plane of Co and Cg, and the given planes of A
  function automatic logic [511:0] constant_y_subblock(input logic [7:0] alpha_keep);
    /* verilator no_inline_task */
    logic [31:0] pixel [16];
    int channel [4];
    int alpha_minimum;
    bit valid;
    alpha_minimum = $urandom_range(0, 255 - int'(alpha_keep));
    for (int i = 0; i < 16; i++) begin
      channel[0] = 128;
      channel[3] = alpha_minimum + (int'($urandom_range(0, 255)) & int'(alpha_keep));
      if (i >= 4 && i < 12 && alpha_keep[i - 4]) channel[3] |= 1 << (i - 4);
      if (i < 4) channel[3] = alpha_minimum;
      do begin
        channel[1] = $urandom_range(2, 510);
        channel[2] = $urandom_range(2, 510);
        valid = from_ycocg(channel, pixel[i]);
      end while (!valid);
    end

    // pin the extremes of Co and Cg at Y = 128
    pixel[0][23:0] = {8'd255, 8'd128, 8'd1};
    pixel[1][23:0] = {8'd1, 8'd128, 8'd255};
    pixel[2][23:0] = {8'd1, 8'd255, 8'd1};
    pixel[3][23:0] = {8'd255, 8'd1, 8'd255};
    return pack_pixels(pixel);
  endfunction

  // grey noise: every plane of Y and the given planes of A
  function automatic logic [511:0] grey_subblock(input logic [7:0] alpha_keep);
    /* verilator no_inline_task */
    logic [31:0] pixel [16];
    logic [7:0] level;
    logic [7:0] alpha;
    logic [7:0] alpha_minimum;
    alpha_minimum = 8'($urandom_range(0, 255 - int'(alpha_keep)));
    for (int i = 0; i < 16; i++) begin
      level = 8'($urandom);
      if (i == 0) level = 8'd0;
      if (i == 1) level = 8'd255;
      alpha = alpha_minimum + (8'($urandom) & alpha_keep);
      if (i == 15) alpha = alpha_minimum;
      if (i < 8 && alpha_keep[i]) alpha = alpha | (8'd1 << i);
      pixel[i] = {alpha, level, level, level};
    end
    return pack_pixels(pixel);
  endfunction

  // one subblock of a family
  function automatic logic [511:0] family_subblock(input family_t family);
    /* verilator no_inline_task */
    logic [511:0] quads;
    logic [8:0] keep [4];
    logic [31:0] colour;
    family_t pick;
    pick = family;
    if (family == FAMILY_MIXED) pick = family_t'($urandom_range(0, 5));
    case (pick)
      FAMILY_NOISE: begin
        for (int k = 0; k < 16; k++) quads[32 * k +: 32] = $urandom;
      end
      FAMILY_FLAT: begin
        colour = $urandom;
        for (int k = 0; k < 16; k++) quads[32 * k +: 32] = colour;
      end
      FAMILY_OPAQUE: quads = opaque_subblock();
      FAMILY_CONSTANT_Y: quads = constant_y_subblock(8'($urandom));
      FAMILY_GREY: quads = grey_subblock(8'($urandom));
      FAMILY_PLANES: begin
        for (int c = 0; c < 4; c++) keep[c] = low_mask();
        quads = planes_subblock(keep);
      end
      default: quads = '0;
    endcase
    return quads;
  endfunction

  // coded size of a subblock
  function automatic int subblock_size(input logic [511:0] quads);
    /* verilator no_inline_task */
    int size;
    logic [511:0] words;
    encode_subblock(quads, size, words);
    return size;
  endfunction

  // subblock of an exact coded size from 5 to 25 words
  function automatic logic [511:0] sized_subblock(input int size);
    /* verilator no_inline_task */
    logic [8:0] keep [4];
    int planes;
    int channel;
    int bit_index;
    planes = size - 5;
    for (int c = 0; c < 4; c++) keep[c] = '0;
    while (planes > 0) begin
      channel = $urandom_range(0, 3);
      bit_index = $urandom_range(0, 4);
      if (!keep[channel][bit_index]) begin
        keep[channel][bit_index] = 1'b1;
        planes--;
      end
    end
    return planes_subblock(keep);
  endfunction

  // subblock of a family whose coded size is exactly 31 words
  function automatic logic [511:0] worst_subblock(input bit constant_y);
    /* verilator no_inline_task */
    logic [511:0] quads;
    do begin
      quads = constant_y ? constant_y_subblock(8'hff) : opaque_subblock();
    end while (subblock_size(quads) != 31);
    return quads;
  endfunction

  // the 64 quads of a tile from one family, quad r at bits 128r+127:128r in raster order
  function automatic logic [8191:0] tile_quads(input family_t family);
    /* verilator no_inline_task */
    logic [8191:0] quads;
    logic [511:0] sub;
    for (int s = 0; s < 16; s++) begin
      sub = family_subblock(family);
      for (int q = 0; q < 4; q++) quads[128 * raster_quad(s, q) +: 128] = sub[128 * q +: 128];
    end
    return quads;
  endfunction

  // the four quads of subblock s of a tile
  function automatic logic [511:0] subblock_quads(input logic [8191:0] tile, input int subblock);
    /* verilator no_inline_task */
    logic [511:0] quads;
    for (int q = 0; q < 4; q++) quads[128 * q +: 128] = tile[128 * raster_quad(subblock, q) +: 128];
    return quads;
  endfunction

  // quad orders of a tile: subblock, raster, random, or subblock with quad 3 of subblock 0 last
  typedef enum int {
    ORDER_SUBBLOCK,
    ORDER_RASTER,
    ORDER_RANDOM,
    ORDER_SUB0_LAST
  } order_t;

  function automatic void quad_order(input order_t order, output int quads_in_order [64]);
    /* verilator no_inline_task */
    int swap;
    int other;
    for (int k = 0; k < 64; k++) begin
      if (order == ORDER_RASTER) quads_in_order[k] = k;
      else quads_in_order[k] = raster_quad(k / 4, k % 4);
    end
    if (order == ORDER_RANDOM) begin
      for (int k = 63; k > 0; k--) begin
        other = $urandom_range(0, k);
        swap = quads_in_order[k];
        quads_in_order[k] = quads_in_order[other];
        quads_in_order[other] = swap;
      end
    end
    if (order == ORDER_SUB0_LAST) begin
      swap = quads_in_order[3];
      for (int k = 3; k < 63; k++) quads_in_order[k] = quads_in_order[k + 1];
      quads_in_order[63] = swap;
    end
  endfunction

endpackage
