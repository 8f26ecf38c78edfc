// Azulene-CCE top-level testbench
`timescale 1ns/1ps

`include "../model/cce_model.svh"

module azulene_cce_tb;

  import cce_pkg::*;
  import cce_model_pkg::*;

  localparam int INGRESS_CREDITS = ADV_MAX * FLITS_PER_CHUNK;
  localparam int CREDIT_POOLS = 1 + CONTEXTS;
  localparam int EGRESS_BUFFER = 36;
  localparam int EGRESS_DRAIN_DELAY = 3;
  localparam int CREDIT_AFTER_UP = 4;
  localparam int RESET_SETTLE = 3;
  localparam int RELEASE_EDGES = 3;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int CFG_TIMEOUT = 400;
  localparam logic [31:0] ID_VALUE = 32'h4343_4501;

  // register map
  localparam int REG_ID = 'h0000;
  localparam int REG_LINKS = 'h0001;
  localparam int REG_STRAY = 'h0002;
  localparam int REG_FREE = 'h0003;
  localparam int LINK_ERROR_BIT = 2;

  function automatic int context_register(int c, int offset);
    return 'h0100 + 16 * c + offset;
  endfunction

  function automatic int order_register(int c, int position, int word);
    return 'h1000 + 2 * (32 * c + position) + word;
  endfunction

  function automatic int map_register(int c, int chunk);
    return 'h2000 + 128 * c + chunk;
  endfunction

  // pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic ring_rx_valid = 1'b0;
  logic ring_rx_head = 1'b0;
  logic ring_rx_tail = 1'b0;
  logic ring_rx_class = 1'b0;
  logic [CTX_W-1:0] ring_rx_ctx = '0;
  logic [FLIT_W-1:0] ring_rx_data = '0;
  logic [CRC_W-1:0] ring_rx_crc = '0;
  wire [1:0] ring_rx_credit;
  wire [CTX_W-1:0] ring_rx_credit_ctx;
  wire ring_rx_up;

  wire ring_tx_valid;
  wire ring_tx_head;
  wire ring_tx_tail;
  wire ring_tx_class;
  wire [CTX_W-1:0] ring_tx_ctx;
  wire [FLIT_W-1:0] ring_tx_data;
  wire [CRC_W-1:0] ring_tx_crc;
  logic [1:0] ring_tx_credit = '0;
  logic [CTX_W-1:0] ring_tx_credit_ctx = '0;
  logic ring_tx_up = 1'b0;

  logic host_in_tvalid = 1'b0;
  wire host_in_tready;
  logic [FLIT_W-1:0] host_in_tdata = '0;
  logic [BEAT_BYTES-1:0] host_in_tkeep = '0;
  logic host_in_tlast = 1'b0;
  logic [CTX_W-1:0] host_in_tuser = '0;

  wire host_out_tvalid;
  logic host_out_tready = 1'b0;
  wire [FLIT_W-1:0] host_out_tdata;
  wire [BEAT_BYTES-1:0] host_out_tkeep;
  wire host_out_tlast;
  wire [HOST_OUT_USER_W-1:0] host_out_tuser;

  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;

  azulene_cce dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_rx_valid(ring_rx_valid),
    .ring_rx_head(ring_rx_head),
    .ring_rx_tail(ring_rx_tail),
    .ring_rx_class(ring_rx_class),
    .ring_rx_ctx(ring_rx_ctx),
    .ring_rx_data(ring_rx_data),
    .ring_rx_crc(ring_rx_crc),
    .ring_rx_credit(ring_rx_credit),
    .ring_rx_credit_ctx(ring_rx_credit_ctx),
    .ring_rx_up(ring_rx_up),
    .ring_tx_valid(ring_tx_valid),
    .ring_tx_head(ring_tx_head),
    .ring_tx_tail(ring_tx_tail),
    .ring_tx_class(ring_tx_class),
    .ring_tx_ctx(ring_tx_ctx),
    .ring_tx_data(ring_tx_data),
    .ring_tx_crc(ring_tx_crc),
    .ring_tx_credit(ring_tx_credit),
    .ring_tx_credit_ctx(ring_tx_credit_ctx),
    .ring_tx_up(ring_tx_up),
    .host_in_tvalid(host_in_tvalid),
    .host_in_tready(host_in_tready),
    .host_in_tdata(host_in_tdata),
    .host_in_tkeep(host_in_tkeep),
    .host_in_tlast(host_in_tlast),
    .host_in_tuser(host_in_tuser),
    .host_out_tvalid(host_out_tvalid),
    .host_out_tready(host_out_tready),
    .host_out_tdata(host_out_tdata),
    .host_out_tkeep(host_out_tkeep),
    .host_out_tlast(host_out_tlast),
    .host_out_tuser(host_out_tuser),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data)
  );

  // run state
  string test_name = "";
  int seed = 1;
  real period_ns = 0.943;
  longint cycle = 0;
  int failures = 0;
  PeerModel model;
  bit verbose = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, what);
    if (failures >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  // Data patterns, as static methods so that Verilator compiles them once
  class Pattern;

    static function logic [31:0] mix(logic [31:0] value);
      logic [31:0] mixed = value;
      mixed = mixed ^ (mixed >> 16);
      mixed = mixed * 32'h7FEB_352D;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h846C_A68B;
      mixed = mixed ^ (mixed >> 16);
      return mixed;
    endfunction

    static function flit_t filler(longint cycle);
      flit_t flit;
      for (int word = 0; word < 16; word++) begin
        flit[32*word +: 32] = mix(32'(cycle) ^ 32'(word << 24) ^ 32'hC3C3_0000);
      end
      return flit;
    endfunction

    // Message data. With lane_marks every byte names its 128-bit lane, else every
    // 32-bit word is a hash of its place, so a moved lane shows either way.
    static function payload_t message(int seed, int message_id, int ctx, int chunk, int len, bit lane_marks);
      payload_t payload;
      for (int flit = 0; flit < DATA_FLITS; flit++) begin
        for (int word = 0; word < 16; word++) begin
          if (lane_marks) begin
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
              payload[FLIT_W*flit + 32*word + 8*byte_index +: 8] = {2'(word / 4), 3'(flit), 3'(word * 4 + byte_index)};
            end
          end else begin
            payload[FLIT_W*flit + 32*word +: 32] = mix({4'(seed), 8'(message_id), 3'(ctx), 7'(chunk), 3'(flit), 4'(word),
                                                        3'b101});
          end
        end
      end
      return ChunkFormat::clip(payload, len);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Ring plan: the peers of a run, and the order in which each context visits them

  int ring_size = 4;
  int dut_position = 0;
  int rank_at [32];
  logic [ADDR_W-1:0] addr_at [32];
  int position_of_rank [32];
  int peer_at [CONTEXTS][32];
  int root_position [CONTEXTS];
  bit echo_context [CONTEXTS];

  function automatic void plan_ring(int size, int position, bit shuffle);
    ring_size = size;
    dut_position = position;
    for (int p = 0; p < 32; p++) begin
      rank_at[p] = p;
      addr_at[p] = ADDR_W'(Pattern::mix(32'(seed * 977 + p)) | 29'h100);
    end
    if (shuffle) begin
      for (int p = size - 1; p > 0; p--) begin
        int other = random_below(p + 1);
        int swap = rank_at[p];
        rank_at[p] = rank_at[other];
        rank_at[other] = swap;
      end
    end
    for (int p = 0; p < 32; p++) begin
      position_of_rank[rank_at[p]] = p;
      for (int c = 0; c < CONTEXTS; c++) begin
        peer_at[c][p] = p;
      end
    end
  endfunction

  // Peer p of the plan is the one at position p unless a context has an order
  // of its own, given as the plan's peers in ring order.
  function automatic void plan_order(int c, int peers [$]);
    foreach (peers[position]) begin
      peer_at[c][position] = peers[position];
    end
  endfunction

  function automatic int position_in(int c, int peer);
    for (int position = 0; position < ring_size; position++) begin
      if (peer_at[c][position] == peer) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic int own_position(int c);
    return position_in(c, dut_position);
  endfunction

  function automatic int successor_peer(int c);
    return peer_at[c][(own_position(c) + 1) % ring_size];
  endfunction

  function automatic int successor_position();
    return (dut_position + 1) % ring_size;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring ingress: the transport engine sending to the engine

  class RingJob;
    flit_t data [$];
    bit head [$];
    bit tail [$];
    logic [CRC_W-1:0] crc [$];
    int gap_before [$];
    logic cls;
    int ctx;
    bit is_chunk;
    bit to_model;
    bit ignore_up;
    header_t header;
    payload_t payload;
    bit good;
    bit idle_ring;
    bit early_fault;
    bit fault_at_head;
    longint not_before;
    longint flit_cycle [$];
    string label;

    function new();
      is_chunk = 0;
      to_model = 0;
      ignore_up = 0;
      good = 1;
      idle_ring = 0;
      early_fault = 0;
      fault_at_head = 0;
      not_before = 0;
      cls = CLASS_RING;
      ctx = 0;
      header = '0;
      payload = '0;
      label = "";
    endfunction

    function void add_flit(flit_t flit, bit is_head, bit is_tail, logic [CRC_W-1:0] flit_crc, int gap);
      data.push_back(flit);
      head.push_back(is_head);
      tail.push_back(is_tail);
      crc.push_back(flit_crc);
      gap_before.push_back(gap);
    endfunction

    static function RingJob chunk(header_t header, logic cls, payload_t payload);
      RingJob job = new();
      flit_t head_flit = '0;
      head_flit[HDR_W-1:0] = header;
      job.is_chunk = 1;
      job.to_model = 1;
      job.cls = cls;
      job.ctx = header_ctx(header);
      job.header = header;
      job.payload = payload;
      job.add_flit(head_flit, 1, 0, '0, 0);
      for (int flit = 0; flit < DATA_FLITS; flit++) begin
        job.add_flit(payload[FLIT_W*flit +: FLIT_W], 0, flit == DATA_FLITS - 1,
                     flit == DATA_FLITS - 1 ? ChunkFormat::crc(head_flit, payload) : '0, 0);
      end
      job.label = ChunkFormat::text(header);
      return job;
    endfunction
  endclass

  // chunk `chunk` of a message on ctx, as it reaches this peer from its ring
  function automatic RingJob arriving_chunk(int ctx, int chunk, int len, int message, bit lane_marks);
    int owner_position = chunk % ring_size;
    int position = own_position(ctx);
    int pos;
    logic cls;
    if (owner_position == position) begin
      cls = CLASS_SCATTER;
      pos = 0;
    end else begin
      cls = CLASS_RING;
      pos = (position - owner_position + ring_size) % ring_size;
    end
    return RingJob::chunk(ChunkFormat::header(ctx, chunk, rank_at[peer_at[ctx][owner_position]], pos, addr_at[dut_position],
                                              len),
                          cls, Pattern::message(seed, message, ctx, chunk, len, lane_marks));
  endfunction

  function automatic RingJob stray_job(bit is_head, bit is_tail, logic cls);
    RingJob job = new();
    job.cls = cls;
    job.ctx = random_below(CONTEXTS);
    job.add_flit(Pattern::filler(cycle), is_head, is_tail, '0, 0);
    job.label = "stray flit";
    return job;
  endfunction

  RingJob rx_jobs [$];
  RingJob rx_job;
  RingJob rx_by_key [int];
  bit uncounted_forward [int];
  int early_forwards_sent = 0;
  int rx_index = 0;
  int rx_gap = 0;
  bit ingress_hold = 0;
  int ingress_view [CREDIT_POOLS];

  // The ring pool of a context is advertised only while the context is enabled,
  // and the transport engine counts it only while it has the context set up.
  bit ring_ingress_open [CONTEXTS];
  bit ring_egress_open [CONTEXTS];
  realtime ring_credit_launch [CONTEXTS];
  int ring_credit_pulses [CONTEXTS];

  function automatic int pool_of(logic cls, int ctx);
    return cls == CLASS_SCATTER ? 0 : 1 + ctx;
  endfunction

  function automatic bit pool_open(int pool);
    return pool == 0 || ring_ingress_open[pool - 1];
  endfunction

  // at rest every pool in use holds its four slots of credit, and every other none
  function automatic bit ingress_full();
    foreach (ingress_view[pool]) begin
      if (ingress_view[pool] != (pool_open(pool) ? INGRESS_CREDITS : 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string ingress_text();
    string text = "";
    foreach (ingress_view[pool]) begin
      text = {text, $sformatf("%s%0d", pool == 0 ? "" : " ", ingress_view[pool])};
    end
    return text;
  endfunction

  function automatic int chunk_key(header_t header);
    return int'({header[HDR_OWNER_LSB +: RANK_W], header[HDR_CHUNK_LSB +: CHUNK_W], header[HDR_CTX_LSB +: CTX_W]});
  endfunction

  function automatic void add_ingress_credit(int pool);
    if (!pool_open(pool)) begin
      fail($sformatf("ring credit of context %0d, which is not enabled", pool - 1));
    end
    ingress_view[pool]++;
    if (ingress_view[pool] > INGRESS_CREDITS) begin
      fail($sformatf("pool %0d ingress credits reach %0d, beyond the %0d flits of four slots", pool, ingress_view[pool],
                     INGRESS_CREDITS));
    end
  endfunction

  function automatic void ingress_credit_step();
    // In the reset window the engine's registers may still hold their start state, so a credit
    // there is no pulse of the link and is neither counted nor checked.
    if (!ring_rx_up || in_reset_window()) begin
      if (!ring_rx_up && ring_rx_credit !== 2'b00 && !in_reset_window()) begin
        fail($sformatf("ring_rx_credit %b while ring_rx_up is low", ring_rx_credit));
      end
      foreach (ingress_view[pool]) begin
        ingress_view[pool] = 0;
      end
      return;
    end
    if (ring_rx_credit[0] === 1'b1) begin
      add_ingress_credit(0);
    end
    if (ring_rx_credit[1] === 1'b1) begin
      if ($isunknown(ring_rx_credit_ctx)) begin
        fail("ring_rx_credit_ctx unknown with a ring credit");
      end else begin
        ring_credit_launch[int'(ring_rx_credit_ctx)] = $realtime - period_ns / 2.0;
        ring_credit_pulses[int'(ring_rx_credit_ctx)]++;
        add_ingress_credit(1 + int'(ring_rx_credit_ctx));
      end
    end
  endfunction

  function automatic void ingress_step();
    ring_rx_valid = 1'b0;
    ring_rx_head = 1'b0;
    ring_rx_tail = 1'b0;
    ring_rx_crc = '0;
    ring_rx_data = Pattern::filler(cycle);
    ring_rx_ctx = ring_rx_data[100 +: CTX_W];

    // the transport engine stops at once while the engine's ingress is down
    // The null test stands alone, since Verilator with --coverage-line evaluates the whole chain.
    if (rx_job != null) begin
      if (!rx_job.ignore_up && (!ring_rx_up || !rst_n)) begin
        rx_job = null;
      end
    end

    // The null test gets an if of its own, since Verilator 5.046 drops it from a chain
    // of three conditions once ingress_hold is kept as a variable, as --coverage-line does.
    if (rx_job == null) begin
      if (rx_jobs.size() > 0 && !ingress_hold) begin
        RingJob next = rx_jobs[0];
        int pool = pool_of(next.cls, next.ctx);
        bit may_start = cycle >= next.not_before
                        && (next.ignore_up
                            || (ring_rx_up && rst_n && (!next.is_chunk || ingress_view[pool] >= FLITS_PER_CHUNK)));
        if (may_start) begin
          void'(rx_jobs.pop_front());
          if (next.is_chunk && !next.ignore_up) begin
            ingress_view[pool] -= FLITS_PER_CHUNK;
          end
          // a chunk that ends at its own head is found bad before any forward grant
          if (next.to_model && next.fault_at_head) begin
            model.chunk_ended_at_head(next.ctx);
          end else if (next.to_model) begin
            int queued = model.tx_wait.size();
            model.ring_chunk(next.header, next.cls, next.ctx, next.good, next.payload);
            rx_by_key[chunk_key(next.header)] = next;
            // A fault that shows before the forward's grant cancels the forward, so
            // its stomped copy may or may not leave, and is counted only if it does.
            if (next.early_fault && model.tx_wait.size() > queued) begin
              model.tx_wait[model.tx_wait.size() - 1].optional = 1;
              model.sent[header_ctx(next.header)]--;
              uncounted_forward[chunk_key(next.header)] = 1;
            end
          end
          if (verbose) begin
            $display("cycle %0d: ingress %s", cycle, next.label);
          end
          rx_job = next;
          rx_index = 0;
          rx_gap = next.gap_before[0];
        end
      end
    end

    if (rx_job != null) begin
      if (rx_gap > 0) begin
        rx_gap--;
      end else begin
        ring_rx_valid = 1'b1;
        ring_rx_head = rx_job.head[rx_index];
        ring_rx_tail = rx_job.tail[rx_index];
        ring_rx_class = rx_job.cls;
        ring_rx_ctx = CTX_W'(rx_job.ctx);
        ring_rx_crc = rx_job.crc[rx_index];
        ring_rx_data = rx_job.data[rx_index];
        rx_job.flit_cycle.push_back(cycle);
        rx_index++;
        if (rx_index == rx_job.data.size()) begin
          rx_job = null;
        end else begin
          rx_gap = rx_job.gap_before[rx_index];
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ring egress: the transport engine receiving from the engine

  class TxRecord;
    header_t header;
    logic cls;
    bit stomped;
    longint head_cycle;
    longint tail_cycle;
  endclass

  TxRecord tx_log [$];
  bit tx_open = 0;
  int tx_count = 0;
  flit_t tx_head_flit;
  payload_t tx_payload;
  logic tx_cls;
  logic [CTX_W-1:0] tx_ctx;
  longint tx_head_cycle;
  longint tx_flits = 0;
  longint tx_first_cycle = -1;
  longint tx_last_cycle = -1;
  int tx_latency_max = -1;
  int tx_chunks_class [2] = '{0, 0};

  // The partner's buffer has egress_room flits for each pool (36 unless a run
  // asks for more), drained one flit every egress_drain_every cycles. A budget of -1 grants all its free space, and any
  // other value grants that many more credits.
  bit egress_up_request = 1;
  int egress_budget [CREDIT_POOLS];
  int egress_room [CREDIT_POOLS];
  int egress_outstanding [CREDIT_POOLS];
  int egress_occupancy [CREDIT_POOLS];
  int egress_drain_every [CREDIT_POOLS];
  longint egress_drain_last [CREDIT_POOLS];
  longint egress_drain_cycle [$];
  int egress_drain_pool [$];
  int egress_ring_turn = 0;
  longint egress_up_cycle = 0;
  longint egress_down_cycle = -100;
  longint reset_fall_cycle = -100;

  // A run can check that every chunk starts on nine credits of its pool, as well
  // as that each flit has one.
  bit chunk_credit_check = 0;

  // cycles from a rise of ring_tx_up to the first credit the partner gives
  int credit_after_up = CREDIT_AFTER_UP;

  // Falls of ring_tx_up that a run plans, each timed from the head of a chunk on
  // ring_tx. A plan holds one low or several, each of a given number of cycles,
  // with the link up for gap[i] cycles between low i and low i + 1.
  class LinkFall;
    int ctx;
    int chunk;
    int offset;
    int length [$];
    int gap [$];
  endclass

  LinkFall fall_plan [$];
  longint low_start [$];
  longint low_end [$];
  int falls_done = 0;
  TxRecord abandoned_log [$];

  function automatic void plan_falls(int ctx, int chunk, int offset, int lengths [$], int gaps [$]);
    LinkFall fall = new();
    fall.ctx = ctx;
    fall.chunk = chunk;
    fall.offset = offset;
    fall.length = lengths;
    fall.gap = gaps;
    fall_plan.push_back(fall);
  endfunction

  function automatic void plan_fall(int ctx, int chunk, int offset, int length);
    int lengths [$];
    int gaps [$];
    lengths.push_back(length);
    plan_falls(ctx, chunk, offset, lengths, gaps);
  endfunction

  function automatic bit egress_wanted();
    bit planned_low = 0;
    foreach (low_start[i]) begin
      if (cycle >= low_start[i] && cycle < low_end[i]) begin
        planned_low = 1;
      end
    end
    return egress_up_request && ring_rx_up && !planned_low;
  endfunction

  function automatic void measure_start();
    tx_flits = 0;
    tx_first_cycle = -1;
    tx_last_cycle = -1;
  endfunction

  function automatic int egress_rate();
    if (tx_first_cycle < 0) begin
      return 0;
    end
    return int'(tx_flits * 1000 / (tx_last_cycle - tx_first_cycle + 1));
  endfunction

  function automatic bit in_reset_window();
    return !rst_n || cycle - reset_fall_cycle <= RESET_SETTLE;
  endfunction

  function automatic void finish_egress_chunk(logic [CRC_W-1:0] crc_seen);
    header_t header = tx_head_flit[HDR_W-1:0];
    logic [CRC_W-1:0] crc = ChunkFormat::crc(tx_head_flit, tx_payload);
    bit stomped;
    string mismatch;
    TxRecord record = new();

    if (tx_head_flit[FLIT_W-1:HDR_W] != '0) begin
      fail($sformatf("egress head flit bits [511:64] not zero (%s)", ChunkFormat::text(header)));
    end
    if (header[HDR_W-1:HDR_LEN_LSB+LEN_W] != '0) begin
      fail($sformatf("egress header bits [63:59] not zero (%s)", ChunkFormat::text(header)));
    end
    if (crc_seen == crc) begin
      stomped = 0;
    end else if (crc_seen == ~crc) begin
      stomped = 1;
    end else begin
      fail($sformatf("egress chunk %s: CRC %08h, computed %08h", ChunkFormat::text(header), crc_seen, crc));
      return;
    end

    mismatch = model.match_tx(header, tx_cls, tx_payload, stomped);
    if (mismatch != "") begin
      fail(mismatch);
    end else if (stomped && uncounted_forward.exists(chunk_key(header))) begin
      uncounted_forward.delete(chunk_key(header));
      model.sent[header_ctx(header)]++;
      early_forwards_sent++;
    end

    if (verbose) begin
      $display("cycle %0d: egress %s class %0d stomped %0d, head in cycle %0d", cycle, ChunkFormat::text(header),
               tx_cls, stomped, tx_head_cycle);
    end
    record.header = header;
    record.cls = tx_cls;
    record.stomped = stomped;
    record.head_cycle = tx_head_cycle;
    record.tail_cycle = cycle;
    tx_log.push_back(record);
    tx_chunks_class[tx_cls]++;

    // latency of an early forward on an idle ring, flit by flit
    if (rx_by_key.exists(chunk_key(header))) begin
      RingJob source = rx_by_key[chunk_key(header)];
      if (source.idle_ring && source.flit_cycle.size() == FLITS_PER_CHUNK) begin
        for (int flit = 0; flit < FLITS_PER_CHUNK; flit++) begin
          int latency = int'(tx_head_cycle + flit - source.flit_cycle[flit]);
          if (latency > tx_latency_max) begin
            tx_latency_max = latency;
          end
        end
        $display("forward of %s: head in cycle %0d, out in cycle %0d", ChunkFormat::text(source.header),
                 source.flit_cycle[0], tx_head_cycle);
      end
    end

    // the lap of a scatter chunk comes back round to its root
    if (echo_context[header_ctx(header)] && tx_cls == CLASS_SCATTER && !stomped) begin
      int ctx = header_ctx(header);
      int owner_position = position_in(ctx, position_of_rank[header_owner(header)]);
      int pos = (own_position(ctx) - owner_position + ring_size) % ring_size;
      RingJob back = RingJob::chunk(ChunkFormat::header(header_ctx(header), header_chunk(header), header_owner(header), pos,
                                           addr_at[dut_position], header_len(header)),
                               CLASS_RING, tx_payload);
      rx_jobs.insert(rx_jobs.size() > 2 ? 2 : rx_jobs.size(), back);
    end
  endfunction

  // The open chunk is lost at a fall of ring_tx_up. The transport engine drops it
  // and it must not be sent again, while its count in register +5 stays.
  function automatic void abandon_egress_chunk();
    header_t header = tx_head_flit[HDR_W-1:0];
    string mismatch = model.abandon_tx(header, tx_cls);
    TxRecord record = new();
    if (mismatch != "") begin
      fail(mismatch);
    end else if (uncounted_forward.exists(chunk_key(header))) begin
      uncounted_forward.delete(chunk_key(header));
      model.sent[header_ctx(header)]++;
    end
    if (verbose) begin
      $display("cycle %0d: egress %s class %0d abandoned after %0d flits, head in cycle %0d", cycle,
               ChunkFormat::text(header), tx_cls, tx_count, tx_head_cycle);
    end
    record.header = header;
    record.cls = tx_cls;
    record.stomped = 0;
    record.head_cycle = tx_head_cycle;
    record.tail_cycle = cycle;
    abandoned_log.push_back(record);
  endfunction

  function automatic void egress_step();
    bit discard = in_reset_window();
    bit falling;
    logic cls = ring_tx_class;
    int pool;

    // a planned fall starts counting at the head it waits for
    if (ring_tx_valid && ring_tx_head && !discard && fall_plan.size() > 0) begin
      header_t header = ring_tx_data[HDR_W-1:0];
      if (header_ctx(header) == fall_plan[0].ctx && header_chunk(header) == fall_plan[0].chunk) begin
        LinkFall fall = fall_plan.pop_front();
        longint start = cycle + fall.offset;
        low_start.delete();
        low_end.delete();
        foreach (fall.length[i]) begin
          low_start.push_back(start);
          low_end.push_back(start + fall.length[i]);
          if (i < fall.gap.size()) begin
            start += fall.length[i] + fall.gap[i];
          end
        end
      end
    end

    // The bench moves ring_tx_up after this step, so the value seen here is the one
    // that the engine sampled at the edge that launched this flit. A flit may leave
    // in the cycle in which the pin falls, since it was loaded before the fall could
    // be seen, and its chunk is the open one that the transport engine discards. No
    // flit may follow while the pin is low, nor in the cycle after a low of one cycle.
    falling = ring_tx_up && !egress_wanted() && !discard;

    if (!ring_tx_valid) begin
      if (tx_open && !discard) begin
        fail($sformatf("ring_tx_valid fell after %0d flits of a chunk", tx_count));
      end
      tx_open = 0;
      return;
    end
    if (discard) begin
      tx_open = 0;
      return;
    end
    if (!ring_tx_up) begin
      fail("flit on ring_tx although ring_tx_up was low in the cycle before");
      return;
    end

    if ($isunknown(ring_tx_ctx) || $isunknown(cls)) begin
      fail($sformatf("ring_tx_class %b or ring_tx_ctx %b unknown on a flit", cls, ring_tx_ctx));
      return;
    end

    // the partner's buffer of the flit's pool
    pool = pool_of(cls, int'(ring_tx_ctx));
    if (chunk_credit_check && ring_tx_head && egress_outstanding[pool] < FLITS_PER_CHUNK) begin
      fail($sformatf("pool %0d chunk started on %0d credits, fewer than a chunk", pool, egress_outstanding[pool]));
    end
    if (egress_outstanding[pool] <= 0) begin
      fail($sformatf("pool %0d flit sent with no credit, the partner's %0d-flit buffer overflows", pool,
                     egress_room[pool]));
    end else begin
      egress_outstanding[pool]--;
    end
    egress_occupancy[pool]++;
    egress_drain_cycle.push_back(cycle + EGRESS_DRAIN_DELAY);
    egress_drain_pool.push_back(pool);

    if (tx_first_cycle < 0) begin
      tx_first_cycle = cycle;
    end
    tx_last_cycle = cycle;
    tx_flits++;

    if (ring_tx_head) begin
      if (tx_open) begin
        fail($sformatf("head on ring_tx after %0d flits of a chunk", tx_count));
      end
      tx_open = 1;
      tx_count = 0;
      tx_head_flit = ring_tx_data;
      tx_payload = '0;
      tx_cls = cls;
      tx_ctx = ring_tx_ctx;
      tx_head_cycle = cycle;
      if (int'(ring_tx_ctx) != header_ctx(ring_tx_data[HDR_W-1:0])) begin
        fail($sformatf("ring_tx_ctx %0d beside a head of context %0d", ring_tx_ctx, header_ctx(ring_tx_data[HDR_W-1:0])));
      end
    end else if (!tx_open) begin
      fail("ring_tx flit outside a chunk");
      return;
    end else begin
      if (cls != tx_cls) begin
        fail("ring_tx_class changed inside a chunk");
      end
      if (ring_tx_ctx != tx_ctx) begin
        fail($sformatf("ring_tx_ctx changed from %0d to %0d inside a chunk", tx_ctx, ring_tx_ctx));
      end
      tx_payload[FLIT_W*(tx_count-1) +: FLIT_W] = ring_tx_data;
    end
    if (!ring_tx_tail && ring_tx_crc != '0) begin
      fail($sformatf("ring_tx_crc %08h on flit %0d, not the tail", ring_tx_crc, tx_count));
    end
    tx_count++;

    if (ring_tx_tail) begin
      if (tx_count != FLITS_PER_CHUNK) begin
        fail($sformatf("ring_tx_tail on flit %0d of a chunk", tx_count));
      end else if (falling) begin
        abandon_egress_chunk();
      end else begin
        finish_egress_chunk(ring_tx_crc);
      end
      tx_open = 0;
    end else if (tx_count == FLITS_PER_CHUNK) begin
      fail("no ring_tx_tail on D7");
      tx_open = 0;
    end
    if (falling && tx_open) begin
      abandon_egress_chunk();
      tx_open = 0;
    end
  endfunction

  function automatic bit egress_may_credit(int pool);
    return (pool == 0 || ring_egress_open[pool - 1]) && egress_budget[pool] != 0
           && egress_occupancy[pool] + egress_outstanding[pool] < egress_room[pool];
  endfunction

  function automatic void egress_grant(int pool);
    egress_outstanding[pool]++;
    if (egress_budget[pool] > 0) begin
      egress_budget[pool]--;
    end
  endfunction

  function automatic void egress_credit_step();
    bit want_up;
    logic [1:0] credits = 2'b00;
    // the context wire carries junk without a ring credit, which the engine must ignore
    logic [CTX_W-1:0] credit_ctx = CTX_W'(Pattern::mix(32'(cycle) ^ 32'h5A5A_0000));

    // the oldest flit of each pool leaves the partner's buffer when its turn comes
    for (int pool = 0; pool < CREDIT_POOLS; pool++) begin
      if (cycle - egress_drain_last[pool] >= egress_drain_every[pool]) begin
        foreach (egress_drain_pool[i]) begin
          if (egress_drain_pool[i] == pool) begin
            if (egress_drain_cycle[i] <= cycle) begin
              egress_drain_cycle.delete(i);
              egress_drain_pool.delete(i);
              egress_occupancy[pool]--;
              egress_drain_last[pool] = cycle;
            end
            break;
          end
        end
      end
    end

    // the partner lowers its side while the engine's ingress is down, or as a run plans
    want_up = egress_wanted();
    if (ring_tx_up && !want_up) begin
      ring_tx_up = 1'b0;
      egress_down_cycle = cycle;
      falls_done++;
      foreach (egress_outstanding[pool]) begin
        egress_outstanding[pool] = 0;
      end
    end else if (!ring_tx_up && want_up) begin
      ring_tx_up = 1'b1;
      egress_up_cycle = cycle;
    end

    // Ring credits of all contexts share one wire, one pulse a cycle, and the
    // contexts with free space take turns.
    if (ring_tx_up && cycle - egress_up_cycle >= credit_after_up) begin
      if (egress_may_credit(0)) begin
        credits[CLASS_SCATTER] = 1'b1;
        egress_grant(0);
      end
      for (int step = 1; step <= CONTEXTS; step++) begin
        int c = (egress_ring_turn + step) % CONTEXTS;
        if (egress_may_credit(1 + c)) begin
          credits[CLASS_RING] = 1'b1;
          credit_ctx = CTX_W'(c);
          egress_grant(1 + c);
          egress_ring_turn = c;
          break;
        end
      end
    end
    ring_tx_credit = credits;
    ring_tx_credit_ctx = credit_ctx;
  endfunction

  // Both sides of a context's ring links start again from zero when it is
  // disabled, since its predecessor and successor may change.
  function automatic void transport_forget_context(int c);
    ring_ingress_open[c] = 0;
    ring_egress_open[c] = 0;
    ingress_view[1 + c] = 0;
    egress_outstanding[1 + c] = 0;
  endfunction

  function automatic string egress_text();
    string text = "";
    foreach (egress_outstanding[pool]) begin
      text = {text, $sformatf("%s%0d/%0d", pool == 0 ? "" : " ", egress_outstanding[pool], egress_occupancy[pool])};
    end
    return text;
  endfunction

  function automatic void set_egress_budget(int scatter, int ring);
    egress_budget[0] = scatter;
    for (int c = 0; c < CONTEXTS; c++) begin
      egress_budget[1 + c] = ring;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Host ingress: the DMA

  class HostMessage;
    int ctx;
    int bytes;
    flit_t data [$];
    logic [BEAT_BYTES-1:0] keep [$];
    int idle_before [$];
    payload_t chunk_payload [$];
    int chunk_len [$];
    longint not_before;
    bit accepted;
    bit done;
    longint blocked_max;
    longint taken_cycle [$];

    function new();
      not_before = 0;
      accepted = 0;
      done = 0;
      blocked_max = 0;
    endfunction
  endclass

  function automatic HostMessage host_message(int ctx, int bytes, int message, int bubble_percent, bit lane_marks);
    HostMessage item = new();
    int beats = (bytes + BEAT_BYTES - 1) / BEAT_BYTES;
    int chunks = (bytes + DATA_FLITS * BEAT_BYTES - 1) / (DATA_FLITS * BEAT_BYTES);
    item.ctx = ctx;
    item.bytes = bytes;
    for (int chunk = 0; chunk < chunks; chunk++) begin
      int len = bytes - DATA_FLITS * BEAT_BYTES * chunk;
      if (len > DATA_FLITS * BEAT_BYTES) begin
        len = DATA_FLITS * BEAT_BYTES;
      end
      item.chunk_len.push_back(len);
      item.chunk_payload.push_back(Pattern::message(seed, message, ctx, chunk, len, lane_marks));
    end
    for (int beat = 0; beat < beats; beat++) begin
      int kept = bytes - BEAT_BYTES * beat;
      flit_t flit = item.chunk_payload[beat / DATA_FLITS][FLIT_W*(beat % DATA_FLITS) +: FLIT_W];
      logic [BEAT_BYTES-1:0] keep = '1;
      if (kept < BEAT_BYTES) begin
        keep = (BEAT_BYTES'(1) << kept) - 1;
        // bytes the DMA does not keep carry junk, which must not reach the ring
        for (int byte_index = kept; byte_index < BEAT_BYTES; byte_index++) begin
          flit[8*byte_index +: 8] = 8'(next_random()) | 8'h01;
        end
      end
      item.data.push_back(flit);
      item.keep.push_back(keep);
      item.idle_before.push_back(0);
    end
    // one-cycle bubbles inside chunks
    for (int chunk = 0; chunk < chunks; chunk++) begin
      int first = DATA_FLITS * chunk;
      int count = beats - first;
      if (count > DATA_FLITS) begin
        count = DATA_FLITS;
      end
      if (count > 1 && random_below(100) < bubble_percent) begin
        item.idle_before[first + 1 + random_below(count - 1)] = 1;
      end
    end
    return item;
  endfunction

  HostMessage host_queue [$];
  HostMessage host_current;
  int host_beat = 0;
  int host_idle = 0;
  bit host_ready_seen = 0;
  bit host_hold = 0;
  longint host_blocked = 0;

  function automatic void host_in_step();
    bit taken = host_in_tvalid && host_ready_seen;

    if (!rst_n) begin
      host_current = null;
      host_in_tvalid = 1'b0;
      host_ready_seen = 1'b0;
      return;
    end

    if (taken && host_current != null) begin
      host_current.taken_cycle.push_back(cycle);
      host_beat++;
      if (host_beat == host_current.data.size()) begin
        host_current.done = 1;
        host_current = null;
      end else begin
        host_idle = host_current.idle_before[host_beat];
      end
    end
    host_ready_seen = host_in_tready;

    if (host_in_tvalid && !taken && host_current != null) begin
      host_blocked++;
      if (host_blocked > host_current.blocked_max) begin
        host_current.blocked_max = host_blocked;
      end
      return;
    end
    host_blocked = 0;

    host_in_tvalid = 1'b0;
    host_in_tlast = 1'b0;
    host_in_tdata = Pattern::filler(cycle);
    // null test on its own, as in ingress_step
    if (host_current == null) begin
      if (host_queue.size() > 0 && !host_hold && cycle >= host_queue[0].not_before) begin
        host_current = host_queue.pop_front();
        host_beat = 0;
        host_idle = host_current.idle_before[0];
        // a message with no byte at all is dropped and counted, and leaves its context open
        if (host_current.bytes == 0) begin
          model.errors[host_current.ctx]++;
          host_current.accepted = 0;
        end else begin
          host_current.accepted = model.host_message(host_current.ctx);
        end
        if (verbose) begin
          $display("cycle %0d: host message on ctx %0d, %0d bytes, accepted %0d", cycle, host_current.ctx,
                   host_current.bytes, host_current.accepted);
        end
        if (host_current.accepted) begin
          foreach (host_current.chunk_len[chunk]) begin
            model.root_chunk(host_current.ctx, chunk, host_current.chunk_len[chunk], host_current.chunk_payload[chunk]);
          end
        end
      end
    end
    if (host_current != null) begin
      if (host_idle > 0) begin
        host_idle--;
      end else begin
        host_in_tvalid = 1'b1;
        host_in_tdata = host_current.data[host_beat];
        host_in_tkeep = host_current.keep[host_beat];
        host_in_tlast = host_beat == host_current.data.size() - 1;
        host_in_tuser = CTX_W'(host_current.ctx);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Host delivery: the sink

  class HostRecord;
    int ctx;
    int chunk;
    longint arrival;
    longint end_cycle;
  endclass

  HostRecord host_log [$];
  int sink_ready_percent = 100;
  bit sink_stall = 0;
  bit sink_prev_valid = 0;
  bit sink_prev_ready = 0;
  flit_t sink_prev_data;
  logic [BEAT_BYTES-1:0] sink_prev_keep;
  logic sink_prev_last;
  logic [HOST_OUT_USER_W-1:0] sink_prev_user;
  bit packet_open = 0;
  int packet_beats = 0;
  int packet_bytes = 0;
  bit packet_short = 0;
  payload_t packet_payload;
  logic [HOST_OUT_USER_W-1:0] packet_user;
  longint host_out_stalled_beats = 0;

  function automatic void finish_packet();
    int ctx = int'(packet_user[CTX_W-1:0]);
    int chunk = int'(packet_user[CTX_W +: CHUNK_W]);
    bit error = packet_user[HOST_OUT_USER_W-1];
    longint arrival;
    string mismatch = model.match_host(ctx, chunk, error, packet_bytes, packet_payload, arrival);
    HostRecord record = new();
    if (mismatch != "") begin
      fail(mismatch);
    end
    if (verbose) begin
      $display("cycle %0d: delivery ctx %0d chunk %0d, %0d bytes, error %0d", cycle, ctx, chunk, packet_bytes, error);
    end
    record.ctx = ctx;
    record.chunk = chunk;
    record.arrival = arrival;
    record.end_cycle = cycle;
    host_log.push_back(record);
  endfunction

  function automatic void host_out_step();
    bit ready;
    int kept = 0;

    if (in_reset_window()) begin
      packet_open = 0;
      sink_prev_valid = 0;
      host_out_tready = 1'b0;
      return;
    end

    // a beat that was offered and not taken must stay as it was
    if (sink_prev_valid && !sink_prev_ready) begin
      if (!host_out_tvalid) begin
        fail("host_out_tvalid fell before its beat was taken");
      end else if (host_out_tdata != sink_prev_data || host_out_tkeep != sink_prev_keep
                   || host_out_tlast != sink_prev_last || host_out_tuser != sink_prev_user) begin
        fail("host_out beat changed while host_out_tready was low");
      end
    end

    ready = !sink_stall && random_below(100) < sink_ready_percent;
    host_out_tready = ready;
    if (host_out_tvalid && !ready) begin
      host_out_stalled_beats++;
    end

    if (host_out_tvalid && ready) begin
      if (!packet_open) begin
        packet_open = 1;
        packet_beats = 0;
        packet_bytes = 0;
        packet_short = 0;
        packet_payload = '0;
        packet_user = host_out_tuser;
      end else if (host_out_tuser != packet_user) begin
        fail("host_out_tuser changed inside a packet");
      end
      while (kept < BEAT_BYTES && host_out_tkeep[kept]) begin
        kept++;
      end
      if (kept == 0 || (kept < BEAT_BYTES && (host_out_tkeep >> kept) != '0)) begin
        fail($sformatf("host_out_tkeep %016h is not a run of ones from bit 0", host_out_tkeep));
      end
      if (kept < BEAT_BYTES && !host_out_tlast) begin
        fail("host_out_tkeep partial on a beat other than the last");
      end
      if (packet_beats >= DATA_FLITS) begin
        fail("host_out packet longer than eight beats");
        packet_open = 0;
      end else begin
        for (int byte_index = 0; byte_index < kept; byte_index++) begin
          packet_payload[FLIT_W*packet_beats + 8*byte_index +: 8] = host_out_tdata[8*byte_index +: 8];
        end
        packet_beats++;
        packet_bytes += kept;
        if (host_out_tlast) begin
          finish_packet();
          packet_open = 0;
        end
      end
    end

    sink_prev_valid = host_out_tvalid;
    sink_prev_ready = ready;
    sink_prev_data = host_out_tdata;
    sink_prev_keep = host_out_tkeep;
    sink_prev_last = host_out_tlast;
    sink_prev_user = host_out_tuser;
  endfunction

  // ---------------------------------------------------------------------------
  // Outputs held quiet in the core reset

  int core_low_edges = 0;
  longint reset_rise_cycle = -100;

  // from the second edge after the pin falls until the synchronizer lets go
  function automatic void reset_step();
    bit held;
    if (!rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    held = (!rst_n && core_low_edges >= RESET_SETTLE) || (rst_n && cycle - reset_rise_cycle <= RELEASE_EDGES);
    if (held) begin
      if (ring_rx_up !== 1'b0) begin
        fail("ring_rx_up high while the core is in reset");
      end
      if (ring_rx_credit !== 2'b00) begin
        fail("ring_rx_credit pulsed while the core is in reset");
      end
      if (ring_tx_valid !== 1'b0) begin
        fail("ring_tx_valid high while the core is in reset");
      end
      if (host_out_tvalid !== 1'b0) begin
        fail("host_out_tvalid high while the core is in reset");
      end
      if (host_in_tready !== 1'b0) begin
        fail("host_in_tready high while the core is in reset");
      end
    end
  endfunction

  // every engine acts at the falling edge, half a cycle clear of the design's own edge
  bit engines_on = 0;

  always @(negedge clk) begin
    if (engines_on) begin
      reset_step();
      egress_step();
      ingress_credit_step();
      ingress_step();
      host_in_step();
      host_out_step();
      egress_credit_step();
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring master on cfg_clk

  class CfgRequest;
    logic [31:0] address_beat;
    logic [31:0] data_beat;
    logic [31:0] back_address;
    logic [31:0] back_data;
    bit lost;
    bit done;
    bit lone;
    int lone_steps;
    int back_step;
    longint launch_cycle;
    longint answer_cycle;
    realtime answer_time;
  endclass

  CfgRequest cfg_requests [$];
  CfgRequest cfg_current;
  bit cfg_active = 0;
  int cfg_step = 0;
  int cfg_returned = 0;
  int cfg_out_run = 0;
  int cfg_low_edges = 0;
  logic [31:0] cfg_out_last = '0;
  bit cfg_out_known = 0;

  // A lone address beat that the node passes on leaves it at the edge after the
  // one that took it, so the master sees it one falling edge after the lone
  // request has ended, when the next frame may already be starting.
  CfgRequest cfg_lone_request;
  bit cfg_lone_open = 0;
  bit cfg_lone_beat = 0;

  always @(negedge cfg_clk) begin
    if (engines_on) begin
      cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
      if (cfg_low_edges >= RESET_SETTLE && cfg_out_valid !== 1'b0) begin
        fail("cfg_out_valid high during the register ring reset");
      end
      cfg_lone_beat = 0;
      if (cfg_lone_open) begin
        cfg_lone_open = 0;
        if (cfg_out_valid === 1'b1 && cfg_rst_n) begin
          cfg_lone_request.back_address = cfg_out_data;
          cfg_lone_request.back_step = cfg_lone_request.lone_steps + 1;
          cfg_lone_request.answer_cycle = cycle;
          cfg_lone_request.lost = 0;
          cfg_lone_beat = 1;
        end
        cfg_lone_request.done = 1;
      end
      cfg_out_run = (cfg_out_valid && cfg_rst_n) ? cfg_out_run + 1 : 0;
      if (cfg_out_run > 2) begin
        fail("cfg_out_valid high for more than the two beats of a frame");
      end
      if (cfg_out_valid && !cfg_active && cfg_rst_n && !cfg_lone_beat) begin
        fail("frame on cfg_out with none on the ring");
      end

      // idle data holds the last beat, and the reset clears it
      if (cfg_low_edges >= RESET_SETTLE) begin
        if (cfg_out_data !== 32'h0) begin
          fail($sformatf("cfg_out_data %08h during the register ring reset, not zero", cfg_out_data));
        end
        cfg_out_last = '0;
        cfg_out_known = 1;
      end else if (cfg_out_valid === 1'b1 || (!cfg_rst_n && cfg_out_data === 32'h0)) begin
        cfg_out_last = cfg_out_data;
      end else if (cfg_out_known && cfg_out_data !== cfg_out_last) begin
        fail($sformatf("cfg_out_data changed from %08h to %08h with cfg_out_valid low", cfg_out_last, cfg_out_data));
        cfg_out_last = cfg_out_data;
      end

      // One frame at a time; the master loses its frame in the register ring reset.
      // A flag marks the frame in progress because Verilator 5.046 dropped a
      // comparison of cfg_current with null from this block.
      cfg_in_valid = 1'b0;
      cfg_in_data = Pattern::mix(32'(cycle));
      if (!cfg_active && cfg_requests.size() > 0 && cfg_rst_n) begin
        cfg_current = cfg_requests.pop_front();
        cfg_active = 1;
        cfg_step = 0;
        cfg_returned = 0;
      end
      if (cfg_active && !cfg_rst_n) begin
        cfg_current.lost = 1;
        cfg_current.done = 1;
        cfg_active = 0;
      end
      if (cfg_active) begin
        // a lone address beat that is passed on comes back with nothing after it
        if (cfg_returned == 1 && cfg_current.lone) begin
          if (cfg_out_valid) begin
            fail($sformatf("cfg_out_valid high again after the lone address beat %08h", cfg_current.back_address));
          end
        end else if (cfg_returned == 1) begin
          cfg_current.back_data = cfg_out_data;
          cfg_returned = 2;
          if (!cfg_out_valid) begin
            fail("frame came back with no data beat");
          end
        end else if (cfg_returned == 0 && cfg_out_valid && !cfg_lone_beat) begin
          cfg_current.back_address = cfg_out_data;
          cfg_current.back_step = cfg_step;
          cfg_current.answer_time = $realtime - CFG_PERIOD_NS / 2.0;
          cfg_current.answer_cycle = cycle;
          cfg_returned = 1;
        end
        if (cfg_step == 0) begin
          cfg_in_valid = 1'b1;
          cfg_in_data = cfg_current.address_beat;
          cfg_current.launch_cycle = cycle;
        end else if (cfg_step == 1 && !cfg_current.lone) begin
          cfg_in_valid = 1'b1;
          cfg_in_data = cfg_current.data_beat;
        end
        cfg_step++;
        if (cfg_current.lone && cfg_step > cfg_current.lone_steps) begin
          cfg_current.lost = cfg_returned == 0;
          if (cfg_returned == 0) begin
            cfg_lone_request = cfg_current;
            cfg_lone_open = 1;
          end else begin
            cfg_current.done = 1;
          end
          cfg_active = 0;
        end else if (cfg_returned == 2 || cfg_step > CFG_TIMEOUT) begin
          cfg_current.lost = cfg_returned != 2;
          cfg_current.done = 1;
          cfg_active = 0;
        end
      end
    end
  end

  function automatic logic [31:0] address_beat(bit write, int address, int hops);
    return {write, 1'b0, 2'b00, 4'(hops), 8'h00, 16'(address)};
  endfunction

  // Register accesses are methods of a class, which Verilator builds once instead of
  // inlining them at each of their many calls.
  class RegisterMaster;

    // one frame round the ring; lost is set when it does not come back
    task automatic frame(input logic [31:0] address_beat, input logic [31:0] data_beat,
                         output logic [31:0] back_address, output logic [31:0] back_data, output bit lost);
      CfgRequest request = new();
      request.address_beat = address_beat;
      request.data_beat = data_beat;
      request.back_address = '0;
      request.back_data = '0;
      request.lost = 0;
      request.done = 0;
      request.lone = 0;
      cfg_requests.push_back(request);
      while (!request.done) begin
        @(negedge cfg_clk);
      end
      back_address = request.back_address;
      back_data = request.back_data;
      lost = request.lost;
    endtask

    task automatic access(input bit write, input int address, input logic [31:0] value,
                          output logic [31:0] read_value, output int status);
      logic [31:0] back_address;
      bit lost;
      frame(address_beat(write, address, 0), value, back_address, read_value, lost);
      status = -1;
      if (lost) begin
        fail($sformatf("register frame for %04h did not come back", address));
        return;
      end
      if (!back_address[30] || back_address[27:24] != 4'd0 || back_address[31] != write
          || back_address[15:0] != 16'(address)) begin
        fail($sformatf("register frame for %04h came back as %08h", address, back_address));
      end
      status = int'(back_address[29:28]);
    endtask

    task automatic write(int address, logic [31:0] value);
      logic [31:0] unused;
      int status;
      access(1, address, value, unused, status);
      if (status != 0) begin
        fail($sformatf("write of %08h to %04h answered status %0d", value, address, status));
      end
    endtask

    task automatic read(input int address, output logic [31:0] value);
      int status;
      access(0, address, '0, value, status);
      if (status != 0) begin
        fail($sformatf("read of %04h answered status %0d", address, status));
      end
    endtask

    task automatic expect_value(int address, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      read(address, value);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, value & mask,
                       expected & mask, mask));
      end
    endtask

  endclass

  RegisterMaster registers = new();

  task automatic cfg_frame(input logic [31:0] address_beat, input logic [31:0] data_beat,
                           output logic [31:0] back_address, output logic [31:0] back_data, output bit lost);
    registers.frame(address_beat, data_beat, back_address, back_data, lost);
  endtask

  task automatic reg_access(input bit write, input int address, input logic [31:0] value,
                            output logic [31:0] read_value, output int status);
    registers.access(write, address, value, read_value, status);
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    registers.write(address, value);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    registers.read(address, value);
  endtask

  task automatic reg_expect(int address, logic [31:0] mask, logic [31:0] expected, string what);
    registers.expect_value(address, mask, expected, what);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_links_up(int limit);
    int waited = 0;
    while (!(ring_rx_up && ring_tx_up && ingress_full())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("links not up with full credits after %0d cycles (ring_rx_up %b, ring_tx_up %b, credits %s)",
                       limit, ring_rx_up, ring_tx_up, ingress_text()));
        return;
      end
    end
  endtask

  // the pin changes a quarter period after a rising edge of its own clock
  task automatic core_reset_pin(logic level);
    @(posedge clk);
    #(period_ns / 4.0);
    if (!level) begin
      reset_fall_cycle = cycle;
    end else begin
      reset_rise_cycle = cycle;
    end
    rst_n = level;
  endtask

  task automatic cfg_reset_pin(logic level);
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n = level;
  endtask

  int expected_strays = 0;
  int baseline_free = -1;

  // work in flight is lost with the core reset
  function automatic void flush_traffic();
    rx_jobs.delete();
    rx_job = null;
    host_queue.delete();
    host_current = null;
    tx_open = 0;
    packet_open = 0;
    fall_plan.delete();
    low_start.delete();
    low_end.delete();
    model.core_reset();
    for (int c = 0; c < CONTEXTS; c++) begin
      transport_forget_context(c);
    end
  endfunction

  task automatic core_reset(real length_ns);
    core_reset_pin(1'b0);
    flush_traffic();
    #(length_ns);
    core_reset_pin(1'b1);
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_fall_cycle = cycle;
    flush_traffic();
    expected_strays = 0;
    chunk_credit_check = 0;
    credit_after_up = CREDIT_AFTER_UP;
    #(30.0);
    cfg_reset_pin(1'b1);
    core_reset_pin(1'b1);
    wait_links_up(3000);
  endtask

  // root_pos is a position in the context's own order
  task automatic program_context(int c, int root_pos);
    int own = rank_at[dut_position];
    int successor = rank_at[successor_peer(c)];
    root_position[c] = root_pos;
    reg_write(context_register(c, 1), {11'h0, 5'(successor), 3'h0, 5'(own), 2'h0, 6'(ring_size)});
    reg_write(context_register(c, 2), {3'h0, addr_at[successor_peer(c)]});
    for (int p = 0; p < ring_size; p++) begin
      reg_write(order_register(c, p, 0), {3'h0, addr_at[peer_at[c][p]]});
      reg_write(order_register(c, p, 1), 32'(rank_at[peer_at[c][p]]));
      model.set_order(c, p, rank_at[peer_at[c][p]], addr_at[peer_at[c][p]]);
    end
    model.set_context(c, root_pos == own_position(c), ring_size, own, successor, addr_at[successor_peer(c)]);
    enable_context(c);
  endtask

  // Following the integration notes, a context is disabled before it is enabled
  // again, and the transport engine drops its credit counts of that context on
  // both links in between. Its egress grants stop before the disable, so none is
  // counted by the engine after it has zeroed its count.
  task automatic disable_context(int c);
    stop_context(c);
    transport_forget_context(c);
  endtask

  // the disable alone, before the transport engine is told
  task automatic stop_context(int c);
    logic [31:0] status;
    int polls = 0;
    ring_egress_open[c] = 0;
    reg_write(context_register(c, 0), {30'h0, model.root[c], 1'b0});
    do begin
      reg_read(context_register(c, 3), status);
      polls++;
      if (polls > 50) begin
        fail($sformatf("context %0d not disabled after %0d polls (status %08h)", c, polls, status));
        break;
      end
    end while (status[0]);
    model.disable_context(c);
  endtask

  task automatic enable_context(int c);
    logic [31:0] status;
    int polls = 0;
    if (model.enabled[c]) begin
      disable_context(c);
    end
    ring_ingress_open[c] = 1;
    reg_write(context_register(c, 0), {30'h0, model.root[c], 1'b1});
    do begin
      reg_read(context_register(c, 3), status);
      polls++;
      if (polls > 50) begin
        fail($sformatf("context %0d not enabled after %0d polls (status %08h)", c, polls, status));
        break;
      end
    end while (!(status[0] && !status[1]));
    model.enable_context(c);
    ring_egress_open[c] = 1;
  endtask

  function automatic bit traffic_idle();
    // null tests on their own, as in ingress_step
    if (rx_job != null) begin
      return 0;
    end
    if (host_current != null) begin
      return 0;
    end
    return rx_jobs.size() == 0 && host_queue.size() == 0 && !tx_open && !packet_open && !host_out_tvalid && !ring_tx_valid;
  endfunction

  // everything sent has come out as predicted and the links are back at rest
  task automatic wait_quiet(int limit, string phase);
    int waited = 0;
    int calm = 0;
    while (calm < 40) begin
      @(posedge clk);
      waited++;
      if (traffic_idle() && model.tx_required() == 0 && model.host_required() == 0 && ingress_full()) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (waited > limit) begin
        fail($sformatf("%s: not done after %0d cycles: %0d ingress jobs, host %0d messages, %0d egress and %0d deliveries due, ingress credits %s, egress credits %s;%s",
                       phase, limit, rx_jobs.size() + (rx_job != null), host_queue.size() + (host_current != null),
                       model.tx_required(), model.host_required(), ingress_text(), egress_text(), model.pending_text()));
        return;
      end
    end
    model.forget_optional();
  endtask

  task automatic check_counters(int c, string phase);
    reg_expect(context_register(c, 3), 32'h0000_FF00, 32'(model.errors[c] % 256) << 8,
               $sformatf("%s: context %0d errors", phase, c));
    reg_expect(context_register(c, 4), 32'h0000_FFFF, 32'(model.delivered[c]),
               $sformatf("%s: context %0d chunks delivered", phase, c));
    reg_expect(context_register(c, 5), 32'h0000_FFFF, 32'(model.sent[c]),
               $sformatf("%s: context %0d chunks sent", phase, c));
  endtask

  task automatic read_baseline();
    logic [31:0] value;
    reg_read(REG_FREE, value);
    baseline_free = int'(value[7:0]);
  endtask

  task automatic check_slots_and_strays(string phase);
    reg_expect(REG_FREE, 32'h0000_00FF, 32'(baseline_free), $sformatf("%s: free slots back at rest", phase));
    reg_expect(REG_STRAY, 32'h0000_FFFF, 32'(expected_strays), $sformatf("%s: flits dropped outside a chunk", phase));
  endtask

  // queue one message rooted elsewhere as this peer sees it, interleaved with what is queued
  function automatic void queue_ring_message(int ctx, int chunks, int last_len, int message, bit interleave);
    RingJob arrivals [$];
    for (int chunk = 0; chunk < chunks; chunk++) begin
      int len = (chunk == chunks - 1) ? last_len : DATA_FLITS * BEAT_BYTES;
      if (chunk % ring_size == own_position(ctx) && root_position[ctx] == own_position(ctx)) begin
        continue;
      end
      arrivals.push_back(arriving_chunk(ctx, chunk, len, message, 0));
    end
    if (!interleave) begin
      foreach (arrivals[i]) begin
        rx_jobs.push_back(arrivals[i]);
      end
    end else begin
      int at = 0;
      foreach (arrivals[i]) begin
        at = at + random_below(3);
        if (at >= rx_jobs.size()) begin
          rx_jobs.push_back(arrivals[i]);
          at = rx_jobs.size();
        end else begin
          rx_jobs.insert(at, arrivals[i]);
          at++;
        end
      end
    end
  endfunction

  // Runs named by +then (a comma-separated list) start one after the other where
  // the run before ends, so that several short runs share one of the bench's entries.
  string follow_name = "";
  string run_chain [$];
  int run_index = 0;

  function automatic int chain_position(string name);
    foreach (run_chain[i]) begin
      if (run_chain[i] == name) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic finish_run();
    if (run_index + 1 < run_chain.size()) begin
      run_index++;
      test_name = run_chain[run_index];
      return;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  `include "azulene_cce_tests.svh"

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and run selection

  real watchdog_us = 60.0;

  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("then=%s", follow_name)) begin
      follow_name = "";
    end
    run_chain.push_back(test_name);
    begin
      string name;
      name = "";
      for (int i = 0; i < follow_name.len(); i++) begin
        if (follow_name[i] == 8'h2C) begin
          run_chain.push_back(name);
          name = "";
        end else begin
          name = {name, string'(follow_name[i])};
        end
      end
      if (name.len() > 0) begin
        run_chain.push_back(name);
      end
    end
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    watchdog_us = 0.0;
    foreach (run_chain[i]) begin
      watchdog_us += watchdog_limit_us(run_chain[i]);
    end
    model = new();
    for (int c = 0; c < CONTEXTS; c++) begin
      root_position[c] = -1;
      echo_context[c] = 0;
    end
    set_egress_budget(-1, -1);
    foreach (egress_drain_every[pool]) begin
      egress_drain_every[pool] = 1;
      egress_room[pool] = EGRESS_BUFFER;
    end
    engines_on = 1;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
        run_index = run_chain.size() - 1;
        finish_run();
      end
    join_none
    foreach (run_chain[i]) begin
      if (!known_test(run_chain[i])) begin
        fail($sformatf("no run named '%s'", run_chain[i]));
        run_index = run_chain.size() - 1;
        finish_run();
      end
    end
    $display("run %s%s, seed %0d, clk %0.3f ns", test_name, follow_name != "" ? {" then ", follow_name} : "", seed,
             period_ns);
    run_started = 1;
  end

endmodule
