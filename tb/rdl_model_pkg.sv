// Reference model of the reference-data unit, kept at the level of transactions.
package rdl_model_pkg;

  import rdl_pkg::*;

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_LISTED,
    SLOT_DELETED
  } slot_state_t;

  // One state of an instrument or a mask word as the lanes can see it
  typedef struct {
    bit           listed;
    logic [127:0] value;
    longint       first_edge;   // first lookup edge that may see it
    longint       sure_edge;    // first lookup edge that must see it
  } visible_t;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int ROUND_LIMIT = 32;

  // ENTRY AND ORDER FIELDS
  function automatic logic [31:0] entry_id(logic [127:0] entry);
    return entry[ENTRY_ID_LSB +: 32];
  endfunction

  function automatic logic [8:0] entry_version(logic [127:0] entry);
    return entry[ENTRY_VERSION_LSB +: 9];
  endfunction

  function automatic logic [127:0] make_entry(logic [31:0] id, logic [31:0] lower, logic [31:0] upper,
                                               logic [15:0] max_qty, logic [2:0] state, logic [2:0] phase,
                                               logic [8:0] version, bit valid);
    logic [127:0] entry;
    entry = '0;
    entry[ENTRY_ID_LSB +: 32] = id;
    entry[ENTRY_LOWER_LSB +: 32] = lower;
    entry[ENTRY_UPPER_LSB +: 32] = upper;
    entry[ENTRY_MAX_QTY_LSB +: 16] = max_qty;
    entry[ENTRY_STATE_LSB +: 3] = state;
    entry[ENTRY_PHASE_LSB +: 3] = phase;
    entry[ENTRY_VERSION_LSB +: 9] = version;
    entry[ENTRY_VALID_BIT] = valid;
    return entry;
  endfunction

  function automatic logic [127:0] make_order(logic [31:0] id, logic [31:0] price, logic [31:0] quantity,
                                               logic [3:0] order_type, logic [27:0] tag);
    logic [127:0] order;
    order = '0;
    order[ORDER_ID_LSB +: 32] = id;
    order[ORDER_PRICE_LSB +: 32] = price;
    order[ORDER_QTY_LSB +: 32] = quantity;
    order[ORDER_TYPE_LSB +: 4] = order_type;
    order[127:100] = tag;
    return order;
  endfunction

  function automatic logic [191:0] make_update(logic [127:0] image, logic [3:0] opcode, logic [27:0] sequence_number);
    logic [191:0] update;
    update = '0;
    update[127:0] = image;
    update[UPDATE_OPCODE_LSB +: 4] = opcode;
    update[UPDATE_SEQUENCE_LSB +: 28] = sequence_number;
    return update;
  endfunction

  // VERDICT
  function automatic logic [15:0] verdict_of(logic [127:0] order, bit listed, logic [127:0] entry,
                                              logic [15:0] state_types, logic [15:0] phase_types);
    logic [15:0] verdict;
    logic [3:0]  order_type;
    verdict = '0;
    if (!listed) begin
      verdict[VERDICT_UNKNOWN] = 1'b1;
      verdict[VERDICT_REJECT] = 1'b1;
      return verdict;
    end
    order_type = order[ORDER_TYPE_LSB +: 4];
    verdict[VERDICT_STATE_BAR] = state_types[order_type];
    verdict[VERDICT_PHASE_BAR] = phase_types[order_type];
    verdict[VERDICT_BELOW] = order[ORDER_PRICE_LSB +: 32] < entry[ENTRY_LOWER_LSB +: 32];
    verdict[VERDICT_ABOVE] = order[ORDER_PRICE_LSB +: 32] > entry[ENTRY_UPPER_LSB +: 32];
    verdict[VERDICT_OVER_QTY] = order[ORDER_QTY_LSB +: 32] > 32'(entry[ENTRY_MAX_QTY_LSB +: 16]);
    verdict[VERDICT_REJECT] = |verdict[6:1];
    verdict[15:7] = entry[ENTRY_VERSION_LSB +: 9];
    return verdict;
  endfunction

  // REGISTER MAP
  function automatic bit register_listed(logic [9:0] address);
    if (address <= REG_UPDATE_COUNT) begin
      return 1'b1;
    end
    if (address >= REG_H3_BASE && address < REG_H3_BASE + 10'(8 * WAYS)) begin
      return 1'b1;
    end
    return address >= REG_STATE_MASK_BASE && address < REG_PHASE_MASK_BASE + 10'd4;
  endfunction

  // Master table, stash and configuration of the unit
  class rdl_model;

    // CONFIGURATION
    logic [255:0] matrix [WAYS];
    logic [15:0]  state_mask [8];
    logic [15:0]  phase_mask [8];

    // MASTER TABLE
    slot_state_t  way_state [WAYS][256];
    logic [127:0] way_entry [WAYS][256];
    slot_state_t  stash_state [STASH_SLOTS];
    logic [127:0] stash_entry [STASH_SLOTS];
    int           stash_rounds [STASH_SLOTS];
    bit           stash_parked [STASH_SLOTS];
    int           stash_pointer;
    int           victim_pointer;

    // EFFECT OF THE LAST UPDATE
    bit           lane_write;      // the lanes see a new state of the instrument
    bit           sram_write;      // that write goes to a way, not the stash
    bit           lane_listed;
    logic [127:0] lane_entry;
    int           rounds_run;      // rounds run while the update waited
    int           round_sram_writes;

    function new();
      reset();
    endfunction

    function void reset();
      for (int way = 0; way < WAYS; way++) begin
        matrix[way] = H3_RESET[way];
      end
      for (int code = 0; code < 8; code++) begin
        state_mask[code] = '0;
        phase_mask[code] = '0;
      end
      stash_pointer = 0;
      victim_pointer = 0;
      clear();
    endfunction

    // A clear keeps the round robin and victim pointers.
    function void clear();
      for (int way = 0; way < WAYS; way++) begin
        for (int index = 0; index < 256; index++) begin
          way_state[way][index] = SLOT_EMPTY;
          way_entry[way][index] = '0;
        end
      end
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        stash_state[slot] = SLOT_EMPTY;
        stash_entry[slot] = '0;
        stash_rounds[slot] = 0;
        stash_parked[slot] = 1'b0;
      end
    endfunction

    function logic [7:0] index_of(int way, logic [31:0] id);
      return h3_index(id, matrix[way]);
    endfunction

    // CONFIGURATION WRITES
    function void write_register(logic [9:0] address, logic [31:0] data);
      int word;
      if (address >= REG_H3_BASE && address < REG_H3_BASE + 10'(8 * WAYS)) begin
        word = int'(address - REG_H3_BASE);
        matrix[word / 8][32 * (word % 8) +: 32] = data;
      end else if (address >= REG_STATE_MASK_BASE && address < REG_STATE_MASK_BASE + 10'd4) begin
        word = int'(address - REG_STATE_MASK_BASE);
        state_mask[2 * word] = data[15:0];
        state_mask[2 * word + 1] = data[31:16];
      end else if (address >= REG_PHASE_MASK_BASE && address < REG_PHASE_MASK_BASE + 10'd4) begin
        word = int'(address - REG_PHASE_MASK_BASE);
        phase_mask[2 * word] = data[15:0];
        phase_mask[2 * word + 1] = data[31:16];
      end
    endfunction

    function logic [31:0] read_configuration(logic [9:0] address);
      int word;
      if (address >= REG_H3_BASE && address < REG_H3_BASE + 10'(8 * WAYS)) begin
        word = int'(address - REG_H3_BASE);
        return matrix[word / 8][32 * (word % 8) +: 32];
      end
      if (address >= REG_STATE_MASK_BASE && address < REG_STATE_MASK_BASE + 10'd4) begin
        word = int'(address - REG_STATE_MASK_BASE);
        return {state_mask[2 * word + 1], state_mask[2 * word]};
      end
      word = int'(address - REG_PHASE_MASK_BASE);
      return {phase_mask[2 * word + 1], phase_mask[2 * word]};
    endfunction

    // SEARCH
    // A slot of the ID, listed or deleted; way -1 names the stash.
    function bit locate(logic [31:0] id, output int way, output int slot);
      logic [7:0] index;
      for (int candidate = 0; candidate < WAYS; candidate++) begin
        index = index_of(candidate, id);
        if (way_state[candidate][index] != SLOT_EMPTY && entry_id(way_entry[candidate][index]) == id) begin
          way = candidate;
          slot = int'(index);
          return 1'b1;
        end
      end
      for (int candidate = 0; candidate < STASH_SLOTS; candidate++) begin
        if (stash_state[candidate] != SLOT_EMPTY && entry_id(stash_entry[candidate]) == id) begin
          way = -1;
          slot = candidate;
          return 1'b1;
        end
      end
      way = -1;
      slot = -1;
      return 1'b0;
    endfunction

    // What a lane returns for the ID: lowest way, then lowest stash slot.
    function bit lookup(logic [31:0] id, output logic [127:0] entry);
      logic [7:0] index;
      for (int way = 0; way < WAYS; way++) begin
        index = index_of(way, id);
        if (way_state[way][index] == SLOT_LISTED && entry_id(way_entry[way][index]) == id) begin
          entry = way_entry[way][index];
          return 1'b1;
        end
      end
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (stash_state[slot] == SLOT_LISTED && entry_id(stash_entry[slot]) == id) begin
          entry = stash_entry[slot];
          return 1'b1;
        end
      end
      entry = '0;
      return 1'b0;
    endfunction

    function slot_state_t state_at(int way, int slot);
      return (way < 0) ? stash_state[slot] : way_state[way][slot];
    endfunction

    function logic [127:0] entry_at(int way, int slot);
      return (way < 0) ? stash_entry[slot] : way_entry[way][slot];
    endfunction

    function void store(int way, int slot, slot_state_t state, logic [127:0] entry);
      if (way < 0) begin
        stash_state[slot] = state;
        stash_entry[slot] = entry;
      end else begin
        way_state[way][slot] = state;
        way_entry[way][slot] = entry;
      end
    endfunction

    function int free_stash_slots();
      int count;
      count = 0;
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        count += (stash_state[slot] != SLOT_LISTED) ? 1 : 0;
      end
      return count;
    endfunction

    // The lowest free stash slot, empty or deleted alike. The specification
    // leaves the choice open, and the lowest one is what the sequencer takes.
    function int free_stash_slot(int skip);
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (slot != skip && stash_state[slot] != SLOT_LISTED) begin
          return slot;
        end
      end
      return -1;
    endfunction

    function int free_way(logic [31:0] id);
      for (int way = 0; way < WAYS; way++) begin
        if (way_state[way][index_of(way, id)] == SLOT_EMPTY) begin
          return way;
        end
      end
      for (int way = 0; way < WAYS; way++) begin
        if (way_state[way][index_of(way, id)] == SLOT_DELETED) begin
          return way;
        end
      end
      return -1;
    endfunction

    function bit every_stash_entry_parked();
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        if (stash_state[slot] == SLOT_LISTED && !stash_parked[slot]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void unpark();
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        stash_parked[slot] = 1'b0;
        stash_rounds[slot] = 0;
      end
    endfunction

    // RELOCATION ROUND
    // Returns 0 when no unparked stash entry is left to move.
    function bit run_round();
      int          slot;
      int          way;
      int          spare;
      logic [7:0]  index;
      logic [127:0] entry;

      slot = -1;
      for (int step = 0; step < STASH_SLOTS; step++) begin
        int candidate;
        candidate = (stash_pointer + step) % STASH_SLOTS;
        if (slot < 0 && stash_state[candidate] == SLOT_LISTED && !stash_parked[candidate]) begin
          slot = candidate;
        end
      end
      if (slot < 0) begin
        return 1'b0;
      end
      stash_pointer = (slot + 1) % STASH_SLOTS;
      entry = stash_entry[slot];

      way = free_way(entry_id(entry));
      if (way >= 0) begin
        way_state[way][index_of(way, entry_id(entry))] = SLOT_LISTED;
        way_entry[way][index_of(way, entry_id(entry))] = entry;
        stash_state[slot] = SLOT_EMPTY;
        stash_entry[slot] = '0;
        round_sram_writes++;
        return 1'b1;
      end

      spare = free_stash_slot(slot);
      if (spare < 0) begin
        return 1'b0;
      end
      way = victim_pointer;
      victim_pointer = (victim_pointer + 1) % WAYS;
      index = index_of(way, entry_id(entry));
      stash_state[spare] = SLOT_LISTED;
      stash_entry[spare] = way_entry[way][index];
      stash_rounds[spare] = stash_rounds[slot] + 1;
      stash_parked[spare] = stash_rounds[spare] >= ROUND_LIMIT;
      way_entry[way][index] = entry;
      stash_state[slot] = SLOT_EMPTY;
      stash_entry[slot] = '0;
      stash_rounds[slot] = 0;
      stash_parked[slot] = 1'b0;
      round_sram_writes++;
      return 1'b1;
    endfunction

    // Rounds of an idle sequencer, run until no unparked stash entry can move; returns their lane SRAM writes
    function int settle();
      int writes;
      writes = 0;
      while (!every_stash_entry_parked() && writes < 1000 && run_round()) begin
        writes++;
      end
      return writes;
    endfunction

    // The entry that the next round moves, and the victim it would displace; 0 when no round can start
    function bit next_round(output logic [31:0] entry_id_out, output logic [31:0] victim_id);
      int slot;
      logic [127:0] entry;
      slot = -1;
      for (int step = STASH_SLOTS - 1; step >= 0; step--) begin
        int candidate;
        candidate = (stash_pointer + step) % STASH_SLOTS;
        if (stash_state[candidate] == SLOT_LISTED && !stash_parked[candidate]) begin
          slot = candidate;
        end
      end
      if (slot < 0) begin
        return 1'b0;
      end
      entry = stash_entry[slot];
      entry_id_out = entry_id(entry);
      victim_id = entry_id(way_entry[victim_pointer][index_of(victim_pointer, entry_id_out)]);
      return 1'b1;
    endfunction

    // UPDATE
    function result_t apply_update(logic [191:0] update);
      logic [127:0] image;
      logic [127:0] stored;
      logic [3:0]   opcode;
      logic [31:0]  id;
      int           way;
      int           slot;
      bit           found;
      slot_state_t  state;

      lane_write = 1'b0;
      sram_write = 1'b0;
      lane_listed = 1'b0;
      lane_entry = '0;
      rounds_run = 0;
      round_sram_writes = 0;

      image = update[127:0];
      opcode = update[UPDATE_OPCODE_LSB +: 4];
      id = entry_id(image);
      if (opcode > 4'd3 || update[191:UPDATE_RESERVED_LSB] != '0) begin
        return RESULT_MALFORMED;
      end

      found = locate(id, way, slot);
      state = found ? state_at(way, slot) : SLOT_EMPTY;
      stored = found ? entry_at(way, slot) : '0;

      // entry write with valid set
      if (opcode == OP_ENTRY_WRITE && image[ENTRY_VALID_BIT]) begin
        forever begin
          found = locate(id, way, slot);
          state = found ? state_at(way, slot) : SLOT_EMPTY;
          stored = found ? entry_at(way, slot) : '0;
          if (state != SLOT_EMPTY && !version_newer(entry_version(image), entry_version(stored))) begin
            return RESULT_STALE;
          end
          if (state == SLOT_LISTED || (state == SLOT_DELETED && way >= 0)) begin
            commit(way, slot, SLOT_LISTED, image);
            return (state == SLOT_LISTED) ? RESULT_REPLACED : RESULT_INSERTED;
          end
          // A record revived in the stash counts its own slot as free under rule 3.
          if (state == SLOT_DELETED && free_stash_slots() >= 2) begin
            stash_rounds[slot] = 0;
            stash_parked[slot] = 1'b0;
            commit(-1, slot, SLOT_LISTED, image);
            return RESULT_INSERTED;
          end
          if (state == SLOT_DELETED) begin
            if (every_stash_entry_parked() || !run_round()) begin
              return RESULT_TABLE_FULL;
            end
            rounds_run++;
            continue;
          end
          way = free_way(id);
          if (way >= 0) begin
            commit(way, int'(index_of(way, id)), SLOT_LISTED, image);
            return RESULT_INSERTED;
          end
          if (free_stash_slots() >= 2) begin
            slot = free_stash_slot(-1);
            stash_rounds[slot] = 0;
            stash_parked[slot] = 1'b0;
            commit(-1, slot, SLOT_LISTED, image);
            return RESULT_INSERTED;
          end
          if (every_stash_entry_parked() || !run_round()) begin
            return RESULT_TABLE_FULL;
          end
          rounds_run++;
        end
      end

      // delete; one of a deleted record writes nothing
      if (opcode == OP_ENTRY_WRITE) begin
        if (state == SLOT_EMPTY) begin
          return RESULT_UNKNOWN;
        end
        if (!version_newer(entry_version(image), entry_version(stored))) begin
          return RESULT_STALE;
        end
        if (state == SLOT_DELETED) begin
          return RESULT_UNKNOWN;
        end
        commit(way, slot, SLOT_DELETED, {1'b0, image[126:0]});
        unpark();
        return RESULT_DELETED;
      end

      // state, phase or collar change
      if (state != SLOT_LISTED) begin
        return RESULT_UNKNOWN;
      end
      if (!version_newer(entry_version(image), entry_version(stored))) begin
        return RESULT_STALE;
      end
      case (opcode)
        OP_STATE_CHANGE: begin
          stored[ENTRY_STATE_LSB +: 3] = image[ENTRY_STATE_LSB +: 3];
        end
        OP_PHASE_CHANGE: begin
          stored[ENTRY_PHASE_LSB +: 3] = image[ENTRY_PHASE_LSB +: 3];
        end
        default: begin
          stored[ENTRY_LOWER_LSB +: 32] = image[ENTRY_LOWER_LSB +: 32];
          stored[ENTRY_UPPER_LSB +: 32] = image[ENTRY_UPPER_LSB +: 32];
        end
      endcase
      stored[ENTRY_VERSION_LSB +: 9] = entry_version(image);
      commit(way, slot, SLOT_LISTED, stored);
      return RESULT_REPLACED;
    endfunction

    function void commit(int way, int slot, slot_state_t state, logic [127:0] entry);
      store(way, slot, state, entry);
      lane_write = 1'b1;
      sram_write = way >= 0;
      lane_listed = state == SLOT_LISTED;
      lane_entry = entry;
    endfunction

    function int listed_count();
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        for (int index = 0; index < 256; index++) begin
          count += (way_state[way][index] == SLOT_LISTED) ? 1 : 0;
        end
      end
      return count + STASH_SLOTS - free_stash_slots();
    endfunction

    function int stash_listed();
      return STASH_SLOTS - free_stash_slots();
    endfunction

  endclass

  // What lookups may see at each edge: states of every instrument and mask word
  class rdl_lane_view;

    visible_t instrument [logic [31:0]][$];
    visible_t mask_word [16][$];        // state masks 0 to 7, phase masks 8 to 15

    function new();
      clear_table();
      for (int word = 0; word < 16; word++) begin
        set_mask(word, '0);
      end
    endfunction

    function void clear_table();
      instrument.delete();
    endfunction

    function void set_mask(int word, logic [15:0] value);
      visible_t state;
      state.listed = 1'b1;
      state.value = 128'(value);
      state.first_edge = 0;
      state.sure_edge = 0;
      mask_word[word].delete();
      mask_word[word].push_back(state);
    endfunction

    // A state for an instrument that lookups may see from first_edge on.
    function int change(logic [31:0] id, bit listed, logic [127:0] entry, longint first_edge);
      visible_t state;
      if (!instrument.exists(id)) begin
        state.listed = 1'b0;
        state.value = '0;
        state.first_edge = 0;
        state.sure_edge = 0;
        instrument[id].push_back(state);
      end
      state.listed = listed;
      state.value = entry;
      state.first_edge = first_edge;
      state.sure_edge = NEVER;
      instrument[id].push_back(state);
      return instrument[id].size() - 1;
    endfunction

    // Fix the edge from which the newest unconfirmed state of the ID must be seen.
    function void confirm(logic [31:0] id, longint sure_edge);
      if (!instrument.exists(id)) begin
        return;
      end
      for (int position = 0; position < instrument[id].size(); position++) begin
        if (instrument[id][position].sure_edge == NEVER) begin
          instrument[id][position].sure_edge = sure_edge;
          return;
        end
      end
    endfunction

    function void change_mask(int word, logic [15:0] value, longint first_edge);
      visible_t state;
      state.listed = 1'b1;
      state.value = 128'(value);
      state.first_edge = first_edge;
      state.sure_edge = NEVER;
      mask_word[word].push_back(state);
    endfunction

    function void confirm_mask(int word, longint sure_edge);
      for (int position = 0; position < mask_word[word].size(); position++) begin
        if (mask_word[word][position].sure_edge == NEVER) begin
          mask_word[word][position].sure_edge = sure_edge;
          return;
        end
      end
    endfunction

    // States allowed at an edge: from the newest that must be seen to the newest that may be seen.
    function void allowed(input visible_t history [$], input longint at_edge, output int first, output int last);
      first = 0;
      last = 0;
      foreach (history[position]) begin
        if (history[position].sure_edge <= at_edge) begin
          first = position;
        end
        if (history[position].first_edge <= at_edge) begin
          last = position;
        end
      end
    endfunction

    function void add_once(ref logic [15:0] list [$], input logic [15:0] verdict);
      foreach (list[position]) begin
        if (list[position] == verdict) begin
          return;
        end
      end
      list.push_back(verdict);
    endfunction

    // Every verdict a lookup accepted at the edge may return.
    function void verdicts(logic [127:0] order, longint at_edge, ref logic [15:0] expected [$]);
      int         first;
      int         last;
      int         state_first;
      int         state_last;
      int         phase_first;
      int         phase_last;
      logic [31:0] id;
      logic [2:0]  state_code;
      logic [2:0]  phase_code;
      logic [127:0] entry;
      logic [15:0] verdict;

      expected.delete();
      id = order[ORDER_ID_LSB +: 32];
      if (!instrument.exists(id)) begin
        expected.push_back(verdict_of(order, 1'b0, '0, '0, '0));
        return;
      end
      allowed(instrument[id], at_edge, first, last);
      for (int position = first; position <= last; position++) begin
        entry = instrument[id][position].value;
        if (!instrument[id][position].listed) begin
          verdict = verdict_of(order, 1'b0, '0, '0, '0);
          add_once(expected, verdict);
          continue;
        end
        state_code = entry[ENTRY_STATE_LSB +: 3];
        phase_code = entry[ENTRY_PHASE_LSB +: 3];
        allowed(mask_word[state_code], at_edge, state_first, state_last);
        allowed(mask_word[8 + phase_code], at_edge, phase_first, phase_last);
        for (int state_position = state_first; state_position <= state_last; state_position++) begin
          for (int phase_position = phase_first; phase_position <= phase_last; phase_position++) begin
            verdict = verdict_of(order, 1'b1, entry, mask_word[state_code][state_position].value[15:0],
                                 mask_word[8 + phase_code][phase_position].value[15:0]);
            add_once(expected, verdict);
          end
        end
      end
    endfunction

    // Drop states that no lookup at or after the edge can see.
    function void forget_before(longint at_edge);
      foreach (instrument[id]) begin
        while (instrument[id].size() > 1 && instrument[id][1].sure_edge < at_edge) begin
          void'(instrument[id].pop_front());
        end
      end
      for (int word = 0; word < 16; word++) begin
        while (mask_word[word].size() > 1 && mask_word[word][1].sure_edge < at_edge) begin
          void'(mask_word[word].pop_front());
        end
      end
    endfunction

  endclass

endpackage
