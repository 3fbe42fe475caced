// Bench encoder, decoder and dictionary store for the Nantucket-CMP testbench
package nantucket_tb_pkg;

  localparam int BEAT_BYTES = 32;
  localparam int LINES = 1024;
  localparam int POSITIONS = 3;
  // Windows lie 32 / POSITIONS bytes apart, rounded down to a multiple of 8
  localparam int STEP = ((32 / POSITIONS) / 8) * 8;

  typedef struct {
    bit valid;
    bit [9:0] line;
    bit [127:0] data;
  } hold_state_t;

  typedef struct {
    bit [255:0] page_data;
    int page_count;
    bit [31:0] token_map;
    int tokens;
    int matched;
    int literals;
    int dropped;
    hold_state_t hold;
    bit [3:0] bucket_banks;
    bit [7:0] dict_banks;
  } prediction_t;

  function automatic bit [7:0] beat_byte(bit [255:0] data, int index);
    return data[8*index +: 8];
  endfunction

  function automatic bit [15:0] rotl16(bit [15:0] value, int amount);
    if (amount == 0)
      return value;
    return (value << amount) | (value >> (16 - amount));
  endfunction

  function automatic bit [15:0] window_hash(bit [63:0] window);
    return window[15:0] ^ rotl16(window[31:16], 5) ^ rotl16(window[47:32], 10) ^ rotl16(window[63:48], 15);
  endfunction

  // counter indices of a 16-byte string in the two sketch rows
  function automatic bit [19:0] sketch_indices(bit [127:0] text);
    bit [15:0] first;
    bit [15:0] second;
    bit [15:0] row0;
    bit [15:0] row1;
    first = window_hash(text[63:0]);
    second = window_hash(text[127:64]);
    row0 = first ^ second;
    row1 = first ^ rotl16(second, 8);
    return {row1[15:6], row0[9:0]};
  endfunction

  function automatic bit [31:0] token_word(bit [9:0] line, bit offset, int length);
    bit [4:0] length_field;
    length_field = 5'(length);
    return {16'h0000, length_field, offset, line};
  endfunction

  // xorshift64 stream, so that a seed gives the same stimulus in every simulator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    function bit [127:0] next128();
      return {next64(), next64()};
    endfunction

    function bit [255:0] next256();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

  // lines of one epoch and its rebuilt bucket half
  class epoch_dictionary;
    int unsigned epoch;
    int unsigned line_count;
    bit [127:0] lines [LINES];
    // A line promoted while test_mode blocked the writes has no bucket entry
    bit inserted [LINES];
    bit [31:0] buckets [4][256];

    function new(int unsigned epoch_number);
      epoch = epoch_number;
      line_count = 0;
      foreach (lines[i]) begin
        lines[i] = '0;
        inserted[i] = 1'b1;
      end
      foreach (buckets[b, w])
        buckets[b][w] = '0;
    endfunction

    // insert lines 0..wp-1 in order into chains that start cleared
    function void rebuild();
      bit [15:0] hash;
      bit [15:0] entry;
      foreach (buckets[b, w])
        buckets[b][w] = '0;
      for (int l = 0; l < int'(line_count); l++) begin
        if (!inserted[l])
          continue;
        hash = window_hash(lines[l][63:0]);
        entry = {hash[15:10], 10'(l)};
        buckets[hash[1:0]][hash[9:2]] = {buckets[hash[1:0]][hash[9:2]][15:0], entry};
      end
    endfunction

    function int candidate(bit [15:0] hash);
      bit [31:0] word;
      word = buckets[hash[1:0]][hash[9:2]];
      if (word[15:10] == hash[15:10])
        return int'(word[9:0]);
      if (word[31:26] == hash[15:10])
        return int'(word[25:16]);
      return -1;
    endfunction

    // a line that a window at position 0 or 16 finds by itself
    function bit self_found(int line);
      return inserted[line] && candidate(window_hash(lines[line][63:0])) == line;
    endfunction
  endclass

  // Epoch state in force after a swap. The last record byte was packed between pack_min and pack_max.
  class epoch_event;
    longint pack_min;
    longint pack_max;
    bit valid;
    int unsigned epoch;
    epoch_dictionary dictionary;

    function new(longint earliest, longint latest, bit epoch_valid, int unsigned epoch_number,
                 epoch_dictionary lines);
      pack_min = earliest;
      pack_max = latest;
      valid = epoch_valid;
      epoch = epoch_number;
      dictionary = lines;
    endfunction
  endclass

  // The codec is a class so that the simulator builds each function once instead of copying it into callers.
  class beat_codec;

    // Encoder of one accepted beat. Banks marked in the taken masks lose every lookup of the beat,
    // which is what a trainer takeover does.
    static function prediction_t encode_beat(epoch_dictionary dictionary, bit epoch_valid, bit [255:0] data, bit last,
                                                hold_state_t hold, bit [3:0] bucket_taken, bit [7:0] dict_taken);
      prediction_t result;
      bit [15:0] hash [POSITIONS];
      bit bucket_won [POSITIONS];
      int candidate [POSITIONS];
      bit dict_won [POSITIONS];
      int length [POSITIONS];
      bit [127:0] line_data [POSITIONS];
      bit [31:0] covered;
      bit [31:0] token_start;
      bit [31:0] tokens_at [BEAT_BYTES];
      int token_length [BEAT_BYTES];
      int continuation;
      int first;
      int limit;
      int count;
      bit [31:0] word;

      result.page_data = '0;
      result.page_count = 0;
      result.token_map = '0;
      result.tokens = 0;
      result.matched = 0;
      result.literals = 0;
      result.dropped = 0;
      result.hold = '{valid: 1'b0, line: '0, data: '0};
      result.bucket_banks = '0;
      result.dict_banks = '0;
      covered = '0;
      token_start = '0;
      foreach (tokens_at[i]) begin
        tokens_at[i] = '0;
        token_length[i] = 0;
      end

      // windows
      for (int j = 0; j < POSITIONS; j++)
        hash[j] = window_hash(data[8*STEP*j +: 64]);

      // bucket arbitration
      for (int j = 0; j < POSITIONS; j++) begin
        result.bucket_banks[hash[j][1:0]] = 1'b1;
        first = j;
        for (int i = j - 1; i >= 0; i--)
          if (hash[i][1:0] == hash[j][1:0])
            first = i;
        bucket_won[j] = !bucket_taken[hash[j][1:0]] && hash[first][9:2] == hash[j][9:2];
      end

      // tag select
      for (int j = 0; j < POSITIONS; j++) begin
        candidate[j] = -1;
        if (epoch_valid && bucket_won[j] && dictionary != null)
          candidate[j] = dictionary.candidate(hash[j]);
      end

      // dictionary arbitration
      for (int j = 0; j < POSITIONS; j++) begin
        dict_won[j] = 1'b0;
        if (candidate[j] >= 0) begin
          result.dict_banks[candidate[j] % 8] = 1'b1;
          first = j;
          for (int i = j - 1; i >= 0; i--)
            if (candidate[i] >= 0 && candidate[i] % 8 == candidate[j] % 8)
              first = i;
          dict_won[j] = !dict_taken[candidate[j] % 8] && candidate[first] == candidate[j];
        end
      end

      if (epoch_valid)
        for (int j = 0; j < POSITIONS; j++)
          if (!bucket_won[j] || (candidate[j] >= 0 && !dict_won[j]))
            result.dropped++;

      // compare
      for (int j = 0; j < POSITIONS; j++) begin
        length[j] = 0;
        line_data[j] = '0;
        if (dict_won[j]) begin
          line_data[j] = dictionary.lines[candidate[j]];
          limit = (STEP*j == 24) ? 8 : 16;
          while (length[j] < limit && beat_byte(data, STEP*j + length[j]) == line_data[j][8*length[j] +: 8])
            length[j]++;
        end
      end

      // continuation
      continuation = 0;
      if (hold.valid)
        while (continuation < 8 && beat_byte(data, continuation) == hold.data[8*(8 + continuation) +: 8])
          continuation++;

      // resolver
      if (continuation >= 5) begin
        for (int i = 0; i < continuation; i++)
          covered[i] = 1'b1;
        token_start[0] = 1'b1;
        tokens_at[0] = token_word(hold.line, 1'b1, continuation);
        token_length[0] = continuation;
      end
      for (int j = 0; j < POSITIONS; j++)
        if (length[j] >= 8 && !covered[STEP*j]) begin
          for (int i = 0; i < length[j]; i++)
            covered[STEP*j + i] = 1'b1;
          token_start[STEP*j] = 1'b1;
          tokens_at[STEP*j] = token_word(10'(candidate[j]), 1'b0, length[j]);
          token_length[STEP*j] = length[j];
        end

      // packing
      count = 0;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (token_start[i]) begin
          word = tokens_at[i];
          for (int k = 0; k < 4; k++) begin
            result.page_data[8*(count + k) +: 8] = word[8*k +: 8];
            result.token_map[count + k] = 1'b1;
          end
          count += 4;
          result.tokens++;
          result.matched += token_length[i];
        end else if (!covered[i]) begin
          result.page_data[8*count +: 8] = beat_byte(data, i);
          count++;
          result.literals++;
        end
      end
      result.page_count = count;

      // continuation hold for the next beat of the page, only from a window at byte 24
      if (STEP*(POSITIONS - 1) == 24 && dict_won[POSITIONS - 1] && length[POSITIONS - 1] == 8 && !last)
        result.hold = '{valid: 1'b1, line: 10'(candidate[POSITIONS - 1]), data: line_data[POSITIONS - 1]};
      return result;
    endfunction

    // Decoder of one output beat's page bytes, which returns an empty string when they decode
    static function string decode_beat(epoch_dictionary dictionary, bit epoch_valid, bit [255:0] data, int count,
                                          bit [31:0] token_map, output bit [255:0] plain, output int plain_count);
      bit [31:0] word;
      int line;
      int offset;
      int length;
      int i;
      plain = '0;
      plain_count = 0;
      i = 0;
      while (i < count) begin
        if (!token_map[i]) begin
          if (plain_count >= BEAT_BYTES)
            return "more than 32 decoded bytes";
          plain[8*plain_count +: 8] = beat_byte(data, i);
          plain_count++;
          i++;
        end else begin
          if (i + 4 > count || token_map[i +: 4] != 4'b1111)
            return $sformatf("token at byte %0d is cut short", i);
          if (!epoch_valid || dictionary == null)
            return $sformatf("token at byte %0d without a valid epoch", i);
          word = data[8*i +: 32];
          line = int'(word[9:0]);
          offset = word[10] ? 8 : 0;
          length = int'(word[15:11]);
          if (word[31:16] != 0 || length < 5 || offset + length > 16)
            return $sformatf("token %08h at byte %0d is malformed", word, i);
          if (line >= int'(dictionary.line_count))
            return $sformatf("token at byte %0d names line %0d of epoch %0d, which has %0d lines", i, line,
                             dictionary.epoch, dictionary.line_count);
          for (int k = 0; k < length; k++) begin
            if (plain_count >= BEAT_BYTES)
              return "more than 32 decoded bytes";
            plain[8*plain_count +: 8] = dictionary.lines[line][8*(offset + k) +: 8];
            plain_count++;
          end
          i += 4;
        end
      end
      return "";
    endfunction

  endclass

endpackage
