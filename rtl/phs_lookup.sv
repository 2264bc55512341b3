// Front of the pipeline: input registers, arbiter, seeded hash, context read and compare.
// One event a cycle is chosen (completion events first, an aged descriptor ahead of them,
// then fetches of overflowed release requests, then descriptors against a dispatch credit
// and two reserved pending entries). Its set is read from the four way macros, and the
// compare stage matches the tag and forwards every update that the macro read missed,
// except the one in the update stage, which the context update merges itself.
module phs_lookup
  import phs_pkg::*;
#(
  parameter int NUM_CORES = 64
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_enable,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_desc,
  input  logic          cmp_valid,
  output logic          cmp_ready,
  input  logic [47:0]   cmp_event,

  input  logic          enable,
  input  logic [4:0]    age,
  input  logic [16:0]   seed,

  input  logic [3:0]    credits,
  input  logic          replay_credit_take,
  output logic          credit_take,
  input  logic          reserve_ok,
  output logic          reserve,

  input  logic          fetch_valid,
  input  logic [8:0]    fetch_handle,
  output logic          fetch_ready,

  output logic          ctx_rd_en,
  output logic [6:0]    ctx_rd_addr,
  input  logic [255:0]  ctx_rd_data,
  output logic [3:0]    ctx_wr_en,
  output logic [6:0]    ctx_wr_addr,
  output logic [63:0]   ctx_wr_data,

  input  update_t       writeback,
  output logic [6:0]    release_set,
  input  logic [3:0]    release_ways,
  output lookup_t       result,
  output logic          upcoming_descriptor,
  output logic [3:0]    upcoming_way,
  output logic          upcoming_same_set,
  output logic          upcoming_same_tag,

  output logic          init_done,
  output logic          busy,
  output logic          desc_accepted,
  output logic          event_accepted
);

  // Initialization sweep
  logic [6:0] sweep_set;
  logic       sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_set <= 7'd0;
      sweeping <= 1'b1;
      init_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_set <= sweep_set + 7'd1;
      end
      if (sweeping && sweep_set == 7'd127) begin
        sweeping <= 1'b0;
      end
      init_done <= !sweeping;
    end
  end

  // Input registers
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_take;
  logic         event_valid;
  logic [48:0]  event_data;
  logic         event_take;

  phs_skid #(
    .WIDTH(128)
  ) u_desc_skid (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .allow(init_done && enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_desc),
    .out_valid(desc_valid),
    .out_data(desc_data),
    .out_take(desc_take)
  );

  // The discard mark of a disabled block is taken with the event
  phs_skid #(
    .WIDTH(49)
  ) u_event_skid (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .allow(init_done),
    .in_valid(cmp_valid),
    .in_ready(cmp_ready),
    .in_data({!enable, cmp_event}),
    .out_valid(event_valid),
    .out_data(event_data),
    .out_take(event_take)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_accepted <= 1'b0;
      event_accepted <= 1'b0;
    end else begin
      desc_accepted <= in_valid && in_ready;
      event_accepted <= cmp_valid && cmp_ready;
    end
  end

  // Descriptor age
  logic [4:0] desc_wait;
  logic       desc_aged;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wait <= 5'd0;
    end else if (!desc_valid || desc_take) begin
      desc_wait <= 5'd0;
    end else if (desc_wait != 5'd31) begin
      desc_wait <= desc_wait + 5'd1;
    end
  end

  // The event register holds two entries, so after two cycles at the head a descriptor has
  // let every event accepted before it go first, whatever THRESH.age says
  assign desc_aged = desc_wait >= age && desc_wait >= 5'd2;

  // Arbiter
  logic credit_ok;
  logic desc_ok;
  logic take_aged;

  assign credit_ok = replay_credit_take ? credits >= 4'd2 : credits != 4'd0;
  assign desc_ok = desc_valid && credit_ok && reserve_ok;
  assign take_aged = desc_ok && desc_aged;
  assign event_take = event_valid && !take_aged;
  assign fetch_ready = fetch_valid && !take_aged && !event_valid;
  assign desc_take = desc_ok && !event_take && !fetch_ready;
  assign credit_take = desc_take;
  assign reserve = desc_take;

  // Slot of the chosen event
  logic [1:0] event_type;
  logic [5:0] event_core;
  logic       event_discard;
  slot_t      slot_next;

  assign event_type = event_data[1:0];
  assign event_core = event_data[7:2];
  assign event_discard = event_data[48] || event_type == 2'd3 || 7'(event_core) >= 7'(NUM_CORES);

  always_comb begin
    slot_next = '0;
    if (event_take) begin
      slot_next.valid = 1'b1;
      slot_next.source = SOURCE_EVENT;
      slot_next.discard = event_discard;
      slot_next.data = {80'b0, event_data[47:0]};
      slot_next.id = event_data[40:17];
      slot_next.set = event_data[14:8];
      slot_next.way = 4'b0001 << event_data[16:15];
    end else if (fetch_ready) begin
      slot_next.valid = 1'b1;
      slot_next.source = SOURCE_FETCH;
      slot_next.set = fetch_handle[6:0];
      slot_next.way = 4'b0001 << fetch_handle[8:7];
    end else if (desc_take) begin
      slot_next.valid = 1'b1;
      slot_next.source = SOURCE_DESCRIPTOR;
      slot_next.data = desc_data;
      slot_next.id = desc_data[23:0];
      slot_next.set = set_hash(desc_data[23:0], seed);
    end
  end

  assign ctx_rd_en = slot_next.valid;
  assign ctx_rd_addr = slot_next.set;

  // Context writes of the sweep or the update stage
  assign ctx_wr_en = sweeping ? 4'b1111 : writeback.way & {4{writeback.write}};
  assign ctx_wr_addr = sweeping ? sweep_set : writeback.set;
  assign ctx_wr_data = sweeping ? 64'b0 : writeback.word;

  // Match against the four updates that the read misses
  slot_t   read_slot;
  update_t [2:1] delayed;
  logic [3:0] read_same_set;
  logic [3:0] read_same_tag;
  logic       read_set_ok;
  slot_t   compare_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= '0;
      delayed[1] <= '0;
      delayed[2] <= '0;
    end else begin
      read_slot <= slot_next;
      delayed[1] <= writeback;
      delayed[2] <= delayed[1];
    end
  end

  // Tags of the two slots ahead
  logic [16:0] compare_tag;
  logic [16:0] result_tag;

  always_comb begin
    read_same_set[0] = read_slot.set == compare_slot.set;
    read_same_tag[0] = read_slot.id[23:7] == compare_tag;
    read_same_set[1] = read_slot.set == result.slot.set;
    read_same_tag[1] = read_slot.id[23:7] == result_tag;
    read_same_set[2] = read_slot.set == writeback.set;
    read_same_tag[2] = read_slot.id[23:7] == writeback.word.tag;
    read_same_set[3] = read_slot.set == delayed[1].set;
    read_same_tag[3] = read_slot.id[23:7] == delayed[1].word.tag;
    read_set_ok = set_hash(read_slot.id, seed) == read_slot.set;
  end

  // Way words registered
  context_t [3:0] way_word;
  logic [3:0] compare_same_set;
  logic [3:0] compare_same_tag;
  logic       compare_set_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_slot <= '0;
      compare_same_set <= 4'b0;
      compare_same_tag <= 4'b0;
      compare_set_ok <= 1'b0;
    end else begin
      compare_slot <= read_slot;
      compare_same_set <= read_same_set;
      compare_same_tag <= read_same_tag;
      compare_set_ok <= read_set_ok;
    end
  end

  // Way words load only behind a read
  logic word_clock;

  phs_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_slot.valid),
    .test_enable(scan_enable),
    .gclk(word_clock)
  );

  for (genvar way = 0; way < 4; way++) begin : g_way_word
    always_ff @(posedge word_clock) begin
      way_word[way] <= ctx_rd_data[64 * way +: 64];
    end
  end

  assign release_set = compare_slot.set;

  // Forwarding sources, newest first
  update_t [2:0] source;
  logic [2:0] source_same_set;
  logic [2:0] source_same_tag;
  logic       by_handle;

  assign source[0] = writeback;
  assign source[1] = delayed[1];
  assign source[2] = delayed[2];
  assign source_same_set = compare_same_set[3:1];
  assign source_same_tag = compare_same_tag[3:1];
  assign by_handle = compare_slot.source != SOURCE_DESCRIPTOR;

  logic [2:0]      source_pick;
  logic [2:0]      source_write;
  logic [2:0]      source_valid;
  logic [2:0][3:0] source_way;
  logic [3:0]      stale;
  logic [3:0]      stale_valid;

  for (genvar index = 0; index < 3; index++) begin : g_source
    assign source_write[index] = source[index].write && source_same_set[index];
    assign source_valid[index] = source[index].word.valid;
    assign source_way[index] = source[index].way;
    assign source_pick[index] = by_handle
      ? source_write[index] && (source_way[index] & compare_slot.way) != 4'b0
      : source_write[index] && source_same_tag[index];
  end

  // Stale ways and their valid bits, youngest source first
  logic [2:0][3:0] source_ways_written;

  for (genvar index = 0; index < 3; index++) begin : g_stale
    assign source_ways_written[index] = source_write[index] ? source_way[index] : 4'b0;
  end

  assign stale = source_ways_written[0] | source_ways_written[1] | source_ways_written[2];
  assign stale_valid = (source_ways_written[0] & {4{source_valid[0]}})
    | (~source_ways_written[0] & source_ways_written[1] & {4{source_valid[1]}})
    | (~source_ways_written[0] & ~source_ways_written[1] & source_ways_written[2] & {4{source_valid[2]}});

  // Newest matching update
  logic       forward;
  context_t   forward_word;
  logic [3:0] forward_way;
  logic       forward_tag;

  always_comb begin
    forward = source_pick != 3'b0;
    if (source_pick[0]) begin
      forward_word = source[0].word;
      forward_way = source[0].way;
      forward_tag = source_same_tag[0];
    end else if (source_pick[1]) begin
      forward_word = source[1].word;
      forward_way = source[1].way;
      forward_tag = source_same_tag[1];
    end else begin
      forward_word = source[2].word;
      forward_way = source[2].way;
      forward_tag = source_same_tag[2];
    end
  end

  // Tag compare on the macro words
  logic [3:0] macro_tag;
  logic [3:0] macro_hit;
  logic [3:0] macro_select;
  context_t   macro_word;

  logic [3:0] macro_valid;

  for (genvar way = 0; way < 4; way++) begin : g_tag
    assign macro_valid[way] = way_word[way].valid;
    assign macro_tag[way] = way_word[way].tag == compare_slot.id[23:7];
    assign macro_hit[way] = macro_valid[way] && macro_tag[way] && !stale[way];
  end

  assign macro_select = by_handle ? compare_slot.way : macro_hit;

  always_comb begin
    macro_word = '0;
    for (int way = 0; way < 4; way++) begin
      if (macro_select[way]) begin
        macro_word = macro_word | way_word[way];
      end
    end
  end

  // Compare result
  lookup_t result_next;
  logic    handle_hit;

  assign handle_hit = forward
    ? forward_word.valid && forward_tag
    : (compare_slot.way & macro_hit) != 4'b0;

  always_comb begin
    result_next.slot = compare_slot;
    result_next.set_ok = compare_set_ok;
    result_next.word = forward ? forward_word : macro_word;
    if (by_handle) begin
      result_next.hit = handle_hit && compare_set_ok;
      result_next.way = compare_slot.way;
    end else begin
      result_next.hit = forward ? forward_word.valid : macro_hit != 4'b0;
      result_next.way = forward ? forward_way : macro_hit;
    end
    result_next.ways_valid = (stale & stale_valid) | (~stale & macro_valid);
    result_next.ways_releasing = release_ways;
    result_next.previous_same_tag = compare_same_tag[0];
  end

  // A fetch carries no message ID, so the tag of the context word that it read stands in.
  // A fetch picks its way by handle, which keeps the tag compare of the macro words out of
  // this path.
  logic [3:0] fetch_way;
  context_t   fetch_word;

  assign fetch_way = compare_slot.way;

  always_comb begin
    fetch_word = '0;
    for (int way = 0; way < 4; way++) begin
      if (fetch_way[way]) begin
        fetch_word = fetch_word | way_word[way];
      end
    end
    if (forward) begin
      fetch_word = forward_word;
    end
  end

  assign compare_tag = compare_slot.source == SOURCE_FETCH ? fetch_word.tag : compare_slot.id[23:7];
  assign result_tag = result.slot.source == SOURCE_FETCH ? result.word.tag : result.slot.id[23:7];

  assign upcoming_descriptor = !by_handle;
  assign upcoming_way = compare_slot.way;
  assign upcoming_same_set = compare_same_set[0];
  assign upcoming_same_tag = compare_same_tag[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else begin
      result <= result_next;
    end
  end

  assign busy = desc_valid || event_valid || read_slot.valid || compare_slot.valid || result.slot.valid;

endmodule
