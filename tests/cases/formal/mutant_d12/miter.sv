// ============================================================================
// miter.sv : two copies of a survivor compared at every output
// ============================================================================

// Both copies of fbc_cdc are read from rtl/, the released one as it stands
// and the other with mutant.patch applied, and each drives its own
// fbc_ahb_regs. Both clocks and all resets are free inputs, the core-side
// resets included, and proof.sby runs in multiclock mode, so every input
// may change between any two steps of the global clock.
module miter (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n_core,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        core_evt_size_err,
  input  logic        core_evt_frame_err,
  input  logic        core_evt_frame_done,
  input  logic        core_evt_input_stall,
  input  logic        core_busy,
  output logic        equal,
  output logic        lemmas,
  output logic        assumed
);
  typedef struct packed {
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        core_cfg_valid;
    logic        core_cfg_enable;
    logic [10:0] core_cfg_width;
    logic [11:0] core_cfg_height;
  } out_t;

  typedef struct packed {
    logic        cfg_enable;
    logic [10:0] cfg_width;
    logic [11:0] cfg_height;
    logic        cfg_write;
    logic        evt_size_err;
    logic        evt_frame_err;
    logic        evt_frame_done;
    logic        evt_input_stall;
    logic        busy;
  } fabric_t;

  out_t    out_a, out_b;
  fabric_t fab_a, fab_b;

  // Released copy
  fbc_ahb_regs u_ahb_regs_a (.hclk, .hresetn, .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize,
    .ahb_hwdata, .ahb_hready, .ahb_hreadyout(out_a.ahb_hreadyout), .ahb_hrdata(out_a.ahb_hrdata),
    .ahb_hresp(out_a.ahb_hresp), .cfg_enable(fab_a.cfg_enable), .cfg_width(fab_a.cfg_width),
    .cfg_height(fab_a.cfg_height), .cfg_write(fab_a.cfg_write), .evt_size_err(fab_a.evt_size_err),
    .evt_frame_err(fab_a.evt_frame_err), .evt_frame_done(fab_a.evt_frame_done),
    .evt_input_stall(fab_a.evt_input_stall), .busy(fab_a.busy));
  fbc_cdc u_cdc_a (.clk, .core_rst_n, .fabric_rst_n_core, .hclk, .hresetn,
    .fab_cfg_enable(fab_a.cfg_enable), .fab_cfg_width(fab_a.cfg_width), .fab_cfg_height(fab_a.cfg_height),
    .fab_cfg_write(fab_a.cfg_write), .fab_evt_size_err(fab_a.evt_size_err), .fab_evt_frame_err(fab_a.evt_frame_err),
    .fab_evt_frame_done(fab_a.evt_frame_done), .fab_evt_input_stall(fab_a.evt_input_stall), .fab_busy(fab_a.busy),
    .core_cfg_valid(out_a.core_cfg_valid), .core_cfg_enable(out_a.core_cfg_enable),
    .core_cfg_width(out_a.core_cfg_width), .core_cfg_height(out_a.core_cfg_height),
    .core_evt_size_err, .core_evt_frame_err, .core_evt_frame_done, .core_evt_input_stall, .core_busy);

  // Mutant copy
  fbc_ahb_regs u_ahb_regs_b (.hclk, .hresetn, .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize,
    .ahb_hwdata, .ahb_hready, .ahb_hreadyout(out_b.ahb_hreadyout), .ahb_hrdata(out_b.ahb_hrdata),
    .ahb_hresp(out_b.ahb_hresp), .cfg_enable(fab_b.cfg_enable), .cfg_width(fab_b.cfg_width),
    .cfg_height(fab_b.cfg_height), .cfg_write(fab_b.cfg_write), .evt_size_err(fab_b.evt_size_err),
    .evt_frame_err(fab_b.evt_frame_err), .evt_frame_done(fab_b.evt_frame_done),
    .evt_input_stall(fab_b.evt_input_stall), .busy(fab_b.busy));
  fbc_cdc_mutant u_cdc_b (.clk, .core_rst_n, .fabric_rst_n_core, .hclk, .hresetn,
    .fab_cfg_enable(fab_b.cfg_enable), .fab_cfg_width(fab_b.cfg_width), .fab_cfg_height(fab_b.cfg_height),
    .fab_cfg_write(fab_b.cfg_write), .fab_evt_size_err(fab_b.evt_size_err), .fab_evt_frame_err(fab_b.evt_frame_err),
    .fab_evt_frame_done(fab_b.evt_frame_done), .fab_evt_input_stall(fab_b.evt_input_stall), .fab_busy(fab_b.busy),
    .core_cfg_valid(out_b.core_cfg_valid), .core_cfg_enable(out_b.core_cfg_enable),
    .core_cfg_width(out_b.core_cfg_width), .core_cfg_height(out_b.core_cfg_height),
    .core_evt_size_err, .core_evt_frame_err, .core_evt_frame_done, .core_evt_input_stall, .core_busy);

  // Reset length
  // hresetn must stay low over at least 4 hclk periods with hclk running
  // (Thebe-FBC Interface, section 6). Only one rising hclk edge inside the
  // reset is assumed here, which the rule implies.
  logic edge_seen;

  reset_length u_reset_length (.hclk, .hresetn, .edge_seen, .long_enough(assumed));

  // Ports of the register slave and the configuration that the core takes
  assign equal = out_a == out_b;

  // Induction lemmas
  // Every register of the two copies is equal, but the mutated stage, which
  // may differ only inside a reset before its first hclk edge. These make the
  // check inductive in a few steps, where pdr had not finished after 30
  // minutes. They are asserted, not assumed.
  logic regs_equal;
  logic cdc_equal;
  logic stage_equal;

  assign regs_equal =
       u_ahb_regs_a.write_q        == u_ahb_regs_b.write_q
    && u_ahb_regs_a.write_word_q   == u_ahb_regs_b.write_word_q
    && u_ahb_regs_a.ctrl_enable_q  == u_ahb_regs_b.ctrl_enable_q
    && u_ahb_regs_a.row_width_q    == u_ahb_regs_b.row_width_q
    && u_ahb_regs_a.frame_height_q == u_ahb_regs_b.frame_height_q
    && u_ahb_regs_a.size_err_q     == u_ahb_regs_b.size_err_q
    && u_ahb_regs_a.frame_err_q    == u_ahb_regs_b.frame_err_q
    && u_ahb_regs_a.input_stall_q  == u_ahb_regs_b.input_stall_q
    && u_ahb_regs_a.frame_count_q  == u_ahb_regs_b.frame_count_q
    && u_ahb_regs_a.cfg_write      == u_ahb_regs_b.cfg_write
    && u_ahb_regs_a.hreadyout_q    == u_ahb_regs_b.hreadyout_q
    && u_ahb_regs_a.hresp_q        == u_ahb_regs_b.hresp_q
    && u_ahb_regs_a.hrdata_q       == u_ahb_regs_b.hrdata_q;

  assign cdc_equal =
       u_cdc_a.fabric_live_q                   == u_cdc_b.fabric_live_q
    && u_cdc_a.running_seen_q                  == u_cdc_b.running_seen_q
    && u_cdc_a.cfg_pending_q                   == u_cdc_b.cfg_pending_q
    && u_cdc_a.cfg_req_q                       == u_cdc_b.cfg_req_q
    && u_cdc_a.held_enable_q                   == u_cdc_b.held_enable_q
    && u_cdc_a.held_width_q                    == u_cdc_b.held_width_q
    && u_cdc_a.held_height_q                   == u_cdc_b.held_height_q
    && u_cdc_a.core_running_q                  == u_cdc_b.core_running_q
    && u_cdc_a.cfg_ack_q                       == u_cdc_b.cfg_ack_q
    && u_cdc_a.copy_valid_q                    == u_cdc_b.copy_valid_q
    && u_cdc_a.copy_enable_q                   == u_cdc_b.copy_enable_q
    && u_cdc_a.copy_width_q                    == u_cdc_b.copy_width_q
    && u_cdc_a.copy_height_q                   == u_cdc_b.copy_height_q
    && u_cdc_a.size_err_pending_q              == u_cdc_b.size_err_pending_q
    && u_cdc_a.frame_err_pending_q             == u_cdc_b.frame_err_pending_q
    && u_cdc_a.frame_done_pending_q            == u_cdc_b.frame_done_pending_q
    && u_cdc_a.size_err_req_q                  == u_cdc_b.size_err_req_q
    && u_cdc_a.frame_err_req_q                 == u_cdc_b.frame_err_req_q
    && u_cdc_a.frame_done_req_q                == u_cdc_b.frame_done_req_q
    && u_cdc_a.busy_q                          == u_cdc_b.busy_q
    && u_cdc_a.size_err_ack_q                  == u_cdc_b.size_err_ack_q
    && u_cdc_a.frame_err_ack_q                 == u_cdc_b.frame_err_ack_q
    && u_cdc_a.frame_done_ack_q                == u_cdc_b.frame_done_ack_q
    && u_cdc_a.input_stall_req_q               == u_cdc_b.input_stall_req_q
    && u_cdc_a.input_stall_pending_q           == u_cdc_b.input_stall_pending_q
    && u_cdc_a.input_stall_ack_q               == u_cdc_b.input_stall_ack_q
    && u_cdc_a.u_sync_running.stage1_q         == u_cdc_b.u_sync_running.stage1_q
    && u_cdc_a.u_sync_running.stage2_q         == u_cdc_b.u_sync_running.stage2_q
    && u_cdc_a.u_sync_cfg_ack.stage1_q         == u_cdc_b.u_sync_cfg_ack.stage1_q
    && u_cdc_a.u_sync_cfg_ack.stage2_q         == u_cdc_b.u_sync_cfg_ack.stage2_q
    && u_cdc_a.u_sync_cfg_req.stage1_q         == u_cdc_b.u_sync_cfg_req.stage1_q
    && u_cdc_a.u_sync_cfg_req.stage2_q         == u_cdc_b.u_sync_cfg_req.stage2_q
    && u_cdc_a.u_sync_input_stall_ack.stage1_q == u_cdc_b.u_sync_input_stall_ack.stage1_q
    && u_cdc_a.u_sync_input_stall_ack.stage2_q == u_cdc_b.u_sync_input_stall_ack.stage2_q
    && u_cdc_a.u_sync_size_err_ack.stage1_q    == u_cdc_b.u_sync_size_err_ack.stage1_q
    && u_cdc_a.u_sync_size_err_ack.stage2_q    == u_cdc_b.u_sync_size_err_ack.stage2_q
    && u_cdc_a.u_sync_frame_err_ack.stage1_q   == u_cdc_b.u_sync_frame_err_ack.stage1_q
    && u_cdc_a.u_sync_frame_err_ack.stage2_q   == u_cdc_b.u_sync_frame_err_ack.stage2_q
    && u_cdc_a.u_sync_frame_done_ack.stage1_q  == u_cdc_b.u_sync_frame_done_ack.stage1_q
    && u_cdc_a.u_sync_frame_done_ack.stage2_q  == u_cdc_b.u_sync_frame_done_ack.stage2_q
    && u_cdc_a.u_sync_size_err_req.stage1_q    == u_cdc_b.u_sync_size_err_req.stage1_q
    && u_cdc_a.u_sync_size_err_req.stage2_q    == u_cdc_b.u_sync_size_err_req.stage2_q
    && u_cdc_a.u_sync_frame_err_req.stage1_q   == u_cdc_b.frame_err_req_stage1_q
    && u_cdc_a.u_sync_frame_done_req.stage1_q  == u_cdc_b.u_sync_frame_done_req.stage1_q
    && u_cdc_a.u_sync_frame_done_req.stage2_q  == u_cdc_b.u_sync_frame_done_req.stage2_q
    && u_cdc_a.u_sync_busy.stage1_q            == u_cdc_b.u_sync_busy.stage1_q
    && u_cdc_a.u_sync_busy.stage2_q            == u_cdc_b.u_sync_busy.stage2_q
    && u_cdc_a.u_sync_input_stall_req.stage1_q == u_cdc_b.u_sync_input_stall_req.stage1_q
    && u_cdc_a.u_sync_input_stall_req.stage2_q == u_cdc_b.u_sync_input_stall_req.stage2_q;

  assign stage_equal =
       (!hresetn || u_cdc_a.u_sync_frame_err_req.stage2_q == u_cdc_b.frame_err_req_stage2_q)
    && (hresetn || !edge_seen || !u_cdc_b.frame_err_req_stage2_q);

  assign lemmas = regs_equal && cdc_equal && stage_equal;
endmodule
