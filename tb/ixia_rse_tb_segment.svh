typedef bit [63:0] pair_t;
typedef pair_t pair_queue_t[$];

typedef struct packed {
  bit last;
  bit [3:0] keep;
  bit [255:0] data;
} dma_beat_t;

typedef struct packed {
  bit uncredited;
  bit error;
  bit [3:0] step;
  bit last;
  bit [3:0] keep;
  bit [255:0] data;
} rx_beat_t;

// STATUS sticky bits, as bit positions 8 and up
localparam int STICKY_OVERFLOW = 0;
localparam int STICKY_DMA = 1;
localparam int STICKY_RX_STEP = 2;
localparam int STICKY_RX_DATA = 3;
localparam int STICKY_CREDIT = 4;
localparam int STICKY_PARTNER = 5;
localparam int STICKY_ABORTED = 6;
localparam int STICKY_CONFIG = 7;

localparam int BANK_WORDS = 64;
localparam int RESULT_WORDS = 128;

function automatic int keep_count(bit [3:0] keep);
  case (keep)
    4'b0000: return 0;
    4'b0001: return 1;
    4'b0011: return 2;
    4'b0111: return 3;
    4'b1111: return 4;
    default: return -1;
  endcase
endfunction

function automatic bit [3:0] keep_of(int count);
  return 4'((1 << count) - 1);
endfunction

function automatic bit [31:0] index_of(pair_t pair);
  return pair[63:32];
endfunction

// lane j of a kept range [low, low + width) starts at low + floor(j * width / lanes)
function automatic int lane_of(longint unsigned index, longint unsigned low, longint unsigned width,
                               int lanes);
  for (int j = lanes - 1; j > 0; j--)
    if (index >= low + (longint'(j) * width) / lanes)
      return j;
  return 0;
endfunction

function automatic longint unsigned lane_low(int lane, longint unsigned low, longint unsigned width,
                                             int lanes);
  return low + (longint'(lane) * width) / lanes;
endfunction

function automatic pair_queue_t merge_pairs(pair_queue_t kept, pair_queue_t received);
  pair_queue_t merged;
  int i;
  int j;

  i = 0;
  j = 0;
  while (i < kept.size() || j < received.size()) begin
    if (j >= received.size() || (i < kept.size() && index_of(kept[i]) < index_of(received[j]))) begin
      merged.push_back(kept[i]);
      i++;
    end else if (i >= kept.size() || index_of(received[j]) < index_of(kept[i])) begin
      merged.push_back(received[j]);
      j++;
    end else begin
      merged.push_back({kept[i][63:32], float_add(kept[i][31:0], received[j][31:0])});
      i++;
      j++;
    end
  end
  return merged;
endfunction

// error seen at the ports; tx_error must be 1 on the last beat of every step from
// certain_step on, and on any last beat sent certain_cycles after the event
class error_event;
  longint cycle;
  int certain_step;
  longint certain_cycles;
  int dma_beat;
  int rx_beat;

  function new(int certain_step, int dma_beat, int rx_beat, longint certain_cycles);
    this.cycle = -1;
    this.certain_step = certain_step;
    this.dma_beat = dma_beat;
    this.rx_beat = rx_beat;
    this.certain_cycles = certain_cycles;
  endfunction
endclass

class rse_segment;
  int number;
  bit [15:0] rank;
  int steps;
  bit [31:0] base;
  int span;
  int lanes;

  dma_beat_t dma[$];
  rx_beat_t rx[$];

  // expectation
  pair_t tx_expected[16][$];
  pair_t out_expected[$];
  bit error_expected;
  bit contents_checked;
  bit tx_error_checked;
  bit [7:0] sticky_expected;
  longint merged_pairs;
  int worst_words;
  int result_words;
  error_event events[$];
  longint unsigned kept_low[16];
  longint unsigned far_low[16];
  longint unsigned half_width[16];

  // progress at the ports
  longint dma_go_cycle;
  int dma_next;
  longint dma_cycle[$];
  bit started;
  bit lost;
  longint start_cycle;
  longint dma_end_cycle;
  int rx_next;
  longint rx_cycle[$];
  longint rx_go_cycle;
  int rx_mode;
  int rx_gap;
  longint rx_step0_end_cycle;
  int tx_step;
  pair_t tx_seen[$];
  longint tx_beat_cycle[16][$];
  longint tx_last_cycle[16];
  bit tx_done;
  int out_next;
  longint out_last_index;
  longint first_out_cycle;
  longint end_cycle;
  bit ended;
  longint abort_cycle;
  int rx_stream_step[$];
  int rx_position[$];
  int rx_step_count[16];
  int dma_pause_beat;
  longint dma_resume_cycle;
  int rx_pause_beat;
  longint rx_resume_cycle;
  bit rx_lead;

  function new(int number, bit [15:0] rank, int steps, bit [31:0] base, int span, int lanes);
    this.number = number;
    this.rank = rank;
    this.steps = steps;
    this.base = base;
    this.span = span;
    this.lanes = lanes;
    contents_checked = 1;
    tx_error_checked = 1;
    dma_go_cycle = 0;
    rx_go_cycle = 0;
    rx_mode = 0;
    rx_gap = 0;
    first_out_cycle = -1;
    rx_step0_end_cycle = -1;
    dma_end_cycle = -1;
    abort_cycle = -1;
    out_last_index = -1;
    dma_pause_beat = -1;
    dma_resume_cycle = 0;
    rx_pause_beat = -1;
    rx_resume_cycle = 0;
    for (int s = 0; s < 16; s++)
      tx_last_cycle[s] = -1;
    ranges();
  endfunction

  function void layout();
    int step;

    rx_stream_step.delete();
    rx_position.delete();
    for (int s = 0; s < 16; s++)
      rx_step_count[s] = 0;
    step = 0;
    foreach (rx[i]) begin
      rx_stream_step.push_back(step);
      rx_position.push_back(rx_step_count[step]);
      if (!rx[i].uncredited)
        rx_step_count[step]++;
      if (rx[i].last && !rx[i].uncredited && step < 15)
        step++;
    end
  endfunction

  function void ranges();
    longint unsigned low;
    longint unsigned width;

    low = base;
    width = 64'd1 << span;
    for (int s = 0; s < steps; s++) begin
      half_width[s] = width / 2;
      if (rank[steps - 1 - s]) begin
        kept_low[s] = low + width / 2;
        far_low[s] = low;
      end else begin
        kept_low[s] = low;
        far_low[s] = low + width / 2;
      end
      low = kept_low[s];
      width = width / 2;
    end
  endfunction

  function bit in_kept(int step, longint unsigned index);
    return index >= kept_low[step] && index < kept_low[step] + half_width[step];
  endfunction

  function bit in_range(longint unsigned index);
    return index >= base && index < longint'(base) + (64'd1 << span);
  endfunction

  function void add_event(int certain_step, int dma_beat, int rx_beat, longint certain_cycles);
    error_event event_item;

    event_item = new(certain_step, dma_beat, rx_beat, certain_cycles);
    events.push_back(event_item);
  endfunction

  // words of one beat or packed word: the lanes that its first to last pair lies across
  function bit [7:0] lanes_across(longint unsigned first, longint unsigned last, int step);
    bit [7:0] across;

    across = 0;
    for (int j = 0; j < lanes; j++)
      across[j] = last >= lane_low(j, kept_low[step], half_width[step], lanes)
                  && first < lane_low(j + 1, kept_low[step], half_width[step], lanes);
    return across;
  endfunction

  // store pairs into lane banks one word at a time; a word beyond the capacity is dropped
  function void store_word(pair_queue_t word, int step, int capacity, ref int words[8],
                           ref pair_queue_t banks[8], input int certain_step, input int dma_beat,
                           input int rx_beat);
    bit [7:0] across;
    bit dropped;

    if (word.size() == 0)
      return;
    across = lanes_across(index_of(word[0]), index_of(word[word.size() - 1]), step);
    dropped = 0;
    for (int j = 0; j < lanes; j++) begin
      if (!across[j])
        continue;
      words[j]++;
      if (words[j] > capacity) begin
        dropped = 1;
        continue;
      end
      foreach (word[p])
        if (lane_of(index_of(word[p]), kept_low[step], half_width[step], lanes) == j)
          banks[j].push_back(word[p]);
    end
    if (dropped) begin
      error_expected = 1;
      sticky_expected[STICKY_OVERFLOW] = 1;
      add_event(certain_step, dma_beat, rx_beat, 1 << 30);
      if (dma_beat < 0 && rx_beat < 0)
        events[events.size() - 1].cycle = -2;
    end
  endfunction

  // pair-level reduce-scatter from the beats, with the input and RX checks and the storage limit
  function void predict();
    pair_queue_t received[16];
    pair_queue_t kept;
    pair_queue_t merged;
    pair_queue_t word;
    pair_queue_t banks[8];
    pair_queue_t sources[8];
    int words[8];
    longint last_index;
    longint lane_last[8];
    int expected_step;
    int count;
    int lane;
    bit bad;
    longint unsigned index;
    longint unsigned previous;

    foreach (tx_expected[s])
      tx_expected[s].delete();
    out_expected.delete();
    events.delete();
    error_expected = 0;
    sticky_expected = 0;
    merged_pairs = 0;
    result_words = 0;
    worst_words = bank_words();
    for (int j = 0; j < 8; j++) begin
      words[j] = 0;
      banks[j].delete();
    end

    // input checks, far pairs to TX, kept beats into the step 0 banks
    last_index = -1;
    foreach (dma[i]) begin
      count = keep_count(dma[i].keep);
      bad = (count < 0);
      previous = 0;
      for (int p = 0; p < count; p++) begin
        index = dma[i].data[64 * p + 32 +: 32];
        if (!in_range(index))
          bad = 1;
        if (p == 0 && last_index >= 0 && longint'(index) <= last_index)
          bad = 1;
        if (p > 0 && index <= previous)
          bad = 1;
        previous = index;
      end
      if (bad) begin
        error_expected = 1;
        sticky_expected[STICKY_DMA] = 1;
        add_event(1, i, -1, 1 << 30);
        continue;
      end
      word.delete();
      for (int p = 0; p < count; p++) begin
        last_index = dma[i].data[64 * p + 32 +: 32];
        if (in_kept(0, dma[i].data[64 * p + 32 +: 32]))
          word.push_back(dma[i].data[64 * p +: 64]);
        else
          tx_expected[0].push_back(dma[i].data[64 * p +: 64]);
      end
      store_word(word, 0, BANK_WORDS, words, banks, 1, i, -1);
    end
    kept.delete();
    for (int j = 0; j < lanes; j++)
      foreach (banks[j][p])
        kept.push_back(banks[j][p]);

    // RX checks, in the order the engine consumes beats
    expected_step = 0;
    for (int j = 0; j < 8; j++) begin
      lane_last[j] = -1;
      words[j] = 0;
      banks[j].delete();
    end
    foreach (rx[i]) begin
      if (rx[i].uncredited)
        continue;
      if (expected_step >= steps) begin
        $display("BENCH FAIL: segment %0d has RX beats after step %0d", number, steps - 1);
        $finish;
      end
      count = keep_count(rx[i].keep);
      if (rx[i].step != expected_step) begin
        error_expected = 1;
        sticky_expected[STICKY_RX_STEP] = 1;
        add_event(expected_step + 2, -1, i, 1 << 30);
      end else begin
        bad = (count < 0);
        for (int p = 0; p < count; p++) begin
          index = rx[i].data[64 * p + 32 +: 32];
          if (!in_kept(expected_step, index))
            bad = 1;
          else if (longint'(index) <= lane_last[lane_of(index, kept_low[expected_step],
                                                        half_width[expected_step], lanes)])
            bad = 1;
          else if (p > 0 && index <= rx[i].data[64 * (p - 1) + 32 +: 32])
            bad = 1;
        end
        if (bad) begin
          error_expected = 1;
          sticky_expected[STICKY_RX_DATA] = 1;
          add_event(expected_step + 2, -1, i, 1 << 30);
        end else begin
          word.delete();
          for (int p = 0; p < count; p++) begin
            index = rx[i].data[64 * p + 32 +: 32];
            word.push_back(rx[i].data[64 * p +: 64]);
            lane_last[lane_of(index, kept_low[expected_step], half_width[expected_step], lanes)] =
              index;
          end
          store_word(word, expected_step, BANK_WORDS, words, banks, expected_step + 2, -1, i);
        end
      end
      if (rx[i].last && rx[i].error) begin
        error_expected = 1;
        sticky_expected[STICKY_PARTNER] = 1;
        add_event(expected_step + 2, -1, i, 1 << 30);
      end
      if (rx[i].last) begin
        for (int j = 0; j < lanes; j++)
          foreach (banks[j][p])
            received[expected_step].push_back(banks[j][p]);
        expected_step++;
        for (int j = 0; j < 8; j++) begin
          lane_last[j] = -1;
          words[j] = 0;
          banks[j].delete();
        end
      end
    end
    if (expected_step != steps) begin
      $display("BENCH FAIL: segment %0d has RX streams for %0d of %0d steps", number, expected_step,
               steps);
      $finish;
    end

    // merge steps; each lane packs its kept pairs, or its results, four to a word
    for (int s = 0; s < steps; s++) begin
      merged = merge_pairs(kept, received[s]);
      merged_pairs += merged.size();
      kept.delete();
      for (int j = 0; j < 8; j++)
        sources[j].delete();
      foreach (merged[i]) begin
        lane = lane_of(index_of(merged[i]), kept_low[s], half_width[s], lanes);
        if (s == steps - 1 || in_kept(s + 1, index_of(merged[i])))
          sources[lane].push_back(merged[i]);
        else
          tx_expected[s + 1].push_back(merged[i]);
      end
      for (int j = 0; j < 8; j++) begin
        words[j] = 0;
        banks[j].delete();
      end
      for (int source = 0; source < lanes; source++) begin
        word.delete();
        foreach (sources[source][i]) begin
          word.push_back(sources[source][i]);
          if (word.size() == 4 || i == sources[source].size() - 1) begin
            if (s == steps - 1)
              store_word(word, s, RESULT_WORDS, words, banks, 99, -1, -1);
            else
              store_word(word, s + 1, BANK_WORDS, words, banks, s + 2, -1, -1);
            word.delete();
          end
        end
      end
      for (int j = 0; j < lanes; j++) begin
        if (s == steps - 1 && words[j] > result_words)
          result_words = words[j];
        if (s < steps - 1 && words[j] > worst_words)
          worst_words = words[j];
        foreach (banks[j][p])
          kept.push_back(banks[j][p]);
      end
    end
    out_expected = kept;
  endfunction

  // bank words needed in the worst lane, for stimulus that must not overflow
  function int bank_words();
    int words[8];
    int worst;
    int expected_step;
    longint unsigned low_index;
    longint unsigned high_index;

    worst = 0;

    // step 0 kept banks, one word per DMA beat
    for (int j = 0; j < 8; j++)
      words[j] = 0;
    foreach (dma[i]) begin
      if (keep_count(dma[i].keep) <= 0)
        continue;
      low_index = dma[i].data[63:32];
      high_index = dma[i].data[64 * (keep_count(dma[i].keep) - 1) + 32 +: 32];
      for (int j = 0; j < lanes; j++)
        if (high_index >= lane_low(j, kept_low[0], half_width[0], lanes)
            && low_index < lane_low(j + 1, kept_low[0], half_width[0], lanes))
          words[j]++;
    end
    for (int j = 0; j < lanes; j++)
      if (words[j] > worst)
        worst = words[j];

    // received banks, one word per RX beat
    expected_step = 0;
    for (int j = 0; j < 8; j++)
      words[j] = 0;
    foreach (rx[i]) begin
      if (rx[i].uncredited)
        continue;
      if (keep_count(rx[i].keep) > 0) begin
        low_index = rx[i].data[63:32];
        high_index = rx[i].data[64 * (keep_count(rx[i].keep) - 1) + 32 +: 32];
        for (int j = 0; j < lanes; j++)
          if (high_index >= lane_low(j, kept_low[expected_step], half_width[expected_step], lanes)
              && low_index < lane_low(j + 1, kept_low[expected_step], half_width[expected_step],
                                      lanes))
            words[j]++;
      end
      if (rx[i].last) begin
        for (int j = 0; j < lanes; j++)
          if (words[j] > worst)
            worst = words[j];
        for (int j = 0; j < 8; j++)
          words[j] = 0;
        expected_step++;
      end
    end
    return worst;
  endfunction

endclass
