// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// fbc_transform and fbc_level_search are read from rtl/, and the mutant's
// copy of fbc_transform has mutant.patch applied. The checks are the outputs
// equal and assumed, which proof.sby turns into an assertion and an
// assumption, since the RTL's own assertions are read with
// --ignore-assertions.
module miter
  import fbc_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         hold,
  input logic         rows_valid,
  input logic [191:0] rows_top,
  input logic [191:0] rows_bot,
  input tag_t         rows_tag,
  input logic [3:0]   fit_valid,
  input logic [3:0]   fit,
  output logic        equal,
  output logic        assumed
);
  typedef struct packed {
    logic                    wr0_enable;
    logic [RF_ADDR_BITS-1:0] wr0_addr;
    logic                    wr1_enable;
    logic [RF_ADDR_BITS-1:0] wr1_addr;
    logic                    block_start;
    logic                    rd0_valid;
    logic [RF_ADDR_BITS-1:0] rd0_addr;
    logic                    rd1_valid;
    logic [RF_ADDR_BITS-1:0] rd1_addr;
    logic                    eval_valid;
    logic [1:0]              eval_pair;
    logic [3:0][3:0]         eval_level;
    logic [3:0]              eval_active;
    logic                    pack_valid;
    logic [3:0]              pack_level;
    logic [1:0]              pack_slot;
    tag_t                    pack_tag;
  } core_out_t;

  core_out_t out_a, out_b;
  logic [1:0] slot_a, slot_b;
  tag_t       tag_a, tag_b;
  logic [ENTRY_BITS-1:0] unused_a0, unused_a1, unused_b0, unused_b1;

  fbc_transform u_transform_a (.clk, .rst_n, .hold, .rows_valid, .rows_top, .rows_bot, .rows_tag,
    .wr0_enable(out_a.wr0_enable), .wr0_addr(out_a.wr0_addr), .wr0_data(unused_a0),
    .wr1_enable(out_a.wr1_enable), .wr1_addr(out_a.wr1_addr), .wr1_data(unused_a1),
    .block_start(out_a.block_start), .block_slot(slot_a), .block_tag(tag_a));
  fbc_level_search #(.NUM_EVALUATORS(4)) u_search_a (.clk, .rst_n, .hold,
    .block_start(out_a.block_start), .block_slot(slot_a), .block_tag(tag_a),
    .rd0_valid(out_a.rd0_valid), .rd0_addr(out_a.rd0_addr), .rd1_valid(out_a.rd1_valid), .rd1_addr(out_a.rd1_addr),
    .eval_valid(out_a.eval_valid), .eval_pair(out_a.eval_pair), .eval_level(out_a.eval_level),
    .eval_active(out_a.eval_active), .fit_valid, .fit,
    .pack_valid(out_a.pack_valid), .pack_level(out_a.pack_level), .pack_slot(out_a.pack_slot), .pack_tag(out_a.pack_tag));

  fbc_transform_mutant u_transform_b (.clk, .rst_n, .hold, .rows_valid, .rows_top, .rows_bot, .rows_tag,
    .wr0_enable(out_b.wr0_enable), .wr0_addr(out_b.wr0_addr), .wr0_data(unused_b0),
    .wr1_enable(out_b.wr1_enable), .wr1_addr(out_b.wr1_addr), .wr1_data(unused_b1),
    .block_start(out_b.block_start), .block_slot(slot_b), .block_tag(tag_b));
  fbc_level_search #(.NUM_EVALUATORS(4)) u_search_b (.clk, .rst_n, .hold,
    .block_start(out_b.block_start), .block_slot(slot_b), .block_tag(tag_b),
    .rd0_valid(out_b.rd0_valid), .rd0_addr(out_b.rd0_addr), .rd1_valid(out_b.rd1_valid), .rd1_addr(out_b.rd1_addr),
    .eval_valid(out_b.eval_valid), .eval_pair(out_b.eval_pair), .eval_level(out_b.eval_level),
    .eval_active(out_b.eval_active), .fit_valid, .fit,
    .pack_valid(out_b.pack_valid), .pack_level(out_b.pack_level), .pack_slot(out_b.pack_slot), .pack_tag(out_b.pack_tag));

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

  // Everything that leaves the transform and the search is equal, the
  // entry data aside, which the mutated registers do not reach
  assign equal = out_a == out_b;
endmodule
