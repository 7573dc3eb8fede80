// Link layer and device model of one port
`timescale 1ns/1ps

module rpm_link_agent
  import rpm_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_sop,
  output logic        rx_eop,
  input  logic        rx_ready,
  input  logic        rx_credit,
  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_sop,
  input  logic        tx_eop,
  output logic        tx_ready
);

  // Rx state
  int packet = -1;
  int word_index = 0;
  int junk_left = 0;
  bit rx_taken = '0;
  bit rx_junk = '0;
  bit hold = '0;
  bit packet_started = '0;
  int paused_packet = -1;
  real pause_until = 0.0;
  real packet_start_ns = 0.0;

  // Tx state
  bit tx_in_packet = '0;
  real tx_start_ns = 0.0;

  // One report per reset of the port's link outputs
  int reset_reported = -1;

  function automatic int reset_number();
    return link_reset_count[PORT] + 1000 * core_reset_count;
  endfunction

  // Sample the Rx handshake and the rule that a started packet is never stopped
  always @(posedge link_clk) begin
    rx_taken = rx_valid && rx_ready;
    if (rx_credit && !rx_credit_seen[PORT] && !link_in_reset[PORT] && !core_in_reset
        && now_ns() < link_reset_release_ns[PORT] + link_restart_ns())
      fail($sformatf("port %0d: rx_credit rose %0.1f ns after the link reset ended, before the FIFO handshake can finish",
                     PORT, now_ns() - link_reset_release_ns[PORT]));
    rx_credit_seen[PORT] = rx_credit;
    if (rx_valid && !rx_ready && packet >= 0 && !rx_junk) begin
      if (link_reset_assert_ns[PORT] < packet_start_ns && core_reset_assert_ns < packet_start_ns
          && !link_in_reset[PORT] && !core_in_reset)
        fail($sformatf("port %0d: rx_ready low inside packet %0d at word %0d", PORT, packet, word_index));
    end
    if (rx_taken) rx_link_words++;
    if (rx_taken && !rx_junk && packet >= 0 && word_index == rx_words[packet] - 1) rx_finished(packet);
    if (!rx_credit) credit_low_cycles[PORT]++;
    if (port_in_reset_window(PORT) && (rx_credit || rx_ready || tx_valid) && reset_reported != reset_number()) begin
      fail($sformatf("port %0d: rx_credit %0d, rx_ready %0d, tx_valid %0d at %s", PORT, rx_credit, rx_ready, tx_valid,
                     link_outputs_held(PORT) ? reset_position("link", link_reset_edge[PORT], link_release_edge[PORT])
                                             : $sformatf("%0.1f ns into a core reset", now_ns() - core_reset_assert_ns)));
      reset_reported = reset_number();
    end
  end

  // Drive Rx words
  always @(negedge link_clk) begin
    hold = rx_valid && !rx_taken;
    if (rx_taken) begin
      rx_taken = 1'b0;
      if (rx_junk) begin
        junk_left--;
      end else if (packet >= 0) begin
        word_index++;
        if (word_index == rx_words[packet]) packet = -1;
      end
    end

    // Abandon everything on a link reset
    if (!link_rst_n) begin
      if (packet >= 0 && packet_started) rx_state[packet] = RX_LOST;
      else if (packet >= 0) rx_state[packet] = RX_DROPPED;
      packet = -1;
      foreach (device_queue[PORT][index]) rx_state[device_queue[PORT][index]] = RX_DROPPED;
      device_queue[PORT].delete();
      junk_left = 0;
    end

    // Pick the next packet
    if (link_rst_n && packet < 0 && rx_enable[PORT] && !core_in_reset) begin
      packet = device_pick(PORT);
      if (packet >= 0) begin
        word_index = 0;
        junk_left = rx_junk_before[packet];
        packet_started = 1'b0;
      end
    end

    // Present junk, a first word with credit, or the next word
    rx_junk = 1'b0;
    if (packet < 0) begin
      rx_valid <= 1'b0;
    end else if (junk_left > 0) begin
      rx_junk = 1'b1;
      rx_data <= mix(packet, 1000 + junk_left);
      rx_valid <= 1'b1;
      rx_sop <= 1'b0;
      rx_eop <= (junk_left == 1);
    end else if (!packet_started) begin

      // A core reset reaches the link half through the FIFO handshake, some cycles after a short pulse has
      // ended, so credit seen meanwhile is not used.
      if (rx_credit && !core_in_reset && now_ns() > core_reset_release_ns + RESET_SETTLE_NS) begin
        rx_started(packet);
        packet_started = 1'b1;
        packet_start_ns = now_ns();
        rx_data <= rx_word(packet, 0);
        rx_valid <= 1'b1;
        rx_sop <= 1'b1;
        rx_eop <= (rx_words[packet] == 1);
      end else begin
        rx_valid <= 1'b0;
      end
    end else if (!hold && word_index == rx_pause_word[packet] && !(paused_packet == packet && now_ns() >= pause_until)) begin
      if (paused_packet != packet) begin
        paused_packet = packet;
        pause_until = now_ns() + rx_pause_ns[packet];
      end
      rx_valid <= 1'b0;
    end else if (hold || rx_gap_percent[PORT] == 0 || $urandom_range(99) >= rx_gap_percent[PORT]) begin
      rx_data <= rx_word(packet, word_index);
      rx_valid <= 1'b1;
      rx_sop <= (word_index == 0) || (word_index == rx_stray_sop_word[packet]);
      rx_eop <= (word_index == rx_words[packet] - 1);
    end else begin
      rx_valid <= 1'b0;
    end
    rx_word_index[PORT] = word_index;
    rx_current[PORT] = packet;
  end

  // Collect Tx packets
  always @(posedge link_clk) begin
    // Judge no output before the first reset has acted
    if (now_ns() < RESET_SETTLE_NS) begin
      tx_in_packet = 1'b0;
    end else if (tx_valid && tx_ready) begin
      tx_link_words++;
      if (tx_sop) begin
        if (tx_in_packet) tx_cut(PORT, tx_start_ns);
        tx_words[PORT].delete();
        tx_in_packet = 1'b1;
        tx_start_ns = now_ns();
        tx_packet_start_ns[PORT] = tx_start_ns;
      end else if (!tx_in_packet) begin
        fail($sformatf("port %0d: Tx word %08h outside a packet", PORT, tx_data));
      end
      if (tx_in_packet) begin
        tx_words[PORT].push_back(tx_data);
        if (tx_words[PORT].size() > 260) begin
          fail($sformatf("port %0d: Tx packet longer than 260 words", PORT));
          tx_in_packet = 1'b0;
        end else if (tx_eop) begin
          tx_packet(PORT);
          tx_in_packet = 1'b0;
        end
      end
    end
  end

  // Drive Tx ready
  always @(negedge link_clk) begin
    case (tx_ready_mode[PORT])
      READY_ALWAYS: tx_ready <= 1'b1;
      READY_RANDOM: tx_ready <= ($urandom_range(99) < tx_ready_percent[PORT]);
      default: tx_ready <= 1'b0;
    endcase
  end

  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    tx_ready = 1'b1;
  end

endmodule
