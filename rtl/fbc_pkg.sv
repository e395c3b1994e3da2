// ============================================================================
// fbc_pkg.sv : shared sizes, level table and block tag
// ============================================================================

package fbc_pkg;

  // Block and word sizes
  localparam int COEF_BITS     = 11;
  localparam int ENTRY_COEFS   = 8;
  localparam int ENTRY_BITS    = COEF_BITS * ENTRY_COEFS;
  localparam int BLOCK_ENTRIES = 6;
  localparam int RF_SLOTS      = 3;
  localparam int RF_ENTRIES    = RF_SLOTS * BLOCK_ENTRIES;
  localparam int RF_ADDR_BITS  = 5;
  localparam int WORD_BITS     = 128;
  localparam int LEVELS        = 16;
  localparam int EXP_BITS      = 3;
  localparam int MAX_GROUP_W   = 7;
  localparam int PAYLOAD_LSB   = 40;
  localparam int PAYLOAD_BITS  = WORD_BITS - PAYLOAD_LSB;

  // Unheld cycles from rows_valid to word_valid in the coding datapath
  localparam int CODE_LATENCY  = 31;

  // Product
  // The define FBC_QHD builds thebe_fbc_qhd, the derivative for rows of up
  // to 1,440 pixels with 1024 x 64 row SRAMs. Everything else follows from
  // QHD below.
`ifdef FBC_QHD
  localparam bit QHD = 1'b1;
`else
  localparam bit QHD = 1'b0;
`endif

  // Frame geometry
  localparam int MAX_WIDTH       = QHD ? 1440 : 1080;
  localparam int MAX_HEIGHT      = QHD ? 2560 : 2520;
  localparam int WORDS_PER_RP    = MAX_WIDTH / 8;
  localparam int RESET_WIDTH     = MAX_WIDTH;
  localparam int RESET_HEIGHT    = QHD ? 2560 : 2400;
  localparam int WIDTH_BITS      = 11;
  localparam int HEIGHT_BITS     = 12;
  localparam int ROW_PAIR_BITS   = 11;
  localparam int COLUMN_BITS     = 8;
  localparam int FM_ADDR_BITS    = 18;

  // Row SRAMs hold three words per 8-pixel column
  localparam int ROW_SRAM_WORDS  = QHD ? 1024 : 512;
  localparam int ROW_ADDR_BITS   = $clog2(ROW_SRAM_WORDS);

  // Shift classes of a coefficient
  localparam logic [1:0] CLASS_DC = 2'd0;
  localparam logic [1:0] CLASS_LH = 2'd1;
  localparam logic [1:0] CLASS_L1 = 2'd2;
  localparam logic [1:0] CLASS_V  = 2'd3;

  // Block tag, carried from the row read to the packed-line write
  typedef struct packed {
    logic [ROW_PAIR_BITS-1:0] row_pair;
    logic [COLUMN_BITS-1:0]   column;
    logic                     last_in_row_pair;
    logic                     last_in_frame;
  } tag_t;

  localparam int TAG_BITS = $bits(tag_t);

  // Class of coefficient j in entry e (entries: Y-L, Y-H, Co-L, Co-H, Cg-L, Cg-H)
  function automatic logic [1:0] coef_class(input logic [2:0] entry, input logic [2:0] coef);
    if (entry[0]) begin
      coef_class = CLASS_V;
    end else if (coef == 3'd0) begin
      coef_class = CLASS_DC;
    end else if (coef < 3'd4) begin
      coef_class = CLASS_LH;
    end else begin
      coef_class = CLASS_L1;
    end
  endfunction

  // Luma shift by level and class
  function automatic logic [3:0] luma_shift(input logic [3:0] level, input logic [1:0] cls);
    logic [3:0] dc;
    logic [3:0] lh;
    logic [3:0] l1;
    logic [3:0] v;
    case (level)
      4'd0:    begin dc = 4'd5; lh = 4'd11; l1 = 4'd11; v = 4'd11; end
      4'd1:    begin dc = 4'd4; lh = 4'd11; l1 = 4'd11; v = 4'd11; end
      4'd2:    begin dc = 4'd4; lh = 4'd6;  l1 = 4'd11; v = 4'd11; end
      4'd3:    begin dc = 4'd3; lh = 4'd6;  l1 = 4'd11; v = 4'd11; end
      4'd4:    begin dc = 4'd3; lh = 4'd5;  l1 = 4'd7;  v = 4'd11; end
      4'd5:    begin dc = 4'd3; lh = 4'd5;  l1 = 4'd6;  v = 4'd8;  end
      4'd6:    begin dc = 4'd2; lh = 4'd4;  l1 = 4'd6;  v = 4'd7;  end
      4'd7:    begin dc = 4'd2; lh = 4'd4;  l1 = 4'd5;  v = 4'd6;  end
      4'd8:    begin dc = 4'd2; lh = 4'd3;  l1 = 4'd5;  v = 4'd6;  end
      4'd9:    begin dc = 4'd1; lh = 4'd3;  l1 = 4'd4;  v = 4'd5;  end
      4'd10:   begin dc = 4'd1; lh = 4'd2;  l1 = 4'd4;  v = 4'd5;  end
      4'd11:   begin dc = 4'd1; lh = 4'd2;  l1 = 4'd3;  v = 4'd4;  end
      4'd12:   begin dc = 4'd0; lh = 4'd1;  l1 = 4'd3;  v = 4'd4;  end
      4'd13:   begin dc = 4'd0; lh = 4'd1;  l1 = 4'd2;  v = 4'd3;  end
      4'd14:   begin dc = 4'd0; lh = 4'd0;  l1 = 4'd1;  v = 4'd2;  end
      default: begin dc = 4'd0; lh = 4'd0;  l1 = 4'd0;  v = 4'd0;  end
    endcase
    case (cls)
      CLASS_DC: luma_shift = dc;
      CLASS_LH: luma_shift = lh;
      CLASS_L1: luma_shift = l1;
      default:  luma_shift = v;
    endcase
  endfunction

  // Shift of coefficient j of entry e at a level
  // Chroma takes one step more than luma in every band but DC, and stays
  // at 0 where luma is lossless and at 11 where luma is dropped.
  function automatic logic [3:0] coef_shift(input logic [3:0] level, input logic [2:0] entry, input logic [2:0] coef);
    logic [1:0] cls;
    logic [3:0] base;
    cls  = coef_class(entry, coef);
    base = luma_shift(level, cls);
    if (entry[2:1] != 2'd0 && cls != CLASS_DC && base != 4'd0 && base != 4'd11) begin
      coef_shift = base + 4'd1;
    end else begin
      coef_shift = base;
    end
  endfunction

endpackage
