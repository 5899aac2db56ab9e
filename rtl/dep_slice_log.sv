// Log stage and reference subtraction

module dep_slice_log (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               reference_load,
  input  logic [19:0]        reference_low,
  input  logic [19:0]        reference_high,
  input  logic               intensity_valid,
  input  logic               intensity_high,
  input  logic               intensity_first,
  input  logic               intensity_bad,
  input  logic [5:0]         intensity_column,
  input  logic [23:0]        intensity,
  output logic               line_valid,
  output logic               line_high,
  output logic               line_bad,
  output logic [5:0]         line_column,
  output logic signed [19:0] line_integral
);

  localparam int FIRST = 4;
  localparam int LAST = 10;

  logic [LAST:FIRST]  stage_valid;
  logic [LAST:FIRST]  stage_high;
  logic [8:FIRST]     stage_first;
  logic [LAST:FIRST]  stage_bad;
  logic [5:0]         stage_column [FIRST:LAST];
  logic [9:FIRST]     stage_zero;
  logic [4:0]         stage_exponent [FIRST:8];
  logic [3:0]         stage_segment [5:7];
  logic [20:0]        stage_offset_digits [5:7];

  logic [23:0]        shift16;
  logic [23:0]        shift8;
  logic [23:0]        shift4;
  logic [23:0]        shift2;
  logic [23:0]        shift1;
  logic [4:0]         leading_zeros;
  logic [15:0]        mantissa;

  logic [20:0]        offset_digits;
  logic signed [10:0] table_c2;
  logic signed [10:0] segment_c2;
  logic [29:0]        first_sum;
  logic [29:0]        first_carry;
  logic [15:0]        table_c1;
  logic [29:0]        first_total;
  logic [14:0]        first_result;
  logic [31:0]        second_sum;
  logic [31:0]        second_carry;
  logic [17:0]        table_c0;
  logic [17:0]        rounded_c0;
  logic [31:0]        second_total;
  logic [18:0]        logarithm;
  logic signed [19:0] reference;

  logic signed [19:0] pending_low;
  logic signed [19:0] pending_high;
  logic signed [19:0] active_low;
  logic signed [19:0] active_high;
  logic               reference_apply;
  logic               pending_clk;
  logic               active_clk;
  logic signed [20:0] difference;
  logic signed [19:0] subtracted;

  // Carry the tags along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[LAST-1:FIRST], intensity_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_high <= {stage_high[LAST-1:FIRST], intensity_high};
    stage_first <= {stage_first[7:FIRST], intensity_first};
    stage_bad <= {stage_bad[LAST-1:FIRST], intensity_bad};
    stage_column[FIRST] <= intensity_column;
  end

  for (genvar n = FIRST + 1; n <= LAST; n++) begin : g_column
    always_ff @(posedge clk) begin
      stage_column[n] <= stage_column[n-1];
    end
  end

  for (genvar n = FIRST + 1; n <= 8; n++) begin : g_exponent
    always_ff @(posedge clk) begin
      stage_exponent[n] <= stage_exponent[n-1];
    end
  end

  for (genvar n = 6; n <= 7; n++) begin : g_segment
    always_ff @(posedge clk) begin
      stage_segment[n] <= stage_segment[n-1];
    end
  end

  for (genvar n = 6; n <= 7; n++) begin : g_offset
    always_ff @(posedge clk) begin
      stage_offset_digits[n] <= stage_offset_digits[n-1];
    end
  end

  // Shift the leading one to bit 23
  assign leading_zeros[4] = intensity[23:8] == 16'd0;
  assign shift16 = leading_zeros[4] ? {intensity[7:0], 16'd0} : intensity;
  assign leading_zeros[3] = shift16[23:16] == 8'd0;
  assign shift8 = leading_zeros[3] ? {shift16[15:0], 8'd0} : shift16;
  assign leading_zeros[2] = shift8[23:20] == 4'd0;
  assign shift4 = leading_zeros[2] ? {shift8[19:0], 4'd0} : shift8;
  assign leading_zeros[1] = shift4[23:22] == 2'd0;
  assign shift2 = leading_zeros[1] ? {shift4[21:0], 2'd0} : shift4;
  assign leading_zeros[0] = ~shift2[23];
  assign shift1 = leading_zeros[0] ? {shift2[22:0], 1'b0} : shift2;

  always_ff @(posedge clk) begin
    stage_zero <= {stage_zero[8:FIRST], ~shift1[23]};
    stage_exponent[FIRST] <= 5'd23 - leading_zeros;
    mantissa <= shift1[22:7];
  end

  // Look up the segment and recode the offset d for both multiplies
  dep_log_table u_table_quadratic (
    .segment (mantissa[15:12]),
    .c0      (),
    .c1      (),
    .c2      (table_c2)
  );

  dep_booth_recoder #(
    .B_BITS (14)
  ) u_recoder (
    .value  ({2'b00, mantissa[11:0]}),
    .digits (offset_digits)
  );

  always_ff @(posedge clk) begin
    stage_segment[5] <= mantissa[15:12];
    stage_offset_digits[5] <= offset_digits;
    segment_c2 <= table_c2;
  end

  // Multiply c2 by d
  dep_multiplier #(
    .A_BITS (16),
    .DIGITS (7)
  ) u_first_multiplier (
    .clk           (clk),
    .multiplicand  (16'(segment_c2)),
    .digits        (stage_offset_digits[5]),
    .product_sum   (first_sum),
    .product_carry (first_carry)
  );

  // Add c1 before dropping 12 bits, since c1 + ((c2 * d) >> 12) equals ((c1 << 12) + c2 * d) >> 12
  dep_log_table u_table_linear (
    .segment (stage_segment[6]),
    .c0      (),
    .c1      (table_c1),
    .c2      ()
  );

  assign first_total = {2'b00, table_c1, 12'd0} + first_sum + first_carry;

  always_ff @(posedge clk) begin
    first_result <= first_total[26:12];
  end

  // Multiply t by d, and look up c0 alongside
  dep_log_table u_table_constant (
    .segment (stage_segment[7]),
    .c0      (table_c0),
    .c1      (),
    .c2      ()
  );

  always_ff @(posedge clk) begin
    rounded_c0 <= table_c0 + 18'd8;
  end

  dep_multiplier #(
    .A_BITS (18),
    .DIGITS (7)
  ) u_second_multiplier (
    .clk           (clk),
    .multiplicand  ({3'b000, first_result}),
    .digits        (stage_offset_digits[7]),
    .product_sum   (second_sum),
    .product_carry (second_carry)
  );

  // Form L = (e << 14) + ((y + 8) >> 4). The rounded y comes from one add as (((c0 + 8) << 12) + t * d) >> 16.
  assign second_total = {2'b00, rounded_c0, 12'd0} + second_sum + second_carry;

  always_ff @(posedge clk) begin
    logarithm <= {stage_exponent[8] + {4'd0, second_total[30]}, second_total[29:16]};
  end

  // Take the references with the first sample of a view
  dep_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reference_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_low <= reference_low;
    pending_high <= reference_high;
  end

  // Apply them when that sample reaches the subtraction
  assign reference_apply = stage_valid[8] & stage_first[8];

  dep_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (reference_apply),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_low <= pending_low;
    active_high <= pending_high;
  end

  // Pick the sample's reference a stage early; the sample that applies new references takes them from pending
  always_ff @(posedge clk) begin
    if (stage_high[8]) begin
      reference <= reference_apply ? pending_high : active_high;
    end
    else begin
      reference <= reference_apply ? pending_low : active_low;
    end
  end

  // Subtract from the reference and saturate
  assign difference = 21'(reference) - signed'({2'b00, logarithm});

  always_comb begin
    if (stage_zero[9] || (difference[20:19] == 2'b01)) begin
      subtracted = 20'sd524287;
    end
    else if (difference[20:19] == 2'b10) begin
      subtracted = -20'sd524288;
    end
    else begin
      subtracted = difference[19:0];
    end
  end

  always_ff @(posedge clk) begin
    line_integral <= subtracted;
  end

  assign line_valid = stage_valid[LAST];
  assign line_high = stage_high[LAST];
  assign line_bad = stage_bad[LAST];
  assign line_column = stage_column[LAST];

endmodule
