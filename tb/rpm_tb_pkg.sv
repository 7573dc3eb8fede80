// Palomara-RPM bench package
`timescale 1ns/1ps

package rpm_tb_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int DESC_DEPTH = 8;
  localparam int ENGINE_TAGS = 128;
  localparam int MAX_REQUESTS = 16384;
  localparam int MAX_RX_PACKETS = 16384;
  localparam int RX_MAX_WORDS = 264;
  localparam int REQUEST_MAX_BEATS = 65;
  localparam int PORT_BEAT_CREDIT = 256;
  localparam int PARTITION_REQUESTS = 4;
  localparam int PARTITION_BEATS = 16;
  localparam int TIMEOUT_TICK_CYCLES = 256;

  // Completion on m_axis to s_axis_tready, freed by a grant that reuses the returned credit. A grant 5
  // cycles after the completion leaves its slice shows here as 4 cycles, and the 6-cycle limit allows one more.
  localparam real COMPLETION_TO_READY_CYCLES = 5.0;

  // A complete Rx packet is taken to be in the Rx buffer this long after its last word.
  localparam real ANSWER_SETTLE_NS = 500.0;

  // The specification gives no latency for the link ports of a core reset or for a Tx packet that a reset
  // cuts, so these are judged this long after the pin.
  localparam real RESET_SETTLE_NS = 20.0;

  // Port latencies of each reset, in rising edges of its clock from edge 0, the first at which its pin is
  // low. The release edge R is the first at which the pin is high again.
  localparam int CORE_RESET_FIRST_EDGE = 2;
  localparam int CORE_RESET_STREAM_AFTER = 3;
  localparam int CORE_RESET_REGISTER_AFTER = 3;
  localparam int AXIL_RESET_FIRST_EDGE = 2;
  localparam int AXIL_RESET_AFTER = 1;
  localparam int LINK_RESET_FIRST_EDGE = 3;

  localparam real LINK_PERIOD_NS = 3.2;

  // packet types and subtypes
  localparam logic [4:0] TYPE_TP = 5'h04;
  localparam logic [4:0] TYPE_DP = 5'h08;
  localparam logic [4:0] TYPE_ITP = 5'h0C;
  localparam logic [4:0] TYPE_NOTICE = 5'h1F;
  localparam logic [3:0] SUBTYPE_ACK = 4'd1;
  localparam logic [3:0] SUBTYPE_STATUS = 4'd4;
  localparam logic [3:0] SUBTYPE_STALL = 4'd5;
  localparam logic [3:0] SUBTYPE_NOTIFICATION = 4'd6;

  // completion status
  localparam int STATUS_GOOD = 0;
  localparam int STATUS_DEVICE_ERROR = 1;
  localparam int STATUS_TIMEOUT = 2;
  localparam int STATUS_LINK_RESET = 3;

  // transfer classes
  localparam int CLASS_CONTROL = 0;
  localparam int CLASS_BULK = 1;
  localparam int CLASS_INTERRUPT = 2;
  localparam int CLASS_ISOCHRONOUS = 3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_TAGS = 12'h008;
  localparam logic [11:0] REG_LAST_ERROR_LO = 12'h010;
  localparam logic [11:0] REG_LAST_ERROR_HI = 12'h014;
  localparam logic [11:0] REG_PORT_CONTROL = 12'h100;
  localparam logic [11:0] REG_PORT_STATUS = 12'h104;
  localparam logic [11:0] REG_DN_REQUESTS = 12'h108;
  localparam logic [11:0] REG_UP_PACKETS = 12'h10C;
  localparam logic [11:0] REG_COMPLETIONS = 12'h110;
  localparam logic [11:0] REG_ERROR_COMPLETIONS = 12'h114;
  localparam logic [11:0] REG_PERIODIC_REQUESTS = 12'h118;
  localparam logic [11:0] REG_LENGTH_ERRORS = 12'h11C;
  localparam logic [31:0] ID_VALUE = 32'h52504D01;
  localparam int TIMEOUT_RESET_VALUE = 200;

  // Unsolicited device packets use addresses that no request is given.
  localparam logic [6:0] ADDRESS_MISMATCH = 7'd125;
  localparam logic [6:0] ADDRESS_BULK_DATA = 7'd126;
  localparam logic [6:0] ADDRESS_NOTIFICATION = 7'd127;

  typedef enum int {
    REQUEST_QUEUED,
    REQUEST_STARTED,
    REQUEST_SENT,
    REQUEST_COMPLETED,
    REQUEST_CANCELLED
  } request_state_t;

  typedef enum int {
    ANSWER_FINAL,
    ANSWER_DATA,
    ANSWER_STALL,
    ANSWER_NONE,
    ANSWER_LATE,
    ANSWER_MISMATCH,
    ANSWER_HOLD,
    ANSWER_PARTIAL
  } answer_kind_t;

  typedef enum int {
    RX_PLANNED,
    RX_SENDING,
    RX_SENT,
    RX_RECEIVED,
    RX_LOST,
    RX_DROPPED
  } rx_state_t;

  // run state
  real core_period_ns = 1.176;
  int error_count = 0;
  int timeout_ticks = TIMEOUT_RESET_VALUE;
  real timeout_changed_ns = 0.0;
  bit upstream_always_ready = 1'b1;
  real upstream_ready_since_ns = 0.0;

  // bench knobs
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD_LOW = 2;
  int tx_ready_mode [PORTS] = '{default: 0};
  int tx_ready_percent [PORTS] = '{default: 70};
  int rx_gap_percent [PORTS] = '{default: 0};
  bit rx_enable [PORTS] = '{default: 1'b1};
  int engine_gap_percent = 0;
  bit engine_enable = 1'b1;
  int upstream_ready_mode = 0;
  int upstream_ready_percent = 70;

  // agent state that the tests watch
  int rx_word_index [PORTS] = '{default: 0};
  int rx_current [PORTS] = '{default: -1};
  int credit_low_cycles [PORTS] = '{default: 0};
  int last_error_request = -1;

  // requests
  int request_count = 0;
  int request_port [MAX_REQUESTS] = '{default: 0};
  int request_tag [MAX_REQUESTS] = '{default: 0};
  int request_length [MAX_REQUESTS] = '{default: 0};
  int request_beats [MAX_REQUESTS] = '{default: 0};
  int request_last_bytes [MAX_REQUESTS] = '{default: 0};
  logic [15:0] request_last_keep [MAX_REQUESTS] = '{default: '0};
  int request_class [MAX_REQUESTS] = '{default: 0};
  bit request_no_response [MAX_REQUESTS] = '{default: '0};
  bit request_direction_in [MAX_REQUESTS] = '{default: '0};
  logic [6:0] request_address [MAX_REQUESTS] = '{default: '0};
  logic [3:0] request_endpoint [MAX_REQUESTS] = '{default: '0};
  bit request_ignore_credit [MAX_REQUESTS] = '{default: '0};
  answer_kind_t answer_kind [MAX_REQUESTS] = '{default: ANSWER_FINAL};
  int answer_words [MAX_REQUESTS] = '{default: 0};
  int answer_count [MAX_REQUESTS] = '{default: 0};
  real answer_delay_ns [MAX_REQUESTS] = '{default: 0.0};
  request_state_t request_state [MAX_REQUESTS] = '{default: REQUEST_QUEUED};
  bit request_transmitted [MAX_REQUESTS] = '{default: '0};
  int request_status [MAX_REQUESTS] = '{default: 0};
  int request_link_epoch [MAX_REQUESTS] = '{default: 0};
  bit request_started_in_reset [MAX_REQUESTS] = '{default: '0};
  real request_release_ns [MAX_REQUESTS] = '{default: 0.0};
  real request_start_ns [MAX_REQUESTS] = '{default: 0.0};
  real request_transmit_ns [MAX_REQUESTS] = '{default: 0.0};
  real request_answer_ns [MAX_REQUESTS] = '{default: 0.0};
  real request_complete_ns [MAX_REQUESTS] = '{default: 0.0};
  real request_complete_first_ns [MAX_REQUESTS] = '{default: 0.0};
  real request_header_ns [MAX_REQUESTS] = '{default: 0.0};
  real request_tx_start_ns [MAX_REQUESTS] = '{default: 0.0};

  // device packets
  int rx_count = 0;
  int rx_port [MAX_RX_PACKETS] = '{default: 0};
  int rx_words [MAX_RX_PACKETS] = '{default: 0};
  logic [4:0] rx_type [MAX_RX_PACKETS] = '{default: '0};
  logic [3:0] rx_subtype [MAX_RX_PACKETS] = '{default: '0};
  logic [6:0] rx_address [MAX_RX_PACKETS] = '{default: '0};
  logic [3:0] rx_endpoint [MAX_RX_PACKETS] = '{default: '0};
  bit rx_final [MAX_RX_PACKETS] = '{default: '0};
  bit rx_direction_in [MAX_RX_PACKETS] = '{default: '0};
  bit rx_priority [MAX_RX_PACKETS] = '{default: '0};
  int rx_answer_of [MAX_RX_PACKETS] = '{default: 0};
  int rx_stray_sop_word [MAX_RX_PACKETS] = '{default: 0};
  int rx_junk_before [MAX_RX_PACKETS] = '{default: 0};
  int rx_pause_word [MAX_RX_PACKETS] = '{default: 0};
  real rx_pause_ns [MAX_RX_PACKETS] = '{default: 0.0};
  rx_state_t rx_state [MAX_RX_PACKETS] = '{default: RX_PLANNED};
  bit rx_optional [MAX_RX_PACKETS] = '{default: '0};
  real rx_release_ns [MAX_RX_PACKETS] = '{default: 0.0};
  real rx_end_ns [MAX_RX_PACKETS] = '{default: 0.0};

  // per-port queues and credit
  int engine_queue [PORTS][$];
  int outstanding_list [PORTS][$];
  bit request_partial_seen [MAX_REQUESTS] = '{default: '0};
  int tx_expected [PORTS][$];
  int rx_expected [PORTS][$];
  int device_queue [PORTS][$];
  int held_answers [PORTS][$];
  int credit_requests [PORTS] = '{default: 0};
  int credit_beats [PORTS] = '{default: 0};
  int port_serial [PORTS] = '{default: 0};
  int tag_owner [ENGINE_TAGS] = '{default: 0};
  int next_engine_tag = 0;
  int engine_tags_free = ENGINE_TAGS;

  // assembled packets, handed over by the monitors
  logic [31:0] tx_words [PORTS][$];
  real tx_packet_start_ns [PORTS] = '{default: 0.0};

  // upstream packets of each port in arrival order: a notice's request, or a device packet's number
  bit upstream_log_notice [PORTS][$];
  int upstream_log_id [PORTS][$];
  int upstream_log_status [PORTS][$];
  logic [127:0] upstream_data [$];
  logic [15:0] upstream_keep [$];
  real upstream_start_ns = 0.0;
  bit upstream_in_packet = '0;

  // resets
  bit core_in_reset = '0;
  int core_reset_count = 0;
  real core_reset_assert_ns = -1.0e9;
  real core_reset_release_ns = -1.0e9;
  bit link_in_reset [PORTS] = '{default: '0};
  int link_reset_count [PORTS] = '{default: 0};
  real link_reset_assert_ns [PORTS] = '{default: 0.0};
  real link_reset_release_ns [PORTS] = '{default: 0.0};
  bit axil_in_reset = '0;
  int axil_reset_count = 0;
  real axil_reset_assert_ns = -1.0e9;
  real axil_reset_release_ns = -1.0e9;

  // Reset edges, counted by the clock generators just before each rising edge, so that every process at
  // that edge sees the same count. An index is -1 outside a reset, and a release edge -1 while the pin is low.
  int core_reset_edge = -1;
  int core_release_edge = -1;
  real core_release_edge_ns = -1.0e9;
  int axil_reset_edge = -1;
  int axil_release_edge = -1;
  int link_reset_edge [PORTS] = '{default: -1};
  int link_release_edge [PORTS] = '{default: -1};

  // expected register counters
  int expected_dn_requests [PORTS] = '{default: 0};
  int expected_up_packets [PORTS] = '{default: 0};
  int expected_completions [PORTS] = '{default: 0};
  int expected_error_completions [PORTS] = '{default: 0};
  int expected_periodic_requests [PORTS] = '{default: 0};
  int expected_length_errors [PORTS] = '{default: 0};

  // traffic tallies for figures and summaries
  longint rx_link_words = 0;
  longint tx_link_words = 0;
  longint upstream_beats = 0;
  longint downstream_beats = 0;
  real last_handshake_ns = 0.0;
  int status_tally [4] = '{default: 0};
  int unmatched_tally = 0;
  int race_answered = 0;
  int race_timed_out = 0;

  // Events and requests between the runs and the bench processes
  event core_tick;

  typedef enum int {
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_WRITE_READ,
    ACCESS_READ_CUT,
    ACCESS_WRITE_CUT
  } access_kind_t;

  access_kind_t access_kind = ACCESS_READ;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [3:0] access_strobe = '0;
  bit access_at_negedge = '0;
  bit access_pending = '0;
  logic [31:0] access_read_data = '0;
  logic [1:0] access_response = '0;
  int access_order = 0;
  bit axil_aborted = '0;
  real axil_response_ns = 0.0;
  int access_reset_cycles = 2;

  typedef enum int {
    RESET_CORE,
    RESET_AXIL,
    RESET_LINK,
    RESET_LINK_HOLD,
    RESET_LINK_RELEASE,
    RESET_LINK_HOLD_STOPPED,
    RESET_LINK_RELEASE_STOPPED,
    RESET_RELEASE_ALL
  } reset_kind_t;

  reset_kind_t reset_kind = RESET_CORE;
  int reset_port = 0;
  int reset_cycles = 0;
  bit reset_pending = '0;

  // Link reset pulses that run on every port at once, beside the one-at-a-time reset driver
  bit link_pulse_pending [PORTS] = '{default: 1'b0};
  int link_pulse_cycles [PORTS] = '{default: 4};

  // Link clocks that a run has stopped, as a PHY does while its link is down
  bit link_clock_stopped [PORTS] = '{default: 1'b0};


  // pins that the runs watch
  bit rx_credit_seen [PORTS] = '{default: '0};
  bit s_axis_ready_seen = '0;
  real s_axis_ready_rise_ns = 0.0;

  // run control
  string test_name;
  real watchdog_ns = 200000.0;
  bit ending = '0;

  // traffic generator controls
  bit line_rate_traffic = '0;
  int pattern_step [PORTS] = '{default: 0};
  logic [PORTS-1:0] background_ports = '0;
  logic [PORTS-1:0] stream_ports = '0;
  int stream_step [PORTS] = '{default: 0};
  bit stream_short_packets = '0;

  function automatic real now_ns();
    return $realtime;
  endfunction

  // After a link reset ends, the FIFO handshake needs at least the link half's synchronizer and its parked
  // state (2 link cycles), the core half's synchronizer (1 core cycle) and 16 cycles of parked seen, and the
  // link half's synchronizer and its run state (2 link cycles) before pN_rx_credit can rise.
  function automatic real link_restart_ns();
    return 4.0 * LINK_PERIOD_NS + 17.0 * core_period_ns;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic logic [31:0] mix(int key, int index);
    logic [31:0] value;
    value = 32'(key) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA6B + 32'h27D4EB2F;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic logic [15:0] keep_mask(int bytes);
    return 16'((17'd1 << bytes) - 17'd1);
  endfunction

  function automatic int header_beats(int length);
    if (length > 1024) return REQUEST_MAX_BEATS;
    return 1 + (length + 15) / 16;
  endfunction

  // Run setup

  function automatic void clear_run_state();
    for (int tag = 0; tag < ENGINE_TAGS; tag++) tag_owner[tag] = -1;
    for (int port = 0; port < PORTS; port++) begin
      link_reset_assert_ns[port] = -1.0e9;
      link_reset_release_ns[port] = -1.0e9;
    end
    timeout_changed_ns = 0.0;
  endfunction

  function automatic void reset_engine_credit();
    for (int port = 0; port < PORTS; port++) begin
      credit_requests[port] = DESC_DEPTH;
      credit_beats[port] = PORT_BEAT_CREDIT;
    end
  endfunction

  function automatic logic [31:0] port_status(int requests = DESC_DEPTH, int beats = PORT_BEAT_CREDIT,
                                              bit link_up = 1'b1);
    return {16'd0, 9'(beats), 6'(requests), link_up};
  endfunction

  function automatic void clear_counters();
    for (int port = 0; port < PORTS; port++) begin
      expected_dn_requests[port] = 0;
      expected_up_packets[port] = 0;
      expected_completions[port] = 0;
      expected_error_completions[port] = 0;
      expected_periodic_requests[port] = 0;
      expected_length_errors[port] = 0;
    end
  endfunction

  // Request creation

  function automatic int new_request(int port, int length, int transfer_class = CLASS_BULK,
                                     bit no_response = 1'b0, bit direction_in = 1'b0,
                                     answer_kind_t kind = ANSWER_FINAL, int words = 4,
                                     int count = 0, real delay_ns = 40.0, int beat_change = 0,
                                     bit ignore_credit = 1'b0, real release_ns = 0.0, int address = -1,
                                     int endpoint = -1);
    int id;
    int serial;
    int beats;
    id = request_count;
    if (id >= MAX_REQUESTS) begin
      fail("request table full");
      return 0;
    end
    request_count++;
    serial = port_serial[port];
    port_serial[port]++;
    beats = header_beats(length);
    request_port[id] = port;
    request_tag[id] = -1;
    request_length[id] = length;
    request_beats[id] = beats + beat_change;
    if (request_beats[id] < 1) request_beats[id] = 1;
    request_last_bytes[id] = (length == 0 || beat_change != 0) ? 16 : length - 16 * (beats - 2);
    request_last_keep[id] = keep_mask(request_last_bytes[id]);
    request_class[id] = transfer_class;
    request_no_response[id] = no_response;
    request_direction_in[id] = direction_in;
    request_address[id] = (address >= 0) ? 7'(address) : 7'(1 + (serial / 16) % 100);
    request_endpoint[id] = (endpoint >= 0) ? 4'(endpoint) : 4'(serial % 16);
    request_partial_seen[id] = 1'b0;
    request_ignore_credit[id] = ignore_credit;
    answer_kind[id] = kind;
    answer_words[id] = words;
    answer_count[id] = count;
    answer_delay_ns[id] = delay_ns;
    request_state[id] = REQUEST_QUEUED;
    request_transmitted[id] = 1'b0;
    request_status[id] = -1;
    request_release_ns[id] = release_ns;
    request_answer_ns[id] = -1.0;
    engine_queue[port].push_back(id);
    return id;
  endfunction

  function automatic logic [31:0] request_word(int id, int index, bit as_sent = 1'b0);
    logic [31:0] word;
    case (index)
      0: word = {request_address[id], 20'(id), (request_length[id] == 0) ? TYPE_TP : TYPE_DP};
      1: word = {16'(request_length[id]), (request_length[id] == 0) ? SUBTYPE_ACK : 4'd0,
                 request_endpoint[id], request_direction_in[id], 1'b0, 1'b0, 5'(id)};
      2: begin
        word = {29'(id * 3 + 1), request_no_response[id], 2'(request_class[id])};
        if (as_sent) word[2:0] = 3'b000;
      end
      3: word = {8'hC3, 24'(id)};
      default: word = mix(id, index);
    endcase
    return word;
  endfunction

  function automatic logic [127:0] request_beat(int id, int beat);
    logic [127:0] data;
    for (int word = 0; word < 4; word++) data[32 * word +: 32] = request_word(id, 4 * beat + word);
    return data;
  endfunction

  function automatic logic [15:0] request_keep(int id, int beat);
    if (beat == request_beats[id] - 1) return request_last_keep[id];
    return 16'hFFFF;
  endfunction

  // Words of the last beat that go to the link: those with any byte enable set, in order
  function automatic int last_beat_words(int id, output int word [4]);
    int count;
    count = 0;
    for (int index = 0; index < 4; index++)
      if (request_last_keep[id][4 * index +: 4] != 4'd0) begin
        word[count] = index;
        count++;
      end
    return count;
  endfunction

  // Beats forwarded to the port: up to tlast, and never past the beat that the length gives
  function automatic int request_forwarded_beats(int id);
    int length_beats;
    length_beats = header_beats(request_length[id]);
    return (request_beats[id] < length_beats) ? request_beats[id] : length_beats;
  endfunction

  function automatic int request_tx_words(int id);
    int forwarded;
    int word [4];
    forwarded = request_forwarded_beats(id);
    if (forwarded == request_beats[id] && forwarded > 1) return 4 * (forwarded - 1) + last_beat_words(id, word);
    return 4 * forwarded;
  endfunction

  function automatic logic [31:0] request_tx_word(int id, int index);
    int forwarded;
    int word [4];
    forwarded = request_forwarded_beats(id);
    if (forwarded == request_beats[id] && forwarded > 1 && index >= 4 * (forwarded - 1)) begin
      void'(last_beat_words(id, word));
      return request_word(id, 4 * (forwarded - 1) + word[index - 4 * (forwarded - 1)], 1'b1);
    end
    return request_word(id, index, 1'b1);
  endfunction

  function automatic bit link_reset_overlap(int id);
    return request_link_epoch[id] != link_reset_count[request_port[id]] || request_started_in_reset[id];
  endfunction

  // Engine credit and tags

  function automatic int engine_free_tag();
    if (engine_tags_free == 0) return -1;
    for (int step = 0; step < ENGINE_TAGS; step++) begin
      int tag;
      tag = (next_engine_tag + step) % ENGINE_TAGS;
      if (tag_owner[tag] < 0) return tag;
    end
    return -1;
  endfunction

  function automatic bit engine_may_start(int id);
    int port;
    port = request_port[id];
    if (now_ns() < request_release_ns[id]) return 1'b0;
    if (engine_free_tag() < 0) return 1'b0;
    if (request_ignore_credit[id]) return 1'b1;
    return credit_requests[port] >= 1 && credit_beats[port] >= header_beats(request_length[id]);
  endfunction

  function automatic void engine_start(int id);
    int port;
    int tag;
    port = request_port[id];
    tag = engine_free_tag();
    next_engine_tag = (tag + 1) % ENGINE_TAGS;
    tag_owner[tag] = id;
    engine_tags_free--;
    request_tag[id] = tag;
    credit_requests[port] -= 1;
    credit_beats[port] -= header_beats(request_length[id]);
    request_state[id] = REQUEST_STARTED;
    request_start_ns[id] = now_ns();
    request_link_epoch[id] = link_reset_count[port];
    request_started_in_reset[id] = link_in_reset[port] || now_ns() < link_reset_release_ns[port] + 200.0
                                   || now_ns() < core_reset_release_ns + 300.0;
    tx_expected[port].push_back(id);
    outstanding_list[port].push_back(id);
    expected_dn_requests[port]++;
    if (request_class[id] == CLASS_INTERRUPT || request_class[id] == CLASS_ISOCHRONOUS)
      expected_periodic_requests[port]++;
    if (request_beats[id] != header_beats(request_length[id])) expected_length_errors[port]++;
  endfunction

  function automatic void request_finish(int id, int status);
    int port;
    port = request_port[id];
    request_state[id] = REQUEST_COMPLETED;
    request_status[id] = status;
    foreach (outstanding_list[port][index])
      if (outstanding_list[port][index] == id) begin
        outstanding_list[port].delete(index);
        break;
      end
    request_complete_ns[id] = now_ns();
    request_complete_first_ns[id] = upstream_start_ns;
    tag_owner[request_tag[id]] = -1;
    engine_tags_free++;
    credit_requests[port] += 1;
    credit_beats[port] += header_beats(request_length[id]);
    status_tally[status]++;
    if (status != STATUS_GOOD) last_error_request = id;
    if (status == STATUS_LINK_RESET && !request_transmitted[id])
      foreach (tx_expected[port][index])
        if (tx_expected[port][index] == id) begin
          tx_expected[port].delete(index);
          break;
        end
  endfunction

  // Device model

  function automatic int rx_new_packet(int port, int words, logic [4:0] packet_type,
                                       logic [6:0] address, logic [3:0] endpoint, bit final_answer,
                                       logic [3:0] subtype, bit direction_in, int answer_of,
                                       real release_ns, bit priority_answer = 1'b0);
    int id;
    id = rx_count;
    if (id >= MAX_RX_PACKETS) begin
      fail("device packet table full");
      return 0;
    end
    rx_count++;
    rx_port[id] = port;
    rx_words[id] = words;
    rx_type[id] = packet_type;
    rx_subtype[id] = subtype;
    rx_address[id] = address;
    rx_endpoint[id] = endpoint;
    rx_final[id] = final_answer;
    rx_direction_in[id] = direction_in;
    rx_priority[id] = priority_answer;
    rx_answer_of[id] = answer_of;
    rx_stray_sop_word[id] = -1;
    rx_junk_before[id] = 0;
    rx_pause_word[id] = -1;
    rx_pause_ns[id] = 0.0;
    rx_state[id] = RX_PLANNED;
    rx_optional[id] = 1'b0;
    rx_release_ns[id] = release_ns;
    rx_end_ns[id] = -1.0;
    device_queue[port].push_back(id);
    return id;
  endfunction

  function automatic int unsolicited(int port, int words, logic [4:0] packet_type = TYPE_TP,
                                     logic [6:0] address = ADDRESS_NOTIFICATION);
    logic [3:0] subtype;
    subtype = (packet_type == TYPE_TP) ? SUBTYPE_NOTIFICATION : 4'd0;
    return rx_new_packet(port, words, packet_type, address, 4'd15, 1'b0, subtype, 1'b1, -1, now_ns());
  endfunction

  function automatic logic [31:0] rx_word(int id, int index);
    int payload;
    case (index)
      0: return {rx_address[id], 20'(id), rx_type[id]};
      1: begin
        payload = (rx_words[id] > RX_MAX_WORDS) ? RX_MAX_WORDS : rx_words[id];
        payload = (payload > 4) ? 4 * (payload - 4) : 0;
        return {16'(payload), rx_subtype[id], rx_endpoint[id], rx_direction_in[id], rx_final[id], 1'b0, 5'(id)};
      end
      2: return {8'h5A, 24'(id)};
      default: return mix(id + 32'h4000_0000, index);
    endcase
  endfunction

  function automatic void device_answer(int id);
    int port;
    real release_ns;
    logic [4:0] packet_type;
    logic [3:0] subtype;
    int words;
    port = request_port[id];
    release_ns = now_ns() + answer_delay_ns[id];
    packet_type = request_direction_in[id] ? TYPE_DP : TYPE_TP;
    subtype = request_direction_in[id] ? 4'd0 : SUBTYPE_ACK;
    words = request_direction_in[id] ? answer_words[id] : 4;
    case (answer_kind[id])
      ANSWER_FINAL, ANSWER_LATE:
        void'(rx_new_packet(port, words, packet_type, request_address[id], request_endpoint[id], 1'b1,
                            subtype, request_direction_in[id], id, release_ns, words <= 8));
      ANSWER_DATA: begin
        for (int packet = 0; packet < answer_count[id]; packet++)
          void'(rx_new_packet(port, answer_words[id], TYPE_DP, request_address[id], request_endpoint[id],
                              1'b0, 4'd0, 1'b1, id, release_ns));
        void'(rx_new_packet(port, answer_words[id], TYPE_DP, request_address[id], request_endpoint[id],
                            1'b1, 4'd0, 1'b1, id, release_ns));
      end
      ANSWER_PARTIAL:
        void'(rx_new_packet(port, answer_words[id], TYPE_DP, request_address[id], request_endpoint[id], 1'b0,
                            4'd0, 1'b1, id, release_ns));
      ANSWER_STALL:
        void'(rx_new_packet(port, 4, TYPE_TP, request_address[id], request_endpoint[id], 1'b0,
                            SUBTYPE_STALL, request_direction_in[id], id, release_ns, 1'b1));
      ANSWER_MISMATCH: begin
        void'(rx_new_packet(port, words, packet_type, ADDRESS_MISMATCH, request_endpoint[id], 1'b1,
                            subtype, request_direction_in[id], -1, release_ns));
        if (answer_count[id] > 0)
          void'(rx_new_packet(port, words, packet_type, request_address[id], request_endpoint[id], 1'b1,
                              subtype, request_direction_in[id], id, release_ns + 100.0));
      end
      ANSWER_HOLD: begin
        int rx;
        rx = rx_new_packet(port, words, packet_type, request_address[id], request_endpoint[id], 1'b1,
                           subtype, request_direction_in[id], id, 1.0e12, words <= 8);
        void'(device_queue[port].pop_back());
        held_answers[port].push_back(rx);
      end
      default: ;
    endcase
  endfunction

  function automatic void release_held(int port);
    while (held_answers[port].size() > 0) begin
      int rx;
      rx = held_answers[port].pop_front();
      rx_release_ns[rx] = now_ns();
      device_queue[port].push_back(rx);
    end
  endfunction

  function automatic void release_one_held(int port);
    int rx;
    if (held_answers[port].size() == 0) return;
    rx = held_answers[port].pop_front();
    rx_release_ns[rx] = now_ns();
    device_queue[port].push_back(rx);
  endfunction

  function automatic int device_pick(int port);
    int first;
    first = -1;
    foreach (device_queue[port][index]) begin
      int rx;
      rx = device_queue[port][index];
      if (rx_release_ns[rx] <= now_ns()) begin
        if (rx_priority[rx]) begin
          device_queue[port].delete(index);
          return rx;
        end
        if (first < 0) first = index;
      end
    end
    if (first < 0) return -1;
    begin
      int rx;
      rx = device_queue[port][first];
      device_queue[port].delete(first);
      return rx;
    end
  endfunction

  function automatic void rx_started(int id);
    rx_state[id] = RX_SENDING;
    rx_expected[rx_port[id]].push_back(id);
  endfunction

  function automatic void rx_finished(int id);
    if (rx_state[id] == RX_LOST) return;
    rx_state[id] = RX_SENT;
    rx_end_ns[id] = now_ns();
    if (rx_answer_of[id] >= 0 && (rx_final[id] || rx_subtype[id] == SUBTYPE_STALL && rx_type[id] == TYPE_TP))
      if (request_answer_ns[rx_answer_of[id]] < 0.0) request_answer_ns[rx_answer_of[id]] = now_ns();
  endfunction

  // Tx side checks

  function automatic void tx_packet(int port);
    int id;
    int words;
    int position;
    words = tx_words[port].size();
    if (words < 4 || tx_words[port][3][31:24] != 8'hC3 || int'(tx_words[port][3][23:0]) >= request_count) begin
      fail($sformatf("port %0d: Tx packet of %0d words is no request's (word 0 %08h)", port, words,
                     tx_words[port][0]));
      return;
    end
    id = int'(tx_words[port][3][23:0]);
    if (request_port[id] != port) begin
      fail($sformatf("port %0d: Tx packet of request %0d, which was sent to port %0d", port, id, request_port[id]));
      return;
    end
    if (request_state[id] == REQUEST_CANCELLED) begin
      if (now_ns() > core_reset_assert_ns + 100.0)
        fail($sformatf("port %0d: request %0d sent although a core reset cleared it", port, id));
      return;
    end
    if (request_transmitted[id]) begin
      fail($sformatf("port %0d: request %0d sent twice", port, id));
      return;
    end
    if (request_state[id] == REQUEST_COMPLETED) begin
      fail($sformatf("port %0d: request %0d sent after its completion with status %0d", port, id,
                     request_status[id]));
      return;
    end
    position = -1;
    foreach (tx_expected[port][index])
      if (position < 0 && tx_expected[port][index] == id) position = index;
    if (position < 0) begin
      fail($sformatf("port %0d: request %0d sent before the engine started it", port, id));
      return;
    end
    for (int index = 0; index < position; index++) begin
      int earlier;
      earlier = tx_expected[port][0];
      if (!link_reset_overlap(earlier))
        fail($sformatf("port %0d: request %0d sent ahead of request %0d", port, id, earlier));
      void'(tx_expected[port].pop_front());
    end
    void'(tx_expected[port].pop_front());
    if (words != request_tx_words(id))
      fail($sformatf("port %0d: request %0d sent as %0d words, expected %0d", port, id, words,
                     request_tx_words(id)));
    for (int index = 0; index < words && index < request_tx_words(id); index++)
      if (tx_words[port][index] !== request_tx_word(id, index)) begin
        fail($sformatf("port %0d: request %0d word %0d is %08h, expected %08h", port, id, index,
                       tx_words[port][index], request_tx_word(id, index)));
        break;
      end
    request_transmitted[id] = 1'b1;
    request_transmit_ns[id] = now_ns();
    request_tx_start_ns[id] = tx_packet_start_ns[port];
    if (!request_no_response[id]) device_answer(id);
  endfunction

  function automatic void tx_cut(int port, real start_ns);
    bit reset_seen;
    reset_seen = link_in_reset[port] || core_in_reset || link_reset_release_ns[port] + RESET_SETTLE_NS >= start_ns
                 || core_reset_release_ns + RESET_SETTLE_NS >= start_ns;
    if (!reset_seen)
      fail($sformatf("port %0d: Tx packet started at %0.1f ns cut without a reset after %0d words (word 0 %08h%s)", port,
                     start_ns, tx_words[port].size(), tx_words[port][0],
                     tx_words[port].size() >= 4 ? $sformatf(", request %0d", tx_words[port][3][23:0]) : ""));
  endfunction

  // Upstream checks

  function automatic void check_notice(int port, int id, int status);
    logic [127:0] beat;
    logic [31:0] word0;
    logic [31:0] word1;
    real elapsed;
    real tick_ns;
    beat = upstream_data[0];
    word0 = beat[31:0];
    word1 = beat[63:32];
    if (upstream_data.size() != 1 || upstream_keep[0] != 16'hFFFF)
      fail($sformatf("port %0d: completion notice of %0d beats with keep %04h", port, upstream_data.size(),
                     upstream_keep[0]));
    if (word0 !== {request_address[id], 20'd0, TYPE_NOTICE})
      fail($sformatf("port %0d: completion notice word 0 is %08h for request %0d", port, word0, id));
    if (word1 !== {20'd0, request_endpoint[id], request_direction_in[id], 1'b1, 4'd0, 2'(status)})
      fail($sformatf("port %0d: completion notice word 1 is %08h for request %0d", port, word1, id));
    if (beat[127:64] !== 64'd0) fail($sformatf("port %0d: completion notice words 2 and 3 are not zero", port));
    tick_ns = TIMEOUT_TICK_CYCLES * core_period_ns;
    case (status)
      STATUS_GOOD: begin
        if (!request_no_response[id])
          fail($sformatf("port %0d: request %0d completed by the block although it expects an answer", port, id));
        else if (!request_transmitted[id])
          fail($sformatf("port %0d: no-response request %0d completed before the link took it", port, id));
      end
      STATUS_DEVICE_ERROR: fail($sformatf("port %0d: completion notice with device error status", port));
      STATUS_TIMEOUT: begin
        if (request_no_response[id]) fail($sformatf("port %0d: no-response request %0d timed out", port, id));
        else if (!request_transmitted[id])
          fail($sformatf("port %0d: request %0d timed out before the link took it", port, id));
        else if (timeout_changed_ns < request_transmit_ns[id]) begin
          elapsed = now_ns() - request_transmit_ns[id];
          if (timeout_ticks == 0)
            fail($sformatf("port %0d: request %0d timed out with timeouts off", port, id));
          else if (elapsed < timeout_ticks * tick_ns - 4.0 * core_period_ns)
            fail($sformatf("port %0d: request %0d timed out after %0.1f ns, timeout %0d ticks", port, id,
                           elapsed, timeout_ticks));
          else if (upstream_ready_since_ns < request_transmit_ns[id] && !request_partial_seen[id]
                   && elapsed > (timeout_ticks + 1) * tick_ns + 200.0)
            fail($sformatf("port %0d: request %0d timed out only after %0.1f ns, timeout %0d ticks", port, id,
                           elapsed, timeout_ticks));
          if (request_answer_ns[id] >= 0.0
              && request_answer_ns[id] < request_transmit_ns[id] + timeout_ticks * tick_ns - ANSWER_SETTLE_NS)
            fail($sformatf("port %0d: request %0d timed out although its answer came %0.1f ns after it was sent",
                           port, id, request_answer_ns[id] - request_transmit_ns[id]));
        end
      end
      STATUS_LINK_RESET: begin
        if (!link_reset_overlap(id))
          fail($sformatf("port %0d: request %0d ended by a link reset that did not happen", port, id));
        else if (request_answer_ns[id] >= 0.0 && request_answer_ns[id] < link_reset_assert_ns[port] - ANSWER_SETTLE_NS)
          fail($sformatf("port %0d: request %0d ended by the link reset although its answer was in", port, id));
      end
      default: ;
    endcase
  endfunction

  function automatic void upstream_packet(int user);
    int port;
    int tag;
    bit matched;
    bit completion;
    int status;
    logic [31:0] word0;
    int beats;
    int position;
    int id;
    int request;
    int words;
    bit expect_completion;
    port = user & 7;
    tag = (user >> 3) & 127;
    matched = user[10];
    completion = user[11];
    status = (user >> 12) & 3;
    beats = upstream_data.size();
    word0 = upstream_data[0][31:0];
    if (core_reset_window()) return;
    expected_up_packets[port]++;
    if (completion) expected_completions[port]++;
    if (completion && status != 0) expected_error_completions[port]++;
    if (!matched && (tag != 0 || completion || status != 0))
      fail($sformatf("port %0d: unmatched packet with user %04h", port, user));
    if (matched && !completion && status != 0)
      fail($sformatf("port %0d: status %0d on a packet that completes nothing", port, status));

    // Completion notice made by the block
    if (word0[4:0] == TYPE_NOTICE) begin
      if (!matched || !completion) begin
        fail($sformatf("port %0d: completion notice with user %04h", port, user));
        return;
      end
      request = tag_owner[tag];
      if (request < 0) begin
        fail($sformatf("port %0d: completion notice for tag %0d, which is not outstanding", port, tag));
        return;
      end
      if (request_port[request] != port) begin
        fail($sformatf("port %0d: completion notice for request %0d of port %0d", port, request,
                       request_port[request]));
        return;
      end
      check_notice(port, request, status);
      request_finish(request, status);
      upstream_log_notice[port].push_back(1'b1);
      upstream_log_id[port].push_back(request);
      upstream_log_status[port].push_back(status);
      return;
    end

    // Device packet from the link
    position = -1;
    foreach (rx_expected[port][index])
      if (position < 0 && rx_word(rx_expected[port][index], 0) == word0) position = index;
    if (position < 0) begin
      fail($sformatf("port %0d: unexpected upstream packet, word 0 %08h, %0d beats", port, word0, beats));
      return;
    end
    for (int index = 0; index < position; index++) begin
      int earlier;
      earlier = rx_expected[port].pop_front();
      if (!rx_optional[earlier] && rx_state[earlier] != RX_LOST)
        fail($sformatf("port %0d: device packet %0d lost (its successor %0d arrived)", port, earlier,
                       rx_expected[port][position - index - 1]));
      if (rx_state[earlier] != RX_LOST) rx_state[earlier] = RX_LOST;
    end
    id = rx_expected[port].pop_front();
    if (rx_state[id] == RX_LOST) begin
      fail($sformatf("port %0d: device packet %0d went up although a reset cut it", port, id));
      return;
    end
    if (rx_state[id] != RX_SENT) fail($sformatf("port %0d: device packet %0d went up before its last word", port, id));
    rx_state[id] = RX_RECEIVED;
    words = (rx_words[id] > RX_MAX_WORDS) ? RX_MAX_WORDS : rx_words[id];
    if (beats != (words + 3) / 4) begin
      fail($sformatf("port %0d: device packet %0d of %0d words went up as %0d beats", port, id, words, beats));
      return;
    end
    for (int beat = 0; beat < beats; beat++) begin
      logic [15:0] keep;
      keep = (beat == beats - 1) ? keep_mask(4 * (words - 4 * beat)) : 16'hFFFF;
      if (upstream_keep[beat] != keep)
        fail($sformatf("port %0d: device packet %0d beat %0d keep %04h, expected %04h", port, id, beat,
                       upstream_keep[beat], keep));
      for (int word = 0; word < 4 && 4 * beat + word < words; word++)
        if (upstream_data[beat][32 * word +: 32] !== rx_word(id, 4 * beat + word)) begin
          fail($sformatf("port %0d: device packet %0d word %0d is %08h, expected %08h", port, id, 4 * beat + word,
                         upstream_data[beat][32 * word +: 32], rx_word(id, 4 * beat + word)));
          return;
        end
    end

    upstream_log_notice[port].push_back(1'b0);
    upstream_log_id[port].push_back(id);
    upstream_log_status[port].push_back(status);

    // Match by the rule: the oldest sent transaction of the port with the same address and endpoint
    request = -1;
    if ((rx_type[id] == TYPE_TP && rx_subtype[id] != SUBTYPE_NOTIFICATION || rx_type[id] == TYPE_DP) && words >= 2)
      foreach (outstanding_list[port][index]) begin
        int candidate;
        candidate = outstanding_list[port][index];
        if (request < 0 && request_transmitted[candidate] && !request_no_response[candidate]
            && request_address[candidate] == rx_address[id] && request_endpoint[candidate] == rx_endpoint[id])
          request = candidate;
      end
    expect_completion = rx_final[id] || (rx_type[id] == TYPE_TP && rx_subtype[id] == SUBTYPE_STALL);
    if (request < 0) begin
      if (matched)
        fail($sformatf("port %0d: device packet %0d matched tag %0d, but no outstanding request has its address and endpoint",
                       port, id, tag));
      if (rx_answer_of[id] >= 0 && answer_kind[rx_answer_of[id]] == ANSWER_LATE) race_timed_out++;
      unmatched_tally++;
      return;
    end
    if (!matched) begin
      fail($sformatf("port %0d: device packet %0d went up unmatched, expected to match request %0d (tag %0d)", port,
                     id, request, request_tag[request]));
      return;
    end
    if (tag != request_tag[request])
      fail($sformatf("port %0d: device packet %0d matched tag %0d, expected request %0d with tag %0d", port, id, tag,
                     request, request_tag[request]));
    if (completion != expect_completion)
      fail($sformatf("port %0d: device packet %0d for request %0d has completion %0d, expected %0d", port, id, request,
                     completion, expect_completion));
    if (!completion) request_partial_seen[request] = 1'b1;
    if (completion) begin
      if (status != (rx_subtype[id] == SUBTYPE_STALL && rx_type[id] == TYPE_TP ? 1 : 0))
        fail($sformatf("port %0d: device packet %0d completing request %0d has status %0d", port, id, request, status));
      if (rx_answer_of[id] >= 0 && answer_kind[rx_answer_of[id]] == ANSWER_LATE) race_answered++;
      request_finish(request, status);
    end
  endfunction

  // Reset bookkeeping

  function automatic void core_reset_begin();
    core_in_reset = 1'b1;
    core_reset_count++;
    core_reset_assert_ns = now_ns();
    for (int id = 0; id < request_count; id++)
      if (request_state[id] == REQUEST_STARTED || request_state[id] == REQUEST_SENT) begin
        request_state[id] = REQUEST_CANCELLED;
        tag_owner[request_tag[id]] = -1;
        engine_tags_free++;
      end
    for (int port = 0; port < PORTS; port++) begin
      tx_expected[port].delete();
      outstanding_list[port].delete();
      foreach (rx_expected[port][index]) rx_state[rx_expected[port][index]] = RX_LOST;
      rx_expected[port].delete();
      foreach (device_queue[port][index]) rx_state[device_queue[port][index]] = RX_DROPPED;
      device_queue[port].delete();
      foreach (held_answers[port][index]) rx_state[held_answers[port][index]] = RX_DROPPED;
      held_answers[port].delete();
    end
    reset_engine_credit();
    clear_counters();
  endfunction

  function automatic void core_reset_end();
    core_in_reset = 1'b0;
    core_reset_release_ns = now_ns();
  endfunction

  function automatic void link_reset_begin(int port);
    link_in_reset[port] = 1'b1;
    link_reset_count[port]++;
    link_reset_assert_ns[port] = now_ns();
    foreach (rx_expected[port][index]) begin
      int rx;
      rx = rx_expected[port][index];
      if (rx_state[rx] == RX_SENT && rx_end_ns[rx] > now_ns() - ANSWER_SETTLE_NS) rx_optional[rx] = 1'b1;
    end
    foreach (held_answers[port][index]) rx_state[held_answers[port][index]] = RX_DROPPED;
    held_answers[port].delete();
  endfunction

  function automatic void link_reset_end(int port);
    link_in_reset[port] = 1'b0;
    link_reset_release_ns[port] = now_ns();
  endfunction

  function automatic void axil_reset_begin();
    axil_in_reset = 1'b1;
    axil_reset_count++;
    axil_reset_assert_ns = now_ns();
    timeout_ticks = TIMEOUT_RESET_VALUE;
    timeout_changed_ns = now_ns() + 10.0;
  endfunction

  function automatic void axil_reset_end();
    axil_in_reset = 1'b0;
    axil_reset_release_ns = now_ns();
  endfunction

  // Count a rising edge of a reset's clock. A low pin after a release starts a new reset at edge 0, and the
  // count ends once it passes the release by more than the given number of edges.
  function automatic void count_reset_edge(input logic pin, input int after, inout int index, inout int released);
    if (!pin) begin
      if (index < 0 || released >= 0) begin
        index = 0;
        released = -1;
      end else begin
        index++;
      end
    end else if (index >= 0) begin
      index++;
      if (released < 0) released = index;
      else if (index > released + after) index = -1;
    end
  endfunction

  function automatic void count_core_edge(logic pin);
    count_reset_edge(pin, CORE_RESET_STREAM_AFTER, core_reset_edge, core_release_edge);
    if (core_reset_edge >= 0 && core_reset_edge == core_release_edge) core_release_edge_ns = now_ns();
  endfunction

  function automatic void count_axil_edge(logic pin);
    count_reset_edge(pin, AXIL_RESET_AFTER, axil_reset_edge, axil_release_edge);
  endfunction

  // A link reset's window ends by time, so its count runs on until the next reset
  function automatic void count_link_edge(int port, logic pin);
    count_reset_edge(pin, 1 << 30, link_reset_edge[port], link_release_edge[port]);
  endfunction

  // Edges from the given first edge of a reset to the given number past its release
  function automatic bit core_reset_edges(int first, int after);
    return core_reset_edge >= first && (core_release_edge < 0 || core_reset_edge <= core_release_edge + after);
  endfunction

  function automatic bit axil_reset_edges(int first, int after);
    return axil_reset_edge >= first && (axil_release_edge < 0 || axil_reset_edge <= axil_release_edge + after);
  endfunction

  // A link reset holds the port's link outputs low from its third edge until the FIFO handshake can have
  // finished. A core reset reaches them through that handshake, at a time the specification leaves open.
  function automatic bit link_outputs_held(int port);
    return link_reset_edge[port] >= LINK_RESET_FIRST_EDGE
           && (link_release_edge[port] < 0 || now_ns() < link_reset_release_ns[port] + link_restart_ns());
  endfunction

  function automatic bit port_in_reset_window(int port);
    return link_outputs_held(port) || core_in_reset && now_ns() > core_reset_assert_ns + RESET_SETTLE_NS;
  endfunction

  function automatic string reset_position(string kind, int index, int released);
    if (released < 0) return $sformatf("edge %0d of a %s reset, pin low", index, kind);
    return $sformatf("edge %0d of a %s reset released at edge %0d", index, kind, released);
  endfunction

  // Packets that end between a core reset's pin and its last held edge belong to neither side of it
  function automatic bit core_reset_window();
    return core_in_reset || core_reset_edges(0, CORE_RESET_STREAM_AFTER);
  endfunction

  // Traffic generators
  function automatic void queue_line_rate(int port);
    case (pattern_step[port] % 4)
      0: void'(new_request(port, 1024, CLASS_BULK));
      1: void'(new_request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 260));
      2: void'(new_request(port, 1024, CLASS_ISOCHRONOUS, 1'b1));
      default: void'(new_request(port, 0, CLASS_INTERRUPT, 1'b0, 1'b1, ANSWER_FINAL, 260));
    endcase
    pattern_step[port]++;
  endfunction

  function automatic int pick_length();
    case ($urandom_range(3))
      0: return 16;
      1: return 64;
      2: return 512;
      default: return 1024;
    endcase
  endfunction

  function automatic void queue_mixed(int port);
    case ($urandom_range(9))
      0, 1, 2: void'(new_request(port, pick_length(), CLASS_BULK));
      3: void'(new_request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 8));
      4: void'(new_request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_FINAL, 4 + $urandom_range(260)));
      5: void'(new_request(port, 256 * (1 + $urandom_range(3)), CLASS_ISOCHRONOUS, 1'b1));
      6: void'(new_request(port, 0, CLASS_INTERRUPT, 1'b0, 1'b1, ANSWER_FINAL, 16));
      7: void'(new_request(port, 0, CLASS_CONTROL));
      8: void'(new_request(port, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_DATA, 32, 2));
      default: void'(new_request(port, 0, CLASS_CONTROL, 1'b0, 1'b0, ANSWER_STALL));
    endcase
  endfunction

  function automatic void queue_stream(int port);
    if (stream_short_packets && stream_step[port] % 2 == 1) void'(unsolicited(port, 4));
    else void'(unsolicited(port, 264, TYPE_DP, ADDRESS_BULK_DATA));
    stream_step[port]++;
  endfunction

  function automatic logic [11:0] port_register(logic [11:0] base, int port);
    return base + 12'(64 * port);
  endfunction

  function automatic void end_run();
    ending = 1'b1;
    note($sformatf("%s: %0d requests, %0d device packets, completions good %0d, device error %0d, timeout %0d, link reset %0d, unmatched packets %0d",
                   test_name, request_count, rx_count, status_tally[0], status_tally[1], status_tally[2],
                   status_tally[3], unmatched_tally));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endfunction

  // End of run

  function automatic bit traffic_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (engine_queue[port].size() != 0 || tx_expected[port].size() != 0) return 1'b0;
      foreach (rx_expected[port][index])
        if (!rx_optional[rx_expected[port][index]] && rx_state[rx_expected[port][index]] != RX_LOST) return 1'b0;
      if (device_queue[port].size() != 0) return 1'b0;
    end
    for (int tag = 0; tag < ENGINE_TAGS; tag++)
      if (tag_owner[tag] >= 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit port_idle(int port);
    return engine_queue[port].size() == 0 && tx_expected[port].size() == 0 && device_queue[port].size() == 0
           && credit_requests[port] == DESC_DEPTH;
  endfunction

  function automatic void report_leftovers();
    int shown;
    shown = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (engine_queue[port].size() != 0)
        fail($sformatf("port %0d: %0d requests never started", port, engine_queue[port].size()));
      if (device_queue[port].size() != 0)
        fail($sformatf("port %0d: %0d device packets never sent", port, device_queue[port].size()));
      if (tx_expected[port].size() != 0)
        fail($sformatf("port %0d: request %0d and %0d more never sent", port, tx_expected[port][0],
                       tx_expected[port].size() - 1));
      foreach (rx_expected[port][index]) begin
        int rx;
        rx = rx_expected[port][index];
        if (!rx_optional[rx] && rx_state[rx] != RX_LOST && shown < 8) begin
          fail($sformatf("port %0d: device packet %0d (%0d words, answer to %0d) never went up", port, rx,
                         rx_words[rx], rx_answer_of[rx]));
          shown++;
        end
      end
    end
    for (int tag = 0; tag < ENGINE_TAGS; tag++) begin
      int id;
      id = tag_owner[tag];
      if (id >= 0 && shown < 16) begin
        fail($sformatf("port %0d: request %0d (tag %0d, %0d bytes, sent %0d) never completed", request_port[id], id,
                       tag, request_length[id], request_transmitted[id]));
        shown++;
      end
    end
  endfunction

endpackage
