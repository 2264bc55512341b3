// Context update: one event a cycle applied to its message context in a single cycle.
// The context comes from the compare stage or, when the event just ahead updated the same
// way, from our own output register, so back-to-back events of one message chain through
// this stage. The action (allocate, dispatch, hold, release, free, discard) is decided here,
// and a replay of a held descriptor takes the slot when the event itself does not dispatch.
module phs_ctx_update
  import phs_pkg::*;
#(
  parameter int NUM_CORES = 64
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [16:0]   seed,

  input  lookup_t       lookup,
  input  logic          upcoming_descriptor,
  input  logic [3:0]    upcoming_way,
  input  logic          upcoming_same_set,
  input  logic          upcoming_same_tag,
  output update_t       writeback,

  input  logic [9:0]    pool_first,
  input  logic [9:0]    pool_second,
  output logic [1:0]    pool_take,
  output logic          unreserve,
  output logic          pending_write,
  output logic [9:0]    pending_entry,
  output pending_t      pending_word,
  output logic          sentinel_free,
  output logic [9:0]    sentinel_entry,

  input  logic          replay_valid,
  input  replay_t       replay,
  output logic          replay_take,
  output request_t      request,
  output logic          append_valid,
  output logic [8:0]    append_handle,
  output logic [9:0]    append_tail,
  input  logic          ending_valid,
  input  logic [8:0]    ending_handle,

  output logic          ht_rd_valid,
  output logic [5:0]    ht_rd_index,
  output logic          ent_valid,
  output logic [1:0]    ent_kind,
  output logic [127:0]  ent_desc,
  output logic [8:0]    ent_ctx,
  output logic          credit_return,

  output logic          select_valid,
  output logic          select_header,
  output logic [2:0]    select_cluster,
  output logic          free_valid,
  output logic [5:0]    free_core,

  output logic          count_held,
  output logic          count_replay,
  output logic          count_drop_full,
  output logic          count_drop_miss,
  output logic          count_drop_late,
  output logic          count_event_drop,
  output logic          count_proto_err,
  output logic [9:0]    valid_contexts,
  output logic          held_empty,
  output logic          busy
);

  localparam int PER_CLUSTER = NUM_CORES / 8;

  // Cluster of a core
  function automatic logic [2:0] cluster_of(input logic [5:0] core);
    logic [2:0] cluster;
    cluster = 3'd0;
    for (int step = 1; step < 8; step++) begin
      if (7'(core) >= 7'(step * PER_CLUSTER)) begin
        cluster = 3'(step);
      end
    end
    return cluster;
  endfunction

  // Event fields
  slot_t      slot;
  logic       is_descriptor;
  logic       is_event;
  logic       is_fetch;
  logic [1:0] kind;
  logic [1:0] event_type;
  logic [5:0] event_core;
  logic       event_keep;

  assign slot = lookup.slot;
  assign is_descriptor = slot.valid && slot.source == SOURCE_DESCRIPTOR;
  assign is_event = slot.valid && slot.source == SOURCE_EVENT;
  assign is_fetch = slot.valid && slot.source == SOURCE_FETCH;
  assign kind = slot.data[25:24];
  assign event_type = slot.data[1:0];
  assign event_core = slot.data[7:2];
  assign event_keep = slot.data[41];

  // Forwarding select, registered by the event ahead
  logic forward_previous;
  logic previous_set_written;

  // Flags of both candidate words, taken before the select
  typedef struct packed {
    logic       valid;
    logic       header_done;
    logic       completion_held;
    logic       completion_dispatched;
    logic       releasing;
    logic       count_zero;
    logic       count_one;
    logic       tail_zero;
    logic       list_held;
    logic [12:0] count_plus;
    logic [12:0] count_minus;
  } flags_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic flags_t flags_of(input context_t source);
    flags_t flags;
    flags.valid = source.valid;
    flags.header_done = source.header_done;
    flags.completion_held = source.completion_held;
    flags.completion_dispatched = source.completion_dispatched;
    flags.releasing = source.releasing;
    flags.count_zero = source.count == 13'd0;
    flags.count_one = source.count == 13'd1;
    flags.tail_zero = source.tail == 10'd0;
    flags.list_held = source.head != source.tail;
    flags.count_plus = source.count + 13'd1;
    flags.count_minus = source.count - 13'd1;
    return flags;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic     use_previous;
  flags_t   flags;
  context_t word;
  logic     hit;
  logic [3:0] way;
  logic [3:0] ways_valid;

  assign use_previous = forward_previous;
  assign flags = use_previous ? flags_of(writeback.word) : flags_of(lookup.word);
  assign word = use_previous ? writeback.word : lookup.word;

  always_comb begin
    if (is_fetch) begin
      hit = flags.valid;
    end else if (is_descriptor) begin
      hit = use_previous ? writeback.word.valid : lookup.hit;
    end else begin
      hit = use_previous ? writeback.word.valid && lookup.previous_same_tag && lookup.set_ok : lookup.hit;
    end
  end

  assign way = !is_descriptor ? slot.way : (use_previous ? writeback.way : lookup.way);

  assign ways_valid = previous_set_written
    ? (lookup.ways_valid & ~writeback.way) | (writeback.way & {4{writeback.word.valid}})
    : lookup.ways_valid;

  // Free way, lowest first
  logic [3:0] free_way;
  logic       set_full;

  always_comb begin
    free_way = 4'b0;
    for (int index = 3; index >= 0; index--) begin
      if (!ways_valid[index]) begin
        free_way = 4'b0001 << index;
      end
    end
  end

  assign set_full = ways_valid == 4'b1111;

  // Handle of the event
  logic [3:0] handle_way;
  logic [8:0] handle;

  assign handle_way = (is_descriptor && !hit) ? free_way : way;
  assign handle = {handle_way[3] || handle_way[2], handle_way[3] || handle_way[1], slot.set};

  // Release progress of this message
  logic [3:0] ending_way;
  logic       release_listed;
  logic       release_ending;
  logic       in_progress;
  logic       list_ended;

  assign ending_way = 4'b0001 << ending_handle[8:7];
  assign release_listed = use_previous || (lookup.ways_releasing & way) != 4'b0;
  assign release_ending = ending_valid && ending_handle[6:0] == slot.set && (ending_way & way) != 4'b0;
  assign in_progress = flags.releasing && release_listed && !release_ending;
  assign list_ended = flags.releasing && !in_progress;

  // State flags
  logic count_zero;
  logic count_one;
  logic tail_zero;
  logic list_held;
  logic completion_seen;

  assign count_zero = flags.count_zero;
  assign count_one = flags.count_one;
  assign tail_zero = flags.tail_zero;
  assign list_held = flags.list_held;
  assign completion_seen = flags.completion_held || flags.completion_dispatched;

  // Descriptor decisions
  logic header_allocate;
  logic header_full;
  logic header_twice;
  logic payload_miss;
  logic payload_late;
  logic payload_hold;
  logic payload_dispatch;
  logic completion_miss;
  logic completion_twice;
  logic completion_hold;
  logic completion_dispatch;
  logic kind_reserved;

  always_comb begin
    header_allocate = is_descriptor && kind == KIND_HEADER && !hit && !set_full;
    header_full = is_descriptor && kind == KIND_HEADER && !hit && set_full;
    header_twice = is_descriptor && kind == KIND_HEADER && hit;
    payload_miss = is_descriptor && kind == KIND_PAYLOAD && !hit;
    payload_late = is_descriptor && kind == KIND_PAYLOAD && hit && completion_seen;
    payload_hold = is_descriptor && kind == KIND_PAYLOAD && hit && !completion_seen
      && (!flags.header_done || in_progress);
    payload_dispatch = is_descriptor && kind == KIND_PAYLOAD && hit && !completion_seen
      && flags.header_done && !in_progress;
    completion_miss = is_descriptor && kind == KIND_COMPLETION && !hit;
    completion_twice = is_descriptor && kind == KIND_COMPLETION && hit && completion_seen;
    completion_hold = is_descriptor && kind == KIND_COMPLETION && hit && !completion_seen
      && (!flags.header_done || !count_zero);
    completion_dispatch = is_descriptor && kind == KIND_COMPLETION && hit && !completion_seen
      && flags.header_done && count_zero;
    kind_reserved = is_descriptor && kind == 2'd3;
  end

  // Completion event decisions
  logic done_event;
  logic done_drop;
  logic header_done_first;
  logic header_done_twice;
  logic handler_free;
  logic handler_count;
  logic handler_unexpected;
  logic releases_payloads;
  logic releases_completion;
  logic load_free;

  always_comb begin
    done_event = is_event && !slot.discard && (event_type == EVENT_HEADER_DONE || event_type == EVENT_HANDLER_DONE);
    done_drop = done_event && !hit;
    header_done_first = done_event && hit && event_type == EVENT_HEADER_DONE && !flags.header_done;
    header_done_twice = done_event && hit && event_type == EVENT_HEADER_DONE && flags.header_done;
    handler_free = done_event && hit && event_type == EVENT_HANDLER_DONE && flags.completion_dispatched;
    handler_count = done_event && hit && event_type == EVENT_HANDLER_DONE && !flags.completion_dispatched && !count_zero;
    handler_unexpected = done_event && hit && event_type == EVENT_HANDLER_DONE && !flags.completion_dispatched && count_zero;
    releases_payloads = (header_done_first && list_held) || (is_fetch && hit && in_progress);
    releases_completion = (header_done_first && !list_held && flags.completion_held && count_zero)
      || (handler_count && count_one && flags.completion_held && flags.header_done)
      || (is_fetch && hit && !in_progress);
    load_free = is_event && !slot.discard && (event_type == EVENT_CORE_FREE || !event_keep);
  end

  // Pending entries taken by a hold
  logic [9:0] append_entry;
  logic [9:0] new_tail;

  always_comb begin
    pool_take = 2'd0;
    append_entry = word.tail;
    new_tail = pool_first;
    if (payload_hold) begin
      if (tail_zero) begin
        pool_take = 2'd2;
        append_entry = pool_first;
        new_tail = pool_second;
      end else begin
        pool_take = 2'd1;
      end
    end else if (completion_hold) begin
      if (tail_zero) begin
        pool_take = 2'd1;
        append_entry = pool_first;
      end
      new_tail = tail_zero ? pool_first : word.tail;
    end
  end

  // Next context word
  context_t word_next;
  logic     write_next;

  always_comb begin
    word_next = word;
    if (list_ended) begin
      word_next.releasing = 1'b0;
      word_next.head = word.tail;
    end
    if (header_allocate) begin
      word_next = '0;
      word_next.valid = 1'b1;
      word_next.tag = slot.id[23:7];
      word_next.handler = slot.data[85:80];
    end
    if (payload_hold || payload_dispatch) begin
      word_next.count = flags.count_plus;
    end
    if (payload_hold) begin
      word_next.tail = new_tail;
      if (tail_zero) begin
        word_next.head = pool_first;
      end
    end
    if (completion_hold) begin
      word_next.completion_held = 1'b1;
      word_next.tail = new_tail;
      if (tail_zero) begin
        word_next.head = pool_first;
      end
    end
    if (completion_dispatch) begin
      word_next.completion_dispatched = 1'b1;
      word_next.releasing = 1'b0;
      word_next.head = 10'd0;
      word_next.tail = 10'd0;
    end
    if (header_done_first) begin
      word_next.header_done = 1'b1;
      word_next.cluster = cluster_of(event_core);
      if (list_held) begin
        word_next.releasing = 1'b1;
      end
    end
    if (handler_count) begin
      word_next.count = flags.count_minus;
    end
    if (releases_completion && !is_fetch) begin
      word_next.completion_held = 1'b0;
      word_next.completion_dispatched = 1'b1;
      word_next.releasing = 1'b0;
      word_next.head = word.tail;
    end
    if (handler_free) begin
      word_next = '0;
    end
  end

  assign write_next = header_allocate || (hit && (is_descriptor || done_event || is_fetch)
    && !header_twice && !completion_twice && !payload_late);

  // Forwarding select for the next event, registered with our own result
  logic       next_way_match;

  assign next_way_match = (handle_way & upcoming_way) != 4'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_previous <= 1'b0;
      previous_set_written <= 1'b0;
    end else begin
      forward_previous <= write_next && upcoming_same_set
        && (upcoming_descriptor ? upcoming_same_tag : next_way_match);
      previous_set_written <= write_next && upcoming_same_set;
    end
  end

  // Event dispatch and replay slot
  logic event_dispatch;
  logic take_replay;

  assign event_dispatch = header_allocate || payload_dispatch || completion_dispatch;
  assign take_replay = replay_valid && !event_dispatch;
  assign replay_take = take_replay;

  // Handler-table read
  always_comb begin
    ht_rd_valid = event_dispatch || take_replay;
    if (header_allocate) begin
      ht_rd_index = slot.data[85:80];
    end else if (event_dispatch) begin
      ht_rd_index = word.handler;
    end else begin
      ht_rd_index = replay.handler;
    end
  end

  // Dispatch entry
  logic [127:0] dispatch_desc;
  logic [127:0] replay_desc;

  assign dispatch_desc = header_allocate ? slot.data : {48'b0, slot.data[79:0]};
  assign replay_desc = {48'b0, replay.pointer, replay.length, replay.kind, replay.id};

  // Update register
  logic [10:0] held_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback <= '0;
      ent_valid <= 1'b0;
      select_valid <= 1'b0;
      free_valid <= 1'b0;
      pending_write <= 1'b0;
      sentinel_free <= 1'b0;
      request <= '0;
      append_valid <= 1'b0;
      unreserve <= 1'b0;
      credit_return <= 1'b0;
      count_held <= 1'b0;
      count_replay <= 1'b0;
      count_drop_full <= 1'b0;
      count_drop_miss <= 1'b0;
      count_drop_late <= 1'b0;
      count_event_drop <= 1'b0;
      count_proto_err <= 1'b0;
    end else begin
      writeback.write <= write_next;
      writeback.set <= slot.set;
      writeback.way <= handle_way;
      writeback.word <= word_next;

      ent_valid <= event_dispatch || take_replay;
      select_valid <= event_dispatch || take_replay;
      select_header <= header_allocate;
      select_cluster <= event_dispatch ? word.cluster : replay.cluster;
      ent_kind <= event_dispatch ? kind : replay.kind;
      ent_desc <= event_dispatch ? dispatch_desc : replay_desc;
      ent_ctx <= event_dispatch ? handle : replay.handle;

      free_valid <= load_free;
      free_core <= event_core;

      pending_write <= payload_hold || completion_hold;
      pending_entry <= append_entry;
      pending_word.length <= slot.data[39:26];
      pending_word.pointer <= slot.data[79:40];
      pending_word.next <= completion_hold ? 10'd0 : new_tail;

      sentinel_free <= completion_dispatch && !tail_zero;
      sentinel_entry <= word.tail;

      request.valid <= releases_payloads || releases_completion;
      request.completion <= releases_completion;
      request.fetched <= is_fetch;
      request.handle <= handle;
      request.head <= word.head;
      request.tail <= word.tail;
      request.id <= is_fetch ? id_from_context(slot.set, word.tag, seed) : slot.id;
      request.handler <= word.handler;
      request.cluster <= header_done_first ? cluster_of(event_core) : word.cluster;

      append_valid <= payload_hold && in_progress;
      append_handle <= handle;
      append_tail <= new_tail;

      unreserve <= is_descriptor;
      credit_return <= is_descriptor && !event_dispatch;

      count_held <= payload_hold || completion_hold;
      count_replay <= take_replay;
      count_drop_full <= header_full;
      count_drop_miss <= payload_miss || completion_miss;
      count_drop_late <= payload_late;
      count_event_drop <= (is_event && slot.discard) || done_drop;
      count_proto_err <= header_twice || completion_twice || header_done_twice || handler_unexpected || kind_reserved;
    end
  end

  // Contexts in use and descriptors held, a cycle behind the update
  logic context_allocated;
  logic context_freed;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_allocated <= 1'b0;
      context_freed <= 1'b0;
    end else begin
      context_allocated <= header_allocate;
      context_freed <= handler_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_contexts <= 10'd0;
      held_count <= 11'd0;
    end else begin
      if (context_allocated) begin
        valid_contexts <= valid_contexts + 10'd1;
      end else if (context_freed) begin
        valid_contexts <= valid_contexts - 10'd1;
      end
      if (count_held && !count_replay) begin
        held_count <= held_count + 11'd1;
      end else if (count_replay && !count_held) begin
        held_count <= held_count - 11'd1;
      end
    end
  end

  // The outstanding count never wraps
  always_ff @(posedge clk) begin
    if (!rst && (payload_hold || payload_dispatch)) begin
      assert (flags.count_plus != 13'd0);
    end
  end

  assign held_empty = held_count == 11'd0;
  assign busy = slot.valid || writeback.write || ent_valid || count_held || count_replay || context_allocated || context_freed;

endmodule
