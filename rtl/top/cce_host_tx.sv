// Host delivery: reads granted chunks out of the banks into the slices' host-out
// buffers and sends them on the host_out stream. Reads take whichever flit of
// the current group of four lies in the bank host-out owns, and each beat gets
// the next of eight buffer entries in delivery order. Beats are selected onto
// the bus ahead of the port register; one that finds the skid register full
// is selected again later, so the host may stall for any length.
module cce_host_tx
  import cce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // scheduler
  input  logic                       hx_grant_valid,
  input  logic [SLOT_W-1:0]          hx_grant_slot,
  input  logic [1:0]                 hx_grant_phase,
  input  logic [LEN_W-1:0]           hx_grant_len,
  input  logic [HOST_OUT_USER_W-1:0] hx_grant_user,
  output logic                       hx_free,
  output logic                       hx_done_valid,
  output logic [SLOT_W-1:0]          hx_done_slot,

  // slices
  output logic                       ho_read,
  output logic [1:0]                 ho_bank,
  output logic [BANK_ADDR_W-1:0]     ho_addr,
  output logic [2:0]                 ho_idx,
  output logic [2:0]                 ho_sel,
  input  logic [FLIT_W-1:0]          e_bus,

  // host delivery
  output logic                       host_out_tvalid,
  input  logic                       host_out_tready,
  output logic [FLIT_W-1:0]          host_out_tdata,
  output logic [BEAT_BYTES-1:0]      host_out_tkeep,
  output logic                       host_out_tlast,
  output logic [HOST_OUT_USER_W-1:0] host_out_tuser
);

  localparam int QUEUE_W = $clog2(HXQ_DEPTH);

  // edge counter
  logic [1:0] edge_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 2'd0;
    end else begin
      edge_count <= edge_count + 2'd1;
    end
  end

  // grant boundary register
  logic                       grant_valid_q;
  logic [SLOT_W-1:0]          grant_slot_q;
  logic [1:0]                 grant_phase_q;
  logic [LEN_W-1:0]           grant_len_q;
  logic [HOST_OUT_USER_W-1:0] grant_user_q;
  logic                       grant_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= hx_grant_valid;
    end
  end

  cce_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (hx_grant_valid),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_slot_q  <= hx_grant_slot;
    grant_phase_q <= hx_grant_phase;
    grant_len_q   <= hx_grant_len;
    grant_user_q  <= hx_grant_user;
  end

  // grant queue
  logic [QUEUE_W:0]           grant_pointer;
  logic [QUEUE_W:0]           load_pointer;
  logic [QUEUE_W:0]           deliver_pointer;
  logic [SLOT_W-1:0]          queue_slot       [HXQ_DEPTH];
  logic [1:0]                 queue_phase      [HXQ_DEPTH];
  logic [2:0]                 queue_last_flit  [HXQ_DEPTH];
  logic [6:0]                 queue_tail_bytes [HXQ_DEPTH];
  logic [HOST_OUT_USER_W-1:0] queue_user       [HXQ_DEPTH];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEN_W-1:0]           grant_len_less_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]                 grant_tail_bytes;

  assign grant_len_less_one = grant_len_q - LEN_W'(1);
  assign grant_tail_bytes   = {grant_len_q[5:0] == 6'd0, grant_len_q[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
    end else if (grant_valid_q) begin
      grant_pointer <= grant_pointer + 1'b1;
    end
  end

  for (genvar q = 0; q < HXQ_DEPTH; q++) begin : g_queue
    logic                       queue_clk;
    logic [SLOT_W-1:0]          slot;
    logic [1:0]                 phase;
    logic [2:0]                 last_flit;
    logic [6:0]                 tail_bytes;
    logic [HOST_OUT_USER_W-1:0] user;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (grant_valid_q && grant_pointer[QUEUE_W-1:0] == QUEUE_W'(q)),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      slot       <= grant_slot_q;
      phase      <= grant_phase_q;
      last_flit  <= grant_len_less_one[8:6];
      tail_bytes <= grant_tail_bytes;
      user       <= grant_user_q;
    end

    assign queue_slot[q]       = slot;
    assign queue_phase[q]      = phase;
    assign queue_last_flit[q]  = last_flit;
    assign queue_tail_bytes[q] = tail_bytes;
    assign queue_user[q]       = user;
  end

  // read sequencing
  // The chunk being read is copied out of the queue into its own registers,
  // so the read decision never passes through the queue's entry select.
  logic                 read_valid;
  logic [SLOT_W-1:0]    read_slot;
  logic [1:0]           read_phase;
  logic [2:0]           read_last_flit;
  logic                 read_load;
  logic                 read_load_clk;
  logic [QUEUE_W-1:0]   load_entry;
  logic                 read_group;
  logic [3:0]           read_mask;
  logic [3:0]           read_base;
  logic [3:0]           head_sequence;
  logic [1:0]           read_bank;
  logic [1:0]           read_offset;
  logic [2:0]           read_flit;
  logic [3:0]           read_sequence;
  logic [3:0]           read_distance;
  logic [3:0]           needed_mask;
  logic [3:0]           mask_next;
  logic                 read_issue;
  logic                 group_complete;
  logic                 chunk_complete;

  assign load_entry = load_pointer[QUEUE_W-1:0];
  assign read_load  = (!read_valid || chunk_complete) && load_pointer != grant_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      load_pointer <= '0;
    end else begin
      if (read_load) begin
        read_valid   <= 1'b1;
        load_pointer <= load_pointer + 1'b1;
      end else if (chunk_complete) begin
        read_valid <= 1'b0;
      end
    end
  end

  cce_clock_gate u_read_load_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_load_clk)
  );

  always_ff @(posedge read_load_clk) begin
    read_slot      <= queue_slot[load_entry];
    read_phase     <= queue_phase[load_entry];
    read_last_flit <= queue_last_flit[load_entry];
  end

  // host-out owns bank edge_count + 2 at this command's access edge
  assign read_bank     = edge_count + 2'd2;
  assign read_offset   = read_bank - read_phase;
  assign read_flit     = {read_group, read_offset};
  assign read_sequence = read_base + 4'(read_flit);
  assign read_distance = read_sequence - head_sequence;

  for (genvar o = 0; o < 4; o++) begin : g_needed
    assign needed_mask[o] = {read_group, 2'(o)} <= read_last_flit;
  end

  // A beat may only be read once the beat eight places before it has left
  // its buffer entry
  assign read_issue = read_valid
                   && needed_mask[read_offset]
                   && !read_mask[read_offset]
                   && read_distance < 4'd8;

  // The offset comes from read_phase, which has no reset, so it is decoded only
  // with a read. A zero shifted by an unknown offset is unknown in every bit,
  // which held the mask unknown from reset on in a four-state simulation.
  assign mask_next      = read_mask | (read_issue ? 4'b0001 << read_offset : 4'b0000);
  assign group_complete = read_valid && ((mask_next & needed_mask) == needed_mask);
  assign chunk_complete = group_complete && (read_group || !read_last_flit[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group <= 1'b0;
      read_mask  <= 4'b0000;
      read_base  <= 4'd0;
    end else if (chunk_complete) begin
      read_group <= 1'b0;
      read_mask  <= 4'b0000;
      read_base  <= read_base + 4'(read_last_flit) + 4'd1;
    end else if (group_complete) begin
      read_group <= 1'b1;
      read_mask  <= 4'b0000;
    end else begin
      read_mask <= mask_next;
    end
  end

  // read commands
  logic command_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ho_read <= 1'b0;
    end else begin
      ho_read <= read_issue;
    end
  end

  cce_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (read_issue),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    ho_bank <= read_bank;
    ho_addr <= {read_slot, read_flit[2]};
    ho_idx  <= read_sequence[2:0];
  end

  // The last read reaches its bank two edges after the command leaves
  logic              done_1;
  logic              done_2;
  logic [SLOT_W-1:0] done_slot_1;
  logic [SLOT_W-1:0] done_slot_2;
  logic              done_clk_1;
  logic              done_clk_2;
  logic              done_clk_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_1        <= 1'b0;
      done_2        <= 1'b0;
      hx_done_valid <= 1'b0;
    end else begin
      done_1        <= chunk_complete;
      done_2        <= done_1;
      hx_done_valid <= done_2;
    end
  end

  cce_clock_gate u_done_gate_1 (
    .clk       (clk),
    .enable    (chunk_complete),
    .scan_en   (scan_en),
    .gated_clk (done_clk_1)
  );

  always_ff @(posedge done_clk_1) begin
    done_slot_1 <= read_slot;
  end

  cce_clock_gate u_done_gate_2 (
    .clk       (clk),
    .enable    (done_1),
    .scan_en   (scan_en),
    .gated_clk (done_clk_2)
  );

  always_ff @(posedge done_clk_2) begin
    done_slot_2 <= done_slot_1;
  end

  cce_clock_gate u_done_gate_3 (
    .clk       (clk),
    .enable    (done_2),
    .scan_en   (scan_en),
    .gated_clk (done_clk_3)
  );

  always_ff @(posedge done_clk_3) begin
    hx_done_slot <= done_slot_2;
  end

  // select and capture
  logic       skid_valid;
  logic       main_free;
  logic       skid_load;
  logic [7:0] available;
  logic       select_issue;
  logic [3:0] select_candidate;
  logic       tag_valid_1;
  logic [3:0] tag_sequence_1;
  logic       tag_valid_2;
  logic [3:0] tag_sequence_2;
  logic       tag_is_head;
  logic       capture;

  assign tag_is_head = tag_valid_2 && (tag_sequence_2 == head_sequence);
  assign capture     = tag_is_head && !skid_valid;

  // The slices register ho_sel an edge before their lane registers load, so
  // the select for the next cycle is made in this one, from the values that
  // the head, skid and tag registers take at the coming edge. host_out_tready
  // enters through the skid register's next state, at the end of the path.
  logic [3:0] head_next;
  logic       skid_next;
  logic [3:0] sequence_next;
  logic [7:0] available_next;
  logic       retry_next;
  logic       retry_ready;
  logic       sequence_ready;
  logic       issue_next;
  logic [3:0] candidate_next;

  assign head_next      = head_sequence + {3'd0, capture};
  assign skid_next      = skid_load || (skid_valid && !main_free);
  assign sequence_next  = select_issue ? select_candidate + 4'd1 : select_candidate;
  assign retry_next     = tag_valid_1 && tag_sequence_1 == head_next && skid_next;
  assign retry_ready    = available_next[head_next[2:0]];
  assign sequence_ready = available_next[sequence_next[2:0]] && sequence_next - head_next < 4'd8;
  assign issue_next     = retry_next ? retry_ready : sequence_ready;
  assign candidate_next = retry_next ? head_next : sequence_next;

  // An entry whose read command is on ho_read in cycle c is written at the
  // edge that ends cycle c+2, where the select made in cycle c loads the lane
  // register, so it may be selected from cycle c on. The index is decoded only
  // with its command, because it is not reset, and an unknown index made every
  // entry unknown in a four-state simulation.
  assign available_next = (available & ~({7'd0, capture} << head_sequence[2:0]))
                        | (ho_read ? 8'd1 << ho_idx : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available        <= 8'd0;
      select_issue     <= 1'b0;
      select_candidate <= 4'd0;
      tag_valid_1      <= 1'b0;
      tag_valid_2      <= 1'b0;
      ho_sel           <= 3'd0;
    end else begin
      available        <= available_next;
      select_issue     <= issue_next;
      select_candidate <= candidate_next;
      tag_valid_1      <= select_issue;
      tag_valid_2      <= tag_valid_1;
      if (issue_next) begin
        ho_sel <= candidate_next[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_sequence_1 <= select_candidate;
    tag_sequence_2 <= tag_sequence_1;
  end

  // delivery order
  // The chunk being delivered also has its own copy of its queue entry. The
  // copy of the next chunk is loaded as the last beat of this one is captured.
  logic                       deliver_valid;
  logic [2:0]                 deliver_last_flit;
  logic [6:0]                 deliver_tail_bytes;
  logic [HOST_OUT_USER_W-1:0] deliver_user;
  logic [QUEUE_W:0]           deliver_source;
  logic                       deliver_finish;
  logic                       deliver_load;
  logic                       deliver_load_clk;
  logic [2:0]                 deliver_beat;
  logic                       deliver_last;
  logic [BEAT_BYTES-1:0]      deliver_keep;

  assign deliver_last   = deliver_beat == deliver_last_flit;
  assign deliver_finish = capture && deliver_last;
  assign deliver_source = deliver_valid ? deliver_pointer + 1'b1 : deliver_pointer;
  assign deliver_load   = (!deliver_valid || deliver_finish) && deliver_source != grant_pointer;

  for (genvar b = 0; b < BEAT_BYTES; b++) begin : g_keep
    assign deliver_keep[b] = !deliver_last || 7'(b) < deliver_tail_bytes;
  end

  cce_clock_gate u_deliver_load_gate (
    .clk       (clk),
    .enable    (deliver_load),
    .scan_en   (scan_en),
    .gated_clk (deliver_load_clk)
  );

  always_ff @(posedge deliver_load_clk) begin
    deliver_last_flit  <= queue_last_flit[deliver_source[QUEUE_W-1:0]];
    deliver_tail_bytes <= queue_tail_bytes[deliver_source[QUEUE_W-1:0]];
    deliver_user       <= queue_user[deliver_source[QUEUE_W-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sequence   <= 4'd0;
      deliver_valid   <= 1'b0;
      deliver_pointer <= '0;
      deliver_beat    <= 3'd0;
    end else begin
      if (deliver_load) begin
        deliver_valid <= 1'b1;
      end else if (deliver_finish) begin
        deliver_valid <= 1'b0;
      end
      if (capture) begin
        head_sequence <= head_sequence + 4'd1;
        if (deliver_last) begin
          deliver_pointer <= deliver_pointer + 1'b1;
          deliver_beat    <= 3'd0;
        end else begin
          deliver_beat <= deliver_beat + 3'd1;
        end
      end
    end
  end

  // port and skid registers
  logic                       main_take;
  logic                       main_load;
  logic                       main_clk;
  logic                       skid_clk;
  logic [FLIT_W-1:0]          skid_data;
  logic [BEAT_BYTES-1:0]      skid_keep;
  logic                       skid_last;
  logic [HOST_OUT_USER_W-1:0] skid_user;

  assign main_take = host_out_tvalid && host_out_tready;
  assign main_free = !host_out_tvalid || host_out_tready;
  assign main_load = main_free && (skid_valid || capture);
  assign skid_load = capture && !main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_out_tvalid <= 1'b0;
      host_out_tlast  <= 1'b0;
      skid_valid      <= 1'b0;
      hx_free         <= 1'b0;
    end else begin
      hx_free <= main_take && host_out_tlast;
      if (main_load) begin
        host_out_tvalid <= 1'b1;
        host_out_tlast  <= skid_valid ? skid_last : deliver_last;
      end else if (main_take) begin
        host_out_tvalid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (main_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  cce_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= e_bus;
    skid_keep <= deliver_keep;
    skid_last <= deliver_last;
    skid_user <= deliver_user;
  end

  cce_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      host_out_tdata <= skid_data;
      host_out_tkeep <= skid_keep;
      host_out_tuser <= skid_user;
    end else begin
      host_out_tdata <= e_bus;
      host_out_tkeep <= deliver_keep;
      host_out_tuser <= deliver_user;
    end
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

  queue_room : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    grant_valid_q |-> (grant_pointer - deliver_pointer) < (QUEUE_W+1)'(HXQ_DEPTH)
  ) else $error("host delivery grant queue overflow");

  delivery_known : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    capture |-> deliver_valid
  ) else $error("host delivery beat captured before its grant was loaded");
`endif

endmodule
