// Palomara-RPM bench runs
`timescale 1ns/1ps

package rpm_tb_runs;
  import rpm_tb_pkg::*;

  class rpm_runs;

    // Wrappers keep one copy of the package functions in the generated code
    function automatic int request(int port, int length, int transfer_class = CLASS_BULK, bit no_response = 1'b0,
                                   bit direction_in = 1'b0, answer_kind_t kind = ANSWER_FINAL, int words = 4,
                                   int count = 0, real delay_ns = 40.0, int beat_change = 0,
                                   bit ignore_credit = 1'b0, int address = -1, int endpoint = -1);
      return new_request(port, length, transfer_class, no_response, direction_in, kind, words, count, delay_ns,
                         beat_change, ignore_credit, 0.0, address, endpoint);
    endfunction

    function automatic int device_packet(int port, int words, logic [4:0] packet_type = TYPE_TP,
                                         logic [6:0] address = ADDRESS_NOTIFICATION);
      return unsolicited(port, words, packet_type, address);
    endfunction

    function automatic int answer_packet(int port, int words, int address, int endpoint, bit final_answer);
      return rx_new_packet(port, words, TYPE_DP, 7'(address), 4'(endpoint), final_answer, 4'd0, 1'b1, -1, now_ns());
    endfunction

    // Waits and checks
    task automatic core_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task automatic wait_complete(int id, real limit_ns, string what);
      real start;
      start = now_ns();
      while (request_state[id] != REQUEST_COMPLETED && now_ns() - start < limit_ns) core_cycles(8);
      if (request_state[id] != REQUEST_COMPLETED) fail($sformatf("%s: request %0d not complete after %0.0f ns", what, id, limit_ns));
    endtask

    task automatic wait_transmitted(int id, real limit_ns, string what);
      real start;
      start = now_ns();
      while (!request_transmitted[id] && now_ns() - start < limit_ns) core_cycles(8);
      if (!request_transmitted[id]) fail($sformatf("%s: request %0d not sent after %0.0f ns", what, id, limit_ns));
    endtask

    task automatic wait_started(int id, real limit_ns, string what, int step_cycles = 4);
      real start;
      start = now_ns();
      while (request_state[id] == REQUEST_QUEUED && now_ns() - start < limit_ns) core_cycles(step_cycles);
      if (request_state[id] == REQUEST_QUEUED)
        fail($sformatf("%s: request %0d to port %0d not started on s_axis after %0.0f ns", what, id, request_port[id],
                       limit_ns));
    endtask

    task automatic wait_sent(int id, real limit_ns, string what, int step_cycles = 4);
      real start;
      start = now_ns();
      while (request_state[id] != REQUEST_SENT && now_ns() - start < limit_ns) core_cycles(step_cycles);
      if (request_state[id] != REQUEST_SENT)
        fail($sformatf("%s: request %0d to port %0d not taken whole on s_axis after %0.0f ns (%s)", what, id,
                       request_port[id], limit_ns, request_state[id].name()));
    endtask

    task automatic wait_held(int port, int count, real limit_ns, string what);
      real start;
      start = now_ns();
      while (held_answers[port].size() < count && now_ns() - start < limit_ns) core_cycles(8);
      if (held_answers[port].size() < count)
        fail($sformatf("%s: device of port %0d holds %0d answers, expected %0d, after %0.0f ns", what, port,
                       held_answers[port].size(), count, limit_ns));
    endtask

    // Poll PORT_STATUS until every port shows its link up, because a port whose FIFOs are still in their
    // reset handshake flushes a request and ends it with a link-reset completion
    task automatic wait_ports_up(real limit_ns, string what);
      logic [31:0] value;
      real start;
      start = now_ns();
      for (int port = 0; port < PORTS; port++) begin
        do read_register(port_register(REG_PORT_STATUS, port), value);
        while (!value[0] && now_ns() - start < limit_ns);
        if (!value[0]) fail($sformatf("%s: PORT_STATUS shows port %0d down after %0.0f ns", what, port, limit_ns));
      end
    endtask

    task automatic expect_status(int id, int status, string what);
      if (request_state[id] != REQUEST_COMPLETED) fail($sformatf("%s: request %0d did not complete", what, id));
      else if (request_status[id] != status)
        fail($sformatf("%s: request %0d completed with status %0d, expected %0d", what, id, request_status[id], status));
    endtask

    task automatic wait_idle(real limit_ns, string what);
      real start;
      start = now_ns();
      while (!traffic_idle()) begin
        core_cycles(32);
        if (now_ns() - start > limit_ns) begin
          fail($sformatf("%s: traffic still pending after %0.0f ns", what, limit_ns));
          report_leftovers();
          return;
        end
      end
      note($sformatf("%s: idle after %0.0f ns", what, now_ns() - start));
    endtask

    // Requests to the register master and the reset driver of the bench
    task automatic register_access(access_kind_t kind, logic [11:0] address, logic [31:0] data = '0,
                                   logic [3:0] strobe = 4'hF);
      while (access_pending) wait (!access_pending);
      access_kind = kind;
      access_address = address;
      access_data = data;
      access_strobe = strobe;
      access_at_negedge = 1'b0;
      access_pending = 1'b1;
      wait (!access_pending);
    endtask

    task automatic request_reset(reset_kind_t kind, int port = 0, int cycles = 0);
      while (reset_pending) wait (!reset_pending);
      reset_kind = kind;
      reset_port = port;
      reset_cycles = cycles;
      reset_pending = 1'b1;
      wait (!reset_pending);
    endtask

    task automatic core_reset(int cycles);
      request_reset(RESET_CORE, 0, cycles);
    endtask

    task automatic link_reset(int port, int cycles);
      request_reset(RESET_LINK, port, cycles);
    endtask

    task automatic axil_reset(int cycles);
      request_reset(RESET_AXIL, 0, cycles);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      register_access(ACCESS_WRITE, address, data, strobe);
      response = access_response;
      if (axil_aborted) return;
      if (response != 2'b00) fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
      if (address == REG_TIMEOUT && strobe[0]) begin
        timeout_ticks = data[7:0];
        timeout_changed_ns = axil_response_ns + 5.0 * core_period_ns;
      end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      register_access(ACCESS_READ, address);
      data = access_read_data;
      response = access_response;
      if (!axil_aborted && response != 2'b00) fail($sformatf("read of %03h answered %0d", address, response));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
      logic [31:0] data;
      read_register(address, data);
      if (data !== value) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
    endtask

    task automatic check_counters(string when);
      for (int port = 0; port < PORTS; port++) begin
        expect_register(port_register(REG_DN_REQUESTS, port), expected_dn_requests[port],
                        $sformatf("%s, DN_REQUESTS of port %0d", when, port));
        expect_register(port_register(REG_UP_PACKETS, port), expected_up_packets[port],
                        $sformatf("%s, UP_PACKETS of port %0d", when, port));
        expect_register(port_register(REG_COMPLETIONS, port), expected_completions[port],
                        $sformatf("%s, COMPLETIONS of port %0d", when, port));
        expect_register(port_register(REG_ERROR_COMPLETIONS, port), expected_error_completions[port],
                        $sformatf("%s, ERROR_COMPLETIONS of port %0d", when, port));
        expect_register(port_register(REG_PERIODIC_REQUESTS, port), expected_periodic_requests[port],
                        $sformatf("%s, PERIODIC_REQUESTS of port %0d", when, port));
        expect_register(port_register(REG_LENGTH_ERRORS, port), expected_length_errors[port],
                        $sformatf("%s, LENGTH_ERRORS of port %0d", when, port));
      end
      note($sformatf("%s: counters of all ports read back", when));
    endtask

    task automatic check_quiet(string when);
      expect_register(REG_TAGS, 32'd128, $sformatf("%s, free tags", when));
      for (int port = 0; port < PORTS; port++)
        expect_register(port_register(REG_PORT_STATUS, port), port_status(),
                        $sformatf("%s, PORT_STATUS of port %0d", when, port));
    endtask

    task automatic bring_up();
      logic [31:0] value;
      int waited;
      core_cycles(40);
      request_reset(RESET_RELEASE_ALL);
      waited = 0;
      while (!s_axis_ready_seen && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      if (!s_axis_ready_seen) fail("s_axis_tready still low 400 cycles after reset");
      note($sformatf("bring-up: s_axis_tready high %0d core cycles after reset", waited));

      // Wait for every port's FIFOs to finish their reset handshake
      waited = 0;
      while (waited < 400) begin
        bit all_up;
        all_up = 1'b1;
        for (int port = 0; port < PORTS; port++) all_up &= rx_credit_seen[port];
        if (all_up) break;
        core_cycles(1);
        waited++;
      end
      if (waited == 400) fail("rx_credit of some port still low 400 cycles after reset");

      // Read the identity and the reset state
      expect_register(REG_ID, ID_VALUE, "identifier");
      expect_register(REG_TIMEOUT, TIMEOUT_RESET_VALUE, "TIMEOUT after reset");
      expect_register(REG_TAGS, 32'd128, "TAGS after reset");
      reset_engine_credit();
      for (int port = 0; port < PORTS; port++)
        expect_register(port_register(REG_PORT_STATUS, port), port_status(),
                        $sformatf("PORT_STATUS of port %0d after reset", port));
    endtask

    task automatic finish_run();
      background_ports = '0;
      stream_ports = '0;
      line_rate_traffic = 1'b0;
      wait_idle(40000.0, "drain");

      // Leave all ones on the write data, so that a counter byte loaded without its own write shows
      write_register(REG_ID, 32'hFFFF_FFFF);
      check_counters("end of run");
      check_quiet("end of run");
      end_run();
    endtask

    // Runs

    task automatic test_workload();
      real start;
      longint rx_start;
      longint tx_start;
      longint beats_start;
      real up_gbps;
      real down_gbps;
      real window_ns;
      bit credit_left;
      watchdog_ns = 60000.0;
      window_ns = 2000 * core_period_ns;

      // Saturated downstream window while the Rx buffers fill behind a stalled m_axis. Each port gets
      // exactly its 256 beats of credit, so the window needs no completion.
      note("workload: saturated downstream window, Rx buffers filling behind a stalled m_axis");
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_HELD_LOW;
      stream_short_packets = 1'b1;
      stream_ports = '1;
      engine_enable = 1'b0;
      for (int round = 0; round < 5; round++)
        for (int port = 0; port < PORTS; port++)
          case (round)
            0, 1, 2: void'(request(port, 1024, CLASS_ISOCHRONOUS, 1'b1));
            3: void'(request(port, 944, CLASS_ISOCHRONOUS, 1'b1));
            default: void'(request(port, 0, CLASS_CONTROL));
          endcase
      core_cycles(2);
      engine_enable = 1'b1;
      core_cycles(40);
      beats_start = downstream_beats;
      core_cycles(2000);
      $display("FIGURE switch_down_gbps %0.2f", (downstream_beats - beats_start) * 128.0 / window_ns);
      if ((downstream_beats - beats_start) * 128.0 / window_ns < 107.7) fail("s_axis throughput below 107.7 Gb/s");

      // Saturated upstream window from the filled Rx buffers
      start = now_ns();
      do begin
        core_cycles(16);
        credit_left = 1'b0;
        for (int port = 0; port < PORTS; port++) credit_left |= rx_credit_seen[port];
      end while (credit_left && now_ns() - start < 1000.0);
      note("workload: saturated upstream window after m_axis is released");
      upstream_ready_mode = READY_ALWAYS;
      core_cycles(40);
      beats_start = upstream_beats;
      core_cycles(2000);
      $display("FIGURE switch_up_gbps %0.2f", (upstream_beats - beats_start) * 128.0 / window_ns);
      if ((upstream_beats - beats_start) * 128.0 / window_ns < 107.7) fail("m_axis throughput below 107.7 Gb/s");
      stream_ports = '0;
      upstream_always_ready = 1'b1;

      // Line rate on every link, both ways
      note("workload: all eight links at line rate both ways");
      line_rate_traffic = 1'b1;
      #2000.0;
      start = now_ns();
      rx_start = rx_link_words;
      tx_start = tx_link_words;
      for (int step = 1; step <= 2; step++) begin
        #1250.0;
        note($sformatf("workload: %0.1f Gb/s up and %0.1f Gb/s down on the links so far",
                       (rx_link_words - rx_start) * 32.0 / (now_ns() - start),
                       (tx_link_words - tx_start) * 32.0 / (now_ns() - start)));
      end
      up_gbps = (rx_link_words - rx_start) * 32.0 / (now_ns() - start);
      down_gbps = (tx_link_words - tx_start) * 32.0 / (now_ns() - start);
      $display("FIGURE up_gbps %0.2f", up_gbps);
      $display("FIGURE down_gbps %0.2f", down_gbps);
      if (up_gbps < 78.0 || down_gbps < 78.0) fail("link throughput below 78 Gb/s");
      line_rate_traffic = 1'b0;
    endtask

    task automatic test_resets();
      logic [31:0] value;
      logic [1:0] response;
      int held [2];
      real start;
      watchdog_ns = 60000.0;
      write_register(REG_TIMEOUT, 32'd100);
      background_ports = '1;
      #600.0;

      // Core reset with a register read waiting across it
      note("resets: core reset in mid-traffic, with a beat and a register read waiting at its end");
      fork
        core_reset(40);
        begin
          #25.0;
          register_access(ACCESS_READ, REG_ID);
          value = access_read_data;
          response = access_response;
          if (value !== ID_VALUE || response != 2'b00)
            fail($sformatf("register read across a core reset gave %08h, response %0d", value, response));
        end
      join
      expect_register(REG_TIMEOUT, 32'd100, "TIMEOUT kept through a core reset");
      #600.0;

      // Register reset cutting a read, with a disabled port
      note("resets: register reset in mid-traffic, cutting a read");
      background_ports[5] = 1'b0;
      start = now_ns();
      while (!port_idle(5) && now_ns() - start < 5000.0) core_cycles(16);
      if (!port_idle(5)) fail("resets: port 5 still busy 5000 ns after its background traffic stopped");
      write_register(port_register(REG_PORT_CONTROL, 5), 32'd0);
      core_cycles(8);
      held[0] = request(5, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 8);
      held[1] = request(5, 64, CLASS_BULK);
      #600.0;
      if (request_transmitted[held[0]] || request_transmitted[held[1]]) fail("port 5 sent a request while disabled");
      fork
        begin
          register_access(ACCESS_READ, REG_TIMEOUT);
          if (!axil_aborted) fail("a read survived the register reset");
        end
        begin
          core_cycles(2);
          axil_reset(10);
        end
      join
      note("resets: register reset over; port 5 is enabled again by its reset value");
      wait_complete(held[0], 3000.0, "port 5 after the register reset");
      wait_complete(held[1], 3000.0, "port 5 after the register reset");
      expect_register(port_register(REG_PORT_CONTROL, 5), 32'd1, "PORT_CONTROL after the register reset");
      background_ports[5] = 1'b1;
      #600.0;

      // Link reset of one port
      note("resets: link reset of port 3 in mid-traffic");
      link_reset(3, 20);
      #1000.0;

      // Shortest resets with 264-word streams on ports 2 and 6 behind a random m_axis_tready
      stream_ports = 8'b0100_0100;
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_RANDOM;
      upstream_ready_percent = 50;
      #600.0;
      short_register_reset();
      #300.0;

      note("resets: core reset of 2 cycles with an s_axis request and an m_axis packet in flight, a register read offered across it");
      wait_in_flight("resets");
      fork
        core_reset(2);
        begin
          wait (core_in_reset);
          register_access(ACCESS_READ, REG_ID);
          value = access_read_data;
          response = access_response;
          if (value !== ID_VALUE || response != 2'b00)
            fail($sformatf("register read across the shortest core reset gave %08h, response %0d", value, response));
        end
      join
      wait_core_back("resets: shortest core reset");
      expect_register(REG_TIMEOUT, TIMEOUT_RESET_VALUE, "TIMEOUT kept through the shortest core reset");
      #600.0;

      note("resets: link reset of port 2 for 4 link cycles inside a 264-word Rx packet, with requests to it");
      start = now_ns();
      while (!(rx_current[2] >= 0 && rx_word_index[2] >= 20) && now_ns() - start < 3000.0) core_cycles(1);
      link_reset(2, 4);
      #1000.0;
      stream_ports = '0;
      upstream_ready_mode = READY_ALWAYS;
      upstream_always_ready = 1'b1;
      note("resets: traffic went on after every reset");
    endtask

    task automatic test_reset_cases();
      int queued [PORTS][3];
      int retry [PORTS][3];
      int answered [PORTS][DESC_DEPTH];
      int cut [PORTS];
      int tail_held [PORTS];
      int outstanding [PORTS][DESC_DEPTH];
      int retry_all [PORTS];
      int pulses_placed;
      int pulsed_outs;
      int taken_whole;
      int status_count [4];
      bit credit_any;
      real start;
      watchdog_ns = 60000.0;

      // Link reset with three maximum-size OUTs stuck behind tx_ready
      note("reset cases: link reset of every port with tx_ready low and three 65-beat OUTs queued on each");
      for (int port = 0; port < PORTS; port++) tx_ready_mode[port] = READY_HELD_LOW;
      foreach (queued[port, index]) queued[port][index] = request(port, 1024, CLASS_BULK);
      for (int port = 0; port < PORTS; port++) wait_sent(queued[port][2], 5000.0, "OUTs held by tx_ready", 8);
      #300.0;
      for (int port = 0; port < PORTS; port++)
        expect_register(port_register(REG_DN_REQUESTS, port), 32'd3, $sformatf("three OUTs granted to port %0d", port));
      for (int port = 0; port < PORTS; port++) link_reset(port, 8);
      for (int port = 0; port < PORTS; port++) tx_ready_mode[port] = READY_ALWAYS;
      foreach (queued[port, index]) wait_complete(queued[port][index], 3000.0, "flushed OUT");
      foreach (queued[port, index]) expect_status(queued[port][index], STATUS_LINK_RESET, "flushed OUT");
      note("reset cases: the engine retries the three OUTs of every port");
      wait_ports_up(1000.0, "retried OUT");
      foreach (retry[port, index]) retry[port][index] = request(port, (index == 0) ? 1024 : 256, CLASS_BULK);
      foreach (retry[port, index]) wait_complete(retry[port][index], 5000.0, "retried OUT");
      foreach (retry[port, index]) expect_status(retry[port][index], STATUS_GOOD, "retried OUT");

      // Link resets at every offset from a single-beat OUT's header, on all ports at once. The early ones land
      // while the packet's beat is being unpacked into the Tx FIFO, the late ones while the link takes the
      // packet, where its completion may be good or a link reset.
      note("reset cases: link reset of every port 8 to 56 ns after a single-beat OUT's header, in 1 ns steps");
      pulsed_outs = 0;
      taken_whole = 0;
      status_count = '{default: 0};
      for (int offset = 8; offset <= 56; offset++) begin
        wait_ports_up(1000.0, $sformatf("OUT meeting a link reset %0d ns after its header", offset));
        for (int port = 0; port < PORTS; port++) tail_held[port] = request(port, 0, CLASS_ISOCHRONOUS, 1'b1);
        pulses_placed = 0;
        for (int port = 0; port < PORTS; port++)
          fork
            automatic int pulsed = port;
            begin
              real wait_ns;
              real begun;
              begun = now_ns();
              while (request_header_ns[tail_held[pulsed]] == 0.0 && now_ns() - begun < 1000.0) core_cycles(1);
              if (request_header_ns[tail_held[pulsed]] == 0.0)
                fail($sformatf("OUT meeting a link reset: header of request %0d not taken after 1000 ns",
                               tail_held[pulsed]));
              else begin
                wait_ns = request_header_ns[tail_held[pulsed]] + offset - now_ns();
                if (wait_ns > 0.0) #(wait_ns);
                link_pulse_pending[pulsed] = 1'b1;
              end
              pulses_placed++;
            end
          join_none
        foreach (tail_held[port]) wait_complete(tail_held[port], 3000.0, "OUT meeting a link reset");

        // Wait for every pulse to be placed, because a good completion can come before its pulse
        while (pulses_placed < PORTS) core_cycles(1);
        for (int port = 0; port < PORTS; port++) wait (!link_pulse_pending[port]);
        foreach (tail_held[port]) begin
          pulsed_outs++;
          taken_whole += request_transmitted[tail_held[port]];
          status_count[request_status[tail_held[port]]]++;
        end
      end
      note($sformatf("reset cases: %0d of %0d OUTs taken whole by the Tx link, completions good %0d, link reset %0d",
                     taken_whole, pulsed_outs, status_count[STATUS_GOOD], status_count[STATUS_LINK_RESET]));

      // Completions racing a link reset
      note("reset cases: link reset of every port while the fourth of its eight 264-word answers arrives");
      wait_ports_up(1000.0, "answer racing a link reset");
      foreach (answered[port, index])
        answered[port][index] = request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 264);
      for (int port = 0; port < PORTS; port++) wait_held(port, DESC_DEPTH, 3000.0, "answer racing a link reset");
      for (int port = 0; port < PORTS; port++) release_held(port);
      for (int port = 0; port < PORTS; port++) begin
        start = now_ns();
        while (!(rx_current[port] >= 0 && rx_answer_of[rx_current[port]] == answered[port][3]
                 && rx_word_index[port] >= 100) && now_ns() - start < 5000.0)
          core_cycles(1);
        link_reset(port, 4);
      end
      foreach (answered[port, index]) wait_complete(answered[port][index], 3000.0, "answer racing a link reset");
      for (int port = 0; port < PORTS; port++) begin
        expect_status(answered[port][2], STATUS_GOOD, "answer in before the link reset");
        expect_status(answered[port][3], STATUS_LINK_RESET, "answer cut by the link reset");
      end

      // Rx packets cut by a link reset
      note("reset cases: link reset of every port inside a 264-word Rx packet, cut after words of either parity");
      foreach (cut[port]) cut[port] = device_packet(port, 264, TYPE_DP, ADDRESS_BULK_DATA);
      for (int port = 0; port < PORTS; port++) begin
        start = now_ns();
        while (!(rx_current[port] == cut[port] && rx_word_index[port] >= 40 + 5 * port) && now_ns() - start < 3000.0)
          core_cycles(1);
        link_reset(port, 4);
      end
      for (int port = 0; port < PORTS; port++) begin
        void'(device_packet(port, 12, TYPE_DP, ADDRESS_BULK_DATA));
        void'(device_packet(port, 5, TYPE_DP, ADDRESS_BULK_DATA));
      end
      wait_idle(5000.0, "Rx packets after the cut");

      // Shortest link reset
      note($sformatf("reset cases: link reset of every port for 4 link cycles with %0d transactions outstanding on each",
                     DESC_DEPTH));
      wait_ports_up(1000.0, "shortest link reset");
      foreach (outstanding[port, index]) outstanding[port][index] = request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 16);
      for (int port = 0; port < PORTS; port++) wait_held(port, DESC_DEPTH, 3000.0, "shortest link reset");
      for (int port = 0; port < PORTS; port++) link_reset(port, 4);
      foreach (outstanding[port, index]) wait_complete(outstanding[port][index], 3000.0, "shortest link reset");
      foreach (outstanding[port, index]) expect_status(outstanding[port][index], STATUS_LINK_RESET, "shortest link reset");
      wait_ports_up(1000.0, "traffic after the shortest link reset");
      for (int port = 0; port < PORTS; port++) retry_all[port] = request(port, 64, CLASS_BULK);
      foreach (retry_all[port]) wait_complete(retry_all[port], 3000.0, "traffic after the shortest link reset");

      // Reuse every entry that the link resets ended, with no-response requests that must complete good
      note($sformatf("reset cases: %0d isochronous OUTs on every port after the link resets", DESC_DEPTH));
      foreach (outstanding[port, index]) outstanding[port][index] = request(port, 16, CLASS_ISOCHRONOUS, 1'b1);
      foreach (outstanding[port, index]) wait_complete(outstanding[port][index], 3000.0, "isochronous OUT after a link reset");
      foreach (outstanding[port, index]) expect_status(outstanding[port][index], STATUS_GOOD, "isochronous OUT after a link reset");

      // Link reset of every port with complete packets held in its Rx buffer
      note("reset cases: link reset of every port while m_axis is stalled and every Rx buffer is full");
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_HELD_LOW;
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < 30; index++) void'(device_packet(port, 1, TYPE_ITP));
      start = now_ns();
      do begin
        core_cycles(8);
        credit_any = 1'b0;
        for (int port = 0; port < PORTS; port++) credit_any |= rx_credit_seen[port];
      end while (credit_any && now_ns() - start < 3000.0);
      if (credit_any) fail("reset cases: rx_credit of some port still high behind a stalled m_axis");
      #(ANSWER_SETTLE_NS);
      for (int port = 0; port < PORTS; port++) link_reset(port, 8);
      start = now_ns();
      while (now_ns() - start < 400.0 && !credit_any) begin
        core_cycles(4);
        for (int port = 0; port < PORTS; port++)
          if (rx_credit_seen[port]) begin
            fail($sformatf("reset cases: rx_credit of port %0d rose after its link reset with the Rx buffer still full", port));
            credit_any = 1'b1;
          end
      end
      upstream_ready_mode = READY_ALWAYS;
      upstream_always_ready = 1'b1;
      wait_idle(5000.0, "link resets with full Rx buffers");
      start = now_ns();
      do begin
        core_cycles(4);
        credit_any = 1'b1;
        for (int port = 0; port < PORTS; port++) credit_any &= rx_credit_seen[port];
      end while (!credit_any && now_ns() - start < 500.0);
      if (!credit_any) fail("reset cases: rx_credit of some port stayed low after its packets went up");

      // Shortest core reset
      note("reset cases: core reset of 2 cycles with transactions outstanding and Tx packets queued");
      wait_ports_up(1000.0, "shortest core reset");
      tx_ready_mode[6] = READY_HELD_LOW;
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < 2; index++) void'(request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 8));
      void'(request(6, 1024, CLASS_BULK));
      void'(request(6, 1024, CLASS_BULK));
      wait_sent(request_count - 1, 3000.0, "shortest core reset", 8);
      #300.0;
      core_reset(2);
      tx_ready_mode[6] = READY_ALWAYS;
      #600.0;
      check_counters("after the shortest core reset");
      check_quiet("after the shortest core reset");
      for (int port = 0; port < PORTS; port++) void'(request(port, 64, CLASS_BULK));
      wait_idle(10000.0, "traffic after the shortest core reset");

      // Shortest register reset
      note("reset cases: register reset of 2 cycles");
      write_register(REG_TIMEOUT, 32'd77);
      write_register(port_register(REG_PORT_CONTROL, 7), 32'd0);
      axil_reset(2);
      expect_register(port_register(REG_PORT_CONTROL, 7), 32'd1, "PORT_CONTROL after the shortest register reset");
      short_core_reset();
    endtask

    // Wait until a request is part way through s_axis and a packet part way through m_axis
    task automatic wait_in_flight(string what);
      real start;
      bit streaming;
      start = now_ns();
      do begin
        core_cycles(1);
        streaming = 1'b0;
        for (int id = request_count - 1; id >= 0 && id >= request_count - 64 && !streaming; id--)
          streaming = request_state[id] == REQUEST_STARTED && request_beats[id] > 2 && request_header_ns[id] > 0.0;
      end while (!(streaming && upstream_in_packet) && now_ns() - start < 5000.0);
      if (!(streaming && upstream_in_packet))
        fail($sformatf("%s: no s_axis request and m_axis packet in flight together", what));
    endtask

    // Wait for s_axis_tready after a core reset, and for every port's rx_credit to fall and rise again
    task automatic wait_core_back(string what);
      int ready_cycles;
      int credit_cycles;
      bit all_up;
      bit credit_fell [PORTS];
      real released_ns;
      while (core_reset_window()) core_cycles(1);
      released_ns = core_release_edge_ns;
      while (!s_axis_ready_seen && now_ns() - released_ns < 400.0 * core_period_ns) core_cycles(1);
      ready_cycles = int'((now_ns() - released_ns) / core_period_ns);
      credit_fell = '{default: 1'b0};
      do begin
        all_up = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          if (!rx_credit_seen[port]) credit_fell[port] = 1'b1;
          all_up &= credit_fell[port] && rx_credit_seen[port];
        end
        if (!all_up) core_cycles(1);
      end while (!all_up && now_ns() - released_ns < 400.0 * core_period_ns);
      credit_cycles = int'((now_ns() - released_ns) / core_period_ns);
      if (!s_axis_ready_seen || !all_up)
        fail($sformatf("%s: s_axis_tready %0d and some rx_credit not back 400 cycles after the reset", what,
                       s_axis_ready_seen));
      else
        note($sformatf("%s: s_axis_tready high %0d and every rx_credit %0d core cycles after the release edge", what,
                       ready_cycles, credit_cycles));
    endtask

    // A request offered from the first cycle after a 2-cycle core reset, then core resets of 2 to 4 cycles
    // inside a maximum-size packet on m_axis
    task automatic short_core_reset();
      int id;
      int packet;
      longint beats_before;
      int header_edge;
      real start;
      wait_idle(10000.0, "short core reset");
      note("short core reset: core reset of 2 cycles with the block idle, a 4-beat OUT to port 0 offered from the first cycle after it");
      engine_enable = 1'b0;
      id = request(0, 40, CLASS_BULK, 1'b1, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 0, 1'b0, 1, 1);
      core_reset(2);

      // The reset freed every tag, so the request takes tag 64
      next_engine_tag = 64;
      beats_before = downstream_beats;
      engine_enable = 1'b1;
      wait_core_back("short core reset");
      wait_complete(id, 3000.0, "short core reset");
      header_edge = int'((request_header_ns[id] - core_release_edge_ns) / core_period_ns);
      note($sformatf("short core reset: header taken at edge R + %0d, %0d beats taken, tag %0d, status %0d", header_edge,
                     downstream_beats - beats_before, request_tag[id], request_status[id]));
      if (request_tag[id] != 64) fail($sformatf("short core reset: request took tag %0d, expected 64", request_tag[id]));
      if (header_edge <= CORE_RESET_STREAM_AFTER)
        fail($sformatf("short core reset: header taken at edge R + %0d, before the block left reset", header_edge));
      if (downstream_beats - beats_before != request_beats[id])
        fail($sformatf("short core reset: %0d beats taken on s_axis for a request of %0d", downstream_beats - beats_before,
                       request_beats[id]));
      if (request_state[id] == REQUEST_COMPLETED && request_status[id] != STATUS_GOOD
          && request_status[id] != STATUS_LINK_RESET)
        fail($sformatf("short core reset: request completed with status %0d", request_status[id]));
      wait_idle(10000.0, "short core reset");

      // m_axis_tvalid must fall with each reset, whatever m_axis_tready does
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_RANDOM;
      upstream_ready_percent = 50;
      for (int cycles = 2; cycles <= 4; cycles++) begin
        note($sformatf("short core reset: core reset of %0d cycles inside a 66-beat packet from port 3, m_axis_tready high half the time",
                       cycles));
        start = now_ns();
        packet = device_packet(3, 264, TYPE_DP, ADDRESS_BULK_DATA);
        while (!(upstream_in_packet && upstream_start_ns > start && upstream_data.size() >= 16)
               && now_ns() - start < 5000.0)
          core_cycles(1);
        if (!upstream_in_packet) fail($sformatf("short core reset: packet %0d never reached m_axis", packet));
        core_reset(cycles);
        wait_core_back($sformatf("short core reset of %0d cycles", cycles));
      end
      upstream_ready_mode = READY_ALWAYS;
      upstream_always_ready = 1'b1;
    endtask

    // Register accesses answered but not yet taken when a register reset of 2 axil cycles cuts them
    task automatic short_register_reset();
      access_reset_cycles = 2;
      note("short register reset: a read of ID answered with rready low, cut by a register reset of 2 axil cycles");
      register_access(ACCESS_READ_CUT, REG_ID);
      note("short register reset: a write of TIMEOUT answered with bready low, cut by a register reset of 2 axil cycles");
      register_access(ACCESS_WRITE_CUT, REG_TIMEOUT, 32'd33);
      expect_register(REG_TIMEOUT, TIMEOUT_RESET_VALUE, "TIMEOUT after the cut write");
    endtask

    task automatic test_tags();
      real start;
      int expected_held;
      int held_total;
      int beyond;
      int behind;
      int first [3];
      int credit_held [DESC_DEPTH];
      int credit_out [PORTS][DESC_DEPTH];
      int reuse [PORTS][3];
      int waiting;
      int streaming;
      longint beats_held;
      real release_ns;
      logic [31:0] value;
      watchdog_ns = 60000.0;

      // Back-to-back single-beat requests
      note("tags: 256 back-to-back single-beat requests over all eight ports");
      engine_enable = 1'b0;
      for (int index = 0; index < 32; index++)
        for (int port = 0; port < PORTS; port++)
          void'(request(port, 0, CLASS_CONTROL, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 20.0));
      core_cycles(2);
      engine_enable = 1'b1;
      start = now_ns();
      wait_idle(20000.0, "tags back-to-back");
      note($sformatf("tags: 256 transactions in %0.0f ns, every tag and port checked", now_ns() - start));

      // Every port's credit used up with answers held
      note("tags: using up every port's credit with every answer held");
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < DESC_DEPTH + 2; index++)
          void'(request(port, 0, CLASS_BULK, 1'b0, 1'b1, (index < DESC_DEPTH) ? ANSWER_HOLD : ANSWER_FINAL, 8));
      expected_held = (PORTS * DESC_DEPTH < ENGINE_TAGS) ? PORTS * DESC_DEPTH : ENGINE_TAGS;
      start = now_ns();
      do begin
        core_cycles(16);
        held_total = 0;
        for (int port = 0; port < PORTS; port++) held_total += held_answers[port].size();
      end while (held_total < expected_held && now_ns() - start < 5000.0);
      #200.0;
      expect_register(REG_TAGS, 32'(ENGINE_TAGS - expected_held), "free tags when exhausted");
      for (int port = 0; port < PORTS; port++)
        expect_register(port_register(REG_PORT_STATUS, port),
                        port_status(DESC_DEPTH - held_answers[port].size(),
                                    PORT_BEAT_CREDIT - held_answers[port].size()),
                        $sformatf("PORT_STATUS of port %0d when exhausted", port));
      note($sformatf("tags: %0d transactions outstanding, credit read back on every port", held_total));
      for (int port = 0; port < PORTS; port++) release_held(port);
      wait_idle(20000.0, "tags exhaustion");

      // A full partition granted while another port's request streams, so the grant waits its turn at the switch
      note("tags: port 0's credit comes back while a 65-beat request to port 1 streams with engine gaps");
      foreach (credit_held[index]) credit_held[index] = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 4);
      wait_held(0, DESC_DEPTH, 3000.0, "tags grant during a stream");
      waiting = request(0, 16 * (PARTITION_BEATS - 1), CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 0, 1'b1);
      wait_sent(waiting, 2000.0, "tags grant during a stream", 1);
      engine_gap_percent = 80;
      streaming = request(1, 1024, CLASS_BULK);
      wait_started(streaming, 2000.0, "tags grant during a stream", 1);
      release_one_held(0);
      wait_sent(streaming, 5000.0, "tags grant during a stream", 1);
      engine_gap_percent = 0;
      if (request_state[credit_held[0]] != REQUEST_COMPLETED)
        note("tags: the returned credit came after the streaming request had ended");
      release_held(0);
      wait_complete(waiting, 5000.0, "full partition granted during a stream");
      wait_complete(streaming, 5000.0, "streaming request");
      wait_idle(5000.0, "tags grant during a stream");

      // Return credit one completion at a time on every port, with the port's credit out and three
      // requests waiting in its partition
      note("tags: every port's credit out with three requests waiting for each returned credit");
      foreach (credit_out[port, index]) credit_out[port][index] = request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 4);
      for (int port = 0; port < PORTS; port++) wait_held(port, DESC_DEPTH, 3000.0, "tags completion to grant");
      foreach (reuse[port, index])
        reuse[port][index] = request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 4, 0, 40.0, 0, 1'b1);
      foreach (reuse[port, index]) wait_sent(reuse[port][index], 3000.0, "tags completion to grant");
      #100.0;
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < 3; index++) begin
          if (request_transmitted[reuse[port][index]])
            fail($sformatf("tags: request %0d beyond port %0d's credit was granted", reuse[port][index], port));
          release_one_held(port);
          wait_transmitted(reuse[port][index], 2000.0, "tags returned credit");
          core_cycles(16);
        end
      for (int port = 0; port < PORTS; port++) release_held(port);
      wait_idle(10000.0, "tags completion to grant");

      // A request beyond credit fills its partition and holds s_axis. Its credit comes back when a link
      // reset flushes the three OUTs that tx_ready holds in the Tx buffer.
      note("tags: a request beyond credit to port 4, behind three 65-beat OUTs held by tx_ready");
      tx_ready_mode[4] = READY_HELD_LOW;
      foreach (first[index]) first[index] = request(4, 1024, CLASS_BULK);
      wait_sent(first[2], 3000.0, "tags request beyond credit");
      beyond = request(4, 1024, CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 0, 1'b1);
      behind = request(0, 0, CLASS_CONTROL);
      wait_started(beyond, 2000.0, "tags request beyond credit");
      #300.0;
      beats_held = downstream_beats;
      for (int step = 0; step < 80; step++) begin
        core_cycles(8);
        if (downstream_beats != beats_held || s_axis_ready_seen)
          fail("s_axis took beats while a request beyond credit filled its partition");
      end
      note($sformatf("tags: s_axis_tready held low for %0.0f ns with the request beyond credit waiting",
                     now_ns() - last_handshake_ns));
      release_ns = now_ns();
      link_reset(4, 8);
      tx_ready_mode[4] = READY_ALWAYS;
      while (downstream_beats == beats_held && now_ns() - release_ns < 3000.0) core_cycles(1);
      if (request_state[first[0]] != REQUEST_COMPLETED)
        fail("s_axis_tready rose before credit came back to port 4");
      note($sformatf("tags: s_axis moved again %0.0f ns after the link reset flushed the OUTs", now_ns() - release_ns));
      wait_complete(beyond, 5000.0, "request beyond credit");
      wait_complete(behind, 5000.0, "request behind it");
    endtask

    task automatic test_sizes();
      int packet;
      watchdog_ns = 60000.0;

      // Maximum-size OUTs, every byte count and packet length, malformed link traffic and length errors, all at once
      note("sizes: maximum-size OUT requests to every port");
      for (int port = 0; port < PORTS; port++) void'(request(port, 1024, CLASS_BULK));
      for (int port = 0; port < PORTS; port++) void'(request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 264));

      // Every last-beat byte count
      note("sizes: request lengths 0 to 48 and 1017 to 1024 bytes");
      for (int length = 0; length <= 48; length++) void'(request(length % PORTS, length, CLASS_BULK));
      for (int length = 1017; length <= 1024; length++) void'(request(length % PORTS, length, CLASS_BULK));

      // Sparse byte enables on the last beat
      note("sizes: 48-byte requests with every set of words enabled in the last beat, none included");
      for (int mask = 0; mask < 16; mask++) begin
        logic [3:0] nibbles [8] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h6, 4'hC, 4'hF};
        int id;
        id = request(mask % PORTS, 48, CLASS_BULK);
        for (int word = 0; word < 4; word++)
          request_last_keep[id][4 * word +: 4] = mask[word] ? nibbles[(mask + word) % 8] : 4'h0;
      end

      // Every device packet length modulo four words
      note("sizes: device packets of 1 to 20 and 256 to 264 words");
      for (int words = 1; words <= 20; words++)
        void'(device_packet(words % PORTS, words, (words < 4) ? TYPE_ITP : TYPE_DP, ADDRESS_BULK_DATA));
      for (int words = 256; words <= 264; words++) void'(device_packet(words % PORTS, words, TYPE_DP, ADDRESS_BULK_DATA));
      for (int words = 4; words <= 11; words++) void'(request(words % PORTS, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, words));

      // Malformed link traffic
      note("sizes: an oversize packet, a stray start inside a packet, and words between packets");
      void'(device_packet(3, 270, TYPE_DP, ADDRESS_BULK_DATA));
      packet = device_packet(4, 40, TYPE_DP, ADDRESS_BULK_DATA);
      rx_stray_sop_word[packet] = 9;
      packet = device_packet(5, 12, TYPE_DP, ADDRESS_BULK_DATA);
      rx_junk_before[packet] = 3;
      void'(device_packet(5, 8));

      // Requests whose tlast disagrees with the length
      note("sizes: requests with tlast early and late");
      void'(request(0, 100, CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, -1));
      void'(request(1, 1024, CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, -3));
      void'(request(2, 100, CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 1));
      void'(request(3, 1024, CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 2));
      void'(request(4, 0, CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 1));
      void'(request(5, 64, CLASS_BULK, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, -4));
      wait_idle(20000.0, "sizes");
    endtask

    task automatic test_short_bursts();
      int burst [20];
      int in_flight_beats;
      int beats_at_fall;
      int packets_at_fall;
      int credit_low_before;
      bit done;
      real start;
      watchdog_ns = 60000.0;
      note("short bursts: ports 1 to 7 fill their Rx buffers with maximum-size packets behind a stalled m_axis");
      stream_short_packets = 1'b0;
      stream_ports = 8'hFE;
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_HELD_LOW;
      #900.0;
      upstream_ready_mode = READY_ALWAYS;
      note("short bursts: m_axis released, 20 single-beat packets on port 0 while ports 1 to 7 stream");
      credit_low_before = credit_low_cycles[0];
      foreach (burst[index]) burst[index] = device_packet(0, 4);
      beats_at_fall = -1;
      start = now_ns();
      do begin
        core_cycles(2);
        in_flight_beats = 0;
        foreach (rx_expected[0][index]) in_flight_beats += (rx_words[rx_expected[0][index]] + 3) / 4;
        if (!rx_credit_seen[0] && beats_at_fall < 0) begin
          beats_at_fall = in_flight_beats;
          packets_at_fall = rx_expected[0].size();
        end
        done = 1'b1;
        foreach (burst[index]) done &= (rx_state[burst[index]] == RX_RECEIVED);
      end while (!done && now_ns() - start < 20000.0);
      if (!done) fail("short bursts: the burst did not arrive");
      stream_ports = '0;
      upstream_always_ready = 1'b1;
      if (credit_low_cycles[0] == credit_low_before) fail("short bursts: rx_credit of port 0 never fell");
      else if (beats_at_fall >= PORT_BEAT_CREDIT - 66)
        fail($sformatf("short bursts: rx_credit of port 0 fell only with %0d beats in flight", beats_at_fall));
      note($sformatf("short bursts: rx_credit fell with %0d packets (%0d beats) in flight, low for %0d link cycles, none lost",
                     packets_at_fall, beats_at_fall, credit_low_cycles[0] - credit_low_before));
    endtask

    task automatic test_timeouts();
      int stalled [3];
      int timed [PORTS][DESC_DEPTH];
      int mismatched [2];
      int id;
      real written_ns;
      real tick_ns;
      watchdog_ns = 60000.0;
      tick_ns = TIMEOUT_TICK_CYCLES * core_period_ns;
      write_register(REG_TIMEOUT, 32'd2);

      // A tx_ready stall longer than the timeout
      note("timeouts: tx_ready of port 4 held low for 1000 ns with a 2-tick timeout");
      tx_ready_mode[4] = READY_HELD_LOW;
      stalled[0] = request(4, 100, CLASS_BULK);
      stalled[1] = request(4, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 8);
      stalled[2] = request(4, 512, CLASS_ISOCHRONOUS, 1'b1);
      #1000.0;
      foreach (stalled[index])
        if (request_state[stalled[index]] == REQUEST_COMPLETED) fail("timeouts: a stalled request completed");
      tx_ready_mode[4] = READY_ALWAYS;
      foreach (stalled[index]) wait_complete(stalled[index], 3000.0, "stalled request");
      foreach (stalled[index]) expect_status(stalled[index], STATUS_GOOD, "stalled request");

      // Requests that nobody answers
      note($sformatf("timeouts: %0d unanswered requests on every port", DESC_DEPTH));
      foreach (timed[port, index]) timed[port][index] = request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE);
      wait_idle(5000.0, "timeouts unanswered");
      foreach (timed[port, index]) expect_status(timed[port][index], STATUS_TIMEOUT, "unanswered request");
      expect_register(REG_LAST_ERROR_LO, request_word(last_error_request, 0), "LAST_ERROR_LO");
      expect_register(REG_LAST_ERROR_HI, request_word(last_error_request, 1), "LAST_ERROR_HI");

      // Answers that race the timeout
      note("timeouts: answers 250 to 690 ns after the request, racing a 2-tick timeout");
      for (int index = 0; index < 12; index++)
        void'(request(5 + index % 2, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_LATE, 8, 0, 250.0 + 40.0 * index));
      wait_idle(8000.0, "timeouts race");
      note($sformatf("timeouts: %0d late answers completed their request, %0d came after the timeout",
                     race_answered, race_timed_out));

      // Unsolicited and mismatched packets
      note("timeouts: unsolicited notifications, timestamps and mismatched addresses");
      for (int port = 0; port < PORTS; port++) begin
        void'(device_packet(port, 4));
        void'(device_packet(port, 3, TYPE_ITP));
      end
      mismatched[0] = request(7, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_MISMATCH, 8, 1);
      mismatched[1] = request(7, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_MISMATCH, 8, 0);
      wait_transmitted(mismatched[1], 2000.0, "request with a mismatched answer");
      note("timeouts: a final device notification with the address and endpoint of an outstanding request");
      void'(rx_new_packet(7, 4, TYPE_TP, request_address[mismatched[1]], request_endpoint[mismatched[1]], 1'b1,
                          SUBTYPE_NOTIFICATION, 1'b1, -1, now_ns()));
      wait_idle(5000.0, "timeouts unsolicited");
      expect_status(mismatched[0], STATUS_GOOD, "mismatched answer followed by the right one");
      expect_status(mismatched[1], STATUS_TIMEOUT, "mismatched answer alone");

      // TIMEOUT written while a timer runs
      note("timeouts: TIMEOUT lowered from 200 to 2 while a timer runs");
      write_register(REG_TIMEOUT, 32'd200);
      id = request(2, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE);
      wait_transmitted(id, 2000.0, "timer request");
      #1000.0;
      write_register(REG_TIMEOUT, 32'd2);
      written_ns = axil_response_ns;
      wait_complete(id, 3000.0, "timer request");
      expect_status(id, STATUS_TIMEOUT, "timer request");
      if (request_complete_ns[id] > written_ns + tick_ns + 300.0)
        fail($sformatf("timeouts: the new TIMEOUT took %0.0f ns to apply", request_complete_ns[id] - written_ns));

      // Timeouts off
      note("timeouts: TIMEOUT 0 turns timeouts off");
      write_register(REG_TIMEOUT, 32'd0);
      id = request(3, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE);
      wait_transmitted(id, 2000.0, "request with timeouts off");
      #1000.0;
      if (request_state[id] == REQUEST_COMPLETED) fail("timeouts: a request timed out with TIMEOUT 0");
      write_register(REG_TIMEOUT, 32'd2);
      written_ns = axil_response_ns;
      wait_complete(id, 3000.0, "request with timeouts off");
      expect_status(id, STATUS_TIMEOUT, "request with timeouts off");
      if (request_complete_ns[id] > written_ns + 3.0 * tick_ns + 300.0)
        fail("timeouts: TIMEOUT 2 after 0 did not time the request out");
      write_register(REG_TIMEOUT, 32'd200);
      timeout_zero_lapse();
    endtask

    // TIMEOUT raised from 0 to 2 shortly after a request was sent. The four trials send their last words 64
    // core cycles apart in the tick, so that in at least one a tick falls between the slice learning that the
    // packet was sent, up to 8 cycles after its last word, and the write 100 cycles after it.
    task automatic timeout_zero_lapse();
      localparam int TRIAL_CYCLES = 4 * TIMEOUT_TICK_CYCLES + 64;
      int id;
      real base_ns;
      real sent_ns;
      real written_ns;
      base_ns = now_ns() + 400.0 * core_period_ns;
      for (int trial = 0; trial < 4; trial++) begin
        note($sformatf("timeout lapse: trial %0d, request to port 1 sent under TIMEOUT 0, TIMEOUT 2 written 100 core cycles after its last word",
                       trial));
        write_register(REG_TIMEOUT, 32'd0);
        tx_ready_mode[1] = READY_HELD_LOW;
        id = request(1, 16, CLASS_BULK, 1'b0, 1'b0, ANSWER_HOLD, 4);
        wait_sent(id, 2000.0, "timeout lapse");

        // Release tx_ready at the trial's place in the tick
        while (now_ns() < base_ns + trial * TRIAL_CYCLES * core_period_ns) core_cycles(1);
        tx_ready_mode[1] = READY_ALWAYS;
        wait_transmitted(id, 2000.0, "timeout lapse");
        sent_ns = request_transmit_ns[id];
        while (now_ns() < sent_ns + 96.0 * core_period_ns) core_cycles(1);
        write_register(REG_TIMEOUT, 32'd2);
        written_ns = axil_response_ns;
        note($sformatf("timeout lapse: last word at %0.1f ns, TIMEOUT 2 answered %0.1f core cycles later, answer released",
                       sent_ns, (written_ns - sent_ns) / core_period_ns));

        // The age is 0 or 1, so the answer in the next tick must still match
        release_held(1);
        wait_complete(id, 3000.0, "timeout lapse");
        if (request_state[id] == REQUEST_COMPLETED && request_status[id] == STATUS_TIMEOUT)
          fail($sformatf("timeout lapse: request %0d timed out %0.1f core cycles after its last word and %0.1f after TIMEOUT 2 was answered, where %0d cycles must pass",
                         id, (request_complete_ns[id] - sent_ns) / core_period_ns,
                         (request_complete_ns[id] - written_ns) / core_period_ns, 2 * TIMEOUT_TICK_CYCLES));
        else expect_status(id, STATUS_GOOD, "timeout lapse");
      end
      write_register(REG_TIMEOUT, 32'd200);
      note("timeout lapse: four trials done");
    endtask

    task automatic test_classes();
      watchdog_ns = 60000.0;
      note("classes: control, bulk, interrupt and isochronous requests on every port, with random stalls");
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_RANDOM;
      upstream_ready_percent = 80;
      engine_gap_percent = 10;
      for (int port = 0; port < PORTS; port++) begin
        rx_gap_percent[port] = 10;
        tx_ready_mode[port] = (port % 2 == 1) ? READY_RANDOM : READY_ALWAYS;
        tx_ready_percent[port] = 75;
      end
      for (int index = 0; index < 16; index++)
        for (int port = 0; port < PORTS; port++)
          case ((index + port) % 4)
            CLASS_CONTROL: void'(request(port, 0, CLASS_CONTROL));
            CLASS_BULK:
              if (index % 2 == 0) void'(request(port, 64 * (index % 5), CLASS_BULK));
              else void'(request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 64));
            CLASS_INTERRUPT: void'(request(port, 0, CLASS_INTERRUPT, 1'b0, 1'b1, ANSWER_FINAL, 16));
            default:
              if (index % 2 == 0) void'(request(port, 256, CLASS_ISOCHRONOUS, 1'b1));
              else void'(request(port, 0, CLASS_ISOCHRONOUS, 1'b0, 1'b1, ANSWER_FINAL, 96));
          endcase
      wait_idle(30000.0, "classes");
      upstream_ready_mode = READY_ALWAYS;
      upstream_always_ready = 1'b1;
      engine_gap_percent = 0;
      for (int port = 0; port < PORTS; port++) begin
        rx_gap_percent[port] = 0;
        tx_ready_mode[port] = READY_ALWAYS;
      end
      note("classes: PERIODIC_REQUESTS is read back with the other counters");
    endtask

    task automatic test_registers();
      logic [31:0] value;
      logic [1:0] response;
      int order;
      int held [2];
      logic [11:0] unmapped [7] = '{12'h00C, 12'h018, 12'h0FC, 12'h120, 12'h2E0, 12'h300, 12'hFFC};
      watchdog_ns = 40000.0;

      // Reset values and the address map
      note("registers: reset values, unmapped and read-only addresses");
      expect_register(REG_LAST_ERROR_LO, 32'd0, "LAST_ERROR_LO after reset");
      expect_register(REG_LAST_ERROR_HI, 32'd0, "LAST_ERROR_HI after reset");
      for (int port = 0; port < PORTS; port++)
        expect_register(port_register(REG_PORT_CONTROL, port), 32'd1, "PORT_CONTROL after reset");
      check_counters("after reset");
      foreach (unmapped[index]) begin
        register_access(ACCESS_READ, unmapped[index]);
        value = access_read_data;
        response = access_response;
        if (value !== 32'd0 || response != 2'b10)
          fail($sformatf("unmapped read of %03h gave %08h, response %0d", unmapped[index], value, response));
        register_access(ACCESS_WRITE, unmapped[index], 32'hFFFF_FFFF);
        response = access_response;
        if (response != 2'b10) fail($sformatf("unmapped write to %03h answered %0d", unmapped[index], response));
      end
      write_register(REG_ID, 32'h0);
      write_register(REG_TAGS, 32'h0);
      write_register(port_register(REG_PORT_STATUS, 2), 32'h0);
      write_register(REG_LAST_ERROR_LO, 32'hFFFF_FFFF);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_TAGS, 32'd128, "TAGS after a write");
      expect_register(REG_LAST_ERROR_LO, 32'd0, "LAST_ERROR_LO after a write");
      check_quiet("after writes to read-only registers");

      // Byte strobes
      note("registers: byte strobes and counter writes");
      write_register(REG_TIMEOUT, 32'hFFFF_FF37, 4'b0001);
      read_register(REG_TIMEOUT, value);
      if (value[7:0] != 8'h37) fail($sformatf("TIMEOUT after a one-byte write reads %08h", value));
      write_register(REG_TIMEOUT, 32'h0000_0000, 4'b0000);
      write_register(REG_TIMEOUT, 32'h0000_5500, 4'b0010);
      read_register(REG_TIMEOUT, value);
      if (value[7:0] != 8'h37) fail($sformatf("TIMEOUT after writes without its byte reads %08h", value));
      write_register(port_register(REG_DN_REQUESTS, 3), 32'h1234_5678);
      expect_register(port_register(REG_DN_REQUESTS, 3), 32'h1234_5678, "DN_REQUESTS written");
      write_register(port_register(REG_DN_REQUESTS, 3), 32'hAABB_0000, 4'b1100);
      expect_register(port_register(REG_DN_REQUESTS, 3), 32'hAABB_5678, "DN_REQUESTS written by halves");
      write_register(port_register(REG_DN_REQUESTS, 3), 32'd0);
      write_register(port_register(REG_LENGTH_ERRORS, 6), 32'hFFFF_FFFF);
      expect_register(port_register(REG_LENGTH_ERRORS, 6), 32'hFFFF_FFFF, "LENGTH_ERRORS written");
      write_register(port_register(REG_LENGTH_ERRORS, 6), 32'd0);
      write_register(port_register(REG_PORT_CONTROL, 1), 32'd0, 4'b0010);
      expect_register(port_register(REG_PORT_CONTROL, 1), 32'd1, "PORT_CONTROL after a write without its byte");

      // Each port's enable alone
      note("registers: each PORT_CONTROL cleared alone and read back with the others");
      for (int port = 0; port < PORTS; port++) begin
        write_register(port_register(REG_PORT_CONTROL, port), 32'hFFFF_FFFE);
        for (int other = 0; other < PORTS; other++)
          expect_register(port_register(REG_PORT_CONTROL, other), 32'(other != port),
                          $sformatf("PORT_CONTROL of port %0d with port %0d disabled", other, port));
        write_register(port_register(REG_PORT_CONTROL, port), 32'd1);
      end

      // Write and read of one register together
      note("registers: a write and a read of one register issued together");
      write_register(REG_TIMEOUT, 32'd64);
      register_access(ACCESS_WRITE_READ, REG_TIMEOUT, 32'd80);
      value = access_read_data;
      order = access_order;
      timeout_ticks = 80;
      timeout_changed_ns = now_ns();
      if (order <= 0 && value !== 32'd64)
        fail($sformatf("read accepted with a write of TIMEOUT returned %08h, expected the old 00000040", value));
      if (order > 0 && value !== 32'd80)
        fail($sformatf("read accepted after a write of TIMEOUT returned %08h", value));
      note($sformatf("registers: read accepted %s the write and returned %0d",
                     order < 0 ? "before" : order == 0 ? "with" : "after", value));
      expect_register(REG_TIMEOUT, 32'd80, "TIMEOUT after the write");
      register_access(ACCESS_WRITE_READ, port_register(REG_UP_PACKETS, 6), 32'd7);
      value = access_read_data;
      order = access_order;
      if (order <= 0 && value !== 32'd0) fail($sformatf("read accepted with a counter write returned %08h", value));
      write_register(port_register(REG_UP_PACKETS, 6), 32'd0);

      // PORT_CONTROL written while traffic flows
      note("registers: port 3 disabled and enabled while the other ports carry traffic");
      background_ports = 8'h35;
      #600.0;
      write_register(port_register(REG_PORT_CONTROL, 3), 32'd0);
      core_cycles(8);
      held[0] = request(3, 0, CLASS_CONTROL);
      held[1] = request(3, 64, CLASS_BULK);
      #800.0;
      if (request_transmitted[held[0]] || request_transmitted[held[1]]) fail("port 3 sent a request while disabled");
      expect_register(port_register(REG_DN_REQUESTS, 3), 32'(expected_dn_requests[3] - 2),
                      "DN_REQUESTS of the disabled port");
      write_register(port_register(REG_PORT_CONTROL, 3), 32'd1);
      wait_complete(held[0], 3000.0, "request held by PORT_CONTROL");
      wait_complete(held[1], 3000.0, "request held by PORT_CONTROL");
      note("registers: the held requests went out once port 3 was enabled");
    endtask

    task automatic test_link_cases();
      int refused [12];
      int id;
      int answered;
      int iso [6];
      int cut [PORTS];
      int before_stop [3];
      int cut_by_stop;
      real stop_ns;
      int stopped [6];
      int neighbour [2];
      int read_out [4];
      int cut_in_read;
      int tx_waiting [3];
      int waited;
      logic [31:0] value;
      real start;
      watchdog_ns = 60000.0;

      // Link reset held while requests keep arriving
      note("link cases: port 6 held in link reset while the engine keeps sending it requests");
      background_ports = 8'b0010_0001;
      request_reset(RESET_LINK_HOLD, 6);
      #200.0;
      read_register(port_register(REG_PORT_STATUS, 6), value);
      if (value[0]) fail("PORT_STATUS shows port 6 up during its link reset");
      for (int index = 0; index < 12; index++) begin
        refused[index] = request(6, (index % 4 == 1) ? 1024 : 0, CLASS_BULK);
        if (index % 3 == 2) #150.0;
      end
      foreach (refused[index]) wait_complete(refused[index], 5000.0, "request to a port in link reset");
      foreach (refused[index]) expect_status(refused[index], STATUS_LINK_RESET, "request to a port in link reset");
      request_reset(RESET_LINK_RELEASE, 6);
      start = now_ns();
      do read_register(port_register(REG_PORT_STATUS, 6), value);
      while (!value[0] && now_ns() - start < 1000.0);
      if (!value[0]) fail("port 6 not up 1000 ns after its link reset");
      id = request(6, 64, CLASS_BULK);
      wait_complete(id, 3000.0, "port 6 after its link reset");
      expect_status(id, STATUS_GOOD, "port 6 after its link reset");
      background_ports = '0;
      wait_idle(20000.0, "link cases held reset");

      // Isochronous OUTs with no response under a short timeout
      note("link cases: isochronous OUT requests with no response, tx_ready random, 2-tick timeout");
      write_register(REG_TIMEOUT, 32'd2);
      tx_ready_mode[5] = READY_RANDOM;
      tx_ready_percent[5] = 60;
      foreach (iso[index]) iso[index] = request(5, (index == 0) ? 512 : 16 * index - 16, CLASS_ISOCHRONOUS, 1'b1);
      wait_idle(20000.0, "link cases isochronous");
      foreach (iso[index]) expect_status(iso[index], STATUS_GOOD, "isochronous OUT");
      tx_ready_mode[5] = READY_ALWAYS;
      write_register(REG_TIMEOUT, 32'd200);

      // Link reset with a final answer waiting in the Rx buffer
      note("link cases: link reset of port 4 while its final answer waits in the Rx buffer");
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_HELD_LOW;
      answered = request(4, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 16);
      start = now_ns();
      while (request_answer_ns[answered] < 0.0 && now_ns() - start < 2000.0) core_cycles(8);
      if (request_answer_ns[answered] < 0.0)
        fail($sformatf("link cases: device of port 4 has no answer to request %0d after 2000 ns", answered));
      #600.0;
      link_reset(4, 10);
      #200.0;
      upstream_ready_mode = READY_ALWAYS;
      wait_complete(answered, 3000.0, "answer in the Rx buffer");
      expect_status(answered, STATUS_GOOD, "answer in the Rx buffer");
      upstream_always_ready = 1'b1;
      wait_idle(5000.0, "link cases answer in buffer");

      // Link clock stopped while the link is down and the core runs
      note("link cases: port 2's link goes down inside an Rx packet, with two answers held and an OUT queued, then its PHY stops the link clock");
      background_ports = 8'b0100_0001;
      before_stop[0] = request(2, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 16);
      before_stop[1] = request(2, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 16);
      wait_held(2, 2, 3000.0, "port 2 before its link clock stops");
      tx_ready_mode[2] = READY_HELD_LOW;
      before_stop[2] = request(2, 1024, CLASS_BULK);
      wait_sent(before_stop[2], 3000.0, "port 2 before its link clock stops");
      cut_by_stop = device_packet(2, 264, TYPE_DP, ADDRESS_BULK_DATA);
      start = now_ns();
      while (!(rx_current[2] == cut_by_stop && rx_word_index[2] >= 100) && now_ns() - start < 3000.0) core_cycles(2);
      request_reset(RESET_LINK_HOLD, 2);
      #(8 * LINK_PERIOD_NS);
      link_clock_stopped[2] = 1'b1;
      stop_ns = now_ns();
      note("link cases: port 2's link clock stopped; requests to it must end with link-reset completions");
      foreach (stopped[index]) begin
        stopped[index] = request(2, (index % 3 == 1) ? 1024 : 0, CLASS_BULK, 1'b0, index % 3 != 1, ANSWER_FINAL, 16);
        if (index % 3 == 2) #150.0;
      end
      neighbour[0] = request(3, 64, CLASS_BULK);
      neighbour[1] = request(3, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 40);
      foreach (before_stop[index]) wait_complete(before_stop[index], 5000.0, "request ended with port 2's clock stopped");
      foreach (stopped[index]) wait_complete(stopped[index], 5000.0, "request to port 2 with its clock stopped");
      foreach (before_stop[index]) expect_status(before_stop[index], STATUS_LINK_RESET, "request outstanding when port 2 went down");
      foreach (stopped[index]) expect_status(stopped[index], STATUS_LINK_RESET, "request to port 2 with its clock stopped");
      note($sformatf("link cases: %0d requests to port 2 ended with link-reset completions, the last %0.0f ns after the clock stopped",
                     $size(before_stop) + $size(stopped), last_completion(before_stop, stopped) - stop_ns));
      foreach (neighbour[index]) wait_complete(neighbour[index], 3000.0, "port 3 beside the stopped port 2");
      foreach (neighbour[index]) expect_status(neighbour[index], STATUS_GOOD, "port 3 beside the stopped port 2");
      read_register(port_register(REG_PORT_STATUS, 2), value);
      if (value[0]) fail("PORT_STATUS shows port 2 up with its link clock stopped");
      #400.0;

      // Restart the clock for the shortest legal reset before the link comes back
      note("link cases: port 2's link clock runs again, and its link reset ends 4 link cycles later");
      link_clock_stopped[2] = 1'b0;
      tx_ready_mode[2] = READY_ALWAYS;
      #(4 * LINK_PERIOD_NS);
      request_reset(RESET_LINK_RELEASE, 2);
      expect_port_back(2, "port 2 after its link clock stopped");

      // Link reset released before the clock returns
      note("link cases: port 7's link reset ends while its link clock is stopped, and the clock returns 300 ns later");
      background_ports = 8'b0100_0001;
      request_reset(RESET_LINK_HOLD, 7);
      #(8 * LINK_PERIOD_NS);
      link_clock_stopped[7] = 1'b1;
      #200.0;
      request_reset(RESET_LINK_RELEASE_STOPPED, 7);
      #300.0;
      read_register(port_register(REG_PORT_STATUS, 7), value);
      if (value[0]) fail("PORT_STATUS shows port 7 up before its link clock returned");
      link_clock_stopped[7] = 1'b0;
      expect_port_back(7, "port 7 after its link clock returned");

      // Core reset while one port's link clock is stopped
      note("link cases: core reset in mid-traffic while port 5's link is down and its link clock stopped");
      background_ports = 8'b0100_0001;
      request_reset(RESET_LINK_HOLD, 5);
      #(8 * LINK_PERIOD_NS);
      link_clock_stopped[5] = 1'b1;
      #300.0;
      core_reset(10);
      waited = 0;
      while (!s_axis_ready_seen && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      if (!s_axis_ready_seen) fail("s_axis_tready still low 400 cycles after a core reset with port 5's link clock stopped");
      else note($sformatf("link cases: s_axis_tready high %0d core cycles after the core reset, port 5's link clock stopped",
                          waited));
      expect_register(port_register(REG_PORT_STATUS, 5), port_status(DESC_DEPTH, PORT_BEAT_CREDIT, 1'b0),
                      "PORT_STATUS of port 5 after the core reset with its link clock stopped");
      foreach (stopped[index])
        stopped[index] = request(5, (index % 3 == 1) ? 1024 : 0, CLASS_BULK, 1'b0, index % 3 != 1, ANSWER_FINAL, 16);

      // Requests to the other ports go in once their own handshakes are over, since a port still in its
      // handshake counts as a port whose link is down
      start = now_ns();
      do begin
        bit others_up;
        core_cycles(4);
        others_up = 1'b1;
        for (int port = 0; port < PORTS; port++) if (port != 5) others_up &= rx_credit_seen[port];
        if (others_up) break;
      end while (now_ns() - start < 1000.0);
      for (int port = 0; port < PORTS; port++)
        if (port != 5 && !rx_credit_seen[port])
          fail($sformatf("rx_credit of port %0d low 1000 ns after the core reset with port 5's link clock stopped", port));
      neighbour[0] = request(4, 64, CLASS_BULK);
      neighbour[1] = request(4, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 40);
      foreach (stopped[index]) wait_complete(stopped[index], 5000.0, "request to port 5 after the core reset");
      foreach (stopped[index]) expect_status(stopped[index], STATUS_LINK_RESET, "request to port 5 after the core reset");
      foreach (neighbour[index]) wait_complete(neighbour[index], 3000.0, "port 4 after the core reset");
      foreach (neighbour[index]) expect_status(neighbour[index], STATUS_GOOD, "port 4 after the core reset");
      #200.0;
      note("link cases: port 5's link clock runs again, and its link reset ends 4 link cycles later");
      link_clock_stopped[5] = 1'b0;
      #(4 * LINK_PERIOD_NS);
      request_reset(RESET_LINK_RELEASE, 5);
      expect_port_back(5, "port 5 after the core reset with its clock stopped");
      background_ports = '0;
      wait_idle(10000.0, "link cases stopped link clocks");

      // Cut an Rx packet while the switch reads port 6's Rx buffer in every cycle, so that the cut waits for the
      // reads and the Rx FIFO finishes its handshake well after the Tx FIFO. The clock stops in that gap, and after
      // the core reset only the Tx FIFO's link half has to leave run, which it cannot do without a clock.
      note("link cases: port 6's link resets inside an Rx packet while the switch reads four packets from its Rx buffer");
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_HELD_LOW;
      foreach (read_out[index]) read_out[index] = device_packet(6, (index == 3) ? 232 : 264, TYPE_DP, ADDRESS_BULK_DATA);
      start = now_ns();
      while (rx_state[read_out[3]] != RX_SENT && now_ns() - start < 5000.0) core_cycles(8);
      cut_in_read = device_packet(6, 264, TYPE_DP, ADDRESS_BULK_DATA);
      start = now_ns();
      while (!(rx_current[6] == cut_in_read && rx_word_index[6] >= 20) && now_ns() - start < 3000.0) core_cycles(2);
      if (rx_current[6] != cut_in_read) fail("link cases: port 6 never started its fifth Rx packet behind a stalled m_axis");
      upstream_ready_mode = READY_ALWAYS;
      upstream_always_ready = 1'b1;
      #30.0;
      link_reset(6, 4);
      #100.0;
      link_clock_stopped[6] = 1'b1;
      note($sformatf("link cases: port 6's link clock stopped 100 ns after its link reset, rx_credit %0d", rx_credit_seen[6]));
      #100.0;
      core_reset(10);
      waited = 0;
      while (!s_axis_ready_seen && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      if (!s_axis_ready_seen) fail("s_axis_tready still low 400 cycles after a core reset with port 6's link clock stopped");
      foreach (tx_waiting[index])
        tx_waiting[index] = request(6, (index == 1) ? 256 : 0, CLASS_BULK, 1'b0, index != 1, ANSWER_FINAL, 16);
      start = now_ns();
      do begin
        bit others_up;
        core_cycles(4);
        others_up = 1'b1;
        for (int port = 0; port < PORTS; port++) if (port != 6) others_up &= rx_credit_seen[port];
        if (others_up) break;
      end while (now_ns() - start < 1000.0);
      read_register(port_register(REG_PORT_STATUS, 6), value);
      if (value[0]) fail("PORT_STATUS shows port 6 up after the core reset, with its Tx FIFO waiting for the link clock");
      neighbour[0] = request(7, 64, CLASS_BULK);
      neighbour[1] = request(7, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 40);
      foreach (tx_waiting[index]) wait_complete(tx_waiting[index], 3000.0, "request to port 6 after the core reset");
      foreach (tx_waiting[index]) expect_status(tx_waiting[index], STATUS_LINK_RESET, "request to port 6 after the core reset");
      foreach (neighbour[index]) wait_complete(neighbour[index], 3000.0, "port 7 after the core reset");
      foreach (neighbour[index]) expect_status(neighbour[index], STATUS_GOOD, "port 7 after the core reset");
      expect_register(port_register(REG_PORT_STATUS, 6), port_status(DESC_DEPTH, PORT_BEAT_CREDIT, 1'b0),
                      "PORT_STATUS of port 6 once its requests ended");

      // Restart the clock through the shortest legal link reset
      note("link cases: port 6's link reset is asserted with its clock stopped, the clock runs again and the reset ends 4 link cycles later");
      request_reset(RESET_LINK_HOLD_STOPPED, 6);
      link_clock_stopped[6] = 1'b0;
      #(4 * LINK_PERIOD_NS);
      request_reset(RESET_LINK_RELEASE, 6);
      expect_port_back(6, "port 6 after the core reset with its clock stopped");
      wait_idle(10000.0, "link cases Tx FIFO waiting for the clock");

      // Core reset in the middle of an Rx packet
      note("link cases: core reset while every port is in the middle of a 264-word packet");
      foreach (cut[port]) cut[port] = device_packet(port, 264, TYPE_DP, ADDRESS_BULK_DATA);
      start = now_ns();
      while (!(rx_current[2] == cut[2] && rx_word_index[2] >= 100) && now_ns() - start < 3000.0) core_cycles(2);
      if (!(rx_current[2] == cut[2] && rx_word_index[2] >= 100))
        fail("link cases: port 2's 264-word packet not past word 100 after 3000 ns");
      core_reset(10);
      start = now_ns();
      for (int port = 0; port < PORTS; port++) begin
        while (rx_current[port] == cut[port] && now_ns() - start < 3000.0) core_cycles(8);
        if (rx_current[port] == cut[port]) fail($sformatf("the rest of port %0d's cut packet was never taken", port));
      end
      note("link cases: the rest of every cut packet was taken and dropped");
      for (int port = 0; port < PORTS; port++) begin
        void'(device_packet(port, 12, TYPE_DP, ADDRESS_BULK_DATA));
        void'(device_packet(port, 4));
      end
      wait_idle(5000.0, "link cases after the core reset");
    endtask

    function automatic real last_completion(int first [3], int second [6]);
      real latest;
      latest = 0.0;
      foreach (first[index]) if (request_complete_ns[first[index]] > latest) latest = request_complete_ns[first[index]];
      foreach (second[index]) if (request_complete_ns[second[index]] > latest) latest = request_complete_ns[second[index]];
      return latest;
    endfunction

    // Wait for a port's link to come back, then send it requests both ways and a device packet
    task automatic expect_port_back(int port, string what);
      int recovered [3];
      logic [31:0] value;
      real start;
      start = now_ns();
      do read_register(port_register(REG_PORT_STATUS, port), value);
      while (!value[0] && now_ns() - start < 1000.0);
      if (!value[0]) fail($sformatf("%s: not up 1000 ns after its link reset", what));
      start = now_ns();
      while (!rx_credit_seen[port] && now_ns() - start < 1000.0) core_cycles(4);
      if (!rx_credit_seen[port]) fail($sformatf("%s: rx_credit low 1000 ns after its link reset", what));
      recovered[0] = request(port, 64, CLASS_BULK);
      recovered[1] = request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 40);
      recovered[2] = request(port, 256, CLASS_BULK);
      void'(device_packet(port, 12, TYPE_DP, ADDRESS_BULK_DATA));
      foreach (recovered[index]) wait_complete(recovered[index], 3000.0, what);
      foreach (recovered[index]) expect_status(recovered[index], STATUS_GOOD, what);
      note($sformatf("%s: link up, rx_credit high and three requests completed good", what));
    endtask

    // Scenarios of the protocol models, at the block's real sizes

    // Stall m_axis behind single-beat packets of ports 1 to 7. They fill the upstream staging to its last
    // beat, so the switch cannot read port 0.
    task automatic stall_upstream();
      upstream_always_ready = 1'b0;
      upstream_ready_mode = READY_HELD_LOW;
      for (int index = 0; index < 20; index++)
        for (int port = 1; port < PORTS; port++) void'(device_packet(port, 4));
      #400.0;
    endtask

    task automatic release_upstream();
      upstream_ready_mode = READY_ALWAYS;
      upstream_always_ready = 1'b1;
    endtask

    task automatic expect_order(int port, int mark, bit notice [$], int id [$], int status [$], string what);
      if (upstream_log_id[port].size() - mark != id.size()) begin
        fail($sformatf("%s: %0d packets went up on port %0d, expected %0d", what, upstream_log_id[port].size() - mark,
                       port, id.size()));
        return;
      end
      foreach (id[index])
        if (upstream_log_notice[port][mark + index] != notice[index] || upstream_log_id[port][mark + index] != id[index]
            || notice[index] && upstream_log_status[port][mark + index] != status[index])
          fail($sformatf("%s: packet %0d up on port %0d is %s %0d, expected %s %0d", what, index, port,
                         upstream_log_notice[port][mark + index] ? "notice of request" : "device packet",
                         upstream_log_id[port][mark + index], notice[index] ? "notice of request" : "device packet",
                         id[index]));
    endtask

    task automatic test_scenarios();
      int first;
      int second;
      int third;
      int fourth;
      int packet;
      int mark;
      int silent [DESC_DEPTH + 6];
      int accepted;
      int behind;
      int waiting [PARTITION_REQUESTS + 1];
      int credit_held [DESC_DEPTH];
      int returned;
      int held [3];
      int timed [DESC_DEPTH];
      int paused [PORTS];
      int paused_packet [PORTS];
      int marks [PORTS];
      int short_packets [DESC_DEPTH - 1];
      real ready_cycles;
      real tx_cycles;
      real reference_cycles;
      bit notice [$];
      int id [$];
      int status [$];
      real tick_ns;
      real start;
      longint packets_before;
      watchdog_ns = 60000.0;
      tick_ns = TIMEOUT_TICK_CYCLES * core_period_ns;

      // A grant and a completion on one port's credit in one cycle
      note("scenario credit_update_drops_completion: 48 requests to port 0, grants meeting completions");
      for (int index = 0; index < 48; index++) void'(request(0, 0, CLASS_CONTROL));
      wait_idle(10000.0, "credit_update_drops_completion");
      expect_register(port_register(REG_PORT_STATUS, 0), port_status(), "credit of port 0 after the burst");

      // Grants in successive cycles take different tags
      note("scenario search_skips_one_candidate: grants in successive cycles on ports 0 and 1");
      held[0] = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 8);
      held[1] = request(1, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 8);
      held[2] = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 8);
      wait_held(0, 2, 3000.0, "search_skips_one_candidate");
      wait_held(1, 1, 3000.0, "search_skips_one_candidate");
      expect_register(REG_TAGS, 32'd125, "free tags with three outstanding");
      release_held(1);
      release_held(0);
      wait_idle(5000.0, "search_skips_one_candidate");

      // A returned credit is granted again at once. With DESC_DEPTH requests a port, the credit runs out long
      // before the 128 tags, so the port's whole credit stands in for every tag.
      note($sformatf("scenario returned_tag_waits_for_search: port 1's credit out, %0d requests waiting, one comes back",
                     PARTITION_REQUESTS + 1));
      foreach (credit_held[index]) credit_held[index] = request(1, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 4);
      wait_held(1, DESC_DEPTH, 3000.0, "returned_tag_waits_for_search");
      foreach (waiting[index])
        waiting[index] = request(1, 0, CLASS_CONTROL, 1'b0, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 0, 1'b1);
      wait_started(waiting[PARTITION_REQUESTS], 2000.0, "returned_tag_waits_for_search", 1);
      #200.0;
      expect_register(port_register(REG_PORT_STATUS, 1), port_status(0, PORT_BEAT_CREDIT - DESC_DEPTH),
                      "credit of port 1 with every request out");
      if (request_transmitted[waiting[0]]) fail("returned_tag_waits_for_search: a request beyond credit was granted");
      if (s_axis_ready_seen)
        fail($sformatf("returned_tag_waits_for_search: s_axis_tready high with %0d requests beyond credit for a partition of %0d",
                       PARTITION_REQUESTS + 1, PARTITION_REQUESTS));
      returned = rx_answer_of[held_answers[1][0]];
      release_one_held(1);
      wait_transmitted(waiting[0], 2000.0, "returned_tag_waits_for_search");
      ready_cycles = (s_axis_ready_rise_ns - request_complete_first_ns[returned]) / core_period_ns;
      tx_cycles = (request_tx_start_ns[waiting[0]] - request_complete_first_ns[returned]) / core_period_ns;
      for (int port = 0; port < PORTS; port++) release_held(port);
      wait_idle(10000.0, "returned_tag_waits_for_search");

      // Measure header to link on an idle port as the reference for the Tx figure
      waiting[0] = request(1, 0, CLASS_CONTROL);
      wait_transmitted(waiting[0], 2000.0, "returned_tag_waits_for_search reference");
      reference_cycles = (request_tx_start_ns[waiting[0]] - request_header_ns[waiting[0]]) / core_period_ns;
      note($sformatf("scenario returned_tag_waits_for_search: completion on m_axis to s_axis_tready %0.1f cycles, to the reused request on the link %0.1f cycles, header to link on an idle port %0.1f cycles",
                     ready_cycles, tx_cycles, reference_cycles));
      $display("FIGURE completion_to_ready_cycles %0.1f", ready_cycles);
      if (ready_cycles > COMPLETION_TO_READY_CYCLES)
        fail($sformatf("returned_tag_waits_for_search: s_axis_tready rose %0.1f cycles after the completion, limit %0.0f",
                       ready_cycles, COMPLETION_TO_READY_CYCLES));

      // The reference also waits for its own grant, so allow it one cycle and a link cycle of crossing phase.
      if (tx_cycles > reference_cycles + 1.0 + 3.2 / core_period_ns)
        fail($sformatf("returned_tag_waits_for_search: the reused request reached the link %0.1f cycles after the completion, %0.1f on an idle port",
                       tx_cycles, reference_cycles));
      wait_idle(3000.0, "returned_tag_waits_for_search");

      // A late answer completes the next transaction of its endpoint
      note("scenario late_answer_completes_newer: answers of one endpoint matched oldest first, TIMEOUT 2");
      write_register(REG_TIMEOUT, 32'd2);
      first = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE, 4, 0, 40.0, 0, 1'b0, 110, 1);
      second = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE, 4, 0, 40.0, 0, 1'b0, 110, 1);
      wait_transmitted(second, 2000.0, "late_answer_completes_newer");
      #40.0;
      void'(answer_packet(0, 4, 110, 1, 1'b1));
      wait_complete(first, 2000.0, "late_answer_completes_newer");
      expect_status(first, STATUS_GOOD, "answer meant for the second request");
      wait_complete(second, 3000.0, "late_answer_completes_newer");
      expect_status(second, STATUS_TIMEOUT, "second request");
      third = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE, 4, 0, 40.0, 0, 1'b0, 110, 1);
      wait_complete(third, 3000.0, "late_answer_completes_newer");
      expect_status(third, STATUS_TIMEOUT, "third request");
      fourth = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE, 4, 0, 40.0, 0, 1'b0, 110, 1);
      wait_transmitted(fourth, 2000.0, "late_answer_completes_newer");
      #40.0;
      void'(answer_packet(0, 4, 110, 1, 1'b1));
      wait_complete(fourth, 2000.0, "late_answer_completes_newer");
      expect_status(fourth, STATUS_GOOD, "fourth request, completed by the late answer to the third");
      void'(answer_packet(0, 4, 110, 1, 1'b1));
      wait_idle(3000.0, "late_answer_completes_newer");

      // A matched packet holds its transaction's timer
      note("scenario match_outlives_transaction: on every port, an answer paused for 3 ticks inside the packet, TIMEOUT 1");
      write_register(REG_TIMEOUT, 32'd1);
      for (int port = 0; port < PORTS; port++) begin
        marks[port] = upstream_log_id[port].size();
        paused[port] = request(port, 64, CLASS_BULK, 1'b0, 1'b0, ANSWER_NONE, 4, 0, 40.0, 0, 1'b0, 111, 2);
      end
      foreach (paused[port]) wait_transmitted(paused[port], 2000.0, "match_outlives_transaction");
      #40.0;
      for (int port = 0; port < PORTS; port++) begin
        paused_packet[port] = answer_packet(port, 20, 111, 2, 1'b0);
        rx_pause_word[paused_packet[port]] = 10;
        rx_pause_ns[paused_packet[port]] = 3.0 * tick_ns;
      end
      foreach (paused[port]) wait_complete(paused[port], 5000.0, "match_outlives_transaction");
      for (int port = 0; port < PORTS; port++) begin
        expect_status(paused[port], STATUS_TIMEOUT, "transaction whose answer paused");
        notice = '{1'b0, 1'b1};
        id = '{paused_packet[port], paused[port]};
        status = '{0, STATUS_TIMEOUT};
        expect_order(port, marks[port], notice, id, status, "match_outlives_transaction");
      end
      wait_idle(3000.0, "match_outlives_transaction");

      // Completion notices have descriptors of their own
      note($sformatf("scenario notice_takes_rx_descriptor: %0d timeouts behind a stalled m_axis, TIMEOUT 1", DESC_DEPTH));
      stall_upstream();
      mark = upstream_log_id[0].size();
      foreach (timed[index]) timed[index] = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE, 4, 0, 40.0, 0, 1'b0, 112, 0);
      wait_transmitted(timed[DESC_DEPTH - 1], 3000.0, "notice_takes_rx_descriptor");
      #(2.5 * tick_ns);
      if (!rx_credit_seen[0]) fail($sformatf("notice_takes_rx_descriptor: rx_credit of port 0 low with %0d notices waiting", DESC_DEPTH));
      packet = answer_packet(0, 4, 112, 0, 1'b1);
      start = now_ns();
      while (rx_state[packet] != RX_SENT && now_ns() - start < 2000.0) core_cycles(8);
      if (rx_state[packet] != RX_SENT)
        fail($sformatf("notice_takes_rx_descriptor: answer %0d not sent on port 0's Rx link after 2000 ns", packet));
      release_upstream();
      wait_idle(5000.0, "notice_takes_rx_descriptor");
      notice.delete();
      id.delete();
      status.delete();
      foreach (timed[index]) begin
        notice.push_back(1'b1);
        id.push_back(timed[index]);
        status.push_back(STATUS_TIMEOUT);
      end
      notice.push_back(1'b0);
      id.push_back(packet);
      status.push_back(0);
      expect_order(0, mark, notice, id, status, "notice_takes_rx_descriptor");
      expect_register(port_register(REG_PORT_STATUS, 0), port_status(), "credit of port 0 after the notices");

      // A notice waits behind the packets already in the Rx buffer
      note("scenario notice_finds_no_descriptor: flush notice, answer and timeout notice in order, TIMEOUT 1");
      stall_upstream();
      mark = upstream_log_id[0].size();
      request_reset(RESET_LINK_HOLD, 0);
      first = request(0, 0, CLASS_ISOCHRONOUS, 1'b1);
      #300.0;
      request_reset(RESET_LINK_RELEASE, 0);
      #300.0;
      second = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_PARTIAL, 8, 0, 40.0, 0, 1'b0, 113, 0);
      wait_transmitted(second, 2000.0, "notice_finds_no_descriptor");
      #(2.5 * tick_ns);
      release_upstream();
      wait_idle(5000.0, "notice_finds_no_descriptor");
      notice = '{1'b1, 1'b0, 1'b1};
      id = '{first, rx_count - 1, second};
      status = '{STATUS_LINK_RESET, 0, STATUS_TIMEOUT};
      expect_order(0, mark, notice, id, status, "notice_finds_no_descriptor");
      expect_register(port_register(REG_PORT_STATUS, 0), port_status(), "credit of port 0 after the flush");

      // A link reset keeps the count of complete packets in the Rx buffer
      note($sformatf("scenario link_reset_clears_rx_count: %0d packets held in the Rx buffer across a link reset",
                     DESC_DEPTH - 1));
      stall_upstream();
      foreach (short_packets[index]) short_packets[index] = device_packet(0, 1, TYPE_ITP);
      start = now_ns();
      while (rx_state[short_packets[DESC_DEPTH - 2]] != RX_SENT && now_ns() - start < 2000.0) core_cycles(8);
      #100.0;
      if (rx_credit_seen[0]) fail($sformatf("link_reset_clears_rx_count: rx_credit high with %0d packets in the Rx buffer", DESC_DEPTH - 1));
      #(ANSWER_SETTLE_NS);
      link_reset(0, 8);
      start = now_ns();
      while (now_ns() - start < 400.0) begin
        core_cycles(4);
        if (rx_credit_seen[0]) begin
          fail("link_reset_clears_rx_count: rx_credit rose after the link reset with the Rx buffer still full");
          break;
        end
      end
      release_upstream();
      wait_idle(5000.0, "link_reset_clears_rx_count");
      start = now_ns();
      while (!rx_credit_seen[0] && now_ns() - start < 500.0) core_cycles(4);
      if (!rx_credit_seen[0]) fail("link_reset_clears_rx_count: rx_credit stayed low after the packets went up");
      expect_register(port_register(REG_PORT_STATUS, 0), port_status(), "credit of port 0 after the link reset");

      // With timeouts off only a link reset frees a silent device's credit
      note($sformatf("scenario timeouts_off_silent_device: %0d silent transactions and six more waiting, TIMEOUT 0",
                     DESC_DEPTH));
      write_register(REG_TIMEOUT, 32'd0);
      for (int index = 0; index < DESC_DEPTH; index++)
        silent[index] = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE, 4, 0, 40.0, 0, 1'b0, 114, 0);
      wait_transmitted(silent[DESC_DEPTH - 1], 3000.0, "timeouts_off_silent_device");
      for (int index = DESC_DEPTH; index < DESC_DEPTH + 6; index++)
        silent[index] = request(0, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_NONE, 4, 0, 40.0, 0, 1'b1, 114, 0);

      // Queue the request to port 1 once the engine has started the one that no partition slot can take, so
      // that it follows it on s_axis instead of overtaking it by the engine's round-robin.
      start = now_ns();
      while (request_state[silent[DESC_DEPTH + PARTITION_REQUESTS]] == REQUEST_QUEUED && now_ns() - start < 2000.0)
        core_cycles(1);
      behind = request(1, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 4);
      #200.0;
      packets_before = expected_up_packets[0] + expected_up_packets[1];
      #(3.0 * tick_ns);
      accepted = 0;
      for (int index = DESC_DEPTH; index < DESC_DEPTH + 6; index++)
        accepted += (request_state[silent[index]] == REQUEST_SENT);
      if (s_axis_ready_seen || accepted != PARTITION_REQUESTS || request_state[behind] == REQUEST_SENT
          || request_state[behind] == REQUEST_COMPLETED)
        fail($sformatf("timeouts_off_silent_device: %0d requests taken for a partition of %0d with no credit, s_axis_tready %0d, request to port 1 behind them %s",
                       accepted, PARTITION_REQUESTS, s_axis_ready_seen,
                       request_state[behind] == REQUEST_SENT || request_state[behind] == REQUEST_COMPLETED ? "taken" : "waiting"));
      if (expected_up_packets[0] + expected_up_packets[1] != packets_before)
        fail("timeouts_off_silent_device: packets went up while the device was silent");
      request_reset(RESET_LINK_HOLD, 0);
      foreach (silent[index]) wait_complete(silent[index], 3000.0, "timeouts_off_silent_device");
      foreach (silent[index]) expect_status(silent[index], STATUS_LINK_RESET, "silent transaction");
      request_reset(RESET_LINK_RELEASE, 0);
      wait_complete(behind, 3000.0, "timeouts_off_silent_device");
      expect_status(behind, STATUS_GOOD, "request behind the full partition");
      write_register(REG_TIMEOUT, 32'd200);
    endtask

    task automatic run(string name);
      case (name)
        "workload": test_workload();
        "resets": test_resets();
        "reset_cases": test_reset_cases();
        "tags": test_tags();
        "sizes": test_sizes();
        "short_bursts": test_short_bursts();
        "timeouts": test_timeouts();
        "short_core_reset": short_core_reset();
        "short_register_reset": short_register_reset();
        "timeout_zero_lapse": timeout_zero_lapse();
        "classes": test_classes();
        "registers": test_registers();
        "link_cases": test_link_cases();
      "scenarios": test_scenarios();
        default: begin
          fail($sformatf("unknown test %s", name));
          end_run();
        end
      endcase
      finish_run();
    endtask

  endclass

endpackage
