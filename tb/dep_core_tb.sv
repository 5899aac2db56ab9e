// Nagano-DEP core testbench

module dep_core_tb;

  localparam int LATENCY = 28;
  localparam int SPACING = 2;
  localparam int SCRIPT_SIZE = 16384;
  localparam int DATA_SIZE = 32768;
  localparam int PAIR_SIZE = 32768;
  localparam int SEGMENTS = 64;
  localparam int FLIGHT = 256;
  localparam int ERROR_LIMIT = 20;
  localparam int ACCESS_LIMIT = 40000;
  localparam int MISSING_SLACK = 8;
  localparam int RESET_FIRST_EDGE = 3;
  localparam int RESET_LAST_EDGE = 4;
  localparam real EDGE_SLACK = 0.01;

  // case script operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_STREAM = 8'h03;
  localparam logic [7:0] OP_WAIT_STREAMS = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_SWEEP = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h09;
  localparam logic [7:0] OP_REGCLK = 8'h0A;
  localparam logic [7:0] OP_SIGNATURE = 8'h0B;
  localparam logic [7:0] OP_INTERVAL = 8'h0C;
  localparam logic [7:0] OP_FILL = 8'h0D;
  localparam logic [7:0] OP_LOAD = 8'h0E;
  localparam logic [7:0] OP_TIMING = 8'h0F;
  localparam logic [7:0] OP_JOIN = 8'h10;
  localparam logic [7:0] OP_WATCHDOG = 8'h11;
  localparam logic [7:0] OP_END = 8'hFF;

  // clocks
  real clk_period = 0.9;
  real reg_period = 20.0;
  real run_reg_period = 20.0;
  real reg_phase = 0.313;
  real reg_shift = 0.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;
  longint reg_posedges = 0;

  // design ports
  logic rst_n;
  logic reg_rst_n;
  logic sample_valid [4];
  logic [23:0] sample_data [4];
  wire basis_valid [4];
  wire [42:0] basis_data [4];
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  dep_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample0_valid (sample_valid[0]),
    .sample0_data  (sample_data[0]),
    .sample1_valid (sample_valid[1]),
    .sample1_data  (sample_data[1]),
    .sample2_valid (sample_valid[2]),
    .sample2_data  (sample_data[2]),
    .sample3_valid (sample_valid[3]),
    .sample3_data  (sample_data[3]),
    .basis0_valid  (basis_valid[0]),
    .basis0_data   (basis_data[0]),
    .basis1_valid  (basis_valid[1]),
    .basis1_data   (basis_data[1]),
    .basis2_valid  (basis_valid[2]),
    .basis2_data   (basis_data[2]),
    .basis3_valid  (basis_valid[3]),
    .basis3_data   (basis_data[3]),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  string test_name;
  logic [191:0] script [SCRIPT_SIZE];
  logic [31:0] data_words [DATA_SIZE];
  logic [67:0] pairs [PAIR_SIZE];
  int pair_first [4];
  int pair_end [4];
  int pair_next [4];

  // verdict
  int errors = 0;
  logic finished = 1'b0;
  longint words_seen = 0;
  longint words_compared = 0;
  longint words_signed = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int interval_max = 0;
  longint intervals_measured = 0;
  longint watchdog_cycles = 2000000;

  // resets
  logic core_reset_active = 1'b0;
  longint core_reset_cycle = 0;
  logic core_flushed = 1'b0;
  logic reg_reset_active = 1'b0;
  longint reg_reset_posedges = 0;
  int reg_reset_judge = 1;
  longint release_posedges = 0;
  logic monitor_on = 1'b0;
  int core_judge = 1;
  logic [191:0] background_command = '0;
  logic background_reset = 1'b0;

  // output timing
  logic timing_checks = 1'b0;
  logic reg_hold_check = 1'b0;
  logic reset_ack = 1'b0;
  logic [31:0] reset_rdata = '0;
  realtime clk_rise = 0.0;
  realtime reg_rise = 0.0;

  // register host
  typedef enum logic [1:0] {HOST_IDLE, HOST_REQUEST, HOST_RELEASE} host_state_t;
  host_state_t host_state = HOST_IDLE;
  logic host_go = 1'b0;
  logic host_done = 1'b0;
  logic host_abandoned = 1'b0;
  logic host_ready = 1'b0;
  logic host_lower = 1'b0;
  logic host_we = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_expect = '0;
  logic [31:0] host_mask = '0;
  logic [31:0] host_alternative = '0;
  logic host_has_alternative = 1'b0;
  logic host_release = 1'b0;
  logic host_read_failed = 1'b0;
  logic [31:0] host_rdata = '0;
  logic [31:0] last_read_data = '0;
  logic last_read_known = 1'b0;
  logic follow_alternative = 1'b0;
  longint host_start = 0;
  longint host_cycles = 0;

  // sample streams
  typedef struct packed {
    logic [31:0] count;
    logic [31:0] seed;
    logic [31:0] gap_seed;
    logic [3:0]  gap_level;
    logic        explicit_data;
    logic        accepted;
    logic        armed;
    logic        parity;
    logic        measure;
    logic        optional;
    logic        at_request;
    logic        loose;
    logic [15:0] tight_first;
    logic [7:0]  tight_count;
    logic [3:0]  to_low;
    logic [3:0]  to_high;
  } segment_t;

  segment_t segment_ring [4][SEGMENTS];
  int segment_head [4];
  int segment_tail [4];
  segment_t current [4];
  logic active [4];
  int sample_index [4];
  int segment_time [4];
  logic high_next [4];
  logic hit_by_reset [4];
  logic loose [4];
  int loose_words [4];
  int pair_count [4];
  longint last_high_capture [4];
  logic last_high_known [4];
  longint last_sample_cycle [4];
  longint last_accept_cycle [4];
  logic last_accept_known [4];
  longint rate_drops = 0;
  longint tight_samples = 0;
  logic streams_released = 1'b0;
  logic streams_requested = 1'b0;
  logic release_at_edge = 1'b0;
  logic stop_streams = 1'b0;
  logic streams_busy = 1'b0;

  // pairs in flight and delivered words
  longint flight_capture [4][FLIGHT];
  int flight_index [4][FLIGHT];
  logic flight_back_to_back [4][FLIGHT];
  logic flight_optional [4][FLIGHT];
  int flight_segment [4][FLIGHT];
  logic cut [4];
  int cut_segment [4];
  int flight_head [4];
  int flight_tail [4];
  logic [42:0] last_word [4];
  longint last_out_cycle [4];
  logic last_out_known [4];
  logic [31:0] signature [4];
  logic signature_on = 1'b0;
  int signature_base [4];
  int signature_low = 4096;
  int signature_high = 0;
  logic signature_inside = 1'b0;
  logic flights_empty = 1'b1;

  // generators shared with the model

  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [23:0] sample_value(input logic [31:0] seed, input logic [31:0] stream, input logic [31:0] index);
    logic [31:0] base;
    logic [31:0] first;
    logic [31:0] second;
    base = seed * 32'h9E3779B1 + stream * 32'h85EBCA77 + index;
    first = hash32(base);
    second = hash32(base ^ 32'h5BD1E995);
    if (second[8:3] == 6'd0) return 24'h000000;
    if (second[8:3] == 6'd1) return 24'hFFFFFF;
    return first[23:0] >> second[3:0];
  endfunction

  function automatic logic [31:0] fill_word(input logic [31:0] seed, input logic [31:0] index, input logic [31:0] and_mask,
                                            input logic [31:0] add, input int sparse);
    logic [31:0] base;
    logic [31:0] value;
    base = seed * 32'h9E3779B1 + index;
    value = hash32(base);
    for (int round = 0; round < sparse; round++) begin
      value = value & hash32(base ^ (32'h27D4EB2F * (round + 1)));
    end
    return (value & and_mask) + add;
  endfunction

  function automatic logic [31:0] signature_step(input logic [31:0] value, input logic [42:0] word);
    logic [31:0] next;
    next = hash32(value + word[31:0]);
    return hash32(next + {21'd0, word[42:32]});
  endfunction

  // verdict and errors

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (words_seen == 0) begin
      errors++;
      $display("ERROR: no basis word was delivered, so the latency was not measured");
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) begin
        errors++;
        $display("ERROR: latency varies from %0d to %0d cycles", latency_min, latency_max);
      end
    end
    if (tight_samples > 0)
      $display("%s: %0d samples came one cycle after the previous one of their stream, %0d of them dropped by the rate rule",
               test_name, tight_samples, rate_drops);
    if (loose_words[0] + loose_words[1] + loose_words[2] + loose_words[3] > 0)
      $display("%s: unchecked words after early starts %0d %0d %0d %0d", test_name,
               loose_words[0], loose_words[1], loose_words[2], loose_words[3]);
    if (errors == 0) begin
      $display("%s: %0d words in %0d cycles, %0d compared one by one, %0d signed, latency %0d to %0d", test_name, words_seen,
               cycle, words_compared, words_signed, latency_min, latency_max);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  endtask

  // clocks and start-up
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < 4; k++) begin
      sample_valid[k] = 1'b0;
      sample_data[k] = '0;
      segment_head[k] = 0;
      segment_tail[k] = 0;
      active[k] = 1'b0;
      sample_index[k] = 0;
      segment_time[k] = 0;
      high_next[k] = 1'b0;
      hit_by_reset[k] = 1'b0;
      loose[k] = 1'b0;
      loose_words[k] = 0;
      pair_count[k] = 0;
      last_high_capture[k] = 0;
      last_high_known[k] = 1'b0;
      last_sample_cycle[k] = -1000;
      last_accept_cycle[k] = 0;
      last_accept_known[k] = 1'b0;
      flight_head[k] = 0;
      flight_tail[k] = 0;
      last_word[k] = '0;
      last_out_cycle[k] = 0;
      last_out_known[k] = 1'b0;
      signature[k] = '0;
      current[k] = '0;
      cut[k] = 1'b0;
    end
    core_reset_active = 1'b1;
    core_reset_cycle = 0;
    core_flushed = 1'b0;
    core_judge = RESET_LAST_EDGE;
    reg_reset_active = 1'b1;
    reg_reset_posedges = 0;
    reg_reset_judge = RESET_LAST_EDGE;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("reg_ns=%f", reg_period));
    run_reg_period = reg_period;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("%s: clk %0.3f ns, reg_clk %0.3f ns", test_name, clk_period, reg_period);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
        if (clk) cycle++;
      end
      begin
        #(reg_phase);
        forever begin
          #(reg_period / 2.0 + reg_shift);
          reg_shift = 0.0;
          reg_clk = ~reg_clk;
          if (reg_clk) reg_posedges++;
        end
      end
      run_script();
    join_none
  end

  // outputs move only at a rising edge of their own clock, in reset too
  always @(posedge clk) clk_rise = $realtime;
  always @(posedge reg_clk) reg_rise = $realtime;

  for (genvar k = 0; k < 4; k++) begin : edge_watch
    always @(basis_valid[k] or basis_data[k]) begin
      if (timing_checks && $realtime - clk_rise > EDGE_SLACK)
        fail($sformatf("stream %0d: basis output changed %0.3f ns after the rising edge of clk", k, $realtime - clk_rise));
    end
  end

  always @(reg_ack or reg_rdata) begin
    if (timing_checks && $realtime - reg_rise > EDGE_SLACK)
      fail($sformatf("reg_ack or reg_rdata changed %0.3f ns after the rising edge of reg_clk", $realtime - reg_rise));
  end

  // register host: drives at the falling edge of reg_clk and samples what the core launched at the rising edge
  always @(negedge reg_clk) begin
    logic [31:0] junk;
    if (reg_reset_active) begin
      reg_req = 1'b0;
      // The port's reset takes effect at the third rising edge after the pin falls, and not before. The host
      // lowers reg_req with the pin, so a reg_ack that was high may fall as it does after any access.
      if (reg_hold_check && reg_posedges - reg_reset_posedges < RESET_FIRST_EDGE
          && ((reg_ack !== reset_ack && !(reset_ack === 1'b1 && reg_ack === 1'b0)) || reg_rdata !== reset_rdata)) begin
        fail($sformatf("reg_ack %b, reg_rdata %h changed from %b, %h at edge %0d after reg_rst_n fell, before the port's reset took effect",
                       reg_ack, reg_rdata, reset_ack, reset_rdata, reg_posedges - reg_reset_posedges));
        reg_hold_check = 1'b0;
      end
      if (host_state != HOST_IDLE) begin
        host_state = HOST_IDLE;
        host_abandoned = 1'b1;
        last_read_known = 1'b0;
        host_done = 1'b1;
      end
      if (reg_posedges - reg_reset_posedges >= reg_reset_judge) begin
        if (reg_ack !== 1'b0) fail("reg_ack is high during reg_rst_n");
        if (reg_rdata !== 32'd0) fail($sformatf("reg_rdata is %h during reg_rst_n", reg_rdata));
      end
      host_ready = 1'b1;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (reg_ack !== 1'b0) fail("reg_ack is high with no request");
          if (host_go && !host_done && host_ready && reg_posedges > release_posedges) begin
            reg_we = host_we;
            reg_addr = host_addr;
            reg_wdata = host_we ? host_wdata : hash32(host_addr ^ 32'hA5A5_0000);
            reg_req = 1'b1;
            release_at_edge = host_release;
            host_read_failed = 1'b0;
            host_state = HOST_REQUEST;
            host_start = cycle;
          end
          host_ready = (reg_ack === 1'b0);
        end
        HOST_REQUEST: begin
          if (reg_ack === 1'b1) begin
            check_read();
            // after a write the port still shows the last read's data
            if (host_we && last_read_known && reg_rdata !== last_read_data)
              fail($sformatf("write to %h: reg_rdata %h changed from the last read's %h", host_addr, reg_rdata, last_read_data));
            if (!host_we) begin
              last_read_data = reg_rdata;
              last_read_known = 1'b1;
            end
            host_rdata = reg_rdata;
            host_state = HOST_RELEASE;
            host_lower = 1'b1;
          end else if (cycle - host_start > ACCESS_LIMIT) begin
            fail($sformatf("no reg_ack for the access (we %b) to %h", host_we, host_addr));
            finish_bench();
          end
        end
        HOST_RELEASE: begin
          if (host_lower) begin
            if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell before reg_req for %h", host_addr));
            reg_req = 1'b0;
            host_lower = 1'b0;

            // the host may change the access once it has seen the acknowledge
            junk = hash32(cycle[31:0] ^ 32'h3C6E_F372);
            reg_we = junk[0];
            reg_addr = junk[31:16];
            reg_wdata = hash32(junk);
          end
          if (reg_ack === 1'b1) begin
            check_read();
          end else begin
            host_state = HOST_IDLE;
            host_cycles = cycle - host_start;
            host_done = 1'b1;
            host_ready = 1'b1;
          end
          if (cycle - host_start > ACCESS_LIMIT) begin
            fail($sformatf("reg_ack stays high after the access to %h", host_addr));
            finish_bench();
          end
        end
        default: host_state = HOST_IDLE;
      endcase
    end
  end

  task automatic check_read();
    logic [31:0] got;
    got = reg_rdata & host_mask;
    if (!host_we && !host_read_failed && got !== (host_expect & host_mask)
        && !(host_has_alternative && got === (host_alternative & host_mask))) begin
      host_read_failed = 1'b1;
      if (host_has_alternative)
        fail($sformatf("read %h gave %h, expected %h or %h (mask %h)", host_addr, reg_rdata, host_expect, host_alternative, host_mask));
      else
        fail($sformatf("read %h gave %h, expected %h (mask %h)", host_addr, reg_rdata, host_expect, host_mask));
    end
  endtask

  // samples armed for the request start as the core takes it in, before the input can open
  always @(posedge reg_clk) begin
    if (release_at_edge) begin
      streams_requested = 1'b1;
      release_at_edge = 1'b0;
    end
  end

  // open the armed streams as soon as the releasing write is acknowledged
  always @(posedge reg_ack) begin
    if (host_release && host_state == HOST_REQUEST) streams_released = 1'b1;
  end

  task automatic host_access(input logic we, input logic [15:0] address, input logic [31:0] wdata,
                             input logic [31:0] expect_value, input logic [31:0] mask,
                             input logic has_alternative, input logic [31:0] alternative, input logic release_streams);
    host_we = we;
    host_addr = address;
    host_wdata = wdata;
    host_expect = expect_value;
    host_mask = mask;
    host_has_alternative = has_alternative;
    host_alternative = alternative;
    host_release = release_streams;
    host_abandoned = 1'b0;
    host_done = 1'b0;
    host_go = 1'b1;
    wait (host_done);
    host_go = 1'b0;
    host_release = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    host_access(1'b1, address, value, '0, '0, 1'b0, '0, 1'b0);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expect_value);
    host_access(1'b0, address, '0, expect_value, 32'hFFFF_FFFF, 1'b0, '0, 1'b0);
  endtask

  // sample drivers and basis monitor, at the falling edge of clk
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      finish_bench();
    end
    monitor_outputs();
    drive_samples();
  end

  task automatic flush_flights();
    for (int k = 0; k < 4; k++) begin
      flight_head[k] = flight_tail[k];
      last_word[k] = '0;
      last_out_known[k] = 1'b0;
      last_high_known[k] = 1'b0;
      last_accept_known[k] = 1'b0;
      cut[k] = 1'b0;
    end
  endtask

  task automatic monitor_outputs();
    logic empty;
    if (!monitor_on) return;
    empty = 1'b1;
    if (core_reset_active && cycle - core_reset_cycle >= core_judge) begin
      if (!core_flushed) begin
        flush_flights();
        core_flushed = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (flight_head[k] != flight_tail[k]) empty = 1'b0;
        if (basis_valid[k] !== 1'b0 || basis_data[k] !== 43'd0)
          fail($sformatf("stream %0d: basis output %b %h during rst_n", k, basis_valid[k], basis_data[k]));
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (basis_valid[k] === 1'b1) begin
          take_word(k);
        end else begin
          if (basis_valid[k] !== 1'b0) fail($sformatf("stream %0d: basis_valid is unknown", k));
          // the core's reset takes effect a few edges after rst_n falls, and clears the output then
          if (basis_data[k] !== last_word[k] && core_reset_active && basis_data[k] === 43'd0
              && (!timing_checks || cycle - core_reset_cycle >= RESET_FIRST_EDGE))
            last_word[k] = '0;
          if (basis_data[k] !== last_word[k]) begin
            if (core_reset_active)
              fail($sformatf("stream %0d: basis_data changed to %h at edge %0d after rst_n fell, before the core's reset took effect",
                             k, basis_data[k], cycle - core_reset_cycle));
            else
              fail($sformatf("stream %0d: basis_data changed to %h without valid (held %h)", k, basis_data[k], last_word[k]));
            last_word[k] = basis_data[k];
          end
          // a pair of a segment cut short by RUN falling may be missing, and then so must every later one
          if (flight_head[k] != flight_tail[k] && flight_optional[k][flight_head[k] % FLIGHT]
              && cycle + 1 - flight_capture[k][flight_head[k] % FLIGHT] > LATENCY) begin
            cut[k] = 1'b1;
            cut_segment[k] = flight_segment[k][flight_head[k] % FLIGHT];
            flight_head[k]++;
          end
          if (flight_head[k] != flight_tail[k]
              && cycle + 1 - flight_capture[k][flight_head[k] % FLIGHT] > LATENCY + MISSING_SLACK) begin
            fail($sformatf("stream %0d: no word for pair %0d captured at edge %0d", k,
                           flight_index[k][flight_head[k] % FLIGHT], flight_capture[k][flight_head[k] % FLIGHT]));
            flight_head[k]++;
          end
        end
        if (flight_head[k] != flight_tail[k]) empty = 1'b0;
      end
    end
    flights_empty = empty;
  endtask

  task automatic take_word(input int k);
    int slot;
    int latency;
    int index;
    logic [42:0] word;
    logic [42:0] want;
    word = basis_data[k];
    last_word[k] = word;
    if (flight_head[k] == flight_tail[k]) begin
      if (loose[k]) begin
        loose_words[k]++;
        return;
      end
      fail($sformatf("stream %0d: word %h with no pair in flight", k, word));
      return;
    end
    slot = flight_head[k] % FLIGHT;
    flight_head[k]++;
    latency = int'(cycle + 1 - flight_capture[k][slot]);
    index = flight_index[k][slot];
    if (flight_optional[k][slot] && cut[k] && flight_segment[k][slot] == cut_segment[k])
      fail($sformatf("stream %0d: pair %0d delivered after an earlier pair was dropped", k, index));
    words_seen++;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("stream %0d: pair %0d took %0d cycles, not %0d", k, index, latency, LATENCY));
    if (flight_back_to_back[k][slot] && last_out_known[k]) begin
      intervals_measured++;
      if (int'(cycle - last_out_cycle[k]) > interval_max) interval_max = int'(cycle - last_out_cycle[k]);
    end
    last_out_cycle[k] = cycle;
    last_out_known[k] = 1'b1;
    while (pair_next[k] < pair_end[k] && int'(pairs[pair_next[k]][64:43]) < index) pair_next[k]++;
    if (pair_next[k] < pair_end[k] && int'(pairs[pair_next[k]][64:43]) == index) begin
      want = pairs[pair_next[k]][42:0];
      pair_next[k]++;
      words_compared++;
      if (word !== want)
        fail($sformatf("stream %0d: pair %0d gave %h (bad %b iodine %h water %h), expected %h (bad %b iodine %h water %h)",
                       k, index, word, word[42], word[41:21], word[20:0], want, want[42], want[41:21], want[20:0]));
    end
    // only channels whose maps were loaded count toward the signature
    if (signature_on && (((index - signature_base[k]) % 4096 >= signature_low
                          && (index - signature_base[k]) % 4096 < signature_high) == signature_inside)) begin
      signature[k] = signature_step(signature[k], word);
      words_signed++;
    end
  endtask

  task automatic drive_samples();
    segment_t next;
    logic idle;
    logic tight;
    logic kept;
    int spacing;
    logic [23:0] value;
    logic [31:0] junk;
    logic busy;
    busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      junk = hash32(cycle[31:0] ^ (k << 28));
      if (stop_streams) begin
        if (active[k] && (current[k].accepted || current[k].optional))
          pair_count[k] += pairs_left(int'(current[k].count) - sample_index[k], high_next[k]);
        for (int s = segment_head[k]; s != segment_tail[k]; s++) begin
          if (segment_ring[k][s % SEGMENTS].accepted || segment_ring[k][s % SEGMENTS].optional)
            pair_count[k] += pairs_left(int'(segment_ring[k][s % SEGMENTS].count), segment_ring[k][s % SEGMENTS].parity);
        end
        segment_head[k] = segment_tail[k];
        active[k] = 1'b0;
      end
      if (!active[k] && segment_head[k] != segment_tail[k]) begin
        next = segment_ring[k][segment_head[k] % SEGMENTS];
        if (!next.armed || (next.at_request ? streams_requested : streams_released)) begin
          current[k] = next;
          segment_head[k]++;
          active[k] = 1'b1;
          sample_index[k] = 0;
          segment_time[k] = 0;
          high_next[k] = next.parity;
          hit_by_reset[k] = 1'b0;
          loose[k] = next.loose;
          if (next.count == 0) active[k] = 1'b0;
        end
      end
      if (active[k]) begin
        // the host times its samples by its own count from the segment's start, low energy first
        tight = sample_index[k] > 0 && sample_index[k] >= int'(current[k].tight_first)
                && sample_index[k] < int'(current[k].tight_first) + int'(current[k].tight_count);
        if (sample_index[k] == 0) spacing = SPACING;
        else if (tight) spacing = 1;
        else if (current[k].parity ^ sample_index[k][0]) spacing = current[k].to_high == 0 ? SPACING : int'(current[k].to_high);
        else spacing = current[k].to_low == 0 ? SPACING : int'(current[k].to_low);
        if (spacing == 1) tight = 1'b1;
        idle = cycle - last_sample_cycle[k] < longint'(spacing)
               || (!tight && current[k].gap_level != 0
                   && (hash32(current[k].gap_seed + k * 32'h632BE5AB + segment_time[k]) & ((32'd1 << current[k].gap_level) - 1)) == 0);
        segment_time[k]++;
        if (idle) begin
          sample_valid[k] = 1'b0;
          sample_data[k] = junk[23:0];
        end else begin
          if (current[k].explicit_data)
            value = data_words[(current[k].seed + k * current[k].count + sample_index[k]) % DATA_SIZE][23:0];
          else
            value = sample_value(current[k].seed, k, sample_index[k]);
          sample_valid[k] = 1'b1;
          sample_data[k] = value;
          if (cycle == last_sample_cycle[k] + 1) tight_samples++;
          last_sample_cycle[k] = cycle;
          if (core_reset_active) hit_by_reset[k] = 1'b1;

          // a sample in the cycle right after an accepted one is dropped and leaves the position alone
          kept = !(last_accept_known[k] && cycle == last_accept_cycle[k] + 1);
          if (current[k].accepted || current[k].optional) begin
            if (kept) begin
              last_accept_cycle[k] = cycle;
              last_accept_known[k] = 1'b1;
              if (high_next[k]) begin
                if (!hit_by_reset[k]) push_flight(k);
                pair_count[k]++;
              end
              high_next[k] = !high_next[k];
            end else begin
              rate_drops++;
              $display("%s: stream %0d sample %0d, captured at edge %0d right after an accepted one, is dropped by the rate rule",
                       test_name, k, sample_index[k], cycle + 1);
            end
          end else begin
            last_accept_known[k] = 1'b0;
          end
          sample_index[k]++;
          if (sample_index[k] == int'(current[k].count)) active[k] = 1'b0;
        end
      end else begin
        sample_valid[k] = 1'b0;
        sample_data[k] = junk[23:0];
      end
      if (active[k] || segment_head[k] != segment_tail[k]) busy = 1'b1;
    end
    stop_streams = 1'b0;
    streams_busy = busy;
  endtask

  // pairs that a stopped segment would still have completed, so that pair numbers stay in step with the model
  function automatic int pairs_left(input int samples, input logic high_first);
    return high_first ? (samples + 1) / 2 : samples / 2;
  endfunction

  task automatic push_flight(input int k);
    int slot;
    longint capture;
    capture = cycle + 1;
    if (flight_tail[k] - flight_head[k] >= FLIGHT) begin
      fail($sformatf("stream %0d: more than %0d pairs in flight", k, FLIGHT));
      return;
    end
    slot = flight_tail[k] % FLIGHT;
    flight_capture[k][slot] = capture;
    flight_index[k][slot] = pair_count[k];
    flight_back_to_back[k][slot] = current[k].measure && last_high_known[k] && capture - last_high_capture[k] == 2 * SPACING;
    flight_optional[k][slot] = current[k].optional;
    flight_segment[k][slot] = segment_head[k];
    if (!current[k].optional) cut[k] = 1'b0;
    flight_tail[k]++;
    last_high_capture[k] = capture;
    last_high_known[k] = 1'b1;
  endtask

  // resets at the pins

  // phase_ps counts from a falling edge of clk, or with reg_edge in thousandths of reg_clk from its rising edge
  task automatic apply_reset(input logic core, input logic register_port, input int core_cycles, input int reg_cycles,
                             input int phase_ps, input logic stop, input logic reg_edge);
    if (reg_edge) begin
      @(posedge reg_clk);
      #(reg_period * phase_ps / 1000.0);
    end else begin
      @(negedge clk);
      if (phase_ps > 0) #(phase_ps / 1000.0);
    end
    if (core) begin
      rst_n = 1'b0;
      core_reset_cycle = cycle;
      core_flushed = 1'b0;
      core_judge = RESET_LAST_EDGE;
      core_reset_active = 1'b1;
    end
    if (register_port) begin
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_reset_posedges = reg_posedges;
      reg_reset_judge = RESET_LAST_EDGE;
      reg_hold_check = timing_checks;
      reset_ack = reg_ack;
      reset_rdata = reg_rdata;
      reg_reset_active = 1'b1;
    end
    fork
      if (core) begin
        if (stop) begin
          #((core_cycles - 3) * clk_period);
          stop_streams = 1'b1;
          #(3 * clk_period);
        end else begin
          #(core_cycles * clk_period);
        end
        rst_n = 1'b1;
        core_reset_active = 1'b0;
        release_posedges = reg_posedges;
      end
      if (register_port) begin
        #(reg_cycles * reg_period);
        reg_rst_n = 1'b1;
        reg_reset_active = 1'b0;
        release_posedges = reg_posedges;
      end
    join
  endtask

  // reset in each cycle of a register transfer
  task automatic sweep(input logic [191:0] command);
    logic core;
    logic register_port;
    logic a_write;
    logic stop;
    logic staged;
    logic [15:0] word_address;
    logic [15:0] other_address;
    logic [31:0] fresh [8];
    logic [31:0] kept [8];
    logic [31:0] other [8];
    logic [31:0] stage_bit;
    logic [31:0] last_part;
    logic landed;
    int parts;
    logic [15:0] a_address;
    logic [15:0] b_address;
    logic [31:0] a_value;
    logic [31:0] b_expect;
    logic [31:0] restore;
    logic [31:0] value;
    int first;
    int step;
    int last;
    longint start;
    core = command[160];
    register_port = command[161];
    a_write = command[162];
    stop = command[163];
    staged = command[164];
    a_address = command[143:128];
    b_address = command[159:144];
    a_value = command[127:96];
    b_expect = command[95:64];
    first = int'(command[63:56]);
    step = int'(command[55:48]);
    last = int'(command[47:32]);
    restore = command[31:0];
    if (step == 0) step = 1;
    if (last == 0) begin
      read_register(b_address, b_expect);
      last = int'(host_cycles) + 4;
      $display("sweep: a transfer takes %0d clk cycles", host_cycles);
    end
    // a staged sweep writes a gain word (4 parts), a coefficient word or a bad-map row (8 parts); the word after it
    // in the same map probes the staging, and the STATUS bit of that staging tells whether the part was left there
    parts = (!a_address[15] && !a_address[12]) ? 4 : 8;
    word_address = a_address & ~16'(parts - 1);
    other_address = word_address + 16'(parts);
    stage_bit = a_address[15] ? 32'h10 : (32'h1 << a_address[14:13]);
    for (int j = 0; j < parts; j++) kept[j] = hash32(restore + j);
    for (int j = 0; j < parts; j++) other[j] = hash32(restore + 32'h10 + j);
    for (int offset = first; offset <= last; offset += step) begin
      value = a_write ? (a_value ^ offset) : a_value;

      // a staged write: every part of a word but the last goes in first, and the swept write is the last part
      if (staged) begin
        for (int j = 0; j < parts; j++) fresh[j] = hash32(a_value + 32'h100 * offset + j);
        for (int j = 0; j < parts - 1; j++) write_register(word_address + j[15:0], fresh[j]);
        value = fresh[parts - 1];
      end
      fork
        host_access(a_write, a_address, value, a_value, 32'hFFFF_FFFF, 1'b0, '0, 1'b0);
        begin
          wait (host_state == HOST_REQUEST);
          start = cycle;
          wait (cycle >= start + offset);
          // a staged sweep keeps the pin's fall within the half period after the falling edge, so that each
          // offset moves the edge at which the reset takes effect by one cycle
          apply_reset(core, register_port, 16, 4, (offset % 4) * int'(clk_period * (staged ? 100.0 : 250.0)), stop,
                      1'b0);
        end
      join
      read_register(b_address, b_expect);
      if (staged) begin
        // the word holds the new parts or the old ones, as a whole
        host_access(1'b0, word_address + 16'(parts - 1), '0, fresh[parts - 1], 32'hFFFF_FFFF, 1'b1, kept[parts - 1], 1'b0);
        last_part = host_rdata;
        landed = last_part == fresh[parts - 1];
        for (int j = 0; j < parts - 1; j++) read_register(word_address + j[15:0], landed ? fresh[j] : kept[j]);
        // the last part was done exactly once: a stored word left the staging empty, so a part of another word
        // sets no STAGE_ERROR; a word not stored left its last part (or its other parts) staged, and the part does
        write_register(other_address, other[0]);
        host_access(1'b0, 16'hA001, '0, landed ? 32'd0 : stage_bit, stage_bit, 1'b0, '0, 1'b0);
        for (int j = 1; j < parts; j++) write_register(other_address + j[15:0], other[j]);
        write_register(16'hA001, stage_bit);
        for (int j = 0; j < parts; j++) write_register(word_address + j[15:0], kept[j]);
        for (int j = 0; j < parts; j++) read_register(other_address + j[15:0], other[j]);
        host_access(1'b0, 16'hA001, '0, 32'd0, stage_bit, 1'b0, '0, 1'b0);
      end else if (a_write) begin
        host_access(1'b0, a_address, '0, value, 32'hFFFF_FFFF, 1'b1, core ? 32'd0 : restore, 1'b0);
        if (!core) write_register(a_address, restore);
      end
    end
  endtask

  // a reset that comes while the next commands run
  task automatic run_background_reset();
    logic [191:0] command;
    command = background_command;
    repeat (int'(command[31:0])) @(negedge clk);
    fork
      apply_reset(command[160], command[161], int'(command[127:96]), int'(command[95:64]), int'(command[63:32]),
                  command[162], command[163]);
      begin
        wait (!rst_n || !reg_rst_n);
        $display("%s: reset at %0.3f ns, %0.3f ns after clk and %0.3f ns after reg_clk rose, %s", test_name, $realtime,
                 $realtime - clk_rise, $realtime - reg_rise,
                 host_state == HOST_IDLE ? "between accesses" : $sformatf("during the access to %h", host_addr));
      end
    join
    background_reset = 1'b0;
  endtask

  // case script

  task automatic load_case();
    string prefix;
    prefix = {"tests/cases/", test_name};
    for (int i = 0; i < PAIR_SIZE; i++) pairs[i] = {1'b1, 67'd0};
    $readmemh({prefix, "_script.hex"}, script);
    $readmemh({prefix, "_data.hex"}, data_words);
    $readmemh({prefix, "_pairs.hex"}, pairs);

    // find each stream's run of expected pairs
    for (int k = 0; k < 4; k++) begin
      int i;
      i = 0;
      while (i < PAIR_SIZE && !pairs[i][67] && int'(pairs[i][66:65]) < k) i++;
      pair_first[k] = i;
      while (i < PAIR_SIZE && !pairs[i][67] && int'(pairs[i][66:65]) == k) i++;
      pair_end[k] = i;
      pair_next[k] = pair_first[k];
    end
  endtask

  task automatic run_script();
    logic [191:0] command;
    logic [7:0] op;
    logic [23:0] flags;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] arg2;
    logic [31:0] arg3;
    logic [31:0] arg4;
    segment_t segment;
    int pc;

    load_case();

    // both resets at their minimum length, from the start state
    fork
      begin
        repeat (RESET_LAST_EDGE) @(posedge clk);
        monitor_on = 1'b1;
      end
      begin
        #(16 * clk_period);
        rst_n = 1'b1;
        core_reset_active = 1'b0;
        release_posedges = reg_posedges;
      end
      begin
        #(4.25 * reg_period + reg_phase);
        reg_rst_n = 1'b1;
        reg_reset_active = 1'b0;
        release_posedges = reg_posedges;
      end
    join

    pc = 0;
    while (!finished) begin
      command = script[pc % SCRIPT_SIZE];
      pc++;
      op = command[191:184];
      flags = command[183:160];
      address = command[159:128];
      data = command[127:96];
      arg2 = command[95:64];
      arg3 = command[63:32];
      arg4 = command[31:0];
      case (op)
        OP_WRITE: host_access(1'b1, address[15:0], data, '0, '0, 1'b0, '0, flags[0]);
        OP_READ: begin
          if (flags[2]) begin
            // the same choice as the last read that had an alternative
            host_access(1'b0, address[15:0], '0, follow_alternative ? arg3 : data, arg2, 1'b0, '0, 1'b0);
          end else begin
            host_access(1'b0, address[15:0], '0, data, arg2, flags[1], arg3, 1'b0);
            if (flags[1]) begin
              follow_alternative = (host_rdata & arg2) !== (data & arg2) && (host_rdata & arg2) === (arg3 & arg2);
              if (follow_alternative) $display("%s: read %h gave the alternative value", test_name, address[15:0]);
              else $display("%s: read %h gave the expected value", test_name, address[15:0]);
            end
          end
        end
        OP_STREAM: begin
          if (flags[5]) begin
            streams_released = 1'b0;
            streams_requested = 1'b0;
          end
          for (int k = 0; k < 4; k++) begin
            if (flags[k]) begin
              segment.count = data;
              segment.seed = arg2;
              segment.gap_seed = arg3;
              segment.gap_level = flags[15:12];
              segment.explicit_data = flags[6];
              segment.accepted = flags[4];
              segment.armed = flags[5];
              segment.parity = flags[8 + k];
              segment.measure = flags[16];
              segment.optional = flags[17];
              segment.at_request = flags[18];
              segment.loose = flags[19];
              segment.tight_first = arg4[31:16];
              segment.tight_count = arg4[15:8];
              segment.to_low = arg4[7:4];
              segment.to_high = arg4[3:0];
              if (segment_tail[k] - segment_head[k] >= SEGMENTS) fail("too many queued stream segments");
              segment_ring[k][segment_tail[k] % SEGMENTS] = segment;
              segment_tail[k]++;
            end
          end
          @(negedge clk);
        end
        OP_WAIT_STREAMS: begin
          @(negedge clk);
          wait (!streams_busy);
        end
        OP_DRAIN: begin
          @(negedge clk);
          wait (!streams_busy);
          @(negedge clk);
          wait (flights_empty);
          repeat (int'(data)) @(negedge clk);
        end
        OP_IDLE: repeat (int'(data)) @(negedge clk);
        OP_RESET: begin
          if (flags[4]) begin
            background_command = command;
            background_reset = 1'b1;
            fork
              run_background_reset();
            join_none
          end else begin
            apply_reset(flags[0], flags[1], int'(data), int'(arg2), int'(arg3), flags[2], flags[3]);
          end
        end
        OP_JOIN: wait (!background_reset);
        OP_TIMING: timing_checks = flags[0];
        OP_SWEEP: sweep(command);
        OP_MARK: $display("%s: %s at cycle %0d", test_name, $sformatf("%s", {data, arg2, arg3}), cycle);
        OP_REGCLK: begin
          reg_period = data == 0 ? run_reg_period : real'(data) / 1000.0;
          reg_shift = real'(arg2) / 1000.0;
          $display("%s: reg_clk period %0.3f ns", test_name, reg_period);
        end
        OP_SIGNATURE: begin
          if (flags[1]) begin
            for (int k = 0; k < 4; k++) begin
              logic [31:0] want;
              want = k == 0 ? data : k == 1 ? arg2 : k == 2 ? arg3 : arg4;
              if (flags[4 + k] && signature[k] !== want)
                fail($sformatf("stream %0d: signature of the delivered words is %h, expected %h", k, signature[k], want));
            end
            signature_on = 1'b0;
          end
          if (flags[0]) begin
            for (int k = 0; k < 4; k++) begin
              signature[k] = '0;
              signature_base[k] = pair_count[k];
            end
            signature_low = int'(data);
            signature_high = int'(arg2);
            signature_inside = flags[2];
            signature_on = 1'b1;
          end
        end
        OP_INTERVAL: begin
          if (intervals_measured == 0) begin
            fail("no pair interval was measured");
          end else begin
            $display("%s: %0d pair intervals measured with a sample every %0d cycles on every stream", test_name,
                     intervals_measured, SPACING);
            $display("FIGURE pair_interval_cycles %0d", interval_max);
          end
        end
        OP_FILL: begin
          for (int i = 0; i < int'(data); i++) begin
            logic [31:0] word;
            word = fill_word(arg2, i, arg3, arg4, int'(flags[3:0]));
            if (flags[4]) read_register(address[15:0] + i[15:0], word);
            else write_register(address[15:0] + i[15:0], word);
          end
        end
        OP_LOAD: begin
          for (int i = 0; i < int'(data); i++) begin
            logic [31:0] word;
            word = data_words[(int'(arg2) + i) % DATA_SIZE];
            if (flags[4]) read_register(address[15:0] + i[15:0], word);
            else write_register(address[15:0] + i[15:0], word);
          end
        end
        OP_WATCHDOG: watchdog_cycles = longint'(data);
        OP_END: begin
          @(negedge clk);
          wait (!streams_busy);
          @(negedge clk);
          wait (flights_empty);
          repeat (40) @(negedge clk);
          finish_bench();
        end
        default: begin
          fail($sformatf("unknown script operation %h at %0d", op, pc - 1));
          finish_bench();
        end
      endcase
    end
  endtask

endmodule
