// Word formats and event records of the pipeline units
package phs_pkg;

  // Descriptor kinds
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;

  // Completion event types
  localparam logic [1:0] EVENT_HEADER_DONE = 2'd0;
  localparam logic [1:0] EVENT_HANDLER_DONE = 2'd1;
  localparam logic [1:0] EVENT_CORE_FREE = 2'd2;

  // Sources of a pipeline slot
  localparam logic [1:0] SOURCE_DESCRIPTOR = 2'd0;
  localparam logic [1:0] SOURCE_EVENT = 2'd1;
  localparam logic [1:0] SOURCE_FETCH = 2'd2;

  // Counter increment bits, in register order
  localparam int COUNT_DESC_IN = 0;
  localparam int COUNT_DISPATCH = 1;
  localparam int COUNT_HELD = 2;
  localparam int COUNT_REPLAY = 3;
  localparam int COUNT_DROP_FULL = 4;
  localparam int COUNT_DROP_MISS = 5;
  localparam int COUNT_DROP_LATE = 6;
  localparam int COUNT_EVENTS = 7;
  localparam int COUNT_EVENT_DROP = 8;
  localparam int COUNT_PROTO_ERR = 9;
  localparam int COUNT_LOAD_ERR = 10;
  localparam int COUNTERS = 11;

  // Context word, one way of one set
  typedef struct packed {
    logic       releasing;
    logic [9:0] tail;
    logic [9:0] head;
    logic       completion_dispatched;
    logic       completion_held;
    logic       header_done;
    logic [12:0] count;
    logic [2:0] cluster;
    logic [5:0] handler;
    logic [16:0] tag;
    logic       valid;
  } context_t;

  // Pending word, one held descriptor
  typedef struct packed {
    logic [9:0]  next;
    logic [39:0] pointer;
    logic [13:0] length;
  } pending_t;

  // Event as chosen by the arbiter
  typedef struct packed {
    logic         valid;
    logic [1:0]   source;
    logic         discard;
    logic [127:0] data;
    logic [23:0]  id;
    logic [6:0]   set;
    logic [3:0]   way;
  } slot_t;

  // Event after the compare stage
  typedef struct packed {
    slot_t      slot;
    logic       set_ok;
    logic       hit;
    logic [3:0] way;
    context_t   word;
    logic [3:0] ways_valid;
    logic [3:0] ways_releasing;
    logic       previous_same_tag;
  } lookup_t;

  // Context write-back, also the forwarding record of one update
  typedef struct packed {
    logic       write;
    logic [6:0] set;
    logic [3:0] way;
    context_t   word;
  } update_t;

  // Release request, raised by the update stage
  typedef struct packed {
    logic       valid;
    logic       completion;
    logic       fetched;
    logic [8:0] handle;
    logic [9:0] head;
    logic [9:0] tail;
    logic [23:0] id;
    logic [5:0] handler;
    logic [2:0] cluster;
  } request_t;

  // Held descriptor on its way back into the pipeline
  typedef struct packed {
    logic [8:0]  handle;
    logic [23:0] id;
    logic [1:0]  kind;
    logic [13:0] length;
    logic [39:0] pointer;
    logic [5:0]  handler;
    logic [2:0]  cluster;
  } replay_t;

  // Seeded set hash of a message ID
  function automatic logic [6:0] set_hash(input logic [23:0] id, input logic [16:0] seed);
    logic [16:0] folded;
    folded = id[23:7] ^ seed;
    return id[6:0] ^ folded[6:0] ^ folded[13:7] ^ {4'b0, folded[16:14]};
  endfunction

  // Message ID back from the set and the tag
  function automatic logic [23:0] id_from_context(
    input logic [6:0] set,
    input logic [16:0] tag,
    input logic [16:0] seed
  );
    logic [16:0] folded;
    folded = tag ^ seed;
    return {tag, set ^ folded[6:0] ^ folded[13:7] ^ {4'b0, folded[16:14]}};
  endfunction

endpackage
