// Dictionary fetch over cycles 4 to 6. The page's half and epoch are fixed at its
// first beat, each window with a tag hit asks bank L % 8 for word {half, L / 8}, and
// the arbitration drives the eight macros directly. The bank lines are registered
// next to the macros and then steered to the four candidates by the return crossbar.
module dictionary_fetch #(
  parameter int HASH_POSITIONS = 4
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  move,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic                                  beat_valid,
  input  logic                                  beat_first,
  input  logic                                  beat_last,
  input  logic [HASH_POSITIONS-1:0]             window_read,
  input  logic [HASH_POSITIONS-1:0][1:0]        window_hit,
  input  logic [HASH_POSITIONS-1:0][1:0][9:0]   window_line,
  input  logic                                  active_half,
  input  logic                                  epoch_valid,
  input  logic [15:0]                           epoch_number,
  input  logic [7:0]                            trainer_request,
  input  logic [7:0]                            trainer_force,
  input  logic [7:0]                            trainer_write,
  input  logic [63:0]                           trainer_address,
  input  logic [1023:0]                         trainer_write_data,
  output logic [7:0]                            trainer_grant,
  output logic [1023:0]                         read_data,
  output logic [1:0]                            half_busy,
  output logic                                  page_without_epoch,
  output logic [2:0]                            dropped,
  output logic [HASH_POSITIONS-1:0]             candidate_valid,
  output logic [HASH_POSITIONS-1:0][9:0]        candidate_line,
  output logic [HASH_POSITIONS-1:0][127:0]      candidate_bytes,
  output logic                                  beat_epoch_valid,
  output logic [15:0]                           beat_epoch_number
);

  logic                                page_open;
  logic                                page_half;
  logic                                page_epoch_valid;
  logic [15:0]                         page_epoch_number;
  logic                                half;
  logic                                use_epoch;
  logic [15:0]                         use_number;
  logic [HASH_POSITIONS-1:0]           request;
  logic [HASH_POSITIONS-1:0][9:0]      line;
  logic [HASH_POSITIONS-1:0][2:0]      bank;
  logic [HASH_POSITIONS-1:0][7:0]      word;
  logic [HASH_POSITIONS-1:0]           served;
  logic [HASH_POSITIONS-1:0]           fetched;
  logic [HASH_POSITIONS-1:0]           lost;
  logic [7:0]                          lookup_request;
  logic [7:0][7:0]                     lookup_address;
  logic [7:0]                          lookup_grant;

  // Half and epoch of the beat, taken from the trainer on a page's first beat
  assign half = beat_first ? active_half : page_half;
  assign use_epoch = beat_first ? epoch_valid : page_epoch_valid;
  assign use_number = beat_first ? epoch_number : page_epoch_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_open <= 1'b0;
      page_half <= 1'b0;
      page_epoch_valid <= 1'b0;
      page_epoch_number <= '0;
    end else if (move && beat_valid) begin
      page_open <= ~beat_last;
      page_half <= half;
      page_epoch_valid <= use_epoch;
      page_epoch_number <= use_number;
    end
  end

  assign page_without_epoch = page_open & ~page_epoch_valid;

  // Candidate lines of the beat's half
  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : window
    assign line[j] = window_line[j][half];
    assign bank[j] = line[j][2:0];
    assign word[j] = {half, line[j][9:3]};
    assign request[j] = beat_valid & use_epoch & window_hit[j][half];
  end

  position_arbiter #(
    .REQUESTERS  (HASH_POSITIONS),
    .BANKS       (8),
    .BANK_BITS   (3),
    .ADDRESS_BITS(8)
  ) arbiter (
    .request     (request),
    .bank        (bank),
    .address     (word),
    .served      (served),
    .bank_request(lookup_request),
    .bank_address(lookup_address)
  );

  // Dictionary banks
  for (genvar b = 0; b < 8; b++) begin : dictionary_bank
    logic         select;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    bank_arbiter #(
      .ADDRESS_BITS(8),
      .DATA_BITS   (128)
    ) access (
      .move              (move),
      .test_mode         (test_mode),
      .lookup_request    (lookup_request[b]),
      .lookup_address    (lookup_address[b]),
      .trainer_request   (trainer_request[b]),
      .trainer_force     (trainer_force[b]),
      .trainer_write     (trainer_write[b]),
      .trainer_address   (trainer_address[8*b+:8]),
      .trainer_write_data(trainer_write_data[128*b+:128]),
      .lookup_grant      (lookup_grant[b]),
      .trainer_grant     (trainer_grant[b]),
      .ram_select        (select),
      .ram_write         (write),
      .ram_address       (address),
      .ram_write_data    (write_data)
    );

    ram_dictionary ram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (move),
      .select    (select),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[128*b+:128])
    );
  end

  // Windows that read their line, and windows dropped for the counters
  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : outcome
    assign fetched[j] = served[j] & lookup_grant[bank[j]];
    assign lost[j] = beat_valid & use_epoch & (~window_read[j] | (request[j] & ~fetched[j]));
  end

  // Cycle 4 register beside the bank latches
  logic                           read_valid;
  logic                           read_half;
  logic                           read_epoch_valid;
  logic [15:0]                    read_epoch_number;
  logic [HASH_POSITIONS-1:0]      read_fetched;
  logic [HASH_POSITIONS-1:0]      read_lost;
  logic [HASH_POSITIONS-1:0][9:0] read_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_epoch_valid <= 1'b0;
      read_fetched <= '0;
      read_lost <= '0;
    end else if (move) begin
      read_valid <= beat_valid;
      read_half <= half;
      read_epoch_valid <= use_epoch;
      read_fetched <= fetched;
      read_lost <= lost;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      read_epoch_number <= use_number;
      read_line <= line;
    end
  end

  // Drops are counted as the beat leaves the read cycle, once per beat
  always_comb begin
    dropped = '0;
    for (int j = 0; j < HASH_POSITIONS; j++) begin
      dropped = dropped + 3'(read_lost[j]);
    end
    if (!(move && read_valid)) begin
      dropped = '0;
    end
  end

  // Halves in use at dictionary arbitration and read
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_busy[h] = (page_open & page_half == 1'(h))
                   | (beat_valid & half == 1'(h))
                   | (read_valid & read_half == 1'(h));
    end
  end

  // Cycle 5 register of the bank lines in the macro channels
  logic [7:0][127:0]              bank_line;
  logic                           line_epoch_valid;
  logic [15:0]                    line_epoch_number;
  logic [HASH_POSITIONS-1:0]      line_fetched;
  logic [HASH_POSITIONS-1:0][9:0] line_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_fetched <= '0;
      line_epoch_valid <= 1'b0;
    end else if (move) begin
      line_fetched <= read_fetched;
      line_epoch_valid <= read_epoch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      bank_line <= read_data;
      line_number <= read_line;
      line_epoch_number <= read_epoch_number;
    end
  end

  // Cycle 6 return crossbar, registered at the comparators
  logic [HASH_POSITIONS-1:0][127:0] crossbar;

  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : crossbar_port
    assign crossbar[j] = bank_line[line_number[j][2:0]];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= '0;
      beat_epoch_valid <= 1'b0;
    end else if (move) begin
      candidate_valid <= line_fetched;
      beat_epoch_valid <= line_epoch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      candidate_bytes <= crossbar;
      candidate_line <= line_number;
      beat_epoch_number <= line_epoch_number;
    end
  end

endmodule
