// Radix-4 Booth recoder

module dep_booth_recoder #(
  parameter int B_BITS = 20
) (
  input  logic [B_BITS-1:0]       value,
  output logic [3*B_BITS/2-1:0]   digits
);

  logic [B_BITS:0] extended;

  assign extended = {value, 1'b0};

  // Encode each digit as {negative, two, one}
  for (genvar i = 0; i < B_BITS / 2; i++) begin : g_digit
    logic [2:0] bits;

    assign bits = extended[2*i +: 3];
    assign digits[3*i] = bits[1] ^ bits[0];
    assign digits[3*i+1] = (bits == 3'b011) || (bits == 3'b100);
    assign digits[3*i+2] = bits[2];
  end

endmodule
