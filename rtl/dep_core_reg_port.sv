// Register port, reg_clk side

module dep_core_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_synced;
  logic raise;
  logic request_level;

  dep_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // Raise the request level only after the last round trip has closed
  assign raise = reg_req && !reg_ack && !request_level && !acknowledge_synced;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
    end
    else if (acknowledge_synced) begin
      request_level <= 1'b0;
    end
    else if (raise) begin
      request_level <= 1'b1;
    end
  end

  // Hold the request low with the synchronizer's second stage, which is
  // asserted at once. At power-up the clk side then never sees the register's
  // random value, even before reg_clk has ticked. That stage is released two
  // reg_clk edges before rst_n, and a reset of the minimum length has cleared
  // the register by then.
  assign request = request_level && early_rst_n;

  // Hold the access for the clk side while the request is up
  always_ff @(posedge reg_clk) begin
    if (raise) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end
  end

  // Acknowledge the host and hold the read data
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
    else if (request && acknowledge_synced) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end
    else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
