// Output wire stages and east port registers

module dep_core_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       slice_valid,
  input  logic [3:0][42:0] slice_data,
  output logic [3:0]       basis_valid,
  output logic [3:0][42:0] basis_data
);

  logic [3:0]       above_valid;
  logic [3:0][42:0] above_data;
  logic [3:0]       east_valid;
  logic [3:0][42:0] east_data;

  // Carry the valids toward the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_valid <= '0;
      east_valid <= '0;
      basis_valid <= '0;
    end
    else begin
      above_valid <= slice_valid;
      east_valid <= above_valid;
      basis_valid <= east_valid;
    end
  end

  always_ff @(posedge clk) begin
    above_data <= slice_data;
    east_data <= above_data;
  end

  // Hold each basis word until the next one
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (!rst_n) begin
        basis_data[stream] <= '0;
      end
      else if (east_valid[stream]) begin
        basis_data[stream] <= east_data[stream];
      end
    end
  end

endmodule
