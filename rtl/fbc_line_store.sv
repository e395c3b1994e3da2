// ============================================================================
// fbc_line_store.sv : packed-line SRAMs, hold decision and drain
// ============================================================================

module fbc_line_store
  import fbc_pkg::*;
#(
  parameter int WORD_LATENCY = fbc_pkg::CODE_LATENCY
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    block_start,
  input  logic                    block_last,

  input  logic                    word_valid,
  input  logic [WORD_BITS-1:0]    word_data,
  input  tag_t                    word_tag,

  output logic                    hold,

  output logic                    fm_valid,
  output logic                    fm_last,
  output logic [FM_ADDR_BITS-1:0] fm_addr,
  output logic [WORD_BITS-1:0]    fm_data,
  input  logic                    fm_ready,

  output logic                    evt_frame_done,
  output logic                    busy
);

  // Ages in unheld cycles after the first row read of a block
  localparam int ROW_LATENCY = 4;
  localparam int WORD_AGE    = ROW_LATENCY + WORD_LATENCY;
  localparam int HALF0_AGE   = WORD_AGE + 1;
  localparam int HALF1_AGE   = WORD_AGE + 2;
  localparam int DEADLINE    = 40;

  logic hold_q;

  assign hold = hold_q;

  // ==========================================================================
  // Blocks in flight
  // ==========================================================================

  // Position a holds the block whose first row read was a unheld cycles ago,
  // with the packed-line SRAM its word will go to.
  logic [HALF1_AGE:1] track_valid_q;
  logic [HALF1_AGE:1] track_target_q;
  logic               issue_target_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid_q  <= '0;
      track_target_q <= '0;
      issue_target_q <= 1'b0;
    end else if (!hold_q) begin
      track_valid_q  <= {track_valid_q[HALF1_AGE-1:1], block_start};
      track_target_q <= {track_target_q[HALF1_AGE-1:1], issue_target_q};
      if (block_start && block_last) begin
        issue_target_q <= !issue_target_q;
      end
    end
  end

  // ==========================================================================
  // Word write
  // ==========================================================================

  logic [WORD_BITS-1:0] word_q;
  tag_t                 word_tag_q;
  logic                 write_target_q;
  logic                 half0_q;
  logic                 half1_q;
  logic                 write_active;
  logic [1:0]           line_write;
  logic [8:0]           write_addr;
  logic [63:0]          write_data;
  logic                 row_pair_written;
  logic [1:0]           draining_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q         <= '0;
      word_tag_q     <= '0;
      write_target_q <= 1'b0;
      half0_q        <= 1'b0;
      half1_q        <= 1'b0;
    end else if (!hold_q) begin
      if (word_valid) begin
        word_q         <= word_data;
        word_tag_q     <= word_tag;
        write_target_q <= track_target_q[WORD_AGE];
      end
      half0_q <= word_valid;
      half1_q <= half0_q;
    end
  end

  assign write_active     = (half0_q || half1_q) && !hold_q;
  assign line_write[0]    = write_active && !write_target_q;
  assign line_write[1]    = write_active && write_target_q;
  assign write_addr       = {word_tag_q.column, half1_q};
  assign write_data       = half1_q ? word_q[127:64] : word_q[63:0];
  assign row_pair_written = half1_q && !hold_q && word_tag_q.last_in_row_pair;

  // ==========================================================================
  // Hold decision
  // ==========================================================================

  // Decided in the last cycle of each 8-cycle slot for the whole next slot.
  // Every block that may write in that slot is checked, whether or not the
  // current slot is held.
  logic [2:0] slot_q;
  logic       hold_needed;

  always_comb begin
    hold_needed = 1'b0;
    for (int a = HALF0_AGE - 8; a <= HALF1_AGE; a++) begin
      if (track_valid_q[a] && draining_q[track_target_q[a]]) begin
        hold_needed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      hold_q <= 1'b0;
    end else begin
      slot_q <= slot_q + 3'd1;
      if (slot_q == 3'd7) begin
        hold_q <= hold_needed;
      end
    end
  end

  // ==========================================================================
  // Drain control
  // ==========================================================================

  logic [1:0][FM_ADDR_BITS-1:0] line_base_q;
  logic [1:0][COLUMN_BITS-1:0]  line_last_column_q;
  logic [1:0]                   line_frame_last_q;
  logic [FM_ADDR_BITS-1:0]      row_pair_base;
  logic                         drain_pair_q;
  logic [COLUMN_BITS-1:0]       drain_column_q;
  logic                         read_q;
  logic                         read_half_q;
  logic                         read_sram_q;
  logic [COLUMN_BITS-1:0]       read_column_q;
  logic [FM_ADDR_BITS-1:0]      beat_base_q;
  logic                         beat_last_q;
  logic                         beat_frame_last_q;
  logic [1:0]                   credits_q;
  logic                         fifo_pop;
  logic                         beat_issue;
  logic                         beat_issue_last;
  logic                         line_drained;

  // row_pair * 135 or row_pair * 180
  if (WORDS_PER_RP == 180) begin : g_base_180
    assign row_pair_base = (FM_ADDR_BITS'(word_tag_q.row_pair) << 7)
                         + (FM_ADDR_BITS'(word_tag_q.row_pair) << 5)
                         + (FM_ADDR_BITS'(word_tag_q.row_pair) << 4)
                         + (FM_ADDR_BITS'(word_tag_q.row_pair) << 2);
  end else begin : g_base_135
    assign row_pair_base = (FM_ADDR_BITS'(word_tag_q.row_pair) << 7)
                         + (FM_ADDR_BITS'(word_tag_q.row_pair) << 3)
                         - FM_ADDR_BITS'(word_tag_q.row_pair);
  end

  assign beat_issue      = !(read_q && !read_half_q) && draining_q[drain_pair_q] && (credits_q != 2'd2);
  assign beat_issue_last = drain_column_q == line_last_column_q[drain_pair_q];
  assign line_drained    = read_q && read_half_q && beat_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining_q         <= '0;
      line_base_q        <= '0;
      line_last_column_q <= '0;
      line_frame_last_q  <= '0;
    end else begin
      if (row_pair_written) begin
        draining_q[write_target_q]         <= 1'b1;
        line_base_q[write_target_q]        <= row_pair_base;
        line_last_column_q[write_target_q] <= word_tag_q.column;
        line_frame_last_q[write_target_q]  <= word_tag_q.last_in_frame;
      end
      if (line_drained) begin
        draining_q[read_sram_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pair_q      <= 1'b0;
      drain_column_q    <= '0;
      read_q            <= 1'b0;
      read_half_q       <= 1'b0;
      read_sram_q       <= 1'b0;
      read_column_q     <= '0;
      beat_base_q       <= '0;
      beat_last_q       <= 1'b0;
      beat_frame_last_q <= 1'b0;
      credits_q         <= '0;
    end else begin
      if (read_q && !read_half_q) begin
        read_q      <= 1'b1;
        read_half_q <= 1'b1;
      end else if (beat_issue) begin
        read_q            <= 1'b1;
        read_half_q       <= 1'b0;
        read_sram_q       <= drain_pair_q;
        read_column_q     <= drain_column_q;
        beat_base_q       <= line_base_q[drain_pair_q];
        beat_last_q       <= beat_issue_last;
        beat_frame_last_q <= line_frame_last_q[drain_pair_q];
        if (beat_issue_last) begin
          drain_pair_q   <= !drain_pair_q;
          drain_column_q <= '0;
        end else begin
          drain_column_q <= drain_column_q + 1'b1;
        end
      end else begin
        read_q <= 1'b0;
      end

      credits_q <= credits_q + {1'b0, beat_issue} - {1'b0, fifo_pop};
    end
  end

  // ==========================================================================
  // Packed-line SRAMs
  // ==========================================================================

  logic [1:0]       line_read;
  logic [1:0]       line_enable;
  logic [1:0][8:0]  line_addr;
  logic [1:0][63:0] line_rdata;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      line_read[s]   = read_q && (read_sram_q == s[0]);
      line_enable[s] = line_write[s] || line_read[s];
      line_addr[s]   = line_write[s] ? write_addr : {read_column_q, read_half_q};
    end
  end

  fbc_sram #(.WORDS(512)) u_line_sram_0 (
    .clk   (clk),
    .enable(line_enable[0]),
    .write (line_write[0]),
    .addr  (line_addr[0]),
    .wdata (write_data),
    .rdata (line_rdata[0])
  );

  fbc_sram #(.WORDS(512)) u_line_sram_1 (
    .clk   (clk),
    .enable(line_enable[1]),
    .write (line_write[1]),
    .addr  (line_addr[1]),
    .wdata (write_data),
    .rdata (line_rdata[1])
  );

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  logic [1:0][63:0]        line_capture_q;
  logic [1:0]              line_read_q;
  logic                    stage1_load;
  logic                    stage1_valid_q;
  logic                    stage1_sram_q;
  logic [FM_ADDR_BITS-1:0] stage1_addr_q;
  logic                    stage1_last_q;
  logic                    stage1_frame_last_q;
  logic                    stage2_valid_q;
  logic                    stage2_sram_q;
  logic [FM_ADDR_BITS-1:0] stage2_addr_q;
  logic                    stage2_last_q;
  logic                    stage2_frame_last_q;
  logic [63:0]             low_half_q;

  // A macro's read data changes on its reads alone, so each capture loads
  // in the cycle after a read of its macro, and the beat stages only with
  // the beat that they carry.
  assign stage1_load = read_q && read_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read_q    <= '0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      line_read_q    <= line_read;
      stage1_valid_q <= stage1_load;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_capture_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (line_read_q[s]) line_capture_q[s] <= line_rdata[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_sram_q       <= 1'b0;
      stage1_addr_q       <= '0;
      stage1_last_q       <= 1'b0;
      stage1_frame_last_q <= 1'b0;
    end else if (stage1_load) begin
      stage1_sram_q       <= read_sram_q;
      stage1_addr_q       <= beat_base_q + FM_ADDR_BITS'(read_column_q);
      stage1_last_q       <= beat_last_q;
      stage1_frame_last_q <= beat_frame_last_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_sram_q       <= 1'b0;
      stage2_addr_q       <= '0;
      stage2_last_q       <= 1'b0;
      stage2_frame_last_q <= 1'b0;
      low_half_q          <= '0;
    end else if (stage1_valid_q) begin
      stage2_sram_q       <= stage1_sram_q;
      stage2_addr_q       <= stage1_addr_q;
      stage2_last_q       <= stage1_last_q;
      stage2_frame_last_q <= stage1_frame_last_q;
      low_half_q          <= line_capture_q[stage1_sram_q];
    end
  end

  // ==========================================================================
  // Beat FIFO and frame-memory port
  // ==========================================================================

  localparam int BEAT_BITS = WORD_BITS + FM_ADDR_BITS + 2;

  logic [1:0][BEAT_BITS-1:0] fifo_q;
  logic [1:0]                fifo_count_q;
  logic                      fifo_write_q;
  logic                      fifo_read_q;
  logic [BEAT_BITS-1:0]      fifo_in;
  logic                      fifo_push;
  logic                      fm_valid_q;
  logic                      fm_last_q;
  logic                      fm_frame_last_q;
  logic [FM_ADDR_BITS-1:0]   fm_addr_q;
  logic [WORD_BITS-1:0]      fm_data_q;

  // The output register loads only while it is empty, so fm_ready (late in
  // the cycle after its 4.2 ns input budget) reaches fm_valid_q alone and
  // never the 148 data enables. Two credits for a loop of six cycles give
  // two beats in every six cycles with fm_ready at 1.
  assign fifo_in   = {stage2_frame_last_q, stage2_last_q, stage2_addr_q,
                      line_capture_q[stage2_sram_q], low_half_q};
  assign fifo_push = stage2_valid_q;
  assign fifo_pop  = (fifo_count_q != 2'd0) && !fm_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_q       <= '0;
      fifo_count_q <= '0;
      fifo_write_q <= 1'b0;
      fifo_read_q  <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_q + {1'b0, fifo_push} - {1'b0, fifo_pop};
      if (fifo_push) begin
        fifo_q[fifo_write_q] <= fifo_in;
        fifo_write_q         <= !fifo_write_q;
      end
      if (fifo_pop) begin
        fifo_read_q <= !fifo_read_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_valid_q      <= 1'b0;
      fm_last_q       <= 1'b0;
      fm_frame_last_q <= 1'b0;
      fm_addr_q       <= '0;
      fm_data_q       <= '0;
      evt_frame_done  <= 1'b0;
    end else begin
      if (fifo_pop) begin
        fm_valid_q <= 1'b1;
        {fm_frame_last_q, fm_last_q, fm_addr_q, fm_data_q} <= fifo_q[fifo_read_q];
      end else if (fm_ready) begin
        fm_valid_q <= 1'b0;
      end
      evt_frame_done <= fm_valid_q && fm_ready && fm_last_q && fm_frame_last_q;
    end
  end

  assign fm_valid = fm_valid_q;
  assign fm_last  = fm_last_q;
  assign fm_addr  = fm_addr_q;
  assign fm_data  = fm_data_q;

  assign busy = (track_valid_q != '0) || half0_q || half1_q || (draining_q != '0)
             || read_q || stage1_valid_q || stage2_valid_q || (fifo_count_q != '0) || fm_valid_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : gen_check
    a_line_sram_port : assert property (@(posedge clk) disable iff (!rst_n)
      !(line_write[s] && line_read[s]));
    a_undrained_write : assert property (@(posedge clk) disable iff (!rst_n)
      line_write[s] |-> !draining_q[s]);
  end

  a_word_timing : assert property (@(posedge clk) disable iff (!rst_n)
    (word_valid && !hold_q) |-> track_valid_q[WORD_AGE]);

  a_word_deadline : assert property (@(posedge clk) disable iff (!rst_n)
    (track_valid_q[HALF1_AGE] && !hold_q) |-> (half1_q && HALF1_AGE <= DEADLINE));

endmodule
