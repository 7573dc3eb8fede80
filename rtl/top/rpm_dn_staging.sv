// Downstream staging buffer

module rpm_dn_staging (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [127:0]      s_axis_tdata,
  input  logic [15:0]       s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic [9:0]        s_axis_tuser,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  output logic [7:0]        head_valid,
  output logic [7:0][6:0]   head_beats,
  output logic [7:0][1:0]   head_class,
  output logic [7:0][6:0]   head_tag,
  output logic [7:0]        next_valid,
  output logic [7:0][6:0]   next_beats,
  input  logic [7:0]        grant,

  output logic [7:0]        beat_ready,
  output logic [7:0]        beat_end,
  input  logic              read_valid,
  input  logic [2:0]        read_port,
  output logic [127:0]      read_data,
  output logic [15:0]       read_keep,
  output logic              read_last,

  output logic              length_error,
  output logic [2:0]        length_error_port
);

  localparam int PORTS = 8;
  localparam int SLOTS = 4;
  localparam int MAX_BEATS = rpm_pkg::MAX_TX_BEATS;

  // Input register

  logic         ready_q;
  logic         accept;
  logic         main_valid;
  logic [127:0] main_data;
  logic [15:0]  main_keep;
  logic         main_last;
  logic [9:0]   main_user;

  // Hide the ready register during reset so that nothing is taken before the pointers are clear
  assign s_axis_tready = ready_q & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Capture the stream with plain enables, since a gated register that samples a block input races
  // the input in cycle-based simulation
  always_ff @(posedge clk) begin
    if (accept) begin
      main_data <= s_axis_tdata;
      main_keep <= s_axis_tkeep;
      main_last <= s_axis_tlast;
      main_user <= s_axis_tuser;
    end
  end

  // Partition and slot pointers

  logic [PORTS-1:0][4:0] write_ptr;
  logic [PORTS-1:0][4:0] read_ptr;
  logic [PORTS-1:0][2:0] alloc_ptr;
  logic [PORTS-1:0][2:0] grant_ptr;
  logic [PORTS-1:0][2:0] stream_ptr;
  logic [PORTS-1:0][6:0] stream_index;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic [2:0] waiting;
    assign waiting = alloc_ptr[p] - grant_ptr[p];
    assign beat_ready[p] = write_ptr[p] != read_ptr[p];
    assign head_valid[p] = waiting != 3'd0;
    assign next_valid[p] = waiting > 3'd1;
  end

  // Request in progress

  logic       in_packet;
  logic       dropping;
  logic [2:0] current_port;
  logic [1:0] current_slot;
  logic [6:0] current_index;
  logic [6:0] current_last;

  // Decode the beat in the input register, which always has room

  logic        header;
  logic [2:0]  beat_port;
  logic [15:0] length;
  logic [6:0]  header_beats;
  logic        write_beat;
  logic        request_end;
  logic        natural_end;
  logic [1:0]  beat_slot;

  assign header = !in_packet;
  assign beat_port = header ? main_user[2:0] : current_port;
  assign beat_slot = header ? alloc_ptr[beat_port][1:0] : current_slot;
  assign length = main_data[63:48];
  assign header_beats = (length > 16'd1024) ? 7'(MAX_BEATS) : 7'd1 + 7'((length[10:0] + 11'd15) >> 4);
  assign write_beat = main_valid & !dropping;
  assign natural_end = header ? (length == 16'd0) : (current_index == current_last);
  assign request_end = main_last | natural_end;

  // Keep only which words of the last beat hold bytes, which is all the slice sends by
  logic [3:0] last_words;

  for (genvar w = 0; w < 4; w++) begin : g_words
    assign last_words[w] = |main_keep[4*w+:4];
  end

  // Work out the request state after this beat, which the ready decision also needs
  logic       in_packet_next;
  logic       dropping_next;
  logic [2:0] current_port_next;
  logic [6:0] current_index_next;
  logic [6:0] current_last_next;

  always_comb begin
    in_packet_next = in_packet;
    dropping_next = dropping;
    current_port_next = current_port;
    current_index_next = current_index;
    current_last_next = current_last;
    if (main_valid) begin
      if (dropping) begin
        in_packet_next = !main_last;
        dropping_next = !main_last;
      end else begin
        in_packet_next = !(request_end & main_last);
        dropping_next = request_end & !main_last;
        current_index_next = current_index + 7'd1;
        if (header) begin
          current_port_next = beat_port;
          current_index_next = 7'd1;
          current_last_next = header_beats - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      in_packet <= 1'b0;
      dropping <= 1'b0;
      current_port <= 3'd0;
      current_slot <= 2'd0;
      current_index <= 7'd0;
      current_last <= 7'd0;
    end else begin
      main_valid <= accept;
      in_packet <= in_packet_next;
      dropping <= dropping_next;
      current_port <= current_port_next;
      current_index <= current_index_next;
      current_last <= current_last_next;
      if (write_beat & header) begin
        current_slot <= beat_slot;
      end
    end
  end

  // Count a length mismatch at the beat that ends the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_error <= 1'b0;
      length_error_port <= 3'd0;
    end else begin
      length_error <= write_beat & request_end & (main_last != natural_end);
      length_error_port <= beat_port;
    end
  end

  // Room after this cycle's write, counting reads only once they are done

  logic [PORTS-1:0] room_one;
  logic [PORTS-1:0] room_two;
  logic [PORTS-1:0] header_one;
  logic [PORTS-1:0] header_two;
  logic [PORTS-1:0] beat_then_header;
  logic [PORTS-1:0] after_header;
  logic [PORTS-1:0] after_beat;
  logic             all_header;

  for (genvar p = 0; p < PORTS; p++) begin : g_room
    logic [4:0] fill;
    logic [2:0] slots;
    logic [PORTS-1:0] others;

    assign fill = write_ptr[p] - read_ptr[p] + {4'd0, write_beat & (beat_port == 3'(p))};
    assign slots = alloc_ptr[p] - stream_ptr[p] + {2'd0, write_beat & header & (beat_port == 3'(p))};
    assign room_one[p] = fill <= 5'd15;
    assign room_two[p] = fill <= 5'd14;
    assign header_one[p] = room_one[p] & (slots <= 3'(SLOTS - 1));
    assign header_two[p] = room_two[p] & (slots <= 3'(SLOTS - 2));
    assign beat_then_header[p] = room_two[p] & (slots <= 3'(SLOTS - 1));
    assign others = header_one | (PORTS'(1) << p);
    assign after_header[p] = (&others) & header_two[p];
    assign after_beat[p] = (&others) & beat_then_header[p];
  end

  assign all_header = &header_one;

  // Raise ready only for a beat that is sure to have room when it is written. Where the next beat
  // may start a request on any port, every port must have room, or else the beat is looked at
  // while it waits, so that a beat for a full partition is never taken.
  logic [2:0] input_port;
  logic       ready_next;

  assign input_port = s_axis_tuser[2:0];

  always_comb begin
    if (accept) begin
      if (!in_packet_next) begin
        ready_next = s_axis_tlast ? after_header[input_port] : room_two[input_port];
      end else if (dropping_next) begin
        ready_next = s_axis_tlast ? all_header : 1'b1;
      end else if (s_axis_tlast) begin
        ready_next = after_beat[current_port_next];
      end else begin
        ready_next = (current_index_next == current_last_next) | room_two[current_port_next];
      end
    end else if (!in_packet_next) begin
      ready_next = s_axis_tvalid ? header_one[input_port] : all_header;
    end else begin
      ready_next = dropping_next | room_one[current_port_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Request slots

  logic [PORTS-1:0][SLOTS-1:0][6:0]  slot_tag;
  logic [PORTS-1:0][SLOTS-1:0][6:0]  slot_beats;
  logic [PORTS-1:0][SLOTS-1:0][1:0]  slot_class;
  logic [PORTS-1:0][SLOTS-1:0][6:0]  slot_end_beats;
  logic [PORTS-1:0][SLOTS-1:0][3:0]  slot_last_words;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic        hit;
      logic        allocate;
      logic        finish;
      logic        allocate_clk;
      logic        end_clk;
      logic [6:0]  tag_q;
      logic [6:0]  beats_q;
      logic [1:0]  class_q;
      logic [6:0]  end_beats_q;
      logic [3:0]  last_words_q;

      assign hit = write_beat & (beat_port == 3'(p)) & (beat_slot == 2'(s));
      assign allocate = hit & header;
      assign finish = hit & request_end;

      // Load each group only under its own gate, so no register needs a hold path
      rpm_clock_gate u_allocate_gate (
        .clk     (clk),
        .enable  (allocate | !rst_n),
        .scan_en (scan_en),
        .gclk    (allocate_clk)
      );

      rpm_clock_gate u_end_gate (
        .clk     (clk),
        .enable  (allocate | finish | !rst_n),
        .scan_en (scan_en),
        .gclk    (end_clk)
      );

      always_ff @(posedge allocate_clk) begin
        if (!rst_n) begin
          beats_q <= 7'd0;
          class_q <= 2'd0;
        end else begin
          beats_q <= header_beats;
          class_q <= main_data[65:64];
        end
      end

      always_ff @(posedge allocate_clk) begin
        tag_q <= main_user[9:3];
      end

      // A request ends where tlast or its length puts it, and until then at its length
      always_ff @(posedge end_clk) begin
        if (!rst_n) begin
          end_beats_q <= 7'd0;
        end else if (finish) begin
          end_beats_q <= header ? 7'd1 : current_index + 7'd1;
        end else begin
          end_beats_q <= header_beats;
        end
      end

      always_ff @(posedge end_clk) begin
        last_words_q <= last_words;
      end

      assign slot_tag[p][s] = tag_q;
      assign slot_beats[p][s] = beats_q;
      assign slot_class[p][s] = class_q;
      assign slot_end_beats[p][s] = end_beats_q;
      assign slot_last_words[p][s] = last_words_q;
    end

    // Present the two oldest waiting requests
    assign head_beats[p] = slot_beats[p][grant_ptr[p][1:0]];
    assign head_tag[p] = slot_tag[p][grant_ptr[p][1:0]];
    assign next_beats[p] = slot_beats[p][2'(grant_ptr[p][1:0] + 2'd1)];
    assign beat_end[p] = (stream_index[p] + 7'd1) == slot_end_beats[p][stream_ptr[p][1:0]];
  end

  // The head request's class, registered, so that the arbiter reads it at the start of the cycle. A
  // grant moves the head to the next slot, and a slot is written only while no request waits in it,
  // so the register holds the head's class in every cycle after one in which the head waited, or
  // after a grant the next request: in every cycle in which the arbiter can hold the port eligible,
  // since it judges eligibility one cycle ahead from the same two conditions. B0's periodic-first
  // arbitration reads the class ahead of the round-robin pick, which the slot multiplexer's select
  // tree made too late (stepping B0, grant loop).

  logic [PORTS-1:0] class_known;

  for (genvar p = 0; p < PORTS; p++) begin : g_head_class
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_class[p] <= 2'd0;
        class_known[p] <= 1'b0;
      end else begin
        head_class[p] <= grant[p] ? slot_class[p][2'(grant_ptr[p][1:0] + 2'd1)] : slot_class[p][grant_ptr[p][1:0]];
        class_known[p] <= grant[p] ? next_valid[p] : head_valid[p];
      end
    end

    // class_known feeds only this check, so synthesis removes it
    assert property (@(posedge clk) disable iff (!rst_n)
      !class_known[p] || (head_class[p] == slot_class[p][grant_ptr[p][1:0]]));
  end

  // Pointer updates

  for (genvar p = 0; p < PORTS; p++) begin : g_pointer
    logic write_here;
    logic read_here;
    assign write_here = write_beat & (beat_port == 3'(p));
    assign read_here = read_valid & (read_port == 3'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[p] <= 5'd0;
        read_ptr[p] <= 5'd0;
        alloc_ptr[p] <= 3'd0;
        grant_ptr[p] <= 3'd0;
        stream_ptr[p] <= 3'd0;
        stream_index[p] <= 7'd0;
      end else begin
        if (write_here) begin
          write_ptr[p] <= write_ptr[p] + 5'd1;
        end
        if (write_here & header) begin
          alloc_ptr[p] <= alloc_ptr[p] + 3'd1;
        end
        if (grant[p]) begin
          grant_ptr[p] <= grant_ptr[p] + 3'd1;
        end
        if (read_here) begin
          read_ptr[p] <= read_ptr[p] + 5'd1;
          stream_index[p] <= beat_end[p] ? 7'd0 : stream_index[p] + 7'd1;
          if (beat_end[p]) begin
            stream_ptr[p] <= stream_ptr[p] + 3'd1;
          end
        end
      end
    end
  end

  // Beat buffer, two macros side by side

  logic [6:0] write_addr;
  logic [6:0] read_addr;

  assign write_addr = {beat_port, write_ptr[beat_port][3:0]};
  assign read_addr = {read_port, read_ptr[read_port][3:0]};

  rpm_regfile_128x64 u_buffer_lo (
    .wclk  (clk),
    .wen   (write_beat),
    .waddr (write_addr),
    .wdata (main_data[63:0]),
    .rclk  (clk),
    .ren   (read_valid),
    .raddr (read_addr),
    .rdata (read_data[63:0])
  );

  rpm_regfile_128x64 u_buffer_hi (
    .wclk  (clk),
    .wen   (write_beat),
    .waddr (write_addr),
    .wdata (main_data[127:64]),
    .rclk  (clk),
    .ren   (read_valid),
    .raddr (read_addr),
    .rdata (read_data[127:64])
  );

  // Sideband of the beat being read
  logic [3:0] read_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      read_words <= 4'hF;
    end else if (read_valid) begin
      read_last <= beat_end[read_port];
      read_words <= beat_end[read_port] ? slot_last_words[read_port][stream_ptr[read_port][1:0]] : 4'hF;
    end
  end

  assign read_keep = {{4{read_words[3]}}, {4{read_words[2]}}, {4{read_words[1]}}, {4{read_words[0]}}};

  // Checks

  assert property (@(posedge clk) disable iff (!rst_n)
    !write_beat || ((write_ptr[beat_port] - read_ptr[beat_port]) != 5'd16));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_beat & header) || (3'(alloc_ptr[beat_port] - stream_ptr[beat_port]) != 3'(SLOTS)));

  assert property (@(posedge clk) disable iff (!rst_n) !read_valid || beat_ready[read_port]);
  assert property (@(posedge clk) disable iff (!rst_n) (grant & ~head_valid) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 8'd1)) == 8'd0);

endmodule
