// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// Runs of the three pairs of a block in consecutive unheld cycles, as the
// search issues them to an evaluator
module pair_runs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic       go,
  input  logic       go_active,
  input  logic [3:0] go_level,
  output logic       idle,
  output logic       valid,
  output logic       active,
  output logic [1:0] pair,
  output logic [3:0] level
);
  logic [1:0] next_q;
  logic       active_q;
  logic [3:0] level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_q   <= '0;
      active_q <= 1'b0;
      level_q  <= '0;
    end else if (!hold) begin
      if (next_q == 2'd0 && go) begin
        next_q   <= 2'd1;
        active_q <= go_active;
        level_q  <= go_level;
      end else if (next_q == 2'd1) begin
        next_q <= 2'd2;
      end else begin
        next_q <= 2'd0;
      end
    end
  end

  assign idle   = next_q == 2'd0;
  assign valid  = !idle || go;
  assign pair   = next_q;
  assign active = idle ? go_active : active_q;
  assign level  = idle ? go_level : level_q;
endmodule

// fbc_level_search is read from rtl/ twice, the released copy as it stands
// and the other with mutant.patch applied. Their evaluators are cut out, and
// the miter answers for them in the result cycles of each round from a set of
// fitting levels of each block, free but for one rule: a block that fits at
// level 10 also fits at level 9. An idle evaluator keeps its last answer.
// Two copies of fbc_level_eval, also from rtl/, show that the evaluator
// answers that way: with any history before, a run of the same three pairs
// at level 9 or 10 in one copy fits only if it fits at level 9 in the other.
// The checks are the outputs equal and assumed, which proof.sby turns into an
// assertion and an assumption, since the RTL's own assertions are read with
// --ignore-assertions.
module miter
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  block_start,
  input  logic [1:0]            block_slot,
  input  tag_t                  block_tag,
  input  logic [15:0]           block_fits,
  input  logic                  compare,
  input  logic [1:0]            go,
  input  logic [1:0]            go_active,
  input  logic [1:0][3:0]       go_level,
  input  logic                  compare_level,
  input  logic [1:0][ENTRY_BITS-1:0] low_entry,
  input  logic [1:0][ENTRY_BITS-1:0] high_entry,
  output logic                  equal,
  output logic                  assumed
);
  localparam int LINE_LENGTH = 18;

  // ==========================================================================
  // Search with answers from the fitting levels
  // ==========================================================================

  typedef struct packed {
    logic                    rd0_valid;
    logic [RF_ADDR_BITS-1:0] rd0_addr;
    logic                    rd1_valid;
    logic [RF_ADDR_BITS-1:0] rd1_addr;
    logic                    eval_valid;
    logic [1:0]              eval_pair;
    logic [3:0][3:0]         eval_level;
    logic [1:0]              eval_active;
    logic                    pack_valid;
    logic [3:0]              pack_level;
    logic [1:0]              pack_slot;
    tag_t                    pack_tag;
  } out_t;

  out_t       out_a, out_b;
  logic [1:0] active_a, active_b;
  logic [3:0] fit_a, fit_b;

  fbc_level_search #(.NUM_EVALUATORS(4)) u_search_a (.clk, .rst_n, .hold, .block_start, .block_slot, .block_tag,
    .rd0_valid(out_a.rd0_valid), .rd0_addr(out_a.rd0_addr), .rd1_valid(out_a.rd1_valid), .rd1_addr(out_a.rd1_addr),
    .eval_valid(out_a.eval_valid), .eval_pair(out_a.eval_pair), .eval_level(out_a.eval_level),
    .eval_active({active_a, out_a.eval_active}), .fit_valid(4'b0), .fit(fit_a),
    .pack_valid(out_a.pack_valid), .pack_level(out_a.pack_level), .pack_slot(out_a.pack_slot),
    .pack_tag(out_a.pack_tag));

  fbc_level_search_mutant #(.NUM_EVALUATORS(4)) u_search_b (.clk, .rst_n, .hold, .block_start, .block_slot,
    .block_tag,
    .rd0_valid(out_b.rd0_valid), .rd0_addr(out_b.rd0_addr), .rd1_valid(out_b.rd1_valid), .rd1_addr(out_b.rd1_addr),
    .eval_valid(out_b.eval_valid), .eval_pair(out_b.eval_pair), .eval_level(out_b.eval_level),
    .eval_active({active_b, out_b.eval_active}), .fit_valid(4'b0), .fit(fit_b),
    .pack_valid(out_b.pack_valid), .pack_level(out_b.pack_level), .pack_slot(out_b.pack_slot),
    .pack_tag(out_b.pack_tag));

  // The fitting levels travel with their block through the search's age line
  logic [15:0] fits_line [LINE_LENGTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < LINE_LENGTH; a++)
        fits_line[a] <= '0;
    end else if (!hold) begin
      fits_line[0] <= block_fits;
      for (int a = 1; a < LINE_LENGTH; a++)
        fits_line[a] <= fits_line[a-1];
    end
  end

  // Round 1 tests levels 3, 6, 9 and 12, and round 2 tests round2_low + k + 1
  // where that lies below round2_high
  logic       round1_result, round2_result;
  logic [3:0] last_a, last_b;

  assign round1_result = u_search_a.line_valid[6];
  assign round2_result = u_search_a.line_valid[17];

  always_comb begin
    fit_a = last_a;
    fit_b = last_b;
    for (int k = 0; k < 4; k++) begin
      if (round1_result) begin
        fit_a[k] = fits_line[6][3 * (k + 1)];
        fit_b[k] = fits_line[6][3 * (k + 1)];
      end else if (round2_result) begin
        if (5'(u_search_a.round2_low) + 5'(k + 1) < u_search_a.round2_high)
          fit_a[k] = fits_line[17][u_search_a.round2_low + 4'(k + 1)];
        if (5'(u_search_b.round2_low) + 5'(k + 1) < u_search_b.round2_high)
          fit_b[k] = fits_line[17][u_search_b.round2_low + 4'(k + 1)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_a <= '0;
      last_b <= '0;
    end else if (!hold) begin
      last_a <= fit_a;
      last_b <= fit_b;
    end
  end

  // Block spacing rule, which fbc_transform asserts on rows_valid a fixed
  // number of unheld cycles ahead of block_start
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

  // ==========================================================================
  // Evaluator answers ordered by level
  // ==========================================================================

  logic [1:0]      idle, valid, run_active, fit_valid, fit;
  logic [1:0][1:0] pair;
  logic [1:0][3:0] level;

  for (genvar c = 0; c < 2; c++) begin : gen_copy
    pair_runs u_runs (.clk, .rst_n, .hold, .go(go[c]), .go_active(go_active[c]), .go_level(go_level[c]),
      .idle(idle[c]), .valid(valid[c]), .active(run_active[c]), .pair(pair[c]), .level(level[c]));
    fbc_level_eval u_eval (.clk, .rst_n, .hold, .valid(valid[c]), .active(run_active[c]), .pair(pair[c]),
      .level(level[c]), .low_entry(low_entry[c]), .high_entry(high_entry[c]),
      .fit_valid(fit_valid[c]), .fit(fit[c]));
  end

  // A compared run starts in both copies at once, active, with the same
  // pairs, level 9 in copy 0 and level 9 or 10 in copy 1. Its answer arrives
  // six unheld cycles after the first pair.
  logic       compare_start;
  logic [1:0] compared_q;
  logic [5:0] answer_q;

  assign compare_start = compare && idle[0] && idle[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared_q <= '0;
      answer_q   <= '0;
    end else if (!hold) begin
      compared_q <= {compared_q[0], compare_start};
      answer_q   <= {answer_q[4:0], compare_start};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_comb begin
    assumed = 1'b1;
    if (rst_n && block_start && !hold && !(block_gap == 4'd8 || block_gap >= 4'd14))
      assumed = 1'b0;
    if (rst_n && block_start && !hold && block_fits[10] && !block_fits[9])
      assumed = 1'b0;
    if (rst_n && compare_start
        && !(go == 2'b11 && go_active == 2'b11 && go_level[0] == 4'd9 && go_level[1] == 4'd9 + 4'(compare_level)))
      assumed = 1'b0;
    if (rst_n && (compare_start || compared_q != '0)
        && !(low_entry[0] == low_entry[1] && high_entry[0] == high_entry[1]))
      assumed = 1'b0;
  end

  always_comb begin
    equal = out_a == out_b;
    if (rst_n && answer_q[5] && !(fit_valid == 2'b11 && (!fit[1] || fit[0])))
      equal = 1'b0;
  end
endmodule
