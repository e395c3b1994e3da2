// ============================================================================
// fbc_coef_regfile.sv : coefficient register file, 18 gated entries
// ============================================================================

module fbc_coef_regfile
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,

  // Write ports
  input  logic                    wr0_enable,
  input  logic [RF_ADDR_BITS-1:0] wr0_addr,
  input  logic [ENTRY_BITS-1:0]   wr0_data,
  input  logic                    wr1_enable,
  input  logic [RF_ADDR_BITS-1:0] wr1_addr,
  input  logic [ENTRY_BITS-1:0]   wr1_data,

  // Read ports (valid flags feed the assertions only)
  input  logic                    rd0_valid,
  input  logic [RF_ADDR_BITS-1:0] rd0_addr,
  output logic [ENTRY_BITS-1:0]   rd0_data,
  input  logic                    rd1_valid,
  input  logic [RF_ADDR_BITS-1:0] rd1_addr,
  output logic [ENTRY_BITS-1:0]   rd1_data,
  input  logic                    rd2_valid,
  input  logic [RF_ADDR_BITS-1:0] rd2_addr,
  output logic [ENTRY_BITS-1:0]   rd2_data,
  input  logic                    rd3_valid,
  input  logic [RF_ADDR_BITS-1:0] rd3_addr,
  output logic [ENTRY_BITS-1:0]   rd3_data
);

  localparam logic [4:0] WINDOW = 5'd24;

  logic [ENTRY_BITS-1:0] entry_data [RF_ENTRIES];

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Port 0 writes the low-band (even) entries and port 1 the high-band (odd)
  // ones, so no entry needs a data select between the ports.
  for (genvar i = 0; i < RF_ENTRIES; i++) begin : gen_entry
    logic                  write_hit;
    logic [ENTRY_BITS-1:0] write_data;
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    if (i % 2 == 0) begin : gen_port0
      assign write_hit  = wr0_enable && (wr0_addr == RF_ADDR_BITS'(i));
      assign write_data = wr0_data;
    end else begin : gen_port1
      assign write_hit  = wr1_enable && (wr1_addr == RF_ADDR_BITS'(i));
      assign write_data = wr1_data;
    end

    fbc_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_hit && !hold),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_data;
      end
    end

    assign entry_data[i] = entry_q;
  end

  // ==========================================================================
  // Read selects
  // ==========================================================================

  always_comb begin
    rd0_data = '0;
    rd1_data = '0;
    rd2_data = '0;
    rd3_data = '0;
    for (int i = 0; i < RF_ENTRIES; i++) begin
      if (rd0_addr == RF_ADDR_BITS'(i)) begin
        rd0_data = rd0_data | entry_data[i];
      end
      if (rd1_addr == RF_ADDR_BITS'(i)) begin
        rd1_data = rd1_data | entry_data[i];
      end
      if (rd2_addr == RF_ADDR_BITS'(i)) begin
        rd2_data = rd2_data | entry_data[i];
      end
      if (rd3_addr == RF_ADDR_BITS'(i)) begin
        rd3_data = rd3_data | entry_data[i];
      end
    end
  end

  // ==========================================================================
  // Residence checks
  // ==========================================================================

  // Unheld cycles since each slot's first entry was last written. The count
  // saturates, so a read long after the write still trips the bound.
  logic [4:0] slot_age_q [RF_SLOTS];

  for (genvar k = 0; k < RF_SLOTS; k++) begin : gen_slot_age
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_age_q[k] <= '1;
      end else if (!hold) begin
        if (wr0_enable && wr0_addr == RF_ADDR_BITS'(BLOCK_ENTRIES * k)) begin
          slot_age_q[k] <= 5'd1;
        end else if (slot_age_q[k] != '1) begin
          slot_age_q[k] <= slot_age_q[k] + 5'd1;
        end
      end
    end
  end

  logic [4:0] rd0_age;
  logic [4:0] rd1_age;
  logic [4:0] rd2_age;
  logic [4:0] rd3_age;

  always_comb begin
    rd0_age = slot_age_q[0];
    rd1_age = slot_age_q[0];
    rd2_age = slot_age_q[0];
    rd3_age = slot_age_q[0];
    for (int k = 1; k < RF_SLOTS; k++) begin
      if (rd0_addr >= RF_ADDR_BITS'(BLOCK_ENTRIES * k)) begin
        rd0_age = slot_age_q[k];
      end
      if (rd1_addr >= RF_ADDR_BITS'(BLOCK_ENTRIES * k)) begin
        rd1_age = slot_age_q[k];
      end
      if (rd2_addr >= RF_ADDR_BITS'(BLOCK_ENTRIES * k)) begin
        rd2_age = slot_age_q[k];
      end
      if (rd3_addr >= RF_ADDR_BITS'(BLOCK_ENTRIES * k)) begin
        rd3_age = slot_age_q[k];
      end
    end
  end

  a_write0_low_band : assert property (@(posedge clk) disable iff (!rst_n)
    wr0_enable |-> !wr0_addr[0]);

  a_write1_high_band : assert property (@(posedge clk) disable iff (!rst_n)
    wr1_enable |-> wr1_addr[0]);

  a_write0_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    wr0_enable |-> wr0_addr < RF_ADDR_BITS'(RF_ENTRIES));

  a_write1_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    wr1_enable |-> wr1_addr < RF_ADDR_BITS'(RF_ENTRIES));

  a_residence_port0 : assert property (@(posedge clk) disable iff (!rst_n)
    rd0_valid && !hold |-> rd0_age <= WINDOW);

  a_residence_port1 : assert property (@(posedge clk) disable iff (!rst_n)
    rd1_valid && !hold |-> rd1_age <= WINDOW);

  a_residence_port2 : assert property (@(posedge clk) disable iff (!rst_n)
    rd2_valid && !hold |-> rd2_age <= WINDOW);

  a_residence_port3 : assert property (@(posedge clk) disable iff (!rst_n)
    rd3_valid && !hold |-> rd3_age <= WINDOW);

endmodule
