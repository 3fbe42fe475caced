// The record of a new epoch is a byte stream of a 4-byte header (epoch number, line count)
// followed by lines 0 to lines-1 of the idle half. Line pairs are read in spare bank cycles
// into two pair slots and appended in order to a 64-byte queue, whose first 32 bytes are the
// window offered to the packer. The queue drops the bytes taken on each edge.
module record_buffer (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic [15:0]   epoch,
  input  logic [10:0]   lines,
  input  logic          half,
  input  logic [7:0]    port_granted,
  input  logic [1023:0] dict_rd_data,
  input  logic [5:0]    record_take,
  output logic [7:0]    read_load,
  output logic [7:0]    read_address,
  output logic [255:0]  record_window,
  output logic [5:0]    record_count,
  output logic          done
);

  logic active;

  // Header fields
  logic [15:0] header_epoch;
  logic [10:0] header_lines;

  always_ff @(posedge clk) begin
    if (start) begin
      header_epoch <= epoch;
      header_lines <= lines;
    end
  end

  // Line pair reads. Pair n goes to slot n mod 2 and to banks 2(n mod 4) and 2(n mod 4)+1.
  logic [10:0] request_line;
  logic        request_slot;
  logic [2:0]  even_bank;
  logic [2:0]  odd_bank;
  logic        request_odd;
  logic        request_pair;
  logic [1:0]  slot_full;
  logic [1:0]  slot_odd;
  logic [1:0]  even_pending;
  logic [1:0]  odd_pending;

  assign request_slot = request_line[1];
  assign even_bank = {request_line[2:1], 1'b0};
  assign odd_bank = {request_line[2:1], 1'b1};
  assign request_odd = (request_line + 11'd1) != header_lines;

  // A free slot also means that the same two banks finished their last reads
  assign request_pair = active & (request_line < header_lines) & ~slot_full[request_slot];

  always_comb begin
    read_load = 8'd0;
    read_load[even_bank] = request_pair;
    read_load[odd_bank] = request_pair & request_odd;
  end

  assign read_address = {half, request_line[9:3]};

  // Appending to the queue
  logic [10:0]  append_line;
  logic         append_slot;
  logic         header_pending;
  logic [6:0]   count;
  logic         space;
  logic         slot_ready;
  logic         append_header;
  logic         append_pair;
  logic [6:0]   append_length;
  logic         appended_all;

  assign append_slot = append_line[1];
  assign space = count <= 7'd32;
  assign slot_ready = slot_full[append_slot] & ~even_pending[append_slot] & ~odd_pending[append_slot];
  assign append_header = active & header_pending & space;
  assign append_pair = active & ~header_pending & slot_ready & space;
  assign appended_all = ~header_pending & ~(append_line < header_lines);

  always_comb begin
    if (append_header) begin
      append_length = 7'd4;
    end else if (append_pair) begin
      append_length = slot_odd[append_slot] ? 7'd32 : 7'd16;
    end else begin
      append_length = 7'd0;
    end
  end

  // Record progress
  logic [6:0] total;
  logic [6:0] count_next;

  assign total = count + append_length;
  assign count_next = total - {1'b0, record_take};

  // Once everything is appended, the last take equals the count
  assign done = active & appended_all & ({1'b0, record_take} == count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      header_pending <= 1'b0;
      request_line <= 11'd0;
      append_line <= 11'd0;
    end else if (start) begin
      active <= 1'b1;
      header_pending <= 1'b1;
      request_line <= 11'd0;
      append_line <= 11'd0;
    end else begin
      if (done) begin
        active <= 1'b0;
      end
      if (append_header) begin
        header_pending <= 1'b0;
      end
      if (request_pair) begin
        request_line <= request_line + 11'd2;
      end
      if (append_pair) begin
        append_line <= append_line + 11'd2;
      end
    end
  end

  // Slot state
  for (genvar s = 0; s < 2; s++) begin : slot
    logic         even_clk;
    logic         odd_clk;
    logic         even_from_high;
    logic         odd_from_high;
    logic [127:0] even_line;
    logic [127:0] odd_line;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_full[s] <= 1'b0;
        slot_odd[s] <= 1'b0;
        even_pending[s] <= 1'b0;
        odd_pending[s] <= 1'b0;
      end else if (request_pair & (request_slot == s)) begin
        slot_full[s] <= 1'b1;
        slot_odd[s] <= request_odd;
        even_pending[s] <= 1'b1;
        odd_pending[s] <= request_odd;
      end else begin
        if (append_pair & (append_slot == s)) begin
          slot_full[s] <= 1'b0;
        end
        if (port_granted[2*s] | port_granted[2*s+4]) begin
          even_pending[s] <= 1'b0;
        end
        if (port_granted[2*s+1] | port_granted[2*s+5]) begin
          odd_pending[s] <= 1'b0;
        end
      end
    end

    // Each line is captured in the cycle after its grant, from one of two banks
    assign even_from_high = port_granted[2*s+4];
    assign odd_from_high = port_granted[2*s+5];

    clock_gate even_gate (
      .clk      (clk),
      .enable   (active & (port_granted[2*s] | port_granted[2*s+4])),
      .scan_en  (scan_en),
      .gated_clk(even_clk)
    );

    clock_gate odd_gate (
      .clk      (clk),
      .enable   (active & (port_granted[2*s+1] | port_granted[2*s+5])),
      .scan_en  (scan_en),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_line <= even_from_high ? dict_rd_data[128*(2*s+4) +: 128] : dict_rd_data[128*(2*s) +: 128];
    end

    always_ff @(posedge odd_clk) begin
      odd_line <= odd_from_high ? dict_rd_data[128*(2*s+5) +: 128] : dict_rd_data[128*(2*s+1) +: 128];
    end
  end

  // Bytes to append, placed behind the bytes already queued
  logic [255:0] append_data;
  logic [511:0] placed;
  logic [511:0] combined;
  logic [511:0] queue;

  always_comb begin
    if (header_pending) begin
      append_data = {224'd0, 5'd0, header_lines, header_epoch};
    end else if (append_slot) begin
      append_data = {slot[1].odd_line, slot[1].even_line};
    end else begin
      append_data = {slot[0].odd_line, slot[0].even_line};
    end
  end

  assign placed = {256'd0, append_data} << (8 * count[5:0]);

  for (genvar i = 0; i < 64; i++) begin : byte_merge
    assign combined[8*i +: 8] = (i < count) ? queue[8*i +: 8] : placed[8*i +: 8];
  end

  // Queue shift by the bytes taken. The take arrives late in the cycle, so the merge above
  // works from registers alone.
  logic queue_clk;

  clock_gate queue_gate (
    .clk      (clk),
    .enable   (active),
    .scan_en  (scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue <= combined >> (8 * record_take);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 7'd0;
      record_count <= 6'd0;
    end else begin
      count <= count_next;
      record_count <= (count_next > 7'd32) ? 6'd32 : count_next[5:0];
    end
  end

  assign record_window = queue[255:0];

endmodule
