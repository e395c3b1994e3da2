// ============================================================================
// fbc_code_core.sv : block coding datapath from rows to packed word
// ============================================================================

module fbc_code_core
  import fbc_pkg::*;
#(
  parameter int NUM_EVALUATORS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,

  input  logic                 rows_valid,
  input  logic [191:0]         rows_top,
  input  logic [191:0]         rows_bot,
  input  tag_t                 rows_tag,

  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word_data,
  output tag_t                 word_tag
);

  // ==========================================================================
  // Transform
  // ==========================================================================

  logic                    wr0_enable;
  logic [RF_ADDR_BITS-1:0] wr0_addr;
  logic [ENTRY_BITS-1:0]   wr0_data;
  logic                    wr1_enable;
  logic [RF_ADDR_BITS-1:0] wr1_addr;
  logic [ENTRY_BITS-1:0]   wr1_data;
  logic                    block_start;
  logic [1:0]              block_slot;
  tag_t                    block_tag;

  fbc_transform u_transform (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .rows_valid (rows_valid),
    .rows_top   (rows_top),
    .rows_bot   (rows_bot),
    .rows_tag   (rows_tag),
    .wr0_enable (wr0_enable),
    .wr0_addr   (wr0_addr),
    .wr0_data   (wr0_data),
    .wr1_enable (wr1_enable),
    .wr1_addr   (wr1_addr),
    .wr1_data   (wr1_data),
    .block_start(block_start),
    .block_slot (block_slot),
    .block_tag  (block_tag)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                    rd0_valid;
  logic [RF_ADDR_BITS-1:0] rd0_addr;
  logic [ENTRY_BITS-1:0]   rd0_data;
  logic                    rd1_valid;
  logic [RF_ADDR_BITS-1:0] rd1_addr;
  logic [ENTRY_BITS-1:0]   rd1_data;
  logic                    rd2_valid;
  logic [RF_ADDR_BITS-1:0] rd2_addr;
  logic [ENTRY_BITS-1:0]   rd2_data;
  logic                    rd3_valid;
  logic [RF_ADDR_BITS-1:0] rd3_addr;
  logic [ENTRY_BITS-1:0]   rd3_data;

  fbc_coef_regfile u_regfile (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .wr0_enable(wr0_enable),
    .wr0_addr  (wr0_addr),
    .wr0_data  (wr0_data),
    .wr1_enable(wr1_enable),
    .wr1_addr  (wr1_addr),
    .wr1_data  (wr1_data),
    .rd0_valid (rd0_valid),
    .rd0_addr  (rd0_addr),
    .rd0_data  (rd0_data),
    .rd1_valid (rd1_valid),
    .rd1_addr  (rd1_addr),
    .rd1_data  (rd1_data),
    .rd2_valid (rd2_valid),
    .rd2_addr  (rd2_addr),
    .rd2_data  (rd2_data),
    .rd3_valid (rd3_valid),
    .rd3_addr  (rd3_addr),
    .rd3_data  (rd3_data)
  );

  // ==========================================================================
  // Level search and evaluators
  // ==========================================================================

  logic                                eval_valid;
  logic [1:0]                          eval_pair;
  logic [NUM_EVALUATORS-1:0][3:0]      eval_level;
  logic [NUM_EVALUATORS-1:0]           eval_active;
  logic [NUM_EVALUATORS-1:0]           fit_valid;
  logic [NUM_EVALUATORS-1:0]           fit;
  logic                                pack_valid;
  logic [3:0]                          pack_level;
  logic [1:0]                          pack_slot;
  tag_t                                pack_tag;

  fbc_level_search #(
    .NUM_EVALUATORS(NUM_EVALUATORS)
  ) u_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .block_start(block_start),
    .block_slot (block_slot),
    .block_tag  (block_tag),
    .rd0_valid  (rd0_valid),
    .rd0_addr   (rd0_addr),
    .rd1_valid  (rd1_valid),
    .rd1_addr   (rd1_addr),
    .eval_valid (eval_valid),
    .eval_pair  (eval_pair),
    .eval_level (eval_level),
    .eval_active(eval_active),
    .fit_valid  (fit_valid),
    .fit        (fit),
    .pack_valid (pack_valid),
    .pack_level (pack_level),
    .pack_slot  (pack_slot),
    .pack_tag   (pack_tag)
  );

  for (genvar k = 0; k < NUM_EVALUATORS; k++) begin : gen_eval
    fbc_level_eval u_eval (
      .clk       (clk),
      .rst_n     (rst_n),
      .hold      (hold),
      .valid     (eval_valid),
      .active    (eval_active[k]),
      .pair      (eval_pair),
      .level     (eval_level[k]),
      .low_entry (rd0_data),
      .high_entry(rd1_data),
      .fit_valid (fit_valid[k]),
      .fit       (fit[k])
    );
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  fbc_packer u_packer (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .pack_valid(pack_valid),
    .pack_level(pack_level),
    .pack_slot (pack_slot),
    .pack_tag  (pack_tag),
    .rd2_valid (rd2_valid),
    .rd2_addr  (rd2_addr),
    .rd2_data  (rd2_data),
    .rd3_valid (rd3_valid),
    .rd3_addr  (rd3_addr),
    .rd3_data  (rd3_data),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_tag  (word_tag)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Blocks in flight, one bit per unheld cycle since rows_valid
  logic [CODE_LATENCY-1:0] rows_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_age <= '0;
    end else if (!hold) begin
      rows_age <= {rows_age[CODE_LATENCY-2:0], rows_valid};
    end
  end

  a_evaluator_count : assert property (@(posedge clk) disable iff (!rst_n)
    NUM_EVALUATORS >= 4 && NUM_EVALUATORS <= 16);

  a_word_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !hold |-> word_valid == rows_age[CODE_LATENCY-1]);

endmodule
