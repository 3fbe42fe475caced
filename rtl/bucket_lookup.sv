// Bucket lookup over cycles 1 to 3. The window hashes are registered, each window
// asks bucket bank H[1:0] for word H[9:2], and the arbitration drives the macro pins
// directly. The read word is registered with the candidate line of each half already
// picked by the check tag, so dictionary arbitration only selects the page's half.
module bucket_lookup #(
  parameter int HASH_POSITIONS = 4
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               move,
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [HASH_POSITIONS-1:0][15:0]    window_hash,
  input  logic                               beat_valid,
  input  logic [3:0]                         trainer_request,
  input  logic [3:0]                         trainer_force,
  input  logic [3:0]                         trainer_write,
  input  logic [31:0]                        trainer_address,
  input  logic [255:0]                       trainer_write_data,
  output logic [3:0]                         trainer_grant,
  output logic [255:0]                       read_data,
  output logic [HASH_POSITIONS-1:0]          window_read,
  output logic [HASH_POSITIONS-1:0][1:0]     window_hit,
  output logic [HASH_POSITIONS-1:0][1:0][9:0] window_line
);

  logic [HASH_POSITIONS-1:0][15:0]    hash;
  logic [HASH_POSITIONS-1:0][1:0]     bank;
  logic [HASH_POSITIONS-1:0][7:0]     word;
  logic [HASH_POSITIONS-1:0][5:0]     tag;
  logic [HASH_POSITIONS-1:0]          served;
  logic [HASH_POSITIONS-1:0]          granted;
  logic [3:0]                         lookup_request;
  logic [3:0][7:0]                    lookup_address;
  logic [3:0]                         lookup_grant;
  logic [HASH_POSITIONS-1:0][5:0]     read_tag;
  logic [HASH_POSITIONS-1:0][1:0]     read_bank;
  logic [HASH_POSITIONS-1:0]          read_done;
  logic [HASH_POSITIONS-1:0][63:0]    bucket_word;
  logic [HASH_POSITIONS-1:0][1:0][15:0] newest;
  logic [HASH_POSITIONS-1:0][1:0][15:0] older;
  logic [HASH_POSITIONS-1:0][1:0]     newest_hit;
  logic [HASH_POSITIONS-1:0][1:0]     hit;
  logic [HASH_POSITIONS-1:0][1:0][9:0] line;

  // Hash register
  always_ff @(posedge clk) begin
    if (move) begin
      hash <= window_hash;
    end
  end

  // Bank arbitration by position
  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : window
    assign bank[j] = hash[j][1:0];
    assign word[j] = hash[j][9:2];
    assign tag[j] = hash[j][15:10];
    assign granted[j] = served[j] & lookup_grant[bank[j]];
  end

  position_arbiter #(
    .REQUESTERS  (HASH_POSITIONS),
    .BANKS       (4),
    .BANK_BITS   (2),
    .ADDRESS_BITS(8)
  ) arbiter (
    .request     ({HASH_POSITIONS{beat_valid}}),
    .bank        (bank),
    .address     (word),
    .served      (served),
    .bank_request(lookup_request),
    .bank_address(lookup_address)
  );

  // Bucket banks
  for (genvar b = 0; b < 4; b++) begin : bucket_bank
    logic       select;
    logic       write;
    logic [7:0] address;
    logic [63:0] write_data;

    bank_arbiter #(
      .ADDRESS_BITS(8),
      .DATA_BITS   (64)
    ) access (
      .move              (move),
      .test_mode         (test_mode),
      .lookup_request    (lookup_request[b]),
      .lookup_address    (lookup_address[b]),
      .trainer_request   (trainer_request[b]),
      .trainer_force     (trainer_force[b]),
      .trainer_write     (trainer_write[b]),
      .trainer_address   (trainer_address[8*b+:8]),
      .trainer_write_data(trainer_write_data[64*b+:64]),
      .lookup_grant      (lookup_grant[b]),
      .trainer_grant     (trainer_grant[b]),
      .ram_select        (select),
      .ram_write         (write),
      .ram_address       (address),
      .ram_write_data    (write_data)
    );

    ram_bucket ram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (move),
      .select    (select),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[64*b+:64])
    );
  end

  // Cycle 2 register beside the bank latches
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= '0;
    end else if (move) begin
      read_done <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      read_tag <= tag;
      read_bank <= bank;
    end
  end

  // Tag select in both halves: the newest entry first, then the older one
  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : read_window
    assign bucket_word[j] = read_data[64*read_bank[j]+:64];
    for (genvar h = 0; h < 2; h++) begin : half
      assign newest[j][h] = bucket_word[j][32*h+:16];
      assign older[j][h] = bucket_word[j][32*h+16+:16];
      assign newest_hit[j][h] = newest[j][h][15:10] == read_tag[j];
      assign hit[j][h] = read_done[j] & (newest_hit[j][h] | older[j][h][15:10] == read_tag[j]);
      assign line[j][h] = newest_hit[j][h] ? newest[j][h][9:0] : older[j][h][9:0];
    end
  end

  // Cycle 3 register in the macro channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_read <= '0;
      window_hit <= '0;
    end else if (move) begin
      window_read <= read_done;
      window_hit <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      window_line <= line;
    end
  end

endmodule
