// Engine receiver on m_axis
`timescale 1ns/1ps

module rpm_upstream_monitor
  import rpm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic [127:0] m_axis_tdata,
  input  logic [15:0]  m_axis_tkeep,
  input  logic         m_axis_tlast,
  input  logic [13:0]  m_axis_tuser,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready
);

  bit in_packet = '0;
  logic [13:0] packet_user = '0;
  bit previous_stalled = '0;
  logic [127:0] previous_data = '0;
  logic [15:0] previous_keep = '0;
  logic previous_last = '0;
  logic [13:0] previous_user = '0;

  int reset_reported = -1;
  string position;

  always @(posedge core_clk) begin
    if (!upstream_always_ready) upstream_ready_since_ns = now_ns();
    if (core_reset_window()) begin
      in_packet = 1'b0;
      upstream_data.delete();
      upstream_keep.delete();
      previous_stalled = 1'b0;
      if (core_reset_edges(CORE_RESET_FIRST_EDGE, CORE_RESET_STREAM_AFTER) && m_axis_tvalid
          && reset_reported != core_reset_count) begin
        position = reset_position("core", core_reset_edge, core_release_edge);
        if (m_axis_tready) fail($sformatf("m_axis_tvalid high at %s, beat taken", position));
        else fail($sformatf("m_axis_tvalid high at %s", position));
        reset_reported = core_reset_count;
      end
    end else begin

      // Check that a stalled beat holds still
      if (previous_stalled) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== previous_data || m_axis_tkeep !== previous_keep || m_axis_tlast !== previous_last
                 || m_axis_tuser !== previous_user)
          fail("m_axis beat changed while stalled");
      end
      previous_stalled = m_axis_tvalid && !m_axis_tready;
      previous_data = m_axis_tdata;
      previous_keep = m_axis_tkeep;
      previous_last = m_axis_tlast;
      previous_user = m_axis_tuser;

      // Collect beats into packets
      if (m_axis_tvalid && m_axis_tready) begin
        upstream_beats++;
        if (!in_packet) begin
          in_packet = 1'b1;
          packet_user = m_axis_tuser;
          upstream_start_ns = now_ns();
          upstream_data.delete();
          upstream_keep.delete();
        end else if (m_axis_tuser !== packet_user) begin
          fail($sformatf("m_axis_tuser changed inside a packet from %04h to %04h", packet_user, m_axis_tuser));
        end
        upstream_data.push_back(m_axis_tdata);
        upstream_keep.push_back(m_axis_tkeep);
        if (m_axis_tlast) begin
          upstream_packet(int'(packet_user));
          in_packet = 1'b0;
        end else if (upstream_data.size() >= 66) begin
          fail($sformatf("m_axis packet from port %0d longer than 66 beats", packet_user[2:0]));
          in_packet = 1'b0;
        end
      end
    end
    upstream_in_packet = in_packet;
  end

  always @(negedge core_clk) begin
    case (upstream_ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= ($urandom_range(99) < upstream_ready_percent);
      default: m_axis_tready <= 1'b0;
    endcase
  end

  initial m_axis_tready = 1'b1;

endmodule
