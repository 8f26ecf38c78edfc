// Runs of the top-level testbench, included in azulene_cce_tb

  localparam int CHUNK_BYTES = DATA_FLITS * BEAT_BYTES;

  task automatic wait_until_flits(longint count, int limit, string what);
    int waited = 0;
    while (tx_flits < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: only %0d egress flits after %0d cycles", what, tx_flits, limit));
        return;
      end
    end
  endtask

  task automatic send_and_settle(RingJob job, string phase);
    rx_jobs.push_back(job);
    wait_quiet(3000, phase);
  endtask

  // the same chunk with another header; the CRC is recomputed only when asked
  function automatic RingJob with_header(RingJob base, header_t header, logic cls, bit fix_crc);
    RingJob job = RingJob::chunk(header, cls, base.payload);
    if (!fix_crc) begin
      job.crc[FLITS_PER_CHUNK-1] = base.crc[FLITS_PER_CHUNK-1];
      job.good = 0;
    end
    return job;
  endfunction

  function automatic header_t set_field(header_t header, int lsb, int width, int value);
    header_t changed = header;
    for (int i = 0; i < width; i++) begin
      changed[lsb + i] = value[i];
    end
    return changed;
  endfunction

  // a full chunk of a message rooted elsewhere
  function automatic RingJob forwarded_chunk(int ctx, int chunk, int message);
    return arriving_chunk(ctx, chunk, CHUNK_BYTES, message, 0);
  endfunction

  // the partner takes back every egress credit the engine holds
  task automatic restart_egress_link();
    egress_up_request = 0;
    wait_cycles(12);
    egress_up_request = 1;
    wait_cycles(60);
  endtask

  task automatic withhold_egress();
    set_egress_budget(0, 0);
    restart_egress_link();
  endtask

  task automatic wait_host_taken(int limit, string phase);
    int waited = 0;
    while (host_queue.size() != 0 || host_current != null) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: host message not taken after %0d cycles", phase, limit));
        return;
      end
    end
  endtask

  task automatic wait_ingress_sent(int limit, string phase);
    int waited = 0;
    while (rx_jobs.size() != 0 || rx_job != null) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d ring chunks not sent after %0d cycles", phase, rx_jobs.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_host_held_off(int cycles, int limit, string phase);
    int waited = 0;
    while (waited < limit) begin
      // null test on its own, as in ingress_step
      if (host_current != null) begin
        if (host_current.blocked_max >= cycles) begin
          return;
        end
      end
      @(posedge clk);
      waited++;
    end
    fail($sformatf("%s: the host was never held off for %0d cycles", phase, cycles));
  endtask

  // While every pool holds its four slots set aside, no reserve is left to keep
  // from the host, so a host that is held off has left no slot free.
  task automatic expect_pool_taken(string phase);
    logic [31:0] value;
    reg_read(REG_FREE, value);
    $display("%s: %0d free slots with the host held off", phase, value[7:0]);
    if (!ingress_full()) begin
      fail($sformatf("%s: ingress credits %s, not four slots of each pool", phase, ingress_text()));
    end else if (value[7:0] != 8'd0) begin
      fail($sformatf("%s: host held off with %0d free slots while every reserve is in use", phase, value[7:0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload: back-to-back root chunks, then forwards mixed in

  task automatic test_workload();
    int rate;
    bring_up();
    plan_ring(4, 0, 1);
    program_context(0, 0);
    program_context(1, 2);
    read_baseline();

    measure_start();
    host_queue.push_back(host_message(0, 64 * CHUNK_BYTES - 100, 1, 0, 0));
    wait_until_flits(180, 2000, "root chunks");
    queue_ring_message(1, 48, CHUNK_BYTES, 2, 0);
    wait_quiet(30000, "workload");

    rate = egress_rate();
    $display("workload: %0d egress flits from cycle %0d to %0d", tx_flits, tx_first_cycle, tx_last_cycle);
    $display("FIGURE egress_flits_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("ring egress carried %0d flits per 1000 cycles, the specification requires 1000", rate));
    end
    check_counters(0, "workload");
    check_counters(1, "workload");
    check_slots_and_strays("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Idle-ring latency, lanes, back-to-back grants

  task automatic test_latency();
    RingJob job;
    int first;
    bring_up();
    plan_ring(4, 3, 1);
    program_context(0, 0);
    program_context(1, 3);
    read_baseline();

    // a continuing chunk and a lap entry, each alone on the ring, lanes marked
    job = arriving_chunk(0, 2, CHUNK_BYTES, 1, 1);
    job.idle_ring = 1;
    send_and_settle(job, "forward of a continuing chunk");
    job = arriving_chunk(0, 3, CHUNK_BYTES, 1, 1);
    job.idle_ring = 1;
    send_and_settle(job, "forward of a lap entry");
    job = arriving_chunk(0, 6, 130, 1, 0);
    job.idle_ring = 1;
    send_and_settle(job, "forward of a short chunk");
    if (tx_latency_max < 0) begin
      fail("no forward latency was measured");
    end
    $display("FIGURE forward_latency_cycles %0d", tx_latency_max);
    if (tx_latency_max > 11) begin
      fail($sformatf("forward latency %0d cycles, the specification's limit is 11", tx_latency_max));
    end

    // root scatter with marked lanes
    host_queue.push_back(host_message(1, 2 * CHUNK_BYTES, 3, 0, 1));
    wait_quiet(3000, "root scatter");
    check_counters(1, "root scatter");

    // Root chunks held back by egress keep the low slots in use, so the scatter
    // class sets higher slots aside and the scatter chunks after the first four
    // land in them. Each one frees its slot once its lap entry and delivery are done.
    enable_context(1);
    withhold_egress();
    host_queue.push_back(host_message(1, 21 * CHUNK_BYTES, 5, 0, 0));
    wait_host_taken(3000, "scatter chunks in high slots");
    wait_cycles(20);
    for (int i = 1; i < 9; i++) begin
      rx_jobs.push_back(arriving_chunk(0, 4 * i + dut_position, CHUNK_BYTES, 6, 0));
    end
    wait_ingress_sent(3000, "scatter chunks in high slots");
    set_egress_budget(-1, -1);
    wait_quiet(6000, "scatter chunks in high slots");
    check_counters(0, "scatter chunks in high slots");
    check_counters(1, "scatter chunks in high slots");

    // With both classes back at four slots set aside and egress held, the host
    // takes every free slot.
    enable_context(1);
    withhold_egress();
    host_queue.push_back(host_message(1, 128 * CHUNK_BYTES, 4, 0, 0));
    wait_host_held_off(300, 5000, "full pool");
    expect_pool_taken("full pool");
    set_egress_budget(-1, -1);
    wait_quiet(20000, "full pool");

    check_counters(0, "latency");
    check_counters(1, "latency");
    check_slots_and_strays("latency");
  endtask

  task automatic check_contiguous(int first, int count, string what);
    if (tx_log.size() != first + count) begin
      fail($sformatf("%s: %0d egress chunks, expected %0d", what, tx_log.size() - first, count));
      return;
    end
    for (int i = first + 1; i < first + count; i++) begin
      if (tx_log[i].head_cycle != tx_log[i-1].tail_cycle + 1) begin
        fail($sformatf("%s: %0d idle cycles between %s and %s", what, tx_log[i].head_cycle - tx_log[i-1].tail_cycle - 1,
                       ChunkFormat::text(tx_log[i-1].header), ChunkFormat::text(tx_log[i].header)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back grants

  task automatic test_grants();
    int first;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 1);
    program_context(1, 3);
    read_baseline();

    // The host writes a chunk in eight cycles and egress takes nine, so from the
    // fourth chunk on each is ready before the one ahead of it has left.
    first = tx_log.size();
    host_queue.push_back(host_message(0, 12 * CHUNK_BYTES, 1, 0, 0));
    wait_quiet(3000, "root chunks");
    if (tx_log.size() == first + 12) begin
      check_contiguous(first + 3, 9, "ready root chunks");
      for (int i = 0; i < 12; i++) begin
        if (header_chunk(tx_log[first + i].header) != i) begin
          fail($sformatf("root chunk %0d left in place %0d, not in grant order", header_chunk(tx_log[first + i].header),
                         i));
        end
      end
    end else begin
      fail($sformatf("root chunks: %0d egress chunks, expected 12", tx_log.size() - first));
    end

    // root chunks granted while early forwards hold the egress leave without a gap
    enable_context(0);
    first = tx_log.size();
    for (int i = 0; i < 6; i++) begin
      rx_jobs.push_back(forwarded_chunk(1, 4 * i, 2));
    end
    host_queue.push_back(host_message(0, 2 * CHUNK_BYTES, 3, 0, 0));
    wait_quiet(3000, "forwards and root chunks");
    check_contiguous(first, 8, "forwards and root chunks");

    check_counters(0, "grants");
    check_counters(1, "grants");
    check_slots_and_strays("grants");
  endtask

  // ---------------------------------------------------------------------------
  // DMA bubbles inside root chunks, egress throughput held

  task automatic test_bubbles();
    HostMessage message;
    int rate;
    bring_up();
    plan_ring(4, 2, 1);
    program_context(0, 2);
    read_baseline();

    // The first six chunks come without bubbles, which leaves five cycles of
    // slack for the bank phase of later chunks; a bubble in most chunks after
    // that keeps the host exactly as fast as the egress.
    measure_start();
    message = host_message(0, 64 * CHUNK_BYTES, 4, 80, 0);
    for (int beat = 0; beat < 6 * DATA_FLITS; beat++) begin
      message.idle_before[beat] = 0;
    end
    host_queue.push_back(message);
    wait_quiet(20000, "bubbles");

    rate = egress_rate();
    $display("bubbles: %0d egress flits from cycle %0d to %0d, %0d flits per 1000 cycles", tx_flits,
             tx_first_cycle, tx_last_cycle, rate);
    if (rate < 1000) begin
      fail($sformatf("with DMA bubbles ring egress carried %0d flits per 1000 cycles, not 1000", rate));
    end
    check_counters(0, "bubbles");
    check_slots_and_strays("bubbles");
  endtask

  // ---------------------------------------------------------------------------
  // Parse check: corrupted context, owner and position

  task automatic check_link_error(string phase);
    reg_expect(REG_LINKS, 32'(1) << LINK_ERROR_BIT, 32'(model.link_error) << LINK_ERROR_BIT, {phase, ": link error"});
  endtask

  task automatic test_parse();
    RingJob base;
    RingJob job;
    header_t header;
    int other_owner;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 3);
    program_context(1, 2);
    read_baseline();

    base = forwarded_chunk(0, 0, 1);
    send_and_settle(base, "good chunk");

    // A chunk of context 5 sent on credits from before the context was disabled.
    // The transport engine drops those credits only when it is told.
    program_context(5, 3);
    wait_quiet(1000, "context 5 enabled");
    stop_context(5);
    rx_jobs.push_back(forwarded_chunk(5, 40, 1));
    wait_ingress_sent(1000, "context 5 not enabled");
    transport_forget_context(5);
    wait_quiet(3000, "context 5 not enabled");

    // owner beyond the ring size, then a good chunk that carries the error bit
    base = forwarded_chunk(0, 44, 1);
    header = set_field(base.header, HDR_OWNER_LSB, RANK_W, ring_size + 3);
    send_and_settle(with_header(base, header, CLASS_RING, 1), "owner beyond the ring");
    send_and_settle(forwarded_chunk(0, 4, 1), "good chunk after a bad owner");
    send_and_settle(forwarded_chunk(0, 8, 1), "second good chunk");

    // position beyond the ring size
    base = forwarded_chunk(0, 48, 1);
    header = set_field(base.header, HDR_POS_LSB, RANK_W, ring_size);
    send_and_settle(with_header(base, header, CLASS_RING, 1), "position beyond the ring");
    send_and_settle(forwarded_chunk(0, 12, 1), "good chunk after a bad position");

    // a scatter head that names another owner
    other_owner = rank_at[(dut_position + 2) % ring_size];
    base = forwarded_chunk(0, 52, 1);
    header = set_field(set_field(base.header, HDR_OWNER_LSB, RANK_W, other_owner), HDR_POS_LSB, RANK_W, 0);
    send_and_settle(with_header(base, header, CLASS_SCATTER, 1), "scatter head for another owner");
    send_and_settle(forwarded_chunk(0, 16, 1), "good chunk after a misdirected scatter");

    // a ring chunk whose owner took a bit error: its slot and credit stay in the ring class
    base = forwarded_chunk(0, 56, 1);
    header = set_field(base.header, HDR_OWNER_LSB, RANK_W, 31);
    send_and_settle(with_header(base, header, CLASS_RING, 0), "ring chunk with a corrupted owner");
    send_and_settle(forwarded_chunk(0, 20, 1), "good chunk after a corrupted owner");

    // the hop limit and the successor as owner end the lap here
    header = set_field(forwarded_chunk(0, 24, 1).header, HDR_POS_LSB, RANK_W, ring_size - 1);
    header = set_field(header, HDR_OWNER_LSB, RANK_W, rank_at[(dut_position + 3) % ring_size]);
    send_and_settle(with_header(forwarded_chunk(0, 24, 1), header, CLASS_RING, 1), "last hop");
    header = set_field(forwarded_chunk(0, 25, 1).header, HDR_OWNER_LSB, RANK_W, rank_at[successor_position()]);
    send_and_settle(with_header(forwarded_chunk(0, 25, 1), header, CLASS_RING, 1), "successor is the owner");

    // a scatter chunk this peer owns enters its lap here
    send_and_settle(forwarded_chunk(0, 1, 1), "scatter chunk owned here");

    // the other context counts its own error
    base = forwarded_chunk(1, 4, 2);
    header = set_field(base.header, HDR_OWNER_LSB, RANK_W, 17);
    send_and_settle(with_header(base, header, CLASS_RING, 0), "context 1 corrupted owner");
    send_and_settle(forwarded_chunk(1, 8, 2), "context 1 good chunk");

    // A header context corrupted under a failing CRC charges the error to the
    // context beside the chunk, and is no link error.
    base = forwarded_chunk(1, 0, 2);
    header = set_field(base.header, HDR_CTX_LSB, CTX_W, 0);
    job = with_header(base, header, CLASS_RING, 0);
    job.ctx = 1;
    send_and_settle(job, "context 1 chunk with a corrupted context");
    send_and_settle(forwarded_chunk(1, 12, 2), "context 1 good chunk after a corrupted context");
    check_link_error("after a corrupted context with a failing CRC");

    // The same mismatch under a good CRC is the partner's fault, and sets the link error.
    job = forwarded_chunk(0, 28, 1);
    job.ctx = 1;
    send_and_settle(job, "context 0 chunk beside context 1");
    check_link_error("after a context mismatch with a good CRC");
    send_and_settle(forwarded_chunk(0, 32, 1), "context 0 good chunk after a mismatch");
    send_and_settle(forwarded_chunk(1, 16, 2), "context 1 good chunk after a mismatch");
    check_link_error("link error kept");

    check_counters(0, "parse");
    check_counters(1, "parse");
    reg_expect(context_register(5, 3), 32'h0000_FF00, 32'(model.errors[5]) << 8, "parse: context 5 errors");
    check_slots_and_strays("parse");

    // only the core reset clears the link error
    core_reset(20.0);
    wait_links_up(3000);
    check_link_error("after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Framing faults: CRC, truncation, gap, head inside, tail early and late

  task automatic test_framing();
    RingJob job;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 3);
    read_baseline();

    // CRC error in D3
    job = forwarded_chunk(0, 0, 1);
    job.data[4][77] = ~job.data[4][77];
    job.good = 0;
    send_and_settle(job, "CRC error");
    send_and_settle(forwarded_chunk(0, 4, 1), "good chunk after a CRC error");

    // the upstream stops after D1
    job = forwarded_chunk(0, 8, 1);
    for (int i = 0; i < 6; i++) begin
      void'(job.data.pop_back());
      void'(job.head.pop_back());
      void'(job.tail.pop_back());
      void'(job.crc.pop_back());
      void'(job.gap_before.pop_back());
    end
    job.good = 0;
    send_and_settle(job, "truncated after D1");
    send_and_settle(forwarded_chunk(0, 12, 1), "good chunk after a truncated one");

    // a two-cycle gap before D4; D4 to D7 then fall outside any chunk
    job = forwarded_chunk(0, 16, 1);
    job.gap_before[5] = 2;
    job.good = 0;
    expected_strays += 4;
    send_and_settle(job, "gap before D4");
    send_and_settle(forwarded_chunk(0, 20, 1), "good chunk after a gap");

    // a head after D3 ends the open chunk and starts its own
    job = forwarded_chunk(0, 24, 1);
    for (int i = 0; i < 4; i++) begin
      void'(job.data.pop_back());
      void'(job.head.pop_back());
      void'(job.tail.pop_back());
      void'(job.crc.pop_back());
      void'(job.gap_before.pop_back());
    end
    job.good = 0;
    rx_jobs.push_back(job);
    rx_jobs.push_back(forwarded_chunk(0, 28, 1));
    wait_quiet(3000, "head inside a chunk");
    send_and_settle(forwarded_chunk(0, 32, 1), "good chunk after a head inside");

    // tail on D6
    job = forwarded_chunk(0, 36, 1);
    job.tail[7] = 1;
    job.crc[7] = job.crc[8];
    void'(job.data.pop_back());
    void'(job.head.pop_back());
    void'(job.tail.pop_back());
    void'(job.crc.pop_back());
    void'(job.gap_before.pop_back());
    job.good = 0;
    send_and_settle(job, "tail on D6");
    send_and_settle(forwarded_chunk(0, 40, 1), "good chunk after an early tail");

    // no tail on D7, and one more flit with the tail
    job = forwarded_chunk(0, 44, 1);
    job.add_flit(job.data[8], 0, 1, job.crc[8], 0);
    job.tail[8] = 0;
    job.crc[8] = '0;
    job.good = 0;
    expected_strays += 1;
    send_and_settle(job, "tail after D7");
    send_and_settle(forwarded_chunk(0, 48, 1), "good chunk after a late tail");

    // lone flits outside any chunk
    rx_jobs.push_back(stray_job(0, 0, CLASS_RING));
    rx_jobs.push_back(stray_job(0, 1, CLASS_SCATTER));
    expected_strays += 2;
    wait_quiet(2000, "lone flits");

    // a scatter chunk owned here, with a CRC error, is forwarded stomped
    job = forwarded_chunk(0, 1, 1);
    job.data[8][300] = ~job.data[8][300];
    job.good = 0;
    send_and_settle(job, "CRC error in a lap entry");
    send_and_settle(forwarded_chunk(0, 52, 1), "good chunk after a bad lap entry");

    check_counters(0, "framing");
    check_slots_and_strays("framing");
  endtask

  // ---------------------------------------------------------------------------
  // Head storm: a head in every cycle, each one cutting the chunk before it short

  bit chunk_used [CONTEXTS][CHUNKS];

  // the next unused chunk of ctx that arrives here in the given class
  function automatic int fresh_chunk(int ctx, logic cls);
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      bit owned_here = chunk % ring_size == dut_position;
      if (!chunk_used[ctx][chunk] && owned_here == (cls == CLASS_SCATTER)) begin
        chunk_used[ctx][chunk] = 1;
        return chunk;
      end
    end
    fail($sformatf("head storm: no chunk of context %0d left", ctx));
    return 0;
  endfunction

  function automatic RingJob fresh_job(int ctx, logic cls, int message);
    return forwarded_chunk(ctx, fresh_chunk(ctx, cls), message);
  endfunction

  // only the head of a chunk, which the next head ends as bad
  function automatic RingJob head_only(RingJob job);
    while (job.data.size() > 1) begin
      void'(job.data.pop_back());
      void'(job.head.pop_back());
      void'(job.tail.pop_back());
      void'(job.crc.pop_back());
      void'(job.gap_before.pop_back());
    end
    job.good = 0;
    job.early_fault = 1;
    job.label = {"storm head ", job.label};
    return job;
  endfunction

  function automatic RingJob storm_head(int ctx, logic cls, int message);
    return head_only(fresh_job(ctx, cls, message));
  endfunction

  task automatic wait_full_credits(int limit, string phase);
    int waited = 0;
    while (rx_jobs.size() != 0 || rx_job != null || !ingress_full()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ingress credits %s after %0d cycles", phase, ingress_text(), limit));
        return;
      end
    end
  endtask

  task automatic test_head_storm();
    int contexts [3] = '{0, 1, 2};
    int heads = 0;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 3);
    program_context(1, 0);
    program_context(2, 2);
    read_baseline();

    for (int burst = 0; burst < 6; burst++) begin
      int storm_a = contexts[burst % 3];
      int storm_b = contexts[(burst + 1) % 3];
      int calm = contexts[(burst + 2) % 3];
      bit single_class = burst % 3 == 2;
      logic first_class = (burst % 2 == 0) ? CLASS_RING : CLASS_SCATTER;
      int storm_heads = single_class ? 3 : 7;
      int message = 40 + burst;
      RingJob storm [$];

      // Good chunks of the one context the storm leaves alone go first, so every
      // delivery that may carry an error bit comes after its own context's fault.
      rx_jobs.push_back(fresh_job(calm, CLASS_RING, message));
      rx_jobs.push_back(fresh_job(calm, CLASS_SCATTER, message));
      rx_jobs.push_back(fresh_job(calm, CLASS_RING, message));
      wait_full_credits(2000, "head storm");

      // Every head has a slot of its class set aside, so each one opens a chunk.
      // The last head of the storm starts a good chunk.
      for (int i = 0; i < storm_heads; i++) begin
        logic cls = single_class ? first_class : ((i % 2 == 0) ? first_class : ~first_class);
        storm.push_back(storm_head((i % 2 == 0) ? storm_a : storm_b, cls, message));
      end
      storm.push_back(fresh_job(storm_a, single_class ? first_class : ~first_class, message));
      foreach (storm[i]) begin
        rx_jobs.push_back(storm[i]);
      end
      heads += storm_heads;

      rx_jobs.push_back(fresh_job(storm_b, CLASS_RING, message));
      rx_jobs.push_back(fresh_job(calm, CLASS_RING, message));
      rx_jobs.push_back(fresh_job(storm_a, CLASS_SCATTER, message));
      rx_jobs.push_back(fresh_job(storm_b, CLASS_SCATTER, message));
      wait_quiet(4000, $sformatf("head storm %0d", burst));

      for (int i = 1; i < storm.size(); i++) begin
        if (storm[i].flit_cycle.size() == 0 || storm[i-1].flit_cycle.size() == 0) begin
          fail($sformatf("head storm %0d: head %0d was never sent", burst, i));
        end else if (storm[i].flit_cycle[0] != storm[i-1].flit_cycle[0] + 1) begin
          fail($sformatf("head storm %0d: head %0d came %0d cycles after the one before", burst, i,
                         storm[i].flit_cycle[0] - storm[i-1].flit_cycle[0]));
        end
      end
    end
    $display("head storm: %0d heads cut short, %0d of their forwards left stomped", heads, early_forwards_sent);

    check_counters(0, "head storm");
    check_counters(1, "head storm");
    check_counters(2, "head storm");
    check_slots_and_strays("head storm");
  endtask

  // ---------------------------------------------------------------------------
  // Contexts in different ring orders, a reconfigured ring, slots freed together

  // the first count chunks of a message rooted elsewhere that reach this peer on
  // their lap, either continuing it or on its last hop
  function automatic void lap_chunks(int ctx, int count, int message, bit continuing, output RingJob jobs [$]);
    int chunk = 0;
    jobs.delete();
    while (count > 0 && chunk < CHUNKS) begin
      RingJob job = forwarded_chunk(ctx, chunk, message);
      if (job.cls == CLASS_RING && model.forwards(job.header) == continuing) begin
        jobs.push_back(job);
        count--;
      end
      chunk++;
    end
  endfunction

  task automatic test_contexts();
    RingJob first_forward [$];
    RingJob continues [$];
    RingJob last_hops [$];
    int forward_ends [$];
    int delivery_ends [$];
    int first_tx;
    int first_host;
    int close_pairs = 0;
    bring_up();
    plan_ring(3, 0, 1);

    // Peer 0 is this engine. Context 0 runs 0-1-2 and context 2 the other way
    // round, 2-1-0, each rooted at a different peer, with context 1 in a third
    // order. The successor of context 1 and 2 drains slowly.
    plan_order(1, '{1, 0, 2});
    plan_order(2, '{2, 1, 0});
    program_context(0, 0);
    program_context(1, 0);
    program_context(2, 0);
    read_baseline();
    egress_drain_every[1 + 1] = 3;
    egress_drain_every[1 + 2] = 3;
    echo_context[0] = 1;
    host_queue.push_back(host_message(0, 96 * CHUNK_BYTES, 5, 10, 0));
    queue_ring_message(1, 48, CHUNK_BYTES, 6, 0);
    queue_ring_message(2, 48, 300, 7, 1);
    wait_quiet(40000, "three roots in three orders");
    echo_context[0] = 0;
    egress_drain_every[1 + 1] = 1;
    egress_drain_every[1 + 2] = 1;
    check_counters(0, "three roots in three orders");
    check_counters(1, "three roots in three orders");
    check_counters(2, "three roots in three orders");

    // Context 2 is done and comes back as 2-0-1, with a new predecessor and
    // successor here. Its first forward must wait for the new successor's credits.
    disable_context(2);
    plan_order(2, '{2, 0, 1});
    egress_budget[1 + 2] = 0;
    program_context(2, 0);
    lap_chunks(2, 1, 8, 1, first_forward);
    rx_jobs.push_back(first_forward[0]);
    wait_ingress_sent(1000, "reconfigured context");
    wait_cycles(200);
    if (model.tx_required_for(2) != 1) begin
      fail($sformatf("reconfigured context: %0d forwards due before the new successor gave credit, expected 1",
                     model.tx_required_for(2)));
    end
    egress_budget[1 + 2] = -1;
    wait_quiet(3000, "first forward after the reconfiguration");
    queue_ring_message(2, 48, CHUNK_BYTES, 8, 1);
    foreach (rx_jobs[i]) begin
      if (rx_jobs[i].header == first_forward[0].header) begin
        rx_jobs.delete(i);
        break;
      end
    end
    wait_quiet(20000, "reconfigured context");
    check_counters(2, "reconfigured context");

    // Context 3 chunks continue their lap here and are forwarded in bursts, long
    // after their delivery, while context 4 chunks end their lap here and leave
    // through delivery alone, and the host keeps every free slot busy. Slots of
    // both ring pools are then freed in the same cycle now and then.
    plan_order(3, '{1, 0, 2});
    plan_order(4, '{1, 0, 2});
    program_context(3, 0);
    program_context(4, 0);
    program_context(5, 0);
    first_tx = tx_log.size();
    first_host = host_log.size();
    host_queue.push_back(host_message(5, 128 * CHUNK_BYTES, 10, 0, 0));
    lap_chunks(3, 40, 11, 1, continues);
    lap_chunks(4, 40, 12, 0, last_hops);
    foreach (continues[i]) begin
      rx_jobs.push_back(continues[i]);
      rx_jobs.push_back(last_hops[i]);
    end
    while (rx_jobs.size() != 0 || rx_job != null) begin
      egress_budget[1 + 3] = 0;
      wait_cycles(90);
      egress_budget[1 + 3] = -1;
      wait_cycles(60);
    end
    wait_quiet(20000, "slots of two pools freed together");
    for (int i = first_tx; i < tx_log.size(); i++) begin
      if (header_ctx(tx_log[i].header) == 3) begin
        forward_ends.push_back(int'(tx_log[i].tail_cycle));
      end
    end
    for (int i = first_host; i < host_log.size(); i++) begin
      if (host_log[i].ctx == 4) begin
        delivery_ends.push_back(int'(host_log[i].end_cycle));
      end
    end
    foreach (forward_ends[i]) begin
      foreach (delivery_ends[j]) begin
        if (forward_ends[i] - delivery_ends[j] <= 2 && delivery_ends[j] - forward_ends[i] <= 2) begin
          close_pairs++;
        end
      end
    end
    $display("slots freed together: %0d forwards of context 3 ended within two cycles of a delivery of context 4",
             close_pairs);
    if (close_pairs == 0) begin
      fail("slots freed together: no forward ended near a delivery, so the case was not reached");
    end
    check_counters(3, "slots of two pools freed together");
    check_counters(4, "slots of two pools freed together");
    check_counters(5, "slots of two pools freed together");
    check_slots_and_strays("contexts");
  endtask

  // ---------------------------------------------------------------------------
  // Credits per class, full slot pool and ready list

  task automatic wait_delivered(int c, int limit, string phase);
    int waited = 0;
    while (model.host_required_for(c) != 0 || rx_jobs.size() != 0 || rx_job != null) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d deliveries of context %0d still due after %0d cycles", phase,
                       model.host_required_for(c), c, limit));
        return;
      end
    end
  endtask

  // count chunks of a message rooted elsewhere that continue their lap here
  function automatic void queue_continues(int ctx, int count, int message);
    int chunk = 0;
    while (count > 0 && chunk < CHUNKS) begin
      RingJob job = forwarded_chunk(ctx, chunk, message);
      if (job.cls == CLASS_RING && model.forwards(job.header)) begin
        rx_jobs.push_back(job);
        count--;
      end
      chunk++;
    end
  endfunction

  task automatic test_credits();
    int ring_before;
    int first;
    int waited;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 1);
    program_context(1, 3);
    program_context(2, 2);
    read_baseline();

    // Two lap entries of context 0 wait. Ring credits of another context move
    // neither, and exactly 18 of context 0 let only the older one leave.
    set_egress_budget(-1, 0);
    restart_egress_link();
    host_queue.push_back(host_message(0, 6 * CHUNK_BYTES, 8, 0, 0));
    waited = 0;
    while (tx_chunks_class[CLASS_SCATTER] < 4 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    ring_before = tx_chunks_class[CLASS_RING];
    first = tx_log.size();
    egress_budget[1 + 2] = 36;
    wait_cycles(200);
    if (tx_chunks_class[CLASS_RING] != ring_before) begin
      fail("a lap entry of context 0 left on ring credits of context 2");
    end
    egress_budget[1 + 0] = 18;
    wait_cycles(400);
    if (tx_chunks_class[CLASS_RING] - ring_before != 1) begin
      fail($sformatf("%0d lap entries left on 18 ring credits, expected 1",
                     tx_chunks_class[CLASS_RING] - ring_before));
    end else if (header_chunk(tx_log[first].header) != 1) begin
      fail($sformatf("lap entry of chunk %0d left first, chunk 1 is older", header_chunk(tx_log[first].header)));
    end
    set_egress_budget(-1, -1);
    wait_quiet(3000, "lap entries on 18 credits");
    check_counters(0, "lap entries on 18 credits");

    // scatter credits withheld under a scatter-heavy root: ring chunks still reach the host
    enable_context(0);
    egress_budget[0] = 0;
    host_queue.push_back(host_message(0, 48 * CHUNK_BYTES, 9, 0, 0));
    wait_cycles(500);
    queue_ring_message(1, 24, CHUNK_BYTES, 10, 0);
    wait_delivered(1, 5000, "scatter credits withheld");
    if (model.tx_required_for(1) != 0) begin
      fail($sformatf("%0d forwards of context 1 stuck behind withheld scatter credits", model.tx_required_for(1)));
    end
    if (model.tx_required_for(0) == 0) begin
      fail("scatter chunks did not wait for credit, so the withheld case was not reached");
    end
    egress_budget[0] = -1;
    wait_quiet(6000, "scatter credits withheld");
    check_counters(0, "scatter credits withheld");
    check_counters(1, "scatter credits withheld");

    // Ring credits of context 2 withheld: its forwards wait and its deliveries go on.
    // Its continues fill every ready-list entry that other groups do not reserve,
    // and the continues of context 1 still enter the list and leave.
    enable_context(1);
    egress_budget[1 + 1] = 0;
    egress_budget[1 + 2] = 0;
    restart_egress_link();
    queue_continues(2, 64, 11);
    wait_ingress_sent(3000, "ring credits of context 2 withheld");
    wait_delivered(2, 3000, "ring credits of context 2 withheld");
    queue_continues(1, 6, 12);
    wait_ingress_sent(1000, "continues of context 1");
    wait_cycles(100);
    if (model.tx_required_for(1) != 6) begin
      fail($sformatf("%0d forwards of context 1 due with its ring credits withheld, expected 6", model.tx_required_for(1)));
    end
    egress_budget[1 + 1] = -1;
    waited = 0;
    while (model.tx_required_for(1) != 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (model.tx_required_for(1) != 0) begin
      fail($sformatf("%0d forwards of context 1 stuck behind the continues of context 2", model.tx_required_for(1)));
    end
    if (model.tx_required_for(2) != 64) begin
      fail($sformatf("%0d forwards of context 2 due with its ring credits withheld, expected 64",
                     model.tx_required_for(2)));
    end
    egress_budget[1 + 2] = -1;
    wait_quiet(6000, "ring credits of context 2 withheld");
    check_counters(1, "ring credits of context 2 withheld");
    check_counters(2, "ring credits of context 2 withheld");

    // every slot the host may take is in use, the ready list overflows
    enable_context(0);
    enable_context(1);
    set_egress_budget(0, 0);
    host_queue.push_back(host_message(0, 128 * CHUNK_BYTES, 12, 0, 0));
    wait_host_held_off(300, 5000, "egress blocked");
    expect_pool_taken("egress blocked");
    for (int i = 0; i < 8; i++) begin
      rx_jobs.push_back(arriving_chunk(1, 4 * i + successor_position(), CHUNK_BYTES, 13, 0));
    end
    wait_delivered(1, 4000, "ring chunks with the pool full");
    set_egress_budget(-1, -1);
    wait_quiet(20000, "full pool");
    check_counters(0, "full pool");
    check_counters(1, "full pool");

    // Root chunks fill the entries that the delivery and continue reserves leave,
    // and forwards and deliveries fill those reserves while the host sink stalls.
    // Deliveries then go out with egress still held, while ring chunks that are
    // only delivered keep arriving. New and waiting deliveries then enter the list
    // in consecutive cycles and fill its last entry while older ones still wait.
    enable_context(0);
    enable_context(1);
    withhold_egress();
    sink_stall = 1;
    host_queue.push_back(host_message(0, 60 * CHUNK_BYTES, 14, 0, 0));
    wait_host_taken(4000, "full ready list");
    for (int i = 0; i < 10; i++) begin
      rx_jobs.push_back(forwarded_chunk(1, 4 * i + (dut_position + 3) % ring_size, 15));
      rx_jobs.push_back(forwarded_chunk(1, 4 * i + (dut_position + 2) % ring_size, 15));
    end
    wait_ingress_sent(4000, "full ready list");
    wait_cycles(200);
    sink_stall = 0;
    for (int i = 10; i < 30; i++) begin
      rx_jobs.push_back(forwarded_chunk(1, 4 * i + successor_position(), 15));
    end
    wait_delivered(1, 4000, "full ready list");
    set_egress_budget(-1, -1);
    wait_quiet(20000, "full ready list");
    check_counters(0, "full ready list");
    check_counters(1, "full ready list");
    check_slots_and_strays("credits");
  endtask

  // ---------------------------------------------------------------------------
  // Every group of the ready list at its reserve, the shared entries full

  task automatic test_ready_fill();
    int first_host;
    int scatter_sent;
    int ring_sent;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 1);
    for (int c = 1; c < CONTEXTS; c++) begin
      program_context(c, (c % 2 == 0) ? 0 : 3);
    end
    read_baseline();

    // Context 0 is rooted here. Six of its scatters may leave, and their laps come
    // back round as its continues, while the rest of its scatters and its lap
    // entries wait. Each message of the other seven contexts gives four continues,
    // two lap entries and eight deliveries. With ring egress and the host sink
    // stopped, every group reaches its reserve and the shared entries fill.
    withhold_egress();
    egress_budget[0] = 6 * FLITS_PER_CHUNK;
    echo_context[0] = 1;
    sink_stall = 1;
    scatter_sent = tx_chunks_class[CLASS_SCATTER];
    ring_sent = tx_chunks_class[CLASS_RING];
    first_host = host_log.size();
    host_queue.push_back(host_message(0, 16 * CHUNK_BYTES, 50, 0, 0));
    for (int c = 1; c < CONTEXTS; c++) begin
      queue_ring_message(c, 8, CHUNK_BYTES, 50 + c, 1);
    end
    wait_host_taken(6000, "ready list full");
    wait_ingress_sent(6000, "ready list full");
    wait_cycles(300);
    if (tx_chunks_class[CLASS_SCATTER] - scatter_sent != 6 || tx_chunks_class[CLASS_RING] != ring_sent
        || host_log.size() != first_host) begin
      fail($sformatf("ready list full: %0d scatters, %0d ring chunks and %0d deliveries left, expected 6, 0 and 0",
                     tx_chunks_class[CLASS_SCATTER] - scatter_sent, tx_chunks_class[CLASS_RING] - ring_sent,
                     host_log.size() - first_host));
    end

    // Deliveries go first, while every egress grant still waits. The continue
    // groups of contexts 1 to 7 then get the credits of exactly one chunk each.
    // A lap entry needs two, so exactly one continue of each of them leaves.
    sink_stall = 0;
    wait_cycles(1500);
    if (model.host_required() != 0) begin
      fail($sformatf("ready list full: %0d deliveries still due with egress stopped", model.host_required()));
    end
    ring_sent = tx_chunks_class[CLASS_RING];
    for (int c = 1; c < CONTEXTS; c++) begin
      egress_budget[1 + c] = FLITS_PER_CHUNK;
    end
    wait_cycles(400);
    for (int c = 1; c < CONTEXTS; c++) begin
      if (model.tx_required_for(c) != 5) begin
        fail($sformatf("ready list full: %0d forwards of context %0d due after credit for one, expected 5",
                       model.tx_required_for(c), c));
      end
    end
    if (tx_chunks_class[CLASS_RING] - ring_sent != CONTEXTS - 1) begin
      fail($sformatf("ready list full: %0d ring chunks left on credit for %0d", tx_chunks_class[CLASS_RING] - ring_sent,
                     CONTEXTS - 1));
    end

    set_egress_budget(-1, -1);
    wait_quiet(20000, "ready list full");
    echo_context[0] = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      check_counters(c, "ready list full");
    end
    check_slots_and_strays("ready_fill");
  endtask

  // ---------------------------------------------------------------------------
  // Long host_out_tready stall, then random back-pressure

  task automatic test_stall();
    longint stall_start;
    int first;
    int waited = 0;
    bring_up();
    host_out_stalled_beats = 0;
    plan_ring(4, 2, 1);
    program_context(1, 0);
    read_baseline();

    sink_stall = 1;
    stall_start = cycle;
    queue_ring_message(1, 88, CHUNK_BYTES, 13, 0);
    while ((model.tx_required_for(1) != 0 || rx_jobs.size() != 0 || rx_job != null) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (model.tx_required_for(1) != 0 || rx_jobs.size() != 0) begin
      fail($sformatf("forwards held up by the stalled host: %0d due, %0d chunks not sent",
                     model.tx_required_for(1), rx_jobs.size()));
    end
    while (cycle - stall_start < 3000) begin
      @(posedge clk);
    end
    if (host_out_stalled_beats == 0) begin
      fail("no delivery was offered during the stall");
    end
    sink_stall = 0;
    wait_quiet(8000, "long stall");
    check_counters(1, "long stall");

    // Random back-pressure: deliveries keep arrival order. At most about ten
    // deliveries wait at once, which the delivery group's share of a 32-entry
    // ready list holds without a pending bit.
    enable_context(1);
    first = host_log.size();
    sink_ready_percent = 40;
    queue_ring_message(1, 16, 200, 14, 0);
    wait_quiet(8000, "random back-pressure");
    for (int i = first + 1; i < host_log.size(); i++) begin
      if (host_log[i].arrival < host_log[i-1].arrival) begin
        fail($sformatf("chunk %0d delivered before chunk %0d, which arrived earlier", host_log[i-1].chunk,
                       host_log[i].chunk));
      end
    end
    sink_ready_percent = 100;
    check_counters(1, "random back-pressure");
    check_slots_and_strays("stall");
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic, and the partner's link going down

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] back_address;
    logic [31:0] back_data;
    int status;
    bit lost;
    HostMessage early;
    RingJob early_flit;
    int waited;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 1);
    program_context(1, 3);
    read_baseline();

    // core reset alone, held long enough to probe the register ring
    host_queue.push_back(host_message(0, 48 * CHUNK_BYTES, 15, 0, 0));
    queue_ring_message(1, 40, CHUNK_BYTES, 16, 0);
    wait_cycles(300 + random_below(300));
    core_reset_pin(1'b0);
    flush_traffic();
    expected_strays = 0;
    reg_access(0, REG_ID, '0, value, status);
    if (status != 1) begin
      fail($sformatf("register read during the core reset answered status %0d, expected 1", status));
    end
    reg_access(1, context_register(2, 2), 32'h0123_4567, value, status);
    if (status != 1) begin
      fail($sformatf("register write during the core reset answered status %0d, expected 1", status));
    end

    // accesses in the first cycle after the reset ends
    early = host_message(0, 2 * CHUNK_BYTES, 17, 0, 0);
    host_queue.push_back(early);
    early_flit = stray_job(0, 0, CLASS_RING);
    early_flit.ignore_up = 1;
    core_reset_pin(1'b1);
    early_flit.not_before = reset_rise_cycle + RELEASE_EDGES;
    rx_jobs.push_back(early_flit);
    expected_strays = 1;
    repeat (RELEASE_EDGES) @(posedge clk);
    reg_access(0, REG_ID, '0, value, status);
    if (!(status == 1 || (status == 0 && value == ID_VALUE))) begin
      fail($sformatf("first read after the core reset: status %0d, data %08h", status, value));
    end
    wait_links_up(3000);
    waited = 0;
    while (!early.done && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!early.done) begin
      fail("a message offered as the core reset ended was not taken and dropped");
    end
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h0000_0100, "after the core reset: context 0 status");
    reg_expect(context_register(0, 0), '1, '0, "after the core reset: context 0 control");
    reg_expect(context_register(0, 1), '1, '0, "after the core reset: context 0 ring");
    reg_expect(context_register(0, 2), '1, '0, "after the core reset: context 0 successor");
    reg_expect(context_register(2, 2), '1, '0, "after the core reset: write during the reset");
    reg_expect(order_register(0, 0, 0), '1, '0, "after the core reset: ring order address");
    reg_expect(order_register(0, 0, 1), '1, '0, "after the core reset: ring order rank");
    reg_expect(REG_STRAY, 32'h0000_FFFF, 32'(expected_strays), "after the core reset: flit before ring_rx_up");

    program_context(0, 1);
    program_context(1, 3);
    read_baseline();
    host_queue.push_back(host_message(0, 24 * CHUNK_BYTES, 18, 0, 0));
    queue_ring_message(1, 24, CHUNK_BYTES, 19, 0);
    wait_quiet(8000, "traffic after the core reset");
    check_counters(0, "after the core reset");
    check_counters(1, "after the core reset");

    // register ring reset alone in mid-traffic: the core keeps its traffic and configuration
    enable_context(0);
    enable_context(1);
    host_queue.push_back(host_message(0, 40 * CHUNK_BYTES, 20, 0, 0));
    queue_ring_message(1, 40, CHUNK_BYTES, 21, 0);
    wait_cycles(200);
    fork
      cfg_frame(address_beat(1, context_register(2, 2), 0), 32'h00AB_CDEF, back_address, back_data, lost);
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_reset_pin(1'b0);
        #(20.0);
        cfg_reset_pin(1'b1);
      end
    join
    repeat (RELEASE_EDGES) @(posedge cfg_clk);
    reg_expect(context_register(0, 1), '1, {11'h0, 5'(rank_at[successor_position()]), 3'h0,
               5'(rank_at[dut_position]), 2'h0, 6'(ring_size)}, "first read after the register ring reset");
    reg_read(context_register(2, 2), value);
    if (value != 32'h0 && value != 32'h00AB_CDEF) begin
      fail($sformatf("write lost in the register ring reset left %08h", value));
    end
    wait_quiet(10000, "register ring reset in mid-traffic");
    check_counters(0, "register ring reset");
    check_counters(1, "register ring reset");

    // the partner's side of egress goes down and comes back
    enable_context(0);
    enable_context(1);
    host_queue.push_back(host_message(0, 40 * CHUNK_BYTES, 22, 0, 0));
    queue_ring_message(1, 40, CHUNK_BYTES, 23, 0);
    wait_cycles(300 + random_below(100));
    egress_up_request = 0;
    wait_cycles(100);
    egress_up_request = 1;
    wait_quiet(10000, "egress link down");
    reg_expect(context_register(1, 4), 32'h0000_FFFF, 32'(model.delivered[1]), "egress link down: deliveries");
    reg_expect(context_register(1, 3), 32'h0000_FF00, 32'h0, "egress link down: errors");
    check_slots_and_strays("resets");
  endtask

  // ---------------------------------------------------------------------------
  // Random start, minimum-length resets, resets in each cycle of a register transfer

  task automatic wait_cfg_frame_start();
    while (!(cfg_in_valid === 1'b1)) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic check_interrupted(bit lost, logic [31:0] back_address, logic [31:0] back_data, string what);
    if (lost) begin
      return;
    end
    if (!back_address[30]) begin
      fail($sformatf("%s: frame came back unserved (%08h)", what, back_address));
    end else if (back_address[29:28] == 2'd0 && back_data != ID_VALUE) begin
      fail($sformatf("%s: status 0 with data %08h", what, back_data));
    end else if (back_address[29:28] > 2'd1) begin
      fail($sformatf("%s: status %0d", what, back_address[29:28]));
    end
  endtask

  task automatic read_links_after(string what);
    logic [31:0] value;
    int status;
    int tries = 0;
    do begin
      reg_access(0, REG_LINKS, '0, value, status);
      tries++;
    end while (status == 1 && tries < 20);
    if (status != 0 || value[1:0] != 2'b11) begin
      fail($sformatf("%s: link register status %0d, data %08h", what, status, value));
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] back_address;
    logic [31:0] back_data;
    bit lost;
    longint start;
    int span;
    int cfg_span;

    // both resets at their minimum length from whatever state the run started in
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_fall_cycle = 0;
    #(20.0);
    cfg_rst_n = 1'b1;
    core_reset_pin(1'b1);
    wait_links_up(3000);
    wait_cycles(100);
    if (tx_log.size() != 0 || host_log.size() != 0) begin
      fail("output after the first reset with no traffic");
    end

    start = cycle;
    reg_expect(REG_ID, '1, ID_VALUE, "identification");
    span = int'(cycle - start);
    cfg_span = int'(real'(span) * period_ns / CFG_PERIOD_NS) + 2;
    $display("a register read takes %0d cycles, %0d of cfg_clk", span, cfg_span);

    // core reset alone in each clk cycle of a register read
    for (int offset = 0; offset <= span; offset++) begin
      fork
        cfg_frame(address_beat(0, REG_ID, 0), '0, back_address, back_data, lost);
        begin
          wait_cfg_frame_start();
          repeat (offset) @(posedge clk);
          core_reset(20.0);
        end
      join
      if (lost) begin
        fail($sformatf("core reset %0d cycles into a register read: the frame did not come back", offset));
      end
      check_interrupted(lost, back_address, back_data, $sformatf("core reset %0d cycles into a read", offset));
      wait_links_up(3000);
      read_links_after($sformatf("after a core reset %0d cycles into a read", offset));
    end

    // register ring reset alone in each cfg_clk cycle of a register read
    for (int offset = 0; offset <= cfg_span; offset++) begin
      fork
        cfg_frame(address_beat(0, REG_ID, 0), '0, back_address, back_data, lost);
        begin
          wait_cfg_frame_start();
          repeat (offset) @(posedge cfg_clk);
          cfg_reset_pin(1'b0);
          #(20.0);
          cfg_reset_pin(1'b1);
        end
      join
      check_interrupted(lost, back_address, back_data, $sformatf("register ring reset %0d cycles into a read", offset));
      repeat (RELEASE_EDGES) @(posedge cfg_clk);
      read_links_after($sformatf("first frame after a register ring reset %0d cycles into a read", offset));
    end

    // both together
    for (int offset = 0; offset <= cfg_span; offset++) begin
      logic [31:0] value;
      int status;
      fork
        cfg_frame(address_beat(0, REG_ID, 0), '0, back_address, back_data, lost);
        begin
          wait_cfg_frame_start();
          repeat (offset) @(posedge cfg_clk);
          #(CFG_PERIOD_NS / 4.0);
          reset_fall_cycle = cycle;
          rst_n = 1'b0;
          cfg_rst_n = 1'b0;
          flush_traffic();
          #(20.0);
          reset_rise_cycle = cycle;
          rst_n = 1'b1;
          cfg_rst_n = 1'b1;
        end
      join
      check_interrupted(lost, back_address, back_data, $sformatf("both resets %0d cycles into a read", offset));
      repeat (RELEASE_EDGES) @(posedge cfg_clk);
      reg_access(0, REG_ID, '0, value, status);
      if (!(status == 1 || (status == 0 && value == ID_VALUE))) begin
        fail($sformatf("first frame after both resets %0d cycles into a read: status %0d, data %08h", offset, status,
                       value));
      end
      wait_links_up(3000);
      read_links_after($sformatf("after both resets %0d cycles into a read", offset));
    end

    // the core still works
    plan_ring(4, 2, 1);
    program_context(0, 2);
    program_context(1, 1);
    read_baseline();
    expected_strays = 0;
    host_queue.push_back(host_message(0, 8 * CHUNK_BYTES, 24, 20, 0));
    queue_ring_message(1, 8, CHUNK_BYTES, 25, 0);
    wait_quiet(6000, "traffic after the reset sweep");
    check_counters(0, "reset sweep");
    check_counters(1, "reset sweep");
    check_slots_and_strays("reset sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Register ring: registers, hop count, ring order, map read-back

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] back_address;
    logic [31:0] back_data;
    bit lost;
    int status;
    int unknown [9] = '{'h0004, 'h00FF, 'h0106, 'h010F, 'h0180, 'h1200, 'h2400, 'h3000, 'hFFFF};
    RingJob job;
    HostMessage second;
    bring_up();

    reg_expect(REG_ID, '1, ID_VALUE, "identification");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, ID_VALUE, "identification after a write");
    reg_expect(REG_LINKS, 32'h3, 32'h3, "link state");
    reg_expect(REG_STRAY, 32'hFFFF, 32'h0, "stray flits");
    foreach (unknown[i]) begin
      reg_access(0, unknown[i], '0, value, status);
      if (status != 2) begin
        fail($sformatf("read of %04h, which holds no register, answered status %0d", unknown[i], status));
      end
      reg_access(1, unknown[i], 32'h5555_AAAA, value, status);
      if (status != 2) begin
        fail($sformatf("write to %04h, which holds no register, answered status %0d", unknown[i], status));
      end
    end

    // frames for other nodes pass with the hop count less one, served ones unchanged
    cfg_frame(address_beat(0, REG_ID, 1), 32'h1234_5678, back_address, back_data, lost);
    if (lost || back_address != address_beat(0, REG_ID, 0) || back_data != 32'h1234_5678) begin
      fail($sformatf("frame with hop count 1 came back as %08h %08h", back_address, back_data));
    end
    cfg_frame(address_beat(1, context_register(0, 2), 15), 32'h0000_0777, back_address, back_data, lost);
    if (lost || back_address != address_beat(1, context_register(0, 2), 14)) begin
      fail($sformatf("frame with hop count 15 came back as %08h", back_address));
    end
    cfg_frame(32'h6000_0001, 32'hCAFE_F00D, back_address, back_data, lost);
    if (lost || back_address != 32'h6000_0001 || back_data != 32'hCAFE_F00D) begin
      fail($sformatf("served frame came back changed, %08h %08h", back_address, back_data));
    end
    reg_expect(context_register(0, 2), '1, '0, "frames for other nodes write nothing here");

    // context registers of every context
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [31:0] ring_word = {11'h0, 5'(next_random()), 3'h0, 5'(next_random()), 2'h0, 6'(1 + random_below(32))};
      logic [31:0] successor = {3'h0, 29'(next_random())};
      reg_write(context_register(c, 1), ring_word | 32'hFFE0_E0C0);
      reg_write(context_register(c, 2), successor | 32'hE000_0000);
      reg_write(context_register(c, 0), 32'h2);
      reg_expect(context_register(c, 1), 32'h001F_1F3F, ring_word, $sformatf("context %0d ring word", c));
      reg_expect(context_register(c, 2), 32'h1FFF_FFFF, successor, $sformatf("context %0d successor", c));
      reg_expect(context_register(c, 0), 32'h3, 32'h2, $sformatf("context %0d control", c));
      reg_expect(context_register(c, 3), 32'h0000_FF07, 32'h0, $sformatf("context %0d status", c));
      reg_write(context_register(c, 0), 32'h0);
    end

    // ring order entries
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int k = 0; k < 3; k++) begin
        int position = (k == 0) ? 0 : (k == 1) ? 31 : random_below(32);
        logic [31:0] address = {3'h0, 29'(next_random())};
        logic [31:0] rank = 32'(random_below(32));
        reg_write(order_register(c, position, 0), address);
        reg_write(order_register(c, position, 1), rank);
        reg_expect(order_register(c, position, 0), 32'h1FFF_FFFF, address,
                   $sformatf("ring order %0d.%0d address", c, position));
        reg_expect(order_register(c, position, 1), 32'h1F, rank, $sformatf("ring order %0d.%0d rank", c, position));
      end
    end

    // traffic whose map entries are read back
    plan_ring(4, 2, 1);
    program_context(0, 2);
    program_context(1, 0);
    read_baseline();
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h1, "context 0 enabled");
    host_queue.push_back(host_message(0, 5 * CHUNK_BYTES + 100, 26, 0, 0));
    queue_ring_message(1, 7, 40, 27, 0);
    wait_quiet(4000, "map traffic");
    job = forwarded_chunk(1, 9, 27);
    job.data[6][5] = ~job.data[6][5];
    job.good = 0;
    send_and_settle(job, "bad chunk for the map");
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h5, "context 0 message closed");
    check_counters(0, "map traffic");
    check_counters(1, "map traffic");

    for (int chunk = 0; chunk < 6; chunk++) begin
      int len = (chunk == 5) ? 100 : CHUNK_BYTES;
      reg_expect(map_register(0, chunk), 32'h3FEE_001F, {2'b00, 10'(len), 3'd4, 12'h0, 5'(rank_at[chunk % 4])},
                 $sformatf("map entry of root chunk %0d", chunk));
    end
    for (int chunk = 0; chunk < 7; chunk++) begin
      int len = (chunk == 6) ? 40 : CHUNK_BYTES;
      int owner_position = chunk % 4;
      int pos = (owner_position == dut_position) ? 0 : (dut_position - owner_position + 4) % 4;
      reg_expect(map_register(1, chunk), 32'h3FEE_03FF,
                 {2'b00, 10'(len), 3'd4, 7'h0, 5'(pos), 5'(rank_at[owner_position])},
                 $sformatf("map entry of received chunk %0d", chunk));
    end
    // the specification leaves open whether a bad chunk ends as bad or released once its forward is sent
    reg_read(map_register(1, 9), value);
    if (value[19:17] != 3'd3 && value[19:17] != 3'd4) begin
      fail($sformatf("map entry of a bad chunk in state %0d", value[19:17]));
    end
    reg_expect(map_register(1, 100), 32'h000E_0000, 32'h0, "map entry never used");

    // a second message before the context is enabled again is dropped and counted
    second = host_message(0, 3 * CHUNK_BYTES, 28, 0, 0);
    host_queue.push_back(second);
    wait_quiet(3000, "second message");
    if (!second.done) begin
      fail("second message was not taken");
    end
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h0000_0105, "second message counted");
    enable_context(0);
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h1, "context 0 enabled again");
    reg_expect(context_register(0, 5), 32'hFFFF, 32'h0, "sent count cleared");
    for (int chunk = 0; chunk < 6; chunk++) begin
      reg_expect(map_register(0, chunk), 32'h3FFF_FFFF, 32'h0, $sformatf("map entry of chunk %0d cleared", chunk));
    end
    host_queue.push_back(host_message(0, 4 * CHUNK_BYTES, 29, 0, 0));
    wait_quiet(3000, "message after enabling again");
    check_counters(0, "message after enabling again");

    // a message of two chunks closes each of the other contexts rooted here
    for (int c = 2; c < CONTEXTS; c++) begin
      program_context(c, 2);
      host_queue.push_back(host_message(c, 2 * CHUNK_BYTES - 64 * c, 30 + c, 0, 0));
    end
    wait_quiet(4000, "a message on every context");
    for (int c = 2; c < CONTEXTS; c++) begin
      reg_expect(context_register(c, 3), 32'h0000_FF07, 32'h5, $sformatf("context %0d message closed", c));
      check_counters(c, "a message on every context");
    end

    // A lone last beat without bytes is a message with no byte, which leaves the
    // context open for the next message.
    enable_context(0);
    host_queue.push_back(with_empty_end(host_message(0, 0, 34, 0, 0)));
    host_queue.push_back(host_message(0, CHUNK_BYTES + 200, 35, 0, 0));
    wait_quiet(3000, "message after an empty one");
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h0000_0105, "message after an empty one");
    check_counters(0, "message after an empty one");

    // an empty last beat right after a full chunk, then after three beats of a chunk
    enable_context(0);
    host_queue.push_back(with_empty_end(host_message(0, 2 * CHUNK_BYTES, 36, 0, 0)));
    wait_quiet(3000, "empty last beat after a full chunk");
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h5, "empty last beat after a full chunk");
    enable_context(0);
    host_queue.push_back(with_empty_end(host_message(0, 2 * CHUNK_BYTES + 3 * BEAT_BYTES, 37, 0, 0)));
    host_queue.push_back(host_message(0, CHUNK_BYTES, 38, 0, 0));
    wait_quiet(3000, "empty last beat inside a chunk");
    reg_expect(context_register(0, 3), 32'h0000_FF07, 32'h0000_0105, "empty last beat inside a chunk");
    check_counters(0, "empty last beats");
    check_slots_and_strays("registers");
  endtask

  // the same message with one more beat, a last beat whose keep bits are all low
  function automatic HostMessage with_empty_end(HostMessage message);
    message.data.push_back(Pattern::filler(message.bytes + 7));
    message.keep.push_back('0);
    message.idle_before.push_back(0);
    return message;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot table and ready list filled to the last entry

  // the first chunk at or after chunk that reaches this peer in the ring class
  function automatic int next_ring_chunk(int ctx, int chunk);
    while (chunk < CHUNKS && chunk % ring_size == own_position(ctx)) begin
      chunk++;
    end
    return chunk;
  endfunction

  // a length from 4 to 508 bytes with bit 2 set, which a full chunk leaves clear
  function automatic int odd_length();
    return 4 + 8 * random_below(64);
  endfunction

  task automatic test_slot_fill();
    int next_chunk [CONTEXTS];
    int sent = 0;
    int first_tx;
    int first_host;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 1);
    for (int c = 1; c < 6; c++) begin
      program_context(c, 3);
      next_chunk[c] = 0;
    end
    read_baseline();

    // Ring chunks of contexts 1 to 5, in turn, wait for ring egress and the host
    // sink. Their continues and deliveries fill the ready list, and the chunks
    // hold about two thirds of the slots.
    withhold_egress();
    sink_stall = 1;
    first_tx = tx_log.size();
    first_host = host_log.size();
    while (sent < 66) begin
      for (int c = 1; c < 6 && sent < 66; c++) begin
        next_chunk[c] = next_ring_chunk(c, next_chunk[c]);
        rx_jobs.push_back(arriving_chunk(c, next_chunk[c], odd_length(), 70 + c, 0));
        next_chunk[c]++;
        sent++;
      end
    end
    wait_ingress_sent(4000, "ring chunks held");
    wait_cycles(100);
    if (tx_log.size() != first_tx || host_log.size() != first_host) begin
      fail($sformatf("ring chunks held: %0d forwards and %0d deliveries left with egress and the sink stopped",
                     tx_log.size() - first_tx, host_log.size() - first_host));
    end

    // root chunks of context 0 take every slot that is left
    host_queue.push_back(host_message(0, 29 * CHUNK_BYTES + 300, 77, 0, 0));
    wait_host_held_off(300, 5000, "slot table full");
    expect_pool_taken("slot table full");

    set_egress_budget(-1, -1);
    sink_stall = 0;
    wait_quiet(20000, "slot table full");
    for (int c = 0; c < 6; c++) begin
      check_counters(c, "slot table full");
    end
    check_slots_and_strays("slot_fill");
  endtask

  // ---------------------------------------------------------------------------
  // Pending continues taken in turn past a stuck context, pending lap entries

  // count chunks of ctx from chunk on that continue their lap here
  function automatic void continue_chunks(int ctx, int chunk, int count, int message, output RingJob jobs [$]);
    jobs.delete();
    while (count > 0 && chunk < CHUNKS) begin
      RingJob job = forwarded_chunk(ctx, chunk, message);
      if (job.cls == CLASS_RING && model.forwards(job.header)) begin
        jobs.push_back(job);
        count--;
      end
      chunk++;
    end
  endfunction

  task automatic wait_forwarded(int c, int limit, string phase);
    int waited = 0;
    while (model.tx_required_for(c) != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.tx_required_for(c) != 0) begin
      fail($sformatf("%s: %0d forwards of context %0d still due after %0d cycles", phase, model.tx_required_for(c), c,
                     limit));
    end
  endtask

  task automatic test_pending_turns();
    RingJob continues [CONTEXTS][$];
    RingJob picked [$];
    RingJob job;
    int laps = 0;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 1);
    for (int c = 1; c < CONTEXTS; c++) begin
      program_context(c, 3);
    end
    read_baseline();

    // Root chunks of context 0 wait for credit and hold the scatter and lap entry
    // reserves and every shared entry of the ready list.
    withhold_egress();
    host_queue.push_back(host_message(0, 16 * CHUNK_BYTES, 80, 0, 0));
    wait_host_taken(3000, "root chunks waiting");
    wait_cycles(100);

    // Four continues of each of contexts 1 to 7, in turn, then eight more of
    // context 1. Each context holds its two reserved entries, and the rest wait
    // in the pending bitmap, with continues of context 1 arriving both before and
    // after those of the others.
    for (int c = 1; c < CONTEXTS; c++) begin
      continue_chunks(c, 0, (c == 1) ? 12 : 4, 81, continues[c]);
    end
    for (int i = 0; i < 12; i++) begin
      for (int c = 1; c < CONTEXTS; c++) begin
        if (i < continues[c].size()) begin
          rx_jobs.push_back(continues[c][i]);
        end
      end
    end
    wait_ingress_sent(4000, "continues waiting");
    wait_delivered(1, 3000, "continues waiting");
    wait_cycles(100);
    for (int c = 1; c < CONTEXTS; c++) begin
      if (model.tx_required_for(c) != continues[c].size()) begin
        fail($sformatf("continues waiting: %0d forwards of context %0d due with ring egress stopped, expected %0d",
                       model.tx_required_for(c), c, continues[c].size()));
      end
    end

    // Credit for contexts 2 to 7 alone. Every one of their continues must leave,
    // while context 1 keeps its own waiting.
    for (int c = 2; c < CONTEXTS; c++) begin
      egress_budget[1 + c] = -1;
    end
    for (int c = 2; c < CONTEXTS; c++) begin
      wait_forwarded(c, 1500, "continues past a stuck context");
    end
    if (model.tx_required_for(1) != continues[1].size()) begin
      fail($sformatf("continues past a stuck context: %0d forwards of context 1 due without its credit, expected %0d",
                     model.tx_required_for(1), continues[1].size()));
    end

    // The root chunks leave, and the waiting continues of context 1 take the
    // shared entries. Context 2 keeps the ring credits it holds and gets no more.
    egress_budget[0] = -1;
    egress_budget[1 + 0] = -1;
    egress_budget[1 + 2] = 0;
    wait_forwarded(0, 3000, "root chunks");

    // Scatter chunks owned here on context 2: their lap entries wait, past the
    // two that the held credits pay for, and those beyond the lap entry reserve
    // wait in the pending bitmap in the low slots that the finished continues left.
    for (int chunk = 0; chunk < CHUNKS && laps < 16; chunk++) begin
      if (chunk % ring_size == own_position(2)) begin
        rx_jobs.push_back(forwarded_chunk(2, chunk, 83));
        laps++;
      end
    end
    wait_ingress_sent(4000, "lap entries waiting");
    wait_delivered(2, 3000, "lap entries waiting");
    wait_cycles(100);
    if (model.tx_required_for(2) < 12) begin
      fail($sformatf("lap entries waiting: %0d forwards of context 2 due, expected at least 12",
                     model.tx_required_for(2)));
    end
    egress_budget[1 + 2] = -1;
    wait_forwarded(2, 2000, "lap entries waiting");

    // Chunks of context 3 that end bad while the continues of context 1 are
    // searched again and again, then a good one that carries the error bit
    for (int i = 0; i < 3; i++) begin
      continue_chunks(3, 40 + 4 * i, 1, 82, picked);
      job = picked[0];
      job.data[6][11 + i] = ~job.data[6][11 + i];
      job.good = 0;
      rx_jobs.push_back(job);
    end
    continue_chunks(3, 60, 1, 82, picked);
    rx_jobs.push_back(picked[0]);
    wait_ingress_sent(1000, "bad chunks beside waiting continues");
    wait_delivered(3, 2000, "bad chunks beside waiting continues");
    wait_forwarded(3, 1000, "bad chunks beside waiting continues");

    set_egress_budget(-1, -1);
    wait_quiet(6000, "continue turns");
    for (int c = 0; c < CONTEXTS; c++) begin
      check_counters(c, "continue turns");
    end
    check_slots_and_strays("pending_turns");
  endtask

  // ---------------------------------------------------------------------------
  // Map entries of every row, cleared by an enable and used again

  // A map entry read while its chunk is in flight may hold any state the chunk
  // passes through, but its owner, position and length only once it is written.
  task automatic check_map_entry(int c, RingJob job, bit settled, string what);
    logic [31:0] value;
    int chunk = header_chunk(job.header);
    logic [31:0] fields = {2'b00, 10'(header_len(job.header)), 3'd0, 7'h0, 5'(header_pos(job.header)),
                           5'(header_owner(job.header))};
    reg_read(map_register(c, chunk), value);
    if (settled) begin
      if (value[19:17] != 3'd4 || (value & 32'h3FF0_03FF) != fields) begin
        fail($sformatf("%s: map entry of chunk %0d reads %08h, expected released with %08h", what, chunk, value,
                       fields));
      end
    end else if (value[19:17] != 3'd0 && ((value & 32'h3FF0_03FF) != fields || value[19:17] == 3'd3
                                          || value[19:17] > 3'd4)) begin
      fail($sformatf("%s: map entry of chunk %0d reads %08h in flight, fields %08h", what, chunk, value, fields));
    end
  endtask

  task automatic test_map_clear();
    RingJob jobs [$];
    RingJob last [$];
    HostMessage second;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(1, 3);
    program_context(2, 1);
    read_baseline();

    // Chunks 0, 4, ..., 124 all use bank 0, and chunks 125 to 127 the others at
    // the last address, while the map is read back in between.
    for (int chunk = 0; chunk < CHUNKS; chunk += 4) begin
      jobs.push_back(forwarded_chunk(1, chunk, 90));
    end
    for (int chunk = 125; chunk < CHUNKS; chunk++) begin
      jobs.push_back(forwarded_chunk(1, chunk, 90));
    end
    foreach (jobs[i]) begin
      rx_jobs.push_back(jobs[i]);
    end
    for (int i = 0; i < 24; i++) begin
      check_map_entry(1, jobs[random_below(32)], 0, "map read in traffic");
    end
    wait_quiet(6000, "map traffic");
    foreach (jobs[i]) begin
      if (i % 4 == 0 || i >= 31) begin
        check_map_entry(1, jobs[i], 1, "map traffic");
      end
    end
    check_counters(1, "map traffic");

    // the enable clears all 128 entries, the last address included
    enable_context(1);
    for (int chunk = 120; chunk < CHUNKS; chunk++) begin
      reg_expect(map_register(1, chunk), '1, '0, $sformatf("map entry of chunk %0d after the enable", chunk));
    end
    reg_expect(map_register(1, 0), '1, '0, "map entry of chunk 0 after the enable");
    reg_expect(map_register(1, 64), '1, '0, "map entry of chunk 64 after the enable");

    // the cleared rows take new chunks
    for (int chunk = 124; chunk < CHUNKS; chunk++) begin
      last.push_back(arriving_chunk(1, chunk, odd_length(), 91, 0));
    end
    foreach (last[i]) begin
      rx_jobs.push_back(last[i]);
    end
    wait_quiet(3000, "map after the clear");
    foreach (last[i]) begin
      check_map_entry(1, last[i], 1, "map after the clear");
    end
    check_counters(1, "map after the clear");

    // a second message on context 2 is dropped and counted there
    host_queue.push_back(host_message(2, 2 * CHUNK_BYTES, 92, 0, 0));
    second = host_message(2, CHUNK_BYTES, 93, 0, 0);
    host_queue.push_back(second);
    wait_quiet(3000, "second message on context 2");
    if (!second.done) begin
      fail("second message on context 2 was not taken");
    end
    check_counters(2, "second message on context 2");

    // Context 1 is disabled while deliveries of its last-hop chunks wait for the
    // host sink. The specification does not say whether they still leave, so the
    // model takes them as optional. Every slot must come back all the same, and
    // the enable must advertise the pool afresh.
    sink_stall = 1;
    for (int chunk = 2; chunk < 32; chunk += 4) begin
      rx_jobs.push_back(forwarded_chunk(1, chunk, 94));
    end
    wait_ingress_sent(2000, "context disabled with slots in use");
    wait_cycles(100);
    disable_context(1);
    foreach (model.host_wait[i]) begin
      if (model.host_wait[i].ctx == 1) begin
        model.host_wait[i].optional = 1;
      end
    end
    sink_stall = 0;
    wait_cycles(300);
    enable_context(1);
    wait_quiet(3000, "context disabled with slots in use");
    check_counters(1, "context disabled with slots in use");
    check_slots_and_strays("map_clear");
  endtask

  // ---------------------------------------------------------------------------
  // Ring slots freed above the reserve while the host saturates

  task automatic wait_ring_credits(int c, int count, int limit, string phase);
    int waited = 0;
    while (ingress_view[1 + c] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ingress_view[1 + c] < count) begin
      fail($sformatf("%s: ring credits of context %0d at %0d after %0d cycles, expected %0d (credits %s)", phase, c,
                     ingress_view[1 + c], limit, count, ingress_text()));
    end
  endtask

  task automatic test_slot_return();
    RingJob stuck [$];
    RingJob freeing [$];
    RingJob after [$];
    int waited = 0;
    bring_up();
    plan_ring(4, 1, 1);
    program_context(0, 3);
    program_context(1, 3);
    program_context(2, 1);
    read_baseline();
    continue_chunks(0, 0, 30, 110, stuck);
    continue_chunks(1, 0, 16, 111, freeing);
    continue_chunks(1, header_chunk(freeing[freeing.size() - 1].header) + 1, 4, 111, after);

    // Continues of context 0 come first and take every shared entry of the ready
    // list, and those of context 1 follow, all of them held by stopped egress.
    withhold_egress();
    for (int i = 0; i < 26; i++) begin
      rx_jobs.push_back(stuck[i]);
    end
    for (int i = 0; i < 12; i++) begin
      rx_jobs.push_back(freeing[i]);
    end
    wait_ingress_sent(4000, "continues held");
    wait_delivered(0, 2000, "continues held");
    wait_delivered(1, 2000, "continues held");

    // root chunks of context 2 take every slot that is left
    host_queue.push_back(host_message(2, 128 * CHUNK_BYTES, 112, 0, 0));
    wait_host_held_off(300, 5000, "host saturating");
    expect_pool_taken("host saturating");

    // Both ring pools are spent and none can be refilled, since nothing is freed.
    for (int i = 26; i < 30; i++) begin
      rx_jobs.push_back(stuck[i]);
    end
    for (int i = 12; i < 16; i++) begin
      rx_jobs.push_back(freeing[i]);
    end
    wait_ingress_sent(2000, "ring pools spent");
    wait_delivered(0, 2000, "ring pools spent");
    wait_delivered(1, 2000, "ring pools spent");
    wait_cycles(200);
    if (ingress_view[1 + 0] != 0 || ingress_view[1 + 1] != 0) begin
      fail($sformatf("ring pools spent: credits %s, expected none of contexts 0 and 1", ingress_text()));
    end
    if (model.tx_required_for(0) != 30 || model.tx_required_for(1) != 16) begin
      fail($sformatf("ring pools spent: %0d and %0d forwards of contexts 0 and 1 due, expected 30 and 16",
                     model.tx_required_for(0), model.tx_required_for(1)));
    end

    // Context 1 gets credit and frees its slots one by one. The first four go
    // back to its own pool, although context 0 is short as well and ranks first
    // for a slot from the bitmap. The contexts take turns on the credit wire, so
    // one slot of context 0 may still be advertised ahead of the fourth return.
    egress_budget[1 + 1] = -1;
    while (ingress_view[1 + 1] < INGRESS_CREDITS && ingress_view[1 + 0] < 2 * FLITS_PER_CHUNK && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    $display("freed ring slots: after %0d cycles context 1 holds %0d ring credits and context 0 %0d", waited,
             ingress_view[1 + 1], ingress_view[1 + 0]);
    if (ingress_view[1 + 1] < INGRESS_CREDITS) begin
      fail($sformatf("freed ring slots: %0d ring credits back on context 1 and %0d on context 0, expected %0d on 1 first",
                     ingress_view[1 + 1], ingress_view[1 + 0], INGRESS_CREDITS));
    end

    // Every continue of context 1 must enter the list and leave past those of
    // context 0, and the next slots freed refill context 0 ahead of the host.
    wait_forwarded(1, 2000, "continues past context 0");
    if (model.tx_required_for(0) != 30) begin
      fail($sformatf("continues past context 0: %0d forwards of context 0 due without its credit, expected 30",
                     model.tx_required_for(0)));
    end
    wait_ring_credits(0, INGRESS_CREDITS, 1000, "slots freed to the bitmap");

    // the returned credits carry new chunks of context 1 round its ring
    foreach (after[i]) begin
      rx_jobs.push_back(after[i]);
    end
    wait_ingress_sent(1000, "returned credits");
    wait_forwarded(1, 1000, "returned credits");

    set_egress_budget(-1, -1);
    wait_quiet(30000, "slot return");
    for (int c = 0; c < 3; c++) begin
      check_counters(c, "slot return");
    end
    check_slots_and_strays("slot_return");
  endtask

  // ---------------------------------------------------------------------------
  // A lap entry judged while the payment of a ring grant still waits

  // Heads of two continues of ctx (chunk and chunk + 3), each cut short by the
  // next, then a full lap entry (chunk + 1), in consecutive cycles. With this peer
  // at position 1 of four and chunk a multiple of four, chunk + 2 belongs to the
  // successor and would not be forwarded.
  task automatic send_paid_storm(int ctx, int chunk, int credits, int budget_during, int budget_after, string phase);
    RingJob storm [$];
    int stomped_before = early_forwards_sent;
    storm.push_back(head_only(forwarded_chunk(ctx, chunk, 121)));
    storm.push_back(head_only(forwarded_chunk(ctx, chunk + 3, 121)));
    storm.push_back(forwarded_chunk(ctx, chunk + 1, 121));
    if (egress_outstanding[1 + ctx] != credits || egress_occupancy[1 + ctx] != 0) begin
      fail($sformatf("%s: context %0d holds %0d ring credits with %0d flits in the partner's buffer, expected %0d and 0",
                     phase, ctx, egress_outstanding[1 + ctx], egress_occupancy[1 + ctx], credits));
    end
    foreach (storm[i]) begin
      rx_jobs.push_back(storm[i]);
    end
    egress_budget[1 + ctx] = budget_during;
    wait_ingress_sent(1000, phase);
    egress_budget[1 + ctx] = budget_after;
    wait_cycles(200);
    for (int i = 1; i < storm.size(); i++) begin
      if (storm[i].flit_cycle.size() == 0 || storm[i].flit_cycle[0] != storm[i-1].flit_cycle[0] + 1) begin
        fail($sformatf("%s: head %0d did not follow the one before in the next cycle", phase, i));
      end
    end
    if (early_forwards_sent - stomped_before != 2) begin
      fail($sformatf("%s: %0d of the two cut continues left stomped", phase, early_forwards_sent - stomped_before));
    end
  endtask

  // Continues and lap entries of the holder wait without its credit. They hold
  // the lap entry reserve and every shared entry of the ready list, so a lap entry
  // of another context that is not granted in its arrival cycle has to wait with
  // them.
  task automatic hold_context(int holder, int chunk, int message, output int held_count);
    RingJob held [$];
    int laps = 0;
    set_egress_budget(-1, -1);
    egress_budget[1 + holder] = 0;
    restart_egress_link();
    continue_chunks(holder, chunk, 16, message, held);
    for (int lap = chunk; lap < CHUNKS && laps < 4; lap++) begin
      if (lap % ring_size == own_position(holder)) begin
        held.push_back(forwarded_chunk(holder, lap, message));
        laps++;
      end
    end
    foreach (held[i]) begin
      rx_jobs.push_back(held[i]);
    end
    wait_ingress_sent(4000, $sformatf("context %0d held", holder));
    wait_delivered(holder, 3000, $sformatf("context %0d held", holder));
    wait_full_credits(2000, $sformatf("context %0d held", holder));
    wait_cycles(100);
    held_count = held.size();
    if (model.tx_required_for(holder) != held_count) begin
      fail($sformatf("context %0d held: %0d forwards due without its credit, expected %0d", holder,
                     model.tx_required_for(holder), held_count));
    end
  endtask

  // Each judged context gets the same storm on 36 and on 35 credits.
  task automatic judge_paid_levels(int holder, int judged [$], int chunk, int message);
    int held_count;
    hold_context(holder, chunk, message, held_count);

    // The continues are granted as they arrive, and the lap entry's pick comes
    // while the first grant's nine credits are still in the count and the second
    // one's are judged as paid. Of the 36 credits that the partner gave, 18 are
    // left, exactly what a lap entry needs, so it is granted on arrival too. The
    // partner then gives back one credit fewer than the three chunks take. On 35
    // credits the same heads leave 17, so the lap entry is passed over on arrival
    // and waits for an entry behind the holder, although its context gets credit
    // again once the last head is in.
    foreach (judged[i]) begin
      int c = judged[i];
      send_paid_storm(c, chunk, EGRESS_BUFFER, 3 * FLITS_PER_CHUNK - 1, 3 * FLITS_PER_CHUNK - 1,
                      $sformatf("context %0d lap entry on 36 credits", c));
      if (model.tx_required_for(c) != 0) begin
        fail($sformatf("context %0d lap entry on 36 credits: not granted on arrival, it waits behind context %0d", c,
                       holder));
      end
      send_paid_storm(c, chunk + 4, EGRESS_BUFFER - 1, 0, -1, $sformatf("context %0d lap entry on 35 credits", c));
      if (model.tx_required_for(c) != 1) begin
        fail($sformatf("context %0d lap entry on 35 credits: %0d forwards due, expected the lap entry alone", c,
                       model.tx_required_for(c)));
      end
    end
    if (model.tx_required_for(holder) != held_count) begin
      fail($sformatf("lap entries on 36 and 35 credits: %0d forwards of context %0d due without its credit, expected %0d",
                     model.tx_required_for(holder), holder, held_count));
    end

    set_egress_budget(-1, -1);
    wait_quiet(6000, $sformatf("paid levels behind context %0d", holder));
  endtask

  task automatic test_paid_level();
    bring_up();
    plan_ring(4, 1, 1);
    for (int c = 0; c < CONTEXTS; c++) begin
      program_context(c, 3);
    end
    read_baseline();

    // every context but 6 behind context 6, then context 6 behind context 7
    judge_paid_levels(6, '{0, 1, 2, 3, 4, 5, 7}, 0, 120);
    judge_paid_levels(7, '{6}, 64, 122);
    for (int c = 0; c < CONTEXTS; c++) begin
      check_counters(c, "paid level");
    end
    check_slots_and_strays("paid_level");
  endtask

  // ---------------------------------------------------------------------------
  // A lap entry judged in the cycle after a ring grant of another context

  // head cycle of the next forward of ctx and chunk on ring_tx from entry first of
  // the log, or -1
  function automatic longint forward_head(int ctx, int chunk, int first);
    for (int i = first; i < tx_log.size(); i++) begin
      if (header_ctx(tx_log[i].header) == ctx && header_chunk(tx_log[i].header) == chunk) begin
        return tx_log[i].head_cycle;
      end
    end
    return -1;
  endfunction

  // The head of a continue of the payer, cut short by the next head, then a full
  // lap entry of ctx in the next cycle. The continue is granted as it arrives, so
  // the lap entry's pick follows a ring grant of another context.
  task automatic send_other_storm(int ctx, int payer, int lap, int head, int credits, int message, string phase);
    RingJob storm [$];
    int stomped_before = early_forwards_sent;
    int waited = 0;

    // no delivery may take the pick from the payer's continue
    while (model.host_required() != 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (model.host_required() != 0) begin
      fail($sformatf("%s: %0d deliveries still due before the storm", phase, model.host_required()));
    end

    storm.push_back(head_only(forwarded_chunk(payer, head, message)));
    storm.push_back(forwarded_chunk(ctx, lap, message));
    if (egress_outstanding[1 + ctx] != credits || egress_occupancy[1 + ctx] != 0) begin
      fail($sformatf("%s: context %0d holds %0d ring credits with %0d flits in the partner's buffer, expected %0d and 0",
                     phase, ctx, egress_outstanding[1 + ctx], egress_occupancy[1 + ctx], credits));
    end
    foreach (storm[i]) begin
      rx_jobs.push_back(storm[i]);
    end
    wait_ingress_sent(1000, phase);
    wait_cycles(100);
    if (storm[1].flit_cycle.size() == 0 || storm[1].flit_cycle[0] != storm[0].flit_cycle[0] + 1) begin
      fail($sformatf("%s: the lap entry did not follow the head of context %0d in the next cycle", phase, payer));
    end
    if (early_forwards_sent - stomped_before != 1) begin
      fail($sformatf("%s: the cut continue of context %0d did not leave stomped, so no ring grant came before the lap entry",
                     phase, payer));
    end
  endtask

  // Each judged context spends nine of its credits on a continue with no credit
  // coming back, and its lap entry then arrives on exactly 27 in the cycle after
  // a ring grant of the payer, the next context but the holder. Judged as if it
  // had paid for that grant, it keeps the 18 it needs and must leave at once,
  // right behind the payer's stomped continue. On 26 it is passed over and waits
  // behind the holder, although its credits come back. The judged context's own
  // count gets no credit while the storms arrive, since one more flit would move
  // it across the level. With this peer at position 1 of four and chunk a
  // multiple of four, chunk + 32, + 35 and + 36 continue their lap here, and
  // chunk + 33 and + 37 enter it.
  task automatic judge_other_levels(int holder, int judged [$], int chunk, int message);
    int held_count;
    hold_context(holder, chunk, message, held_count);

    foreach (judged[i]) begin
      int c = judged[i];
      int payer = (c + 1) % CONTEXTS == holder ? (c + 2) % CONTEXTS : (c + 1) % CONTEXTS;
      int first;
      longint payer_head;
      longint lap_head;

      // 27 credits
      egress_budget[1 + c] = 0;
      rx_jobs.push_back(forwarded_chunk(c, chunk + 32, message));
      wait_ingress_sent(1000, $sformatf("context %0d continue", c));
      wait_forwarded(c, 500, $sformatf("context %0d continue", c));
      wait_delivered(c, 500, $sformatf("context %0d continue", c));
      wait_cycles(20);
      first = tx_log.size();
      send_other_storm(c, payer, chunk + 33, chunk + 35, 27, message,
                       $sformatf("context %0d lap entry on 27 credits", c));
      if (model.tx_required_for(c) != 0) begin
        fail($sformatf("context %0d lap entry on 27 credits: not granted in the cycle after the grant of context %0d", c,
                       payer));
      end
      payer_head = forward_head(payer, chunk + 35, first);
      lap_head = forward_head(c, chunk + 33, first);
      if (payer_head < 0 || lap_head != payer_head + FLITS_PER_CHUNK) begin
        fail($sformatf("context %0d lap entry on 27 credits: head out in cycle %0d, the continue of context %0d in %0d",
                       c, lap_head, payer, payer_head));
      end

      // 26 credits
      egress_budget[1 + c] = 8;
      wait_delivered(c, 500, $sformatf("context %0d lap entry on 27 credits", c));
      wait_cycles(40);
      egress_budget[1 + c] = 0;
      send_other_storm(c, payer, chunk + 37, chunk + 36, 26, message,
                       $sformatf("context %0d lap entry on 26 credits", c));
      egress_budget[1 + c] = -1;
      wait_cycles(60);
      if (model.tx_required_for(c) != 1) begin
        fail($sformatf("context %0d lap entry on 26 credits: %0d forwards due, expected the lap entry alone", c,
                       model.tx_required_for(c)));
      end
      if (egress_outstanding[1 + c] != EGRESS_BUFFER) begin
        fail($sformatf("context %0d lap entry on 26 credits: %0d ring credits back, expected %0d", c,
                       egress_outstanding[1 + c], EGRESS_BUFFER));
      end
    end
    if (model.tx_required_for(holder) != held_count) begin
      fail($sformatf("lap entries on 27 and 26 credits: %0d forwards of context %0d due without its credit, expected %0d",
                     model.tx_required_for(holder), holder, held_count));
    end

    set_egress_budget(-1, -1);
    wait_quiet(6000, $sformatf("other levels behind context %0d", holder));
  endtask

  task automatic test_other_level();
    bring_up();
    plan_ring(4, 1, 1);
    for (int c = 0; c < CONTEXTS; c++) begin
      program_context(c, 3);
    end
    read_baseline();

    judge_other_levels(6, '{0, 1, 2, 3, 4, 5, 7}, 0, 124);
    judge_other_levels(7, '{6}, 64, 125);
    for (int c = 0; c < CONTEXTS; c++) begin
      check_counters(c, "other level");
    end
    check_slots_and_strays("other_level");
  endtask

  // ---------------------------------------------------------------------------
  // Context counters past 511

  // The transport engine brings four messages of 128 chunks on one context with
  // no enable in between. Every chunk passes the parse check, so each is stored,
  // delivered and forwarded like the first, and the counters count on.
  task automatic test_counters();
    bring_up();
    plan_ring(4, 1, 1);
    program_context(7, 3);
    read_baseline();

    for (int message = 0; message < 4; message++) begin
      queue_ring_message(7, CHUNKS, CHUNK_BYTES, 130 + message, 0);
      wait_quiet(6000, $sformatf("message %0d of context 7", message));
      check_counters(7, $sformatf("message %0d of context 7", message));
    end
    if (model.delivered[7] != 4 * CHUNKS) begin
      fail($sformatf("counters: the model counts %0d deliveries of context 7, expected %0d", model.delivered[7],
                     4 * CHUNKS));
    end
    check_slots_and_strays("counters");
  endtask

  // ---------------------------------------------------------------------------
  // Context disable: shared steps

  // One register frame queued for the master, which launches it at the next
  // falling edge of cfg_clk once the ring is free.
  function automatic CfgRequest queue_frame(logic [31:0] address, logic [31:0] data, bit lone, int lone_steps);
    CfgRequest request = new();
    request.address_beat = address;
    request.data_beat = data;
    request.back_address = '0;
    request.back_data = '0;
    request.lost = 0;
    request.done = 0;
    request.lone = lone;
    request.lone_steps = lone_steps;
    request.back_step = -1;
    cfg_requests.push_back(request);
    return request;
  endfunction

  task automatic wait_frame(CfgRequest request);
    while (!request.done) begin
      @(negedge cfg_clk);
    end
  endtask

  // the write of 0 to the enable bit, with the status it must come back with
  task automatic check_disable_answer(CfgRequest request, int c, string phase);
    if (request.lost || request.back_address != {1'b1, 1'b1, 2'b00, 4'd0, 8'h00, 16'(context_register(c, 0))}) begin
      fail($sformatf("%s: disable of context %0d came back as %08h (lost %0d)", phase, c, request.back_address,
                     request.lost));
    end
  endtask

  // the disable as software sends it, with the transport engine left as it is
  task automatic disable_only(int c, string phase);
    CfgRequest request = queue_frame(address_beat(1, context_register(c, 0), 0), {30'h0, model.root[c], 1'b0}, 0, 0);
    wait_frame(request);
    check_disable_answer(request, c, phase);
    model.disable_context(c);
    reg_expect(context_register(c, 3), 32'h1, 32'h0, $sformatf("%s: context %0d disabled", phase, c));
  endtask

  // A falling edge of cfg_clk late in the low half of a clk cycle, clear of the
  // bench's own edge, with the next rising edge of cfg_clk early in a clk cycle.
  // A frame launched a fixed number of cfg_clk cycles after it crosses into clk
  // with the same delay every time, so a sweep of clk offsets against it moves
  // in single cycles.
  // The edge is also taken in a given clk cycle modulo four, which moves the
  // disable by single cycles against the bank rotation that egress keeps to.
  task automatic align_cfg_phase(int lane);
    realtime phase;
    do begin
      @(negedge cfg_clk);
      phase = $realtime - period_ns / 2.0;
      while (phase >= period_ns) begin
        phase -= period_ns;
      end
    end while (phase < 0.65 * period_ns || phase >= 0.75 * period_ns || cycle % 4 != lane);
  endtask

  task automatic wait_egress_idle(int calm_cycles, int limit, string phase);
    int waited = 0;
    int calm = 0;
    while (calm < calm_cycles) begin
      @(posedge clk);
      waited++;
      calm = (ring_tx_valid || tx_open) ? 0 : calm + 1;
      if (waited > limit) begin
        fail($sformatf("%s: ring egress still busy after %0d cycles", phase, limit));
        return;
      end
    end
  endtask

  function automatic int chunks_sent_since(int c, int first);
    int count = 0;
    for (int i = first; i < tx_log.size(); i++) begin
      if (header_ctx(tx_log[i].header) == c) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // A context disabled while its forwards are granted back to back

  localparam int GRANT_OFFSETS = 18;
  localparam int GRANT_STOCK = 8;
  localparam int GRANT_WAITING = 11;
  localparam int GRANT_SCATTERS = 12;

  // Twelve scatters of the root context fill their group and the shared entries
  // of the ready list, and eleven continues of the judged context wait behind
  // them, both without credit. Scatter credit then flows freely, and the judged
  // context gets 72 ring credits at once. Its continues take the egress queue
  // only while the older scatters lack credit, which ends once scatter credit
  // has piled up. After the last scatter its continues are granted back to back
  // as entries free, on credits that are all held, so the grant cycles do not
  // follow credit pulses. The disable then lands at a swept offset from those
  // grants, and no ring credit of the context moves until the queue has drained.
  task automatic grant_offset(int r, int c, int offset, int frame_edges, int message);
    RingJob continues [$];
    CfgRequest request;
    int first = tx_log.size();
    int sent;
    int left;
    int count_before;
    longint release_cycle;
    string phase = $sformatf("disable at offset %0d", offset);

    set_egress_budget(0, 0);
    restart_egress_link();
    host_queue.push_back(host_message(r, GRANT_SCATTERS * CHUNK_BYTES, message, 0, 0));
    wait_host_taken(2000, phase);
    continue_chunks(c, 1, GRANT_WAITING, message, continues);
    foreach (continues[i]) begin
      rx_jobs.push_back(continues[i]);
    end
    wait_delivered(c, 2000, phase);
    wait_cycles(30);
    if (model.tx_required_for(c) != GRANT_WAITING || model.tx_required_for(r) != GRANT_SCATTERS) begin
      fail($sformatf("%s: %0d continues and %0d scatters wait, expected %0d and %0d", phase, model.tx_required_for(c),
                     model.tx_required_for(r), GRANT_WAITING, GRANT_SCATTERS));
    end

    egress_room[0] = 1023;
    egress_room[1 + c] = 1023;
    align_cfg_phase(offset % 4);
    fork
      begin
        wait_cycles(offset + 1);
        release_cycle = cycle;
        egress_budget[0] = -1;
        egress_budget[1 + c] = GRANT_STOCK * FLITS_PER_CHUNK;
      end
      begin
        repeat (frame_edges) @(negedge cfg_clk);
        request = queue_frame(address_beat(1, context_register(c, 0), 0), {30'h0, model.root[c], 1'b0}, 0, 0);
      end
    join
    wait_frame(request);
    check_disable_answer(request, c, phase);
    model.disable_context(c);
    if (egress_budget[1 + c] != 0) begin
      fail($sformatf("%s: %0d credits of the stock still ungiven at the answer", phase, egress_budget[1 + c]));
    end

    // Every grant made on the stock has left once egress has been idle a while.
    wait_egress_idle(60, 2000, phase);
    sent = chunks_sent_since(c, first);
    left = model.tx_required_for(c);
    $display("%s: frame launched %0d cycles after the release, answer in cycle %0d, %0d continues sent, %0d waiting",
             phase, request.launch_cycle - release_cycle, cycle, sent, left);
    if (sent > GRANT_STOCK) begin
      fail($sformatf("%s: %0d continues left on %0d credits", phase, sent, GRANT_STOCK * FLITS_PER_CHUNK));
    end

    // The disable zeroed the engine's count and nothing was given since, so the
    // waiting continues are judged on new credit alone.
    egress_outstanding[1 + c] = 0;
    egress_room[1 + c] = EGRESS_BUFFER;
    if (left > 0) begin
      count_before = tx_log.size();
      egress_budget[1 + c] = FLITS_PER_CHUNK - 1;
      wait_cycles(60);
      if (tx_log.size() != count_before || model.tx_required_for(c) != left) begin
        fail($sformatf("%s: a continue left on 8 credits after the disable", phase));
      end
      egress_budget[1 + c] = 1;
      wait_cycles(60);
      if (model.tx_required_for(c) != left - 1) begin
        fail($sformatf("%s: %0d continues left on 9 credits after the disable, expected 1", phase,
                       left - model.tx_required_for(c)));
      end
    end
    egress_budget[1 + c] = -1;
    wait_forwarded(c, 2000, phase);
    wait_forwarded(r, 2000, phase);
    egress_room[0] = EGRESS_BUFFER;
    check_counters(c, phase);

    // a fresh start for the next offset
    transport_forget_context(c);
    enable_context(c);
    enable_context(r);
    set_egress_budget(-1, -1);
    wait_quiet(3000, phase);
  endtask

  task automatic test_disable_grant();
    int r = 0;
    int c = 2;
    RingJob jobs [$];
    int lap_chunk = 15;
    CfgRequest request;
    bring_up();

    // This peer is the last of 16, so the root's twelve chunks all scatter and
    // the chunks of context 2 with owners 1 to 14 continue their lap here.
    plan_ring(16, 15, 1);
    program_context(r, 15);
    program_context(c, 0);
    read_baseline();

    for (int offset = 0; offset < GRANT_OFFSETS; offset++) begin
      grant_offset(r, c, offset, 26, 150 + offset);
    end

    // A lap entry and a continue wait with no credit held. After the disable the
    // continue needs 9 new credits and the lap entry 18.
    set_egress_budget(-1, 0);
    restart_egress_link();
    rx_jobs.push_back(forwarded_chunk(c, lap_chunk, 170));
    rx_jobs.push_back(forwarded_chunk(c, lap_chunk + 2, 170));
    wait_delivered(c, 2000, "lap entry after the disable");
    wait_cycles(30);
    disable_only(c, "lap entry after the disable");
    egress_budget[1 + c] = FLITS_PER_CHUNK;
    wait_cycles(60);
    if (model.tx_required_for(c) != 1 || forward_head(c, lap_chunk + 2, 0) < 0) begin
      fail("lap entry after the disable: 9 new credits did not let exactly the continue leave");
    end
    egress_budget[1 + c] = 2 * FLITS_PER_CHUNK - 1;
    wait_cycles(80);
    if (model.tx_required_for(c) != 1) begin
      fail("lap entry after the disable: the lap entry left on 17 new credits");
    end
    egress_budget[1 + c] = 1;
    wait_cycles(60);
    if (model.tx_required_for(c) != 0) begin
      fail("lap entry after the disable: the lap entry did not leave on 18 new credits");
    end
    set_egress_budget(-1, -1);
    check_counters(c, "lap entry after the disable");
    transport_forget_context(c);
    enable_context(c);
    wait_quiet(3000, "lap entry after the disable");
    check_slots_and_strays("disable_grant");
  endtask

  // ---------------------------------------------------------------------------
  // A context disabled while its ring slots wait or are being advertised

  localparam int TRAIN_OFFSETS = 20;

  // Chunks of context c end their lap at its root, this peer, so each one only
  // takes a slot of the ring pool, whose refill is advertised as a train of nine
  // pulses. A chunk of context d between them makes a slot of c wait for the
  // wire. The disable lands at a swept offset from these trains. A chunk whose
  // head and tail straddle the frame may end either way, so those are not given
  // to the model and their errors are bounded instead.
  task automatic train_offset(int c, int d, int offset, int frame_edges, int chunk);
    RingJob jobs [$];
    CfgRequest request;
    logic [31:0] value;
    realtime latest;
    int certain = 0;
    int unsure = 0;
    int pulses_before;
    string phase = $sformatf("disable at offset %0d", offset);

    jobs.push_back(forwarded_chunk(c, chunk, 180));
    jobs.push_back(forwarded_chunk(d, chunk, 180));
    jobs.push_back(forwarded_chunk(c, chunk + 4, 180));
    jobs.push_back(forwarded_chunk(c, chunk + 8, 180));
    jobs.push_back(forwarded_chunk(c, chunk + 12, 180));
    foreach (jobs[i]) begin
      jobs[i].to_model = jobs[i].ctx != c;
    end

    align_cfg_phase(offset % 4);
    fork
      begin
        wait_cycles(offset + 1);
        foreach (jobs[i]) begin
          rx_jobs.push_back(jobs[i]);
        end
      end
      begin
        repeat (frame_edges) @(negedge cfg_clk);
        request = queue_frame(address_beat(1, context_register(c, 0), 0), {30'h0, model.root[c], 1'b0}, 0, 0);
      end
    join
    wait_frame(request);
    check_disable_answer(request, c, phase);
    model.disable_context(c);

    // The core took the disable at least three cfg_clk cycles before the answer
    // left, and no train of c starts from then on. One core cycle is allowed for
    // a pulse registered in the cycle of the disable.
    latest = request.answer_time - 3.0 * CFG_PERIOD_NS + period_ns;
    if (ring_credit_launch[c] > latest) begin
      fail($sformatf("%s: ring credit of context %0d launched at %0.3f ns, after the disable (answer at %0.3f ns)", phase, c,
                     ring_credit_launch[c], request.answer_time));
    end
    $display("%s: frame launched in cycle %0d, answer at %0.3f ns, last pulse of context %0d at %0.3f ns", phase,
             request.launch_cycle, request.answer_time, c, ring_credit_launch[c]);

    // The transport engine zeroes its count of the pool, and any later pulse of c fails.
    ring_ingress_open[c] = 0;
    ingress_view[1 + c] = 0;
    for (int i = rx_jobs.size() - 1; i >= 0; i--) begin
      if (rx_jobs[i].ctx == c) begin
        rx_jobs.delete(i);
      end
    end
    wait_ingress_sent(500, phase);
    wait_cycles(40);

    foreach (jobs[i]) begin
      if (jobs[i].ctx != c || jobs[i].flit_cycle.size() == 0) begin
        continue;
      end
      if (jobs[i].flit_cycle[0] > request.answer_cycle) begin
        certain++;
      end else if (jobs[i].flit_cycle[FLITS_PER_CHUNK - 1] >= request.launch_cycle) begin
        unsure++;
      end
    end
    reg_read(context_register(c, 3), value);
    if (int'(value[15:8]) < certain || int'(value[15:8]) > certain + unsure) begin
      fail($sformatf("%s: context %0d counts %0d errors, expected %0d to %0d", phase, c, value[15:8], certain,
                     certain + unsure));
    end

    // At the enable the four slots set aside for the pool are advertised once.
    pulses_before = ring_credit_pulses[c];
    transport_forget_context(c);
    enable_context(c);
    wait_full_credits(1000, phase);
    wait_cycles(40);
    if (ring_credit_pulses[c] - pulses_before != ADV_MAX * FLITS_PER_CHUNK) begin
      fail($sformatf("%s: %0d ring credits of context %0d after the enable, expected %0d for four slots", phase,
                     ring_credit_pulses[c] - pulses_before, c, ADV_MAX * FLITS_PER_CHUNK));
    end
    wait_quiet(2000, phase);
  endtask

  task automatic test_disable_train();
    int c = 3;
    int d = 4;
    bring_up();

    // Both contexts are rooted here, and chunks 2, 6, 10 and so on end their lap here.
    plan_ring(4, 1, 1);
    program_context(c, 1);
    program_context(d, 1);
    read_baseline();
    for (int offset = 0; offset < TRAIN_OFFSETS; offset++) begin
      train_offset(c, d, offset, 2, 2 + 16 * (offset % 7));
    end
    check_counters(c, "disable_train");
    check_counters(d, "disable_train");
    check_slots_and_strays("disable_train");
  endtask

  // ---------------------------------------------------------------------------
  // Work of a disabled context, and the enable that clears it

  task automatic test_disable_work();
    int c = 4;
    int r = 5;
    RingJob jobs [$];
    RingJob late [$];
    HostMessage rejected;
    logic [31:0] value;
    bring_up();

    // Context 4 is rooted elsewhere and context 5 here. Chunks 0 and 3 of each
    // four continue their lap here, chunk 2 ends it here.
    plan_ring(4, 1, 1);
    program_context(c, 3);
    program_context(r, 1);
    read_baseline();

    // Deliveries wait for the sink, and continues, scatters and a lap entry of the
    // root wait for credit.
    set_egress_budget(0, 0);
    restart_egress_link();
    sink_stall = 1;
    for (int chunk = 0; chunk < 16; chunk++) begin
      if (chunk % 4 != 1) begin
        jobs.push_back(forwarded_chunk(c, chunk, 190));
      end
    end
    foreach (jobs[i]) begin
      rx_jobs.push_back(jobs[i]);
    end
    host_queue.push_back(host_message(r, 3 * CHUNK_BYTES, 191, 0, 0));
    wait_ingress_sent(2000, "work before the disable");
    wait_host_taken(2000, "work before the disable");
    wait_full_credits(1000, "work before the disable");
    wait_cycles(100);
    if (model.host_required_for(c) != 12 || model.tx_required_for(c) != 8 || model.tx_required_for(r) != 3) begin
      fail($sformatf("work before the disable: %0d deliveries, %0d continues and %0d root chunks wait, expected 12, 8 and 3",
                     model.host_required_for(c), model.tx_required_for(c), model.tx_required_for(r)));
    end

    disable_only(c, "work of a disabled context");
    disable_only(r, "work of a disabled context");
    reg_expect(context_register(r, 5), 32'hFFFF, 32'h0, "right after the disable: context 5 chunks sent");
    reg_expect(context_register(c, 3), 32'h0000_FF07, 32'h0, "right after the disable: context 4 status");
    // The sink has taken nothing, so not all twelve can have been counted yet.
    reg_read(context_register(c, 4), value);
    if (value[15:0] >= 16'd12) begin
      fail($sformatf("right after the disable: context 4 counts %0d deliveries with the sink stopped", value[15:0]));
    end
    reg_expect(context_register(c, 5), 32'hFFFF, 32'h0, "right after the disable: context 4 chunks sent");

    // The waiting deliveries leave and are counted.
    sink_stall = 0;
    wait_delivered(c, 3000, "deliveries after the disable");
    reg_expect(context_register(c, 4), 32'hFFFF, 32'd12, "deliveries after the disable");

    // Ring chunks that arrive now fail the parse check, are counted as errors and
    // neither forwarded nor delivered. The transport engine still holds the
    // credits of four slots, and no pulse of the pool follows.
    ring_ingress_open[c] = 0;
    late.push_back(forwarded_chunk(c, 16, 192));
    late.push_back(forwarded_chunk(c, 18, 192));
    late.push_back(forwarded_chunk(c, 19, 192));
    foreach (late[i]) begin
      rx_jobs.push_back(late[i]);
    end
    wait_ingress_sent(1000, "ring chunks after the disable");
    wait_cycles(100);
    if (model.tx_required_for(c) != 8 || model.host_required_for(c) != 0) begin
      fail("ring chunks after the disable: the model expects them forwarded or delivered");
    end

    // A message that starts on the disabled root context is dropped and counted once.
    rejected = host_message(r, 2 * CHUNK_BYTES, 193, 0, 0);
    host_queue.push_back(rejected);
    wait_host_taken(1000, "message after the disable");

    // Scatters, the lap entry and the continues leave once credit comes.
    egress_budget[0] = -1;
    wait_cycles(200);
    if (model.tx_required_for(r) != 1) begin
      fail($sformatf("root chunks after the disable: %0d due with scatter credit alone, expected the lap entry",
                     model.tx_required_for(r)));
    end
    egress_budget[1 + r] = 2 * FLITS_PER_CHUNK;
    egress_budget[1 + c] = -1;
    wait_forwarded(r, 1000, "lap entry after the disable");
    wait_forwarded(c, 2000, "continues after the disable");
    wait_egress_idle(40, 1000, "forwards after the disable");

    // Registers +3 to +5 have counted all of this.
    check_counters(c, "counted after the disable");
    check_counters(r, "counted after the disable");
    reg_expect(context_register(c, 3), 32'h0000_0003, 32'h0, "counted after the disable: context 4 status");
    if (model.errors[c] != 3 || model.errors[r] != 1) begin
      fail($sformatf("counted after the disable: the model counts %0d and %0d errors, expected 3 and 1", model.errors[c],
                     model.errors[r]));
    end

    // The enable clears the counters, and the contexts carry a new broadcast.
    ingress_view[1 + c] = 0;
    transport_forget_context(c);
    transport_forget_context(r);
    set_egress_budget(-1, -1);
    enable_context(c);
    enable_context(r);
    wait_quiet(3000, "enable after the disable");
    reg_expect(context_register(c, 3), 32'h0000_FF07, 32'h1, "enable after the disable: context 4 status");
    reg_expect(context_register(c, 4), 32'hFFFF, 32'h0, "enable after the disable: context 4 deliveries");
    reg_expect(context_register(c, 5), 32'hFFFF, 32'h0, "enable after the disable: context 4 chunks sent");
    reg_expect(context_register(r, 3), 32'h0000_FF07, 32'h1, "enable after the disable: context 5 status");
    queue_ring_message(c, 24, 300, 194, 0);
    host_queue.push_back(host_message(r, 6 * CHUNK_BYTES + 70, 195, 0, 0));
    wait_quiet(6000, "new broadcast after the enable");
    check_counters(c, "new broadcast after the enable");
    check_counters(r, "new broadcast after the enable");
    check_slots_and_strays("disable_work");
  endtask

  // ---------------------------------------------------------------------------
  // Order of deliveries held back by the host

  // With host_out_tready low the delivery queue takes four grants and the ready
  // list holds the delivery reserve and the ten shared entries, so at most 16
  // deliveries are granted or listed and the rest wait in the bitmap.
  localparam int LISTED_DELIVERIES_MAX = 16;

  function automatic bit same_order(int first [$], int second [$]);
    if (first.size() != second.size()) begin
      return 0;
    end
    foreach (first[i]) begin
      if (first[i] != second[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic test_delivery_order();
    RingJob arrivals [$];
    int slot_of [$];
    int expected [$];
    int seen [$];
    int first_host;
    int listed = -1;
    logic [31:0] value;
    int a = 0;
    int b = 1;
    bring_up();

    // Both contexts are rooted elsewhere, and chunks 2, 6, 10 and so on end their
    // lap here, so each arrival is a delivery and nothing else. The slots of
    // context 1 were set aside at the reset, below every slot that context 0
    // takes from the free slots, so arrivals of the two contexts in turn end up
    // out of slot order.
    plan_ring(4, 1, 1);
    program_context(a, 3);
    program_context(b, 3);
    read_baseline();

    sink_stall = 1;
    for (int i = 0; i < 20; i++) begin
      arrivals.push_back(forwarded_chunk(a, 2 + 4 * i, 200));
    end
    for (int i = 0; i < 8; i++) begin
      arrivals.push_back(forwarded_chunk(b, 2 + 4 * i, 200));
      arrivals.push_back(forwarded_chunk(a, 82 + 4 * i, 200));
    end
    foreach (arrivals[i]) begin
      rx_jobs.push_back(arrivals[i]);
    end
    wait_ingress_sent(2000, "deliveries held back");
    wait_cycles(100);

    // the slot of every chunk, from its map entry
    foreach (arrivals[i]) begin
      int chunk = header_chunk(arrivals[i].header);
      reg_read(map_register(arrivals[i].ctx, chunk), value);
      // a chunk read into the delivery queue may already be released
      if (value[19:17] != 3'd2 && value[19:17] != 3'd4) begin
        fail($sformatf("deliveries held back: map entry of context %0d chunk %0d in state %0d, expected stored or released",
                       arrivals[i].ctx, chunk, value[19:17]));
      end
      slot_of.push_back(int'(value[16:10]));
    end

    first_host = host_log.size();
    sink_stall = 0;
    wait_quiet(4000, "deliveries held back");
    for (int i = first_host; i < host_log.size(); i++) begin
      foreach (arrivals[j]) begin
        if (arrivals[j].ctx == host_log[i].ctx && header_chunk(arrivals[j].header) == host_log[i].chunk) begin
          seen.push_back(j);
        end
      end
    end

    // The granted and listed deliveries leave in the order their chunks ended,
    // the rest in ascending slot order. The split is found from the output.
    for (int split = 4; split <= LISTED_DELIVERIES_MAX && listed < 0; split++) begin
      int rest [$];
      expected.delete();
      for (int j = 0; j < split; j++) begin
        expected.push_back(j);
      end
      for (int j = split; j < arrivals.size(); j++) begin
        rest.push_back(j);
      end
      for (int j = 1; j < rest.size(); j++) begin
        for (int k = j; k > 0 && slot_of[rest[k]] < slot_of[rest[k - 1]]; k--) begin
          int swap = rest[k];
          rest[k] = rest[k - 1];
          rest[k - 1] = swap;
        end
      end
      foreach (rest[j]) begin
        expected.push_back(rest[j]);
      end
      if (same_order(expected, seen)) begin
        listed = split;
      end
    end
    if (listed < 0) begin
      string text = "";
      foreach (seen[i]) begin
        text = {text, $sformatf(" %0d.%0d@%0d", arrivals[seen[i]].ctx, header_chunk(arrivals[seen[i]].header),
                                slot_of[seen[i]])};
      end
      fail($sformatf("deliveries held back: order (context.chunk@slot)%s is not end order for up to %0d and slot order after",
                     text, LISTED_DELIVERIES_MAX));
    end else begin
      $display("delivery order: %0d deliveries in end order, then %0d in slot order", listed, arrivals.size() - listed);
    end
    check_counters(a, "delivery_order");
    check_counters(b, "delivery_order");
    check_slots_and_strays("delivery_order");
  endtask

  // ---------------------------------------------------------------------------
  // Register ring: an address beat with no data beat

  // a lone address beat, and two cycles after it the next frame
  task automatic lone_then_frame(logic [31:0] lone_beat, bit passed, logic [31:0] next_address, logic [31:0] next_data,
                                 output logic [31:0] back_address, output logic [31:0] back_data, input string what);
    CfgRequest lone = queue_frame(lone_beat, '0, 1, 1);
    CfgRequest next = queue_frame(next_address, next_data, 0, 0);
    wait_frame(lone);
    wait_frame(next);
    if (next.launch_cycle <= lone.launch_cycle) begin
      fail($sformatf("%s: frames out of order", what));
    end
    if (passed) begin
      logic [31:0] expected = lone_beat;
      if (lone_beat[30] == 1'b0 && lone_beat[27:24] != 4'd0) begin
        expected[27:24] = lone_beat[27:24] - 4'd1;
      end
      if (lone.lost || lone.back_step != 2 || lone.back_address != expected) begin
        fail($sformatf("%s: lone beat %08h passed as %08h at falling edge %0d of cfg_clk, expected %08h at edge 2",
                       what, lone_beat, lone.back_address, lone.back_step, expected));
      end
    end else if (!lone.lost) begin
      fail($sformatf("%s: lone beat %08h that this node serves came out as %08h", what, lone_beat, lone.back_address));
    end
    if (next.lost) begin
      fail($sformatf("%s: frame two cycles after the lone beat did not come back", what));
    end
    back_address = next.back_address;
    back_data = next.back_data;
  endtask

  task automatic test_cfg_lone_beat();
    logic [31:0] back_address;
    logic [31:0] back_data;
    logic [31:0] value;
    bit lost;
    CfgRequest quiet;
    int reference = context_register(3, 2);
    bring_up();

    // A whole frame passed on, for its timing. The master drives a beat at a
    // falling edge, and a beat that the node sends at the rising edge after the
    // one that took it is seen at the second falling edge.
    quiet = queue_frame(address_beat(0, REG_ID, 1), 32'h0BAD_F00D, 0, 0);
    wait_frame(quiet);
    $display("cfg_lone_beat: a passed frame's address beat comes back %0d cfg_clk cycles after it was sent",
             quiet.back_step);

    // served: dropped, no register written, the next frame served
    lone_then_frame(address_beat(1, reference, 0), 0, address_beat(0, REG_ID, 0), '0, back_address, back_data,
                    "served lone beat, then a served read");
    if (back_address != {1'b0, 1'b1, 2'b00, 4'd0, 8'h00, 16'(REG_ID)} || back_data != ID_VALUE) begin
      fail($sformatf("served lone beat, then a served read: answer %08h %08h", back_address, back_data));
    end
    lone_then_frame(address_beat(1, reference, 0), 0, address_beat(0, REG_ID, 4), 32'h1357_9BDF, back_address, back_data,
                    "served lone beat, then a passed frame");
    if (back_address != address_beat(0, REG_ID, 3) || back_data != 32'h1357_9BDF) begin
      fail($sformatf("served lone beat, then a passed frame: came back as %08h %08h", back_address, back_data));
    end
    reg_expect(reference, '1, '0, "no register written by a lone address beat");

    // passed: one beat out with the hop count less one, the next frame as usual
    lone_then_frame(address_beat(1, reference, 2), 1, address_beat(1, reference, 0), 32'h0000_5A5A, back_address,
                    back_data, "passed lone beat, then a served write");
    if (back_address != {1'b1, 1'b1, 2'b00, 4'd0, 8'h00, 16'(reference)}) begin
      fail($sformatf("passed lone beat, then a served write: answer %08h", back_address));
    end
    reg_expect(reference, '1, 32'h0000_5A5A, "write two cycles after a passed lone beat");
    lone_then_frame(address_beat(0, REG_ID, 15), 1, address_beat(0, REG_LINKS, 1), 32'h2468_ACE0, back_address,
                    back_data, "passed lone beat, then a passed frame");
    if (back_address != address_beat(0, REG_LINKS, 0) || back_data != 32'h2468_ACE0) begin
      fail($sformatf("passed lone beat, then a passed frame: came back as %08h %08h", back_address, back_data));
    end
    lone_then_frame(32'h6000_0001, 1, address_beat(0, REG_ID, 0), '0, back_address, back_data,
                    "lone beat of a served frame, then a served read");
    if (back_data != ID_VALUE) begin
      fail($sformatf("lone beat of a served frame, then a served read: read %08h", back_data));
    end

    // a served lone beat leaves cfg_out quiet
    quiet = queue_frame(address_beat(0, REG_ID, 0), '0, 1, 12);
    wait_frame(quiet);
    if (!quiet.lost) begin
      fail($sformatf("served lone beat: %08h came out on cfg_out", quiet.back_address));
    end
    reg_expect(REG_ID, '1, ID_VALUE, "read after a served lone beat");
  endtask

  // ---------------------------------------------------------------------------
  // Map entries of a disabled context, released after the disable

  // Continues of the context are delivered and stored while it is enabled, and
  // their forwards wait for ring credit, so no slot can be released before the
  // disable. The credit comes after it, the forwards leave and the slots are
  // freed, and every map entry must still read as it did before the disable.
  task automatic test_disable_map();
    int c = 2;
    RingJob jobs [$];
    logic [31:0] earlier [$];
    logic [31:0] value;
    string phase = "map after the disable";
    bring_up();

    // This peer is at position 1 of four and the root at 3, so chunks 0, 3, 4
    // and 7 continue their lap here.
    plan_ring(4, 1, 1);
    program_context(c, 3);
    read_baseline();

    withhold_egress();
    continue_chunks(c, 0, 6, 220, jobs);
    foreach (jobs[i]) begin
      rx_jobs.push_back(jobs[i]);
    end
    wait_delivered(c, 2000, phase);
    wait_cycles(30);
    if (model.tx_required_for(c) != jobs.size()) begin
      fail($sformatf("%s: %0d forwards wait, expected %0d", phase, model.tx_required_for(c), jobs.size()));
    end
    foreach (jobs[i]) begin
      int chunk = header_chunk(jobs[i].header);
      logic [31:0] fields = {2'b00, 10'(header_len(jobs[i].header)), 3'd2, 7'h0, 5'(header_pos(jobs[i].header)),
                             5'(header_owner(jobs[i].header))};
      reg_read(map_register(c, chunk), value);
      if ((value & 32'h3FFE_03FF) != fields) begin
        fail($sformatf("%s: map entry of chunk %0d reads %08h before the disable, expected stored with %08h", phase,
                       chunk, value, fields));
      end
      earlier.push_back(value);
    end

    disable_only(c, phase);
    egress_budget[1 + c] = -1;
    wait_forwarded(c, 2000, phase);
    wait_egress_idle(40, 1000, phase);
    wait_cycles(40);
    reg_expect(REG_FREE, 32'h0000_00FF, 32'(baseline_free), $sformatf("%s: slots freed", phase));
    foreach (jobs[i]) begin
      int chunk = header_chunk(jobs[i].header);
      reg_read(map_register(c, chunk), value);
      if (value[29:0] != earlier[i][29:0]) begin
        fail($sformatf("%s: map entry of chunk %0d reads %08h once its slot is released, expected %08h as before",
                       phase, chunk, value, earlier[i]));
      end
    end
    check_counters(c, phase);

    transport_forget_context(c);
    set_egress_budget(-1, -1);
    enable_context(c);
    wait_quiet(3000, phase);
    check_slots_and_strays("disable_map");
  endtask

  // ---------------------------------------------------------------------------
  // A head with ring_rx_tail, which ends its own chunk bad

  // The chunk ends at its head, so the data flits after it are strays.
  function automatic RingJob tail_on_head(RingJob job, int data_flits);
    while (job.data.size() > 1 + data_flits) begin
      void'(job.data.pop_back());
      void'(job.head.pop_back());
      void'(job.tail.pop_back());
      void'(job.crc.pop_back());
      void'(job.gap_before.pop_back());
    end
    job.tail[0] = 1;
    job.good = 0;
    job.fault_at_head = 1;
    job.label = {"tail on the head of ", job.label};
    expected_strays += data_flits;
    return job;
  endfunction

  task automatic expect_tail_on_head(RingJob job, string phase);
    int first_tx = tx_log.size();
    int first_host = host_log.size();
    send_and_settle(job, phase);
    if (tx_log.size() != first_tx || host_log.size() != first_host) begin
      fail($sformatf("%s: %0d egress chunks and %0d deliveries, expected none", phase, tx_log.size() - first_tx,
                     host_log.size() - first_host));
    end
    reg_expect(REG_STRAY, 32'h0000_FFFF, 32'(expected_strays), {phase, ": flits dropped outside a chunk"});
    reg_expect(context_register(job.ctx, 3), 32'h0000_FF00, 32'(model.errors[job.ctx] % 256) << 8,
               {phase, ": errors"});
  endtask

  task automatic test_tail_on_head();
    bring_up();

    // This peer is at position 2 of four and context 0 is rooted at 0, so chunk 3
    // ends its lap here, chunk 1 continues it and chunk 2 enters it.
    plan_ring(4, 2, 1);
    program_context(0, 0);
    program_context(1, 0);
    read_baseline();
    send_and_settle(forwarded_chunk(0, 7, 1), "good chunk");

    // H with the tail, then D0 to D7 under the good CRC
    expect_tail_on_head(tail_on_head(forwarded_chunk(0, 3, 1), DATA_FLITS), "tail on the head of a last hop");
    send_and_settle(forwarded_chunk(0, 11, 1), "delivery after a tail on the head");
    send_and_settle(forwarded_chunk(0, 15, 1), "second delivery after a tail on the head");

    // neither the continue nor the lap entry is forwarded, stomped or not
    expect_tail_on_head(tail_on_head(forwarded_chunk(0, 1, 1), DATA_FLITS), "tail on the head of a continue");
    send_and_settle(forwarded_chunk(0, 5, 1), "continue after a tail on the head");
    expect_tail_on_head(tail_on_head(forwarded_chunk(0, 2, 1), DATA_FLITS), "tail on the head of a lap entry");
    send_and_settle(forwarded_chunk(0, 6, 1), "lap entry after a tail on the head");

    // A lone head with the tail, on the other context, with a good chunk of that
    // context right behind it. Only that context counts the error and carries the bit.
    rx_jobs.push_back(tail_on_head(forwarded_chunk(1, 9, 2), 0));
    rx_jobs.push_back(forwarded_chunk(1, 13, 2));
    wait_quiet(3000, "lone head with the tail, then a good chunk");
    send_and_settle(forwarded_chunk(0, 19, 1), "context 0 after the other context's fault");

    // the slots come back to their pools, so four more chunks per pool still fit
    for (int chunk = 20; chunk < 36; chunk++) begin
      rx_jobs.push_back(forwarded_chunk(0, chunk, 3));
    end
    wait_quiet(4000, "traffic after the faults");

    check_counters(0, "tail_on_head");
    check_counters(1, "tail_on_head");
    check_slots_and_strays("tail_on_head");
  endtask

  // ---------------------------------------------------------------------------
  // Root chunks written into the slot of a bad ring chunk

  // slot field of a map entry
  task automatic read_map_slot(int c, int chunk, output int slot, output int state);
    logic [31:0] value;
    reg_read(map_register(c, chunk), value);
    slot = int'(value[16:10]);
    state = int'(value[19:17]);
  endtask

  // One ring chunk of the root's own context comes back bad at the end of its lap
  // and is neither forwarded nor delivered. Root chunks then take its slot: the
  // first of a six-chunk message, or every free slot while egress is held.
  task automatic root_after_bad(int c, RingJob bad, bit reenable, bit fill, int message, string phase);
    int bad_slot;
    int state;
    int first = tx_log.size();
    int stomped = 0;

    enable_context(c);
    $display("%s: %s", phase, bad.label);
    send_and_settle(bad, phase);
    read_map_slot(c, header_chunk(bad.header), bad_slot, state);
    $display("%s: the bad chunk was in slot %0d (map state %0d)", phase, bad_slot, state);
    if (reenable) begin
      enable_context(c);
    end
    wait_cycles(50);

    if (!fill) begin
      host_queue.push_back(host_message(c, 6 * CHUNK_BYTES, message, 0, 0));
      wait_quiet(3000, phase);
      for (int chunk = 0; chunk < 6; chunk++) begin
        int slot;
        read_map_slot(c, chunk, slot, state);
        if (slot == bad_slot) begin
          $display("%s: root chunk %0d took slot %0d", phase, chunk, slot);
        end
      end
    end else begin
      withhold_egress();
      host_queue.push_back(host_message(c, CHUNKS * CHUNK_BYTES, message, 0, 0));
      wait_host_held_off(200, 5000, phase);
      expect_pool_taken(phase);
      set_egress_budget(-1, -1);
      wait_quiet(6000, phase);
    end

    for (int i = first; i < tx_log.size(); i++) begin
      stomped += tx_log[i].stomped;
    end
    if (stomped != 0) begin
      fail($sformatf("%s: %0d root chunks left with their CRC inverted", phase, stomped));
    end
    check_counters(c, phase);
  endtask

  task automatic test_root_stomp();
    int c = 3;
    RingJob bad;
    bring_up();

    // This peer is the root of a ring of two, so the odd chunks come back here at
    // the end of their lap and the even ones are its own lap entries.
    plan_ring(2, 0, 1);
    program_context(c, 0);
    read_baseline();

    // CRC error on D7, six chunks at one beat a cycle 50 cycles later
    bad = forwarded_chunk(c, 1, 10);
    bad.data[8][200] = ~bad.data[8][200];
    bad.good = 0;
    root_after_bad(c, bad, 0, 0, 11, "CRC error, then six root chunks");

    // the same with the root chunks taking every free slot
    bad = forwarded_chunk(c, 5, 12);
    bad.data[8][13] = ~bad.data[8][13];
    bad.good = 0;
    root_after_bad(c, bad, 0, 1, 13, "CRC error, then every free slot");

    // a gap before D4, whose last four flits are strays
    bad = forwarded_chunk(c, 3, 14);
    bad.gap_before[5] = 1;
    bad.good = 0;
    expected_strays += 4;
    root_after_bad(c, bad, 0, 1, 15, "gap inside the chunk");

    // no tail on D7
    bad = forwarded_chunk(c, 127, 16);
    bad.tail[8] = 0;
    bad.crc[8] = '0;
    bad.good = 0;
    root_after_bad(c, bad, 0, 1, 17, "tail missing on D7");

    // a CRC error on another chunk index, then a disable and enable
    bad = forwarded_chunk(c, 63, 18);
    bad.data[3][400] = ~bad.data[3][400];
    bad.good = 0;
    root_after_bad(c, bad, 1, 0, 19, "CRC error, disable and enable, then six root chunks");
    bad = forwarded_chunk(c, 9, 20);
    bad.data[8][0] = ~bad.data[8][0];
    bad.good = 0;
    root_after_bad(c, bad, 1, 1, 21, "CRC error, disable and enable, then every free slot");

    check_slots_and_strays("root_stomp");
  endtask

  // ---------------------------------------------------------------------------
  // ring_tx_up falls while root chunks stream

  // Root chunks of one class must leave in ascending index order. Granted chunks
  // leave in grant order, and entries of one kind are granted oldest first, but a
  // lap entry needs twice the credit of a scatter, so the two classes may pass
  // each other.
  task automatic check_class_order(int c, int first, string phase);
    int last [2] = '{-1, -1};
    for (int i = first; i < tx_log.size(); i++) begin
      int chunk = header_chunk(tx_log[i].header);
      if (header_ctx(tx_log[i].header) != c) begin
        continue;
      end
      if (chunk <= last[tx_log[i].cls]) begin
        fail($sformatf("%s: root chunk %0d of class %0d left after chunk %0d", phase, chunk, tx_log[i].cls,
                       last[tx_log[i].cls]));
      end
      last[tx_log[i].cls] = chunk;
    end
  endtask

  // A message of root chunks with ring_tx_up low for length cycles from offset
  // cycles after the head of chunk target leaves. Every chunk but the one open in
  // the first low cycle must leave once, paid from credits given after the rise.
  task automatic fall_under_root(int c, int chunks, int target, int offset, int length, int message, string phase);
    int first = tx_log.size();
    int first_lost = abandoned_log.size();
    int falls_before = falls_done;

    enable_context(c);
    plan_fall(c, target, offset, length);
    host_queue.push_back(host_message(c, chunks * CHUNK_BYTES, message, 0, 0));
    wait_quiet(8000, phase);
    if (fall_plan.size() != 0 || falls_done != falls_before + 1) begin
      fail($sformatf("%s: the planned fall did not happen", phase));
      fall_plan.delete();
    end

    // the target is open in the first low cycle, from its head to its tail
    if (abandoned_log.size() != first_lost + 1) begin
      fail($sformatf("%s: %0d chunks cut by the fall, expected one", phase, abandoned_log.size() - first_lost));
    end else if (header_chunk(abandoned_log[first_lost].header) != target) begin
      fail($sformatf("%s: chunk %0d was cut by the fall, expected chunk %0d", phase,
                     header_chunk(abandoned_log[first_lost].header), target));
    end
    if (tx_log.size() - first != chunks - 1) begin
      fail($sformatf("%s: %0d root chunks left whole, expected %0d", phase, tx_log.size() - first, chunks - 1));
    end
    check_class_order(c, first, phase);
    check_counters(c, phase);
  endtask

  task automatic test_tx_up_fall();
    int c = 2;
    bring_up();

    // This peer is the root at position 0 of eight, so chunks 0, 8, 16 and so on
    // are its own lap entries and the others scatters.
    plan_ring(8, 0, 1);
    program_context(c, 0);
    read_baseline();
    chunk_credit_check = 1;
    egress_room[0] = 1023;
    egress_room[1 + c] = 1023;

    // 50 cycles low while chunk 10 is open, the fall at several points of it
    fall_under_root(c, 40, 10, 4, 50, 30, "fall inside chunk 10");
    fall_under_root(c, 40, 10, 0, 50, 31, "fall with the head of chunk 10");
    fall_under_root(c, 40, 10, 1, 50, 32, "fall after the head of chunk 10");
    fall_under_root(c, 40, 10, 8, 50, 33, "fall with the tail of chunk 10");
    fall_under_root(c, 40, 9, 8, 50, 35, "fall with the tail of chunk 9, before chunk 10 leaves");

    // one cycle low
    fall_under_root(c, 40, 10, 4, 1, 36, "one cycle low inside chunk 10");
    fall_under_root(c, 40, 10, 0, 1, 37, "one cycle low with the head of chunk 10");
    fall_under_root(c, 40, 10, 1, 1, 38, "one cycle low after the head of chunk 10");
    fall_under_root(c, 40, 10, 8, 1, 39, "one cycle low with the tail of chunk 10");
    fall_under_root(c, 40, 10, 2, 2, 40, "two cycles low inside chunk 10");
    fall_under_root(c, 40, 10, 3, 3, 41, "three cycles low inside chunk 10");

    egress_room[0] = EGRESS_BUFFER;
    egress_room[1 + c] = EGRESS_BUFFER;
    check_slots_and_strays("tx_up_fall");
  endtask

  // ---------------------------------------------------------------------------
  // ring_tx_up falls in every cycle of a scatter's turn

  localparam int SCATTER_OFFSETS = 10;

  task automatic test_scatter_fall();
    int c = 0;
    int lengths [4] = '{1, 2, 40, 3};
    bring_up();

    // This peer is the root at position 0 of sixteen, so 15 chunks in 16 are scatters.
    plan_ring(16, 0, 1);
    program_context(c, 0);
    read_baseline();
    chunk_credit_check = 1;
    egress_room[0] = 1023;
    egress_room[1 + c] = 1023;

    // The scatter count builds up while egress is idle around each enable, so the
    // first fall of a message comes with credits to spare and the grants follow
    // the egress queue, one in every nine cycles. The second comes once the count
    // has restarted from zero, when each grant waits for its ninth credit. Falls
    // 0 to 9 cycles after a head leaves meet a grant whatever its phase.
    foreach (lengths[l]) begin
      for (int offset = 0; offset < SCATTER_OFFSETS; offset++) begin
        int first = tx_log.size();
        int first_lost = abandoned_log.size();
        int falls_before = falls_done;
        string phase = $sformatf("scatters with %0d cycles low from %0d cycles after a head", lengths[l], offset);

        enable_context(c);
        plan_fall(c, 6, offset, lengths[l]);
        plan_fall(c, 17, offset, lengths[l]);
        host_queue.push_back(host_message(c, 24 * CHUNK_BYTES, 60 + offset, 0, 0));
        wait_quiet(3000, phase);
        if (fall_plan.size() != 0 || falls_done != falls_before + 2) begin
          fail($sformatf("%s: %0d of the two planned falls happened", phase, falls_done - falls_before));
          fall_plan.delete();
        end
        if (abandoned_log.size() - first_lost > 2 || tx_log.size() - first + abandoned_log.size() - first_lost != 24) begin
          fail($sformatf("%s: %0d chunks left whole and %0d were cut, expected 24 in all and at most one a fall", phase,
                         tx_log.size() - first, abandoned_log.size() - first_lost));
        end
        check_counters(c, phase);
      end
    end

    egress_room[0] = EGRESS_BUFFER;
    egress_room[1 + c] = EGRESS_BUFFER;
    check_slots_and_strays("scatter_fall");
  endtask

  // ---------------------------------------------------------------------------
  // Short root messages beside back-to-back ring chunks

  // Contexts rooted here are enabled again by a single write of 1 each, which
  // disables the context for the length of its clear. The transport engine
  // forgets both ring pools of the context before the frame and gives egress
  // credit again once the clear is over. Every write goes out before the first
  // poll, since a clear takes longer than a frame.
  task automatic reenable_roots(int first, int last);
    for (int c = first; c <= last; c++) begin
      ring_egress_open[c] = 0;
      egress_outstanding[1 + c] = 0;
      ingress_view[1 + c] = 0;
      model.disable_context(c);
      reg_write(context_register(c, 0), 32'h3);
    end
    for (int c = first; c <= last; c++) begin
      logic [31:0] status;
      int polls = 0;
      do begin
        reg_read(context_register(c, 3), status);
        polls++;
        if (polls > 50) begin
          fail($sformatf("context %0d not enabled again after %0d polls (status %08h)", c, polls, status));
          break;
        end
      end while (!(status[0] && !status[1]));
      model.enable_context(c);
      ring_egress_open[c] = 1;
    end
  endtask

  // two to five chunks, the last one one or two beats long
  function automatic HostMessage short_tail_message(int c, int message);
    int chunks = 2 + random_below(4);
    int bytes = (chunks - 1) * CHUNK_BYTES + random_below(2) * BEAT_BYTES + 1 + random_below(BEAT_BYTES);
    return host_message(c, bytes, message, 0, 0);
  endfunction

  localparam int HOLD_ROOTS = 7;
  localparam int HOLD_ROUNDS = 20;

  // one message on each root context of a group, each starting in a random cycle
  // of the nine that a ring chunk takes
  task automatic root_messages(int first, int last, int message, string phase);
    for (int c = first; c <= last; c++) begin
      HostMessage item = short_tail_message(c, message);
      item.not_before = cycle + random_below(FLITS_PER_CHUNK);
      host_queue.push_back(item);
    end
    wait_host_taken(3000, phase);
    for (int c = first; c <= last; c++) begin
      wait_forwarded(c, 3000, phase);
    end
  endtask

  task automatic test_root_hold();
    int ring_message = 0;
    bring_up();

    // Context 0 is rooted at position 3, and this peer at position 1 delivers all
    // of its chunks and forwards three in four. Contexts 1 to 7 are rooted here.
    plan_ring(4, 1, 1);
    program_context(0, 3);
    for (int c = 1; c <= HOLD_ROOTS; c++) begin
      program_context(c, 1);
    end
    read_baseline();

    // The root contexts take turns in two groups: while one group sends its
    // messages, the other is enabled again for its next. The ring chunks of
    // context 0 keep arriving back to back all the while.
    for (int half = 0; half < 2 * HOLD_ROUNDS; half++) begin
      int first = half % 2 == 0 ? 1 : 5;
      int last = half % 2 == 0 ? 4 : HOLD_ROOTS;
      string phase = $sformatf("short root messages, round %0d", half / 2);
      while (rx_jobs.size() < 2 * CHUNKS) begin
        queue_ring_message(0, CHUNKS, CHUNK_BYTES, 230 + ring_message % 20, 0);
        ring_message++;
      end
      fork
        root_messages(first, last, half / 2, phase);
        if (half > 0) begin
          int other = first == 1 ? 5 : 1;
          int other_last = other == 1 ? 4 : HOLD_ROOTS;
          for (int c = other; c <= other_last; c++) begin
            reg_expect(context_register(c, 5), 32'h0000_FFFF, 32'(model.sent[c]),
                       $sformatf("%s: context %0d chunks sent before it is enabled again", phase, c));
          end
          reenable_roots(other, other_last);
        end
      join
    end
    $display("root_hold: %0d root messages", HOLD_ROUNDS * HOLD_ROOTS);

    wait_quiet(20000, "short root messages");
    for (int c = 0; c <= HOLD_ROOTS; c++) begin
      check_counters(c, "short root messages");
    end
    check_slots_and_strays("root_hold");
  endtask

  // ---------------------------------------------------------------------------
  // Egress credit counts after falls of ring_tx_up

  // chunks of pool p on ring_tx from entry first of the log on
  function automatic int pool_chunks_since(int p, int first);
    int count = 0;
    for (int i = first; i < tx_log.size(); i++) begin
      if (pool_of(tx_log[i].cls, header_ctx(tx_log[i].header)) == p) begin
        count++;
      end
    end
    return count;
  endfunction

  // At rest the engine must hold exactly the credits of each pool that the
  // transport engine gave since the last rise, less the flits it took. With no
  // credit coming, n chunks of a pool are offered with credits for all but one
  // flit of them, and exactly n - 1 must leave. One credit more must let the last
  // one go. A count one short holds it back, and a count one over sends it on
  // eight credits, which the flit check catches. The scatter pool is judged on a
  // message of context root, and each ring pool on continues of its context.
  task automatic expect_held_credits(int root, int ring_contexts [$], int message, string phase);
    int pools [$];
    int held [$];
    int chunks [$];
    int first = tx_log.size();
    int waited = 0;
    bit short_count;
    string text = "";
    RingJob jobs [$];

    pools.push_back(0);
    foreach (ring_contexts[i]) begin
      pools.push_back(1 + ring_contexts[i]);
    end
    foreach (pools[i]) begin
      egress_budget[pools[i]] = 0;
    end
    wait_cycles(16);
    foreach (pools[i]) begin
      int p = pools[i];
      held.push_back(egress_outstanding[p]);
      chunks.push_back(egress_outstanding[p] / FLITS_PER_CHUNK + 1);
      egress_room[p] = 1023;
      egress_budget[p] = chunks[i] * FLITS_PER_CHUNK - 1 - egress_outstanding[p];
      text = {text, $sformatf(" pool %0d %0d", p, egress_outstanding[p])};
    end
    $display("%s: credits held at rest:%s", phase, text);

    host_queue.push_back(host_message(root, chunks[0] * CHUNK_BYTES, message, 0, 0));
    foreach (ring_contexts[i]) begin
      continue_chunks(ring_contexts[i], 40, chunks[i + 1], message, jobs);
      foreach (jobs[j]) begin
        rx_jobs.push_back(jobs[j]);
      end
    end

    // all but the last chunk of each pool
    do begin
      @(posedge clk);
      waited++;
      short_count = 0;
      foreach (pools[i]) begin
        if (pool_chunks_since(pools[i], first) < chunks[i] - 1) begin
          short_count = 1;
        end
      end
    end while (short_count && waited < 3000);
    wait_cycles(150);
    foreach (pools[i]) begin
      int left = pool_chunks_since(pools[i], first);
      if (left != chunks[i] - 1) begin
        fail($sformatf("%s: %0d chunks of pool %0d left on credits for %0d chunks less one flit, with %0d held at rest",
                       phase, left, pools[i], chunks[i], held[i]));
      end
    end

    // the last flit of credit
    foreach (pools[i]) begin
      egress_budget[pools[i]] = 1;
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      short_count = 0;
      foreach (pools[i]) begin
        if (pool_chunks_since(pools[i], first) < chunks[i]) begin
          short_count = 1;
        end
      end
    end while (short_count && waited < 1000);
    foreach (pools[i]) begin
      int left = pool_chunks_since(pools[i], first);
      if (left != chunks[i]) begin
        fail($sformatf("%s: the last of %0d chunks of pool %0d did not leave on exactly its credits, %0d held at rest",
                       phase, chunks[i], pools[i], held[i]));
      end
    end

    foreach (pools[i]) begin
      egress_room[pools[i]] = EGRESS_BUFFER;
      egress_budget[pools[i]] = -1;
    end
    wait_quiet(3000, phase);
  endtask

  localparam int FALL_CHUNKS = 24;

  // Context c is rooted here at position 0 of eight, so chunks 0, 8 and 16 are
  // its own lap entries and the others scatters. Context s is rooted here too,
  // last in its own order, so its first seven chunks are all scatters. Context d
  // is rooted elsewhere, and its chunks that come here are forwarded as
  // continues and lap entries, or end their lap here.
  task automatic fall_setup(int c, int s, int d);
    int order [$];
    bring_up();
    plan_ring(8, 0, 1);
    for (int p = 0; p < 8; p++) begin
      order.push_back((p + 1) % 8);
    end
    plan_order(s, order);
    program_context(c, 0);
    program_context(s, 7);
    program_context(d, 4);
    read_baseline();
    chunk_credit_check = 1;
  endtask

  // A root message of c and chunks of d that come round the ring, with
  // ring_tx_up low for each of lengths from offset cycles after the head of
  // chunk target, and up for gaps between the lows. The target is the chunk
  // open at the first fall and is lost, and every other chunk must leave whole,
  // each on nine credits of its pool given after the last rise. The counts of the
  // three pools are then judged at rest.
  task automatic fall_case(int c, int s, int d, int target, int offset, int lengths [$], int gaps [$], int message,
                           string phase);
    int first = tx_log.size();
    int first_lost = abandoned_log.size();
    int falls_before = falls_done;
    int root_whole = 0;
    int ring_contexts [$];

    reenable_roots(c, s);
    plan_falls(c, target, offset, lengths, gaps);
    host_queue.push_back(host_message(c, FALL_CHUNKS * CHUNK_BYTES, message, 0, 0));
    queue_ring_message(d, 16, CHUNK_BYTES, message, 0);
    wait_quiet(8000, phase);

    if (fall_plan.size() != 0 || falls_done != falls_before + lengths.size()) begin
      fail($sformatf("%s: %0d of %0d planned falls happened", phase, falls_done - falls_before, lengths.size()));
      fall_plan.delete();
    end
    if (abandoned_log.size() != first_lost + 1) begin
      fail($sformatf("%s: %0d chunks cut by the falls, expected one", phase, abandoned_log.size() - first_lost));
    end else if (header_ctx(abandoned_log[first_lost].header) != c
                 || header_chunk(abandoned_log[first_lost].header) != target) begin
      fail($sformatf("%s: %s was cut by the falls, expected chunk %0d of context %0d", phase,
                     ChunkFormat::text(abandoned_log[first_lost].header), target, c));
    end
    for (int i = first; i < tx_log.size(); i++) begin
      if (header_ctx(tx_log[i].header) == c) begin
        root_whole++;
      end
    end
    if (root_whole != FALL_CHUNKS - 1) begin
      fail($sformatf("%s: %0d root chunks left whole, expected %0d", phase, root_whole, FALL_CHUNKS - 1));
    end
    check_class_order(c, first, phase);
    check_counters(c, phase);
    check_counters(d, phase);

    ring_contexts.push_back(c);
    ring_contexts.push_back(d);
    expect_held_credits(s, ring_contexts, message + 100, phase);
  endtask

  // ---------------------------------------------------------------------------
  // Falls of ring_tx_up a few cycles apart

  localparam int BURST_CASES = 18;

  // Lows of one to three cycles, up one to six cycles between them. Patterns 0,
  // 1 and 6 to 9 end in a low of one cycle soon after a rise, while ring pulses
  // from that rise may still wait for a header.
  function automatic void burst_pattern(int index, output int lengths [$], output int gaps [$]);
    int table_lengths [10][3] = '{'{1, 1, 0}, '{2, 1, 0}, '{1, 3, 2}, '{3, 3, 0}, '{1, 1, 2},
                                  '{2, 2, 3}, '{1, 1, 0}, '{2, 1, 0}, '{1, 1, 0}, '{1, 1, 0}};
    int table_gaps [10][2] = '{'{1, 0}, '{3, 0}, '{2, 6}, '{6, 0}, '{4, 1},
                               '{5, 3}, '{2, 0}, '{1, 0}, '{3, 0}, '{5, 0}};
    lengths.delete();
    gaps.delete();
    for (int k = 0; k < 3; k++) begin
      if (table_lengths[index][k] != 0) begin
        if (k > 0) begin
          gaps.push_back(table_gaps[index][k - 1]);
        end
        lengths.push_back(table_lengths[index][k]);
      end
    end
  endfunction

  task automatic test_fall_burst();
    int c = 5;
    int s = 6;
    int d = 1;
    int patterns [BURST_CASES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 0, 1, 2, 3, 4, 5, 6, 7};
    int offsets [BURST_CASES] = '{1, 0, 2, 3, 4, 5, 1, 0, 1, 0, 2, 6, 7, 8, 0, 1, 5, 3};
    int delays [BURST_CASES] = '{0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 1, 0};
    fall_setup(c, s, d);

    // The first fall comes 0 to 8 cycles after the head of chunk 10, and credits
    // come in the cycle in which ring_tx_up rises, or the next.
    for (int i = 0; i < BURST_CASES; i++) begin
      int lengths [$];
      int gaps [$];
      string text = "";
      burst_pattern(patterns[i], lengths, gaps);
      foreach (lengths[k]) begin
        if (k > 0) begin
          text = {text, ","};
        end
        text = {text, $sformatf("%0d", lengths[k])};
      end
      credit_after_up = delays[i];
      fall_case(c, s, d, 10, offsets[i], lengths, gaps, 400 + i,
                $sformatf("lows of %s cycles from %0d cycles after the head of chunk 10, credit %0d cycles after a rise",
                          text, offsets[i], delays[i]));
    end
    check_counters(s, "fall_burst");
    check_slots_and_strays("fall_burst");
  endtask

  // ---------------------------------------------------------------------------
  // Credits counted over single falls of ring_tx_up

  localparam int COUNT_CASES = 10;

  task automatic test_fall_count();
    int c = 5;
    int s = 6;
    int d = 1;
    int lengths [5] = '{1, 2, 3, 12, 40};
    fall_setup(c, s, d);

    for (int i = 0; i < COUNT_CASES; i++) begin
      int low [$];
      int gaps [$];
      int offset = (4 * i) % FLITS_PER_CHUNK;
      low.push_back(lengths[i % 5]);
      credit_after_up = i < 5 ? 0 : CREDIT_AFTER_UP;
      fall_case(c, s, d, 10, offset, low, gaps, 440 + i,
                $sformatf("%0d cycles low from %0d cycles after the head of chunk %0d, credit %0d cycles after the rise",
                          low[0], offset, 10, credit_after_up));
    end
    check_counters(s, "fall_count");
    check_slots_and_strays("fall_count");
  endtask

  // ---------------------------------------------------------------------------
  // A chunk that waits for credit after a fall, its context disabled

  localparam int DROP_CHUNKS = 24;

  // Root chunks of r stream with credits to spare, so the egress queue runs
  // ahead, and ring_tx_up falls while chunk target is open. The partner then
  // gives no credit of the scatter pool or of r's ring pool, so every chunk kept
  // in the queue waits and a continue of e, granted after the rise, waits behind
  // them. Register +5 counts grants, and from it and the chunks seen we know which
  // root chunks wait in the queue. Once r is disabled, a lap entry among them
  // must be dropped and never leave, the scatters must still wait for scatter
  // credit and then leave, and the continues of e follow. The lap entries still
  // in the ready list leave on ring credit of r given after the disable.
  task automatic drop_case(int r, int e, int target, int offset, int message, string phase);
    int first = tx_log.size();
    int first_lost = abandoned_log.size();
    int falls_before = falls_done;
    int waited = 0;
    int granted;
    int out_count = 0;
    int last_out = -1;
    int queued_lap = 0;
    int queued_scatter = 0;
    int listed_lap = 0;
    int ring_granted;
    longint flits;
    logic [31:0] value;
    RingJob jobs [$];

    if (!model.enabled[r]) begin
      transport_forget_context(r);
    end
    enable_context(r);
    egress_room[0] = 1023;
    egress_room[1 + r] = 1023;
    plan_fall(r, target, offset, 40);
    host_queue.push_back(host_message(r, DROP_CHUNKS * CHUNK_BYTES, message, 0, 0));

    while (falls_done == falls_before && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    egress_budget[0] = 0;
    egress_budget[1 + r] = 0;
    while (!ring_tx_up && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (falls_done != falls_before + 1 || !ring_tx_up) begin
      fail($sformatf("%s: the planned fall did not happen", phase));
      return;
    end
    flits = tx_flits;
    wait_cycles(20);
    ring_granted = model.sent[e];
    continue_chunks(e, 0, 2, message, jobs);
    foreach (jobs[i]) begin
      rx_jobs.push_back(jobs[i]);
    end
    wait_host_taken(2000, phase);
    wait_ingress_sent(2000, phase);
    wait_cycles(150);
    if (tx_flits != flits) begin
      fail($sformatf("%s: %0d flits left after the rise with no credit of the kept chunks' pools", phase,
                     tx_flits - flits));
    end

    // the root chunks out so far, in index order before the fall
    for (int i = first; i < tx_log.size(); i++) begin
      if (header_ctx(tx_log[i].header) == r) begin
        out_count++;
        if (header_chunk(tx_log[i].header) > last_out) begin
          last_out = header_chunk(tx_log[i].header);
        end
      end
    end
    for (int i = first_lost; i < abandoned_log.size(); i++) begin
      if (header_ctx(abandoned_log[i].header) == r) begin
        out_count++;
        if (header_chunk(abandoned_log[i].header) > last_out) begin
          last_out = header_chunk(abandoned_log[i].header);
        end
      end
    end
    if (out_count != last_out + 1 || abandoned_log.size() != first_lost + 1) begin
      fail($sformatf("%s: %0d root chunks up to chunk %0d and %0d cut before the rise, expected chunks 0 to %0d %s",
                     phase, out_count, last_out, abandoned_log.size() - first_lost, last_out, "with the last cut"));
    end
    reg_read(context_register(e, 5), value);
    if (int'(value[15:0]) <= ring_granted) begin
      fail($sformatf("%s: no continue of context %0d was granted behind the kept chunks", phase, e));
    end
    reg_read(context_register(r, 5), value);
    granted = int'(value[15:0]);
    for (int chunk = last_out + 1; chunk < granted; chunk++) begin
      if (chunk % ring_size == own_position(r)) begin
        string mismatch = model.cancel_root_tx(r, chunk);
        if (mismatch != "") begin
          fail(mismatch);
        end
        queued_lap++;
      end else begin
        queued_scatter++;
      end
    end
    for (int chunk = granted; chunk < DROP_CHUNKS; chunk++) begin
      listed_lap += chunk % ring_size == own_position(r);
    end
    $display("%s: chunks %0d to %0d of context %0d wait in the egress queue, %0d lap entries and %0d scatters", phase,
             last_out + 1, granted - 1, r, queued_lap, queued_scatter);
    if (queued_lap == 0 || queued_scatter == 0) begin
      fail($sformatf("%s: the egress queue holds %0d lap entries and %0d scatters, the run needs both", phase, queued_lap,
                     queued_scatter));
    end

    // The disable drops the lap entry once it is at the head of the queue, and
    // the scatters go on waiting for scatter credit.
    disable_only(r, phase);
    flits = tx_flits;
    wait_cycles(150);
    if (tx_flits != flits) begin
      fail($sformatf("%s: %0d flits left after the disable with no scatter credit", phase, tx_flits - flits));
    end
    egress_budget[0] = -1;
    waited = 0;
    while ((model.tx_required_for(r) != listed_lap || model.tx_required_for(e) != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    if (model.tx_required_for(r) != listed_lap || model.tx_required_for(e) != 0) begin
      fail($sformatf("%s: on scatter credit alone %0d chunks of context %0d and %0d of context %0d still due, expected %0d",
                     phase, model.tx_required_for(r), r, model.tx_required_for(e), e, listed_lap));
    end

    // ring credit of r from after the disable
    egress_budget[1 + r] = -1;
    wait_forwarded(r, 2000, phase);
    wait_quiet(3000, phase);
    check_counters(r, phase);
    check_counters(e, phase);
    egress_room[0] = EGRESS_BUFFER;
    egress_room[1 + r] = EGRESS_BUFFER;
  endtask

  task automatic test_fall_disable();
    int r = 3;
    int e = 4;
    bring_up();

    // Context 3 is rooted here at position 1 of four, so chunks 1, 5, 9 and so on
    // are its own lap entries. Context 4 is rooted elsewhere.
    plan_ring(4, 1, 1);
    program_context(r, 1);
    program_context(e, 3);
    read_baseline();
    chunk_credit_check = 1;

    drop_case(r, e, 8, 4, 460, "a lap entry first in the queue");
    drop_case(r, e, 7, 2, 461, "a scatter first in the queue, then a lap entry");
    drop_case(r, e, 12, 8, 462, "the fall with the tail, a lap entry first in the queue");
    check_slots_and_strays("fall_disable");
  endtask

  // ---------------------------------------------------------------------------
  // A root message cut by its context's disable

  localparam int CUT_CHUNKS = 24;

  // The message on r runs at one beat a cycle and r is disabled after the host
  // has taken the first first_chunks chunks. A chunk whose last beat was taken before the
  // frame's address beat reached cfg_in must leave, one whose last beat came
  // after the answer left cfg_out must not, and one between may go either way.
  // The beats after the disable are taken all the same, more than five chunks
  // are dropped, and register +5 counts exactly the chunks that left. A message
  // on context t must then be taken and sent, so the slots are still offered.
  task automatic cut_message(int r, int t, int first_chunks, int message, string phase);
    HostMessage item = host_message(r, CUT_CHUNKS * CHUNK_BYTES, message, 0, 0);
    CfgRequest request;
    int first = tx_log.size();
    int waited = 0;
    int dropped = 0;
    int unsure = 0;
    int left = 0;
    bit seen [CUT_CHUNKS];

    if (!model.enabled[r]) begin
      transport_forget_context(r);
    end
    enable_context(r);
    enable_context(t);
    host_queue.push_back(item);
    while (item.taken_cycle.size() < first_chunks * DATA_FLITS && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    request = queue_frame(address_beat(1, context_register(r, 0), 0), {30'h0, model.root[r], 1'b0}, 0, 0);
    wait_frame(request);
    check_disable_answer(request, r, phase);
    model.disable_context(r);

    for (int chunk = 0; chunk < CUT_CHUNKS; chunk++) begin
      int last_beat = DATA_FLITS * chunk + DATA_FLITS - 1;
      string mismatch = "";
      if (last_beat < item.taken_cycle.size() && item.taken_cycle[last_beat] < request.launch_cycle) begin
        continue;
      end else if (last_beat < item.taken_cycle.size() && item.taken_cycle[last_beat] <= request.answer_cycle) begin
        // one that has already left is no longer due
        void'(model.free_root_tx(r, chunk));
        unsure++;
      end else begin
        mismatch = model.cancel_root_tx(r, chunk);
        dropped++;
      end
      if (mismatch != "") begin
        fail(mismatch);
      end
    end
    if (dropped < 5) begin
      fail($sformatf("%s: only %0d chunks completed after the disable, the run needs five", phase, dropped));
    end

    wait_host_taken(2000, phase);
    wait_quiet(4000, phase);

    // the chunks that left are the first ones of the message, and +5 counts them
    for (int i = first; i < tx_log.size(); i++) begin
      if (header_ctx(tx_log[i].header) == r) begin
        seen[header_chunk(tx_log[i].header)] = 1;
        left++;
      end
    end
    for (int chunk = 0; chunk < left; chunk++) begin
      if (!seen[chunk]) begin
        fail($sformatf("%s: %0d chunks of the cut message left, but not chunk %0d", phase, left, chunk));
      end
    end
    $display("%s: disable frame from cycle %0d to %0d, %0d of %0d chunks left, %0d might have, %0d must not", phase,
             request.launch_cycle, request.answer_cycle, left, CUT_CHUNKS, unsure, dropped);
    model.sent[r] = left;
    check_counters(r, phase);
    reg_expect(context_register(r, 3), 32'h0000_0007, 32'h0,
               $sformatf("%s: context %0d status after its message", phase, r));

    // host ingress goes on for another context
    host_queue.push_back(host_message(t, 6 * CHUNK_BYTES + 100, message + 50, 0, 0));
    wait_host_taken(1000, {phase, ": message on another context"});
    wait_forwarded(t, 2000, {phase, ": message on another context"});
    wait_quiet(3000, phase);
    check_counters(t, phase);
  endtask

  task automatic test_root_disable();
    int r = 2;
    int t = 6;
    bring_up();

    // Both contexts are rooted here at position 1 of four.
    plan_ring(4, 1, 1);
    program_context(r, 1);
    program_context(t, 1);
    read_baseline();

    cut_message(r, t, 2, 470, "disable after two chunks");
    cut_message(r, t, 9, 471, "disable after nine chunks");
    check_slots_and_strays("root_disable");
  endtask

  // ---------------------------------------------------------------------------
  // Chunks kept over a fall of ring_tx_up, paid one chunk of credit at a time

  localparam int DOSE_GAP = 30;

  function automatic int due_in_pool(int pool, bit lap_only);
    int count = 0;
    foreach (model.tx_wait[i]) begin
      if (!model.tx_wait[i].optional && pool_of(model.tx_wait[i].cls, header_ctx(model.tx_wait[i].header)) == pool
          && (!lap_only || model.tx_wait[i].origin == "lap entry at root")) begin
        count++;
      end
    end
    return count;
  endfunction

  // Once ring_tx_up is back, the partner gives nine credits at a time for every
  // chunk still due, and nine more to a ring pool whose lap entries may still
  // need 18 to be granted. The pools take turns, or each gets all of its credit
  // before the next one gets any. Nothing else is given, so a chunk that leaves
  // without nine credits of its own pool fails at its head, and one whose credits
  // went to another chunk is still due at the end.
  task automatic pay_by_doses(int pools [$], bit in_turn, string phase);
    int doses [CREDIT_POOLS];
    int given = 1;
    foreach (doses[pool]) begin
      doses[pool] = 0;
    end
    foreach (pools[i]) begin
      doses[pools[i]] = due_in_pool(pools[i], 0) + (due_in_pool(pools[i], 1) > 0 ? 1 : 0);
    end
    while (given > 0) begin
      given = 0;
      foreach (pools[i]) begin
        if (doses[pools[i]] > 0 && (in_turn || given == 0)) begin
          egress_budget[pools[i]] = FLITS_PER_CHUNK;
          doses[pools[i]]--;
          given++;
          wait_cycles(DOSE_GAP);
        end
      end
    end
    wait_cycles(4 * DOSE_GAP);
    foreach (pools[i]) begin
      if (due_in_pool(pools[i], 0) != 0) begin
        fail($sformatf("%s: %0d chunks of pool %0d still due on credit for every one", phase, due_in_pool(pools[i], 0),
                       pools[i]));
      end
    end
  endtask

  function automatic int chunks_started();
    return tx_log.size() + abandoned_log.size() + int'(tx_open);
  endfunction

  // ring_tx_up low for length cycles once heads more chunks have started on
  // ring_tx, from into flits inside the last of them. The partner gives no credit
  // from the fall on.
  task automatic fall_after_heads(int heads, int into, int length, string phase);
    int started = chunks_started();
    int waited = 0;
    while (!(tx_open && tx_count >= into && chunks_started() >= started + heads)) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: only %0d chunks started on ring_tx", phase, chunks_started() - started));
        return;
      end
    end
    drop_link(length, phase);
  endtask

  task automatic drop_link(int length, string phase);
    int falls_before = falls_done;
    set_egress_budget(0, 0);
    egress_up_request = 0;
    wait_cycles(length);
    egress_up_request = 1;
    while (!ring_tx_up) begin
      @(posedge clk);
    end
    if (falls_done != falls_before + 1) begin
      fail($sformatf("%s: %0d falls of ring_tx_up, expected one", phase, falls_done - falls_before));
    end
    wait_cycles(DOSE_GAP);
  endtask

  // Continues of context ring and scatters and lap entries of context root wait
  // in the ready list with no egress credit. Credit then comes on both wires, the
  // grants outrun the link and fill the egress queue, and ring_tx_up falls inside
  // a later chunk. With refill, scatter credit alone then lets the scatters among
  // the kept chunks leave until a ring chunk heads the queue, and more scatters
  // are granted behind it, until a second fall makes every queued chunk owe its
  // credit afresh. Every chunk but one open at a fall must leave, paid after the
  // last rise.
  task automatic fall_with_queue_full(int root, int ring, int heads, int into, bit in_turn, bit refill, int message,
                                      string phase);
    int first = tx_log.size();
    int first_lost = abandoned_log.size();
    int pools [$] = '{0, 1 + root, 1 + ring};
    RingJob continues [$];

    withhold_egress();
    enable_context(root);
    continue_chunks(ring, 16 * (message % 8), 4, message, continues);
    foreach (continues[i]) begin
      rx_jobs.push_back(continues[i]);
    end
    host_queue.push_back(host_message(root, 13 * CHUNK_BYTES, message, 0, 0));
    wait_ingress_sent(2000, phase);
    wait_host_taken(2000, phase);
    wait_cycles(100);
    set_egress_budget(-1, -1);
    fall_after_heads(heads, into, 20, phase);
    if (refill) begin
      egress_budget[0] = -1;
      wait_cycles(150);
      drop_link(20, phase);
    end
    pay_by_doses(pools, in_turn, phase);
    set_egress_budget(-1, -1);
    wait_quiet(3000, phase);
    if (abandoned_log.size() - first_lost < 1 || abandoned_log.size() - first_lost > 1 + int'(refill)) begin
      fail($sformatf("%s: %0d chunks cut by %0d falls", phase, abandoned_log.size() - first_lost, 1 + int'(refill)));
    end
    if (tx_log.size() - first + abandoned_log.size() - first_lost != 17) begin
      fail($sformatf("%s: %0d chunks left whole and %0d were cut, expected 17 in all", phase, tx_log.size() - first,
                     abandoned_log.size() - first_lost));
    end
    check_class_order(root, first, phase);
    check_class_order(ring, first, phase);
    check_counters(root, phase);
    check_counters(ring, phase);
  endtask

  task automatic test_kept_credit();
    bring_up();

    // This peer is at position 0 of four and the root of context 1, so its chunks
    // 0, 4 and 8 are lap entries and the others scatters. Context 2 is rooted at
    // position 2, and its chunks 2 and 3 in every four continue here.
    plan_ring(4, 0, 1);
    program_context(1, 0);
    program_context(2, 2);
    read_baseline();
    chunk_credit_check = 1;
    foreach (egress_room[pool]) begin
      egress_room[pool] = 1023;
    end

    // Each round grants 17 chunks, so the next round with the fall after as many
    // heads finds the same chunks in the queue, each one place further on. The
    // fall comes four flits into a chunk after eight or nine heads and one flit
    // into it after ten or eleven. In every other round the pools take turns for
    // credit after the rise, and in the others every scatter is paid first.
    for (int heads = 8; heads < 12; heads++) begin
      for (int turn = 0; turn < 4; turn++) begin
        fall_with_queue_full(1, 2, heads, heads < 10 ? 4 : 1, turn % 2 == 0, 0, 70 + 4 * (heads - 8) + turn,
                             $sformatf("fall after %0d heads, turn %0d", heads, turn));
      end
    end

    // A second fall while a ring chunk that owes its credit heads the queue, with
    // scatters granted on new credit behind it
    for (int turn = 0; turn < 4; turn++) begin
      fall_with_queue_full(1, 2, 8, 4, 0, 1, 90 + turn,
                           $sformatf("second fall behind a waiting ring chunk, turn %0d", turn));
    end

    foreach (egress_room[pool]) begin
      egress_room[pool] = EGRESS_BUFFER;
    end
    set_egress_budget(-1, -1);
    check_slots_and_strays("kept_credit");
  endtask

  // ---------------------------------------------------------------------------
  // Age order of the ready list with entries used again

  int age_next_chunk [CONTEXTS];
  int age_arrived [CONTEXTS][$];

  // count continues of ctx, one at a time, each in the list before the next arrives
  task automatic continues_one_by_one(int ctx, int count, int message, string phase);
    RingJob picked [$];
    for (int i = 0; i < count; i++) begin
      continue_chunks(ctx, age_next_chunk[ctx], 1, message, picked);
      age_next_chunk[ctx] = header_chunk(picked[0].header) + 1;
      age_arrived[ctx].push_back(header_chunk(picked[0].header));
      rx_jobs.push_back(picked[0]);
      wait_ingress_sent(1000, phase);
      wait_cycles(24);
    end
  endtask

  // The continues of one context all wait for the same credit, so they must be
  // granted oldest first, which is the order in which they arrived.
  task automatic check_arrival_order(int c, int first, string phase);
    int seen [$];
    for (int i = first; i < tx_log.size(); i++) begin
      if (header_ctx(tx_log[i].header) == c && tx_log[i].cls == CLASS_RING
          && header_chunk(tx_log[i].header) >= age_arrived[c][0]) begin
        seen.push_back(header_chunk(tx_log[i].header));
      end
    end
    if (seen != age_arrived[c]) begin
      string expected = "";
      string left = "";
      foreach (age_arrived[c][i]) begin
        expected = {expected, $sformatf(" %0d", age_arrived[c][i])};
      end
      foreach (seen[i]) begin
        left = {left, $sformatf(" %0d", seen[i])};
      end
      fail($sformatf("%s: continues of context %0d left as%s, they arrived as%s", phase, c, left, expected));
    end
  endtask

  // Credit for one chunk of ctx must let exactly its continue number index leave,
  // the oldest one waiting.
  task automatic free_oldest_continue(int ctx, int index, string phase);
    int sent = tx_log.size();
    egress_budget[1 + ctx] = FLITS_PER_CHUNK;
    wait_cycles(200);
    if (tx_log.size() != sent + 1) begin
      fail($sformatf("%s: %0d chunks left on credit for one", phase, tx_log.size() - sent));
    end else if (header_ctx(tx_log[sent].header) != ctx
                 || header_chunk(tx_log[sent].header) != age_arrived[ctx][index]) begin
      fail($sformatf("%s: %s left, expected continue %0d of context %0d (chunk %0d)", phase,
                     ChunkFormat::text(tx_log[sent].header), index, ctx, age_arrived[ctx][index]));
    end
  endtask

  task automatic test_age_order();
    int first;
    int lead;
    bring_up();

    // This peer is at position 1 of four and the root of every context, so the
    // continues that arrive here are not delivered and only wait for ring credit.
    plan_ring(4, 1, 1);
    for (int c = 0; c < CONTEXTS; c++) begin
      program_context(c, 1);
      age_next_chunk[c] = 16;
      age_arrived[c].delete();
    end
    read_baseline();
    withhold_egress();
    first = tx_log.size();

    // The list fills one entry at a time, lowest entry first: four scatters and
    // two lap entries of context 7, then continues of contexts 2, 3 and 4, one
    // of context 0, continues of contexts 5, 6 and 7, two more of context 0, six
    // more of context 2 in the shared entries, and two of context 1 in its
    // reserve. Only the delivery reserve and one entry are then left free.
    host_queue.push_back(host_message(7, 6 * CHUNK_BYTES, 90, 0, 0));
    wait_host_taken(3000, "ready list filled in order");
    wait_cycles(100);
    continues_one_by_one(2, 2, 91, "ready list filled in order");
    continues_one_by_one(3, 2, 91, "ready list filled in order");
    continues_one_by_one(4, 2, 91, "ready list filled in order");
    continues_one_by_one(0, 1, 91, "ready list filled in order");
    continues_one_by_one(5, 2, 91, "ready list filled in order");
    continues_one_by_one(6, 2, 91, "ready list filled in order");
    continues_one_by_one(7, 2, 91, "ready list filled in order");
    continues_one_by_one(0, 2, 91, "ready list filled in order");
    continues_one_by_one(2, 6, 91, "ready list filled in order");
    continues_one_by_one(1, 2, 91, "ready list filled in order");
    wait_cycles(100);
    if (tx_log.size() != first) begin
      fail($sformatf("ready list filled in order: %0d chunks left with no egress credit", tx_log.size() - first));
    end

    // Credit for one chunk of context 0 takes its oldest continue out of the list
    // and frees that entry, low in the list, while the group keeps its reserve. A
    // third continue of context 1 then takes it, younger than the two of context 1
    // above it. The next continue of context 0 then leaves in the same way, and a
    // new one of context 0 takes its entry, so the list ages once more.
    free_oldest_continue(0, 0, "entry freed low in the list");
    continues_one_by_one(1, 1, 91, "entry freed low in the list");
    free_oldest_continue(0, 1, "entry freed low in the list");
    continues_one_by_one(0, 1, 91, "entry freed low in the list");

    // All three continues of context 1 become eligible together on its credit.
    lead = tx_log.size();
    egress_budget[1 + 1] = -1;
    wait_forwarded(1, 1500, "continues of context 1 in age order");
    check_arrival_order(1, lead, "continues of context 1 in age order");

    set_egress_budget(-1, -1);
    wait_quiet(6000, "ready list filled in order");
    for (int c = 0; c < CONTEXTS; c++) begin
      check_arrival_order(c, first, "ready list filled in order");
      check_counters(c, "ready list filled in order");
    end
    check_slots_and_strays("age_order");
  endtask

  // ---------------------------------------------------------------------------

  function automatic real watchdog_limit_us(string name);
    case (name)
      "reset_sweep": return 400.0;
      "credits": return 150.0;
      "resets": return 150.0;
      "disable_grant": return 120.0;
      default: return 80.0;
    endcase
  endfunction

  // Each run has its own process, which keeps the generated code of one run apart
  // from the others and the build short.
  bit run_started = 0;

  function automatic bit known_test(string name);
    case (name)
      "workload", "latency", "grants", "bubbles", "parse", "framing", "head_storm", "contexts", "credits", "stall", "resets",
      "reset_sweep", "registers", "ready_fill", "slot_fill", "pending_turns", "map_clear", "slot_return",
      "paid_level", "other_level", "counters", "disable_grant", "disable_train", "disable_work", "delivery_order",
      "cfg_lone_beat", "disable_map", "tail_on_head", "root_stomp", "tx_up_fall", "scatter_fall",
      "root_hold", "fall_burst", "fall_count", "fall_disable", "root_disable", "kept_credit",
      "age_order": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin : start_workload
    int position;
    wait (run_started);
    position = chain_position("workload");
    if (position >= 0) begin
      wait (run_index == position);
      test_workload();
      finish_run();
    end
  end

  initial begin : start_latency
    int position;
    wait (run_started);
    position = chain_position("latency");
    if (position >= 0) begin
      wait (run_index == position);
      test_latency();
      finish_run();
    end
  end

  initial begin : start_grants
    int position;
    wait (run_started);
    position = chain_position("grants");
    if (position >= 0) begin
      wait (run_index == position);
      test_grants();
      finish_run();
    end
  end

  initial begin : start_bubbles
    int position;
    wait (run_started);
    position = chain_position("bubbles");
    if (position >= 0) begin
      wait (run_index == position);
      test_bubbles();
      finish_run();
    end
  end

  initial begin : start_parse
    int position;
    wait (run_started);
    position = chain_position("parse");
    if (position >= 0) begin
      wait (run_index == position);
      test_parse();
      finish_run();
    end
  end

  initial begin : start_framing
    int position;
    wait (run_started);
    position = chain_position("framing");
    if (position >= 0) begin
      wait (run_index == position);
      test_framing();
      finish_run();
    end
  end

  initial begin : start_head_storm
    int position;
    wait (run_started);
    position = chain_position("head_storm");
    if (position >= 0) begin
      wait (run_index == position);
      test_head_storm();
      finish_run();
    end
  end

  initial begin : start_contexts
    int position;
    wait (run_started);
    position = chain_position("contexts");
    if (position >= 0) begin
      wait (run_index == position);
      test_contexts();
      finish_run();
    end
  end

  initial begin : start_credits
    int position;
    wait (run_started);
    position = chain_position("credits");
    if (position >= 0) begin
      wait (run_index == position);
      test_credits();
      finish_run();
    end
  end

  initial begin : start_stall
    int position;
    wait (run_started);
    position = chain_position("stall");
    if (position >= 0) begin
      wait (run_index == position);
      test_stall();
      finish_run();
    end
  end

  initial begin : start_resets
    int position;
    wait (run_started);
    position = chain_position("resets");
    if (position >= 0) begin
      wait (run_index == position);
      test_resets();
      finish_run();
    end
  end

  initial begin : start_reset_sweep
    int position;
    wait (run_started);
    position = chain_position("reset_sweep");
    if (position >= 0) begin
      wait (run_index == position);
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin : start_registers
    int position;
    wait (run_started);
    position = chain_position("registers");
    if (position >= 0) begin
      wait (run_index == position);
      test_registers();
      finish_run();
    end
  end

  initial begin : start_ready_fill
    int position;
    wait (run_started);
    position = chain_position("ready_fill");
    if (position >= 0) begin
      wait (run_index == position);
      test_ready_fill();
      finish_run();
    end
  end

  initial begin : start_slot_fill
    int position;
    wait (run_started);
    position = chain_position("slot_fill");
    if (position >= 0) begin
      wait (run_index == position);
      test_slot_fill();
      finish_run();
    end
  end

  initial begin : start_pending_turns
    int position;
    wait (run_started);
    position = chain_position("pending_turns");
    if (position >= 0) begin
      wait (run_index == position);
      test_pending_turns();
      finish_run();
    end
  end

  initial begin : start_map_clear
    int position;
    wait (run_started);
    position = chain_position("map_clear");
    if (position >= 0) begin
      wait (run_index == position);
      test_map_clear();
      finish_run();
    end
  end

  initial begin : start_slot_return
    int position;
    wait (run_started);
    position = chain_position("slot_return");
    if (position >= 0) begin
      wait (run_index == position);
      test_slot_return();
      finish_run();
    end
  end

  initial begin : start_paid_level
    int position;
    wait (run_started);
    position = chain_position("paid_level");
    if (position >= 0) begin
      wait (run_index == position);
      test_paid_level();
      finish_run();
    end
  end

  initial begin : start_other_level
    int position;
    wait (run_started);
    position = chain_position("other_level");
    if (position >= 0) begin
      wait (run_index == position);
      test_other_level();
      finish_run();
    end
  end

  initial begin : start_counters
    int position;
    wait (run_started);
    position = chain_position("counters");
    if (position >= 0) begin
      wait (run_index == position);
      test_counters();
      finish_run();
    end
  end

  initial begin : start_disable_grant
    int position;
    wait (run_started);
    position = chain_position("disable_grant");
    if (position >= 0) begin
      wait (run_index == position);
      test_disable_grant();
      finish_run();
    end
  end

  initial begin : start_disable_train
    int position;
    wait (run_started);
    position = chain_position("disable_train");
    if (position >= 0) begin
      wait (run_index == position);
      test_disable_train();
      finish_run();
    end
  end

  initial begin : start_disable_work
    int position;
    wait (run_started);
    position = chain_position("disable_work");
    if (position >= 0) begin
      wait (run_index == position);
      test_disable_work();
      finish_run();
    end
  end

  initial begin : start_delivery_order
    int position;
    wait (run_started);
    position = chain_position("delivery_order");
    if (position >= 0) begin
      wait (run_index == position);
      test_delivery_order();
      finish_run();
    end
  end

  initial begin : start_cfg_lone_beat
    int position;
    wait (run_started);
    position = chain_position("cfg_lone_beat");
    if (position >= 0) begin
      wait (run_index == position);
      test_cfg_lone_beat();
      finish_run();
    end
  end

  initial begin : start_disable_map
    int position;
    wait (run_started);
    position = chain_position("disable_map");
    if (position >= 0) begin
      wait (run_index == position);
      test_disable_map();
      finish_run();
    end
  end

  initial begin : start_tail_on_head
    int position;
    wait (run_started);
    position = chain_position("tail_on_head");
    if (position >= 0) begin
      wait (run_index == position);
      test_tail_on_head();
      finish_run();
    end
  end

  initial begin : start_root_stomp
    int position;
    wait (run_started);
    position = chain_position("root_stomp");
    if (position >= 0) begin
      wait (run_index == position);
      test_root_stomp();
      finish_run();
    end
  end

  initial begin : start_tx_up_fall
    int position;
    wait (run_started);
    position = chain_position("tx_up_fall");
    if (position >= 0) begin
      wait (run_index == position);
      test_tx_up_fall();
      finish_run();
    end
  end

  initial begin : start_scatter_fall
    int position;
    wait (run_started);
    position = chain_position("scatter_fall");
    if (position >= 0) begin
      wait (run_index == position);
      test_scatter_fall();
      finish_run();
    end
  end

  initial begin : start_root_hold
    int position;
    wait (run_started);
    position = chain_position("root_hold");
    if (position >= 0) begin
      wait (run_index == position);
      test_root_hold();
      finish_run();
    end
  end

  initial begin : start_fall_burst
    int position;
    wait (run_started);
    position = chain_position("fall_burst");
    if (position >= 0) begin
      wait (run_index == position);
      test_fall_burst();
      finish_run();
    end
  end

  initial begin : start_fall_count
    int position;
    wait (run_started);
    position = chain_position("fall_count");
    if (position >= 0) begin
      wait (run_index == position);
      test_fall_count();
      finish_run();
    end
  end

  initial begin : start_fall_disable
    int position;
    wait (run_started);
    position = chain_position("fall_disable");
    if (position >= 0) begin
      wait (run_index == position);
      test_fall_disable();
      finish_run();
    end
  end

  initial begin : start_root_disable
    int position;
    wait (run_started);
    position = chain_position("root_disable");
    if (position >= 0) begin
      wait (run_index == position);
      test_root_disable();
      finish_run();
    end
  end

  initial begin : start_kept_credit
    int position;
    wait (run_started);
    position = chain_position("kept_credit");
    if (position >= 0) begin
      wait (run_index == position);
      test_kept_credit();
      finish_run();
    end
  end

  initial begin : start_age_order
    int position;
    wait (run_started);
    position = chain_position("age_order");
    if (position >= 0) begin
      wait (run_index == position);
      test_age_order();
      finish_run();
    end
  end
