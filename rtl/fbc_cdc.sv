// ============================================================================
// fbc_cdc.sv : configuration and status crossings between hclk and clk
// ============================================================================

module fbc_cdc (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n_core,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fab_cfg_enable,
  input  logic [10:0] fab_cfg_width,
  input  logic [11:0] fab_cfg_height,
  input  logic        fab_cfg_write,
  output logic        fab_evt_size_err,
  output logic        fab_evt_frame_err,
  output logic        fab_evt_frame_done,
  output logic        fab_evt_input_stall,
  output logic        fab_busy,
  output logic        core_cfg_valid,
  output logic        core_cfg_enable,
  output logic [10:0] core_cfg_width,
  output logic [11:0] core_cfg_height,
  input  logic        core_evt_size_err,
  input  logic        core_evt_frame_err,
  input  logic        core_evt_frame_done,
  input  logic        core_evt_input_stall,
  input  logic        core_busy
);

  // Configuration, fabric side
  logic         fabric_live_q;
  logic         running_sync;
  logic         running_seen_q;
  logic         cfg_pending_q;
  logic         cfg_send;
  logic         cfg_load;
  logic         cfg_req_q;
  logic         cfg_ack_sync;
  logic         held_enable_q;
  logic [10:0]  held_width_q;
  logic [11:0]  held_height_q;

  // Configuration, core side
  logic         core_running_q;
  logic         cfg_req_sync;
  logic         cfg_ack_q;
  logic         cfg_capture;
  logic         copy_valid_q;
  logic         copy_enable_q;
  logic [10:0]  copy_width_q;
  logic [11:0]  copy_height_q;

  // Events and busy, core side
  logic         size_err_pending_q;
  logic         frame_err_pending_q;
  logic [7:0]   frame_done_pending_q;
  logic         frame_done_waiting;
  logic         size_err_launch;
  logic         frame_err_launch;
  logic         frame_done_launch;
  logic         size_err_req_q;
  logic         frame_err_req_q;
  logic         frame_done_req_q;
  logic         size_err_ack_sync;
  logic         frame_err_ack_sync;
  logic         frame_done_ack_sync;
  logic         busy_q;

  // Events, fabric side
  logic         size_err_req_sync;
  logic         frame_err_req_sync;
  logic         frame_done_req_sync;
  logic         size_err_ack_q;
  logic         frame_err_ack_q;
  logic         frame_done_ack_q;

  // Input stall, core side (clk) and fabric side (hclk)
  logic         input_stall_pending_q;
  logic         input_stall_launch;
  logic         input_stall_req_q;
  logic         input_stall_ack_sync;
  logic         input_stall_req_sync;
  logic         input_stall_ack_q;

  // ==========================================================================
  // Configuration, fabric side (hclk)
  // ==========================================================================
  // Core running level
  fbc_sync u_sync_running (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_running_q),
    .q     (running_sync)
  );

  // Handshake acknowledge
  fbc_sync u_sync_cfg_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack_q),
    .q     (cfg_ack_sync)
  );

  // Send requests
  // fabric_live_q keeps the held data from loading during reset, when the
  // core may still capture the transfer that the reset cut short. Nothing
  // loads while the core is seen in reset, so that writes then wait and go
  // with the resend on the rise of "core running".
  assign cfg_send = cfg_pending_q | fab_cfg_write | (running_sync & ~running_seen_q);
  assign cfg_load = cfg_send & fabric_live_q & running_sync & ~cfg_req_q & ~cfg_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_live_q  <= 1'b0;
      running_seen_q <= 1'b0;
      cfg_pending_q  <= 1'b1;
    end else begin
      fabric_live_q  <= 1'b1;
      running_seen_q <= running_sync;
      cfg_pending_q  <= cfg_send & ~cfg_load;
    end
  end

  // Request, the only reset flop of the transfer
  // It rises in the same edge as the load. The core samples the data two clk
  // edges after the request, well past the 8.0 ns bound on the data path.
  // A core reset clears the core's synchronizer and acknowledge, so the
  // request is withdrawn once the reset is seen. A request left up would be
  // taken after the release with data that later writes have replaced.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_req_q <= 1'b0;
    end else if (cfg_load) begin
      cfg_req_q <= 1'b1;
    end else if (cfg_ack_sync | ~running_sync) begin
      cfg_req_q <= 1'b0;
    end
  end

  // Held data
  // No reset, so that an hresetn edge never changes data the core may be
  // sampling. The reset values reach it through the first load after release.
  always_ff @(posedge hclk) begin
    if (cfg_load) begin
      held_enable_q <= fab_cfg_enable;
      held_width_q  <= fab_cfg_width;
      held_height_q <= fab_cfg_height;
    end
  end

  // ==========================================================================
  // Configuration, core side (clk)
  // ==========================================================================
  // Core running level
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  // Handshake request
  // Reset by the core reset alone, so that an hresetn edge reaches the
  // capture enable only through the synchronizer.
  fbc_sync u_sync_cfg_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_req_q),
    .q     (cfg_req_sync)
  );

  assign cfg_capture = cfg_req_sync & ~cfg_ack_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
    end
  end

  // Core copy
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_valid_q  <= 1'b0;
      copy_enable_q <= 1'b0;
      copy_width_q  <= '0;
      copy_height_q <= '0;
    end else if (cfg_capture) begin
      copy_valid_q  <= 1'b1;
      copy_enable_q <= held_enable_q;
      copy_width_q  <= held_width_q;
      copy_height_q <= held_height_q;
    end
  end

  assign core_cfg_valid  = copy_valid_q;
  assign core_cfg_enable = copy_enable_q;
  assign core_cfg_width  = copy_width_q;
  assign core_cfg_height = copy_height_q;

  // ==========================================================================
  // Events and busy, core side (clk)
  // ==========================================================================
  // The event flops share the core reset with the event pulses, to avoid
  // sampling a pulse that a core reset clears asynchronously. A fabric
  // reset clears them synchronously and holds them clear for its whole
  // length, which mends a count disturbed at its first edge.
  assign size_err_launch   = fabric_rst_n_core & (size_err_pending_q | core_evt_size_err) & ~size_err_req_q & ~size_err_ack_sync;
  assign frame_err_launch  = fabric_rst_n_core & (frame_err_pending_q | core_evt_frame_err) & ~frame_err_req_q & ~frame_err_ack_sync;
  assign frame_done_launch = fabric_rst_n_core & frame_done_waiting & ~frame_done_req_q & ~frame_done_ack_sync;

  assign frame_done_waiting = (frame_done_pending_q != 8'd0) | core_evt_frame_done;

  // The input stall crosses as the errors do: a fourth event with a pending
  // flag that merges stalls while one crosses.
  assign input_stall_launch = fabric_rst_n_core & (input_stall_pending_q | core_evt_input_stall)
                            & ~input_stall_req_q & ~input_stall_ack_sync;

  fbc_sync u_sync_input_stall_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (input_stall_ack_q),
    .q     (input_stall_ack_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_stall_req_q     <= 1'b0;
      input_stall_pending_q <= 1'b0;
    end else if (!fabric_rst_n_core) begin
      input_stall_req_q     <= 1'b0;
      input_stall_pending_q <= 1'b0;
    end else begin
      input_stall_req_q     <= input_stall_launch | (input_stall_req_q & ~input_stall_ack_sync);
      input_stall_pending_q <= (input_stall_pending_q | core_evt_input_stall) & ~input_stall_launch;
    end
  end

  // Acknowledge synchronizers
  fbc_sync u_sync_size_err_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (size_err_ack_q),
    .q     (size_err_ack_sync)
  );

  fbc_sync u_sync_frame_err_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (frame_err_ack_q),
    .q     (frame_err_ack_sync)
  );

  fbc_sync u_sync_frame_done_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (frame_done_ack_q),
    .q     (frame_done_ack_sync)
  );

  // Requests
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      size_err_req_q   <= 1'b0;
      frame_err_req_q  <= 1'b0;
      frame_done_req_q <= 1'b0;
    end else if (!fabric_rst_n_core) begin
      size_err_req_q   <= 1'b0;
      frame_err_req_q  <= 1'b0;
      frame_done_req_q <= 1'b0;
    end else begin
      size_err_req_q   <= size_err_launch | (size_err_req_q & ~size_err_ack_sync);
      frame_err_req_q  <= frame_err_launch | (frame_err_req_q & ~frame_err_ack_sync);
      frame_done_req_q <= frame_done_launch | (frame_done_req_q & ~frame_done_ack_sync);
    end
  end

  // Pending errors
  // Errors are sticky in STATUS, so events that meet a busy line merge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      size_err_pending_q  <= 1'b0;
      frame_err_pending_q <= 1'b0;
    end else if (!fabric_rst_n_core) begin
      size_err_pending_q  <= 1'b0;
      frame_err_pending_q <= 1'b0;
    end else begin
      size_err_pending_q  <= (size_err_pending_q | core_evt_size_err) & ~size_err_launch;
      frame_err_pending_q <= (frame_err_pending_q | core_evt_frame_err) & ~frame_err_launch;
    end
  end

  // Pending completions, saturating at 255
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_done_pending_q <= '0;
    end else if (!fabric_rst_n_core) begin
      frame_done_pending_q <= '0;
    end else if (core_evt_frame_done & ~frame_done_launch) begin
      if (frame_done_pending_q != 8'hff) begin
        frame_done_pending_q <= frame_done_pending_q + 8'd1;
      end
    end else if (~core_evt_frame_done & frame_done_launch) begin
      frame_done_pending_q <= frame_done_pending_q - 8'd1;
    end
  end

  // Busy level
  // Busy stays high until every frame completion has been acknowledged, so
  // STATUS never shows idle ahead of the last FRAME_COUNT step. Error
  // events are left out, because they also arrive while no frame is coded.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= core_busy | frame_done_waiting | frame_done_req_q;
    end
  end

  // ==========================================================================
  // Events and busy, fabric side (hclk)
  // ==========================================================================
  // Request synchronizers
  fbc_sync u_sync_size_err_req (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (size_err_req_q),
    .q     (size_err_req_sync)
  );

  fbc_sync u_sync_frame_err_req (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (frame_err_req_q),
    .q     (frame_err_req_sync)
  );

  fbc_sync u_sync_frame_done_req (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (frame_done_req_q),
    .q     (frame_done_req_sync)
  );

  fbc_sync u_sync_busy (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy_q),
    .q     (fab_busy)
  );

  // Acknowledges
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      size_err_ack_q   <= 1'b0;
      frame_err_ack_q  <= 1'b0;
      frame_done_ack_q <= 1'b0;
    end else begin
      size_err_ack_q   <= size_err_req_sync;
      frame_err_ack_q  <= frame_err_req_sync;
      frame_done_ack_q <= frame_done_req_sync;
    end
  end

  fbc_sync u_sync_input_stall_req (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (input_stall_req_q),
    .q     (input_stall_req_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      input_stall_ack_q <= 1'b0;
    end else begin
      input_stall_ack_q <= input_stall_req_sync;
    end
  end

  // One event per request edge
  assign fab_evt_size_err   = size_err_req_sync & ~size_err_ack_q;
  assign fab_evt_frame_err  = frame_err_req_sync & ~frame_err_ack_q;
  assign fab_evt_frame_done = frame_done_req_sync & ~frame_done_ack_q;
  assign fab_evt_input_stall = input_stall_req_sync & ~input_stall_ack_q;

endmodule
