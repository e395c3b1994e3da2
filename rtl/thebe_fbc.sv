// ============================================================================
// thebe_fbc.sv : frame-buffer compression encoder top
// ============================================================================

`ifdef FBC_QHD
module thebe_fbc_qhd
`else
module thebe_fbc
`endif
  import fbc_pkg::*;
#(
  parameter int NUM_EVALUATORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [47:0]  pix_data,
  output logic         pix_ready,

  output logic         fm_valid,
  output logic         fm_last,
  output logic [17:0]  fm_addr,
  output logic [127:0] fm_data,
  input  logic         fm_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Unheld cycles from rows_valid to word_valid in the coding datapath. The
  // line store plans its hold from this figure and asserts it at every word.
  localparam int WORD_LATENCY = fbc_pkg::CODE_LATENCY;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic fabric_rst_n_core;

  fbc_reset_sync u_core_reset_sync (
    .clk      (clk),
    .arst_n   (rst_n),
    .scan_mode(scan_mode),
    .rst_n    (core_rst_n)
  );

  fbc_reset_sync u_fabric_reset_sync (
    .clk      (clk),
    .arst_n   (hresetn),
    .scan_mode(scan_mode),
    .rst_n    (fabric_rst_n_core)
  );

  // ==========================================================================
  // Register slave and crossings
  // ==========================================================================

  logic                   fab_cfg_enable;
  logic [WIDTH_BITS-1:0]  fab_cfg_width;
  logic [HEIGHT_BITS-1:0] fab_cfg_height;
  logic                   fab_cfg_write;
  logic                   fab_evt_size_err;
  logic                   fab_evt_frame_err;
  logic                   fab_evt_frame_done;
  logic                   fab_evt_input_stall;
  logic                   fab_busy;
  logic                   core_cfg_valid;
  logic                   core_cfg_enable;
  logic [WIDTH_BITS-1:0]  core_cfg_width;
  logic [HEIGHT_BITS-1:0] core_cfg_height;
  logic                   core_evt_size_err;
  logic                   core_evt_frame_err;
  logic                   core_evt_frame_done;
  logic                   core_evt_input_stall;
  logic                   core_busy;

  fbc_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cfg_enable    (fab_cfg_enable),
    .cfg_width     (fab_cfg_width),
    .cfg_height    (fab_cfg_height),
    .cfg_write     (fab_cfg_write),
    .evt_size_err  (fab_evt_size_err),
    .evt_frame_err (fab_evt_frame_err),
    .evt_frame_done(fab_evt_frame_done),
    .evt_input_stall(fab_evt_input_stall),
    .busy          (fab_busy)
  );

  fbc_cdc u_cdc (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .fabric_rst_n_core  (fabric_rst_n_core),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .fab_cfg_enable     (fab_cfg_enable),
    .fab_cfg_width      (fab_cfg_width),
    .fab_cfg_height     (fab_cfg_height),
    .fab_cfg_write      (fab_cfg_write),
    .fab_evt_size_err   (fab_evt_size_err),
    .fab_evt_frame_err  (fab_evt_frame_err),
    .fab_evt_frame_done (fab_evt_frame_done),
    .fab_evt_input_stall(fab_evt_input_stall),
    .fab_busy           (fab_busy),
    .core_cfg_valid     (core_cfg_valid),
    .core_cfg_enable    (core_cfg_enable),
    .core_cfg_width     (core_cfg_width),
    .core_cfg_height    (core_cfg_height),
    .core_evt_size_err  (core_evt_size_err),
    .core_evt_frame_err (core_evt_frame_err),
    .core_evt_frame_done(core_evt_frame_done),
    .core_evt_input_stall(core_evt_input_stall),
    .core_busy          (core_busy)
  );

  // ==========================================================================
  // Pixel input
  // ==========================================================================

  logic [1:0]               pair_busy;
  logic                     row_write;
  logic [1:0]               row_write_sram;
  logic [ROW_ADDR_BITS-1:0] row_write_addr;
  logic [63:0]              row_write_data;
  logic                     pair_done;
  logic                     pair_done_index;
  logic [ROW_PAIR_BITS-1:0] pair_done_row_pair;
  logic [COLUMN_BITS-1:0]   pair_done_last_column;
  logic                     pair_done_last_in_frame;
  logic                     frame_active;

  fbc_pixel_in u_pixel_in (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .pix_valid              (pix_valid),
    .pix_sof                (pix_sof),
    .pix_data               (pix_data),
    .pix_ready              (pix_ready),
    .cfg_valid              (core_cfg_valid),
    .cfg_enable             (core_cfg_enable),
    .cfg_width              (core_cfg_width),
    .cfg_height             (core_cfg_height),
    .pair_busy              (pair_busy),
    .row_write              (row_write),
    .row_write_sram         (row_write_sram),
    .row_write_addr         (row_write_addr),
    .row_write_data         (row_write_data),
    .pair_done              (pair_done),
    .pair_done_index        (pair_done_index),
    .pair_done_row_pair     (pair_done_row_pair),
    .pair_done_last_column  (pair_done_last_column),
    .pair_done_last_in_frame(pair_done_last_in_frame),
    .evt_size_err           (core_evt_size_err),
    .evt_frame_err          (core_evt_frame_err),
    .evt_input_stall        (core_evt_input_stall),
    .frame_active           (frame_active)
  );

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  logic           hold;
  logic           rows_valid;
  logic [191:0]   rows_top;
  logic [191:0]   rows_bot;
  tag_t           rows_tag;
  logic           block_start;
  logic           block_last;
  logic           row_buffer_busy;

  fbc_row_buffer u_row_buffer (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .hold                   (hold),
    .row_write              (row_write),
    .row_write_sram         (row_write_sram),
    .row_write_addr         (row_write_addr),
    .row_write_data         (row_write_data),
    .pair_done              (pair_done),
    .pair_done_index        (pair_done_index),
    .pair_done_row_pair     (pair_done_row_pair),
    .pair_done_last_column  (pair_done_last_column),
    .pair_done_last_in_frame(pair_done_last_in_frame),
    .pair_busy              (pair_busy),
    .rows_valid             (rows_valid),
    .rows_top               (rows_top),
    .rows_bot               (rows_bot),
    .rows_tag               (rows_tag),
    .block_start            (block_start),
    .block_last             (block_last),
    .busy                   (row_buffer_busy)
  );

  // ==========================================================================
  // Coding datapath
  // ==========================================================================

  logic                 word_valid;
  logic [WORD_BITS-1:0] word_data;
  tag_t                 word_tag;

  fbc_code_core #(
    .NUM_EVALUATORS(NUM_EVALUATORS)
  ) u_code_core (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .hold      (hold),
    .rows_valid(rows_valid),
    .rows_top  (rows_top),
    .rows_bot  (rows_bot),
    .rows_tag  (rows_tag),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_tag  (word_tag)
  );

  // ==========================================================================
  // Line store and drain
  // ==========================================================================

  logic line_store_busy;

  fbc_line_store #(
    .WORD_LATENCY(WORD_LATENCY)
  ) u_line_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .block_start   (block_start),
    .block_last    (block_last),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_tag      (word_tag),
    .hold          (hold),
    .fm_valid      (fm_valid),
    .fm_last       (fm_last),
    .fm_addr       (fm_addr),
    .fm_data       (fm_data),
    .fm_ready      (fm_ready),
    .evt_frame_done(core_evt_frame_done),
    .busy          (line_store_busy)
  );

  assign core_busy = frame_active || row_buffer_busy || line_store_busy;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
