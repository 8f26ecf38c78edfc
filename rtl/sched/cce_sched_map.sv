// Ownership map in four 256x32 banks, with bank chunk[1:0] at address {ctx, chunk[6:2]}.
// Every event is a read-modify-write. It reads at the first edge, registers the read
// data at the second and writes the new entry at the third. An event that reads a bank which
// the write stage is writing in the same cycle waits, and an event for the same
// chunk one stage behind a write takes that write's entry from the bypass instead.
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

  // one holding register per source, served in this order
  logic [SOURCES-1:0]             in_valid;
  logic [SOURCES-1:0][1:0]        in_op;
  logic [SOURCES-1:0][KEY_W-1:0]  in_key;
  logic [SOURCES-1:0][29:0]       in_data;

  always_comb begin
    in_valid = {read_valid, release_valid, root_valid, done_valid, arrive_valid};
    in_op = {OP_READ, OP_STATE, OP_WRITE, OP_STATE, OP_WRITE};
    in_key = {read_key, release_key, root_key, done_key, arrive_key};
    in_data[0] = arrive_entry;
    in_data[1] = 30'(done_state) << STATE_LSB;
    in_data[2] = root_entry;
    in_data[3] = 30'(STATE_RELEASED) << STATE_LSB;
    in_data[4] = '0;
  end

  logic [SOURCES-1:0]             held;
  logic [SOURCES-1:0][1:0]        held_op;
  logic [SOURCES-1:0][KEY_W-1:0]  held_key;
  logic [SOURCES-1:0][29:0]       held_data;
  logic [SOURCES-1:0]             held_drop;
  logic [SOURCES-1:0]             candidate;
  logic [SOURCES-1:0]             issue;

  // Writes of a context that is being cleared are dropped, since the clear wipes
  // them anyway and must not be overwritten afterwards.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      held_drop[i] = held[i] & (held_op[i] != OP_READ) & clearing[held_key[i][KEY_W-1 -: CTX_W]];
      candidate[i] = held[i] & ~held_drop[i];
    end
  end

  // write stage, ahead of its use in the issue check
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

  // issue
  // While a clear runs, events and clear writes take alternate cycles.
  logic              sweep_active;
  logic              sweep_turn;
  logic [SOURCES-1:0] first;
  logic              issue_any;
  logic [1:0]        issue_op;
  logic [KEY_W-1:0]  issue_key;
  logic [29:0]       issue_data;
  logic [1:0]        issue_bank;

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

  assign issue_bank = issue_key[1:0];
  assign issue_any = (|first) & ~(write_bank_busy & (write_bank == issue_bank)) & ~(sweep_active & sweep_turn);
  assign issue = issue_any ? first : '0;
  assign release_ready = ~held[3];

  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    logic             holder_clk;
    logic [1:0]       op_q;
    logic [KEY_W-1:0] key_q;
    logic [29:0]      data_q;

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid[i]),
      .scan_en   (scan_en),
      .gated_clk (holder_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[i] <= 1'b0;
      end else begin
        held[i] <= in_valid[i] | (held[i] & ~issue[i] & ~held_drop[i]);
      end
    end

    always_ff @(posedge holder_clk) begin
      op_q <= in_op[i];
      key_q <= in_key[i];
      data_q <= in_data[i];
    end

    assign held_op[i] = op_q;
    assign held_key[i] = key_q;
    assign held_data[i] = data_q;

    assert property (@(posedge clk) disable iff (!rst_n) in_valid[i] |-> !held[i] | issue[i] | held_drop[i])
      else $error("ownership map: event of source %0d lost", i);
  end

  // read stage
  logic              read_stage_valid;
  logic [1:0]        read_stage_op;
  logic [KEY_W-1:0]  read_stage_key;
  logic [29:0]       read_stage_data;
  logic              read_stage_clk;

  cce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue_any),
    .scan_en   (scan_en),
    .gated_clk (read_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_stage_valid <= issue_any;
      write_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge read_stage_clk) begin
    read_stage_op <= issue_op;
    read_stage_key <= issue_key;
    read_stage_data <= issue_data;
  end

  // bypass into the write stage
  logic [3:0][31:0] bank_read;
  logic [31:0]      read_entry;
  logic             bypass;
  logic             write_clk;

  assign bypass = write_bank_busy & (write_key == read_stage_key);
  assign read_entry = bypass ? write_entry : bank_read[read_stage_key[1:0]];

  cce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (read_stage_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_op <= read_stage_op;
    write_key <= read_stage_key;
    write_data <= read_stage_data;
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

    assign bank_read_now = issue_any & (issue_bank == 2'(b));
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
        address = issue_key[KEY_W-1:2];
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

  assert property (@(posedge clk) disable iff (!rst_n) !(issue_any & write_bank_busy & (issue_bank == write_bank)))
    else $error("ownership map: read and write on one bank");

endmodule
