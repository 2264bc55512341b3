// Release engine: replays held descriptors of one message at a time, in list order.
// Requests from the update stage wait in a small FIFO, or in an overflow vector that a
// fetch slot turns back into a request. A payload release walks from head to the tail it
// knows, one pending read a cycle, and the update stage moves that tail with every append.
// A walk that reaches its tail waits in the closing slot until its replays have left, and
// then ends, which the update stage sees in the same cycle through the ending outputs.
module phs_release
  import phs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

  input  request_t     request,
  input  logic         append_valid,
  input  logic [8:0]   append_handle,
  input  logic [9:0]   append_tail,
  input  logic         write_valid,
  input  logic [9:0]   write_entry,

  output logic         fetch_valid,
  output logic [8:0]   fetch_handle,
  input  logic         fetch_ready,

  output logic         read_valid,
  output logic [9:0]   read_entry,
  input  pending_t     read_word,
  output logic         free_valid,
  output logic [9:0]   free_entry,

  output logic         replay_valid,
  output replay_t      replay,
  input  logic         replay_take,
  input  logic [3:0]   credits,
  output logic         replay_credit_take,

  input  logic [6:0]   release_set,
  output logic [3:0]   release_ways,
  output logic         ending_valid,
  output logic [8:0]   ending_handle,
  output logic         idle
);

  localparam int DEPTH = 4;
  localparam int BUFFER = 3;

  // Walk record
  typedef struct packed {
    logic       completion;
    logic [8:0] handle;
    logic [9:0] position;
    logic [9:0] tail;
    logic [23:0] id;
    logic [5:0] handler;
    logic [2:0] cluster;
  } walk_t;

  // Payload releases waiting or active, requests waiting for a fetch
  logic [511:0] active;
  logic [511:0] overflow;

  // Request FIFO
  walk_t      queue [DEPTH];
  logic [8:0] queue_handle [DEPTH];
  logic [2:0] queue_count;
  logic [2:0] fetch_reserved;
  logic       queue_room;
  logic       queue_push;
  logic       queue_pop;
  walk_t      request_walk;

  assign queue_room = 3'(queue_count) + fetch_reserved < 3'(DEPTH);
  assign queue_push = request.valid && (request.fetched || queue_room);

  always_comb begin
    request_walk.completion = request.completion;
    request_walk.handle = request.handle;
    request_walk.position = request.head;
    request_walk.tail = request.tail;
    request_walk.id = request.id;
    request_walk.handler = request.handler;
    request_walk.cluster = request.cluster;
  end

  // Walk and closing slots
  logic  walk_valid;
  walk_t walk;
  logic  closing_valid;
  logic  closing_again;
  walk_t closing;

  // Read in flight
  logic       flight_valid;
  logic [9:0] flight_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  walk_t      flight_walk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       flight_capture;

  assign flight_capture = flight_valid;

  // Replay buffer
  replay_t    buffer [BUFFER];
  logic [8:0] buffer_handle [BUFFER];
  logic [2:0] buffer_count;
  logic       buffer_pop;
  logic       read_room;

  assign buffer_pop = replay_take;
  assign read_room = buffer_count + 3'(flight_valid) < 3'(BUFFER);


  // Closing slot ends once its replays are out and no append moved its tail
  logic closing_outstanding;
  logic closing_append;

  always_comb begin
    closing_outstanding = flight_capture && flight_walk.handle == closing.handle;
    for (int index = 0; index < BUFFER; index++) begin
      if (3'(index) < buffer_count && buffer_handle[index] == closing.handle) begin
        closing_outstanding = 1'b1;
      end
    end
  end

  assign closing_append = append_valid && append_handle == closing.handle;
  assign ending_valid = closing_valid && !closing_again && !closing_outstanding && !closing_append;
  assign ending_handle = closing.handle;

  // Queue head with the append of this cycle
  walk_t queue_head;

  always_comb begin
    queue_head = queue[0];
    if (append_valid && append_handle == queue_handle[0]) begin
      queue_head.tail = append_tail;
    end
  end

  // Walk step
  logic       walk_append;
  logic       chain;
  logic [9:0] chain_entry;
  logic       start_read;
  logic       walk_at_tail;
  logic       walk_done;
  logic       closing_free;
  logic       load_closing;
  logic       load_queue;

  assign walk_append = append_valid && append_handle == walk.handle && !walk.completion;
  // Never read the tail, nor an entry at the edge at which it is written
  assign chain_entry = read_word.next;
  assign chain = walk_valid && !walk.completion && flight_valid && flight_walk.handle == walk.handle && read_room
    && chain_entry != walk.tail && !(write_valid && write_entry == chain_entry);
  assign start_read = walk_valid && !flight_valid && read_room
    && (walk.completion || walk.position != walk.tail)
    && !(write_valid && write_entry == (walk.completion ? walk.tail : walk.position));
  assign walk_at_tail = walk_valid && !walk.completion && !flight_valid && walk.position == walk.tail && !walk_append;
  assign closing_free = !closing_valid || ending_valid;
  assign walk_done = (walk_at_tail && (closing_free || closing_again)) || (start_read && walk.completion);
  assign load_closing = closing_valid && closing_again && (!walk_valid || walk_done);
  assign load_queue = !walk_valid && !(closing_valid && closing_again) && queue_count != 3'd0;
  assign queue_pop = load_queue;

  assign read_valid = chain || start_read;
  assign read_entry = chain ? chain_entry : (walk.completion ? walk.tail : walk.position);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      closing_valid <= 1'b0;
      closing_again <= 1'b0;
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_valid;

      // Position and tail of the walk
      if (walk_valid) begin
        if (flight_valid && flight_walk.handle == walk.handle && !walk.completion) begin
          walk.position <= read_word.next;
        end
        if (walk_append) begin
          walk.tail <= append_tail;
        end
      end

      // Closing slot
      if (closing_valid && closing_append) begin
        closing.tail <= append_tail;
        closing_again <= 1'b1;
      end
      if (ending_valid) begin
        closing_valid <= 1'b0;
      end

      // Finished walk moves to the closing slot
      if (walk_at_tail && (closing_free || closing_again)) begin
        closing_valid <= 1'b1;
        closing_again <= 1'b0;
        closing <= walk;
      end

      // Next walk
      if (load_closing) begin
        walk_valid <= 1'b1;
        walk <= closing;
        walk.tail <= closing_append ? append_tail : closing.tail;
        if (!(walk_at_tail && closing_again)) begin
          closing_valid <= 1'b0;
          closing_again <= 1'b0;
        end
      end else if (load_queue) begin
        walk_valid <= 1'b1;
        walk <= queue_head;
      end else if (walk_done) begin
        walk_valid <= 1'b0;
      end
    end
  end

  // A chained read belongs to the walk already in flight, so only a started read loads it
  always_ff @(posedge clk) begin
    flight_entry <= read_entry;
    if (start_read) begin
      flight_walk <= walk;
    end
  end

  // Request FIFO, with appends moving the tails of waiting requests
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      fetch_reserved <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      fetch_reserved <= fetch_reserved + 3'(fetch_valid && fetch_ready) - 3'(request.fetched);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_queue
    logic [2:0] slot_after_pop;
    walk_t      entry;
    walk_t      behind;
    walk_t      shifted;
    walk_t      kept;

    assign slot_after_pop = queue_count - 3'(queue_pop);
    assign behind = queue[(index + 1) % DEPTH];

    always_comb begin
      shifted = behind;
      if (append_valid && append_handle == behind.handle) begin
        shifted.tail = append_tail;
      end
      kept = entry;
      if (append_valid && append_handle == entry.handle) begin
        kept.tail = append_tail;
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push && slot_after_pop == 3'(index)) begin
        entry <= request_walk;
      end else if (queue_pop && index + 1 < DEPTH) begin
        entry <= shifted;
      end else begin
        entry <= kept;
      end
    end

    assign queue[index] = entry;
    assign queue_handle[index] = entry.handle;
  end

  // Replay buffer
  replay_t captured;

  always_comb begin
    captured.handle = flight_walk.handle;
    captured.id = flight_walk.id;
    captured.kind = flight_walk.completion ? KIND_COMPLETION : KIND_PAYLOAD;
    captured.length = read_word.length;
    captured.pointer = read_word.pointer;
    captured.handler = flight_walk.handler;
    captured.cluster = flight_walk.cluster;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 3'd0;
    end else begin
      buffer_count <= buffer_count + 3'(flight_capture) - 3'(buffer_pop);
    end
  end

  for (genvar index = 0; index < BUFFER; index++) begin : g_buffer
    logic [2:0] slot_after_pop;
    logic       load_here;
    logic       entry_clock;

    assign slot_after_pop = buffer_count - 3'(buffer_pop);
    assign load_here = flight_capture && slot_after_pop == 3'(index);

    phs_clock_gate u_gate (
      .clk(clk),
      .enable(load_here || buffer_pop),
      .test_enable(scan_enable),
      .gclk(entry_clock)
    );

    replay_t entry;

    always_ff @(posedge entry_clock) begin
      if (load_here) begin
        entry <= captured;
      end else if (index + 1 < BUFFER) begin
        entry <= buffer[(index + 1) % BUFFER];
      end
    end

    assign buffer[index] = entry;
    assign buffer_handle[index] = entry.handle;
  end

  assign free_valid = flight_capture;
  assign free_entry = flight_entry;

  // Dispatch credits banked for the replays waiting
  logic [2:0] banked;
  logic [2:0] credit_need;

  assign credit_need = buffer_count + 3'(flight_capture);
  assign replay_credit_take = banked < credit_need && credits != 4'd0;
  assign replay_valid = buffer_count != 3'd0 && banked != 3'd0;
  assign replay = buffer[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      banked <= 3'd0;
    end else begin
      banked <= banked + 3'(replay_credit_take) - 3'(buffer_pop);
    end
  end

  // Message vectors
  phs_bit_map #(
    .GROUPS(16),
    .SETS(1)
  ) u_active (
    .clk(clk),
    .rst(rst),
    .set_valid(request.valid && !request.completion),
    .set_index(request.handle),
    .clear_valid(ending_valid),
    .clear_index(closing.handle),
    .flags(active)
  );

  phs_bit_map #(
    .GROUPS(16),
    .SETS(1)
  ) u_overflow (
    .clk(clk),
    .rst(rst),
    .set_valid(request.valid && !queue_push),
    .set_index(request.handle),
    .clear_valid(fetch_valid && fetch_ready),
    .clear_index(fetch_handle),
    .flags(overflow)
  );

  // Ways of the compare-stage set, as they will stand in the update cycle
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      release_ways[way] = active[{2'(way), release_set}];
      if (request.valid && !request.completion && request.handle == {2'(way), release_set}) begin
        release_ways[way] = 1'b1;
      end
      if (ending_valid && closing.handle == {2'(way), release_set}) begin
        release_ways[way] = 1'b0;
      end
    end
  end

  // Fetch of an overflowed request, chosen a cycle ahead
  logic [15:0] overflow_group;
  logic        candidate_found;
  logic [8:0]  candidate;
  logic        fetch_pending;

  for (genvar group = 0; group < 16; group++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (rst) begin
        overflow_group[group] <= 1'b0;
      end else begin
        overflow_group[group] <= overflow[32 * group +: 32] != 32'b0;
      end
    end
  end

  always_comb begin
    logic [3:0]  group_index;
    logic [31:0] bits;
    group_index = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (overflow_group[group]) begin
        group_index = 4'(group);
      end
    end
    bits = overflow[32 * group_index +: 32];
    candidate_found = 1'b0;
    candidate = 9'd0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        candidate_found = 1'b1;
        candidate = {group_index, 5'(bit_index)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      fetch_handle <= 9'd0;
    end else if (fetch_valid && fetch_ready) begin
      fetch_pending <= 1'b0;
    end else if (!fetch_pending) begin
      fetch_pending <= candidate_found;
      fetch_handle <= candidate;
    end
  end

  // A fetch claims its FIFO place only when no request is pushed in the same cycle
  assign fetch_valid = fetch_pending && queue_count + fetch_reserved + 3'(request.valid) < 3'(DEPTH);

  // The FIFO and the buffer never overflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (queue_count + fetch_reserved <= 3'(DEPTH));
      assert (buffer_count <= 3'(BUFFER));
    end
  end

  assign idle = !walk_valid && !closing_valid && !flight_valid && queue_count == 3'd0
    && buffer_count == 3'd0 && fetch_reserved == 3'd0 && overflow_group == 16'b0 && !fetch_pending;

endmodule
