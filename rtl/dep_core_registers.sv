// Register access, clk side

module dep_core_registers (
  input  logic             clk,
  input  logic             rst_n,

  // Register crossing
  input  logic             request,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  input  logic             held_write,
  input  logic [15:0]      held_address,
  input  logic [31:0]      held_data,

  // Held access
  output logic             access_write,
  output logic [15:0]      access_address,
  output logic [31:0]      access_data,

  // Run control and status
  output logic             run,
  output logic             run_start,
  output logic             accepting,
  input  logic [3:0]       dropped_pulse,
  input  logic [3:0]       rate_error_pulse,
  input  logic [3:0][15:0] view_count,

  // Reference log
  output logic             reference_write,
  output logic             reference_read,
  input  logic [19:0]      reference_data,

  // Bad maps
  output logic             bad_start,
  input  logic             bad_done,
  input  logic [31:0]      bad_read_data,
  input  logic             bad_error_pulse,

  // Slice map ports
  output logic [3:0]       map_req,
  input  logic [3:0]       map_ack,
  input  logic [3:0][31:0] map_rdata,
  input  logic [3:0]       map_error,
  output logic [3:0]       map_error_clear
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_SLICE,
    STATE_BAD
  } access_state_t;

  access_state_t state;
  logic          request_synced;
  logic          abandoned;
  logic          start;
  logic          execute;
  logic          slice_done;
  logic          finish;
  logic [1:0]    slice_index;
  logic          slice_map;
  logic          slice_status;
  logic          bad_area;
  logic          reference_area;
  logic          ctrl_address;
  logic          status_address;
  logic          view_address;
  logic          id_address;
  logic          write_strobe;
  logic          ctrl_write;
  logic          status_write;
  logic [23:0]   status_clear;
  logic [31:0]   local_value;
  logic [31:0]   result;
  logic [3:0]    warmup;
  logic [3:0]    dropped;
  logic [3:0]    start_error;
  logic [3:0]    rate_error;
  logic          bad_error;
  logic          in_reset;
  logic          slice_write_pending;
  logic          map_write_done;

  dep_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Decode the held address
  assign slice_index = access_address[14:13];
  assign slice_map = !access_address[15] && (!access_address[12] || access_address[11:9] == 3'd0);
  assign slice_status = !access_address[15] && access_address[12:0] == 13'h1FFF;
  assign bad_area = access_address[15:10] == 6'b100000;
  assign reference_area = access_address[15:5] == 11'h480;
  assign ctrl_address = access_address == 16'hA000;
  assign status_address = access_address == 16'hA001;
  assign view_address = access_address[15:2] == 14'h2801;
  assign id_address = access_address == 16'hA00F;

  // Sequence one access per request
  assign start = state == STATE_IDLE && request_synced && !acknowledge;
  assign execute = state == STATE_EXECUTE;
  assign slice_done = state == STATE_SLICE && map_req[slice_index] && map_ack[slice_index];
  assign finish = (execute && !slice_map && !bad_area) || slice_done || (state == STATE_BAD && bad_done);
  assign bad_start = execute && bad_area;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (slice_map) begin
            state <= STATE_SLICE;
          end
          else if (bad_area) begin
            state <= STATE_BAD;
          end
          else begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_data <= held_data;
    end
  end

  // Note a request that the reg_clk side dropped before the access finished
  always_ff @(posedge clk) begin
    if (start) begin
      abandoned <= 1'b0;
    end
    else if (!request_synced) begin
      abandoned <= 1'b1;
    end
  end

  // The slices leave their map ports running for two edges after this
  // logic is reset. Note a slice map write whose map_req was up when the
  // reset took effect, since the slice may still store it.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
    if (rst_n) begin
      slice_write_pending <= 1'b0;
    end
    else if (!in_reset) begin
      slice_write_pending <= state == STATE_SLICE && access_write && map_req[slice_index];
    end
  end

  // A map write stored in the cycle at whose end the reset takes effect, or
  // by a slice after it, is done: it must be acknowledged, not done again
  assign map_write_done = access_write && ((state == STATE_BAD && bad_done) || slice_done
                                           || (slice_write_pending && map_ack[slice_index]));

  // Keep an acknowledge through reset while the request is still up, so
  // that an access done before the reset is not done a second time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= (acknowledge || (map_write_done && !abandoned)) && request_synced;
    end
    else if (finish) begin
      acknowledge <= request_synced && !abandoned;
    end
    else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Forward map parts to the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req <= '0;
    end
    else if (slice_done) begin
      map_req[slice_index] <= 1'b0;
    end
    else if (state == STATE_SLICE && !map_ack[slice_index]) begin
      map_req[slice_index] <= 1'b1;
    end
  end

  // Read the local registers
  always_comb begin
    local_value = '0;
    if (slice_status) begin
      local_value[0] = map_error[slice_index];
    end
    if (reference_area) begin
      local_value[19:0] = reference_data;
    end
    if (ctrl_address) begin
      local_value[0] = run;
    end
    if (status_address) begin
      local_value = {8'd0, rate_error, 3'd0, accepting, start_error, dropped, 3'd0, bad_error, map_error};
    end
    if (view_address) begin
      local_value[15:0] = view_count[access_address[1:0]];
    end
    if (id_address) begin
      local_value = 32'h4445_5001;
    end
  end

  always_comb begin
    case (state)
      STATE_SLICE: result = map_rdata[slice_index];
      STATE_BAD: result = bad_read_data;
      default: result = local_value;
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish && !access_write) begin
      read_data <= result;
    end
  end

  // Write the local registers
  assign write_strobe = execute && access_write;
  assign ctrl_write = write_strobe && ctrl_address;
  assign status_write = write_strobe && status_address;
  assign reference_write = write_strobe && reference_area;
  assign reference_read = execute && !access_write && reference_area;
  assign status_clear = status_write ? access_data[23:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_start <= 1'b0;
    end
    else begin
      run_start <= ctrl_write && access_data[0] && !run;
      if (ctrl_write) begin
        run <= access_data[0];
      end
    end
  end

  // Open the input in the 16th cycle after the write that sets RUN
  always_ff @(posedge clk) begin
    if (!rst_n || (ctrl_write && !access_data[0])) begin
      warmup <= '0;
      accepting <= 1'b0;
    end
    else if (run && !accepting) begin
      warmup <= warmup + 4'd1;
      accepting <= warmup == 4'd14;
    end
  end

  // Sticky status bits, where a new event wins over a clear. A sample
  // dropped while RUN is set came in the start-up cycles, so it also marks a
  // start error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      start_error <= '0;
      rate_error <= '0;
      bad_error <= 1'b0;
      map_error_clear <= '0;
    end
    else begin
      dropped <= (dropped & ~status_clear[11:8]) | dropped_pulse;
      start_error <= (start_error & ~status_clear[15:12]) | (dropped_pulse & {4{run}});
      rate_error <= (rate_error & ~status_clear[23:20]) | rate_error_pulse;
      bad_error <= (bad_error && !status_clear[4]) || bad_error_pulse;
      map_error_clear <= status_clear[3:0];
    end
  end

endmodule
