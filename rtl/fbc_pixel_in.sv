// ============================================================================
// fbc_pixel_in.sv : pixel stream input, frame counters and row writes
// ============================================================================

module fbc_pixel_in
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     pix_valid,
  input  logic                     pix_sof,
  input  logic [47:0]              pix_data,
  output logic                     pix_ready,

  input  logic                     cfg_valid,
  input  logic                     cfg_enable,
  input  logic [WIDTH_BITS-1:0]    cfg_width,
  input  logic [HEIGHT_BITS-1:0]   cfg_height,

  input  logic [1:0]               pair_busy,

  output logic                     row_write,
  output logic [1:0]               row_write_sram,
  output logic [8:0]               row_write_addr,
  output logic [63:0]              row_write_data,

  output logic                     pair_done,
  output logic                     pair_done_index,
  output logic [ROW_PAIR_BITS-1:0] pair_done_row_pair,
  output logic [COLUMN_BITS-1:0]   pair_done_last_column,
  output logic                     pair_done_last_in_frame,

  output logic                     evt_size_err,
  output logic                     evt_frame_err,
  output logic                     frame_active
);

  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_ENCODE  = 2'd1,
    MODE_DISCARD = 2'd2
  } mode_t;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The timing controller leaves little of the cycle, so the pair goes
  // straight into registers and the ready output is a flop.
  logic        ready_q;
  logic        in_valid_q;
  logic        in_sof_q;
  logic [47:0] in_data_q;
  logic        accept;

  assign accept    = pix_valid && ready_q;
  assign pix_ready = ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q   <= 1'b0;
      in_data_q  <= '0;
    end else begin
      in_valid_q <= accept;
      in_sof_q   <= pix_sof;
      in_data_q  <= pix_data;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [1:0]       skid_count_q;
  logic [1:0][47:0] skid_data_q;
  logic [1:0]       skid_sof_q;
  logic             head_valid;
  logic             head_sof;
  logic [47:0]      head_data;
  logic             take;
  logic             stall;
  logic             skid_pop;
  logic             skid_push;
  logic [1:0]       skid_kept;
  logic [1:0]       skid_count_next;

  assign head_valid = (skid_count_q != 2'd0) || in_valid_q;
  assign head_sof   = (skid_count_q != 2'd0) ? skid_sof_q[0]  : in_sof_q;
  assign head_data  = (skid_count_q != 2'd0) ? skid_data_q[0] : in_data_q;
  assign take       = head_valid && !stall;

  assign skid_pop        = take && (skid_count_q != 2'd0);
  assign skid_push       = in_valid_q && ((skid_count_q != 2'd0) || !take);
  assign skid_kept       = skid_count_q - {1'b0, skid_pop};
  assign skid_count_next = skid_kept + {1'b0, skid_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_data_q  <= '0;
      skid_sof_q   <= '0;
      ready_q      <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_pop) begin
        skid_data_q[0] <= skid_data_q[1];
        skid_sof_q[0]  <= skid_sof_q[1];
      end
      if (skid_push && skid_kept == 2'd0) begin
        skid_data_q[0] <= in_data_q;
        skid_sof_q[0]  <= in_sof_q;
      end
      if (skid_push && skid_kept == 2'd1) begin
        skid_data_q[1] <= in_data_q;
        skid_sof_q[1]  <= in_sof_q;
      end
      // Room for the pair accepted now and one more while ready settles
      ready_q <= ({1'b0, skid_count_next} + {2'd0, accept}) <= 3'd1;
    end
  end

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================

  logic                     width_legal;
  logic                     height_legal;
  logic                     snap_encode_q;
  logic                     snap_size_err_q;
  logic [9:0]               snap_last_x_q;
  logic [ROW_PAIR_BITS-1:0] snap_last_row_pair_q;
  logic [COLUMN_BITS-1:0]   snap_last_column_q;

  assign width_legal  = (cfg_width[2:0] == 3'd0) && (cfg_width != '0) && (cfg_width <= WIDTH_BITS'(MAX_WIDTH));
  assign height_legal = !cfg_height[0] && (cfg_height != '0) && (cfg_height <= HEIGHT_BITS'(MAX_HEIGHT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_encode_q        <= 1'b0;
      snap_size_err_q      <= 1'b0;
      snap_last_x_q        <= '0;
      snap_last_row_pair_q <= '0;
      snap_last_column_q   <= '0;
    end else begin
      snap_encode_q        <= cfg_valid && cfg_enable && width_legal && height_legal;
      snap_size_err_q      <= cfg_valid && cfg_enable && !(width_legal && height_legal);
      snap_last_x_q        <= cfg_width[10:1] - 10'd1;
      snap_last_row_pair_q <= cfg_height[11:1] - 11'd1;
      snap_last_column_q   <= cfg_width[10:3] - 8'd1;
    end
  end

  // ==========================================================================
  // Frame and row position
  // ==========================================================================

  mode_t                    mode_q;
  logic                     fill_pair_q;
  logic [9:0]               x_q;
  logic                     bottom_q;
  logic [ROW_PAIR_BITS-1:0] row_pair_q;
  logic [8:0]               word_addr_q;
  logic [9:0]               last_x_q;
  logic [ROW_PAIR_BITS-1:0] last_row_pair_q;
  logic [COLUMN_BITS-1:0]   last_column_q;
  logic [47:0]              prev_data_q;
  logic                     starts_row_pair;
  logic                     encode_pair;
  logic [9:0]               pos_x;
  logic                     pos_bottom;
  logic [ROW_PAIR_BITS-1:0] pos_row_pair;
  logic [8:0]               pos_word_addr;
  logic                     row_end;
  logic                     frame_end;

  // A pair needs the fill pair free only when it opens a row pair
  assign starts_row_pair = head_sof ? snap_encode_q
                                    : (mode_q == MODE_ENCODE) && (x_q == '0) && !bottom_q;
  assign stall           = starts_row_pair && pair_busy[fill_pair_q];

  assign encode_pair   = head_sof ? snap_encode_q : (mode_q == MODE_ENCODE);
  assign pos_x         = head_sof ? '0 : x_q;
  assign pos_bottom    = head_sof ? 1'b0 : bottom_q;
  assign pos_row_pair  = head_sof ? '0 : row_pair_q;
  assign pos_word_addr = head_sof ? '0 : word_addr_q;
  assign row_end       = !head_sof && (x_q == last_x_q);
  assign frame_end     = row_end && bottom_q && (row_pair_q == last_row_pair_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q          <= MODE_IDLE;
      fill_pair_q     <= 1'b0;
      x_q             <= '0;
      bottom_q        <= 1'b0;
      row_pair_q      <= '0;
      word_addr_q     <= '0;
      last_x_q        <= '0;
      last_row_pair_q <= '0;
      last_column_q   <= '0;
      prev_data_q     <= '0;
    end else if (take) begin
      prev_data_q <= head_data;

      if (head_sof) begin
        mode_q          <= snap_encode_q ? MODE_ENCODE : MODE_DISCARD;
        last_x_q        <= snap_last_x_q;
        last_row_pair_q <= snap_last_row_pair_q;
        last_column_q   <= snap_last_column_q;
      end

      if (encode_pair) begin
        if (pos_x[1:0] != 2'd0) begin
          word_addr_q <= pos_word_addr + 9'd1;
        end else begin
          word_addr_q <= pos_word_addr;
        end

        if (row_end) begin
          x_q         <= '0;
          word_addr_q <= '0;
          bottom_q    <= !bottom_q;
          if (bottom_q) begin
            fill_pair_q <= !fill_pair_q;
            row_pair_q  <= row_pair_q + 1'b1;
          end
          if (frame_end) begin
            mode_q <= MODE_IDLE;
          end
        end else begin
          x_q        <= pos_x + 10'd1;
          bottom_q   <= pos_bottom;
          row_pair_q <= pos_row_pair;
        end
      end
    end
  end

  assign frame_active = (mode_q == MODE_ENCODE);

  // ==========================================================================
  // Row SRAM writes
  // ==========================================================================

  // Four pairs fill one 192-bit group, written as three words once their
  // bits are complete.
  logic [63:0] packed_word;

  always_comb begin
    case (pos_x[1:0])
      2'd1:    packed_word = {head_data[15:0], prev_data_q[47:0]};
      2'd2:    packed_word = {head_data[31:0], prev_data_q[47:16]};
      default: packed_word = {head_data[47:0], prev_data_q[47:32]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write      <= 1'b0;
      row_write_sram <= '0;
      row_write_addr <= '0;
      row_write_data <= '0;
    end else begin
      row_write      <= take && encode_pair && (pos_x[1:0] != 2'd0);
      row_write_sram <= {fill_pair_q, pos_bottom};
      row_write_addr <= pos_word_addr;
      row_write_data <= packed_word;
    end
  end

  // ==========================================================================
  // Row pair completion
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_done               <= 1'b0;
      pair_done_index         <= 1'b0;
      pair_done_row_pair      <= '0;
      pair_done_last_column   <= '0;
      pair_done_last_in_frame <= 1'b0;
    end else begin
      pair_done               <= take && encode_pair && row_end && bottom_q;
      pair_done_index         <= fill_pair_q;
      pair_done_row_pair      <= row_pair_q;
      pair_done_last_column   <= last_column_q;
      pair_done_last_in_frame <= row_pair_q == last_row_pair_q;
    end
  end

  // ==========================================================================
  // Stream errors
  // ==========================================================================

  // Any pix_sof inside an encoded frame cuts it short, and a partial row
  // pair in the fill pair is simply overwritten by the new frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_size_err  <= 1'b0;
      evt_frame_err <= 1'b0;
    end else begin
      evt_size_err  <= take && head_sof && snap_size_err_q;
      evt_frame_err <= take && ((head_sof && mode_q == MODE_ENCODE) || (!head_sof && mode_q == MODE_IDLE));
    end
  end

endmodule
