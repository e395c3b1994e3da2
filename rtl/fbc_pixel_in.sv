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
  output logic [ROW_ADDR_BITS-1:0] row_write_addr,
  output logic [63:0]              row_write_data,

  output logic                     pair_done,
  output logic                     pair_done_index,
  output logic [ROW_PAIR_BITS-1:0] pair_done_row_pair,
  output logic [COLUMN_BITS-1:0]   pair_done_last_column,
  output logic                     pair_done_last_in_frame,

  output logic                     evt_size_err,
  output logic                     evt_frame_err,
  output logic                     evt_input_stall,
  output logic                     frame_active
);

  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_ENCODE  = 2'd1,
    MODE_DISCARD = 2'd2
  } mode_t;

  // A pair travels with the frame settings of its accept cycle
  typedef struct packed {
    logic                     sof;
    logic                     encode;
    logic                     size_err;
    logic [COLUMN_BITS-1:0]   last_column;
    logic [ROW_PAIR_BITS-1:0] last_row_pair;
    logic [47:0]              data;
  } entry_t;

  localparam int SKID_DEPTH = 5;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The timing controller leaves little of the cycle, so the pair goes
  // straight into registers and the ready output is a flop.
  logic   ready_q;
  logic   in_valid_q;
  entry_t in_entry_q;
  logic   accept;
  logic   width_legal;
  logic   height_legal;

  assign accept    = pix_valid && ready_q;
  assign pix_ready = ready_q;

  assign width_legal  = (cfg_width[2:0] == 3'd0) && (cfg_width != '0) && (cfg_width <= WIDTH_BITS'(MAX_WIDTH));
  assign height_legal = !cfg_height[0] && (cfg_height != '0) && (cfg_height <= HEIGHT_BITS'(MAX_HEIGHT));

  // The settings are sampled in every cycle but only an accepted pix_sof
  // pair uses them, so a frame sees the copy of its own accept cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_entry_q <= '0;
    end else begin
      in_valid_q               <= accept;
      in_entry_q.sof           <= pix_sof;
      in_entry_q.encode        <= cfg_valid && cfg_enable && width_legal && height_legal;
      in_entry_q.size_err      <= cfg_valid && cfg_enable && !(width_legal && height_legal);
      in_entry_q.last_column   <= cfg_width[10:3] - 8'd1;
      in_entry_q.last_row_pair <= cfg_height[11:1] - 11'd1;
      in_entry_q.data          <= pix_data;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Each cycle that the head waits parks one pair, and the registered ready
  // needs room for one more, so ready falls once four pairs are held and a
  // wait of up to three cycles passes with ready high.
  logic [2:0]                    skid_count_q;
  entry_t [SKID_DEPTH-1:0]       skid_entry_q;
  logic [SKID_DEPTH-1:0]         read_slot_q;
  logic [SKID_DEPTH-1:0]         write_slot_q;
  logic                          skid_empty;
  logic                          head_valid;
  entry_t                        skid_head;
  entry_t                        head;
  logic                          take;
  logic                          stall;
  logic                          skid_pop;
  logic                          skid_push;
  logic [2:0]                    skid_count_next;

  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (read_slot_q[i]) begin
        skid_head = skid_head | skid_entry_q[i];
      end
    end
  end

  assign skid_empty = skid_count_q == 3'd0;
  assign head_valid = !skid_empty || in_valid_q;
  assign head       = skid_empty ? in_entry_q : skid_head;
  assign take       = head_valid && !stall;

  assign skid_pop        = take && !skid_empty;
  assign skid_push       = in_valid_q && (!skid_empty || !take);
  assign skid_count_next = skid_count_q - {2'd0, skid_pop} + {2'd0, skid_push};

  // The slot at write_slot_q is free whenever in_valid_q is set, so it is
  // loaded without waiting for take and only the pointers follow take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_entry_q <= '0;
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (in_valid_q && write_slot_q[i]) begin
          skid_entry_q[i] <= in_entry_q;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= 3'd0;
      read_slot_q  <= SKID_DEPTH'(1);
      write_slot_q <= SKID_DEPTH'(1);
      ready_q      <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_pop) begin
        read_slot_q <= {read_slot_q[SKID_DEPTH-2:0], read_slot_q[SKID_DEPTH-1]};
      end
      if (skid_push) begin
        write_slot_q <= {write_slot_q[SKID_DEPTH-2:0], write_slot_q[SKID_DEPTH-1]};
      end
      // Room for the pair accepted now and one more while ready settles
      ready_q <= ({1'b0, skid_count_next} + {3'd0, accept}) <= 4'(SKID_DEPTH - 1);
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
  logic [ROW_ADDR_BITS-1:0] word_addr_q;
  logic [ROW_PAIR_BITS-1:0] last_row_pair_q;
  logic [COLUMN_BITS-1:0]   last_column_q;
  logic [47:0]              prev_data_q;
  logic                     first_write;
  logic                     encode_pair;
  logic [9:0]               pos_x;
  logic                     pos_bottom;
  logic [ROW_PAIR_BITS-1:0] pos_row_pair;
  logic [ROW_ADDR_BITS-1:0] pos_word_addr;
  logic                     row_end;
  logic                     frame_end;

  // Only the first write of a row pair needs the fill pair free. The pair
  // that opens the row pair writes nothing, so it never waits.
  assign first_write = !head.sof && (mode_q == MODE_ENCODE) && (x_q == 10'd1) && !bottom_q;
  assign stall       = first_write && pair_busy[fill_pair_q];

  assign encode_pair   = head.sof ? head.encode : (mode_q == MODE_ENCODE);
  assign pos_x         = head.sof ? '0 : x_q;
  assign pos_bottom    = head.sof ? 1'b0 : bottom_q;
  assign pos_row_pair  = head.sof ? '0 : row_pair_q;
  assign pos_word_addr = head.sof ? '0 : word_addr_q;

  // A legal row of 8k pixels ends at pair 4k-1, which is the last column
  // followed by 2'b11, so no last pair index is kept.
  assign row_end   = !head.sof && (x_q == {last_column_q, 2'b11});
  assign frame_end = row_end && bottom_q && (row_pair_q == last_row_pair_q);

  // Pairs after a core reset are dropped silently until the first pix_sof,
  // because a reset must not create a frame error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q          <= MODE_DISCARD;
      fill_pair_q     <= 1'b0;
      x_q             <= '0;
      bottom_q        <= 1'b0;
      row_pair_q      <= '0;
      word_addr_q     <= '0;
      last_row_pair_q <= '0;
      last_column_q   <= '0;
    end else if (take) begin
      if (head.sof) begin
        mode_q          <= head.encode ? MODE_ENCODE : MODE_DISCARD;
        last_row_pair_q <= head.last_row_pair;
        last_column_q   <= head.last_column;
      end

      if (encode_pair) begin
        if (pos_x[1:0] != 2'd0) begin
          word_addr_q <= pos_word_addr + 1'b1;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_data_q <= '0;
    end else if (take) begin
      prev_data_q <= head.data;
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
      2'd1:    packed_word = {head.data[15:0], prev_data_q[47:0]};
      2'd2:    packed_word = {head.data[31:0], prev_data_q[47:16]};
      default: packed_word = {head.data[47:0], prev_data_q[47:32]};
    endcase
  end

  // The write's data loads without the stall on its enable, because a
  // stalled head loads the same word again in every cycle that it waits.
  logic write_load;

  assign write_load = head_valid && encode_pair && (pos_x[1:0] != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= take && encode_pair && (pos_x[1:0] != 2'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write_sram <= '0;
      row_write_addr <= '0;
      row_write_data <= '0;
    end else if (write_load) begin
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
      evt_size_err  <= take && head.sof && head.size_err;
      evt_frame_err <= take && ((head.sof && mode_q == MODE_ENCODE) || (!head.sof && mode_q == MODE_IDLE));
    end
  end

  // ==========================================================================
  // Input stall
  // ==========================================================================

  // After the core reset, ready_q is 0 until its first rise, and only then
  // can it fall for back-pressure. A pair offered while back-pressure holds
  // ready low raises one event in the next cycle (Specification, 4.4).
  logic ready_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen_q    <= 1'b0;
      evt_input_stall <= 1'b0;
    end else begin
      ready_seen_q    <= ready_seen_q | ready_q;
      evt_input_stall <= pix_valid && !ready_q && ready_seen_q;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(skid_push && !skid_pop && skid_count_q == 3'(SKID_DEPTH)));

endmodule
