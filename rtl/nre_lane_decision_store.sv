// Decision memories of a lane, the flip count and the decision output.
// Decisions are packed 64 to a word, and each central word is written to the
// memory that the pass's parity selects while the other memory is read at the
// same address. After the first pass the two words are compared and their
// differences counted. On request the central words of the last pass are read
// ahead into a four-word buffer and sent one a cycle while the registered
// ready is high.
module nre_lane_decision_store (
  input  logic        clk,
  input  logic        reset,

  input  logic        pass_start,
  input  logic        first_pass,
  input  logic        parity,
  input  logic [7:0]  first_word,
  input  logic [7:0]  last_word,

  input  logic        decision_valid,
  input  logic        decision,
  input  logic [13:0] decision_index,
  output logic [13:0] flips,

  input  logic        output_start,
  input  logic        output_ready,
  output logic        output_valid,
  output logic [63:0] output_data
);

  logic        pass_first;
  logic        pass_parity;

  logic [63:0] packed_word;
  logic [7:0]  word_index;
  logic        word_done;
  logic        word_central;
  logic        word_write;

  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [63:0] ram_read_data [2];

  logic        compare_issued;
  logic        compare_returning;
  logic        difference_valid;
  logic [63:0] difference;
  logic        partial_valid;
  logic [7:0][3:0] partial_count;
  logic        count_valid;
  logic [6:0]  word_count;

  logic        output_active;
  logic        output_side;
  logic [7:0]  output_word;
  logic        output_request;
  logic        output_issued;
  logic        output_returning;
  logic        returning_side;
  logic [2:0]  output_credit;

  logic [3:0][63:0] buffer_word;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;

  // Pass settings
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_first <= first_pass;
      pass_parity <= parity;
    end
  end

  // Packing
  always_ff @(posedge clk) begin
    if (decision_valid) begin
      packed_word <= {decision, packed_word[63:1]};
    end
  end

  assign word_index = decision_index[13:6];
  assign word_done = decision_valid && (decision_index[5:0] == 6'd63);
  assign word_central = (word_index >= first_word) && (word_index <= last_word);
  assign word_write = word_done && word_central;

  // Output reads, ahead of the buffer by at most its free space
  assign output_credit = buffer_count + 3'(output_issued) + 3'(output_returning);
  assign output_request = output_active && !word_write && (output_credit < 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_active <= 1'b0;
    end else if (output_start) begin
      output_active <= 1'b1;
    end else if (output_request && (output_word == last_word)) begin
      output_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_start) begin
      output_word <= first_word;
      output_side <= pass_parity;
    end else if (output_request) begin
      output_word <= output_word + 8'd1;
    end
  end

  // Memory port registers
  always_ff @(posedge clk) begin
    if (word_write) begin
      ram_address <= word_index;
      ram_write_data <= {decision, packed_word[63:1]};
    end else if (output_request) begin
      ram_address <= output_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (reset) begin
        ram_enable[side] <= 1'b0;
        ram_write[side] <= 1'b0;
      end else begin
        ram_enable[side] <= (word_write && ((pass_parity == 1'(side)) || !pass_first)) || (output_request && (output_side == 1'(side)));
        ram_write[side] <= word_write && (pass_parity == 1'(side));
      end
    end
  end

  nre_sram_256x64 u_decision_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  nre_sram_256x64 u_decision_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  // Flip count
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_issued <= 1'b0;
      compare_returning <= 1'b0;
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      compare_issued <= word_write && !pass_first;
      compare_returning <= compare_issued;
      difference_valid <= compare_returning;
      partial_valid <= difference_valid;
      count_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_returning) begin
      difference <= ram_read_data[!pass_parity] ^ ram_write_data;
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [3:0] group_ones;

    always_comb begin
      group_ones = '0;
      for (int position = 0; position < 8; position++) begin
        group_ones = group_ones + 4'(difference[8*group+position]);
      end
    end

    always_ff @(posedge clk) begin
      partial_count[group] <= group_ones;
    end
  end

  always_ff @(posedge clk) begin
    word_count <= 7'(partial_count[0]) + 7'(partial_count[1]) + 7'(partial_count[2]) + 7'(partial_count[3]) + 7'(partial_count[4]) + 7'(partial_count[5]) + 7'(partial_count[6]) + 7'(partial_count[7]);
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      flips <= '0;
    end else if (count_valid) begin
      flips <= flips + 14'(word_count);
    end
  end

  // Output buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      output_issued <= 1'b0;
      output_returning <= 1'b0;
    end else begin
      output_issued <= output_request;
      output_returning <= output_issued;
    end
  end

  always_ff @(posedge clk) begin
    returning_side <= output_side;
  end

  assign buffer_push = output_returning;
  assign buffer_pop = output_ready && (buffer_count != 3'd0);

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_word[buffer_write] <= ram_read_data[returning_side];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write <= buffer_write + 2'(buffer_push);
      buffer_read <= buffer_read + 2'(buffer_pop);
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_data <= '0;
    end else begin
      output_valid <= buffer_pop;
      if (buffer_pop) begin
        output_data <= buffer_word[buffer_read];
      end
    end
  end

endmodule
