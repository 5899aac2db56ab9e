// Simulation model of the ASAP7 flop with asynchronous clear and set

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D;
  input RESETN;
  input SETN;
  input CLK;

  // Set wins over clear, as in the cell
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end
    else if (!RESETN) begin
      QN <= 1'b1;
    end
    else begin
      QN <= ~D;
    end
  end

endmodule
