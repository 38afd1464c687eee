package pfc_model_pkg;

  localparam int KEY_W       = 104;
  localparam int ACTION_W    = 20;
  localparam int SETS        = 256;
  localparam int WAYS        = 4;
  localparam int PARTS       = 4;
  localparam int STASH_DEPTH = 64;

  // Cycles of evict_ready high after which an accepted insert must be done.
  localparam longint SETTLE_CYCLES = 256;

  typedef bit [KEY_W-1:0]    key_t;
  typedef bit [ACTION_W-1:0] action_t;

  typedef struct {
    key_t    key;
    action_t action;
    bit [3:0] reason;
    longint  cycle;
  } record_t;

  // STOP ON FIRST FAILURE
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // HASH
  function automatic bit [31:0] crc_hash(key_t key, bit [31:0] seed);
    bit [31:0] h;
    bit feedback;
    h = seed;
    for (int i = 0; i < KEY_W; i++) begin
      feedback = h[0] ^ key[i];
      h = h >> 1;
      if (feedback)
        h = h ^ 32'hEDB8_8320;
    end
    return h;
  endfunction

  function automatic int hash_part(key_t key, bit [31:0] seed);
    bit [31:0] h;
    h = crc_hash(key, seed);
    return int'(h[1:0]);
  endfunction

  function automatic int hash_set(key_t key, bit [31:0] seed);
    bit [31:0] h;
    h = crc_hash(key, seed);
    return int'(h[9:2]);
  endfunction

  function automatic int hash_sig(key_t key, bit [31:0] seed);
    bit [31:0] h;
    h = crc_hash(key, seed);
    return int'(h[21:10]);
  endfunction

  // Set index over all partitions (part + 4 * set), as hash bits 9:0.
  function automatic int hash_bucket(key_t key, bit [31:0] seed);
    bit [31:0] h;
    h = crc_hash(key, seed);
    return int'(h[9:0]);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same traffic in every simulator.
  class pfc_rng;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    function key_t key();
      key_t value;
      value[63:0]    = next();
      value[103:64]  = next() >> 24;
      return value;
    endfunction
  endclass

  // KEYS BY HASH
  // The hash is linear in the key, so a random key is corrected towards
  // chosen hash bits by solving over the hash of each single key bit.
  class pfc_keygen;
    bit [31:0] column [KEY_W];
    bit [31:0] basis_mask;
    bit [31:0] basis_vec [$];
    key_t      basis_key [$];
    int        basis_pivot [$];
    pfc_rng    rng;

    function new(pfc_rng generator);
      key_t unit;
      rng = generator;
      for (int i = 0; i < KEY_W; i++) begin
        unit = '0;
        unit[i] = 1'b1;
        column[i] = crc_hash(unit, 32'h0);
      end
      basis_mask = '0;
    endfunction

    function void build_basis(bit [31:0] mask);
      bit [31:0] vec;
      key_t      comb;
      basis_vec.delete();
      basis_key.delete();
      basis_pivot.delete();
      for (int i = 0; i < KEY_W; i++) begin
        vec = column[i] & mask;
        comb = '0;
        comb[i] = 1'b1;
        foreach (basis_vec[b]) begin
          if (vec[basis_pivot[b]]) begin
            vec ^= basis_vec[b];
            comb ^= basis_key[b];
          end
        end
        if (vec != 0) begin
          int pivot;
          pivot = 0;
          while (!vec[pivot])
            pivot++;
          basis_vec.push_back(vec);
          basis_key.push_back(comb);
          basis_pivot.push_back(pivot);
        end
      end
      basis_mask = mask;
    endfunction

    // Random key whose hash under seed equals want on the mask bits.
    function key_t make(bit [31:0] seed, bit [31:0] mask, bit [31:0] want);
      key_t      key;
      bit [31:0] diff;
      if (mask != basis_mask || basis_vec.size() == 0)
        build_basis(mask);
      key = rng.key();
      diff = (crc_hash(key, seed) ^ want) & mask;
      foreach (basis_vec[b]) begin
        if (diff[basis_pivot[b]]) begin
          diff ^= basis_vec[b];
          key ^= basis_key[b];
        end
      end
      if (diff != 0)
        bench_fail("key generator could not reach the requested hash");
      return key;
    endfunction

    function key_t in_part(bit [31:0] seed, int part);
      return make(seed, 32'h3, part);
    endfunction

    function key_t in_bucket(bit [31:0] seed, int bucket);
      return make(seed, 32'h3FF, bucket);
    endfunction

    function key_t with_sig(bit [31:0] seed, int bucket, int sig);
      return make(seed, 32'h3F_FFFF, (sig << 10) | bucket);
    endfunction
  endclass

  // EXACT TABLE
  // Ways, reference bits and stash slots, kept exact by directed tests that
  // let each insert finish before the next and know the reference bits.
  typedef enum int {
    OUTCOME_STASH_UPDATE,
    OUTCOME_WAY_UPDATE,
    OUTCOME_FILL,
    OUTCOME_COLD,
    OUTCOME_CONFLICT,
    OUTCOME_SPILL_FREE,
    OUTCOME_SPILL_FULL,
    OUTCOME_UNKNOWN
  } outcome_e;

  class pfc_table;
    key_t     way_key    [PARTS*SETS][WAYS];
    action_t  way_action [PARTS*SETS][WAYS];
    bit       way_valid  [PARTS*SETS][WAYS];
    bit       way_ref    [PARTS*SETS][WAYS];
    key_t     slot_key    [STASH_DEPTH];
    action_t  slot_action [STASH_DEPTH];
    bit       slot_valid  [STASH_DEPTH];
    int       pointer;                              // -1 until a stash-full spill shows it
    bit       ref_known;
    bit [31:0] seed;
    key_t     pending_key;                          // spill into a full stash with the pointer unknown
    action_t  pending_action;
    bit       pending_spill;

    function new();
      seed = 32'hFFFF_FFFF;
      clear();
    endfunction

    function void copy_from(pfc_table other);
      way_key = other.way_key;
      way_action = other.way_action;
      way_valid = other.way_valid;
      way_ref = other.way_ref;
      slot_key = other.slot_key;
      slot_action = other.slot_action;
      slot_valid = other.slot_valid;
      pointer = other.pointer;
      ref_known = other.ref_known;
      seed = other.seed;
      pending_key = other.pending_key;
      pending_action = other.pending_action;
      pending_spill = other.pending_spill;
    endfunction

    function void clear();
      foreach (way_valid[b, w]) begin
        way_valid[b][w] = 0;
        way_ref[b][w] = 0;
      end
      foreach (slot_valid[s])
        slot_valid[s] = 0;
      pointer = -1;
      ref_known = 1;
      pending_spill = 0;
    endfunction

    function int find_way(key_t key);
      int bucket;
      bucket = hash_bucket(key, seed);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[bucket][w] && way_key[bucket][w] == key)
          return w;
      return -1;
    endfunction

    function int find_slot(key_t key);
      for (int s = 0; s < STASH_DEPTH; s++)
        if (slot_valid[s] && slot_key[s] == key)
          return s;
      return -1;
    endfunction

    function int find_sig(int sig);
      for (int s = 0; s < STASH_DEPTH; s++)
        if (slot_valid[s] && hash_sig(slot_key[s], seed) == sig)
          return s;
      return -1;
    endfunction

    function int stash_used();
      int used;
      used = 0;
      foreach (slot_valid[s])
        used += slot_valid[s];
      return used;
    endfunction

    function bit bucket_full(int bucket);
      for (int w = 0; w < WAYS; w++)
        if (!way_valid[bucket][w])
          return 0;
      return 1;
    endfunction

    function void hit(key_t key);
      int w;
      w = find_way(key);
      if (w >= 0)
        way_ref[hash_bucket(key, seed)][w] = 1;
    endfunction

    function void clear_ref();
      foreach (way_ref[b, w])
        way_ref[b][w] = 0;
      ref_known = 1;
    endfunction

    // Applies one insert; the expected record, if any, goes to victims.
    function outcome_e insert(key_t key, action_t action, ref record_t victims [$]);
      int bucket;
      int slot;
      int way;
      record_t victim;
      bucket = hash_bucket(key, seed);
      slot = find_slot(key);
      if (slot >= 0) begin
        slot_action[slot] = action;
        return OUTCOME_STASH_UPDATE;
      end
      way = find_way(key);
      if (way >= 0) begin
        way_action[bucket][way] = action;
        way_ref[bucket][way] = 1;
        return OUTCOME_WAY_UPDATE;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (!way_valid[bucket][w]) begin
          way_valid[bucket][w] = 1;
          way_key[bucket][w] = key;
          way_action[bucket][w] = action;
          way_ref[bucket][w] = 1;
          return OUTCOME_FILL;
        end
      end
      if (!ref_known)
        return OUTCOME_UNKNOWN;
      for (int w = 0; w < WAYS; w++) begin
        if (!way_ref[bucket][w]) begin
          victim.key = way_key[bucket][w];
          victim.action = way_action[bucket][w];
          victim.reason = 4'd1;
          victims.push_back(victim);
          way_key[bucket][w] = key;
          way_action[bucket][w] = action;
          way_ref[bucket][w] = 1;
          return OUTCOME_COLD;
        end
      end
      slot = find_sig(hash_sig(key, seed));
      if (slot >= 0) begin
        victim.key = slot_key[slot];
        victim.action = slot_action[slot];
        victim.reason = 4'd3;
        victims.push_back(victim);
        slot_key[slot] = key;
        slot_action[slot] = action;
        return OUTCOME_CONFLICT;
      end
      for (int s = 0; s < STASH_DEPTH; s++) begin
        if (!slot_valid[s]) begin
          slot_valid[s] = 1;
          slot_key[s] = key;
          slot_action[s] = action;
          return OUTCOME_SPILL_FREE;
        end
      end
      if (pointer < 0) begin
        pending_spill = 1;
        pending_key = key;
        pending_action = action;
        return OUTCOME_SPILL_FULL;
      end
      victim.key = slot_key[pointer];
      victim.action = slot_action[pointer];
      victim.reason = 4'd2;
      victims.push_back(victim);
      slot_key[pointer] = key;
      slot_action[pointer] = action;
      pointer = (pointer + 1) % STASH_DEPTH;
      return OUTCOME_SPILL_FULL;
    endfunction

    // The first stash-full record shows where the pointer stood.
    function bit learn_pointer(record_t record);
      int slot;
      if (!pending_spill)
        return 0;
      slot = find_slot(record.key);
      if (slot < 0 || record.reason != 4'd2)
        return 0;
      slot_key[slot] = pending_key;
      slot_action[slot] = pending_action;
      pointer = (slot + 1) % STASH_DEPTH;
      pending_spill = 0;
      return 1;
    endfunction

    // Expected lookup result: 0 miss, 1 way hit, 2 stash hit.
    function int where(key_t key, output action_t action);
      int way;
      int slot;
      action = '0;
      way = find_way(key);
      if (way >= 0) begin
        action = way_action[hash_bucket(key, seed)][way];
        return 1;
      end
      slot = find_slot(key);
      if (slot >= 0) begin
        action = slot_action[slot];
        return 2;
      end
      return 0;
    endfunction
  endclass

  // SCOREBOARD
  // What the ports may show for each key, given the ordering freedom of the
  // interface: a lookup sees the state before or after each insert still in
  // flight, and a flow may be gone before its record is delivered.
  localparam int LOC_UNKNOWN = 0;
  localparam int LOC_WAY     = 1;
  localparam int LOC_STASH   = 2;

  class key_state;
    key_t      key;
    bit        present;
    action_t   action;
    bit [31:0] seed;                                // seed of the insert that placed it
    int        loc;
    action_t   history [$];                         // every insert of this key, in order
    bit [31:0] history_seed [$];
    longint    history_ready [$];                   // ready-high count at acceptance
    bit        history_maybe [$];                   // insert may have been flushed
    bit        history_recorded [$];                // this version left with a record
    bit        history_flushed [$];
    bit        history_grace [$];                   // flushed, but a record may still come
    int        applied;                             // inserts known done
    int        lost_low [$];                        // seen gone: a record of one version in
    int        lost_high [$];                       // each of these ranges is still due
    int        bucket;                              // under seed
    int        sig;
    longint    last_record;
  endclass

  typedef struct {
    key_t      key;
    bit [31:0] seed;
    int        bucket;
    int        sig;
    longint    accept_cycle;
    longint    accept_ready;
  } insert_info_t;

  typedef struct {
    key_t      key;
    bit [15:0] tag;
    longint    accept_cycle;
    bit        present;
    action_t   action;
    int        loc;
    int        applied;
    int        inserted;
    bit        evictable;
    bit        seed_window;
    bit [31:0] seed;
  } lookup_info_t;

  class pfc_scoreboard;
    key_state     keys [key_t];
    insert_info_t unresolved [$];
    bit [31:0]    seed;
    bit [31:0]    old_seed;
    bit           seed_window;
    longint       cycle;
    longint       ready_cycles;                     // cycles with evict_ready high
    int           valid_low_run;
    int           records;
    int           hits;

    function new();
      seed = 32'hFFFF_FFFF;
      old_seed = seed;
      seed_window = 0;
      cycle = 0;
      ready_cycles = 0;
      valid_low_run = 0;
    endfunction

    function key_state state(key_t key);
      key_state entry;
      if (!keys.exists(key)) begin
        entry = new();
        entry.key = key;
        entry.present = 0;
        entry.loc = LOC_UNKNOWN;
        entry.applied = 0;
        entry.last_record = -1;
        entry.seed = seed;
        rehash(entry);
        keys[key] = entry;
      end
      return keys[key];
    endfunction

    function void rehash(key_state entry);
      bit [31:0] h;
      h = crc_hash(entry.key, entry.seed);
      entry.bucket = int'(h[9:0]);
      entry.sig = int'(h[21:10]);
    endfunction

    function string describe(key_state entry);
      string text;
      text = $sformatf("[present %0d action %h loc %0d applied %0d of", entry.present, entry.action,
                       entry.loc, entry.applied);
      foreach (entry.history[i])
        text = {text, $sformatf(" %h", entry.history[i])};
      text = {text, "; lost"};
      foreach (entry.lost_low[i])
        text = {text, $sformatf(" %0d-%0d", entry.lost_low[i], entry.lost_high[i])};
      text = {text, $sformatf("; last record at %0d; %0d inserts unresolved]", entry.last_record,
                              unresolved.size())};
      return text;
    endfunction

    // Drops every flow, as a core reset or the end of a march does.
    function void clear_all();
      keys.delete();
      unresolved.delete();
      seed_window = 0;
    endfunction

    function void set_seed(bit [31:0] value);
      seed = value;
      old_seed = value;
    endfunction

    // CYCLE BOOKKEEPING
    function void tick(bit evict_valid, bit evict_ready);
      cycle++;
      if (evict_ready)
        ready_cycles++;
      valid_low_run = evict_valid ? 0 : valid_low_run + 1;
      while (unresolved.size() > 0 && valid_low_run >= 4 &&
             ready_cycles - unresolved[0].accept_ready >= SETTLE_CYCLES)
        void'(unresolved.pop_front());
    endfunction

    function void apply_due(key_state entry);
      while (entry.applied < entry.history.size() && !entry.history_maybe[entry.applied] &&
             ready_cycles - entry.history_ready[entry.applied] >= SETTLE_CYCLES)
        commit(entry, entry.applied);
    endfunction

    function void commit(key_state entry, int index);
      if (!entry.present)
        entry.loc = LOC_UNKNOWN;
      entry.present = 1;
      entry.action = entry.history[index];
      if (entry.seed != entry.history_seed[index]) begin
        entry.seed = entry.history_seed[index];
        rehash(entry);
      end
      entry.applied = index + 1;
    endfunction

    function bit evictable(key_state entry);
      foreach (unresolved[i]) begin
        if (unresolved[i].key == entry.key)
          continue;
        if (entry.loc != LOC_WAY)
          return 1;
        if (unresolved[i].bucket == entry.bucket)
          return 1;
      end
      return 0;
    endfunction

    // INSERTS
    function void insert_accepted(key_t key, action_t action);
      key_state     entry;
      insert_info_t info;
      entry = state(key);
      entry.history.push_back(action);
      entry.history_seed.push_back(seed);
      entry.history_ready.push_back(ready_cycles);
      entry.history_maybe.push_back(seed_window);
      entry.history_recorded.push_back(0);
      entry.history_flushed.push_back(0);
      entry.history_grace.push_back(0);
      info.key = key;
      info.seed = seed_window ? old_seed : seed;
      info.bucket = hash_bucket(key, info.seed);
      info.sig = hash_sig(key, info.seed);
      info.accept_cycle = cycle;
      info.accept_ready = ready_cycles;
      unresolved.push_back(info);
    endfunction

    // LOOKUPS
    function lookup_info_t lookup_accepted(key_t key, bit [15:0] tag);
      lookup_info_t info;
      key_state     entry;
      entry = state(key);
      apply_due(entry);
      info.key = key;
      info.tag = tag;
      info.accept_cycle = cycle;
      info.present = entry.present;
      info.action = entry.action;
      info.loc = entry.loc;
      info.applied = entry.applied;
      info.inserted = entry.history.size();
      info.evictable = entry.present && (evictable(entry) || entry.lost_low.size() > 0);
      info.seed_window = seed_window;
      info.seed = seed_window ? old_seed : seed;
      return info;
    endfunction

    function void lookup_response(lookup_info_t info, bit hit, bit stash, int part, action_t action);
      key_state entry;
      int       match;
      int       loc;
      int       want_part;
      string    text;
      entry = state(info.key);
      text = $sformatf("key %h tag %0d accepted at %0d %s", info.key, info.tag, info.accept_cycle, describe(entry));
      loc = stash ? LOC_STASH : LOC_WAY;
      if (hit)
        hits++;

      // partition
      want_part = hash_part(info.key, info.seed);
      if (info.seed_window && !hit && part == hash_part(info.key, seed))
        return;
      if (part != want_part)
        bench_fail($sformatf("lookup part %0d, expected %0d: %s", part, want_part, text));

      // miss: an insert in flight may have been done and its flow evicted
      // already, so those inserts are no longer forced at their deadline
      if (!hit) begin
        if (stash || action != 0)
          bench_fail($sformatf("miss with stash flag or action %h: %s", action, text));
        if (entry.applied == info.applied)
          for (int i = info.applied; i < info.inserted; i++)
            entry.history_maybe[i] = 1;
        if (!info.present)
          return;
        if (entry.present && entry.action == info.action && entry.applied == info.applied) begin
          if (!info.evictable && entry.last_record < info.accept_cycle)
            bench_fail($sformatf("lookup missed flow with action %h: %s", info.action, text));
          entry.lost_low.push_back(entry.applied - 1);
          entry.lost_high.push_back(info.inserted - 1);
          entry.present = 0;
          entry.loc = LOC_UNKNOWN;
        end
        return;
      end

      // hit on the state before the lookup
      if (info.present && action == info.action) begin
        if (entry.present && entry.action == action) begin
          if (entry.loc != LOC_UNKNOWN && entry.loc != loc)
            bench_fail($sformatf("flow moved between way and stash: %s", text));
          entry.loc = loc;
        end
        return;
      end

      // hit on an insert in flight
      match = -1;
      for (int i = info.applied; i < info.inserted; i++)
        if (entry.history[i] == action)
          match = i;
      if (match < 0)
        bench_fail($sformatf("lookup hit with action %h, expected %s: %s", action,
                             info.present ? $sformatf("%h or a later insert", info.action) : "a miss", text));
      if (match >= entry.applied) begin
        commit(entry, match);
        entry.loc = loc;
      end
    endfunction

    // RECORDS
    // A record names one version of a flow, once. An older version may show
    // up after a newer insert, because the flow can leave and come back
    // while its record waits in the queue.
    function void record_delivered(record_t record);
      key_state entry;
      int       match;
      int       lost_index;
      string    text;
      records++;
      text = $sformatf("record key %h action %h reason %0d", record.key, record.action, record.reason);
      if (record.reason < 1 || record.reason > 3)
        bench_fail($sformatf("bad reason: %s", text));
      if (!keys.exists(record.key))
        bench_fail($sformatf("record of a flow never inserted: %s", text));
      entry = keys[record.key];
      apply_due(entry);
      text = {text, " ", describe(entry)};
      match = -1;
      foreach (entry.history[i])
        if (entry.history[i] == record.action)
          match = i;
      if (match < 0)
        bench_fail($sformatf("record with an action never inserted for its key: %s", text));
      if (entry.history_recorded[match])
        bench_fail($sformatf("second record of one flow: %s", text));
      if (entry.history_flushed[match] && !entry.history_grace[match])
        bench_fail($sformatf("record names a flushed flow: %s", text));
      if (match >= entry.applied)
        commit(entry, match);
      lost_index = -1;
      foreach (entry.lost_low[i])
        if (lost_index < 0 && entry.lost_low[i] <= match && match <= entry.lost_high[i])
          lost_index = i;

      if (match == entry.applied - 1) begin
        if (entry.present) begin
          check_reason(entry, record, text);
          entry.present = 0;
        end else if (lost_index < 0 && !entry.history_flushed[match]) begin
          bench_fail($sformatf("record of a flow not in the cache: %s", text));
        end
        entry.loc = LOC_UNKNOWN;
      end
      if (lost_index >= 0) begin
        entry.lost_low.delete(lost_index);
        entry.lost_high.delete(lost_index);
      end
      entry.history_recorded[match] = 1;
      entry.last_record = cycle;
    endfunction

    function void check_reason(key_state entry, record_t record, string text);
      bit cause;
      if (record.reason == 1 && entry.loc == LOC_STASH)
        bench_fail($sformatf("cold-victim record for a stash flow: %s", text));
      if (record.reason != 1 && entry.loc == LOC_WAY)
        bench_fail($sformatf("stash record for a flow in a way: %s", text));
      cause = 0;
      foreach (unresolved[i]) begin
        if (unresolved[i].key == entry.key)
          continue;
        if (record.reason == 1 && unresolved[i].bucket == entry.bucket)
          cause = 1;
        if (record.reason == 2)
          cause = 1;
        if (record.reason == 3 && unresolved[i].sig == entry.sig)
          cause = 1;
      end
      if (!cause)
        bench_fail($sformatf("no insert in flight explains %s", text));
    endfunction

    // SEED CHANGE
    function void seed_begin(bit [31:0] value);
      old_seed = seed;
      seed = value;
      seed_window = 1;
    endfunction

    // The flush has happened: flows placed before it are gone. A record may
    // still come for one that an insert before the flush could evict.
    function void seed_end();
      foreach (keys[k]) begin
        key_state entry;
        bit       grace;
        entry = keys[k];
        grace = evictable(entry) || entry.lost_low.size() > 0;
        for (int i = 0; i < entry.history.size(); i++) begin
          if (!entry.history_maybe[i]) begin
            entry.history_flushed[i] = 1;
            entry.history_grace[i] = grace;
            if (i >= entry.applied)
              entry.applied = i + 1;
          end
        end
        entry.present = 0;
        entry.loc = LOC_UNKNOWN;
      end
      seed_window = 0;
      old_seed = seed;
    endfunction

    // QUIET STATE
    // Every insert is done and every record delivered: the state is exact.
    function void settle();
      unresolved.delete();
      foreach (keys[k]) begin
        key_state entry;
        entry = keys[k];
        for (int i = entry.history.size() - 1; i >= entry.applied; i--) begin
          if (!entry.history_maybe[i]) begin
            commit(entry, i);
            break;
          end
        end
      end
    endfunction

    // Flows seen gone whose record never came.
    function int lost_flows(output string example);
      int count;
      count = 0;
      foreach (keys[k]) begin
        if (keys[k].lost_low.size() > 0) begin
          count += keys[k].lost_low.size();
          example = $sformatf("%h %s", k, describe(keys[k]));
        end
      end
      return count;
    endfunction

    function void present_keys(ref key_t list [$]);
      list.delete();
      foreach (keys[k])
        if (keys[k].present || keys[k].applied < keys[k].history.size())
          list.push_back(k);
    endfunction
  endclass

endpackage
