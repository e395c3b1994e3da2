// ============================================================================
// miter.sv : repaired row buffer of release 4.0 against the present one
// ============================================================================

// Macro models
// Both copies keep the SRAM wrapper of rtl/, and its macro is modelled here
// in both sizes (512 words, and 1024 for thebe_fbc_qhd). A write with A_REN
// high passes the written word, merged under A_BM, to A_DOUT, a read loads
// the stored word, and A_DOUT holds otherwise. The wrapper ties A_REN to
// ~write, so A_DOUT changes on a read alone. The stored word is the value
// that the miter drives into the instance, so the array itself is not
// modelled. A_DLY and the BIST port are left out, since the wrapper ties
// them.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  wire [63:0] value;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN)
      A_DOUT <= (value & ~A_BM) | (A_DIN & A_BM);
    else if (A_MEN && A_REN)
      A_DOUT <= value;
  end
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  wire [63:0] value;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN)
      A_DOUT <= (value & ~A_BM) | (A_DIN & A_BM);
    else if (A_MEN && A_REN)
      A_DOUT <= value;
  end
endmodule

// The checks are the outputs equal and accesses, which proof.sby turns into
// two assertions, since the RTL's own assertions are read with
// --ignore-assertions. Nothing is assumed of the inputs: each is free in
// every cycle, hold and rst_n included. Every register starts at zero, the
// macros' A_DOUT among them, and a core reset after reads of free words
// then starts both copies again with any word in A_DOUT.
module miter
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,
  input  logic                     row_write,
  input  logic [1:0]               row_write_sram,
  input  logic [ROW_ADDR_BITS-1:0] row_write_addr,
  input  logic [63:0]              row_write_data,
  input  logic                     pair_done,
  input  logic                     pair_done_index,
  input  logic [ROW_PAIR_BITS-1:0] pair_done_row_pair,
  input  logic [COLUMN_BITS-1:0]   pair_done_last_column,
  input  logic                     pair_done_last_in_frame,
  input  logic [3:0][63:0]         stored_value,
  output logic                     equal,
  output logic                     accesses
);
  typedef struct packed {
    logic [1:0] pair_busy;
    logic       block_start;
    logic       block_last;
    logic       busy;
    logic       rows_valid;
  } out_t;

  typedef struct packed {
    logic [191:0] top;
    logic [191:0] bot;
    tag_t         tag;
  } rows_t;

  out_t  out_a, out_b;
  rows_t rows_a, rows_b;

  // Release 4.0 with the repairs of release 4.1
  fbc_row_buffer_release u_a (.clk, .rst_n, .hold, .row_write, .row_write_sram, .row_write_addr,
    .row_write_data, .pair_done, .pair_done_index, .pair_done_row_pair, .pair_done_last_column,
    .pair_done_last_in_frame, .pair_busy(out_a.pair_busy), .rows_valid(out_a.rows_valid),
    .rows_top(rows_a.top), .rows_bot(rows_a.bot), .rows_tag(rows_a.tag), .block_start(out_a.block_start),
    .block_last(out_a.block_last), .busy(out_a.busy));

  // Present module
  fbc_row_buffer u_b (.clk, .rst_n, .hold, .row_write, .row_write_sram, .row_write_addr,
    .row_write_data, .pair_done, .pair_done_index, .pair_done_row_pair, .pair_done_last_column,
    .pair_done_last_in_frame, .pair_busy(out_b.pair_busy), .rows_valid(out_b.rows_valid),
    .rows_top(rows_b.top), .rows_bot(rows_b.bot), .rows_tag(rows_b.tag), .block_start(out_b.block_start),
    .block_last(out_b.block_last), .busy(out_b.busy));

  // Stored words
  // Both copies are given one stored word for each SRAM in every cycle,
  // which stands for the array as long as accesses holds.
  assign u_a.u_row_sram_0.g_macro.u_macro.value = stored_value[0];
  assign u_a.u_row_sram_1.g_macro.u_macro.value = stored_value[1];
  assign u_a.u_row_sram_2.g_macro.u_macro.value = stored_value[2];
  assign u_a.u_row_sram_3.g_macro.u_macro.value = stored_value[3];
  assign u_b.u_row_sram_0.g_macro.u_macro.value = stored_value[0];
  assign u_b.u_row_sram_1.g_macro.u_macro.value = stored_value[1];
  assign u_b.u_row_sram_2.g_macro.u_macro.value = stored_value[2];
  assign u_b.u_row_sram_3.g_macro.u_macro.value = stored_value[3];

  // Macro pins
  logic [3:0]                    men_a, men_b, wen_a, wen_b, ren_a, ren_b;
  logic [3:0][ROW_ADDR_BITS-1:0] addr_a, addr_b;
  logic [3:0][63:0]              din_a, din_b, bm_a, bm_b;

  assign men_a  = {u_a.u_row_sram_3.g_macro.u_macro.A_MEN,  u_a.u_row_sram_2.g_macro.u_macro.A_MEN,
                   u_a.u_row_sram_1.g_macro.u_macro.A_MEN,  u_a.u_row_sram_0.g_macro.u_macro.A_MEN};
  assign wen_a  = {u_a.u_row_sram_3.g_macro.u_macro.A_WEN,  u_a.u_row_sram_2.g_macro.u_macro.A_WEN,
                   u_a.u_row_sram_1.g_macro.u_macro.A_WEN,  u_a.u_row_sram_0.g_macro.u_macro.A_WEN};
  assign ren_a  = {u_a.u_row_sram_3.g_macro.u_macro.A_REN,  u_a.u_row_sram_2.g_macro.u_macro.A_REN,
                   u_a.u_row_sram_1.g_macro.u_macro.A_REN,  u_a.u_row_sram_0.g_macro.u_macro.A_REN};
  assign addr_a = {u_a.u_row_sram_3.g_macro.u_macro.A_ADDR, u_a.u_row_sram_2.g_macro.u_macro.A_ADDR,
                   u_a.u_row_sram_1.g_macro.u_macro.A_ADDR, u_a.u_row_sram_0.g_macro.u_macro.A_ADDR};
  assign din_a  = {u_a.u_row_sram_3.g_macro.u_macro.A_DIN,  u_a.u_row_sram_2.g_macro.u_macro.A_DIN,
                   u_a.u_row_sram_1.g_macro.u_macro.A_DIN,  u_a.u_row_sram_0.g_macro.u_macro.A_DIN};
  assign bm_a   = {u_a.u_row_sram_3.g_macro.u_macro.A_BM,   u_a.u_row_sram_2.g_macro.u_macro.A_BM,
                   u_a.u_row_sram_1.g_macro.u_macro.A_BM,   u_a.u_row_sram_0.g_macro.u_macro.A_BM};
  assign men_b  = {u_b.u_row_sram_3.g_macro.u_macro.A_MEN,  u_b.u_row_sram_2.g_macro.u_macro.A_MEN,
                   u_b.u_row_sram_1.g_macro.u_macro.A_MEN,  u_b.u_row_sram_0.g_macro.u_macro.A_MEN};
  assign wen_b  = {u_b.u_row_sram_3.g_macro.u_macro.A_WEN,  u_b.u_row_sram_2.g_macro.u_macro.A_WEN,
                   u_b.u_row_sram_1.g_macro.u_macro.A_WEN,  u_b.u_row_sram_0.g_macro.u_macro.A_WEN};
  assign ren_b  = {u_b.u_row_sram_3.g_macro.u_macro.A_REN,  u_b.u_row_sram_2.g_macro.u_macro.A_REN,
                   u_b.u_row_sram_1.g_macro.u_macro.A_REN,  u_b.u_row_sram_0.g_macro.u_macro.A_REN};
  assign addr_b = {u_b.u_row_sram_3.g_macro.u_macro.A_ADDR, u_b.u_row_sram_2.g_macro.u_macro.A_ADDR,
                   u_b.u_row_sram_1.g_macro.u_macro.A_ADDR, u_b.u_row_sram_0.g_macro.u_macro.A_ADDR};
  assign din_b  = {u_b.u_row_sram_3.g_macro.u_macro.A_DIN,  u_b.u_row_sram_2.g_macro.u_macro.A_DIN,
                   u_b.u_row_sram_1.g_macro.u_macro.A_DIN,  u_b.u_row_sram_0.g_macro.u_macro.A_DIN};
  assign bm_b   = {u_b.u_row_sram_3.g_macro.u_macro.A_BM,   u_b.u_row_sram_2.g_macro.u_macro.A_BM,
                   u_b.u_row_sram_1.g_macro.u_macro.A_BM,   u_b.u_row_sram_0.g_macro.u_macro.A_BM};

  // Ports equal
  // The transform takes the rows only in an unheld cycle with rows_valid, so
  // they are compared there alone. A core reset clears the capture registers
  // while A_DOUT keeps its word, and release 4.0 takes that word again at
  // the next unheld edge, where the present module waits for a read.
  assign equal = out_a == out_b && (!out_a.rows_valid || hold || rows_a == rows_b);

  // The same writes into each array, and every read of the released side
  // matched by one of the present module at the same address. The two
  // arrays then hold the same words, and one stored word serves both copies.
  always_comb begin
    accesses = 1'b1;
    for (int m = 0; m < 4; m++) begin
      if ((men_a[m] && wen_a[m]) != (men_b[m] && wen_b[m]))
        accesses = 1'b0;
      if (men_a[m] && wen_a[m] && !(addr_a[m] == addr_b[m] && din_a[m] == din_b[m] && bm_a[m] == bm_b[m]))
        accesses = 1'b0;
      if (men_a[m] && !wen_a[m] && ren_a[m] && !(men_b[m] && !wen_b[m] && ren_b[m] && addr_a[m] == addr_b[m]))
        accesses = 1'b0;
    end
  end
endmodule
