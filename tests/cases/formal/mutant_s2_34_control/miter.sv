// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// Both copies of fbc_transform are read from rtl/, the released one as it
// stands and the other with mutant.patch applied. hold is made here, because
// the mutant needs every run of held cycles to have an even length.
module miter
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_next,
  input  logic         rows_valid,
  input  logic [191:0] rows_top,
  input  logic [191:0] rows_bot,
  input  tag_t         rows_tag,
  output logic         equal,
  output logic         lemmas,
  output logic         assumed
);
  typedef struct packed {
    logic                    wr0_enable;
    logic [RF_ADDR_BITS-1:0] wr0_addr;
    logic [ENTRY_BITS-1:0]   wr0_data;
    logic                    wr1_enable;
    logic [RF_ADDR_BITS-1:0] wr1_addr;
    logic [ENTRY_BITS-1:0]   wr1_data;
    logic                    block_start;
    logic [1:0]              block_slot;
    tag_t                    block_tag;
  } out_t;

  out_t out_a, out_b;

  // Hold in whole slots
  // fbc_line_store decides hold at the last cycle of each 8-cycle slot,
  // counted from the core reset (Thebe-FBC Specification, section 7.3). The
  // model lets hold change at every second cycle from the reset, which
  // covers every such pattern.
  logic hold;
  logic slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
      hold       <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
      if (slot_phase) begin
        hold <= hold_next;
      end
    end
  end

  fbc_transform u_transform_a (.clk, .rst_n, .hold, .rows_valid, .rows_top, .rows_bot, .rows_tag,
    .wr0_enable(out_a.wr0_enable), .wr0_addr(out_a.wr0_addr), .wr0_data(out_a.wr0_data),
    .wr1_enable(out_a.wr1_enable), .wr1_addr(out_a.wr1_addr), .wr1_data(out_a.wr1_data),
    .block_start(out_a.block_start), .block_slot(out_a.block_slot), .block_tag(out_a.block_tag));

  fbc_transform_mutant u_transform_b (.clk, .rst_n, .hold, .rows_valid, .rows_top, .rows_bot, .rows_tag,
    .wr0_enable(out_b.wr0_enable), .wr0_addr(out_b.wr0_addr), .wr0_data(out_b.wr0_data),
    .wr1_enable(out_b.wr1_enable), .wr1_addr(out_b.wr1_addr), .wr1_data(out_b.wr1_data),
    .block_start(out_b.block_start), .block_slot(out_b.block_slot), .block_tag(out_b.block_tag));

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

  assign equal = out_a == out_b;

  // Induction lemmas
  // The mutated bit flips at every edge without a load, so it equals the
  // released bit XOR the parity of the edges since the load. That parity is
  // 0 when the block takes its first lifting cycle and 1 when block_tag reads
  // it, whatever whole slots are held in between. The other registers of the
  // two copies are equal, and the spacing counter follows the block through
  // the first stages. These make the check inductive in a few steps. They are
  // asserted, not assumed.
  logic flips;
  logic held_odd;
  logic registers_equal;
  logic tag_follows;
  logic block_follows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flips <= 1'b0;
    end else if (!hold && u_transform_a.in_valid) begin
      flips <= 1'b0;
    end else begin
      flips <= !flips;
    end
  end

  assign held_odd = hold && slot_phase;

  assign registers_equal =
       u_transform_a.in_valid     == u_transform_b.in_valid
    && u_transform_a.in_top       == u_transform_b.in_top
    && u_transform_a.in_bot       == u_transform_b.in_bot
    && u_transform_a.in_tag       == u_transform_b.in_tag
    && u_transform_a.phase_q      == u_transform_b.phase_q
    && u_transform_a.top_q        == u_transform_b.top_q
    && u_transform_a.bottom_q     == u_transform_b.bottom_q
    && u_transform_a.slot_q       == u_transform_b.slot_q
    && u_transform_a.next_slot    == u_transform_b.next_slot
    && u_transform_a.lift_valid   == u_transform_b.lift_valid
    && u_transform_a.lift_first   == u_transform_b.lift_first
    && u_transform_a.lift_addr    == u_transform_b.lift_addr
    && u_transform_a.lift_low_h1  == u_transform_b.lift_low_h1
    && u_transform_a.lift_low_l1  == u_transform_b.lift_low_l1
    && u_transform_a.lift_high_h1 == u_transform_b.lift_high_h1
    && u_transform_a.lift_high_l1 == u_transform_b.lift_high_l1;

  assign tag_follows =
       u_transform_a.tag_q == (u_transform_b.tag_q ^ {{(TAG_BITS - 2){1'b0}}, flips, 1'b0})
    && (!u_transform_a.phase_q[0] || flips == held_odd)
    && (!u_transform_a.lift_first || flips == !held_odd);

  assign block_follows =
       (!u_transform_a.in_valid || block_gap == 4'd1)
    && (!u_transform_a.phase_q[0] || block_gap == 4'd2)
    && (!u_transform_a.lift_first || block_gap == 4'd3);

  assign lemmas = registers_equal && tag_follows && block_follows;
endmodule
