// West port registers

module dep_core_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       sample_valid,
  input  logic [3:0][23:0] sample_data,
  output logic [3:0]       port_valid,
  output logic [3:0][23:0] port_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end
    else begin
      port_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= sample_data;
  end

endmodule
