package pigfish_model_pkg;

  localparam int PORTS = 16;
  localparam int OUTPUTS = 16;
  localparam int CLASSES = 8;
  localparam int SLOT_CYCLES = 16;
  localparam int BUFFER_ENTRIES = 256;
  localparam int GRANT_CYCLE = 12;
  localparam int SETTINGS_RESET_DELAY = 9;
  localparam int SETTINGS_KEPT_BEFORE = 5;
  localparam int SETTINGS_DROPPED_WITHIN = 2;
  localparam longint AGE_LIMIT = 4096;
  localparam int OFFSET_LIMIT = 4096;
  localparam logic [11:0] DEFAULT_SETTINGS = {5'd16, 7'd85};
  localparam int CLASS_QUEUES = PORTS * OUTPUTS * CLASSES;

  // boundaries at which a head deadline can be loaded: the slot before a new class offset takes
  // effect, the slot in which it takes effect, and a true age of 4095, 4096 or 4097 slots
  localparam int EDGE_KINDS = 5;
  localparam int EDGE_OFFSET_BEFORE = 0;
  localparam int EDGE_OFFSET_AT = 1;
  localparam int EDGE_AGE = 2;

  typedef enum int {
    WORD_CELL,
    WORD_OFFSET,
    WORD_SETTINGS,
    WORD_DISCARD
  } word_kind_t;

  typedef struct {
    logic [40:0] handle;
    int          destination;
    int          class_index;
    longint      arrival;
    int          entry;
  } cell_t;

  typedef struct {
    longint effective_slot;
    int     port;
    int     class_index;
    int     value;
  } offset_write_t;

  typedef struct {
    longint slot;
    int     port;
    int     destination;
  } length_add_t;

  // request words

  function automatic logic [63:0] cell_word(int destination, int class_index, logic [40:0] handle);
    logic [63:0] word;
    word = '0;
    word[5:2] = 4'(destination);
    word[8:6] = 3'(class_index);
    word[49:9] = handle;
    return word;
  endfunction

  function automatic logic [63:0] offset_word(int class_index, int value);
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'd3;
    word[8:6] = 3'(class_index);
    word[22:9] = 14'(value);
    return word;
  endfunction

  function automatic logic [63:0] settings_word(int n, int m);
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'd3;
    word[2] = 1'b1;
    word[15:9] = 7'(n);
    word[20:16] = 5'(m);
    return word;
  endfunction

  function automatic logic [11:0] settings_value(int n, int m);
    return {5'(m), 7'(n)};
  endfunction

  function automatic bit settings_accepted(logic [13:0] value);
    int n;
    int m;
    n = int'(value[6:0]);
    m = int'(value[11:7]);
    if (value[13:12] != 2'd0) return 1'b0;
    if (m < 1) return 1'b0;
    if (n < 2 * m) return 1'b0;
    if (16 * n > 85 * m) return 1'b0;
    return 1'b1;
  endfunction

  // core period for a control value, 6.4 ns reference
  function automatic real settings_period_ns(logic [11:0] value);
    return 6.4 * real'(value[11:7]) / real'(value[6:0]);
  endfunction

  function automatic word_kind_t classify(logic [63:0] word);
    if (word[1:0] == 2'd0) begin
      if (word[63:50] != '0) return WORD_DISCARD;
      if (int'(word[8:6]) >= CLASSES) return WORD_DISCARD;
      return WORD_CELL;
    end
    if (word[1:0] != 2'd3) return WORD_DISCARD;
    if (word[5:3] != 3'd0 || word[63:23] != '0) return WORD_DISCARD;
    if (word[2] == 1'b0) begin
      if (int'(word[22:9]) >= OFFSET_LIMIT) return WORD_DISCARD;
      if (int'(word[8:6]) >= CLASSES) return WORD_DISCARD;
      return WORD_OFFSET;
    end
    if (word[8:6] != 3'd0) return WORD_DISCARD;
    if (!settings_accepted(word[22:9])) return WORD_DISCARD;
    return WORD_SETTINGS;
  endfunction

  function automatic int weight_of(int length);
    int weight;
    weight = 0;
    while (length > 0) begin
      weight++;
      length = length >> 1;
    end
    return weight;
  endfunction

  function automatic logic [47:0] grant_word(cell_t entry);
    return {3'(entry.class_index), 4'(entry.destination), entry.handle};
  endfunction

  class arbiter_model;

    // scheduling reset and slot position
    bit      in_reset = 1'b1;
    int      epoch = 0;
    longint  reset_start = 0;
    longint  epoch_start = 0;
    longint  cycle = -1;
    longint  slot = 0;
    int      cycle_in_slot = 0;
    bit      entered = 1'b0;
    bit      released = 1'b0;
    bit      follow_only = 1'b0;

    // asynchronous causes announced by the bench
    longint  async_first = -1;
    longint  async_last = -1;
    bit      hard_reset = 1'b0;

    // settings path
    bit          settings_pending = 1'b0;
    bit          settings_frozen = 1'b0;
    logic [11:0] settings_held;
    longint      settings_accept_cycle = -1;
    longint      settings_reset_cycle = -1;
    bit          transfer_busy = 1'b0;
    logic [11:0] frozen[$];
    bit          frozen_optional[$];

    // ports
    int            in_use[PORTS];
    bit            accepted_in_slot[PORTS];
    bit            cell_in_slot[PORTS];
    cell_t         slot_cell[PORTS];
    int            offset[PORTS][CLASSES];
    offset_write_t offset_writes[$];

    // queues
    cell_t         queues[CLASS_QUEUES][$];
    longint        head_deadline[CLASS_QUEUES];
    longint        head_unflagged[CLASS_QUEUES];
    longint        head_alternative[CLASS_QUEUES][2];
    int            head_edge[CLASS_QUEUES][2];
    int            offset_before[PORTS][CLASSES];
    longint        offset_since[PORTS][CLASSES];
    int            allocated[PORTS];
    int            length[PORTS][OUTPUTS];
    int            pointer[OUTPUTS];
    length_add_t   length_adds[$];
    int            match_output[PORTS];
    int            match_visit[PORTS];
    int            previous_visit[PORTS];
    int            visit_input[OUTPUTS];
    bit            grant_pending[PORTS];
    logic [47:0]   grant_data[PORTS];
    int            enqueued_class[PORTS * OUTPUTS];
    longint        enqueued_slot[PORTS * OUTPUTS];

    // expected outputs of the current cycle
    logic [15:0]   expected_ready;
    logic [15:0]   expected_flush;
    logic [15:0]   expected_grant_valid;
    logic [767:0]  expected_grant_data;
    logic [15:0]   accepted;

    // messages for the bench
    string         errors[$];

    // case counters
    longint        count_cells;
    longint        count_grants;
    longint        count_discards;
    longint        count_offsets;
    longint        count_settings;
    longint        count_settings_lost;
    longint        count_settings_open;
    longint        count_full_cycles;
    longint        count_matches;
    longint        count_latency_pair;
    longint        count_back_to_back;
    longint        count_enqueue_after_dequeue;
    longint        count_enqueue_before_dequeue;
    longint        count_overdue_wins;
    longint        count_overdue_ties;
    longint        count_near_max_beaten;
    longint        count_starved_wrap;
    longint        count_aged_behind_head;
    longint        count_aged_past_wrap;
    longint        count_class_ties;
    longint        count_pointer_ties;
    longint        longest_wait;
    int            latency_pair_partition[8];
    int            back_to_back_port[PORTS];
    longint        count_sweep_needed;
    int            sweep_address_bits[8][5][2];
    longint        count_flag_needed;
    int            aged_entry_bits[PORTS][8][2];
    int            peak_length[PORTS][OUTPUTS];
    longint        edge_decided[EDGE_KINDS];

    function new();
      clear_state();
      clear_counters();
      in_reset = 1'b1;
    endfunction

    function void clear_counters();
      count_cells = 0;
      count_grants = 0;
      count_discards = 0;
      count_offsets = 0;
      count_settings = 0;
      count_settings_lost = 0;
      count_settings_open = 0;
      count_full_cycles = 0;
      count_matches = 0;
      count_latency_pair = 0;
      count_back_to_back = 0;
      count_enqueue_after_dequeue = 0;
      count_enqueue_before_dequeue = 0;
      count_overdue_wins = 0;
      count_overdue_ties = 0;
      count_near_max_beaten = 0;
      count_starved_wrap = 0;
      count_aged_behind_head = 0;
      count_aged_past_wrap = 0;
      count_class_ties = 0;
      count_pointer_ties = 0;
      longest_wait = 0;
      for (int j = 0; j < 8; j++) begin
        latency_pair_partition[j] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        back_to_back_port[p] = 0;
      end
      count_sweep_needed = 0;
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < 5; b++) begin
          sweep_address_bits[j][b][0] = 0;
          sweep_address_bits[j][b][1] = 0;
        end
      end
      count_flag_needed = 0;
      for (int e = 0; e < EDGE_KINDS; e++) begin
        edge_decided[e] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          peak_length[p][o] = 0;
        end
        for (int b = 0; b < 8; b++) begin
          aged_entry_bits[p][b][0] = 0;
          aged_entry_bits[p][b][1] = 0;
        end
      end
    endfunction

    function longint clamped_key(longint deadline, longint now);
      longint difference;
      difference = (deadline - now) % 16384;
      if (difference < 0) difference += 16384;
      if (difference >= 8192) difference -= 16384;
      if (difference < -AGE_LIMIT) difference = -AGE_LIMIT;
      return difference;
    endfunction

    // choices that hold only because the head's aged flag was set. Without it a cell older than
    // the 14-bit wrap reads as young. Counted by buffer entry, which the watermark hands out in
    // order after a reset.
    function void note_flag_needed(int port, int destination, int chosen, longint now);
      longint unflagged_key;
      longint key;
      bit     decided;
      int     q;
      int     entry;
      q = queue_index(port, destination, chosen);
      if (head_unflagged[q] == head_deadline[q]) return;
      unflagged_key = clamped_key(head_unflagged[q], now);
      decided = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (c == chosen || queues[queue_index(port, destination, c)].size() == 0) continue;
        key = head_deadline[queue_index(port, destination, c)] - now;
        if (key < -AGE_LIMIT) key = -AGE_LIMIT;
        if (key < unflagged_key || (key == unflagged_key && c < chosen)) decided = 1'b1;
      end
      entry = queues[q][0].entry;
      if (!decided || entry < 0) return;
      count_flag_needed++;
      for (int b = 0; b < 8; b++) begin
        aged_entry_bits[port][b][(entry >> b) & 1]++;
      end
    endfunction

    // choices that hold only because the deadline sweep moved the head's deadline forward
    function void note_sweep_needed(int port, int destination, int chosen, longint now);
      longint lowest_other;
      longint key;
      longint unswept;
      int     address;
      int     q;
      q = queue_index(port, destination, chosen);
      if (now - head_deadline[q] <= 8192) return;
      lowest_other = 1 << 20;
      for (int c = 0; c < CLASSES; c++) begin
        if (c == chosen || queues[queue_index(port, destination, c)].size() == 0) continue;
        key = head_deadline[queue_index(port, destination, c)] - now;
        if (key < -AGE_LIMIT) key = -AGE_LIMIT;
        if (key < lowest_other) lowest_other = key;
      end
      unswept = (head_deadline[q] - now) % 16384;
      if (unswept < 0) unswept += 16384;
      if (unswept >= 8192) unswept -= 16384;
      if (unswept <= lowest_other) return;
      count_sweep_needed++;
      address = (port % 2) * 16 + destination;
      for (int b = 0; b < 5; b++) begin
        sweep_address_bits[port / 2][b][(address >> b) & 1]++;
      end
    endfunction

    // the class a dequeue would choose with one head deadline replaced
    function int choice_with(int port, int destination, longint now, int replaced, longint deadline);
      int     chosen;
      longint chosen_key;
      longint key;
      int     q;
      chosen = -1;
      chosen_key = 0;
      for (int c = 0; c < CLASSES; c++) begin
        q = queue_index(port, destination, c);
        if (queues[q].size() == 0) continue;
        key = (c == replaced ? deadline : head_deadline[q]) - now;
        if (key < -AGE_LIMIT) key = -AGE_LIMIT;
        if (chosen < 0 || key < chosen_key) begin
          chosen = c;
          chosen_key = key;
        end
      end
      return chosen;
    endfunction

    // a head loaded next to a boundary also records the deadline that the other side would give
    function void mark_edges(int q, int port, int class_index, cell_t entry, longint now);
      longint age;
      head_edge[q][0] = -1;
      head_edge[q][1] = -1;
      age = now - entry.arrival;
      if (age >= AGE_LIMIT - 1 && age <= AGE_LIMIT + 1) begin
        head_edge[q][0] = EDGE_AGE + int'(age - AGE_LIMIT + 1);
        head_alternative[q][0] = age >= AGE_LIMIT ? entry.arrival + longint'(offset[port][class_index]) : now - AGE_LIMIT;
        return;
      end
      if (age >= AGE_LIMIT) return;
      foreach (offset_writes[w]) begin
        if (offset_writes[w].port == port && offset_writes[w].class_index == class_index &&
            offset_writes[w].effective_slot == now + 1 && offset_writes[w].value != offset[port][class_index]) begin
          head_edge[q][0] = EDGE_OFFSET_BEFORE;
          head_alternative[q][0] = entry.arrival + longint'(offset_writes[w].value);
        end
      end
      if (offset_since[port][class_index] == now && offset_before[port][class_index] != offset[port][class_index]) begin
        head_edge[q][1] = EDGE_OFFSET_AT;
        head_alternative[q][1] = entry.arrival + longint'(offset_before[port][class_index]);
      end
    endfunction

    // choices that another side of a boundary would have changed
    function void note_edge_needed(int port, int destination, int chosen, longint now);
      int q;
      for (int c = 0; c < CLASSES; c++) begin
        q = queue_index(port, destination, c);
        if (queues[q].size() == 0) continue;
        for (int i = 0; i < 2; i++) begin
          if (head_edge[q][i] < 0) continue;
          if (choice_with(port, destination, now, c, head_alternative[q][i]) != chosen) edge_decided[head_edge[q][i]]++;
        end
      end
    endfunction

    function int queue_index(int port, int destination, int class_index);
      return (port * OUTPUTS + destination) * CLASSES + class_index;
    endfunction

    function int voq_cells(int port, int destination);
      int total;
      total = 0;
      for (int c = 0; c < CLASSES; c++) begin
        total += queues[queue_index(port, destination, c)].size();
      end
      return total;
    endfunction

    function int lowest_peak();
      int lowest;
      lowest = peak_length[0][0];
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          if (peak_length[p][o] < lowest) lowest = peak_length[p][o];
        end
      end
      return lowest;
    endfunction

    function int shortest_queue();
      int shortest;
      shortest = length[0][0];
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          if (length[p][o] < shortest) shortest = length[p][o];
        end
      end
      return shortest;
    endfunction

    function void note(string text);
      if (!follow_only) errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function void clear_state();
      for (int p = 0; p < PORTS; p++) begin
        in_use[p] = 0;
        allocated[p] = 0;
        accepted_in_slot[p] = 1'b0;
        cell_in_slot[p] = 1'b0;
        match_output[p] = -1;
        match_visit[p] = -1;
        previous_visit[p] = -1;
        grant_pending[p] = 1'b0;
        grant_data[p] = '0;
        for (int c = 0; c < CLASSES; c++) begin
          offset[p][c] = 0;
          offset_before[p][c] = 0;
          offset_since[p][c] = -1;
        end
        for (int o = 0; o < OUTPUTS; o++) begin
          length[p][o] = 0;
          enqueued_class[p * OUTPUTS + o] = -1;
          enqueued_slot[p * OUTPUTS + o] = -1;
        end
      end
      for (int q = 0; q < CLASS_QUEUES; q++) begin
        queues[q].delete();
        head_deadline[q] = 0;
        head_unflagged[q] = 0;
        head_edge[q][0] = -1;
        head_edge[q][1] = -1;
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        pointer[o] = 0;
        visit_input[o] = -1;
      end
      offset_writes.delete();
      length_adds.delete();
    endfunction

    // bench announcements

    function void expect_async_reset(longint first, longint last);
      async_first = first;
      async_last = last;
    endfunction

    function void rst_n_asserted();
      hard_reset = 1'b1;
      settings_pending = 1'b0;
      settings_frozen = 1'b0;
      settings_reset_cycle = -1;
    endfunction

    function void rst_n_released();
      hard_reset = 1'b0;
    endfunction

    // position of the next cycle while running
    function bit running_next();
      return !in_reset && (settings_reset_cycle != cycle + 1);
    endfunction

    function longint cycle_of(longint at_slot, int at_k);
      return epoch_start + at_slot * SLOT_CYCLES + at_k;
    endfunction

    function longint slot_of(longint at_cycle);
      return (at_cycle - epoch_start) / SLOT_CYCLES;
    endfunction

    function int k_of(longint at_cycle);
      return int'((at_cycle - epoch_start) % SLOT_CYCLES);
    endfunction

    // reset entry and release

    // a settings word meets a reset: kept when it was accepted early enough, dropped when it
    // cannot have reached the partition pins, and either outcome in the cycles between
    function void enter_reset();
      longint distance;
      if (settings_pending && !settings_frozen) begin
        distance = cycle - settings_accept_cycle;
        if (distance >= SETTINGS_KEPT_BEFORE) begin
          settings_frozen = 1'b1;
          frozen.push_back(settings_held);
          frozen_optional.push_back(1'b0);
        end else if (distance <= SETTINGS_DROPPED_WITHIN) begin
          count_settings_lost++;
          settings_pending = 1'b0;
          transfer_busy = 1'b0;
        end else begin
          count_settings_open++;
          settings_frozen = 1'b1;
          frozen.push_back(settings_held);
          frozen_optional.push_back(1'b1);
        end
      end
      settings_reset_cycle = -1;
      async_first = -1;
      async_last = -1;
      clear_state();
      in_reset = 1'b1;
      reset_start = cycle;
      entered = 1'b1;
    endfunction

    function void release_reset();
      if (cycle - reset_start < 4) note($sformatf("scheduling reset lasted %0d cycles", cycle - reset_start));
      if (hard_reset) note("scheduling reset ended while rst_n is low");
      settings_pending = 1'b0;
      settings_frozen = 1'b0;
      transfer_busy = 1'b0;
      settings_reset_cycle = -1;
      in_reset = 1'b0;
      epoch++;
      epoch_start = cycle;
      released = 1'b1;
    endfunction

    // deadline of a new class head
    // the deadline stored when only the 14-bit age is known
    function longint head_without_flag(int port, int class_index, cell_t entry, longint now);
      if ((now - entry.arrival) % 16384 >= AGE_LIMIT) return now - AGE_LIMIT;
      return entry.arrival + longint'(offset[port][class_index]);
    endfunction

    function longint head_load(int port, int class_index, cell_t entry, longint now);
      if (now - entry.arrival >= AGE_LIMIT) return now - AGE_LIMIT;
      return entry.arrival + longint'(offset[port][class_index]);
    endfunction

    function void dequeue(int port, int destination, longint now);
      int     chosen;
      longint chosen_key;
      longint key;
      int     competitors;
      longint highest_other;
      cell_t  entry;
      int     q;
      chosen = -1;
      chosen_key = 0;
      competitors = 0;
      highest_other = -AGE_LIMIT;
      for (int c = 0; c < CLASSES; c++) begin
        q = queue_index(port, destination, c);
        if (queues[q].size() == 0) continue;
        key = head_deadline[q] - now;
        if (key < -AGE_LIMIT) key = -AGE_LIMIT;
        if (chosen < 0 || key < chosen_key) begin
          if (chosen >= 0) begin
            competitors++;
            if (chosen_key > highest_other) highest_other = chosen_key;
          end
          chosen = c;
          chosen_key = key;
        end else begin
          competitors++;
          if (key > highest_other) highest_other = key;
          if (key == chosen_key) count_class_ties++;
          if (key == chosen_key && key == -AGE_LIMIT) count_overdue_ties++;
        end
      end
      if (chosen < 0) begin
        note($sformatf("model: match of port %0d output %0d finds its queue empty", port, destination));
        return;
      end
      note_sweep_needed(port, destination, chosen, now);
      note_flag_needed(port, destination, chosen, now);
      note_edge_needed(port, destination, chosen, now);
      q = queue_index(port, destination, chosen);
      entry = queues[q].pop_front();
      if (now - entry.arrival > longest_wait) longest_wait = now - entry.arrival;
      if (chosen_key == -AGE_LIMIT && competitors > 0) count_overdue_wins++;
      if (chosen_key == -AGE_LIMIT && highest_other >= longint'(OFFSET_LIMIT) - 64) count_near_max_beaten++;
      if (now - entry.arrival >= 9000 && (entry.arrival >> 14) != (now >> 14)) count_starved_wrap++;
      if (queues[q].size() > 0) begin
        if (now - queues[q][0].arrival >= 8192) count_aged_behind_head++;
        if (now - queues[q][0].arrival >= 16384) count_aged_past_wrap++;
        head_deadline[q] = head_load(port, chosen, queues[q][0], now);
        head_unflagged[q] = head_without_flag(port, chosen, queues[q][0], now);
        mark_edges(q, port, chosen, queues[q][0], now);
      end
      grant_pending[port] = 1'b1;
      grant_data[port] = grant_word(entry);
      count_grants++;
    endfunction

    function void enqueue(int port, cell_t entry, longint now);
      int q;
      q = queue_index(port, entry.destination, entry.class_index);
      if (queues[q].size() == 0) begin
        head_deadline[q] = head_load(port, entry.class_index, entry, now);
        head_unflagged[q] = head_without_flag(port, entry.class_index, entry, now);
        mark_edges(q, port, entry.class_index, entry, now);
      end
      queues[q].push_back(entry);
    endfunction

    function void match_slot(longint now);
      int  unmatched[PORTS];
      int  destination;
      int  winner;
      int  winner_weight;
      int  winner_distance;
      int  weight;
      int  distance;
      int  ties;
      for (int p = 0; p < PORTS; p++) begin
        unmatched[p] = 1;
        previous_visit[p] = match_visit[p];
        match_output[p] = -1;
        match_visit[p] = -1;
      end
      for (int j = 0; j < OUTPUTS; j++) begin
        destination = int'((now + j) % OUTPUTS);
        winner = -1;
        winner_weight = 0;
        winner_distance = 0;
        ties = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (length[i][destination] > peak_length[i][destination]) peak_length[i][destination] = length[i][destination];
          if (!unmatched[i]) continue;
          weight = weight_of(length[i][destination]);
          if (weight == 0) continue;
          distance = (i - pointer[destination] + PORTS) % PORTS;
          if (winner < 0 || weight > winner_weight || (weight == winner_weight && distance < winner_distance)) begin
            if (winner >= 0 && weight == winner_weight) ties++;
            winner = i;
            winner_weight = weight;
            winner_distance = distance;
          end else if (weight == winner_weight) begin
            ties++;
          end
        end
        visit_input[destination] = winner;
        if (winner < 0) continue;
        if (ties > 0) count_pointer_ties++;
        unmatched[winner] = 0;
        length[winner][destination]--;
        pointer[destination] = (winner + 1) % PORTS;
        match_output[winner] = destination;
        match_visit[winner] = j;
        count_matches++;
      end
    endfunction

    // operations issued in slot now, in the partition order
    function void begin_slot(longint now);
      int  voq;
      for (int p = 0; p < PORTS; p++) begin
        accepted_in_slot[p] = 1'b0;
      end
      while (offset_writes.size() > 0 && offset_writes[0].effective_slot <= now) begin
        offset_before[offset_writes[0].port][offset_writes[0].class_index] = offset[offset_writes[0].port][offset_writes[0].class_index];
        offset_since[offset_writes[0].port][offset_writes[0].class_index] = now;
        offset[offset_writes[0].port][offset_writes[0].class_index] = offset_writes[0].value;
        void'(offset_writes.pop_front());
      end

      // both ports of a partition matched at visits 14 and 15 while both enqueue
      for (int j = 0; j < 8; j++) begin
        if (match_visit[2 * j] >= 14 && match_visit[2 * j + 1] >= 14 && cell_in_slot[2 * j] && cell_in_slot[2 * j + 1]) begin
          count_latency_pair++;
          latency_pair_partition[j]++;
        end
      end

      // dequeues for the matching of the previous slot
      for (int p = 0; p < PORTS; p++) begin
        grant_pending[p] = 1'b0;
        if (match_output[p] >= 0) begin
          voq = p * OUTPUTS + match_output[p];
          if (enqueued_slot[voq] == now - 1) count_enqueue_before_dequeue++;
          dequeue(p, match_output[p], now);
        end
      end

      // enqueues of the cells accepted in the previous slot
      for (int p = 0; p < PORTS; p++) begin
        if (!cell_in_slot[p]) continue;
        voq = p * OUTPUTS + slot_cell[p].destination;
        if (match_output[p] == slot_cell[p].destination &&
            queues[queue_index(p, slot_cell[p].destination, slot_cell[p].class_index)].size() == 0) begin
          count_enqueue_after_dequeue++;
        end
        if (queues[queue_index(p, slot_cell[p].destination, slot_cell[p].class_index)].size() == 0) begin
          enqueued_class[voq] = slot_cell[p].class_index;
          enqueued_slot[voq] = now;
        end
        enqueue(p, slot_cell[p], now);
        length_adds.push_back('{slot: now + 2, port: p, destination: slot_cell[p].destination});
        cell_in_slot[p] = 1'b0;
      end

      while (length_adds.size() > 0 && length_adds[0].slot <= now) begin
        length[length_adds[0].port][length_adds[0].destination]++;
        void'(length_adds.pop_front());
      end

      match_slot(now);

      for (int p = 0; p < PORTS; p++) begin
        if (previous_visit[p] == 15 && match_visit[p] == 0) begin
          count_back_to_back++;
          back_to_back_port[p]++;
        end
      end
    endfunction

    // first half of a cycle: reset state and expected outputs
    function void begin_cycle(longint at_cycle, bit observed_flush);
      bit enter;
      cycle = at_cycle;
      entered = 1'b0;
      released = 1'b0;
      if (!in_reset) begin
        enter = 1'b0;
        if (cycle == settings_reset_cycle) begin
          enter = 1'b1;
        end else if (observed_flush) begin
          if (!follow_only && !hard_reset && !(async_first >= 0 && cycle >= async_first && cycle <= async_last)) begin
            note("req_flush rose with no reset cause");
          end
          enter = 1'b1;
        end else if (async_last >= 0 && cycle > async_last) begin
          note("no scheduling reset within its window after the lock drop or rst_n");
          async_first = -1;
          async_last = -1;
        end
        if (enter) enter_reset();
      end else if (!observed_flush) begin
        release_reset();
      end

      expected_grant_valid = '0;
      expected_grant_data = '0;
      accepted = '0;
      if (in_reset) begin
        expected_ready = '0;
        expected_flush = '1;
        return;
      end
      expected_flush = '0;
      slot = (cycle - epoch_start) / SLOT_CYCLES;
      cycle_in_slot = int'((cycle - epoch_start) % SLOT_CYCLES);
      if (cycle_in_slot == 0) begin_slot(slot);
      for (int p = 0; p < PORTS; p++) begin
        expected_ready[p] = !accepted_in_slot[p] && in_use[p] < BUFFER_ENTRIES;
        if (!accepted_in_slot[p] && in_use[p] >= BUFFER_ENTRIES) count_full_cycles++;
        if (cycle_in_slot == GRANT_CYCLE && grant_pending[p]) begin
          expected_grant_valid[p] = 1'b1;
          expected_grant_data[48 * p +: 48] = grant_data[p];
        end
      end
    endfunction

    // second half: transfers of the cycle
    function void end_cycle(logic [15:0] valid, logic [1023:0] data);
      logic [63:0] word;
      int          class_index;
      if (in_reset) return;
      for (int p = 0; p < PORTS; p++) begin
        if (!(valid[p] && expected_ready[p])) continue;
        accepted[p] = 1'b1;
        accepted_in_slot[p] = 1'b1;
        word = data[64 * p +: 64];
        class_index = int'(word[8:6]);
        case (classify(word))
          WORD_CELL: begin
            in_use[p]++;
            cell_in_slot[p] = 1'b1;
            slot_cell[p] = '{handle: word[49:9], destination: int'(word[5:2]), class_index: class_index, arrival: slot,
                             entry: allocated[p] < BUFFER_ENTRIES ? allocated[p] : -1};
            allocated[p]++;
            count_cells++;
          end
          WORD_OFFSET: begin
            offset_writes.push_back('{effective_slot: slot + 2, port: p, class_index: class_index, value: int'(word[22:9])});
            count_offsets++;
          end
          WORD_SETTINGS: begin
            count_settings++;
            if (!transfer_busy && !hard_reset) begin
              transfer_busy = 1'b1;
              settings_pending = 1'b1;
              settings_frozen = 1'b0;
              settings_held = word[20:9];
              settings_accept_cycle = cycle;
              settings_reset_cycle = cycle + SETTINGS_RESET_DELAY;
            end else begin
              count_settings_lost++;
            end
          end
          default: count_discards++;
        endcase
      end
      if (cycle_in_slot == GRANT_CYCLE) begin
        for (int p = 0; p < PORTS; p++) begin
          if (grant_pending[p]) begin
            in_use[p]--;
            grant_pending[p] = 1'b0;
          end
        end
      end
    endfunction

  endclass

endpackage
