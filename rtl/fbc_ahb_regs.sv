// ============================================================================
// fbc_ahb_regs.sv : AHB-Lite register slave
// ============================================================================

module fbc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        cfg_enable,
  output logic [10:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic        cfg_write,
  input  logic        evt_size_err,
  input  logic        evt_frame_err,
  input  logic        evt_frame_done,
  input  logic        evt_input_stall,
  input  logic        busy
);

  // --------------------------------------------------------------------------
  // Register map (word index, haddr[11:2])
  // --------------------------------------------------------------------------
  localparam logic [9:0]  WORD_CTRL          = 10'h000;
  localparam logic [9:0]  WORD_ROW_WIDTH     = 10'h001;
  localparam logic [9:0]  WORD_STATUS        = 10'h002;
  localparam logic [9:0]  WORD_FRAME_COUNT   = 10'h003;
  localparam logic [9:0]  WORD_FRAME_HEIGHT  = 10'h004;

  localparam logic [10:0] RESET_ROW_WIDTH    = 11'(fbc_pkg::RESET_WIDTH);
  localparam logic [11:0] RESET_FRAME_HEIGHT = 12'(fbc_pkg::RESET_HEIGHT);
  localparam logic [2:0]  SIZE_WORD          = 3'b010;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic       transfer;
  logic       size_ok;
  logic       read_accept;
  logic       write_accept;
  logic [9:0] addr_word;

  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok      = (ahb_hsize == SIZE_WORD);
  assign read_accept  = transfer & size_ok & ~ahb_hwrite;
  assign write_accept = transfer & size_ok & ahb_hwrite;
  assign addr_word    = ahb_haddr[11:2];

  // --------------------------------------------------------------------------
  // Write data phase
  // --------------------------------------------------------------------------
  logic       write_q;
  logic [9:0] write_word_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_q      <= 1'b0;
      write_word_q <= '0;
    end else begin
      write_q      <= write_accept;
      write_word_q <= addr_word;
    end
  end

  logic write_ctrl;
  logic write_width;
  logic write_status;
  logic write_height;

  assign write_ctrl   = write_q & (write_word_q == WORD_CTRL);
  assign write_width  = write_q & (write_word_q == WORD_ROW_WIDTH);
  assign write_status = write_q & (write_word_q == WORD_STATUS);
  assign write_height = write_q & (write_word_q == WORD_FRAME_HEIGHT);

  // --------------------------------------------------------------------------
  // Next register values
  // --------------------------------------------------------------------------
  logic        ctrl_enable_q;
  logic [10:0] row_width_q;
  logic [11:0] frame_height_q;
  logic        size_err_q;
  logic        frame_err_q;
  logic        input_stall_q;
  logic [15:0] frame_count_q;

  logic        ctrl_enable_d;
  logic [10:0] row_width_d;
  logic [11:0] frame_height_d;
  logic        size_err_d;
  logic        frame_err_d;
  logic        input_stall_d;
  logic [15:0] frame_count_d;

  assign ctrl_enable_d  = write_ctrl ? ahb_hwdata[0] : ctrl_enable_q;
  assign row_width_d    = write_width ? ahb_hwdata[10:0] : row_width_q;
  assign frame_height_d = write_height ? ahb_hwdata[11:0] : frame_height_q;

  // A new error event in the same cycle as its W1C write keeps the bit set.
  assign size_err_d  = evt_size_err | (size_err_q & ~(write_status & ahb_hwdata[8]));
  assign frame_err_d = evt_frame_err | (frame_err_q & ~(write_status & ahb_hwdata[9]));
  assign input_stall_d = evt_input_stall | (input_stall_q & ~(write_status & ahb_hwdata[10]));

  assign frame_count_d = frame_count_q + {15'd0, evt_frame_done};

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable_q  <= 1'b0;
      row_width_q    <= RESET_ROW_WIDTH;
      frame_height_q <= RESET_FRAME_HEIGHT;
      size_err_q     <= 1'b0;
      frame_err_q    <= 1'b0;
      input_stall_q  <= 1'b0;
      frame_count_q  <= '0;
      cfg_write      <= 1'b0;
    end else begin
      ctrl_enable_q  <= ctrl_enable_d;
      row_width_q    <= row_width_d;
      frame_height_q <= frame_height_d;
      size_err_q     <= size_err_d;
      frame_err_q    <= frame_err_d;
      input_stall_q  <= input_stall_d;
      frame_count_q  <= frame_count_d;
      cfg_write      <= write_ctrl | write_width | write_height;
    end
  end

  assign cfg_enable = ctrl_enable_q;
  assign cfg_width  = row_width_q;
  assign cfg_height = frame_height_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // Reads select from the next register values, so a read right behind a
  // write to the same register returns the written value.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (addr_word)
      WORD_CTRL: begin
        read_value[0] = ctrl_enable_d;
      end
      WORD_ROW_WIDTH: begin
        read_value[10:0] = row_width_d;
      end
      WORD_STATUS: begin
        read_value[0] = busy;
        read_value[8] = size_err_d;
        read_value[9] = frame_err_d;
        read_value[10] = input_stall_d;
      end
      WORD_FRAME_COUNT: begin
        read_value[15:0] = frame_count_d;
      end
      WORD_FRAME_HEIGHT: begin
        read_value[11:0] = frame_height_d;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (!hreadyout_q) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b1;
    end else if (transfer & ~size_ok) begin
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b1;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (read_accept) begin
      hrdata_q <= read_value;
    end else begin
      hrdata_q <= '0;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

endmodule
