// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

module miter
  import fbc_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    block_start,
  input logic                    block_last,
  input logic                    word_valid,
  input logic [WORD_BITS-1:0]    word_data,
  input tag_t                    word_tag,
  input logic                    fm_ready,
  input logic [1:0][63:0]        sram_rdata
);
  logic                    hold_a, hold_b;
  logic                    fm_valid_a, fm_valid_b, fm_last_a, fm_last_b;
  logic [FM_ADDR_BITS-1:0] fm_addr_a, fm_addr_b;
  logic [WORD_BITS-1:0]    fm_data_a, fm_data_b;
  logic                    done_a, done_b, busy_a, busy_b;
  logic [1:0]              en_a, en_b, wr_a, wr_b;
  logic [1:0][8:0]         addr_a, addr_b;
  logic [63:0]             wdata_a, wdata_b;

  line_store_original u_a (.clk, .rst_n, .block_start, .block_last, .word_valid, .word_data, .word_tag,
    .hold(hold_a), .fm_valid(fm_valid_a), .fm_last(fm_last_a), .fm_addr(fm_addr_a), .fm_data(fm_data_a),
    .fm_ready, .evt_frame_done(done_a), .busy(busy_a),
    .sram_enable(en_a), .sram_write(wr_a), .sram_addr(addr_a), .sram_wdata(wdata_a), .sram_rdata);
  line_store_mutant u_b (.clk, .rst_n, .block_start, .block_last, .word_valid, .word_data, .word_tag,
    .hold(hold_b), .fm_valid(fm_valid_b), .fm_last(fm_last_b), .fm_addr(fm_addr_b), .fm_data(fm_data_b),
    .fm_ready, .evt_frame_done(done_b), .busy(busy_b),
    .sram_enable(en_b), .sram_write(wr_b), .sram_addr(addr_b), .sram_wdata(wdata_b), .sram_rdata);

  // Ports equal, and each SRAM sees the same operations
  always_comb begin
    assert (hold_a == hold_b && fm_valid_a == fm_valid_b && fm_last_a == fm_last_b && fm_addr_a == fm_addr_b
            && fm_data_a == fm_data_b && done_a == done_b && busy_a == busy_b);
    for (int s = 0; s < 2; s++) begin
      assert (en_a[s] == en_b[s]);
      if (en_a[s])
        assert (wr_a[s] == wr_b[s] && addr_a[s] == addr_b[s] && (!wr_a[s] || wdata_a == wdata_b));
    end
  end
endmodule
