// Basis polynomial product array

module dep_slice_basis #(
  parameter int BASIS_MULTIPLIERS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pair_valid,
  input  logic               pair_bad,
  input  logic [29:0]        pair_low_digits,
  input  logic [29:0]        pair_high_digits,
  input  logic [125:0]       coefficients,
  output logic               result_valid,
  output logic               result_bad,
  output logic signed [20:0] result_iodine,
  output logic signed [20:0] result_water
);

  // Job schedule of one material, with iodine JOB_GAP cycles behind water
  localparam int JOB_GAP = (BASIS_MULTIPLIERS == 3) ? 2 : 1;
  localparam int ISSUE_Q5 = (BASIS_MULTIPLIERS == 5) ? 0 : 1;
  localparam int ISSUE_R1 = 3;
  localparam int ISSUE_R2 = (BASIS_MULTIPLIERS == 5) ? 3 : (BASIS_MULTIPLIERS == 4) ? 5 : 4;
  localparam int SUM2_STAGE = ISSUE_Q5 + 2;
  localparam int FINAL_STAGE = ISSUE_R2 + 2;
  localparam int DEPTH = ISSUE_R2 + 4;
  localparam int PRODUCTS = 5;
  localparam int ROUND1_BITS = (BASIS_MULTIPLIERS == 5) ? 21 : 28;

  // Product of kind k issues at this stage of its job
  function automatic int issue_stage(input int kind);
    case (kind)
      2:       return ISSUE_Q5;
      3:       return ISSUE_R1;
      4:       return ISSUE_R2;
      default: return 0;
    endcase
  endfunction

  // Multiplier that serves product k (q3, q4, q5, r1, r2) of a material
  function automatic int multiplier_for(input int kind, input int iodine);
    if (BASIS_MULTIPLIERS == 5) begin
      return kind;
    end
    else if (BASIS_MULTIPLIERS == 4) begin
      case (kind)
        0:       return 0;
        1:       return 1;
        2:       return (iodine != 0) ? 0 : 2;
        3:       return (iodine != 0) ? 3 : 2;
        default: return 3;
      endcase
    end
    else begin
      case (kind)
        0:       return 0;
        1:       return 1;
        2:       return 0;
        default: return 2;
      endcase
    end
  endfunction

  logic [JOB_GAP-1:0]        pair_delay;
  logic [DEPTH:0]            job_valid;
  logic [DEPTH:0]            job_iodine;
  logic [DEPTH:0]            job_bad;
  logic [29:0]               job_low [1:ISSUE_R1];
  logic [29:0]               job_high [1:ISSUE_R2];
  logic signed [20:0]        job_a0 [1:FINAL_STAGE];
  logic signed [20:0]        job_a1 [1:2];
  logic signed [20:0]        job_a2 [1:SUM2_STAGE];
  logic signed [20:0]        entry_coefficient [6];
  logic signed [26:0]        job_q3;
  logic signed [26:0]        job_q4;
  logic signed [26:0]        job_q5;
  logic signed [27:0]        job_s1;
  logic signed [27:0]        job_s2 [SUM2_STAGE+1:ISSUE_R2];
  logic [47:0]               job_total;
  logic signed [32:0]        job_final;
  logic signed [20:0]        job_basis;
  logic signed [20:0]        water_hold;

  logic signed [27:0]        product_a [PRODUCTS];
  logic [29:0]               product_b [PRODUCTS];
  logic                      product_valid [PRODUCTS];
  logic                      product_iodine [PRODUCTS];
  logic [47:0]               product_sum [PRODUCTS];
  logic [47:0]               product_carry [PRODUCTS];
  logic [47:0]               multiplier_sum [BASIS_MULTIPLIERS];
  logic [47:0]               multiplier_carry [BASIS_MULTIPLIERS];

  logic [40:0]               rounded_q3;
  logic [40:0]               rounded_q4;
  logic [40:0]               rounded_q5;
  logic [47:0]               total_sum;
  logic signed [49:0]        final_sum;
  logic                      above_range;
  logic                      below_range;
  logic signed [20:0]        saturated;

  // Start the water job with the pair and the iodine job JOB_GAP cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_delay <= '0;
    end
    else begin
      pair_delay <= JOB_GAP'({pair_delay, pair_valid});
    end
  end

  assign job_valid[0] = pair_valid | pair_delay[JOB_GAP-1];
  assign job_iodine[0] = pair_delay[JOB_GAP-1];
  assign job_bad[0] = pair_bad;

  // Take the coefficients of the entering job (water first, then iodine)
  if (JOB_GAP == 1) begin : g_entry_direct
    for (genvar i = 0; i < 6; i++) begin : g_coefficient
      assign entry_coefficient[i] = coefficients[21*i +: 21];
    end
  end
  else begin : g_entry_held
    // Keep the iodine coefficients, because the next channel's word can replace them before the iodine job starts
    logic [125:0] iodine_coefficients;

    always_ff @(posedge clk) begin
      if (pair_delay[0]) begin
        iodine_coefficients <= coefficients;
      end
    end

    for (genvar i = 0; i < 6; i++) begin : g_coefficient
      assign entry_coefficient[i] = job_iodine[0] ? iodine_coefficients[21*i +: 21] : coefficients[21*i +: 21];
    end
  end

  // Advance the job pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid[DEPTH:1] <= '0;
    end
    else begin
      job_valid[DEPTH:1] <= job_valid[DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    job_iodine[DEPTH:1] <= job_iodine[DEPTH-1:0];
    job_bad[DEPTH:1] <= job_bad[DEPTH-1:0];
  end

  always_ff @(posedge clk) begin
    job_low[1] <= pair_low_digits;
  end

  for (genvar n = 2; n <= ISSUE_R1; n++) begin : g_low
    always_ff @(posedge clk) begin
      job_low[n] <= job_low[n-1];
    end
  end

  always_ff @(posedge clk) begin
    job_high[1] <= pair_high_digits;
  end

  for (genvar n = 2; n <= ISSUE_R2; n++) begin : g_high
    always_ff @(posedge clk) begin
      job_high[n] <= job_high[n-1];
    end
  end

  always_ff @(posedge clk) begin
    job_a0[1] <= entry_coefficient[0];
  end

  for (genvar n = 2; n <= FINAL_STAGE; n++) begin : g_a0
    always_ff @(posedge clk) begin
      job_a0[n] <= job_a0[n-1];
    end
  end

  always_ff @(posedge clk) begin
    job_a1[1] <= entry_coefficient[1];
  end

  for (genvar n = 2; n <= 2; n++) begin : g_a1
    always_ff @(posedge clk) begin
      job_a1[n] <= job_a1[n-1];
    end
  end

  always_ff @(posedge clk) begin
    job_a2[1] <= entry_coefficient[2];
  end

  for (genvar n = 2; n <= SUM2_STAGE; n++) begin : g_a2
    always_ff @(posedge clk) begin
      job_a2[n] <= job_a2[n-1];
    end
  end

  // Operands of the five products
  assign product_a[0] = 28'(entry_coefficient[3]);
  assign product_b[0] = pair_low_digits;
  assign product_a[1] = 28'(entry_coefficient[4]);
  assign product_b[1] = pair_high_digits;

  if (ISSUE_Q5 == 0) begin : g_q5_entry
    assign product_a[2] = 28'(entry_coefficient[5]);
    assign product_b[2] = pair_high_digits;
  end
  else begin : g_q5_later
    logic signed [20:0] job_a5;

    always_ff @(posedge clk) begin
      job_a5 <= entry_coefficient[5];
    end

    assign product_a[2] = 28'(job_a5);
    assign product_b[2] = job_high[1];
  end

  assign product_a[3] = job_s1;
  assign product_b[3] = job_low[ISSUE_R1];
  assign product_a[4] = job_s2[ISSUE_R2];
  assign product_b[4] = job_high[ISSUE_R2];

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    assign product_valid[k] = job_valid[issue_stage(k)];
    assign product_iodine[k] = job_iodine[issue_stage(k)];
  end

  // Multipliers, each fed by the products that the schedule gives it
  for (genvar m = 0; m < BASIS_MULTIPLIERS; m++) begin : g_multiplier
    localparam int A_BITS = (m < 3) ? ROUND1_BITS : 28;

    logic signed [27:0]   operand_a;
    logic [29:0]          operand_b;
    logic [A_BITS+19:0]   sum;
    logic [A_BITS+19:0]   carry;

    always_comb begin
      logic found;
      found = 1'b0;
      operand_a = '0;
      operand_b = '0;
      for (int k = 0; k < PRODUCTS; k++) begin
        for (int iodine = 0; iodine < 2; iodine++) begin
          if (multiplier_for(k, iodine) == m) begin
            if (!found || (product_valid[k] && product_iodine[k] == iodine[0])) begin
              operand_a = product_a[k];
              operand_b = product_b[k];
            end
            found = 1'b1;
          end
        end
      end
    end

    dep_multiplier #(
      .A_BITS (A_BITS),
      .DIGITS (10)
    ) u_multiplier (
      .clk           (clk),
      .multiplicand  (operand_a[A_BITS-1:0]),
      .digits        (operand_b),
      .product_sum   (sum),
      .product_carry (carry)
    );

    assign multiplier_sum[m] = 48'(sum);
    assign multiplier_carry[m] = 48'(carry);
  end

  // Collect each product in carry-save form in the stage after its issue
  for (genvar k = 0; k < PRODUCTS; k++) begin : g_collect
    localparam int WATER_UNIT = multiplier_for(k, 0);
    localparam int IODINE_UNIT = multiplier_for(k, 1);

    assign product_sum[k] = job_iodine[issue_stage(k) + 1] ? multiplier_sum[IODINE_UNIT] : multiplier_sum[WATER_UNIT];
    assign product_carry[k] = job_iodine[issue_stage(k) + 1] ? multiplier_carry[IODINE_UNIT] : multiplier_carry[WATER_UNIT];
  end

  // Round the first products to 16 fraction bits. They fit in 41 bits, so bits 40:14 are the result.
  assign rounded_q3 = product_sum[0][40:0] + product_carry[0][40:0] + 41'd8192;
  assign rounded_q4 = product_sum[1][40:0] + product_carry[1][40:0] + 41'd8192;
  assign rounded_q5 = product_sum[2][40:0] + product_carry[2][40:0] + 41'd8192;

  always_ff @(posedge clk) begin
    job_q3 <= rounded_q3[40:14];
    job_q4 <= rounded_q4[40:14];
    job_q5 <= rounded_q5[40:14];
  end

  // Form the sums for the second round
  always_ff @(posedge clk) begin
    job_s1 <= 28'(job_a1[2]) + 28'(job_q3) + 28'(job_q4);
    job_s2[SUM2_STAGE+1] <= 28'(job_a2[SUM2_STAGE]) + 28'(job_q5);
  end

  for (genvar n = SUM2_STAGE + 2; n <= ISSUE_R2; n++) begin : g_s2
    always_ff @(posedge clk) begin
      job_s2[n] <= job_s2[n-1];
    end
  end

  // Add the second-round products. Their sum stays below 2^47 in magnitude, so 48 bits hold it.
  if (ISSUE_R1 == ISSUE_R2) begin : g_total_direct
    assign total_sum = product_sum[3] + product_carry[3] + product_sum[4] + product_carry[4];
  end
  else begin : g_total_held
    logic [47:0] job_r1 [ISSUE_R1+2:ISSUE_R2+1];

    always_ff @(posedge clk) begin
      job_r1[ISSUE_R1+2] <= product_sum[3] + product_carry[3];
    end

    for (genvar n = ISSUE_R1 + 3; n <= ISSUE_R2 + 1; n++) begin : g_r1
      always_ff @(posedge clk) begin
        job_r1[n] <= job_r1[n-1];
      end
    end

    assign total_sum = job_r1[ISSUE_R2+1] + product_sum[4] + product_carry[4];
  end

  always_ff @(posedge clk) begin
    job_total <= total_sum;
  end

  // Add a0 and round to 13 fraction bits
  assign final_sum = (50'(job_a0[FINAL_STAGE]) <<< 14) + 50'(signed'(job_total)) + 50'sd65536;

  always_ff @(posedge clk) begin
    job_final <= final_sum[49:17];
  end

  // Saturate to S7.13
  assign above_range = ~job_final[32] & (|job_final[31:20]);
  assign below_range = job_final[32] & ~(&job_final[31:20]);

  always_comb begin
    if (above_range) begin
      saturated = 21'sd1048575;
    end
    else if (below_range) begin
      saturated = -21'sd1048576;
    end
    else begin
      saturated = job_final[20:0];
    end
  end

  always_ff @(posedge clk) begin
    job_basis <= saturated;
  end

  // Hold the water result until the iodine result of the same pair
  always_ff @(posedge clk) begin
    if (job_valid[DEPTH] && !job_iodine[DEPTH]) begin
      water_hold <= job_basis;
    end
  end

  assign result_valid = job_valid[DEPTH] & job_iodine[DEPTH];
  assign result_bad = job_bad[DEPTH];
  assign result_iodine = job_basis;
  assign result_water = water_hold;

endmodule
