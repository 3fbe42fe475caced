// Count-min sketch of sampled 16-byte strings in two 256x32 banks of 8-bit counters.
// A sample is taken every 2^k accepted beats, hashed to one counter in each bank, and
// both counters are read, incremented with saturation and written back over three cycles.
// A string whose smaller count crosses the threshold is offered for promotion.
module sketch_update (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         sample_valid,
  input  logic [255:0] sample_data,
  input  logic         sampling,
  input  logic [3:0]   sample_shift,
  input  logic [7:0]   threshold,
  input  logic         clear_start,
  output logic         clear_busy,
  output logic         promote,
  output logic [127:0] promote_string,
  output logic [15:0]  promote_hash
);

  // Sample slots
  logic [14:0] beat_count;
  logic [14:0] slot_mask;
  logic        slot;
  logic [1:0]  position;
  logic        take;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      slot_mask[i] = (i < 2) || (i < int'(sample_shift));
    end
  end

  assign slot = sample_valid & ((beat_count & slot_mask) == 15'd0);
  assign take = slot & sampling;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 15'd0;
      position <= 2'd0;
    end else begin
      if (sample_valid) begin
        beat_count <= beat_count + 15'd1;
      end
      if (take) begin
        position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
      end
    end
  end

  // String register and its hashes, which stay valid until the next sample
  logic        sample_clk;
  logic [1:0]  high_hash_top;
  logic [3:0]  unused_high_hash;
  logic [9:0]  high_hash_low;
  logic [9:0]  index0;
  logic [9:0]  index1;

  clock_gate sample_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    case (position)
      2'd1:    promote_string <= sample_data[191:64];
      2'd2:    promote_string <= sample_data[255:128];
      default: promote_string <= sample_data[127:0];
    endcase
  end

  hasher low_half (
    .window(promote_string[63:0]),
    .hash  (promote_hash)
  );

  // The indices use only bits 15, 14 and 9 to 0 of the upper window's hash
  hasher high_half (
    .window(promote_string[127:64]),
    .hash  ({high_hash_top, unused_high_hash, high_hash_low})
  );

  assign index0 = promote_hash[9:0] ^ high_hash_low;
  assign index1 = promote_hash[15:6] ^ {high_hash_low[7:0], high_hash_top};

  // Read, capture and write steps. Samples are at least four beats apart, so an update
  // always ends before the next one reads, and no two updates meet on a word.
  logic read_step;
  logic capture_step;
  logic write_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_step <= 1'b0;
      capture_step <= 1'b0;
      write_step <= 1'b0;
    end else begin
      read_step <= take;
      capture_step <= read_step;
      write_step <= capture_step;
    end
  end

  // Clear sweep
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_busy <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_busy <= clear_address != 8'hff;
      clear_address <= clear_address + 8'd1;
    end
  end

  // Banks
  logic        bank_enable;
  logic        bank_write;
  logic [31:0] read_word0;
  logic [31:0] read_word1;
  logic [31:0] write_word0;
  logic [31:0] write_word1;

  assign bank_enable = read_step | write_step | clear_busy;
  assign bank_write = write_step | clear_busy;

  ram_sketch row0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (clear_busy ? clear_address : index0[9:2]),
    .write_data(clear_busy ? 32'd0 : write_word0),
    .read_data (read_word0)
  );

  ram_sketch row1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (clear_busy ? clear_address : index1[9:2]),
    .write_data(clear_busy ? 32'd0 : write_word1),
    .read_data (read_word1)
  );

  // Old counts. The bank gets no clock edge between read and write, so its read word still
  // holds the other three counters when the write step merges in the new count.
  logic       capture_clk;
  logic [7:0] old_count0;
  logic [7:0] old_count1;
  logic [7:0] new_count0;
  logic [7:0] new_count1;
  logic [7:0] old_minimum;
  logic [7:0] new_minimum;

  clock_gate capture_gate (
    .clk      (clk),
    .enable   (capture_step),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    old_count0 <= read_word0[8*index0[1:0] +: 8];
    old_count1 <= read_word1[8*index1[1:0] +: 8];
  end

  // Saturating increment
  assign new_count0 = (old_count0 == 8'hff) ? old_count0 : old_count0 + 8'd1;
  assign new_count1 = (old_count1 == 8'hff) ? old_count1 : old_count1 + 8'd1;

  // Write words, merged byte by byte with fixed selects. A variable part-select on the left
  // becomes a shift by a negative amount in Yosys, which Verilator then gets wrong.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_word0[8*i +: 8] = (index0[1:0] == 2'(i)) ? new_count0 : read_word0[8*i +: 8];
      write_word1[8*i +: 8] = (index1[1:0] == 2'(i)) ? new_count1 : read_word1[8*i +: 8];
    end
  end

  // Promotion when the smaller count crosses the threshold. It is offered on the edge after
  // the write, while the string register still holds the sample.
  assign old_minimum = (old_count0 < old_count1) ? old_count0 : old_count1;
  assign new_minimum = (new_count0 < new_count1) ? new_count0 : new_count1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      promote <= 1'b0;
    end else begin
      promote <= write_step & (old_minimum < threshold) & (new_minimum >= threshold);
    end
  end

endmodule
