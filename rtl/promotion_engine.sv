// Promotion of the queue head into the idle half. The string is written to line wp of the
// idle dictionary half while its bucket word is read, and the word is written back with
// the new entry at the head of the idle chain. wp counts up when both writes are done.
module promotion_engine (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        restart,
  input  logic        active_half,
  input  logic        head_valid,
  input  logic [15:0] head_hash,
  input  logic [7:0]  dict_idle,
  input  logic [3:0]  bucket_idle,
  input  logic [7:0]  dict_granted,
  input  logic [3:0]  bucket_granted,
  output logic [7:0]  dict_load,
  output logic [7:0]  dict_address,
  output logic [3:0]  bucket_load,
  output logic        bucket_load_write,
  output logic [7:0]  bucket_address,
  output logic [15:0] bucket_entry,
  output logic        pop,
  output logic        idle,
  output logic [10:0] wp
);

  logic       busy;
  logic       line_pending;
  logic       read_pending;
  logic       write_pending;
  logic       start;
  logic [2:0] dict_bank;
  logic [1:0] bucket_bank;
  logic       line_granted;
  logic       word_granted;

  assign dict_bank = wp[2:0];
  assign bucket_bank = head_hash[1:0];
  assign line_granted = dict_granted[dict_bank];
  assign word_granted = bucket_granted[bucket_bank];

  assign start = ~busy & enable & head_valid & dict_idle[dict_bank] & bucket_idle[bucket_bank];
  assign pop = busy & ~line_pending & ~read_pending & ~write_pending;
  assign idle = ~busy;

  // Steps of one promotion
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      line_pending <= 1'b0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      line_pending <= 1'b1;
      read_pending <= 1'b1;
      write_pending <= 1'b0;
    end else begin
      if (pop) begin
        busy <= 1'b0;
      end
      if (line_granted) begin
        line_pending <= 1'b0;
      end
      if (word_granted) begin
        read_pending <= 1'b0;
        write_pending <= read_pending;
      end
    end
  end

  // Next free line of the idle half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wp <= 11'd0;
    end else if (restart) begin
      wp <= 11'd0;
    end else if (pop) begin
      wp <= wp + 11'd1;
    end
  end

  // Bank requests
  always_comb begin
    dict_load = 8'd0;
    dict_load[dict_bank] = start;
    bucket_load = 4'd0;
    bucket_load[bucket_bank] = start | (busy & read_pending & word_granted);
  end

  assign dict_address = {~active_half, wp[9:3]};
  assign bucket_load_write = busy;
  assign bucket_address = head_hash[9:2];
  assign bucket_entry = {head_hash[15:10], wp[9:0]};

endmodule
