// Bad-channel maps and row buffers

module dep_core_bad_map (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run_start,
  input  logic [3:0]       row_end,
  input  logic [3:0][5:0]  stream_row,
  output logic [3:0][63:0] bad_row,
  input  logic             access_start,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [31:0]      access_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,
  output logic             stage_error
);

  localparam int LOADER = 4;
  localparam int START = 5;

  logic [3:0]   prefetch_request;
  logic         loader_request;
  logic [4:0]   requests;
  logic [4:0]   masked_requests;
  logic [4:0]   grant;
  logic [4:0]   last_grant;
  logic [5:0]   grant_row;
  logic [5:0]   owner;
  logic [5:0]   return_owner;
  logic         low_enable;
  logic         high_enable;
  logic         low_write;
  logic         high_write;
  logic         write_enable;
  logic [5:0]   sram_address;
  logic         swap;
  logic         refresh;
  logic         refresh_high;
  logic [5:0]   refresh_row;
  logic [255:0] low_word;
  logic [255:0] high_word;
  logic [255:0] read_word;
  logic [255:0] fetched_bad;
  logic         checking;
  logic         part_valid;
  logic         word_ready;
  logic [255:0] word_data;
  logic         word_taken;

  // Round-robin arbiter over the four streams and the loader
  assign requests = {loader_request, prefetch_request};
  assign masked_requests = requests & ~((last_grant << 1) - 5'd1);

  // The fetch of row 0 at RUN rising goes first and serves every stream
  always_comb begin
    if (run_start) begin
      grant = '0;
    end
    else if (masked_requests != '0) begin
      grant = masked_requests & (~masked_requests + 5'd1);
    end
    else begin
      grant = requests & (~requests + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end
    else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  // Pick the row of the granted access
  always_comb begin
    grant_row = '0;
    for (int stream = 0; stream < 4; stream++) begin
      if (grant[stream]) begin
        grant_row = stream_row[stream] + 6'd1;
      end
    end
    if (grant[LOADER]) begin
      grant_row = access_address[8:3];
    end
  end

  // Register the SRAM inputs. A write also reads the row of the other map,
  // so that the row buffers can take the whole new row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      low_enable <= 1'b0;
      high_enable <= 1'b0;
      low_write <= 1'b0;
      high_write <= 1'b0;
    end
    else begin
      owner <= {run_start, grant};
      low_enable <= run_start || grant[3:0] != '0 || (grant[LOADER] && (access_write || !access_address[9]));
      high_enable <= run_start || grant[3:0] != '0 || (grant[LOADER] && (access_write || access_address[9]));
      low_write <= grant[LOADER] && access_write && !access_address[9];
      high_write <= grant[LOADER] && access_write && access_address[9];
    end
  end

  assign write_enable = low_write || high_write;

  always_ff @(posedge clk) begin
    sram_address <= grant_row;
  end

  dep_sram_64x256 u_bad_low (
    .clk   (clk),
    .ce    (low_enable),
    .we    (low_write),
    .addr  (sram_address),
    .wdata (word_data),
    .rdata (low_word)
  );

  dep_sram_64x256 u_bad_high (
    .clk   (clk),
    .ce    (high_enable),
    .we    (high_write),
    .addr  (sram_address),
    .wdata (word_data),
    .rdata (high_word)
  );

  // Mark whose read data is on the SRAM outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_owner <= '0;
      swap <= 1'b0;
      refresh <= 1'b0;
    end
    else begin
      return_owner <= {owner[START], owner[LOADER] && !write_enable, owner[3:0]};
      swap <= return_owner[START];
      refresh <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    refresh_high <= high_write;
    refresh_row <= sram_address;
  end

  // Take the union of both maps for the row on the SRAM outputs. After a
  // write the written map's row comes from the staging word, because the
  // macro returns the old contents.
  assign fetched_bad = refresh ? word_data | (refresh_high ? low_word : high_word) : low_word | high_word;

  // Ask for the next row whenever a stream starts a row
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      prefetch_request <= '0;
    end
    else begin
      prefetch_request <= (prefetch_request & ~grant[3:0]) | row_end | {4{swap}};
    end
  end

  // Row buffers of each stream, holding the union of the two maps
  for (genvar stream = 0; stream < 4; stream++) begin : streams
    logic        next_match;
    logic        current_match;
    logic        next_clock;
    logic        current_clock;
    logic [63:0] next_bad;
    logic [63:0] current_bad;

    // Refresh every buffer that holds the written row after this edge. A
    // row end moves the next row into the current buffer at the same edge,
    // so the current buffer then takes the new row instead.
    assign next_match = refresh && refresh_row == stream_row[stream] + 6'd1;
    assign current_match = refresh && refresh_row == (row_end[stream] ? stream_row[stream] + 6'd1 : stream_row[stream]);

    dep_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (return_owner[stream] || return_owner[START] || next_match),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    always_ff @(posedge next_clock) begin
      next_bad <= fetched_bad[64*stream +: 64];
    end

    dep_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (swap || row_end[stream] || current_match),
      .test_enable (scan_en),
      .gated_clk   (current_clock)
    );

    always_ff @(posedge current_clock) begin
      current_bad <= current_match ? fetched_bad[64*stream +: 64] : next_bad;
    end

    assign bad_row[stream] = current_bad;
  end

  // Stage written parts, then write the whole word through the arbiter
  assign part_valid = access_start && access_write;
  assign word_taken = owner[LOADER] && write_enable;
  assign access_done = (checking && !word_ready) || word_taken || return_owner[LOADER];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      loader_request <= 1'b0;
    end
    else begin
      checking <= part_valid;
      if (grant[LOADER]) begin
        loader_request <= 1'b0;
      end
      else if ((access_start && !access_write) || (checking && word_ready)) begin
        loader_request <= 1'b1;
      end
    end
  end

  dep_map_stage #(
    .PARTS    (8),
    .KEY_BITS (7)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_valid  (part_valid),
    .part_key    (access_address[9:3]),
    .part_index  (access_address[2:0]),
    .part_needed (8'hFF),
    .part_data   (access_data),
    .word_ready  (word_ready),
    .word_key    (),
    .word_data   (word_data),
    .word_taken  (word_taken),
    .error_pulse (stage_error)
  );

  // Select the part that the host reads
  assign read_word = access_address[9] ? high_word : low_word;
  assign access_read_data = read_word[32*access_address[2:0] +: 32];

endmodule
