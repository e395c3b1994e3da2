// ============================================================================
// miter.sv : two copies of a survivor compared where the search reads them
// ============================================================================

// fbc_level_search and fbc_level_eval are read from rtl/, and the mutant's
// copy of fbc_level_eval has mutant.patch applied. Evaluator 2 stands twice,
// released and mutant, on the same inputs, and the released one answers the
// search. The answers of evaluators 0, 1 and 3 and the entry data are free.
// The search reads fit[2] only in the two answer cycles below, and the extra
// fit_valid pulses of the mutant reach only the search's assertions, so an
// equal fit in those cycles leaves every output of the search unchanged.
module miter
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  block_start,
  input  logic [1:0]            block_slot,
  input  tag_t                  block_tag,
  input  logic [3:0]            fit_free,
  input  logic [ENTRY_BITS-1:0] low_entry,
  input  logic [ENTRY_BITS-1:0] high_entry,
  output logic                  equal,
  output logic                  lemmas,
  output logic                  assumed
);
  logic                    rd0_valid, rd1_valid, eval_valid, pack_valid;
  logic [RF_ADDR_BITS-1:0] rd0_addr, rd1_addr;
  logic [1:0]              eval_pair, pack_slot;
  logic [3:0][3:0]         eval_level;
  logic [3:0]              eval_active, fit_valid, fit;
  logic [3:0]              pack_level;
  tag_t                    pack_tag;
  logic                    fit_valid_b, fit_b;

  fbc_level_search #(.NUM_EVALUATORS(4)) u_search (.clk, .rst_n, .hold, .block_start, .block_slot, .block_tag,
    .rd0_valid, .rd0_addr, .rd1_valid, .rd1_addr, .eval_valid, .eval_pair, .eval_level, .eval_active,
    .fit_valid, .fit, .pack_valid, .pack_level, .pack_slot, .pack_tag);

  fbc_level_eval u_eval_a (.clk, .rst_n, .hold, .valid(eval_valid), .active(eval_active[2]), .pair(eval_pair),
    .level(eval_level[2]), .low_entry, .high_entry, .fit_valid(fit_valid[2]), .fit(fit[2]));
  fbc_level_eval_mutant u_eval_b (.clk, .rst_n, .hold, .valid(eval_valid), .active(eval_active[2]), .pair(eval_pair),
    .level(eval_level[2]), .low_entry, .high_entry, .fit_valid(fit_valid_b), .fit(fit_b));

  assign fit_valid[0] = 1'b0;
  assign fit_valid[1] = 1'b0;
  assign fit_valid[3] = 1'b0;
  assign fit[0]       = fit_free[0];
  assign fit[1]       = fit_free[1];
  assign fit[3]       = fit_free[3];

  // Block spacing rule, which fbc_transform asserts on rows_valid
  // (a_block_spacing). block_start follows rows_valid by a fixed number of
  // unheld cycles, so the rule holds for it too.
  logic [3:0] block_gap = '1;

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

  // Answer cycles of evaluator 2: round 1 for fit_low and fit_high, and
  // round 2 where chosen_level takes level round2_low + 3
  logic round1_read;
  logic round2_read;

  assign round1_read = !hold && u_search.line_valid[6];
  assign round2_read = !hold && u_search.line_valid[17] && (5'(u_search.round2_low) + 5'd3 < u_search.round2_high);

  assign equal = !(rst_n && (round1_read || round2_read)) || fit[2] == fit_b;

  // Induction lemmas
  // Each stage of the released evaluator is valid exactly where the age line
  // places a pair of round 1, or of round 2 when evaluator 2 takes part, and
  // the mutant's stage holds the same values wherever the released stage is
  // valid. The age line keeps the block spacing. These make the check
  // inductive in one step, where pdr had not finished after 30 minutes. They
  // are asserted, not assumed.
  logic [17:0] age;
  logic        round2_taken;
  logic        spacing;
  logic        issue;
  logic        released_stages;
  logic        mutant_stages;

  assign age          = u_search.line_valid;
  assign round2_taken = 5'(u_search.round2_low) + 5'd3 < u_search.round2_high;

  always_comb begin
    spacing = block_gap != '0;
    for (int a = 0; a < 18; a++) begin
      if (a + 1 < int'(block_gap) && age[a])
        spacing = 1'b0;
      if (block_gap != 4'd15 && a + 1 == int'(block_gap) && !age[a])
        spacing = 1'b0;
      for (int b = a + 1; b < 18; b++)
        if (age[a] && age[b] && b - a != 8 && b - a < 14)
          spacing = 1'b0;
    end
  end

  assign issue =
       eval_valid == (age[0] || age[1] || age[2] || age[11] || age[12] || age[13])
    && (!(age[0] || age[11]) || eval_pair == 2'd0)
    && (!(age[1] || age[12]) || eval_pair == 2'd1)
    && (!(age[2] || age[13]) || eval_pair == 2'd2)
    && (!(age[0] || age[1] || age[2]) || eval_active[2])
    && (!(age[11] || age[12] || age[13])
        || (u_search.round1_low == u_search.round2_low && u_search.round1_high == u_search.round2_high
            && eval_active[2] == round2_taken));

  assign released_stages =
       u_eval_a.in_valid    == (age[1] || age[2] || age[3] || ((age[12] || age[13] || age[14]) && round2_taken))
    && (!u_eval_a.in_valid || (u_eval_a.in_first == (age[1] || age[12]) && u_eval_a.in_last == (age[3] || age[14])))
    && u_eval_a.round_valid == (age[2] || age[3] || age[4] || ((age[13] || age[14] || age[15]) && round2_taken))
    && (!u_eval_a.round_valid
        || (u_eval_a.round_first == (age[2] || age[13]) && u_eval_a.round_last == (age[4] || age[15])))
    && u_eval_a.width_valid == (age[3] || age[4] || age[5] || ((age[14] || age[15] || age[16]) && round2_taken))
    && (!u_eval_a.width_valid
        || (u_eval_a.width_first == (age[3] || age[14]) && u_eval_a.width_last == (age[5] || age[16])))
    && u_eval_a.fit_valid   == (age[6] || (age[17] && round2_taken));

  assign mutant_stages =
       u_eval_a.in_first    == u_eval_b.in_first
    && u_eval_a.in_last     == u_eval_b.in_last
    && u_eval_a.in_shift_dc == u_eval_b.in_shift_dc
    && u_eval_a.in_shift_lh == u_eval_b.in_shift_lh
    && u_eval_a.in_shift_l1 == u_eval_b.in_shift_l1
    && u_eval_a.in_shift_v  == u_eval_b.in_shift_v
    && u_eval_a.in_mask_dc  == u_eval_b.in_mask_dc
    && u_eval_a.in_mask_lh  == u_eval_b.in_mask_lh
    && u_eval_a.in_mask_l1  == u_eval_b.in_mask_l1
    && u_eval_a.in_mask_v   == u_eval_b.in_mask_v
    && u_eval_a.in_low      == u_eval_b.in_low
    && u_eval_a.in_high     == u_eval_b.in_high
    && (!u_eval_a.round_valid
        || (u_eval_b.round_valid
            && u_eval_a.round_first == u_eval_b.round_first && u_eval_a.round_last == u_eval_b.round_last
            && u_eval_a.round_over == u_eval_b.round_over && u_eval_a.round_negative == u_eval_b.round_negative
            && u_eval_a.round_magnitude == u_eval_b.round_magnitude))
    && (!u_eval_a.width_valid
        || (u_eval_b.width_valid
            && u_eval_a.width_first == u_eval_b.width_first && u_eval_a.width_last == u_eval_b.width_last
            && u_eval_a.width_over == u_eval_b.width_over && u_eval_a.width_sum == u_eval_b.width_sum))
    && (!(u_eval_a.width_valid && !u_eval_a.width_first)
        || (u_eval_a.acc_over == u_eval_b.acc_over && u_eval_a.acc_sum == u_eval_b.acc_sum))
    && (!u_eval_a.fit_valid || u_eval_a.fit == u_eval_b.fit);

  assign lemmas = spacing && issue && released_stages && mutant_stages;
endmodule
