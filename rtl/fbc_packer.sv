// ============================================================================
// fbc_packer.sv : rounding at the chosen level and word packing
// ============================================================================

module fbc_packer
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,

  // Chosen level from the search
  input  logic                    pack_valid,
  input  logic [3:0]              pack_level,
  input  logic [1:0]              pack_slot,
  input  tag_t                    pack_tag,

  // Read ports 2 and 3
  output logic                    rd2_valid,
  output logic [RF_ADDR_BITS-1:0] rd2_addr,
  input  logic [ENTRY_BITS-1:0]   rd2_data,
  output logic                    rd3_valid,
  output logic [RF_ADDR_BITS-1:0] rd3_addr,
  input  logic [ENTRY_BITS-1:0]   rd3_data,

  // Packed word to the line store
  output logic                    word_valid,
  output logic [WORD_BITS-1:0]    word_data,
  output tag_t                    word_tag
);

  localparam int GROUP_FIELD_BITS = 4 * MAX_GROUP_W;
  localparam int OFFSET_BITS      = 7;

  // Bits at and above the rounding bit s-1, none for s = 0
  function automatic logic [11:0] round_mask(input logic [3:0] shift);
    for (int k = 0; k < 12; k++) begin
      round_mask[k] = (shift != 4'd0) && (k + 1 >= int'(shift));
    end
  endfunction

  // (c + 2^(s-1)) >>> s. The addition is built as an increment from the
  // rounding bit up: bit k takes a carry when every masked bit below it is set.
  function automatic logic signed [11:0] quantize(input logic [COEF_BITS-1:0] coef, input logic [11:0] mask,
                                                  input logic [3:0] shift);
    logic [11:0] value;
    logic [11:0] propagate;
    logic [11:0] rounded;
    value     = {coef[COEF_BITS-1], coef};
    propagate = value | ~mask;
    for (int k = 0; k < 12; k++) begin
      rounded[k] = value[k] ^ (mask[k] && &(propagate | ~((12'd1 << k) - 12'd1)));
    end
    quantize = $signed(rounded) >>> shift;
  endfunction

  // Shared width of four seven-bit values
  function automatic logic [EXP_BITS-1:0] group_width(input logic [MAX_GROUP_W-1:0] q0, input logic [MAX_GROUP_W-1:0] q1,
                                                     input logic [MAX_GROUP_W-1:0] q2, input logic [MAX_GROUP_W-1:0] q3);
    logic [MAX_GROUP_W-1:0] magnitude;
    logic                   nonzero;
    magnitude = (q0 ^ {MAX_GROUP_W{q0[MAX_GROUP_W-1]}}) | (q1 ^ {MAX_GROUP_W{q1[MAX_GROUP_W-1]}})
              | (q2 ^ {MAX_GROUP_W{q2[MAX_GROUP_W-1]}}) | (q3 ^ {MAX_GROUP_W{q3[MAX_GROUP_W-1]}});
    nonzero   = (q0 != '0) || (q1 != '0) || (q2 != '0) || (q3 != '0);
    if (magnitude[5]) begin
      group_width = 3'd7;
    end else if (magnitude[4]) begin
      group_width = 3'd6;
    end else if (magnitude[3]) begin
      group_width = 3'd5;
    end else if (magnitude[2]) begin
      group_width = 3'd4;
    end else if (magnitude[1]) begin
      group_width = 3'd3;
    end else if (magnitude[0]) begin
      group_width = 3'd2;
    end else begin
      group_width = {2'd0, nonzero};
    end
  endfunction

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [1:0] issue_q;
  logic [1:0] read_pair;
  logic [1:0] block_slot;
  logic [3:0] block_level;
  tag_t       block_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q   <= '0;
      rd2_valid <= 1'b0;
      rd3_valid <= 1'b0;
    end else if (!hold) begin
      issue_q   <= {issue_q[0], pack_valid};
      rd2_valid <= pack_valid || issue_q[0] || issue_q[1];
      rd3_valid <= pack_valid || issue_q[0] || issue_q[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_slot  <= '0;
      block_level <= '0;
      block_tag   <= '0;
    end else if (!hold && pack_valid) begin
      block_slot  <= pack_slot;
      block_level <= pack_level;
      block_tag   <= pack_tag;
    end
  end

  logic [1:0]              issue_slot;
  logic [1:0]              issue_pair;
  logic [RF_ADDR_BITS-1:0] issue_addr;

  assign issue_slot = pack_valid ? pack_slot : block_slot;
  assign issue_pair = issue_q[1] ? 2'd2 : (issue_q[0] ? 2'd1 : 2'd0);
  assign issue_addr = RF_ADDR_BITS'(BLOCK_ENTRIES) * RF_ADDR_BITS'(issue_slot) + RF_ADDR_BITS'({issue_pair, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd2_addr  <= '0;
      rd3_addr  <= '0;
      read_pair <= '0;
    end else if (!hold && (pack_valid || issue_q[0] || issue_q[1])) begin
      rd2_addr  <= issue_addr;
      rd3_addr  <= issue_addr + RF_ADDR_BITS'(1);
      read_pair <= issue_pair;
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                  in_valid;
  logic [1:0]            in_pair;
  logic [3:0]            in_shift_dc;
  logic [3:0]            in_shift_lh;
  logic [3:0]            in_shift_l1;
  logic [3:0]            in_shift_v;
  logic [11:0]           in_mask_dc;
  logic [11:0]           in_mask_lh;
  logic [11:0]           in_mask_l1;
  logic [11:0]           in_mask_v;
  logic [ENTRY_BITS-1:0] in_low;
  logic [ENTRY_BITS-1:0] in_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!hold) begin
      in_valid <= rd2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pair     <= '0;
      in_shift_dc <= '0;
      in_shift_lh <= '0;
      in_shift_l1 <= '0;
      in_shift_v  <= '0;
      in_mask_dc  <= '0;
      in_mask_lh  <= '0;
      in_mask_l1  <= '0;
      in_mask_v   <= '0;
      in_low      <= '0;
      in_high     <= '0;
    end else if (!hold && rd2_valid) begin
      in_pair     <= read_pair;
      in_shift_dc <= coef_shift(block_level, {read_pair, 1'b0}, 3'd0);
      in_shift_lh <= coef_shift(block_level, {read_pair, 1'b0}, 3'd1);
      in_shift_l1 <= coef_shift(block_level, {read_pair, 1'b0}, 3'd4);
      in_shift_v  <= coef_shift(block_level, {read_pair, 1'b1}, 3'd0);
      in_mask_dc  <= round_mask(coef_shift(block_level, {read_pair, 1'b0}, 3'd0));
      in_mask_lh  <= round_mask(coef_shift(block_level, {read_pair, 1'b0}, 3'd1));
      in_mask_l1  <= round_mask(coef_shift(block_level, {read_pair, 1'b0}, 3'd4));
      in_mask_v   <= round_mask(coef_shift(block_level, {read_pair, 1'b1}, 3'd0));
      in_low      <= rd2_data;
      in_high     <= rd3_data;
    end
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  logic signed [11:0] coef_q [2*ENTRY_COEFS];
  logic               round_over;

  always_comb begin
    for (int j = 0; j < ENTRY_COEFS; j++) begin
      if (j == 0) begin
        coef_q[j] = quantize(in_low[COEF_BITS*j +: COEF_BITS], in_mask_dc, in_shift_dc);
      end else if (j < 4) begin
        coef_q[j] = quantize(in_low[COEF_BITS*j +: COEF_BITS], in_mask_lh, in_shift_lh);
      end else begin
        coef_q[j] = quantize(in_low[COEF_BITS*j +: COEF_BITS], in_mask_l1, in_shift_l1);
      end
      coef_q[ENTRY_COEFS+j] = quantize(in_high[COEF_BITS*j +: COEF_BITS], in_mask_v, in_shift_v);
    end

    round_over = 1'b0;
    for (int i = 0; i < 2 * ENTRY_COEFS; i++) begin
      round_over = round_over || (coef_q[i][11:MAX_GROUP_W-1] != '0 && coef_q[i][11:MAX_GROUP_W-1] != '1);
    end
  end

  // Values are cut to seven bits here. The chosen level fits, so no group
  // is wider than that.
  logic                   round_valid;
  logic [1:0]             round_pair;
  logic                   round_wide;
  logic [MAX_GROUP_W-1:0] round_q [2*ENTRY_COEFS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (!hold) begin
      round_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_pair <= '0;
      round_wide <= 1'b0;
      for (int i = 0; i < 2 * ENTRY_COEFS; i++) begin
        round_q[i] <= '0;
      end
    end else if (!hold && in_valid) begin
      round_pair <= in_pair;
      round_wide <= round_over;
      for (int i = 0; i < 2 * ENTRY_COEFS; i++) begin
        round_q[i] <= coef_q[i][MAX_GROUP_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Group widths and fields
  // ==========================================================================

  logic [EXP_BITS-1:0]         width        [4];
  logic [GROUP_FIELD_BITS-1:0] group_field  [4];
  logic [OFFSET_BITS-1:0]      group_offset [4];
  logic [OFFSET_BITS-1:0]      cycle_bits;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      width[g] = group_width(round_q[4*g], round_q[4*g+1], round_q[4*g+2], round_q[4*g+3]);
    end

    for (int g = 0; g < 4; g++) begin
      group_field[g] = '0;
      for (int w = 1; w <= MAX_GROUP_W; w++) begin
        if (width[g] == EXP_BITS'(w)) begin
          for (int i = 0; i < 4; i++) begin
            for (int b = 0; b < w; b++) begin
              group_field[g][i*w+b] = round_q[4*g+i][b];
            end
          end
        end
      end
    end

    group_offset[0] = '0;
    for (int g = 1; g < 4; g++) begin
      group_offset[g] = group_offset[g-1] + {2'd0, width[g-1], 2'd0};
    end
    cycle_bits = group_offset[3] + {2'd0, width[3], 2'd0};
  end

  logic                        value_valid;
  logic [1:0]                  value_pair;
  logic                        value_over;
  logic [EXP_BITS-1:0]         value_width  [4];
  logic [GROUP_FIELD_BITS-1:0] value_field  [4];
  logic [OFFSET_BITS-1:0]      value_offset [4];
  logic [OFFSET_BITS-1:0]      value_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else if (!hold) begin
      value_valid <= round_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_pair   <= '0;
      value_over   <= 1'b0;
      value_length <= '0;
      for (int g = 0; g < 4; g++) begin
        value_width[g]  <= '0;
        value_field[g]  <= '0;
        value_offset[g] <= '0;
      end
    end else if (!hold && round_valid) begin
      value_pair   <= round_pair;
      value_over   <= round_wide;
      value_length <= cycle_bits;
      for (int g = 0; g < 4; g++) begin
        value_width[g]  <= width[g];
        value_field[g]  <= group_field[g];
        value_offset[g] <= group_offset[g];
      end
    end
  end

  // ==========================================================================
  // Field of four groups
  // ==========================================================================

  logic [PAYLOAD_BITS-1:0] cycle_field;

  always_comb begin
    cycle_field = '0;
    for (int g = 0; g < 4; g++) begin
      cycle_field = cycle_field | (PAYLOAD_BITS'(value_field[g]) << value_offset[g]);
    end
  end

  logic                    field_valid;
  logic [1:0]              field_pair;
  logic                    field_first;
  logic [PAYLOAD_BITS-1:0] field_bits;
  logic [OFFSET_BITS-1:0]  field_length;
  logic [4*EXP_BITS-1:0]   field_widths;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else if (!hold) begin
      field_valid <= value_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_pair   <= '0;
      field_first  <= 1'b0;
      field_bits   <= '0;
      field_length <= '0;
      field_widths <= '0;
    end else if (!hold && value_valid) begin
      field_pair   <= value_pair;
      field_first  <= (value_pair == 2'd0);
      field_bits   <= cycle_field;
      field_length <= value_length;
      field_widths <= {value_width[3], value_width[2], value_width[1], value_width[0]};
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // The offset is held once for the adder and once for each quarter of the
  // wide shifter. A single copy would steer all 88 bits of every shift
  // stage, and synthesis buffers such a load as a long inverter chain.
  localparam int SHIFT_COPIES = 4;
  localparam int SLICE_BITS   = PAYLOAD_BITS / SHIFT_COPIES;

  logic                                       first_field;
  logic [OFFSET_BITS-1:0]                     payload_offset;
  logic [SHIFT_COPIES-1:0][OFFSET_BITS-1:0]   shift_offset;
  logic [OFFSET_BITS-1:0]                     next_offset;
  logic [PAYLOAD_BITS-1:0]                    placed_field;
  logic [SHIFT_COPIES-1:0][PAYLOAD_BITS-1:0]  shifted_field;

  assign first_field = field_first;
  assign next_offset = (first_field ? OFFSET_BITS'(0) : payload_offset) + field_length;

  for (genvar slice = 0; slice < SHIFT_COPIES; slice++) begin : gen_shift_slice
    assign shifted_field[slice] = field_bits << shift_offset[slice];
    assign placed_field[slice*SLICE_BITS +: SLICE_BITS] = first_field
                                                        ? field_bits[slice*SLICE_BITS +: SLICE_BITS]
                                                        : shifted_field[slice][slice*SLICE_BITS +: SLICE_BITS];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_offset <= '0;
      shift_offset   <= '0;
      word_data      <= '0;
    end else if (!hold && field_valid) begin
      payload_offset <= next_offset;
      shift_offset   <= {SHIFT_COPIES{next_offset}};
      if (first_field) begin
        word_data <= {placed_field, 24'd0, field_widths, block_level};
      end else begin
        word_data[WORD_BITS-1:PAYLOAD_LSB] <= word_data[WORD_BITS-1:PAYLOAD_LSB] | placed_field;
        if (field_pair == 2'd1) begin
          word_data[4+4*EXP_BITS +: 4*EXP_BITS] <= field_widths;
        end else begin
          word_data[4+8*EXP_BITS +: 4*EXP_BITS] <= field_widths;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!hold) begin
      word_valid <= field_valid && (field_pair == 2'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_tag <= '0;
    end else if (!hold && field_valid && field_pair == 2'd2) begin
      word_tag <= block_tag;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_read_ports_single : assert property (@(posedge clk) disable iff (!rst_n)
    pack_valid |-> issue_q == 2'b00);

  a_level_fits : assert property (@(posedge clk) disable iff (!rst_n)
    value_valid |-> !value_over);

  a_payload_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    field_valid |-> next_offset <= OFFSET_BITS'(PAYLOAD_BITS));

endmodule
