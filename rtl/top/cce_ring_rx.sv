// Ring ingress: port register, flit count, head parse, ring-in writes, CRC check, credits.
// A head that finds a set-aside slot of its class opens a chunk, and its eight
// data flits must follow back to back. Each data flit is written through the
// e-bus to bank (phase + f) of its slot. A gap, a head inside the chunk or a
// misplaced tail ends the chunk at once as bad. A full chunk ends when its CRC
// has been checked, four edges after the tail.
module cce_ring_rx
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ring_rx_valid,
  input  logic                  ring_rx_head,
  input  logic                  ring_rx_tail,
  input  logic                  ring_rx_class,
  input  logic [FLIT_W-1:0]     ring_rx_data,
  input  logic [CRC_W-1:0]      ring_rx_crc,
  output logic [1:0]            ring_rx_credit,
  output logic                  ring_rx_up,

  input  logic [1:0]            rx_slot_valid,
  input  logic [2*SLOT_W-1:0]   rx_slot_id,
  input  logic [1:0]            rx_adv,
  input  logic                  pool_ready,
  output logic [1:0]            rx_take,
  output logic                  rx_arrive_valid,
  output logic [SLOT_W-1:0]     rx_arrive_slot,
  output logic                  rx_arrive_class,
  output logic [1:0]            rx_arrive_phase,
  output logic [HDR_W-1:0]      rx_arrive_hdr,
  output logic                  rx_done_valid,
  output logic [SLOT_W-1:0]     rx_done_slot,
  output logic                  rx_done_bad,
  output logic                  rx_stray,

  output logic                  ri_valid,
  output logic [1:0]            ri_bank,
  output logic [BANK_ADDR_W-1:0] ri_addr,
  output logic [FLIT_W-1:0]     e_bus
);

  // port register
  logic              link_valid;
  logic              link_head;
  logic              link_tail;
  logic              link_class;
  logic [FLIT_W-1:0] link_data;
  logic [CRC_W-1:0]  link_crc;
  logic              clock_open;
  logic              link_clk;

  // The data and CRC load at every edge, since each flit is read only in the
  // next cycle. Their gate is open from the first edge on, and only puts them on
  // a gated branch of the tree like the registers they feed. Enabled from
  // ring_rx_valid, it took its setup time out of the port's budget.
  always_ff @(posedge clk) begin
    clock_open <= 1'b1;
  end

  cce_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (clock_open),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_head  <= 1'b0;
      link_tail  <= 1'b0;
      link_class <= 1'b0;
    end else begin
      link_valid <= ring_rx_valid;
      link_head  <= ring_rx_head;
      link_tail  <= ring_rx_tail;
      link_class <= ring_rx_class;
    end
  end

  always_ff @(posedge link_clk) begin
    link_data <= ring_rx_data;
    link_crc  <= ring_rx_crc;
  end

  // link state and bank rotation
  logic [1:0] edge_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rx_up <= 1'b0;
      edge_count <= 2'd0;
    end else begin
      ring_rx_up <= pool_ready;
      edge_count <= edge_count + 2'd1;
    end
  end

  // Slot offers come back a few edges after a take. Until the offer of a
  // class changes, its taken slot is not offered again to a second head.
  logic [1:0]        slot_used;
  logic [SLOT_W-1:0] used_id [2];
  logic [1:0]        slot_ready;
  logic [SLOT_W-1:0] offered_id [2];

  for (genvar c = 0; c < 2; c++) begin : g_class
    assign offered_id[c] = rx_slot_id[c*SLOT_W +: SLOT_W];
    assign slot_ready[c] = rx_slot_valid[c] && !(slot_used[c] && used_id[c] == offered_id[c]);
  end

  // flit count
  logic              chunk_open;
  logic [2:0]        chunk_flit;
  logic [SLOT_W-1:0] chunk_slot;
  logic [1:0]        chunk_phase;
  logic              head_in;
  logic              data_flit;
  logic              last_flit;
  logic              accept;
  logic              chunk_end;
  logic              end_bad;
  logic              end_checked;
  logic              stray;

  assign head_in     = link_valid && link_head;
  assign data_flit   = chunk_open && link_valid && !link_head;
  assign last_flit   = data_flit && chunk_flit == 3'd7;
  assign accept      = head_in && ring_rx_up && slot_ready[link_class];
  assign stray       = link_valid && !accept && !data_flit;
  assign end_checked = last_flit && link_tail;

  // A missing flit, a head inside the chunk, an early tail or a ninth flit
  // without a tail all end the chunk here as bad.
  always_comb begin
    chunk_end = 1'b0;
    end_bad   = 1'b0;
    if (chunk_open) begin
      if (!link_valid || link_head) begin
        chunk_end = 1'b1;
        end_bad   = 1'b1;
      end else if (link_tail && chunk_flit != 3'd7) begin
        chunk_end = 1'b1;
        end_bad   = 1'b1;
      end else if (chunk_flit == 3'd7) begin
        chunk_end = 1'b1;
        end_bad   = !link_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open <= 1'b0;
      chunk_flit <= 3'd0;
    end else if (accept) begin
      chunk_open <= 1'b1;
      chunk_flit <= 3'd0;
    end else begin
      if (chunk_end) begin
        chunk_open <= 1'b0;
      end
      if (data_flit) begin
        chunk_flit <= chunk_flit + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (accept && link_class == c[0]) begin
          slot_used[c] <= 1'b1;
        end else if (!rx_slot_valid[c] || used_id[c] != offered_id[c]) begin
          slot_used[c] <= 1'b0;
        end
      end
    end
  end

  // chunk fields
  logic chunk_clk;

  cce_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_slot  <= offered_id[link_class];
    chunk_phase <= edge_count;
    used_id[link_class] <= offered_id[link_class];
  end

  // arrival and take
  logic arrive_clk;

  cce_clock_gate u_arrive_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (arrive_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_arrive_valid <= 1'b0;
      rx_take         <= 2'b00;
      rx_stray        <= 1'b0;
    end else begin
      rx_arrive_valid <= accept;
      rx_take[0]      <= accept && link_class == CLASS_SCATTER;
      rx_take[1]      <= accept && link_class == CLASS_RING;
      rx_stray        <= stray;
    end
  end

  // D0 is written at the access edge two after its command, which is the
  // bank that edge_count names in the head's cycle.
  always_ff @(posedge arrive_clk) begin
    rx_arrive_slot  <= offered_id[link_class];
    rx_arrive_class <= link_class;
    rx_arrive_phase <= edge_count;
    rx_arrive_hdr   <= link_data[HDR_W-1:0];
  end

  // ring-in writes
  logic write_clk;

  cce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (data_flit),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_valid <= 1'b0;
    end else begin
      ri_valid <= data_flit;
    end
  end

  always_ff @(posedge write_clk) begin
    ri_bank <= chunk_phase + chunk_flit[1:0];
    ri_addr <= {chunk_slot, chunk_flit[2]};
    e_bus <= link_data;
  end

  // CRC stage 1: contribution of each lane
  logic [CRC_W-1:0]  lane_contribution [LANES];
  logic [CRC_W-1:0]  lane_partial [LANES];
  logic              partial_valid;
  logic              partial_first;
  logic              partial_end;
  logic              partial_bad;
  logic              partial_checked;
  logic [SLOT_W-1:0] partial_slot;
  logic [CRC_W-1:0]  partial_crc;
  logic              partial_clk;
  logic              partial_end_clk;

  cce_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (accept || data_flit),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane_crc
    logic [CRC_W-1:0] partial_value;

    cce_crc32_data #(.DATA_W(LANE_W), .OFFSET(LANE_W*k)) u_crc_lane (
      .data         (link_data[LANE_W*k +: LANE_W]),
      .contribution (lane_contribution[k])
    );

    always_ff @(posedge partial_clk) begin
      partial_value <= lane_contribution[k];
    end

    assign lane_partial[k] = partial_value;
  end

  cce_clock_gate u_partial_end_gate (
    .clk       (clk),
    .enable    (chunk_end),
    .scan_en   (scan_en),
    .gated_clk (partial_end_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_end   <= 1'b0;
    end else begin
      partial_valid <= accept || data_flit;
      partial_first <= accept;
      partial_end   <= chunk_end;
    end
  end

  always_ff @(posedge partial_end_clk) begin
    partial_bad     <= end_bad;
    partial_checked <= end_checked;
    partial_slot    <= chunk_slot;
    partial_crc     <= link_crc;
  end

  // CRC stage 2: contribution of the flit
  logic [CRC_W-1:0]  flit_contribution;
  logic              crc_valid;
  logic              crc_first;
  logic [CRC_W-1:0]  crc_contribution;
  logic [CRC_W-1:0]  crc_target;
  logic              ended;
  logic              ended_bad;
  logic              ended_checked;
  logic [SLOT_W-1:0] ended_slot;
  logic              contribution_clk;
  logic              end_clk;

  assign flit_contribution = lane_partial[0] ^ lane_partial[1] ^ lane_partial[2] ^ lane_partial[3];

  cce_clock_gate u_contribution_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (contribution_clk)
  );

  cce_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (partial_end),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_first <= 1'b0;
      ended     <= 1'b0;
    end else begin
      crc_valid <= partial_valid;
      crc_first <= partial_first;
      ended     <= partial_end;
    end
  end

  always_ff @(posedge contribution_clk) begin
    crc_contribution <= flit_contribution;
  end

  always_ff @(posedge end_clk) begin
    ended_bad     <= partial_bad;
    ended_checked <= partial_checked;
    ended_slot    <= partial_slot;
    crc_target    <= ~partial_crc;
  end

  // CRC stage 3: accumulate
  logic [CRC_W-1:0] crc_state;
  logic [CRC_W-1:0] crc_advanced;
  logic [CRC_W-1:0] crc_next;
  logic             crc_clk;

  localparam logic [CRC_W-1:0] CRC_HEAD_BASE = cce_crc32_pkg::init_advanced();

  cce_crc32_state u_crc_state (
    .state    (crc_state),
    .advanced (crc_advanced)
  );

  assign crc_next = (crc_first ? CRC_HEAD_BASE : crc_advanced) ^ crc_contribution;

  cce_clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (crc_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= crc_next;
  end

  // CRC stage 4: the register holds the whole chunk's CRC, so the check
  // compares two registers
  logic              check;
  logic              check_bad;
  logic              check_crc;
  logic [SLOT_W-1:0] check_slot;
  logic [CRC_W-1:0]  check_target;
  logic              check_clk;
  logic              done_clk;

  cce_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (ended),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_bad    <= ended_bad;
    check_crc    <= ended_checked;
    check_slot   <= ended_slot;
    check_target <= crc_target;
  end

  // completion
  cce_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (check),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check         <= 1'b0;
      rx_done_valid <= 1'b0;
    end else begin
      check         <= ended;
      rx_done_valid <= check;
    end
  end

  always_ff @(posedge done_clk) begin
    rx_done_slot <= check_slot;
    rx_done_bad  <= check_bad || (check_crc && crc_state != check_target);
  end

  // ingress credits, nine per set-aside slot
  logic [5:0] credit_pending [2];

  for (genvar c = 0; c < 2; c++) begin : g_credit
    logic send;

    assign send = ring_rx_up && credit_pending[c] != 6'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_pending[c] <= 6'd0;
        ring_rx_credit[c] <= 1'b0;
      end else begin
        credit_pending[c] <= credit_pending[c] + (rx_adv[c] ? 6'(FLITS_PER_CHUNK) : 6'd0) - (send ? 6'd1 : 6'd0);
        ring_rx_credit[c] <= send;
      end
    end
  end

endmodule
