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

  localparam int LOW_BITS  = 9;
  localparam int HIGH_BITS = 10;
  localparam int CHANNELS  = 3;
  localparam int PIXELS    = 8;

  typedef logic signed [COEF_BITS-1:0] coef_t;

  // Three horizontal levels on eight samples, packed DC, H3, H2, H1 first
  function automatic logic [ENTRY_BITS-1:0] haar_row(input coef_t x [PIXELS]);
    coef_t h1 [4];
    coef_t l1 [4];
    coef_t h2 [2];
    coef_t l2 [2];
    coef_t h3;
    coef_t dc;
    for (int i = 0; i < 4; i++) begin
      h1[i] = x[2*i] - x[2*i+1];
      l1[i] = x[2*i+1] + (h1[i] >>> 1);
    end
    for (int i = 0; i < 2; i++) begin
      h2[i] = l1[2*i] - l1[2*i+1];
      l2[i] = l1[2*i+1] + (h2[i] >>> 1);
    end
    h3 = l2[0] - l2[1];
    dc = l2[1] + (h3 >>> 1);
    haar_row = {h1[3], h1[2], h1[1], h1[0], h2[1], h2[0], h3, dc};
  endfunction

  // ==========================================================================
  // Colour transform and vertical lifting
  // ==========================================================================

  coef_t channel_top    [CHANNELS][PIXELS];
  coef_t channel_bottom [CHANNELS][PIXELS];
  coef_t vertical_high  [CHANNELS][PIXELS];
  coef_t vertical_low   [CHANNELS][PIXELS];

  always_comb begin
    for (int x = 0; x < PIXELS; x++) begin
      coef_t red;
      coef_t green;
      coef_t blue;
      coef_t co;
      coef_t t;
      coef_t cg;

      red   = coef_t'(rows_top[24*x+16 +: 8]);
      green = coef_t'(rows_top[24*x+8 +: 8]);
      blue  = coef_t'(rows_top[24*x +: 8]);
      co    = red - blue;
      t     = blue + (co >>> 1);
      cg    = green - t;
      channel_top[0][x] = t + (cg >>> 1);
      channel_top[1][x] = co;
      channel_top[2][x] = cg;

      red   = coef_t'(rows_bot[24*x+16 +: 8]);
      green = coef_t'(rows_bot[24*x+8 +: 8]);
      blue  = coef_t'(rows_bot[24*x +: 8]);
      co    = red - blue;
      t     = blue + (co >>> 1);
      cg    = green - t;
      channel_bottom[0][x] = t + (cg >>> 1);
      channel_bottom[1][x] = co;
      channel_bottom[2][x] = cg;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      for (int x = 0; x < PIXELS; x++) begin
        vertical_high[c][x] = channel_top[c][x] - channel_bottom[c][x];
        vertical_low[c][x]  = channel_bottom[c][x] + (vertical_high[c][x] >>> 1);
      end
    end
  end

  logic [LOW_BITS-1:0]  band_low  [CHANNELS][PIXELS];
  logic [HIGH_BITS-1:0] band_high [CHANNELS][PIXELS];
  tag_t                 tag_q;
  logic [1:0]           slot_q;
  logic [1:0]           next_slot;
  logic [2:0]           phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (!hold) begin
      phase_q <= {phase_q[1:0], rows_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int x = 0; x < PIXELS; x++) begin
          band_low[c][x]  <= '0;
          band_high[c][x] <= '0;
        end
      end
      tag_q     <= '0;
      slot_q    <= '0;
      next_slot <= '0;
    end else if (!hold && rows_valid) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int x = 0; x < PIXELS; x++) begin
          band_low[c][x]  <= vertical_low[c][x][LOW_BITS-1:0];
          band_high[c][x] <= vertical_high[c][x][HIGH_BITS-1:0];
        end
      end
      tag_q     <= rows_tag;
      slot_q    <= next_slot;
      next_slot <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
    end
  end

  // ==========================================================================
  // Horizontal lifting, one channel a cycle
  // ==========================================================================

  logic [1:0] channel;
  coef_t      low_row  [PIXELS];
  coef_t      high_row [PIXELS];

  assign channel = phase_q[2] ? 2'd2 : (phase_q[1] ? 2'd1 : 2'd0);

  always_comb begin
    for (int x = 0; x < PIXELS; x++) begin
      low_row[x]  = coef_t'($signed(band_low[channel][x]));
      high_row[x] = coef_t'($signed(band_high[channel][x]));
    end
  end

  logic [RF_ADDR_BITS-1:0] entry_addr;

  assign entry_addr = RF_ADDR_BITS'(BLOCK_ENTRIES) * RF_ADDR_BITS'(slot_q) + RF_ADDR_BITS'({channel, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr0_enable  <= 1'b0;
      wr1_enable  <= 1'b0;
      block_start <= 1'b0;
    end else if (!hold) begin
      wr0_enable  <= |phase_q;
      wr1_enable  <= |phase_q;
      block_start <= phase_q[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr0_addr <= '0;
      wr0_data <= '0;
      wr1_addr <= '0;
      wr1_data <= '0;
    end else if (!hold && (|phase_q)) begin
      wr0_addr <= entry_addr;
      wr0_data <= haar_row(low_row);
      wr1_addr <= entry_addr + RF_ADDR_BITS'(1);
      wr1_data <= haar_row(high_row);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_slot <= '0;
      block_tag  <= '0;
    end else if (!hold && phase_q[0]) begin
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

  a_block_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    rows_valid && !hold |-> block_gap == 4'd8 || block_gap >= 4'd14);

endmodule
