// ============================================================================
// fbc_row_buffer.sv : row SRAM pairs and block read sequencer
// ============================================================================

module fbc_row_buffer
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,

  input  logic                     row_write,
  input  logic [1:0]               row_write_sram,
  input  logic [ROW_ADDR_BITS-1:0] row_write_addr,
  input  logic [63:0]              row_write_data,

  input  logic                     pair_done,
  input  logic                     pair_done_index,
  input  logic [ROW_PAIR_BITS-1:0] pair_done_row_pair,
  input  logic [COLUMN_BITS-1:0]   pair_done_last_column,
  input  logic                     pair_done_last_in_frame,
  output logic [1:0]               pair_busy,

  output logic                     rows_valid,
  output logic [191:0]             rows_top,
  output logic [191:0]             rows_bot,
  output tag_t                     rows_tag,

  output logic                     block_start,
  output logic                     block_last,
  output logic                     busy
);

  // ==========================================================================
  // Completed row pairs
  // ==========================================================================

  logic [1:0]                          pair_full_q;
  logic [1:0][ROW_PAIR_BITS-1:0]       pair_row_pair_q;
  logic [1:0][COLUMN_BITS-1:0]         pair_last_column_q;
  logic [1:0]                          pair_last_in_frame_q;
  logic                                release_pair;
  logic                                release_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_full_q          <= '0;
      pair_row_pair_q      <= '0;
      pair_last_column_q   <= '0;
      pair_last_in_frame_q <= '0;
    end else begin
      if (pair_done) begin
        pair_full_q[pair_done_index]          <= 1'b1;
        pair_row_pair_q[pair_done_index]      <= pair_done_row_pair;
        pair_last_column_q[pair_done_index]   <= pair_done_last_column;
        pair_last_in_frame_q[pair_done_index] <= pair_done_last_in_frame;
      end
      if (release_pair) begin
        pair_full_q[release_index] <= 1'b0;
      end
    end
  end

  // The pair is free for the pixel input in the cycle of its last read,
  // since a write that the pixel input starts then lands one cycle later.
  assign pair_busy[0] = pair_full_q[0] && !(release_pair && !release_index);
  assign pair_busy[1] = pair_full_q[1] && !(release_pair && release_index);

  // ==========================================================================
  // Block issue
  // ==========================================================================

  // Starts are exactly 8 or at least 14 unheld cycles apart, because the
  // register-file read schedule cannot absorb a gap of 9 to 13.
  logic                   issue_pair_q;
  logic [COLUMN_BITS-1:0] issue_column_q;
  logic [ROW_ADDR_BITS-1:0] issue_addr_q;
  logic [3:0]             since_q;
  logic                   start;
  logic                   start_last;

  assign start      = !hold && pair_full_q[issue_pair_q] && (since_q == 4'd8 || since_q >= 4'd14);
  assign start_last = issue_column_q == pair_last_column_q[issue_pair_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pair_q   <= 1'b0;
      issue_column_q <= '0;
      issue_addr_q   <= '0;
      since_q        <= 4'd15;
    end else if (!hold) begin
      if (start) begin
        since_q <= 4'd1;
      end else if (since_q != 4'd15) begin
        since_q <= since_q + 4'd1;
      end

      if (start && start_last) begin
        issue_pair_q   <= !issue_pair_q;
        issue_column_q <= '0;
        issue_addr_q   <= '0;
      end else if (start) begin
        issue_column_q <= issue_column_q + 1'b1;
        issue_addr_q   <= issue_addr_q + ROW_ADDR_BITS'(3);
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // phase_q 1 to 3 are the three reads (r0 to r0+2), 5 is rows_valid
  logic [2:0] phase_q;
  logic       read_pair_q;
  logic [ROW_ADDR_BITS-1:0] read_addr_q;
  tag_t       block_tag_q;
  logic       reading;

  assign reading = (phase_q >= 3'd1) && (phase_q <= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q     <= '0;
      read_pair_q <= 1'b0;
      read_addr_q <= '0;
      block_tag_q <= '0;
    end else if (!hold) begin
      if (start) begin
        phase_q                      <= 3'd1;
        read_pair_q                  <= issue_pair_q;
        read_addr_q                  <= issue_addr_q;
        block_tag_q.row_pair         <= pair_row_pair_q[issue_pair_q];
        block_tag_q.column           <= issue_column_q;
        block_tag_q.last_in_row_pair <= start_last;
        block_tag_q.last_in_frame    <= pair_last_in_frame_q[issue_pair_q];
      end else if (phase_q == 3'd5) begin
        phase_q <= '0;
      end else if (phase_q != '0) begin
        phase_q <= phase_q + 3'd1;
      end

      if (reading) begin
        read_addr_q <= read_addr_q + 1'b1;
      end
    end
  end

  // The pair goes back to the pixel input with the third read. Its read
  // data holds through writes, so the capture may still wait out a hold.
  assign release_pair  = !hold && (phase_q == 3'd3) && block_tag_q.last_in_row_pair;
  assign release_index = read_pair_q;

  assign block_start = phase_q == 3'd1;
  assign block_last  = block_tag_q.last_in_row_pair;

  // ==========================================================================
  // Row SRAMs
  // ==========================================================================

  logic [3:0]       sram_write;
  logic [3:0]       sram_read;
  logic [3:0]       sram_enable;
  logic [3:0][ROW_ADDR_BITS-1:0] sram_addr;
  logic [3:0][63:0] sram_rdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sram_write[m]  = row_write && (row_write_sram == 2'(m));
      sram_read[m]   = reading && !hold && (read_pair_q == m[1]);
      sram_enable[m] = sram_write[m] || sram_read[m];
      sram_addr[m]   = sram_write[m] ? row_write_addr : read_addr_q;
    end
  end

  fbc_sram #(.WORDS(ROW_SRAM_WORDS)) u_row_sram_0 (
    .clk   (clk),
    .enable(sram_enable[0]),
    .write (sram_write[0]),
    .addr  (sram_addr[0]),
    .wdata (row_write_data),
    .rdata (sram_rdata[0])
  );

  fbc_sram #(.WORDS(ROW_SRAM_WORDS)) u_row_sram_1 (
    .clk   (clk),
    .enable(sram_enable[1]),
    .write (sram_write[1]),
    .addr  (sram_addr[1]),
    .wdata (row_write_data),
    .rdata (sram_rdata[1])
  );

  fbc_sram #(.WORDS(ROW_SRAM_WORDS)) u_row_sram_2 (
    .clk   (clk),
    .enable(sram_enable[2]),
    .write (sram_write[2]),
    .addr  (sram_addr[2]),
    .wdata (row_write_data),
    .rdata (sram_rdata[2])
  );

  fbc_sram #(.WORDS(ROW_SRAM_WORDS)) u_row_sram_3 (
    .clk   (clk),
    .enable(sram_enable[3]),
    .write (sram_write[3]),
    .addr  (sram_addr[3]),
    .wdata (row_write_data),
    .rdata (sram_rdata[3])
  );

  // ==========================================================================
  // Capture registers
  // ==========================================================================

  // Read data holds until the next read of the macro, so a capture that
  // waits out a hold still takes the word of the last unheld read. A
  // macro's capture loads only on the first unheld edge after its read,
  // since its read data changes on a read alone.
  logic [1:0][63:0] capture_top_q;
  logic [1:0][63:0] capture_bot_q;
  logic [3:0]       capture_due_q;
  logic [3:0]       capture_load;

  assign capture_load = capture_due_q & {4{!hold}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_due_q <= '0;
    end else begin
      capture_due_q <= sram_read | (capture_due_q & {4{hold}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_top_q <= '0;
      capture_bot_q <= '0;
    end else begin
      if (capture_load[0]) capture_top_q[0] <= sram_rdata[0];
      if (capture_load[1]) capture_bot_q[0] <= sram_rdata[1];
      if (capture_load[2]) capture_top_q[1] <= sram_rdata[2];
      if (capture_load[3]) capture_bot_q[1] <= sram_rdata[3];
    end
  end

  // ==========================================================================
  // Block assembly
  // ==========================================================================

  logic [63:0] top_word0_q;
  logic [63:0] top_word1_q;
  logic [63:0] bot_word0_q;
  logic [63:0] bot_word1_q;
  logic [63:0] capture_top;
  logic [63:0] capture_bot;
  logic        rows_valid_q;
  tag_t        rows_tag_q;

  assign capture_top = capture_top_q[read_pair_q];
  assign capture_bot = capture_bot_q[read_pair_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_word0_q  <= '0;
      top_word1_q  <= '0;
      bot_word0_q  <= '0;
      bot_word1_q  <= '0;
      rows_valid_q <= 1'b0;
      rows_tag_q   <= '0;
    end else if (!hold) begin
      if (phase_q == 3'd3) begin
        top_word0_q <= capture_top;
        bot_word0_q <= capture_bot;
      end
      if (phase_q == 3'd4) begin
        top_word1_q <= capture_top;
        bot_word1_q <= capture_bot;
        rows_tag_q  <= block_tag_q;
      end
      rows_valid_q <= phase_q == 3'd4;
    end
  end

  assign rows_valid = rows_valid_q;
  assign rows_top   = {capture_top, top_word1_q, top_word0_q};
  assign rows_bot   = {capture_bot, bot_word1_q, bot_word0_q};
  assign rows_tag   = rows_tag_q;

  assign busy = pair_done || (pair_full_q != '0) || (phase_q != '0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : gen_check
    a_row_sram_port : assert property (@(posedge clk) disable iff (!rst_n)
      !(sram_write[m] && sram_read[m]));
  end

endmodule
