// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

module miter
  import fbc_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  hold_next,
  input logic                  valid,
  input logic                  active,
  input logic [1:0]            pair,
  input logic [3:0]            level,
  input logic [ENTRY_BITS-1:0] low_entry,
  input logic [ENTRY_BITS-1:0] high_entry
);
  // Hold for whole slots of 8 cycles, decided in the last cycle of each
  // slot as fbc_line_store does it from the same core reset
  logic [2:0] slot_q;
  logic       hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      hold   <= 1'b0;
    end else begin
      slot_q <= slot_q + 3'd1;
      if (slot_q == 3'd7)
        hold <= hold_next;
    end
  end

  logic fit_valid_a, fit_a, fit_valid_b, fit_b;

  fbc_level_eval u_a (.clk, .rst_n, .hold, .valid, .active, .pair, .level, .low_entry, .high_entry,
                      .fit_valid(fit_valid_a), .fit(fit_a));
  fbc_level_eval_mutant u_b (.clk, .rst_n, .hold, .valid, .active, .pair, .level, .low_entry, .high_entry,
                      .fit_valid(fit_valid_b), .fit(fit_b));

  always_comb assert (fit_valid_a == fit_valid_b && fit_a == fit_b);
endmodule
