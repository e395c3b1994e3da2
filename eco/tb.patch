# tb.patch : release 1.2 tests of STATUS bit 10 (input stall), applied by make to a copy under build/eco/src
--- a/tb/thebe_fbc_tb.sv
+++ b/tb/thebe_fbc_tb.sv
@@ -37,6 +37,14 @@
   localparam int EVENT_SIZE  = 0;
   localparam int EVENT_FRAME = 1;
   localparam int EVENT_DONE  = 2;
+  localparam int EVENT_STALL = 3;
+  localparam int EVENT_KINDS = 4;
+
+  // Input stall bounds: end of a stall cycle to STATUS with no stall event
+  // crossing, an event handshake, and a core request to STATUS
+  localparam real STALL_NS     = 77.0;
+  localparam real HANDSHAKE_NS = 202.0;
+  localparam real REQUEST_NS   = 68.0;
 
   localparam int STREAM_MAIN  = 0;
   localparam int STREAM_PIXEL = 1;
@@ -114,6 +122,7 @@
   );
 
   string       test_name   = "workload";
+  string       then_names  = "";
   int unsigned seed        = 1;
   real         clk_period  = 8.333;
   real         hclk_offset = 3.1;
@@ -298,10 +307,10 @@
   } event_record_t;
 
   event_record_t events [$];
-  real last_arrival [3] = '{0.0, 0.0, 0.0};
-  int  last_event_index [3] = '{-1, -1, -1};
-  int  event_total [3] = '{0, 0, 0};
-  real clear_time [2] = '{-1.0e9, -1.0e9};
+  real last_arrival [EVENT_KINDS] = '{0.0, 0.0, 0.0, 0.0};
+  int  last_event_index [EVENT_KINDS] = '{-1, -1, -1, -1};
+  int  event_total [EVENT_KINDS] = '{0, 0, 0, 0};
+  real clear_time [EVENT_KINDS] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
 
   function automatic void add_event(input int kind);
     event_record_t record;
@@ -343,10 +352,11 @@
     foreach (events[i])
       if (events[i].arrival + (events[i].last_time - events[i].first_time) > now)
         events[i].certain = 1'b0;
-    for (int kind = 0; kind < 3; kind++) begin
+    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
       last_arrival[kind] = now;
       last_event_index[kind] = -1;
     end
+    drop_stalls_in_flight();
   endfunction
 
   function automatic void check_status_bit(input int kind, input bit value, input real sample_time, input string name);
@@ -372,6 +382,158 @@
       fail($sformatf("STATUS.%s reads 0 although its event has had time to arrive", name));
   endfunction
 
+  // ==========================================================================
+  // Input stall model
+  // ==========================================================================
+
+  // Stall cycles are kept as runs of consecutive clk cycles. The 77 ns
+  // bound holds only for a quiet first cycle, one with no earlier stall
+  // event that can still be crossing; any other may wait for a handshake.
+  typedef struct {
+    longint first_cycle;
+    longint last_cycle;
+    real    first_time;
+    real    last_time;
+    bit     quiet;
+    bit     certain;
+  } stall_run_t;
+
+  stall_run_t stall_runs [$];
+  real    last_stall_time   = -1.0e9;
+  real    stall_zero_time   = -1.0e9;
+  bit     ready_since_reset = 1'b0;
+  longint stall_total       = 0;
+  real    stall_latest_time = -1.0e9;
+
+  function automatic real stall_time(input stall_run_t run, input longint index);
+    return run.first_time + real'(index - run.first_cycle) * clk_period;
+  endfunction
+
+  function automatic real stall_bound(input stall_run_t run, input longint index);
+    if (index == run.first_cycle && run.quiet)
+      return stall_time(run, index) + STALL_NS;
+    return stall_time(run, index) + clk_period + HANDSHAKE_NS + REQUEST_NS;
+  endfunction
+
+  // Stall cycle ending at the next rising edge
+  function automatic void add_stall();
+    stall_run_t run;
+    real now;
+    bit certain;
+    int last;
+
+    // A stall while fabric_rst_n_core is low raises no event. In test mode
+    // hresetn reaches the core directly and may rise before the edge.
+    now = $realtime + clk_period / 2.0;
+    if (!hresetn && !scan_mode)
+      return;
+    if (scan_mode)
+      certain = hresetn && now > fabric_release_time;
+    else
+      certain = hresetn && now > fabric_release_time + 6 * clk_period;
+
+    stall_total++;
+    event_total[EVENT_STALL]++;
+    stall_latest_time = now;
+    last = stall_runs.size() - 1;
+    if (last >= 0 && stall_runs[last].last_cycle == cycle - 1 && stall_runs[last].certain == certain
+        && now - stall_runs[last].last_time < 1.5 * clk_period) begin
+      stall_runs[last].last_cycle = cycle;
+      stall_runs[last].last_time  = now;
+    end else begin
+      run.first_cycle = cycle;
+      run.last_cycle  = cycle;
+      run.first_time  = now;
+      run.last_time   = now;
+      run.quiet       = now - last_stall_time >= 2.0 * HANDSHAKE_NS + clk_period;
+      run.certain     = certain;
+      stall_runs.push_back(run);
+    end
+    last_stall_time = now;
+  endfunction
+
+  // Stalls that have surely reached STATUS stay certain
+  function automatic void drop_stalls_in_flight();
+    real now;
+    longint keep;
+    stall_run_t tail;
+
+    now = $realtime;
+    for (int i = stall_runs.size() - 1; i >= 0; i--) begin
+      if (!stall_runs[i].certain || stall_bound(stall_runs[i], stall_runs[i].last_cycle) <= now)
+        continue;
+      if (stall_bound(stall_runs[i], stall_runs[i].first_cycle) > now) begin
+        stall_runs[i].certain = 1'b0;
+        continue;
+      end
+      keep = stall_runs[i].first_cycle;
+      while (keep < stall_runs[i].last_cycle && stall_bound(stall_runs[i], keep + 1) <= now)
+        keep++;
+      tail = stall_runs[i];
+      tail.first_cycle = keep + 1;
+      tail.first_time  = stall_time(stall_runs[i], keep + 1);
+      tail.quiet       = 1'b0;
+      tail.certain     = 1'b0;
+      stall_runs[i].last_cycle = keep;
+      stall_runs[i].last_time  = stall_time(stall_runs[i], keep);
+      stall_runs.push_back(tail);
+    end
+    last_stall_time = -1.0e9;
+  endfunction
+
+  // Bit 10 may read 1 only through a stall whose event can arrive after the
+  // last W1C and after the last read of 0. It must read 1 at the last hclk
+  // edge before the bound of a certain stall after the W1C, since STATUS
+  // changes only at hclk edges.
+  function automatic void check_stall_bit(input bit value, input real sample_time);
+    real settled;
+    real after;
+    real floor_time;
+    longint index;
+    bit must;
+    bit may;
+
+    settled    = sample_time - HCLK_PERIOD / 2.0;
+    after      = clear_time[EVENT_STALL] > fabric_assert_time ? clear_time[EVENT_STALL] : fabric_assert_time;
+    floor_time = clear_time[EVENT_STALL] > stall_zero_time ? clear_time[EVENT_STALL] : stall_zero_time;
+
+    // Runs that can no longer matter
+    for (int i = stall_runs.size() - 1; i >= 0; i--)
+      if (stall_runs[i].last_time <= fabric_assert_time
+          || (stall_runs[i].last_time <= after
+              && stall_bound(stall_runs[i], stall_runs[i].last_cycle) < floor_time - 1.0))
+        stall_runs.delete(i);
+
+    must = 1'b0;
+    may  = 1'b0;
+    foreach (stall_runs[i]) begin
+      if (stall_runs[i].first_time > settled)
+        continue;
+
+      index = stall_runs[i].first_cycle + longint'($floor((settled - stall_runs[i].first_time) / clk_period));
+      if (index > stall_runs[i].last_cycle)
+        index = stall_runs[i].last_cycle;
+      if (stall_bound(stall_runs[i], index) >= floor_time - 1.0)
+        may = 1'b1;
+
+      if (!stall_runs[i].certain || stall_runs[i].last_time <= after)
+        continue;
+      if (stall_runs[i].first_time > after)
+        index = stall_runs[i].first_cycle;
+      else
+        index = stall_runs[i].first_cycle + longint'($floor((after - stall_runs[i].first_time) / clk_period)) + 1;
+      if (index <= stall_runs[i].last_cycle && stall_bound(stall_runs[i], index) < settled + HCLK_PERIOD)
+        must = 1'b1;
+    end
+
+    if (value && !may)
+      fail("STATUS.input_stall reads 1 with no stall cycle that could set it");
+    if (!value && must)
+      fail("STATUS.input_stall reads 0 although a stall cycle has had time to set it");
+    if (!value)
+      stall_zero_time = settled;
+  endfunction
+
   bit     count_seen = 1'b0;
   real    count_seen_time = 0.0;
   int     count_seen_value = 0;
@@ -544,6 +706,9 @@
   pixel_item_t pixel_queue [$];
   pixel_item_t pixel_current;
   bit          pixel_offer   = 1'b0;
+  bit          offer_when_ready = 1'b0;
+  int          probe_cycles  = 0;
+  real         probe_time    = -1.0e9;
   bit          sof_pending   = 1'b0;
   int          pixel_rate    = 100;
   bit          expect_full_rate = 1'b0;
@@ -556,6 +721,8 @@
 
   always @(negedge clk) begin
     int draw;
+    bit offer_now;
+    bit probe_now;
 
     draw = random_range(STREAM_PIXEL, 0, 99);
 
@@ -578,9 +745,19 @@
       end
     end
 
+    // A polite source offers only while pix_ready is 1, so it never stalls.
+    // A probe offers a junk pair only while pix_ready is 0, so it is never
+    // taken and each probe cycle is a stall cycle once the core is running.
+    offer_now = pixel_offer && !(offer_when_ready && pix_ready !== 1'b1);
+    probe_now = !offer_now && probe_cycles > 0 && pix_ready === 1'b0;
+    if (probe_now) begin
+      probe_cycles--;
+      probe_time = $realtime + clk_period / 2.0;
+    end
+
     // Junk on idle cycles, so an ignored pix_sof or pix_data shows up.
-    pix_valid = pixel_offer;
-    if (pixel_offer) begin
+    pix_valid = offer_now || probe_now;
+    if (offer_now) begin
       pix_sof  = pixel_current.sof;
       pix_data = pixel_current.data;
     end else begin
@@ -588,6 +765,14 @@
       pix_data = {random_next(STREAM_PIXEL), random_next(STREAM_PIXEL)};
     end
 
+    // Stall cycles from the ports
+    if (pix_valid && pix_ready === 1'b0 && rst_n && ready_since_reset)
+      add_stall();
+    if (!rst_n)
+      ready_since_reset = 1'b0;
+    else if (pix_ready === 1'b1)
+      ready_since_reset = 1'b1;
+
     if (checks_armed) begin
       if (!rst_n && pix_ready !== 1'b0)
         fail("pix_ready is not 0 while rst_n is low");
@@ -606,7 +791,7 @@
       end
     end
 
-    if (pixel_offer && pix_ready === 1'b1) begin
+    if (offer_now && pix_ready === 1'b1) begin
       track_pair(pixel_current.sof, pixel_current.data, cycle + 1);
       pixel_offer = 1'b0;
     end
@@ -899,6 +1084,7 @@
     logic [31:0] rdata;
     bit          error;
     bit          taken;
+    bit          write;
     real         sample_time;
   } bus_result_t;
 
@@ -906,6 +1092,10 @@
   bus_result_t   bus_results [$];
   bit            bus_aborted = 1'b0;
 
+  // W1C on sight of a STATUS bit
+  logic [31:0]   clear_mask  = 32'h0;
+  int            clear_count = 0;
+
   function automatic bit bus_is_transfer(input bus_transfer_t item);
     return item.select && item.trans[1] && !item.blocked;
   endfunction
@@ -957,6 +1147,8 @@
           clear_time[EVENT_SIZE] = done_time;
         if (data[9])
           clear_time[EVENT_FRAME] = done_time;
+        if (data[10])
+          clear_time[EVENT_STALL] = done_time;
       end
       default: ;
     endcase
@@ -984,10 +1176,11 @@
     if ($isunknown(data)) begin
       fail($sformatf("read of offset %h returns unknown bits %h", addr, data));
     end else if (addr == ADDR_STATUS) begin
-      if ((data & ~32'h0000_0301) != 32'h0)
+      if ((data & ~32'h0000_0701) != 32'h0)
         fail($sformatf("STATUS unused bits read %h", data));
       check_status_bit(EVENT_SIZE, data[8], now, "size_error");
       check_status_bit(EVENT_FRAME, data[9], now, "frame_error");
+      check_stall_bit(data[10], now);
       if (now - busy_change_time >= BUSY_NS && now - fabric_release_time >= BUSY_NS
           && now - core_assert_time >= BUSY_NS && data[0] != busy_state)
         fail($sformatf("STATUS.busy reads %b, expected %b (frame %s, %0d beats due, core reset at %0.1f ns)",
@@ -1025,6 +1218,7 @@
     logic ready_now;
     logic resp_now;
     bus_result_t result;
+    bus_transfer_t clear_item;
 
     next_index    = 0;
     address_index = -1;
@@ -1039,6 +1233,7 @@
       result.rdata       = 32'h0;
       result.error       = 1'b0;
       result.taken       = 1'b0;
+      result.write       = bus_list[i].write;
       result.sample_time = 0.0;
       bus_results.push_back(result);
       if (bus_is_transfer(bus_list[i]))
@@ -1068,6 +1263,26 @@
       else
         ahb_hwdata = random_next(STREAM_BUS);
 
+      // The read data is already on ahb_hrdata here, so the W1C takes the
+      // next address phase ahead of the listed transfers.
+      if (clear_count > 0 && address_index < 0 && data_index >= 0 && !bus_list[data_index].write
+          && bus_list[data_index].addr == ADDR_STATUS && bus_list[data_index].size == 3'b010
+          && (ahb_hrdata & clear_mask) != 32'h0) begin
+        clear_item = bus_list[data_index];
+        clear_item.write = 1'b1;
+        clear_item.trans = 2'b10;
+        clear_item.wdata = clear_mask;
+        result.rdata       = 32'h0;
+        result.error       = 1'b0;
+        result.taken       = 1'b0;
+        result.write       = 1'b1;
+        result.sample_time = 0.0;
+        bus_list.insert(next_index, clear_item);
+        bus_results.insert(next_index, result);
+        transfers++;
+        clear_count--;
+      end
+
       if (address_index < 0) begin
         if (next_index < bus_list.size()) begin
           address_index = next_index;
@@ -1183,6 +1398,8 @@
     settle_time = NEVER;
     clear_time[EVENT_SIZE]  = -1.0e9;
     clear_time[EVENT_FRAME] = -1.0e9;
+    clear_time[EVENT_STALL] = -1.0e9;
+    stall_zero_time = $realtime;
     drop_events_in_flight();
   endfunction
 
@@ -1416,6 +1633,7 @@
     bit loaded;
     real block_cycles;
     pixel_item_t item;
+    logic [31:0] status;
 
     for (int i = 0; i < 8640; i++)
       pixels[i] = {1'b1, 48'h0};
@@ -1477,6 +1695,12 @@
     if (file_beats.size() != 0)
       fail($sformatf("%0d beats of tests/cases/workload_beats.hex never arrived", file_beats.size()));
     check_settled_status();
+
+    // fm_ready was held at 1 throughout
+    read_register(ADDR_STATUS, status);
+    if (status[10] || stall_total != 0)
+      fail($sformatf("STATUS.input_stall reads %b after %0d stall cycles with fm_ready held at 1",
+                     status[10], stall_total));
   endtask
 
   task automatic measure_full_rate(input int width, input int height, input string name);
@@ -2300,11 +2524,610 @@
   endtask
 
   // ==========================================================================
+  // Input stall runs
+  // ==========================================================================
+
+  // First stall cycle after start
+  function automatic real first_stall_after(input real start);
+    real first;
+    real candidate;
+    longint index;
+
+    first = NEVER;
+    foreach (stall_runs[i]) begin
+      if (stall_runs[i].last_time <= start)
+        continue;
+      if (stall_runs[i].first_time > start)
+        candidate = stall_runs[i].first_time;
+      else begin
+        index = stall_runs[i].first_cycle + longint'($floor((start - stall_runs[i].first_time) / clk_period)) + 1;
+        candidate = stall_time(stall_runs[i], index);
+      end
+      if (candidate < first)
+        first = candidate;
+    end
+    return first;
+  endfunction
+
+  // Stall cycle to the first read showing bit 10
+  function automatic real stall_seen_after(input real stall_end, input string name);
+    real settled;
+    real seen;
+    bit late_read;
+
+    seen = NEVER;
+    late_read = 1'b0;
+    foreach (bus_results[i]) begin
+      if (!bus_results[i].taken || bus_results[i].write)
+        continue;
+      settled = bus_results[i].sample_time - HCLK_PERIOD / 2.0;
+      if (settled < stall_end)
+        continue;
+      if (bus_results[i].rdata[10] && seen >= NEVER)
+        seen = settled;
+      if (settled > stall_end + STALL_NS - HCLK_PERIOD) begin
+        late_read = 1'b1;
+        if (!bus_results[i].rdata[10])
+          fail($sformatf("%s: STATUS.input_stall reads 0 %0.1f ns after the end of the stall cycle",
+                         name, settled - stall_end));
+      end
+    end
+    if (!late_read)
+      fail($sformatf("stimulus: %s: no STATUS read %0.0f ns after the stall cycle", name, STALL_NS));
+    return seen - stall_end;
+  endfunction
+
+  // No stall handshake left in flight
+  task automatic wait_stall_quiet();
+    real remaining;
+    remaining = stall_latest_time + 2.0 * HANDSHAKE_NS + 2.0 * clk_period - $realtime;
+    if (remaining > 0.0)
+      #(remaining);
+  endtask
+
+  task automatic clear_stall();
+    logic [31:0] data;
+    wait_stall_quiet();
+    write_register(ADDR_STATUS, 32'h400);
+    read_register(ADDR_STATUS, data);
+    if (data[10])
+      fail("STATUS.input_stall still reads 1 after a W1C with no stall since");
+  endtask
+
+  task automatic add_status_reads(input int count);
+    for (int i = 0; i < count; i++)
+      bus_add(1'b0, ADDR_STATUS, 32'h0);
+  endtask
+
+  task automatic expect_stall_bit(input bit value, input string step);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    if (data[10] !== value)
+      fail($sformatf("%s: STATUS.input_stall reads %b, expected %b", step, data[10], value));
+  endtask
+
+  // Input backed up by a polite source
+  task automatic back_up_input(input int unsigned image);
+    int low;
+    int waited;
+
+    configure(1'b1, 64, 16);
+    wait_config();
+    sink_stop_cycles = 1000000;
+    offer_when_ready = 1'b1;
+    queue_frame(64, 16, image);
+    low    = 0;
+    waited = 0;
+    while (low < 40) begin
+      @(negedge clk);
+      low = (pix_ready === 1'b0 && pixel_offer) ? low + 1 : 0;
+      waited++;
+      if (waited > 20000) begin
+        fail("stimulus: the input never backed up");
+        $finish;
+      end
+    end
+  endtask
+
+  task automatic release_input();
+    probe_cycles     = 0;
+    sink_stop_cycles = 0;
+    wait_drained();
+    offer_when_ready = 1'b0;
+  endtask
+
+  task automatic run_stall();
+    logic [31:0] data;
+    real start;
+    real latency;
+    real worst;
+    longint stalls_before;
+
+    // Back-pressure without pix_valid
+    back_up_input(240);
+    #(1000.0);
+    add_status_reads(8);
+    bus_run();
+    expect_stall_bit(1'b0, "back-pressure with pix_valid 0");
+    if (stall_total != 0)
+      fail("stimulus: a stall cycle before any pair was refused");
+
+    // Full rate into back-pressure
+    start = $realtime;
+    add_status_reads(30);
+    fork
+      bus_run();
+      begin
+        repeat (4) @(posedge clk);
+        offer_when_ready = 1'b0;
+      end
+    join
+    latency = stall_seen_after(first_stall_after(start), "full rate");
+    $display("stall at full rate: bit 10 read %0.1f ns after the stall cycle", latency);
+
+    // Sticky after the drain
+    sink_stop_cycles = 0;
+    wait_drained();
+    check_settled_status();
+    expect_stall_bit(1'b1, "after the drain");
+    clear_stall();
+
+    // Single stall cycles, 24 clock phases
+    back_up_input(241);
+    worst = 0.0;
+    for (int phase = 0; phase < 24; phase++) begin
+      wait_stall_quiet();
+      add_status_reads(20);
+      fork
+        bus_run();
+        begin
+          repeat (2 + phase) @(posedge clk);
+          probe_cycles = 1;
+        end
+      join
+      latency = stall_seen_after(probe_time, $sformatf("stall cycle at phase %0d", phase));
+      if (latency > worst)
+        worst = latency;
+      clear_stall();
+    end
+    $display("single stall cycles: bit 10 read at most %0.1f ns after the stall cycle", worst);
+    release_input();
+
+    // Sink stops and a random sink
+    stalls_before = stall_total;
+    configure(1'b1, 1080, 12);
+    add_sink_stop(60, 5000);
+    add_sink_stop(270 + 10, 3000);
+    queue_frame(1080, 12, 242);
+    wait_drained();
+    check_settled_status();
+    if (stall_total == stalls_before)
+      fail("stimulus: the sink stops caused no stall cycle");
+    expect_stall_bit(1'b1, "width 1080 with sink stops");
+    clear_stall();
+
+    configure(1'b1, 64, 16);
+    sink_percent = 35;
+    queue_frame(64, 16, 243);
+    wait_drained();
+    sink_percent = 100;
+    check_settled_status();
+  endtask
+
+  // Reads showing bit 10
+  function automatic int stall_reads_set();
+    int count;
+    count = 0;
+    foreach (bus_results[i])
+      if (bus_results[i].taken && !bus_results[i].write && bus_results[i].rdata[10])
+        count++;
+    return count;
+  endfunction
+
+  task automatic run_stall_quiet();
+    longint start_pairs;
+    bit held;
+
+    // pix_valid held through a core reset
+    for (int k = 0; k < 8; k++) begin
+      queue_pairs(300, 1'b0, 250 + k);
+      wait_cycles(20);
+      add_status_reads(30);
+      held = 1'b1;
+      fork
+        pulse_core_reset(RESET_NS + k * clk_period / 8.0);
+        bus_run();
+        begin
+          wait (rst_n == 1'b0);
+          while (!(rst_n && pix_ready === 1'b1)) begin
+            @(posedge clk);
+            if (pix_valid !== 1'b1)
+              held = 1'b0;
+          end
+        end
+      join
+      if (!held)
+        fail("stimulus: pix_valid fell during the core reset");
+      if (stall_reads_set() != 0)
+        fail($sformatf("STATUS.input_stall set by a core reset with pix_valid held (release phase %0d)", k));
+      wait_pixels_sent();
+    end
+
+    // Core reset in mid frame
+    configure(1'b1, 64, 8);
+    wait_config();
+    start_pairs = accepted_pairs;
+    queue_frame(64, 8, 260);
+    wait_for_pairs(start_pairs + 100);
+    add_status_reads(30);
+    fork
+      pulse_core_reset();
+      bus_run();
+    join
+    if (stall_reads_set() != 0)
+      fail("STATUS.input_stall set by a core reset in mid frame");
+    wait_pixels_sent();
+    wait_config();
+    frame_and_check(64, 4, 261);
+
+    // Fabric reset and both resets
+    queue_pairs(300, 1'b0, 262);
+    wait_cycles(20);
+    pulse_fabric_reset();
+    add_status_reads(20);
+    bus_run();
+    pulse_both_resets();
+    add_status_reads(20);
+    bus_run();
+    wait_pixels_sent();
+
+    // Gaps with the sink ready
+    frame_and_check(1080, 4, 263);
+    pixel_rate = 60;
+    frame_and_check(136, 8, 264);
+    pixel_rate = 100;
+
+    check_settled_status();
+    expect_stall_bit(1'b0, "no back-pressure");
+    if (stall_total != 0)
+      fail($sformatf("%0d stall cycles seen with fm_ready held at 1", stall_total));
+  endtask
+
+  task automatic expect_status_errors(input logic [2:0] bits, input string step);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    if (data[10:8] !== bits)
+      fail($sformatf("%s: STATUS bits 10:8 read %b, expected %b", step, data[10:8], bits));
+  endtask
+
+  task automatic set_status_errors(input int unsigned image);
+    configure_for_event(EVENT_FRAME);
+    cause_event(EVENT_FRAME);
+    configure(1'b1, 12, 2);
+    wait_config();
+    cause_event(EVENT_SIZE);
+    back_up_input(image);
+    probe_cycles = 2;
+    wait (probe_cycles == 0);
+    check_settled_status();
+  endtask
+
+  task automatic run_stall_clear();
+    // W1C bit by bit
+    set_status_errors(245);
+    expect_status_errors(3'b111, "all three set");
+    write_register(ADDR_STATUS, 32'h0);
+    expect_status_errors(3'b111, "write of 0");
+    write_register(ADDR_STATUS, 32'hFFFF_F8FF);
+    expect_status_errors(3'b111, "write of 1 to every other bit");
+    write_register(ADDR_STATUS, 32'h100);
+    expect_status_errors(3'b110, "W1C of bit 8");
+    write_register(ADDR_STATUS, 32'h200);
+    expect_status_errors(3'b100, "W1C of bit 9");
+    write_register(ADDR_STATUS, 32'h400);
+    expect_status_errors(3'b000, "W1C of bit 10");
+    release_input();
+
+    set_status_errors(246);
+    write_register(ADDR_STATUS, 32'h400);
+    expect_status_errors(3'b011, "W1C of bit 10 with bits 8 and 9 set");
+    write_register(ADDR_STATUS, 32'h300);
+    expect_status_errors(3'b000, "W1C of bits 8 and 9");
+
+    // Reads straight after W1C
+    probe_cycles = 1;
+    wait (probe_cycles == 0);
+    wait_stall_quiet();
+    bus_add(1'b1, ADDR_STATUS, 32'h300);
+    bus_add(1'b0, ADDR_STATUS, 32'h0);
+    bus_add(1'b1, ADDR_STATUS, 32'h400);
+    bus_add(1'b0, ADDR_STATUS, 32'h0);
+    bus_run();
+    if (bus_results[1].rdata[10] !== 1'b1 || bus_results[3].rdata[10] !== 1'b0)
+      fail($sformatf("STATUS.input_stall read %b after a W1C of bits 8 and 9 and %b after a W1C of bit 10, expected 1 and 0",
+                     bus_results[1].rdata[10], bus_results[3].rdata[10]));
+    release_input();
+    check_settled_status();
+  endtask
+
+  // Trials start a multiple of 24 clk cycles (10 hclk cycles) after the
+  // base, so each meets the same clock phases, and read STATUS once per
+  // hclk cycle with a W1C of bit 10 at clear_slot.
+  task automatic race_trial(input longint base, input int delay, input int clear_slot,
+                            output int arrival, output bit meet_value, output bit final_value);
+    logic [31:0] data;
+
+    do
+      @(negedge clk);
+    while ((cycle - base) % 24 != 0);
+    for (int i = 0; i < 16; i++)
+      if (i == clear_slot)
+        bus_add(1'b1, ADDR_STATUS, 32'h400);
+      else
+        bus_add(1'b0, ADDR_STATUS, 32'h0);
+    fork
+      bus_run();
+      begin
+        repeat (delay) @(posedge clk);
+        probe_cycles = 1;
+      end
+    join
+    arrival = -1;
+    foreach (bus_results[i])
+      if (!bus_results[i].write && bus_results[i].rdata[10] && arrival < 0)
+        arrival = i;
+    meet_value = clear_slot >= 0 && clear_slot + 1 < bus_results.size() && bus_results[clear_slot + 1].rdata[10];
+    wait_stall_quiet();
+    read_register(ADDR_STATUS, data);
+    final_value = data[10];
+    if (data[10])
+      write_register(ADDR_STATUS, 32'h400);
+  endtask
+
+  // Trials without the W1C find the hclk cycle in which the event reaches
+  // STATUS, and the W1C is then placed to take effect one cycle before, in
+  // and one cycle after it. The clocks drift by 8 ps every 24 clk cycles,
+  // so a delay counts only if a last trial without the W1C finds the same
+  // cycle.
+  task automatic run_stall_race();
+    longint base;
+    int arrival;
+    int again;
+    int seen;
+    int met;
+    bit before_value;
+    bit read_value;
+    bit meet_value;
+    bit meet_final;
+    bit after_value;
+    bit final_value;
+
+    back_up_input(247);
+    base = cycle;
+    met  = 0;
+    for (int delay = 1; delay <= 24; delay++) begin
+      race_trial(base, delay, -1, arrival, read_value, final_value);
+      race_trial(base, delay, -1, again, read_value, final_value);
+      if (arrival < 2 || again != arrival) begin
+        $display("stall race, delay %0d: arrival in read %0d then %0d, delay skipped", delay, arrival, again);
+        continue;
+      end
+
+      race_trial(base, delay, arrival - 2, seen, read_value, before_value);
+      race_trial(base, delay, arrival - 1, seen, meet_value, meet_final);
+      race_trial(base, delay, arrival, seen, read_value, after_value);
+      race_trial(base, delay, -1, again, read_value, final_value);
+      if (again != arrival) begin
+        $display("stall race, delay %0d: arrival moved from read %0d to %0d, delay skipped", delay, arrival, again);
+        continue;
+      end
+      met++;
+
+      if (!before_value)
+        fail($sformatf("delay %0d: input stall arriving one hclk cycle after a W1C of bit 10 was lost", delay));
+      if (!meet_value || !meet_final)
+        fail($sformatf("delay %0d: input stall arriving in the hclk cycle of a W1C of bit 10 was lost (read %b, later %b)",
+                       delay, meet_value, meet_final));
+      if (after_value)
+        fail($sformatf("delay %0d: W1C of bit 10 one hclk cycle after the input stall arrived left it set", delay));
+    end
+    $display("stall race: the W1C met the arrival at %0d of 24 delays", met);
+    if (met < 12)
+      fail($sformatf("stimulus: the W1C met the arrival at only %0d of 24 delays", met));
+    release_input();
+    check_settled_status();
+  endtask
+
+  // Two runs of stall cycles, the second while the first event crosses.
+  // The read that shows the first event is followed at once by a W1C. The
+  // pending event is sent only after the first handshake, whose request
+  // must fall and rise again through two hclk stages each, so it lands
+  // after that W1C and must set the bit again, and nothing is left to set
+  // it a third time.
+  task automatic merge_trial(input int first_length, input int gap, input int second_length, input int delay);
+    int clears [$];
+    string name;
+
+    name = $sformatf("runs of %0d and %0d stall cycles %0d cycles apart, delay %0d",
+                     first_length, second_length, gap, delay);
+    wait_stall_quiet();
+    add_status_reads(50);
+    clear_mask  = 32'h400;
+    clear_count = 2;
+    fork
+      bus_run();
+      begin
+        repeat (delay) @(posedge clk);
+        probe_cycles = first_length;
+        repeat (first_length + gap) @(posedge clk);
+        probe_cycles = second_length;
+      end
+    join
+    clear_count = 0;
+
+    foreach (bus_results[i])
+      if (bus_results[i].write)
+        clears.push_back(i);
+    if (clears.size() == 0) begin
+      fail($sformatf("%s: STATUS.input_stall never set", name));
+    end else if (clears.size() == 1) begin
+      fail($sformatf("%s: the merged stall did not set STATUS.input_stall again after its W1C", name));
+    end else begin
+      for (int i = clears[1] + 1; i < bus_results.size(); i++)
+        if (bus_results[i].rdata[10])
+          fail($sformatf("%s: STATUS.input_stall set a third time, read %0d", name, i));
+    end
+    wait_stall_quiet();
+    expect_stall_bit(1'b0, name);
+  endtask
+
+  task automatic run_stall_merge();
+    back_up_input(248);
+    for (int delay = 2; delay < 14; delay++) begin
+      merge_trial(1, 1, 3, delay);
+      merge_trial(1, 2, 3, delay);
+      merge_trial(1, 3, 3, delay);
+      merge_trial(3, 1, 3, delay);
+      for (int gap = 1; gap <= 30; gap++)
+        merge_trial(1, gap, 1, delay);
+    end
+    release_input();
+    check_settled_status();
+  endtask
+
+  // Core resets that kept bit 10
+  int stall_kept = 0;
+
+  // kind 0 rst_n alone, 1 hresetn alone, 2 both
+  task automatic stall_reset_pulse(input int kind);
+    case (kind)
+      0: begin
+        assert_core_reset();
+        #(RESET_NS);
+        release_core_reset();
+      end
+      1: begin
+        assert_fabric_reset();
+        #(RESET_NS - 1.0);
+        release_fabric_reset();
+      end
+      default: begin
+        assert_core_reset();
+        assert_fabric_reset();
+        #(RESET_NS - 1.0);
+        @(posedge hclk);
+        #1;
+        hresetn = 1'b1;
+        rst_n   = 1'b1;
+        fabric_release_time = $realtime;
+        core_release_time   = $realtime;
+        core_release_cycle  = cycle;
+        on_release();
+      end
+    endcase
+  endtask
+
+  // One stall cycle, then a reset of the minimum length delay clk cycles
+  // later. A pair is offered through the reset, and none of those cycles
+  // may raise an event.
+  task automatic stall_reset_trial(input int kind, input int delay, input int unsigned image);
+    string name;
+    real assert_time;
+    real release_time;
+    real settled;
+    longint stalls_before;
+    int last_before;
+    int first_after;
+
+    case (kind)
+      0:       name = "rst_n";
+      1:       name = "hresetn";
+      default: name = "both resets";
+    endcase
+    name = $sformatf("%s %0d clk cycles after a stall cycle", name, delay);
+    if (!(pix_ready === 1'b0 && pixel_offer && offer_when_ready && sink_stop_cycles > 0))
+      back_up_input(image);
+    wait_stall_quiet();
+    add_status_reads(1);
+    bus_add(1'b1, ADDR_STATUS, 32'h400);
+    bus_run();
+
+    stalls_before = stall_total;
+    add_status_reads(40);
+    fork
+      bus_run();
+      begin
+        repeat (8) @(posedge clk);
+        probe_cycles = 1;
+        repeat (delay + 1) @(posedge clk);
+        #(clk_period / 4.0);
+        assert_time = $realtime;
+        if (kind != 1) begin
+          pixel_queue.delete();
+          pixel_offer = 1'b0;
+        end
+        probe_cycles = 1000000;
+        stall_reset_pulse(kind);
+        release_time = $realtime;
+        if (kind == 1)
+          probe_cycles = 0;
+      end
+    join
+    if (stall_total != stalls_before + 1)
+      fail($sformatf("stimulus: %s: %0d stall cycles recorded, expected 1", name, stall_total - stalls_before));
+
+    // First hclk cycle after the release
+    if (kind == 0) begin
+      last_before = -1;
+      first_after = -1;
+      foreach (bus_results[i]) begin
+        settled = bus_results[i].sample_time - HCLK_PERIOD / 2.0;
+        if (settled < assert_time)
+          last_before = i;
+        if (first_after < 0 && settled - HCLK_PERIOD >= release_time)
+          first_after = i;
+      end
+      if (last_before < 0 || first_after < 0)
+        fail($sformatf("stimulus: %s: no STATUS read before and after the reset", name));
+      else if (bus_results[last_before].rdata[10] && !bus_results[first_after].rdata[10])
+        fail($sformatf("%s: STATUS.input_stall read 1 before the core reset and 0 in the first hclk cycle after it", name));
+      else if (bus_results[first_after].rdata[10])
+        stall_kept++;
+    end else begin
+      add_status_reads(30);
+      bus_run();
+      if (bus_results[0].rdata[10] !== 1'b0)
+        fail($sformatf("%s: STATUS.input_stall reads 1 in the first hclk cycle after hresetn", name));
+      if (stall_reads_set() != 0)
+        fail($sformatf("%s: STATUS.input_stall set after hresetn with no stall since", name));
+    end
+
+    if (kind != 1) begin
+      wait (pix_ready === 1'b1);
+      probe_cycles = 0;
+    end
+  endtask
+
+  task automatic run_stall_resets();
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int delay = 0; delay < 32; delay++)
+        stall_reset_trial(kind, delay, 270 + delay);
+      if (kind == 0)
+        $display("stall resets: bit 10 set after %0d of 32 core resets", stall_kept);
+      release_input();
+      check_settled_status();
+    end
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
+  typedef string string_list_t[$];
+
   initial begin : main
     real watchdog_ns;
+    string_list_t then_list;
 
     void'($value$plusargs("test=%s", test_name));
     if (!$value$plusargs("seed=%d", seed))
@@ -2335,9 +3158,36 @@
     core_release_time  = $realtime;
     core_release_cycle = cycle;
     on_release();
+    bus_add(1'b0, ADDR_STATUS, 32'h0);
     read_all_registers();
 
-    case (test_name)
+    run_named(test_name);
+
+    // Runs named by +then follow in the same simulation, each after both
+    // resets, since the bench may have twelve runs at most.
+    if ($value$plusargs("then=%s", then_names)) begin
+      then_list = split_names(then_names);
+      foreach (then_list[i]) begin
+        restart_both();
+        run_named(then_list[i]);
+      end
+    end
+
+    wait_drained();
+    if (expected.size() != 0)
+      fail($sformatf("%0d expected beats left at the end", expected.size()));
+    $display("run %s: %0d frames coded, %0d discarded, %0d beats, %0d cycles",
+             test_name, frames_encoded, frames_discarded, beats_accepted, cycle);
+    $display("run %s: %0d stall cycles", test_name, stall_total);
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL (%0d errors)", error_count);
+    $finish;
+  end
+
+  task automatic run_named(input string name);
+    case (name)
       "workload":     run_workload();
       "backpressure": run_backpressure();
       "frames":       run_frames();
@@ -2350,19 +3200,41 @@
       "phases":       run_phases();
       "rate166":      run_rate166();
       "height":       run_height();
-      default:        fail($sformatf("unknown run %s", test_name));
+      "stall":        run_stall();
+      "stall_quiet":  run_stall_quiet();
+      "stall_clear":  run_stall_clear();
+      "stall_race":   run_stall_race();
+      "stall_merge":  run_stall_merge();
+      "stall_resets": run_stall_resets();
+      default:        fail($sformatf("unknown run %s", name));
     endcase
+  endtask
 
+  function automatic string_list_t split_names(input string names);
+    string_list_t list;
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (i > start)
+          list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    return list;
+  endfunction
+
+  // Both resets at their minimum length once the previous run has drained,
+  // and the stall count starts again.
+  task automatic restart_both();
     wait_drained();
     if (expected.size() != 0)
-      fail($sformatf("%0d expected beats left at the end", expected.size()));
-    $display("run %s: %0d frames coded, %0d discarded, %0d beats, %0d cycles",
-             test_name, frames_encoded, frames_discarded, beats_accepted, cycle);
-    if (error_count == 0)
-      $display("BENCH PASS");
-    else
-      $display("BENCH FAIL (%0d errors)", error_count);
-    $finish;
-  end
+      fail($sformatf("%0d expected beats left before the next run", expected.size()));
+    pulse_both_resets();
+    repeat (8) @(posedge hclk);
+    stall_total = 0;
+    bus_add(1'b0, ADDR_STATUS, 32'h0);
+    read_all_registers();
+  endtask
 
 endmodule
