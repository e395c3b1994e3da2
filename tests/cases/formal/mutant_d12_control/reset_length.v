// ============================================================================
// reset_length.v : hclk edges seen while hresetn is low
// ============================================================================

// Read with read_verilog -formal, because the global clock of multiclock
// mode is written as $global_clock, which read_slang does not take.
module reset_length (
  input  wire hclk,
  input  wire hresetn,
  output wire edge_seen,
  output wire long_enough
);
  reg       hclk_q      = 1'b0;
  reg       hresetn_q   = 1'b1;
  reg [2:0] reset_edges = 3'd0;

  always @($global_clock) begin
    hclk_q    <= hclk;
    hresetn_q <= hresetn;
    if (hresetn)
      reset_edges <= 3'd0;
    else if (!hresetn_q && hclk && !hclk_q && reset_edges != 3'd7)
      reset_edges <= reset_edges + 3'd1;
  end

  // An edge counts when hresetn was already low at the step before it, so
  // an edge that meets the assertion is not taken as one inside the reset.
  // A release must follow at least one such edge.
  assign edge_seen   = reset_edges != 3'd0;
  assign long_enough = !(hresetn && !hresetn_q) || edge_seen;
endmodule
