// Register ring node: passes frames on cfg_clk and serves its own through a
// four-phase request/acknowledge crossing into clk. The request fields stay in
// the frame registers while the request is up, and the response fields stay in
// the clk side's registers while the acknowledge is up, so only the two
// handshake levels pass through synchronizers.
module cce_cfg_node
  import cce_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,

  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp_valid,
  input  logic [31:0] core_rsp_rdata,
  input  logic [1:0]  core_rsp_status
);

  localparam int WRITE_BIT = 31;
  localparam int SERVED_BIT = 30;
  localparam int STATUS_LSB = 28;
  localparam int HOPS_LSB = 24;

  // cfg_clk: input register
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_clk;

  cce_clock_gate u_in_gate (
    .clk       (cfg_clk),
    .enable    (cfg_in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= cfg_in_data;
  end

  // handshake levels and the core's reset state, seen in cfg_clk
  logic request;
  logic acknowledge;
  logic ack_seen;
  logic core_up;

  cce_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (acknowledge),
    .sync_out (ack_seen)
  );

  cce_sync u_core_up_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (rst_n),
    .sync_out (core_up)
  );

  // frame parse
  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_DATA,
    NODE_WAIT,
    NODE_REQUEST,
    NODE_REPLY_ADDRESS,
    NODE_REPLY_DATA
  } node_state_t;

  node_state_t state;
  logic        expect_data;
  logic        address_beat;
  logic        data_beat;
  logic        hops_zero;
  logic        served;
  logic        serve_frame;
  logic        pass_data;

  assign address_beat = in_valid && !expect_data;
  assign data_beat    = in_valid && expect_data;
  assign served       = in_data[SERVED_BIT];
  assign hops_zero    = in_data[HOPS_LSB +: 4] == 4'd0;

  // Frames that arrive while one is being served break the one-frame rule
  // and are dropped.
  assign serve_frame = address_beat && state == NODE_IDLE && !served && hops_zero;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      expect_data <= 1'b0;
      pass_data   <= 1'b0;
    end else begin
      expect_data <= address_beat;
      pass_data   <= address_beat && state == NODE_IDLE && !serve_frame;
    end
  end

  // held frame, which is also the request while it is up
  logic [31:0] frame_address;
  logic [31:0] frame_data;
  logic [31:0] reply_data;
  logic [1:0]  reply_status;
  logic        address_clk;
  logic        frame_data_clk;

  cce_clock_gate u_address_gate (
    .clk       (cfg_clk),
    .enable    (serve_frame),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    frame_address <= in_data;
  end

  cce_clock_gate u_frame_data_gate (
    .clk       (cfg_clk),
    .enable    (data_beat && state == NODE_DATA),
    .scan_en   (scan_en),
    .gated_clk (frame_data_clk)
  );

  always_ff @(posedge frame_data_clk) begin
    frame_data <= in_data;
  end

  // request sequence
  logic        reply_load;
  logic [1:0]  reply_status_next;
  logic        use_response;
  logic [31:0] response_rdata;
  logic [1:0]  response_status;

  always_comb begin
    reply_load        = 1'b0;
    reply_status_next = STATUS_CORE_RESET;
    use_response      = 1'b0;
    if ((state == NODE_WAIT || state == NODE_REQUEST) && !core_up) begin
      reply_load = 1'b1;
    end else if (state == NODE_REQUEST && ack_seen) begin
      reply_load        = 1'b1;
      reply_status_next = response_status;
      use_response      = 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state   <= NODE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (serve_frame) begin
            state <= NODE_DATA;
          end
        end
        NODE_DATA: begin
          if (data_beat) begin
            state <= NODE_WAIT;
          end else begin
            state <= NODE_IDLE;
          end
        end
        NODE_WAIT: begin
          if (reply_load) begin
            state <= NODE_REPLY_ADDRESS;
          end else if (!ack_seen) begin
            state   <= NODE_REQUEST;
            request <= 1'b1;
          end
        end
        NODE_REQUEST: begin
          if (reply_load) begin
            state   <= NODE_REPLY_ADDRESS;
            request <= 1'b0;
          end
        end
        NODE_REPLY_ADDRESS: begin
          state <= NODE_REPLY_DATA;
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  logic reply_clk;

  cce_clock_gate u_reply_gate (
    .clk       (cfg_clk),
    .enable    (reply_load),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_status <= reply_status_next;
    reply_data   <= use_response && !frame_address[WRITE_BIT] ? response_rdata : frame_data;
  end

  // output register
  logic        out_load;
  logic [31:0] out_next;
  logic        out_clk;

  always_comb begin
    out_load = 1'b0;
    out_next = in_data;
    if (state == NODE_REPLY_ADDRESS) begin
      out_load = 1'b1;
      out_next = frame_address;
      out_next[SERVED_BIT] = 1'b1;
      out_next[STATUS_LSB +: 2] = reply_status;
    end else if (state == NODE_REPLY_DATA) begin
      out_load = 1'b1;
      out_next = reply_data;
    end else if (address_beat && state == NODE_IDLE && !serve_frame) begin
      out_load = 1'b1;
      if (!served) begin
        out_next[HOPS_LSB +: 4] = in_data[HOPS_LSB +: 4] - 4'd1;
      end
    end else if (data_beat && pass_data) begin
      out_load = 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= out_load;
    end
  end

  cce_clock_gate u_out_gate (
    .clk       (cfg_clk),
    .enable    (out_load || !cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!cfg_rst_n) begin
      cfg_out_data <= '0;
    end else begin
      cfg_out_data <= out_next;
    end
  end

  // clk: request seen, core access, acknowledge held until the request falls
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        request_dropped;
  logic        core_start;

  cce_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign core_start = core_state == CORE_IDLE && request_seen;

  // A request that falls before its response arrives was abandoned by a
  // register ring reset, so its response is not acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state      <= CORE_IDLE;
      core_req_valid  <= 1'b0;
      request_dropped <= 1'b0;
      acknowledge     <= 1'b0;
    end else begin
      core_req_valid <= core_start;
      case (core_state)
        CORE_IDLE: begin
          request_dropped <= 1'b0;
          if (core_start) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_rsp_valid) begin
            if (request_dropped || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state  <= CORE_ACK;
              acknowledge <= 1'b1;
            end
          end else if (!request_seen) begin
            request_dropped <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  logic core_req_clk;
  logic core_rsp_clk;

  cce_clock_gate u_core_req_gate (
    .clk       (clk),
    .enable    (core_start),
    .scan_en   (scan_en),
    .gated_clk (core_req_clk)
  );

  always_ff @(posedge core_req_clk) begin
    core_req_write <= frame_address[WRITE_BIT];
    core_req_addr  <= frame_address[15:0];
    core_req_wdata <= frame_data;
  end

  cce_clock_gate u_core_rsp_gate (
    .clk       (clk),
    .enable    (core_rsp_valid && core_state == CORE_BUSY),
    .scan_en   (scan_en),
    .gated_clk (core_rsp_clk)
  );

  always_ff @(posedge core_rsp_clk) begin
    response_rdata  <= core_rsp_rdata;
    response_status <= core_rsp_status;
  end

endmodule
