// ============================================================================
// thebe_fbc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module thebe_fbc_tb;

  import fbc_reference_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  FRAME_WORDS  = 162000;
  localparam int  MAX_WIDTH    = 1080;
  localparam real HCLK_PERIOD  = 20.0;
  localparam real RESET_NS     = 80.0;
  localparam real CONFIG_NS    = 320.0;
  localparam real EVENT_NS     = 320.0;
  localparam real BUSY_NS      = 200.0;
  localparam real NEVER        = 1.0e15;

  // The fabric resends only after "core running" has crossed to hclk, so a
  // reset release gets three more hclk cycles than a register write.
  localparam real RESEND_NS    = CONFIG_NS + 3 * HCLK_PERIOD;

  // Pixel input and event pulse registers ahead of the crossing.
  localparam int  EVENT_LEAD_CYCLES = 8;

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_ROW_WIDTH    = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_HEIGHT = 12'h010;

  localparam int EVENT_SIZE  = 0;
  localparam int EVENT_FRAME = 1;
  localparam int EVENT_DONE  = 2;

  localparam int STREAM_MAIN  = 0;
  localparam int STREAM_PIXEL = 1;
  localparam int STREAM_SINK  = 2;
  localparam int STREAM_BUS   = 3;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         hclk          = 1'b0;
  logic         rst_n         = 1'b1;
  logic         hresetn       = 1'b1;

  logic         pix_valid     = 1'b0;
  logic         pix_sof       = 1'b0;
  logic [47:0]  pix_data      = '0;
  logic         pix_ready;

  logic         fm_valid;
  logic         fm_last;
  logic [17:0]  fm_addr;
  logic [127:0] fm_data;
  logic         fm_ready      = 1'b0;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         hready_block  = 1'b0;

  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [8:0]   scan_in       = '0;
  logic [8:0]   scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout & ~hready_block;

  thebe_fbc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .fm_valid      (fm_valid),
    .fm_last       (fm_last),
    .fm_addr       (fm_addr),
    .fm_data       (fm_data),
    .fm_ready      (fm_ready),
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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         clk_period  = 8.333;
  real         hclk_offset = 3.1;
  longint      cycle       = 0;
  bit          checks_armed = 1'b0;

  // Both clocks stop low while clocks_stopped is set
  bit          clocks_stopped = 1'b0;
  bit          clk_parked     = 1'b0;
  bit          hclk_parked    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    hclk_offset = 3.1 + 0.37 * (seed % 11);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
        if (!clk && clocks_stopped) begin
          clk_parked = 1'b1;
          wait (!clocks_stopped);
          clk_parked = 1'b0;
        end
      end
      begin
        #(hclk_offset);
        forever begin
          #(HCLK_PERIOD / 2.0);
          hclk = ~hclk;
          if (!hclk && clocks_stopped) begin
            hclk_parked = 1'b1;
            wait (!clocks_stopped);
            hclk_parked = 1'b0;
          end
        end
      end
    join_none
  end

  real clk_rise_time = 0.0;

  always @(posedge clk) begin
    cycle++;
    clk_rise_time = $realtime;
  end

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  longint unsigned random_state [4] = '{64'h0, 64'h0, 64'h0, 64'h0};

  function automatic void seed_streams(input int unsigned value);
    for (int i = 0; i < 4; i++)
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * (longint'(value) + 1) + 64'hD1B5_4A32_D192_ED03 * (i + 1);
  endfunction

  function automatic int unsigned random_next(input int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Test images
  // ==========================================================================

  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  function automatic logic [7:0] clamp(input int value);
    if (value < 0)
      return 8'd0;
    if (value > 255)
      return 8'd255;
    return 8'(value);
  endfunction

  // Regions of 16 x 2 pixels pick one of six textures, so every image mixes
  // flat, ramped, noisy and striped blocks and spreads the chosen levels.
  function automatic logic [23:0] image_pixel(input int unsigned image, input int x, input int y);
    int unsigned region;
    int unsigned noise;
    int base [3];
    int amplitude;
    logic [23:0] pixel;

    region = mix(image, x / 16, y / 2);
    noise  = mix(image + 32'h5151, x, y);
    for (int k = 0; k < 3; k++)
      base[k] = int'((region >> (8 * k)) & 8'hFF);

    case (region % 6)
      0: pixel = {base[0][7:0], base[1][7:0], base[2][7:0]};
      1: pixel = {clamp(base[0] / 2 + 3 * (x % 16)), clamp(base[1] / 2 + 2 * y), clamp(200 - 4 * (x % 16))};
      2: pixel = noise[23:0];
      3, 4: begin
        amplitude = (region % 6 == 3) ? 2 : 16;
        for (int k = 0; k < 3; k++)
          pixel[8 * k +: 8] = clamp(base[k] + int'(noise >> (8 * k)) % (2 * amplitude + 1) - amplitude);
      end
      default: pixel = ((x / 3 + y) % 2 == 1) ? 24'hFFFFFF : {base[2][7:0], 8'h00, base[0][7:0]};
    endcase
    return pixel;
  endfunction

  // ==========================================================================
  // Register shadow and configuration copy
  // ==========================================================================

  bit  reg_enable   = 1'b0;
  int  reg_width    = 1080;
  int  reg_height   = 2400;

  bit  copy_invalid = 1'b1;
  real settle_time  = NEVER;

  real fabric_assert_time  = 0.0;
  real fabric_release_time = NEVER;
  real core_assert_time    = 0.0;
  real core_release_time   = NEVER;
  longint core_release_cycle = 0;

  function automatic bit config_settled();
    return !copy_invalid && $realtime >= settle_time && rst_n && hresetn;
  endfunction

  function automatic bit legal_width(input int width);
    return width >= 8 && width <= MAX_WIDTH && width % 8 == 0;
  endfunction

  function automatic bit legal_height(input int height);
    return height >= 2 && height <= 2400 && height % 2 == 0;
  endfunction

  // ==========================================================================
  // Event model
  // ==========================================================================

  // Each event is kept with an upper bound on its arrival in hclk. An event
  // that a reset may have dropped is kept as uncertain: it may be seen and
  // need not be.
  typedef struct {
    int  kind;
    real first_time;
    real last_time;
    real arrival;
    bit  certain;
  } event_record_t;

  event_record_t events [$];
  real last_arrival [3] = '{0.0, 0.0, 0.0};
  int  last_event_index [3] = '{-1, -1, -1};
  int  event_total [3] = '{0, 0, 0};
  real clear_time [2] = '{-1.0e9, -1.0e9};

  function automatic void add_event(input int kind);
    event_record_t record;
    real now;
    bit certain;
    int last;

    // In test mode hresetn reaches the core without its synchronizer, so an
    // event after the release is never dropped.
    now = $realtime + clk_period / 2.0;
    if (scan_mode)
      certain = hresetn && now > fabric_release_time;
    else
      certain = hresetn && now > fabric_release_time + 6 * clk_period;
    last = last_event_index[kind];
    event_total[kind]++;

    // A run of stray pairs merges into one pending flag.
    if (kind == EVENT_FRAME && last >= 0 && events[last].certain == certain
        && now - events[last].last_time < 2.5 * clk_period) begin
      events[last].last_time = now;
      return;
    end

    record.kind       = kind;
    record.first_time = now;
    record.last_time  = now;
    record.arrival    = (now + EVENT_LEAD_CYCLES * clk_period > last_arrival[kind] ?
                         now + EVENT_LEAD_CYCLES * clk_period : last_arrival[kind]) + EVENT_NS;
    record.certain    = certain;
    last_arrival[kind] = record.arrival;
    events.push_back(record);
    last_event_index[kind] = events.size() - 1;
  endfunction

  function automatic void drop_events_in_flight();
    real now;
    now = $realtime;
    foreach (events[i])
      if (events[i].arrival + (events[i].last_time - events[i].first_time) > now)
        events[i].certain = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      last_arrival[kind] = now;
      last_event_index[kind] = -1;
    end
  endfunction

  function automatic void check_status_bit(input int kind, input bit value, input real sample_time, input string name);
    bit must;
    bit may;
    real latest;

    must = 1'b0;
    may  = 1'b0;
    foreach (events[i]) begin
      if (events[i].kind != kind || events[i].first_time <= fabric_assert_time || events[i].first_time > sample_time)
        continue;
      latest = events[i].arrival + (events[i].last_time - events[i].first_time) + EVENT_NS;
      if (latest >= clear_time[kind] - HCLK_PERIOD)
        may = 1'b1;
      if (events[i].certain && events[i].first_time > clear_time[kind] && events[i].arrival <= sample_time)
        must = 1'b1;
    end

    if (value && !may)
      fail($sformatf("STATUS.%s reads 1 with no event that could set it", name));
    if (!value && must)
      fail($sformatf("STATUS.%s reads 0 although its event has had time to arrive", name));
  endfunction

  bit     count_seen = 1'b0;
  real    count_seen_time = 0.0;
  int     count_seen_value = 0;

  function automatic void check_frame_count(input logic [31:0] value, input real sample_time);
    int low;
    int high;

    low  = 0;
    high = 0;
    foreach (events[i]) begin
      if (events[i].kind != EVENT_DONE || events[i].first_time <= fabric_assert_time || events[i].first_time > sample_time)
        continue;
      high++;
      if (events[i].certain && events[i].arrival <= sample_time)
        low++;
    end

    if (value[31:16] != 16'h0)
      fail($sformatf("FRAME_COUNT upper bits read %h", value));
    if (int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("FRAME_COUNT reads %0d, expected %0d to %0d", value[15:0], low, high));
    if (count_seen && count_seen_time > fabric_assert_time && int'(value[15:0]) < count_seen_value)
      fail($sformatf("FRAME_COUNT went back from %0d to %0d", count_seen_value, value[15:0]));
    count_seen       = 1'b1;
    count_seen_time  = sample_time;
    count_seen_value = int'(value[15:0]);
  endfunction

  // ==========================================================================
  // Frame tracker
  // ==========================================================================

  typedef enum int {FRAME_IDLE, FRAME_ENCODE, FRAME_ENDED, FRAME_DISCARD} frame_state_t;

  typedef struct {
    logic [17:0]  addr;
    logic [127:0] data;
    bit           last;
    bit           final_beat;
    longint       ready_cycle;
    int           width;
  } beat_t;

  frame_state_t frame_state  = FRAME_IDLE;
  int           frame_width  = 0;
  int           frame_height = 0;
  int           frame_row    = 0;
  int           frame_column = 0;
  logic [23:0]  row_top    [MAX_WIDTH];
  logic [23:0]  row_bottom [MAX_WIDTH];

  beat_t  expected [$];
  longint accepted_pairs  = 0;
  int     sof_accepted    = 0;
  real    sof_accept_time = 0.0;
  int     frames_encoded  = 0;
  int     frames_discarded = 0;

  bit     busy_state       = 1'b0;
  real    busy_change_time = 0.0;

  function automatic void update_busy();
    bit now_busy;
    now_busy = frame_state == FRAME_ENCODE || expected.size() != 0;
    if (now_busy != busy_state) begin
      busy_state = now_busy;
      busy_change_time = $realtime;
    end
  endfunction

  function automatic void push_row_pair(input int row_pair, input bit final_pair, input longint ready_cycle);
    logic [191:0] top;
    logic [191:0] bottom;
    beat_t beat;
    int blocks;

    blocks = frame_width / 8;
    for (int c = 0; c < blocks; c++) begin
      for (int i = 0; i < 8; i++) begin
        top[24 * i +: 24]    = row_top[8 * c + i];
        bottom[24 * i +: 24] = row_bottom[8 * c + i];
      end
      beat.addr        = 18'(row_pair * 135 + c);
      beat.data        = encode_block(top, bottom);
      beat.last        = c == blocks - 1;
      beat.final_beat  = final_pair && c == blocks - 1;
      beat.ready_cycle = ready_cycle;
      beat.width       = frame_width;
      expected.push_back(beat);
    end
  endfunction

  function automatic void start_frame();
    sof_accepted++;
    sof_accept_time = $realtime + clk_period / 2.0;
    frame_row    = 0;
    frame_column = 0;
    if (copy_invalid) begin
      frame_state = FRAME_DISCARD;
      frames_discarded++;
    end else if ($realtime < settle_time) begin
      fail("stimulus: pix_sof accepted while the configuration is still crossing");
      frame_state = FRAME_DISCARD;
    end else if (!reg_enable) begin
      frame_state = FRAME_DISCARD;
      frames_discarded++;
    end else if (!legal_width(reg_width) || !legal_height(reg_height)) begin
      add_event(EVENT_SIZE);
      frame_state = FRAME_DISCARD;
      frames_discarded++;
    end else begin
      frame_state  = FRAME_ENCODE;
      frame_width  = reg_width;
      frame_height = reg_height;
      frames_encoded++;
    end
  endfunction

  function automatic void track_pair(input bit sof, input logic [47:0] data, input longint accept_cycle);
    accepted_pairs++;

    // Pairs ahead of the first pix_sof after a reset or at power-up are
    // dropped without an error, since the source may be anywhere in a frame.
    if (sof) begin
      if (frame_state == FRAME_ENCODE)
        add_event(EVENT_FRAME);
      start_frame();
    end else if (frame_state == FRAME_ENDED) begin
      add_event(EVENT_FRAME);
    end

    if (frame_state == FRAME_ENCODE) begin
      if (frame_row % 2 == 0) begin
        row_top[frame_column]     = data[23:0];
        row_top[frame_column + 1] = data[47:24];
      end else begin
        row_bottom[frame_column]     = data[23:0];
        row_bottom[frame_column + 1] = data[47:24];
      end
      frame_column += 2;
      if (frame_column == frame_width) begin
        frame_column = 0;
        frame_row++;
        if (frame_row % 2 == 0)
          push_row_pair(frame_row / 2 - 1, frame_row == frame_height, accept_cycle);
        if (frame_row == frame_height)
          frame_state = FRAME_ENDED;
      end
    end
    update_busy();
  endfunction

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  // Image pairs are drawn when offered, not when queued.
  typedef struct {
    bit          sof;
    bit          no_gate;
    bit          from_image;
    int          gap;
    int unsigned image;
    int          x;
    int          y;
    logic [47:0] data;
  } pixel_item_t;

  pixel_item_t pixel_queue [$];
  pixel_item_t pixel_current;
  bit          pixel_offer   = 1'b0;
  bit          sof_pending   = 1'b0;
  int          pixel_rate    = 100;
  bit          expect_full_rate = 1'b0;
  bit          expect_ready_high = 1'b0;
  bit          ready_fall_reported = 1'b0;

  function automatic bit may_offer(input pixel_item_t item);
    return !item.sof || item.no_gate || config_settled();
  endfunction

  always @(negedge clk) begin
    int draw;

    draw = random_range(STREAM_PIXEL, 0, 99);

    // Hold back a frame start whose configuration is not settled.
    if (pixel_offer && !may_offer(pixel_current)) begin
      pixel_queue.push_front(pixel_current);
      pixel_offer = 1'b0;
    end
    if (!pixel_offer && pixel_queue.size() != 0 && draw < pixel_rate && may_offer(pixel_queue[0])) begin
      if (pixel_queue[0].gap > 0) begin
        pixel_queue[0].gap--;
      end else begin
        pixel_current = pixel_queue.pop_front();
        if (pixel_current.from_image) begin
          pixel_current.data = {image_pixel(pixel_current.image, pixel_current.x + 1, pixel_current.y),
                                image_pixel(pixel_current.image, pixel_current.x, pixel_current.y)};
          pixel_current.from_image = 1'b0;
        end
        pixel_offer = 1'b1;
      end
    end

    // Junk on idle cycles, so an ignored pix_sof or pix_data shows up.
    pix_valid = pixel_offer;
    if (pixel_offer) begin
      pix_sof  = pixel_current.sof;
      pix_data = pixel_current.data;
    end else begin
      pix_sof  = random_range(STREAM_PIXEL, 0, 7) == 0;
      pix_data = {random_next(STREAM_PIXEL), random_next(STREAM_PIXEL)};
    end

    if (checks_armed) begin
      if (!rst_n && pix_ready !== 1'b0)
        fail("pix_ready is not 0 while rst_n is low");
      if (rst_n && $isunknown(pix_ready))
        fail("pix_ready is unknown");
      if (expect_full_rate && rst_n && pixel_offer && pix_ready !== 1'b1
          && cycle > core_release_cycle + 8)
        fail("pix_ready fell at full input rate with fm_ready high");
      if (expect_ready_high && rst_n && pix_ready !== 1'b1 && cycle > core_release_cycle + 8) begin
        if (!ready_fall_reported)
          fail($sformatf("pix_ready fell while fm_ready has been held high (row %0d, pixel %0d)",
                         frame_row, frame_column));
        ready_fall_reported = 1'b1;
      end else begin
        ready_fall_reported = 1'b0;
      end
    end

    if (pixel_offer && pix_ready === 1'b1) begin
      track_pair(pixel_current.sof, pixel_current.data, cycle + 1);
      pixel_offer = 1'b0;
    end
    sof_pending = pixel_offer && pixel_current.sof;
  end

  function automatic void queue_pair(input bit sof, input int unsigned image, input int x, input int y);
    pixel_item_t item;
    item.sof        = sof;
    item.no_gate    = 1'b0;
    item.from_image = 1'b1;
    item.gap        = 0;
    item.image      = image;
    item.x          = x;
    item.y          = y;
    item.data       = '0;
    pixel_queue.push_back(item);
  endfunction

  function automatic void queue_frame(input int width, input int rows, input int unsigned image);
    for (int y = 0; y < rows; y++)
      for (int x = 0; x < width; x += 2)
        queue_pair(x == 0 && y == 0, image, x, y);
  endfunction

  // Pairs of a 64-pixel-wide image, the first with pix_sof if asked.
  function automatic void queue_pairs(input int count, input bit sof, input int unsigned image);
    for (int i = 0; i < count; i++)
      queue_pair(sof && i == 0, image, 2 * (i % 32), i / 32);
  endfunction

  // Row pairs with one input gap each, of every length from 1 to 8 cycles at
  // each position, and each followed by a row pair without a gap. A gap in the
  // next row pair would hide a late release of the row SRAM pair.
  function automatic int gapped_height(input int positions []);
    return 4 * 8 * positions.size();
  endfunction

  function automatic void queue_gapped_frame(input int width, input int positions [], input int unsigned image);
    int row_pair;
    int half;

    half = width / 2;
    row_pair = 0;
    foreach (positions[p])
      for (int length = 1; length <= 8; length++) begin
        for (int i = 0; i < 2 * width; i++) begin
          queue_pair(row_pair == 0 && i == 0, image, 2 * (i % half), 2 * row_pair + i / half);
          if (i == positions[p])
            pixel_queue[pixel_queue.size() - 1].gap = length;
        end
        row_pair += 2;
      end
  endfunction

  // Blocks whose top row sits a fixed step above the bottom row in every
  // channel, so that the step reaches Y-H alone. Textures are tried until the
  // group widths at level 12 add up to the given total.
  function automatic bit step_block(input int step, input int total,
                                    output logic [191:0] top, output logic [191:0] bottom);
    coef_block_t coef;
    int group_width [12];
    int base [3];
    int low;
    int high;
    int amplitude;
    int value;
    int sum;
    int widest;
    int unsigned h;

    low  = step < 0 ? -step : 0;
    high = step > 0 ? 255 - step : 255;
    for (int attempt = 0; attempt < 16384; attempt++) begin
      h = mix(32'(step + 1000), 32'(total), 32'(attempt));
      case (h % 4)
        0:       amplitude = 0;
        1:       amplitude = 2;
        2:       amplitude = 8;
        default: amplitude = 32;
      endcase
      for (int k = 0; k < 3; k++)
        base[k] = low + int'(mix(h, k, 7) % (high - low + 1));

      for (int x = 0; x < 8; x++)
        for (int k = 0; k < 3; k++) begin
          value = base[k] + int'(mix(h, x, k + 8) % (2 * amplitude + 1)) - amplitude;
          value = value < low ? low : value > high ? high : value;
          bottom[24 * x + 8 * k +: 8] = 8'(value);
          top[24 * x + 8 * k +: 8]    = 8'(value + step);
        end

      coef = transform_block(top, bottom);
      void'(level_fits(coef, 12, group_width));
      sum    = 0;
      widest = 0;
      foreach (group_width[g]) begin
        sum += group_width[g];
        if (group_width[g] > widest)
          widest = group_width[g];
      end
      if (sum == total && widest <= 7)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Frame-memory sink and scoreboard
  // ==========================================================================

  typedef struct {
    longint after_beat;
    int     cycles;
  } sink_stop_t;

  logic [127:0] frame_memory [FRAME_WORDS];
  logic [146:0] file_beats [$];
  int           sink_percent     = 100;
  int           sink_stop_cycles = 0;
  sink_stop_t   sink_stops [$];
  longint       beats_accepted   = 0;
  longint       last_beat_cycles [$];

  bit           beat_waiting     = 1'b0;
  longint       beat_first_cycle = 0;
  logic [127:0] held_data;
  logic [17:0]  held_addr;
  logic         held_last;

  function automatic void check_beat(input longint accept_cycle);
    beat_t beat;

    if (fm_addr >= FRAME_WORDS)
      fail($sformatf("fm_addr %0d is beyond the %0d-word frame memory", fm_addr, FRAME_WORDS));
    else
      frame_memory[fm_addr] = fm_data;

    if (file_beats.size() != 0) begin
      if (fm_data !== file_beats[0][127:0] || fm_addr !== file_beats[0][145:128] || fm_last !== file_beats[0][146])
        fail($sformatf("beat %0d differs from tests/cases: addr %0d last %b data %h, file addr %0d last %b data %h",
                       beats_accepted, fm_addr, fm_last, fm_data, file_beats[0][145:128], file_beats[0][146], file_beats[0][127:0]));
      void'(file_beats.pop_front());
    end

    if (expected.size() == 0) begin
      fail($sformatf("unexpected beat addr %0d last %b data %h", fm_addr, fm_last, fm_data));
    end else begin
      beat = expected.pop_front();
      if (fm_addr !== beat.addr || fm_last !== beat.last || fm_data !== beat.data)
        fail($sformatf("beat %0d: addr %0d last %b data %h, expected addr %0d last %b data %h",
                       beats_accepted, fm_addr, fm_last, fm_data, beat.addr, beat.last, beat.data));
      if (beat_first_cycle < beat.ready_cycle + beat.width)
        fail($sformatf("beat addr %0d offered %0d cycles after its row pair's last pair, below W = %0d",
                       beat.addr, beat_first_cycle - beat.ready_cycle, beat.width));
      if (beat.final_beat)
        add_event(EVENT_DONE);
    end

    if (fm_last === 1'b1)
      last_beat_cycles.push_back(accept_cycle);
    beats_accepted++;
    if (sink_stops.size() != 0 && beats_accepted == sink_stops[0].after_beat) begin
      sink_stop_cycles = sink_stops[0].cycles;
      void'(sink_stops.pop_front());
    end
    update_busy();
  endfunction

  always @(negedge clk) begin
    bit ready;

    if (sink_stop_cycles > 0) begin
      ready = 1'b0;
      sink_stop_cycles--;
    end else begin
      ready = random_range(STREAM_SINK, 0, 99) < sink_percent;
    end
    fm_ready = ready;
    if (expect_ready_high && !ready)
      fail("stimulus: fm_ready fell during a pix_ready check");

    if (checks_armed) begin
      if (!rst_n) begin
        if (fm_valid !== 1'b0)
          fail("fm_valid is not 0 while rst_n is low");
        beat_waiting = 1'b0;
      end else if ($isunknown(fm_valid)) begin
        fail("fm_valid is unknown");
      end else begin
        if (beat_waiting && (fm_valid !== 1'b1 || fm_data !== held_data || fm_addr !== held_addr || fm_last !== held_last))
          fail("a beat changed or vanished before it was accepted");
        if (fm_valid === 1'b1) begin
          if ($isunknown({fm_last, fm_addr, fm_data}))
            fail("fm_last, fm_addr or fm_data is unknown in a beat");
          if (!beat_waiting)
            beat_first_cycle = cycle;
          if (ready) begin
            check_beat(cycle + 1);
            beat_waiting = 1'b0;
          end else begin
            beat_waiting = 1'b1;
            held_data = fm_data;
            held_addr = fm_addr;
            held_last = fm_last;
          end
        end else begin
          beat_waiting = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    bit          select;
    logic [1:0]  trans;
    bit          blocked;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } bus_transfer_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          taken;
    real         sample_time;
  } bus_result_t;

  bus_transfer_t bus_list [$];
  bus_result_t   bus_results [$];
  bit            bus_aborted = 1'b0;

  function automatic bit bus_is_transfer(input bus_transfer_t item);
    return item.select && item.trans[1] && !item.blocked;
  endfunction

  function automatic void bus_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10);
    bus_transfer_t item;
    item.write   = write;
    item.select  = 1'b1;
    item.trans   = trans;
    item.blocked = 1'b0;
    item.addr    = addr;
    item.size    = size;
    item.wdata   = wdata;
    bus_list.push_back(item);
  endfunction

  function automatic void bus_add_idle();
    bus_transfer_t item;
    item.write   = 1'b0;
    item.select  = 1'b0;
    item.trans   = 2'b00;
    item.blocked = 1'b0;
    item.addr    = 12'h0;
    item.size    = 3'b010;
    item.wdata   = 32'h0;
    bus_list.push_back(item);
  endfunction

  function automatic void bus_drive_idle();
    ahb_hsel     = 1'b0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_haddr    = 12'(random_next(STREAM_BUS));
    ahb_hsize    = 3'b010;
    hready_block = 1'b0;
  endfunction

  // Register model: writes take effect at the end of the data phase.
  function automatic void register_write(input logic [11:0] addr, input logic [31:0] data);
    real done_time;
    done_time = $realtime + HCLK_PERIOD / 2.0;
    case (addr)
      ADDR_CTRL:         reg_enable = data[0];
      ADDR_ROW_WIDTH:    reg_width  = int'(data[10:0]);
      ADDR_FRAME_HEIGHT: reg_height = int'(data[11:0]);
      ADDR_STATUS: begin
        if (data[8])
          clear_time[EVENT_SIZE] = done_time;
        if (data[9])
          clear_time[EVENT_FRAME] = done_time;
      end
      default: ;
    endcase
    if ((addr == ADDR_CTRL || addr == ADDR_ROW_WIDTH || addr == ADDR_FRAME_HEIGHT) && settle_time < NEVER)
      if (settle_time < done_time + CONFIG_NS)
        settle_time = done_time + CONFIG_NS;
  endfunction

  function automatic void register_read(input logic [11:0] addr, input logic [31:0] data);
    real now;
    logic [31:0] want;

    now = $realtime;
    case (addr)
      ADDR_CTRL:         want = {31'h0, reg_enable};
      ADDR_ROW_WIDTH:    want = 32'(reg_width);
      ADDR_FRAME_HEIGHT: want = 32'(reg_height);
      ADDR_STATUS:       want = 32'h0;
      ADDR_FRAME_COUNT:  want = 32'h0;
      default:           want = 32'h0;
    endcase

    if ($isunknown(data)) begin
      fail($sformatf("read of offset %h returns unknown bits %h", addr, data));
    end else if (addr == ADDR_STATUS) begin
      if ((data & ~32'h0000_0301) != 32'h0)
        fail($sformatf("STATUS unused bits read %h", data));
      check_status_bit(EVENT_SIZE, data[8], now, "size_error");
      check_status_bit(EVENT_FRAME, data[9], now, "frame_error");
      if (now - busy_change_time >= BUSY_NS && now - fabric_release_time >= BUSY_NS
          && now - core_assert_time >= BUSY_NS && data[0] != busy_state)
        fail($sformatf("STATUS.busy reads %b, expected %b (frame %s, %0d beats due, core reset at %0.1f ns)",
                       data[0], busy_state, frame_state.name(), expected.size(), core_assert_time));
    end else if (addr == ADDR_FRAME_COUNT) begin
      check_frame_count(data, now);
    end else if (data !== want) begin
      fail($sformatf("read of offset %h returns %h, expected %h", addr, data, want));
    end
  endfunction

  // Runs bus_list back to back. Address and write data are driven at the
  // falling edge, and the slave's outputs are taken at the same point.
  bit bus_request = 1'b0;

  task automatic bus_run();
    bus_request = 1'b1;
    wait (bus_request == 1'b0);
  endtask

  initial forever begin
    wait (bus_request == 1'b1);
    bus_engine();
    bus_request = 1'b0;
  end

  task automatic bus_engine();
    int next_index;
    int address_index;
    int data_index;
    int data_cycles;
    int completed;
    int transfers;
    bit moved;
    logic ready_now;
    logic resp_now;
    bus_result_t result;

    next_index    = 0;
    address_index = -1;
    data_index    = -1;
    data_cycles   = 0;
    completed     = 0;
    transfers     = 0;
    moved         = 1'b1;
    bus_aborted   = 1'b0;
    bus_results.delete();
    foreach (bus_list[i]) begin
      result.rdata       = 32'h0;
      result.error       = 1'b0;
      result.taken       = 1'b0;
      result.sample_time = 0.0;
      bus_results.push_back(result);
      if (bus_is_transfer(bus_list[i]))
        transfers++;
    end

    while (completed < transfers || next_index < bus_list.size() || address_index >= 0) begin
      @(negedge hclk);
      if (!hresetn) begin
        bus_drive_idle();
        bus_aborted = 1'b1;
        bus_list.delete();
        return;
      end

      // Pipeline step at the rising edge just passed
      if (moved) begin
        data_index = -1;
        if (address_index >= 0 && bus_is_transfer(bus_list[address_index]))
          data_index = address_index;
        address_index = -1;
        data_cycles = 0;
      end

      if (data_index >= 0 && bus_list[data_index].write)
        ahb_hwdata = bus_list[data_index].wdata;
      else
        ahb_hwdata = random_next(STREAM_BUS);

      if (address_index < 0) begin
        if (next_index < bus_list.size()) begin
          address_index = next_index;
          next_index++;
          ahb_hsel     = bus_list[address_index].select;
          ahb_htrans   = bus_list[address_index].trans;
          ahb_hwrite   = bus_list[address_index].write;
          ahb_haddr    = bus_list[address_index].addr;
          ahb_hsize    = bus_list[address_index].size;
          hready_block = bus_list[address_index].blocked;
        end else begin
          bus_drive_idle();
        end
      end

      ready_now = ahb_hreadyout;
      resp_now  = ahb_hresp;
      if ($isunknown({ready_now, resp_now})) begin
        fail("ahb_hreadyout or ahb_hresp is unknown");
        ready_now = 1'b1;
      end

      if (data_index < 0) begin
        if (ready_now !== 1'b1 || resp_now !== 1'b0)
          fail("slave is not ready with OKAY while no transfer is in its data phase");
      end else begin
        data_cycles++;
        if (bus_list[data_index].size != 3'b010) begin
          if (data_cycles == 1 && !(ready_now == 1'b0 && resp_now == 1'b1))
            fail($sformatf("size %0d transfer: first data cycle is not ERROR with hreadyout 0", bus_list[data_index].size));
          if (data_cycles == 2 && !(ready_now == 1'b1 && resp_now == 1'b1))
            fail($sformatf("size %0d transfer: second data cycle is not ERROR with hreadyout 1", bus_list[data_index].size));
          if (data_cycles <= 2 && ahb_hrdata !== 32'd0)
            fail($sformatf("size %0d transfer: hrdata reads %h in ERROR cycle %0d, expected 0",
                           bus_list[data_index].size, ahb_hrdata, data_cycles));
          if (data_cycles > 2)
            ready_now = 1'b1;
        end else if (ready_now !== 1'b1 || resp_now !== 1'b0) begin
          fail($sformatf("word transfer to %h: wait state or ERROR (hreadyout %b hresp %b)",
                         bus_list[data_index].addr, ready_now, resp_now));
          ready_now = 1'b1;
        end
        if (ready_now) begin
          bus_results[data_index].rdata       = ahb_hrdata;
          bus_results[data_index].error       = resp_now;
          bus_results[data_index].taken       = 1'b1;
          bus_results[data_index].sample_time = $realtime;
          if (bus_list[data_index].size == 3'b010) begin
            if (bus_list[data_index].write)
              register_write(bus_list[data_index].addr, bus_list[data_index].wdata);
            else
              register_read(bus_list[data_index].addr, ahb_hrdata);
          end
          completed++;
        end
      end
      moved = ready_now;
    end
    bus_list.delete();
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    bus_add(1'b1, addr, data);
    bus_run();
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bus_add(1'b0, addr, 32'h0);
    bus_run();
    data = bus_results[0].rdata;
  endtask

  task automatic read_all_registers();
    bus_add(1'b0, ADDR_CTRL, 32'h0);
    bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    bus_add(1'b0, ADDR_FRAME_COUNT, 32'h0);
    bus_add(1'b0, ADDR_FRAME_HEIGHT, 32'h0);
    bus_run();
  endtask

  task automatic configure(input bit enable, input int width, input int height);
    bus_add(1'b1, ADDR_ROW_WIDTH, 32'(width));
    bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'(height));
    bus_add(1'b1, ADDR_CTRL, {31'h0, enable});
    bus_run();
  endtask

  task automatic clear_errors();
    write_register(ADDR_STATUS, 32'h0000_0300);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void on_core_reset();
    core_assert_time = $realtime;
    copy_invalid     = 1'b1;
    settle_time      = NEVER;
    frame_state      = FRAME_IDLE;
    expected.delete();
    drop_events_in_flight();
    update_busy();
  endfunction

  function automatic void on_fabric_reset();
    fabric_assert_time  = $realtime;
    fabric_release_time = NEVER;
    reg_enable  = 1'b0;
    reg_width   = 1080;
    reg_height  = 2400;
    settle_time = NEVER;
    clear_time[EVENT_SIZE]  = -1.0e9;
    clear_time[EVENT_FRAME] = -1.0e9;
    drop_events_in_flight();
  endfunction

  function automatic void on_release();
    if (rst_n && hresetn && settle_time >= NEVER) begin
      copy_invalid = 1'b0;
      settle_time  = $realtime + RESEND_NS;
    end
  endfunction

  task automatic assert_core_reset();
    rst_n = 1'b0;
    on_core_reset();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_time  = $realtime;
    core_release_cycle = cycle;
    on_release();
  endtask

  task automatic assert_fabric_reset();
    hresetn = 1'b0;
    on_fabric_reset();
  endtask

  // Released just after a rising edge of hclk, as an AHB reset controller does.
  task automatic release_fabric_reset();
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    fabric_release_time = $realtime;
    on_release();
  endtask

  // Core reset edges sit a quarter period after a rising edge of clk.
  task automatic align_core();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic pulse_core_reset(input real length = RESET_NS);
    align_core();
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic pulse_fabric_reset(input real length = RESET_NS);
    assert_fabric_reset();
    #(length - 1.0);
    release_fabric_reset();
  endtask

  task automatic pulse_both_resets(input real length = RESET_NS);
    align_core();
    assert_core_reset();
    assert_fabric_reset();
    #(length - 1.0);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n   = 1'b1;
    fabric_release_time = $realtime;
    core_release_time   = $realtime;
    core_release_cycle  = cycle;
    on_release();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // scan_mode is changed only while both clocks stand.
  task automatic set_scan_mode(input bit value);
    clocks_stopped = 1'b1;
    wait (clk_parked && hclk_parked);
    #(HCLK_PERIOD);
    scan_mode = value;
    #(HCLK_PERIOD);
    clocks_stopped = 1'b0;
    wait (!clk_parked && !hclk_parked);
  endtask

  // Rising clk edges from the release of rst_n until pix_ready reads 1
  task automatic core_release_cycles(output int cycles);
    align_core();
    assert_core_reset();
    #(RESET_NS);
    align_core();
    release_core_reset();
    cycles = 0;
    while (pix_ready !== 1'b1 && cycles < 64) begin
      @(posedge clk);
      #(clk_period / 4.0);
      cycles++;
    end
  endtask

  task automatic check_test_mode_resets();
    int function_cycles;
    int test_cycles;

    // Core reset without its synchronizer
    wait_drained();
    core_release_cycles(function_cycles);
    set_scan_mode(1'b1);
    core_release_cycles(test_cycles);
    if (test_cycles != function_cycles - 2)
      fail($sformatf("pix_ready rose %0d clk edges after rst_n in test mode and %0d in function mode, expected two fewer",
                     test_cycles, function_cycles));

    // Fabric reset without its synchronizer. The only beat of a frame waits
    // through an hresetn pulse and is accepted at the first clk edge after
    // the release, which must still count the frame.
    configure(1'b1, 8, 2);
    wait_config();
    sink_stop_cycles = 1000000;
    queue_frame(8, 2, 135);
    wait (beat_waiting);
    assert_fabric_reset();
    #(RESET_NS - 1.0);
    do begin
      @(posedge hclk);
      #1;
    end while (clk !== 1'b1 || $realtime - clk_rise_time > clk_period / 2.0 - 1.0);
    hresetn = 1'b1;
    fabric_release_time = $realtime;
    on_release();
    sink_stop_cycles = 0;
    wait_drained();
    check_settled_status();

    set_scan_mode(1'b0);
    frame_and_check(64, 2, 136);
    check_settled_status();
  endtask

  always @(negedge hclk)
    if (checks_armed && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout is not 1 or ahb_hresp is not 0 while hresetn is low");

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_config();
    int waited;
    waited = 0;
    while (!config_settled()) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("configuration never settled");
        $finish;
      end
    end
  endtask

  task automatic wait_pixels_sent(input int limit = 400000);
    int waited;
    waited = 0;
    while (pixel_queue.size() != 0 || pixel_offer) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pixel input stalled with %0d pairs left", pixel_queue.size()));
        $finish;
      end
    end
  endtask

  task automatic wait_drained(input int limit = 400000);
    int waited;
    wait_pixels_sent(limit);
    waited = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d expected beats never arrived", expected.size()));
        $finish;
      end
    end
    wait_cycles(16);
  endtask

  task automatic wait_event_count(input int kind, input int count);
    int waited;
    waited = 0;
    while (event_total[kind] < count) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("event of kind %0d never happened", kind));
        $finish;
      end
    end
  endtask

  // Reads STATUS and FRAME_COUNT once every event still crossing has arrived.
  task automatic check_settled_status();
    #(2 * EVENT_NS + 200.0);
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    bus_add(1'b0, ADDR_FRAME_COUNT, 32'h0);
    bus_run();
  endtask

  task automatic frame_and_check(input int width, input int height, input int unsigned image);
    configure(1'b1, width, height);
    queue_frame(width, height, image);
    wait_drained();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    logic [48:0] pixels [8640];
    logic [146:0] beats [1080];
    bit loaded;
    real block_cycles;
    pixel_item_t item;

    for (int i = 0; i < 8640; i++)
      pixels[i] = {1'b1, 48'h0};
    for (int i = 0; i < 1080; i++)
      beats[i] = '1;
    $readmemh("tests/cases/workload_pixels.hex", pixels);
    $readmemh("tests/cases/workload_beats.hex", beats);
    loaded = 1'b1;
    for (int i = 0; i < 8640; i++)
      if (pixels[i][48] !== 1'b0)
        loaded = 1'b0;
    for (int i = 0; i < 1080; i++)
      if (beats[i][145:128] !== 18'(i))
        loaded = 1'b0;
    if (!loaded) begin
      fail("tests/cases/workload_pixels.hex or workload_beats.hex is missing or short");
      return;
    end
    for (int i = 0; i < 1080; i++)
      file_beats.push_back(beats[i]);

    configure(1'b1, 1080, 16);
    wait_config();
    last_beat_cycles.delete();
    expect_full_rate = 1'b1;
    for (int i = 0; i < 8640; i++) begin
      item.sof        = i == 0;
      item.no_gate    = 1'b0;
      item.from_image = 1'b0;
      item.gap        = 0;
      item.image      = 0;
      item.x          = 0;
      item.y          = 0;
      item.data       = pixels[i][47:0];
      pixel_queue.push_back(item);
    end

    // Status polled through the frame, which also gives the bus activity.
    while (pixel_queue.size() != 0 || expected.size() != 0) begin
      #(2000.0);
      bus_add(1'b0, ADDR_STATUS, 32'h0);
      bus_add(1'b0, ADDR_FRAME_COUNT, 32'h0);
      bus_run();
    end
    wait_drained();
    expect_full_rate = 1'b0;

    // fm_last spacing over the frame, per block. Beats of a row pair leave
    // in a burst after the row pair is coded, so the first and last beats of
    // the frame would understate the block rate.
    if (last_beat_cycles.size() != 8) begin
      fail($sformatf("%0d row pairs ended with fm_last, expected 8", last_beat_cycles.size()));
    end else begin
      block_cycles = real'(last_beat_cycles[7] - last_beat_cycles[0]) / (7.0 * 135.0);
      $display("FIGURE block_cycles %0.3f", block_cycles);
      if (block_cycles > 8.0)
        fail($sformatf("block_cycles %0.3f is above 8.0", block_cycles));
    end
    if (file_beats.size() != 0)
      fail($sformatf("%0d beats of tests/cases/workload_beats.hex never arrived", file_beats.size()));
    check_settled_status();
  endtask

  task automatic measure_full_rate(input int width, input int height, input string name);
    real block_cycles;
    int count;

    configure(1'b1, width, height);
    wait_config();
    last_beat_cycles.delete();
    expect_full_rate = 1'b1;
    queue_frame(width, height, 40 + width);
    wait_drained();
    expect_full_rate = 1'b0;
    count = last_beat_cycles.size();
    if (count != height / 2) begin
      fail($sformatf("%0d row pairs ended with fm_last, expected %0d", count, height / 2));
    end else begin
      block_cycles = real'(last_beat_cycles[count - 1] - last_beat_cycles[0]) / (real'(count - 1) * (width / 8));
      $display("FIGURE %s %0.3f", name, block_cycles);
      if (block_cycles > 8.0)
        fail($sformatf("%s %0.3f is above 8.0", name, block_cycles));
    end
  endtask

  function automatic void add_sink_stop(input longint after_beat, input int cycles);
    sink_stop_t stop;
    stop.after_beat = beats_accepted + after_beat;
    stop.cycles     = cycles;
    sink_stops.push_back(stop);
  endfunction

  // A pix_sof pair accepted while the input is backed up waits in the core,
  // and a register write reaches the core copy before the pair is taken. The
  // frame must keep the values of the cycle in which the pair was accepted.
  task automatic latched_at_accept(input bit new_size);
    int start_sof;

    configure(1'b1, 64, 8);
    wait_config();
    wait_drained();
    start_sof = sof_accepted;
    sink_stop_cycles = 1000000;
    queue_frame(64, 8, 230 + new_size);
    queue_frame(64, 8, 232 + new_size);
    wait_for_sof(start_sof + 2);

    // The write starts 100 ns after the accept, so the order is certain.
    #(sof_accept_time + 100.0 - $realtime);
    if (pix_ready !== 1'b0)
      fail("stimulus: the input did not back up behind the pix_sof pair");
    if (new_size) begin
      bus_add(1'b1, ADDR_ROW_WIDTH, 32'd32);
      bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd4);
      bus_run();
    end else begin
      write_register(ADDR_CTRL, 32'd0);
    end
    #(CONFIG_NS);

    sink_stop_cycles = 0;
    wait_drained(40000);
    check_settled_status();
  endtask

  task automatic run_backpressure();
    // Width 1080, stops in the middle of bursts
    configure(1'b1, 1080, 8);
    add_sink_stop(60, 1200);
    add_sink_stop(135 + 70, 50);
    add_sink_stop(270 + 10, 1200);
    add_sink_stop(405 + 100, 50);
    queue_frame(1080, 8, 11);
    wait_drained();

    // Width 8
    configure(1'b1, 8, 64);
    add_sink_stop(5, 50);
    add_sink_stop(12, 1200);
    add_sink_stop(20, 50);
    add_sink_stop(21, 1200);
    queue_frame(8, 64, 12);
    wait_drained();

    // Random sink
    configure(1'b1, 64, 16);
    sink_percent = 35;
    queue_frame(64, 16, 13);
    wait_drained();
    sink_percent = 100;

    measure_full_rate(8, 64, "block_cycles_w8");
    measure_full_rate(16, 64, "block_cycles_w16");
    check_settled_status();

    // Configuration taken at the accept of pix_sof, not when the pair is used
    latched_at_accept(1'b0);
    latched_at_accept(1'b1);
  endtask

  task automatic run_frames();
    int start_sof;
    longint start_pairs;

    // Three frames with a core reset between them
    frame_and_check(64, 4, 21);
    check_settled_status();
    bus_add(1'b1, ADDR_ROW_WIDTH, 32'd8);
    bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd6);
    bus_run();
    pulse_core_reset();
    queue_frame(8, 6, 22);
    wait_drained();
    check_settled_status();
    bus_add(1'b1, ADDR_ROW_WIDTH, 32'd136);
    bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd4);
    bus_run();
    pulse_core_reset();
    queue_frame(136, 4, 23);
    wait_drained();
    check_settled_status();

    // Back-to-back frames at widths 1080, 720, 8 and 1080, enables 1, 0, 1, 1
    configure(1'b1, 1080, 4);
    wait_config();
    start_sof   = sof_accepted;
    start_pairs = accepted_pairs;
    queue_frame(1080, 4, 31);
    queue_frame(720, 4, 32);
    queue_frame(8, 256, 33);
    queue_frame(1080, 4, 34);
    fork
      begin
        wait_for_sof(start_sof + 1);
        bus_add(1'b1, ADDR_ROW_WIDTH, 32'd720);
        bus_add(1'b1, ADDR_CTRL, 32'd0);
        bus_run();
        wait_for_sof(start_sof + 2);
        configure(1'b1, 8, 256);
        wait_for_sof(start_sof + 3);
        configure(1'b1, 1080, 4);
      end
      begin
        wait_for_pairs(start_pairs + 2160 - 200);
        sink_stop_cycles = 3000;
        wait_for_pairs(start_pairs + 3600 - 200);
        sink_stop_cycles = 3000;
        wait_for_pairs(start_pairs + 4624 - 6);
        sink_stop_cycles = 3000;
      end
    join
    wait_drained();
    check_settled_status();

    step_frame();
    check_settled_status();
  endtask

  // Vertical steps from -96 to 95, each in a block that fits level 12 with
  // exactly 88 payload bits and in one that misses it by one group bit
  task automatic step_frame();
    logic [191:0] top [384];
    logic [191:0] bottom [384];
    logic [191:0] row;
    pixel_item_t item;
    int b;

    for (b = 0; b < 384; b++)
      if (!step_block(b / 2 - 96, 22 + b % 2, top[b], bottom[b]))
        fail($sformatf("no block found for step %0d and total %0d", b / 2 - 96, 22 + b % 2));

    configure(1'b1, 1024, 6);
    wait_config();
    item.no_gate    = 1'b0;
    item.from_image = 1'b0;
    item.gap        = 0;
    item.image      = 0;
    item.x          = 0;
    item.y          = 0;
    for (int y = 0; y < 6; y++)
      for (int x = 0; x < 1024; x += 2) begin
        b = 128 * (y / 2) + x / 8;
        row = (y % 2 == 0) ? top[b] : bottom[b];
        item.sof  = y == 0 && x == 0;
        item.data = row[24 * (x % 8) +: 48];
        pixel_queue.push_back(item);
      end
    wait_drained();
  endtask

  task automatic wait_for_sof(input int count);
    while (sof_accepted < count)
      @(negedge clk);
  endtask

  task automatic wait_for_pairs(input longint count);
    while (accepted_pairs < count)
      @(negedge clk);
  endtask

  task automatic run_widths();
    int legal [] = '{8, 16, 24, 32, 40, 48, 56, 64, 72, 88, 104, 136, 200, 264, 328, 400,
                     512, 648, 720, 776, 1000, 1064, 1072, 1080};
    int bad_widths [] = '{0, 4, 12, 1084, 1088, 2047};
    int bad_heights [] = '{0, 3, 2399, 2402, 4095};

    foreach (legal[i]) begin
      configure(1'b1, legal[i], legal[i] <= 64 ? 4 : 2);
      queue_frame(legal[i], legal[i] <= 64 ? 4 : 2, 50 + i);
      wait_pixels_sent();
    end
    wait_drained();
    check_settled_status();

    // Illegal sizes are dropped at the full rate and set the size error.
    expect_full_rate = 1'b1;
    foreach (bad_widths[i]) begin
      configure(1'b1, bad_widths[i], 2);
      queue_pairs(96, 1'b1, 60 + i);
      wait_drained();
      check_settled_status();
      clear_errors();
      check_settled_status();
    end
    foreach (bad_heights[i]) begin
      configure(1'b1, 64, bad_heights[i]);
      queue_pairs(96, 1'b1, 70 + i);
      wait_drained();
      check_settled_status();
      clear_errors();
      check_settled_status();
    end

    // A disabled frame of illegal width raises nothing.
    configure(1'b0, 12, 2);
    queue_pairs(96, 1'b1, 80);
    wait_drained();
    expect_full_rate = 1'b0;
    check_settled_status();

    frame_and_check(24, 2, 81);
    check_settled_status();
  endtask

  task automatic run_core_reset();
    longint start_pairs;
    logic [31:0] data;

    // Core reset in each cycle of a configuration transfer
    for (int k = 0; k < 32; k++) begin
      write_register(ADDR_ROW_WIDTH, 32'd712);
      bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd2);
      bus_add(1'b1, ADDR_CTRL, 32'd1);
      bus_run();
      wait_config();
      write_register(ADDR_ROW_WIDTH, 32'd720);
      wait_cycles(k);
      pulse_core_reset();
      queue_frame(720, 2, 100 + k);
      wait_drained();
    end
    check_settled_status();

    // Core reset in mid frame while the source sends the rest of the frame
    clear_errors();
    configure(1'b1, 720, 8);
    wait_config();
    start_pairs = accepted_pairs;
    queue_frame(720, 8, 124);
    wait_for_pairs(start_pairs + 1000);
    pulse_core_reset();
    wait_pixels_sent();
    wait_config();
    queue_frame(720, 8, 125);
    wait_drained();
    #(2 * EVENT_NS + 200.0);
    read_register(ADDR_STATUS, data);
    if (data[9])
      fail("STATUS.frame_error set by the pairs sent after a core reset");
    check_settled_status();

    // Core reset in the middle of a frame: input, coding and drain
    configure(1'b1, 720, 8);
    mid_frame_core_reset(300);
    mid_frame_core_reset(1000);
    mid_frame_core_reset(2500);

    // Core reset while a whole row pair waits in the drain
    configure(1'b1, 720, 2);
    wait_config();
    queue_frame(720, 2, 120);
    wait_pixels_sent();
    sink_stop_cycles = 4000;
    wait_cycles(1200);
    pulse_core_reset();
    wait_config();
    wait_cycles(3000);
    queue_frame(720, 2, 121);
    wait_drained();
    check_settled_status();

    // pix_sof in the first cycle after rst_n, with hresetn held 1 us longer.
    // The copy is invalid, so that frame is dropped without error.
    align_core();
    assert_core_reset();
    assert_fabric_reset();
    #(RESET_NS);
    release_core_reset();
    queue_frame(720, 2, 122);
    pixel_queue[0].no_gate = 1'b1;
    #(1000.0);
    release_fabric_reset();
    read_all_registers();
    wait_drained();
    configure(1'b1, 720, 2);
    queue_frame(720, 2, 123);
    wait_drained();
    check_settled_status();
  endtask

  task automatic mid_frame_core_reset(input int pairs);
    longint start_pairs;
    wait_config();
    start_pairs = accepted_pairs;
    queue_frame(720, 8, 110 + pairs);
    wait_for_pairs(start_pairs + pairs);
    pulse_core_reset();
    pixel_queue.delete();
    pixel_offer = 1'b0;
    wait_config();
    queue_frame(720, 4, 111 + pairs);
    wait_drained();
  endtask

  task automatic run_fabric_reset();
    longint start_pairs;

    // hresetn alone, then a write and a read in the first two hclk cycles
    configure(1'b1, 64, 4);
    wait_config();
    pulse_fabric_reset();
    bus_add(1'b1, ADDR_CTRL, 32'd1);
    bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
    bus_add(1'b0, ADDR_CTRL, 32'h0);
    bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd2);
    bus_run();
    queue_frame(1080, 2, 130);
    wait_drained();
    check_settled_status();

    // Both resets together
    configure(1'b1, 64, 4);
    wait_config();
    pulse_both_resets();
    bus_add(1'b1, ADDR_CTRL, 32'd1);
    bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
    bus_add(1'b0, ADDR_CTRL, 32'h0);
    bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd2);
    bus_run();
    queue_frame(1080, 2, 131);
    wait_drained();
    check_settled_status();

    // hresetn alone in the middle of a 720-pixel frame
    configure(1'b1, 720, 4);
    wait_config();
    start_pairs = accepted_pairs;
    queue_frame(720, 4, 132);
    wait_for_pairs(start_pairs + 700);
    pulse_fabric_reset();
    bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
    bus_add(1'b0, ADDR_CTRL, 32'h0);
    bus_run();
    wait_drained();
    check_settled_status();

    // The reset values arrive at the core, so the next frame is dropped.
    queue_frame(720, 4, 133);
    wait_drained();
    configure(1'b1, 720, 2);
    queue_frame(720, 2, 134);
    wait_drained();
    check_settled_status();

    check_test_mode_resets();
  endtask

  // Causes one event of the given kind and waits until it is seen at a port.
  task automatic cause_event(input int kind);
    int previous;
    previous = event_total[kind];
    case (kind)
      EVENT_SIZE:  queue_pairs(4, 1'b1, 140);
      EVENT_FRAME: queue_pairs(1, 1'b0, 141);
      default:     queue_frame(8, 2, 142);
    endcase
    wait_event_count(kind, previous + 1);
  endtask

  task automatic configure_for_event(input int kind);
    if (kind == EVENT_SIZE)
      configure(1'b1, 12, 2);
    else
      configure(1'b1, 8, 2);
    wait_config();
    if (kind == EVENT_FRAME && frame_state != FRAME_ENDED) begin
      queue_frame(8, 2, 143);
      wait_drained();
    end
  endtask

  task automatic run_events();
    // Raise both errors and clear them
    configure_for_event(EVENT_FRAME);
    cause_event(EVENT_FRAME);
    configure(1'b1, 12, 2);
    wait_config();
    cause_event(EVENT_SIZE);
    check_settled_status();
    clear_errors();
    check_settled_status();

    for (int kind = 0; kind < 3; kind++) begin
      for (int side = 0; side < 2; side++) begin
        configure_for_event(kind);
        for (int k = 0; k < 32; k++) begin
          if (side == 1 || kind == EVENT_FRAME)
            configure_for_event(kind);
          cause_event(kind);
          repeat (k) @(posedge clk);
          #(clk_period / 4.0);
          for (int i = 0; i < 40; i++)
            bus_add(1'b0, i % 2 == 0 ? ADDR_STATUS : ADDR_FRAME_COUNT, 32'h0);
          if (side == 0) begin
            fork
              pulse_core_reset();
              bus_run();
            join
            wait_drained();
          end else begin
            pulse_fabric_reset();
            bus_run();
          end
          check_settled_status();
          clear_errors();
          if (side == 0)
            wait_config();
        end
      end
    end
    check_settled_status();
  endtask

  task automatic run_resets();
    int widths [] = '{8, 16, 24, 64, 136, 264, 720};
    int width;
    int height;
    int kind;
    int delay;
    real length;

    for (int frame = 0; frame < 24; frame++) begin
      width  = widths[random_range(STREAM_MAIN, 0, widths.size() - 1)];
      height = 2 * random_range(STREAM_MAIN, 1, 3);
      pixel_rate   = random_range(STREAM_MAIN, 40, 100);
      sink_percent = random_range(STREAM_MAIN, 30, 100);
      configure(1'b1, width, height);
      queue_frame(width, height, 200 + frame);

      if (random_range(STREAM_MAIN, 0, 9) < 8) begin
        kind   = random_range(STREAM_MAIN, 0, 2);
        delay  = random_range(STREAM_MAIN, 0, width * height / 2 + 200);
        length = random_range(STREAM_MAIN, 0, 1) == 0 ? RESET_NS : RESET_NS + random_range(STREAM_MAIN, 0, 200);
        wait_cycles(delay);
        if (kind != 0)
          while (sof_pending)
            @(negedge clk);
        case (kind)
          0: fork
               pulse_core_reset(length);
               begin
                 wait (rst_n == 1'b0);
                 wait (rst_n == 1'b1);
                 read_all_registers();
               end
             join
          1: begin
               pulse_fabric_reset(length);
               bus_add(1'b0, ADDR_STATUS, 32'h0);
               bus_add(1'b1, ADDR_CTRL, 32'd1);
               bus_add(1'b0, ADDR_CTRL, 32'h0);
               bus_run();
             end
          default: begin
               pulse_both_resets(length);
               bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
               bus_add(1'b1, ADDR_CTRL, 32'd1);
               bus_run();
             end
        endcase
      end
      wait_pixels_sent();
      if (random_range(STREAM_MAIN, 0, 3) == 0)
        read_all_registers();
    end
    pixel_rate   = 100;
    sink_percent = 100;
    wait_drained();
    check_settled_status();
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    bit seen;

    // Both errors set, then transfers of other sizes must change nothing
    configure_for_event(EVENT_FRAME);
    cause_event(EVENT_FRAME);
    configure(1'b1, 12, 2);
    wait_config();
    cause_event(EVENT_SIZE);
    check_settled_status();
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_add(1'b1, ADDR_CTRL, 32'd0, 3'(size));
      bus_add(1'b0, ADDR_STATUS, 32'h0);
      bus_add(1'b1, ADDR_STATUS, 32'h300, 3'(size));
      bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0, 3'(size));
      bus_add(1'b1, ADDR_ROW_WIDTH, 32'd16, 3'(size), 2'b11);
      bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd4, 3'(size));
      bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
      bus_add(1'b0, ADDR_FRAME_HEIGHT, 32'h0);
      bus_add(1'b0, ADDR_CTRL, 32'h0);
      bus_add(1'b0, ADDR_STATUS, 32'h0);
      bus_run();
    end

    // Unmapped offsets
    for (int i = 0; i < 9; i++) begin
      logic [11:0] offsets [9] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
      bus_add(1'b1, offsets[i], 32'hFFFF_FFFF);
      bus_add(1'b0, offsets[i], 32'h0);
    end
    bus_run();
    read_all_registers();

    // Unused bits, and a read straight after a write
    bus_add(1'b1, ADDR_CTRL, 32'hFFFF_FFFF);
    bus_add(1'b0, ADDR_CTRL, 32'h0);
    bus_add(1'b1, ADDR_ROW_WIDTH, 32'hFFFF_FFFF);
    bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
    bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'hFFFF_FFFF);
    bus_add(1'b0, ADDR_FRAME_HEIGHT, 32'h0);
    bus_add(1'b1, ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    bus_add(1'b0, ADDR_FRAME_COUNT, 32'h0);
    bus_add(1'b1, ADDR_STATUS, 32'h0000_00FF);
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    bus_add(1'b1, ADDR_STATUS, 32'hFFFF_FFFF);
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    bus_run();

    // Cycles that are not transfers
    configure(1'b1, 64, 4);
    bus_list.push_back('{write: 1'b1, select: 1'b0, trans: 2'b10, blocked: 1'b0, addr: ADDR_CTRL, size: 3'b010, wdata: 32'h0});
    bus_list.push_back('{write: 1'b1, select: 1'b1, trans: 2'b00, blocked: 1'b0, addr: ADDR_CTRL, size: 3'b010, wdata: 32'h0});
    bus_list.push_back('{write: 1'b1, select: 1'b1, trans: 2'b01, blocked: 1'b0, addr: ADDR_ROW_WIDTH, size: 3'b010, wdata: 32'h8});
    bus_list.push_back('{write: 1'b1, select: 1'b1, trans: 2'b10, blocked: 1'b1, addr: ADDR_FRAME_HEIGHT, size: 3'b010, wdata: 32'h2});
    bus_run();
    read_all_registers();
    bus_add(1'b1, ADDR_ROW_WIDTH, 32'd32, 3'b010, 2'b11);
    bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0, 3'b010, 2'b11);
    bus_run();

    // W1C against a new event of the same bit: the event may never be lost
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 16; k++) begin
        configure_for_event(kind);
        for (int i = 0; i < 30; i++)
          if (i == k + 4)
            bus_add(1'b1, ADDR_STATUS, kind == EVENT_SIZE ? 32'h100 : 32'h200);
          else
            bus_add(1'b0, ADDR_STATUS, 32'h0);
        if (kind == EVENT_SIZE)
          queue_pairs(2, 1'b1, 150 + k);
        else
          queue_pairs(1, 1'b0, 150 + k);
        bus_run();
        seen = 1'b0;
        foreach (bus_results[i])
          if (bus_results[i].taken && bus_results[i].rdata[8 + kind])
            seen = 1'b1;
        #(2 * EVENT_NS);
        read_register(ADDR_STATUS, data);
        if (data[8 + kind])
          seen = 1'b1;
        if (!seen)
          fail($sformatf("W1C %0d cycles into the run cleared a %s error that no read ever showed",
                         k + 4, kind == EVENT_SIZE ? "size" : "frame"));
        clear_errors();
      end
    end
    check_settled_status();

    // Writes while a configuration transfer is pending: the latest value wins
    for (int gap = 0; gap < 13; gap++) begin
      bus_add(1'b1, ADDR_ROW_WIDTH, gap % 2 == 0 ? 32'd40 : 32'd24);
      bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd4);
      for (int i = 0; i < gap; i++)
        bus_add_idle();
      bus_add(1'b1, ADDR_ROW_WIDTH, gap % 2 == 0 ? 32'd16 : 32'd48);
      bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd2);
      bus_run();
      queue_frame(gap % 2 == 0 ? 16 : 48, 2, 160 + gap);
      wait_drained();
    end
    check_settled_status();

    // Mid-frame writes take effect at the next pix_sof only
    configure(1'b1, 64, 8);
    wait_config();
    begin
      int start_sof;
      start_sof = sof_accepted;
      queue_frame(64, 8, 170);
      queue_frame(32, 4, 171);
      queue_frame(32, 4, 172);
      queue_frame(32, 4, 173);
      wait_for_sof(start_sof + 1);
      wait_cycles(60);
      bus_add(1'b1, ADDR_ROW_WIDTH, 32'd32);
      bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd4);
      bus_run();
      wait_for_sof(start_sof + 2);
      wait_cycles(10);
      write_register(ADDR_CTRL, 32'd0);
      wait_for_sof(start_sof + 3);
      wait_cycles(10);
      write_register(ADDR_CTRL, 32'd1);
    end
    wait_drained();
    check_settled_status();
  endtask

  task automatic run_phases();
    configure(1'b1, 1080, 6);
    wait_config();
    expect_full_rate = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      wait_drained();
      wait_cycles(40);
      while ((cycle - core_release_cycle) % 8 != phase)
        @(negedge clk);
      queue_frame(1080, 6, 180 + phase);
    end
    wait_drained();
    expect_full_rate = 1'b0;
    check_settled_status();
  endtask

  task automatic gapped_frame(input int width, input int positions [], input int unsigned image);
    configure(1'b1, width, gapped_height(positions));
    wait_config();
    expect_ready_high = 1'b1;
    queue_gapped_frame(width, positions, image);
    wait_drained();
    expect_ready_high = 1'b0;
  endtask

  task automatic run_rate166();
    int positions_8 [] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int positions_16 [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    int positions_64 [] = '{0, 1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 33, 48, 61, 62, 63};
    int positions_1080 [] = '{2, 540, 1079};

    pixel_rate = 69;
    frame_and_check(1080, 8, 190);
    sink_percent = 85;
    frame_and_check(720, 4, 191);
    pixel_rate = 100;
    sink_percent = 100;
    check_settled_status();

    // Single input gaps with the sink always ready
    wait_drained();
    gapped_frame(8, positions_8, 192);
    gapped_frame(16, positions_16, 193);
    gapped_frame(64, positions_64, 194);
    gapped_frame(1080, positions_1080, 195);
    check_settled_status();
  endtask

  task automatic run_height();
    logic [31:0] count;

    // Pairs before the first pix_sof after power-up
    queue_pairs(6, 1'b0, 209);
    wait_pixels_sent();
    check_settled_status();

    // FRAME_COUNT rises with the last beat, not with the next pix_sof
    configure(1'b1, 64, 4);
    wait_config();
    queue_frame(64, 4, 210);
    wait_pixels_sent();
    sink_stop_cycles = 2000;
    wait_cycles(1500);
    read_register(ADDR_FRAME_COUNT, count);
    wait_drained();
    check_settled_status();

    // pix_sof inside a row pair: top row half done, then top row complete
    configure(1'b1, 64, 8);
    wait_config();
    queue_pairs(128 + 17, 1'b1, 211);
    queue_frame(64, 8, 212);
    wait_drained();
    check_settled_status();
    clear_errors();
    queue_pairs(128 + 32, 1'b1, 213);
    queue_frame(64, 8, 214);
    wait_drained();
    check_settled_status();
    clear_errors();

    // pix_sof at a row-pair boundary before row H-1
    queue_pairs(128, 1'b1, 215);
    queue_frame(64, 8, 216);
    wait_drained();
    check_settled_status();
    clear_errors();

    // Rows after the end of a frame
    queue_frame(64, 8, 217);
    queue_pairs(40, 1'b0, 218);
    wait_drained();
    check_settled_status();
    clear_errors();

    // Pairs after a core reset and before the first pix_sof
    pulse_core_reset();
    wait_config();
    queue_pairs(10, 1'b0, 219);
    queue_frame(64, 2, 220);
    wait_drained();
    check_settled_status();
    clear_errors();

    // Smallest and largest legal heights
    frame_and_check(16, 2, 221);
    frame_and_check(8, 2400, 222);
    check_settled_status();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_streams(seed);
    watchdog_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets from time 0; outputs are judged once the resets act.
    rst_n   = 1'b0;
    hresetn = 1'b0;
    on_core_reset();
    on_fabric_reset();
    #(RESET_NS / 2.0);
    checks_armed = 1'b1;
    #(RESET_NS);
    release_fabric_reset();
    rst_n = 1'b1;
    core_release_time  = $realtime;
    core_release_cycle = cycle;
    on_release();
    read_all_registers();

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "frames":       run_frames();
      "widths":       run_widths();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "events":       run_events();
      "resets":       run_resets();
      "ahb":          run_ahb();
      "phases":       run_phases();
      "rate166":      run_rate166();
      "height":       run_height();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    wait_drained();
    if (expected.size() != 0)
      fail($sformatf("%0d expected beats left at the end", expected.size()));
    $display("run %s: %0d frames coded, %0d discarded, %0d beats, %0d cycles",
             test_name, frames_encoded, frames_discarded, beats_accepted, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
