// ============================================================================
// fbc_transform.sv : YCoCg-R and Haar lifting into register-file entries
// ============================================================================

module fbc_transform
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,

  // Block rows from the row buffer
  input  logic                    rows_valid,
  input  logic [191:0]            rows_top,
  input  logic [191:0]            rows_bot,
  input  tag_t                    rows_tag,

  // Register-file write ports
  output logic                    wr0_enable,
  output logic [RF_ADDR_BITS-1:0] wr0_addr,
  output logic [ENTRY_BITS-1:0]   wr0_data,
  output logic                    wr1_enable,
  output logic [RF_ADDR_BITS-1:0] wr1_addr,
  output logic [ENTRY_BITS-1:0]   wr1_data,

  // Block to the search, with the first entry write
  output logic                    block_start,
  output logic [1:0]              block_slot,
  output tag_t                    block_tag
);

  localparam int COLOUR_BITS = 9;
  localparam int CHANNELS    = 3;
  localparam int PIXELS      = 8;

  typedef logic signed [COEF_BITS-1:0] coef_t;

  // b + ((a - b) >>> 1) equals (a + b) >>> 1, which keeps every lifting
  // step one adder deep. The sum needs one bit more than a coefficient.
  function automatic coef_t lift_low(input coef_t a, input coef_t b);
    logic signed [COEF_BITS:0] sum;
    sum      = {a[COEF_BITS-1], a} + {b[COEF_BITS-1], b};
    lift_low = sum[COEF_BITS:1];
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The rows are registered before any arithmetic, because they arrive
  // through the row buffer's pair select.
  logic         in_valid;
  logic [191:0] in_top;
  logic [191:0] in_bot;
  tag_t         in_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!hold) begin
      in_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_top <= '0;
      in_bot <= '0;
      in_tag <= '0;
    end else if (!hold && rows_valid) begin
      in_top <= rows_top;
      in_bot <= rows_bot;
      in_tag <= rows_tag;
    end
  end

  // ==========================================================================
  // Colour transform
  // ==========================================================================

  coef_t colour_top    [CHANNELS][PIXELS];
  coef_t colour_bottom [CHANNELS][PIXELS];

  always_comb begin
    for (int x = 0; x < PIXELS; x++) begin
      coef_t red;
      coef_t green;
      coef_t blue;
      coef_t t;

      red   = coef_t'(in_top[24*x+16 +: 8]);
      green = coef_t'(in_top[24*x+8 +: 8]);
      blue  = coef_t'(in_top[24*x +: 8]);
      t     = lift_low(red, blue);
      colour_top[0][x] = lift_low(green, t);
      colour_top[1][x] = red - blue;
      colour_top[2][x] = green - t;

      red   = coef_t'(in_bot[24*x+16 +: 8]);
      green = coef_t'(in_bot[24*x+8 +: 8]);
      blue  = coef_t'(in_bot[24*x +: 8]);
      t     = lift_low(red, blue);
      colour_bottom[0][x] = lift_low(green, t);
      colour_bottom[1][x] = red - blue;
      colour_bottom[2][x] = green - t;
    end
  end

  // The channels shift down one place a cycle, so the lifting always reads
  // channel 0 and needs no select.
  logic [COLOUR_BITS-1:0] top_q    [CHANNELS][PIXELS];
  logic [COLOUR_BITS-1:0] bottom_q [CHANNELS][PIXELS];
  tag_t                   tag_q;
  logic [1:0]             slot_q;
  logic [1:0]             next_slot;
  logic [2:0]             phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (!hold) begin
      phase_q <= {phase_q[1:0], in_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int x = 0; x < PIXELS; x++) begin
          top_q[c][x]    <= '0;
          bottom_q[c][x] <= '0;
        end
      end
    end else if (!hold && in_valid) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int x = 0; x < PIXELS; x++) begin
          top_q[c][x]    <= colour_top[c][x][COLOUR_BITS-1:0];
          bottom_q[c][x] <= colour_bottom[c][x][COLOUR_BITS-1:0];
        end
      end
    end else if (!hold && (phase_q[0] || phase_q[1])) begin
      for (int c = 0; c < CHANNELS - 1; c++) begin
        for (int x = 0; x < PIXELS; x++) begin
          top_q[c][x]    <= top_q[c+1][x];
          bottom_q[c][x] <= bottom_q[c+1][x];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q     <= '0;
      slot_q    <= '0;
      next_slot <= '0;
    end else if (!hold && in_valid) begin
      tag_q     <= in_tag;
      slot_q    <= next_slot;
      next_slot <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
    end
  end

  // ==========================================================================
  // Vertical lifting and horizontal level 1, one channel a cycle
  // ==========================================================================

  coef_t vertical_low  [PIXELS];
  coef_t vertical_high [PIXELS];
  coef_t low_h1        [4];
  coef_t low_l1        [4];
  coef_t high_h1       [4];
  coef_t high_l1       [4];

  always_comb begin
    for (int x = 0; x < PIXELS; x++) begin
      coef_t top;
      coef_t bottom;
      top              = coef_t'($signed(top_q[0][x]));
      bottom           = coef_t'($signed(bottom_q[0][x]));
      vertical_high[x] = top - bottom;
      vertical_low[x]  = lift_low(top, bottom);
    end

    for (int i = 0; i < 4; i++) begin
      low_h1[i]  = vertical_low[2*i] - vertical_low[2*i+1];
      low_l1[i]  = lift_low(vertical_low[2*i], vertical_low[2*i+1]);
      high_h1[i] = vertical_high[2*i] - vertical_high[2*i+1];
      high_l1[i] = lift_low(vertical_high[2*i], vertical_high[2*i+1]);
    end
  end

  logic [1:0]              channel;
  logic [RF_ADDR_BITS-1:0] entry_addr;

  assign channel    = phase_q[2] ? 2'd2 : (phase_q[1] ? 2'd1 : 2'd0);
  assign entry_addr = RF_ADDR_BITS'(BLOCK_ENTRIES) * RF_ADDR_BITS'(slot_q) + RF_ADDR_BITS'({channel, 1'b0});

  logic                    lift_valid;
  logic                    lift_first;
  logic [RF_ADDR_BITS-1:0] lift_addr;
  coef_t                   lift_low_h1  [4];
  coef_t                   lift_low_l1  [4];
  coef_t                   lift_high_h1 [4];
  coef_t                   lift_high_l1 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_valid <= 1'b0;
      lift_first <= 1'b0;
    end else if (!hold) begin
      lift_valid <= |phase_q;
      lift_first <= phase_q[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_addr <= '0;
      for (int i = 0; i < 4; i++) begin
        lift_low_h1[i]  <= '0;
        lift_low_l1[i]  <= '0;
        lift_high_h1[i] <= '0;
        lift_high_l1[i] <= '0;
      end
    end else if (!hold && (|phase_q)) begin
      lift_addr <= entry_addr;
      for (int i = 0; i < 4; i++) begin
        lift_low_h1[i]  <= low_h1[i];
        lift_low_l1[i]  <= low_l1[i];
        lift_high_h1[i] <= high_h1[i];
        lift_high_l1[i] <= high_l1[i];
      end
    end
  end

  // ==========================================================================
  // Horizontal levels 2 and 3
  // ==========================================================================

  // Entry of one band, packed DC, H3, H2, H1 first
  function automatic logic [ENTRY_BITS-1:0] haar_upper(input coef_t l1 [4], input coef_t h1 [4]);
    coef_t h2 [2];
    coef_t l2 [2];
    coef_t h3;
    coef_t dc;
    for (int i = 0; i < 2; i++) begin
      h2[i] = l1[2*i] - l1[2*i+1];
      l2[i] = lift_low(l1[2*i], l1[2*i+1]);
    end
    h3 = l2[0] - l2[1];
    dc = lift_low(l2[0], l2[1]);
    haar_upper = {h1[3], h1[2], h1[1], h1[0], h2[1], h2[0], h3, dc};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr0_enable  <= 1'b0;
      wr1_enable  <= 1'b0;
      block_start <= 1'b0;
    end else if (!hold) begin
      wr0_enable  <= lift_valid;
      wr1_enable  <= lift_valid;
      block_start <= lift_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr0_addr <= '0;
      wr0_data <= '0;
      wr1_addr <= '0;
      wr1_data <= '0;
    end else if (!hold && lift_valid) begin
      wr0_addr <= lift_addr;
      wr0_data <= haar_upper(lift_low_l1, lift_low_h1);
      wr1_addr <= lift_addr + RF_ADDR_BITS'(1);
      wr1_data <= haar_upper(lift_high_l1, lift_high_h1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_slot <= '0;
      block_tag  <= '0;
    end else if (!hold && lift_first) begin
      block_slot <= slot_q;
      block_tag  <= tag_q;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Unheld cycles since the last block arrived, saturating at 15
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


endmodule
