// The trainer samples strings into the sketch, promotes frequent ones into the idle half and
// clears the banks. Promotions, the record reader and the clears use the per-bank request
// ports in different epoch phases, so each port sees one source at a time.
module trainer (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          move,
  input  logic          sample_valid,
  input  logic [255:0]  sample_data,
  input  logic [7:0]    threshold,
  input  logic [3:0]    sample_shift,
  input  logic          active_half,
  input  logic          filling,
  input  logic          clear_all_start,
  input  logic          idle_clear_start,
  input  logic [7:0]    record_load,
  input  logic [7:0]    record_address,
  input  logic [7:0]    dict_grant,
  input  logic [3:0]    bucket_grant,
  input  logic [255:0]  bucket_rd_data,
  output logic [7:0]    dict_request,
  output logic [7:0]    dict_force,
  output logic [7:0]    dict_write,
  output logic [63:0]   dict_address,
  output logic [1023:0] dict_write_data,
  output logic [3:0]    bucket_request,
  output logic [3:0]    bucket_force,
  output logic [3:0]    bucket_write,
  output logic [31:0]   bucket_address,
  output logic [255:0]  bucket_write_data,
  output logic [7:0]    dict_granted,
  output logic [10:0]   wp,
  output logic          clear_busy,
  output logic          promotion_idle,
  output logic          promotion,
  output logic          sample_dropped
);

  logic wp_full;

  assign wp_full = wp[10];

  // Sketch
  logic         queue_full;
  logic         sketch_clearing;
  logic         promote;
  logic [127:0] promote_string;
  logic [15:0]  promote_hash;

  sketch_update sketch (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sampling      (filling & ~wp_full),
    .sample_shift  (sample_shift),
    .threshold     (threshold),
    .clear_start   (clear_all_start | idle_clear_start),
    .clear_busy    (sketch_clearing),
    .promote       (promote),
    .promote_string(promote_string),
    .promote_hash  (promote_hash)
  );

  // A promotion that finds the queue full is lost, and its sample counts as dropped
  assign sample_dropped = promote & filling & queue_full;

  // Promotion queue and engine
  logic         head_valid;
  logic [127:0] head_string;
  logic [15:0]  head_hash;
  logic [7:0]   promotion_dict_load;
  logic [7:0]   promotion_dict_address;
  logic [3:0]   promotion_bucket_load;
  logic         promotion_bucket_write;
  logic [7:0]   promotion_bucket_address;
  logic [15:0]  promotion_entry;
  logic [3:0]   bucket_granted;

  promotion_queue queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (promote & filling & ~queue_full),
    .push_string(promote_string),
    .push_hash  (promote_hash),
    .pop        (promotion),
    .flush      (~filling),
    .head_busy  (~promotion_idle),
    .head_valid (head_valid),
    .full       (queue_full),
    .head_string(head_string),
    .head_hash  (head_hash)
  );

  promotion_engine engine (
    .clk              (clk),
    .reset_n          (reset_n),
    .enable           (filling & ~wp_full),
    .restart          (idle_clear_start),
    .active_half      (active_half),
    .head_valid       (head_valid),
    .head_hash        (head_hash),
    .dict_idle        (~dict_request),
    .bucket_idle      (~bucket_request),
    .dict_granted     (dict_granted),
    .bucket_granted   (bucket_granted),
    .dict_load        (promotion_dict_load),
    .dict_address     (promotion_dict_address),
    .bucket_load      (promotion_bucket_load),
    .bucket_load_write(promotion_bucket_write),
    .bucket_address   (promotion_bucket_address),
    .bucket_entry     (promotion_entry),
    .pop              (promotion),
    .idle             (promotion_idle),
    .wp               (wp)
  );

  // Idle-half clear of the bucket words
  logic        bucket_clearing;
  logic [3:0]  clear_load;
  logic [3:0]  clear_write;
  logic [31:0] clear_address;

  bucket_clear bucket_clear (
    .clk       (clk),
    .reset_n   (reset_n),
    .start     (idle_clear_start),
    .granted   (bucket_granted),
    .load      (clear_load),
    .load_write(clear_write),
    .address   (clear_address),
    .busy      (bucket_clearing)
  );

  // Dictionary ports, swept with zeros by the macro clear after reset
  for (genvar b = 0; b < 8; b++) begin : dict_port
    trainer_port port (
      .clk         (clk),
      .reset_n     (reset_n),
      .move        (move),
      .load        (clear_all_start | promotion_dict_load[b] | record_load[b]),
      .load_write  (clear_all_start | promotion_dict_load[b]),
      .load_sweep  (clear_all_start),
      .load_address(filling ? promotion_dict_address : record_address),
      .grant       (dict_grant[b]),
      .request     (dict_request[b]),
      .takeover    (dict_force[b]),
      .write       (dict_write[b]),
      .address     (dict_address[8*b +: 8]),
      .granted     (dict_granted[b])
    );

    assign dict_write_data[128*b +: 128] = head_string;
  end

  // Bucket ports, whose write words are built from the word read just before
  for (genvar b = 0; b < 4; b++) begin : bucket_port
    logic        load;
    logic        load_write;
    logic        data_clk;
    logic [63:0] read_word;
    logic [31:0] kept_half;
    logic [31:0] idle_half;
    logic [31:0] new_idle_half;
    logic [63:0] write_word;

    assign load = clear_all_start | clear_load[b] | promotion_bucket_load[b];
    assign load_write = clear_all_start | (clear_load[b] & clear_write[b]) | (promotion_bucket_load[b] & promotion_bucket_write);

    trainer_port port (
      .clk         (clk),
      .reset_n     (reset_n),
      .move        (move),
      .load        (load),
      .load_write  (load_write),
      .load_sweep  (clear_all_start),
      .load_address(promotion_bucket_load[b] ? promotion_bucket_address : clear_address[8*b +: 8]),
      .grant       (bucket_grant[b]),
      .request     (bucket_request[b]),
      .takeover    (bucket_force[b]),
      .write       (bucket_write[b]),
      .address     (bucket_address[8*b +: 8]),
      .granted     (bucket_granted[b])
    );

    assign read_word = bucket_rd_data[64*b +: 64];
    assign kept_half = active_half ? read_word[63:32] : read_word[31:0];
    assign idle_half = active_half ? {read_word[15:0], promotion_entry} : {read_word[47:32], promotion_entry};

    // We pick the source by its own load rather than by the epoch phase. The write-back of a
    // promotion can be loaded after a swap has stopped the filling, while the swap waits for it.
    assign new_idle_half = promotion_bucket_load[b] ? idle_half : 32'd0;

    clock_gate data_gate (
      .clk      (clk),
      .enable   (load & load_write),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    // A promotion pushes the new entry onto the idle chain, and the idle clear empties the chain
    always_ff @(posedge data_clk) begin
      if (clear_all_start) begin
        write_word <= 64'd0;
      end else if (active_half) begin
        write_word <= {kept_half, new_idle_half};
      end else begin
        write_word <= {new_idle_half, kept_half};
      end
    end

    assign bucket_write_data[64*b +: 64] = write_word;
  end

  assign clear_busy = (|dict_request) | (|bucket_request) | sketch_clearing | bucket_clearing;

endmodule
