// Reference model of one Azulene-CCE peer, seen from its ring and host ports

package cce_model_pkg;

  import cce_pkg::*;

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [DATA_FLITS*FLIT_W-1:0] payload_t;
  typedef logic [HDR_W-1:0] header_t;

  function automatic int header_ctx(header_t header);
    return int'(header[HDR_CTX_LSB +: CTX_W]);
  endfunction

  function automatic int header_chunk(header_t header);
    return int'(header[HDR_CHUNK_LSB +: CHUNK_W]);
  endfunction

  function automatic int header_owner(header_t header);
    return int'(header[HDR_OWNER_LSB +: RANK_W]);
  endfunction

  function automatic int header_pos(header_t header);
    return int'(header[HDR_POS_LSB +: RANK_W]);
  endfunction

  function automatic int header_len(header_t header);
    return int'(header[HDR_LEN_LSB +: LEN_W]);
  endfunction

  // Chunk formatting. These are static methods of a class because Verilator compiles
  // them once, where it inlined package functions at every call and the bench took
  // minutes to build.
  class ChunkFormat;

    static function header_t header(int ctx, int chunk, int owner, int pos, logic [ADDR_W-1:0] dest, int len);
      header_t value = '0;
      value[HDR_CTX_LSB +: CTX_W] = CTX_W'(ctx);
      value[HDR_CHUNK_LSB +: CHUNK_W] = CHUNK_W'(chunk);
      value[HDR_OWNER_LSB +: RANK_W] = RANK_W'(owner);
      value[HDR_POS_LSB +: RANK_W] = RANK_W'(pos);
      value[HDR_DEST_LSB +: ADDR_W] = dest;
      value[HDR_LEN_LSB +: LEN_W] = LEN_W'(len);
      return value;
    endfunction

    static function string text(header_t header);
      return $sformatf("ctx %0d chunk %0d owner %0d pos %0d dest %07h len %0d", header_ctx(header),
                       header_chunk(header), header_owner(header), header_pos(header),
                       header[HDR_DEST_LSB +: ADDR_W], header_len(header));
    endfunction

    // CRC-32 over the head flit and eight data flits, byte 0 first, reflected
    static function logic [31:0] crc(flit_t head, payload_t payload);
      logic [31:0] state = 32'hFFFF_FFFF;
      logic [7:0] data_byte;
      for (int i = 0; i < BEAT_BYTES * (DATA_FLITS + 1); i++) begin
        if (i < BEAT_BYTES) begin
          data_byte = head[8*i +: 8];
        end else begin
          data_byte = payload[8*(i-BEAT_BYTES) +: 8];
        end
        state = state ^ {24'h0, data_byte};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
        end
      end
      return ~state;
    endfunction

    // payload bytes past the length are zero on the ring
    static function payload_t clip(payload_t payload, int len);
      payload_t clipped = payload;
      for (int i = len; i < DATA_FLITS * BEAT_BYTES; i++) begin
        clipped[8*i +: 8] = 8'h00;
      end
      return clipped;
    endfunction

    static function int difference(payload_t seen, payload_t expected, int len);
      for (int i = 0; i < len; i++) begin
        if (seen[8*i +: 8] !== expected[8*i +: 8]) begin
          return i;
        end
      end
      return -1;
    endfunction

  endclass

  // a chunk expected on ring egress
  class TxExpect;
    header_t header;
    logic cls;
    payload_t payload;
    bit stomp;
    bit optional;
    string origin;
  endclass

  // a chunk expected on host delivery
  class HostExpect;
    int ctx;
    int chunk;
    int len;
    payload_t payload;
    bit optional;
    longint arrival;
  endclass

  class PeerModel;

    // context registers as programmed
    bit enabled [CONTEXTS];
    bit root [CONTEXTS];
    int ring_size [CONTEXTS];
    int own_rank [CONTEXTS];
    int successor_rank [CONTEXTS];
    logic [ADDR_W-1:0] successor_addr [CONTEXTS];
    int order_rank [CONTEXTS][32];
    logic [ADDR_W-1:0] order_addr [CONTEXTS][32];

    // message state and counters
    bit closed [CONTEXTS];
    bit error_pending [CONTEXTS];
    int sent [CONTEXTS];
    int delivered [CONTEXTS];
    int errors [CONTEXTS];
    bit link_error;

    // outstanding work
    TxExpect tx_wait [$];
    HostExpect host_wait [$];
    longint host_arrivals;
    longint tx_matched;
    longint host_matched;

    function new();
      for (int c = 0; c < CONTEXTS; c++) begin
        enabled[c] = 0;
        root[c] = 0;
        ring_size[c] = 1;
        own_rank[c] = 0;
        successor_rank[c] = 0;
        successor_addr[c] = '0;
        clear_context(c);
        for (int p = 0; p < 32; p++) begin
          order_rank[c][p] = 0;
          order_addr[c][p] = '0;
        end
      end
      host_arrivals = 0;
      tx_matched = 0;
      host_matched = 0;
      link_error = 0;
    endfunction

    function void clear_context(int c);
      closed[c] = 0;
      error_pending[c] = 0;
      sent[c] = 0;
      delivered[c] = 0;
      errors[c] = 0;
    endfunction

    function void set_context(int c, bit is_root, int size, int own, int successor,
                              logic [ADDR_W-1:0] address);
      root[c] = is_root;
      ring_size[c] = size;
      own_rank[c] = own;
      successor_rank[c] = successor;
      successor_addr[c] = address;
    endfunction

    function void set_order(int c, int position, int rank, logic [ADDR_W-1:0] address);
      order_rank[c][position] = rank;
      order_addr[c][position] = address;
    endfunction

    function void enable_context(int c);
      enabled[c] = 1;
      clear_context(c);
    endfunction

    function void disable_context(int c);
      enabled[c] = 0;
    endfunction

    // the core reset clears every context and loses all work in flight
    function void core_reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        enabled[c] = 0;
        root[c] = 0;
        clear_context(c);
      end
      tx_wait.delete();
      host_wait.delete();
      link_error = 0;
    endfunction

    // The chunk open on egress when ring_tx_up falls is lost, and every other one
    // granted stays due. Its count in register +5 stays, since that counts grants.
    function string abandon_tx(header_t header, logic cls);
      foreach (tx_wait[i]) begin
        if (tx_wait[i].header == header && tx_wait[i].cls == cls) begin
          tx_wait.delete(i);
          return "";
        end
      end
      return $sformatf("egress chunk cut by the fall of ring_tx_up was never due (%s, class %0d)",
                       ChunkFormat::text(header), cls);
    endfunction

    // where root chunk number chunk of context c stands among the chunks due, or -1
    function int root_tx_index(int c, int chunk);
      foreach (tx_wait[i]) begin
        if (header_ctx(tx_wait[i].header) == c && header_chunk(tx_wait[i].header) == chunk
            && (tx_wait[i].origin == "scatter" || tx_wait[i].origin == "lap entry at root")) begin
          return i;
        end
      end
      return -1;
    endfunction

    // A root chunk that must never leave: one completed after its context's
    // disable, or one dropped from the egress queue. The caller settles register +5.
    function string cancel_root_tx(int c, int chunk);
      int i = root_tx_index(c, chunk);
      if (i < 0) begin
        return $sformatf("root chunk %0d of context %0d was not due", chunk, c);
      end
      tx_wait.delete(i);
      return "";
    endfunction

    // a root chunk that may leave or not
    function string free_root_tx(int c, int chunk);
      int i = root_tx_index(c, chunk);
      if (i < 0) begin
        return $sformatf("root chunk %0d of context %0d was not due", chunk, c);
      end
      tx_wait[i].optional = 1;
      return "";
    endfunction

    // host message start: 1 when accepted, else rejected and counted
    function bit host_message(int c);
      if (!enabled[c] || !root[c] || closed[c]) begin
        errors[c]++;
        return 0;
      end
      closed[c] = 1;
      return 1;
    endfunction

    function void root_chunk(int c, int index, int len, payload_t payload);
      TxExpect expect_tx = new();
      int position = index % ring_size[c];
      int rank = order_rank[c][position];
      if (rank == own_rank[c]) begin
        expect_tx.cls = CLASS_RING;
        expect_tx.header = ChunkFormat::header(c, index, rank, 1, successor_addr[c], len);
        expect_tx.origin = "lap entry at root";
      end else begin
        expect_tx.cls = CLASS_SCATTER;
        expect_tx.header = ChunkFormat::header(c, index, rank, 0, order_addr[c][position], len);
        expect_tx.origin = "scatter";
      end
      expect_tx.payload = ChunkFormat::clip(payload, len);
      expect_tx.stomp = 0;
      expect_tx.optional = 0;
      tx_wait.push_back(expect_tx);
      sent[c]++;
    endfunction

    function bit parse_ok(header_t header, logic cls, int link_ctx);
      int c = header_ctx(header);
      int owner = header_owner(header);
      int pos = header_pos(header);
      if (c != link_ctx || !enabled[c] || owner >= ring_size[c] || pos >= ring_size[c]) begin
        return 0;
      end
      if (cls == CLASS_SCATTER && owner != own_rank[c]) begin
        return 0;
      end
      return 1;
    endfunction

    function bit forwards(header_t header);
      int c = header_ctx(header);
      return successor_rank[c] != header_owner(header) && header_pos(header) + 1 <= ring_size[c] - 1;
    endfunction

    // A chunk accepted on ring ingress. link_ctx is the context beside it on the
    // link, which every error is charged to, and good its link outcome (CRC and
    // flit count).
    function void ring_chunk(header_t header, logic cls, int link_ctx, bit good, payload_t payload);
      int c = header_ctx(header);
      int len = header_len(header);
      if (!parse_ok(header, cls, link_ctx)) begin
        errors[link_ctx]++;
        error_pending[link_ctx] = 1;
        if (good && c != link_ctx) begin
          link_error = 1;
        end
        return;
      end
      if (forwards(header)) begin
        TxExpect expect_tx = new();
        int next_pos = (cls == CLASS_SCATTER) ? 1 : header_pos(header) + 1;
        expect_tx.cls = CLASS_RING;
        expect_tx.header = ChunkFormat::header(c, header_chunk(header), header_owner(header), next_pos,
                                       successor_addr[c], len);
        expect_tx.payload = ChunkFormat::clip(payload, len);
        expect_tx.stomp = !good;
        expect_tx.optional = 0;
        expect_tx.origin = (cls == CLASS_SCATTER) ? "lap entry" : "continue";
        tx_wait.push_back(expect_tx);
        sent[c]++;
      end
      if (!good) begin
        errors[c]++;
        error_pending[c] = 1;
      end else if (!root[c]) begin
        HostExpect expect_host = new();
        expect_host.ctx = c;
        expect_host.chunk = header_chunk(header);
        expect_host.len = len;
        expect_host.payload = ChunkFormat::clip(payload, len);
        expect_host.optional = 0;
        expect_host.arrival = host_arrivals++;
        host_wait.push_back(expect_host);
        delivered[c]++;
      end
    endfunction

    // A head with ring_rx_tail ends its chunk bad before any forward is granted, so
    // the chunk is neither forwarded nor delivered and its error goes to the link's context.
    function void chunk_ended_at_head(int link_ctx);
      errors[link_ctx]++;
      error_pending[link_ctx] = 1;
    endfunction

    // match a chunk seen on ring egress; empty string when it was expected
    function string match_tx(header_t header, logic cls, payload_t payload, bit stomped);
      int candidate = -1;
      int difference;
      foreach (tx_wait[i]) begin
        if (tx_wait[i].header == header && tx_wait[i].cls == cls) begin
          if (tx_wait[i].stomp == stomped
              && (stomped || tx_wait[i].payload == payload)) begin
            tx_wait.delete(i);
            tx_matched++;
            return "";
          end
          if (candidate < 0) begin
            candidate = i;
          end
        end
      end
      if (candidate < 0) begin
        return $sformatf("unexpected egress chunk (%s, class %0d%s)", ChunkFormat::text(header), cls,
                         stomped ? ", stomped" : "");
      end
      if (tx_wait[candidate].stomp != stomped) begin
        return $sformatf("egress chunk %s: CRC %s, expected %s", ChunkFormat::text(header),
                         stomped ? "inverted" : "good", tx_wait[candidate].stomp ? "inverted" : "good");
      end
      difference = ChunkFormat::difference(payload, tx_wait[candidate].payload, DATA_FLITS * BEAT_BYTES);
      return $sformatf("egress chunk %s: payload byte %0d (flit %0d lane %0d) is %02h, expected %02h",
                       ChunkFormat::text(header), difference, difference / BEAT_BYTES,
                       (difference % BEAT_BYTES) / 16, payload[8*difference +: 8],
                       tx_wait[candidate].payload[8*difference +: 8]);
    endfunction

    // match a chunk delivered to the host; error is the delivered error bit
    function string match_host(int c, int chunk, bit error, int bytes, payload_t payload,
                               output longint arrival);
      int candidate = -1;
      int difference;
      arrival = -1;
      foreach (host_wait[i]) begin
        if (host_wait[i].ctx == c && host_wait[i].chunk == chunk) begin
          if (host_wait[i].len == bytes
              && ChunkFormat::difference(payload, host_wait[i].payload, bytes) < 0) begin
            bit expected_error = error_pending[c];
            arrival = host_wait[i].arrival;
            host_wait.delete(i);
            host_matched++;
            error_pending[c] = 0;
            if (error != expected_error) begin
              return $sformatf("delivery ctx %0d chunk %0d: error bit %0d, expected %0d", c, chunk,
                               error, expected_error);
            end
            return "";
          end
          if (candidate < 0) begin
            candidate = i;
          end
        end
      end
      if (candidate < 0) begin
        return $sformatf("unexpected delivery ctx %0d chunk %0d (%0d bytes)", c, chunk, bytes);
      end
      if (host_wait[candidate].len != bytes) begin
        return $sformatf("delivery ctx %0d chunk %0d: %0d bytes, expected %0d", c, chunk, bytes,
                         host_wait[candidate].len);
      end
      difference = ChunkFormat::difference(payload, host_wait[candidate].payload, bytes);
      return $sformatf("delivery ctx %0d chunk %0d: byte %0d (beat %0d lane %0d) is %02h, expected %02h",
                       c, chunk, difference, difference / BEAT_BYTES, (difference % BEAT_BYTES) / 16,
                       payload[8*difference +: 8], host_wait[candidate].payload[8*difference +: 8]);
    endfunction

    function int tx_required();
      int count = 0;
      foreach (tx_wait[i]) begin
        if (!tx_wait[i].optional) begin
          count++;
        end
      end
      return count;
    endfunction

    function int host_required();
      int count = 0;
      foreach (host_wait[i]) begin
        if (!host_wait[i].optional) begin
          count++;
        end
      end
      return count;
    endfunction

    function int tx_required_for(int c);
      int count = 0;
      foreach (tx_wait[i]) begin
        if (!tx_wait[i].optional && header_ctx(tx_wait[i].header) == c) begin
          count++;
        end
      end
      return count;
    endfunction

    function int host_required_for(int c);
      int count = 0;
      foreach (host_wait[i]) begin
        if (!host_wait[i].optional && host_wait[i].ctx == c) begin
          count++;
        end
      end
      return count;
    endfunction

    // drop optional leftovers once the link has settled
    function void forget_optional();
      for (int i = tx_wait.size() - 1; i >= 0; i--) begin
        if (tx_wait[i].optional) begin
          tx_wait.delete(i);
        end
      end
    endfunction

    function string pending_text();
      string text = "";
      int shown = 0;
      foreach (tx_wait[i]) begin
        if (!tx_wait[i].optional && shown < 4) begin
          text = {text, $sformatf(" [egress %s: %s]", tx_wait[i].origin, ChunkFormat::text(tx_wait[i].header))};
          shown++;
        end
      end
      foreach (host_wait[i]) begin
        if (!host_wait[i].optional && shown < 8) begin
          text = {text, $sformatf(" [delivery ctx %0d chunk %0d]", host_wait[i].ctx, host_wait[i].chunk)};
          shown++;
        end
      end
      return text;
    endfunction

  endclass

endpackage
