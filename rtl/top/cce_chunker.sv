// Host chunker: takes the host DMA stream through a skid register, cuts each
// message into chunks of eight beats and writes them into pre-allocated slots.
// Each beat is pushed into the host-in buffer entry of the bank it will be
// written to, and written when the rotation gives host-in that bank, so a
// delayed beat costs only its own delay. A chunk that starts with the buffer
// empty takes the bank of its first write as its phase; otherwise it continues
// the previous chunk's bank sequence, which never meets an occupied entry.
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

  // skid register
  logic                  skid_valid;
  logic [FLIT_W-1:0]     skid_data;
  logic [BEAT_BYTES-1:0] skid_keep;
  logic                  skid_last;
  logic [CTX_W-1:0]      skid_user;
  logic                  skid_load;
  logic                  skid_clk;
  logic                  pin_fire;
  logic [FLIT_W-1:0]     pin_data;

  assign pin_fire = host_in_tvalid && host_in_tready;

  for (genvar b = 0; b < BEAT_BYTES; b++) begin : g_clear
    assign pin_data[8*b +: 8] = host_in_tdata[8*b +: 8] & {8{host_in_tkeep[b]}};
  end

  // beat offered to the chunker this cycle
  logic                  beat_valid;
  logic [FLIT_W-1:0]     beat_data;
  logic [BEAT_BYTES-1:0] beat_keep;
  logic                  beat_last;
  logic [CTX_W-1:0]      beat_ctx;

  assign beat_valid = skid_valid || pin_fire;
  assign beat_data  = skid_valid ? skid_data : pin_data;
  assign beat_keep  = skid_valid ? skid_keep : host_in_tkeep;
  assign beat_last  = skid_valid ? skid_last : host_in_tlast;
  assign beat_ctx   = skid_valid ? skid_user : host_in_tuser;

  // message and chunk state
  logic               in_message;
  logic               rejecting;
  logic [2:0]         beat_index;
  logic [CTX_W-1:0]   message_ctx;
  logic [SLOT_W-1:0]  chunk_slot;
  logic [1:0]         next_bank;
  logic [CONTEXTS-1:0] ctx_done;
  logic               slot_held;
  logic [SLOT_W-1:0]  held_slot;
  logic [3:0]         entry_valid;
  logic [BANK_ADDR_W-1:0] entry_addr [4];
  logic               entry_end [4];
  logic [2:0]         record_write;
  logic [2:0]         record_read;
  logic               records_full;

  // beat decision
  logic                   first_beat;
  logic                   chunk_start;
  logic                   chunk_end;
  logic                   context_open;
  logic                   drop;
  logic                   need_slot;
  logic                   advance;
  logic                   push;
  logic [1:0]             push_bank;
  logic [SLOT_W-1:0]      push_slot;
  logic [BANK_ADDR_W-1:0] push_addr;
  logic [CTX_W-1:0]       push_ctx;

  assign first_beat   = !in_message;
  assign chunk_start  = (beat_index == 3'd0);
  assign chunk_end    = beat_last || (beat_index == 3'd7);
  assign context_open = ctx_open_q[beat_ctx] && !ctx_done[beat_ctx];
  assign drop         = first_beat ? !context_open : rejecting;
  assign records_full = (record_write - record_read) == 3'd4;

  // The first beat of every message waits for a slot, even one that is then
  // rejected, so the stall does not depend on the context lookup
  assign need_slot = chunk_start && (first_beat || !rejecting);
  assign advance   = beat_valid && (!need_slot || (slot_held && !records_full));
  assign push      = advance && !drop;

  assign push_bank = (chunk_start && entry_valid == 4'b0000) ? edge_count : next_bank;
  assign push_slot = chunk_start ? held_slot : chunk_slot;
  assign push_addr = {push_slot, beat_index[2]};
  assign push_ctx  = first_beat ? beat_ctx : message_ctx;

  // write decision: host-in owns bank edge_count at this command's access edge
  logic                   stored_hit;
  logic                   new_hit;
  logic                   write;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic                   write_end;

  assign stored_hit = entry_valid[edge_count];
  assign new_hit    = push && (push_bank == edge_count);
  assign write      = stored_hit || new_hit;
  assign write_addr = stored_hit ? entry_addr[edge_count] : push_addr;
  assign write_end  = stored_hit ? entry_end[edge_count] : chunk_end;

  // skid and main registers
  logic                  skid_next;
  logic [FLIT_W-1:0]     main_data;
  logic [BEAT_BYTES-1:0] main_keep;
  logic                  main_clk;

  assign skid_load = pin_fire && !skid_valid && !advance;
  assign skid_next = skid_valid ? !advance : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid     <= 1'b0;
      host_in_tready <= 1'b0;
    end else begin
      skid_valid     <= skid_next;
      host_in_tready <= !skid_next;
    end
  end

  cce_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_keep <= host_in_tkeep;
    skid_last <= host_in_tlast;
    skid_user <= host_in_tuser;
  end

  cce_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= beat_data;
    main_keep <= beat_keep;
  end

  // The w bus runs east to west, so lane order is reversed here
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign w_bus[LANE_W*j +: LANE_W] = main_data[LANE_W*(LANES-1-j) +: LANE_W];
  end

  // message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= 1'b0;
      rejecting  <= 1'b0;
      beat_index <= 3'd0;
      next_bank  <= 2'd0;
    end else begin
      if (advance) begin
        in_message <= !beat_last;
        if (first_beat) begin
          rejecting <= drop && !beat_last;
        end else if (beat_last) begin
          rejecting <= 1'b0;
        end
        if (beat_last || drop) begin
          beat_index <= 3'd0;
        end else begin
          beat_index <= beat_index + 3'd1;
        end
      end
      if (push) begin
        next_bank <= push_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && first_beat) begin
      message_ctx <= beat_ctx;
    end
  end

  logic chunk_clk;

  cce_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (push && chunk_start),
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
        if (push && beat_last && push_ctx == CTX_W'(c)) begin
          ctx_done[c] <= 1'b1;
        end else if (!ctx_open_q[c]) begin
          ctx_done[c] <= 1'b0;
        end
      end
    end
  end

  // rejected messages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_reject_valid <= 1'b0;
    end else begin
      host_reject_valid <= advance && first_beat && drop;
    end
  end

  always_ff @(posedge clk) begin
    host_reject_ctx <= beat_ctx;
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
    logic                   last;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && push_bank == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= push_addr;
      last <= chunk_end;
    end

    assign entry_addr[e] = addr;
    assign entry_end[e]  = last;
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
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    hi_write_idx <= edge_count;
    hi_bank      <= edge_count;
    hi_addr      <= write_addr;
  end

  // Chunk records, opened with the chunk's first beat and completed one
  // cycle after its last, when the beat's keep is in the main register
  logic [SLOT_W-1:0] record_slot  [4];
  logic [CTX_W-1:0]  record_ctx   [4];
  logic [1:0]        record_phase [4];
  logic [LEN_W-1:0]  record_len   [4];
  logic              record_last  [4];
  logic              close_pending;
  logic [1:0]        close_index;
  logic [2:0]        close_beats;
  logic              close_last;
  logic [1:0]        open_index;
  logic              open_record;

  assign open_record = push && chunk_start;
  assign open_index  = chunk_start ? record_write[1:0] : record_write[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write  <= 3'd0;
      close_pending <= 1'b0;
    end else begin
      if (open_record) begin
        record_write <= record_write + 3'd1;
      end
      close_pending <= push && chunk_end;
    end
  end

  always_ff @(posedge clk) begin
    close_index <= open_index;
    close_beats <= beat_index;
    close_last  <= beat_last;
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
      .enable    (open_record && record_write[1:0] == 2'(r)),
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
      .enable    (close_pending && close_index == 2'(r)),
      .scan_en   (scan_en),
      .gated_clk (close_clk)
    );

    always_ff @(posedge close_clk) begin
      len  <= {close_beats, 6'd0} + LEN_W'($countones(main_keep));
      last <= close_last;
    end

    assign record_slot[r]  = slot;
    assign record_ctx[r]   = ctx;
    assign record_phase[r] = phase;
    assign record_len[r]   = len;
    assign record_last[r]  = last;
  end

  // Root chunk event once the last write of the chunk has reached its bank
  logic write_done_1;
  logic write_done_2;
  logic root_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done_1     <= 1'b0;
      write_done_2     <= 1'b0;
      root_chunk_valid <= 1'b0;
      record_read      <= 3'd0;
    end else begin
      write_done_1     <= write && write_end;
      write_done_2     <= write_done_1;
      root_chunk_valid <= write_done_2;
      if (write_done_2) begin
        record_read <= record_read + 3'd1;
      end
    end
  end

  cce_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (write_done_2),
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
  // A pushed beat must never land on an entry still waiting for its bank
  entry_free_on_push : assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> !entry_valid[push_bank]
  ) else $error("host-in push onto occupied entry %0d", push_bank);

  record_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    open_record |-> !records_full
  ) else $error("chunk record overflow");
`endif

endmodule
