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

  typedef int coef_block_t [6][8];

  // The coder is a class of static functions. The simulator compiles each
  // as a function of its own, where it would inline a package function into
  // every caller, among them the run tasks, which the sign-off build
  // compiles without optimization.
  class block_coder;

    // ------------------------------------------------------------------------
    // Level table
    // ------------------------------------------------------------------------

    // Shift of each coefficient of each entry at each level, filled at the
    // first use
    static int shift_table [16][6][8];
    static bit table_filled = 1'b0;

    // One row per level, nibbles from the top: DC, LH, L1, V.
    static function logic [15:0] level_row(input int level);
      case (level)
        0:       return 16'h5BBB;
        1:       return 16'h4BBB;
        2:       return 16'h46BB;
        3:       return 16'h36BB;
        4:       return 16'h357B;
        5:       return 16'h3568;
        6:       return 16'h2467;
        7:       return 16'h2456;
        8:       return 16'h2356;
        9:       return 16'h1345;
        10:      return 16'h1245;
        11:      return 16'h1234;
        12:      return 16'h0134;
        13:      return 16'h0123;
        14:      return 16'h0012;
        default: return 16'h0000;
      endcase
    endfunction

    static function void fill_shift_table();
      logic [15:0] row;
      int band_class;
      int shift;

      for (int level = 0; level < 16; level++) begin
        row = level_row(level);
        for (int entry = 0; entry < 6; entry++)
          for (int coef = 0; coef < 8; coef++) begin
            if (entry % 2 == 1)
              band_class = 3;
            else if (coef == 0)
              band_class = 0;
            else if (coef < 4)
              band_class = 1;
            else
              band_class = 2;

            shift = int'(row[15 - 4 * band_class -: 4]);
            if (entry >= 2 && band_class != 0 && shift != 0)
              shift = (shift + 1 > 11) ? 11 : shift + 1;
            shift_table[level][entry][coef] = shift;
          end
      end
      table_filled = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Transform
    // ------------------------------------------------------------------------

    static function void haar_rows(input int sample [8], output int coef [8]);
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

    static function void color_transform(input logic [23:0] pixel, output int y, output int co, output int cg);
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

    static function coef_block_t transform_block(input logic [191:0] top, input logic [191:0] bottom);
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

    // ------------------------------------------------------------------------
    // Level fit and word packing
    // ------------------------------------------------------------------------

    // Group widths at one level, their total and the widest. Group g holds
    // coefficients 4(g mod 2) to 4(g mod 2)+3 of entry g/2, and a value
    // needs as many bits as two's complement takes, 0 for 0. With stop set
    // the count ends at the first group that rules the level out.
    static function bit measure(const ref coef_block_t coef, input int level, input bit stop,
                                output int widths [12], output int total, output int widest);
      int entry;
      int shift;
      int q;
      int magnitude;
      int width;

      if (!table_filled)
        fill_shift_table();
      total  = 0;
      widest = 0;
      for (int g = 0; g < 12; g++) begin
        entry     = g / 2;
        widths[g] = 0;
        for (int j = 4 * (g % 2); j < 4 * (g % 2) + 4; j++) begin
          shift = shift_table[level][entry][j];
          q = shift == 0 ? coef[entry][j] : (coef[entry][j] + (1 << (shift - 1))) >>> shift;
          magnitude = q < 0 ? ~q : q;
          if (q == 0)
            width = 0;
          else if (magnitude < 1)
            width = 1;
          else if (magnitude < 2)
            width = 2;
          else if (magnitude < 4)
            width = 3;
          else if (magnitude < 8)
            width = 4;
          else if (magnitude < 16)
            width = 5;
          else if (magnitude < 32)
            width = 6;
          else if (magnitude < 64)
            width = 7;
          else
            width = $clog2(magnitude + 1) + 1;
          if (width > widths[g])
            widths[g] = width;
        end
        total += widths[g];
        if (widths[g] > widest)
          widest = widths[g];
        if (stop && (widest > 7 || total > 22))
          return 1'b0;
      end
      return widest <= 7 && total <= 22;
    endfunction

    static function int group_total(input logic [191:0] top, input logic [191:0] bottom, input int level,
                                    output int widest);
      coef_block_t coef;
      int widths [12];
      int total;

      coef = transform_block(top, bottom);
      void'(measure(coef, level, 1'b0, widths, total, widest));
      return total;
    endfunction

    static function logic [127:0] encode_block(input logic [191:0] top, input logic [191:0] bottom);
      coef_block_t coef;
      int widths [12];
      int total;
      int widest;
      int level;
      int entry;
      int shift;
      int offset;
      int q;
      logic [127:0] word;

      // Highest level that fits, found from the top
      coef  = transform_block(top, bottom);
      level = 0;
      for (int candidate = 15; candidate > 0 && level == 0; candidate--)
        if (measure(coef, candidate, 1'b1, widths, total, widest))
          level = candidate;
      void'(measure(coef, level, 1'b0, widths, total, widest));

      word = '0;
      word[3:0] = 4'(level);
      for (int g = 0; g < 12; g++)
        word[4 + 3 * g +: 3] = 3'(widths[g]);

      offset = 40;
      for (int g = 0; g < 12; g++) begin
        entry = g / 2;
        for (int j = 4 * (g % 2); j < 4 * (g % 2) + 4; j++) begin
          shift = shift_table[level][entry][j];
          q = shift == 0 ? coef[entry][j] : (coef[entry][j] + (1 << (shift - 1))) >>> shift;
          word |= 128'(q & ((1 << widths[g]) - 1)) << offset;
          offset += widths[g];
        end
      end
      return word;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Testbench entry points
  // --------------------------------------------------------------------------

  function automatic logic [127:0] encode_block(input logic [191:0] top, input logic [191:0] bottom);
    return block_coder::encode_block(top, bottom);
  endfunction

  function automatic int group_total(input logic [191:0] top, input logic [191:0] bottom, input int level,
                                     output int widest);
    return block_coder::group_total(top, bottom, level, widest);
  endfunction

endpackage
