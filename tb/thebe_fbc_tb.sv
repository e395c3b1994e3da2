// ============================================================================
// thebe_fbc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module thebe_fbc_tb;

  import fbc_reference_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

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
  localparam int EVENT_STALL = 3;
  localparam int EVENT_KINDS = 4;

  // Input stall bounds: end of a stall cycle to STATUS with no stall event
  // crossing, an event handshake, and a core request to STATUS
  localparam real STALL_NS     = 77.0;
  localparam real HANDSHAKE_NS = 202.0;
  localparam real REQUEST_NS   = 68.0;

  // Trials of the latency and W1C race tests
  localparam int  SWEEP_PHASES = 12;
  localparam int  RACE_SLOT    = 6;

  // Test cases of the product, written by the reference model
`ifdef FBC_QHD
  localparam string CASES_DIR = "tests/cases/qhd/";
`else
  localparam string CASES_DIR = "tests/cases/";
`endif
  localparam int WORKLOAD_ROWS  = 16;
  localparam int WORKLOAD_PAIRS = MAX_WIDTH / 2 * WORKLOAD_ROWS;
  localparam int WORKLOAD_BEATS = WORDS_PER_RP * WORKLOAD_ROWS / 2;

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

`ifdef FBC_QHD
  thebe_fbc_qhd dut (
`else
  thebe_fbc dut (
`endif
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
  string       then_names  = "";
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
  int  reg_width    = RESET_WIDTH;
  int  reg_height   = RESET_HEIGHT;

  bit  copy_invalid = 1'b1;
  real settle_time  = NEVER;

  // Set while the transfer in flight replaces an invalid copy with enable 0
  bit  resend_disabled = 1'b0;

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
    return height >= 2 && height <= MAX_HEIGHT && height % 2 == 0;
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
  real last_arrival [EVENT_KINDS] = '{0.0, 0.0, 0.0, 0.0};
  int  last_event_index [EVENT_KINDS] = '{-1, -1, -1, -1};
  int  event_total [EVENT_KINDS] = '{0, 0, 0, 0};
  real clear_time [EVENT_KINDS] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};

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
    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
      last_arrival[kind] = now;
      last_event_index[kind] = -1;
    end
    drop_stalls_in_flight();
  endfunction

  // An event register loads at the clk edge of its cause at the earliest,
  // and the request one clk edge later. The first hclk stage takes it at a
  // later hclk edge, and the second stage and the STATUS or FRAME_COUNT
  // register at the next two, so a read whose address phase ends at an hclk
  // edge shows the event only if that edge lies after this time.
  function automatic real earliest_arrival(input real cause_time);
    return cause_time + clk_period + 2.0 * HCLK_PERIOD;
  endfunction

  function automatic void check_status_bit(input int kind, input bit value, input real sample_time, input string name);
    bit must;
    bit may;
    bit early;
    real latest;
    real settled;

    must    = 1'b0;
    may     = 1'b0;
    early   = 1'b0;
    settled = sample_time - HCLK_PERIOD / 2.0;
    foreach (events[i]) begin
      if (events[i].kind != kind || events[i].first_time <= fabric_assert_time || events[i].first_time > sample_time)
        continue;
      latest = events[i].arrival + (events[i].last_time - events[i].first_time) + EVENT_NS;
      if (latest >= clear_time[kind] - HCLK_PERIOD) begin
        if (earliest_arrival(events[i].first_time) < settled)
          may = 1'b1;
        else
          early = 1'b1;
      end
      if (events[i].certain && events[i].first_time > clear_time[kind] && events[i].arrival <= sample_time)
        must = 1'b1;
    end

    if (value && !may && early)
      fail($sformatf("STATUS.%s reads 1 before its event can have crossed", name));
    else if (value && !may)
      fail($sformatf("STATUS.%s reads 1 with no event that could set it", name));
    if (!value && must)
      fail($sformatf("STATUS.%s reads 0 although its event has had time to arrive", name));
  endfunction

  // ==========================================================================
  // Input stall model
  // ==========================================================================

  // Stall cycles are kept as runs of consecutive clk cycles. The 77 ns
  // bound holds only for a quiet first cycle, one with no earlier stall
  // event that can still be crossing; any other may wait for a handshake.
  typedef struct {
    longint first_cycle;
    longint last_cycle;
    real    first_time;
    real    last_time;
    bit     quiet;
    bit     certain;
  } stall_run_t;

  stall_run_t stall_runs [$];
  real    last_stall_time   = -1.0e9;
  real    stall_zero_time   = -1.0e9;
  bit     ready_since_reset = 1'b0;
  longint stall_total       = 0;
  real    stall_latest_time = -1.0e9;

  function automatic real stall_time(input stall_run_t run, input longint index);
    return run.first_time + real'(index - run.first_cycle) * clk_period;
  endfunction

  function automatic real stall_bound(input stall_run_t run, input longint index);
    if (index == run.first_cycle && run.quiet)
      return stall_time(run, index) + STALL_NS;
    return stall_time(run, index) + clk_period + HANDSHAKE_NS + REQUEST_NS;
  endfunction

  // Stall cycle ending at the next rising edge
  function automatic void add_stall();
    stall_run_t run;
    real now;
    bit certain;
    int last;

    // A stall while fabric_rst_n_core is low raises no event. In test mode
    // hresetn reaches the core directly and may rise before the edge.
    now = $realtime + clk_period / 2.0;
    if (!hresetn && !scan_mode)
      return;
    if (scan_mode)
      certain = hresetn && now > fabric_release_time;
    else
      certain = hresetn && now > fabric_release_time + 6 * clk_period;

    stall_total++;
    event_total[EVENT_STALL]++;
    stall_latest_time = now;
    last = stall_runs.size() - 1;
    if (last >= 0 && stall_runs[last].last_cycle == cycle - 1 && stall_runs[last].certain == certain
        && now - stall_runs[last].last_time < 1.5 * clk_period) begin
      stall_runs[last].last_cycle = cycle;
      stall_runs[last].last_time  = now;
    end else begin
      run.first_cycle = cycle;
      run.last_cycle  = cycle;
      run.first_time  = now;
      run.last_time   = now;
      run.quiet       = now - last_stall_time >= 2.0 * HANDSHAKE_NS + clk_period;
      run.certain     = certain;
      stall_runs.push_back(run);
    end
    last_stall_time = now;
  endfunction

  // Stalls that have surely reached STATUS stay certain
  function automatic void drop_stalls_in_flight();
    real now;
    longint keep;
    stall_run_t tail;

    now = $realtime;
    for (int i = stall_runs.size() - 1; i >= 0; i--) begin
      if (!stall_runs[i].certain || stall_bound(stall_runs[i], stall_runs[i].last_cycle) <= now)
        continue;
      if (stall_bound(stall_runs[i], stall_runs[i].first_cycle) > now) begin
        stall_runs[i].certain = 1'b0;
        continue;
      end
      keep = stall_runs[i].first_cycle;
      while (keep < stall_runs[i].last_cycle && stall_bound(stall_runs[i], keep + 1) <= now)
        keep++;
      tail = stall_runs[i];
      tail.first_cycle = keep + 1;
      tail.first_time  = stall_time(stall_runs[i], keep + 1);
      tail.quiet       = 1'b0;
      tail.certain     = 1'b0;
      stall_runs[i].last_cycle = keep;
      stall_runs[i].last_time  = stall_time(stall_runs[i], keep);
      stall_runs.push_back(tail);
    end
    last_stall_time = -1.0e9;
  endfunction

  // Bit 10 may read 1 only through a stall whose event can arrive after the
  // last W1C and after the last read of 0. It must read 1 at the last hclk
  // edge before the bound of a certain stall after the W1C, since STATUS
  // changes only at hclk edges.
  function automatic void check_stall_bit(input bit value, input real sample_time);
    real settled;
    real reach;
    real after;
    real floor_time;
    longint index;
    bit must;
    bit may;
    bit early;

    settled    = sample_time - HCLK_PERIOD / 2.0;
    reach      = settled - clk_period - 2.0 * HCLK_PERIOD;
    after      = clear_time[EVENT_STALL] > fabric_assert_time ? clear_time[EVENT_STALL] : fabric_assert_time;
    floor_time = clear_time[EVENT_STALL] > stall_zero_time ? clear_time[EVENT_STALL] : stall_zero_time;

    // Runs that can no longer matter
    for (int i = stall_runs.size() - 1; i >= 0; i--)
      if (stall_runs[i].last_time <= fabric_assert_time
          || (stall_runs[i].last_time <= after
              && stall_bound(stall_runs[i], stall_runs[i].last_cycle) < floor_time - 1.0))
        stall_runs.delete(i);

    must  = 1'b0;
    may   = 1'b0;
    early = 1'b0;
    foreach (stall_runs[i]) begin
      if (stall_runs[i].first_time > settled)
        continue;

      // Latest stall cycle whose event can have crossed by this edge
      if (stall_runs[i].first_time < reach) begin
        index = stall_runs[i].first_cycle + longint'($floor((reach - stall_runs[i].first_time) / clk_period));
        if (index > stall_runs[i].last_cycle)
          index = stall_runs[i].last_cycle;
        if (stall_bound(stall_runs[i], index) >= floor_time - 1.0)
          may = 1'b1;
      end else if (stall_bound(stall_runs[i], stall_runs[i].first_cycle) >= floor_time - 1.0) begin
        early = 1'b1;
      end

      if (!stall_runs[i].certain || stall_runs[i].last_time <= after)
        continue;
      if (stall_runs[i].first_time > after)
        index = stall_runs[i].first_cycle;
      else
        index = stall_runs[i].first_cycle + longint'($floor((after - stall_runs[i].first_time) / clk_period)) + 1;
      if (index <= stall_runs[i].last_cycle && stall_bound(stall_runs[i], index) < settled + HCLK_PERIOD)
        must = 1'b1;
    end

    if (value && !may && early)
      fail("STATUS.input_stall reads 1 before its stall cycle's event can have crossed");
    else if (value && !may)
      fail("STATUS.input_stall reads 1 with no stall cycle that could set it");
    if (!value && must)
      fail("STATUS.input_stall reads 0 although a stall cycle has had time to set it");
    if (!value)
      stall_zero_time = settled;
  endfunction

  bit     count_seen = 1'b0;
  real    count_seen_time = 0.0;
  int     count_seen_value = 0;

  function automatic void check_frame_count(input logic [31:0] value, input real sample_time);
    int low;
    int high;
    int early;

    low   = 0;
    high  = 0;
    early = 0;
    foreach (events[i]) begin
      if (events[i].kind != EVENT_DONE || events[i].first_time <= fabric_assert_time || events[i].first_time > sample_time)
        continue;
      if (earliest_arrival(events[i].first_time) < sample_time - HCLK_PERIOD / 2.0)
        high++;
      else
        early++;
      if (events[i].certain && events[i].arrival <= sample_time)
        low++;
    end

    if (value[31:16] != 16'h0)
      fail($sformatf("FRAME_COUNT upper bits read %h", value));
    if (int'(value[15:0]) > high && int'(value[15:0]) <= high + early)
      fail($sformatf("FRAME_COUNT reads %0d before the completion of frame %0d can have crossed", value[15:0], high + 1));
    else if (int'(value[15:0]) < low || int'(value[15:0]) > high)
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
    bit           optional;
  } beat_t;

  frame_state_t frame_state  = FRAME_IDLE;
  int           frame_width  = 0;
  int           frame_height = 0;
  bit           frame_optional = 1'b0;
  bit           early_start_allowed = 1'b0;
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
      beat.addr        = 18'(beat_address(row_pair, c));
      beat.data        = encode_block(top, bottom);
      beat.last        = c == blocks - 1;
      beat.final_beat  = final_pair && c == blocks - 1;
      beat.ready_cycle = ready_cycle;
      beat.width       = frame_width;
      beat.optional    = frame_optional;
      expected.push_back(beat);
    end
  endfunction

  function automatic void start_frame();
    sof_accepted++;
    sof_accept_time = $realtime + clk_period / 2.0;
    frame_row    = 0;
    frame_column = 0;
    frame_optional = 1'b0;
    if (copy_invalid) begin
      frame_state = FRAME_DISCARD;
      frames_discarded++;
    end else if ($realtime < settle_time && !resend_disabled && early_start_allowed
                 && reg_enable && legal_width(reg_width) && legal_height(reg_height)) begin
      // The copy may still be invalid, and if valid it holds the latest
      // values, so the frame is either discarded or coded with them.
      frame_state    = FRAME_ENCODE;
      frame_width    = reg_width;
      frame_height   = reg_height;
      frame_optional = 1'b1;
    end else if ($realtime < settle_time && !resend_disabled) begin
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
  bit          offer_when_ready = 1'b0;
  int          probe_cycles  = 0;
  real         probe_time    = -1.0e9;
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
    bit offer_now;
    bit probe_now;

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

    // A polite source offers only while pix_ready is 1, so it never stalls.
    // A probe offers a junk pair only while pix_ready is 0, so it is never
    // taken and each probe cycle is a stall cycle once the core is running.
    offer_now = pixel_offer && !(offer_when_ready && pix_ready !== 1'b1);
    probe_now = !offer_now && probe_cycles > 0 && pix_ready === 1'b0;
    if (probe_now) begin
      probe_cycles--;
      probe_time = $realtime + clk_period / 2.0;
    end

    // Junk on idle cycles, so an ignored pix_sof or pix_data shows up.
    pix_valid = offer_now || probe_now;
    if (offer_now) begin
      pix_sof  = pixel_current.sof;
      pix_data = pixel_current.data;
    end else begin
      pix_sof  = random_range(STREAM_PIXEL, 0, 7) == 0;
      pix_data = {random_next(STREAM_PIXEL), random_next(STREAM_PIXEL)};
    end

    // Stall cycles from the ports
    if (pix_valid && pix_ready === 1'b0 && rst_n && ready_since_reset)
      add_stall();
    if (!rst_n)
      ready_since_reset = 1'b0;
    else if (pix_ready === 1'b1)
      ready_since_reset = 1'b1;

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

    if (offer_now && pix_ready === 1'b1) begin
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

  // Pairs that each carry pix_sof, offered whether or not the configuration
  // has settled
  function automatic void queue_sof_pairs(input int count, input int unsigned image);
    for (int i = 0; i < count; i++) begin
      queue_pair(1'b1, image, 2 * (i % 32), i / 32);
      pixel_queue[pixel_queue.size() - 1].no_gate = 1'b1;
    end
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

      sum = group_total(top, bottom, 12, widest);
      if (sum == total && widest <= 7)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Detail in one channel alone: grey for Y, R against B for Co, G against R
  // and B for Cg. A colour swing stays within the mean, so nothing clips and
  // the other two channels stay flat.
  function automatic bit channel_block(input int channel, input int total,
                                       output logic [191:0] top, output logic [191:0] bottom);
    int amplitudes [4] = '{6, 16, 48, 128};
    int mean;
    int amplitude;
    int swing;
    int sum;
    int widest;
    int unsigned h;
    logic [23:0] pixel;

    for (int attempt = 0; attempt < 65536; attempt++) begin
      h         = mix(32'(channel + 3000), 32'(total), 32'(attempt));
      mean      = 8 + int'(h % 56);
      amplitude = amplitudes[(h >> 8) % 4];
      if (channel != 0 && amplitude > mean)
        amplitude = mean;

      for (int row = 0; row < 2; row++)
        for (int x = 0; x < 8; x++) begin
          swing = int'(mix(h, x, row + 20) % (2 * amplitude + 1)) - amplitude;
          case (channel)
            0:       pixel = {3{clamp(mean + swing)}};
            1:       pixel = {8'(mean + swing), 8'(mean), 8'(mean - swing)};
            default: pixel = {8'(mean - swing), 8'(mean + swing), 8'(mean - swing)};
          endcase
          if (row == 0)
            top[24 * x +: 24] = pixel;
          else
            bottom[24 * x +: 24] = pixel;
        end

      sum = group_total(top, bottom, 12, widest);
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
`ifdef FBC_QHD
  int           tall_illegal [3] = '{2562, 2564, 4094};
`else
  int           tall_illegal [3] = '{2522, 2524, 4094};
`endif
  logic [17:0]  last_beat_addr   = '0;
  logic         last_beat_last   = 1'b0;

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

    // The first beat of an optional frame decides it. A beat that differs
    // means the frame was discarded, and one that matches makes the rest of
    // its beats due.
    if (expected.size() != 0 && expected[0].optional) begin
      if (fm_addr === expected[0].addr && fm_last === expected[0].last && fm_data === expected[0].data) begin
        for (int i = 0; i < expected.size() && expected[i].optional; i++)
          expected[i].optional = 1'b0;
        frames_encoded++;
      end else begin
        while (expected.size() != 0 && expected[0].optional)
          void'(expected.pop_front());
        frames_discarded++;
      end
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
    last_beat_addr = fm_addr;
    last_beat_last = fm_last;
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
    bit          write;
    real         sample_time;
  } bus_result_t;

  bus_transfer_t bus_list [$];
  bus_result_t   bus_results [$];
  bit            bus_aborted = 1'b0;

  // W1C on sight of a STATUS bit
  logic [31:0]   clear_mask  = 32'h0;
  int            clear_count = 0;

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
        if (data[10])
          clear_time[EVENT_STALL] = done_time;
      end
      default: ;
    endcase
    if (addr == ADDR_CTRL || addr == ADDR_ROW_WIDTH || addr == ADDR_FRAME_HEIGHT)
      resend_disabled = 1'b0;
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
      if ((data & ~32'h0000_0701) != 32'h0)
        fail($sformatf("STATUS unused bits read %h", data));
      check_status_bit(EVENT_SIZE, data[8], now, "size_error");
      check_status_bit(EVENT_FRAME, data[9], now, "frame_error");
      check_stall_bit(data[10], now);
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
    bus_transfer_t clear_item;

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
      result.write       = bus_list[i].write;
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

      // The read data is already on ahb_hrdata here, so the W1C takes the
      // next address phase ahead of the listed transfers.
      if (clear_count > 0 && address_index < 0 && data_index >= 0 && !bus_list[data_index].write
          && bus_list[data_index].addr == ADDR_STATUS && bus_list[data_index].size == 3'b010
          && (ahb_hrdata & clear_mask) != 32'h0) begin
        clear_item = bus_list[data_index];
        clear_item.write = 1'b1;
        clear_item.trans = 2'b10;
        clear_item.wdata = clear_mask;
        result.rdata       = 32'h0;
        result.error       = 1'b0;
        result.taken       = 1'b0;
        result.write       = 1'b1;
        result.sample_time = 0.0;
        bus_list.insert(next_index, clear_item);
        bus_results.insert(next_index, result);
        transfers++;
        clear_count--;
      end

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
    reg_width   = RESET_WIDTH;
    reg_height  = RESET_HEIGHT;
    settle_time = NEVER;
    clear_time[EVENT_SIZE]  = -1.0e9;
    clear_time[EVENT_FRAME] = -1.0e9;
    clear_time[EVENT_STALL] = -1.0e9;
    stall_zero_time = $realtime;
    drop_events_in_flight();
  endfunction

  // A frame that starts while the first transfer after a core reset crosses
  // finds the copy invalid or takes the values sent. With enable 0 in them
  // it is discarded either way.
  function automatic void on_release();
    if (rst_n && hresetn && settle_time >= NEVER) begin
      resend_disabled = copy_invalid && !reg_enable;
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
    logic [48:0] pixels [WORKLOAD_PAIRS];
    logic [146:0] beats [WORKLOAD_BEATS];
    bit loaded;
    real block_cycles;
    pixel_item_t item;
    logic [31:0] status;

    for (int i = 0; i < WORKLOAD_PAIRS; i++)
      pixels[i] = {1'b1, 48'h0};
    for (int i = 0; i < WORKLOAD_BEATS; i++)
      beats[i] = '1;
    $readmemh({CASES_DIR, "workload_pixels.hex"}, pixels);
    $readmemh({CASES_DIR, "workload_beats.hex"}, beats);
    loaded = 1'b1;
    for (int i = 0; i < WORKLOAD_PAIRS; i++)
      if (pixels[i][48] !== 1'b0)
        loaded = 1'b0;
    for (int i = 0; i < WORKLOAD_BEATS; i++)
      if (beats[i][145:128] !== 18'(i))
        loaded = 1'b0;
    if (!loaded) begin
      fail({CASES_DIR, "workload_pixels.hex or workload_beats.hex is missing or short"});
      return;
    end
    for (int i = 0; i < WORKLOAD_BEATS; i++)
      file_beats.push_back(beats[i]);

    configure(1'b1, MAX_WIDTH, WORKLOAD_ROWS);
    wait_config();
    last_beat_cycles.delete();
    expect_full_rate = 1'b1;
    for (int i = 0; i < WORKLOAD_PAIRS; i++) begin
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
    if (last_beat_cycles.size() != WORKLOAD_ROWS / 2) begin
      fail($sformatf("%0d row pairs ended with fm_last, expected %0d", last_beat_cycles.size(), WORKLOAD_ROWS / 2));
    end else begin
      block_cycles = real'(last_beat_cycles[WORKLOAD_ROWS / 2 - 1] - last_beat_cycles[0])
                     / (real'(WORKLOAD_ROWS / 2 - 1) * real'(WORDS_PER_RP));
      $display("FIGURE block_cycles %0.3f", block_cycles);
      if (block_cycles > 8.0)
        fail($sformatf("block_cycles %0.3f is above 8.0", block_cycles));
    end
    if (file_beats.size() != 0)
      fail($sformatf("%0d beats of %sworkload_beats.hex never arrived", file_beats.size(), CASES_DIR));
    check_settled_status();

    // fm_ready was held at 1 throughout
    read_register(ADDR_STATUS, status);
    if (status[10] || stall_total != 0)
      fail($sformatf("STATUS.input_stall reads %b after %0d stall cycles with fm_ready held at 1",
                     status[10], stall_total));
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
    // Full width, stops in the middle of bursts
    configure(1'b1, MAX_WIDTH, 8);
    add_sink_stop(60, 1200);
    add_sink_stop(WORDS_PER_RP + 70, 50);
    add_sink_stop(2 * WORDS_PER_RP + 10, 1200);
    add_sink_stop(3 * WORDS_PER_RP + 100, 50);
    queue_frame(MAX_WIDTH, 8, 11);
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

    // Back-to-back frames at full width, 720, 8 and full width, enables 1, 0, 1, 1
    configure(1'b1, MAX_WIDTH, 4);
    wait_config();
    start_sof   = sof_accepted;
    start_pairs = accepted_pairs;
    queue_frame(MAX_WIDTH, 4, 31);
    queue_frame(720, 4, 32);
    queue_frame(8, 256, 33);
    queue_frame(MAX_WIDTH, 4, 34);
    fork
      begin
        wait_for_sof(start_sof + 1);
        bus_add(1'b1, ADDR_ROW_WIDTH, 32'd720);
        bus_add(1'b1, ADDR_CTRL, 32'd0);
        bus_run();
        wait_for_sof(start_sof + 2);
        configure(1'b1, 8, 256);
        wait_for_sof(start_sof + 3);
        configure(1'b1, MAX_WIDTH, 4);
      end
      begin
        wait_for_pairs(start_pairs + 2 * MAX_WIDTH - 200);
        sink_stop_cycles = 3000;
        wait_for_pairs(start_pairs + 2 * MAX_WIDTH + 2 * 720 - 200);
        sink_stop_cycles = 3000;
        wait_for_pairs(start_pairs + 2 * MAX_WIDTH + 2 * 720 + 4 * 256 - 6);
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

  // From 1,368 pixels on, a row reaches row-SRAM word 512 and address bit 9.
  task automatic run_widths();
`ifdef FBC_QHD
    int legal [] = '{8, 16, 24, 32, 40, 48, 56, 64, 72, 88, 104, 136, 200, 264, 328, 400,
                     512, 648, 720, 776, 1000, 1072, 1080, 1088, 1360, 1368, 1432, 1440};
    int bad_widths [] = '{0, 4, 12, 1444, 1448, 2047};
    int bad_heights [] = '{0, 3, 2561, 2562, 4095};
`else
    int legal [] = '{8, 16, 24, 32, 40, 48, 56, 64, 72, 88, 104, 136, 200, 264, 328, 400,
                     512, 648, 720, 776, 1000, 1064, 1072, 1080};
    int bad_widths [] = '{0, 4, 12, 1084, 1088, 2047};
    int bad_heights [] = '{0, 3, 2399, 2402, 4095};
`endif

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

    // Core reset alone with ENABLE held at 1, and a frame one block wider
    // than the product's limit straight after it
    clear_errors();
    configure(1'b1, MAX_WIDTH + 8, 2);
    wait_config();
    pulse_core_reset();
    queue_frame(MAX_WIDTH + 8, 2, 126);
    wait_pixels_sent();
    wait_config();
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

    // pix_sof on every pair from the first cycle after rst_n until the reset
    // values have crossed, with hresetn held 1 us longer. Every frame is
    // dropped without error.
    align_core();
    assert_core_reset();
    assert_fabric_reset();
    #(RESET_NS);
    release_core_reset();
    queue_sof_pairs(200, 122);
    #(1000.0);
    release_fabric_reset();
    read_all_registers();
    wait_drained();
    check_settled_status();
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
    queue_frame(RESET_WIDTH, 2, 130);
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
    queue_frame(RESET_WIDTH, 2, 131);
    wait_drained();
    check_settled_status();

    // Both resets again, with pix_sof on every pair from the release until
    // the reset values have crossed
    configure(1'b1, 8, 2);
    wait_config();
    fork
      pulse_both_resets();
      begin
        wait (rst_n == 1'b0);
        queue_sof_pairs(64, 137);
      end
    join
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

    // Sizes with bits above their fields: the fields keep 8 and 2, a legal
    // frame
    bus_add(1'b1, ADDR_ROW_WIDTH, 32'h808);
    bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'h1002);
    bus_add(1'b1, ADDR_CTRL, 32'h1);
    bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
    bus_add(1'b0, ADDR_FRAME_HEIGHT, 32'h0);
    bus_run();
    wait_config();
    queue_frame(8, 2, 131);
    wait_drained();
    check_settled_status();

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
    configure(1'b1, MAX_WIDTH, 6);
    wait_config();
    expect_full_rate = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      wait_drained();
      wait_cycles(40);
      while ((cycle - core_release_cycle) % 8 != phase)
        @(negedge clk);
      queue_frame(MAX_WIDTH, 6, 180 + phase);
    end
    wait_drained();
    expect_full_rate = 1'b0;
    check_settled_status();

    held_phases();
    check_settled_status();
  endtask

  // The stopped sink holds the slot pipeline while the third row pair is in
  // the evaluators, and the frame starts at each phase of the 8-cycle hold
  // slot. Each frame repeats one level-12 boundary block with its detail in
  // one channel, so a stage that moves during the hold changes the level.
  task automatic held_phases();
    logic [191:0] top [6];
    logic [191:0] bottom [6];
    logic [191:0] row;
    pixel_item_t item;

    for (int k = 0; k < 6; k++)
      if (!channel_block(k / 2, 22 + k % 2, top[k], bottom[k]))
        fail($sformatf("no block found for channel %0d and total %0d", k / 2, 22 + k % 2));

    configure(1'b1, 32, 6);
    wait_config();
    item.no_gate    = 1'b0;
    item.from_image = 1'b0;
    item.gap        = 0;
    item.image      = 0;
    item.x          = 0;
    item.y          = 0;
    for (int phase = 0; phase < 8; phase++)
      for (int k = 0; k < 6; k++) begin
        wait_drained();
        while ((cycle - core_release_cycle) % 8 != phase)
          @(negedge clk);
        sink_stop_cycles = 300;
        for (int y = 0; y < 6; y++)
          for (int x = 0; x < 32; x += 2) begin
            row = (y % 2 == 0) ? top[k] : bottom[k];
            item.sof  = y == 0 && x == 0;
            item.data = row[24 * (x % 8) +: 48];
            pixel_queue.push_back(item);
          end
      end
    wait_drained();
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
    int positions_full [] = '{2, MAX_WIDTH / 2, MAX_WIDTH - 1};

    pixel_rate = 69;
    frame_and_check(MAX_WIDTH, 8, 190);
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
    gapped_frame(MAX_WIDTH, positions_full, 195);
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

    // pix_sof in place of the last pair of the top row and of the row pair
    queue_pairs(128 + 31, 1'b1, 223);
    queue_frame(64, 8, 224);
    wait_drained();
    check_settled_status();
    clear_errors();
    queue_pairs(128 + 63, 1'b1, 225);
    queue_frame(64, 8, 226);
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
`ifdef FBC_QHD
    frame_and_check(8, MAX_HEIGHT, 222);
`else
    frame_and_check(8, 2400, 222);
`endif
    check_settled_status();
  endtask

  // Heights from 2,402 to 2,520 rows, legal from release 2.1 on, or from
  // 2,522 to 2,560 in thebe_fbc_qhd. The tallest frame ends at the last word
  // of frame memory (row pair 1,259, column 134, or row pair 1,279, column
  // 179), and the last 8-pixel frame at column 0 of its last row pair.
  task automatic run_tall();
`ifdef FBC_QHD
    int narrow_heights [3] = '{2522, 2558, 2560};
`else
    int narrow_heights [3] = '{2402, 2518, 2400};
`endif
    int unsigned frames_before;
    int limit;
    int last_word;
    logic [31:0] status;

    frames_before = event_total[EVENT_DONE];
    limit = MAX_WIDTH * MAX_HEIGHT / 2 + 40000;
    configure(1'b1, MAX_WIDTH, MAX_HEIGHT);
    queue_frame(MAX_WIDTH, MAX_HEIGHT, 240);
    wait_pixels_sent(limit);
    read_register(ADDR_STATUS, status);
    if (status[8])
      fail($sformatf("the %0d x %0d frame was discarded with the size error", MAX_WIDTH, MAX_HEIGHT));
    wait_drained(limit);
    check_settled_status();
    if (last_beat_addr !== 18'(FRAME_WORDS - 1) || last_beat_last !== 1'b1)
      fail($sformatf("last beat of the %0d x %0d frame at fm_addr %0d with fm_last %b, expected %0d with 1",
                     MAX_WIDTH, MAX_HEIGHT, last_beat_addr, last_beat_last, FRAME_WORDS - 1));
    if (event_total[EVENT_DONE] != frames_before + 1)
      fail($sformatf("the %0d x %0d frame was not counted once in FRAME_COUNT", MAX_WIDTH, MAX_HEIGHT));

    foreach (narrow_heights[i])
      frame_and_check(8, narrow_heights[i], 241 + i);
    check_settled_status();
    last_word = beat_address(narrow_heights[2] / 2 - 1, 0);
    if (last_beat_addr !== 18'(last_word) || last_beat_last !== 1'b1)
      fail($sformatf("last beat of the 8 x %0d frame at fm_addr %0d with fm_last %b, expected %0d with 1",
                     narrow_heights[2], last_beat_addr, last_beat_last, last_word));

    // Heights beyond the limit, each discarded with the size error
    foreach (tall_illegal[i]) begin
      configure(1'b1, 8, tall_illegal[i]);
      queue_frame(8, 4, 244 + i);
      wait_drained();
      check_settled_status();
      clear_errors();
    end
    frame_and_check(8, 2, 250);
    check_settled_status();
  endtask

  // One event at a time against reads of STATUS or FRAME_COUNT in every
  // hclk cycle. Trials start a multiple of 24 clk cycles (10 hclk cycles)
  // after the base plus the offset, so the 12 offsets give the 12 phases of
  // clk against hclk, 1.67 ns apart. The first read that shows the event
  // must follow its earliest arrival, and must come within the pixel
  // input's lead and the 68 ns from the core's request.
  task automatic latency_trial(input int kind, input longint base, input int offset, inout real best, inout real worst);
    logic [11:0] addr;
    string name;
    real start;
    real cause;
    real seen;
    real latency;
    int previous;

    #(2.0 * HANDSHAKE_NS);
    if (kind == EVENT_DONE) begin
      sink_stop_cycles = 1000000;
      queue_frame(8, 2, 300 + offset);
      wait (beat_waiting);
    end else begin
      clear_errors();
    end

    do
      @(negedge clk);
    while ((cycle - base) % 24 != offset);
    addr = kind == EVENT_DONE ? ADDR_FRAME_COUNT : ADDR_STATUS;
    for (int i = 0; i < 12; i++)
      bus_add(1'b0, addr, 32'h0);
    start    = $realtime;
    previous = event_total[kind];
    fork
      bus_run();
      begin
        repeat (2) @(posedge clk);
        case (kind)
          EVENT_SIZE:  queue_pairs(1, 1'b1, 310 + offset);
          EVENT_FRAME: queue_pairs(1, 1'b0, 330 + offset);
          default:     sink_stop_cycles = 0;
        endcase
      end
    join

    case (kind)
      EVENT_SIZE:  name = "size error";
      EVENT_FRAME: name = "frame error";
      default:     name = "frame completion";
    endcase
    name = $sformatf("%s at phase %0d", name, offset);
    cause = NEVER;
    foreach (events[i])
      if (events[i].kind == kind && events[i].first_time > start)
        cause = events[i].first_time;
    if (event_total[kind] != previous + 1 || cause >= NEVER) begin
      fail($sformatf("stimulus: %s: %0d events, expected 1", name, event_total[kind] - previous));
      return;
    end

    seen = NEVER;
    foreach (bus_results[i])
      if (seen >= NEVER && (kind == EVENT_DONE ? bus_results[i].rdata[15:0] != bus_results[0].rdata[15:0]
                                                : bus_results[i].rdata[8 + kind] === 1'b1))
        seen = bus_results[i].sample_time - HCLK_PERIOD / 2.0;
    latency = seen - cause;
    if (bus_results[0].sample_time - HCLK_PERIOD / 2.0 >= earliest_arrival(cause))
      fail($sformatf("stimulus: %s: the reads start after the earliest arrival", name));
    else if (seen >= NEVER)
      fail($sformatf("%s: not seen within %0.1f ns", name, bus_results[11].sample_time - HCLK_PERIOD / 2.0 - cause));
    else if (seen <= earliest_arrival(cause))
      fail($sformatf("%s: read %0.1f ns after its cause, before its earliest arrival at %0.1f ns",
                     name, latency, earliest_arrival(cause) - cause));
    else if (latency > EVENT_LEAD_CYCLES * clk_period + REQUEST_NS)
      fail($sformatf("%s: read %0.1f ns after its cause, above %0.1f ns",
                     name, latency, EVENT_LEAD_CYCLES * clk_period + REQUEST_NS));
    if (seen < NEVER && latency < best)
      best = latency;
    if (seen < NEVER && latency > worst)
      worst = latency;
  endtask

  task automatic run_event_latency();
    string names [3] = '{"size error", "frame error", "frame completion"};
    longint base;
    real best;
    real worst;

    for (int kind = 0; kind < 3; kind++) begin
      if (kind == EVENT_DONE) begin
        configure(1'b1, 8, 2);
        wait_config();
      end else begin
        configure_for_event(kind);
      end
      base  = cycle;
      best  = NEVER;
      worst = 0.0;
      for (int offset = 0; offset < SWEEP_PHASES; offset++)
        latency_trial(kind, base, offset, best, worst);
      $display("event latency: %s read %0.1f to %0.1f ns after its cause", names[kind], best, worst);
      wait_drained();
      check_settled_status();
    end
    clear_errors();
    check_settled_status();
  endtask

  // ==========================================================================
  // Input stall runs
  // ==========================================================================

  // First stall cycle after start
  function automatic real first_stall_after(input real start);
    real first;
    real candidate;
    longint index;

    first = NEVER;
    foreach (stall_runs[i]) begin
      if (stall_runs[i].last_time <= start)
        continue;
      if (stall_runs[i].first_time > start)
        candidate = stall_runs[i].first_time;
      else begin
        index = stall_runs[i].first_cycle + longint'($floor((start - stall_runs[i].first_time) / clk_period)) + 1;
        candidate = stall_time(stall_runs[i], index);
      end
      if (candidate < first)
        first = candidate;
    end
    return first;
  endfunction

  // Stall cycle to the first read showing bit 10
  function automatic real stall_seen_after(input real stall_end, input string name);
    real settled;
    real seen;
    bit late_read;

    seen = NEVER;
    late_read = 1'b0;
    foreach (bus_results[i]) begin
      if (!bus_results[i].taken || bus_results[i].write)
        continue;
      settled = bus_results[i].sample_time - HCLK_PERIOD / 2.0;
      if (settled < stall_end)
        continue;
      if (bus_results[i].rdata[10] && seen >= NEVER)
        seen = settled;
      if (settled > stall_end + STALL_NS - HCLK_PERIOD) begin
        late_read = 1'b1;
        if (!bus_results[i].rdata[10])
          fail($sformatf("%s: STATUS.input_stall reads 0 %0.1f ns after the end of the stall cycle",
                         name, settled - stall_end));
      end
    end
    if (!late_read)
      fail($sformatf("stimulus: %s: no STATUS read %0.0f ns after the stall cycle", name, STALL_NS));
    return seen - stall_end;
  endfunction

  // No stall handshake left in flight
  task automatic wait_stall_quiet();
    real remaining;
    remaining = stall_latest_time + 2.0 * HANDSHAKE_NS + 2.0 * clk_period - $realtime;
    if (remaining > 0.0)
      #(remaining);
  endtask

  task automatic clear_stall();
    logic [31:0] data;
    wait_stall_quiet();
    write_register(ADDR_STATUS, 32'h400);
    read_register(ADDR_STATUS, data);
    if (data[10])
      fail("STATUS.input_stall still reads 1 after a W1C with no stall since");
  endtask

  task automatic add_status_reads(input int count);
    for (int i = 0; i < count; i++)
      bus_add(1'b0, ADDR_STATUS, 32'h0);
  endtask

  task automatic expect_stall_bit(input bit value, input string step);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[10] !== value)
      fail($sformatf("%s: STATUS.input_stall reads %b, expected %b", step, data[10], value));
  endtask

  // Input backed up by a polite source
  task automatic back_up_input(input int unsigned image);
    int low;
    int waited;

    configure(1'b1, 64, 16);
    wait_config();
    sink_stop_cycles = 1000000;
    offer_when_ready = 1'b1;
    queue_frame(64, 16, image);
    low    = 0;
    waited = 0;
    while (low < 40) begin
      @(negedge clk);
      low = (pix_ready === 1'b0 && pixel_offer) ? low + 1 : 0;
      waited++;
      if (waited > 20000) begin
        fail("stimulus: the input never backed up");
        $finish;
      end
    end
  endtask

  task automatic release_input();
    probe_cycles     = 0;
    sink_stop_cycles = 0;
    wait_drained();
    offer_when_ready = 1'b0;
  endtask

  task automatic run_stall();
    logic [31:0] data;
    real start;
    real latency;
    real best;
    real worst;
    longint stalls_before;

    // Back-pressure without pix_valid
    back_up_input(240);
    #(1000.0);
    add_status_reads(8);
    bus_run();
    expect_stall_bit(1'b0, "back-pressure with pix_valid 0");
    if (stall_total != 0)
      fail("stimulus: a stall cycle before any pair was refused");

    // Full rate into back-pressure
    start = $realtime;
    add_status_reads(30);
    fork
      bus_run();
      begin
        repeat (4) @(posedge clk);
        offer_when_ready = 1'b0;
      end
    join
    latency = stall_seen_after(first_stall_after(start), "full rate");
    $display("stall at full rate: bit 10 read %0.1f ns after the stall cycle", latency);

    // Sticky after the drain
    sink_stop_cycles = 0;
    wait_drained();
    check_settled_status();
    expect_stall_bit(1'b1, "after the drain");
    clear_stall();

    // Single stall cycles, 24 clock phases
    back_up_input(241);
    best  = NEVER;
    worst = 0.0;
    for (int phase = 0; phase < 24; phase++) begin
      wait_stall_quiet();
      add_status_reads(20);
      fork
        bus_run();
        begin
          repeat (2 + phase) @(posedge clk);
          probe_cycles = 1;
        end
      join
      latency = stall_seen_after(probe_time, $sformatf("stall cycle at phase %0d", phase));
      if (latency < best)
        best = latency;
      if (latency > worst)
        worst = latency;
      clear_stall();
    end
    $display("single stall cycles: bit 10 read %0.1f to %0.1f ns after the stall cycle", best, worst);

    // Short runs with a W1C on sight, which the pending flag must undo once
    for (int delay = 2; delay < 8; delay++) begin
      merge_trial(2, 1, 0, delay);
      merge_trial(3, 1, 0, delay);
    end
    release_input();

    // Sink stops and a random sink
    stalls_before = stall_total;
    configure(1'b1, MAX_WIDTH, 12);
    add_sink_stop(60, 5000);
    add_sink_stop(2 * WORDS_PER_RP + 10, 3000);
    queue_frame(MAX_WIDTH, 12, 242);
    wait_drained();
    check_settled_status();
    if (stall_total == stalls_before)
      fail("stimulus: the sink stops caused no stall cycle");
    expect_stall_bit(1'b1, $sformatf("width %0d with sink stops", MAX_WIDTH));
    clear_stall();

    configure(1'b1, 64, 16);
    sink_percent = 35;
    queue_frame(64, 16, 243);
    wait_drained();
    sink_percent = 100;
    check_settled_status();
  endtask

  // Reads showing bit 10
  function automatic int stall_reads_set();
    int count;
    count = 0;
    foreach (bus_results[i])
      if (bus_results[i].taken && !bus_results[i].write && bus_results[i].rdata[10])
        count++;
    return count;
  endfunction

  task automatic run_stall_quiet();
    longint start_pairs;
    bit held;

    // pix_valid held through a core reset
    for (int k = 0; k < 8; k++) begin
      queue_pairs(300, 1'b0, 250 + k);
      wait_cycles(20);
      add_status_reads(30);
      held = 1'b1;
      fork
        pulse_core_reset(RESET_NS + k * clk_period / 8.0);
        bus_run();
        begin
          wait (rst_n == 1'b0);
          while (!(rst_n && pix_ready === 1'b1)) begin
            @(posedge clk);
            if (pix_valid !== 1'b1)
              held = 1'b0;
          end
        end
      join
      if (!held)
        fail("stimulus: pix_valid fell during the core reset");
      if (stall_reads_set() != 0)
        fail($sformatf("STATUS.input_stall set by a core reset with pix_valid held (release phase %0d)", k));
      wait_pixels_sent();
    end

    // Core reset in mid frame
    configure(1'b1, 64, 8);
    wait_config();
    start_pairs = accepted_pairs;
    queue_frame(64, 8, 260);
    wait_for_pairs(start_pairs + 100);
    add_status_reads(30);
    fork
      pulse_core_reset();
      bus_run();
    join
    if (stall_reads_set() != 0)
      fail("STATUS.input_stall set by a core reset in mid frame");
    wait_pixels_sent();
    wait_config();
    frame_and_check(64, 4, 261);

    // Fabric reset and both resets
    queue_pairs(300, 1'b0, 262);
    wait_cycles(20);
    pulse_fabric_reset();
    add_status_reads(20);
    bus_run();
    pulse_both_resets();
    add_status_reads(20);
    bus_run();
    wait_pixels_sent();

    // Gaps with the sink ready
    frame_and_check(MAX_WIDTH, 4, 263);
    pixel_rate = 60;
    frame_and_check(136, 8, 264);
    pixel_rate = 100;

    check_settled_status();
    expect_stall_bit(1'b0, "no back-pressure");
    if (stall_total != 0)
      fail($sformatf("%0d stall cycles seen with fm_ready held at 1", stall_total));
  endtask

  task automatic expect_status_errors(input logic [2:0] bits, input string step);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[10:8] !== bits)
      fail($sformatf("%s: STATUS bits 10:8 read %b, expected %b", step, data[10:8], bits));
  endtask

  task automatic set_status_errors(input int unsigned image);
    configure_for_event(EVENT_FRAME);
    cause_event(EVENT_FRAME);
    configure(1'b1, 12, 2);
    wait_config();
    cause_event(EVENT_SIZE);
    back_up_input(image);
    probe_cycles = 2;
    wait (probe_cycles == 0);
    check_settled_status();
  endtask

  task automatic run_stall_clear();
    // W1C bit by bit
    set_status_errors(245);
    expect_status_errors(3'b111, "all three set");
    write_register(ADDR_STATUS, 32'h0);
    expect_status_errors(3'b111, "write of 0");
    write_register(ADDR_STATUS, 32'hFFFF_F8FF);
    expect_status_errors(3'b111, "write of 1 to every other bit");
    write_register(ADDR_STATUS, 32'h100);
    expect_status_errors(3'b110, "W1C of bit 8");
    write_register(ADDR_STATUS, 32'h200);
    expect_status_errors(3'b100, "W1C of bit 9");
    write_register(ADDR_STATUS, 32'h400);
    expect_status_errors(3'b000, "W1C of bit 10");
    release_input();

    set_status_errors(246);
    write_register(ADDR_STATUS, 32'h400);
    expect_status_errors(3'b011, "W1C of bit 10 with bits 8 and 9 set");
    write_register(ADDR_STATUS, 32'h300);
    expect_status_errors(3'b000, "W1C of bits 8 and 9");

    // Reads straight after W1C
    probe_cycles = 1;
    wait (probe_cycles == 0);
    wait_stall_quiet();
    bus_add(1'b1, ADDR_STATUS, 32'h300);
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    bus_add(1'b1, ADDR_STATUS, 32'h400);
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    bus_run();
    if (bus_results[1].rdata[10] !== 1'b1 || bus_results[3].rdata[10] !== 1'b0)
      fail($sformatf("STATUS.input_stall read %b after a W1C of bits 8 and 9 and %b after a W1C of bit 10, expected 1 and 0",
                     bus_results[1].rdata[10], bus_results[3].rdata[10]));
    release_input();
    check_settled_status();
  endtask

  // Race trial outcomes
  typedef enum int {RACE_BEFORE, RACE_MEET, RACE_AFTER, RACE_EITHER} race_case_t;

  // Each trial starts a multiple of 24 clk cycles (10 hclk cycles) after
  // the base plus an offset of 0 to 11 cycles, which moves the clk edges
  // against the bus cycles in steps of 1.67 ns. STATUS is read once per
  // hclk cycle with a W1C at RACE_SLOT, and one stall cycle ends within the
  // clk period that starts lead ns before the end of the W1C's data phase.
  // The latency bounds give the hclk edges at which its event can reach
  // STATUS, and the trial counts as a meet only when the end of the data
  // phase is the one edge left.
  task automatic race_trial(input longint base, input int offset, input real lead, input logic [31:0] mask,
                            output race_case_t verdict);
    logic [31:0] data;
    real phase_end [16];
    real stall_end;
    int first;
    int last;
    int seen;
    bit meet_value;
    string name;

    wait_stall_quiet();
    do
      @(negedge clk);
    while ((cycle - base) % 24 != offset);
    for (int i = 0; i < 16; i++)
      if (i == RACE_SLOT)
        bus_add(1'b1, ADDR_STATUS, mask);
      else
        bus_add(1'b0, ADDR_STATUS, 32'h0);

    // The bus engine drives each address phase at a falling hclk edge.
    fork
      bus_run();
      begin
        @(negedge hclk);
        for (int i = 0; i < 16; i++)
          phase_end[i] = $realtime + HCLK_PERIOD / 2.0 + i * HCLK_PERIOD;
        do
          @(posedge clk);
        while ($realtime + clk_period < phase_end[RACE_SLOT + 1] - lead);
        probe_cycles = 1;
      end
    join
    stall_end = probe_time;

    // Edges at which the event can reach STATUS
    first = -1;
    last  = -1;
    for (int i = 0; i < 16; i++)
      if (phase_end[i] > earliest_arrival(stall_end) && phase_end[i] <= stall_end + STALL_NS) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (last <= RACE_SLOT)
      verdict = RACE_BEFORE;
    else if (first == RACE_SLOT + 1 && last == RACE_SLOT + 1)
      verdict = RACE_MEET;
    else if (first >= RACE_SLOT + 1)
      verdict = RACE_AFTER;
    else
      verdict = RACE_EITHER;

    seen = -1;
    foreach (bus_results[i])
      if (!bus_results[i].write && bus_results[i].rdata[10] && seen < 0)
        seen = i;
    meet_value = bus_results[RACE_SLOT + 1].rdata[10];
    wait_stall_quiet();
    read_register(ADDR_STATUS, data);

    name = $sformatf("W1C %h, stall cycle %0.1f ns before the end of its data phase, arrival in read %0d",
                     mask, phase_end[RACE_SLOT + 1] - stall_end, seen);
    if (probe_time < phase_end[0])
      fail($sformatf("stimulus: %s: no stall cycle", name));
    else if (first < 0)
      fail($sformatf("stimulus: %s: no read edge within the latency bounds", name));
    if (verdict == RACE_MEET && (!meet_value || !data[10]))
      fail($sformatf("%s: the event reached STATUS in the W1C's data phase and was lost (read %b, later %b)",
                     name, meet_value, data[10]));
    if (verdict == RACE_AFTER && !data[10])
      fail($sformatf("%s: the event reached STATUS after the W1C's address phase and was lost", name));
    if (verdict == RACE_BEFORE && (meet_value || data[10]))
      fail($sformatf("%s: the W1C left bit 10 set by an event that reached STATUS before its data phase", name));
    if (data[10])
      write_register(ADDR_STATUS, 32'h400);
  endtask

  // The stall cycle ends 37 to 78 ns before the end of the W1C's data
  // phase, which sweeps the arrival over the cycles before, of and after
  // the data phase. At least one arrival must fall in the data phase.
  task automatic run_stall_race(input logic [31:0] mask);
    longint base;
    race_case_t verdict;
    int count [4];

    back_up_input(247);
    base  = cycle;
    count = '{0, 0, 0, 0};
    for (real lead = 45.0; lead < 80.0; lead += clk_period)
      for (int offset = 0; offset < SWEEP_PHASES; offset++) begin
        race_trial(base, offset, lead, mask, verdict);
        count[verdict]++;
      end
    $display("stall race, W1C %h: %0d arrivals before the data phase, %0d in it, %0d after, %0d on either side",
             mask, count[RACE_BEFORE], count[RACE_MEET], count[RACE_AFTER], count[RACE_EITHER]);
    if (count[RACE_MEET] == 0)
      fail($sformatf("stimulus: W1C %h: no stall event reached STATUS in the data phase of the W1C", mask));
    release_input();
    check_settled_status();
  endtask

  // Two runs of stall cycles, the second while the first event crosses, or
  // one run of several cycles whose later cycles set the pending flag.
  // The read that shows the first event is followed at once by a W1C. The
  // pending event is sent only after the first handshake, whose request
  // must fall and rise again through two hclk stages each, so it lands
  // after that W1C and must set the bit again, and nothing is left to set
  // it a third time.
  task automatic merge_trial(input int first_length, input int gap, input int second_length, input int delay);
    int clears [$];
    string name;

    if (second_length == 0)
      name = $sformatf("run of %0d stall cycles, delay %0d", first_length, delay);
    else
      name = $sformatf("runs of %0d and %0d stall cycles %0d cycles apart, delay %0d",
                       first_length, second_length, gap, delay);
    wait_stall_quiet();
    add_status_reads(50);
    clear_mask  = 32'h400;
    clear_count = 2;
    fork
      bus_run();
      begin
        repeat (delay) @(posedge clk);
        probe_cycles = first_length;
        repeat (first_length + gap) @(posedge clk);
        probe_cycles = second_length;
      end
    join
    clear_count = 0;

    foreach (bus_results[i])
      if (bus_results[i].write)
        clears.push_back(i);
    if (clears.size() == 0) begin
      fail($sformatf("%s: STATUS.input_stall never set", name));
    end else if (clears.size() == 1) begin
      fail($sformatf("%s: the merged stall did not set STATUS.input_stall again after its W1C", name));
    end else begin
      for (int i = clears[1] + 1; i < bus_results.size(); i++)
        if (bus_results[i].rdata[10])
          fail($sformatf("%s: STATUS.input_stall set a third time, read %0d", name, i));
    end
    wait_stall_quiet();
    expect_stall_bit(1'b0, name);
  endtask

  task automatic run_stall_merge();
    back_up_input(248);
    for (int delay = 2; delay < 14; delay++) begin
      merge_trial(1, 1, 3, delay);
      merge_trial(1, 2, 3, delay);
      merge_trial(1, 3, 3, delay);
      merge_trial(3, 1, 3, delay);
      for (int gap = 1; gap <= 30; gap++)
        merge_trial(1, gap, 1, delay);
    end
    release_input();
    check_settled_status();
  endtask

  // Core resets that kept bit 10
  int stall_kept = 0;

  // kind 0 rst_n alone, 1 hresetn alone, 2 both
  task automatic stall_reset_pulse(input int kind);
    case (kind)
      0: begin
        assert_core_reset();
        #(RESET_NS);
        release_core_reset();
      end
      1: begin
        assert_fabric_reset();
        #(RESET_NS - 1.0);
        release_fabric_reset();
      end
      default: begin
        assert_core_reset();
        assert_fabric_reset();
        #(RESET_NS - 1.0);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        rst_n   = 1'b1;
        fabric_release_time = $realtime;
        core_release_time   = $realtime;
        core_release_cycle  = cycle;
        on_release();
      end
    endcase
  endtask

  // One stall cycle, then a reset of the minimum length delay clk cycles
  // later. A pair is offered through the reset, and none of those cycles
  // may raise an event.
  task automatic stall_reset_trial(input int kind, input int delay, input int unsigned image);
    string name;
    real assert_time;
    real release_time;
    real settled;
    longint stalls_before;
    int last_before;
    int first_after;

    case (kind)
      0:       name = "rst_n";
      1:       name = "hresetn";
      default: name = "both resets";
    endcase
    name = $sformatf("%s %0d clk cycles after a stall cycle", name, delay);
    if (!(pix_ready === 1'b0 && pixel_offer && offer_when_ready && sink_stop_cycles > 0))
      back_up_input(image);
    wait_stall_quiet();
    add_status_reads(1);
    bus_add(1'b1, ADDR_STATUS, 32'h400);
    bus_run();

    stalls_before = stall_total;
    add_status_reads(40);
    fork
      bus_run();
      begin
        repeat (8) @(posedge clk);
        probe_cycles = 1;
        repeat (delay + 1) @(posedge clk);
        #(clk_period / 4.0);
        assert_time = $realtime;
        if (kind != 1) begin
          pixel_queue.delete();
          pixel_offer = 1'b0;
        end
        probe_cycles = 1000000;
        stall_reset_pulse(kind);
        release_time = $realtime;
        if (kind == 1)
          probe_cycles = 0;
      end
    join
    if (stall_total != stalls_before + 1)
      fail($sformatf("stimulus: %s: %0d stall cycles recorded, expected 1", name, stall_total - stalls_before));

    // First hclk cycle after the release
    if (kind == 0) begin
      last_before = -1;
      first_after = -1;
      foreach (bus_results[i]) begin
        settled = bus_results[i].sample_time - HCLK_PERIOD / 2.0;
        if (settled < assert_time)
          last_before = i;
        if (first_after < 0 && settled - HCLK_PERIOD >= release_time)
          first_after = i;
      end
      if (last_before < 0 || first_after < 0)
        fail($sformatf("stimulus: %s: no STATUS read before and after the reset", name));
      else if (bus_results[last_before].rdata[10] && !bus_results[first_after].rdata[10])
        fail($sformatf("%s: STATUS.input_stall read 1 before the core reset and 0 in the first hclk cycle after it", name));
      else if (bus_results[first_after].rdata[10])
        stall_kept++;
    end else begin
      add_status_reads(30);
      bus_run();
      if (bus_results[0].rdata[10] !== 1'b0)
        fail($sformatf("%s: STATUS.input_stall reads 1 in the first hclk cycle after hresetn", name));
      if (stall_reads_set() != 0)
        fail($sformatf("%s: STATUS.input_stall set after hresetn with no stall since", name));
    end

    if (kind != 1) begin
      wait (pix_ready === 1'b1);
      probe_cycles = 0;
    end
  endtask

  task automatic run_stall_resets();
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 32; delay++)
        stall_reset_trial(kind, delay, 270 + delay);
      if (kind == 0)
        $display("stall resets: bit 10 set after %0d of 32 core resets", stall_kept);
      release_input();
      check_settled_status();
    end
  endtask

  // ==========================================================================
  // Resets at the full row width
  // ==========================================================================

  // Resets of exactly RESET_NS while rows of MAX_WIDTH pixels are in the row
  // SRAMs. In thebe_fbc_qhd such rows use words 512 to 539, so every trial
  // lands while those words hold data, and the frames coded after it write
  // and read them again.

  // kind 0 rst_n alone, 1 hresetn alone, 2 both. The fabric reset rises 1 ns
  // after a rising edge of hclk, as an AHB reset controller releases it.
  task automatic exact_reset_pulse(input int kind, output real release_time);
    if (kind == 0) begin
      align_core();
      assert_core_reset();
      #(RESET_NS);
      release_core_reset();
    end else begin
      @(posedge hclk);
      #1;
      if (kind == 2)
        assert_core_reset();
      assert_fabric_reset();
      #(RESET_NS);
      hresetn = 1'b1;
      fabric_release_time = $realtime;
      if (kind == 2) begin
        rst_n = 1'b1;
        core_release_time  = $realtime;
        core_release_cycle = cycle;
      end
      on_release();
    end
    release_time = $realtime;
  endtask

  // Input backed up behind a stopped sink, with a polite source
  task automatic back_up_wide(input int height, input int unsigned image);
    int low;
    int waited;

    configure(1'b1, MAX_WIDTH, height);
    wait_config();
    sink_stop_cycles = 1000000;
    offer_when_ready = 1'b1;
    queue_frame(MAX_WIDTH, height, image);
    low    = 0;
    waited = 0;
    while (low < 40) begin
      @(negedge clk);
      low = (pix_ready === 1'b0 && pixel_offer) ? low + 1 : 0;
      waited++;
      if (waited > 40000) begin
        fail("stimulus: the full-width input never backed up");
        $finish;
      end
    end
  endtask

  // The sink holds the last beat of a frame, then takes it while
  // FRAME_COUNT is read in every hclk cycle. The count must step by one,
  // and the read that shows it must lie within the bounds of the event
  // latency run.
  task automatic release_last_beat(input string name);
    real cause;
    real seen;
    real start;
    real bound;
    int previous;
    int step;

    wait_pixels_sent();
    wait (expected.size() == 1 && beat_waiting);
    for (int i = 0; i < 12; i++)
      bus_add(1'b0, ADDR_FRAME_COUNT, 32'h0);
    start    = $realtime;
    previous = event_total[EVENT_DONE];
    fork
      bus_run();
      begin
        repeat (2) @(posedge clk);
        sink_stop_cycles = 0;
      end
    join

    cause = NEVER;
    foreach (events[i])
      if (events[i].kind == EVENT_DONE && events[i].first_time > start)
        cause = events[i].first_time;
    if (event_total[EVENT_DONE] != previous + 1 || cause >= NEVER) begin
      fail($sformatf("stimulus: %s: %0d frame completions, expected 1", name, event_total[EVENT_DONE] - previous));
      return;
    end
    if (bus_results[0].sample_time - HCLK_PERIOD / 2.0 >= earliest_arrival(cause))
      fail($sformatf("stimulus: %s: the FRAME_COUNT reads start after the earliest arrival", name));

    seen = NEVER;
    foreach (bus_results[i])
      if (seen >= NEVER && bus_results[i].rdata[15:0] != bus_results[0].rdata[15:0])
        seen = bus_results[i].sample_time - HCLK_PERIOD / 2.0;
    step  = int'(bus_results[11].rdata[15:0]) - int'(bus_results[0].rdata[15:0]);
    bound = EVENT_LEAD_CYCLES * clk_period + REQUEST_NS;
    if (step != 1 || seen - cause > bound)
      fail($sformatf("%s: FRAME_COUNT stepped by %0d, first seen %0.1f ns after the last beat, expected 1 within %0.1f ns",
                     name, step, seen >= NEVER ? -1.0 : seen - cause, bound));
  endtask

  // One reset in mid traffic. A streaming trial resets while the top row
  // pair is read at its last columns and the second row of the next row pair
  // is written at its last words. A backed-up trial resets behind a stopped
  // sink with both row SRAM pairs full, after a stall has set STATUS bit 10,
  // and the source keeps offering through the reset.
  task automatic wide_reset_trial(input int kind, input bit backed_up, input int unsigned image);
    string name;
    longint start_pairs;
    logic [31:0] data;
    real release_time;
    int height;

    case (kind)
      0:       name = "rst_n";
      1:       name = "hresetn";
      default: name = "both resets";
    endcase
    if (backed_up)
      name = $sformatf("%s at width %0d, input backed up", name, MAX_WIDTH);
    else
      name = $sformatf("%s at width %0d, streaming", name, MAX_WIDTH);

    clear_errors();
    if (!backed_up) begin
      height = 4;
      configure(1'b1, MAX_WIDTH, height);
      wait_config();
      start_pairs = accepted_pairs;
      queue_frame(MAX_WIDTH, height, image);
      wait_for_pairs(start_pairs + 2 * MAX_WIDTH - 8);
    end else begin
      height = 10;
      back_up_wide(height, image);
      probe_cycles = 2;
      wait (probe_cycles == 0);
      wait_stall_quiet();
      read_register(ADDR_STATUS, data);
      if (!data[10])
        fail($sformatf("stimulus: %s: STATUS.input_stall not set before the reset", name));
      probe_cycles = 1000000;
    end

    // The core reset drops the frame in progress, and a pair is offered
    // through it. STATUS is read in every hclk cycle around rst_n alone.
    if (kind == 0 && !backed_up) begin
      add_status_reads(16);
      fork
        bus_run();
      join_none
    end
    fork
      if (kind != 1) begin
        wait (rst_n == 1'b0);
        pixel_queue.delete();
        pixel_offer = 1'b0;
        offer_when_ready = 1'b0;
        if (!backed_up)
          queue_pairs(4, 1'b0, image + 1);
      end
      exact_reset_pulse(kind, release_time);
    join
    if (kind == 1 && backed_up)
      probe_cycles = 0;

    // First cycles after the release. The register model allows bit 10 after
    // hresetn for a stall cycle that ends as the reset is asserted. Here no
    // stall cycle follows the release, so every STATUS read must show 0.
    fork
      if (kind != 1) begin
        if (pix_valid !== 1'b1)
          fail($sformatf("stimulus: %s: no pair offered in the first clk cycle after the release", name));
        for (int i = 1; i <= 2; i++) begin
          if (pix_ready !== 1'b0)
            fail($sformatf("%s: pix_ready is 1 in clk cycle %0d after the release", name, i));
          @(posedge clk);
          #(clk_period / 4.0);
        end
      end
      if (kind != 0) begin
        bus_add(1'b0, ADDR_STATUS, 32'h0);
        bus_add(1'b1, ADDR_CTRL, 32'd1);
        bus_add(1'b0, ADDR_ROW_WIDTH, 32'h0);
        bus_add(1'b0, ADDR_CTRL, 32'h0);
        bus_add(1'b0, ADDR_FRAME_HEIGHT, 32'h0);
        add_status_reads(30);
        bus_run();
        if (bus_results[0].sample_time - HCLK_PERIOD / 2.0 - release_time > HCLK_PERIOD)
          fail($sformatf("stimulus: %s: the first transfer missed the first hclk cycle after the release", name));
        if (bus_results[0].rdata[10] !== 1'b0)
          fail($sformatf("%s: STATUS.input_stall reads 1 in the first hclk cycle after hresetn", name));
        for (int i = 5; i < bus_results.size(); i++)
          if (bus_results[i].rdata[10] !== 1'b0)
            fail($sformatf("%s: STATUS.input_stall reads 1 %0.1f ns after hresetn with no stall since",
                           name, bus_results[i].sample_time - release_time));
      end
    join
    wait (bus_request == 1'b0);

    // Rest of the traffic
    if (kind != 1) begin
      wait (pix_ready === 1'b1);
      probe_cycles = 0;
    end
    sink_stop_cycles = 0;
    wait_drained();
    offer_when_ready = 1'b0;
    check_settled_status();

    // Next frame, its last beat held
    configure(1'b1, MAX_WIDTH, 4);
    wait_config();
    add_sink_stop(2 * WORDS_PER_RP - 1, 1000000);
    queue_frame(MAX_WIDTH, 4, image + 2);
    release_last_beat(name);
    wait_drained();
    check_settled_status();
    if (!backed_up || kind != 0)
      expect_status_errors(3'b000, $sformatf("%s: after the next frame", name));
    else
      expect_status_errors(3'b100, $sformatf("%s: after the next frame", name));
  endtask

  task automatic run_wide_resets();
    for (int kind = 0; kind < 3; kind++) begin
      wide_reset_trial(kind, 1'b0, 400 + 8 * kind);
      wide_reset_trial(kind, 1'b1, 404 + 8 * kind);
      clear_stall();
    end
    check_settled_status();
  endtask

  // ==========================================================================
  // Configuration across a core reset
  // ==========================================================================

  // Writes that meet a core reset, and a frame that starts early after its
  // release. kind 0 writes ROW_WIDTH = 24 and FRAME_HEIGHT = 4, kind 1
  // ROW_WIDTH = 8 and then 24. The bus starts lead ns after the reset is
  // due, or -lead ns before it, and rst_n falls at the next core reset edge,
  // up to one clk period later. The frame starts start ns after pix_ready
  // rises. The
  // frame must be discarded or coded with the latest values, and the next
  // frame is coded with them.
  task automatic config_reset_trial(input int kind, input real lead, input real length, input real start,
                                    input int unsigned image);
    int height;

    configure(1'b1, 16, 2);
    wait_config();
    #(HANDSHAKE_NS);
    height = kind == 0 ? 4 : 2;

    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    fork
      begin
        if (lead > 0.0)
          #(lead);
        if (kind == 0) begin
          bus_add(1'b1, ADDR_ROW_WIDTH, 32'd24);
          bus_add(1'b1, ADDR_FRAME_HEIGHT, 32'd4);
        end else begin
          bus_add(1'b1, ADDR_ROW_WIDTH, 32'd8);
          bus_add(1'b1, ADDR_ROW_WIDTH, 32'd24);
        end
        bus_run();
      end
      begin
        if (lead < 0.0)
          #(-lead);
        align_core();
        assert_core_reset();
        #(length);
        release_core_reset();
      end
    join
    if (reg_width != 24 || reg_height != height)
      fail($sformatf("stimulus: config_reset trial %0d/%0.0f ended its writes at %0d x %0d",
                     kind, lead, reg_width, reg_height));

    wait (pix_ready === 1'b1);
    #(start);
    early_start_allowed = 1'b1;
    queue_frame(24, height, image);
    pixel_queue[pixel_queue.size() - height * 12].no_gate = 1'b1;
    wait_pixels_sent();
    early_start_allowed = 1'b0;
    wait_config();
    queue_frame(24, height, image + 1);
    wait_drained();
  endtask

  task automatic run_config_reset();
    real lengths [4] = '{80.0, 160.0, 400.0, 1000.0};
    real starts [6]  = '{0.0, 30.0, 60.0, 90.0, 120.0, 150.0};
    int trial;

    pixel_rate   = 100;
    sink_percent = 100;

    // The two sequences as first seen, then the fall of rst_n swept across
    // the first transfer, from a bus that starts 240 ns ahead of the fall to
    // one whose last data phase ends 20 ns before the release.
    config_reset_trial(0, 60.0, 312.0, 50.0, 600);
    config_reset_trial(1, -60.0, 80.0, 50.0, 602);
    config_reset_trial(1, -100.0, 1000.0, 100.0, 604);
    trial = 0;
    for (int kind = 0; kind < 2; kind++)
      foreach (lengths[l])
        for (real lead = -240.0; lead <= lengths[l] - 100.0 && lead <= 300.0; lead += 17.0) begin
          config_reset_trial(kind, lead, lengths[l], starts[trial % 6], 610 + 2 * trial);
          trial++;
        end
    check_settled_status();
  endtask

  // ==========================================================================
  // Frames cut in their first row pairs
  // ==========================================================================

  // Each frame cut by pix_sof after its first cut pairs is followed by a
  // whole frame, at one pair per cycle with fm_ready at 1, and pix_ready
  // must stay at 1.
  task automatic cut_sequence(input int width, input int height, input int cut, input int count,
                              input int unsigned image);
    configure(1'b1, width, height);
    wait_config();
    expect_ready_high = 1'b1;
    for (int n = 0; n < count; n++) begin
      for (int i = 0; i < cut; i++)
        queue_pair(i == 0, image + 2 * n, 2 * (i % (width / 2)), i / (width / 2));
      queue_frame(width, height, image + 2 * n + 1);
    end
    wait_drained();
    expect_ready_high = 1'b0;
  endtask

  task automatic run_cut_frames();
    int unsigned state;
    int width;
    int cut;

    pixel_rate   = 100;
    sink_percent = 100;

    // One cut pair before each 8 x 2 frame, as first seen
    cut_sequence(8, 2, 1, 13, 700);

    // Cuts after 1 to 5 pairs at widths of 16 to 56
    for (width = 16; width <= 56; width += 8)
      for (cut = 1; cut <= 5; cut++)
        cut_sequence(width, 2, cut, 6, 710 + 16 * width + cut);

    // Height 6 at widths 8 and 16, cut after 1 to 23 pairs
    for (width = 8; width <= 16; width += 8)
      for (cut = 1; cut <= 23; cut++)
        cut_sequence(width, 6, cut, 2, 1700 + 32 * width + cut);

    // Cuts of random length between whole and cut frames of one width
    state = 32'h5eed_0001;
    for (width = 8; width <= 32; width += 8) begin
      configure(1'b1, width, 4);
      wait_config();
      expect_ready_high = 1'b1;
      for (int n = 0; n < 60; n++) begin
        state = mix(state, width, n);
        cut = int'(state % (2 * width));
        for (int i = 0; i < cut; i++)
          queue_pair(i == 0, 2000 + n, 2 * (i % (width / 2)), i / (width / 2));
        if (state[20])
          queue_frame(width, 4, 2100 + n);
      end
      queue_frame(width, 4, 2200);
      wait_drained();
      expect_ready_high = 1'b0;
    end
    check_settled_status();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  typedef string string_list_t[$];

  initial begin : main
    real watchdog_ns;
    string_list_t then_list;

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
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    read_all_registers();

    run_named(test_name);

    // Runs named by +then follow in the same simulation, each after both
    // resets, since the bench may have twelve runs at most.
    if ($value$plusargs("then=%s", then_names)) begin
      then_list = split_names(then_names);
      foreach (then_list[i]) begin
        restart_both();
        run_named(then_list[i]);
      end
    end

    wait_drained();
    if (expected.size() != 0)
      fail($sformatf("%0d expected beats left at the end", expected.size()));
    $display("run %s: %0d frames coded, %0d discarded, %0d beats, %0d cycles",
             test_name, frames_encoded, frames_discarded, beats_accepted, cycle);
    $display("run %s: %0d stall cycles", test_name, stall_total);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  task automatic run_named(input string name);
    case (name)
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
      "tall":         run_tall();
      "stall":        run_stall();
      "stall_quiet":  run_stall_quiet();
      "stall_clear":  run_stall_clear();
      "stall_race":   run_stall_race(32'h400);
      "stall_race_all": run_stall_race(32'h700);
      "event_latency": run_event_latency();
      "stall_merge":  run_stall_merge();
      "stall_resets": run_stall_resets();
      "wide_resets":  run_wide_resets();
      "config_reset": run_config_reset();
      "cut_frames":   run_cut_frames();
      default:        fail($sformatf("unknown run %s", name));
    endcase
  endtask

  function automatic string_list_t split_names(input string names);
    string_list_t list;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start)
          list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
    return list;
  endfunction

  // Both resets at their minimum length once the previous run has drained,
  // and the stall count starts again.
  task automatic restart_both();
    wait_drained();
    if (expected.size() != 0)
      fail($sformatf("%0d expected beats left before the next run", expected.size()));
    pulse_both_resets();
    repeat (8) @(posedge hclk);
    stall_total = 0;
    bus_add(1'b0, ADDR_STATUS, 32'h0);
    read_all_registers();
  endtask

endmodule
