// Ring node on ring_clk: forwards other nodes' packets and claims its own.
module gfprx_ring_node (
  input  logic        clk,
  input  logic        rst,          // from the reset synchronizer, asserted asynchronously
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,     // held from the toggle to its acknowledge
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,   // core_clk domain
  input  logic [31:0] ack_rdata     // core_clk domain, held
);

  // INPUT REGISTER
  // While in reset the node only watches valid, so that after the release it
  // takes the next packet that starts after a gap and ignores the tail of a
  // packet that was cut by the reset.
  logic       framed;
  logic [2:0] in_count;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic [2:0] byte_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= !in_valid;
      in_count <= '0;
      byte_valid <= 1'b0;
    end else begin
      if (!in_valid) begin
        framed <= 1'b1;
      end
      if (in_valid) begin
        in_count <= in_count + 3'd1;
      end else begin
        in_count <= '0;
      end
      byte_valid <= in_valid && framed;
    end
    byte_data <= in_data;
    byte_pos <= in_count;
  end

  // PACKET DECISION
  // The hop count is in the register while the command byte is at the
  // input, so a packet is forwarded, passed or claimed on both together.
  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    STEP,
    WAIT,
    SEND
  } state_t;

  state_t     state;
  logic       busy;
  logic       head;
  logic       head_done;
  logic       head_zero;
  logic       head_claim;
  logic       passing;
  logic       forward_valid;
  logic [7:0] forward_data;

  assign busy = state != IDLE;
  assign head = byte_valid && byte_pos == 3'd0;
  assign head_done = in_data[7];
  assign head_zero = byte_data == 8'h00;
  assign head_claim = !head_done && head_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      passing <= 1'b0;
    end else if (head) begin
      passing <= !busy && !head_claim;
    end
  end

  assign forward_valid = byte_valid && (head ? !busy && !head_claim : passing);

  always_comb begin
    forward_data = byte_data;
    if (head && !head_done && !head_zero) begin
      forward_data = byte_data - 8'd1;
    end
  end

  // CLAIMED PACKET
  // A packet that arrives while one is held is dropped. The ring master has
  // one packet in flight, so this only happens after a master time-out.
  // The acknowledge synchronizer runs through the node's reset, and a
  // request is raised only while the acknowledge equals the request toggle.
  // After a reset of the ring domain alone, the core's acknowledge may stand
  // at 1 until core_clk runs and the core returns it to 0, and the claimed
  // packet waits in STEP until then.
  logic       ack_sync;
  logic       ack_seen;
  logic [2:0] send_pos;
  logic [6:0] command;
  logic [15:0] address;
  logic [31:0] data;

  gfprx_sync u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign ack_seen = ack_sync == req_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      req_toggle <= 1'b0;
      send_pos <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (head && head_claim) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (!byte_valid) begin
            state <= IDLE;
          end else if (byte_pos == 3'd7) begin
            if (ack_seen) begin
              state <= WAIT;
              req_toggle <= !req_toggle;
            end else begin
              state <= STEP;
            end
          end
        end
        STEP: begin
          if (ack_seen) begin
            state <= WAIT;
            req_toggle <= !req_toggle;
          end
        end
        WAIT: begin
          if (ack_seen) begin
            state <= SEND;
          end
        end
        default: begin
          send_pos <= send_pos + 3'd1;
          if (send_pos == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE && byte_valid) begin
      if (byte_pos == 3'd1) begin
        command <= byte_data[6:0];
      end
      if (byte_pos == 3'd2 || byte_pos == 3'd3) begin
        address <= {address[7:0], byte_data};
      end
      if (byte_pos[2]) begin
        data <= {data[23:0], byte_data};
      end
    end
    if (state == WAIT && ack_seen && !command[0]) begin
      data <= ack_rdata;
    end
  end

  assign req_write = command[0];
  assign req_addr = address;
  assign req_wdata = data;

  // OUTPUT REGISTER
  logic [7:0] reply_byte;
  logic       out_valid_q;

  always_comb begin
    case (send_pos)
      3'd0: reply_byte = 8'hFF;
      3'd1: reply_byte = {1'b1, command};
      3'd2: reply_byte = address[15:8];
      3'd3: reply_byte = address[7:0];
      3'd4: reply_byte = data[31:24];
      3'd5: reply_byte = data[23:16];
      3'd6: reply_byte = data[15:8];
      default: reply_byte = data[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= state == SEND || forward_valid;
    end
    if (state == SEND) begin
      out_data <= reply_byte;
    end else begin
      out_data <= forward_data;
    end
  end

  // Valid drops as soon as the synchronizer asserts reset, ahead of the
  // first ring_clk edge, and stays low if the clock has stopped.
  assign out_valid = out_valid_q && !rst;

  // ASSERTION ARMING
  // Checks wait for a first reset, because the reset pipeline itself starts
  // unknown.
  logic assert_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      assert_armed <= 1'b1;
    end
  end

  // PROTOCOL CHECKS
  no_overlap: assert property (@(posedge clk) disable iff (rst !== 1'b0 || assert_armed !== 1'b1)
    state != SEND || !forward_valid);

endmodule
