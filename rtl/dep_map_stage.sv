// Map word staging

module dep_map_stage #(
  parameter int PARTS    = 8,
  parameter int KEY_BITS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     part_valid,
  input  logic [KEY_BITS-1:0]      part_key,
  input  logic [$clog2(PARTS)-1:0] part_index,
  input  logic [PARTS-1:0]         part_needed,
  input  logic [31:0]              part_data,
  output logic                     word_ready,
  output logic [KEY_BITS-1:0]      word_key,
  output logic [PARTS*32-1:0]      word_data,
  input  logic                     word_taken,
  output logic                     error_pulse
);

  logic [PARTS-1:0] part_mask;
  logic [PARTS-1:0] part_select;
  logic [PARTS-1:0] kept_mask;
  logic [PARTS-1:0] next_mask;
  logic             occupied;
  logic             same_word;

  // Match the part against the staged word
  assign occupied = (|part_mask) & ~word_taken;
  assign same_word = part_key == word_key;
  assign error_pulse = part_valid & occupied & ~same_word;

  assign part_select = PARTS'(1) << part_index;
  assign kept_mask = (occupied & same_word) ? part_mask : '0;
  assign next_mask = kept_mask | part_select;

  // Track the parts received
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_mask <= '0;
      word_ready <= 1'b0;
    end
    else if (part_valid) begin
      part_mask <= next_mask;
      word_ready <= (next_mask & part_needed) == part_needed;
    end
    else if (word_taken) begin
      part_mask <= '0;
      word_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      word_key <= part_key;
    end
  end

  // Store the parts
  for (genvar j = 0; j < PARTS; j++) begin : g_part
    always_ff @(posedge clk) begin
      if (part_valid && part_select[j]) begin
        word_data[32*j +: 32] <= part_data;
      end
    end
  end

endmodule
