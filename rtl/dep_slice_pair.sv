// Pair stage and coefficient word

module dep_slice_pair (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               line_valid,
  input  logic               line_high,
  input  logic               line_bad,
  input  logic [5:0]         line_column,
  input  logic signed [19:0] line_integral,
  input  logic [255:0]       coef_rdata,
  output logic               coef_read,
  output logic [5:0]         coef_address,
  output logic               pair_valid,
  output logic               pair_bad,
  output logic [29:0]        pair_low_digits,
  output logic [29:0]        pair_high_digits,
  output logic [125:0]       coefficients
);

  logic signed [19:0] low_hold;
  logic               coef_returning;
  logic               iodine_clk;
  logic               current_clk;
  logic [125:0]       iodine_coefficients;
  logic [29:0]        low_digits;
  logic [29:0]        high_digits;

  // Read the column's coefficients as its low-energy sample enters
  assign coef_read = line_valid & ~line_high;
  assign coef_address = line_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_returning <= 1'b0;
    end
    else begin
      coef_returning <= coef_read;
    end
  end

  // Present the water coefficients with the pair and the iodine ones a cycle later
  dep_clock_gate u_iodine_gate (
    .clk         (clk),
    .enable      (coef_returning),
    .test_enable (scan_en),
    .gated_clk   (iodine_clk)
  );

  always_ff @(posedge iodine_clk) begin
    iodine_coefficients <= coef_rdata[251:126];
  end

  dep_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (coef_returning | pair_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    coefficients <= coef_returning ? coef_rdata[125:0] : iodine_coefficients;
  end

  // Hold the low-energy line integral until its partner arrives
  always_ff @(posedge clk) begin
    if (coef_read) begin
      low_hold <= line_integral;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end
    else begin
      pair_valid <= line_valid & line_high;
    end
  end

  // Pair them as Booth digits, because they are only ever multipliers from here on
  dep_booth_recoder #(
    .B_BITS (20)
  ) u_low_recoder (
    .value  (low_hold),
    .digits (low_digits)
  );

  dep_booth_recoder #(
    .B_BITS (20)
  ) u_high_recoder (
    .value  (line_integral),
    .digits (high_digits)
  );

  always_ff @(posedge clk) begin
    if (line_valid && line_high) begin
      pair_low_digits <= low_digits;
      pair_high_digits <= high_digits;
      pair_bad <= line_bad;
    end
  end

endmodule
