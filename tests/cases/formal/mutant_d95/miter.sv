// ============================================================================
// miter.sv : two copies of a survivor compared where their reads are used
// ============================================================================

// Clock gate in place of the wrapper and its IHP cell, a latch open while
// clk is low followed by an AND, as sg13g2_slgcp_1 behaves. proof.sby runs in
// multiclock mode, so the gated clock and clk are both edges of the model.
module fbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latch;
endmodule

// Both copies of fbc_coef_regfile are read from rtl/, the released one as it
// stands and the other with mutant.patch applied. One fbc_transform writes
// both, and one fbc_level_search and one fbc_packer address both, since none
// of them depends on the data read. The answers of the evaluators, which
// only move the chosen level, are free. The evaluators sample read ports 0
// and 1 only with !hold and rd0_valid (their valid is the same register),
// and the packer samples ports 2 and 3 only with !hold and rd2_valid, so
// equal data in those cycles leaves the coding datapath unchanged.
module miter
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold_next,
  input  logic         rows_valid,
  input  logic [191:0] rows_top,
  input  logic [191:0] rows_bot,
  input  tag_t         rows_tag,
  input  logic [3:0]   fit_valid,
  input  logic [3:0]   fit,
  output logic         equal,
  output logic         assumed
);
  logic                    wr0_enable, wr1_enable;
  logic [RF_ADDR_BITS-1:0] wr0_addr, wr1_addr;
  logic [ENTRY_BITS-1:0]   wr0_data, wr1_data;
  logic                    block_start;
  logic [1:0]              block_slot;
  tag_t                    block_tag;
  logic                    rd0_valid, rd1_valid, rd2_valid, rd3_valid;
  logic [RF_ADDR_BITS-1:0] rd0_addr, rd1_addr, rd2_addr, rd3_addr;
  logic [ENTRY_BITS-1:0]   rd0_a, rd1_a, rd2_a, rd3_a;
  logic [ENTRY_BITS-1:0]   rd0_b, rd1_b, rd2_b, rd3_b;
  logic                    pack_valid;
  logic [3:0]              pack_level;
  logic [1:0]              pack_slot;
  tag_t                    pack_tag;

  // hold is a clk register, as in fbc_line_store, so that it changes only at
  // clock edges of the model
  logic hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  fbc_transform u_transform (.clk, .rst_n, .hold, .rows_valid, .rows_top, .rows_bot, .rows_tag,
    .wr0_enable, .wr0_addr, .wr0_data, .wr1_enable, .wr1_addr, .wr1_data, .block_start, .block_slot, .block_tag);

  fbc_level_search #(.NUM_EVALUATORS(4)) u_search (.clk, .rst_n, .hold, .block_start, .block_slot, .block_tag,
    .rd0_valid, .rd0_addr, .rd1_valid, .rd1_addr, .eval_valid(), .eval_pair(), .eval_level(), .eval_active(),
    .fit_valid, .fit, .pack_valid, .pack_level, .pack_slot, .pack_tag);

  fbc_packer u_packer (.clk, .rst_n, .hold, .pack_valid, .pack_level, .pack_slot, .pack_tag,
    .rd2_valid, .rd2_addr, .rd2_data(rd2_a), .rd3_valid, .rd3_addr, .rd3_data(rd3_a),
    .word_valid(), .word_data(), .word_tag());

  fbc_coef_regfile u_regfile_a (.clk, .rst_n, .scan_en, .hold,
    .wr0_enable, .wr0_addr, .wr0_data, .wr1_enable, .wr1_addr, .wr1_data,
    .rd0_valid, .rd0_addr, .rd0_data(rd0_a), .rd1_valid, .rd1_addr, .rd1_data(rd1_a),
    .rd2_valid, .rd2_addr, .rd2_data(rd2_a), .rd3_valid, .rd3_addr, .rd3_data(rd3_a));

  fbc_coef_regfile_mutant u_regfile_b (.clk, .rst_n, .scan_en, .hold,
    .wr0_enable, .wr0_addr, .wr0_data, .wr1_enable, .wr1_addr, .wr1_data,
    .rd0_valid, .rd0_addr, .rd0_data(rd0_b), .rd1_valid, .rd1_addr, .rd1_data(rd1_b),
    .rd2_valid, .rd2_addr, .rd2_data(rd2_b), .rd3_valid, .rd3_addr, .rd3_data(rd3_b));

  // Block spacing rule of the row buffer, which fbc_transform asserts
  logic [3:0] block_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_gap <= '1;
    end else if (!hold) begin
      if (rows_valid) begin
        block_gap <= 4'd1;
      end else if (block_gap != '1) begin
        block_gap <= block_gap + 4'd1;
      end
    end
  end

  assign assumed = !(rst_n && rows_valid && !hold) || block_gap == 4'd8 || block_gap >= 4'd14;

  // Reads equal wherever they are sampled
  // The reads are compared at each rising edge of clk, where the evaluators
  // and the packer take them, and a mismatch is kept.
  logic read_differs;
  logic mismatch_q = 1'b0;

  assign read_differs = rst_n && !hold
                     && ((rd0_valid && rd0_a != rd0_b) || (rd1_valid && rd1_a != rd1_b)
                      || (rd2_valid && rd2_a != rd2_b) || (rd3_valid && rd3_a != rd3_b));

  always_ff @(posedge clk) begin
    mismatch_q <= mismatch_q || read_differs;
  end

  assign equal = !mismatch_q;
endmodule
