// Four-state reset testbench of the core

`timescale 1ns/1ps

module dep_core_xsim_tb;

  localparam real CLK_PERIOD = 0.9;
  localparam real REG_PERIOD = 20.0;
  localparam real REG_PHASE = 3.7;
  localparam real RESET_AT = 5.23;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int BURST_CYCLES = 24;
  localparam int TAIL_CYCLES = 100;
  localparam int ACK_LIMIT = 64;
  localparam logic [15:0] STATUS_ADDRESS = 16'hA001;
  localparam int SIGNALS = 22;
  localparam int REPORT_LIMIT = 12;

  // Every input and clock starts unknown
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic sample0_valid;
  logic sample1_valid;
  logic sample2_valid;
  logic sample3_valid;
  logic [23:0] sample0_data;
  logic [23:0] sample1_data;
  logic [23:0] sample2_data;
  logic [23:0] sample3_data;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;

  wire basis0_valid;
  wire basis1_valid;
  wire basis2_valid;
  wire basis3_valid;
  wire [42:0] basis0_data;
  wire [42:0] basis1_data;
  wire [42:0] basis2_data;
  wire [42:0] basis3_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;

  dep_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample0_valid (sample0_valid),
    .sample0_data  (sample0_data),
    .sample1_valid (sample1_valid),
    .sample1_data  (sample1_data),
    .sample2_valid (sample2_valid),
    .sample2_data  (sample2_data),
    .sample3_valid (sample3_valid),
    .sample3_data  (sample3_data),
    .basis0_valid  (basis0_valid),
    .basis0_data   (basis0_data),
    .basis1_valid  (basis1_valid),
    .basis1_data   (basis1_data),
    .basis2_valid  (basis2_valid),
    .basis2_data   (basis2_data),
    .basis3_valid  (basis3_valid),
    .basis3_data   (basis3_data),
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

  // Clocks
  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1'b0;
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
    end
  end

  // Checked outputs and their tallies
  string signal_name [SIGNALS];
  int unknown_count [SIGNALS];
  real first_unknown_ns [SIGNALS];
  int checks = 0;
  int unknowns = 0;
  int core_cycles = 0;
  int reg_cycles = 0;
  int failures = 0;
  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;

  task automatic check(input int index, input string name, input logic [63:0] value);
    signal_name[index] = name;
    checks++;
    if (^value === 1'bx) begin
      if (unknown_count[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      unknown_count[index]++;
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xsim: FAIL %s is %0h at %0.2f ns", name, value, $realtime);
      end
    end
  endtask

  // Sample every output in the middle of each clk cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      check(0, "basis0_valid", basis0_valid);
      check(1, "basis1_valid", basis1_valid);
      check(2, "basis2_valid", basis2_valid);
      check(3, "basis3_valid", basis3_valid);
      check(4, "basis0_data", basis0_data);
      check(5, "basis1_data", basis1_data);
      check(6, "basis2_data", basis2_data);
      check(7, "basis3_data", basis3_data);
      check(8, "u_slice0.out_valid", dut.u_slice0.out_valid);
      check(9, "u_slice1.out_valid", dut.u_slice1.out_valid);
      check(10, "u_slice2.out_valid", dut.u_slice2.out_valid);
      check(11, "u_slice3.out_valid", dut.u_slice3.out_valid);
      check(12, "u_slice0.map_ack", dut.u_slice0.map_ack);
      check(13, "u_slice1.map_ack", dut.u_slice1.map_ack);
      check(14, "u_slice2.map_ack", dut.u_slice2.map_ack);
      check(15, "u_slice3.map_ack", dut.u_slice3.map_ack);
      check(16, "u_slice0.map_error", dut.u_slice0.map_error);
      check(17, "u_slice1.map_error", dut.u_slice1.map_error);
      check(18, "u_slice2.map_error", dut.u_slice2.map_error);
      check(19, "u_slice3.map_error", dut.u_slice3.map_error);
    end
    if (reg_checking) begin
      reg_cycles++;
      check(20, "reg_ack", reg_ack);
      check(21, "reg_rdata", reg_rdata);
    end
  end

  // Sample streams: valid low and data unknown while idle
  task automatic streams_idle();
    sample0_valid = 1'b0;
    sample1_valid = 1'b0;
    sample2_valid = 1'b0;
    sample3_valid = 1'b0;
    sample0_data = 'x;
    sample1_data = 'x;
    sample2_data = 'x;
    sample3_data = 'x;
  endtask

  task automatic streams_sample();
    sample0_valid = 1'b1;
    sample1_valid = 1'b1;
    sample2_valid = 1'b1;
    sample3_valid = 1'b1;
    sample0_data = $urandom;
    sample1_data = $urandom;
    sample2_data = $urandom;
    sample3_data = $urandom;
  endtask

  // Register port: request low and access fields unknown while idle
  task automatic host_idle();
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("xsim: FAIL no acknowledge for the read of 0x%h within %0d reg_clk cycles", address, ACK_LIMIT);
      failures++;
    end
    data = reg_rdata;
    host_idle();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("xsim: FAIL reg_ack still high %0d reg_clk cycles after the request fell", ACK_LIMIT);
      failures++;
    end
  endtask

`ifdef XSIM_RTL
  // Each domain's own reset may change only at a rising edge of its clock,
  // outside test mode. Changes from or to an unknown value are not judged.
  real last_clk_rise = -1.0;
  real last_reg_rise = -1.0;
  int core_reset_changes = 0;
  int reg_reset_changes = 0;
  int reset_edge_faults = 0;
  logic core_reset_seen;
  logic reg_reset_seen;

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge reg_clk) last_reg_rise = $realtime;

  always @(dut.core_rst_n) begin
    if (test_mode === 1'b0 && !$isunknown(core_reset_seen) && !$isunknown(dut.core_rst_n)) begin
      core_reset_changes++;
      if ($realtime - last_clk_rise > 0.001) begin
        reset_edge_faults++;
        $display("xsim: FAIL core_rst_n became %b at %0.3f ns, %0.3f ns after the last clk edge",
                 dut.core_rst_n, $realtime, $realtime - last_clk_rise);
      end
    end
    core_reset_seen = dut.core_rst_n;
  end

  always @(dut.register_port_rst_n) begin
    if (test_mode === 1'b0 && !$isunknown(reg_reset_seen) && !$isunknown(dut.register_port_rst_n)) begin
      reg_reset_changes++;
      if ($realtime - last_reg_rise > 0.001) begin
        reset_edge_faults++;
        $display("xsim: FAIL register_port_rst_n became %b at %0.3f ns, %0.3f ns after the last reg_clk edge",
                 dut.register_port_rst_n, $realtime, $realtime - last_reg_rise);
      end
    end
    reg_reset_seen = dut.register_port_rst_n;
  end
`endif

  // Count the clock edges that each reset covers
  int core_reset_edges = 0;
  int reg_reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_reset_edges++;
    end
  end

  // Release each reset after its minimum length and start checking its domain
  initial begin
    #(RESET_AT);
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    streams_idle();
    core_checking = 1'b1;
    $display("xsim: rst_n released at %0.2f ns after %0d clk edges, checking the clk-domain outputs from here",
             $realtime, core_reset_edges);
  end

  initial begin
    #(RESET_AT);
    #(REG_RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
    host_idle();
    reg_checking = 1'b1;
    $display("xsim: reg_rst_n released at %0.2f ns after %0d reg_clk edges, checking reg_ack and reg_rdata from here",
             $realtime, reg_reset_edges);
  end

  // Stimulus
  initial begin
    logic [31:0] status;

    $display("xsim: clk %0.1f ns, reg_clk %0.1f ns, every input unknown until it is driven", CLK_PERIOD, REG_PERIOD);
    $display("xsim: checking basis<k>_valid, basis<k>_data, reg_ack, reg_rdata and u_slice<k> out_valid, map_ack, map_error in every clk cycle");

    // Assert both resets and tie the test inputs off
    #(RESET_AT);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("xsim: rst_n asserted for %0d clk cycles and reg_rst_n for %0d reg_clk cycles at %0.2f ns, valid and request unknown during reset",
             CORE_RESET_CYCLES, REG_RESET_CYCLES, $realtime);
    wait (core_checking && reg_checking);

    // Stay idle
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xsim: %0d idle cycles after both resets, %0d unknown samples", IDLE_CYCLES, unknowns);

    // Send a burst on every stream while RUN is clear
    for (int cycle = 0; cycle < BURST_CYCLES; cycle++) begin
      streams_sample();
      @(negedge clk);
    end
    streams_idle();
    $display("xsim: burst of %0d samples on every stream, %0d unknown samples", BURST_CYCLES, unknowns);

    // Read STATUS once
    host_read(STATUS_ADDRESS, status);
    $display("xsim: read STATUS = 0x%h, %0d unknown samples", status, unknowns);

    // Reset both domains again in mid-traffic, away from their clock edges
    fork
      begin
        for (int cycle = 0; cycle < 2 * CORE_RESET_CYCLES + 60; cycle++) begin
          streams_sample();
          @(negedge clk);
        end
        streams_idle();
      end
      begin
        @(posedge clk);
        #(0.37 * CLK_PERIOD);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(0.61 * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        #(0.29 * REG_PERIOD);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(0.43 * REG_PERIOD);
        reg_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge reg_clk);
    $display("xsim: both resets again in mid-traffic, off their clock edges, %0d unknown samples", unknowns);
`ifdef XSIM_RTL
    $display("xsim: internal resets changed %0d times (clk) and %0d times (reg_clk), %0d off their clock edges",
             core_reset_changes, reg_reset_changes, reset_edge_faults);
    if (core_reset_changes < 3 || reg_reset_changes < 3) begin
      $display("xsim: FAIL the internal resets changed too few times to judge");
      failures++;
    end
    failures += reset_edge_faults;
`endif

    repeat (TAIL_CYCLES) @(negedge clk);

    // Verdict
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("xsim: %s unknown in %0d cycles, first at %0.2f ns", signal_name[index], unknown_count[index], first_unknown_ns[index]);
      end
    end
    $display("xsim: %0d clk cycles after rst_n, %0d after reg_rst_n, %0d samples of %0d outputs, %0d unknown",
             core_cycles, reg_cycles, checks, SIGNALS, unknowns);
    if (unknowns == 0 && failures == 0 && core_cycles > 0 && reg_cycles > 0) begin
      $display("XSIM PASS");
    end
    else begin
      $display("XSIM FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("xsim: FAIL watchdog at %0.2f ns", $realtime);
    $display("XSIM FAIL");
    $finish;
  end

endmodule
