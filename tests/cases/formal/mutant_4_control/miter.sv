// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

module miter
  import fbc_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     hold,
  input logic                     row_write,
  input logic [1:0]               row_write_sram,
  input logic [8:0]               row_write_addr,
  input logic [63:0]              row_write_data,
  input logic                     pair_done,
  input logic                     pair_done_index,
  input logic [ROW_PAIR_BITS-1:0] pair_done_row_pair,
  input logic [COLUMN_BITS-1:0]   pair_done_last_column,
  input logic                     pair_done_last_in_frame,
  input logic [3:0][63:0]         read_value
);
  typedef struct packed {
    logic [1:0]              pair_busy;
    logic                    block_start;
    logic                    block_last;
    logic                    busy;
    logic                    rows_valid;
  } out_t;

  out_t out_a, out_b;
  logic         rows_valid_a, rows_valid_b;
  logic [191:0] rows_top_a, rows_top_b, rows_bot_a, rows_bot_b;
  tag_t         rows_tag_a, rows_tag_b;
  logic [3:0]   en_a, en_b, wr_a, wr_b, rd_a, rd_b;
  logic [3:0][8:0]  addr_a, addr_b;
  logic [3:0][63:0] rdata_a, rdata_b;

  row_buffer_original u_rows_a (.clk, .rst_n, .hold, .row_write, .row_write_sram, .row_write_addr, .row_write_data,
    .pair_done, .pair_done_index, .pair_done_row_pair, .pair_done_last_column, .pair_done_last_in_frame,
    .pair_busy(out_a.pair_busy), .rows_valid(out_a.rows_valid), .rows_top(rows_top_a), .rows_bot(rows_bot_a),
    .rows_tag(rows_tag_a), .block_start(out_a.block_start), .block_last(out_a.block_last), .busy(out_a.busy),
    .cut_enable(en_a), .cut_write(wr_a), .cut_read(rd_a), .cut_addr(addr_a), .cut_rdata(rdata_a));

  row_buffer_mutant u_rows_b (.clk, .rst_n, .hold, .row_write, .row_write_sram, .row_write_addr, .row_write_data,
    .pair_done, .pair_done_index, .pair_done_row_pair, .pair_done_last_column, .pair_done_last_in_frame,
    .pair_busy(out_b.pair_busy), .rows_valid(out_b.rows_valid), .rows_top(rows_top_b), .rows_bot(rows_bot_b),
    .rows_tag(rows_tag_b), .block_start(out_b.block_start), .block_last(out_b.block_last), .busy(out_b.busy),
    .cut_enable(en_b), .cut_write(wr_b), .cut_read(rd_b), .cut_addr(addr_b), .cut_rdata(rdata_b));

  // Each SRAM keeps its read data until its next read. A read of both
  // sides in one cycle returns one value, and a read of one side alone
  // returns any value.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (en_a[m] && !wr_a[m])
        rdata_a[m] <= read_value[m];
      if (en_b[m] && !wr_b[m])
        rdata_b[m] <= read_value[m];
    end
  end

  // The assertion of fbc_row_buffer on the released side
  always_comb begin
    for (int m = 0; m < 4; m++)
      if (rst_n)
        assume (!(wr_a[m] && rd_a[m]));
  end

  // Outputs equal, the rows as fbc_transform takes them (with rows_valid
  // in an unheld cycle), the same writes, and every read of the released side
  // matched by one of the mutant at the same address
  always_comb begin
    assert (out_a == out_b);
    if (out_a.rows_valid && !hold)
      assert (rows_top_a == rows_top_b && rows_bot_a == rows_bot_b && rows_tag_a == rows_tag_b);
    for (int m = 0; m < 4; m++) begin
      assert ((en_a[m] && wr_a[m]) == (en_b[m] && wr_b[m]));
      if (en_a[m] && wr_a[m])
        assert (addr_a[m] == addr_b[m]);
      if (en_a[m] && !wr_a[m])
        assert (en_b[m] && !wr_b[m]);
      if (en_a[m] && !wr_a[m] && en_b[m] && !wr_b[m])
        assert (addr_a[m] == addr_b[m]);
    end
  end
endmodule
