// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

module miter
  import fbc_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  hold,
  input logic                  valid,
  input logic                  active,
  input logic [1:0]            pair,
  input logic [3:0]            level,
  input logic [ENTRY_BITS-1:0] low_entry,
  input logic [ENTRY_BITS-1:0] high_entry
);
  logic fit_valid_a, fit_a, fit_valid_b, fit_b;
  fbc_level_eval u_a (.clk, .rst_n, .hold, .valid, .active, .pair, .level, .low_entry, .high_entry,
                      .fit_valid(fit_valid_a), .fit(fit_a));
  fbc_level_eval_mutant u_b (.clk, .rst_n, .hold, .valid, .active, .pair, .level, .low_entry, .high_entry,
                      .fit_valid(fit_valid_b), .fit(fit_b));
  always_comb assert (fit_valid_a == fit_valid_b && fit_a == fit_b);
endmodule
