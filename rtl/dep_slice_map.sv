// Map access port

module dep_slice_map (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              map_request,
  input  logic              map_write,
  input  logic [12:0]       map_address,
  input  logic [31:0]       map_write_data,
  input  logic              map_error_clear,
  output logic              map_ack,
  output logic [31:0]       map_read_data,
  output logic              map_error,
  input  logic [3:0]        gain_fetch,
  input  logic [1:0][7:0]   held_address,
  output logic [3:0]        gain_refetch,
  input  logic              coef_read,
  input  logic [5:0]        coef_address,
  output logic [3:0]        gain_ce,
  output logic [3:0]        gain_we,
  output logic [3:0][7:0]   gain_addr,
  output logic [127:0]      gain_wdata,
  input  logic [3:0][127:0] gain_rdata,
  output logic              coef_ce,
  output logic              coef_we,
  output logic [5:0]        coef_addr,
  output logic [255:0]      coef_wdata,
  input  logic [255:0]      coef_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ACCESS,
    CAPTURE,
    DONE
  } state_t;

  state_t       state;
  logic         is_gain;
  logic         is_coef;
  logic [1:0]   gain_sram;
  logic [7:0]   gain_word_address;
  logic [2:0]   part;
  logic         start;
  logic         part_valid;
  logic [10:0]  part_key;
  logic [7:0]   part_needed;
  logic         word_ready;
  logic [255:0] word_data;
  logic         word_taken;
  logic         error_pulse;
  logic [3:0]   gain_grant;
  logic         coef_grant;
  logic         granted;
  logic [127:0] gain_word;
  logic [31:0]  gain_part;
  logic [31:0]  coef_part;

  // Decode the part address
  assign is_gain = ~map_address[12];
  assign is_coef = map_address[12:9] == 4'b1000;
  assign gain_sram = {map_address[11], map_address[2]};
  assign gain_word_address = map_address[10:3];
  assign part = is_gain ? {1'b0, map_address[1:0]} : map_address[2:0];

  assign start = (state == IDLE) & map_request;

  // Stage written parts until the word is whole
  assign part_valid = start & map_write & (is_gain | is_coef);
  assign part_key = is_gain ? {1'b0, map_address[11:2]} : {2'b10, 3'd0, map_address[8:3]};
  assign part_needed = is_gain ? 8'h0F : 8'hFF;

  dep_map_stage #(
    .PARTS    (8),
    .KEY_BITS (11)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_valid  (part_valid),
    .part_key    (part_key),
    .part_index  (part),
    .part_needed (part_needed),
    .part_data   (map_write_data),
    .word_ready  (word_ready),
    .word_key    (),
    .word_data   (word_data),
    .word_taken  (word_taken),
    .error_pulse (error_pulse)
  );

  // Use an SRAM only in a cycle that the data path leaves free
  for (genvar i = 0; i < 4; i++) begin : g_gain_grant
    assign gain_grant[i] = (state == ACCESS) & is_gain & (gain_sram == i) & ~gain_fetch[i];
  end

  assign coef_grant = (state == ACCESS) & is_coef & ~coef_read;
  assign granted = (|gain_grant) | coef_grant;
  assign word_taken = granted & map_write;

  // Fetch a held gain word again when the map rewrites it
  for (genvar i = 0; i < 4; i++) begin : g_refetch
    assign gain_refetch[i] = gain_grant[i] & map_write & (gain_word_address == held_address[i % 2]);
  end

  // Drive the SRAMs. No write is stored at the edge at which the slice's
  // reset takes effect, since that edge clears map_ack before the top sees it.
  for (genvar i = 0; i < 4; i++) begin : g_gain_port
    assign gain_ce[i] = gain_fetch[i] | gain_grant[i];
    assign gain_we[i] = gain_grant[i] & map_write & rst_n;
    assign gain_addr[i] = gain_fetch[i] ? held_address[i % 2] : gain_word_address;
  end

  assign gain_wdata = word_data[127:0];
  assign coef_ce = coef_read | coef_grant;
  assign coef_we = coef_grant & map_write & rst_n;
  assign coef_addr = coef_read ? coef_address : map_address[8:3];
  assign coef_wdata = word_data;

  // Step through the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      map_ack <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            if ((is_gain || is_coef) && map_write) begin
              state <= CHECK;
            end
            else if (is_gain || is_coef) begin
              state <= ACCESS;
            end
            else begin
              state <= DONE;
              map_ack <= 1'b1;
            end
          end
        end
        CHECK: begin
          if (word_ready) begin
            state <= ACCESS;
          end
          else begin
            state <= DONE;
            map_ack <= 1'b1;
          end
        end
        ACCESS: begin
          if (granted) begin
            if (map_write) begin
              state <= DONE;
              map_ack <= 1'b1;
            end
            else begin
              state <= CAPTURE;
            end
          end
        end
        CAPTURE: begin
          state <= DONE;
          map_ack <= 1'b1;
        end
        default: begin
          if (!map_request) begin
            state <= IDLE;
            map_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Return read data
  assign gain_word = gain_rdata[gain_sram];
  assign gain_part = gain_word[32*part[1:0] +: 32];
  assign coef_part = coef_rdata[32*part +: 32];

  always_ff @(posedge clk) begin
    if (start && !map_write) begin
      map_read_data <= '0;
    end
    else if (state == CAPTURE) begin
      map_read_data <= is_gain ? gain_part : coef_part;
    end
  end

  // Keep the staging error until it is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_error <= 1'b0;
    end
    else begin
      map_error <= error_pulse | (map_error & ~map_error_clear);
    end
  end

endmodule
