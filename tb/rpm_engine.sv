// Protocol engine model on s_axis
`timescale 1ns/1ps

module rpm_engine
  import rpm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] s_axis_tdata,
  output logic [15:0]  s_axis_tkeep,
  output logic         s_axis_tlast,
  output logic [9:0]   s_axis_tuser,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready
);

  int current = -1;
  int beat = 0;
  int round_robin = 0;
  bit handshake = '0;
  bit hold = '0;

  int reset_reported = -1;
  string position;

  // Sample the handshake and keep tready low during a core reset
  always @(posedge core_clk) begin
    handshake = s_axis_tvalid && s_axis_tready;
    if (s_axis_tready && !s_axis_ready_seen) s_axis_ready_rise_ns = now_ns();
    s_axis_ready_seen = s_axis_tready;
    if (handshake) begin
      downstream_beats++;
      last_handshake_ns = now_ns();
    end
    if (core_reset_edges(CORE_RESET_FIRST_EDGE, CORE_RESET_STREAM_AFTER) && s_axis_tready
        && reset_reported != core_reset_count) begin
      position = reset_position("core", core_reset_edge, core_release_edge);
      if (handshake) fail($sformatf("s_axis_tready high at %s, beat taken", position));
      else fail($sformatf("s_axis_tready high at %s", position));
      reset_reported = core_reset_count;
    end
  end

  // Drive request beats
  always @(negedge core_clk) begin
    hold = s_axis_tvalid && !handshake;
    if (handshake) begin
      handshake = 1'b0;
      if (current >= 0) begin
        if (beat == 0) request_header_ns[current] = last_handshake_ns;
        beat++;
        if (beat == request_beats[current]) begin
          if (request_state[current] == REQUEST_STARTED) request_state[current] = REQUEST_SENT;
          current = -1;
        end
      end
    end

    // Drop the request in progress on a core reset
    if (!core_rst_n || core_in_reset) begin
      current = -1;
      hold = 1'b0;
    end else if (current >= 0 && request_state[current] == REQUEST_CANCELLED) begin
      current = -1;
      hold = 1'b0;
    end

    // Start the next request, round-robin over ports
    if (current < 0 && engine_enable && core_rst_n && !core_in_reset) begin
      for (int step = 0; step < PORTS && current < 0; step++) begin
        int port;
        port = (round_robin + step) % PORTS;
        if (engine_queue[port].size() != 0 && engine_may_start(engine_queue[port][0])) begin
          current = engine_queue[port].pop_front();
          engine_start(current);
          beat = 0;
          round_robin = (port + 1) % PORTS;
        end
      end
    end

    // Present a beat unless a gap is drawn
    if (current >= 0 && (hold || engine_gap_percent == 0 || $urandom_range(99) >= engine_gap_percent)) begin
      s_axis_tdata <= request_beat(current, beat);
      s_axis_tkeep <= request_keep(current, beat);
      s_axis_tlast <= (beat == request_beats[current] - 1);
      s_axis_tuser <= {7'(request_tag[current]), 3'(request_port[current])};
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  initial begin
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
  end

endmodule
