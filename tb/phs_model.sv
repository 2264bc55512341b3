// Reference model of baltoro_phs at its ports
`timescale 1ns/1ps

package phs_model_pkg;

  localparam int COUNTERS = 11;
  localparam int DESC_IN = 0;
  localparam int DISPATCH = 1;
  localparam int HELD = 2;
  localparam int REPLAY = 3;
  localparam int DROP_FULL = 4;
  localparam int DROP_MISS = 5;
  localparam int DROP_LATE = 6;
  localparam int EVENTS = 7;
  localparam int EVENT_DROP = 8;
  localparam int PROTO_ERR = 9;
  localparam int LOAD_ERR = 10;

  localparam int KIND_HEADER = 0;
  localparam int KIND_PAYLOAD = 1;
  localparam int KIND_COMPLETION = 2;

  localparam int EVENT_HEADER_DONE = 0;
  localparam int EVENT_HANDLER_DONE = 1;
  localparam int EVENT_CORE_FREE = 2;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Events that were accepted this many cycles before a descriptor have entered the pipeline
  // ahead of it. Completion events win the arbiter, so only a skid register or two stands
  // between their acceptance and their entry.
  localparam longint SETTLED_CYCLES = 8;

  // A THRESH.spill write: the old value holds before start, the new one after finish, and a
  // pick in between may follow either
  typedef struct {
    longint start;
    longint finish;
    int old_value;
    int new_value;
  } spill_change_t;

  function automatic string counter_name(int index);
    case (index)
      DESC_IN: return "DESC_IN";
      DISPATCH: return "DISPATCH";
      HELD: return "HELD";
      REPLAY: return "REPLAY";
      DROP_FULL: return "DROP_FULL";
      DROP_MISS: return "DROP_MISS";
      DROP_LATE: return "DROP_LATE";
      EVENTS: return "EVENTS";
      EVENT_DROP: return "EVENT_DROP";
      PROTO_ERR: return "PROTO_ERR";
      default: return "LOAD_ERR";
    endcase
  endfunction

  function automatic bit [6:0] hash_set(bit [23:0] id, bit [16:0] seed);
    bit [16:0] t;
    t = id[23:7] ^ seed;
    return id[6:0] ^ t[6:0] ^ t[13:7] ^ {4'b0, t[16:14]};
  endfunction

  function automatic bit [23:0] id_for_set(bit [16:0] tag, bit [6:0] set, bit [16:0] seed);
    bit [16:0] t;
    t = tag ^ seed;
    return {tag, set ^ t[6:0] ^ t[13:7] ^ {4'b0, t[16:14]}};
  endfunction

  function automatic bit [127:0] as_dispatched(bit [127:0] desc);
    if (desc[25:24] == 2'd0) begin
      return desc;
    end
    return {48'b0, desc[79:0]};
  endfunction

  class phs_message;
    bit [23:0] id;
    bit [6:0] set;
    int way;
    bit [5:0] handler_index;
    longint accepted;
    int serial;

    // descriptors still to dispatch, in arrival order
    bit [127:0] pending[$];
    longint pending_accepted[$];

    bit header_dispatched;
    int header_core;
    bit header_done;
    longint header_done_at;
    int preferred_cluster;

    int payloads;
    int payloads_dispatched;
    int payloads_ended;
    longint payload_accepted[$];
    longint payload_valid[$];
    longint last_payload_end;

    bit completion;
    longint completion_accepted;
    bit completion_dispatched;

    bit freed;
    longint freed_at;

    function new(bit [23:0] id_value, bit [6:0] set_value, bit [5:0] index, longint cycle, int number);
      id = id_value;
      set = set_value;
      way = -1;
      handler_index = index;
      accepted = cycle;
      serial = number;
      header_dispatched = 0;
      header_core = -1;
      header_done = 0;
      header_done_at = NEVER;
      preferred_cluster = -1;
      payloads = 0;
      payloads_dispatched = 0;
      payloads_ended = 0;
      last_payload_end = -1;
      completion = 0;
      completion_accepted = NEVER;
      completion_dispatched = 0;
      freed = 0;
      freed_at = NEVER;
    endfunction

    function bit [8:0] handle();
      return {way[1:0], set};
    endfunction
  endclass

  class phs_model;
    int num_cores;
    int cores_per_cluster;

    // registers as the clk domain holds them
    bit enable;
    bit enable_changing;
    int spill;
    spill_change_t spill_changes[$];
    int age;
    bit [16:0] seed;

    // handler table: the last write of each entry and the entry before it
    bit [255:0] table_new[64];
    bit [255:0] table_old[64];
    bit table_known[64];
    bit table_old_known[64];
    longint table_write_start[64];
    longint table_write_end[64];
    bit table_either[64];
    bit [255:0] table_pending[64];
    bit table_pending_valid[64];

    phs_message messages[$];
    phs_message by_id[bit [23:0]][$];
    int message_serial;

    int dispatched[64];
    longint frees[64][$];

    longint counts[COUNTERS];

    int errors;
    string first_error;
    bit quiet_errors;

    // per-dispatch figures for the bench
    longint last_dispatch_cycle;
    int exact_picks;
    int bounded_picks;
    int window_picks;

    // The core count is not known until the bench has read the ID register
    function new();
      num_cores = 0;
      cores_per_cluster = 0;
      errors = 0;
      first_error = "";
      quiet_errors = 0;
      for (int entry = 0; entry < 64; entry++) begin
        table_new[entry] = '0;
        table_old[entry] = '0;
        table_known[entry] = 0;
        table_old_known[entry] = 0;
        table_write_start[entry] = 0;
        table_write_end[entry] = 0;
        table_either[entry] = 0;
        table_pending[entry] = '0;
        table_pending_valid[entry] = 0;
      end
      clk_reset();
    endfunction

    function void set_cores(int cores);
      num_cores = cores;
      cores_per_cluster = cores / 8;
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) begin
        first_error = text;
      end
      if (!quiet_errors) begin
        $display("MODEL MISMATCH %s", text);
      end
    endfunction

    // rst_n: everything but the handler table returns to its default
    function void clk_reset();
      enable = 0;
      enable_changing = 0;
      spill = 8;
      spill_changes.delete();
      age = 16;
      seed = '0;
      messages.delete();
      by_id.delete();
      message_serial = 0;
      for (int core = 0; core < 64; core++) begin
        dispatched[core] = 0;
        frees[core].delete();
      end
      for (int index = 0; index < COUNTERS; index++) begin
        counts[index] = 0;
      end
      last_dispatch_cycle = -1;
      exact_picks = 0;
      bounded_picks = 0;
      window_picks = 0;
    endfunction

    // A descriptor can wait behind completion events until it has aged, and one more
    // descriptor can wait ahead of it in the skid register.
    function longint late_window();
      return 2 * age + SETTLED_CYCLES;
    endfunction

    function int cluster_of(int core);
      return core / cores_per_cluster;
    endfunction

    // Registers

    function void set_enable(bit value);
      enable = value;
      enable_changing = 0;
    endfunction

    // A THRESH write is applied in the clk domain partway through its access, so a pick
    // between the start of the access and apb_pready may follow either value
    function void spill_write_begin(int value, longint cycle);
      spill_change_t change;
      change.start = cycle;
      change.finish = NEVER;
      change.old_value = spill;
      change.new_value = value;
      spill_changes.push_back(change);
    endfunction

    function void spill_write_end(int value, longint cycle);
      spill_change_t change;
      if (spill_changes.size() > 0 && spill_changes[$].finish == NEVER) begin
        spill_changes[$].finish = cycle;
        spill_changes[$].new_value = value;
      end else begin
        change.start = cycle;
        change.finish = cycle;
        change.old_value = spill;
        change.new_value = value;
        spill_changes.push_back(change);
      end
      spill = value;
    endfunction

    function void spill_write_refused();
      if (spill_changes.size() > 0 && spill_changes[$].finish == NEVER) begin
        void'(spill_changes.pop_back());
      end
    endfunction

    // Values of THRESH.spill that a pick made between low and high may follow
    function void spill_values(longint low, longint high, ref int values[$]);
      int current;
      values.delete();
      current = spill;
      if (spill_changes.size() > 0) current = spill_changes[0].old_value;
      foreach (spill_changes[index]) begin
        if (spill_changes[index].finish < low) begin
          current = spill_changes[index].new_value;
        end else if (spill_changes[index].start <= high) begin
          add_value(values, spill_changes[index].old_value);
          add_value(values, spill_changes[index].new_value);
        end
      end
      add_value(values, current);
    endfunction

    function void add_value(ref int values[$], input int value);
      foreach (values[index]) begin
        if (values[index] == value) return;
      end
      values.push_back(value);
    endfunction

    // While a write is in flight a dispatch may get the entry before or after it
    function void table_write_begin(int entry, bit [255:0] value, longint cycle);
      table_write_start[entry] = cycle;
      table_pending[entry] = value;
      table_pending_valid[entry] = 1;
    endfunction

    // A write that the block refused
    function void table_write_refused(int entry);
      table_pending_valid[entry] = 0;
    endfunction

    function void table_write(int entry, bit [255:0] value, longint cycle);
      table_old[entry] = table_new[entry];
      table_old_known[entry] = table_known[entry];
      table_new[entry] = value;
      table_known[entry] = 1;
      table_write_end[entry] = cycle;
      table_either[entry] = 0;
      table_pending_valid[entry] = 0;
    endfunction

    // An APB reset cut the write off: the entry is either value, chosen by the first dispatch
    function void table_write_unknown(int entry, bit [255:0] value, longint cycle);
      table_write(entry, value, cycle);
      table_either[entry] = 1;
    endfunction

    // Lookup

    function phs_message latest(bit [23:0] id);
      if (!by_id.exists(id)) begin
        return null;
      end
      if (by_id[id].size() == 0) begin
        return null;
      end
      return by_id[id][$];
    endfunction

    // 0 freed, 1 live, 2 cannot be told from the ports. A descriptor never enters the
    // pipeline ahead of an event accepted at the same edge or earlier, at any THRESH.age.
    function int context_state(phs_message m, longint cycle);
      if (m == null) begin
        return 0;
      end
      if (!m.freed || m.freed_at > cycle + late_window()) begin
        return 1;
      end
      if (m.freed_at <= cycle) begin
        return 0;
      end
      return 2;
    endfunction

    // used by the stimulus to keep clear of outcomes that timing decides
    function int live_in_set(bit [6:0] set, longint cycle, bit count_unsure);
      int count;
      int state;
      count = 0;
      foreach (messages[index]) begin
        if (messages[index].set == set) begin
          state = context_state(messages[index], cycle);
          if (state == 1 || (count_unsure && state == 2)) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function bit id_in_use(bit [23:0] id, longint cycle);
      return context_state(latest(id), cycle) != 0;
    endfunction

    // Descriptor accepted at the input
    function void descriptor_in(bit [127:0] desc, longint cycle);
      bit [23:0] id;
      int kind;
      phs_message m;
      int state;
      int live;
      int unsure;
      bit [6:0] set;

      counts[DESC_IN]++;
      id = desc[23:0];
      kind = desc[25:24];
      if (!enable && !enable_changing) begin
        fail($sformatf("cycle %0d: descriptor %h accepted while CTRL.enable is 0", cycle, desc));
      end

      if (kind == 3) begin
        counts[PROTO_ERR]++;
        return;
      end

      m = latest(id);
      state = context_state(m, cycle);
      if (state == 2) begin
        fail($sformatf("cycle %0d: bench error, descriptor of message %h sent while its context is being freed", cycle, id));
        return;
      end

      if (kind == KIND_HEADER) begin
        if (state == 1) begin
          counts[PROTO_ERR]++;
          return;
        end
        set = hash_set(id, seed);
        live = live_in_set(set, cycle, 0);
        unsure = live_in_set(set, cycle, 1);
        if (live >= 4) begin
          counts[DROP_FULL]++;
          return;
        end
        if (unsure >= 4) begin
          fail($sformatf("cycle %0d: bench error, header %h sent while its set may be full", cycle, id));
          return;
        end
        m = new(id, set, desc[85:80], cycle, message_serial);
        message_serial++;
        m.pending.push_back(desc);
        m.pending_accepted.push_back(cycle);
        messages.push_back(m);
        by_id[id].push_back(m);
        return;
      end

      if (state == 0) begin
        counts[DROP_MISS]++;
        return;
      end

      if (kind == KIND_PAYLOAD) begin
        if (m.completion) begin
          counts[DROP_LATE]++;
          return;
        end
        m.payloads++;
        m.payload_accepted.push_back(cycle);
        m.pending.push_back(as_dispatched(desc));
        m.pending_accepted.push_back(cycle);
        return;
      end

      if (m.completion) begin
        counts[PROTO_ERR]++;
        return;
      end
      m.completion = 1;
      m.completion_accepted = cycle;
      m.pending.push_back(as_dispatched(desc));
      m.pending_accepted.push_back(cycle);
    endfunction

    // Completion event accepted at the input
    function void event_in(bit [47:0] event_word, longint cycle);
      int kind;
      int core;
      bit [8:0] handle;
      bit [23:0] id;
      bit keep;
      phs_message m;

      counts[EVENTS]++;
      kind = event_word[1:0];
      core = event_word[7:2];
      handle = event_word[16:8];
      id = event_word[40:17];
      keep = event_word[41];

      if (enable_changing) begin
        fail($sformatf("cycle %0d: bench error, event sent while CTRL.enable is changing", cycle));
        return;
      end
      if (!enable || kind == 3 || core >= num_cores) begin
        counts[EVENT_DROP]++;
        return;
      end

      if (kind == EVENT_CORE_FREE || !keep) begin
        free_load(core, cycle);
      end
      if (kind == EVENT_CORE_FREE) begin
        return;
      end

      m = latest(id);
      if (m == null || m.freed || !m.header_dispatched || m.handle() != handle) begin
        counts[EVENT_DROP]++;
        return;
      end

      if (kind == EVENT_HEADER_DONE) begin
        if (m.header_done) begin
          counts[PROTO_ERR]++;
          return;
        end
        m.header_done = 1;
        m.header_done_at = cycle;
        m.preferred_cluster = cluster_of(core);
        return;
      end

      if (m.completion_dispatched) begin
        m.freed = 1;
        m.freed_at = cycle;
        return;
      end
      if (m.payloads - m.payloads_ended > 0) begin
        m.payloads_ended++;
        m.last_payload_end = cycle;
        return;
      end
      counts[PROTO_ERR]++;
    endfunction

    // A load unit freed by an event; a load of 0 saturates and counts LOAD_ERR. The bench only
    // frees units that it was given, so a zero here is exact.
    function void free_load(int core, longint cycle);
      if (dispatched[core] - frees[core].size() <= 0) begin
        counts[LOAD_ERR]++;
        return;
      end
      frees[core].push_back(cycle);
    endfunction

    function int frees_before(int core, longint cycle);
      int low;
      int high;
      int middle;
      low = 0;
      high = frees[core].size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (frees[core][middle] < cycle) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction

    function int load_now(int core);
      return dispatched[core] - frees[core].size();
    endfunction

    // Dispatch transfer. first_valid is the first edge at which this dispatch was offered.
    function void dispatch_out(bit [127:0] desc, int core, bit [8:0] ctx, bit [63:0] handler,
                               bit [63:0] window, longint first_valid, longint cycle);
      bit [23:0] id;
      int kind;
      phs_message m;
      longint accepted;
      longint applied;
      bit held_for_sure;
      int way;
      string where;

      counts[DISPATCH]++;
      last_dispatch_cycle = cycle;
      id = desc[23:0];
      kind = desc[25:24];
      where = $sformatf("cycle %0d: dispatch %h core %0d ctx %h", cycle, desc, core, ctx);

      if (core >= num_cores) begin
        fail({where, ": core out of range"});
        return;
      end

      m = null;
      if (by_id.exists(id)) begin
        foreach (by_id[id][index]) begin
          if (m == null && by_id[id][index].pending.size() > 0) begin
            m = by_id[id][index];
          end
        end
      end
      if (m == null) begin
        fail({where, ": nothing of this message is waiting for dispatch (duplicate, discarded or invented)"});
        dispatched[core]++;
        return;
      end
      if (m.pending[0] !== desc) begin
        string text;
        text = $sformatf("%s: expected %h next for message %h", where, m.pending[0], id);
        foreach (m.pending[index]) begin
          if (index > 0 && m.pending[index] === desc) begin
            text = {text, $sformatf(" (dispatch is entry %0d of the message's queue: out of order)", index)};
          end
        end
        fail(text);
        dispatched[core]++;
        return;
      end
      accepted = m.pending_accepted[0];
      void'(m.pending.pop_front());
      void'(m.pending_accepted.pop_front());

      // frees accepted before this cycle have reached the loads when the pick is made
      applied = accepted - SETTLED_CYCLES;
      held_for_sure = 0;

      if (kind == KIND_HEADER) begin
        if (ctx[6:0] !== m.set) begin
          fail($sformatf("%s: set %0d, the hash of the ID gives %0d", where, ctx[6:0], m.set));
        end
        way = ctx[8:7];
        check_way(m, way, where);
        m.way = way;
        m.header_dispatched = 1;
        m.header_core = core;
        check_pick(1, -1, core, accepted, applied, first_valid, where);
        check_handler(m.handler_index, 0, handler, window, accepted, first_valid, where);
      end else begin
        if (ctx !== m.handle()) begin
          fail($sformatf("%s: context handle %h, the header gave %h", where, ctx, m.handle()));
        end
        if (!m.header_done || m.header_done_at >= first_valid) begin
          fail({where, ": dispatched before the header-done of its message"});
        end
        if (kind == KIND_PAYLOAD) begin
          m.payloads_dispatched++;
          m.payload_valid.push_back(first_valid);
          if (m.header_done_at > accepted + late_window()) begin
            held_for_sure = 1;
            applied = m.header_done_at - SETTLED_CYCLES;
          end
          check_handler(m.handler_index, 1, handler, window, accepted, first_valid, where);
        end else begin
          if (m.payloads_ended != m.payloads) begin
            fail($sformatf("%s: completion dispatched with %0d of %0d payload handlers still running",
                           where, m.payloads - m.payloads_ended, m.payloads));
          end
          if (m.last_payload_end >= first_valid) begin
            fail({where, ": completion dispatched before the last handler-done was taken"});
          end
          m.completion_dispatched = 1;
          if (m.header_done_at > accepted + late_window()) begin
            held_for_sure = 1;
            applied = m.header_done_at - SETTLED_CYCLES;
          end
          if (m.last_payload_end > accepted + late_window()) begin
            held_for_sure = 1;
            if (m.last_payload_end - SETTLED_CYCLES > applied) begin
              applied = m.last_payload_end - SETTLED_CYCLES;
            end
          end
          check_handler(m.handler_index, 2, handler, window, accepted, first_valid, where);
        end
        if (held_for_sure && accepted - SETTLED_CYCLES > applied) begin
          applied = accepted - SETTLED_CYCLES;
        end
        check_pick(0, m.preferred_cluster, core, accepted, applied, first_valid, where);
      end
      // a pick onto a core at 63 saturates; frees seen so far only lower the load, so a
      // load of 63 here was there at the pick
      if (load_now(core) >= 63) begin
        counts[LOAD_ERR]++;
      end else begin
        dispatched[core]++;
      end
    endfunction

    // Lowest free way: every lower way was taken and the chosen one was free
    function void check_way(phs_message m, int way, string where);
      int state[4];
      for (int index = 0; index < 4; index++) begin
        state[index] = 0;
      end
      foreach (messages[index]) begin
        phs_message other;
        int live;
        other = messages[index];
        if (other != m && other.set == m.set && other.header_dispatched && other.accepted < m.accepted) begin
          live = context_state(other, m.accepted);
          if (live == 1) begin
            state[other.way] = 1;
          end else if (live == 2 && state[other.way] == 0) begin
            state[other.way] = 2;
          end
        end
      end
      if (state[way] == 1) begin
        fail($sformatf("%s: way %0d of set %0d is held by a live context", where, way, m.set));
      end
      for (int lower = 0; lower < way; lower++) begin
        if (state[lower] == 0) begin
          fail($sformatf("%s: way %0d taken while way %0d of set %0d was free", where, way, lower, m.set));
        end
      end
    endfunction

    function void check_handler(int entry, int kind, bit [63:0] handler, bit [63:0] window,
                                longint accepted, longint first_valid, string where);
      bit [255:0] value;
      bit match_new;
      bit match_old;
      if (!table_known[entry]) begin
        fail($sformatf("%s: bench error, handler entry %0d was never written", where, entry));
        return;
      end
      value = table_new[entry];
      match_new = (handler === value[64 * kind +: 64]) && (window === value[255:192]);
      value = table_old[entry];
      match_old = table_old_known[entry] && (handler === value[64 * kind +: 64]) && (window === value[255:192]);
      if (table_pending_valid[entry]) begin
        value = table_pending[entry];
        if ((handler === value[64 * kind +: 64]) && (window === value[255:192])) return;
        if (match_new || (match_old && first_valid <= table_write_end[entry])) return;
        fail($sformatf("%s: entry %0d is being written and handler %h window %h match neither value", where, entry, handler, window));
        return;
      end
      if (table_either[entry]) begin
        if (match_new) begin
          table_either[entry] = 0;
          return;
        end
        if (match_old) begin
          table_new[entry] = table_old[entry];
          table_either[entry] = 0;
          return;
        end
        fail($sformatf("%s: entry %0d, handler %h window %h match neither value", where, entry, handler, window));
        return;
      end
      if (accepted > table_write_end[entry]) begin
        if (!match_new) begin
          fail($sformatf("%s: entry %0d, handler %h window %h, the entry holds %h", where, entry, handler, window, table_new[entry]));
        end
        return;
      end
      if (first_valid < table_write_start[entry] && table_old_known[entry]) begin
        if (!match_old) begin
          fail($sformatf("%s: entry %0d, handler %h window %h, the entry held %h before its write", where, entry, handler, window, table_old[entry]));
        end
        return;
      end
      if (!match_new && !match_old) begin
        fail($sformatf("%s: entry %0d, handler %h window %h is neither the old nor the new entry (a mixture)", where, entry, handler, window));
      end
    endfunction

    // Core pick. Loads are known as a range: dispatches before this one are exact, frees
    // accepted before 'applied' have reached the loads and those after first_valid have not.
    // A payload or completion follows THRESH.spill as it was at some point between its
    // acceptance and first_valid; a spill of 0 keeps it in the preferred cluster.
    function void check_pick(bit header, int preferred, int core, longint accepted, longint applied,
                             longint first_valid, string where);
      int low[64];
      int high[64];
      int cluster_low[8];
      int cluster_high[8];
      int cluster;
      int values[$];
      int threshold;
      bit exact;
      bit direct_ok;
      bit spill_ok;
      bit least_ok;
      string loads;
      string thresholds;

      exact = 1;
      for (int index = 0; index < 8; index++) begin
        cluster_low[index] = 0;
        cluster_high[index] = 0;
      end
      for (int index = 0; index < num_cores; index++) begin
        low[index] = dispatched[index] - frees_before(index, first_valid);
        high[index] = dispatched[index] - frees_before(index, applied);
        if (low[index] < 0) low[index] = 0;
        if (high[index] < 0) high[index] = 0;
        if (low[index] != high[index]) exact = 0;
        cluster = index / cores_per_cluster;
        cluster_low[cluster] += low[index];
        cluster_high[cluster] += high[index];
      end
      cluster = cluster_of(core);

      least_ok = least_in_cluster(core, low, high) && least_cluster(cluster, cluster_low, cluster_high);
      direct_ok = 0;
      spill_ok = 0;
      thresholds = "";
      if (header) begin
        spill_ok = least_ok;
      end else begin
        if (preferred < 0) begin
          fail({where, ": no preferred cluster, header-done missing"});
          return;
        end
        spill_values(accepted, first_valid, values);
        if (values.size() > 1) window_picks++;
        foreach (values[index]) begin
          threshold = values[index];
          thresholds = {thresholds, index > 0 ? " or " : "", $sformatf("%0d", threshold)};
          if (cluster == preferred && least_in_cluster(core, low, high) && (threshold == 0 || low[core] < threshold)) begin
            direct_ok = 1;
          end
          if (threshold > 0 && least_ok && cluster_at_threshold(preferred, high, threshold)) begin
            spill_ok = 1;
          end
        end
      end
      if (exact) exact_picks++;
      else bounded_picks++;
      if (!direct_ok && !spill_ok) begin
        loads = "";
        for (int index = 0; index < num_cores; index++) begin
          if (low[index] == high[index]) loads = {loads, $sformatf(" %0d", low[index])};
          else loads = {loads, $sformatf(" %0d..%0d", low[index], high[index])};
        end
        if (header) begin
          fail($sformatf("%s: header on core %0d breaks the pick rule; loads before the pick:%s",
                         where, core, loads));
        end else begin
          fail($sformatf("%s: core %0d breaks the pick rule (preferred cluster %0d, THRESH.spill %s); loads before the pick:%s",
                         where, core, preferred, thresholds, loads));
        end
      end
    endfunction

    // Every core of the cluster may be at or above the threshold
    function bit cluster_at_threshold(int cluster, int high[64], int threshold);
      for (int index = cluster * cores_per_cluster; index < (cluster + 1) * cores_per_cluster; index++) begin
        if (high[index] < threshold) return 0;
      end
      return 1;
    endfunction

    function bit least_in_cluster(int core, int low[64], int high[64]);
      int first;
      first = cluster_of(core) * cores_per_cluster;
      for (int index = first; index < first + cores_per_cluster; index++) begin
        if (index < core && !(low[core] < high[index])) return 0;
        if (index > core && !(low[core] <= high[index])) return 0;
      end
      return 1;
    endfunction

    function bit least_cluster(int cluster, int low[8], int high[8]);
      for (int index = 0; index < 8; index++) begin
        if (index < cluster && !(low[cluster] < high[index])) return 0;
        if (index > cluster && !(low[cluster] <= high[index])) return 0;
      end
      return 1;
    endfunction

    // Exact pick for directed cases with settled loads; -1 when loads are not settled
    function int predict_pick(bit header, int preferred);
      int best;
      int best_cluster;
      int cluster_load[8];
      for (int index = 0; index < 8; index++) cluster_load[index] = 0;
      for (int index = 0; index < num_cores; index++) begin
        best = index / cores_per_cluster;
        cluster_load[best] += load_now(index);
      end
      if (!header) begin
        best = preferred * cores_per_cluster;
        for (int index = best; index < (preferred + 1) * cores_per_cluster; index++) begin
          if (load_now(index) < load_now(best)) best = index;
        end
        if (spill == 0 || load_now(best) < spill) return best;
      end
      best_cluster = 0;
      for (int index = 1; index < 8; index++) begin
        if (cluster_load[index] < cluster_load[best_cluster]) best_cluster = index;
      end
      best = best_cluster * cores_per_cluster;
      for (int index = best; index < (best_cluster + 1) * cores_per_cluster; index++) begin
        if (load_now(index) < load_now(best)) best = index;
      end
      return best;
    endfunction

    // Drained state

    function int waiting_dispatches();
      int count;
      count = 0;
      foreach (messages[index]) begin
        count += messages[index].pending.size();
      end
      return count;
    endfunction

    function int valid_contexts(longint cycle);
      int count;
      count = 0;
      foreach (messages[index]) begin
        if (context_state(messages[index], cycle) != 0) count++;
      end
      return count;
    endfunction

    // Bounds of HELD at the end of a run, from acceptance and dispatch times. A payload
    // that entered before its header-done was held for sure; one accepted long after the
    // header-done, behind nothing held, was not.
    function void held_bounds(output longint low, output longint high);
      longint window;
      window = late_window();
      low = 0;
      high = 0;
      foreach (messages[index]) begin
        phs_message m;
        bit previous_sure;
        bit previous_maybe;
        m = messages[index];
        previous_sure = 0;
        previous_maybe = 0;
        for (int payload = 0; payload < m.payload_accepted.size(); payload++) begin
          longint accepted;
          bit sure;
          bit maybe;
          accepted = m.payload_accepted[payload];
          sure = m.header_done_at > accepted + window;
          maybe = m.header_done_at >= accepted - SETTLED_CYCLES;
          if (payload > 0 && payload - 1 < m.payload_valid.size()) begin
            if (previous_sure && m.payload_valid[payload - 1] > accepted + window + SETTLED_CYCLES) sure = 1;
            if (previous_maybe && m.payload_valid[payload - 1] >= accepted - 4 * SETTLED_CYCLES) maybe = 1;
          end
          if (sure) low++;
          if (maybe || sure) high++;
          previous_sure = sure;
          previous_maybe = maybe || sure;
        end
        if (m.completion) begin
          longint accepted;
          accepted = m.completion_accepted;
          if (m.header_done_at > accepted + window || m.last_payload_end > accepted + window) begin
            low++;
            high++;
          end else if (m.header_done_at >= accepted - SETTLED_CYCLES || m.last_payload_end >= accepted - SETTLED_CYCLES) begin
            high++;
          end
        end
      end
    endfunction
  endclass

endpackage
