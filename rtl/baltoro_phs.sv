// Baltoro-PHS, packet-to-handler scheduler of one 400G port
module baltoro_phs
  import phs_pkg::*;
#(
  parameter int NUM_CORES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_desc,

  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [47:0]  cmp_event,

  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [127:0] dsp_desc,
  output logic [5:0]   dsp_core,
  output logic [8:0]   dsp_ctx,
  output logic [63:0]  dsp_handler,
  output logic [63:0]  dsp_window,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic clk_rst_n_async;
  logic clk_rst;
  logic apb_rst_n_async;
  logic apb_rst;

  phs_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_async(clk_rst_n_async),
    .rst_sync(clk_rst)
  );

  phs_reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n_in(apb_rst_n),
    .test_mode(test_mode),
    .rst_n_async(apb_rst_n_async),
    .rst_sync(apb_rst)
  );

  // Configuration and status
  logic         enable;
  logic [5:0]   spill;
  logic [4:0]   age;
  logic [16:0]  seed;
  logic         ht_wr_req;
  logic [5:0]   ht_wr_index;
  logic [255:0] ht_wr_data;
  logic         ht_wr_done;
  logic         init_done;
  logic         idle;
  logic [9:0]   valid_contexts;
  logic [COUNTERS-1:0] count_inc;

  // Pipeline links
  logic         in_ready_q;
  logic         cmp_ready_q;
  logic [3:0]   credits;
  logic         desc_credit_take;
  logic         replay_credit_take;
  logic         credit_return;
  logic         reserve;
  logic         reserve_ok;
  logic         unreserve;
  logic         fetch_valid;
  logic [8:0]   fetch_handle;
  logic         fetch_ready;
  update_t      writeback;
  lookup_t      lookup;
  logic         upcoming_descriptor;
  logic [3:0]   upcoming_way;
  logic         upcoming_same_set;
  logic         upcoming_same_tag;
  logic [6:0]   release_set;
  logic [3:0]   release_ways;
  logic         lookup_busy;
  logic         desc_accepted;
  logic         event_accepted;

  // Context macros
  logic         ctx_rd_en;
  logic [6:0]   ctx_rd_addr;
  logic [255:0] ctx_rd_data;
  logic [3:0]   ctx_wr_en;
  logic [6:0]   ctx_wr_addr;
  logic [63:0]  ctx_wr_data;

  for (genvar way = 0; way < 4; way++) begin : g_context
    phs_ram_1r1w_128x64 u_ram (
      .clk(clk),
      .scan_enable(scan_en),
      .rd_en(ctx_rd_en),
      .rd_addr(ctx_rd_addr),
      .rd_data(ctx_rd_data[64 * way +: 64]),
      .wr_en(ctx_wr_en[way]),
      .wr_addr(ctx_wr_addr),
      .wr_data(ctx_wr_data)
    );
  end

  // Lookup
  phs_lookup #(
    .NUM_CORES(NUM_CORES)
  ) u_lookup (
    .clk(clk),
    .rst(clk_rst),
    .scan_enable(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready_q),
    .in_desc(in_desc),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready_q),
    .cmp_event(cmp_event),
    .enable(enable),
    .age(age),
    .seed(seed),
    .credits(credits),
    .replay_credit_take(replay_credit_take),
    .credit_take(desc_credit_take),
    .reserve_ok(reserve_ok),
    .reserve(reserve),
    .fetch_valid(fetch_valid),
    .fetch_handle(fetch_handle),
    .fetch_ready(fetch_ready),
    .ctx_rd_en(ctx_rd_en),
    .ctx_rd_addr(ctx_rd_addr),
    .ctx_rd_data(ctx_rd_data),
    .ctx_wr_en(ctx_wr_en),
    .ctx_wr_addr(ctx_wr_addr),
    .ctx_wr_data(ctx_wr_data),
    .writeback(writeback),
    .release_set(release_set),
    .release_ways(release_ways),
    .result(lookup),
    .upcoming_descriptor(upcoming_descriptor),
    .upcoming_way(upcoming_way),
    .upcoming_same_set(upcoming_same_set),
    .upcoming_same_tag(upcoming_same_tag),
    .init_done(init_done),
    .busy(lookup_busy),
    .desc_accepted(desc_accepted),
    .event_accepted(event_accepted)
  );

  // Context update
  logic [9:0]   pool_first;
  logic [9:0]   pool_second;
  logic [1:0]   pool_take;
  logic         pending_write;
  logic [9:0]   pending_entry;
  pending_t     pending_word;
  logic         sentinel_free;
  logic [9:0]   sentinel_entry;
  logic         replay_valid;
  replay_t      replay;
  logic         replay_take;
  request_t     request;
  logic         append_valid;
  logic [8:0]   append_handle;
  logic [9:0]   append_tail;
  logic         ending_valid;
  logic [8:0]   ending_handle;
  logic         ht_rd_valid;
  logic [5:0]   ht_rd_index;
  logic         ent_valid;
  logic [1:0]   ent_kind;
  logic [127:0] ent_desc;
  logic [8:0]   ent_ctx;
  logic         select_valid;
  logic         select_header;
  logic [2:0]   select_cluster;
  logic         free_valid;
  logic [5:0]   free_core;
  logic         held_empty;
  logic         update_busy;

  phs_ctx_update #(
    .NUM_CORES(NUM_CORES)
  ) u_ctx_update (
    .clk(clk),
    .rst(clk_rst),
    .seed(seed),
    .lookup(lookup),
    .upcoming_descriptor(upcoming_descriptor),
    .upcoming_way(upcoming_way),
    .upcoming_same_set(upcoming_same_set),
    .upcoming_same_tag(upcoming_same_tag),
    .writeback(writeback),
    .pool_first(pool_first),
    .pool_second(pool_second),
    .pool_take(pool_take),
    .unreserve(unreserve),
    .pending_write(pending_write),
    .pending_entry(pending_entry),
    .pending_word(pending_word),
    .sentinel_free(sentinel_free),
    .sentinel_entry(sentinel_entry),
    .replay_valid(replay_valid),
    .replay(replay),
    .replay_take(replay_take),
    .request(request),
    .append_valid(append_valid),
    .append_handle(append_handle),
    .append_tail(append_tail),
    .ending_valid(ending_valid),
    .ending_handle(ending_handle),
    .ht_rd_valid(ht_rd_valid),
    .ht_rd_index(ht_rd_index),
    .ent_valid(ent_valid),
    .ent_kind(ent_kind),
    .ent_desc(ent_desc),
    .ent_ctx(ent_ctx),
    .credit_return(credit_return),
    .select_valid(select_valid),
    .select_header(select_header),
    .select_cluster(select_cluster),
    .free_valid(free_valid),
    .free_core(free_core),
    .count_held(count_inc[COUNT_HELD]),
    .count_replay(count_inc[COUNT_REPLAY]),
    .count_drop_full(count_inc[COUNT_DROP_FULL]),
    .count_drop_miss(count_inc[COUNT_DROP_MISS]),
    .count_drop_late(count_inc[COUNT_DROP_LATE]),
    .count_event_drop(count_inc[COUNT_EVENT_DROP]),
    .count_proto_err(count_inc[COUNT_PROTO_ERR]),
    .valid_contexts(valid_contexts),
    .held_empty(held_empty),
    .busy(update_busy)
  );

  // Pending store
  logic         read_valid;
  logic [9:0]   read_entry;
  pending_t     read_word;
  logic         replay_free;
  logic [9:0]   replay_free_entry;

  phs_pending u_pending (
    .clk(clk),
    .rst(clk_rst),
    .scan_enable(scan_en),
    .reserve(reserve),
    .unreserve(unreserve),
    .reserve_ok(reserve_ok),
    .pool_first(pool_first),
    .pool_second(pool_second),
    .pool_take(pool_take),
    .write_valid(pending_write),
    .write_entry(pending_entry),
    .write_word(pending_word),
    .read_valid(read_valid),
    .read_entry(read_entry),
    .read_word(read_word),
    .free_first_valid(sentinel_free),
    .free_first_entry(sentinel_entry),
    .free_second_valid(replay_free),
    .free_second_entry(replay_free_entry)
  );

  // Release engine
  logic release_idle;

  phs_release u_release (
    .clk(clk),
    .rst(clk_rst),
    .scan_enable(scan_en),
    .request(request),
    .append_valid(append_valid),
    .append_handle(append_handle),
    .append_tail(append_tail),
    .write_valid(pending_write),
    .write_entry(pending_entry),
    .fetch_valid(fetch_valid),
    .fetch_handle(fetch_handle),
    .fetch_ready(fetch_ready),
    .read_valid(read_valid),
    .read_entry(read_entry),
    .read_word(read_word),
    .free_valid(replay_free),
    .free_entry(replay_free_entry),
    .replay_valid(replay_valid),
    .replay(replay),
    .replay_take(replay_take),
    .credits(credits),
    .replay_credit_take(replay_credit_take),
    .release_set(release_set),
    .release_ways(release_ways),
    .ending_valid(ending_valid),
    .ending_handle(ending_handle),
    .idle(release_idle)
  );

  // Core selector
  logic       pick_valid;
  logic [5:0] pick_core;

  phs_core_select #(
    .NUM_CORES(NUM_CORES)
  ) u_core_select (
    .clk(clk),
    .rst(clk_rst),
    .spill_threshold(spill),
    .req_valid(select_valid),
    .req_header(select_header),
    .req_cluster(select_cluster),
    .rel_valid(free_valid),
    .rel_core(free_core),
    .pick_valid(pick_valid),
    .pick_core(pick_core),
    .load_error(count_inc[COUNT_LOAD_ERR])
  );

  // Dispatch
  logic dsp_valid_q;
  logic dsp_fire;
  logic queue_empty;

  phs_dispatch u_dispatch (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .ht_rd_valid(ht_rd_valid),
    .ht_rd_index(ht_rd_index),
    .ent_valid(ent_valid),
    .ent_kind(ent_kind),
    .ent_desc(ent_desc),
    .ent_ctx(ent_ctx),
    .pick_valid(pick_valid),
    .pick_core(pick_core),
    .ht_wr_req(ht_wr_req),
    .ht_wr_index(ht_wr_index),
    .ht_wr_data(ht_wr_data),
    .ht_wr_done(ht_wr_done),
    .credit_take(2'(desc_credit_take) + 2'(replay_credit_take)),
    .credit_return(credit_return),
    .credits(credits),
    .dsp_valid(dsp_valid_q),
    .dsp_ready(dsp_ready),
    .dsp_desc(dsp_desc),
    .dsp_core(dsp_core),
    .dsp_ctx(dsp_ctx),
    .dsp_handler(dsp_handler),
    .dsp_window(dsp_window),
    .dsp_fire(dsp_fire),
    .queue_empty(queue_empty)
  );

  // Counter pulses from the ports, registered
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      count_inc[COUNT_DISPATCH] <= 1'b0;
    end else begin
      count_inc[COUNT_DISPATCH] <= dsp_fire;
    end
  end

  assign count_inc[COUNT_DESC_IN] = desc_accepted;
  assign count_inc[COUNT_EVENTS] = event_accepted;
  assign idle = !lookup_busy && !update_busy && held_empty && release_idle && queue_empty;

  // APB bus interface, crossing, registers and counters
  logic         clk_ready;
  logic         apb_req;
  logic         apb_req_write;
  logic [9:0]   apb_req_addr;
  logic [31:0]  apb_req_wdata;
  logic [3:0]   apb_req_strb;
  logic         apb_ack;
  logic         apb_pready_q;
  logic         acc_valid;
  logic         acc_done;
  logic         acc_error;
  logic [31:0]  acc_rdata;

  phs_apb_if u_apb_if (
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pprot(apb_pprot),
    .prdata(apb_prdata),
    .pready(apb_pready_q),
    .pslverr(apb_pslverr),
    .clk_ready(clk_ready),
    .req(apb_req),
    .req_write(apb_req_write),
    .req_addr(apb_req_addr),
    .req_wdata(apb_req_wdata),
    .req_strb(apb_req_strb),
    .ack(apb_ack),
    .ack_rdata(acc_rdata),
    .ack_error(acc_error)
  );

  phs_apb_cdc u_apb_cdc (
    .clk(clk),
    .rst(clk_rst),
    .clk_ready(init_done),
    .clk_busy(ht_wr_req),
    .clk_req(acc_valid),
    .clk_ack(acc_done),
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .apb_req(apb_req),
    .apb_ack(apb_ack),
    .apb_clk_ready(clk_ready)
  );

  phs_regs #(
    .NUM_CORES(NUM_CORES)
  ) u_regs (
    .clk(clk),
    .rst(clk_rst),
    .acc_valid(acc_valid),
    .acc_write(apb_req_write),
    .acc_addr(apb_req_addr),
    .acc_wdata(apb_req_wdata),
    .acc_strb(apb_req_strb),
    .acc_done(acc_done),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .enable(enable),
    .spill(spill),
    .age(age),
    .seed(seed),
    .ht_wr_req(ht_wr_req),
    .ht_wr_index(ht_wr_index),
    .ht_wr_data(ht_wr_data),
    .ht_wr_done(ht_wr_done),
    .init_done(init_done),
    .idle(idle),
    .valid_contexts(valid_contexts),
    .count_inc(count_inc)
  );

  // Ready and valid outputs fall with the reset at once and stay low until the synchronous
  // reset has cleared their flops. A pulse with no clock edge inside releases the first
  // synchronizer flops before the retimed reset has acted, so both terms are needed.
  assign in_ready = in_ready_q && clk_rst_n_async && !clk_rst;
  assign cmp_ready = cmp_ready_q && clk_rst_n_async && !clk_rst;
  assign dsp_valid = dsp_valid_q && clk_rst_n_async && !clk_rst;
  assign apb_pready = apb_pready_q && apb_rst_n_async && !apb_rst;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'b0;

endmodule
