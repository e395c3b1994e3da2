// ============================================================================
// miter.sv : repaired pixel input of release 4.0 against the present one
// ============================================================================

// The check is the output equal, which proof.sby turns into an assertion,
// since the RTL's own assertions are read with --ignore-assertions. Nothing
// is assumed of the inputs: each is free in every cycle, pair_busy and rst_n
// included. Every register starts at zero.
module miter
  import fbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pix_valid,
  input  logic                   pix_sof,
  input  logic [47:0]            pix_data,
  input  logic                   cfg_valid,
  input  logic                   cfg_enable,
  input  logic [WIDTH_BITS-1:0]  cfg_width,
  input  logic [HEIGHT_BITS-1:0] cfg_height,
  input  logic [1:0]             pair_busy,
  output logic                   equal
);
  typedef struct packed {
    logic                     pix_ready;
    logic                     row_write;
    logic                     pair_done;
    logic                     pair_done_index;
    logic [ROW_PAIR_BITS-1:0] pair_done_row_pair;
    logic [COLUMN_BITS-1:0]   pair_done_last_column;
    logic                     pair_done_last_in_frame;
    logic                     evt_size_err;
    logic                     evt_frame_err;
    logic                     evt_input_stall;
    logic                     frame_active;
  } out_t;

  typedef struct packed {
    logic [1:0]               sram;
    logic [ROW_ADDR_BITS-1:0] addr;
    logic [63:0]              data;
  } write_t;

  out_t   out_a, out_b;
  write_t write_a, write_b;

  // Release 4.0 with the repairs of release 4.1
  fbc_pixel_in_release u_a (.clk, .rst_n, .pix_valid, .pix_sof, .pix_data, .pix_ready(out_a.pix_ready),
    .cfg_valid, .cfg_enable, .cfg_width, .cfg_height, .pair_busy,
    .row_write(out_a.row_write), .row_write_sram(write_a.sram), .row_write_addr(write_a.addr),
    .row_write_data(write_a.data), .pair_done(out_a.pair_done), .pair_done_index(out_a.pair_done_index),
    .pair_done_row_pair(out_a.pair_done_row_pair), .pair_done_last_column(out_a.pair_done_last_column),
    .pair_done_last_in_frame(out_a.pair_done_last_in_frame), .evt_size_err(out_a.evt_size_err),
    .evt_frame_err(out_a.evt_frame_err), .evt_input_stall(out_a.evt_input_stall),
    .frame_active(out_a.frame_active));

  // Present module with mutant.patch
  fbc_pixel_in_mutant u_b (.clk, .rst_n, .pix_valid, .pix_sof, .pix_data, .pix_ready(out_b.pix_ready),
    .cfg_valid, .cfg_enable, .cfg_width, .cfg_height, .pair_busy,
    .row_write(out_b.row_write), .row_write_sram(write_b.sram), .row_write_addr(write_b.addr),
    .row_write_data(write_b.data), .pair_done(out_b.pair_done), .pair_done_index(out_b.pair_done_index),
    .pair_done_row_pair(out_b.pair_done_row_pair), .pair_done_last_column(out_b.pair_done_last_column),
    .pair_done_last_in_frame(out_b.pair_done_last_in_frame), .evt_size_err(out_b.evt_size_err),
    .evt_frame_err(out_b.evt_frame_err), .evt_input_stall(out_b.evt_input_stall),
    .frame_active(out_b.frame_active));

  // Ports equal
  // fbc_row_buffer uses the write's SRAM, address and data only in a cycle
  // with row_write, so they are compared there alone.
  assign equal = out_a == out_b && (!out_a.row_write || write_a == write_b);
endmodule
