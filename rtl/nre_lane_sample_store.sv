// Sample memory of a lane and the one-sample-a-cycle feed into the detector.
// Beats are packed in pairs into 128-bit words, even beat in the low half, and
// written to the three banks on shared write data. A small read engine keeps
// the word being fed and the next word in registers, reading one word ahead,
// and refills both from word 0 after a pass or a write to the first two words,
// so the next pass can start without waiting for the memory.
module nre_lane_sample_store (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,

  input  logic        feed_start,
  input  logic [13:0] feed_last_index,
  output logic        sample_valid,
  output logic        sample_last,
  output logic [7:0]  sample
);

  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [2:0]   ram_enable;
  logic [2:0]   ram_write;
  logic [127:0] ram_read_data [3];

  logic         write_even;
  logic         write_odd;
  logic         feed_end;
  logic         restart;

  logic [9:0]   read_word;
  logic         read_request;
  logic         read_issued;
  logic         read_returning;
  logic [1:0]   issued_bank;
  logic [1:0]   returning_bank;

  logic [127:0] next_word;
  logic         next_full;
  logic [127:0] current_word;
  logic         current_full;
  logic         current_load;
  logic [3:0]   sample_slot;

  logic         start_pending;
  logic         feed_begin;
  logic         feeding;
  logic [13:0]  feed_index;

  // Beat packing
  assign write_even = write_enable && !write_address[0];
  assign write_odd = write_enable && write_address[0];

  // A new word 0 or 1, or the end of a feed, drops the prefetched words
  assign feed_end = feeding && (feed_index == feed_last_index);
  assign restart = reset || feed_end || (write_odd && (write_address[10:2] == 9'd0));

  // Read engine, idle in write cycles
  assign read_request = !restart && !write_odd && !next_full && !read_issued && !read_returning;
  assign current_load = next_full && (!current_full || (feeding && (sample_slot == 4'd15)));

  always_ff @(posedge clk) begin
    if (restart) begin
      read_word <= '0;
    end else if (read_request) begin
      read_word <= read_word + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= read_word[9:8];
    returning_bank <= issued_bank;
  end

  // Memory port registers, writes first
  always_ff @(posedge clk) begin
    if (write_odd) begin
      ram_address <= write_address[8:1];
    end else if (read_request) begin
      ram_address <= read_word[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_even) begin
      ram_write_data[63:0] <= write_data;
    end
    if (write_odd) begin
      ram_write_data[127:64] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (reset) begin
        ram_enable[bank] <= 1'b0;
        ram_write[bank] <= 1'b0;
      end else begin
        ram_enable[bank] <= (write_odd && (write_address[10:9] == 2'(bank))) || (read_request && (read_word[9:8] == 2'(bank)));
        ram_write[bank] <= write_odd && (write_address[10:9] == 2'(bank));
      end
    end
  end

  // Sample banks
  nre_sram_256x128 u_sample_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  nre_sram_256x128 u_sample_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  nre_sram_256x128 u_sample_ram2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[2])
  );

  // Word buffers
  always_ff @(posedge clk) begin
    if (read_returning) begin
      next_word <= ram_read_data[returning_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      next_full <= 1'b0;
    end else if (read_returning) begin
      next_full <= 1'b1;
    end else if (current_load) begin
      next_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      current_word <= next_word;
    end else if (feeding) begin
      current_word <= current_word >> 8;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      current_full <= 1'b0;
    end else if (current_load) begin
      current_full <= 1'b1;
    end
  end

  // Feed
  assign feed_begin = (feed_start || start_pending) && !feeding && current_full && next_full;

  always_ff @(posedge clk) begin
    if (reset || feed_begin) begin
      start_pending <= 1'b0;
    end else if (feed_start) begin
      start_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || feed_end) begin
      feeding <= 1'b0;
    end else if (feed_begin) begin
      feeding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_begin) begin
      feed_index <= '0;
      sample_slot <= '0;
    end else if (feeding) begin
      feed_index <= feed_index + 14'd1;
      sample_slot <= sample_slot + 4'd1;
    end
  end

  assign sample_valid = feeding;
  assign sample_last = feed_end;
  assign sample = current_word[7:0];

endmodule
