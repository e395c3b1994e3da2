// ============================================================================
// fbc_level_eval_mutant.sv : copy with the survivor or a seen change written in
// ============================================================================

module fbc_level_eval_mutant
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,

  input  logic                  valid,
  input  logic                  active,
  input  logic [1:0]            pair,
  input  logic [3:0]            level,
  input  logic [ENTRY_BITS-1:0] low_entry,
  input  logic [ENTRY_BITS-1:0] high_entry,

  output logic                  fit_valid,
  output logic                  fit
);

  localparam int MAX_PAYLOAD_WIDTHS = PAYLOAD_BITS / 4;

  // Bits at and above the rounding bit s-1, none for s = 0
  function automatic logic [11:0] round_mask(input logic [3:0] shift);
    for (int k = 0; k < 12; k++) begin
      round_mask[k] = (shift != 4'd0) && (k + 1 >= int'(shift));
    end
  endfunction

  // c + 2^(s-1), built as an increment from the rounding bit up: bit k
  // takes a carry when every masked bit below it is set.
  function automatic logic [11:0] round_half(input logic [COEF_BITS-1:0] coef, input logic [11:0] mask);
    logic [11:0] value;
    logic [11:0] propagate;
    value     = {coef[COEF_BITS-1], coef};
    propagate = value | ~mask;
    for (int k = 0; k < 12; k++) begin
      round_half[k] = value[k] ^ (mask[k] && &(propagate | ~((12'd1 << k) - 12'd1)));
    end
  endfunction

  // Rounded value in sign-magnitude form before the final shift. For
  // q = (c + 2^(s-1)) >>> s, (q ^ sign) equals this value shifted right by s,
  // so a group with one shift can OR its members first and shift once.
  function automatic logic [11:0] rounded_magnitude(input logic [COEF_BITS-1:0] coef, input logic [11:0] mask);
    logic [11:0] rounded;
    rounded           = round_half(coef, mask);
    rounded_magnitude = rounded ^ {12{rounded[11]}};
  endfunction

  function automatic logic rounded_negative(input logic [COEF_BITS-1:0] coef, input logic [11:0] mask);
    logic [11:0] rounded;
    rounded          = round_half(coef, mask);
    rounded_negative = rounded[11];
  endfunction

  // Shared width from the OR of the magnitudes, 8 standing for any width above 7
  function automatic logic [3:0] group_width(input logic over, input logic [5:0] magnitude, input logic negative);
    if (over) begin
      group_width = 4'd8;
    end else if (magnitude[5]) begin
      group_width = 4'd7;
    end else if (magnitude[4]) begin
      group_width = 4'd6;
    end else if (magnitude[3]) begin
      group_width = 4'd5;
    end else if (magnitude[2]) begin
      group_width = 4'd4;
    end else if (magnitude[1]) begin
      group_width = 4'd3;
    end else if (magnitude[0]) begin
      group_width = 4'd2;
    end else begin
      group_width = {3'd0, negative};
    end
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                  in_valid;
  logic                  in_first;
  logic                  in_last;
  logic [3:0]            in_shift_dc;
  logic [3:0]            in_shift_lh;
  logic [3:0]            in_shift_l1;
  logic [3:0]            in_shift_v;
  logic [11:0]           in_mask_dc;
  logic [11:0]           in_mask_lh;
  logic [11:0]           in_mask_l1;
  logic [11:0]           in_mask_v;
  logic [ENTRY_BITS-1:0] in_low;
  logic [ENTRY_BITS-1:0] in_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!hold) begin
      in_valid <= valid && active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_first    <= 1'b0;
      in_last     <= 1'b0;
      in_shift_dc <= '0;
      in_shift_lh <= '0;
      in_shift_l1 <= '0;
      in_shift_v  <= '0;
      in_mask_dc  <= '0;
      in_mask_lh  <= '0;
      in_mask_l1  <= '0;
      in_mask_v   <= '0;
      in_low      <= '0;
      in_high     <= '0;
    end else if (!hold && valid && active) begin
      in_first    <= (pair == 2'd0);
      in_last     <= (pair == 2'd2);
      in_shift_dc <= coef_shift(level, {pair, 1'b0}, 3'd0);
      in_shift_lh <= coef_shift(level, {pair, 1'b0}, 3'd1);
      in_shift_l1 <= coef_shift(level, {pair, 1'b0}, 3'd4);
      in_shift_v  <= coef_shift(level, {pair, 1'b1}, 3'd0);
      in_mask_dc  <= round_mask(coef_shift(level, {pair, 1'b0}, 3'd0));
      in_mask_lh  <= round_mask(coef_shift(level, {pair, 1'b0}, 3'd1));
      in_mask_l1  <= round_mask(coef_shift(level, {pair, 1'b0}, 3'd4));
      in_mask_v   <= round_mask(coef_shift(level, {pair, 1'b1}, 3'd0));
      in_low      <= low_entry;
      in_high     <= high_entry;
    end
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  logic [11:0] low_magnitude   [ENTRY_COEFS];
  logic [11:0] high_magnitude  [ENTRY_COEFS];
  logic [11:0] group_magnitude [4];
  logic [3:0]  group_negative;

  always_comb begin
    for (int j = 0; j < ENTRY_COEFS; j++) begin
      if (j == 0) begin
        low_magnitude[j] = rounded_magnitude(in_low[COEF_BITS*j +: COEF_BITS], in_mask_dc);
      end else if (j < 4) begin
        low_magnitude[j] = rounded_magnitude(in_low[COEF_BITS*j +: COEF_BITS], in_mask_lh);
      end else begin
        low_magnitude[j] = rounded_magnitude(in_low[COEF_BITS*j +: COEF_BITS], in_mask_l1);
      end
      high_magnitude[j] = rounded_magnitude(in_high[COEF_BITS*j +: COEF_BITS], in_mask_v);
    end

    group_negative[0] = rounded_negative(in_low[0 +: COEF_BITS], in_mask_dc);
    for (int j = 1; j < 4; j++) begin
      group_negative[0] = group_negative[0] | rounded_negative(in_low[COEF_BITS*j +: COEF_BITS], in_mask_lh);
    end
    group_negative[1] = 1'b0;
    group_negative[2] = 1'b0;
    group_negative[3] = 1'b0;
    for (int j = 4; j < 8; j++) begin
      group_negative[1] = group_negative[1] | rounded_negative(in_low[COEF_BITS*j +: COEF_BITS], in_mask_l1);
    end
    for (int j = 0; j < 4; j++) begin
      group_negative[2] = group_negative[2] | rounded_negative(in_high[COEF_BITS*j +: COEF_BITS], in_mask_v);
      group_negative[3] = group_negative[3] | rounded_negative(in_high[COEF_BITS*(j+4) +: COEF_BITS], in_mask_v);
    end

    group_magnitude[0] = (low_magnitude[0] >> in_shift_dc) | ((low_magnitude[1] | low_magnitude[2] | low_magnitude[3]) >> in_shift_lh);
    group_magnitude[1] = (low_magnitude[4] | low_magnitude[5] | low_magnitude[6] | low_magnitude[7]) >> in_shift_l1;
    group_magnitude[2] = (high_magnitude[0] | high_magnitude[1] | high_magnitude[2] | high_magnitude[3]) >> in_shift_v;
    group_magnitude[3] = (high_magnitude[4] | high_magnitude[5] | high_magnitude[6] | high_magnitude[7]) >> in_shift_v;
  end

  // Only the six low magnitude bits are kept. Anything above them makes
  // the group too wide, so it is carried as one flag.
  logic       round_valid;
  logic       round_first;
  logic       round_last;
  logic [3:0] round_over;
  logic [5:0] round_magnitude [4];
  logic [3:0] round_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (!hold) begin
      round_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_first    <= 1'b0;
      round_last     <= 1'b0;
      round_over     <= '0;
      round_negative <= '0;
      for (int g = 0; g < 4; g++) begin
        round_magnitude[g] <= '0;
      end
    end else if (!hold && in_valid) begin
      round_first    <= in_first;
      round_last     <= in_last;
      round_negative <= group_negative;
      for (int g = 0; g < 4; g++) begin
        round_over[g]      <= (group_magnitude[g][11:6] != '0);
        round_magnitude[g] <= group_magnitude[g][5:0];
      end
    end
  end

  // ==========================================================================
  // Group widths
  // ==========================================================================

  logic [3:0] width [4];
  logic       cycle_over;
  logic [4:0] cycle_sum;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      width[g] = group_width(round_over[g], round_magnitude[g], round_negative[g]);
    end

    cycle_over = width[0][3] || width[1][3] || width[2][3] || width[3][3];
    cycle_sum  = 5'(width[0][2:0]) + 5'(width[1][2:0]) + 5'(width[2][2:0]) + 5'(width[3][2:0]);
  end

  logic       width_valid;
  logic       width_first;
  logic       width_last;
  logic       width_over;
  logic [4:0] width_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_valid <= 1'b0;
    end else if (!hold) begin
      width_valid <= round_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_first <= 1'b0;
      width_last  <= 1'b0;
      width_over  <= 1'b0;
      width_sum   <= '0;
    end else if (!hold && round_valid) begin
      width_first <= round_first;
      width_last  <= round_last;
      width_over  <= cycle_over;
      width_sum   <= cycle_sum;
    end
  end

  // ==========================================================================
  // Block totals
  // ==========================================================================

  logic       total_over;
  logic [6:0] total_sum;
  logic       acc_over;
  logic [6:0] acc_sum;

  assign total_over = width_over || (!width_first && acc_over);
  assign total_sum  = 7'(width_sum) + (width_first ? 7'd0 : acc_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_over <= 1'b0;
      acc_sum  <= '0;
    end else if (!hold && width_valid) begin
      acc_over <= total_over;
      acc_sum  <= total_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else if (!hold) begin
      fit_valid <= width_valid && width_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (!hold && width_valid && width_last) begin
      fit <= !total_over && (total_sum <= 7'(MAX_PAYLOAD_WIDTHS));
    end
  end

endmodule
