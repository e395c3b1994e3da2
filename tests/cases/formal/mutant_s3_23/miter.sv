// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// Both copies of fbc_row_buffer are read from rtl/, the released one as it
// stands and the other with mutant.patch applied. Their SRAMs are cut out by
// this module in place of the wrapper: read data holds until the next read
// and then takes the value that the miter drives into the instance.
module fbc_sram #(
  parameter int WORDS     = 512,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [63:0]          wdata,
  output logic [63:0]          rdata
);
  wire [63:0] value;

  always_ff @(posedge clk) begin
    if (enable && !write)
      rdata <= value;
  end
endmodule

// The check is the output equal, which proof.sby turns into an assertion,
// since the RTL's own assertions are read with --ignore-assertions.
module miter
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold_next,
  input  logic                     row_write,
  input  logic [1:0]               row_write_sram,
  input  logic [ROW_ADDR_BITS-1:0] row_write_addr,
  input  logic [63:0]              row_write_data,
  input  logic                     pair_done,
  input  logic                     pair_done_index,
  input  logic [ROW_PAIR_BITS-1:0] pair_done_row_pair,
  input  logic [COLUMN_BITS-1:0]   pair_done_last_column,
  input  logic                     pair_done_last_in_frame,
  input  logic [3:0][63:0]         read_value,
  output logic                     equal
);
  // Hold for whole slots of 8 cycles, decided in the last cycle of each
  // slot as fbc_line_store does it from the same core reset
  logic [2:0] slot_q;
  logic       hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      hold   <= 1'b0;
    end else begin
      slot_q <= slot_q + 3'd1;
      if (slot_q == 3'd7)
        hold <= hold_next;
    end
  end

  typedef struct packed {
    logic [1:0]              pair_busy;
    logic                    block_start;
    logic                    block_last;
    logic                    busy;
  } out_t;

  out_t         out_a, out_b;
  logic         rows_valid_a, rows_valid_b;
  logic [191:0] rows_top_a, rows_top_b, rows_bot_a, rows_bot_b;
  tag_t         rows_tag_a, rows_tag_b;
  logic [3:0]   en_a, en_b, wr_a, wr_b;
  logic [3:0][ROW_ADDR_BITS-1:0] addr_a, addr_b;

  fbc_row_buffer u_rows_a (.clk, .rst_n, .hold, .row_write, .row_write_sram, .row_write_addr, .row_write_data,
    .pair_done, .pair_done_index, .pair_done_row_pair, .pair_done_last_column, .pair_done_last_in_frame,
    .pair_busy(out_a.pair_busy), .rows_valid(rows_valid_a), .rows_top(rows_top_a), .rows_bot(rows_bot_a),
    .rows_tag(rows_tag_a), .block_start(out_a.block_start), .block_last(out_a.block_last), .busy(out_a.busy));

  fbc_row_buffer_mutant u_rows_b (.clk, .rst_n, .hold, .row_write, .row_write_sram, .row_write_addr, .row_write_data,
    .pair_done, .pair_done_index, .pair_done_row_pair, .pair_done_last_column, .pair_done_last_in_frame,
    .pair_busy(out_b.pair_busy), .rows_valid(rows_valid_b), .rows_top(rows_top_b), .rows_bot(rows_bot_b),
    .rows_tag(rows_tag_b), .block_start(out_b.block_start), .block_last(out_b.block_last), .busy(out_b.busy));

  // A read of both sides in one cycle returns one value, and a read of one
  // side alone returns any value.
  assign u_rows_a.u_row_sram_0.value = read_value[0];
  assign u_rows_a.u_row_sram_1.value = read_value[1];
  assign u_rows_a.u_row_sram_2.value = read_value[2];
  assign u_rows_a.u_row_sram_3.value = read_value[3];
  assign u_rows_b.u_row_sram_0.value = read_value[0];
  assign u_rows_b.u_row_sram_1.value = read_value[1];
  assign u_rows_b.u_row_sram_2.value = read_value[2];
  assign u_rows_b.u_row_sram_3.value = read_value[3];

  assign en_a   = u_rows_a.sram_enable;
  assign wr_a   = u_rows_a.sram_write;
  assign addr_a = u_rows_a.sram_addr;
  assign en_b   = u_rows_b.sram_enable;
  assign wr_b   = u_rows_b.sram_write;
  assign addr_b = u_rows_b.sram_addr;

  // Outputs equal in every cycle, rows_valid and the rows where
  // fbc_transform and fbc_code_core take them (in an unheld cycle), the same
  // writes, and every read of the released side matched by one of the mutant
  // at the same address
  always_comb begin
    equal = out_a == out_b;
    if (!hold && rows_valid_a != rows_valid_b)
      equal = 1'b0;
    if (rows_valid_a && !hold
        && !(rows_top_a == rows_top_b && rows_bot_a == rows_bot_b && rows_tag_a == rows_tag_b))
      equal = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if ((en_a[m] && wr_a[m]) != (en_b[m] && wr_b[m]))
        equal = 1'b0;
      if (en_a[m] && wr_a[m] && addr_a[m] != addr_b[m])
        equal = 1'b0;
      if (en_a[m] && !wr_a[m] && !(en_b[m] && !wr_b[m]))
        equal = 1'b0;
      if (en_a[m] && !wr_a[m] && en_b[m] && !wr_b[m] && addr_a[m] != addr_b[m])
        equal = 1'b0;
    end
  end
endmodule
