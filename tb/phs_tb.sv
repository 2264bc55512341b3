`timescale 1ns/1ps

// Top-level testbench of baltoro_phs: parser, cluster fabric and APB master at the ports
module phs_tb;
  import phs_model_pkg::*;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] THRESH = 12'h008;
  localparam bit [11:0] SEED = 12'h00C;
  localparam bit [11:0] HT_WRITE = 12'h010;
  localparam bit [11:0] HT_DATA = 12'h020;
  localparam bit [11:0] COUNTER_BASE = 12'h040;
  localparam bit [11:0] ID = 12'h0FC;

  // Clocks and ports

  real period_ns;
  bit clocks_stopped;
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  logic in_valid;
  logic in_ready;
  logic [127:0] in_desc;
  logic cmp_valid;
  logic cmp_ready;
  logic [47:0] cmp_event;
  logic dsp_valid;
  logic dsp_ready;
  logic [127:0] dsp_desc;
  logic [5:0] dsp_core;
  logic [8:0] dsp_ctx;
  logic [63:0] dsp_handler;
  logic [63:0] dsp_window;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  baltoro_phs dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_event(cmp_event),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_desc(dsp_desc),
    .dsp_core(dsp_core),
    .dsp_ctx(dsp_ctx),
    .dsp_handler(dsp_handler),
    .dsp_window(dsp_window),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  phs_model model;

  // Core count from the ID register, read once at the first power-up; clusters stay at eight
  int num_cores;
  int cluster_size;

  string test_list;
  string test_name;
  longint cycle;
  bit finished;

  function automatic void fail(string text);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s: %s (time %0.1f ns, cycle %0d)", test_name, text, $realtime, cycle);
    $error("%s", text);
    $finish;
  endfunction

  initial begin
    period_ns = 1.2;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.2;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clocks_stopped) clk = ~clk;
    end
  end

  // apb_clk starts off a clk edge so that the two clocks drift against each other
  initial begin
    apb_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      if (apb_clk || !clocks_stopped) apb_clk = ~apb_clk;
    end
  end

  // Watchdog
  real watchdog_us;
  initial begin
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
  end

  // Parser side: descriptors in order, each with the first cycle it may be offered

  bit [127:0] source_desc[$];
  longint source_after[$];
  bit offering_desc;

  // Fabric side: events waiting for the completion port, and handlers still running

  typedef bit [47:0] event_queue_t[$];
  bit [47:0] cmp_queue[$];
  event_queue_t schedule[longint];
  int scheduled;
  bit offering_event;
  bit cmp_paused;

  bit [47:0] held_events[$];
  bit [23:0] held_ids[$];
  int held_kinds[$];
  bit hold_header[bit [23:0]];
  bit hold_payload[bit [23:0]];
  bit hold_completion[bit [23:0]];
  bit hold_everything;

  int time_header;
  int time_payload;
  int time_completion;
  int time_jitter;
  int keep_percent;
  int keep_delay;

  // dsp_ready pattern: 0 always, 1 random, 2 never
  int ready_mode;
  int ready_percent;

  typedef struct {
    bit [127:0] desc;
    int core;
    bit [8:0] ctx;
    bit [63:0] handler;
    bit [63:0] window;
    longint first_valid;
    longint cycle;
  } dispatch_t;

  dispatch_t dispatch_log[$];
  bit [127:0] accept_desc[$];
  longint accept_cycle[$];
  longint last_activity;
  longint transfers_in;
  longint transfers_cmp;
  longint transfers_dsp;

  // Dispatch monitor state
  bit dsp_offered;
  bit dsp_taken;
  longint dsp_first_valid;
  bit [127:0] dsp_hold_desc;
  bit [5:0] dsp_hold_core;
  bit [8:0] dsp_hold_ctx;
  bit [63:0] dsp_hold_handler;
  bit [63:0] dsp_hold_window;

  // Reset and sweep tracking. A fall is also noted between edges, so that a pulse that no
  // clock edge sees still opens a window in which no port may transfer.
  bit reset_seen;
  bit reset_recent;
  longint reset_rise;
  bit sweep_watch;
  longint sweep_cycles;
  bit reset_fell;
  bit reset_window;
  int edges_after_rise;
  bit apb_reset_fell;
  bit apb_reset_window;
  int apb_edges_after_rise;

  // A descriptor offered together with a given event
  bit follow_armed;
  bit follow_offered;
  bit follow_now;
  bit [47:0] follow_event;
  bit [127:0] follow_desc;
  longint follow_event_cycle;

  // Latency probe
  bit [127:0] probe_desc;
  bit probe_armed;
  longint probe_accepted;
  longint probe_latency;

  // Register shadows
  bit [31:0] ctrl_shadow;
  bit [31:0] thresh_shadow;
  bit [31:0] seed_shadow;
  bit [31:0] ht_data_shadow[8];
  bit [31:0] ht_write_shadow;
  bit [255:0] entry_value[64];

  longint apb_start_cycle;
  longint apb_end_cycle;

  function automatic int handler_time(int kind);
    int base;
    if (kind == KIND_HEADER) base = time_header;
    else if (kind == KIND_PAYLOAD) base = time_payload;
    else base = time_completion;
    if (time_jitter > 0) base += $urandom_range(time_jitter);
    if (base < 1) base = 1;
    return base;
  endfunction

  function automatic void schedule_event(bit [47:0] event_word, longint at);
    schedule[at].push_back(event_word);
    scheduled++;
  endfunction

  function automatic bit [47:0] event_word(int kind, int core, bit [8:0] handle, bit [23:0] id, bit keep);
    return {6'b0, keep, id, handle, core[5:0], kind[1:0]};
  endfunction

  // The fabric starts the handler of a dispatch it has taken
  function automatic void fabric_start(bit [127:0] desc, int core, bit [8:0] ctx);
    int kind;
    bit [23:0] id;
    bit keep;
    bit [47:0] done;
    bit hold;
    longint finish;
    kind = desc[25:24];
    id = desc[23:0];
    keep = (keep_percent > 0) && ($urandom_range(99) < keep_percent);
    done = event_word(kind == KIND_HEADER ? EVENT_HEADER_DONE : EVENT_HANDLER_DONE, core, ctx, id, keep);
    hold = hold_everything;
    if (kind == KIND_HEADER && hold_header.exists(id)) hold = 1;
    if (kind == KIND_PAYLOAD && hold_payload.exists(id)) hold = 1;
    if (kind == KIND_COMPLETION && hold_completion.exists(id)) hold = 1;
    if (hold) begin
      held_events.push_back(done);
      held_ids.push_back(id);
      held_kinds.push_back(kind);
      return;
    end
    finish = cycle + handler_time(kind);
    schedule_event(done, finish);
    if (keep) begin
      schedule_event(event_word(EVENT_CORE_FREE, core, 9'd0, 24'd0, 1'b0), finish + keep_delay);
    end
  endfunction

  // Clock-domain monitor and drivers. Ports are sampled at the edge, before the design's
  // flops update, and driven with nonblocking assignments.
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      if (cycle > 2 && (in_ready || cmp_ready || dsp_valid)) begin
        fail("in_ready, cmp_ready or dsp_valid high while rst_n is low");
      end
      reset_seen = 1;
      reset_recent = 1;
    end else if (reset_seen || reset_fell) begin
      reset_seen = 0;
      reset_rise = cycle;
      sweep_watch = 1;
    end

    // no transfer from the fall of rst_n to the end of the sweep
    if (!rst_n) begin
      reset_window = 1;
      edges_after_rise = 0;
    end else if (reset_fell) begin
      reset_window = 1;
      edges_after_rise = 1;
    end else if (reset_window) begin
      edges_after_rise++;
    end
    reset_fell = 0;
    if (reset_window && edges_after_rise > 128) reset_window = 0;
    if (reset_window && ((in_valid && in_ready) || (cmp_valid && cmp_ready) || (dsp_valid && dsp_ready))) begin
      fail($sformatf("transfer at the clk edge %0d after rst_n rose, while the logic behind the port is in reset (in %b%b, cmp %b%b, dsp %b%b)",
                     edges_after_rise, in_valid, in_ready, cmp_valid, cmp_ready, dsp_valid, dsp_ready));
    end

    if (!test_mode && cycle > 2 && scan_out !== 8'h00) fail($sformatf("scan_out is %h in functional use", scan_out));

    if (sweep_watch && rst_n && (cmp_ready || in_ready)) begin
      sweep_cycles = cycle - reset_rise;
      sweep_watch = 0;
      if (sweep_cycles < 128) begin
        fail($sformatf("a port was ready %0d cycles after rst_n rose, inside the 128-cycle sweep", sweep_cycles));
      end
    end

    if (rst_n && in_ready && !model.enable && !model.enable_changing) begin
      fail("in_ready high while CTRL.enable is 0");
    end

    // The follow descriptor is offered from the first edge at which its event is offered, so
    // that both can be accepted at the same edge, but never before the event
    if (follow_armed && cmp_valid && cmp_event == follow_event) begin
      if (!follow_offered) follow_now = 1;
      follow_offered = 1;
      if (cmp_ready) begin
        follow_armed = 0;
        follow_event_cycle = cycle;
      end
    end
    if (follow_armed && in_valid && in_ready && in_desc == follow_desc) begin
      fail("bench error: a follow descriptor was accepted before its event");
    end

    // completion input first, since an event accepted at an edge enters ahead of the
    // descriptor accepted at the same edge
    if (cmp_valid && cmp_ready) begin
      model.event_in(cmp_event, cycle);
      transfers_cmp++;
      last_activity = cycle;
      if (cmp_queue.size() > 0) begin
        void'(cmp_queue.pop_front());
      end
      offering_event = 0;
    end

    // descriptor input
    if (in_valid && in_ready) begin
      model.descriptor_in(in_desc, cycle);
      accept_desc.push_back(in_desc);
      accept_cycle.push_back(cycle);
      transfers_in++;
      last_activity = cycle;
      if (probe_armed && in_desc == probe_desc) begin
        probe_accepted = cycle;
      end
      if (source_desc.size() > 0) begin
        void'(source_desc.pop_front());
        void'(source_after.pop_front());
      end
      offering_desc = 0;
    end

    // dispatch output
    if (dsp_valid) begin
      last_activity = cycle;
      if (dsp_offered && !dsp_taken) begin
        if (dsp_desc !== dsp_hold_desc || dsp_core !== dsp_hold_core || dsp_ctx !== dsp_hold_ctx ||
            dsp_handler !== dsp_hold_handler || dsp_window !== dsp_hold_window) begin
          fail($sformatf("dispatch fields changed while dsp_valid was high and dsp_ready low (%h to %h)",
                         dsp_hold_desc, dsp_desc));
        end
      end else begin
        dsp_first_valid = cycle;
        if (probe_armed && probe_accepted >= 0 && dsp_desc[79:0] == probe_desc[79:0]) begin
          probe_latency = cycle - probe_accepted - 1;
          probe_armed = 0;
        end
      end
      if (dsp_ready) begin
        dispatch_t record;
        record.desc = dsp_desc;
        record.core = dsp_core;
        record.ctx = dsp_ctx;
        record.handler = dsp_handler;
        record.window = dsp_window;
        record.first_valid = dsp_first_valid;
        record.cycle = cycle;
        dispatch_log.push_back(record);
        transfers_dsp++;
        model.dispatch_out(dsp_desc, dsp_core, dsp_ctx, dsp_handler, dsp_window, dsp_first_valid, cycle);
        fabric_start(dsp_desc, dsp_core, dsp_ctx);
      end
      dsp_offered = 1;
      dsp_taken = dsp_ready;
      dsp_hold_desc = dsp_desc;
      dsp_hold_core = dsp_core;
      dsp_hold_ctx = dsp_ctx;
      dsp_hold_handler = dsp_handler;
      dsp_hold_window = dsp_window;
    end else begin
      if (dsp_offered && !dsp_taken && rst_n && !reset_recent) begin
        fail($sformatf("dsp_valid fell without a transfer (dispatch %h)", dsp_hold_desc));
      end
      dsp_offered = 0;
      dsp_taken = 0;
    end
    if (rst_n) reset_recent = 0;

    if (model.errors > 0) begin
      fail(model.first_error);
    end

    // handlers that end at this edge
    if (schedule.exists(cycle)) begin
      foreach (schedule[cycle][index]) begin
        cmp_queue.push_back(schedule[cycle][index]);
        scheduled--;
      end
      schedule.delete(cycle);
    end

    // next offers; an offer stays up until it is taken
    if (follow_now) begin
      source_desc.insert(offering_desc ? 1 : 0, follow_desc);
      source_after.insert(offering_desc ? 1 : 0, 0);
      follow_now = 0;
    end
    if (offering_desc || (source_desc.size() > 0 && source_after[0] <= cycle + 1)) begin
      in_valid <= 1'b1;
      in_desc <= source_desc[0];
      offering_desc = 1;
    end else begin
      in_valid <= 1'b0;
    end

    if (offering_event || (cmp_queue.size() > 0 && !cmp_paused)) begin
      cmp_valid <= 1'b1;
      cmp_event <= cmp_queue[0];
      offering_event = 1;
    end else begin
      cmp_valid <= 1'b0;
    end

    case (ready_mode)
      0: dsp_ready <= 1'b1;
      1: dsp_ready <= ($urandom_range(99) < ready_percent);
      default: dsp_ready <= 1'b0;
    endcase
  end

  // The gate on ready and valid acts as soon as rst_n falls
  always @(negedge rst_n) begin
    reset_fell = 1;
    reset_recent = 1;
    #0.01;
    if (!rst_n && (in_ready || cmp_ready || dsp_valid)) begin
      fail("in_ready, cmp_ready or dsp_valid still high just after rst_n fell");
    end
  end

  always @(negedge apb_rst_n) begin
    apb_reset_fell = 1;
    #0.01;
    if (!apb_rst_n && apb_pready) fail("apb_pready high just after apb_rst_n fell");
  end

  // Edge times for reset pulses placed against the answer of an APB access
  realtime last_clk_rise;
  realtime last_pready_rise;

  always @(posedge clk) last_clk_rise = $realtime;

  always @(posedge apb_pready) last_pready_rise = $realtime;

  // apb_pready stays low until four apb_clk edges after apb_rst_n rises
  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_pready && $realtime > 20.0) fail("apb_pready high while apb_rst_n is low");
    if (!apb_rst_n) begin
      apb_reset_window = 1;
      apb_edges_after_rise = 0;
    end else if (apb_reset_fell) begin
      apb_reset_window = 1;
      apb_edges_after_rise = 1;
    end else if (apb_reset_window) begin
      apb_edges_after_rise++;
    end
    apb_reset_fell = 0;
    if (apb_reset_window && apb_edges_after_rise > 4) apb_reset_window = 0;
    if (apb_reset_window && apb_pready && $realtime > 20.0) begin
      fail($sformatf("apb_pready high at the apb_clk edge %0d after apb_rst_n rose, while the APB interface is in reset",
                     apb_edges_after_rise));
    end
  end

  // Descriptors

  function automatic bit [127:0] header_desc(bit [23:0] id, bit [5:0] index);
    bit [41:0] bits;
    bit [39:0] pointer;
    bits = {$urandom(), $urandom()};
    pointer = {$urandom(), $urandom()};
    return {bits, index, pointer, 14'd128, 2'd0, id};
  endfunction

  // Payload and completion carry junk in the header-only bits, which dispatch must clear
  function automatic bit [127:0] body_desc(bit [23:0] id, int kind);
    bit [47:0] junk;
    bit [39:0] pointer;
    junk = {$urandom(), $urandom()};
    pointer = {$urandom(), $urandom()};
    return {junk, pointer, 14'd128, kind[1:0], id};
  endfunction

  function automatic void send(bit [127:0] desc, longint after = 0);
    source_desc.push_back(desc);
    source_after.push_back(after);
  endfunction

  function automatic void send_header(bit [23:0] id, bit [5:0] index, longint after = 0);
    send(header_desc(id, index), after);
  endfunction

  function automatic void send_payload(bit [23:0] id, longint after = 0);
    send(body_desc(id, KIND_PAYLOAD), after);
  endfunction

  function automatic void send_completion(bit [23:0] id, longint after = 0);
    send(body_desc(id, KIND_COMPLETION), after);
  endfunction

  function automatic void push_event(bit [47:0] word);
    cmp_queue.push_back(word);
  endfunction

  // Held handlers of one message and kind end, one every 'spacing' cycles from 'start' on
  function automatic int release_held(bit [23:0] id, int kind, int count, int spacing, longint start);
    int released;
    int index;
    released = 0;
    index = 0;
    while (index < held_events.size()) begin
      if (held_ids[index] == id && held_kinds[index] == kind && (count < 0 || released < count)) begin
        schedule_event(held_events[index], start + released * spacing);
        held_events.delete(index);
        held_ids.delete(index);
        held_kinds.delete(index);
        released++;
      end else begin
        index++;
      end
    end
    return released;
  endfunction

  function automatic void release_everything(longint start);
    int index;
    for (index = 0; index < held_events.size(); index++) begin
      schedule_event(held_events[index], start + index);
    end
    held_events.delete();
    held_ids.delete();
    held_kinds.delete();
  endfunction

  function automatic int find_dispatch(bit [23:0] id, int kind, int nth = 0);
    int seen;
    seen = 0;
    foreach (dispatch_log[index]) begin
      if (dispatch_log[index].desc[23:0] == id && dispatch_log[index].desc[25:24] == kind) begin
        if (seen == nth) return index;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int count_dispatches(bit [23:0] id, int kind);
    int count;
    count = 0;
    foreach (dispatch_log[index]) begin
      if (dispatch_log[index].desc[23:0] == id && dispatch_log[index].desc[25:24] == kind) count++;
    end
    return count;
  endfunction

  // Waiting

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(longint count, longint limit, string what);
    longint start;
    start = cycle;
    while (transfers_in < count) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("%s: only %0d of %0d descriptors accepted", what, transfers_in, count));
    end
  endtask

  task automatic wait_dispatch(bit [23:0] id, int kind, int nth, longint limit, string what);
    longint start;
    start = cycle;
    while (find_dispatch(id, kind, nth) < 0) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("%s: message %h kind %0d dispatch %0d never came", what, id, kind, nth));
    end
  endtask

  task automatic wait_idle_work(int quiet, longint limit, string what);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (source_desc.size() == 0 && !in_valid && cmp_queue.size() == 0 && !cmp_valid && scheduled == 0 &&
          !dsp_valid && cycle - last_activity >= quiet) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d to send, %0d events, %0d handlers running, %0d dispatches expected)",
                       what, limit, source_desc.size(), cmp_queue.size(), scheduled, model.waiting_dispatches()));
      end
    end
  endtask

  // APB master

  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // One process drives the bus; callers post a request and wait for its number to come
  // back. Keeping the bus cycle out of the callers keeps the generated model small.
  bit request_write;
  bit [11:0] request_addr;
  bit [31:0] request_data;
  bit [3:0] request_strb;
  bit request_aligned;
  int request_number;
  int served_number;
  bit [31:0] served_rdata;
  bit served_error;
  bit served_completed;

  // With 'aligned' set the caller has just seen an apb_clk edge (or reset release), and the
  // setup phase starts at once
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                              input bit [3:0] strb, input bit aligned,
                              output bit [31:0] rdata, output bit error, output bit completed);
    int number;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_aligned = aligned;
    request_number++;
    number = request_number;
    wait (served_number == number);
    rdata = served_rdata;
    error = served_error;
    completed = served_completed;
  endtask

  initial begin
    int waited;
    request_number = 0;
    served_number = 0;
    forever begin
      wait (request_number != served_number);
      served_completed = 0;
      served_error = 0;
      served_rdata = '0;
      if (!request_aligned) @(posedge apb_clk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request_write;
      apb_paddr <= request_addr;
      apb_pwdata <= request_data;
      apb_pstrb <= request_write ? request_strb : 4'b0;
      apb_pprot <= 3'b010;
      apb_start_cycle = cycle;
      @(posedge apb_clk);
      if (apb_rst_n) begin
        apb_penable <= 1'b1;
        waited = 0;
        forever begin
          @(posedge apb_clk);
          if (!apb_rst_n) break;
          if (apb_pready) begin
            served_rdata = apb_prdata;
            served_error = apb_pslverr;
            served_completed = 1;
            break;
          end
          waited++;
          if (waited > 400) fail($sformatf("APB access to %h did not end", request_addr));
        end
      end
      apb_end_cycle = cycle;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      served_number = request_number;
    end
  end

  function automatic bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
    bit [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) value[8 * lane +: 8] = data[8 * lane +: 8];
    end
    return value;
  endfunction

  function automatic bit [255:0] staged_entry();
    bit [255:0] value;
    for (int word = 0; word < 8; word++) value[32 * word +: 32] = ht_data_shadow[word];
    return value;
  endfunction

  // Model side of a write that the block accepted
  function automatic void apply_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] value;
    case (addr)
      CTRL: begin
        ctrl_shadow = merge(ctrl_shadow, data, strb) & 32'h1;
        model.set_enable(ctrl_shadow[0]);
      end
      THRESH: begin
        thresh_shadow = merge(thresh_shadow, data, strb) & 32'h1f3f;
        model.spill_write_end(thresh_shadow[5:0], apb_end_cycle);
        model.age = thresh_shadow[12:8];
      end
      SEED: begin
        seed_shadow = merge(seed_shadow, data, strb) & 32'h1ffff;
        model.seed = seed_shadow[16:0];
      end
      HT_WRITE: begin
        ht_write_shadow = merge(ht_write_shadow, data, strb) & 32'h3f;
        model.table_write(ht_write_shadow[5:0], staged_entry(), apb_end_cycle);
      end
      default: begin
        if (addr >= HT_DATA && addr < HT_DATA + 32) begin
          value = ht_data_shadow[(addr - HT_DATA) >> 2];
          ht_data_shadow[(addr - HT_DATA) >> 2] = merge(value, data, strb);
        end
      end
    endcase
  endfunction

  task automatic reg_write_work(bit [11:0] addr, bit [31:0] data, bit expect_error, bit [3:0] strb);
    int entry;
    bit [31:0] rdata;
    bit error;
    bit completed;
    if (addr == CTRL) model.enable_changing = 1;
    if (addr == THRESH) model.spill_write_begin(6'(merge(thresh_shadow, data, strb)), cycle);
    // a write with strobe 0 clear goes to the entry written before
    entry = strb[0] ? data[5:0] : ht_write_shadow[5:0];
    if (addr == HT_WRITE) model.table_write_begin(entry, staged_entry(), cycle);
    apb_transfer(1, addr, data, strb, 0, rdata, error, completed);
    if (addr == HT_WRITE && error) model.table_write_refused(entry);
    if (addr == THRESH && error) model.spill_write_refused();
    if (!completed) fail($sformatf("APB write of %h was cut off", addr));
    if (error != expect_error) begin
      fail($sformatf("APB write of %h to %h ended %s", data, addr, error ? "with pslverr" : "without pslverr"));
    end
    if (!error) apply_write(addr, data, strb);
    if (addr == CTRL) model.enable_changing = 0;
  endtask

  task automatic reg_read_work(bit [11:0] addr, output bit [31:0] data, input bit expect_error);
    bit error;
    bit completed;
    apb_transfer(0, addr, 32'h0, 4'h0, 0, data, error, completed);
    if (!completed) fail($sformatf("APB read of %h was cut off", addr));
    if (error != expect_error) begin
      fail($sformatf("APB read of %h ended %s", addr, error ? "with pslverr" : "without pslverr"));
    end
  endtask

  task automatic reg_expect_work(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read_work(addr, value, 0);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic write_entry_work(int entry, bit [255:0] value);
    for (int word = 0; word < 8; word++) begin
      reg_write_work(HT_DATA + 12'(4 * word), value[32 * word +: 32], 0, 4'hf);
    end
    reg_write_work(HT_WRITE, entry, 0, 4'hf);
  endtask

  function automatic bit [255:0] make_entry(int entry, int version);
    bit [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = {8'(entry), 8'(version), 8'(word), 8'h5a ^ 8'(entry * 7 + word)};
    end
    return value;
  endfunction

  // Start-up and shutdown

  task automatic wait_ready_work();
    bit [31:0] value;
    int polls;
    polls = 0;
    forever begin
      reg_read_work(STATUS, value, 0);
      if (value[0]) break;
      if (value != 0) fail($sformatf("STATUS reads %h during the initialization sweep, expected 0", value));
      polls++;
      if (polls > 50) fail("STATUS.ready never rose after rst_n");
    end
  endtask

  function automatic void reset_shadows();
    ctrl_shadow = 0;
    thresh_shadow = 32'h0000_1008;
    seed_shadow = 0;
    ht_write_shadow = 0;
    for (int word = 0; word < 8; word++) ht_data_shadow[word] = 0;
  endfunction

  // Drop what the parser still had to send; the parser is reset with the block
  function automatic void flush_source();
    source_desc.delete();
    source_after.delete();
    offering_desc = 0;
    in_valid = 1'b0;
  endfunction

  function automatic void reset_bench_state();
    dispatch_log.delete();
    accept_desc.delete();
    accept_cycle.delete();
    transfers_in = 0;
    transfers_cmp = 0;
    transfers_dsp = 0;
    hold_header.delete();
    hold_payload.delete();
    hold_completion.delete();
    hold_everything = 0;
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    time_jitter = 0;
    keep_percent = 0;
    keep_delay = 4;
    ready_mode = 0;
    ready_percent = 100;
    cmp_paused = 0;
    probe_armed = 0;
    follow_armed = 0;
    follow_now = 0;
  endfunction

  task automatic power_up_work(int entries);
    bit [31:0] value;
    apb_idle();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    flush_source();
    cmp_queue.delete();
    schedule.delete();
    scheduled = 0;
    held_events.delete();
    held_ids.delete();
    held_kinds.delete();
    offering_event = 0;
    cmp_valid = 1'b0;
    repeat (3) @(posedge apb_clk);
    #1.3;
    apb_rst_n = 1'b1;
    @(negedge clk);
    model.clk_reset();
    reset_shadows();
    reset_bench_state();
    rst_n = 1'b1;
    wait_ready_work();
    if (sweep_watch) fail("STATUS.ready rose before cmp_ready");
    reg_read_work(STATUS, value, 0);
    if (value[2:0] !== 3'b011 || value[25:16] !== 0) begin
      fail($sformatf("STATUS reads %h after the sweep, expected ready, idle, disabled and no context", value));
    end
    if (num_cores == 0) begin
      reg_read_work(ID, value, 0);
      if (value[31:8] !== 24'h504853) fail($sformatf("ID reads %h, expected 504853 in bits 31 to 8", value));
      if (value[7:0] < 32 || value[7:0] > 64 || value[2:0] != 0) begin
        fail($sformatf("ID reads %h: NUM_CORES %0d is not a multiple of 8 from 32 to 64", value, value[7:0]));
      end
      num_cores = value[7:0];
      cluster_size = num_cores / 8;
      model.set_cores(num_cores);
      $display("ID: %0d cores in eight clusters of %0d", num_cores, cluster_size);
    end
    for (int entry = 0; entry < entries; entry++) begin
      entry_value[entry] = make_entry(entry, 0);
      write_entry_work(entry, entry_value[entry]);
    end
  endtask

  task automatic enable_block();
    reg_write(CTRL, 32'h1);
  endtask

  // Every accepted descriptor is dispatched or counted, and the counters agree
  task automatic check_drained_work(string what);
    bit [31:0] value;
    bit [31:0] held;
    longint low;
    longint high;
    if (held_events.size() > 0) fail($sformatf("%s: bench left %0d handlers held", what, held_events.size()));
    wait_idle_work(40, 20000, what);
    if (model.waiting_dispatches() != 0) begin
      fail($sformatf("%s: %0d accepted descriptors were never dispatched", what, model.waiting_dispatches()));
    end
    reg_read_work(STATUS, value, 0);
    if (value[0] !== 1'b1 || value[1] !== 1'b1) fail($sformatf("%s: STATUS %h is not ready and idle", what, value));
    if (value[25:16] != model.valid_contexts(cycle)) begin
      fail($sformatf("%s: STATUS counts %0d valid contexts, expected %0d", what, value[25:16], model.valid_contexts(cycle)));
    end
    model.held_bounds(low, high);
    held = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read_work(COUNTER_BASE + 12'(4 * index), value, 0);
      if (index == HELD) begin
        held = value;
        if (value < low || value > high) begin
          fail($sformatf("%s: HELD is %0d, expected %0d to %0d", what, value, low, high));
        end
      end else if (index == REPLAY) begin
        if (value != held) fail($sformatf("%s: REPLAY is %0d, HELD %0d; every held descriptor must be replayed", what, value, held));
      end else if (value != 32'(model.counts[index])) begin
        fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name(index), value, model.counts[index]));
      end
    end
    $display("%s: %0d accepted, %0d dispatched, %0d held, %0d events; counters agree (%0d exact and %0d bounded core picks, %0d of them during a THRESH write)",
             what, model.counts[DESC_IN], model.counts[DISPATCH], held, model.counts[EVENTS],
             model.exact_picks, model.bounded_picks, model.window_picks);
  endtask

  // Common steps run in one service process, and the tests only post requests to it. This
  // keeps each step's code in one place in the generated model instead of at every call.
  int service_command;
  int service_number;
  int service_done;
  bit [31:0] service_a;
  bit [31:0] service_b;
  bit service_flag;
  bit [3:0] service_strb;
  string service_text;
  bit [31:0] service_result;

  localparam int DO_WAIT_IDLE = 1;
  localparam int DO_WRITE = 2;
  localparam int DO_READ = 3;
  localparam int DO_EXPECT = 4;
  localparam int DO_ENTRY = 5;
  localparam int DO_READY = 6;
  localparam int DO_POWER_UP = 7;
  localparam int DO_DRAINED = 8;

  task automatic service(int command, bit [31:0] a = 0, bit [31:0] b = 0, bit flag = 0, bit [3:0] strb = 4'hf,
                         string text = "");
    int number;
    service_command = command;
    service_a = a;
    service_b = b;
    service_flag = flag;
    service_strb = strb;
    service_text = text;
    service_number++;
    number = service_number;
    wait (service_done == number);
  endtask

  initial begin
    service_number = 0;
    service_done = 0;
    forever begin
      wait (service_number != service_done);
      case (service_command)
        DO_WAIT_IDLE: wait_idle_work(service_a, service_b, service_text);
        DO_WRITE: reg_write_work(service_a[11:0], service_b, service_flag, service_strb);
        DO_READ: reg_read_work(service_a[11:0], service_result, service_flag);
        DO_EXPECT: reg_expect_work(service_a[11:0], service_b, service_text);
        DO_ENTRY: write_entry_work(service_a, entry_value[service_a]);
        DO_READY: wait_ready_work();
        DO_POWER_UP: power_up_work(service_a);
        DO_DRAINED: check_drained_work(service_text);
        default: fail("unknown service request");
      endcase
      service_done = service_number;
    end
  end

  task automatic wait_idle(int quiet, longint limit, string what);
    service(DO_WAIT_IDLE, quiet, limit, 0, 4'hf, what);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0, bit [3:0] strb = 4'hf);
    service(DO_WRITE, addr, data, expect_error, strb);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    service(DO_READ, addr, 0, expect_error);
    data = service_result;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
    service(DO_EXPECT, addr, expected, 0, 4'hf, what);
  endtask

  task automatic write_entry(int entry, bit [255:0] value);
    entry_value[entry] = value;
    service(DO_ENTRY, entry);
  endtask

  task automatic wait_ready();
    service(DO_READY);
  endtask

  task automatic power_up(int entries = 4);
    service(DO_POWER_UP, entries);
  endtask

  task automatic check_drained(string what);
    service(DO_DRAINED, 0, 0, 0, 4'hf, what);
  endtask

  // Tests

  // Sustained workload: three-packet messages back to back, every payload and completion held
  task automatic test_workload();
    int messages;
    longint first;
    longint last;
    real gbps;
    bit [31:0] held;
    bit [31:0] accepted;
    messages = 2000;
    void'($value$plusargs("messages=%d", messages));
    power_up();
    time_header = 24;
    time_payload = 48;
    time_completion = 16;
    enable_block();
    for (int message = 0; message < messages; message++) begin
      bit [23:0] id;
      id = 24'h010000 + message;
      send_header(id, message % 4);
      send_payload(id);
      send_completion(id);
    end
    wait_accepted(3 * messages, 40 * messages, "workload");
    wait_idle(40, 20000, "workload");
    first = dispatch_log[0].cycle;
    last = dispatch_log[$].cycle;
    gbps = real'(dispatch_log.size()) * 1024.0 / (real'(last - first + 1) * period_ns);
    reg_read(COUNTER_BASE + 4 * HELD, held);
    reg_read(COUNTER_BASE + 4 * DESC_IN, accepted);
    $display("workload: %0d messages of three 128-byte packets (header, payload, completion), consecutive IDs, offered back to back",
             messages);
    $display("workload: handlers end 24 (header), 48 (payload) and 16 (completion) cycles after the dispatch, dsp_ready always high");
    $display("workload: %0d of %0d payloads and completions held (%0.1f%%), %0d dispatches over %0d cycles",
             held, 2 * messages, 100.0 * real'(held) / real'(2 * messages), dispatch_log.size(), last - first + 1);
    $display("FIGURE dispatch_gbps %0.1f", gbps);
    if (gbps < 400.0) fail($sformatf("sustained workload dispatches %0.1f Gb/s, below 400", gbps));
    check_drained("workload");
  endtask

  // One long message at line rate while its header handler runs
  task automatic test_long_message();
    bit [23:0] id;
    int payloads;
    longint start;
    longint header_done;
    longint last;
    int count;
    real gbps;
    payloads = 1000;
    power_up();
    time_header = 300;
    time_payload = 48;
    time_completion = 16;
    enable_block();
    id = 24'h2a0001;
    send_header(id, 1);
    wait_dispatch(id, KIND_HEADER, 0, 200, "long message");
    start = cycle + 2;
    for (int payload = 0; payload < payloads; payload++) begin
      send_payload(id, start + (payload * 32) / 15);
    end
    send_completion(id, start + (payloads * 32) / 15);
    wait_accepted(payloads + 2, 4 * payloads + 1000, "long message");
    wait_idle(40, 20000, "long message");
    header_done = model.latest(id).header_done_at;
    count = count_dispatches(id, KIND_PAYLOAD);
    last = dispatch_log[find_dispatch(id, KIND_PAYLOAD, payloads - 1)].cycle;
    if (count != payloads) fail($sformatf("long message: %0d of %0d payloads dispatched", count, payloads));
    gbps = real'(payloads) * 1024.0 / (real'(last - header_done) * period_ns);
    $display("long message: 1 header (300-cycle handler), %0d payloads offered 15 in every 32 cycles, 48-cycle handlers",
             payloads);
    $display("FIGURE long_message_gbps %0.1f", gbps);
    if (gbps < 400.0) fail($sformatf("long message dispatched at %0.1f Gb/s from its header-done, below 400", gbps));
    check_drained("long message");
  endtask

  // Latency of a payload whose header is done, idle cores, nothing else going on
  task automatic test_latency();
    bit [23:0] id;
    power_up();
    time_header = 20;
    time_payload = 30;
    time_completion = 10;
    enable_block();
    id = 24'h3b0002;
    send_header(id, 2);
    wait_dispatch(id, KIND_HEADER, 0, 200, "latency");
    wait_idle(40, 2000, "latency");
    probe_desc = as_dispatched(body_desc(id, KIND_PAYLOAD));
    probe_armed = 1;
    probe_accepted = -1;
    probe_latency = -1;
    send(probe_desc);
    wait_dispatch(id, KIND_PAYLOAD, 0, 200, "latency");
    if (probe_latency < 0) fail("latency probe saw no dispatch");
    $display("latency: payload accepted at cycle %0d, dsp_valid after %0d cycles", probe_accepted, probe_latency);
    $display("FIGURE dispatch_latency_cycles %0d", probe_latency);
    if (probe_latency > 8) fail($sformatf("payload latency %0d cycles, above 8", probe_latency));
    send_completion(id);
    check_drained("latency");
  endtask

  // R2: header-done with an empty list, P1 dispatched, C held behind P1, P1 ends
  task automatic test_r2_order();
    bit [23:0] id;
    int released;
    power_up();
    time_header = 20;
    time_payload = 30;
    time_completion = 10;
    enable_block();
    id = 24'h400010;
    hold_payload[id] = 1;
    send_header(id, 1);
    wait_dispatch(id, KIND_HEADER, 0, 200, "r2_order");
    wait_idle(40, 2000, "r2_order header-done");
    send_payload(id);
    wait_dispatch(id, KIND_PAYLOAD, 0, 200, "r2_order");
    clk_cycles(20);
    send_completion(id);
    wait_accepted(3, 200, "r2_order");
    clk_cycles(100);
    if (count_dispatches(id, KIND_COMPLETION) != 0) fail("r2_order: completion dispatched while P1 still runs");
    released = release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2);
    hold_payload.delete(id);
    wait_dispatch(id, KIND_COMPLETION, 0, 200, "r2_order: completion after P1's handler-done");
    wait_idle(40, 2000, "r2_order");
    // the completion's handler-done freed the context, so the ID starts a new message
    send_header(id, 1);
    wait_dispatch(id, KIND_HEADER, 1, 200, "r2_order: reuse of the freed context");
    send_completion(id);
    check_drained("r2_order");
  endtask

  // S1: a message with no payloads whose completion arrives while the header handler runs
  task automatic test_s1_no_payload();
    bit [23:0] id;
    power_up();
    time_header = 20;
    time_completion = 10;
    enable_block();
    id = 24'h410020;
    hold_header[id] = 1;
    send_header(id, 2);
    send_completion(id);
    wait_accepted(2, 200, "s1_no_payload");
    clk_cycles(60);
    if (count_dispatches(id, KIND_COMPLETION) != 0) fail("s1_no_payload: completion dispatched before the header-done");
    void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(id);
    wait_dispatch(id, KIND_COMPLETION, 0, 200, "s1_no_payload");
    wait_idle(40, 2000, "s1_no_payload");
    send_header(id, 3);
    wait_dispatch(id, KIND_HEADER, 1, 200, "s1_no_payload: reuse");
    send_completion(id);
    check_drained("s1_no_payload");
  endtask

  // R10: back-to-back dispatches of messages with different handler entries
  task automatic test_r10_handler_entry();
    bit [23:0] ids[4];
    power_up(4);
    time_header = 30;
    time_payload = 30;
    time_completion = 10;
    enable_block();
    for (int index = 0; index < 4; index++) ids[index] = 24'h420030 + index;
    send_header(ids[0], 1);
    send_header(ids[1], 2);
    wait_idle(40, 2000, "r10 headers");
    // a header then another message's payload, on consecutive cycles, in both orders
    send_header(ids[2], 3);
    send_payload(ids[0]);
    send_payload(ids[1]);
    send_header(ids[3], 0);
    send_payload(ids[2]);
    send_payload(ids[0]);
    wait_idle(40, 2000, "r10 mixed");
    for (int index = 0; index < 4; index++) send_completion(ids[index]);
    check_drained("r10_handler_entry");
  endtask

  // Same-message events on consecutive cycles
  task automatic test_consecutive();
    bit [23:0] id;
    power_up();
    time_header = 12;
    time_payload = 16;
    time_completion = 8;
    enable_block();
    id = 24'h430040;
    // payloads every cycle across the header-done, then a burst of handler-dones
    send_header(id, 1);
    for (int payload = 0; payload < 24; payload++) send_payload(id);
    send_completion(id);
    wait_idle(40, 4000, "consecutive");
    // handler-dones on consecutive cycles reach zero together with the completion
    id = 24'h430041;
    hold_payload[id] = 1;
    send_header(id, 2);
    wait_idle(40, 2000, "consecutive header");
    for (int payload = 0; payload < 6; payload++) send_payload(id);
    wait_idle(20, 2000, "consecutive payloads");
    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(id);
    send_completion(id, cycle + 6);
    check_drained("consecutive");
  endtask

  // A handler-table write while the entry is in use: old or new entry, never a mixture
  task automatic test_table_update();
    bit [23:0] id;
    power_up(2);
    time_header = 10;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    fork
      begin
        for (int message = 0; message < 120; message++) begin
          id = 24'h440000 + message;
          send_header(id, 1, cycle + 4 * message);
          send_payload(id, cycle + 4 * message + 1);
          send_completion(id, cycle + 4 * message + 2);
        end
      end
      begin
        clk_cycles(60);
        for (int version = 1; version < 3; version++) begin
          entry_value[1] = make_entry(1, version);
          write_entry(1, entry_value[1]);
        end
      end
    join
    check_drained("table_update");
  endtask

  // R3: a payload arrives on every cycle of a release
  task automatic test_r3_append_race();
    bit [23:0] id;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    id = 24'h500050;
    hold_header[id] = 1;
    hold_payload[id] = 1;
    send_header(id, 1);
    for (int payload = 0; payload < 30; payload++) send_payload(id);
    wait_accepted(31, 400, "r3_append_race");
    for (int payload = 0; payload < 120; payload++) send_payload(id);
    wait_accepted(41, 400, "r3_append_race");
    void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(id);
    wait_accepted(151, 1000, "r3_append_race");
    wait_idle(40, 4000, "r3_append_race release");
    if (count_dispatches(id, KIND_PAYLOAD) != 150) fail("r3_append_race: not every payload was dispatched");
    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(id);
    send_completion(id);
    check_drained("r3_append_race");
  endtask

  // R4: more than 63 payloads outstanding on one message, held and then running
  task automatic test_r4_deep_count();
    bit [31:0] value;
    bit [23:0] id;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    id = 24'h510060;
    hold_header[id] = 1;
    hold_payload[id] = 1;
    send_header(id, 2);
    for (int payload = 0; payload < 100; payload++) send_payload(id);
    send_completion(id);
    wait_accepted(102, 1000, "r4_deep_count");
    clk_cycles(20);
    reg_read(STATUS, value);
    if (value[1] !== 1'b0 || value[25:16] != 1) fail($sformatf("r4_deep_count: STATUS %h with 101 descriptors held", value));
    void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(id);
    wait_idle(40, 4000, "r4_deep_count release");
    if (count_dispatches(id, KIND_PAYLOAD) != 100) fail("r4_deep_count: not every payload was dispatched");
    // 100 handlers running; the completion waits for the last of them
    void'(release_held(id, KIND_PAYLOAD, 99, 3, cycle + 2));
    clk_cycles(400);
    if (count_dispatches(id, KIND_COMPLETION) != 0) fail("r4_deep_count: completion dispatched with one payload handler running");
    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(id);
    wait_dispatch(id, KIND_COMPLETION, 0, 200, "r4_deep_count");
    check_drained("r4_deep_count");
  endtask

  // S4: more release requests at once than the request FIFO holds. A third payload of each
  // message arrives while its request still waits, and a short THRESH.age lets those
  // payloads in between the header-dones.
  task automatic test_s4_overflow();
    bit [23:0] id;
    bit [23:0] ids[512];
    longint start;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    reg_write(THRESH, 32'h0000_0108);
    for (int message = 0; message < 40; message++) begin
      id = 24'h520000 + message * 3;
      hold_header[id] = 1;
      send_header(id, message % 4);
    end
    for (int round = 0; round < 2; round++) begin
      for (int message = 0; message < 40; message++) send_payload(24'h520000 + message * 3);
    end
    wait_accepted(120, 2000, "s4_overflow");
    clk_cycles(20);
    for (int message = 0; message < 40; message++) begin
      id = 24'h520000 + message * 3;
      void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2 + message));
      hold_header.delete(id);
    end
    for (int message = 0; message < 40; message++) send_payload(24'h520000 + message * 3, cycle + 3);
    wait_idle(40, 4000, "s4_overflow release");
    for (int message = 0; message < 40; message++) send_completion(24'h520000 + message * 3);
    wait_idle(40, 4000, "s4_overflow completions");
    // every one of the 512 handles asks for a completion release at once
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) begin
        id = id_for_set(17'h03000 + 17'(way * 1111), 7'(set), 17'd0);
        hold_header[id] = 1;
        send_header(id, set % 4);
        send_completion(id);
      end
    end
    wait_idle(40, 8000, "s4_overflow every handle");
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) begin
        id = id_for_set(17'h03000 + 17'(way * 1111), 7'(set), 17'd0);
        void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2 + 128 * way + set));
        hold_header.delete(id);
      end
    end
    wait_idle(40, 8000, "s4_overflow completion releases");

    // every handle releases a held payload, and a second payload of each message comes four
    // cycles after its header-done, while many releases still wait. A message then keeps
    // three entries, so the 512 lists do not fit the store at once and ways 0 and 1 go first.
    for (int handle = 0; handle < 512; handle++) begin
      ids[handle] = id_for_set(17'h03800 + 17'((handle / 128) * 1111), 7'(handle), 17'd0);
      hold_header[ids[handle]] = 1;
      send_header(ids[handle], handle % 4);
    end
    wait_idle(40, 8000, "s4_overflow every handle again");
    for (int handle = 0; handle < 512; handle++) begin
      if (dispatch_log[find_dispatch(ids[handle], KIND_HEADER)].ctx != 9'(handle)) begin
        fail($sformatf("s4_overflow: message %h got handle %h, expected %h", ids[handle],
                       dispatch_log[find_dispatch(ids[handle], KIND_HEADER)].ctx, 9'(handle)));
      end
    end
    for (int first = 0; first < 512; first += 256) begin
      for (int handle = first; handle < first + 256; handle++) send_payload(ids[handle]);
      wait_idle(40, 4000, "s4_overflow payloads held");
      start = cycle + 4;
      for (int handle = first; handle < first + 256; handle++) begin
        void'(release_held(ids[handle], KIND_HEADER, -1, 1, start + handle - first));
        hold_header.delete(ids[handle]);
        send_payload(ids[handle], start + handle - first + 4);
      end
      wait_idle(40, 8000, "s4_overflow payload releases");
      for (int handle = first; handle < first + 256; handle++) begin
        if (count_dispatches(ids[handle], KIND_PAYLOAD) != 2) begin
          fail($sformatf("s4_overflow: handle %h dispatched %0d of 2 payloads", 9'(handle),
                         count_dispatches(ids[handle], KIND_PAYLOAD)));
        end
        send_completion(ids[handle]);
      end
      wait_idle(40, 4000, "s4_overflow payload completions");
    end
    check_drained("s4_overflow");
  endtask

  // The pending store fills and in_ready falls; completion events still flow
  task automatic test_pending_full();
    bit [23:0] id;
    bit [23:0] other;
    longint accepted;
    longint stalled;
    longint start;
    longint first_fill;
    longint start_fill;
    longint expected;
    int messages;
    power_up();
    time_header = 20;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    other = 24'h530001;
    hold_payload[other] = 1;
    send_header(other, 1);
    wait_idle(40, 2000, "pending_full other");
    for (int payload = 0; payload < 20; payload++) send_payload(other);
    wait_idle(20, 2000, "pending_full other payloads");
    id = 24'h530002;
    hold_header[id] = 1;
    send_header(id, 2);
    for (int payload = 0; payload < 1100; payload++) send_payload(id);
    accepted = transfers_in;
    stalled = 0;
    start = cycle;
    while (stalled < 200) begin
      @(posedge clk);
      if (transfers_in != accepted) begin
        accepted = transfers_in;
        stalled = 0;
      end else begin
        stalled++;
      end
      if (cycle - start > 6000) fail("pending_full: the input never stopped");
    end
    accepted = transfers_in - 22;
    $display("pending_full: in_ready fell with %0d payloads held", accepted);
    if (accepted < 1000 || accepted > 1024) fail($sformatf("pending_full: %0d payloads held when in_ready fell, expected 1,000 to 1,024", accepted));
    // events are taken while the store is full
    void'(release_held(other, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(other);
    clk_cycles(60);
    if (transfers_cmp < 21) fail("pending_full: completion events not taken while the pending store is full");
    void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(id);
    wait_idle(40, 20000, "pending_full release");
    if (count_dispatches(id, KIND_PAYLOAD) != 1100) fail("pending_full: not every payload was dispatched");
    send_completion(id);
    send_completion(other);
    wait_idle(40, 4000, "pending_full first fill");

    // Lists of one, two and then three payloads fill the store. Each completion comes after
    // its payload handlers have ended, so it is dispatched at once and the entry that its
    // list kept as the tail comes back.
    for (int length = 1; length <= 3; length++) begin
      messages = 1000 / (length + 1);
      expected = transfers_in + messages * (length + 1);
      for (int message = 0; message < messages; message++) begin
        id = id_for_set(17'h05800 + 17'(4 * length + message / 128), 7'(message), 17'd0);
        hold_header[id] = 1;
        send_header(id, message % 4);
        for (int payload = 0; payload < length; payload++) send_payload(id);
      end
      wait_accepted(expected, 6000, $sformatf("pending_full lists of %0d", length));
      wait_idle(40, 8000, "pending_full lists held");
      for (int message = 0; message < messages; message++) begin
        id = id_for_set(17'h05800 + 17'(4 * length + message / 128), 7'(message), 17'd0);
        void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2 + message));
        hold_header.delete(id);
      end
      wait_idle(40, 8000, "pending_full lists released");
      for (int message = 0; message < messages; message++) begin
        id = id_for_set(17'h05800 + 17'(4 * length + message / 128), 7'(message), 17'd0);
        if (count_dispatches(id, KIND_PAYLOAD) != length) begin
          fail($sformatf("pending_full: message %h dispatched %0d of %0d payloads", id, count_dispatches(id, KIND_PAYLOAD), length));
        end
        send_completion(id);
      end
      wait_idle(40, 8000, "pending_full lists ended");
    end

    // every entry came back: a second fill holds as many
    id = 24'h530003;
    hold_header[id] = 1;
    send_header(id, 3);
    for (int payload = 0; payload < 1100; payload++) send_payload(id);
    first_fill = accepted;
    start_fill = transfers_in + 1;
    accepted = transfers_in;
    stalled = 0;
    start = cycle;
    while (stalled < 200) begin
      @(posedge clk);
      if (transfers_in != accepted) begin
        accepted = transfers_in;
        stalled = 0;
      end else begin
        stalled++;
      end
      if (cycle - start > 6000) fail("pending_full: the input never stopped on the second fill");
    end
    accepted = transfers_in - start_fill;
    if (accepted != first_fill) fail($sformatf("pending_full: the second fill held %0d payloads, the first %0d", accepted, first_fill));
    void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(id);
    wait_idle(40, 20000, "pending_full second release");
    send_completion(id);
    check_drained("pending_full");
  endtask

  // The fabric stops taking dispatches: in_ready falls, events still flow
  task automatic test_dispatch_stop();
    bit [23:0] id;
    longint accepted;
    power_up();
    time_header = 20;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    id = 24'h540001;
    send_header(id, 3);
    wait_idle(40, 2000, "dispatch_stop header");
    ready_mode = 2;
    for (int payload = 0; payload < 40; payload++) send_payload(id);
    for (int index = 0; index < 30; index++) push_event(event_word(3, 0, 0, 0, 0));
    clk_cycles(200);
    accepted = transfers_in - 1;
    $display("dispatch_stop: %0d payloads taken with dsp_ready low", accepted);
    if (accepted > 16) fail($sformatf("dispatch_stop: %0d descriptors accepted with dsp_ready low, more than the queue holds", accepted));
    if (cmp_queue.size() != 0) fail("dispatch_stop: completion events not taken while dispatch is blocked");
    ready_mode = 0;
    send_completion(id);
    check_drained("dispatch_stop");
  endtask

  // R5: back-to-back headers after reset, back-to-back payloads one below the spill threshold
  task automatic test_r5_back_to_back();
    bit [23:0] ids[9];
    int first;
    int expected[9];
    bit [23:0] id;
    power_up();
    time_header = 20;
    enable_block();
    for (int index = 0; index < 9; index++) begin
      ids[index] = 24'h600000 + 5 * index;
      hold_header[ids[index]] = 1;
      send_header(ids[index], index % 4);
    end
    wait_idle(40, 2000, "r5 headers");
    // cluster loads count the pick of the cycle before
    for (int index = 0; index < 8; index++) expected[index] = index * cluster_size;
    expected[8] = 1;
    for (int index = 0; index < 9; index++) begin
      first = find_dispatch(ids[index], KIND_HEADER);
      if (dispatch_log[first].core != expected[index]) begin
        fail($sformatf("r5: header %0d after reset went to core %0d, expected %0d", index, dispatch_log[first].core, expected[index]));
      end
    end
    if (dispatch_log[1].cycle != dispatch_log[0].cycle + 1) $display("r5: note, the first two headers left on cycles %0d and %0d", dispatch_log[0].cycle, dispatch_log[1].cycle);
    // the first message's header ends; its cluster 0 then holds core 1 (header 9) only
    void'(release_held(ids[0], KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(ids[0]);
    wait_idle(40, 2000, "r5 header-done");
    reg_write(THRESH, 32'h0000_1002);
    id = ids[0];
    hold_payload[id] = 1;
    // with the threshold at 2, every core of cluster 0 but core 1 takes one payload and
    // every core but the last a second, so the last core is the only one below the threshold
    for (int payload = 0; payload < 2 * (cluster_size - 1); payload++) send_payload(id);
    wait_idle(40, 2000, "r5 fill");
    send_payload(id);
    send_payload(id);
    wait_idle(40, 2000, "r5 pair");
    first = find_dispatch(id, KIND_PAYLOAD, 2 * (cluster_size - 1));
    $display("r5: payloads one below the threshold went to cores %0d and %0d", dispatch_log[first].core, dispatch_log[first + 1].core);
    if (dispatch_log[first].core != cluster_size - 1 || dispatch_log[first + 1].core != cluster_size + 1) begin
      fail($sformatf("r5: payloads one below the spill threshold went to cores %0d and %0d, expected %0d and then a spill to %0d",
                     dispatch_log[first].core, dispatch_log[first + 1].core, cluster_size - 1, cluster_size + 1));
    end
    release_everything(cycle + 2);
    hold_header.delete();
    hold_payload.delete();
    wait_idle(40, 2000, "r5 drain");
    for (int index = 0; index < 9; index++) send_completion(ids[index]);
    check_drained("r5_back_to_back");
  endtask

  // S2: the preferred cluster comes from the header-done's core
  task automatic test_s2_cluster();
    bit [23:0] id;
    int header;
    int done_core;
    power_up();
    time_payload = 20;
    time_completion = 10;
    enable_block();
    id = 24'h610001;
    hold_header[id] = 1;
    send_header(id, 1);
    for (int payload = 0; payload < 4; payload++) send_payload(id);
    wait_idle(40, 2000, "s2 header");
    header = find_dispatch(id, KIND_HEADER);
    // the fabric ran the header handler in the middle of cluster 5 and drains core 0 itself
    done_core = 5 * cluster_size + cluster_size / 2;
    held_events.delete();
    held_ids.delete();
    held_kinds.delete();
    hold_header.delete(id);
    push_event(event_word(EVENT_HEADER_DONE, done_core, dispatch_log[header].ctx, id, 1'b1));
    push_event(event_word(EVENT_CORE_FREE, dispatch_log[header].core, 9'd0, 24'd0, 1'b0));
    wait_idle(40, 2000, "s2 release");
    for (int payload = 0; payload < 4; payload++) begin
      int index;
      index = find_dispatch(id, KIND_PAYLOAD, payload);
      if (dispatch_log[index].core / cluster_size != 5) begin
        fail($sformatf("s2: payload went to core %0d, outside cluster 5 of the header-done on core %0d",
                       dispatch_log[index].core, done_core));
      end
    end
    send_completion(id);
    check_drained("s2_cluster");
  endtask

  // S3: a done event with keep leaves its load unit taken until the core-free
  task automatic test_s3_keep();
    bit [23:0] ids[4];
    int index;
    power_up();
    time_header = 20;
    time_completion = 10;
    enable_block();
    for (int message = 0; message < 4; message++) ids[message] = 24'h620000 + 9 * message;
    // header 0 ends with keep: core 0 stays loaded, so the next header goes to the first core
    // of cluster 1
    hold_header[ids[0]] = 1;
    send_header(ids[0], 1);
    wait_idle(40, 2000, "s3 first");
    index = find_dispatch(ids[0], KIND_HEADER);
    held_events.delete();
    held_ids.delete();
    held_kinds.delete();
    hold_header.delete(ids[0]);
    push_event(event_word(EVENT_HEADER_DONE, dispatch_log[index].core, dispatch_log[index].ctx, ids[0], 1'b1));
    wait_idle(40, 2000, "s3 keep");
    hold_header[ids[1]] = 1;
    send_header(ids[1], 2);
    wait_idle(40, 2000, "s3 second");
    if (dispatch_log[find_dispatch(ids[1], KIND_HEADER)].core != cluster_size) fail("s3: a done event with keep freed the core's load");
    // the core-free releases core 0, and one on an idle core saturates at 0
    push_event(event_word(EVENT_CORE_FREE, 0, 9'd0, 24'd0, 1'b0));
    push_event(event_word(EVENT_CORE_FREE, 2 * cluster_size + cluster_size / 2, 9'd0, 24'd0, 1'b0));
    wait_idle(40, 2000, "s3 core-free");
    send_header(ids[2], 3);
    wait_idle(40, 2000, "s3 third");
    if (dispatch_log[find_dispatch(ids[2], KIND_HEADER)].core != 0) fail("s3: the core-free did not release core 0");
    hold_header.delete();
    release_everything(cycle + 2);
    for (int message = 0; message < 3; message++) send_completion(ids[message]);
    check_drained("s3_keep");
  endtask

  // A set with four ways taken, a fifth header and the freed way
  task automatic test_full_set();
    bit [23:0] ids[6];
    int index;
    power_up();
    time_header = 20;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    for (int message = 0; message < 6; message++) begin
      ids[message] = id_for_set(17'h0a5a + 17'(message * 977), 7'd37, 17'd0);
    end
    for (int message = 0; message < 4; message++) begin
      hold_header[ids[message]] = 1;
      send_header(ids[message], message);
    end
    wait_idle(40, 2000, "full_set four ways");
    send_header(ids[4], 0);
    send_payload(ids[4]);
    send_completion(ids[4]);
    wait_idle(40, 2000, "full_set fifth");
    if (count_dispatches(ids[4], KIND_HEADER) != 0) fail("full_set: a fifth header in a full set was dispatched");
    // way 1 ends its message; the next header of the set takes way 1
    void'(release_held(ids[1], KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(ids[1]);
    send_completion(ids[1], cycle + 40);
    wait_idle(40, 2000, "full_set free");
    send_header(ids[5], 1);
    wait_idle(40, 2000, "full_set reuse");
    index = find_dispatch(ids[5], KIND_HEADER);
    if (index < 0 || dispatch_log[index].ctx[8:7] != 1) fail("full_set: the new header did not take the freed way 1");
    hold_header.delete();
    release_everything(cycle + 2);
    send_completion(ids[0]);
    send_completion(ids[2]);
    send_completion(ids[3]);
    send_completion(ids[5]);
    check_drained("full_set");
  endtask

  // Protocol errors and discards, each counted once
  task automatic test_protocol_errors();
    bit [23:0] id;
    bit [23:0] late;
    int header;
    power_up();
    time_header = 20;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    id = 24'h710001;
    late = 24'h710002;
    hold_header[id] = 1;
    send_header(id, 1);
    wait_idle(40, 2000, "errors header");
    header = find_dispatch(id, KIND_HEADER);
    // second header, reserved kind, payload and completion of an unknown message
    send_header(id, 2);
    send({header_desc(id, 1)} | (128'h3 << 24));
    send_payload(24'h7100ff);
    send_completion(24'h7100fe);
    wait_idle(40, 2000, "errors descriptors");
    // events: wrong handle, wrong ID, reserved type, handler-done with nothing outstanding
    hold_header.delete(id);
    held_events.delete();
    held_ids.delete();
    held_kinds.delete();
    push_event(event_word(EVENT_HEADER_DONE, dispatch_log[header].core, dispatch_log[header].ctx ^ 9'h100, id, 1'b1));
    push_event(event_word(EVENT_HEADER_DONE, dispatch_log[header].core, dispatch_log[header].ctx, id ^ 24'h800000, 1'b1));
    push_event(event_word(3, dispatch_log[header].core, dispatch_log[header].ctx, id, 1'b0));
    push_event(event_word(EVENT_HANDLER_DONE, dispatch_log[header].core, dispatch_log[header].ctx, id, 1'b1));
    // with fewer than 64 cores, a core number past the last is discarded, loads included
    if (num_cores < 64) begin
      push_event(event_word(EVENT_HEADER_DONE, num_cores, dispatch_log[header].ctx, id, 1'b0));
      push_event(event_word(EVENT_CORE_FREE, 63, 9'd0, 24'd0, 1'b0));
    end
    push_event(event_word(EVENT_HEADER_DONE, dispatch_log[header].core, dispatch_log[header].ctx, id, 1'b0));
    // a second header-done
    push_event(event_word(EVENT_HEADER_DONE, dispatch_log[header].core, dispatch_log[header].ctx, id, 1'b1));
    wait_idle(40, 2000, "errors events");
    // second completion, payload after the completion
    hold_completion[id] = 1;
    send_completion(id);
    send_completion(id);
    send_payload(id);
    wait_idle(40, 2000, "errors completion");
    // a late payload while the completion runs, another after the context is freed
    send_payload(id);
    wait_idle(40, 2000, "errors late payload");
    void'(release_held(id, KIND_COMPLETION, -1, 1, cycle + 2));
    hold_completion.delete(id);
    wait_idle(40, 2000, "errors free");
    send_payload(id);
    // a mismatched done event with keep 0 still frees its core's load unit
    hold_header[late] = 1;
    send_header(late, 3);
    wait_idle(40, 2000, "errors late header");
    header = find_dispatch(late, KIND_HEADER);
    push_event(event_word(EVENT_HANDLER_DONE, dispatch_log[header].core, dispatch_log[header].ctx ^ 9'h001, late, 1'b0));
    wait_idle(40, 2000, "errors mismatch");
    hold_header.delete(late);
    release_everything(cycle + 2);
    send_completion(late);
    check_drained("protocol_errors");
  endtask

  // R8: random dsp_ready with each dispatch counted once; keep events and jitter
  task automatic test_r8_random_ready();
    int messages;
    bit [23:0] id;
    int size;
    messages = 400;
    power_up();
    time_header = 16;
    time_payload = 24;
    time_completion = 8;
    time_jitter = 40;
    keep_percent = 10;
    keep_delay = 6;
    ready_mode = 1;
    ready_percent = 55;
    enable_block();
    for (int message = 0; message < messages; message++) begin
      id = id_for_set(17'($urandom()), 7'(message % 96), 17'd0);
      while (model.id_in_use(id, cycle)) id = id_for_set(17'($urandom()), 7'(message % 96), 17'd0);
      size = $urandom_range(6);
      send_header(id, $urandom_range(3));
      for (int payload = 0; payload < size; payload++) send_payload(id);
      send_completion(id);
    end
    check_drained("r8_random_ready");
    time_jitter = 0;
    keep_percent = 0;
    ready_mode = 0;
  endtask

  // R8: rst_n falls while a dispatch is offered, with dsp_ready low and with it high
  task automatic test_r8_reset_offer();
    bit [23:0] id;
    longint taken;
    power_up();
    time_header = 20;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    for (int round = 0; round < 2; round++) begin
      id = 24'h810000 + round;
      send_header(id, 1);
      wait_idle(40, 2000, "r8_reset_offer header");
      ready_mode = 2;
      for (int payload = 0; payload < 6; payload++) send_payload(id);
      clk_cycles(30);
      if (!dsp_valid) fail("r8_reset_offer: no dispatch offered");
      // in the second round dsp_ready rises at the edge before rst_n falls, so the next edge
      // would take the offer if dsp_valid were still high
      @(negedge clk);
      if (round == 1) ready_mode = 0;
      taken = transfers_dsp;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      @(posedge clk);
      #0.01;
      if (transfers_dsp != taken) fail("r8_reset_offer: a dispatch was taken at the edge after rst_n fell");
      flush_source();
      model.clk_reset();
      reset_shadows();
      ready_mode = 0;
      clk_cycles(10);
      @(negedge clk);
      rst_n = 1'b1;
      wait_ready();
      // the fabric's handlers started before the reset end while the block is disabled
      wait_idle(40, 4000, "r8_reset_offer old events");
      enable_block();
      id = 24'h820000 + round;
      send_header(id, 2);
      send_completion(id);
      check_drained("r8_reset_offer");
    end
  endtask

  // Steady traffic for the reset and counter cases
  task automatic start_traffic(int messages, bit [23:0] base, int spacing, int entries = 4);
    for (int message = 0; message < messages; message++) begin
      bit [23:0] id;
      id = base + message;
      send_header(id, message % entries, cycle + spacing * message);
      send_payload(id, cycle + spacing * message + 1);
      send_payload(id, cycle + spacing * message + 2);
      send_completion(id, cycle + spacing * message + 3);
    end
  endtask

  // rst_n alone in mid-traffic, with an APB write in flight and an access in the first
  // apb_clk cycle after it. Events of handlers started before the reset are discarded
  // while disabled, and a table write cut by the reset leaves the other entries alone.
  // kind 0: table write in flight (S6), 1: THRESH write in flight, 2: no access, long handlers (S5)
  task automatic test_core_reset(int kind);
    bit [31:0] rdata;
    bit error;
    bit completed;
    bit [23:0] id;
    begin
      power_up(6);
      time_header = kind == 2 ? 300 : 30;
      time_payload = kind == 2 ? 400 : 60;
      time_completion = 20;
      enable_block();
      start_traffic(60, 24'h900000, 8, 5);
      clk_cycles(200);
      // stage a new entry 5 and write it while rst_n falls
      entry_value[5] = make_entry(5, 1 + kind);
      for (int word = 0; word < 8; word++) reg_write(HT_DATA + 12'(4 * word), entry_value[5][32 * word +: 32]);
      fork
        begin
          if (kind == 0) begin
            model.table_write_begin(5, entry_value[5], cycle);
            apb_transfer(1, HT_WRITE, 32'd5, 4'hf, 0, rdata, error, completed);
          end else if (kind == 1) begin
            model.spill_write_begin(4, cycle);
            apb_transfer(1, THRESH, 32'h0000_0c04, 4'hf, 0, rdata, error, completed);
          end else begin
            completed = 1;
            error = 0;
          end
        end
        begin
          repeat (3 + kind) @(posedge apb_clk);
          #2.1;
          rst_n = 1'b0;
        end
      join
      if (!completed) fail("the APB access in flight never ended");
      if (kind < 2 && error) $display("%s: the access in flight ended with pslverr", test_name);
      if (kind < 2 && !error) $display("%s: the access in flight ended without error", test_name);
      flush_source();
      model.clk_reset();
      reset_shadows();
      // a write that ends without error was applied; one refused by the reset may or may not
      // have been applied before the reset reached the table
      if (kind == 0 && !error) model.table_write(5, entry_value[5], cycle);
      if (kind == 0 && error) model.table_write_unknown(5, entry_value[5], cycle);
      clk_cycles(20);
      // first apb_clk cycle after rst_n rises
      @(posedge apb_clk);
      #0.5;
      rst_n = 1'b1;
      if (kind == 0) begin
        apb_transfer(0, STATUS, 32'h0, 4'h0, 1, rdata, error, completed);
        if (!completed || error) fail("STATUS read in the first cycle after rst_n failed");
        if (rdata != 0 && rdata[0] != 1'b1) fail($sformatf("STATUS reads %h during the sweep", rdata));
      end else begin
        apb_transfer(1, THRESH, 32'h0000_0c04, 4'hf, 1, rdata, error, completed);
        if (!completed) fail("write in the first cycle after rst_n never ended");
        if (!error) apply_write(THRESH, 32'h0000_0c04, 4'hf);
      end
      wait_ready();
      reg_expect(CTRL, 32'h0, "after rst_n");
      reg_expect(THRESH, thresh_shadow, "after rst_n");
      reg_expect(SEED, 32'h0, "after rst_n");
      reg_expect(COUNTER_BASE + 4 * DESC_IN, 32'h0, "after rst_n");
      // S5: the old handlers end while the block is disabled
      wait_idle(40, 4000, "old events after rst_n");
      reg_expect(COUNTER_BASE + 4 * EVENT_DROP, 32'(model.counts[EVENT_DROP]), "events after rst_n");
      enable_block();
      // the same IDs again get fresh contexts; entries 0 and 5 are checked by the dispatches
      time_header = 20;
      time_payload = 20;
      time_completion = 10;
      for (int message = 0; message < 8; message++) begin
        id = 24'h900000 + message;
        send_header(id, (message % 2) ? 5 : 0);
        send_payload(id);
        send_completion(id);
      end
      check_drained(test_name);
    end
  endtask

  task automatic test_r6_core_reset();
    test_core_reset(1);
  endtask

  task automatic test_s6_reset_write();
    test_core_reset(0);
  endtask

  task automatic test_s5_reset_drain();
    test_core_reset(2);
  endtask

  // R6: apb_rst_n alone in mid-traffic with an access in flight, after an odd number of
  // table writes, and an access in the first apb_clk cycle after it
  task automatic test_r6_apb_reset();
    bit [31:0] rdata;
    bit error;
    bit completed;
    bit [23:0] id;
    power_up(4);
    time_header = 30;
    time_payload = 60;
    time_completion = 20;
    enable_block();
    // a fifth table write makes the count odd; the traffic uses entry 0 only
    write_entry(0, entry_value[0]);
    start_traffic(160, 24'ha00000, 8, 1);
    clk_cycles(100);
    for (int round = 1; round < 4; round++) begin
      entry_value[round] = make_entry(round, 7);
      for (int word = 0; word < 8; word++) reg_write(HT_DATA + 12'(4 * word), entry_value[round][32 * word +: 32]);
      fork
        begin
          model.table_write_begin(round, entry_value[round], cycle);
          apb_transfer(1, HT_WRITE, 32'(round), 4'hf, 0, rdata, error, completed);
        end
        begin
          repeat (1 + round) @(posedge apb_clk);
          #4.2;
          apb_rst_n = 1'b0;
        end
      join
      if (completed) model.table_write(round, entry_value[round], cycle);
      else model.table_write_unknown(round, entry_value[round], cycle);
      if (completed) $display("r6_apb_reset: table write %0d ended before the reset", round);
      else $display("r6_apb_reset: table write %0d was cut off by the reset", round);
      repeat (3) @(posedge apb_clk);
      #1.0;
      apb_rst_n = 1'b1;
      apb_transfer(0, ID, 32'h0, 4'h0, 1, rdata, error, completed);
      if (!completed || error) fail("r6_apb_reset: ID read in the first cycle after apb_rst_n failed");
      if (rdata != {24'h504853, 8'(num_cores)}) fail($sformatf("r6_apb_reset: ID reads %h", rdata));
      reg_expect(CTRL, 32'h1, "after apb_rst_n");
      reg_expect(THRESH, thresh_shadow, "after apb_rst_n");
      for (int word = 0; word < 8; word++) reg_expect(HT_DATA + 12'(4 * word), ht_data_shadow[word], "staging after apb_rst_n");
    end
    wait_idle(40, 20000, "r6_apb_reset traffic");
    for (int message = 0; message < 8; message++) begin
      id = 24'ha10000 + message;
      send_header(id, message % 4);
      send_payload(id);
      send_completion(id);
    end
    check_drained("r6_apb_reset");
    for (int entry = 1; entry < 4; entry++) begin
      if (model.table_new[entry] == entry_value[entry]) $display("r6_apb_reset: entry %0d took the write cut off by the reset", entry);
      else $display("r6_apb_reset: entry %0d kept its value, the write cut off by the reset was never applied", entry);
    end
  endtask

  // R7: the seed is refused while enabled or with contexts valid, accepted after draining
  task automatic test_r7_seed();
    bit [23:0] id;
    power_up();
    time_header = 20;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    reg_write(SEED, 32'h0001_2345, 1);
    reg_expect(SEED, 32'h0, "seed refused while enabled");
    id = 24'hb00001;
    send_header(id, 1);
    wait_idle(40, 2000, "r7 context");
    reg_write(CTRL, 32'h0);
    reg_write(SEED, 32'h0001_2345, 1);
    reg_expect(SEED, 32'h0, "seed refused with a context valid");
    enable_block();
    send_completion(id);
    wait_idle(40, 2000, "r7 drain");
    reg_write(CTRL, 32'h0);
    reg_write(SEED, 32'h0001_2345, 0);
    reg_expect(SEED, 32'h0001_2345, "seed after draining");
    enable_block();
    // the dispatches' sets follow the new seed
    for (int message = 0; message < 8; message++) begin
      id = 24'hb10000 + 24'(message * 4099);
      send_header(id, message % 4);
      send_payload(id);
      send_completion(id);
    end
    check_drained("r7_seed");
  endtask

  // Register access rules and counters read while they count
  task automatic test_registers();
    bit [31:0] value;
    longint count_start;
    longint count_end;
    bit [31:0] rdata;
    bit error;
    bit completed;
    power_up(4);
    reg_expect(ID, {24'h504853, 8'(num_cores)}, "ID");
    reg_expect(THRESH, 32'h0000_1008, "THRESH reset");
    reg_expect(CTRL, 32'h0, "CTRL reset");
    // byte strobes and unnamed bits
    reg_write(THRESH, 32'hffff_ff3c, 0, 4'b0001);
    reg_expect(THRESH, 32'h0000_103c, "THRESH byte 0");
    reg_write(THRESH, 32'hffff_0aff, 0, 4'b0010);
    reg_expect(THRESH, 32'h0000_0a3c, "THRESH byte 1");
    reg_write(THRESH, 32'h0000_1008);
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int word = 0; word < 8; word++) begin
        bit [31:0] data;
        data = pattern == 0 ? 32'hffff_ffff : (pattern == 1 ? 32'h0 : $urandom());
        reg_write(HT_DATA + 12'(4 * word), data);
      end
      for (int word = 0; word < 8; word++) reg_expect(HT_DATA + 12'(4 * word), ht_data_shadow[word], "HT_DATA read-back");
    end
    reg_write(SEED, 32'hffff_ffff);
    reg_expect(SEED, 32'h0001_ffff, "SEED unnamed bits");
    reg_write(SEED, 32'h0);
    reg_write(HT_DATA + 12, 32'hdead_beef, 0, 4'b0101);
    reg_expect(HT_DATA + 12, ht_data_shadow[3], "HT_DATA3 strobes");
    reg_write(HT_WRITE, 32'h3f);
    reg_expect(HT_WRITE, 32'h3f, "HT_WRITE reads the last entry written");
    reg_write(HT_DATA, 32'h1234_5678);
    reg_write(HT_WRITE, 32'h05, 0, 4'b0010);
    reg_expect(HT_WRITE, 32'h3f, "HT_WRITE after a write without strobe 0");
    // refused accesses
    reg_write(STATUS, 32'h1, 1);
    reg_write(ID, 32'h0, 1);
    reg_write(COUNTER_BASE, 32'h5, 1);
    reg_read(12'h014, value, 1);
    reg_read(12'h06c, value, 1);
    reg_write(12'h0f0, 32'h1, 1);
    reg_expect(CTRL, 32'h0, "CTRL after refused writes");
    reg_expect(COUNTER_BASE, 32'h0, "DESC_IN after a refused write");
    enable_block();
    reg_expect(STATUS, 32'h0000_0007, "STATUS enabled and idle");
    // counters read while dispatches and events stream past
    time_header = 10;
    time_payload = 10;
    time_completion = 10;
    start_traffic(150, 24'hc00000, 4);
    clk_cycles(100);
    for (int read = 0; read < 12; read++) begin
      int index;
      index = (read % 2) ? EVENTS : DISPATCH;
      count_start = model.counts[index];
      apb_transfer(0, COUNTER_BASE + 12'(4 * index), 32'h0, 4'h0, 0, rdata, error, completed);
      count_end = model.counts[index];
      if (!completed || error) fail("registers: counter read failed");
      if (rdata < count_start || rdata > count_end) begin
        fail($sformatf("registers: %s read %0d while it counted from %0d to %0d", counter_name(index), rdata, count_start, count_end));
      end
    end
    check_drained("registers");
  endtask

  // Protocol-model counterexamples. The header-done of H is accepted at a known edge and
  // the late payload P2 at every offset from it, so that P2 is appended while the release
  // of P1 takes its request, reads and finishes.
  task automatic release_sweep(string what, int first, int last);
    bit [23:0] id;
    longint done_at;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    for (int offset = first; offset <= last; offset++) begin
      id = 24'hd00000 + 24'(offset + 16);
      hold_header[id] = 1;
      hold_payload[id] = 1;
      send_header(id, 1);
      send_payload(id);
      wait_dispatch(id, KIND_HEADER, 0, 200, what);
      clk_cycles(4);
      done_at = cycle + 4;
      void'(release_held(id, KIND_HEADER, -1, 1, done_at));
      hold_header.delete(id);
      send_payload(id, done_at + 1 + offset);
      wait_idle(40, 2000, what);
      if (count_dispatches(id, KIND_PAYLOAD) != 2) begin
        fail($sformatf("%s: P2 %0d cycles after the header-done: %0d of 2 payloads dispatched", what, offset,
                       count_dispatches(id, KIND_PAYLOAD)));
      end
      void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
      hold_payload.delete(id);
      send_completion(id);
      wait_idle(40, 2000, what);
    end
    check_drained(what);
  endtask

  task automatic test_notice_holds_finish();
    release_sweep("notice_holds_finish", -2, 14);
  endtask

  task automatic test_stall_on_write();
    release_sweep("stall_on_write", 2, 4);
  endtask

  // Header B of the same set 1 to 8 cycles after header A, then a payload of A
  task automatic test_forward_edge_6();
    bit [23:0] a;
    bit [23:0] b;
    longint start;
    int first;
    int second;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    for (int offset = 1; offset <= 8; offset++) begin
      a = id_for_set(17'h00a11 + 17'(offset), 7'd90, 17'd0);
      b = id_for_set(17'h00b22 + 17'(offset), 7'd90, 17'd0);
      start = cycle + 4;
      send_header(a, 1, start);
      send_header(b, 2, start + offset);
      send_payload(a, start + 8);
      wait_idle(40, 2000, "forward_edge_6");
      first = find_dispatch(a, KIND_HEADER);
      second = find_dispatch(b, KIND_HEADER);
      if (first < 0 || second < 0 || dispatch_log[first].ctx == dispatch_log[second].ctx) begin
        fail($sformatf("forward_edge_6: headers %0d cycles apart did not get different ways", offset));
      end
      send_completion(a);
      send_completion(b);
      wait_idle(40, 2000, "forward_edge_6");
    end
    check_drained("forward_edge_6");
  endtask

  // The header-done of a handler started before rst_n arrives while disabled
  task automatic test_software_waits();
    bit [23:0] id;
    int old_header;
    int new_header;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    id = 24'hd10001;
    hold_header[id] = 1;
    send_header(id, 1);
    wait_dispatch(id, KIND_HEADER, 0, 200, "software_waits");
    old_header = find_dispatch(id, KIND_HEADER);
    @(negedge clk);
    rst_n = 1'b0;
    flush_source();
    model.clk_reset();
    reset_shadows();
    clk_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2));
    wait_idle(40, 2000, "software_waits old header-done");
    reg_expect(COUNTER_BASE + 4 * EVENT_DROP, 32'h1, "header-done while disabled");
    enable_block();
    send_header(id, 2);
    send_payload(id);
    wait_dispatch(id, KIND_HEADER, 1, 200, "software_waits new header");
    new_header = find_dispatch(id, KIND_HEADER, 1);
    if (dispatch_log[new_header].ctx != dispatch_log[old_header].ctx) begin
      $display("software_waits: note, the new header got handle %h, the old one had %h",
               dispatch_log[new_header].ctx, dispatch_log[old_header].ctx);
    end
    clk_cycles(100);
    if (count_dispatches(id, KIND_PAYLOAD) != 0) fail("software_waits: payload dispatched before its own header-done");
    void'(release_held(id, KIND_HEADER, -1, 1, cycle + 2));
    hold_header.delete(id);
    wait_dispatch(id, KIND_PAYLOAD, 0, 200, "software_waits");
    send_completion(id);
    check_drained("software_waits");
  endtask

  // A descriptor behind a stream of completion events enters once it has waited THRESH.age
  task automatic test_age();
    bit [23:0] id;
    int index;
    longint waited;
    power_up();
    time_header = 20;
    time_payload = 400;
    enable_block();
    id = 24'he00001;
    send_header(id, 1);
    wait_idle(40, 2000, "age header");
    for (int round = 0; round < 2; round++) begin
      int age;
      age = round ? 16 : 3;
      reg_write(THRESH, 32'h0000_0008 | (32'(age) << 8));
      // reserved-type events change nothing and fill every slot
      for (int event_index = 0; event_index < 400; event_index++) push_event(event_word(3, 0, 9'd0, 24'd0, 1'b0));
      for (int payload = 0; payload < 6; payload++) send_payload(id, cycle + 20 + 40 * payload);
      wait_idle(20, 4000, "age stream");
      for (int payload = 0; payload < 6; payload++) begin
        index = find_dispatch(id, KIND_PAYLOAD, 6 * round + payload);
        waited = dispatch_log[index].first_valid - accept_cycle[1 + 6 * round + payload] - 1;
        // accepted at edge k, it loses age slots to the events, enters at k + age + 1 and
        // shows dsp_valid seven cycles later
        if (waited != age + 7) fail($sformatf("age: payload showed dsp_valid after %0d cycles behind events with THRESH.age %0d, expected %0d",
                                              waited, age, age + 7));
      end
      $display("age: THRESH.age %0d, last payload behind the event stream showed dsp_valid after %0d cycles", age, waited);
    end
    release_everything(cycle + 2);
    send_completion(id);
    check_drained("age");
  endtask

  // A list of three held payloads and a neighbour message in the same set: late payloads of
  // both arrive at every offset from the header-done, so the end of the list meets appends
  // and direct dispatches of the other way
  task automatic test_release_neighbour();
    bit [23:0] id;
    bit [23:0] other;
    longint done_at;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    for (int offset = -1; offset <= 16; offset++) begin
      id = id_for_set(17'h01c00 + 17'(offset + 1), 7'd51, 17'd0);
      other = id_for_set(17'h01d00 + 17'(offset + 1), 7'd51, 17'd0);
      send_header(other, 2);
      wait_idle(40, 2000, "release_neighbour other");
      hold_header[id] = 1;
      hold_payload[id] = 1;
      send_header(id, 1);
      for (int payload = 0; payload < 3; payload++) send_payload(id);
      wait_dispatch(id, KIND_HEADER, 0, 200, "release_neighbour");
      clk_cycles(6);
      done_at = cycle + 4;
      void'(release_held(id, KIND_HEADER, -1, 1, done_at));
      hold_header.delete(id);
      send_payload(other, done_at + 1 + offset);
      send_payload(id, done_at + 1 + offset);
      send_payload(other, done_at + 2 + offset);
      send_payload(id, done_at + 3 + offset);
      wait_idle(40, 2000, "release_neighbour");
      if (count_dispatches(id, KIND_PAYLOAD) != 5) fail($sformatf("release_neighbour: offset %0d, %0d of 5 payloads dispatched",
                                                                 offset, count_dispatches(id, KIND_PAYLOAD)));
      void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
      hold_payload.delete(id);
      send_completion(id);
      send_completion(other);
      wait_idle(40, 2000, "release_neighbour");
    end
    check_drained("release_neighbour");
  endtask

  // Every core climbs to 63 with exact picks; the next pick saturates, and so does the
  // extra free that follows on the same core
  task automatic test_load_saturation();
    bit [23:0] id;
    int header;
    power_up();
    time_payload = 20;
    time_completion = 10;
    enable_block();
    id = 24'he10001;
    hold_header[id] = 1;
    hold_payload[id] = 1;
    send_header(id, 1);
    wait_idle(40, 2000, "load_saturation header");
    header = find_dispatch(id, KIND_HEADER);
    held_events.delete();
    held_ids.delete();
    held_kinds.delete();
    hold_header.delete(id);
    // the header's unit stays taken until a core-free
    push_event(event_word(EVENT_HEADER_DONE, dispatch_log[header].core, dispatch_log[header].ctx, id, 1'b1));
    wait_idle(40, 2000, "load_saturation header-done");
    for (int payload = 0; payload < num_cores * 63; payload++) send_payload(id);
    wait_idle(40, 20000, "load_saturation fill");
    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(id);
    push_event(event_word(EVENT_CORE_FREE, dispatch_log[header].core, 9'd0, 24'd0, 1'b0));
    wait_idle(40, 20000, "load_saturation release");
    send_completion(id);
    check_drained("load_saturation");
    if (model.counts[LOAD_ERR] != 2) fail($sformatf("load_saturation: model expects %0d saturations, the case needs 2", model.counts[LOAD_ERR]));
  endtask

  // Two payloads on consecutive cycles into each cluster in turn while its least-loaded
  // core sits between a busier core and an idle one: the second pick must see the first
  // and take the idle core
  task automatic test_pick_backup();
    bit [23:0] ids[8];
    bit [23:0] id;
    int header;
    int first;
    int base;
    int index;
    int released;
    string loads;
    power_up();
    time_payload = 20;
    time_completion = 10;
    enable_block();
    for (int cluster = 0; cluster < 8; cluster++) begin
      ids[cluster] = 24'h640000 + 24'(13 * cluster);
      hold_header[ids[cluster]] = 1;
      send_header(ids[cluster], cluster % 4);
    end
    wait_idle(40, 2000, "pick_backup headers");
    for (int cluster = 0; cluster < 8; cluster++) begin
      header = find_dispatch(ids[cluster], KIND_HEADER);
      if (dispatch_log[header].core != cluster * cluster_size) begin
        fail($sformatf("pick_backup: header %0d went to core %0d, expected %0d", cluster, dispatch_log[header].core,
                       cluster * cluster_size));
      end
      void'(release_held(ids[cluster], KIND_HEADER, -1, 1, cycle + 2 + cluster));
      hold_header.delete(ids[cluster]);
    end
    wait_idle(40, 2000, "pick_backup header-done");

    loads = " 2";
    for (int member = 1; member < cluster_size; member++) loads = {loads, " 0"};
    for (int cluster = 0; cluster < 8; cluster++) begin
      id = ids[cluster];
      base = cluster * cluster_size;

      // one payload on every core of the cluster, then a second on its first core
      hold_payload[id] = 1;
      for (int payload = 0; payload <= cluster_size; payload++) send_payload(id);
      wait_idle(40, 2000, "pick_backup fill");

      // every core but the first ends its handler, the first keeps two
      released = 0;
      index = 0;
      while (index < held_events.size()) begin
        if (held_ids[index] == id && held_events[index][7:2] != 6'(base)) begin
          schedule_event(held_events[index], cycle + 2 + released);
          held_events.delete(index);
          held_ids.delete(index);
          held_kinds.delete(index);
          released++;
        end else begin
          index++;
        end
      end
      if (released != cluster_size - 1) begin
        fail($sformatf("pick_backup: %0d payload handlers outside core %0d, expected %0d", released, base, cluster_size - 1));
      end
      wait_idle(40, 2000, "pick_backup partial release");

      send_payload(id);
      send_payload(id);
      wait_idle(40, 2000, "pick_backup pair");
      first = find_dispatch(id, KIND_PAYLOAD, cluster_size + 1);
      $display("pick_backup: back-to-back payloads with cluster %0d loaded%s went to cores %0d and %0d",
               cluster, loads, dispatch_log[first].core, dispatch_log[first + 1].core);
      if (dispatch_log[first].core != base + 1 || dispatch_log[first + 1].core != base + 2) begin
        fail($sformatf("pick_backup: payloads into cluster %0d went to cores %0d and %0d, expected %0d and %0d",
                       cluster, dispatch_log[first].core, dispatch_log[first + 1].core, base + 1, base + 2));
      end
      void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
      hold_payload.delete(id);
      wait_idle(40, 2000, "pick_backup drain");
    end
    for (int cluster = 0; cluster < 8; cluster++) send_completion(ids[cluster]);
    check_drained("pick_backup");
  endtask

  // Release requests that find the request FIFO full wait in the overflow vector, 32 handles
  // to a group ({way, set[6:5]}), and each fetch takes the lowest request of the lowest
  // group. With the dispatch stopped, the releases of 32 messages in group 0 fill the engine
  // and the FIFO, and then one message in each of groups 1 to 15 asks for its release, so
  // each of those groups holds a single request. Two rounds put that request at bits 0 to
  // 29, and group 0 ends at bit 31 and then 30.
  task automatic test_overflow_bits();
    bit [23:0] id;
    bit [23:0] fillers[$];
    bit [23:0] scratch[$];
    bit [23:0] tests[$];
    int message;
    int set;
    int way;
    int index;
    power_up();
    time_header = 20;
    time_payload = 10;
    time_completion = 10;
    enable_block();
    for (int round = 0; round < 2; round++) begin
      fillers.delete();
      scratch.delete();
      tests.delete();
      for (set = 0; set < 32 - round; set++) begin
        id = id_for_set(17'h04000 + 17'(64 * round + set), 7'(set), 17'd0);
        hold_header[id] = 1;
        send_header(id, 1);
        for (int payload = 0; payload < 3; payload++) send_payload(id);
        scratch.push_back(id);
      end
      // contexts of the same set fill the ways below; way 0 of sets 0 to 31 is group 0's
      for (int group = 1; group < 16; group++) begin
        way = group / 4;
        set = 32 * (group % 4) + 15 * round + group - 1;
        for (int filler = (group % 4 == 0); filler < way; filler++) begin
          id = id_for_set(17'h04800 + 17'(64 * round + 4 * group + filler), 7'(set), 17'd0);
          send_header(id, 2);
          fillers.push_back(id);
        end
        id = id_for_set(17'h05000 + 17'(64 * round + group), 7'(set), 17'd0);
        hold_header[id] = 1;
        send_header(id, 3);
        send_completion(id);
        tests.push_back(id);
      end
      wait_idle(40, 4000, "overflow_bits held");
      foreach (tests[group]) begin
        index = find_dispatch(tests[group], KIND_HEADER);
        if (dispatch_log[index].ctx[8:5] != 4'(group + 1)) begin
          fail($sformatf("overflow_bits: message for handle group %0d got handle %h", group + 1, dispatch_log[index].ctx));
        end
      end

      // header-dones on consecutive cycles while the dispatch is stopped
      ready_mode = 2;
      message = 0;
      foreach (scratch[index]) begin
        void'(release_held(scratch[index], KIND_HEADER, -1, 1, cycle + 2 + message));
        message++;
      end
      foreach (tests[index]) begin
        void'(release_held(tests[index], KIND_HEADER, -1, 1, cycle + 2 + message));
        message++;
      end
      hold_header.delete();
      clk_cycles(message + 100);
      ready_mode = 0;
      wait_idle(40, 8000, "overflow_bits release");
      foreach (scratch[index]) begin
        if (count_dispatches(scratch[index], KIND_PAYLOAD) != 3) fail($sformatf("overflow_bits: message %h released %0d of 3 payloads",
                                                                    scratch[index], count_dispatches(scratch[index], KIND_PAYLOAD)));
        send_completion(scratch[index]);
      end
      foreach (tests[index]) begin
        if (count_dispatches(tests[index], KIND_COMPLETION) != 1) fail($sformatf("overflow_bits: completion of group %0d never released", index + 1));
      end
      foreach (fillers[index]) send_completion(fillers[index]);
      wait_idle(40, 4000, "overflow_bits round");
    end
    check_drained("overflow_bits");
  endtask

  // A late payload two slots behind the header-done of a message with three payloads held,
  // in each way of the set, with an idle slot or an unrelated event between them. The
  // payload reaches the compare stage while the release request is on its way to the
  // engine, and must still be held behind the list.
  task automatic test_release_gap();
    bit [23:0] id;
    bit [23:0] fillers[3];
    longint done_at;
    int index;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    for (int way = 0; way < 4; way++) begin
      for (int filler = 0; filler < way; filler++) begin
        fillers[filler] = id_for_set(17'h05100 + 17'(4 * way + filler), 7'd77, 17'd0);
        send_header(fillers[filler], 0);
      end
      wait_idle(40, 2000, "release_gap fillers");
      for (int between = 0; between < 2; between++) begin
        for (int offset = -1; offset <= 4; offset++) begin
          id = id_for_set(17'h05000 + 17'(64 * way + 16 * between + offset + 1), 7'd77, 17'd0);
          hold_header[id] = 1;
          send_header(id, 1);
          for (int payload = 0; payload < 3; payload++) send_payload(id);
          wait_idle(40, 2000, "release_gap held");
          index = find_dispatch(id, KIND_HEADER);
          if (dispatch_log[index].ctx[8:7] != way) fail($sformatf("release_gap: message took way %0d, expected %0d",
                                                                  dispatch_log[index].ctx[8:7], way));
          done_at = cycle + 4;
          void'(release_held(id, KIND_HEADER, -1, 1, done_at));
          hold_header.delete(id);
          if (between) schedule_event(event_word(3, 0, 9'd0, 24'd0, 1'b0), done_at + 1);
          send_payload(id, done_at + 1 + offset);
          wait_idle(40, 2000, "release_gap");
          if (count_dispatches(id, KIND_PAYLOAD) != 4) fail($sformatf("release_gap: way %0d offset %0d, %0d of 4 payloads dispatched",
                                                                      way, offset, count_dispatches(id, KIND_PAYLOAD)));
          send_completion(id);
          wait_idle(40, 2000, "release_gap completion");
        end
      end
      for (int filler = 0; filler < way; filler++) send_completion(fillers[filler]);
      wait_idle(40, 2000, "release_gap fillers done");
    end
    check_drained("release_gap");
  endtask

  // Held handlers of one message and kind are forgotten; the bench sends their events itself
  function automatic void forget_held(bit [23:0] id, int kind);
    int index;
    index = 0;
    while (index < held_events.size()) begin
      if (held_ids[index] == id && held_kinds[index] == kind) begin
        held_events.delete(index);
        held_ids.delete(index);
        held_kinds.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  // Held handlers of one message on one core end, one a cycle from 'start'
  function automatic int release_core(bit [23:0] id, int core, longint start);
    int released;
    int index;
    released = 0;
    index = 0;
    while (index < held_events.size()) begin
      if (held_ids[index] == id && held_events[index][7:2] == 6'(core)) begin
        schedule_event(held_events[index], start + released);
        held_events.delete(index);
        held_ids.delete(index);
        held_kinds.delete(index);
        released++;
      end else begin
        index++;
      end
    end
    return released;
  endfunction

  // A new message whose preferred cluster is 'cluster': the header-done names a core there
  // with keep set, and a core-free drains the core that ran the header
  task automatic start_in_cluster(bit [23:0] id, int cluster, string what);
    int header;
    hold_header[id] = 1;
    send_header(id, 1);
    wait_dispatch(id, KIND_HEADER, 0, 200, what);
    wait_idle(20, 2000, what);
    header = find_dispatch(id, KIND_HEADER);
    forget_held(id, KIND_HEADER);
    hold_header.delete(id);
    push_event(event_word(EVENT_HEADER_DONE, cluster * cluster_size + 1, dispatch_log[header].ctx, id, 1'b1));
    push_event(event_word(EVENT_CORE_FREE, dispatch_log[header].core, 9'd0, 24'd0, 1'b0));
    wait_idle(20, 2000, what);
  endtask

  function automatic longint accepted_at(bit [127:0] desc);
    foreach (accept_desc[index]) begin
      if (accept_desc[index][79:0] == desc[79:0]) return accept_cycle[index];
    end
    return -1;
  endfunction

  // THRESH.spill 0: payloads and completions stay in the preferred cluster at any load, up to
  // saturation at 63
  task automatic test_spill_off();
    bit [23:0] id;
    bit [23:0] other;
    int base;
    int first;
    int fill;
    int index;
    power_up();
    time_payload = 20;
    time_completion = 10;
    enable_block();
    reg_write(THRESH, 32'h0000_1000);
    base = cluster_size;
    id = 24'h660001;
    other = 24'h660002;
    start_in_cluster(id, 1, "spill_off");

    // back-to-back payloads take every core of cluster 1 to 12 and never leave it
    hold_payload[id] = 1;
    for (int payload = 0; payload < 12 * cluster_size; payload++) send_payload(id);
    wait_idle(40, 4000, "spill_off fill");
    for (int payload = 0; payload < 12 * cluster_size; payload++) begin
      index = find_dispatch(id, KIND_PAYLOAD, payload);
      if (dispatch_log[index].core / cluster_size != 1) begin
        fail($sformatf("spill_off: payload %0d went to core %0d, outside preferred cluster 1", payload, dispatch_log[index].core));
      end
    end

    // the preferred cluster's best core far above every other core
    send_payload(id);
    wait_idle(40, 2000, "spill_off far");
    index = find_dispatch(id, KIND_PAYLOAD, 12 * cluster_size);
    $display("spill_off: THRESH.spill 0, cluster 1 at 12 on every core, every other core idle: payload went to core %0d, expected %0d (a spill would take core 0)",
             dispatch_log[index].core, base);
    if (dispatch_log[index].core != base) fail($sformatf("spill_off: payload went to core %0d, expected %0d", dispatch_log[index].core, base));

    // two payloads on consecutive cycles: the second takes the backup core of the first pick
    send_payload(id);
    send_payload(id);
    wait_idle(40, 2000, "spill_off pair");
    if (accept_cycle[$] != accept_cycle[$ - 1] + 1) fail("spill_off: the pair was not accepted on consecutive cycles");
    first = find_dispatch(id, KIND_PAYLOAD, 12 * cluster_size + 1);
    $display("spill_off: back-to-back payloads with cluster 1 at 13 12 12 ... went to cores %0d and %0d, expected %0d and %0d",
             dispatch_log[first].core, dispatch_log[first + 1].core, base + 1, base + 2);
    if (dispatch_log[first].core != base + 1 || dispatch_log[first + 1].core != base + 2) begin
      fail($sformatf("spill_off: back-to-back payloads went to cores %0d and %0d, expected %0d and %0d",
                     dispatch_log[first].core, dispatch_log[first + 1].core, base + 1, base + 2));
    end

    // a completion of a message without payloads goes straight to the same cluster
    start_in_cluster(other, 1, "spill_off completion");
    send_completion(other);
    wait_dispatch(other, KIND_COMPLETION, 0, 200, "spill_off completion");
    index = find_dispatch(other, KIND_COMPLETION);
    $display("spill_off: completion with cluster 1 at 13 13 13 12 ... went to core %0d, expected %0d",
             dispatch_log[index].core, base + 3);
    if (dispatch_log[index].core != base + 3) fail($sformatf("spill_off: completion went to core %0d, expected %0d", dispatch_log[index].core, base + 3));
    wait_idle(40, 2000, "spill_off completion");

    // every core of cluster 1 climbs to 63, and the next payload still stays and saturates
    fill = 0;
    for (int core = base; core < base + cluster_size; core++) fill += 63 - model.load_now(core);
    for (int payload = 0; payload < fill; payload++) send_payload(id);
    wait_idle(40, 4000, "spill_off climb");
    reg_expect(COUNTER_BASE + 4 * LOAD_ERR, 32'h0, "spill_off: cluster 1 at 63");
    send_payload(id);
    wait_idle(40, 2000, "spill_off saturate");
    index = find_dispatch(id, KIND_PAYLOAD, count_dispatches(id, KIND_PAYLOAD) - 1);
    $display("spill_off: cluster 1 at 63 on every core: the next payload went to core %0d, expected %0d, and saturated",
             dispatch_log[index].core, base);
    if (dispatch_log[index].core != base) fail($sformatf("spill_off: payload at saturation went to core %0d, expected %0d", dispatch_log[index].core, base));
    reg_expect(COUNTER_BASE + 4 * LOAD_ERR, 32'h1, "spill_off: saturated pick");
    // the extra handler-done on that core saturates at 0
    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(id);
    wait_idle(40, 4000, "spill_off release");
    send_completion(id);
    check_drained("spill_off");
    if (model.counts[LOAD_ERR] != 2) fail($sformatf("spill_off: model expects %0d saturations, the case needs 2", model.counts[LOAD_ERR]));
  endtask

  // THRESH.spill 1 spills at load 1, and writes of 5 and 0 meet picks in flight
  task automatic test_spill_write();
    bit [23:0] id;
    bit [23:0] pin;
    int base;
    int first;
    int index;
    int sent;
    int expected;
    int kept[5];
    int spilled[5];
    int early_new[2];
    int phase;
    bit in_cluster;
    longint start;
    longint accepted;
    longint window_start[2];
    longint window_end[2];
    string cores;
    power_up();
    time_payload = 20;
    time_completion = 10;
    enable_block();
    base = cluster_size;
    id = 24'h670001;
    pin = 24'h670002;
    start_in_cluster(id, 1, "spill_write");
    start_in_cluster(pin, 1, "spill_write");

    // spill 1: back-to-back payloads fill cluster 1 but its last core to 1, then a pair takes
    // the last core and spills on the backup at load 1, and the next spills past cluster 0
    reg_write(THRESH, 32'h0000_1001);
    hold_payload[id] = 1;
    for (int payload = 0; payload < cluster_size - 1; payload++) send_payload(id);
    wait_idle(40, 2000, "spill_write spill 1 fill");
    send_payload(id);
    send_payload(id);
    wait_idle(40, 2000, "spill_write spill 1 pair");
    send_payload(id);
    wait_idle(40, 2000, "spill_write spill 1 single");
    cores = "";
    for (int payload = 0; payload < cluster_size + 2; payload++) begin
      index = find_dispatch(id, KIND_PAYLOAD, payload);
      cores = {cores, $sformatf(" %0d", dispatch_log[index].core)};
      expected = payload < cluster_size ? base + payload : (payload == cluster_size ? 0 : 2 * cluster_size);
      if (dispatch_log[index].core != expected) begin
        fail($sformatf("spill_write: THRESH.spill 1, payload %0d went to core %0d, expected %0d", payload, dispatch_log[index].core, expected));
      end
    end
    $display("spill_write: THRESH.spill 1, payloads into cluster 1 went to cores%s (spills at load 1 to cores 0 and %0d)",
             cores, 2 * cluster_size);
    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(id);
    wait_idle(40, 2000, "spill_write spill 1 release");

    // One handler of pin runs on the second core of cluster 1 and every other core is idle.
    // A payload meets a write of 5 or of 0 at every offset from the start of the access, and
    // under either value it belongs on the first core of cluster 1.
    reg_write(THRESH, 32'h0000_1000);
    hold_payload[pin] = 1;
    send_payload(pin);
    send_payload(pin);
    wait_idle(40, 2000, "spill_write pin");
    if (release_core(pin, base, cycle + 2) != 1) fail($sformatf("spill_write: pin's payloads did not take cores %0d and %0d", base, base + 1));
    wait_idle(40, 2000, "spill_write pin");
    time_payload = 8;
    sent = count_dispatches(id, KIND_PAYLOAD);
    for (int offset = 0; offset <= 72; offset++) begin
      for (int value = 5; value >= 0; value -= 5) begin
        start = cycle;
        fork
          reg_write(THRESH, 32'h0000_1000 | 32'(value));
          begin
            send_payload(id, start + offset);
            wait_dispatch(id, KIND_PAYLOAD, sent, 400, "spill_write sweep");
          end
        join
        index = find_dispatch(id, KIND_PAYLOAD, sent);
        if (dispatch_log[index].core != base) begin
          fail($sformatf("spill_write: THRESH.spill written from %0d to %0d, payload offered %0d cycles into the access went to core %0d, expected %0d",
                         5 - value, value, offset, dispatch_log[index].core, base));
        end
        sent++;
        clk_cycles(24);
      end
    end
    $display("spill_write: core %0d at 1 and every other core idle, THRESH.spill written 0 to 5 and 5 to 0 with a payload 0 to 72 cycles into each access: all %0d payloads went to core %0d",
             base + 1, 2 * 73, base);

    // A payload every third cycle while THRESH.spill goes from 0 to 5 and back. Cluster 1 holds
    // 5 on every core, so a pick under 0 stays there and one under 5 spills.
    for (int payload = 0; payload < 5 * cluster_size - 1; payload++) send_payload(pin);
    wait_idle(40, 2000, "spill_write pin fill");
    for (int core = base; core < base + cluster_size; core++) begin
      if (model.load_now(core) != 5) fail($sformatf("spill_write: core %0d at %0d before the stream, expected 5", core, model.load_now(core)));
    end
    time_payload = 6;
    sent = count_dispatches(id, KIND_PAYLOAD);
    start = cycle + 4;
    for (int payload = 0; payload < 90; payload++) send_payload(id, start + 3 * payload);
    clk_cycles(34);
    for (int write = 0; write < 2; write++) begin
      window_start[write] = cycle;
      reg_write(THRESH, write == 0 ? 32'h0000_1005 : 32'h0000_1000);
      window_end[write] = cycle;
      clk_cycles(60);
    end
    wait_idle(40, 2000, "spill_write stream");
    for (int part = 0; part < 5; part++) begin
      kept[part] = 0;
      spilled[part] = 0;
    end
    early_new[0] = 0;
    early_new[1] = 0;
    for (int payload = 0; payload < 90; payload++) begin
      index = find_dispatch(id, KIND_PAYLOAD, sent + payload);
      accepted = accepted_at(dispatch_log[index].desc);
      in_cluster = dispatch_log[index].core / cluster_size == 1;
      if (dispatch_log[index].first_valid < window_start[0]) phase = 0;
      else if (accepted <= window_end[0]) phase = 1;
      else if (dispatch_log[index].first_valid < window_start[1]) phase = 2;
      else if (accepted <= window_end[1]) phase = 3;
      else phase = 4;
      if (in_cluster) kept[phase]++;
      else spilled[phase]++;
      if ((phase == 1 && !in_cluster || phase == 3 && in_cluster) && dispatch_log[index].first_valid < window_end[phase / 2]) early_new[phase / 2]++;
      if ((phase == 0 || phase == 4) && !in_cluster || phase == 2 && in_cluster) begin
        fail($sformatf("spill_write: stream payload %0d on core %0d, outside the writes of THRESH.spill", payload, dispatch_log[index].core));
      end
    end
    $display("spill_write: stream with cluster 1 at 5, payloads kept in cluster 1 / spilled: under 0 %0d/%0d, writing 5 %0d/%0d, under 5 %0d/%0d, writing 0 %0d/%0d, under 0 again %0d/%0d",
             kept[0], spilled[0], kept[1], spilled[1], kept[2], spilled[2], kept[3], spilled[3], kept[4], spilled[4]);
    $display("spill_write: picks that followed the new value before apb_pready ended its write: %0d writing 5, %0d writing 0",
             early_new[0], early_new[1]);
    void'(release_held(pin, KIND_PAYLOAD, -1, 1, cycle + 2));
    hold_payload.delete(pin);
    send_completion(id);
    send_completion(pin);
    check_drained("spill_write");
  endtask

  // A header of a reused ID offered right behind the handler-done that frees its context,
  // with payloads of an unknown ID on most cycles. With 'events' set, reserved-type events
  // are offered on every cycle too, so that the freeing done waits second in the event
  // register while aged descriptors take slots.
  task automatic reuse_after_free(string what, int age, bit events, int reuses);
    bit [23:0] id;
    bit [23:0] junk;
    bit [47:0] done;
    bit [31:0] errors;
    longint start;
    int header;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    reg_write(THRESH, 32'h0000_0008 | (32'(age) << 8));
    id = 24'h5e0001;
    junk = 24'h5e0f00;
    send_header(id, 1);
    wait_dispatch(id, KIND_HEADER, 0, 200, what);
    wait_idle(40, 2000, what);
    for (int reuse = 0; reuse < reuses; reuse++) begin
      hold_completion[id] = 1;
      send_completion(id);
      wait_dispatch(id, KIND_COMPLETION, reuse, 200, what);
      hold_completion.delete(id);
      done = held_events[0];
      forget_held(id, KIND_COMPLETION);

      // junk on nine cycles in ten, or on every other cycle beside the event stream, and the
      // freeing done at a varying place
      start = cycle + 2;
      for (int step = 0; step < 80; step++) begin
        if (events ? step % 2 == 0 : (step + reuse) % 10 != 9) send_payload(junk, start + step);
      end
      if (events) begin
        for (int index = 0; index < 60; index++) begin
          if (index == 12 + reuse % 4) push_event(done);
          push_event(event_word(3, 0, 9'd0, 24'd0, 1'b0));
        end
      end else begin
        schedule_event(done, start + 10 + reuse % 4);
      end
      follow_event = done;
      follow_desc = header_desc(id, 1);
      follow_offered = 0;
      follow_armed = 1;
      wait_idle(40, 4000, what);
      if (follow_armed) fail($sformatf("%s: the freeing handler-done was never taken", what));

      header = find_dispatch(id, KIND_HEADER, reuse + 1);
      if (header < 0) begin
        reg_read(COUNTER_BASE + 4 * PROTO_ERR, errors);
        fail($sformatf("%s: THRESH.age %0d, reuse %0d: header of %h accepted at cycle %0d, %0d cycles after its freeing handler-done, was never dispatched (PROTO_ERR %0d)",
                       what, age, reuse, id, accepted_at(follow_desc), accepted_at(follow_desc) - follow_event_cycle, errors));
      end
    end
    send_completion(id);
    check_drained(what);
  endtask

  task automatic test_reuse_age_zero();
    reuse_after_free("reuse_age_zero", 0, 0, 12);
  endtask

  task automatic test_reuse_age_one();
    reuse_after_free("reuse_age_one", 1, 1, 12);
  endtask

  // Release requests wait in the overflow vector while the dispatch is stopped. Once it runs
  // again, requests to the parked list k fill every third slot, at each of the three phases,
  // so that one of them enters one or two slots behind the fetch of k's request and the
  // slots around it belong to other messages. kind 0: payloads of k, 1: payloads of B,
  // which shares k's set and has ID[23:7] at 0, 2: completions of k, 3: headers of k,
  // 4: header-dones of k
  task automatic test_parked_fetch();
    bit [23:0] ids[24];
    bit [23:0] other;
    bit [23:0] junk;
    int target;
    int probes;
    int header;
    longint start;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    target = 10;
    probes = 16;
    junk = 24'h5e0f00;
    for (int trial = 0; trial < 15; trial++) begin
      int kind;
      int phase;
      kind = trial / 3;
      phase = trial % 3;
      for (int message = 0; message < 24; message++) begin
        ids[message] = id_for_set(17'h06000 + 17'(32 * kind + message), 7'(24 * kind + message), 17'd0);
        hold_header[ids[message]] = 1;
        hold_payload[ids[message]] = 1;
        send_header(ids[message], message % 4);
        send_payload(ids[message]);
        send_payload(ids[message]);
      end
      other = id_for_set(17'd0, 7'(24 * kind + target), 17'd0);
      if (kind == 1) begin
        hold_payload[other] = 1;
        send_header(other, 2);
      end
      wait_idle(40, 4000, "parked_fetch held");

      // header-dones on consecutive cycles with the dispatch stopped
      ready_mode = 2;
      for (int message = 0; message < 24; message++) begin
        void'(release_held(ids[message], KIND_HEADER, -1, 1, cycle + 2 + message));
        hold_header.delete(ids[message]);
      end
      clk_cycles(24 + 60);
      ready_mode = 0;
      start = cycle + 2;
      header = find_dispatch(ids[target], KIND_HEADER);
      for (int slot = 0; slot < 3 * probes; slot++) begin
        if (slot % 3 != phase) begin
          if (kind != 4) send_payload(junk, start);
        end else begin
          case (kind)
            0: send_payload(ids[target], start);
            1: send_payload(other, start);
            2: send_completion(ids[target], start);
            3: send_header(ids[target], 1, start);
            default: schedule_event(event_word(EVENT_HEADER_DONE, dispatch_log[header].core, dispatch_log[header].ctx,
                                               ids[target], 1'b1), start + slot);
          endcase
        end
      end
      wait_idle(40, 4000, "parked_fetch release");
      if (count_dispatches(ids[target], KIND_PAYLOAD) != (kind == 0 ? 2 + probes : 2)) begin
        fail($sformatf("parked_fetch: kind %0d phase %0d, parked message %h dispatched %0d of %0d payloads", kind, phase,
                       ids[target], count_dispatches(ids[target], KIND_PAYLOAD), kind == 0 ? 2 + probes : 2));
      end
      if (kind == 1 && count_dispatches(other, KIND_PAYLOAD) != probes) begin
        fail($sformatf("parked_fetch: phase %0d, message %h of the parked list's set dispatched %0d of %0d payloads", phase,
                       other, count_dispatches(other, KIND_PAYLOAD), probes));
      end
      if (count_dispatches(ids[target], KIND_HEADER) != 1) begin
        fail($sformatf("parked_fetch: kind %0d phase %0d, parked message %h dispatched %0d headers", kind, phase,
                       ids[target], count_dispatches(ids[target], KIND_HEADER)));
      end

      // every handler ends, then every message ends
      hold_payload.delete();
      release_everything(cycle + 2);
      wait_idle(40, 4000, "parked_fetch handlers");
      for (int message = 0; message < 24; message++) begin
        if (kind != 2 || message != target) send_completion(ids[message]);
      end
      if (kind == 1) send_completion(other);
      wait_idle(40, 4000, "parked_fetch end");
      if (count_dispatches(ids[target], KIND_COMPLETION) != 1) begin
        fail($sformatf("parked_fetch: kind %0d phase %0d, parked message %h dispatched %0d completions", kind, phase,
                       ids[target], count_dispatches(ids[target], KIND_COMPLETION)));
      end
      dispatch_log.delete();
    end
    check_drained("parked_fetch");
  endtask

  // Bench side of rst_n: the parser and the fabric's queue are reset with the block
  task automatic clk_reset_bench();
    flush_source();
    cmp_queue.delete();
    offering_event = 0;
    cmp_valid = 1'b0;
    model.clk_reset();
    reset_shadows();
  endtask

  // After rst_n: registers at reset, old handlers end while disabled, then new traffic
  task automatic after_clk_reset(string what, bit [23:0] base);
    bit [23:0] id;
    wait_ready();
    reg_expect(CTRL, 32'h0, what);
    reg_expect(THRESH, 32'h0000_1008, what);
    reg_expect(COUNTER_BASE + 4 * DESC_IN, 32'h0, what);
    reg_expect(COUNTER_BASE + 4 * EVENTS, 32'(model.counts[EVENTS]), what);
    wait_idle(40, 4000, what);
    enable_block();
    for (int message = 0; message < 4; message++) begin
      id = base + message;
      send_header(id, message);
      send_payload(id);
      send_completion(id);
    end
    check_drained(what);
  endtask

  // rst_n pulses shorter than a clk period and holding no rising edge, with a descriptor and
  // an event offered on every cycle, and a STATUS read in the first apb_clk cycle after each
  task automatic test_reset_pulse();
    bit [31:0] rdata;
    bit error;
    bit completed;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    for (int round = 0; round < 4; round++) begin
      enable_block();
      start_traffic(30, 24'h5f0000 + 24'(256 * round), 4);
      for (int index = 0; index < 300; index++) push_event(event_word(3, 0, 9'd0, 24'd0, 1'b0));
      clk_cycles(50);
      @(posedge clk);
      #(0.05 + 0.08 * round);
      rst_n = 1'b0;
      #(0.05 + 0.2 * round);
      rst_n = 1'b1;
      model.clk_reset();
      reset_shadows();
      fork
        begin
          apb_transfer(0, STATUS, 32'h0, 4'h0, 1, rdata, error, completed);
          if (!completed || error) fail("reset_pulse: STATUS read in the first apb_clk cycle after rst_n failed");
          if (rdata != 0 && rdata[0] != 1'b1) fail($sformatf("reset_pulse: STATUS reads %h during the sweep", rdata));
        end
        begin
          // the offers stay up across the edges at which the reset is retimed
          clk_cycles(8);
          @(negedge clk);
          clk_reset_bench();
        end
      join
      after_clk_reset("reset_pulse", 24'h5f8000 + 24'(16 * round));
    end
  endtask

  // Both resets fall and rise while both clocks are stopped in mid-traffic; the clocks
  // start 10 ns after the release, and an access comes in the first apb_clk cycle
  task automatic test_stopped_clock_reset();
    bit [31:0] rdata;
    bit error;
    bit completed;
    power_up();
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    enable_block();
    start_traffic(30, 24'h5f4000, 4);
    for (int index = 0; index < 300; index++) push_event(event_word(3, 0, 9'd0, 24'd0, 1'b0));
    clk_cycles(50);
    @(negedge clk);
    clocks_stopped = 1;
    #12.0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #5.0;
    model.clk_reset();
    reset_shadows();
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    fork
      begin
        apb_transfer(0, STATUS, 32'h0, 4'h0, 1, rdata, error, completed);
        if (!completed || error) fail("stopped_clock_reset: STATUS read in the first apb_clk cycle failed");
        if (rdata != 0 && rdata[0] != 1'b1) fail($sformatf("stopped_clock_reset: STATUS reads %h during the sweep", rdata));
      end
      begin
        #10.0;
        clocks_stopped = 0;
        clk_cycles(8);
        @(negedge clk);
        clk_reset_bench();
      end
    join
    after_clk_reset("stopped_clock_reset", 24'h5f4800);
  endtask

  // apb_rst_n pulses shorter than an apb_clk period and holding no edge, while a THRESH
  // write is in flight; the master is reset with the target and drops the write. A THRESH
  // write in the first apb_clk cycle after each pulse must be served and applied.
  task automatic test_apb_reset_pulse();
    bit [31:0] rdata;
    bit error;
    bit completed;
    bit [31:0] dropped;
    bit [31:0] written;
    power_up();
    for (int attempt = 0; attempt < 15; attempt++) begin
      dropped = 32'h0000_0008 | (32'(4 + attempt) << 8);
      written = 32'h0000_0008 | (32'(20 + attempt % 8) << 8);
      @(posedge apb_clk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= THRESH;
      apb_pwdata <= dropped;
      apb_pstrb <= 4'hf;
      apb_pprot <= 3'b010;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      for (int edge_index = 0; edge_index < attempt % 5; edge_index++) begin
        @(posedge apb_clk);
        if (apb_pready) fail($sformatf("apb_reset_pulse: attempt %0d, the write ended before the reset", attempt));
      end
      #(0.6 + 0.7 * (attempt / 5));
      apb_rst_n = 1'b0;
      apb_idle();
      #(0.4 + 0.5 * (attempt % 6));
      apb_rst_n = 1'b1;
      apb_transfer(1, THRESH, written, 4'hf, 1, rdata, error, completed);
      if (!completed) fail("apb_reset_pulse: the write in the first apb_clk cycle never ended");
      if (error) fail("apb_reset_pulse: the write in the first apb_clk cycle ended with pslverr");
      apply_write(THRESH, written, 4'hf);
      reg_expect(THRESH, written, "apb_reset_pulse: THRESH written in the first apb_clk cycle after the pulse");
    end
    reg_write(THRESH, 32'h0000_1008);
    enable_block();
    start_traffic(8, 24'h5f6000, 4);
    check_drained("apb_reset_pulse");
  endtask

  // Headers of new messages on every cycle, each dispatched at once, so that the dispatch
  // reads the handler table in every cycle. Slots run from four cycles ahead, skip
  // stream_gap and end at stream_until, which the caller may move while the stream runs.
  bit [23:0] stream_base;
  int stream_sent;
  longint stream_gap;
  longint stream_until;

  task automatic header_stream();
    longint slot;
    bit [5:0] index;
    stream_sent = 0;
    slot = cycle + 4;
    while (slot <= stream_until) begin
      if (slot != stream_gap) begin
        case (stream_sent % 4)
          0: index = 10;
          1: index = 20;
          default: index = 6'(stream_sent % 4 - 2);
        endcase
        send_header(stream_base + 24'(stream_sent), index, slot);
        stream_sent++;
      end
      slot++;
      @(posedge clk);
    end
  endtask

  // An HT_WRITE of entry 10 waits for the table while headers keep it busy, and apb_rst_n
  // pulses between apb_clk edges; the master drops the write. An access in the first
  // apb_clk cycle after the pulse may be taken only once entry 10 has been written whole
  // with the staged words, and ends with its own effect.
  // round 0: HT_WRITE of entry 20, headers stop 60 cycles after the pulse
  // round 1: the same, with a one-cycle gap 37 cycles after the pulse, about when that
  //          access reaches the clk domain, and headers on to 200 cycles
  // round 2: HT_DATA0 write, headers stop 60 cycles after the pulse
  task automatic test_table_write_at_apb_reset();
    bit [255:0] staged;
    bit [31:0] first_word;
    bit [31:0] rdata;
    bit error;
    bit completed;
    realtime start;
    int answer_edges;
    longint rise;
    bit [23:0] id;
    string what;
    power_up(2);
    enable_block();
    for (int round = 0; round < 3; round++) begin
      what = $sformatf("table_write_at_apb_reset: round %0d", round);

      // old entries 10 and 20; the HT_WRITE of entry 20 runs on a free table and gives the
      // apb_clk edges from its setup phase to apb_pready
      entry_value[10] = make_entry(10, 1 + round);
      write_entry(10, entry_value[10]);
      entry_value[20] = make_entry(20, 1 + round);
      for (int word = 0; word < 8; word++) reg_write(HT_DATA + 12'(4 * word), entry_value[20][32 * word +: 32]);
      @(posedge apb_clk);
      start = $realtime;
      model.table_write_begin(20, entry_value[20], cycle);
      apb_transfer(1, HT_WRITE, 32'd20, 4'hf, 1, rdata, error, completed);
      if (!completed || error) fail($sformatf("%s: HT_WRITE of entry 20 on a free table failed", what));
      apply_write(HT_WRITE, 32'd20, 4'hf);
      answer_edges = int'(($realtime - start) / 10.0);

      // new words for entry 10
      staged = make_entry(10, 8 + round);
      for (int word = 0; word < 8; word++) reg_write(HT_DATA + 12'(4 * word), staged[32 * word +: 32]);
      first_word = {8'd10, 8'(8 + round), 16'hbb00};

      hold_everything = 1;
      stream_base = 24'h610000 + 24'(512 * round);
      stream_gap = -1;
      stream_until = cycle + 100000;
      fork
        header_stream();
        begin
          clk_cycles(20);
          @(posedge apb_clk);
          model.table_write_begin(10, staged, cycle);
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= 1'b1;
          apb_paddr <= HT_WRITE;
          apb_pwdata <= 32'd10;
          apb_pstrb <= 4'hf;
          apb_pprot <= 3'b010;
          @(posedge apb_clk);
          apb_penable <= 1'b1;

          // two edges past the point where a write on a free table has ended, so the clk
          // domain has taken this one and only the table holds it back
          repeat (answer_edges + 1) begin
            @(posedge apb_clk);
            if (apb_pready) fail($sformatf("bench error, %s: HT_WRITE of entry 10 ended before apb_rst_n, the headers left the table free", what));
          end
          #1.0;
          apb_rst_n = 1'b0;
          apb_idle();
          #3.0;
          apb_rst_n = 1'b1;
          rise = cycle;
          if (round == 1) begin
            stream_gap = rise + 37;
            stream_until = rise + 200;
          end else begin
            stream_until = rise + 60;
          end

          // first access after the pulse
          if (round < 2) begin
            model.table_write_begin(20, staged, cycle);
            apb_transfer(1, HT_WRITE, 32'd20, 4'hf, 1, rdata, error, completed);
          end else begin
            apb_transfer(1, HT_DATA, first_word, 4'hf, 1, rdata, error, completed);
          end
          if (!completed) fail($sformatf("%s: the access in the first apb_clk cycle after apb_rst_n never ended", what));
          if (error) fail($sformatf("%s: the access in the first apb_clk cycle after apb_rst_n ended with pslverr", what));

          // entry 10 was written before that access was taken
          model.table_write(10, staged, apb_end_cycle);
          ht_write_shadow = 32'd10;
          if (round < 2) apply_write(HT_WRITE, 32'd20, 4'hf);
          else apply_write(HT_DATA, first_word, 4'hf);
          $display("%s: the first access ended %0d clk cycles after apb_rst_n rose, %0d headers sent",
                   what, apb_end_cycle - rise, stream_sent);
        end
      join
      if (stream_sent > 380) fail($sformatf("bench error, %s: %0d headers fill the sets of the check messages", what, stream_sent));

      // registers as the two accesses left them
      reg_expect(HT_WRITE, ht_write_shadow, what);
      for (int word = 0; word < 8; word++) reg_expect(HT_DATA + 12'(4 * word), ht_data_shadow[word], what);

      // every field of entries 10 and 20 through whole messages, then drain
      hold_everything = 0;
      release_everything(cycle + 2);
      for (int message = 0; message < stream_sent; message++) send_completion(stream_base + 24'(message));
      for (int message = 0; message < 4; message++) begin
        id = stream_base + 24'(500 + message);
        send_header(id, message % 2 ? 6'd20 : 6'd10);
        send_payload(id);
        send_completion(id);
      end
      check_drained(what);
    end
  endtask

  // rst_n falls at every point of a THRESH or ID read: the read ends with pslverr, or
  // without it and with the register's value
  task automatic test_read_at_reset();
    bit [31:0] rdata;
    bit error;
    bit completed;
    bit [11:0] addr;
    bit [31:0] expected;
    real offset;
    int refused;
    int served;
    power_up(1);
    for (int target = 0; target < 2; target++) begin
      addr = target ? ID : THRESH;
      expected = target ? {24'h504853, 8'(num_cores)} : 32'h0000_1f3f;
      refused = 0;
      served = 0;
      for (int step = 0; step <= 43; step++) begin
        offset = 1.4 * step;
        reg_write(THRESH, 32'h0000_1f3f);
        @(negedge apb_clk);
        fork
          apb_transfer(0, addr, 32'h0, 4'h0, 0, rdata, error, completed);
          begin
            @(posedge apb_clk);
            #(offset);
            rst_n = 1'b0;
          end
        join
        if (!completed) fail($sformatf("read_at_reset: read of %h with rst_n falling %0.1f ns into it never ended", addr, offset));
        if (!error && rdata !== expected) begin
          fail($sformatf("read_at_reset: read of %h with rst_n falling %0.1f ns after its setup phase ended without pslverr and returned %h, expected %h",
                         addr, offset, rdata, expected));
        end
        if (error) refused++;
        else served++;
        clk_reset_bench();
        clk_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        wait_ready();
      end
      $display("read_at_reset: register %h, %0d reads served and %0d refused", addr, served, refused);
    end
  endtask

  // THRESH words with spill 1 to 63 and never both fields at their reset values
  function automatic bit [31:0] thresh_word(int number);
    bit [5:0] spill;
    bit [4:0] age;
    spill = 6'(1 + (number * 11) % 63);
    age = 5'((3 + number * 7) % 32);
    if (spill == 8 && age == 16) age = 17;
    return {19'b0, age, 2'b0, spill};
  endfunction

  // Waits for an apb_clk edge that comes 'phase' ns after a clk rising edge. Callers leave the
  // bus idle for a few cycles first, because an access that follows the previous one closely
  // waits for its acknowledge to fall and ends one cycle later.
  task automatic apb_edge_at_phase(real phase);
    real since;
    int edges;
    edges = 0;
    forever begin
      @(posedge apb_clk);
      since = $realtime - last_clk_rise;
      if (since > phase - 0.001 && since < phase + 0.001) break;
      edges++;
      if (edges > 50) fail($sformatf("bench error: no apb_clk edge %0.3f ns after a clk edge", phase));
    end
  endtask

  // A THRESH or ID read that the clk side has already answered, with a short rst_n pulse in
  // the last two apb_clk cycles before apb_pready would rise. The read must end with that
  // answer and without pslverr, although the request is still high when the reset ends.
  task automatic test_answer_at_reset();
    bit [31:0] rdata;
    bit error;
    bit completed;
    bit [11:0] addr;
    bit [31:0] value;
    bit [31:0] expected;
    real phase[3];
    real answer_after[3];
    realtime start;
    realtime fall;
    real before_answer;
    real since;
    real width;
    int slot;
    power_up(1);
    for (int target = 0; target < 2; target++) begin
      addr = target ? ID : THRESH;

      // the three phases of apb_clk against clk
      for (slot = 0; slot < 3; slot++) begin
        @(posedge apb_clk);
        phase[slot] = $realtime - last_clk_rise;
      end

      // calibration: the edge at which apb_pready rises without a reset, at each phase
      for (slot = 0; slot < 3; slot++) begin
        value = thresh_word(100 * target + slot);
        reg_write(THRESH, value);
        expected = target ? {24'h504853, 8'(num_cores)} : value;
        repeat (6) @(posedge apb_clk);
        apb_edge_at_phase(phase[slot]);
        start = $realtime;
        last_pready_rise = 0.0;
        apb_transfer(0, addr, 32'h0, 4'h0, 1, rdata, error, completed);
        if (!completed || error || rdata !== expected) begin
          fail($sformatf("answer_at_reset: read of %h without a reset ended with pslverr %b and %h, expected %h",
                         addr, error, rdata, expected));
        end
        answer_after[slot] = last_pready_rise - start;
        if (answer_after[slot] < 30.0) fail($sformatf("bench error: apb_pready rose %0.1f ns after the setup phase", answer_after[slot]));
      end
      $display("answer_at_reset: register %h, apb_pready rises %0.0f, %0.0f and %0.0f ns after the setup phase at clk phases %0.1f, %0.1f and %0.1f ns",
               addr, answer_after[0], answer_after[1], answer_after[2], phase[0], phase[1], phase[2]);

      // rst_n falls 0.3 to 19.55 ns after the edge two apb_clk cycles before that edge, and
      // rises before the next clk edge
      for (int step = 0; step < 56; step++) begin
        slot = step % 3;
        value = thresh_word(100 * target + 3 + step);
        reg_write(THRESH, value);
        expected = target ? {24'h504853, 8'(num_cores)} : value;
        repeat (6) @(posedge apb_clk);
        apb_edge_at_phase(phase[slot]);
        start = $realtime;
        fork
          apb_transfer(0, addr, 32'h0, 4'h0, 1, rdata, error, completed);
          begin
            #(start + answer_after[slot] - 20.0 + 0.3 + 0.35 * step - $realtime);
            // keep the pulse clear of clk edges: move it just past an edge that is too close
            since = $realtime - last_clk_rise;
            if (since > period_ns - 0.15) #(period_ns - since + 0.05);
            else if (since < 0.05) #(0.05 - since);
            since = $realtime - last_clk_rise;
            width = 0.1 + 0.2 * (step % 6);
            if (width > period_ns - since - 0.05) width = period_ns - since - 0.05;
            fall = $realtime;
            rst_n = 1'b0;
            #(width);
            rst_n = 1'b1;
          end
        join
        before_answer = start + answer_after[slot] - fall;
        if (!completed) fail($sformatf("answer_at_reset: read of %h with rst_n falling %0.2f ns before its answer never ended", addr, before_answer));
        if (error) begin
          fail($sformatf("answer_at_reset: read of %h with rst_n low for %0.2f ns from %0.2f ns before apb_pready rose without the reset ended with pslverr and returned %h, expected %h",
                         addr, width, before_answer, rdata, expected));
        end
        if (rdata !== expected) begin
          fail($sformatf("answer_at_reset: read of %h with rst_n low for %0.2f ns from %0.2f ns before apb_pready rose without the reset returned %h, expected %h",
                         addr, width, before_answer, rdata, expected));
        end
        clk_reset_bench();
        wait_ready();
        reg_expect(THRESH, 32'h0000_1008, "answer_at_reset: THRESH after the pulse");
      end
      $display("answer_at_reset: register %h, 56 reads with rst_n falling in the last two apb_clk cycles ended with the answer", addr);
    end

    // the block still works after the pulses
    enable_block();
    for (int message = 0; message < 4; message++) begin
      send_header(24'h5fc000 + 24'(message), 0);
      send_payload(24'h5fc000 + 24'(message));
      send_completion(24'h5fc000 + 24'(message));
    end
    check_drained("answer_at_reset");
  endtask

  // Runner

  // Each test runs in its own process, started by name
  int running;
  int test_number;
  int test_done;

  task automatic run_test(string name);
    int number;
    test_name = name;
    $display("test %s", name);
    running = known_test(name);
    test_number++;
    number = test_number;
    wait (test_done == number);
  endtask

  initial begin
    forever begin
      wait (test_number != test_done && running == 1);
      test_workload();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 2);
      test_long_message();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 3);
      test_latency();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 4);
      test_r2_order();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 5);
      test_s1_no_payload();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 6);
      test_r10_handler_entry();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 7);
      test_consecutive();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 8);
      test_table_update();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 9);
      test_r3_append_race();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 10);
      test_r4_deep_count();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 11);
      test_s4_overflow();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 12);
      test_pending_full();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 13);
      test_dispatch_stop();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 14);
      test_r5_back_to_back();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 15);
      test_s2_cluster();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 16);
      test_s3_keep();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 17);
      test_full_set();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 18);
      test_protocol_errors();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 19);
      test_r8_random_ready();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 20);
      test_r8_reset_offer();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 21);
      test_r6_core_reset();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 22);
      test_r6_apb_reset();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 23);
      test_r7_seed();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 24);
      test_registers();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 25);
      test_s6_reset_write();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 26);
      test_s5_reset_drain();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 27);
      test_notice_holds_finish();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 28);
      test_stall_on_write();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 29);
      test_forward_edge_6();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 30);
      test_software_waits();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 31);
      test_r2_order();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 32);
      test_age();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 33);
      test_release_neighbour();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 34);
      test_load_saturation();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 35);
      test_pick_backup();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 36);
      test_overflow_bits();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 37);
      test_release_gap();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 38);
      test_spill_off();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 39);
      test_spill_write();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 40);
      test_reuse_age_zero();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 41);
      test_reuse_age_one();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 42);
      test_parked_fetch();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 43);
      test_reset_pulse();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 44);
      test_stopped_clock_reset();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 45);
      test_apb_reset_pulse();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 46);
      test_read_at_reset();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 47);
      test_answer_at_reset();
      test_done = test_number;
    end
  end

  initial begin
    forever begin
      wait (test_number != test_done && running == 48);
      test_table_write_at_apb_reset();
      test_done = test_number;
    end
  end

  function automatic int known_test(string name);
    case (name)
      "workload": return 1;
      "long_message": return 2;
      "latency": return 3;
      "r2_order": return 4;
      "s1_no_payload": return 5;
      "r10_handler_entry": return 6;
      "consecutive": return 7;
      "table_update": return 8;
      "r3_append_race": return 9;
      "r4_deep_count": return 10;
      "s4_overflow": return 11;
      "pending_full": return 12;
      "dispatch_stop": return 13;
      "r5_back_to_back": return 14;
      "s2_cluster": return 15;
      "s3_keep": return 16;
      "full_set": return 17;
      "protocol_errors": return 18;
      "r8_random_ready": return 19;
      "r8_reset_offer": return 20;
      "r6_core_reset": return 21;
      "r6_apb_reset": return 22;
      "r7_seed": return 23;
      "registers": return 24;
      "s6_reset_write": return 25;
      "s5_reset_drain": return 26;
      "notice_holds_finish": return 27;
      "stall_on_write": return 28;
      "forward_edge_6": return 29;
      "software_waits": return 30;
      "zero_release": return 31;
      "age": return 32;
      "release_neighbour": return 33;
      "load_saturation": return 34;
      "pick_backup": return 35;
      "overflow_bits": return 36;
      "release_gap": return 37;
      "spill_off": return 38;
      "spill_write": return 39;
      "reuse_age_zero": return 40;
      "reuse_age_one": return 41;
      "parked_fetch": return 42;
      "reset_pulse": return 43;
      "stopped_clock_reset": return 44;
      "apb_reset_pulse": return 45;
      "read_at_reset": return 46;
      "answer_at_reset": return 47;
      "table_write_at_apb_reset": return 48;
      default: return 0;
    endcase
  endfunction

  initial begin
    int seed;
    string name;
    cycle = 0;
    finished = 0;
    clocks_stopped = 0;
    test_number = 0;
    test_done = 0;
    running = 0;
    num_cores = 0;
    cluster_size = 0;
    model = new();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    in_valid = 1'b0;
    in_desc = '0;
    cmp_valid = 1'b0;
    cmp_event = '0;
    dsp_ready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    offering_desc = 0;
    offering_event = 0;
    cmp_paused = 0;
    scheduled = 0;
    hold_everything = 0;
    time_header = 20;
    time_payload = 20;
    time_completion = 10;
    time_jitter = 0;
    keep_percent = 0;
    keep_delay = 4;
    ready_mode = 0;
    ready_percent = 100;
    last_activity = 0;
    transfers_in = 0;
    transfers_cmp = 0;
    transfers_dsp = 0;
    dsp_offered = 0;
    dsp_taken = 0;
    dsp_first_valid = 0;
    reset_seen = 0;
    reset_recent = 1;
    reset_rise = 0;
    reset_fell = 0;
    reset_window = 0;
    edges_after_rise = 0;
    apb_reset_fell = 0;
    apb_reset_window = 0;
    apb_edges_after_rise = 0;
    sweep_watch = 0;
    sweep_cycles = 0;
    probe_armed = 0;
    probe_accepted = -1;
    probe_latency = -1;
    follow_armed = 0;
    follow_now = 0;
    apb_start_cycle = 0;
    apb_end_cycle = 0;
    reset_shadows();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "setup";
    if (!$value$plusargs("test=%s", test_list)) begin
      fail("no +test= given");
    end
    name = "";
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        if (known_test(name) == 0) fail($sformatf("unknown test %s", name));
        run_test(name);
        name = "";
      end else begin
        name = {name, test_list.substr(index, index)};
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
