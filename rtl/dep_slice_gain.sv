// Gain stage with word prefetch

module dep_slice_gain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              run_start,
  input  logic              sample_valid,
  input  logic [23:0]       sample,
  input  logic              sample_first,
  input  logic              sample_bad,
  input  logic [3:0]        refetch,
  input  logic [3:0][127:0] gain_rdata,
  output logic [3:0]        fetch,
  output logic [1:0][7:0]   held_address,
  output logic              intensity_valid,
  output logic              intensity_high,
  output logic              intensity_first,
  output logic              intensity_bad,
  output logic [5:0]        intensity_column,
  output logic [23:0]       intensity
);

  logic [11:0]        channel;
  logic               energy_high;
  logic               word_done;
  logic [3:0]         fetch_returning;
  logic [127:0]       held_word [4];
  logic [127:0]       selected_word;
  logic [15:0]        selected_gain;

  logic               stage1_valid;
  logic               stage1_high;
  logic               stage1_first;
  logic               stage1_bad;
  logic [5:0]         stage1_column;
  logic [23:0]        stage1_sample;
  logic [26:0]        gain_digits;
  logic [26:0]        stage1_gain_digits;

  logic               stage2_valid;
  logic               stage2_high;
  logic               stage2_first;
  logic               stage2_bad;
  logic [5:0]         stage2_column;
  logic [42:0]        stage2_sum;
  logic [42:0]        stage2_carry;

  logic signed [24:0] sample_signed;
  logic [42:0]        scaled_sum;

  // Count the position from run rising
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      channel <= '0;
      energy_high <= 1'b0;
    end
    else if (sample_valid) begin
      energy_high <= ~energy_high;
      if (energy_high) begin
        channel <= channel + 12'd1;
      end
    end
  end

  // Address the even and odd words in use
  assign held_address[1] = channel[11:4];
  assign held_address[0] = channel[11:4] + {7'd0, channel[3]};

  // Fetch words at run rising, after each finished word and after a map write
  assign word_done = sample_valid & energy_high & (channel[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= '0;
      fetch_returning <= '0;
    end
    else begin
      if (run_start) begin
        fetch <= 4'b1111;
      end
      else if (word_done) begin
        fetch <= refetch | (channel[3] ? 4'b1010 : 4'b0101);
      end
      else begin
        fetch <= refetch;
      end
      fetch_returning <= fetch;
    end
  end

  // Load each gain word straight from its SRAM
  for (genvar i = 0; i < 4; i++) begin : g_word
    logic         word_clk;
    logic [127:0] gain_word;

    dep_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (fetch_returning[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      gain_word <= gain_rdata[i];
    end

    assign held_word[i] = gain_word;
  end

  // Select the sample's gain and recode it for the multiplier
  assign selected_word = held_word[{energy_high, channel[3]}];
  assign selected_gain = selected_word[16*channel[2:0] +: 16];

  dep_booth_recoder #(
    .B_BITS (18)
  ) u_recoder (
    .value  ({2'b00, selected_gain}),
    .digits (gain_digits)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_high <= energy_high;
    stage1_first <= sample_first;
    stage1_bad <= sample_bad;
    stage1_column <= channel[5:0];
    stage1_sample <= sample;
    stage1_gain_digits <= gain_digits;
  end

  // Multiply, keeping the product in carry-save form
  assign sample_signed = {1'b0, stage1_sample};

  dep_multiplier #(
    .A_BITS (25),
    .DIGITS (9)
  ) u_multiplier (
    .clk           (clk),
    .multiplicand  (sample_signed),
    .digits        (stage1_gain_digits),
    .product_sum   (stage2_sum),
    .product_carry (stage2_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_high <= stage1_high;
    stage2_first <= stage1_first;
    stage2_bad <= stage1_bad;
    stage2_column <= stage1_column;
  end

  // Round and saturate to 24 bits; the rounded product stays below 2^40
  assign scaled_sum = stage2_sum + stage2_carry + 43'd8192;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intensity_valid <= 1'b0;
    end
    else begin
      intensity_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    intensity_high <= stage2_high;
    intensity_first <= stage2_first;
    intensity_bad <= stage2_bad;
    intensity_column <= stage2_column;
    intensity <= (scaled_sum[39:38] != 2'd0) ? 24'hFFFFFF : scaled_sum[37:14];
  end

endmodule
