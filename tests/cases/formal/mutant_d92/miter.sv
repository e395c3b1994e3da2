// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// Both copies of fbc_pixel_in are read from rtl/, the released one as it
// stands and the other with mutant.patch applied, and each takes pair_busy
// from its own fbc_row_buffer. The row SRAMs are cut out by this module in
// place of the wrapper. pair_busy does not depend on the row data, so the
// read data are held at zero.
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
  assign rdata = '0;
endmodule

// The check is the output equal, which proof.sby turns into an assertion,
// since the RTL's own assertions are read with --ignore-assertions. The
// configuration and hold are free in every cycle.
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
  input  logic                   hold,
  output logic                   equal,
  output logic                   lemmas
);
  typedef struct packed {
    logic                     pix_ready;
    logic                     row_write;
    logic [1:0]               row_write_sram;
    logic [ROW_ADDR_BITS-1:0] row_write_addr;
    logic [63:0]              row_write_data;
    logic                     pair_done;
    logic                     pair_done_index;
    logic [ROW_PAIR_BITS-1:0] pair_done_row_pair;
    logic [COLUMN_BITS-1:0]   pair_done_last_column;
    logic                     pair_done_last_in_frame;
    logic                     evt_size_err;
    logic                     evt_frame_err;
    logic                     evt_input_stall;
    logic                     frame_active;
    logic [1:0]               pair_busy;
    logic                     rows_valid;
    logic [191:0]             rows_top;
    logic [191:0]             rows_bot;
    tag_t                     rows_tag;
    logic                     block_start;
    logic                     block_last;
    logic                     busy;
  } out_t;

  out_t out_a, out_b;

  // Released copy
  fbc_pixel_in u_pixel_in_a (.clk, .rst_n, .pix_valid, .pix_sof, .pix_data, .pix_ready(out_a.pix_ready),
    .cfg_valid, .cfg_enable, .cfg_width, .cfg_height, .pair_busy(out_a.pair_busy),
    .row_write(out_a.row_write), .row_write_sram(out_a.row_write_sram), .row_write_addr(out_a.row_write_addr),
    .row_write_data(out_a.row_write_data), .pair_done(out_a.pair_done), .pair_done_index(out_a.pair_done_index),
    .pair_done_row_pair(out_a.pair_done_row_pair), .pair_done_last_column(out_a.pair_done_last_column),
    .pair_done_last_in_frame(out_a.pair_done_last_in_frame), .evt_size_err(out_a.evt_size_err),
    .evt_frame_err(out_a.evt_frame_err), .evt_input_stall(out_a.evt_input_stall), .frame_active(out_a.frame_active));
  fbc_row_buffer u_rows_a (.clk, .rst_n, .hold, .row_write(out_a.row_write), .row_write_sram(out_a.row_write_sram),
    .row_write_addr(out_a.row_write_addr), .row_write_data(out_a.row_write_data), .pair_done(out_a.pair_done),
    .pair_done_index(out_a.pair_done_index), .pair_done_row_pair(out_a.pair_done_row_pair),
    .pair_done_last_column(out_a.pair_done_last_column), .pair_done_last_in_frame(out_a.pair_done_last_in_frame),
    .pair_busy(out_a.pair_busy), .rows_valid(out_a.rows_valid), .rows_top(out_a.rows_top), .rows_bot(out_a.rows_bot),
    .rows_tag(out_a.rows_tag), .block_start(out_a.block_start), .block_last(out_a.block_last), .busy(out_a.busy));

  // Mutant copy
  fbc_pixel_in_mutant u_pixel_in_b (.clk, .rst_n, .pix_valid, .pix_sof, .pix_data, .pix_ready(out_b.pix_ready),
    .cfg_valid, .cfg_enable, .cfg_width, .cfg_height, .pair_busy(out_b.pair_busy),
    .row_write(out_b.row_write), .row_write_sram(out_b.row_write_sram), .row_write_addr(out_b.row_write_addr),
    .row_write_data(out_b.row_write_data), .pair_done(out_b.pair_done), .pair_done_index(out_b.pair_done_index),
    .pair_done_row_pair(out_b.pair_done_row_pair), .pair_done_last_column(out_b.pair_done_last_column),
    .pair_done_last_in_frame(out_b.pair_done_last_in_frame), .evt_size_err(out_b.evt_size_err),
    .evt_frame_err(out_b.evt_frame_err), .evt_input_stall(out_b.evt_input_stall), .frame_active(out_b.frame_active));
  fbc_row_buffer u_rows_b (.clk, .rst_n, .hold, .row_write(out_b.row_write), .row_write_sram(out_b.row_write_sram),
    .row_write_addr(out_b.row_write_addr), .row_write_data(out_b.row_write_data), .pair_done(out_b.pair_done),
    .pair_done_index(out_b.pair_done_index), .pair_done_row_pair(out_b.pair_done_row_pair),
    .pair_done_last_column(out_b.pair_done_last_column), .pair_done_last_in_frame(out_b.pair_done_last_in_frame),
    .pair_busy(out_b.pair_busy), .rows_valid(out_b.rows_valid), .rows_top(out_b.rows_top), .rows_bot(out_b.rows_bot),
    .rows_tag(out_b.rows_tag), .block_start(out_b.block_start), .block_last(out_b.block_last), .busy(out_b.busy));

  assign equal = out_a == out_b;

  // Induction lemmas
  // The registers of both copies are equal, and in the released copy the
  // fill pair is never full while its top row is written past the first
  // pair, nor marked full by a pair_done of its own index. These make the
  // check inductive in one step, where pdr took 17 to 27 minutes to find an
  // invariant for the compared outputs alone. They are asserted, not assumed.
  logic pixel_in_equal;
  logic row_buffer_equal;
  logic fill_pair_free;

  assign pixel_in_equal =
       u_pixel_in_a.ready_q         == u_pixel_in_b.ready_q
    && u_pixel_in_a.in_valid_q      == u_pixel_in_b.in_valid_q
    && u_pixel_in_a.in_entry_q      == u_pixel_in_b.in_entry_q
    && u_pixel_in_a.skid_count_q    == u_pixel_in_b.skid_count_q
    && u_pixel_in_a.skid_entry_q    == u_pixel_in_b.skid_entry_q
    && u_pixel_in_a.read_slot_q     == u_pixel_in_b.read_slot_q
    && u_pixel_in_a.write_slot_q    == u_pixel_in_b.write_slot_q
    && u_pixel_in_a.mode_q          == u_pixel_in_b.mode_q
    && u_pixel_in_a.fill_pair_q     == u_pixel_in_b.fill_pair_q
    && u_pixel_in_a.x_q             == u_pixel_in_b.x_q
    && u_pixel_in_a.bottom_q        == u_pixel_in_b.bottom_q
    && u_pixel_in_a.row_pair_q      == u_pixel_in_b.row_pair_q
    && u_pixel_in_a.word_addr_q     == u_pixel_in_b.word_addr_q
    && u_pixel_in_a.last_row_pair_q == u_pixel_in_b.last_row_pair_q
    && u_pixel_in_a.last_column_q   == u_pixel_in_b.last_column_q
    && u_pixel_in_a.prev_data_q     == u_pixel_in_b.prev_data_q
    && u_pixel_in_a.ready_seen_q    == u_pixel_in_b.ready_seen_q;

  assign row_buffer_equal =
       u_rows_a.pair_full_q          == u_rows_b.pair_full_q
    && u_rows_a.pair_row_pair_q      == u_rows_b.pair_row_pair_q
    && u_rows_a.pair_last_column_q   == u_rows_b.pair_last_column_q
    && u_rows_a.pair_last_in_frame_q == u_rows_b.pair_last_in_frame_q
    && u_rows_a.issue_pair_q         == u_rows_b.issue_pair_q
    && u_rows_a.issue_column_q       == u_rows_b.issue_column_q
    && u_rows_a.issue_addr_q         == u_rows_b.issue_addr_q
    && u_rows_a.since_q              == u_rows_b.since_q
    && u_rows_a.phase_q              == u_rows_b.phase_q
    && u_rows_a.read_pair_q          == u_rows_b.read_pair_q
    && u_rows_a.read_addr_q          == u_rows_b.read_addr_q
    && u_rows_a.block_tag_q          == u_rows_b.block_tag_q
    && u_rows_a.top_word0_q          == u_rows_b.top_word0_q
    && u_rows_a.top_word1_q          == u_rows_b.top_word1_q
    && u_rows_a.bot_word0_q          == u_rows_b.bot_word0_q
    && u_rows_a.bot_word1_q          == u_rows_b.bot_word1_q
    && u_rows_a.rows_valid_q         == u_rows_b.rows_valid_q
    && u_rows_a.rows_tag_q           == u_rows_b.rows_tag_q
    && u_rows_a.capture_due_q        == u_rows_b.capture_due_q
    && u_rows_a.capture_top_q        == u_rows_b.capture_top_q
    && u_rows_a.capture_bot_q        == u_rows_b.capture_bot_q;

  assign fill_pair_free =
       !(u_pixel_in_a.mode_q == 2'd1 && !u_pixel_in_a.bottom_q && u_pixel_in_a.x_q != '0
         && u_rows_a.pair_full_q[u_pixel_in_a.fill_pair_q])
    && !(u_pixel_in_a.pair_done && u_pixel_in_a.pair_done_index == u_pixel_in_a.fill_pair_q);

  assign lemmas = pixel_in_equal && row_buffer_equal && fill_pair_free;
endmodule
