// Reference log

module dep_core_ref_log (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run_start,
  input  logic             write,
  input  logic             read,
  input  logic [4:0]       address,
  input  logic [19:0]      write_data,
  output logic [19:0]      read_data,
  input  logic [3:0]       load,
  output logic [3:0][19:0] reference_low,
  output logic [3:0][19:0] reference_high
);

  logic [19:0]       table_data;
  logic [15:0][19:0] table_low;
  logic [15:0][19:0] table_high;
  logic [3:0][3:0]   upcoming_index;
  logic [3:0]        reload_pending;
  logic [3:0]        reload_grant;
  logic [3:0]        read_index;
  logic [19:0]       selected_low;
  logic [19:0]       selected_high;

  // Clear the table through its gated clocks while in reset
  assign table_data = rst_n ? write_data : '0;

  // Table entries, low energy at even addresses
  for (genvar entry = 0; entry < 16; entry++) begin : entries
    logic        low_clock;
    logic        high_clock;
    logic [19:0] low_value;
    logic [19:0] high_value;

    dep_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && address == 5'(2 * entry))),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    dep_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && address == 5'(2 * entry + 1))),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_value <= table_data;
    end

    always_ff @(posedge high_clock) begin
      high_value <= table_data;
    end

    assign table_low[entry] = low_value;
    assign table_high[entry] = high_value;
  end

  // Share one table read port between the host and the stream reloads,
  // the host first
  assign reload_grant = read ? '0 : reload_pending & (~reload_pending + 4'd1);

  always_comb begin
    read_index = address[4:1];
    for (int stream = 0; stream < 4; stream++) begin
      if (reload_grant[stream]) begin
        read_index = upcoming_index[stream];
      end
    end
  end

  assign selected_low = table_low[read_index];
  assign selected_high = table_high[read_index];
  assign read_data = address[0] ? selected_high : selected_low;

  // Each stream keeps a copy of the entry for its next view pair, so that the
  // first sample loads its references from a register and not from the table.
  // Host writes to that entry update the copy as they update the table.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (!rst_n || run_start) begin
        upcoming_index[stream] <= '0;
      end
      else if (load[stream]) begin
        upcoming_index[stream] <= upcoming_index[stream] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending <= '0;
    end
    else begin
      reload_pending <= (reload_pending & ~reload_grant) | load | {4{run_start}};
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : streams
    logic        update_low;
    logic        update_high;
    logic        upcoming_low_clock;
    logic        upcoming_high_clock;
    logic        reference_clock;
    logic [19:0] upcoming_low;
    logic [19:0] upcoming_high;
    logic [19:0] low_value;
    logic [19:0] high_value;

    assign update_low = write && address == {upcoming_index[stream], 1'b0};
    assign update_high = write && address == {upcoming_index[stream], 1'b1};

    dep_clock_gate u_upcoming_low_gate (
      .clk         (clk),
      .enable      (!rst_n || update_low || reload_grant[stream]),
      .test_enable (scan_en),
      .gated_clk   (upcoming_low_clock)
    );

    dep_clock_gate u_upcoming_high_gate (
      .clk         (clk),
      .enable      (!rst_n || update_high || reload_grant[stream]),
      .test_enable (scan_en),
      .gated_clk   (upcoming_high_clock)
    );

    // A host write in the same cycle as a reload is newer than the table
    always_ff @(posedge upcoming_low_clock) begin
      upcoming_low <= update_low || !rst_n ? table_data : selected_low;
    end

    always_ff @(posedge upcoming_high_clock) begin
      upcoming_high <= update_high || !rst_n ? table_data : selected_high;
    end

    // Load the references with the first sample of a view pair
    dep_clock_gate u_reference_gate (
      .clk         (clk),
      .enable      (!rst_n || load[stream]),
      .test_enable (scan_en),
      .gated_clk   (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
      low_value <= rst_n ? upcoming_low : '0;
      high_value <= rst_n ? upcoming_high : '0;
    end

    assign reference_low[stream] = low_value;
    assign reference_high[stream] = high_value;
  end

endmodule
