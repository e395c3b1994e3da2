// ============================================================================
// miter.sv : line store of release 4.0 against the present one
// ============================================================================

// Macro model
// Both copies keep the SRAM wrapper of rtl/, and its 512-word macro is
// modelled here. A write with A_REN high passes the written word, merged
// under A_BM, to A_DOUT, a read loads the stored word, and A_DOUT holds
// otherwise. The wrapper ties A_REN to ~write, so A_DOUT changes on a read
// alone. The stored word is the value that the miter drives into the
// instance, so the array itself is not modelled. A_DLY and the BIST port are
// left out, since the wrapper ties them.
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

// The checks are the outputs equal and accesses, which proof.sby turns into
// two assertions, since the RTL's own assertions are read with
// --ignore-assertions. Nothing is assumed of the inputs: each is free in
// every cycle, rst_n included. Every register starts at zero, the macros'
// A_DOUT among them, and a core reset after reads of free words then
// starts both copies again with any word in A_DOUT.
module miter
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    block_start,
  input  logic                    block_last,
  input  logic                    word_valid,
  input  logic [WORD_BITS-1:0]    word_data,
  input  tag_t                    word_tag,
  input  logic                    fm_ready,
  input  logic [1:0][63:0]        stored_value,
  output logic                    equal,
  output logic                    accesses
);
  typedef struct packed {
    logic                    hold;
    logic                    fm_valid;
    logic                    fm_last;
    logic [FM_ADDR_BITS-1:0] fm_addr;
    logic [WORD_BITS-1:0]    fm_data;
    logic                    evt_frame_done;
    logic                    busy;
  } out_t;

  out_t out_a, out_b;

  // Release 4.0
  fbc_line_store_release u_a (.clk, .rst_n, .block_start, .block_last, .word_valid, .word_data, .word_tag,
    .hold(out_a.hold), .fm_valid(out_a.fm_valid), .fm_last(out_a.fm_last), .fm_addr(out_a.fm_addr),
    .fm_data(out_a.fm_data), .fm_ready, .evt_frame_done(out_a.evt_frame_done), .busy(out_a.busy));

  // Present module with mutant.patch
  fbc_line_store_mutant u_b (.clk, .rst_n, .block_start, .block_last, .word_valid, .word_data, .word_tag,
    .hold(out_b.hold), .fm_valid(out_b.fm_valid), .fm_last(out_b.fm_last), .fm_addr(out_b.fm_addr),
    .fm_data(out_b.fm_data), .fm_ready, .evt_frame_done(out_b.evt_frame_done), .busy(out_b.busy));

  // Stored words
  // Both copies are given one stored word for each SRAM in every cycle,
  // which stands for the array as long as accesses holds.
  assign u_a.u_line_sram_0.g_macro.u_macro.value = stored_value[0];
  assign u_a.u_line_sram_1.g_macro.u_macro.value = stored_value[1];
  assign u_b.u_line_sram_0.g_macro.u_macro.value = stored_value[0];
  assign u_b.u_line_sram_1.g_macro.u_macro.value = stored_value[1];

  // Macro pins
  logic [1:0]       men_a, men_b, wen_a, wen_b, ren_a, ren_b;
  logic [1:0][8:0]  addr_a, addr_b;
  logic [1:0][63:0] din_a, din_b, bm_a, bm_b;

  assign men_a  = {u_a.u_line_sram_1.g_macro.u_macro.A_MEN,  u_a.u_line_sram_0.g_macro.u_macro.A_MEN};
  assign wen_a  = {u_a.u_line_sram_1.g_macro.u_macro.A_WEN,  u_a.u_line_sram_0.g_macro.u_macro.A_WEN};
  assign ren_a  = {u_a.u_line_sram_1.g_macro.u_macro.A_REN,  u_a.u_line_sram_0.g_macro.u_macro.A_REN};
  assign addr_a = {u_a.u_line_sram_1.g_macro.u_macro.A_ADDR, u_a.u_line_sram_0.g_macro.u_macro.A_ADDR};
  assign din_a  = {u_a.u_line_sram_1.g_macro.u_macro.A_DIN,  u_a.u_line_sram_0.g_macro.u_macro.A_DIN};
  assign bm_a   = {u_a.u_line_sram_1.g_macro.u_macro.A_BM,   u_a.u_line_sram_0.g_macro.u_macro.A_BM};
  assign men_b  = {u_b.u_line_sram_1.g_macro.u_macro.A_MEN,  u_b.u_line_sram_0.g_macro.u_macro.A_MEN};
  assign wen_b  = {u_b.u_line_sram_1.g_macro.u_macro.A_WEN,  u_b.u_line_sram_0.g_macro.u_macro.A_WEN};
  assign ren_b  = {u_b.u_line_sram_1.g_macro.u_macro.A_REN,  u_b.u_line_sram_0.g_macro.u_macro.A_REN};
  assign addr_b = {u_b.u_line_sram_1.g_macro.u_macro.A_ADDR, u_b.u_line_sram_0.g_macro.u_macro.A_ADDR};
  assign din_b  = {u_b.u_line_sram_1.g_macro.u_macro.A_DIN,  u_b.u_line_sram_0.g_macro.u_macro.A_DIN};
  assign bm_b   = {u_b.u_line_sram_1.g_macro.u_macro.A_BM,   u_b.u_line_sram_0.g_macro.u_macro.A_BM};

  // Ports equal
  assign equal = out_a == out_b;

  // The same writes into each array, and every read of the released side
  // matched by one of the present module at the same address. The two
  // arrays then hold the same words, and one stored word serves both copies.
  always_comb begin
    accesses = 1'b1;
    for (int s = 0; s < 2; s++) begin
      if ((men_a[s] && wen_a[s]) != (men_b[s] && wen_b[s]))
        accesses = 1'b0;
      if (men_a[s] && wen_a[s] && !(addr_a[s] == addr_b[s] && din_a[s] == din_b[s] && bm_a[s] == bm_b[s]))
        accesses = 1'b0;
      if (men_a[s] && !wen_a[s] && ren_a[s] && !(men_b[s] && !wen_b[s] && ren_b[s] && addr_a[s] == addr_b[s]))
        accesses = 1'b0;
    end
  end
endmodule
