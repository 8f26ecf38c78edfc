// Host chunker: takes the host DMA stream through a port register and a skid
// register, cuts each message into chunks of eight beats and writes them into
// pre-allocated slots. Each beat is pushed into the host-in buffer entry of the
// bank it will be written to, and written when the rotation gives host-in that
// bank, so a delayed beat costs only its own delay. A chunk that starts with the
// buffer empty takes the bank of its first write as its phase; otherwise it
// continues the previous chunk's bank sequence, which never meets an occupied entry.
module cce_chunker
  import cce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // host ingress
  input  logic                 host_in_tvalid,
  output logic                 host_in_tready,
  input  logic [FLIT_W-1:0]    host_in_tdata,
  input  logic [BEAT_BYTES-1:0] host_in_tkeep,
  input  logic                 host_in_tlast,
  input  logic [CTX_W-1:0]     host_in_tuser,

  // scheduler
  input  logic                 hi_slot_valid,
  input  logic [SLOT_W-1:0]    hi_slot_id,
  output logic                 hi_take,
  input  logic [CONTEXTS-1:0]  ctx_host_open,
  output logic                 root_chunk_valid,
  output logic [SLOT_W-1:0]    root_chunk_slot,
  output logic [CTX_W-1:0]     root_chunk_ctx,
  output logic [LEN_W-1:0]     root_chunk_len,
  output logic [1:0]           root_chunk_phase,
  output logic                 root_chunk_last,
  output logic                 host_reject_valid,
  output logic [CTX_W-1:0]     host_reject_ctx,

  // slices
  output logic                 hi_push,
  output logic [1:0]           hi_push_idx,
  output logic                 hi_write,
  output logic [1:0]           hi_write_idx,
  output logic [1:0]           hi_bank,
  output logic [BANK_ADDR_W-1:0] hi_addr,
  output logic [FLIT_W-1:0]    w_bus
);

  // boundary registers from the scheduler
  logic                slot_valid_q;
  logic [SLOT_W-1:0]   slot_id_q;
  logic [CONTEXTS-1:0] ctx_open_q;
  logic                slot_id_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
      ctx_open_q   <= '0;
    end else begin
      slot_valid_q <= hi_slot_valid;
      ctx_open_q   <= ctx_host_open;
    end
  end

  cce_clock_gate u_slot_id_gate (
    .clk       (clk),
    .enable    (hi_slot_valid),
    .scan_en   (scan_en),
    .gated_clk (slot_id_clk)
  );

  always_ff @(posedge slot_id_clk) begin
    slot_id_q <= hi_slot_id;
  end

  // edge counter
  logic [1:0] edge_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 2'd0;
    end else begin
      edge_count <= edge_count + 2'd1;
    end
  end

  // port and skid registers
  // Every beat is registered before the chunker looks at it, so no decision
  // below starts at the pins. The byte count of a beat is taken on the way in,
  // from the highest keep bit, because tkeep is a run of ones from bit 0.
  logic                  pin_fire;
  logic [FLIT_W-1:0]     pin_data;
  logic [6:0]            pin_bytes;
  logic [BEAT_BYTES-1:0] pin_top;
  logic                  pin_empty;
  logic                  port_valid;
  logic [FLIT_W-1:0]     port_data;
  logic [6:0]            port_bytes;
  logic                  port_empty;
  logic                  port_open;
  logic                  port_last;
  logic [CTX_W-1:0]      port_user;
  logic                  skid_valid;
  logic [FLIT_W-1:0]     skid_data;
  logic [6:0]            skid_bytes;
  logic                  skid_empty;
  logic                  skid_last;
  logic [CTX_W-1:0]      skid_user;
  logic                  advance;
  logic                  port_free;
  logic                  port_load;
  logic                  skid_load;
  logic                  skid_next;
  logic                  port_clk;
  logic                  skid_clk;

  assign pin_fire  = host_in_tvalid && host_in_tready;
  assign pin_top   = host_in_tkeep & ~{1'b0, host_in_tkeep[BEAT_BYTES-1:1]};
  assign pin_empty = host_in_tlast && host_in_tkeep == '0;

  always_comb begin
    pin_bytes = 7'd0;
    for (int b = 0; b < BEAT_BYTES; b++) begin
      pin_bytes = pin_bytes | ({7{pin_top[b]}} & 7'(b + 1));
    end
  end

  for (genvar b = 0; b < BEAT_BYTES; b++) begin : g_clear
    assign pin_data[8*b +: 8] = host_in_tdata[8*b +: 8] & {8{host_in_tkeep[b]}};
  end

  assign port_free = !port_valid || advance;
  assign port_load = port_free && (skid_valid || pin_fire);
  assign skid_load = pin_fire && !port_free;
  assign skid_next = skid_valid ? !port_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      host_in_tready <= 1'b0;
    end else begin
      port_valid     <= port_load || !port_free;
      skid_valid     <= skid_next;
      host_in_tready <= !skid_next;
    end
  end

  cce_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (skid_valid) begin
      port_data  <= skid_data;
      port_bytes <= skid_bytes;
      port_empty <= skid_empty;
      port_last  <= skid_last;
      port_user  <= skid_user;
    end else begin
      port_data  <= pin_data;
      port_bytes <= pin_bytes;
      port_empty <= pin_empty;
      port_last  <= host_in_tlast;
      port_user  <= host_in_tuser;
    end
  end

  cce_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= pin_data;
    skid_bytes <= pin_bytes;
    skid_empty <= pin_empty;
    skid_last  <= host_in_tlast;
    skid_user  <= host_in_tuser;
  end

  // message and chunk state
  logic                   in_message;
  logic                   rejecting;
  logic [2:0]             beat_index;
  logic [CHUNK_W-1:0]     chunk_count;
  logic                   end_pending;
  logic                   end_full;
  logic [CTX_W-1:0]       message_ctx;
  logic [SLOT_W-1:0]      chunk_slot;
  logic [1:0]             next_bank;
  logic [CONTEXTS-1:0]    ctx_done;
  logic                   slot_held;
  logic [SLOT_W-1:0]      held_slot;
  logic [3:0]             entry_valid;
  logic [BANK_ADDR_W-1:0] entry_addr [4];
  logic [2:0]             record_write;
  logic [2:0]             record_read;
  logic                   records_full;

  // beat decision
  logic                   first_beat;
  logic                   chunk_start;
  logic                   chunk_end;
  logic                   empty_last;
  logic                   context_open;
  logic                   overflow;
  logic                   slot_ready;
  logic                   drop;
  logic                   push;
  logic                   reject;
  logic                   message_close;
  logic                   pending_done;
  logic [1:0]             push_bank;
  logic [SLOT_W-1:0]      push_slot;
  logic [BANK_ADDR_W-1:0] push_addr;
  logic [CTX_W-1:0]       push_ctx;

  assign first_beat   = !in_message;
  assign chunk_start  = (beat_index == 3'd0);
  assign chunk_end    = port_last || (beat_index == 3'd7);
  assign empty_last   = port_empty;
  assign context_open = port_open;
  assign records_full = (record_write - record_read) == 3'd4;

  // A last beat without bytes ends the message at the beat before it, and
  // a beat after the 128th chunk is dropped with the rest of its message
  assign overflow   = !first_beat && end_pending && end_full && !empty_last;
  assign drop       = empty_last || (first_beat ? !context_open : (rejecting || (end_pending && end_full)));
  assign slot_ready = !chunk_start || (slot_held && !records_full);
  assign advance    = port_valid && (drop || slot_ready);
  assign push       = port_valid && !drop && slot_ready;
  assign reject   = advance && (first_beat ? drop : overflow);

  // The chunk that ended on its eighth beat learns from the next beat of the
  // message whether it was the last
  assign pending_done  = port_valid && end_pending;
  assign message_close = (push && port_last)
                      || (advance && !first_beat && !rejecting && (empty_last || overflow));

  assign push_bank = (chunk_start && entry_valid == 4'b0000) ? edge_count : next_bank;
  assign push_slot = chunk_start ? held_slot : chunk_slot;
  assign push_addr = {push_slot, beat_index[2]};
  assign push_ctx  = first_beat ? port_user : message_ctx;

  // write decision: host-in owns bank edge_count at this command's access edge
  logic                   stored_hit;
  logic                   new_hit;
  logic                   write;
  logic [BANK_ADDR_W-1:0] write_addr;

  assign stored_hit = entry_valid[edge_count];
  assign new_hit    = push && (push_bank == edge_count);
  assign write      = stored_hit || new_hit;
  assign write_addr = stored_hit ? entry_addr[edge_count] : push_addr;

  // w-bus register
  // The slices take the w bus only with hi_push, so this register and the
  // other wide ones below load whenever a beat waits, not only when it is
  // pushed. Their gates then need no part of the push decision.
  logic [FLIT_W-1:0] main_data;
  logic              main_clk;

  cce_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= port_data;
  end

  // The w bus runs east to west, so lane order is reversed here
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign w_bus[LANE_W*j +: LANE_W] = main_data[LANE_W*(LANES-1-j) +: LANE_W];
  end

  // message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message  <= 1'b0;
      rejecting   <= 1'b0;
      beat_index  <= 3'd0;
      chunk_count <= '0;
      end_pending <= 1'b0;
      end_full    <= 1'b0;
      next_bank   <= 2'd0;
    end else begin
      if (advance) begin
        in_message <= !port_last;
        if (first_beat) begin
          rejecting <= drop && !port_last;
        end else if (overflow) begin
          rejecting <= !port_last;
        end else if (port_last) begin
          rejecting <= 1'b0;
        end
        if (push && !port_last) begin
          beat_index <= beat_index + 3'd1;
        end else begin
          beat_index <= 3'd0;
        end
        if (push && !port_last) begin
          if (beat_index == 3'd7) begin
            chunk_count <= chunk_count + 1'b1;
          end
        end else begin
          chunk_count <= '0;
        end
      end
      if (push && beat_index == 3'd7 && !port_last) begin
        end_pending <= 1'b1;
        end_full    <= chunk_count == '1;
      end else if (pending_done) begin
        end_pending <= 1'b0;
      end
      if (push) begin
        next_bank <= push_bank + 2'd1;
      end
    end
  end

  logic message_clk;

  cce_clock_gate u_message_gate (
    .clk       (clk),
    .enable    (port_valid && first_beat),
    .scan_en   (scan_en),
    .gated_clk (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_ctx <= port_user;
  end

  logic chunk_clk;

  cce_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (port_valid && chunk_start),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_slot <= held_slot;
  end

  // A finished message closes its context here at once, because the
  // scheduler's ctx_host_open takes a few cycles to fall. The mark is
  // dropped once the scheduler shows the context closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_done <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (message_close && push_ctx == CTX_W'(c)) begin
          ctx_done[c] <= 1'b1;
        end else if (!ctx_open_q[c]) begin
          ctx_done[c] <= 1'b0;
        end
      end
    end
  end

  // The context of the beat in the port register is looked up a cycle ahead.
  // A beat loaded as the message before it on the same context closes sees
  // that close, which ctx_done shows only from the next edge.
  logic [CONTEXTS-1:0] ctx_usable;
  logic [CTX_W-1:0]    load_user;

  assign ctx_usable = ctx_open_q & ~ctx_done;
  assign load_user  = skid_valid ? skid_user : host_in_tuser;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else if (port_load) begin
      port_open <= ctx_usable[load_user] && !(message_close && push_ctx == load_user);
    end else begin
      port_open <= ctx_usable[port_user];
    end
  end

  // rejected messages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_reject_valid <= 1'b0;
    end else begin
      host_reject_valid <= reject;
    end
  end

  logic reject_clk;

  cce_clock_gate u_reject_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (reject_clk)
  );

  always_ff @(posedge reject_clk) begin
    host_reject_ctx <= push_ctx;
  end

  // Slot pre-allocation. After a take the scheduler's slot signals are stale
  // for a round trip, so the next take waits until they drop or change.
  logic              take;
  logic              slot_stale;
  logic [SLOT_W-1:0] taken_slot;
  logic              take_clk;

  assign take = !slot_held && !slot_stale && slot_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held  <= 1'b0;
      slot_stale <= 1'b0;
      hi_take    <= 1'b0;
    end else begin
      hi_take <= take;
      if (take) begin
        slot_held <= 1'b1;
      end else if (push && chunk_start) begin
        slot_held <= 1'b0;
      end
      if (take) begin
        slot_stale <= 1'b1;
      end else if (!slot_valid_q || slot_id_q != taken_slot) begin
        slot_stale <= 1'b0;
      end
    end
  end

  cce_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    held_slot  <= slot_id_q;
    taken_slot <= slot_id_q;
  end

  // host-in buffer entries, one per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0000;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (push && push_bank == 2'(e) && edge_count != 2'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (edge_count == 2'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic                   entry_clk;
    logic [BANK_ADDR_W-1:0] addr;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (port_valid && push_bank == 2'(e) && !entry_valid[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= push_addr;
    end

    assign entry_addr[e] = addr;
  end

  // slice commands
  logic command_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hi_push  <= 1'b0;
      hi_write <= 1'b0;
    end else begin
      hi_push  <= push;
      hi_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    hi_push_idx <= push_bank;
  end

  cce_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (stored_hit || (port_valid && push_bank == edge_count)),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    hi_write_idx <= edge_count;
    hi_bank      <= edge_count;
    hi_addr      <= write_addr;
  end

  // Chunk records, opened with the chunk's first beat and closed with its
  // length once its end is known
  logic [SLOT_W-1:0] record_slot  [4];
  logic [CTX_W-1:0]  record_ctx   [4];
  logic [1:0]        record_phase [4];
  logic [LEN_W-1:0]  record_len   [4];
  logic              record_last  [4];
  logic              open_record;
  logic [1:0]        open_index;
  logic              close_record;
  logic [1:0]        close_index;
  logic [LEN_W-1:0]  close_len;
  logic              close_last;
  logic              empty_end;
  logic [1:0]        done_count;

  assign open_record = push && chunk_start;
  assign open_index  = record_write[1:0];
  assign empty_end   = advance && !first_beat && !rejecting && empty_last && !end_pending;

  // A pending chunk that turns out to be the last is closed again with its
  // last flag set; one that is not needs no write
  always_comb begin
    close_record = 1'b0;
    close_index  = record_write[1:0] - 2'd1;
    close_len    = LEN_W'(512);
    close_last   = 1'b1;
    if (push && chunk_end) begin
      close_record = 1'b1;
      close_index  = chunk_start ? record_write[1:0] : record_write[1:0] - 2'd1;
      close_len    = LEN_W'({beat_index, 6'd0}) + (port_last ? LEN_W'(port_bytes) : LEN_W'(64));
      close_last   = port_last;
    end else if (empty_end) begin
      close_record = 1'b1;
      close_len    = LEN_W'({beat_index, 6'd0});
    end else if (pending_done && (empty_last || end_full)) begin
      close_record = 1'b1;
    end
  end

  assign done_count = 2'(push && port_last) + 2'(empty_end) + 2'(pending_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 3'd0;
    end else if (open_record) begin
      record_write <= record_write + 3'd1;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_record
    logic              open_clk;
    logic              close_clk;
    logic [SLOT_W-1:0] slot;
    logic [CTX_W-1:0]  ctx;
    logic [1:0]        phase;
    logic [LEN_W-1:0]  len;
    logic              last;

    cce_clock_gate u_open_gate (
      .clk       (clk),
      .enable    (port_valid && chunk_start && !records_full && open_index == 2'(r)),
      .scan_en   (scan_en),
      .gated_clk (open_clk)
    );

    always_ff @(posedge open_clk) begin
      slot  <= held_slot;
      ctx   <= push_ctx;
      phase <= push_bank;
    end

    cce_clock_gate u_close_gate (
      .clk       (clk),
      .enable    (port_valid && (open_index == 2'(r) || open_index == 2'(r + 1))),
      .scan_en   (scan_en),
      .gated_clk (close_clk)
    );

    always_ff @(posedge close_clk) begin
      if (close_record && close_index == 2'(r)) begin
        len  <= close_len;
        last <= close_last;
      end
    end

    assign record_slot[r]  = slot;
    assign record_ctx[r]   = ctx;
    assign record_phase[r] = phase;
    assign record_len[r]   = len;
    assign record_last[r]  = last;
  end

  // Root chunk events
  // A beat pushed in cycle c reaches its bank by edge c+6 at the latest, so a
  // chunk is reported six edges after its end is known. Ends are counted
  // rather than flagged because two chunks can end in one cycle.
  logic [1:0] done_delay [4];
  logic [2:0] done_ready;
  logic       report;
  logic       root_clk;

  assign report = done_ready != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        done_delay[d] <= 2'd0;
      end
      done_ready       <= 3'd0;
      root_chunk_valid <= 1'b0;
      record_read      <= 3'd0;
    end else begin
      done_delay[0]    <= done_count;
      for (int d = 1; d < 4; d++) begin
        done_delay[d] <= done_delay[d-1];
      end
      done_ready       <= done_ready + 3'(done_delay[3]) - 3'(report);
      root_chunk_valid <= report;
      if (report) begin
        record_read <= record_read + 3'd1;
      end
    end
  end

  cce_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (report),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_chunk_slot  <= record_slot[record_read[1:0]];
    root_chunk_ctx   <= record_ctx[record_read[1:0]];
    root_chunk_len   <= record_len[record_read[1:0]];
    root_chunk_phase <= record_phase[record_read[1:0]];
    root_chunk_last  <= record_last[record_read[1:0]];
  end

`ifndef SYNTHESIS
  // Checks start after the reset has been low at three edges in a row, so a
  // random start state cannot trip them
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else if (rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= 2'd0;
    end
  end

  assign checks_armed = reset_cycles == 2'd3;
  /* verilator lint_on PROCASSINIT */

  // A pushed beat must never land on an entry still waiting for its bank
  entry_free_on_push : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    push |-> !entry_valid[push_bank]
  ) else $error("host-in push onto occupied entry %0d", push_bank);

  record_room : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    open_record |-> !records_full
  ) else $error("chunk record overflow");
`endif

endmodule
