`timescale 1ns/1ps

module fgm_tb;

  localparam int TRIBS = 512;
  localparam int BANKS = 16;
  localparam int LATENCY = 9;

  // bytes accepted this many edges before a pointer stage are surely counted in its fill
  localparam int INGRESS_MARGIN = 8;

  localparam int WORD_HISTORY = 16;

  // line transfers made by each edge, kept for the bounds on the bank's word time at a client word
  localparam int EDGE_HISTORY = 65536;

  // estimates kept for each tributary, enough that one lies at least three words before its evaluation word
  localparam int SLOT_RECORDS = 4;

  // balance estimate in 1/256 byte: the most production credited and the decision thresholds by allocation
  localparam int PRODUCTION_LIMIT = 3840;
  localparam int THRESHOLD_FILL = 3584;
  localparam int THRESHOLD_SMALL = 4256;
  localparam int THRESHOLD_MEDIUM = 4160;
  localparam int THRESHOLD_LARGE = 4112;

  // underflowed bytes of a tributary from its client's first word on stay below this
  localparam int START_BYTES = 40;

  localparam logic [15:0] CTRL = 16'h8000;
  localparam logic [15:0] STATUS = 16'h8004;
  localparam logic [15:0] COMMAND = 16'h8008;
  localparam logic [15:0] SWITCH_TARGET = 16'h800C;
  localparam logic [15:0] ALARM = 16'h8010;
  localparam logic [15:0] IRQ_ENABLE = 16'h8014;
  localparam logic [15:0] DROP_COUNT = 16'h8018;
  localparam logic [15:0] LINE_WORDS = 16'h801C;
  localparam logic [15:0] OVERFLOW_BANKS = 16'h8020;
  localparam logic [15:0] PROTOCOL_BANKS = 16'h8024;
  localparam logic [15:0] MAP_RULE_BANKS = 16'h8028;
  localparam logic [15:0] UNDERFLOW_BANKS = 16'h802C;
  localparam logic [15:0] OVERFLOW_FIRST = 16'h8040;

  localparam int OP_CLEAR = 1;
  localparam int OP_COPY = 2;
  localparam int OP_SWITCH = 3;

  localparam int SINK_HIGH = 0;
  localparam int SINK_LOW = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_BURST = 3;
  localparam int SINK_WAIT = 4;
  localparam int SINK_PULSE = 5;

  localparam int EV_UNDERFLOW = 0;
  localparam int EV_MAP_RULE = 1;

  localparam int PACE_EXACT = 0;
  localparam int PACE_ALLOWANCE = 1;

  localparam int START_STEADY = 0;
  localparam int START_EMPTY = 1;
  localparam int START_DELAYED = 2;

  // a client word may be sent this fraction of a word time before or after it is due
  localparam real TIMING_ALLOWANCE = 0.1;

  // balance at a client's first evaluation word when it starts at its steady fill. It lies 1.5 bytes past two
  // whole words, so that the fill there is normally 16 bytes and the first decision is data.
  localparam real STEADY_BALANCE = 17.5;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic client_valid;
  logic client_ready;
  logic [511:0] client_data;
  logic [71:0] client_tag;
  logic [7:0] client_tag_valid;
  logic line_valid;
  logic line_ready;
  logic [511:0] line_data;
  logic line_mf_start;
  logic line_map_switch;
  logic [15:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic apb_irq;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  fgm_packer dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .client_valid(client_valid),
    .client_ready(client_ready),
    .client_data(client_data),
    .client_tag(client_tag),
    .client_tag_valid(client_tag_valid),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_mf_start(line_mf_start),
    .line_map_switch(line_map_switch),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  real clk_period;
  real pclk_period;
  real run_pclk_period;
  real load_pclk_period;
  int seed;
  int random_state;
  int errors;
  int data_errors;
  int checks;
  int cycle;
  int pclk_cycle;
  bit started;

  // map model, both copies
  logic [255:0] map_mem [2][256][4];
  logic [6:0] route [2][256][64];
  bit route_valid [2][256];
  int apb_standby;
  bit ctrl_enable;
  bit read_active;
  int copy_rate [2][TRIBS];
  logic [47:0] image [0:8999];
  logic [47:0] descriptor [0:TRIBS-1];

  // line checker
  bit line_on;
  bit line_quiet;
  bit line_fresh;
  int line_count;
  int line_start_count;
  int line_words_base;
  int transfer_edge [16];
  int expected_word;
  int expected_multiframe;
  int expected_copy;
  bit switch_armed;
  int switch_target;
  int switches_done;
  int switch_flags_seen;
  bit decision_now [TRIBS];
  bit decision_next [TRIBS];
  bit decision_known [TRIBS];
  int justified_data [TRIBS];
  int justified_stuff [TRIBS];
  int window [BANKS];
  int window_allocation [BANKS];
  int pos [TRIBS];
  int first_data_transfer [TRIBS];
  int underflows_after_data [TRIBS];
  int first_late_underflow [TRIBS];
  bit lossy [TRIBS];
  int lost_words [TRIBS];
  int hidden_reports;
  int mismatch_reports;
  int slots_checked;
  int stuff_slots;

  // justification estimate
  int transfers_by [EDGE_HISTORY];
  bit justify_ahead [TRIBS];
  int record_count [TRIBS];
  int record_slot [TRIBS][SLOT_RECORDS];
  int record_low [TRIBS][SLOT_RECORDS];
  int record_high [TRIBS][SLOT_RECORDS];
  int record_threshold [TRIBS][SLOT_RECORDS];
  bit record_known [TRIBS][SLOT_RECORDS];
  int decisions_bound;
  int decisions_idle;
  int decisions_open;
  int estimates_unknown;
  int estimates_infeasible;

  // alarm bookkeeping
  int events [2][BANKS][$];
  int clear_lo [BANKS];
  int clear_hi [BANKS];
  logic [15:0] expected_overflow;
  logic [15:0] expected_protocol;
  int expected_drops;

  // sink
  int sink_mode;
  int sink_percent;
  int sink_run;
  int sink_left;
  bit sink_level;
  int sink_pulses;
  int sink_gap;
  int idle_cycles;
  int trace_tributary;

  // client
  bit client_run;
  int rate [TRIBS];
  int credit [TRIBS];
  int next_word [TRIBS];
  int accepted [TRIBS];
  int accepted_floor [TRIBS];
  int history_edge [TRIBS][WORD_HISTORY];
  int history_bytes [TRIBS][WORD_HISTORY];
  bit history_lost [TRIBS][WORD_HISTORY];
  int history_count [TRIBS];
  int history_base [TRIBS];
  int first_word_edge [TRIBS];
  int first_word_multiframe [TRIBS];
  int start_underflow_bytes [TRIBS];
  int pending [TRIBS];
  bit forced [TRIBS];
  int tributary_turn [BANKS];
  int bank_turn;
  bit beat_on_bus;
  int beat_tributary [8];
  int beat_word [8];
  bit beat_used [8];
  bit beat_junk [8];
  int inject_count;
  int inject_tributary [8];
  bit inject_junk [8];
  int beats_accepted;
  bit client_quiet;
  int stop_tributary;
  int pacing;
  real word_due [TRIBS];
  int word_send [TRIBS];

  // apb
  int apb_start_cycle;
  int apb_end_cycle;
  int apb_end_pclk_cycle;
  bit apb_quiet;
  bit apb_release;
  real apb_launch_time;
  real apb_ready_time;
  real pclk_rise_time;

  // steady and allowance runs
  int steady_multiframes;
  int client_start;
  int start_delay;
  bit rate_mix;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 100)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // line data errors come in floods, so only the first are printed
  function automatic void fail_data(string message);
    data_errors++;
    if (data_errors <= 30)
      fail(message);
    else
      errors++;
  endfunction

  function automatic void expect_equal(longint got, longint want, string what);
    checks++;
    if (got != want) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic int random_below(int n);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return int'({1'b0, random_state[30:0]} % n);
  endfunction

  // client byte streams never carry 0x00
  function automatic logic [7:0] stream_byte(int tributary, int index);
    logic [31:0] h;
    h = 32'(tributary) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return 8'(h % 255) + 8'd1;
  endfunction

  function automatic logic [7:0] junk_byte(int tributary, int index);
    return stream_byte(tributary + 1000, index);
  endfunction

  // map entry fields
  function automatic logic [11:0] bank_field(int copy, int entry, int bank);
    return map_mem[copy][entry][0][12*bank +: 12];
  endfunction

  function automatic logic [63:0] stage_bits(int copy, int entry, int stage);
    if (stage == 0)
      return map_mem[copy][entry][0][255:192];
    else if (stage <= 4)
      return map_mem[copy][entry][1][64*(stage-1) +: 64];
    else if (stage <= 8)
      return map_mem[copy][entry][2][64*(stage-5) +: 64];
    else
      return map_mem[copy][entry][3][64*(stage-9) +: 64];
  endfunction

  // network on lane labels
  function automatic void compute_route(int copy, int entry);
    int lane [128];
    int moved [128];
    logic [63:0] bits;
    int size;
    int target;
    int swap;
    for (int i = 0; i < 128; i++)
      lane[i] = i;
    for (int stage = 0; stage < 13; stage++) begin
      bits = stage_bits(copy, entry, stage);
      for (int j = 0; j < 64; j++) begin
        if (bits[j]) begin
          swap = lane[2*j];
          lane[2*j] = lane[2*j+1];
          lane[2*j+1] = swap;
        end
      end
      if (stage < 12) begin
        size = (stage <= 5) ? (128 >> stage) : (128 >> (11 - stage));
        for (int base = 0; base < 128; base += size) begin
          for (int p = 0; p < size; p++) begin
            if (stage <= 5)
              target = (p % 2 == 0) ? p / 2 : size / 2 + p / 2;
            else
              target = (p < size / 2) ? 2 * p : 2 * (p - size / 2) + 1;
            moved[base + target] = lane[base + p];
          end
        end
        lane = moved;
      end
    end
    for (int n = 0; n < 64; n++)
      route[copy][entry][n] = 7'(lane[n]);
    route_valid[copy][entry] = 1;
  endfunction

  function automatic bit tributary_in_map(int copy, int tributary);
    logic [11:0] field;
    int bank;
    bank = tributary % BANKS;
    for (int entry = 0; entry < 256; entry++) begin
      field = bank_field(copy, entry, bank);
      if (field[8:5] != 0 && !field[9] && int'(field[4:0]) == tributary / BANKS)
        return 1;
    end
    return 0;
  endfunction

  // client pacing
  function automatic void enqueue_word(int tributary);
    pending[tributary]++;
  endfunction

  // bring a starting tributary's fifo to about 16 bytes
  function automatic void top_up(int tributary);
    int held;
    held = accepted[tributary] - pos[tributary] + 8 * pending[tributary];
    while (held < 16) begin
      enqueue_word(tributary);
      held += 8;
    end
  endfunction

  // bytes seen consumed on the line lag the fifo, so this bound is safe
  function automatic bit may_send(int tributary);
    return forced[tributary] || accepted[tributary] - pos[tributary] <= 24;
  endfunction

  function automatic void use_rates(int copy, bit fill);
    for (int t = 0; t < TRIBS; t++) begin
      if (copy_rate[copy][t] > 0 && rate[t] == 0 && pacing == PACE_ALLOWANCE) begin
        allowance_start(copy, t);
        word_send[t] = send_time(word_due[t], word_time_of(copy_rate[copy][t]));
      end else if (copy_rate[copy][t] > 0 && rate[t] == 0 && fill) begin
        top_up(t);
      end
      if (copy_rate[copy][t] == 0)
        credit[t] = 0;
      rate[t] = copy_rate[copy][t];
    end
  endfunction

  // words in the fifo and due time of the next word that put the balance at the tributary's first evaluation word
  // at the steady value; the balance counts the part of the next word that the client has produced
  function automatic void steady_start(int copy, int tributary);
    int index;
    int read_before;
    int held;
    real balance;
    real part;
    logic [11:0] field;
    index = tributary / BANKS;
    read_before = 0;
    for (int entry = 0; entry < 4 * index; entry++) begin
      field = bank_field(copy, entry, tributary % BANKS);
      if (!field[9] && field[8:5] >= 1 && field[8:5] <= 8 && int'(field[4:0]) == index)
        read_before += int'(field[8:5]);
    end
    balance = STEADY_BALANCE + read_before - copy_rate[copy][tributary] * 4.0 * index / 65536.0;
    held = 8 * $rtoi(balance / 8.0);
    if (held > 0 && held >= balance)
      held -= 8;
    part = balance - held;
    repeat (held / 8) enqueue_word(tributary);
    word_due[tributary] = line_count + word_time_of(copy_rate[copy][tributary]) * (1.0 - part / 8.0);
  endfunction

  // A client at the allowance starts at its steady fill, or from an empty fifo with its first word due within a
  // word time, or start_delay to start_delay + 3 multiframes later by bank, at a random word.
  function automatic void allowance_start(int copy, int tributary);
    real word_time;
    word_time = word_time_of(copy_rate[copy][tributary]);
    if (client_start == START_STEADY)
      steady_start(copy, tributary);
    else if (client_start == START_EMPTY)
      word_due[tributary] = line_count + word_time * (1 + random_below(1000)) / 1000.0;
    else
      word_due[tributary] = line_count + 256 * (start_delay + tributary % 4) + random_below(256) + word_time;
  endfunction

  // line words per client word at a rate in 1/256 byte per multiframe
  function automatic real word_time_of(int client_rate);
    return 8.0 * 65536.0 / client_rate;
  endfunction

  // the offset leaves half a line word for rounding to a whole transfer
  function automatic int send_time(real due, real word_time);
    real spread;
    real offset;
    spread = TIMING_ALLOWANCE * word_time - 0.5;
    offset = spread * (random_below(2000001) - 1000000) / 1000000.0;
    return $rtoi(due + offset + 0.5);
  endfunction

  function automatic void pace_client();
    for (int t = 0; t < TRIBS; t++) begin
      if (rate[t] > 0 && t != stop_tributary) begin
        if (pacing == PACE_ALLOWANCE) begin
          while (line_count >= word_send[t]) begin
            enqueue_word(t);
            word_due[t] += word_time_of(rate[t]);
            word_send[t] = send_time(word_due[t], word_time_of(rate[t]));
          end
        end else begin
          credit[t] += rate[t];
          if (credit[t] >= 8 * 65536) begin
            credit[t] -= 8 * 65536;
            enqueue_word(t);
          end
        end
      end
    end
  endfunction

  // lower bound of bytes accepted at or before an edge
  function automatic int accepted_by(int tributary, int edge_number);
    int best;
    int slot;
    best = accepted_floor[tributary];
    for (int i = 0; i < WORD_HISTORY && i < history_count[tributary]; i++) begin
      slot = (history_count[tributary] - 1 - i) % WORD_HISTORY;
      if (history_edge[tributary][slot] <= edge_number && history_bytes[tributary][slot] > best)
        best = history_bytes[tributary][slot];
    end
    return best;
  endfunction

  // words of a tributary that the ingress may have dropped, among the stream bytes after first up to last
  function automatic int lost_between(int tributary, int first, int last);
    int slot;
    int n;
    n = 0;
    for (int i = 0; i < WORD_HISTORY && i < history_count[tributary]; i++) begin
      slot = (history_count[tributary] - 1 - i) % WORD_HISTORY;
      if (history_lost[tributary][slot] && history_bytes[tributary][slot] > first && history_bytes[tributary][slot] <= last)
        n++;
    end
    return n;
  endfunction

  function automatic bit word_may_be_lost(int tributary, int stream_word);
    int slot;
    for (int i = 0; i < WORD_HISTORY && i < history_count[tributary]; i++) begin
      slot = (history_count[tributary] - 1 - i) % WORD_HISTORY;
      if (history_bytes[tributary][slot] == 8 * (stream_word + 1))
        return history_lost[tributary][slot];
    end
    return 0;
  endfunction

  // the pointer stage of transfer x comes after transfer x-8
  function automatic int accepted_low(int tributary, int x);
    int edge_number;
    int best;
    if (x - 8 < line_start_count)
      return accepted_floor[tributary];
    edge_number = transfer_edge[(x - 8) % 16] - INGRESS_MARGIN;
    best = accepted_by(tributary, edge_number);
    return best - 8 * lost_between(tributary, pos[tributary], best);
  endfunction

  function automatic void add_event(int kind, int bank, int x);
    events[kind][bank].push_back(x);
  endfunction

  function automatic bit event_in(int kind, int bank, int low, int high);
    foreach (events[kind][bank][i])
      if (events[kind][bank][i] >= low && events[kind][bank][i] < high)
        return 1;
    return 0;
  endfunction

  // line transfers made at or before an edge, or -1 where the edge is out of the record
  function automatic int transfers_at(int edge_number);
    if (edge_number > cycle || edge_number <= cycle - EDGE_HISTORY)
      return -1;
    if (edge_number < 0)
      return 0;
    return transfers_by[edge_number % EDGE_HISTORY];
  endfunction

  // half the bank's word time of word x of the line, which is 0 until the first word reaches the pointer stage
  function automatic int half_time(int x);
    if (x < 0)
      return 0;
    return ((x + 256) % 1024) / 2;
  endfunction

  // the age runs from the stamp to the slot within the stamps' range, then on to the evaluation word; below 4 bytes
  // the estimate is the fill alone
  function automatic int production(int allocation, int slot_half, int to_evaluation, int stamp);
    int credit;
    if (allocation < 4)
      return 0;
    credit = (2 * allocation - 1) * ((slot_half - stamp + 512) % 512 + to_evaluation);
    return (credit > PRODUCTION_LIMIT) ? PRODUCTION_LIMIT : credit;
  endfunction

  // Production credited from the stamp of a word accepted at an edge. The bank stamps the word on the second edge
  // after the transfer with the word time of the pointer stage. That stage holds word x once transfer x - 8 is made,
  // and by the seventh edge before transfer x.
  function automatic bit production_range(int accept_edge, int allocation, int slot_half, int to_evaluation,
                                          inout int lowest, inout int highest);
    int earliest;
    int latest;
    int credit;
    earliest = transfers_at(accept_edge + 8);
    latest = transfers_at(accept_edge);
    if (earliest < 0 || latest < 0)
      return 0;
    earliest = earliest - 1 - line_start_count;
    latest = latest - 1 - line_start_count + 8;
    for (int x = (earliest < 0) ? -1 : earliest; x <= latest; x++) begin
      credit = production(allocation, slot_half, to_evaluation, half_time(x));
      if (credit < lowest)
        lowest = credit;
      if (credit > highest)
        highest = credit;
    end
    return 1;
  endfunction

  // Bounds of the balance estimate that the bank forms at a data slot of its window tributary, in 1/256 byte. The
  // pointer stage takes the fill and the stamp of the client's latest word on the edge that ends it, which comes
  // after transfer S - 7 and at least six edges before transfer S, and counts the words accepted up to three edges
  // before. Each possible latest word gives a fill and a stamp; a fill that contradicts what the slot sent is
  // left out. Returns 0 where the records do not reach back far enough.
  function automatic bit estimate_range(int tributary, int transfer, int word, int need, bit sent,
                                        output int lowest, output int highest);
    int index;
    int allocation;
    int slot_half;
    int to_evaluation;
    int distance;
    int sure_edge;
    int last_edge;
    int oldest;
    int newest;
    int bytes;
    int fill_high;
    int fill_low;
    int lost;
    int credit;
    int credit_low;
    int credit_high;
    int left;
    int estimate;
    int feasible;
    int loose_low;
    int loose_high;
    bit surely;
    bit covered;
    int slot;

    index = tributary / BANKS;
    allocation = window_allocation[tributary % BANKS];
    slot_half = half_time(transfer - line_start_count);
    distance = (4 * index - word + 256) % 256;
    if (distance == 0)
      distance = 256;
    to_evaluation = (distance + word % 2) / 2;
    last_edge = cycle + 1 - 6 - 3;
    sure_edge = (transfer - 7 >= line_start_count) ? transfer_edge[(transfer - 7) % 16] + 1 - 3 : -1;
    oldest = history_count[tributary] - WORD_HISTORY;
    if (oldest < history_base[tributary])
      oldest = history_base[tributary];
    newest = history_count[tributary] - 1;
    lowest = 1 << 30;
    highest = -1;
    loose_low = 1 << 30;
    loose_high = -1;
    feasible = 0;
    surely = 0;

    // cuts from the newest word that may be counted down to the newest that surely is, or to no word at all
    for (int cut = newest; cut >= oldest - 1 && !surely; cut--) begin
      if (cut < oldest && oldest > history_base[tributary])
        return 0;
      slot = cut % WORD_HISTORY;
      if (cut >= oldest && history_edge[tributary][slot] > last_edge)
        continue;
      if (cut < oldest || history_edge[tributary][slot] <= sure_edge)
        surely = 1;
      bytes = (cut < oldest) ? accepted_floor[tributary] : history_bytes[tributary][slot];
      fill_high = bytes - pos[tributary];
      if (fill_high < 0)
        continue;

      // a word that the ingress may have dropped holds no bytes and leaves the older stamp
      lost = 0;
      for (int k = oldest; k <= cut; k++)
        if (history_lost[tributary][k % WORD_HISTORY] && history_bytes[tributary][k % WORD_HISTORY] > pos[tributary])
          lost++;
      fill_low = fill_high - 8 * lost;
      if (fill_low < 0)
        fill_low = 0;
      credit_low = 1 << 30;
      credit_high = -1;
      covered = 0;
      for (int k = cut; k >= oldest - 1 && !covered; k--) begin
        if (k < oldest) begin
          if (oldest > history_base[tributary])
            return 0;
          credit = production(allocation, slot_half, to_evaluation, 0);
          if (credit < credit_low)
            credit_low = credit;
          if (credit > credit_high)
            credit_high = credit;
          covered = 1;
        end else begin
          if (!production_range(history_edge[tributary][k % WORD_HISTORY], allocation, slot_half, to_evaluation,
                                credit_low, credit_high))
            return 0;
          covered = !history_lost[tributary][k % WORD_HISTORY];
        end
      end

      for (int fill = fill_low; fill <= fill_high; fill++) begin
        left = (fill >= need) ? fill - need : fill;
        if (256 * left + credit_low < loose_low)
          loose_low = 256 * left + credit_low;
        if (256 * left + credit_high > loose_high)
          loose_high = 256 * left + credit_high;
        if ((fill >= need) == sent) begin
          feasible++;
          estimate = 256 * left + credit_low;
          if (estimate < lowest)
            lowest = estimate;
          estimate = 256 * left + credit_high;
          if (estimate > highest)
            highest = estimate;
        end
      end
    end
    if (feasible == 0) begin
      estimates_infeasible++;
      lowest = loose_low;
      highest = loose_high;
    end
    return highest >= 0;
  endfunction

  function automatic int threshold_of(int allocation, bit pending);
    int level;
    if (allocation <= 3)
      level = THRESHOLD_FILL;
    else if (allocation <= 7)
      level = THRESHOLD_SMALL;
    else if (allocation <= 11)
      level = THRESHOLD_MEDIUM;
    else
      level = THRESHOLD_LARGE;
    return level + (pending ? 256 : 0);
  endfunction

  // estimate of a data slot of the window tributary, kept for the tributary's next evaluation
  function automatic void record_estimate(int tributary, int transfer, int word, int need, bit sent, bit justification);
    int entry;
    int index;
    bit pending;
    int lowest;
    int highest;
    index = tributary / BANKS;
    if (word >= 4 * index)
      pending = decision_next[tributary];
    else
      pending = decision_now[tributary] && justify_ahead[tributary] && !justification;
    entry = record_count[tributary] % SLOT_RECORDS;
    record_slot[tributary][entry] = transfer - line_start_count;
    record_threshold[tributary][entry] = threshold_of(window_allocation[tributary % BANKS], pending);
    record_known[tributary][entry] = estimate_range(tributary, transfer, word, need, sent, lowest, highest);
    if (!record_known[tributary][entry])
      estimates_unknown++;
    record_low[tributary][entry] = lowest;
    record_high[tributary][entry] = highest;
    record_count[tributary]++;
    if (tributary == trace_tributary)
      $display("%0.1f ns: word %0d transfer %0d: tributary %0d estimate between %0d and %0d (known %0b), threshold %0d",
               $realtime, word, transfer, tributary, lowest, highest, record_known[tributary][entry], record_threshold[tributary][entry]);
  endfunction

  // The evaluation takes the estimate of the latest data slot that lies at least three words before it, or none
  // since enabling. The decision is held to it wherever the bounds of that estimate lie on one side of the threshold.
  function automatic void judge_decision(int tributary, int transfer, int multiframe, bit decision);
    int x;
    int entry;
    int expected;
    string basis;
    x = transfer - line_start_count;
    entry = -1;
    for (int i = 0; i < SLOT_RECORDS && i < record_count[tributary] && entry < 0; i++)
      if (record_slot[tributary][(record_count[tributary] - 1 - i) % SLOT_RECORDS] <= x - 3)
        entry = (record_count[tributary] - 1 - i) % SLOT_RECORDS;
    expected = -1;
    if (record_count[tributary] == 0) begin
      expected = 0;
      basis = "no data slot since enabling";
    end else if (entry >= 0 && record_known[tributary][entry]) begin
      basis = $sformatf("estimate between %0d and %0d against %0d (1/256 byte) at line word %0d", record_low[tributary][entry],
                        record_high[tributary][entry], record_threshold[tributary][entry], record_slot[tributary][entry]);
      if (record_low[tributary][entry] >= record_threshold[tributary][entry])
        expected = 1;
      else if (record_high[tributary][entry] < record_threshold[tributary][entry])
        expected = 0;
    end else begin
      basis = "no estimate";
    end
    if (tributary == trace_tributary)
      $display("%0.1f ns: multiframe %0d tributary %0d decision %0b, %s", $realtime, multiframe, tributary, decision, basis);
    checks++;
    if (expected < 0)
      decisions_open++;
    else if (record_count[tributary] == 0)
      decisions_idle++;
    else
      decisions_bound++;
    if (expected >= 0) begin
      if (decision != expected[0])
        fail_data($sformatf("multiframe %0d: tributary %0d decided %s with %s", multiframe, tributary, decision ? "data" : "stuff", basis));
    end
  endfunction

  // one transferred line word
  function automatic void check_word();
    int transfer;
    int word;
    int multiframe;
    int copy;
    int cell_number;
    logic [7:0] bytes [64];
    logic [7:0] slot_bytes [BANKS][8];
    bit seen [BANKS][8];
    logic [7:0] head;
    logic [7:0] parity;
    logic [11:0] field;
    int label;
    int bank;
    int k;
    int count;
    int need;
    int tributary;
    int index;
    bit decision;
    bit expect_switch;
    bit all_zero;
    bit match;
    int low;
    int first_bad;
    int skip_word;
    int skipped;
    int stream_index;
    bit fits;

    transfer = line_count;
    if (line_fresh) begin
      expected_word = 0;
      expected_multiframe = 0;
      for (int t = 0; t < TRIBS; t++) begin
        decision_now[t] = 0;
        decision_known[t] = 0;
      end
      line_fresh = 0;
    end else if (expected_word == 0) begin
      for (int t = 0; t < TRIBS; t++) begin
        decision_now[t] = decision_known[t] ? decision_next[t] : 1'b0;
        decision_known[t] = 0;
        justify_ahead[t] = 1;
      end
    end
    word = expected_word;
    multiframe = expected_multiframe;

    // map switch at the multiframe boundary
    if (word == 0 && switch_armed && switch_target == multiframe) begin
      expected_copy = 1 - expected_copy;
      switch_armed = 0;
      switches_done++;
      use_rates(expected_copy, 0);
    end
    if (word == 0 && switch_armed && switch_target == (multiframe + 1) % 256)
      for (int t = 0; t < TRIBS; t++)
        if (copy_rate[1 - expected_copy][t] > 0 && rate[t] == 0)
          top_up(t);
    copy = expected_copy;

    for (int n = 0; n < 64; n++)
      bytes[n] = line_data[8*n +: 8];
    if (!route_valid[copy][word])
      compute_route(copy, word);

    // port flags
    expect_switch = (word == 247) && switch_armed && (switch_target == (multiframe + 1) % 256);
    checks++;
    if (line_mf_start !== (word == 0))
      fail_data($sformatf("line_mf_start %0b on word %0d of multiframe %0d", line_mf_start, word, multiframe));
    checks++;
    if (line_map_switch !== expect_switch)
      fail_data($sformatf("line_map_switch %0b on word %0d of multiframe %0d", line_map_switch, word, multiframe));
    if (line_map_switch === 1'b1)
      switch_flags_seen++;

    // cell overhead
    cell_number = word / 4;
    if (word % 4 == 0) begin
      head = {copy[0], cell_number == 0, cell_number[5:0]};
      expect_equal(bytes[0], head, $sformatf("overhead byte 0 of word %0d multiframe %0d", word, multiframe));
      expect_equal(bytes[3], multiframe, $sformatf("overhead byte 3 of word %0d multiframe %0d", word, multiframe));
      for (int n = 4; n < 7; n++)
        expect_equal(bytes[n], 0, $sformatf("overhead byte %0d of word %0d", n, word));
      parity = 0;
      for (int n = 0; n < 7; n++)
        parity = parity ^ bytes[n];
      expect_equal(bytes[7], parity, $sformatf("overhead check byte of word %0d multiframe %0d", word, multiframe));
      for (int b = 0; b < BANKS; b++) begin
        decision = (b < 8) ? bytes[1][b] : bytes[2][b-8];
        tributary = 16 * (cell_number % 32) + b;
        if (cell_number < 32) begin
          decision_next[tributary] = decision;
          decision_known[tributary] = 1;
        end else begin
          checks++;
          if (decision_known[tributary] && decision_next[tributary] != decision)
            fail_data($sformatf("justification bit of tributary %0d differs between cells %0d and %0d", tributary, cell_number - 32, cell_number));
        end
      end
    end

    // sort line bytes to their slots
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 8; j++) begin
        seen[b][j] = 0;
        slot_bytes[b][j] = 0;
      end
    end
    for (int n = (word % 4 == 0) ? 8 : 0; n < 64; n++) begin
      label = int'(route[copy][word][n]);
      bank = label / 8;
      k = label % 8;
      field = bank_field(copy, word, bank);
      count = int'(field[8:5]);
      if (!field[9] && count >= 1 && count <= 8 && k < count) begin
        slot_bytes[bank][k] = bytes[n];
        seen[bank][k] = 1;
      end else begin
        checks++;
        if (bytes[n] != 0)
          fail_data($sformatf("line byte %0d of word %0d multiframe %0d is 0x%02h, expected 0x00 (network input %0d)", n, word, multiframe, bytes[n], label));
      end
    end

    // slots bank by bank
    for (int b = 0; b < BANKS; b++) begin
      field = bank_field(copy, word, b);
      index = int'(field[4:0]);
      count = int'(field[8:5]);
      tributary = 16 * index + b;
      if (field[9]) begin
        window[b] = index;
        window_allocation[b] = 1 + int'({field[11:10], field[8:5]});
      end else if (count == 0) begin
        if (field[10])
          add_event(EV_MAP_RULE, b, transfer);
      end else if (count > 8) begin
        add_event(EV_MAP_RULE, b, transfer);
      end else begin
        for (int j = 0; j < count; j++) begin
          if (!seen[b][j]) begin
            hidden_reports++;
            if (hidden_reports <= 4)
              fail_data($sformatf("map copy %0d entry %0d hides byte %0d of bank %0d's slot", copy, word, j, b));
          end
        end
        need = count - ((field[10] && !decision_now[tributary]) ? 1 : 0);
        all_zero = 1;
        for (int j = 0; j < count; j++)
          if (slot_bytes[b][j] != 0)
            all_zero = 0;
        slots_checked++;
        // a window on another tributary, or on none since reset, sends stuff
        if (window[b] != index) begin
          checks++;
          if (!all_zero)
            fail_data($sformatf("word %0d multiframe %0d bank %0d: data sent while the window holds %0d", word, multiframe, b, (window[b] < 0) ? -1 : 16 * window[b] + b));
          add_event(EV_MAP_RULE, b, transfer);
          stuff_slots++;
        end else begin
          match = 1;
          first_bad = -1;
          for (int j = 0; j < need; j++) begin
            if (slot_bytes[b][j] != stream_byte(tributary, pos[tributary] + j) && first_bad < 0) begin
              match = 0;
              first_bad = j;
            end
          end
          if (need < count && slot_bytes[b][count-1] != 0) begin
            match = 0;
            if (first_bad < 0)
              first_bad = count - 1;
          end
          checks += count;
          if (tributary == trace_tributary)
            $display("%0.1f ns: word %0d multiframe %0d transfer %0d: tributary %0d count %0d need %0d from stream byte %0d, accepted %0d (at least %0d), first byte 0x%02h",
                     $realtime, word, multiframe, transfer, tributary, count, need, pos[tributary], accepted[tributary], accepted_low(tributary, transfer), slot_bytes[b][0]);

          // a tributary whose words the ingress may drop is read past the words that it dropped
          skip_word = -1;
          skipped = 0;
          if (!match && !all_zero && lossy[tributary]) begin
            for (int words = 1; words <= 2 && skip_word < 0; words++) begin
              for (int start = (pos[tributary] + 7) / 8 * 8; start < pos[tributary] + need && skip_word < 0; start += 8) begin
                fits = 1;
                for (int w = 0; w < words; w++)
                  if (!word_may_be_lost(tributary, start / 8 + w))
                    fits = 0;
                for (int j = 0; j < need && fits; j++) begin
                  stream_index = pos[tributary] + j;
                  if (stream_index >= start)
                    stream_index += 8 * words;
                  if (slot_bytes[b][j] != stream_byte(tributary, stream_index))
                    fits = 0;
                end
                if (need < count && slot_bytes[b][count-1] != 0)
                  fits = 0;
                if (fits) begin
                  skip_word = start / 8;
                  skipped = words;
                end
              end
            end
            if (skip_word >= 0) begin
              match = 1;
              pos[tributary] += 8 * skipped;
              lost_words[tributary] += skipped;
              $display("%0.1f ns: word %0d multiframe %0d: tributary %0d reads past %0d dropped words from stream word %0d",
                       $realtime, word, multiframe, tributary, skipped, skip_word);
            end
          end

          if (match) begin
            record_estimate(tributary, transfer, word, need, 1, field[10]);
            pos[tributary] += need;
            if (field[10]) begin
              if (decision_now[tributary])
                justified_data[tributary]++;
              else
                justified_stuff[tributary]++;
            end
          end else if (all_zero) begin
            stuff_slots++;
            low = accepted_low(tributary, transfer) - pos[tributary];
            if (low >= need)
              fail_data($sformatf("word %0d multiframe %0d: tributary %0d sent stuff although its fifo held at least %0d of %0d bytes", word, multiframe, tributary, low, need));
            add_event(EV_UNDERFLOW, b, transfer);
            record_estimate(tributary, transfer, word, need, 0, field[10]);
            if (first_data_transfer[tributary] >= 0) begin
              underflows_after_data[tributary]++;
              if (first_late_underflow[tributary] < 0)
                first_late_underflow[tributary] = transfer;
            end
            // slots whose fill check can have counted the client's first word
            if (first_word_edge[tributary] >= 0 && cycle + 1 - 9 >= first_word_edge[tributary])
              start_underflow_bytes[tributary] += count;
          end else begin
            mismatch_reports++;
            fail_data($sformatf("word %0d multiframe %0d: tributary %0d slot byte %0d is 0x%02h, expected 0x%02h (stream byte %0d, count %0d, need %0d)",
                           word, multiframe, tributary, first_bad, slot_bytes[b][first_bad],
                           (first_bad < need) ? stream_byte(tributary, pos[tributary] + first_bad) : 8'h00,
                           pos[tributary] + first_bad, count, need));
            record_estimate(tributary, transfer, word, need, 1, field[10]);
            pos[tributary] += need;
          end
        end
        if (field[10])
          justify_ahead[tributary] = 0;
      end
    end

    // justification decisions against the balance estimate
    if (word % 4 == 0 && cell_number < 32) begin
      for (int b = 0; b < BANKS; b++) begin
        tributary = 16 * cell_number + b;
        decision = decision_next[tributary];
        judge_decision(tributary, transfer, multiframe, decision);
        if (decision && first_data_transfer[tributary] < 0)
          first_data_transfer[tributary] = transfer;
      end
    end

    expected_word = (word + 1) % 256;
    if (expected_word == 0)
      expected_multiframe = (multiframe + 1) % 256;
  endfunction

  // clocks
  // the periods come from plusargs read at time 0
  initial begin
    clk = 0;
    #0.01;
    #(clk_period / 2);
    forever begin
      clk = 1;
      #(clk_period / 2);
      clk = 0;
      #(clk_period / 2);
    end
  end

  initial begin
    pclk = 0;
    #1.37;
    forever begin
      pclk = 1;
      #(pclk_period / 2);
      pclk = 0;
      #(pclk_period / 2);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    pclk_rise_time = $realtime;
  end

  // line sink, checker and client driver
  always @(negedge clk) begin
    bit ready;
    if (started) begin
      case (sink_mode)
        SINK_HIGH: ready = 1;
        SINK_LOW: ready = 0;
        SINK_RANDOM: ready = random_below(100) < sink_percent;
        SINK_BURST: begin
          if (sink_left <= 0) begin
            sink_level = !sink_level;
            sink_left = 1 + random_below(sink_run);
          end
          sink_left--;
          ready = sink_level;
        end
        SINK_WAIT: ready = (line_valid === 1'b1);
        default: begin
          ready = 0;
          if (sink_gap > 0) begin
            sink_gap--;
          end else if (sink_pulses > 0 && line_valid === 1'b1) begin
            ready = 1;
            sink_pulses--;
            sink_gap = 4;
          end
        end
      endcase
      line_ready = ready;

      if (line_quiet && line_valid !== 1'b0)
        fail("line_valid high while the packer is disabled or in reset");
      if (ready && line_valid === 1'b1) begin
        if (!line_on) begin
          fail("line transfer while no word was expected");
        end else begin
          check_word();
          transfer_edge[line_count % 16] = cycle + 1;
          line_count++;
          pace_client();
        end
        idle_cycles = 0;
      end else if (line_on && !line_quiet && sink_mode != SINK_LOW && sink_mode != SINK_PULSE) begin
        idle_cycles++;
        if (idle_cycles == 300)
          fail("line idle for 300 cycles while the sink was taking words");
      end

      drive_client();
      if (client_quiet && client_ready !== 1'b0)
        fail("client_ready high while the packer is disabled or in reset");
    end
    transfers_by[(cycle + 1) % EDGE_HISTORY] = line_count;
  end

  // beat on the client bus
  function automatic void drive_client();
    int lanes [8];
    int used;
    int swap;
    int other;
    int bank;
    int tributary;
    int n;
    logic [15:0] busy_banks;
    if (!beat_on_bus) begin
      n = 0;
      busy_banks = 0;
      for (int i = 0; i < inject_count; i++) begin
        tributary = inject_tributary[i];
        if (inject_junk[i] || (pending[tributary] > 0 && may_send(tributary))) begin
          beat_tributary[n] = tributary;
          beat_junk[n] = inject_junk[i];
          beat_word[n] = 0;
          if (!inject_junk[i]) begin
            beat_word[n] = next_word[tributary];
            next_word[tributary]++;
            pending[tributary]--;
          end
          busy_banks[tributary % BANKS] = 1;
          n++;
        end
      end
      inject_count = 0;
      if (client_run) begin
        for (int k = 0; k < BANKS && n < 8; k++) begin
          bank = (bank_turn + k) % BANKS;
          if (!busy_banks[bank]) begin
            tributary = -1;
            for (int i = 0; i < TRIBS / BANKS && tributary < 0; i++) begin
              other = BANKS * ((tributary_turn[bank] + i) % (TRIBS / BANKS)) + bank;
              if (pending[other] > 0 && may_send(other))
                tributary = other;
            end
            if (tributary >= 0) begin
              tributary_turn[bank] = (tributary / BANKS + 1) % (TRIBS / BANKS);
              pending[tributary]--;
              beat_tributary[n] = tributary;
              beat_junk[n] = 0;
              beat_word[n] = next_word[tributary];
              next_word[tributary]++;
              busy_banks[bank] = 1;
              n++;
            end
          end
        end
        bank_turn = (bank_turn + 1 + random_below(3)) % BANKS;
      end
      for (int i = 0; i < 8; i++)
        lanes[i] = i;
      for (int i = 7; i > 0; i--) begin
        other = random_below(i + 1);
        swap = lanes[i];
        lanes[i] = lanes[other];
        lanes[other] = swap;
      end
      for (int i = 0; i < 8; i++)
        beat_used[i] = 0;
      for (int i = 0; i < 8; i++) begin
        used = lanes[i];
        if (i < n) begin
          beat_used[used] = 1;
          client_tag[9*used +: 9] = 9'(beat_tributary[i]);
          client_tag_valid[used] = 1;
          for (int j = 0; j < 8; j++)
            client_data[64*used + 8*j +: 8] = beat_junk[i] ? junk_byte(beat_tributary[i], j) : stream_byte(beat_tributary[i], 8 * beat_word[i] + j);
        end else begin
          client_tag[9*used +: 9] = 9'(random_below(TRIBS));
          client_tag_valid[used] = 0;
          client_data[64*used +: 64] = {$urandom, $urandom};
        end
      end
      remap_beat(lanes, n);
      client_valid = (n > 0);
      beat_on_bus = (n > 0);
    end
    if (client_valid === 1'b1 && client_ready === 1'b1) begin
      for (int i = 0; i < 8; i++) begin
        if (beat_used[i] && !beat_junk[i]) begin
          tributary = beat_tributary[i];
          // the fifo holds at most what was accepted less what the line has shown read
          history_lost[tributary][history_count[tributary] % WORD_HISTORY] = lossy[tributary] && accepted[tributary] - pos[tributary] > 24;
          accepted[tributary] += 8;
          if (tributary == trace_tributary)
            $display("%0.1f ns: tributary %0d word %0d accepted at edge %0d, %0d bytes accepted", $realtime, tributary, beat_word[i], cycle + 1, accepted[tributary]);
          history_edge[tributary][history_count[tributary] % WORD_HISTORY] = cycle + 1;
          if (first_word_edge[tributary] < 0) begin
            first_word_edge[tributary] = cycle + 1;
            first_word_multiframe[tributary] = (line_count - line_start_count) / 256;
          end
          history_bytes[tributary][history_count[tributary] % WORD_HISTORY] = accepted[tributary];
          history_count[tributary]++;
        end
      end
      beats_accepted++;
      beat_on_bus = 0;
    end
  endfunction

  // reorder beat records from word order into lane order
  function automatic void remap_beat(int lanes [8], int n);
    int trib_by_lane [8];
    int word_by_lane [8];
    bit junk_by_lane [8];
    for (int i = 0; i < 8; i++) begin
      trib_by_lane[i] = 0;
      word_by_lane[i] = 0;
      junk_by_lane[i] = 0;
    end
    for (int i = 0; i < n; i++) begin
      trib_by_lane[lanes[i]] = beat_tributary[i];
      word_by_lane[lanes[i]] = beat_word[i];
      junk_by_lane[lanes[i]] = beat_junk[i];
    end
    for (int i = 0; i < 8; i++) begin
      beat_tributary[i] = trib_by_lane[i];
      beat_word[i] = word_by_lane[i];
      beat_junk[i] = junk_by_lane[i];
    end
  endfunction

  // take back a beat that was never accepted
  function automatic void withdraw_beat();
    if (beat_on_bus) begin
      for (int i = 0; i < 8; i++) begin
        if (beat_used[i] && !beat_junk[i]) begin
          pending[beat_tributary[i]]++;
          next_word[beat_tributary[i]]--;
        end
      end
      beat_on_bus = 0;
    end
    client_valid = 0;
    client_tag_valid = 0;
  endfunction

  always @(negedge pclk) begin
    if (started && apb_quiet && apb_ready !== 1'b0)
      fail("apb_ready high while the APB side is in reset");
  end

  // apb master
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            input bit at_once = 0);
    int waited;
    read_data = 0;
    error = 0;
    aborted = 0;
    if (!at_once)
      @(negedge pclk);
    apb_release = 0;
    apb_addr = address;
    apb_write = write;
    apb_wdata = data;
    apb_sel = 1;
    apb_enable = 0;
    apb_start_cycle = cycle;
    @(posedge pclk);
    apb_launch_time = $realtime;
    @(negedge pclk);
    apb_enable = 1;
    waited = 0;
    forever begin
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (apb_ready === 1'b1)
        break;
      if (waited > 4000 || cycle - apb_start_cycle > 8000) begin
        fail($sformatf("APB access to 0x%04h got no apb_ready", address));
        aborted = 1;
        break;
      end
      @(negedge pclk);
      waited++;
    end
    if (!aborted) begin
      apb_ready_time = pclk_rise_time;
      read_data = apb_rdata;
      error = apb_slverr;
      @(posedge pclk);
      apb_end_cycle = cycle;
      apb_end_pclk_cycle = pclk_cycle;
      apb_release = 1;
    end else begin
      apb_sel = 0;
      apb_enable = 0;
    end
  endtask

  // idle after an access unless the next one starts in the same cycle
  always @(negedge pclk) begin
    if (apb_release) begin
      apb_release = 0;
      apb_sel = 0;
      apb_enable = 0;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1, address, data, unused, error, aborted);
    checks++;
    if (error || aborted)
      fail($sformatf("write of 0x%08h to 0x%04h failed", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, 0, data, error, aborted);
    checks++;
    if (error || aborted)
      fail($sformatf("read of 0x%04h failed", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal(data & mask, want & mask, name);
  endtask

  function automatic logic [15:0] map_address(int entry, int slice, int word);
    return {1'b0, 8'(entry), 2'(slice), 3'(word), 2'b00};
  endfunction

  function automatic void model_write(int copy, logic [15:0] address, logic [31:0] data);
    int entry;
    int slice;
    int word;
    entry = int'(address[14:7]);
    slice = int'(address[6:5]);
    word = int'(address[4:2]);
    map_mem[copy][entry][slice][32*word +: 32] = data;
    route_valid[copy][entry] = 0;
  endfunction

  task automatic map_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(1, address, data, unused, error, aborted);
    if (!error && !aborted)
      model_write(apb_standby, address, data);
  endtask

  task automatic map_expect(input logic [15:0] address, input bit active, input string name);
    logic [31:0] data;
    int entry;
    int slice;
    int word;
    int copy;
    if (read_active != active) begin
      reg_write(CTRL, {30'b0, active, ctrl_enable});
      read_active = active;
    end
    entry = int'(address[14:7]);
    slice = int'(address[6:5]);
    word = int'(address[4:2]);
    copy = active ? 1 - apb_standby : apb_standby;
    reg_read(address, data);
    expect_equal(data, map_mem[copy][entry][slice][32*word +: 32], name);
  endtask

  task automatic command(input int op, input int target, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(1, COMMAND, {16'b0, 8'(target), 6'b0, 2'(op)}, unused, error, aborted);
    if (error || aborted)
      return;
    if (op == OP_CLEAR) begin
      for (int e = 0; e < 256; e++) begin
        for (int s = 0; s < 4; s++)
          map_mem[apb_standby][e][s] = 0;
        route_valid[apb_standby][e] = 0;
      end
    end else if (op == OP_COPY) begin
      for (int e = 0; e < 256; e++) begin
        for (int s = 0; s < 4; s++)
          map_mem[apb_standby][e][s] = map_mem[1 - apb_standby][e][s];
        route_valid[apb_standby][e] = 0;
      end
      copy_rate[apb_standby] = copy_rate[1 - apb_standby];
    end else if (op == OP_SWITCH) begin
      if (ctrl_enable) begin
        switch_armed = 1;
        switch_target = target;
      end else begin
        expected_copy = 1 - expected_copy;
      end
      apb_standby = 1 - apb_standby;
    end
  endtask

  task automatic command_ok(input int op, input int target);
    bit error;
    command(op, target, error);
    checks++;
    if (error)
      fail($sformatf("command %0d (target %0d) refused", op, target));
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(STATUS, status);
      if (!status[1])
        return;
    end
    fail("MAP_BUSY did not fall");
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_transfers(int n, int limit);
    int goal;
    int start;
    goal = line_count + n;
    start = cycle;
    while (line_count < goal) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d line transfers did not come within %0d cycles", n, limit));
        return;
      end
    end
  endtask

  task automatic wait_multiframes(int n);
    wait_transfers(256 * n, 256 * n * 12 + 1000);
  endtask

  // case files
  task automatic load_descriptor(input string name, input int copy);
    string path;
    path = {"tests/cases/", name, ".tributary.hex"};
    for (int t = 0; t < TRIBS; t++)
      descriptor[t] = '1;
    $readmemh(path, descriptor);
    checks++;
    if (descriptor[0] === '1 || descriptor[TRIBS-1] === '1) begin
      fail($sformatf("descriptor %s is missing or short", path));
      return;
    end
    for (int t = 0; t < TRIBS; t++)
      copy_rate[copy][t] = int'(descriptor[t][31:0]);
  endtask

  task automatic load_image(input string name);
    string path;
    bit error;
    int writes;
    path = {"tests/cases/", name, ".map.hex"};
    for (int i = 0; i < 9000; i++)
      image[i] = '1;
    $readmemh(path, image);
    pclk_period = load_pclk_period;
    command_ok(OP_CLEAR, 0);
    wait_not_busy();
    writes = 0;
    for (int i = 0; i < 9000; i++) begin
      if (image[i] === 48'hFFFF_FFFF_FFFF)
        break;
      map_write(image[i][47:32], image[i][31:0], error);
      checks++;
      if (error)
        fail($sformatf("map write %0d of %s refused", i, name));
      writes++;
    end
    pclk_period = run_pclk_period;
    checks++;
    if (writes == 0)
      fail($sformatf("map image %s is missing or empty", path));
    $display("%0.1f ns: loaded %s, %0d writes", $realtime, name, writes);
  endtask

  // load into the standby copy, make it active and clear the other
  task automatic load_case(input string name);
    load_descriptor(name, apb_standby);
    load_image(name);
    command_ok(OP_SWITCH, 0);
    command_ok(OP_CLEAR, 0);
    wait_not_busy();
  endtask

  // a core reset leaves copy A active, and the case map sits in copy B
  task automatic restart_after_core_reset();
    command_ok(OP_SWITCH, 0);
    enable_packer();
  endtask

  // fresh start of the line after enabling
  function automatic void arm_line(bit fill);
    line_on = 1;
    line_quiet = 0;
    line_fresh = 1;
    line_start_count = line_count;
    idle_cycles = 0;
    for (int t = 0; t < TRIBS; t++) begin
      pos[t] = accepted[t];
      first_data_transfer[t] = -1;
      history_base[t] = history_count[t];
      first_word_edge[t] = -1;
      start_underflow_bytes[t] = 0;
      record_count[t] = 0;
      justify_ahead[t] = 0;
      underflows_after_data[t] = 0;
      first_late_underflow[t] = -1;
      accepted_floor[t] = accepted[t];
      rate[t] = 0;
      credit[t] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      window[b] = -1;
      window_allocation[b] = 1;
    end
    use_rates(expected_copy, fill);
    client_quiet = 0;
    client_run = 1;
  endfunction

  task automatic enable_packer(input bit fill = 0);
    arm_line(fill);
    ctrl_enable = 1;
    reg_write(CTRL, {30'b0, read_active, 1'b1});
  endtask

  task automatic disable_packer();
    reg_write(CTRL, {30'b0, read_active, 1'b0});
    ctrl_enable = 0;
    wait_clk(12);
    line_on = 0;
    line_quiet = 1;
    client_quiet = 1;
  endtask

  // alarm registers against the events seen on the line
  function automatic void judge_bits(int kind, logic [15:0] value, int required_below, int allowed_below, string name);
    bit required;
    bit allowed;
    for (int b = 0; b < BANKS; b++) begin
      required = event_in(kind, b, clear_hi[b], required_below);
      allowed = event_in(kind, b, clear_lo[b], allowed_below);
      checks++;
      if (required && !value[b])
        fail($sformatf("%s bit %0d clear after a stuff slot of that bank was seen", name, b));
      if (value[b] && !allowed)
        fail($sformatf("%s bit %0d set with no such slot seen", name, b));
    end
  endfunction

  task automatic alarm_snapshot(input bit clear);
    int saved;
    int n;
    logic [31:0] underflow;
    logic [31:0] map_rule;
    logic [31:0] overflow;
    logic [31:0] protocol;
    logic [31:0] summary;
    logic [31:0] drops;
    logic [31:0] words;
    saved = sink_mode;
    sink_mode = SINK_LOW;
    wait_clk(30);
    n = line_count;
    reg_read(UNDERFLOW_BANKS, underflow);
    reg_read(MAP_RULE_BANKS, map_rule);
    reg_read(OVERFLOW_BANKS, overflow);
    reg_read(PROTOCOL_BANKS, protocol);
    reg_read(ALARM, summary);
    reg_read(DROP_COUNT, drops);
    reg_read(LINE_WORDS, words);
    expect_equal(words, 32'(line_count - line_words_base), "LINE_WORDS");
    expect_equal(overflow, expected_overflow, "OVERFLOW_BANKS");
    expect_equal(protocol, expected_protocol, "PROTOCOL_BANKS");
    expect_equal(drops, expected_drops, "DROP_COUNT");
    expect_equal(summary[3:0], {|underflow[15:0], |map_rule[15:0], |protocol[15:0], |overflow[15:0]}, "ALARM");
    expect_equal(underflow[31:16] | map_rule[31:16], 0, "upper bits of the bank alarm registers");
    if (clear) begin
      reg_write(UNDERFLOW_BANKS, 32'hFFFF);
      reg_write(MAP_RULE_BANKS, 32'hFFFF);
      reg_expect(UNDERFLOW_BANKS, 0, 32'hFFFF, "UNDERFLOW_BANKS after clearing while stalled");
      reg_expect(MAP_RULE_BANKS, 0, 32'hFFFF, "MAP_RULE_BANKS after clearing while stalled");
    end
    sink_mode = saved;
    if (line_on && saved != SINK_LOW)
      wait_transfers(12, 4000);
    judge_bits(EV_UNDERFLOW, underflow[15:0], n + 5, n + 12, "UNDERFLOW_BANKS");
    judge_bits(EV_MAP_RULE, map_rule[15:0], n + 5, n + 12, "MAP_RULE_BANKS");
    if (clear) begin
      for (int b = 0; b < BANKS; b++) begin
        clear_lo[b] = n + 5;
        clear_hi[b] = n + 12;
      end
    end
  endtask

  // state after a core reset, as the specification gives it
  function automatic void core_state_cleared();
    ctrl_enable = 0;
    read_active = 0;
    expected_copy = 0;
    apb_standby = 1;
    switch_armed = 0;
    line_on = 0;
    line_quiet = 1;
    client_quiet = 1;
    line_words_base = line_count;
    expected_overflow = 0;
    expected_protocol = 0;
    expected_drops = 0;
    for (int b = 0; b < BANKS; b++) begin
      clear_lo[b] = line_count;
      clear_hi[b] = line_count;
    end
  endfunction

  // edges of a reset that hold_reset applies, counted by the clocks' own processes, because a fork in the task
  // was lost by the coverage build's split of the inlined initial block
  int reset_clk_edges;
  int reset_clk_limit;
  int reset_pclk_edges;
  int reset_pclk_limit;
  bit reset_core_held;
  bit reset_apb_held;
  real reset_request_time;

  always @(posedge clk) begin
    if (reset_clk_edges < reset_clk_limit && $realtime > reset_request_time) begin
      reset_clk_edges++;
      if (reset_core_held && reset_clk_edges == 4)
        client_quiet = 1;
      if (reset_core_held && reset_clk_edges == 7) begin
        line_on = 0;
        line_quiet = 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (reset_pclk_edges < reset_pclk_limit && $realtime > reset_request_time) begin
      reset_pclk_edges++;
      if (reset_apb_held && reset_pclk_edges == 3)
        apb_quiet = 1;
    end
  end

  task automatic hold_reset(input bit core, input bit apb, input int clk_cycles, input int pclk_cycles);
    if (core)
      rst_n = 0;
    if (apb)
      presetn = 0;
    reset_core_held = core;
    reset_apb_held = apb;
    reset_request_time = $realtime;
    reset_clk_edges = 0;
    reset_pclk_edges = 0;
    reset_clk_limit = clk_cycles;
    reset_pclk_limit = pclk_cycles;
    wait (reset_clk_edges >= clk_cycles && reset_pclk_edges >= pclk_cycles);
    reset_clk_limit = 0;
    reset_pclk_limit = 0;
    if (core && clk_cycles < 7) begin
      line_on = 0;
      line_quiet = 1;
    end
    #0.2;
    if (core)
      rst_n = 1;
    if (apb) begin
      presetn = 1;
      apb_quiet = 0;
    end
    if (core)
      core_state_cleared();
  endtask

  // power-up from an unknown state, both resets at their minimum length
  task automatic power_up();
    logic [31:0] data;
    hold_reset(1, 1, 16, 4);
    wait_clk(4);
    started = 1;
    @(negedge pclk);
    checks++;
    if (client_ready !== 1'b0 || line_valid !== 1'b0)
      fail("client_ready or line_valid high after reset");
    retry_read(CTRL, data);
    expect_equal(data[1:0], 0, "CTRL after reset");
    reg_expect(STATUS, 0, 32'h7, "STATUS after reset");
    reg_expect(ALARM, 0, 32'hF, "ALARM after reset");
    reg_expect(IRQ_ENABLE, 0, 32'hF, "IRQ_ENABLE after reset");
    reg_expect(DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after reset");
    reg_expect(LINE_WORDS, 0, 32'hFFFF_FFFF, "LINE_WORDS after reset");
    reg_expect(OVERFLOW_BANKS, 0, 32'hFFFF, "OVERFLOW_BANKS after reset");
    reg_expect(PROTOCOL_BANKS, 0, 32'hFFFF, "PROTOCOL_BANKS after reset");
    reg_expect(MAP_RULE_BANKS, 0, 32'hFFFF, "MAP_RULE_BANKS after reset");
    reg_expect(UNDERFLOW_BANKS, 0, 32'hFFFF, "UNDERFLOW_BANKS after reset");
    checks++;
    if (apb_irq !== 1'b0)
      fail("apb_irq high after reset");
  endtask

  // the first access after a core reset may still see the reset
  task automatic retry_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      apb_access(0, address, 0, data, error, aborted, tries == 0);
      tries++;
    end while ((error || aborted) && tries < 6);
    checks++;
    if (error || aborted || tries > 2)
      fail($sformatf("read of 0x%04h needed %0d attempts after reset", address, tries));
  endtask

  // runs

  task automatic run_workload();
    int start_cycle;
    int start_count;
    int per_kcycle;
    logic [31:0] status;

    // start on an empty map, load the full one while the line runs
    command_ok(OP_CLEAR, 0);
    wait_not_busy();
    command_ok(OP_SWITCH, 0);
    sink_mode = SINK_HIGH;
    enable_packer();
    load_descriptor("full", apb_standby);
    load_image("full");
    reg_read(STATUS, status);
    command_ok(OP_SWITCH, (int'(status[15:8]) + 2) % 256);
    while (switches_done == 0)
      @(negedge clk);
    wait_multiframes(5);
    alarm_snapshot(1);
    start_cycle = cycle;
    start_count = line_count;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_clk(2560);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    per_kcycle = ((line_count - start_count) * 1000) / (cycle - start_cycle);
    $display("FIGURE line_words_per_kcycle %0d", per_kcycle);
    checks++;
    if (per_kcycle < 1000)
      fail($sformatf("throughput %0d words per 1000 cycles with line_ready high", per_kcycle));
    alarm_snapshot(1);
    sink_mode = SINK_BURST;
    sink_run = 12;
    wait_clk(3000);
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    wait_clk(1500);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    wait_multiframes(2);
  endtask

  task automatic run_justify();
    int data_count;
    int stuff_count;
    int low_rate;
    int high_rate;
    load_case("justify");
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    enable_packer(1);
    wait_multiframes(3);
    alarm_snapshot(1);
    for (int t = 0; t < TRIBS; t++) begin
      justified_data[t] = 0;
      justified_stuff[t] = 0;
    end
    wait_multiframes(40);
    low_rate = 0;
    high_rate = 0;
    for (int t = 0; t < TRIBS; t++) begin
      if (rate[t] > 0) begin
        data_count = justified_data[t];
        stuff_count = justified_stuff[t];
        $display("tributary %0d rate %0d/256 per multiframe: %0d data and %0d stuff justification bytes", t, rate[t], data_count, stuff_count);
        checks++;
        if (data_count + stuff_count < 38)
          fail($sformatf("tributary %0d passed only %0d justification slots", t, data_count + stuff_count));
        if (rate[t] % 256 < 64 && stuff_count > 2 * data_count)
          low_rate++;
        if (rate[t] % 256 > 192 && data_count > 2 * stuff_count)
          high_rate++;
      end
    end
    checks++;
    if (low_rate == 0 || high_rate == 0)
      fail($sformatf("justification went one way only (%0d mostly stuff, %0d mostly data)", low_rate, high_rate));
  endtask

  task automatic run_line_hold();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    int start;
    int waited;
    int last;
    load_case("basic");
    sink_mode = SINK_WAIT;
    enable_packer();
    wait_multiframes(2);

    // hold line_ready low with a full pipeline
    sink_mode = SINK_LOW;
    wait_clk(40);
    last = line_count;
    reg_read(STATUS, status);
    expect_equal(status[2:0], 3'b001, "STATUS while stalled");
    waited = (int'(status[15:8]) * 256 + int'(status[23:16])) - (expected_multiframe * 256 + expected_word);
    checks++;
    if (waited < LATENCY - 1 || waited > LATENCY + 1)
      fail($sformatf("slice 0 is %0d words ahead of the line word while stalled", waited));
    reg_expect(LINE_WORDS, 32'(line_count - line_words_base), 32'hFFFF_FFFF, "LINE_WORDS while stalled");
    reg_write(LINE_WORDS, 0);
    line_words_base = line_count;

    // active-copy read that never comes
    if (!read_active) begin
      reg_write(CTRL, 3);
      read_active = 1;
    end
    start = cycle;
    apb_access(0, map_address((expected_word + 128) % 256, 0, 0), 0, data, error, aborted);
    waited = apb_end_cycle - start;
    checks++;
    if (!error)
      fail("active-copy read with the line stalled ended without apb_slverr");
    if (waited < 1024 || waited > 1024 + 200)
      fail($sformatf("active-copy read timed out after %0d core cycles", waited));
    checks++;
    if (line_count != last)
      fail("a word was transferred with line_ready low");

    // release and read the active copy from the line's own read
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    for (int e = 0; e < 256; e += 37)
      map_expect(map_address(e, e % 4, e % 8), 1, $sformatf("active copy entry %0d", e));
    reg_write(CTRL, 1);
    read_active = 0;
    sink_mode = SINK_WAIT;
    wait_multiframes(1);
    sink_mode = SINK_PULSE;
    sink_pulses = 40;
    wait_clk(400);
    sink_mode = SINK_HIGH;
    wait_multiframes(1);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [15:0] bad [6];

    // writable registers
    reg_write(IRQ_ENABLE, 32'hA);
    reg_expect(IRQ_ENABLE, 32'hA, 32'hF, "IRQ_ENABLE");
    reg_write(IRQ_ENABLE | 16'h3, 32'h5);
    reg_expect(IRQ_ENABLE | 16'h2, 32'h5, 32'hF, "IRQ_ENABLE with address bits 1:0 set");
    reg_write(IRQ_ENABLE, 0);
    reg_write(CTRL, 32'h2);
    reg_expect(CTRL, 32'h2, 32'h3, "CTRL.READ_ACTIVE");
    reg_write(CTRL, 32'h0);

    // unmapped addresses
    bad[0] = 16'h8030;
    bad[1] = 16'h803C;
    bad[2] = 16'h8080;
    bad[3] = 16'h80FC;
    bad[4] = 16'hC000;
    bad[5] = 16'hFFFC;
    for (int i = 0; i < 6; i++) begin
      apb_access(0, bad[i], 0, data, error, aborted);
      checks++;
      if (!error || data != 0)
        fail($sformatf("read of unmapped 0x%04h gave 0x%08h, error %0b", bad[i], data, error));
      apb_access(1, bad[i], 32'hFFFF_FFFF, data, error, aborted);
      checks++;
      if (!error)
        fail($sformatf("write to unmapped 0x%04h ended without apb_slverr", bad[i]));
    end

    // commands while disabled
    command(OP_COPY, 0, error);
    checks++;
    if (!error)
      fail("copy while disabled was accepted");
    command_ok(OP_CLEAR, 0);
    apb_access(1, map_address(5, 1, 2), 32'h1234_5678, data, error, aborted);
    checks++;
    if (!error) begin
      reg_read(STATUS, data);
      if (data[1])
        fail("map write during a clear was accepted");
    end
    command(OP_CLEAR, 0, error);
    reg_read(STATUS, data);
    wait_not_busy();

    // map window on the standby copy
    for (int i = 0; i < 24; i++) begin
      map_write(map_address(i * 11 % 256, i % 4, i % 8), 32'hC0DE_0000 + i, error);
      checks++;
      if (error)
        fail("map write to the standby copy refused");
    end
    map_write(map_address(7, 2, 3) | 16'h3, 32'h5A5A_A5A5, error);
    for (int i = 0; i < 24; i++)
      map_expect(map_address(i * 11 % 256, i % 4, i % 8), 0, "standby copy readback");
    map_expect(map_address(7, 2, 3), 0, "standby copy word written with address bits 1:0 set");

    // every word of one entry, back to back, then all of them read
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int w = 0; w < 8; w++) begin
          map_write(map_address(100 + round, slice, (w * 3 + round) % 8), 32'h5000_0000 ^ 32'(round << 16) ^ 32'(slice << 8) ^ 32'(w * 16'h0111), error);
          checks++;
          if (error)
            fail("back-to-back map write refused");
        end
      end
      for (int slice = 0; slice < 4; slice++)
        for (int w = 0; w < 8; w++)
          map_expect(map_address(100 + round, slice, w), 0, $sformatf("entry %0d slice %0d word %0d after back-to-back writes", 100 + round, slice, w));
    end

    // switch while disabled exchanges at once
    command_ok(OP_SWITCH, 77);
    reg_expect(STATUS, 32'h1, 32'h7, "STATUS after a switch while disabled");
    map_expect(map_address(11, 1, 1), 1, "active copy read while disabled");
    command_ok(OP_SWITCH, 3);
    reg_expect(STATUS, 32'h0, 32'h7, "STATUS after a second switch while disabled");

    // counters and alarms with traffic
    load_case("justify");
    reg_write(IRQ_ENABLE, 32'hF);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    enable_packer();
    wait_multiframes(2);
    alarm_snapshot(1);
    reg_write(IRQ_ENABLE, 32'h0);
    wait_clk(40);
    checks++;
    if (apb_irq !== 1'b0)
      fail("apb_irq high with every alarm disabled");
    reg_write(DROP_COUNT, 0);
    sink_mode = SINK_LOW;
    wait_clk(30);
    reg_write(LINE_WORDS, 0);
    line_words_base = line_count;
    reg_expect(LINE_WORDS, 0, 32'hFFFF_FFFF, "LINE_WORDS cleared while stalled");
    sink_mode = SINK_PULSE;
    sink_pulses = 7;
    wait_clk(60);
    reg_expect(LINE_WORDS, 32'(line_count - line_words_base), 32'hFFFF_FFFF, "LINE_WORDS after seven single transfers");
    sink_mode = SINK_HIGH;

    // commands and writes while enabled
    command_ok(OP_COPY, 0);
    map_write(map_address(3, 0, 0), 32'h1, error);
    checks++;
    if (!error)
      fail("map write while a copy runs was accepted");
    command(OP_CLEAR, 0, error);
    checks++;
    if (!error)
      fail("command while a copy runs was accepted");
    wait_not_busy();
    for (int e = 0; e < 256; e += 17)
      map_expect(map_address(e, e % 4, (e / 4) % 8), 0, "standby copy after copy");
    wait_multiframes(1);
  endtask

  task automatic run_switch();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    int target;
    int flags;
    int done;
    int moves;
    logic [15:0] edited;
    load_descriptor("switch_a", apb_standby);
    load_image("switch_a");
    command_ok(OP_SWITCH, 0);
    sink_mode = SINK_RANDOM;
    sink_percent = 75;
    enable_packer();
    wait_multiframes(2);

    // load the next map while the line runs
    load_descriptor("switch_b", apb_standby);
    load_image("switch_b");
    map_expect(map_address(250, 3, 7), 0, "standby word before the switch");

    // switch two or more multiframes ahead, stalls and apb traffic around the boundary
    edit_idle_entry(edited);
    reg_read(STATUS, status);
    target = (int'(status[15:8]) + 3) % 256;
    done = switches_done;
    flags = switch_flags_seen;
    command_ok(OP_SWITCH, target);
    reg_expect(STATUS, 32'h6, 32'h6, "MAP_BUSY and SWITCH_PENDING after a switch command");
    reg_expect(SWITCH_TARGET, target, 32'hFF, "SWITCH_TARGET");
    map_write(map_address(9, 1, 1), 32'hDEAD_BEEF, error);
    checks++;
    if (!error)
      fail("map write while a switch is pending was accepted");
    command(OP_CLEAR, 0, error);
    checks++;
    if (!error)
      fail("command while a switch is pending was accepted");
    while (!(expected_multiframe == (target + 255) % 256 && expected_word >= 200) && switches_done == done)
      @(negedge clk);
    sink_mode = SINK_BURST;
    sink_run = 6;
    while (switches_done == done || expected_word < 40) begin
      reg_read(STATUS, status);
      reg_read(ALARM, data);
    end
    checks++;
    if (switch_flags_seen != flags + 1)
      fail($sformatf("%0d line_map_switch flags for one switch", switch_flags_seen - flags));
    sink_mode = SINK_RANDOM;
    wait_not_busy();
    reg_expect(STATUS, {31'b0, expected_copy[0]}, 32'h7, "STATUS after the switch");
    map_expect(map_address(9, 1, 1), 0, "standby word refused during the switch");
    map_expect(edited, 1, "word written just before the switch, read from the active copy");

    // writes around the switch and copy then edit
    map_write(map_address(200, 2, 5), 32'h0BAD_CAFE, error);
    map_expect(map_address(200, 2, 5), 0, "standby word written after the switch");
    map_expect(map_address(200, 2, 5), 1, "active word after the switch");
    command_ok(OP_COPY, 0);
    wait_not_busy();
    for (int e = 0; e < 256; e += 29)
      map_expect(map_address(e, e % 4, e % 8), 0, "standby copy after copy");
    edit_idle_entry(edited);
    wait_multiframes(1);

    // a switch at the target one ahead, just before and just after word 247
    for (int late = 0; late < 2; late++) begin
      sink_mode = SINK_LOW;
      wait_clk(40);
      reg_read(STATUS, status);
      moves = (246 + late - int'(status[23:16]) + 256) % 256;
      if (moves > 0) begin
        sink_mode = SINK_PULSE;
        sink_pulses = moves;
        while (sink_pulses > 0)
          @(negedge clk);
        wait_clk(12);
      end
      reg_read(STATUS, status);
      expect_equal(status[23:16], 246 + late, "word of the last slice 0 read after stepping the line");
      target = (int'(status[15:8]) + 1) % 256;
      command(OP_SWITCH, int'(status[15:8]), error);
      checks++;
      if (!error)
        fail("switch to the current multiframe was accepted");
      done = switches_done;
      command(OP_SWITCH, target, error);
      checks++;
      if (error == (late == 0))
        fail($sformatf("switch one multiframe ahead with slice 0 at word %0d: apb_slverr %0b", 246 + late, error));
      sink_mode = SINK_BURST;
      sink_run = 4;
      wait_multiframes(2);
      checks++;
      if ((switches_done != done) != (late == 0))
        fail("a switch happened that was refused, or none that was accepted");
      wait_not_busy();
    end

    // switch while disabled, then restart
    disable_packer();
    command_ok(OP_SWITCH, 0);
    reg_expect(STATUS, {31'b0, expected_copy[0]}, 32'h7, "STATUS after a switch while disabled");
    sink_mode = SINK_RANDOM;
    enable_packer();
    wait_multiframes(2);
  endtask

  // change settings of an entry with no slot, in the standby copy
  function automatic logic [15:0] idle_entry_word();
    for (int e = 255; e >= 0; e--)
      if (map_mem[apb_standby][e][0][191:0] == 0 && map_mem[1 - apb_standby][e][0][191:0] == 0)
        return map_address(e, 2, 6);
    return 16'hFFFF;
  endfunction

  task automatic edit_idle_entry(output logic [15:0] address);
    bit error;
    address = idle_entry_word();
    checks++;
    if (address == 16'hFFFF) begin
      fail("no idle entry to edit");
      return;
    end
    map_write(address, 32'h8421_1248 ^ 32'(cycle), error);
    checks++;
    if (error)
      fail("map write to an idle entry of the standby copy refused");
    map_expect(address, 0, "edited standby word");
    map_expect(address - 16'h4, 0, "neighbour of the edited standby word");
  endtask

  task automatic run_alarms();
    logic [31:0] data;
    int idle_tributary;
    int other_tributary;
    int bank;
    int first;
    int mapped [8];
    int n;
    logic [15:0] busy_banks;
    load_case("basic");
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    reg_write(IRQ_ENABLE, 32'hF);
    enable_packer();
    wait_multiframes(2);
    alarm_snapshot(1);

    // overflow of a tributary with no slots
    idle_tributary = -1;
    other_tributary = -1;
    for (int t = 0; t < TRIBS && other_tributary < 0; t++) begin
      if (!tributary_in_map(expected_copy, t) && rate[t] == 0) begin
        if (idle_tributary < 0)
          idle_tributary = t;
        else if (t % BANKS == idle_tributary % BANKS)
          other_tributary = t;
      end
    end
    bank = idle_tributary % BANKS;
    forced[idle_tributary] = 1;
    forced[other_tributary] = 1;
    repeat (6) enqueue_word(idle_tributary);
    wait_clk(40);
    expected_overflow[bank] = 1;
    expected_drops += 2;
    reg_expect(OVERFLOW_BANKS, expected_overflow, 32'hFFFF, "OVERFLOW_BANKS after six words to an idle tributary");
    reg_expect(DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "DROP_COUNT after overflow");
    reg_expect(OVERFLOW_FIRST + 16'(4 * bank), idle_tributary, 32'h1FF, "OVERFLOW_FIRST");
    reg_expect(ALARM, 1, 32'h1, "ALARM.overflow");
    wait_clk(20);
    checks++;
    if (apb_irq !== 1'b1)
      fail("apb_irq low with an enabled overflow alarm");
    repeat (5) enqueue_word(other_tributary);
    wait_clk(40);
    expected_drops += 1;
    reg_expect(OVERFLOW_FIRST + 16'(4 * bank), idle_tributary, 32'h1FF, "OVERFLOW_FIRST keeps the first tributary");
    reg_write(OVERFLOW_BANKS, 32'(1 << bank));
    expected_overflow[bank] = 0;
    reg_expect(OVERFLOW_BANKS, 0, 32'hFFFF, "OVERFLOW_BANKS after clearing");
    enqueue_word(other_tributary);
    wait_clk(40);
    expected_overflow[bank] = 1;
    expected_drops += 1;
    reg_expect(OVERFLOW_FIRST + 16'(4 * bank), other_tributary, 32'h1FF, "OVERFLOW_FIRST after clearing");
    reg_expect(DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "DROP_COUNT");
    reg_write(DROP_COUNT, 0);
    expected_drops = 0;
    reg_expect(DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT after a write");
    reg_write(OVERFLOW_BANKS, 32'hFFFF);
    expected_overflow = 0;

    // two and three words for one bank in one beat
    n = 0;
    busy_banks = 16'h0028;
    for (int t = 0; t < TRIBS && n < 8; t++) begin
      if (rate[t] > 0 && !busy_banks[t % BANKS]) begin
        mapped[n++] = t;
        busy_banks[t % BANKS] = 1;
      end
    end
    while (beat_on_bus)
      @(negedge clk);
    inject_tributary[0] = 3;
    inject_junk[0] = 1;
    inject_tributary[1] = 3 + 16 * 7;
    inject_junk[1] = 1;
    for (int i = 0; i < 4 && i < n; i++) begin
      inject_tributary[2 + i] = mapped[i];
      inject_junk[2 + i] = 0;
    end
    inject_count = 2 + ((n < 4) ? n : 4);
    wait_clk(30);
    expected_protocol[3] = 1;
    expected_drops += 2;
    reg_expect(PROTOCOL_BANKS, expected_protocol, 32'hFFFF, "PROTOCOL_BANKS after two words for bank 3");
    reg_expect(DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "DROP_COUNT after a protocol error");
    reg_expect(ALARM, 2, 32'h3, "ALARM.protocol");
    while (beat_on_bus)
      @(negedge clk);
    for (int i = 0; i < 3; i++) begin
      inject_tributary[i] = 5 + 16 * (2 * i + 1);
      inject_junk[i] = 1;
    end
    inject_count = 3;
    wait_clk(30);
    expected_protocol[5] = 1;
    expected_drops += 3;
    reg_expect(PROTOCOL_BANKS, expected_protocol, 32'hFFFF, "PROTOCOL_BANKS after three words for bank 5");
    reg_write(PROTOCOL_BANKS, 32'h8);
    expected_protocol[3] = 0;
    reg_expect(PROTOCOL_BANKS, expected_protocol, 32'hFFFF, "PROTOCOL_BANKS after clearing bank 3");
    reg_expect(DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "DROP_COUNT after two protocol errors");
    reg_write(PROTOCOL_BANKS, 32'hFFFF);
    expected_protocol = 0;
    protocol_every_bank();
    overflow_every_bank();

    // underflow: stop one tributary's client
    first = events[EV_UNDERFLOW][mapped[0] % BANKS].size();
    stop_tributary = mapped[0];
    pending[mapped[0]] = 0;
    wait_multiframes(3);
    stop_tributary = -1;
    top_up(mapped[0]);
    wait_multiframes(2);
    checks++;
    if (events[EV_UNDERFLOW][mapped[0] % BANKS].size() == first)
      fail($sformatf("no underflow seen with the client of tributary %0d stopped", mapped[0]));
    alarm_snapshot(1);

    // malformed fields in a copy of the running map
    command_ok(OP_COPY, 0);
    wait_not_busy();
    add_window_malformed();
    reg_read(STATUS, data);
    first = 0;
    for (int b = 0; b < BANKS; b++)
      first += events[EV_MAP_RULE][b].size();
    n = switches_done;
    command_ok(OP_SWITCH, (int'(data[15:8]) + 2) % 256);
    while (switches_done == n)
      @(negedge clk);
    wait_multiframes(3);
    n = 0;
    for (int b = 0; b < BANKS; b++)
      n += events[EV_MAP_RULE][b].size();
    checks++;
    if (n - first < 3 * 2 * BANKS)
      fail($sformatf("%0d map-rule slots seen in three multiframes of the map with malformed fields", n - first));
    alarm_snapshot(1);

    // window on another tributary and malformed fields
    load_descriptor("maprule", apb_standby);
    load_image("maprule");
    add_malformed_fields();
    reg_read(STATUS, data);
    first = 0;
    for (int b = 0; b < BANKS; b++)
      first += events[EV_MAP_RULE][b].size();
    n = switches_done;
    command_ok(OP_SWITCH, (int'(data[15:8]) + 2) % 256);
    while (switches_done == n)
      @(negedge clk);
    wait_multiframes(4);
    n = 0;
    for (int b = 0; b < BANKS; b++)
      n += events[EV_MAP_RULE][b].size();
    checks++;
    if (n - first < 4 * 4)
      fail($sformatf("%0d map-rule slots seen in four multiframes of the broken map", n - first));
    alarm_snapshot(0);
    reg_expect(IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE");
    checks++;
    if (apb_irq !== 1'b1)
      fail("apb_irq low with enabled alarms set");
  endtask

  // two junk words for each of four banks per beat, sixteen banks in four beats
  task automatic protocol_every_bank();
    for (int group = 0; group < 4; group++) begin
      while (beat_on_bus)
        @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        inject_tributary[i] = 4 * group + i / 2 + BANKS * (2 * group + i % 2 + 1);
        inject_junk[i] = 1;
      end
      inject_count = 8;
      wait_clk(30);
      for (int b = 4 * group; b < 4 * group + 4; b++)
        expected_protocol[b] = 1;
      expected_drops += 8;
      reg_expect(PROTOCOL_BANKS, expected_protocol, 32'hFFFF, $sformatf("PROTOCOL_BANKS after two words for each of banks %0d to %0d", 4 * group, 4 * group + 3));
    end
    reg_expect(DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "DROP_COUNT after protocol errors in every bank");
    reg_write(PROTOCOL_BANKS, 32'hFFFF);
    expected_protocol = 0;
    reg_expect(PROTOCOL_BANKS, 0, 32'hFFFF, "PROTOCOL_BANKS after clearing every bank");
  endtask

  // a tributary that neither copy maps and no test has written
  function automatic int unused_tributary(int bank);
    int t;
    for (int index = TRIBS / BANKS - 1; index >= 0; index--) begin
      t = BANKS * index + bank;
      if (!forced[t] && rate[t] == 0 && copy_rate[0][t] == 0 && copy_rate[1][t] == 0 && next_word[t] == 0
          && !tributary_in_map(0, t) && !tributary_in_map(1, t))
        return t;
    end
    return -1;
  endfunction

  // five words to a tributary with no slots in each bank, the fifth is dropped
  task automatic overflow_every_bank();
    int victim [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      victim[b] = unused_tributary(b);
      checks++;
      if (victim[b] < 0) begin
        fail($sformatf("no unused tributary in bank %0d", b));
        return;
      end
      forced[victim[b]] = 1;
    end
    reg_expect(OVERFLOW_BANKS, 0, 32'hFFFF, "OVERFLOW_BANKS before overflowing every bank");
    for (int b = 0; b < BANKS; b++)
      repeat (5) enqueue_word(victim[b]);
    for (int i = 0; i < 400; i++) begin
      bit left;
      left = 0;
      for (int b = 0; b < BANKS; b++)
        if (pending[victim[b]] > 0)
          left = 1;
      if (!left)
        break;
      @(negedge clk);
    end
    wait_clk(40);
    expected_overflow = 16'hFFFF;
    expected_drops += BANKS;
    reg_expect(OVERFLOW_BANKS, expected_overflow, 32'hFFFF, "OVERFLOW_BANKS after five words to one tributary of every bank");
    reg_expect(DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "DROP_COUNT after overflow in every bank");
    for (int b = 0; b < BANKS; b++)
      reg_expect(OVERFLOW_FIRST + 16'(4 * b), victim[b], 32'h1FF, $sformatf("OVERFLOW_FIRST of bank %0d", b));
    reg_write(OVERFLOW_BANKS, 32'hFFFF);
    expected_overflow = 0;
    reg_expect(OVERFLOW_BANKS, 0, 32'hFFFF, "OVERFLOW_BANKS after clearing every bank");
  endtask

  // latest preload at or before an entry, cyclically, or -1
  function automatic int window_at(int copy, int bank, int entry);
    logic [11:0] field;
    for (int back = 0; back < 256; back++) begin
      field = bank_field(copy, (entry - back + 256) % 256, bank);
      if (field[9])
        return int'(field[4:0]);
    end
    return -1;
  endfunction

  // the slots after these idle entries do not depend on the window
  function automatic bit window_free(int copy, int bank, int entry, int length);
    logic [11:0] field;
    for (int e = entry; e < entry + length; e++)
      if (e > 255 || bank_field(copy, e, bank) != 0)
        return 0;
    for (int step = length; step < 256; step++) begin
      field = bank_field(copy, (entry + step) % 256, bank);
      if (field != 0)
        return field[9];
    end
    return 1;
  endfunction

  task automatic write_field(input int entry, input int bank, input logic [11:0] field);
    bit error;
    logic [255:0] word;
    int first;
    int last;
    word = map_mem[apb_standby][entry][0];
    word[12*bank +: 12] = field;
    first = (12 * bank) / 32;
    last = (12 * bank + 11) / 32;
    map_write(map_address(entry, 0, first), word[32*first +: 32], error);
    checks++;
    if (error)
      fail($sformatf("map write of a field of entry %0d bank %0d refused", entry, bank));
    if (last != first)
      map_write(map_address(entry, 0, last), word[32*last +: 32], error);
  endtask

  // malformed fields in every bank: on a preloaded empty fifo, and where a bank has traffic on its own window
  task automatic add_window_malformed();
    int tributary;
    int placed;
    int window_tributary;
    int hits;
    placed = 0;
    hits = 0;
    for (int b = 0; b < BANKS; b++) begin
      tributary = unused_tributary(b);
      for (int e = 8 + 5 * b; e < 250 && tributary >= 0; e++) begin
        if (window_free(apb_standby, b, e, 4)) begin
          forced[tributary] = 1;
          write_field(e, b, {1'b0, 1'b0, 1'b1, 4'd0, 5'(tributary / BANKS)});
          write_field(e + 1, b, {1'b0, 1'b1, 1'b0, 4'd0, 5'(tributary / BANKS)});
          write_field(e + 2, b, {1'b0, 1'b0, 1'b0, 4'd9, 5'(tributary / BANKS)});
          placed++;
          break;
        end
      end
      for (int e = 0; e < 256; e++) begin
        window_tributary = window_at(apb_standby, b, e);
        if (bank_field(apb_standby, e, b) == 0 && window_tributary >= 0 && copy_rate[apb_standby][BANKS * window_tributary + b] > 0
            && bank_field(apb_standby, (e + 255) % 256, b) != 0) begin
          write_field(e, b, {1'b0, 1'b0, 1'b0, 4'd9, 5'(window_tributary)});
          hits++;
          break;
        end
      end
    end
    checks++;
    if (placed < BANKS || hits == 0)
      fail($sformatf("malformed fields placed in %0d banks, %0d on a window with traffic", placed, hits));
  endtask

  // fields that break the map rules, each kind in several banks, where no later slot relies on the window; the
  // count above 8 with the justification bit must not count as the tributary's justification slot
  task automatic add_malformed_fields();
    int placed;
    logic [11:0] field [3];
    field[0] = {1'b0, 1'b0, 1'b0, 4'd9, 5'd1};
    field[1] = {1'b0, 1'b1, 1'b0, 4'd0, 5'd2};
    field[2] = {1'b0, 1'b1, 1'b0, 4'd10, 5'd3};
    placed = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 40 + 11 * b; e < 250; e += 7) begin
        if (window_free(apb_standby, b, e, 3)) begin
          field[b % 3][8:5] = (b % 3 == 0) ? 4'(9 + b / 3) : field[b % 3][8:5];
          write_field(e, b, field[b % 3]);
          placed++;
          break;
        end
      end
    end
    checks++;
    if (placed < 12)
      fail($sformatf("malformed fields placed in only %0d banks", placed));
  endtask

  // client writes at every offset around the slots of a drained tributary
  task automatic run_window();
    int tributaries [2];
    int preloads [2];
    int count;
    int tributary;
    int offset;
    int goal;
    int empty_rounds;
    int held;
    logic [11:0] field;
    load_case("run");
    count = 0;
    for (int t = 0; t < TRIBS && count < 2; t++) begin
      if (copy_rate[expected_copy][t] > 0) begin
        preloads[count] = -1;
        for (int e = 0; e < 256 && preloads[count] < 0; e++) begin
          field = bank_field(expected_copy, e, t % BANKS);
          if (field[9] && int'(field[4:0]) == t / BANKS)
            preloads[count] = e;
        end
        tributaries[count] = t;
        count++;
      end
    end
    checks++;
    if (count == 0) begin
      fail("case run has no tributary");
      return;
    end
    sink_mode = SINK_HIGH;
    enable_packer();
    wait_multiframes(2);
    empty_rounds = 0;
    for (int round = 0; round < 40; round++) begin
      tributary = tributaries[round % count];
      stop_tributary = tributary;
      pending[tributary] = 0;

      // drain to empty, topping up a remainder that no slot can take
      for (int tries = 0; tries < 8 && accepted[tributary] != pos[tributary]; tries++) begin
        held = accepted[tributary] - pos[tributary];
        wait_multiframes(1);
        if (accepted[tributary] - pos[tributary] == held)
          enqueue_word(tributary);
      end
      while (beat_on_bus)
        @(negedge clk);
      while (expected_word != (preloads[round % count] + 128) % 256)
        @(negedge clk);
      if (accepted[tributary] == pos[tributary])
        empty_rounds++;
      offset = (round / count) % 10 - 5;
      goal = 128 - LATENCY + offset;
      wait_clk(goal);
      enqueue_word(tributary);
      if (round % 3 == 2) begin
        wait_clk(1 + round % 4);
        enqueue_word(tributary);
      end
      wait_multiframes(1);
    end
    checks++;
    if (empty_rounds < 20)
      fail($sformatf("only %0d rounds started with an empty fifo", empty_rounds));
    $display("%0d of 40 rounds wrote into an empty fifo around its preload", empty_rounds);
    stop_tributary = -1;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    wait_multiframes(2);
  endtask

  // core reset in each cycle of an apb transfer
  task automatic reset_during_access(input bit core, input int offset, input int kind);
    logic [31:0] data;
    logic [31:0] old_word;
    logic [15:0] address;
    bit error;
    bit aborted;
    bit interrupted_error;
    bit interrupted_abort;
    int fall_cycle;
    int fall_pclk_cycle;
    int value;
    address = map_address(255, 3, offset % 8);
    old_word = map_mem[apb_standby][255][3][32*(offset % 8) +: 32];
    value = 32'h1000 + offset;
    fork
      begin
        if (kind == 0)
          apb_access(1, address, value, data, error, aborted);
        else if (kind == 1)
          apb_access(1, IRQ_ENABLE, offset % 16, data, error, aborted);
        else
          apb_access(0, STATUS, 0, data, error, aborted);
      end
      begin
        wait_clk(offset);
        fall_cycle = cycle;
        fall_pclk_cycle = pclk_cycle;
        hold_reset(core, !core, 16, 4);
      end
    join
    interrupted_error = error;
    interrupted_abort = aborted;

    // outcome of the interrupted access
    checks++;
    if (core) begin
      if (!error && !aborted && apb_end_pclk_cycle - fall_pclk_cycle > 5 && apb_end_cycle > fall_cycle)
        fail($sformatf("access ended OKAY %0d pclk cycles into a core reset", apb_end_pclk_cycle - fall_pclk_cycle));
    end
    // access in the first cycle after the reset ends
    if (core) begin
      retry_read(CTRL, data);
      expect_equal(data[1:0], 0, "CTRL after a core reset");
    end else begin
      apb_access(0, CTRL, 0, data, error, aborted, 1);
      checks++;
      if (error || aborted)
        fail("first access after an APB reset failed");
      expect_equal(data[0], 1, "CTRL.ENABLE kept through an APB reset");
    end
    if (core) begin
      reg_expect(STATUS, 0, 32'h7, "STATUS after a core reset");
      reg_expect(LINE_WORDS, 0, 32'hFFFF_FFFF, "LINE_WORDS after a core reset");
      restart_after_core_reset();
    end

    // the written copy is the standby one again here
    if (kind == 0) begin
      reg_read(address, data);
      checks++;
      if (data != old_word && data != value)
        fail($sformatf("map word after an interrupted write is 0x%08h", data));
      if (!interrupted_error && !interrupted_abort && data != value)
        fail("map write that ended OKAY was lost");
      map_mem[apb_standby][255][3][32*(offset % 8) +: 32] = data;
      route_valid[apb_standby][255] = 0;

      // no other word of the slice, nor of the entry that a cleared address names, changed
      pclk_period = load_pclk_period;
      for (int w = 0; w < 8; w++) begin
        reg_read(map_address(255, 3, w), data);
        expect_equal(data, map_mem[apb_standby][255][3][32*w +: 32], $sformatf("word %0d of entry 255 slice 3 after a write cut by a reset", w));
        reg_read(map_address(0, 3, w), data);
        expect_equal(data, map_mem[apb_standby][0][3][32*w +: 32], $sformatf("word %0d of entry 0 slice 3 after a write cut by a reset", w));
      end
      pclk_period = run_pclk_period;
    end
  endtask

  task automatic run_reset(input bit core);
    int completed;
    bit written;
    load_case("basic");
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    enable_packer();
    wait_multiframes(1);
    for (int offset = 0; offset < 90; offset++) begin
      reset_during_access(core, offset, offset % 3);
      wait_transfers(40 + random_below(60), 4000);
    end

    // map writes against a core reset in every cycle of the crossing
    if (core) begin
      for (int offset = 2; offset < 32; offset++) begin
        reset_during_access(1, offset, 0);
        wait_transfers(20 + random_below(20), 4000);
      end
    end else begin
      completed = 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        reset_at_launch(attempt, written);
        completed += written;
        wait_transfers(20 + random_below(20), 4000);
      end
      $display("%0d of 8 map writes with presetn falling in their setup phase completed", completed);
      checks++;
      if (completed == 0)
        fail("no map write with presetn falling in its setup phase completed");
    end
    wait_multiframes(1);
  endtask

  // presetn falls in the setup phase of a map write with pclk at 1.27 ns, so that the APB side clears its
  // held request just after the core has taken it, which a pclk of 10 ns never allows
  task automatic reset_at_launch(input int attempt, output bit written);
    logic [31:0] data;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;
    address = map_address(254, 1, attempt % 8);
    old_value = 32'hA500_0000 + attempt;
    new_value = 32'h5A00_0000 + attempt;
    pclk_period = 1.27;
    map_write(address, old_value, error);
    checks++;
    if (error)
      fail("map write ahead of an APB reset refused");

    @(negedge pclk);
    fork
      apb_access(1, address, new_value, data, error, aborted, 1);
      begin
        #(0.1 * (attempt % 6));
        hold_reset(0, 1, 16, 4);
      end
    join

    // the core completes a write that it has taken, so the word holds one of the two values
    reg_read(address, data);
    checks++;
    if (data != old_value && data != new_value)
      fail($sformatf("map word after a write cut by an APB reset in its setup phase is 0x%08h, expected 0x%08h or 0x%08h", data, old_value, new_value));
    written = (data == new_value);
    map_mem[apb_standby][254][1][32*(attempt % 8) +: 32] = data;
    route_valid[apb_standby][254] = 0;
    pclk_period = run_pclk_period;
  endtask

  task automatic run_reset_start();
    logic [31:0] data;
    bit error;
    bit aborted;
    load_case("basic");
    sink_mode = SINK_BURST;
    sink_run = 5;
    enable_packer();
    wait_multiframes(1);

    // both resets together, mid-traffic with client_valid high
    while (!(client_valid === 1'b1))
      @(negedge clk);
    #0.2;
    hold_reset(1, 1, 16, 4);
    retry_read(STATUS, data);
    expect_equal(data[2:0], 0, "STATUS after both resets");
    reg_expect(CTRL, 0, 32'h3, "CTRL after both resets");
    restart_after_core_reset();
    wait_multiframes(1);

    // each alone at the minimum length, with an access in the first cycle after
    for (int i = 0; i < 6; i++) begin
      while (!(client_valid === 1'b1))
        @(negedge clk);
      wait_clk(random_below(5));
      if (i % 2 == 0) begin
        hold_reset(1, 0, 16, 4);
        retry_read(CTRL, data);
        expect_equal(data[1:0], 0, "CTRL after a core reset");
        reg_expect(LINE_WORDS, 0, 32'hFFFF_FFFF, "LINE_WORDS after a core reset");
        restart_after_core_reset();
      end else begin
        @(negedge pclk);
        hold_reset(0, 1, 16, 4);
        apb_access(0, CTRL, 0, data, error, aborted, 1);
        checks++;
        if (error || aborted || data[0] != 1)
          fail("first access after an APB reset");
      end
      wait_multiframes(1);
    end

    // a long core reset: accesses that start inside it fail
    fork
      hold_reset(1, 0, 40, 12);
      begin
        repeat (6) @(negedge pclk);
        apb_access(0, CTRL, 0, data, error, aborted, 1);
        checks++;
        if (!error)
          fail("access that started during a core reset ended OKAY");
      end
    join
    retry_read(CTRL, data);
    restart_after_core_reset();
    wait_multiframes(1);
  endtask

  // one tributary at a near-whole rate, exactly paced, with line_ready high throughout
  task automatic run_steady(input string name);
    int tributary;
    int bank;
    int found;
    int start_count;
    int settle_count;
    int multiframes;
    int late_underflows;
    int first_underflow;
    int data_count;
    int stuff_count;
    int fraction;
    logic [31:0] overflow_start;
    logic [31:0] drops_start;
    logic [31:0] underflow;
    logic [31:0] overflow;
    logic [31:0] drops;
    load_case(name);
    tributary = -1;
    found = 0;
    for (int t = 0; t < TRIBS; t++) begin
      if (copy_rate[expected_copy][t] > 0) begin
        tributary = t;
        found++;
      end
    end
    checks++;
    if (found != 1) begin
      fail($sformatf("case %s has %0d tributaries, expected one", name, found));
      return;
    end
    bank = tributary % BANKS;

    // a word for a full fifo must be dropped, and seen missing, rather than held back by the client
    forced[tributary] = 1;
    sink_mode = SINK_HIGH;
    enable_packer(1);
    start_count = line_start_count;

    // start-up of 16 multiframes
    wait_transfers(start_count + 16 * 256 - line_count, 16 * 256 + 2000);
    settle_count = line_count;
    reg_read(OVERFLOW_BANKS, overflow_start);
    reg_read(DROP_COUNT, drops_start);
    clear_lo[bank] = line_count;
    reg_write(UNDERFLOW_BANKS, 32'(1 << bank));
    clear_hi[bank] = line_count + 12;
    justified_data[tributary] = 0;
    justified_stuff[tributary] = 0;
    $display("%0.1f ns: %s start-up over at multiframe %0d, tributary %0d rate %0d/256 bytes per multiframe",
             $realtime, name, (settle_count - start_count) / 256, tributary, rate[tributary]);

    // steady state to the end of the run
    wait_transfers(start_count + steady_multiframes * 256 - line_count, steady_multiframes * 256 + 2000);
    reg_read(UNDERFLOW_BANKS, underflow);
    reg_read(OVERFLOW_BANKS, overflow);
    reg_read(DROP_COUNT, drops);
    $display("%0.1f ns: %s at multiframe %0d: UNDERFLOW_BANKS 0x%04h, OVERFLOW_BANKS 0x%04h (0x%04h after the start-up), DROP_COUNT %0d (%0d after the start-up)",
             $realtime, name, (line_count - start_count) / 256, underflow[15:0], overflow[15:0], overflow_start[15:0], drops, drops_start);
    expect_equal(overflow, overflow_start, "OVERFLOW_BANKS over the steady state");
    expect_equal(drops, drops_start, "DROP_COUNT over the steady state");
    checks++;
    if (underflow[bank])
      fail($sformatf("UNDERFLOW_BANKS bit %0d set after the start-up", bank));
    late_underflows = 0;
    first_underflow = -1;
    foreach (events[EV_UNDERFLOW][bank][i]) begin
      if (events[EV_UNDERFLOW][bank][i] >= settle_count) begin
        late_underflows++;
        if (first_underflow < 0)
          first_underflow = events[EV_UNDERFLOW][bank][i];
      end
    end
    checks++;
    if (late_underflows > 0)
      fail($sformatf("%0d data slots of tributary %0d sent stuff after the start-up, the first in word %0d of multiframe %0d",
                     late_underflows, tributary, (first_underflow - start_count) % 256, (first_underflow - start_count) / 256));

    // justification in the direction that the rate needs
    multiframes = (line_count - settle_count) / 256;
    data_count = justified_data[tributary];
    stuff_count = justified_stuff[tributary];
    fraction = rate[tributary] % 256;
    $display("tributary %0d rate %0d/256 per multiframe: %0d data and %0d stuff justification bytes in %0d multiframes after the start-up",
             tributary, rate[tributary], data_count, stuff_count, multiframes);
    checks++;
    if (data_count + stuff_count < multiframes - 1)
      fail($sformatf("tributary %0d passed only %0d justification slots in %0d multiframes", tributary, data_count + stuff_count, multiframes));
    checks++;
    if ((fraction >= 128 && stuff_count > data_count) || (fraction < 128 && data_count > stuff_count))
      fail($sformatf("tributary %0d at %0d/256 bytes above a whole byte count justified %0d data and %0d stuff", tributary, fraction, data_count, stuff_count));
  endtask

  // both steady cases, with a core reset between them so that the second starts from empty fifos
  task automatic run_steady_cases();
    logic [31:0] data;
    int first_errors;
    run_steady("steady_a");
    first_errors = errors;
    $display("steady_a: %0d errors", first_errors);
    hold_reset(1, 0, 16, 4);
    for (int t = 0; t < TRIBS; t++)
      forced[t] = 0;
    retry_read(CTRL, data);
    expect_equal(data[1:0], 0, "CTRL after a core reset");
    run_steady("steady_b");
    $display("steady_b: %0d errors", errors - first_errors);
  endtask

  // one tributary of 40 bytes in every bank, each client word sent within the timing allowance of when it is due,
  // line_ready high; with rate_mix the odd banks run next to 40 bytes instead of next to 39
  task automatic run_allowance();
    int tributaries [BANKS];
    int found;
    int decided;
    int tributary;
    int read_start;
    int read_end;
    int late [BANKS];
    int late_first [BANKS];
    string start_name;
    logic [31:0] underflow;
    logic [31:0] overflow;
    logic [31:0] drops;

    load_case("allowance");
    found = 0;
    for (int b = 0; b < BANKS; b++)
      tributaries[b] = -1;
    for (int t = 0; t < TRIBS; t++) begin
      if (copy_rate[expected_copy][t] > 0) begin
        found += (tributaries[t % BANKS] < 0) ? 1 : BANKS;
        tributaries[t % BANKS] = t;
      end
    end
    checks++;
    if (found != BANKS) begin
      fail("case allowance does not have exactly one tributary in every bank");
      return;
    end
    for (int b = 0; b < BANKS; b++) begin
      tributary = tributaries[b];
      checks++;
      if (descriptor[tributary][47:32] != 40)
        fail($sformatf("tributary %0d of case allowance has %0d bytes, the start-up bound is set for 40", tributary, descriptor[tributary][47:32]));
      if (rate_mix && b % 2 == 1)
        copy_rate[expected_copy][tributary] = 256 * 40 - 3 - (b / 2) % 4;
    end

    // a word for a full fifo must be dropped, and seen missing, rather than held back by the client
    for (int b = 0; b < BANKS; b++) begin
      forced[tributaries[b]] = 1;
      lossy[tributaries[b]] = 1;
    end
    pacing = PACE_ALLOWANCE;
    sink_mode = SINK_HIGH;
    enable_packer();
    start_name = (client_start == START_STEADY) ? "at the steady fill" : (client_start == START_EMPTY) ? "from empty fifos" :
                 $sformatf("%0d to %0d multiframes after enabling", start_delay, start_delay + 4);
    $display("%0.1f ns: allowance clients start %s", $realtime, start_name);

    // until every tributary has decided data once
    decided = 0;
    while (line_count - line_start_count < steady_multiframes * 256 && decided < BANKS) begin
      @(negedge clk);
      decided = 0;
      for (int b = 0; b < BANKS; b++)
        if (first_data_transfer[tributaries[b]] >= 0)
          decided++;
    end
    $display("%0.1f ns: %0d of %0d tributaries have decided data, multiframe %0d", $realtime, decided, BANKS,
             (line_count - line_start_count) / 256);
    checks++;
    if (decided < BANKS)
      fail($sformatf("only %0d of %0d tributaries decided data in %0d multiframes, so the rest could not be checked after it",
                     decided, BANKS, steady_multiframes));

    // underflow bits up to here against the slots seen, then cleared
    read_start = line_count;
    reg_read(UNDERFLOW_BANKS, underflow);
    read_end = line_count;
    judge_bits(EV_UNDERFLOW, underflow[15:0], read_start, read_end + 12, "UNDERFLOW_BANKS");
    read_start = line_count;
    reg_write(UNDERFLOW_BANKS, 32'hFFFF);
    for (int b = 0; b < BANKS; b++) begin
      clear_lo[b] = read_start;
      clear_hi[b] = line_count + 12;
    end

    // to the end of the run, then clients and line held still for the registers
    if (line_count - line_start_count < steady_multiframes * 256)
      wait_transfers(line_start_count + steady_multiframes * 256 - line_count, steady_multiframes * 256 + 2000);
    for (int b = 0; b < BANKS; b++) begin
      late[b] = underflows_after_data[tributaries[b]];
      late_first[b] = first_late_underflow[tributaries[b]];
    end
    client_run = 0;
    sink_mode = SINK_LOW;
    wait_clk(30);
    read_start = line_count;
    reg_read(UNDERFLOW_BANKS, underflow);
    reg_read(OVERFLOW_BANKS, overflow);
    reg_read(DROP_COUNT, drops);
    read_end = line_count;
    judge_bits(EV_UNDERFLOW, underflow[15:0], read_start, read_end + 12, "UNDERFLOW_BANKS");
    $display("%0.1f ns: allowance at multiframe %0d: UNDERFLOW_BANKS 0x%04h since every tributary decided data, OVERFLOW_BANKS 0x%04h, DROP_COUNT %0d",
             $realtime, (line_count - line_start_count) / 256, underflow[15:0], overflow[15:0], drops);
    expect_equal(overflow[15:0], 0, "OVERFLOW_BANKS");
    expect_equal(drops, 0, "DROP_COUNT");
    expected_overflow = overflow[15:0];
    expected_drops = drops;

    // start-up bytes, underflows after the first data decision, and words read past
    for (int b = 0; b < BANKS; b++) begin
      tributary = tributaries[b];
      $display("tributary %0d rate %0d/256 bytes per multiframe: first word in multiframe %0d, first data decision in multiframe %0d, %0d underflowed bytes from the first word, %0d underflowed slots after the first data decision, %0d data and %0d stuff justification bytes, %0d dropped words",
               tributary, rate[tributary], (first_word_edge[tributary] < 0) ? -1 : first_word_multiframe[tributary],
               (first_data_transfer[tributary] < 0) ? -1 : (first_data_transfer[tributary] - line_start_count) / 256,
               start_underflow_bytes[tributary], late[b], justified_data[tributary], justified_stuff[tributary], lost_words[tributary]);
      checks++;
      if (late[b] > 0)
        fail($sformatf("tributary %0d: %0d data slots underflowed after its first data decision, the first in multiframe %0d",
                       tributary, late[b], (late_first[b] - line_start_count) / 256));
      checks++;
      if (start_underflow_bytes[tributary] >= START_BYTES)
        fail($sformatf("tributary %0d: its underflowed slots carried %0d bytes from its client's first word on, where fewer than %0d are allowed",
                       tributary, start_underflow_bytes[tributary], START_BYTES));
      checks++;
      if (first_word_edge[tributary] < 0)
        fail($sformatf("tributary %0d: no client word was accepted", tributary));
      expect_equal(lost_words[tributary], 0, $sformatf("words of tributary %0d read past", tributary));
    end
  endtask

  // switches of one tributary between placements of its run, each judged by the map checker's verdict on the pair
  task automatic run_switch_rule();
    string names [3];
    int order [5];
    logic [11:0] verdict_lines [0:15];
    int verdict [3][3];
    int tributary;
    int found;
    int active;
    int next;
    names = '{"early", "late", "earlier"};
    order = '{0, 2, 0, 1, 0};

    // verdicts as active map, new map, accepted
    for (int i = 0; i < 16; i++)
      verdict_lines[i] = '1;
    $readmemh("tests/cases/switch_rule.verdict.hex", verdict_lines);
    for (int a = 0; a < 3; a++)
      for (int n = 0; n < 3; n++)
        verdict[a][n] = -1;
    for (int i = 0; i < 16; i++)
      if (verdict_lines[i] !== '1 && verdict_lines[i][11:8] < 3 && verdict_lines[i][7:4] < 3 && verdict_lines[i][3:0] < 2)
        verdict[verdict_lines[i][11:8]][verdict_lines[i][7:4]] = int'(verdict_lines[i][3:0]);

    load_case("switch_early");
    tributary = -1;
    found = 0;
    for (int t = 0; t < TRIBS; t++) begin
      if (copy_rate[expected_copy][t] > 0) begin
        tributary = t;
        found++;
      end
    end
    checks++;
    if (found != 1) begin
      fail($sformatf("case switch_early has %0d tributaries, expected one", found));
      return;
    end
    forced[tributary] = 1;
    lossy[tributary] = 1;
    sink_mode = SINK_HIGH;
    enable_packer(1);

    // an exactly paced client is held from the eighth multiframe on
    wait_multiframes(8);
    for (int step = 1; step < 5; step++) begin
      active = order[step - 1];
      next = order[step];
      switch_rule_step(names[active], names[next], verdict[active][next], tributary);
    end
  endtask

  task automatic switch_rule_step(input string from_name, input string to_name, input int accepted_pair, input int tributary);
    logic [31:0] status;
    logic [31:0] underflow;
    logic [31:0] drops;
    logic [31:0] overflow;
    int bank;
    int done;
    int target;
    int read_start;
    int read_end;
    int lost_before;
    int underflows_before;
    bit lost;
    string verdict_name;
    bank = tributary % BANKS;

    // alarms cleared, then the next map loaded and switched to
    read_start = line_count;
    reg_write(UNDERFLOW_BANKS, 32'(1 << bank));
    reg_write(OVERFLOW_BANKS, 32'(1 << bank));
    reg_write(DROP_COUNT, 0);
    clear_lo[bank] = read_start;
    clear_hi[bank] = line_count + 12;
    expected_drops = 0;
    expected_overflow = 0;
    lost_before = lost_words[tributary];
    underflows_before = events[EV_UNDERFLOW][bank].size();
    load_descriptor({"switch_", to_name}, apb_standby);
    load_image({"switch_", to_name});
    reg_read(STATUS, status);
    target = (int'(status[15:8]) + 2) % 256;
    done = switches_done;
    command_ok(OP_SWITCH, target);
    while (switches_done == done)
      @(negedge clk);
    wait_multiframes(3);

    read_start = line_count;
    reg_read(UNDERFLOW_BANKS, underflow);
    reg_read(DROP_COUNT, drops);
    reg_read(OVERFLOW_BANKS, overflow);
    read_end = line_count;
    judge_bits(EV_UNDERFLOW, underflow[15:0], read_start, read_end + 12, "UNDERFLOW_BANKS");
    lost = underflow[bank] || drops != 0;
    verdict_name = "not judged";
    if (accepted_pair == 1)
      verdict_name = "accepted";
    else if (accepted_pair == 0)
      verdict_name = "refused";
    $display("%0.1f ns: switch from %s to %s at multiframe %0d, %s by the map checker: UNDERFLOW_BANKS bit %0d %0b, DROP_COUNT %0d, on the line %0d underflowed slots and %0d dropped words",
             $realtime, from_name, to_name, target, verdict_name,
             bank, underflow[bank], drops, events[EV_UNDERFLOW][bank].size() - underflows_before, lost_words[tributary] - lost_before);
    checks++;
    if (accepted_pair < 0)
      fail($sformatf("no map checker verdict for a switch from %s to %s", from_name, to_name));
    else if (accepted_pair == 1 && lost)
      fail($sformatf("switch from %s to %s, which the map checker accepts, lost a word (UNDERFLOW_BANKS bit %0b, DROP_COUNT %0d)",
                     from_name, to_name, underflow[bank], drops));
    else if (accepted_pair == 0 && !lost)
      fail($sformatf("switch from %s to %s, which the map checker refuses, lost no word", from_name, to_name));

    // drops seen stay counted up to the next clear
    expected_drops = drops;
    expected_overflow[bank] = overflow[bank];
  endtask

  // Three tributaries whose last data slot lies on their own evaluation word, one for each threshold, with a slot one
  // word before it whose estimate no evaluation takes. No compiled map places a slot there. The placement breaks the
  // map rule for the last data slot, on which the estimate relies, so the clients are not held and only the decisions
  // and the line data are checked. All network settings are 0, which routes lane n to line byte n, so banks 1 to 7
  // reach the line without overhead bytes in their lanes.
  task automatic run_evaluation_word();
    int bank [3];
    int index [3];
    int allocation [3];
    int client_rate [3];
    int tributary;
    int decided_before;
    bank = '{3, 5, 6};
    index = '{10, 20, 1};
    allocation = '{13, 9, 5};
    client_rate = '{3149, 2227, 1178};

    command_ok(OP_CLEAR, 0);
    wait_not_busy();
    for (int i = 0; i < 3; i++) begin
      tributary = BANKS * index[i] + bank[i];
      write_field(4 * index[i] - 2, bank[i], {1'(allocation[i] - 1 >> 5), 1'(allocation[i] - 1 >> 4), 1'b1, 4'(allocation[i] - 1), 5'(index[i])});
      write_field(4 * index[i] - 1, bank[i], {1'b0, 1'b0, 1'b0, 4'(allocation[i] / 2), 5'(index[i])});
      write_field(4 * index[i], bank[i], {1'b0, 1'b1, 1'b0, 4'(allocation[i] - allocation[i] / 2), 5'(index[i])});
      copy_rate[apb_standby][tributary] = client_rate[i];
    end
    command_ok(OP_SWITCH, 0);
    command_ok(OP_CLEAR, 0);
    wait_not_busy();

    // line_ready high, then random, then in bursts
    sink_mode = SINK_HIGH;
    enable_packer(1);
    decided_before = decisions_bound;
    wait_multiframes(20);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    wait_multiframes(20);
    sink_mode = SINK_BURST;
    sink_run = 10;
    wait_multiframes(20);
    sink_mode = SINK_HIGH;
    wait_multiframes(2);

    checks++;
    if (decisions_bound - decided_before < 3 * 50)
      fail($sformatf("only %0d decisions were held to an estimate's bounds in 62 multiframes", decisions_bound - decided_before));
    for (int i = 0; i < 3; i++) begin
      tributary = BANKS * index[i] + bank[i];
      $display("tributary %0d of %0d bytes at %0d/256 bytes per multiframe: %0d data and %0d stuff justification bytes, %0d underflowed slots after its first data decision",
               tributary, allocation[i], client_rate[i], justified_data[tributary], justified_stuff[tributary], underflows_after_data[tributary]);
      checks++;
      if (justified_data[tributary] == 0 || justified_stuff[tributary] == 0)
        fail($sformatf("tributary %0d justified %0d data and %0d stuff bytes", tributary, justified_data[tributary], justified_stuff[tributary]));
    end
  endtask

  task automatic response_access(input int kind, input logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(0, (kind == 0) ? STATUS : address, 0, data, error, aborted);
    checks++;
    if (aborted)
      fail("read aborted without an APB reset");
  endtask

  // core reset with rst_n falling offset clk cycles after the pclk edge that launches a read
  // Only the bench's own times are used. An rst_n that falls two clk cycles ahead of the launch edge puts the link
  // reset into the core before the request gets through its synchronizer, and reaches the APB side first. The
  // acknowledge enters the APB side's synchronizer two pclk edges ahead of apb_ready, and the core's latency moves by
  // less than one pclk cycle from read to read, so an rst_n that falls after launch edge ready_cycles - 1 is sampled
  // after the acknowledge. Between the two bounds either outcome is allowed.
  task automatic reset_in_read(input int kind, input int offset, input logic [15:0] address, input logic [31:0] want,
                               input int ready_cycles, inout int refused, inout int completed, inout int either_okay,
                               inout int either_error);
    logic [31:0] data;
    bit error;
    real fall;
    real after_launch;
    string what;
    what = (kind == 0) ? "STATUS read" : "map window read";
    fork
      response_access(kind, address, data, error);
      begin
        @(negedge pclk);
        if (pclk_period / 2 + offset * clk_period > 0)
          #(pclk_period / 2 + offset * clk_period);
        @(negedge clk);
        #0.2;
        // keep rst_n off the pclk edge, where its sample is a race
        while ($realtime - pclk_rise_time < 0.05 || pclk_rise_time + pclk_period - $realtime < 0.05)
          #0.1;
        fall = $realtime;
        hold_reset(1, 0, 16, 4);
      end
    join
    after_launch = fall - apb_launch_time;

    // outcome by class
    checks++;
    if (after_launch < -2 * clk_period) begin
      refused++;
      if (!error)
        fail($sformatf("%s ended OKAY with rst_n low %0.2f ns ahead of its launch edge", what, -after_launch));
    end else if (after_launch > (ready_cycles - 1) * pclk_period) begin
      completed++;
      if (error || data != want)
        fail($sformatf("%s with rst_n low %0.2f ns after its launch edge ended with apb_slverr %0b and data 0x%08h, expected OKAY and 0x%08h",
                       what, after_launch, error, data, want));
    end else if (error) begin
      either_error++;
    end else begin
      either_okay++;
      if (data != want)
        fail($sformatf("%s with rst_n low %0.2f ns after its launch edge ended OKAY with data 0x%08h, expected 0x%08h",
                       what, after_launch, data, want));
    end

    // back from the reset, with STATUS nonzero again
    retry_read(CTRL, data);
    expect_equal(data[1:0], 0, "CTRL after a core reset");
    reg_expect(STATUS, 0, 32'h7, "STATUS after a core reset");
    command_ok(OP_SWITCH, 0);
    reg_expect(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a switch while disabled");
  endtask

  // core reset in every clk cycle of a register read and of a map read, with the outcome judged at the ports
  task automatic run_reset_reads();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] want;
    logic [31:0] data;
    bit error;
    int ready_cycles;
    int last_offset;
    string what;
    int refused;
    int completed;
    int either_okay;
    int either_error;

    // line stopped, copy B active and a nonzero word in copy A, so that a core reset changes both reads
    hold_reset(1, 0, 16, 4);
    retry_read(CTRL, data);
    address = map_address(201, 2, 5);
    value = 32'hC35A_0F96;
    command_ok(OP_SWITCH, 0);
    map_write(address, value, error);
    checks++;
    if (error)
      fail("map write to the standby copy refused");
    reg_expect(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS with copy B active");
    map_expect(address, 0, "standby word before the resets");

    for (int kind = 0; kind < 2; kind++) begin
      what = (kind == 0) ? "STATUS read" : "map window read";
      want = (kind == 0) ? 32'h1 : value;

      // pclk cycles from the launch edge to apb_ready, without a reset
      response_access(kind, address, data, error);
      ready_cycles = int'((apb_ready_time - apb_launch_time) / pclk_period);
      checks++;
      if (error || data != want || ready_cycles < 2)
        fail($sformatf("%s without a reset: apb_slverr %0b, data 0x%08h, apb_ready %0d pclk cycles after the launch edge",
                       what, error, data, ready_cycles));
      last_offset = int'(ready_cycles * pclk_period / clk_period) + 2;
      $display("%0.1f ns: %s has apb_ready %0d pclk cycles after its launch edge, rst_n swept over clk cycles -5 to %0d",
               $realtime, what, ready_cycles, last_offset);

      refused = 0;
      completed = 0;
      either_okay = 0;
      either_error = 0;
      for (int offset = -5; offset <= last_offset; offset++) begin
        reset_in_read(kind, offset, address, want, ready_cycles, refused, completed, either_okay, either_error);
        wait_clk(20);
      end
      $display("%s: %0d refused ahead of the core, %0d completed ahead of the reset, %0d OKAY and %0d apb_slverr in between",
               what, refused, completed, either_okay, either_error);
      checks++;
      if (refused == 0 || completed == 0)
        fail($sformatf("%s: the reset offsets gave %0d sure refusals and %0d sure completions", what, refused, completed));
    end
  endtask

  // finish the run
  task automatic finish_run();
    if (line_on)
      alarm_snapshot(0);
    $display("run %s: %0d checks, %0d errors, %0d line words, %0d slots, %0d stuff slots, %0d switches, %0d beats",
             test_name, checks, errors, line_count, slots_checked, stuff_slots, switches_done, beats_accepted);
    $display("justification: %0d decisions held to an estimate's bounds, %0d with the threshold inside them, %0d with no data slot since enabling; %0d estimates without bounds, %0d without a fill that fits the slot",
             decisions_bound, decisions_open, decisions_idle, estimates_unknown, estimates_infeasible);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int limit_us;
    string start_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace_tributary))
      trace_tributary = -1;
    if (!$value$plusargs("pclk_ns=%f", pclk_period))
      pclk_period = 10.0;
    if (!$value$plusargs("load_pclk_ns=%f", load_pclk_period))
      load_pclk_period = pclk_period;
    run_pclk_period = pclk_period;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.87;
    random_state = 32'h1234_5678 ^ seed;
    errors = 0;
    data_errors = 0;
    checks = 0;
    cycle = 0;
    pclk_cycle = 0;
    started = 0;
    rst_n = 1;
    presetn = 1;
    client_valid = 0;
    client_data = 0;
    client_tag = 0;
    client_tag_valid = 0;
    line_ready = 0;
    apb_addr = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    apb_standby = 1;
    ctrl_enable = 0;
    read_active = 0;
    line_on = 0;
    line_quiet = 0;
    line_fresh = 0;
    line_count = 0;
    line_start_count = 0;
    line_words_base = 0;
    expected_word = 0;
    expected_multiframe = 0;
    expected_copy = 0;
    switch_armed = 0;
    switch_target = 0;
    switches_done = 0;
    switch_flags_seen = 0;
    hidden_reports = 0;
    mismatch_reports = 0;
    slots_checked = 0;
    stuff_slots = 0;
    expected_overflow = 0;
    expected_protocol = 0;
    expected_drops = 0;
    sink_mode = SINK_LOW;
    sink_percent = 70;
    sink_run = 8;
    sink_left = 0;
    sink_level = 0;
    sink_pulses = 0;
    sink_gap = 0;
    idle_cycles = 0;
    client_run = 0;
    bank_turn = 0;
    beat_on_bus = 0;
    inject_count = 0;
    beats_accepted = 0;
    client_quiet = 0;
    stop_tributary = -1;
    pacing = PACE_EXACT;
    apb_start_cycle = 0;
    apb_end_cycle = 0;
    apb_end_pclk_cycle = 0;
    apb_quiet = 0;
    apb_release = 0;
    apb_launch_time = 0;
    apb_ready_time = 0;
    pclk_rise_time = 0;
    for (int i = 0; i < 16; i++)
      transfer_edge[i] = 0;
    for (int i = 0; i < EDGE_HISTORY; i++)
      transfers_by[i] = 0;
    decisions_bound = 0;
    decisions_idle = 0;
    decisions_open = 0;
    estimates_unknown = 0;
    estimates_infeasible = 0;
    for (int b = 0; b < BANKS; b++) begin
      window[b] = -1;
      window_allocation[b] = 1;
      tributary_turn[b] = 0;
      clear_lo[b] = 0;
      clear_hi[b] = 0;
    end
    for (int t = 0; t < TRIBS; t++) begin
      decision_now[t] = 0;
      decision_next[t] = 0;
      decision_known[t] = 0;
      justified_data[t] = 0;
      justified_stuff[t] = 0;
      pos[t] = 0;
      first_data_transfer[t] = -1;
      history_base[t] = 0;
      first_word_edge[t] = -1;
      start_underflow_bytes[t] = 0;
      record_count[t] = 0;
      justify_ahead[t] = 0;
      underflows_after_data[t] = 0;
      first_late_underflow[t] = -1;
      lossy[t] = 0;
      lost_words[t] = 0;
      rate[t] = 0;
      credit[t] = 0;
      next_word[t] = 0;
      pending[t] = 0;
      forced[t] = 0;
      accepted[t] = 0;
      accepted_floor[t] = 0;
      history_count[t] = 0;
      copy_rate[0][t] = 0;
      copy_rate[1][t] = 0;
      for (int i = 0; i < WORD_HISTORY; i++) begin
        history_edge[t][i] = 0;
        history_bytes[t][i] = 0;
        history_lost[t][i] = 0;
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < 256; e++) begin
        route_valid[c][e] = 0;
        for (int s = 0; s < 4; s++)
          map_mem[c][e][s] = 0;
      end
    end
    // the power run loads the full map at the signed-off APB period, which takes about 600 us
    if (!$value$plusargs("multiframes=%d", steady_multiframes))
      steady_multiframes = 120;
    client_start = START_STEADY;
    if ($value$plusargs("start=%s", start_name)) begin
      if (start_name == "empty")
        client_start = START_EMPTY;
      else if (start_name == "delayed")
        client_start = START_DELAYED;
      else if (start_name != "steady")
        fail($sformatf("unknown client start %s", start_name));
    end
    if (!$value$plusargs("start_delay=%d", start_delay))
      start_delay = 1;
    if (!$value$plusargs("rate_mix=%d", rate_mix))
      rate_mix = 0;
    if (test_name == "workload")
      limit_us = (load_pclk_period > 2.0) ? 1500 : 300;
    else if (test_name == "steady" || test_name == "allowance")
      limit_us = 60 + steady_multiframes;
    else
      limit_us = 150;
    $display("run %s: clk %0.3f ns, pclk %0.3f ns (%0.3f ns while loading maps), seed %0d", test_name, clk_period, pclk_period, load_pclk_period, seed);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_up();

    case (test_name)
      "workload": run_workload();
      "justify": run_justify();
      "switch": run_switch();
      "alarms": run_alarms();
      "window": run_window();
      "registers": run_registers();
      "line_hold": run_line_hold();
      "reset_core": begin
        run_reset(1);
        run_reset_reads();
      end
      "reset_apb": run_reset(0);
      "reset_start": run_reset_start();
      "steady": run_steady_cases();
      "allowance": run_allowance();
      "switch_rule": run_switch_rule();
      "evaluation_word": run_evaluation_word();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
