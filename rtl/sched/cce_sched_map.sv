// Ownership map in four 256x32 banks, with bank chunk[1:0] at address {ctx, chunk[6:2]}.
// Every event is a read-modify-write in three stages after its holding register: the
// read stage reads the bank, the data stage registers the word and the write stage
// writes the new entry. The read stage waits while the write stage writes its bank,
// and an event one stage behind a write to the same chunk takes that write's entry
// from a bypass.
module cce_sched_map
  import cce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     arrive_valid,
  input  logic [CTX_W+CHUNK_W-1:0] arrive_key,
  input  logic [29:0]              arrive_entry,
  input  logic                     done_valid,
  input  logic [CTX_W+CHUNK_W-1:0] done_key,
  input  logic [2:0]               done_state,
  input  logic                     root_valid,
  input  logic [CTX_W+CHUNK_W-1:0] root_key,
  input  logic [29:0]              root_entry,
  input  logic                     release_valid,
  input  logic [CTX_W+CHUNK_W-1:0] release_key,
  output logic                     release_ready,
  input  logic                     read_valid,
  input  logic [CTX_W+CHUNK_W-1:0] read_key,
  output logic                     read_done,
  output logic [31:0]              read_data,

  input  logic [CONTEXTS-1:0]      clear_start,
  output logic [CONTEXTS-1:0]      clearing
);

  localparam int SOURCES = 5;
  localparam int KEY_W = CTX_W + CHUNK_W;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_STATE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [2:0] STATE_RELEASED = 3'd4;
  localparam int STATE_LSB = 17;
  localparam logic [SOURCES-1:0][1:0] SOURCE_OP = {OP_READ, OP_STATE, OP_WRITE, OP_STATE, OP_WRITE};

  // one holding register per source, served in this order
  // A source's operation is fixed, and only the arrival, the end of a chunk and the
  // root chunk carry data, so only those hold it.
  logic [SOURCES-1:0]             in_valid;
  logic [SOURCES-1:0][KEY_W-1:0]  in_key;

  always_comb begin
    in_valid = {read_valid, release_valid, root_valid, done_valid, arrive_valid};
    in_key = {read_key, release_key, root_key, done_key, arrive_key};
  end

  logic [SOURCES-1:0]             held;
  logic [SOURCES-1:0][1:0]        held_op;
  logic [SOURCES-1:0][KEY_W-1:0]  held_key;
  logic [SOURCES-1:0][29:0]       held_data;
  logic [SOURCES-1:0]             held_drop;
  logic [SOURCES-1:0]             candidate;
  logic [SOURCES-1:0]             issue;
  logic [SOURCES-1:0]             holder_clk;

  // Writes of a context that is being cleared are dropped, since the clear wipes
  // them anyway and must not be overwritten afterwards.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      held_op[i] = SOURCE_OP[i];
      held_drop[i] = held[i] & (held_op[i] != OP_READ) & clearing[held_key[i][KEY_W-1 -: CTX_W]];
      candidate[i] = held[i] & ~held_drop[i];
    end
  end

  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    logic [KEY_W-1:0] key_q;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid[i]),
      .scan_en   (scan_en),
      .gated_clk (holder_clk[i])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[i] <= 1'b0;
      end else begin
        held[i] <= in_valid[i] | (held[i] & ~issue[i] & ~held_drop[i]);
      end
    end

    always_ff @(posedge holder_clk[i]) begin
      key_q <= in_key[i];
    end

    assign held_key[i] = key_q;
  end

  logic [29:0] arrive_held;
  logic [2:0]  done_held;
  logic [29:0] root_held;

  always_ff @(posedge holder_clk[0]) begin
    arrive_held <= arrive_entry;
  end

  always_ff @(posedge holder_clk[1]) begin
    done_held <= done_state;
  end

  always_ff @(posedge holder_clk[2]) begin
    root_held <= root_entry;
  end

  always_comb begin
    held_data[0] = arrive_held;
    held_data[1] = 30'(done_held) << STATE_LSB;
    held_data[2] = root_held;
    held_data[3] = 30'(STATE_RELEASED) << STATE_LSB;
    held_data[4] = '0;
  end

  // write stage, ahead of its use in the stall check
  logic              write_valid;
  logic [1:0]        write_op;
  logic [KEY_W-1:0]  write_key;
  logic [29:0]       write_data;
  logic [31:0]       write_old;
  logic [31:0]       write_entry;
  logic              write_bank_busy;
  logic [1:0]        write_bank;

  always_comb begin
    write_entry = write_old;
    if (write_op == OP_WRITE) begin
      write_entry = {2'd0, write_data};
    end else if (write_op == OP_STATE) begin
      write_entry[STATE_LSB +: 3] = write_data[STATE_LSB +: 3];
    end
  end

  assign write_bank = write_key[1:0];
  assign write_bank_busy = write_valid & (write_op != OP_READ) & ~clearing[write_key[KEY_W-1 -: CTX_W]];

  // read stage
  // The read stage holds its event for a cycle while the write stage writes the same
  // bank, since a bank has one port, and the sources hold with it. An event one
  // stage behind a write to its own entry takes the written entry from the bypass
  // below. While a clear runs, events and clear writes take alternate cycles.
  logic              sweep_active;
  logic              sweep_turn;
  logic [SOURCES-1:0] first;
  logic [1:0]        issue_op;
  logic [KEY_W-1:0]  issue_key;
  logic [29:0]       issue_data;
  logic              lookup_valid;
  logic [1:0]        lookup_op;
  logic [KEY_W-1:0]  lookup_key;
  logic [29:0]       lookup_data;
  logic [1:0]        lookup_bank;
  logic              lookup_stall;
  logic              lookup_go;
  logic              lookup_load;
  logic              lookup_clk;

  always_comb begin
    first = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        first = SOURCES'(1) << i;
      end
    end
    issue_op = '0;
    issue_key = '0;
    issue_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (first[i]) begin
        issue_op = held_op[i];
        issue_key = held_key[i];
        issue_data = held_data[i];
      end
    end
  end

  assign lookup_bank = lookup_key[1:0];
  assign lookup_stall = write_bank_busy & (write_bank == lookup_bank);
  assign lookup_go = lookup_valid & ~lookup_stall & ~(sweep_active & sweep_turn);
  assign lookup_load = (|first) & (~lookup_valid | lookup_go);
  assign issue = lookup_load ? first : '0;
  assign release_ready = ~held[3];

  cce_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_load),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_op <= issue_op;
    lookup_key <= issue_key;
    lookup_data <= issue_data;
  end

  // data stage
  logic              data_valid;
  logic [1:0]        data_op;
  logic [KEY_W-1:0]  data_key;
  logic [29:0]       data_data;
  logic              data_clk;

  cce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (lookup_go),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      data_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_load | (lookup_valid & ~lookup_go);
      data_valid <= lookup_go;
      write_valid <= data_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    data_op <= lookup_op;
    data_key <= lookup_key;
    data_data <= lookup_data;
  end

  // bypass into the write stage
  logic [3:0][31:0] bank_read;
  logic [31:0]      read_entry;
  logic             bypass;
  logic             write_clk;

  assign bypass = write_bank_busy & (write_key == data_key);
  assign read_entry = bypass ? write_entry : bank_read[data_key[1:0]];

  cce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_op <= data_op;
    write_key <= data_key;
    write_data <= data_data;
    write_old <= read_entry;
  end

  assign read_done = write_valid & (write_op == OP_READ);
  assign read_data = write_old;

  // clear of one context at a time, all four banks at once
  logic [CONTEXTS-1:0] clear_request;
  logic [CTX_W-1:0]    sweep_ctx;
  logic [4:0]          sweep_count;
  logic                sweep_write;
  logic                sweep_last;
  logic                sweep_restart;
  logic [CONTEXTS-1:0] request_first;
  logic                request_found;
  logic [CTX_W-1:0]    request_index;

  cce_sched_first #(
    .WIDTH (CONTEXTS)
  ) u_request (
    .bits   (clear_request),
    .found  (request_found),
    .onehot (request_first),
    .index  (request_index)
  );

  assign sweep_write = sweep_active & sweep_turn & ~write_bank_busy;
  assign sweep_last = sweep_write & (sweep_count == 5'd31);
  assign sweep_restart = sweep_active & clear_start[sweep_ctx];
  assign clearing = clear_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= '0;
      sweep_active <= 1'b0;
      sweep_turn <= 1'b0;
      sweep_ctx <= '0;
      sweep_count <= '0;
    end else begin
      clear_request <= (clear_request & ~((sweep_last & ~sweep_restart) ? (CONTEXTS'(1) << sweep_ctx) : '0)) | clear_start;
      sweep_turn <= sweep_active & ~sweep_turn;
      if (sweep_restart) begin
        sweep_count <= '0;
      end else if (sweep_last) begin
        sweep_active <= 1'b0;
        sweep_count <= '0;
      end else if (sweep_write) begin
        sweep_count <= sweep_count + 5'd1;
      end else if (~sweep_active & request_found) begin
        sweep_active <= 1'b1;
        sweep_ctx <= request_index;
        sweep_count <= '0;
      end
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_read_now;
    logic       bank_write_now;
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] address;
    logic [31:0] data_in;

    assign bank_read_now = lookup_go & (lookup_bank == 2'(b));
    assign bank_write_now = write_bank_busy & (write_bank == 2'(b));
    assign chip_enable = bank_read_now | bank_write_now | sweep_write;
    assign write_enable = bank_write_now | sweep_write;

    always_comb begin
      if (sweep_write) begin
        address = {sweep_ctx, sweep_count};
        data_in = '0;
      end else if (bank_write_now) begin
        address = write_key[KEY_W-1:2];
        data_in = write_entry;
      end else begin
        address = lookup_key[KEY_W-1:2];
        data_in = write_entry;
      end
    end

    cce_sram_256x32 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (data_in),
      .read_data    (bank_read[b])
    );
  end

  // checks
  logic unused_first;

  assign unused_first = ^request_first;

`ifndef SYNTHESIS
  // From a random start the reset can look released before it has acted, so the
  // checks begin only after it has been seen low at three edges in a row.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else if (rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= 2'd0;
    end
  end

  assign reset_seen = reset_cycles == 2'd3;
  /* verilator lint_on PROCASSINIT */

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(lookup_go & write_bank_busy & (lookup_bank == write_bank)))
    else $error("ownership map: read and write on one bank");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) lookup_valid & lookup_stall |=> lookup_valid & $stable(lookup_key))
    else $error("ownership map: read stage moved while its bank was being written");

  for (genvar i = 0; i < SOURCES; i++) begin : g_source_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_valid[i] |-> !held[i] | issue[i] | held_drop[i])
      else $error("ownership map: event of source %0d lost", i);
  end
`endif

endmodule
