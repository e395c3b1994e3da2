// ============================================================================
// fbc_sram.sv : single-port 512x64 or 1024x64 SRAM wrapper
// ============================================================================

module fbc_sram #(
  parameter int WORDS      = 512,
  parameter int ADDR_BITS  = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [63:0]          wdata,
  output logic [63:0]          rdata
);

  // Read data holds until the next read. A_DLY is tied high as the
  // macro's datasheet asks, and the BIST port is parked. Both branches
  // share one block name, so the macro's path does not depend on its size.
  if (WORDS == 1024) begin : g_macro
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (enable),
      .A_WEN      (write),
      .A_REN      (~write),
      .A_ADDR     (addr),
      .A_DIN      (wdata),
      .A_DLY      (1'b1),
      .A_DOUT     (rdata),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(10'd0),
      .A_BIST_DIN (64'd0),
      .A_BIST_BM  (64'd0)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (enable),
      .A_WEN      (write),
      .A_REN      (~write),
      .A_ADDR     (addr),
      .A_DIN      (wdata),
      .A_DLY      (1'b1),
      .A_DOUT     (rdata),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN (64'd0),
      .A_BIST_BM  (64'd0)
    );
  end

endmodule
