// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// Both copies of fbc_level_search are read from rtl/, the released one as it
// stands and the other with mutant.patch applied. The evaluators are not
// instantiated. Each block instead carries a free level limit, the finest
// level that fits it, and every answer that a search reads is whether the
// level under test lies at or below that limit. This is fit as the
// Thebe-FBC Specification gives it: monotone in level (section 5.7), so the
// levels that fit a block are exactly 0 to its limit (section 6.3), for the
// same entries in both rounds (section 7.2, the register-file bound). Both
// copies read the same answers, which holds for every evaluator that the
// released copy takes, because both copies test the same levels. The
// mutant also enables evaluators that the released copy leaves idle, so
// eval_active is the one output that is not compared. The evaluators pass
// nothing on but fit and fit_valid, and fit_valid reaches only assertions.
// Beside the searches, two released fbc_level_eval take the same pairs in
// the order that the search issues them, one at a level no finer than the
// other, and the finer must never fit where the coarser fails. This checks
// the monotone fit of the evaluator itself.
module miter
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,
  input  logic                    block_start,
  input  logic [1:0]              block_slot,
  input  tag_t                    block_tag,
  input  logic [3:0]              block_limit,
  input  logic [3:0]              fit_valid,
  input  logic [3:0]              fit,
  input  logic                    test_valid,
  input  logic                    test_active,
  input  logic [1:0]              test_pair,
  input  logic [3:0]              coarse_level,
  input  logic [3:0]              fine_level,
  input  logic [ENTRY_BITS-1:0]   low_entry,
  input  logic [ENTRY_BITS-1:0]   high_entry,
  output logic                    equal,
  output logic                    monotone,
  output logic                    assumed
);
  typedef struct packed {
    logic                    rd0_valid;
    logic [RF_ADDR_BITS-1:0] rd0_addr;
    logic                    rd1_valid;
    logic [RF_ADDR_BITS-1:0] rd1_addr;
    logic                    eval_valid;
    logic [1:0]              eval_pair;
    logic [3:0][3:0]         eval_level;
    logic                    pack_valid;
    logic [3:0]              pack_level;
    logic [1:0]              pack_slot;
    tag_t                    pack_tag;
  } out_t;

  out_t       out_a, out_b;
  logic [3:0] active_a, active_b;

  fbc_level_search #(.NUM_EVALUATORS(4)) u_search_a (.clk, .rst_n, .hold, .block_start, .block_slot, .block_tag,
    .rd0_valid(out_a.rd0_valid), .rd0_addr(out_a.rd0_addr), .rd1_valid(out_a.rd1_valid), .rd1_addr(out_a.rd1_addr),
    .eval_valid(out_a.eval_valid), .eval_pair(out_a.eval_pair), .eval_level(out_a.eval_level),
    .eval_active(active_a), .fit_valid, .fit,
    .pack_valid(out_a.pack_valid), .pack_level(out_a.pack_level), .pack_slot(out_a.pack_slot), .pack_tag(out_a.pack_tag));

  fbc_level_search_mutant #(.NUM_EVALUATORS(4)) u_search_b (.clk, .rst_n, .hold, .block_start, .block_slot, .block_tag,
    .rd0_valid(out_b.rd0_valid), .rd0_addr(out_b.rd0_addr), .rd1_valid(out_b.rd1_valid), .rd1_addr(out_b.rd1_addr),
    .eval_valid(out_b.eval_valid), .eval_pair(out_b.eval_pair), .eval_level(out_b.eval_level),
    .eval_active(active_b), .fit_valid, .fit,
    .pack_valid(out_b.pack_valid), .pack_level(out_b.pack_level), .pack_slot(out_b.pack_slot), .pack_tag(out_b.pack_tag));

  // Level limit of each block, carried beside the search's own age line
  logic [3:0] limit_line [18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 18; a++) begin
        limit_line[a] <= '0;
      end
    end else if (!hold) begin
      limit_line[0] <= block_limit;
      for (int a = 1; a < 18; a++) begin
        limit_line[a] <= limit_line[a-1];
      end
    end
  end

  // Answers in the two cycles where the search reads them: round 1 tests
  // levels 3, 6, 9 and 12, and round 2 level round2_low + k + 1
  logic [3:0] round1_fit;
  logic [3:0] round2_fit;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      round1_fit[k] = 5'(3 * (k + 1)) <= 5'(limit_line[6]);
      round2_fit[k] = 5'(u_search_a.round2_low) + 5'(k + 1) <= 5'(limit_line[17]);
    end
  end

  // Block spacing rule, which fbc_transform asserts on rows_valid
  // (a_block_spacing). block_start follows rows_valid by a fixed number of
  // unheld cycles, so the rule holds for it too.
  logic [3:0] block_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_gap <= '1;
    end else if (!hold) begin
      if (block_start) begin
        block_gap <= 4'd1;
      end else if (block_gap != '1) begin
        block_gap <= block_gap + 4'd1;
      end
    end
  end

  // Evaluator fit, monotone in level
  // Pairs 0, 1 and 2 of a test follow in consecutive unheld cycles, as the
  // search issues them.
  logic       coarse_fit_valid, coarse_fit, fine_fit_valid, fine_fit;
  logic       test_issue;
  logic [1:0] test_next;

  fbc_level_eval u_eval_coarse (.clk, .rst_n, .hold, .valid(test_valid), .active(test_active), .pair(test_pair),
    .level(coarse_level), .low_entry, .high_entry, .fit_valid(coarse_fit_valid), .fit(coarse_fit));
  fbc_level_eval u_eval_fine (.clk, .rst_n, .hold, .valid(test_valid), .active(test_active), .pair(test_pair),
    .level(fine_level), .low_entry, .high_entry, .fit_valid(fine_fit_valid), .fit(fine_fit));

  assign test_issue = !hold && test_valid && test_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_next <= 2'd0;
    end else if (test_issue) begin
      test_next <= (test_pair == 2'd2) ? 2'd0 : test_pair + 2'd1;
    end
  end

  assign assumed = (!(rst_n && block_start && !hold) || block_gap == 4'd8 || block_gap >= 4'd14)
                && (!(rst_n && !hold && u_search_a.line_valid[6]) || fit == round1_fit)
                && (!(rst_n && !hold && u_search_a.line_valid[17]) || fit == round2_fit)
                && coarse_level <= fine_level
                && (!test_issue || test_pair == test_next)
                && (hold || test_next == 2'd0 || (test_valid && test_active));

  assign equal    = out_a == out_b;
  assign monotone = coarse_fit_valid == fine_fit_valid && (!fine_fit_valid || !fine_fit || coarse_fit);
endmodule
