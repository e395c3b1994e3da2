// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// Both copies of fbc_line_store are read from rtl/, the released one as it
// stands and the other with mutant.patch applied. Their SRAMs are cut out by
// this module in place of the wrapper: read data is the value that the miter
// drives into the instance, free in every cycle.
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

  assign rdata = value;
endmodule

// The checks are the outputs equal and assumed, which proof.sby turns into an
// assertion and an assumption, since the RTL's own assertions are read with
// --ignore-assertions.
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
  input  logic [1:0][63:0]        sram_rdata,
  output logic                    equal,
  output logic                    assumed
);
  logic                    hold_a, hold_b;
  logic                    fm_valid_a, fm_valid_b, fm_last_a, fm_last_b;
  logic [FM_ADDR_BITS-1:0] fm_addr_a, fm_addr_b;
  logic [WORD_BITS-1:0]    fm_data_a, fm_data_b;
  logic                    done_a, done_b, busy_a, busy_b;
  logic [1:0]              en_a, en_b, wr_a, wr_b;
  logic [1:0][8:0]         addr_a, addr_b;
  logic [63:0]             wdata_a, wdata_b;

  fbc_line_store u_a (.clk, .rst_n, .block_start, .block_last, .word_valid, .word_data, .word_tag,
    .hold(hold_a), .fm_valid(fm_valid_a), .fm_last(fm_last_a), .fm_addr(fm_addr_a), .fm_data(fm_data_a),
    .fm_ready, .evt_frame_done(done_a), .busy(busy_a));
  fbc_line_store_mutant u_b (.clk, .rst_n, .block_start, .block_last, .word_valid, .word_data, .word_tag,
    .hold(hold_b), .fm_valid(fm_valid_b), .fm_last(fm_last_b), .fm_addr(fm_addr_b), .fm_data(fm_data_b),
    .fm_ready, .evt_frame_done(done_b), .busy(busy_b));

  // Both copies read the same values
  assign u_a.u_line_sram_0.value = sram_rdata[0];
  assign u_a.u_line_sram_1.value = sram_rdata[1];
  assign u_b.u_line_sram_0.value = sram_rdata[0];
  assign u_b.u_line_sram_1.value = sram_rdata[1];

  assign en_a    = {u_a.u_line_sram_1.enable, u_a.u_line_sram_0.enable};
  assign wr_a    = {u_a.u_line_sram_1.write, u_a.u_line_sram_0.write};
  assign addr_a  = {u_a.u_line_sram_1.addr, u_a.u_line_sram_0.addr};
  assign wdata_a = u_a.write_data;
  assign en_b    = {u_b.u_line_sram_1.enable, u_b.u_line_sram_0.enable};
  assign wr_b    = {u_b.u_line_sram_1.write, u_b.u_line_sram_0.write};
  assign addr_b  = {u_b.u_line_sram_1.addr, u_b.u_line_sram_0.addr};
  assign wdata_b = u_b.write_data;

  // Block spacing rule of the row buffer, which fbc_transform asserts on
  // rows_valid four unheld cycles later
  logic [3:0] block_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_gap <= '1;
    end else if (!hold_a) begin
      if (block_start) begin
        block_gap <= 4'd1;
      end else if (block_gap != '1) begin
        block_gap <= block_gap + 4'd1;
      end
    end
  end

  // The spacing rule, and the assertion a_word_timing of fbc_line_store on
  // the released side
  always_comb begin
    assumed = 1'b1;
    if (rst_n && !hold_a) begin
      if (block_start && !(block_gap == 4'd8 || block_gap >= 4'd14))
        assumed = 1'b0;
      if (word_valid && !u_a.track_valid_q[u_a.WORD_AGE])
        assumed = 1'b0;
    end
  end

  // Ports equal, and each SRAM sees the same operations
  always_comb begin
    equal = hold_a == hold_b && fm_valid_a == fm_valid_b && fm_last_a == fm_last_b && fm_addr_a == fm_addr_b
            && fm_data_a == fm_data_b && done_a == done_b && busy_a == busy_b;
    for (int s = 0; s < 2; s++) begin
      if (en_a[s] != en_b[s])
        equal = 1'b0;
      if (en_a[s] && !(wr_a[s] == wr_b[s] && addr_a[s] == addr_b[s] && (!wr_a[s] || wdata_a == wdata_b)))
        equal = 1'b0;
    end
  end
endmodule
