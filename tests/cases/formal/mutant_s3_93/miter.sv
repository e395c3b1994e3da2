// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// fbc_level_search is read from rtl/ twice, the released copy as it stands
// and the other with mutant.patch applied, and each drives its own copy of
// evaluator 3, which the mutant reaches. Evaluators 0 to 2 are cut out: their
// answers are free inputs, the same for both copies, and so are the entries
// that the register file returns. The checks are the outputs equal and
// assumed, which proof.sby turns into an assertion and an assumption, since
// the RTL's own assertions are read with --ignore-assertions.
module miter
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  block_start,
  input  logic [1:0]            block_slot,
  input  tag_t                  block_tag,
  input  logic [2:0]            fit_valid_low,
  input  logic [2:0]            fit_low,
  input  logic [ENTRY_BITS-1:0] low_entry,
  input  logic [ENTRY_BITS-1:0] high_entry,
  output logic                  equal,
  output logic                  assumed
);
  typedef struct packed {
    logic                    rd0_valid;
    logic [RF_ADDR_BITS-1:0] rd0_addr;
    logic                    rd1_valid;
    logic [RF_ADDR_BITS-1:0] rd1_addr;
    logic                    eval_valid;
    logic [1:0]              eval_pair;
    logic [3:0][3:0]         eval_level;
    logic [2:0]              eval_active;
    logic                    pack_valid;
    logic [3:0]              pack_level;
    logic [1:0]              pack_slot;
    tag_t                    pack_tag;
  } out_t;

  out_t       out_a, out_b;
  logic       active_a, active_b;
  logic       fit_valid_a, fit_valid_b, fit_a, fit_b;

  fbc_level_search #(.NUM_EVALUATORS(4)) u_search_a (.clk, .rst_n, .hold, .block_start, .block_slot, .block_tag,
    .rd0_valid(out_a.rd0_valid), .rd0_addr(out_a.rd0_addr), .rd1_valid(out_a.rd1_valid), .rd1_addr(out_a.rd1_addr),
    .eval_valid(out_a.eval_valid), .eval_pair(out_a.eval_pair), .eval_level(out_a.eval_level),
    .eval_active({active_a, out_a.eval_active}),
    .fit_valid({fit_valid_a, fit_valid_low}), .fit({fit_a, fit_low}),
    .pack_valid(out_a.pack_valid), .pack_level(out_a.pack_level), .pack_slot(out_a.pack_slot),
    .pack_tag(out_a.pack_tag));
  fbc_level_eval u_eval_a (.clk, .rst_n, .hold, .valid(out_a.eval_valid), .active(active_a),
    .pair(out_a.eval_pair), .level(out_a.eval_level[3]), .low_entry, .high_entry,
    .fit_valid(fit_valid_a), .fit(fit_a));

  fbc_level_search_mutant #(.NUM_EVALUATORS(4)) u_search_b (.clk, .rst_n, .hold, .block_start, .block_slot,
    .block_tag,
    .rd0_valid(out_b.rd0_valid), .rd0_addr(out_b.rd0_addr), .rd1_valid(out_b.rd1_valid), .rd1_addr(out_b.rd1_addr),
    .eval_valid(out_b.eval_valid), .eval_pair(out_b.eval_pair), .eval_level(out_b.eval_level),
    .eval_active({active_b, out_b.eval_active}),
    .fit_valid({fit_valid_b, fit_valid_low}), .fit({fit_b, fit_low}),
    .pack_valid(out_b.pack_valid), .pack_level(out_b.pack_level), .pack_slot(out_b.pack_slot),
    .pack_tag(out_b.pack_tag));
  fbc_level_eval u_eval_b (.clk, .rst_n, .hold, .valid(out_b.eval_valid), .active(active_b),
    .pair(out_b.eval_pair), .level(out_b.eval_level[3]), .low_entry, .high_entry,
    .fit_valid(fit_valid_b), .fit(fit_b));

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

  assign assumed = !(rst_n && block_start && !hold) || block_gap == 4'd8 || block_gap >= 4'd14;

  // Everything that leaves the search but the enable of evaluator 3, which
  // only that evaluator reads
  assign equal = out_a == out_b;
endmodule
