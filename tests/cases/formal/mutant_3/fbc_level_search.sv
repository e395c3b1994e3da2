// ============================================================================
// fbc_level_search.sv : two-round search for the finest fitting level
// ============================================================================

module fbc_level_search
  import fbc_pkg::*;
#(
  parameter int NUM_EVALUATORS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 hold,

  // Block from the transform, in the cycle of its first entry write
  input  logic                                 block_start,
  input  logic [1:0]                           block_slot,
  input  tag_t                                 block_tag,

  // Read ports 0 and 1
  output logic                                 rd0_valid,
  output logic [RF_ADDR_BITS-1:0]              rd0_addr,
  output logic                                 rd1_valid,
  output logic [RF_ADDR_BITS-1:0]              rd1_addr,

  // Evaluators
  output logic                                 eval_valid,
  output logic [1:0]                           eval_pair,
  output logic [NUM_EVALUATORS-1:0][3:0]       eval_level,
  output logic [NUM_EVALUATORS-1:0]            eval_active,
  input  logic [NUM_EVALUATORS-1:0]            fit_valid,
  input  logic [NUM_EVALUATORS-1:0]            fit,

  // Chosen level to the packer
  output logic                                 pack_valid,
  output logic [3:0]                           pack_level,
  output logic [1:0]                           pack_slot,
  output tag_t                                 pack_tag
);

  // Ages in unheld cycles after block_start. The evaluators answer six
  // cycles after their first read.
  localparam int ROUND1_FIT   = 7;
  localparam int ROUND2_ISSUE = 11;
  localparam int ROUND2_FIT   = ROUND2_ISSUE + 7;
  localparam int LINE_LENGTH  = ROUND2_FIT;

  function automatic logic [4:0] round1_level(input int k);
    if (NUM_EVALUATORS >= 15) begin
      round1_level = (k < 15) ? 5'(k + 1) : 5'd0;
    end else begin
      round1_level = 5'((16 * (k + 1)) / (NUM_EVALUATORS + 1));
    end
  endfunction

  function automatic logic [RF_ADDR_BITS-1:0] entry_addr(input logic [1:0] slot, input logic [1:0] pair);
    entry_addr = RF_ADDR_BITS'(BLOCK_ENTRIES) * RF_ADDR_BITS'(slot) + RF_ADDR_BITS'({pair, 1'b0});
  endfunction

  // ==========================================================================
  // Block age line
  // ==========================================================================

  // Entry a of each line holds the block that started a+1 unheld cycles ago.
  logic [LINE_LENGTH-1:0] line_valid;
  logic [1:0]             line_slot [LINE_LENGTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (!hold) begin
      line_valid <= {line_valid[LINE_LENGTH-2:0], block_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < LINE_LENGTH; a++) begin
        line_slot[a] <= '0;
      end
    end else if (!hold) begin
      line_slot[0] <= block_slot;
      for (int a = 1; a < LINE_LENGTH; a++) begin
        line_slot[a] <= line_slot[a-1];
      end
    end
  end

  tag_t tag_q [RF_SLOTS];
  tag_t finished_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < RF_SLOTS; k++) begin
        tag_q[k] <= '0;
      end
    end else if (!hold && block_start) begin
      tag_q[block_slot] <= block_tag;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic       round1_issue;
  logic       round2_issue;
  logic [1:0] issue_pair;
  logic [1:0] issue_slot;

  assign round1_issue = block_start || line_valid[0] || line_valid[1];
  assign round2_issue = line_valid[ROUND2_ISSUE-1] || line_valid[ROUND2_ISSUE] || line_valid[ROUND2_ISSUE+1];

  always_comb begin
    issue_pair = 2'd0;
    issue_slot = block_slot;
    if (line_valid[0]) begin
      issue_pair = 2'd1;
      issue_slot = line_slot[0];
    end else if (line_valid[1]) begin
      issue_pair = 2'd2;
      issue_slot = line_slot[1];
    end else if (line_valid[ROUND2_ISSUE-1]) begin
      issue_pair = 2'd0;
      issue_slot = line_slot[ROUND2_ISSUE-1];
    end else if (line_valid[ROUND2_ISSUE]) begin
      issue_pair = 2'd1;
      issue_slot = line_slot[ROUND2_ISSUE];
    end else if (line_valid[ROUND2_ISSUE+1]) begin
      issue_pair = 2'd2;
      issue_slot = line_slot[ROUND2_ISSUE+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd0_valid  <= 1'b0;
      rd1_valid  <= 1'b0;
      eval_valid <= 1'b0;
    end else if (!hold) begin
      rd0_valid  <= round1_issue || round2_issue;
      rd1_valid  <= round1_issue || round2_issue;
      eval_valid <= round1_issue || round2_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd0_addr  <= '0;
      rd1_addr  <= '0;
      eval_pair <= '0;
    end else if (!hold && (round1_issue || round2_issue)) begin
      rd0_addr  <= entry_addr(issue_slot, issue_pair);
      rd1_addr  <= entry_addr(issue_slot, issue_pair) + RF_ADDR_BITS'(1);
      eval_pair <= issue_pair;
    end
  end

  // ==========================================================================
  // Levels under test
  // ==========================================================================

  logic [3:0] round1_low;
  logic [4:0] round1_high;
  logic [3:0] round2_low;
  logic [4:0] round2_high;

  for (genvar k = 0; k < NUM_EVALUATORS; k++) begin : gen_level
    logic [4:0] round2_level;

    assign round2_level = 5'(round1_low) + 5'(k + 1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eval_level[k]  <= '0;
        eval_active[k] <= 1'b0;
      end else if (!hold && round1_issue) begin
        eval_level[k]  <= 4'(round1_level(k));
        eval_active[k] <= (round1_level(k) != 5'd0);
      end else if (!hold && round2_issue) begin
        eval_level[k]  <= round2_level[3:0];
        eval_active[k] <= (round2_level < round1_high);
      end
    end
  end

  // ==========================================================================
  // Round 1 interval
  // ==========================================================================

  logic [3:0] fit_low;
  logic [4:0] fit_high;

  always_comb begin
    fit_low  = 4'd0;
    fit_high = 5'd16;
    for (int k = 0; k < NUM_EVALUATORS; k++) begin
      if (round1_level(k) != 5'd0 && fit[k]) begin
        fit_low = 4'(round1_level(k));
      end
    end
    for (int k = NUM_EVALUATORS - 1; k >= 0; k--) begin
      if (round1_level(k) != 5'd0 && !fit[k] && round1_level(k) > 5'(fit_low)) begin
        fit_high = round1_level(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round1_low  <= '0;
      round1_high <= '0;
    end else if (!hold && line_valid[ROUND1_FIT-1]) begin
      round1_low  <= fit_low;
      round1_high <= fit_high;
    end
  end

  // Round 2 keeps its own copy, because the next block's round 1 can land
  // before this block's round 2 answers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round2_low  <= '0;
      round2_high <= '0;
    end else if (!hold && line_valid[ROUND2_ISSUE-1]) begin
      round2_low  <= round1_low;
      round2_high <= round1_high;
    end
  end

  // ==========================================================================
  // Round 2 result
  // ==========================================================================

  logic [3:0] chosen_level;

  always_comb begin
    case (line_slot[ROUND2_FIT-1])
      2'd0:    finished_tag = tag_q[0];
      2'd1:    finished_tag = tag_q[1];
      default: finished_tag = tag_q[2];
    endcase
  end

  always_comb begin
    chosen_level = round2_low;
    for (int k = 0; k < NUM_EVALUATORS; k++) begin
      if (5'(round2_low) + 5'(k + 1) < round2_high && fit[k]) begin
        chosen_level = round2_low + 4'(k + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else if (!hold) begin
      pack_valid <= line_valid[ROUND2_FIT-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_level <= '0;
      pack_slot  <= '0;
      pack_tag   <= '0;
    end else if (!hold && line_valid[ROUND2_FIT-1]) begin
      pack_level <= chosen_level;
      pack_slot  <= line_slot[ROUND2_FIT-1];
      pack_tag   <= finished_tag;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================




endmodule
