// Register ring node
module ptw_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic [63:0] response_data
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd2;
  localparam logic [2:0] LAST_FLIT = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    ARM,
    REQUEST,
    RELEASE,
    SEND
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        framed;
  logic [2:0]  flit_count;
  logic [2:0]  send_count;
  logic        forwarding;
  logic [63:0] packet_data;
  logic        header;
  logic [1:0]  header_command;
  logic [5:0]  header_hops;
  logic [7:0]  header_addr;
  logic        header_local;
  logic        forward_flit;
  logic [15:0] forward_data;
  logic        take_packet;
  logic        sending;
  logic [15:0] send_data;

  // Synchronize acknowledge
  ptw_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Split the header flit
  assign header = ring_in_valid && framed && (flit_count == 3'd0);
  assign header_command = ring_in_data[15:14];
  assign header_hops = ring_in_data[13:8];
  assign header_addr = ring_in_data[7:0];
  assign header_local = ((header_command == COMMAND_READ) || (header_command == COMMAND_WRITE)) && (header_hops == 6'd0);
  assign take_packet = header && header_local && (state == IDLE);

  // Find packet boundaries
  // Skip a packet cut by a ring reset up to the next idle cycle, to avoid taking one of its data flits as a
  // header. The reset value follows the input, which lets a header in the first cycle after reset through.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      framed <= !ring_in_valid;
    end else if (!ring_in_valid) begin
      framed <= 1'b1;
    end
  end

  // Count flits of the incoming packet
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      flit_count <= 3'd0;
      forwarding <= 1'b0;
    end else begin
      if (!ring_in_valid || !framed || (flit_count == LAST_FLIT)) begin
        flit_count <= 3'd0;
      end else begin
        flit_count <= flit_count + 3'd1;
      end
      if (header) begin
        forwarding <= !header_local;
      end
    end
  end

  // Pick the flit to forward
  assign forward_flit = ring_in_valid && framed && (header ? !header_local : forwarding);

  always_comb begin
    forward_data = ring_in_data;
    if (header && (header_command != COMMAND_RESPONSE) && (header_hops != 6'd0)) begin
      forward_data[13:8] = header_hops - 6'd1;
    end
  end

  // Build the response flit
  assign sending = (state == SEND);
  assign send_data = (send_count == 3'd0) ? {COMMAND_RESPONSE, 6'd0, request_addr} : packet_data[15:0];

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= forward_flit || sending;
      if (forward_flit) begin
        ring_out_data <= forward_data;
      end else if (sending) begin
        ring_out_data <= send_data;
      end
    end
  end

  // Step the handshake
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      send_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_packet) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end else if (flit_count == LAST_FLIT) begin
            state <= ARM;
          end
        end
        ARM: begin
          if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            send_count <= 3'd0;
            state <= SEND;
          end
        end
        SEND: begin
          send_count <= send_count + 3'd1;
          if (send_count == LAST_FLIT) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields through a ring reset
  // Leave these registers out of reset, because a ring reset can drop request while the core samples the
  // fields. Clearing them then could let the core apply half-cleared fields.
  always_ff @(posedge ring_clk) begin
    if (take_packet) begin
      request_write <= (header_command == COMMAND_WRITE);
      request_addr <= header_addr;
    end
  end

  // Shift data flits in and out
  // One register carries the request data and then the response. The core has sampled the request before
  // the synchronized acknowledge is seen.
  always_ff @(posedge ring_clk) begin
    if ((state == RECEIVE) && ring_in_valid) begin
      packet_data <= {ring_in_data, packet_data[63:16]};
    end else if ((state == REQUEST) && acknowledge_sync) begin
      packet_data <= response_data;
    end else if (sending && (send_count != 3'd0)) begin
      packet_data <= {16'd0, packet_data[63:16]};
    end
  end

  assign request_data = packet_data;

endmodule
