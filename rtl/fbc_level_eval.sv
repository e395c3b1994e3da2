// ============================================================================
// fbc_level_eval.sv : fit test of one block at one level
// ============================================================================

module fbc_level_eval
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

  function automatic logic signed [11:0] quantize(input logic [COEF_BITS-1:0] coef, input logic [3:0] shift);
    logic signed [11:0] rounded;
    logic        [11:0] half;
    half     = (shift == 4'd0) ? 12'd0 : (12'd1 << (shift - 4'd1));
    rounded  = $signed({coef[COEF_BITS-1], coef}) + $signed(half);
    quantize = rounded >>> shift;
  endfunction

  // Shared width of four quantized values, and a flag for widths above 7
  function automatic logic [3:0] group_width(input logic signed [11:0] q0, input logic signed [11:0] q1,
                                             input logic signed [11:0] q2, input logic signed [11:0] q3);
    logic [11:0] magnitude;
    logic        nonzero;
    magnitude = (q0 ^ {12{q0[11]}}) | (q1 ^ {12{q1[11]}}) | (q2 ^ {12{q2[11]}}) | (q3 ^ {12{q3[11]}});
    nonzero   = (q0 != '0) || (q1 != '0) || (q2 != '0) || (q3 != '0);
    if (magnitude[11:6] != '0) begin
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
      group_width = {3'd0, nonzero};
    end
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                  in_valid;
  logic [1:0]            in_pair;
  logic [3:0]            in_level;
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
      in_pair  <= '0;
      in_level <= '0;
      in_low   <= '0;
      in_high  <= '0;
    end else if (!hold && valid && active) begin
      in_pair  <= pair;
      in_level <= level;
      in_low   <= low_entry;
      in_high  <= high_entry;
    end
  end

  // ==========================================================================
  // Rounding and group widths
  // ==========================================================================

  logic [3:0]         shift_dc;
  logic [3:0]         shift_lh;
  logic [3:0]         shift_l1;
  logic [3:0]         shift_v;
  logic signed [11:0] low_q  [ENTRY_COEFS];
  logic signed [11:0] high_q [ENTRY_COEFS];
  logic [3:0]         width  [4];
  logic               cycle_over;
  logic [4:0]         cycle_sum;

  assign shift_dc = coef_shift(in_level, {in_pair, 1'b0}, 3'd0);
  assign shift_lh = coef_shift(in_level, {in_pair, 1'b0}, 3'd1);
  assign shift_l1 = coef_shift(in_level, {in_pair, 1'b0}, 3'd4);
  assign shift_v  = coef_shift(in_level, {in_pair, 1'b1}, 3'd0);

  always_comb begin
    for (int j = 0; j < ENTRY_COEFS; j++) begin
      if (j == 0) begin
        low_q[j] = quantize(in_low[COEF_BITS*j +: COEF_BITS], shift_dc);
      end else if (j < 4) begin
        low_q[j] = quantize(in_low[COEF_BITS*j +: COEF_BITS], shift_lh);
      end else begin
        low_q[j] = quantize(in_low[COEF_BITS*j +: COEF_BITS], shift_l1);
      end
      high_q[j] = quantize(in_high[COEF_BITS*j +: COEF_BITS], shift_v);
    end

    width[0] = group_width(low_q[0], low_q[1], low_q[2], low_q[3]);
    width[1] = group_width(low_q[4], low_q[5], low_q[6], low_q[7]);
    width[2] = group_width(high_q[0], high_q[1], high_q[2], high_q[3]);
    width[3] = group_width(high_q[4], high_q[5], high_q[6], high_q[7]);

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
      width_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_first <= 1'b0;
      width_last  <= 1'b0;
      width_over  <= 1'b0;
      width_sum   <= '0;
    end else if (!hold && in_valid) begin
      width_first <= (in_pair == 2'd0);
      width_last  <= (in_pair == 2'd2);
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
      fit <= 1'b0;
    end else if (!hold && width_valid && width_last) begin
      fit <= !total_over && (total_sum <= 7'(MAX_PAYLOAD_WIDTHS));
    end
  end

endmodule
