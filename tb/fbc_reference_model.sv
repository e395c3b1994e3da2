// ============================================================================
// fbc_reference_model.sv : bit-exact block coder for the testbench
// ============================================================================

package fbc_reference_model;

  // --------------------------------------------------------------------------
  // Product geometry
  // --------------------------------------------------------------------------

  // The define FBC_QHD selects thebe_fbc_qhd, as it does in the RTL. The
  // values are restated here so that the testbench never takes them from the
  // design it checks.
`ifdef FBC_QHD
  localparam int MAX_WIDTH    = 1440;
  localparam int MAX_HEIGHT   = 2560;
  localparam int RESET_HEIGHT = 2560;
`else
  localparam int MAX_WIDTH    = 1080;
  localparam int MAX_HEIGHT   = 2520;
  localparam int RESET_HEIGHT = 2400;
`endif
  localparam int RESET_WIDTH  = MAX_WIDTH;
  localparam int WORDS_PER_RP = MAX_WIDTH / 8;
  localparam int FRAME_WORDS  = WORDS_PER_RP * MAX_HEIGHT / 2;

  // Frame-memory word of a block
  function automatic int beat_address(input int row_pair, input int column);
    return row_pair * WORDS_PER_RP + column;
  endfunction

  // --------------------------------------------------------------------------
  // Level table
  // --------------------------------------------------------------------------

  // One row per level, nibbles from the top: DC, LH, L1, V.
  function automatic int luma_shift(input int level, input int band_class);
    logic [15:0] row;
    case (level)
      0:       row = 16'h5BBB;
      1:       row = 16'h4BBB;
      2:       row = 16'h46BB;
      3:       row = 16'h36BB;
      4:       row = 16'h357B;
      5:       row = 16'h3568;
      6:       row = 16'h2467;
      7:       row = 16'h2456;
      8:       row = 16'h2356;
      9:       row = 16'h1345;
      10:      row = 16'h1245;
      11:      row = 16'h1234;
      12:      row = 16'h0134;
      13:      row = 16'h0123;
      14:      row = 16'h0012;
      default: row = 16'h0000;
    endcase
    return int'(row[15 - 4 * band_class -: 4]);
  endfunction

  function automatic int shift_amount(input int level, input int entry, input int coef);
    int band_class;
    int shift;

    if (entry % 2 == 1)
      band_class = 3;
    else if (coef == 0)
      band_class = 0;
    else if (coef < 4)
      band_class = 1;
    else
      band_class = 2;

    shift = luma_shift(level, band_class);
    if (entry >= 2 && band_class != 0 && shift != 0)
      shift = (shift + 1 > 11) ? 11 : shift + 1;
    return shift;
  endfunction

  // --------------------------------------------------------------------------
  // Rounding and group width
  // --------------------------------------------------------------------------

  function automatic int round_coef(input int coef, input int shift);
    int bias;
    bias = (shift > 0) ? (1 << (shift - 1)) : 0;
    return (coef + bias) >>> shift;
  endfunction

  function automatic int bit_width(input int value);
    int width;
    if (value == 0)
      return 0;
    width = 1;
    while (value < -(1 << (width - 1)) || value > (1 << (width - 1)) - 1)
      width++;
    return width;
  endfunction

  // --------------------------------------------------------------------------
  // Transform
  // --------------------------------------------------------------------------

  typedef int coef_block_t [6][8];

  function automatic void haar_rows(input int sample [8], output int coef [8]);
    int h1 [4];
    int l1 [4];
    int h2 [2];
    int l2 [2];
    int h3;

    for (int i = 0; i < 4; i++) begin
      h1[i] = sample[2 * i] - sample[2 * i + 1];
      l1[i] = sample[2 * i + 1] + (h1[i] >>> 1);
    end
    for (int i = 0; i < 2; i++) begin
      h2[i] = l1[2 * i] - l1[2 * i + 1];
      l2[i] = l1[2 * i + 1] + (h2[i] >>> 1);
    end
    h3 = l2[0] - l2[1];

    coef[0] = l2[1] + (h3 >>> 1);
    coef[1] = h3;
    coef[2] = h2[0];
    coef[3] = h2[1];
    for (int i = 0; i < 4; i++)
      coef[4 + i] = h1[i];
  endfunction

  function automatic void color_transform(input logic [23:0] pixel, output int y, output int co, output int cg);
    int red;
    int green;
    int blue;
    int t;

    red   = int'(pixel[23:16]);
    green = int'(pixel[15:8]);
    blue  = int'(pixel[7:0]);
    co = red - blue;
    t  = blue + (co >>> 1);
    cg = green - t;
    y  = t + (cg >>> 1);
  endfunction

  function automatic coef_block_t transform_block(input logic [191:0] top, input logic [191:0] bottom);
    coef_block_t result;
    int top_plane [3][8];
    int bottom_plane [3][8];
    int low [8];
    int high [8];
    int coef [8];

    for (int i = 0; i < 8; i++) begin
      color_transform(top[24 * i +: 24], top_plane[0][i], top_plane[1][i], top_plane[2][i]);
      color_transform(bottom[24 * i +: 24], bottom_plane[0][i], bottom_plane[1][i], bottom_plane[2][i]);
    end

    for (int channel = 0; channel < 3; channel++) begin
      for (int x = 0; x < 8; x++) begin
        high[x] = top_plane[channel][x] - bottom_plane[channel][x];
        low[x]  = bottom_plane[channel][x] + (high[x] >>> 1);
      end
      haar_rows(low, coef);
      for (int j = 0; j < 8; j++)
        result[2 * channel][j] = coef[j];
      haar_rows(high, coef);
      for (int j = 0; j < 8; j++)
        result[2 * channel + 1][j] = coef[j];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Level fit and word packing
  // --------------------------------------------------------------------------

  function automatic bit level_fits(input coef_block_t coef, input int level, output int group_width [12]);
    int total;
    int width;

    total = 0;
    for (int g = 0; g < 12; g++) begin
      group_width[g] = 0;
      for (int i = 0; i < 4; i++) begin
        int entry;
        int j;
        entry = g / 2;
        j = 4 * (g % 2) + i;
        width = bit_width(round_coef(coef[entry][j], shift_amount(level, entry, j)));
        if (width > group_width[g])
          group_width[g] = width;
      end
      total += group_width[g];
    end

    for (int g = 0; g < 12; g++)
      if (group_width[g] > 7)
        return 1'b0;
    return total <= 22;
  endfunction

  function automatic logic [127:0] encode_block(input logic [191:0] top, input logic [191:0] bottom);
    coef_block_t coef;
    int group_width [12];
    int level;
    int offset;
    int q;
    logic [127:0] word;

    // Highest level that fits. The search stops at the first fit from the
    // top, which keeps the full-size frames within the bench's time budget.
    coef = transform_block(top, bottom);
    level = 0;
    for (int candidate = 15; candidate > 0 && level == 0; candidate--)
      if (level_fits(coef, candidate, group_width))
        level = candidate;
    void'(level_fits(coef, level, group_width));

    word = '0;
    word[3:0] = 4'(level);
    for (int g = 0; g < 12; g++)
      word[4 + 3 * g +: 3] = 3'(group_width[g]);

    offset = 40;
    for (int g = 0; g < 12; g++) begin
      for (int i = 0; i < 4; i++) begin
        int entry;
        int j;
        entry = g / 2;
        j = 4 * (g % 2) + i;
        q = round_coef(coef[entry][j], shift_amount(level, entry, j));
        for (int b = 0; b < group_width[g]; b++)
          word[offset + b] = q[b];
        offset += group_width[g];
      end
    end
    return word;
  endfunction

endpackage
