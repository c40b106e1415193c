// Register ring host
module ptw_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  import ptw_tb_env::*;

  localparam int RESPONSE_TIMEOUT = 120;

  typedef struct packed {
    logic [1:0]  command;
    logic [5:0]  hop;
    logic [7:0]  address;
    logic [63:0] data;
  } packet_t;

  packet_t received [$];
  longint received_at [$];
  longint ring_cycle = 0;
  int release_edges = 0;
  bit low_before = 1'b0;
  int flit_count = 0;
  logic [15:0] flits [5] = '{default: 0};
  longint header_at = 0;
  longint sent_at = 0;
  bit in_flight = 1'b0;
  longint requests = 0;
  bit back_to_back = 1'b0;
  realtime response_seen_at = -1.0;
  longint early_headers = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Collect packets from ring_out
  always @(posedge ring_clk) begin
    bit quiet;
    ring_cycle = ring_cycle + 1;
    quiet = 1'b0;
    if (!ring_rst_n) begin
      quiet = low_before;
      low_before = 1'b1;
      release_edges = 0;
      flit_count = 0;
    end else begin
      if (low_before && release_edges < 3) begin
        release_edges = release_edges + 1;
        quiet = 1'b1;
        flit_count = 0;
      end else begin
        low_before = 1'b0;
        collect();
      end
    end
    if (quiet && ring_out_valid) begin
      report_error("ring_out_valid while the ring node is in reset");
    end
  end

  function automatic void collect();
    packet_t packet;
    if (ring_out_valid) begin
      if (flit_count == 0) begin
        header_at = ring_cycle;
      end
      flits[flit_count] = ring_out_data;
      flit_count = flit_count + 1;
      if (flit_count == 5) begin
        packet.command = flits[0][15:14];
        packet.hop = flits[0][13:8];
        packet.address = flits[0][7:0];
        packet.data = {flits[4], flits[3], flits[2], flits[1]};
        flit_count = 0;
        if (!in_flight) begin
          report_error($sformatf("ring packet with no request in flight: command %0d hop %0d address %h data %h",
                                 packet.command, packet.hop, packet.address, packet.data));
        end
        received.push_back(packet);
        received_at.push_back(header_at);
      end
    end else if (flit_count != 0) begin
      report_error($sformatf("ring packet cut after %0d flits", flit_count));
      flit_count = 0;
    end
  endfunction

  // Requests from the tests, served one at a time
  localparam int KIND_ACCESS = 0;
  localparam int KIND_FORWARD = 1;
  localparam int KIND_SEND = 2;
  localparam int KIND_CUT = 3;

  packet_t request_packet = '0;
  int request_kind = 0;
  int request_flits = 5;
  int request_number = 0;
  int served_number = 0;
  logic [63:0] result_data = '0;
  bit result_ok = 1'b0;

  initial begin
    forever begin
      wait (request_number != served_number);
      case (request_kind)
        KIND_ACCESS: serve_access();
        KIND_FORWARD: serve_forward();
        KIND_CUT: serve_cut();
        default: send(request_packet);
      endcase
      served_number = request_number;
    end
  end

  // Post a request and wait for it to be served
  task automatic post(input int kind, input packet_t packet);
    request_packet = packet;
    request_kind = kind;
    request_number = request_number + 1;
    wait (served_number == request_number);
  endtask

  // One register access, waiting for its response
  task automatic access(input logic [1:0] command, input logic [7:0] address, input logic [63:0] data,
                        output logic [63:0] response, output bit ok);
    post(KIND_ACCESS, {command, 6'd0, address, data});
    response = result_data;
    ok = result_ok;
  endtask

  // Send a packet that is not for this node and check that it comes out a cycle later
  task automatic forward(input packet_t packet);
    post(KIND_FORWARD, packet);
  endtask

  // Send a packet and wait for nothing
  task automatic send_only(input packet_t packet);
    post(KIND_SEND, packet);
  endtask

  // Send the first flits of a packet, as a ring reset upstream leaves it, and check that nothing answers
  task automatic send_cut(input packet_t packet, input int flits);
    request_flits = flits;
    post(KIND_CUT, packet);
    request_flits = 5;
  endtask

  // Send five flits on consecutive cycles, with noise on the data while valid is low. In back-to-back mode a header
  // posted at the falling edge where a response was seen goes out at once, in the cycle after the last response flit.
  task automatic send(input packet_t packet);
    for (int f = 0; f < request_flits; f++) begin
      if (f != 0 || !back_to_back || $realtime != response_seen_at) begin
        @(negedge ring_clk);
      end else begin
        early_headers = early_headers + 1;
      end
      ring_in_valid = 1'b1;
      if (f == 0) begin
        ring_in_data = {packet.command, packet.hop, packet.address};
        sent_at = ring_cycle + 1;
      end else begin
        ring_in_data = packet.data[16 * (f - 1) +: 16];
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = random_word();
  endtask

  task automatic serve_access();
    packet_t packet;
    int waited;
    in_flight = 1'b1;
    received.delete();
    received_at.delete();
    requests = requests + 1;
    send(request_packet);
    waited = 0;
    while (received.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    response_seen_at = $realtime;
    result_ok = 1'b0;
    result_data = '0;
    if (received.size() != 0) begin
      packet = received.pop_front();
      void'(received_at.pop_front());
      if (packet.command != COMMAND_RESPONSE || packet.hop != 6'd0 || packet.address != request_packet.address) begin
        report_error($sformatf("ring response header command %0d hop %0d address %h for address %h",
                               packet.command, packet.hop, packet.address, request_packet.address));
      end else begin
        result_ok = 1'b1;
        result_data = packet.data;
      end
    end
    in_flight = 1'b0;
  endtask

  task automatic serve_cut();
    in_flight = 1'b0;
    received.delete();
    received_at.delete();
    send(request_packet);
    repeat (RESPONSE_TIMEOUT / 3) @(negedge ring_clk);
    if (received.size() != 0) begin
      report_error($sformatf("a packet cut after %0d flits was answered", request_flits));
    end
    received.delete();
    received_at.delete();
  endtask

  task automatic serve_forward();
    packet_t expected;
    packet_t seen;
    int waited;
    in_flight = 1'b1;
    received.delete();
    received_at.delete();
    send(request_packet);
    expected = request_packet;
    if (request_packet.command != COMMAND_RESPONSE) begin
      expected.hop = request_packet.hop - 6'd1;
    end
    waited = 0;
    while (received.size() == 0 && waited < 20) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    repeat (10) @(negedge ring_clk);
    if (received.size() != 1) begin
      report_error($sformatf("forwarded packet (command %0d hop %0d) came out %0d times", request_packet.command,
                             request_packet.hop, received.size()));
    end else begin
      seen = received[0];
      if (seen != expected) begin
        report_error($sformatf("forwarded packet %h came out as %h, expected %h", request_packet, seen, expected));
      end
      if (received_at[0] != sent_at + 1) begin
        report_error($sformatf("forwarded packet came out %0d ring cycles after it went in",
                               received_at[0] - sent_at));
      end
    end
    received.delete();
    received_at.delete();
    in_flight = 1'b0;
  endtask

endmodule
